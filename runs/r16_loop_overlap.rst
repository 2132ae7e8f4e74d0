.. ============================================================================
.. r16_loop_overlap.rst
.. Third attempt at the sub-partition loop bound, not landed
.. ============================================================================

=============================================
R16 Overlapped template prediction, attempt 3
=============================================

1 Run
=====

The sub-partition loop still misses its 28-cycle bound on SPs larger than
64 samples (specification, section 6.1, and design review, R2). This
attempt took R13's change as its base and added a split of tall SPs, on the
RTL of commit ``3d6e309``. It was measured on the 12 bench runs and the
shapes run at four lanes, with the loop assertion turned into a print in a
scratch copy, and with the sign-off command's bench check. It was not
landed, and the RTL stays as it was.

2 Change
========

The template cost engine read a held copy of the reference array, as in
R13. A 4x32 or 8x32 SP whose left column runs into the previous SP then
went to the engine in two passes. The first pass took the above blocks and
the top four left blocks, which read no row below 19, and started once the
previous SP's rows 0 to 19 were in the array, with the distance-3 line
substituted early for it. Once the previous SP's last rows were in, the
line was substituted again and the second pass took the other left blocks.
Modes 34 to 49 project the left column down to entry 64, so every left
block of those modes went to the second pass. The same split on 4x16 and
8x16 SPs made their loops longer (up to 29) and was dropped. One new
assertion checked that the engine's copy stops following the array only
after the last substitution is written, and it fired on a scratch copy
that let the copy go early.

3 Results
=========

The loop by SP shape is given in the following table as loops, loops over
28 and the worst, over the 12 bench runs and the shapes run.

=============  ===============  ===============  ===============
SP shape       Before           R13's change     Attempt
=============  ===============  ===============  ===============
32x4           19, 17, 43       17, 15, 39       17, 15, 39
16x8           23, 10, 37       19, 2, 34        19, 2, 34
8x32           8, 8, 37         7, 7, 36         5, 3, 32
4x32           8, 8, 35         8, 8, 34         8, 2, 32
8x16           6, 6, 35         6, 2, 31         6, 2, 31
16x16          6, 6, 33         3, 0, 28         3, 0, 28
16x4, 4x16     max 27           max 26           max 26
All, over 28   55               34               24
=============  ===============  ===============  ===============

The sign-off's bench check passed 11 of 16 items, with the same five runs
stopping on the loop assertion (random seed 1 with 10 SPs over, seed 2
with 9, edges with 1, malformed with 2, reset_both with 1). Every data
comparison passed. ``isp_unit_cycles`` fell from 159 to 154. The shapes run
fired the assertion once, on a 32x4 SP below another (30 cycles).
Synthesis gave 147,992 cells, 6,988 more than before, with a slack
estimate of +1 ps.

4 Diagnosis
===========

Two cases remain:

* A 32x4 SP at x = 0 after small SPs reaches 39 cycles. Its left column
  takes 23 cycles to read from the left-template macro, and the engine
  needs 26 more. A buffer that reads the next SP's left column ahead would
  need 1,300 to 2,200 flops, and about 500 cells are left under the
  sign-off's size bar.
* SPs whose previous SP lies above or above-right (32x4 after 4x4, 16x8
  after 4x4, 8x32 below a 32x32 CU, 4x32 at x = 0 below a 4x32) reach 30
  to 35 cycles. Their late jobs are every block of the positive vertical
  and negative horizontal modes, which would need a split by mode range.

The change was not landed. It spends all but about 2,000 of the cells
left under the size bar, synthesis moved units outside the change by
about 500 cells between runs, and no failing run passes with it. The
remaining cases call for a smaller engine or loader elsewhere before the
prefetch can fit.

5 Not checked
=============

Coverage, mutants, equivalence, gate-level simulation and a layout of the
attempt were not run.
