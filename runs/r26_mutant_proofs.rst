.. ============================================================================
.. r26_mutant_proofs.rst
.. Proofs for the surviving mutants
.. ============================================================================

=====================================
R26 Proofs for the surviving mutants
=====================================

1 Run
=====

Four mutants of the sign-off draw survived R20 and R23: 5, 94, 105 and 109.
R20 argued that none of them changes a checked output, without a proof.
This run settles each by a formal comparison of the module with its mutant,
or records why that is not possible. The mutants check was run again on
the RTL of commit ``32d4f6a``, unchanged, with ``signoff run
signoff/ipred.toml --only mutants --out DIR -j 4`` (698 s), and gave the
same four survivors with the changes given in the following table.

======  =========================  ===================================================
Number  Place                      Change
======  =========================  ===================================================
5       ``apred_array.sv``, 100    ``subst_row_en[15]`` stuck at 1 in the distance-3
                                   row group 15 (entries 60 to 63, R[59] to R[62])
94      ``apred_loader.sv``, 216   ``accept`` stuck at 1 in the update of ``have_sp``,
                                   so ``have_sp`` is set in the first cycle after reset
105     ``seq_bank_rd.sv``, 70     Reset value of ``prefer_wb`` inverted
109     ``apred_loader.sv``, 362   ``left_entry`` ignored for bank slot 1, block row 1
                                   (entry 6), so that slot issues it as a left word
======  =========================  ===================================================

The slot and block row of mutant 109 were read from the mutated netlist,
where the select bit gates the term of slot 1 with the index ``{1,
residue}``.

2 Method
========

``make mutant_proofs`` builds a copy of each mutated module from the RTL
(``tests/formal/mutate.tcl``, line edits that stop when a line has moved)
and runs six harnesses in SymbiYosys 0.68 with Yosys 0.69. A comparison
harness drives the module and its mutant with the same inputs from one reset
and asserts that every output is equal in every cycle after it. The few
environment facts that a comparison needs are assumptions, and each is
either proved by another harness or taken from the specification, section 5
(internal interfaces). The proof task of each harness runs PDR, which proves
a property for every reachable state, and must pass. Its fault task drops
the assumption or asserts a false claim, and must fail with a trace, found
by a bounded search of 20 steps, or by PDR for the combinational
``m5_project``. An error, a timeout or an undecided proof fails the target.
The first full run stopped on such an error, because the bounded search
refuses a combinational model, and the fault task of ``m5_project`` was
moved to PDR. The scan enable is held low, as in functional mode (interface,
section 2).

Registers behind a clock gate are cut to free values where they only carry
data (``m105_requests``, ``m94_parser``), which can only add behaviour. The
context block of the loader has a gated clock, and both copies in
``m94_loader`` take the same free values in its place. That stands for the
block because the harness also asserts that both copies give it the same
inputs. ``m94_first_desc`` keeps its gated registers and runs with the
clock gate's latch model in multiclock mode.

3 Results
=========

The harnesses and their results are given in the following table. Times
are those of the proof task in the final ``make mutant_proofs`` run, on
commit ``d760c3b``, which took 13 minutes in all.

===================  ========  ========================================  ======  ======  =====
Harness              Mutant    Claim                                     Time s  Proof   Fault
===================  ========  ========================================  ======  ======  =====
``m105_bank_rd``     105       Port outputs equal, given that the first  9       PASS    FAIL
                               two requests after a reset never
                               coincide
``m105_requests``    105       First output and write-back requests      1       PASS    FAIL
                               after a reset never coincide
``m94_parser``       94        First SP entry after a reset opens a      4       PASS    FAIL
                               unit, and no entry is pushed into a
                               full queue
``m94_first_desc``   94        First descriptor offered after a reset    10      PASS    FAIL
                               opens a unit
``m94_loader``       94        Loader outputs equal, given the above     521     PASS    FAIL
``m5_project``       5 (part)  Template side line never reads R[59] to   5       PASS    FAIL
                               R[62] at any SP shape
===================  ========  ========================================  ======  ======  =====

The target's summary lines were:

.. code-block:: text

   mutant_proofs: m105_bank_rd proved in 9 s, fault task failed as it must
   mutant_proofs: m94_loader proved in 521 s, fault task failed as it must
   mutant_proofs: m5_project proved in 5 s, fault task failed as it must
   mutant_proofs: PASS

Mutant 105 changes only which request goes first at the first bank read
after a reset, when both wait. The first output request follows the first
SP done by one cycle and the first write-back request follows the unit's
end by one cycle, and the end waits for every SP in the loop to be done.
``m105_requests`` assumes only that the loop signals done once for each
descriptor that it accepted and that reconstruction answers each bank
read once (specification, section 5). Without the first assumption it
finds the case of a done and a unit end in one cycle. Mutant 105 is proved
to change no output.

Mutant 94 differs only until the first accepted descriptor, and every use
of ``have_sp`` is guarded by the descriptor's ``unit_first``. The parser
sets ``first_sp`` with each unit start and pushes no SP entry before one,
the queue keeps the order, and the scheduler offers its first SP entry
first. The loader comparison needed every register pair asserted equal,
with ``have_sp`` tied to a record of an accepted descriptor, to be
inductive. Mutant 94 is proved to change no output.

Mutant 5 overwrites row group 15 of distance 3, which holds read data,
with the last sample of the nearest available group before it. This
happens only in the substitution of a 32x32 SP whose group 15 is
available, and the groups after it take their values in the same cycle
from the old data. ``m5_project`` proves that the template engine's projection
never reads R[59] to R[62] for any SP shape, while its fault task shows that
it does read R[64]. The template's main line is R[0] to R[39] and the
prediction uses distance 1 only. What was not proved is the remaining
path: a later substitution of distance 3 reads entries 60 and 63 when
group 15 is available to that later SP, so the mutant is harmless only if
the loader writes group 15 again before that substitution. That is the
loader's completeness for every used row group, which the bench checks
against the model but no proof covers. Mutant 5 stays a survivor.

Mutant 109 cannot be proved equal, because it is not. For an SP at the
unit's left edge, slot 1 takes entry 6 as a left-column word and a
spurious word arrives three cycles later. The left channel still reads the
pair of entries 6 and 7, because entry 7 stays pending, and its word
arrives later and overwrites entry 6 before the substitution, which waits
for every read. The data therefore never changes, but slot 1 loses a cycle
to the spurious word, and R20 saw up to 33 transfers move by 5 cycles earlier
to 2 later in the 12 runs. The interface fixes no cycle of any transfer,
so no check written from it can see this, and a cycle-exact comparison
would fix timing that the interface leaves free. Mutant 109 stays a
survivor.

4 Before and after
==================

The figures are given in the following table. The sign-off's own counts
do not change, because its check replaces only mutants that it proves
itself, and these proofs rest on environment facts that it does not take.

=====================================  ===================  =====================
Figure                                 Before (R20, R23)    After (this run)
=====================================  ===================  =====================
Sign-off, all modules, caught          29 of 30             29 of 30
Sign-off, control logic, caught        17 of 20             17 of 20
Survivors proved to change no output   none                 94, 105
Survivors left                         5, 94, 105, 109      5, 109
=====================================  ===================  =====================

5 Not checked
=============

The mutant copies are line edits written from the draw's description, and
their equality with the draw's own netlist mutant was not proved. The
proofs start from a reset in the first cycle. ``m105_bank_rd`` ties every
register of the two copies to one arbitrary start, and the other harnesses
rely on the reset of each register in their cone, which the base case of
each proof confirms. The bank-read and done facts of specification,
section 5, are assumed for mutant 105 and not proved on reconstruction or
the loop. Mutant 5's later-substitution path and mutant 109's timing
change are open, as given in section 3.

6 Proofs on the RTL of R27
==========================

R27 changed the loader and the template engine (commit ``da16a73``). A
mutants run of the sign-off command on that RTL caught 29 of 30 mutants
over all modules and 17 of 20 in control logic, and left the same four
survivors. The draw numbers its mutants afresh when the RTL changes, so
two of them have new numbers. The harness names keep the numbers of this
run, and ``tests/formal/mutate.tcl`` now keys each copy by its R27 number.
The numbers are given in the following table.

=============  =============  ==========================  =========================
Number, R26    Number, R27    Place on the R27 RTL        Harnesses
=============  =============  ==========================  =========================
5              5              ``apred_array.sv``, 100     ``m5_project``
94             94             ``apred_loader.sv``, 222    ``m94_parser``,
                                                          ``m94_first_desc``,
                                                          ``m94_loader``
105            104            ``seq_bank_rd.sv``, 70      ``m105_bank_rd``,
                                                          ``m105_requests``
109            107            ``apred_loader.sv``, 389    none
=============  =============  ==========================  =========================

The edit of mutant 94 moved from lines 216 and 220 to 222 and 226. The
loader harness takes the new input ``subst_row_write``, compares the new
outputs ``tc_row_late``, ``tc_col_late`` and ``tc_final``, and ties the
registers that R27 added in both copies in place of ``prev_rows_done``,
which R27 removed. The capture position stages ``cap_x4`` and ``cap_y``
have no reset, so each copy starts them from its own free values. They
are compared from the fourth cycle on, when three shifts have filled both
from the same inputs. Until then ``capture_on`` is low in both copies,
because the first SP after a reset leaves IDLE in the third cycle at the
earliest, and it opens a unit, which clears ``capture_mode``.

The assumptions were checked again against the new loader. The
comparison still rests on one fact, that the first descriptor accepted
after a reset opens a unit. R27 changed no module of the sequencer and no
wire between the scheduler and the loader's descriptor port, so
``m94_parser`` and ``m94_first_desc`` prove it as before, and both were
run again. The new input ``subst_row_write`` comes from the array, and the
engine's ``tc_free`` and ``tc_busy`` were inputs before. Each is a free
input shared by both copies, which can only add behaviour, so no new
assumption is needed. The late flags and ``tc_final`` are outputs and are
compared in every cycle. R27 added no reader of ``have_sp``, whose three
uses are still guarded by the descriptor's ``unit_first``. The context
block's ports did not change, so the shared free values still stand for
it.

The projection of the template engine and the length it takes from the
SP shape did not change, so ``m5_project`` still covers the engine's
reads. R27 projects the late flags through a second copy of the same
module with the same length, which therefore skips R[59] to R[62] as well.
R27 also substitutes the distance-3 line a second time after the last
capture. That is one more substitution in which mutant 5 acts, so the open
path of section 3 has one more occasion, and mutant 5 stays a survivor.
The issue logic that mutant 107 changes is the same as in this run, and
that mutant stays a survivor for the reason given in section 3. It was not
examined again.

The results of ``make mutant_proofs`` on the R27 RTL, commit ``a70a5a4``,
are given in the following table, with the times of the proof tasks. The
whole target took 14 minutes 47 seconds.

===================  ========  ==========  ======  ======  =====
Harness              Mutant    Time s,     Time s  Proof   Fault
                     (R27)     R26 RTL
===================  ========  ==========  ======  ======  =====
``m105_bank_rd``     104       9           7       PASS    FAIL
``m105_requests``    104       1           1       PASS    FAIL
``m94_parser``       94        4           3       PASS    FAIL
``m94_first_desc``   94        10          7       PASS    FAIL
``m94_loader``       94        521         805     PASS    FAIL
``m5_project``       5 (part)  5           7       PASS    FAIL
===================  ========  ==========  ======  ======  =====

The target's summary lines were:

.. code-block:: text

   mutant_proofs: m105_bank_rd proved in 7 s, fault task failed as it must
   mutant_proofs: m94_loader proved in 805 s, fault task failed as it must
   mutant_proofs: m5_project proved in 7 s, fault task failed as it must
   mutant_proofs: PASS

The loader proof took 805 s against 521 s, with the registers that R27
added to tie. Its fault task, which drops the rule on the first
descriptor, fails at step 2. Mutants 94 and 104 are therefore proved to
change no output on the R27 RTL. Mutant 5 is proved only in part and
mutant 107 is open, so the figures of section 4 hold for the R27 draw
with 104 in place of 105 and 107 in place of 109.

Section 5 applies here too. In addition, the mutant copies were not
compared with the R27 draw's mutated netlist, and the sign-off run that
drew the R27 mutants had its bench check open, with random seeds 1 and 2
and edges stopping on the loop assertion as R27 records.
