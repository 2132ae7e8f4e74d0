.. ============================================================================
.. r20_mutants.rst
.. Tests for the surviving mutants
.. ============================================================================

========================================
R20 Tests for the surviving mutants
========================================

1 Run
=====

The sign-off command's mutants check passed in R15 but left survivors. It
was run again on the RTL of commit ``f2d18c0``, unchanged, with
``signoff run signoff/ipred.toml --only mutants --out DIR -j 4``, before
and after the new tests. Its draw is the same in every run, 30 mutants over
all modules and 20 in control logic. The RTL and the draw were not changed.
The sign-off's bench check (``--only design,bench``) ran on the final bench.

2 Survivors before
==================

The first run listed eight survivors, given in the following table. The
numbers are the check's own.

======  =======  =====================================  ===============================================
Number  Draw     Place                                  Change
======  =======  =====================================  ===============================================
5       all      ``apred_array.sv``, line 100           Distance-3 row group 15 substituted at every
                                                        substitution write
25      all      ``apred_project.sv``, line 41          Template engine projects ``ref[-11]`` of angle
                                                        20 to the line end instead of side sample 18
94      control  ``apred_loader.sv``, line 206          ``have_sp`` set without an accepted descriptor
100     control  ``apred_loader.sv``, line 271          Previous SP's column range loses its left bound
                                                        at block row 8 of the left column
101     control  ``seq_apb.sv``, line 143               ``op_reg`` bit 0 inverted at the flop output
105     control  ``seq_bank_rd.sv``, line 70            Reset value of ``prefer_wb`` inverted
108     control  ``apred_loader.sv``, line 766          Block row 3 of the left column dropped from the
                                                        distance-3 wait
109     control  ``apred_loader.sv``, line 352          Left-column entries of block row 1 also issued
                                                        through bank slot 1
======  =======  =====================================  ===============================================

3 Tests added
=============

Each test was written from the interface and the specification and found
to kill its mutant with a simulation of the mutated netlist before the
check was run again.

* Mutant 101 inverts the operation held for the register handshake, but
  the flop also toggles every pclk cycle, so at 943 ps the core reads it
  in the one cycle where it is right. The apb run now reads every core
  register with clk slowed to 6 ns, where the request crosses a pclk edge
  before the core takes it (interface, section 5, held data). It also
  reads them in back-to-back APB3 accesses, which alone do not kill 101.
* Mutant 25 changes the cost of modes 30 and 38 on one template sample
  of SPs at least 16 wide or high, weighted 6/64 or 16/64. The new case
  ``angles`` leads each negative angle, with its nearest modes as the
  other candidates, on 16x4 CUs in raster order and 4x16 CUs column by
  column, below lines of noise, so that the far side samples are
  available and differ.
* Mutants 100 and 108 need a CU whose left column, below its own rows, was
  reconstructed by the SP just before it. The new case ``neighbours`` has
  a 4x4 CU after a 16x4 CU two block rows below its left column, with
  extreme coefficients in the 16x4 CU, and a 16x16 CU after a 4x4 CU at its
  rows 28 to 31. Mutant 108 lets the distance-3 substitution start before
  those rows arrive. A first version with small coefficients left the
  column within 3 of 512 and did not kill it.

The modes run takes ``angles`` and ``neighbours`` after the modes case,
each after a core reset, with gentle traffic. The second half of
``neighbours`` sends a 16x16 CU after CUs below it, which no coding tree
gives (specification, section 2). The interface defines the outcome of
that order, since it drops only overlapping CUs and counts any earlier SP
for availability, and the model follows it. Mutant 100 was found to need
such an order.

4 Results
=========

The check's figures are given in the following table.

=========================  ===============  ===============  ===============
Figure                     First run        Second run       Final run
=========================  ===============  ===============  ===============
All modules, caught        28 of 30         29 of 30         29 of 30
Control logic, caught      14 of 20         16 of 20         17 of 20
Proved equivalent          4 (all)          4 (all)          4 (all)
Survivors                  5, 25, 94, 100,  5, 94, 105,      5, 94, 105,
                           101, 105, 108,   108, 109         109
                           109
Check time                 883 s            781 s            697 s
=========================  ===============  ===============  ===============

The second run had the apb and modes changes with the first version of
``neighbours``. The final run's ``mutants.csv`` gives the run that killed
each of the four:

.. code-block:: text

   25,all,caught,test=modes,"rtl/apred_project.sv:41: ...
   100,control,caught,test=modes,"rtl/apred_loader.sv:271: ...
   101,control,caught,test=apb,"rtl/seq_apb.sv:143: ...
   108,control,caught,test=modes,"rtl/apred_loader.sv:766: ...

The bench check gave 11 of 16 items, as before, with the modes and apb runs
passing and the same five runs stopping on the loop assertion. The 12 runs
took 5.3 s together on the mutated netlist with no mutant on.

5 Survivors that remain
=======================

The remaining survivors are argued below. None was proved by the check,
which replaces only proven ones, so they stay as survivors in its count.

* 5 changes the distance-3 row entries 60 to 63, which are R[59] to R[62]
  and are used only by 32x32 SPs. The template reads R[0] to R[38] as its
  main line and, as its side line, only R[40], R[43], R[48] and R[64], and
  the SP's own prediction reads distance 1. The substituted groups after
  group 15 are written in the same cycle from its old value. No output
  changes.
* 94 differs from the design only until the first descriptor after a reset
  is accepted. ``have_sp`` is read only together with ``!unit_first`` or on
  that accept, and the parser drops every beat after a reset until a unit
  header, so the first descriptor always starts a unit. No output changes.
* 105 changes which bank read goes first only if the first read after a
  reset finds an output read and a write-back read waiting together. A
  simulation of the mutated RTL with a port trace gave the same transfer in
  every cycle of all 12 runs. The order of these reads is free (interface,
  section 7).
* 109 issues left-column entries of block row 1 through bank slot 1 with
  the left-memory data of another pair. The left channel reads that pair
  later and overwrites the entry before the substitution, which waits for
  every read. In the 12 runs the mutated RTL moved up to 33 transfers by 5
  cycles earlier to 2 later, with the same data. The interface fixes no
  cycle, so no check from it sees this.

6 Weaknesses and what was not checked
=====================================

The case ``order`` sends random partitions into SPs of at most 64 samples
with the CUs of each unit shuffled. It matches the model in every beat,
but the RTL's loop assertion fires 4 times with gentle traffic and 5 with
fast traffic (``+test=apb +case=order`` and ``+test=shapes +case=order``).
The specification measures the loop only on coding-tree orders, where SPs
of this size meet it. The case is kept for that probe and is in no bench
run, because each run must pass. The reasoning for survivors 5, 94 and 109
was not checked by a proof, and 105's only by the 12 runs. The mutants
check was run with its default draw only.
