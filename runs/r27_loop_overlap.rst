.. ============================================================================
.. r27_loop_overlap.rst
.. Fifth attempt at the sub-partition loop bound
.. ============================================================================

================================================
R27 Template jobs ahead of the distance-3 line
================================================

1 Run
=====

The sub-partition loop misses its 28-cycle bound on SPs larger than 64
samples (specification, section 6.1, and design review, R2). This attempt
changed the loader and the template cost engine on the RTL of commit
``32d4f6a``, which is that of run R21, in commits ``2507d82``, ``1d0e5e9``
and ``da16a73``. It was measured as R21 was, on the 12 bench runs and the
shapes run at four lanes, with the loop assertion turned into a print in a
scratch copy that also logged the loader's and the engine's events. The
committed RTL keeps the assertion, and it was checked with the sign-off
command's bench check and ``make shapes_cycles``.

2 Cause
=======

R21 left two groups of SPs over the bound. This run takes the second. The
distance-3 line of a tall SP, or of an SP below and left of the previous
one, holds the previous SP's last rows, and the unavailable groups beyond
them are substituted from those rows. The loader substituted the line only
after the last of these rows had passed the adders, and the engine issued
no job before that, although most jobs read none of these entries. The
event log of a 4x32 SP right of another gives the pattern: its reads were
done 26 cycles before the previous SP's last group, the substitution
started one cycle after that group, and the engine's 18 issue cycles
followed, for a loop of 35 cycles.

3 Change
========

The loader substitutes the distance-3 line as soon as its reads are done.
It flags as late each entry still to be captured from the previous SP, and
each unavailable group whose substitution takes its value from such an
entry, following the order of the substitution. A captured word clears its
entry. After the last capture the line is substituted again, which clears
the flags of the substituted groups, and ``tc_final`` rises. When no entry
is open by the first substitution, that one is the last.

The late flags go with the samples into each line register of the engine,
projected in the same way, so every job finds in its own window start
whether any entry that it can read is late. The reach of each mode and
block therefore needs no table of its own. A job with a late entry in its
seven-entry window is dropped at the window stage and marked. A job whose
template block is not ready while entries are still late is dropped and
marked at issue, where R21 held it. Once the window stage is clear, a
second pass issues the marked jobs between the first and the last marked
block, mode by mode, with every line built again after ``tc_final``. A job
of the second pass still waits for its template block, as in R21.

The engine starts ahead of ``tc_final`` only when the previous SP's rows
up to its last late entry take about as long to arrive as the engine's
issue and the four-cycle wait for dropped jobs, within two rows. The rows
are counted from the predictor's issue position. Earlier, most jobs are
dropped. Later, the second pass ends after the time that a start on
``tc_final`` would take. Otherwise the engine waits for ``tc_final`` and
issues every job once.

Two assertions were added to the engine. One fires when a job of the
second pass reads a late entry. The other fires when an entry of the
distance-3 line that was not flagged late in one cycle changes in the
next while the engine runs. A third, in the loader, fires when the
position that clears a flag, taken from the predictor's window stage,
differs from the captured word's. Four broken copies were run on the
random seed 1, edges and shapes runs of commit ``da16a73``, as given in
the following table.

==========================================  =======================================
Broken copy                                 Result
==========================================  =======================================
Second pass issues without ``tc_final``     Second-pass assertion fires in all three
                                            runs; 2,467 differing beats in the
                                            shapes run
Substituted groups left out of the late     Hold assertion fires in all three runs;
flags given to the engine                   598 failures in the shapes run, whose
                                            beats all match
Substituted groups never flagged, so the    No assertion fires; random seed 1 fails
line is not substituted again               on sample beat 48, edges on beat 192,
                                            2,010 differing beats in the shapes run
Flag position taken two cycles after the    Position assertion fires in all three
window stage, one cycle early               runs, 484 times in the shapes run
==========================================  =======================================

The third copy shows that a substituted group that the loader fails to
flag is found only by the data comparison.

Synthesis of an earlier step of the change gave a critical path from the
loader's ``left_x4`` and ``top_y`` through the capture decision and the
bank read into the sequencer, with the new capture compares loading those
registers. The committed loader takes the late flags from copies of the
previous SP's masks made after PREP, keeps a word captured in PREP for one
cycle, and decodes a captured word's entry from one subtraction. Commit
``1d0e5e9`` then lets the first substitution clear the flags when no entry
is open by then, which gave back the three cycles that a second
substitution had added to a large SP whose reads end late. Commit
``da16a73`` registers the ORs of the open and substituted flags, which
chose the substitution's line and so fanned out over the whole array, and
takes the position that clears a flag from the window stage, off the
adders' outputs. It changes no cycle.

4 Results
=========

The loop by SP shape is given in the following table as loops, loops over
28 and the worst, over the 12 bench runs and the shapes run, counted as
the assertion counts them.

=============  ===============  ===============
SP shape       Before           R27
=============  ===============  ===============
32x4           17, 14, 43       17, 14, 43
16x8           19, 10, 37       19, 4, 37
8x16           7, 6, 35         6, 4, 35
4x32           8, 8, 35         9, 1, 33
8x32           4, 4, 37         2, 0, 24
16x4, 4x16     max 27           max 27
Others         max 25           max 25
All, over 28   42               23
=============  ===============  ===============

The SPs over the bound by run are given in the following table.

==================  ======  ======
Run                 Before  R27
==================  ======  ======
random, seed 1      18      11
random, seed 2      18      11
edges               2       1
malformed           2       0
reset_both          2       0
shapes              0       0
==================  ======  ======

Each of the 11 SPs left in a random run has its reads done at most five
cycles before the previous SP's last group, or after it, which is the
first group of R21 (seven 32x4, two 16x8, two 8x16). Their loops are the
same as before. The SP left in the edges run is a 4x32 SP right below a
4x16 one, at 33 cycles. Its distance-3 row is the previous SP's third row
from the bottom, which arrives too late for an early start, so the engine
waits for ``tc_final`` and takes its 18 issue cycles.

The sign-off command's bench check (``signoff run signoff/ipred.toml
--only design,bench``) on commit ``da16a73``, with the pending rows of the
malformed and reset_both runs removed, gave::

    OPEN  bench        13 of 16 items passed, 58 s
    figures: bench_lanes=4 bench_isp_unit_cycles=146 bench_cycles=7090 bench_vertical_unit_cycles=162

Random seeds 1 and 2 and edges still stop on the loop assertion, under
their pending rows, and the malformed and reset_both runs pass. Before the
change the check passed 11 of 16 items. The bench takes 7,090 cycles
against 7,240, and the vertical run 162 cycles a unit against 168. ``make shapes_cycles`` passed, with
every beat matching the model and no assertion failure. The 16x16 CUs
split horizontally take 142 cycles against 144, and those split
vertically 158 against 165. ``isp_unit_cycles`` fell from 149 to 146 at
four lanes, against 176. Every data comparison passed in every run.

The same scratch runs at 8 and 12 lanes (``IPRED_LANES``) gave the SPs
over the bound in the following table. Every run passed its data
comparison, and ``isp_unit_cycles`` stayed at 131 at both.

=======  ======  ======  ====================================
Lanes    Before  R27     Worst after, and runs with SPs over
=======  ======  ======  ====================================
4        42      23      43; random, edges
8        46      40      45; random, edges, reset_both
12       29      29      41; random, edges, reset_both
=======  ======  ======  ====================================

At 12 lanes random seed 2 has one SP more over the bound than before,
and no fewer in total. The start rule was reasoned at four lanes and not
checked at the others.

Synthesis (``make synth``, four threads) of commit ``da16a73`` gave the
cells in the following table, against the RTL before the change. The RTL before the change gives
the same figures as in R21, twice.

===============  ==========  ==========
Unit             Before      R27
===============  ==========  ==========
``u_tce``        39,467      42,305
``u_apred``      46,252      48,075
``u_itx``        43,625      42,708
``u_seq``        7,679       7,663
``u_recon``      3,972       3,977
Block            141,043     144,771
Registers        24,490      25,097
Slack estimate   +1 ps       -1 ps
===============  ==========  ==========

Commits ``2507d82`` and ``1d0e5e9`` had given 149,119 and 142,241 cells
with estimates of -130 and -98 ps, with the latest paths in the engine's
block sums and the transform's lanes, which did not change. The estimate
moves by thousands of cells with small changes of the RTL, and the size
stays under the sign-off bar of 150,000.

Global placement (``make global_place``, four threads) is given in the
following table against run R23, whose RTL is that before the change. The
same stage on commit ``32d4f6a`` gives R23's figures again.

==================  ============  ============  ============
Global placement    R23           ``1d0e5e9``   ``da16a73``
==================  ============  ============  ============
Worst setup slack   -47.2 ps      -139.8 ps     -89.8 ps
Total setup slack   -1.87 ns      -59.48 ns     -12.91 ns
Worst hold slack    +15.9 ps      +16.1 ps      +15.9 ps
Design area         27,814 um2    28,313 um2    28,449 um2
==================  ============  ============  ============

On ``1d0e5e9`` the 500 failing endpoints of the report lay in the engine's
job slots and ranking (271), the predictor (96) and the transform's lanes
(133), all in logic that did not change, and R23's mostly in the template
memories. Scratch copies, none of them committed, narrowed the loss down
as given in the following table, with the synthesized cells, the
synthesis estimate and the worst setup slack at global placement. It came
with the loader's part of the change alone, stayed under two other seeds
of synthesis and without the early start, and went when the open entries
were never set. That led to ``da16a73``, which recovers the estimate and
half of the loss at placement. The rest was not traced.

=============================================  ========  =========  ==========
Scratch copy                                   Cells     Estimate   Placement
=============================================  ========  =========  ==========
RTL before the change                          141,043   +1 ps      -47.2 ps
Same, with one register more in the loader     143,172   +4 ps      -51.6 ps
Commit ``1d0e5e9``                             142,241   -98 ps     -139.8 ps
Same, no job dropped at the window stage       141,138   -119 ps    -114.2 ps
Loader of ``1d0e5e9``, engine from before      139,541   -138 ps    -88.5 ps
Commit ``1d0e5e9``, never started early        143,195   -101 ps    -114.9 ps
Commit ``1d0e5e9``, start not held for final   151,302   -94 ps     -74.2 ps
Commit ``1d0e5e9``, synthesis seed 1           150,283   -93 ps     -135.2 ps
Commit ``1d0e5e9``, synthesis seed 2           150,586   -61 ps     -103.8 ps
Commit ``1d0e5e9``, no entry ever open         149,497   +1 ps      -38.7 ps
Commit ``da16a73``                             144,771   -1 ps      -89.8 ps
=============================================  ========  =========  ==========

5 Not checked
=============

No layout stage after global placement was run. The loss of 42.6 ps of
worst setup slack at global placement on ``da16a73`` is not explained,
and the change should not go to the flow until it is. Coverage, mutants, equivalence and gate-level simulation were
not run. The marks, the wait for dropped jobs and the second pass add
control that the mutant draw may reach.

The window that decides a drop is seven entries wide, against the four
taps that a job reads, so some jobs are dropped that read no late entry.
The second pass walks every mode, including those with no marked job. The
late flags of a line part cover whole groups of the substitution, and a
substituted group that follows an available group below an open one is
flagged too. Each of these costs cycles, not data.

The first group of R21 was not attempted. R21 estimated a second array of
about 3,500 registers for it. Its SPs take the loops that they took
before.

6 Layout trial
==============

The RTL of ``da16a73`` was then merged onto the flow of run R28 (the
clock balance of R24 and the slice-stage placement of R25) on branch
``loop6``, commit ``7a18fe6``, and taken to GDS with ``make gds
THREADS=4``. The sign-off command's design, bench and mutants checks ran
on it (``--only design,bench,mutants``). Its figures, in the router's
timing, are given in the following table against R28 on the RTL before the
change.

==================================  ============  ============
Figure                              R28           R27 trial
==================================  ============  ============
Overflow at global route            1,347         4,363
Setup / hold after global route     +16.1 / +10.0 +13.1 / +10.0
Setup / hold after the ECO stages   +12.0 / +12.1 +7.6 / +11.8
Bus stage, setup with the bus       -84.2, +2.5   -65.9, -39.3
before its first and second round
Clock balance, spread at SS         46.3 to 36.8  29.9 to 23.0
Clock balance, spread at FF         44.4 to 35.9  26.7 to 25.2
SLVT share                          24.7%         24.3%
Bench check                         11 of 16      13 of 16
Mutants check                       n/a           29 of 30, 17 of 20
==================================  ============  ============

The placement loss of section 4 did not survive the slice stage's fresh
placement, and setup is met after the ECO stages with the tracks open.
With the bus drawn in, the bus stage still read -39.3 ps before its second
and last round, so the design may miss the filled-track check. The
mutants check drew its mutants afresh on the new RTL, and its survivors
are the same four mutants as before under new numbers (5, 94, 104 and
107). ``make mutant_proofs`` was carried over to the new RTL on the same
branch (commits ``0ad2283`` and ``a70a5a4``) and passes there.

The continuous-integration run (``.ci/run`` on a clone of ``7a18fe6``)
failed one step of ten, the floorplan check, because the synthesized
netlist of the change fills 55.11% of the outline that was fixed at RTL
freeze, against 54% within 0.5 points::

   die 275.778 x 172.260 um, aspect 1.6009, start utilization 0.5511
   FAIL outline
     start utilization 0.5511, not 0.54

The change therefore stays on branch ``loop6`` and is not landed. Either
the outline is sized again for the larger netlist, or the change is made
smaller. Neither the sign-off command's timing, clocks, DRC and other
layout checks nor the project's own checks ran on the trial.
