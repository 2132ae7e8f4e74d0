.. ============================================================================
.. r13_loop_overlap.rst
.. Second attempt at the sub-partition loop bound, not landed
.. ============================================================================

=============================================
R13 Overlapped template prediction, attempt 2
=============================================

1 Run
=====

The sub-partition loop still misses its 28-cycle bound on SPs larger than
64 samples (specification, section 6.1, and design review, R2). This
attempt changed the reference array, the loader, the predictor, the
template cost engine and the loop block on the RTL of commit ``4ecc6a3``.
It was measured on all 12 bench runs at four lanes, with the loop
assertion turned into a print in a scratch copy, and with the sign-off
command's bench check. It was not landed, and the RTL stays as it was.

2 Change
========

The template cost engine read a clock-gated copy of the reference array,
one cycle behind it, which held once every word of its SP was in. The
array was then free for the loader to take the next SP while the engine
still issued the previous one. The engine kept its SP's shape, modes and
masks from its start to its last issue, and the loader started the next
SP's template prediction only once the previous costs were complete. The
engine could also start while the previous SP's last group was still in
the predictor's filter stage, and in the cycle in which the distance-3
rows were substituted. Three new assertions covered the hand-over, and
each was seen to fail on a broken copy.

3 Results
=========

The loop by SP shape, over SPs whose first group did not wait for
anything outside the loop, is given in the following table.

=============  ========================  ========================
SP shape       Before: loops, over, max  Attempt: loops, over, max
=============  ========================  ========================
32x4           17, 16, 43                16, 14, 39
16x8           23, 10, 37                17, 2, 34
8x32           7, 7, 37                  6, 6, 36
4x32           8, 8, 35                  8, 8, 34
8x16           6, 6, 35                  6, 2, 31
16x16          4, 4, 29                  2, 0, 28
16x4, 4x16     0 over, max 27            0 over, max 26
=============  ========================  ========================

The SPs over the bound fell from 51 to 32, and ``isp_unit_cycles`` from 159
to 154. The sign-off's bench check passed 11 of 16 items, with the same
five runs stopping on the loop assertion, and every data comparison
passed, also on random seeds 3 to 6. Synthesis gave 145,612 cells, 4,344
more than before, with 2,261 more registers, and its estimate missed the
943 ps clock by 2 ps.

4 Diagnosis
===========

Three cases remain, and each needs a larger change than this one:

* A large SP at a unit edge after small SPs, such as a 32x4 SP at x = 0
  after 4x4 SPs, reaches 39 cycles, because its left column takes about 20
  cycles to read from the left template macro at two rows a cycle. The
  loader would have to read the next SP while it finishes the current one,
  into a second array of about 3,500 registers.
* Chains of tall SPs (4x32 after 4x32, 8x32 after 8x32) reach 34 to 36
  cycles, because every mode's line needs the previous SP's bottom rows.
  Template prediction would have to run block by block on lines refreshed
  as the rows arrive, as R09 concluded.
* Each of the five failing runs keeps at least one SP of each kind, so no
  run passes without both changes.

The change was not landed, because it spent 4,344 of the 8,722 cells left
under the sign-off's size bar without closing the bound. In the attempt
nothing but the new assertion kept a ranking from reaching the predictor
while it still held the previous one, and no run reached that case.

5 Not checked
=============

Coverage, mutants, equivalence, gate-level simulation and a layout of the
attempt were not run.
