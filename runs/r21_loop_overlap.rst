.. ============================================================================
.. r21_loop_overlap.rst
.. Fourth attempt at the sub-partition loop bound
.. ============================================================================

=============================================
R21 Template prediction ahead of the last row
=============================================

1 Run
=====

The sub-partition loop misses its 28-cycle bound on SPs larger than 64
samples (specification, section 6.1, and design review, R2). This attempt
changed the loader, the predictor and the template cost engine on the RTL
of commit ``2a22e68``, in commits ``effbcb7``, ``4e0061d`` and
``2bdf504``. It was measured on the 12 bench runs and the shapes run at
four lanes, with the loop assertion turned into a print in a scratch copy
that also logged the loader's and the engine's events, then with the
sign-off command's bench check and ``make shapes_cycles`` on the committed
RTL.

2 Cause
=======

The event log placed every SP over the bound in one of three groups:

* Template prediction waited for the previous SP's last group, although
  its distance-3 line and substitution had been in the array for up to 59
  cycles. Only the template samples of the SATD come from the previous SP.
  Examples are a 32x4 SP below another, a 16x16 SP below another and an
  8x32 SP below a 32x32 CU.
* A large SP after a small one was taken by the loader only 13 to 17
  cycles before the small SP's last group, once the small SP had been
  copied to the predictor. Its reads of about 70 words then ended up to 12
  cycles after that group, and the 18 issue cycles of a 32x4 SP followed.
* The distance-3 line of a tall SP, or of an SP below and left of the
  previous one, holds the previous SP's last rows and the substitution
  taken from them, so its substitution ends 3 to 5 cycles after that SP's
  last group. Every candidate mode can read those entries through its
  projected side samples, so the engine has no job to issue before.

3 Change
========

The engine now starts once the distance-3 line is substituted and the
loader's reads are done, without waiting for the previous SP. Each
template block whose samples are captured from the previous SP has a ready
bit. The predictor reports the last segment that it issued, and a block is
ready once the segment holding its last template word has been issued,
because segments of one SP go in raster order. The loader registers the
ready bits, and the word is written into the array four cycles after its
segment's issue register, in the cycle before the difference stage of a
job issued on the registered bit. The engine holds a cycle of jobs until
all of their blocks are ready, and the loader releases the array when the
engine reports no job left before its position stage, in place of a count
of issue cycles. The engine also reports when its costs have gone to the
ranking, and the loader starts it only then. A new assertion in the loader
fires when a template word is captured after the difference stage of a
job issued on its block's ready bit.

Three broken copies were run on the random seed 1, edges and shapes runs,
as given in the following table. The ready bits have no cycle to spare.

==========================================  =======================================
Broken copy                                 Result
==========================================  =======================================
Ready bit at the start of the block's       New assertion fires in all three runs;
last row (commits ``4e0061d`` and           1,738 differing beats in the shapes run
``2bdf504``)
Engine uses the ready bits one cycle        1,737 differing beats in the shapes run,
early, before they were registered in       wrong beats in the others; the first
the loader (commit ``4e0061d``)             assertion, which modelled the engine's
                                            register, did not fire
Loader's ready bits unregistered, one       New assertion fires in all three runs;
cycle early (commit ``2bdf504``)            1,737 differing beats in the shapes run
==========================================  =======================================

The second copy showed that the first assertion checked the loader
against a model of the engine and not the bits that the engine used.
Commit ``2bdf504`` moved the ready register into the loader, so the
assertion now watches the engine's own input.

4 Results
=========

The loop by SP shape is given in the following table as loops, loops over
28 and the worst, over the 12 bench runs and the shapes run. A loop is
counted when the SP's first group waited neither for residuals nor for
left-column room, as the assertion counts it.

=============  ===============  ===============
SP shape       Before           R21
=============  ===============  ===============
32x4           19, 17, 43       17, 14, 43
16x8           23, 10, 37       19, 10, 37
8x32           8, 8, 37         4, 4, 37
4x32           8, 8, 35         8, 8, 35
8x16           6, 6, 35         7, 6, 35
16x16          6, 6, 33         0, 0, none
16x4, 4x16     max 27           max 27
All, over 28   55               42
=============  ===============  ===============

Every 16x16 SP is now ranked before the transform has its residuals, and
its first group waits for them, so none is counted. The SPs over the bound by run are given in
the following table.

==================  ======  ======
Run                 Before  R21
==================  ======  ======
random, seed 1      20      18
random, seed 2      21      18
edges               4       2
malformed           4       2
reset_both          4       2
shapes              2       0
==================  ======  ======

The sign-off command's bench check (``signoff run signoff/ipred.toml
--only bench``) passed 11 of 16 items on commit ``2bdf504`` and again on
``490e362``, which changes no logic, with the same five runs stopping on
the loop assertion::

    OPEN  bench        11 of 16 items passed, 54 s
    figures: bench_lanes=4 bench_isp_unit_cycles=149 bench_cycles=7240 bench_vertical_unit_cycles=168

``make shapes_cycles`` passed, with every beat matching the model and no
assertion failure. ``isp_unit_cycles`` fell from 159 to 149 at four lanes,
against 176. Every data comparison passed in every run.

Synthesis of commit ``2bdf504`` gave the cells in the following table,
against the RTL before the change. Commit ``effbcb7``, with the same logic
and the ready register in the engine, had given 142,930 cells, most of
the difference in upsized and SLVT cells (27,576 SLVT cells against
25,534).

===============  ==========  ==========
Unit             Before      R21
===============  ==========  ==========
``u_tce``        39,103      39,467
``u_apred``      46,253      46,252
``u_itx``        43,985      43,625
``u_seq``        7,627       7,679
``u_recon``      3,989       3,972
Block            141,004     141,043
Registers        24,467      24,490
Slack estimate   +2 ps       +1 ps
===============  ==========  ==========

The same scratch runs at 8 and 12 lanes (``IPRED_LANES``), before and
after the change, gave the SPs over the bound in the following table.
Every run passed its data comparison at both lane counts, and
``isp_unit_cycles`` stayed at 131 at both, against 144 and 136.

=======  ======  ======  ====================================
Lanes    Before  R21     Worst after, and runs with SPs over
=======  ======  ======  ====================================
4        55      42      43; random, edges, malformed,
                         reset_both
8        51      46      45; random, edges, reset_both
12       30      29      41; random, edges, reset_both
=======  ======  ======  ====================================

At eight lanes two 4x16 SPs in each random run take 29 cycles, before and
after the change, so the 16x4 and 4x16 SPs of the throughput goal miss the
bound there too. No earlier record lists it.

The remaining 42 loops at four lanes fall in the last two groups of
section 2. In each
random run 12 are large SPs taken late by the loader (seven 32x4, three
16x8, two 8x16) and 6 wait for their distance-3 substitution (two 4x32,
two 16x8, one 8x16, one 8x32). The edges, reset_both and malformed runs
each stop on SPs of the second kind only.

5 Not checked
=============

Coverage, mutants, equivalence, gate-level simulation and a layout of
the change were not run. The assertion does not see a fault inside the
engine that issues a job whose ready bit is low, which only the bench's
data comparison would find. The engine's free signal, which keeps the
loader from starting an SP while the previous costs are still being
summed, never held back a start in these runs. It matters only for an SP
with nothing to read after one whose last issue cycle has no used block,
so a mutant that removes it would survive the bench.

The two remaining groups were not attempted. The first needs the loader
to read the next SP while the current one is still in the array, which
takes a second array of about 3,500 registers. The second needs a second
template pass after a later substitution, which R16 found to leave tall
SPs at up to 32 cycles.
