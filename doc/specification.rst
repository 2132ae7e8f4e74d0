.. ============================================================================
.. specification.rst
.. Karaka-IPRED block specification
.. ============================================================================

==============================
Karaka-IPRED specification
==============================

1 Design
========

Karaka-IPRED reconstructs intra-coded luma in each of the two decoder
cores of an ECM-class decoder, between the dequantizer and the loop
filters. It derives the prediction mode of each sub-partition (SP) from its
reconstructed template, predicts it, adds the inverse-transformed residual
and sends the reconstruction to the loop filter. The block is hardened flat
as one level, ``ipred``, in ASAP7, with the core clock ``clk`` at 943 ps and
the APB clock ``pclk`` at 10 ns. Ports, beats, registers and resets are
specified in the interface document. The C model in ``model/`` is the
reference, and the RTL matches it bit for bit.

2 Coding units and sub-partitions
=================================

The block works on 64x64 pipeline units, which arrive in raster order of
the picture. A CU is 4 to 32 samples in each dimension and lies inside its
unit. A CU with intra sub-partitions (ISP) is split horizontally or
vertically into two SPs when the split dimension is 8 and into four when it
is 16 or 32, so every SP is at least 4 samples in each dimension. A CU
without ISP is one SP. Within a unit the CUs arrive in decoding order and
never overlap. The block supports coding tree units of 64x64 only, so each
unit lies to the right of the previous one or starts a new unit row. Coding
tree units of 128x128, whose 64x64 units arrive in Z order, are not
supported (design review, S1).

3 Units and sizing
==================

The block has five units. The sizing parameter ``LANES`` (package
``ipred_pkg``) is the number of samples predicted and reconstructed per
cycle. It is a multiple of 4 from 4 to 12. The first synthesis set it to 4,
the setting nearest the planned size (section 10).

============  =====================================================  ===========================
Instance      Function                                               Size
============  =====================================================  ===========================
``u_seq``     Parser, SP scheduling, line-buffer client, sample      Control
              output, APB registers and clock-domain crossings
``u_tce``     Template prediction, SATD, ranking, fusion weights     24 filter lanes at LANES 4, 40
                                                                     at 8 and 12
``u_apred``   Reference array, SP prediction, fusion                 2 LANES filter lanes
``u_itx``     Two-stage inverse transform                            max(32, 4 LANES) multipliers a stage
``u_recon``   Residual buffer, clipped adders, banks, edge           LANES adders
              write-back
============  =====================================================  ===========================

4 Algorithm
===========

4.1 Reference lines
-------------------

Positions (x, y) are relative to the unit's top-left sample. rec(x, y) is
the reconstructed sample there, and its availability follows the interface
document, section 4.

A block at (bx, by) of size bw x bh has a reference line at each distance
d from 1 to 3. With L = bw + bh + 4, the line has a corner
K = rec(bx - d, by - d), a row part R[i] = rec(bx - d + i, by - d) and a
column part C[j] = rec(bx - d, by - d + j), for i and j from 1 to L. R[0]
and C[0] both denote the corner.

Unavailable samples are substituted per line, as the standard does. The
2L + 1 samples are taken in the order C[L], C[L-1], ..., C[1], K, R[1],
..., R[L]. If none is available, every sample is 512. Otherwise an
unavailable first sample takes the value of the first available sample in
that order, and every later unavailable sample takes the value of the one
before it.

4.2 Angular prediction
----------------------

A sample at offset (u, v) from the top-left of a block (u to the right, v
downwards) is predicted under mode m from a substituted line (R, C) as
follows.

1. For m >= 34 the main line is R and the side line C, with a = u and
   b = v. For m < 34 the main line is C and the side line R, with a = v and
   b = u.
2. A is the angle of m from the table below. pos = (b + 1) A,
   idx = pos >> 5 (arithmetic) and f = pos & 31.
3. The extended reference is ref[k] = main[k] for k >= 0 (ref[0] is the
   corner). For k < 0, ref[k] = side[min(((-k) V + 256) >> 9, L)] with
   V = (16384 + (abs(A) >> 1)) / abs(A) (integer division). Only negative angles
   reach k < 0.
4. P = clip(0, 1023, (F[f][0] ref[a+idx] + F[f][1] ref[a+idx+1] +
   F[f][2] ref[a+idx+2] + F[f][3] ref[a+idx+3] + 32) >> 6).

The angles of modes 2 to 66 are, in order: 32, 29, 26, 23, 20, 18, 16, 14,
12, 10, 8, 6, 4, 3, 2, 1, 0 (mode 18), -1, -2, -3, -4, -6, -8, -10, -12,
-14, -16, -18, -20, -23, -26, -29, -32 (mode 34), -29, -26, -23, -20, -18,
-16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0 (mode 50), 1, 2, 3, 4, 6, 8,
10, 12, 14, 16, 18, 20, 23, 26, 29, 32 (mode 66). These are the standard's
intraPredAngle values (ITU-T H.266, section 8.4.5.2.13).

F is the standard's sharp 4-tap interpolation filter (ITU-T H.266, table
of fC coefficients), used at every mode and size without smoothing or
wide-angle remapping. Its 32 phases f = 0 to 31 are:

==  =================  ==  =================
f   F[f][0..3]         f   F[f][0..3]
==  =================  ==  =================
0   0, 64, 0, 0        16  -4, 36, 36, -4
1   -1, 63, 2, 0       17  -4, 33, 39, -4
2   -2, 62, 4, 0       18  -4, 30, 42, -4
3   -2, 60, 7, -1      19  -4, 29, 44, -5
4   -2, 58, 10, -2     20  -4, 28, 46, -6
5   -3, 57, 12, -2     21  -3, 24, 49, -6
6   -4, 56, 14, -2     22  -2, 20, 52, -6
7   -4, 55, 15, -2     23  -2, 18, 53, -5
8   -4, 54, 16, -2     24  -2, 16, 54, -4
9   -5, 53, 18, -2     25  -2, 15, 55, -4
10  -6, 52, 20, -2     26  -2, 14, 56, -4
11  -6, 49, 24, -3     27  -2, 12, 57, -3
12  -6, 46, 28, -4     28  -2, 10, 58, -2
13  -5, 44, 29, -4     29  -1, 7, 60, -2
14  -4, 42, 30, -4     30  0, 4, 62, -2
15  -4, 39, 33, -4     31  0, 2, 63, -1
==  =================  ==  =================

The indexes stay within the line: a + idx + 3 <= L and, for negative
angles, k >= -L.

4.3 Template cost
-----------------

The template of an SP at (bx, by), bw x bh, is the two rows above it
(y = by - 2 and by - 1, x = bx to bx + bw - 1) and the two columns to its
left (x = bx - 2 and bx - 1, y = by to by + bh - 1). Each template sample is
predicted under each of the six candidate modes by section 4.2 from the
substituted lines at distance 3, as the block at (bx - 2, by - 2) of size
bw x bh would be, but with L = bw + bh + 4 of the SP. That is, the above
template sample (x, y) has u = x - bx + 2 and v = y - by + 2, and the left
one likewise.

The above template is cut into 2x4 blocks (two rows, four columns, at
x = bx + 4n) and the left template into 4x2 blocks (four rows at
y = by + 4n, two columns). A block is left out of the cost when its samples
are not available. The cost of a candidate is the sum over the remaining
blocks of the absolute values of the Hadamard transform of the difference
D = rec - pred. For a 2x4 block the transform is H2 D H4 and for a 4x2 block
H4 D H2, with H2 = [[1, 1], [1, -1]] and
H4 = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]],
without normalization.

4.4 Ranking and fusion
----------------------

The two lowest costs C1 <= C2 select modes M1 and M2. A tie goes to the
lower candidate index. When C1 + C2 > 0 and C2 < 2 C1, the SP is the
fusion (w1 P1 + w2 P2 + 32) >> 6 of the predictions under M1 and M2, with
w1 = (64 C2 + (C1 + C2) / 2) / (C1 + C2) (integer division) and
w2 = 64 - w1. Otherwise M1 alone predicts it. With no template block left,
every cost is zero and candidate 0 alone predicts the SP.

The SP is predicted by section 4.2 from its substituted lines at distance
1, with u from 0 to bw - 1 and v from 0 to bh - 1.

4.5 Inverse transform
---------------------

The transform of an SP is bw points wide and bh points high, with the
horizontal type ``trh`` and the vertical type ``trv``. For an N-point type
with matrix M[k][n] (basis k, sample n), the inverse of a vector c is
x[n] = sum over k of M[k][n] c[k].

1. Vertical: each column of the coefficient block is inverted with the
   bh-point matrix of ``trv``. Each result is g = clip16((x + 64) >> 7).
2. Horizontal: each row of g is inverted with the bw-point matrix of
   ``trh``. Each result is the residual clip16((x + 512) >> 10).

clip16 clips to -32768 to 32767. The matrices are the standard's 8-bit
integer matrices (ITU-T H.266, section 8.7.4.5).

DCT-II: M[k][n] = T(j) with j = (k (2n + 1) (32 / N)) mod 128, where
T(j) = c[j] for j <= 32, -c[64 - j] for j <= 64, -c[j - 64] for j <= 96
and c[128 - j] otherwise, and c[0..32] = 64, 90, 90, 90, 89, 88, 87, 85,
83, 82, 80, 78, 75, 73, 70, 67, 64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25,
22, 18, 13, 9, 4, 0.

DST-VII: with P = 2N + 1 and a = ((2k + 1)(n + 1)) mod 2P, M[k][n] is 0
for a = 0 or a = P, s(a) for a < P and -s(a - P) otherwise, where
s(i) = v[i] for i <= N and v[P - i] for i > N. The values v[1..N] are:

- N = 4: 29, 55, 74, 84
- N = 8: 17, 32, 46, 60, 71, 78, 85, 86
- N = 16: 8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88
- N = 32: 4, 9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
  66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90

DCT-VIII: M8[k][n] = (-1)^k M7[k][N - 1 - n], from the DST-VII matrix M7.

4.6 Reconstruction
------------------

Each sample is clip(0, 1023, pred + residual). The reconstruction is
written to the unit's banks, and the columns 61 to 63 of the unit are kept
as the next unit's left template columns.

5 Internal interfaces
=====================

All units run on ``clk`` and reset synchronously on ``rst``, the
synchronized core reset, active high. Every link below is valid/ready
unless marked as a pulse. The SP descriptor ``sp_desc_t`` of package
``ipred_pkg`` holds the fields given in the following table, most
significant first.

==================  =====  ========================================================
Field               Bits   Meaning
==================  =====  ========================================================
``unit_first``      1      First SP of a unit; the context fields below are valid
``ux_lsb``          1      Bit 0 of the unit column, for the above-line slot map
``av_above_left``   1      Effective availability (interface, section 4)
``av_above``        1
``av_above_right``  1
``av_left``         1
``x4``              4      SP left edge / 4, within the unit
``y4``              4      SP top edge / 4
``log2w``           2      SP width 4 << log2w
``log2h``           2      SP height 4 << log2h
``modes``           42     Six candidate modes, 7 bits each, candidate 0 lowest
``cu_last``         1      Last SP of its CU
``unit_last``       1      Last SP of the CU flagged ``last``
==================  =====  ========================================================

The links between the units are given in the following table.

=====================  ==========  ============================================================
Link                   From, to    Signals and meaning
=====================  ==========  ============================================================
SP descriptors         seq, apred  ``sp_valid``, ``sp_ready``, ``sp_desc``. One per SP, in order.
                                   The sequencer holds a descriptor back until the rules of the
                                   interface document, section 7, allow the SP to start
Transform input        seq, itx    ``tx_valid``, ``tx_ready``, ``tx_data[127:0]`` (eight
                                   coefficients in raster order), ``tx_first`` (first beat of
                                   an SP), ``tx_log2w``, ``tx_log2h``, ``tx_trh``, ``tx_trv``
                                   (held for the whole SP)
Residuals              itx, recon  ``rs_valid``, ``rs_ready``, ``rs_data[127:0]`` (eight 16-bit
                                   residuals in raster order of the SP), ``rs_last``
SP done                recon, seq  ``done_valid`` (pulse), ``done_desc``: the SP's last samples
                                   are in the banks
Bank read              seq, recon  ``bk_rd_valid``, ``bk_rd_ready``, ``bk_rd_x4[3:0]``,
                                   ``bk_rd_y[5:0]``; response ``bk_rsp_valid`` (pulse),
                                   ``bk_rsp_data[39:0]``, four samples from the left, in
                                   request order, no back-pressure
Above-line write       seq, apred  ``ta_wr_valid``, ``ta_wr_ready``, ``ta_wr_addr[6:0]``
                                   ({line, column / 4 mod 32}), ``ta_wr_data[39:0]``
Unit end               seq, apred  ``unit_end`` (pulse), ``unit_end_lsb`` (bit 0 of the unit
                                   column): the unit's write-back has started and its own
                                   line-buffer reads are done
=====================  ==========  ============================================================

The sequencer keeps the number of SPs between descriptor and sent sample
beats within its own queue depth, so ``done_valid`` needs no back-pressure.
The registers that the bit-slice placement handles carry the prefix
``slice_`` and are indexed by lane, then by bit.

6 Throughput
============

6.1 Sub-partition loop
----------------------

The throughput of ISP CUs is set by the sub-partition loop. It runs from the
last reconstructed samples of one SP through the reference array, template
prediction, SATD, ranking, fusion weights, prediction and the clipped add
of the next SP's first samples. It is bounded at 28 cycles from one SP's
last sample group leaving the adder to the next SP's first group leaving
it, across CU boundaries too. A 16x16 CU split into four 16x4 SPs then
takes at most 4 (28 + 64 / LANES) cycles, 144 at eight lanes. On the RTL
of run R44, ``make lanes_cycles`` gives 144, 130 and 130 cycles a CU at 4,
8 and 12 lanes in the workload run, against 176, 144 and 133 allowed, and
160, 130 and 130 with the CUs split into 4x16 SPs.

The bound can be checked at the sample port from the latency between an
SP's last group leaving the adder and its first sample beat leaving the
port. With the output ready it is 9 cycles, or 8 for an SP four samples
wide, which needs one bank word a beat. The output shares its bank read
port with the write-back and with SPs that finished just before, so a beat
can wait longer. The latency that ``make port_latency`` measures on the
RTL of R44 over the workload and vertical runs is given in the following
table, as least, most frequent and most cycles.

==========  ==========  ==========  ==========
SP shape    4 lanes     8 lanes     12 lanes
==========  ==========  ==========  ==========
4x4         8, 8, 28    8, 8, 41    8, 8, 49
4x16        8, 8, 14    8, 8, 21    8, 8, 25
16x4        9, 9, 12    9, 9, 44    9, 9, 61
==========  ==========  ==========  ==========

Template samples are predicted as soon as their reference samples are in
the reference array, while the previous SP is still being reconstructed.
Only the template samples that need its last rows or columns remain inside
the loop. The worst case is a 32x4 SP. Its template of 72 samples can be
predicted once the previous SP's second row is written, 8 cycles before its
last group, so its 432 sample-modes at 24 filter lanes end 12 cycles after
that group. The budget at four lanes, where the engine has 24 filter lanes,
is given in the following table.

==========================================  ===========================
Loop step (32x4 SPs, four lanes)            Cycles after the last group
==========================================  ===========================
Edge write into the reference array         1
Template prediction tail                    12
SATD accumulation                           2
Ranking of six costs                        1
Fusion weight division                      3
First-row prediction                        4
Clipped add                                 1
Total, against 28                           24
==========================================  ===========================

As built, the loader substitutes the distance-3 line once its reads are
done, without waiting for the previous SP. Entries still to be captured
from the previous SP, and unavailable groups substituted from them, are
flagged late until their word is captured or, after the last capture, the
line is substituted again. Each template block that is captured from the
previous SP becomes ready once the predictor has issued the segment with
its last word. The template engine drops a job whose window holds a late
entry, or whose block is not ready while entries are late, and issues the
dropped jobs in a second pass once no entry is late. It starts ahead of
that point only when the previous SP's remaining rows take about as long
as its issue, and otherwise waits for it.

The loader takes the next SP in the cycle in which it copies the SP
before it to the predictor, and the array changes for the new SP no
earlier than two cycles after that copy, so a template job of the copied
SP still finds its template. The predictor holds a copy of one SP while
the next is loaded, so the loader can take an SP while the SP two places
before it still waits for its residuals. Its bank reads therefore wait until that SP has left the
adders, because until then the banks do not hold its samples, and only the
SP just before is captured from the adders. An SP at the unit's left edge
below the unit's top row reads two pairs of left-column rows a cycle, one
from each template macro. An SP in the unit's top row reads its above
lines from the two template macros, line 0 from the left-column macro and
lines 1 and 2 from the above-line macro, while its column words come from
the banks: each macro serves the first read slot that holds a word for it
in the same cycle as the other slots read their banks.

At 8 and 12 lanes a 4x4 SP passes the adders in two groups instead of four,
so the next SP's reads end nearer to its last group. The template engine
therefore runs five jobs of eight filter lanes a cycle there, against three
at four lanes.

The loop measured by ``make loop_trace`` on the RTL of run R44 (commit
``f77cd27``) is given in the following table, over the 12 bench runs and
the shapes run, as SPs counted, SPs over 28 cycles and worst cycles at
each lane count. The vertical run holds the ``left_edge``,
``column_order`` and ``top_row`` cases, which put 16x4 and 4x16 SPs after
4x4 SPs in coding-tree order: at the unit's left edge, in the left
column, and in the unit's top row after a 4x4 SP that is not their
neighbour. The 16x4 and 4x16 SPs of the throughput goal, and every
SP of up to 64 samples, stay within the bound at 4, 8 and 12 lanes.
Larger SPs miss it (design review, R2, listed as open). A large SP after a
small one is taken by the loader only once the small SP has gone to the
predictor, and its reads end after the small SP's last group.

=============  ===================  ===================  ===================
SP shape       4 lanes              8 lanes              12 lanes
=============  ===================  ===================  ===================
32x4           17, 14, 39           13, 8, 34            10, 6, 34
16x8           19, 2, 32            12, 2, 30            13, 2, 30
8x16           6, 2, 30             6, 0, 28             4, 0, 28
4x32           8, 0, 28             7, 0, 27             5, 0, 28
8x32           2, 0, 24             2, 0, 22             2, 0, 28
16x4, 4x16     1,608, 0, 27         459, 0, 26           377, 0, 26
Others         2,267, 0, 25         2,201, 0, 25         2,184, 0, 26
=============  ===================  ===================  ===================

``make loop_lanes`` runs the vertical run at each of the three lane counts
without going past the RTL's loop assertion.

Loops are counted for SPs whose first group waited neither for residuals
nor for left-column room. No 16x16 SP is counted, because each one waits
for the transform's residuals.

6.2 Transform rate
------------------

A 16x4 SP needs 16 x 4 x 4 = 256 multiply-accumulates in the vertical stage
and 4 x 16 x 16 = 1,024 in the horizontal stage, and a 4x16 SP the reverse.
With max(32, 4 LANES) multipliers a stage, 1,024 multiply-accumulates take
32 cycles at 4 and 8 lanes and 22 at 12 lanes, within the SP period
28 + 64 / LANES of 44, 36 and 34 cycles. The two stages work on different
SPs through the ping-pong transpose buffer. CUs with 16- or 32-point
transforms in both directions are limited by the transform, about 1,024
cycles a stage for 32x32, and no target covers them.

The cycles per CU that the bench's shapes run measures at four lanes
(``make shapes_cycles``, run R27) are given in the following table. Each is the
mean over the CUs that follow a CU of the same kind, from one CU's last
output beat to the next one's. Unsplit 32x32 CUs take about two stage
times each, because the two stages cannot overlap from one such CU to the
next (``make transform_trace``, run R36).

=============  ===============  ======
CU             Split            Cycles
=============  ===============  ======
32x32          none             2,081
32x32          vertical         1,048
32x32          horizontal       1,045
32x8           horizontal       256
16x16          none             153
16x16          horizontal       142
16x16          vertical         158
=============  ===============  ======

An unsplit 32x32 block needs the whole transpose buffer. Its 1,024
coefficients fill one half and its 1,024 first-stage results the other, so
the first stage of the next such CU starts only once the second stage has
read its last word and released both regions of its half. In the shapes
run the first stage waits 780 cycles a CU for that half and 254 for the
next block's coefficients, and a period takes 2,059 cycles. Overlap would
need a third half of two more macros, or first-stage results written over
the block's own coefficients with about 1,536 holding registers. Neither
is planned, since no target covers these CUs.

The coefficient port takes one beat every two cycles from a source that
never pauses, because its queue holds two beats behind a registered ready,
so a 32x32 load takes about 254 cycles instead of 128. The interface gives
no sustained rate for the port, and the throughput target is met at this
rate. While a 32x32 block waits for its result half, later blocks are not
loaded either, and the effect of that on smaller CUs behind it has not
been measured.

6.3 Residual buffer
-------------------

The residual buffer holds two SPs of 64 samples. An SP of up to 64 samples
starts only when its residuals are complete and the rules of the interface
document, section 7, allow it, so it never stalls inside. A larger SP
starts with its first 64 residuals and may wait at row boundaries, because
the transform sets the pace there.

7 Memories
==========

The ten macros are the kit's single-port RAMs behind the wrappers
``sram_256x64`` and ``sram_128x64``. Their read data arrives 218 ps after
the clock on a typical-only view, so every macro output is registered
before any logic and every macro input comes from a register. Figures that
rest on these views are estimates. The memories are given in the following
table.

==================  ================  =====================================  =========================================
Instances           Macro             Contents                               Organisation
==================  ================  =====================================  =========================================
``u_rbank[0..3]``   fakeram_256x64    Reconstruction of the current unit     4 samples of a row a word, 16-bit fields.
                                                                             Bank (x[3:2] + y[1:0]) mod 4,
                                                                             address 4y + x[5:4]
``u_tmpl_above``    fakeram7_128x64   Lines 1 and 2 above the unit, and a    Words {line, column / 4 mod 32}, 32 to
                                      copy of the left columns               95, circular over 128 columns, x = -4 to
                                                                             127 in use. Words 0 to 31 and 96 to 127
                                                                             copy the two halves of the left columns
``u_tmpl_left``     fakeram7_128x64   Three columns left of the unit, and    Words {0, half, y / 2}: two rows a word,
                                      a copy of the top above line           two halves of 32 words, one for the
                                                                             current unit and one being written for
                                                                             the next. Words 64 to 95 copy line 0 of
                                                                             the above lines
``u_xpose[0..3]``   fakeram7_128x64   Coefficients and first-stage results   Two halves of two macros, 1,024 16-bit
                                                                             values each, used in turn by the stages
==================  ================  =====================================  =========================================

The banks give 16 samples a cycle. Because the bank is skewed by row, a
16-sample row and four rows of a 4-wide column each fall in four different
banks. Reconstruction takes LANES samples a cycle, at most three words at
twelve lanes, and output, write-back and reference reads take the free
banks. The 64-bit words leave 24 bits unused, which are written as zero.

Reconstruction writes have priority on the banks, then the reference
loader, then the sequencer's output and write-back reads. The copy of the
top above line in the left-template macro gives the reference loader two
above-line words a cycle, and the copy of the left columns in the
above-line macro gives it two left-column words a cycle.

A held-over unit finds its
above-left corner and above line in the copy that the previous unit read
as its above-right, so each unit reads at most 64 new columns a line, and no
read ever follows a write-back of the same columns in one unit row. The
above-left corner is copied into registers when each unit's write-back
starts and its own reads are done, on the unit end pulse, because the next
unit's read of its above-right columns overwrites the slot. A unit that
error UNIT ended before any SP makes its copy too.

8 Clocks, resets and modes
==========================

The core clock ``clk`` runs at 943 ps and the APB clock ``pclk`` at 10 ns,
asynchronous to it. The registers CTRL and ID live in the APB domain. The
status, error flags and counters live in the core domain and cross through
two-flop synchronizers and a four-phase request/acknowledge handshake with
held data. ENABLE crosses to the core through a two-flop synchronizer.

Each reset is asserted and released through its own two-flop synchronizer
of plain flip-flops, and all logic resets synchronously, so every
flip-flop can be a scan flip-flop. The APB domain also synchronizes
``rst_n`` to see the core's reset. A clock gate's enable is its group's
enable or the domain's synchronized reset, so that gated registers reset
too. Reset effects and minimum lengths are given in the interface
document, section 8.

The modes are ``func`` and ``shift``. In ``shift`` the scan clock arrives on
``clk`` at 5 ns, ``scan_mode`` switches the APB domain onto ``clk`` through
the wrapper ``clock_mux`` and holds the synchronized resets inactive, and
``scan_en`` selects the scan path. Full scan uses 16 chains of equal length
within one flip-flop, stitched by location. The clock gates are the kit's
ICG cells behind the wrapper ``clock_gate``, one per register group with a
common enable, with their test enable on ``scan_en``. The layout copies a
gate whose registers spread wider than 90 um, one copy for each cluster of
them, and every copy takes the gate's clock, enable and test enable.

9 Timing budget
===============

The slow corner is SS at 0.63 V and 100 C. The budget of one register
stage is derived in the following table.

==========================================  ==========
Item                                        ps
==========================================  ==========
Period                                      943
Setup uncertainty                           -28
Late derate, 5% of the data path            -40
Clock-to-output of the launching flop       -55
Setup of the capturing scan flop            -30
Skew                                        -30
Logic and wire                              about 760
==========================================  ==========

A 16x8 multiply fits one stage and its accumulation takes the next. The
port budgets leave the time inside the block given in the following table,
after the uncertainty and about 85 ps of clock-to-output or setup, so every
port is registered at the edge.

=================  ===========  ==============
Port group         Outside ps   Inside ps
=================  ===========  ==============
Coefficients       380          450
Samples            425          405
Line buffer        470          360
APB (10 ns)        4,000        5,890
=================  ===========  ==============

Hold is met at the FF corner with 8 ps of uncertainty and the macros'
50 ps hold. The known long paths are the reference array's angular
selection, which fans out to every lane, the transpose reads, which lose
about a quarter of the period to SRAM access, and the lane buses pushed onto
M5 and M6 by the M7 reservation. The angular selection is split into a
registered window select shared by each row segment and a small per-lane
select.

10 Size
=======

The plan estimated about 58,000 cells at eight lanes. The first synthesis
gave about 161,000 at eight lanes and 143,746 at four, so ``LANES`` was set
to 4, the setting nearest the planned size, and the planned size was
corrected to the measured count (design review, R10). The count by unit is
recorded in ``runs/``. The template engine and the transform keep their
eight-lane size at four lanes, because the loop and the transform rate do
not shrink with the lane count.

11 Floorplan
============

The die is a 1.6:1 rectangle, wider than tall, sized by the floorplan script
for 54% utilization of standard cells and macros from the synthesized
area. The regions follow the data flow, as given in the following table.

================  ==============================================================
Region            Contents
================  ==============================================================
West              Coefficient input registers at the west edge. The four transpose
                  macros in two columns of two, 16.2 um apart in a column, pins
                  facing each other across the transform's bit-slice channel
North centre      The two template macros side by side at the north edge, above the
                  reference array, both with their pins east. The above-template
                  macro faces the channel between them, which holds its port
                  registers, and the left-template macro faces the west banks.
                  Line-buffer pins on the north edge west of the banks
Centre            Reference array, template cost engine, predictor lanes and
                  sequencer
East              Reconstruction banks in a pair at the north edge and a pair
                  8.64 um above the south edge, pins west towards the middle band
                  that holds the adders and output logic. Sample pins on the east
                  edge
South             APB registers and synchronizers, scan and clock pins
================  ==============================================================

The macros are found by master and instance name and placed by the
floorplan script, each oriented so that its pin edge faces its logic, with
a halo and a placement keep-out in front of the pin edge for the hold
buffers of the macro inputs. The pins of the SRAM macros are small M4
squares inside an M4 obstruction over the whole macro, which only a
horizontal M4 track can reach. Every macro therefore stands upright, with
its pins on its west or east edge, and on a multiple of the 48 nm M4 track
pitch. The pin order is written by the pin script,
bit by bit, by edge.

The pipeline registers of the transform stages, predictor lanes and
reconstruction adders carry the prefix ``slice_``. The slice script finds
them by name and places them lane by lane and bit by bit in line with the
macro data pins that they serve, and the rest of the logic is placed
around them. The slice report gives each sliced register's distance from
its site, at most 2 um after routing.

Signals route on M2 to M7 and power on M8 and M9, with the M1 rails fed by
via stacks from the top straps. Every third M7 track across the whole block
is kept free of the block's wires and vias for the frame-store read bus, so
the via stacks land on the other two. The block's abstract leaves those
tracks open. Vt is LVT by default, with SLVT on at most 25% of the cells.
Static IR drop stays within 2% per rail, counting 3 mW per 256x64 macro and
2 mW per 128x64 macro, with the supply fed at the top's bump positions.

The supply is fed from the top's bumps, 16 um square on a 50 um
checkerboard with VDD and VSS alternating. Chip integration must place the
block so that the bump columns lie at x = 25 + 50k um from its origin,
which keeps a column about 2.3 um inside the east edge over the north-east
bank.
Either net can take the bump at (25, 25) um, and the rows can lie at
y = 25 + 50k or 50k um. With the columns half a pitch away, the drop at
that bank exceeds 2%. The drop that the sign-off's IR check gives at each
half-pitch placement on R37's layout (run R39), whose outline was 1.3 um
wider, is given in the following table. The top's own drop adds to these
figures.

========================  ======  ======  ===========
First VDD bump (um)       VDD     VSS     Within 2%
========================  ======  ======  ===========
(25, 25), as signed off   1.67%   1.51%   yes
(75, 25)                  1.52%   1.60%   yes
(25, 50)                  1.87%   1.81%   yes
(75, 50)                  1.81%   1.94%   yes
(50, 25)                  1.74%   2.45%   no
(100, 25)                 2.37%   1.84%   no
(50, 50)                  2.31%   2.23%   no
(100, 50)                 2.16%   2.41%   no
========================  ======  ======  ===========

No M8 strap crosses a macro edge, so each bank takes its supply down the
M9 straps over it. The rows under the south pair carry M8 straps below both
banks, which feed them from the south as well as from the north.

The coupling of the block's M7 wires to the frame-store bus in the reserved
tracks is not seen by the block's own extraction. Every free M7 track lies
beside a reserved one, so every M7 wire of the block couples to the bus.
The routed database is therefore also extracted with a wire on every
reserved track (design review, S3). The timer has no crosstalk analysis,
so each coupling to the bus is taken to ground on its victim at twice its
value at SS for setup and left out at FF for hold, as for a bus that
switches against and with each victim, while the block's own couplings
stay as extracted. Setup and hold must be met with the tracks filled. The
last ECO repairs setup twice in this state, to 10 ps, and the Liberty
views are timed in it. Hold is repaired to 15 ps with the tracks open,
because filling them took up to 6 ps of hold at FF (run R31).

12 Verification and sign-off
============================

The specification and the C model come first. The self-checking testbench
is written from the specification and compares every output beat, every
line-buffer request and the final registers with the model's cases. Its
workload run streams three 64x64 units of 16x16 CUs, each split into four
16x4 SPs with every coefficient non-zero, with the output always ready. It
prints ``FIGURE lanes`` and ``FIGURE isp_unit_cycles``, the mean cycles per
CU between the last output beats of the first and second units, which must
not exceed 4 (28 + 64 / LANES). The sign-off configuration is
``signoff/ipred.toml`` with the limits ``signoff/ipred.limits.toml``, and the
SDC clocks are named ``clk`` and ``pclk``. The block is flat, so the
sign-off's timing is its flat timing.

The RTL was first frozen at the RTL of commit ``3d96adf``, and with it the
outline, 275.778 x 172.260 um (1.6009:1 at 54.02% starting utilization).
A later change to the RTL needs a reason from a report, a review or a
failing test. One change followed, in commit ``f2d18c0``, because the
shapes bench run failed: on an SP right below one of the same shape, the
loader also reads the template block of the left columns again, since the
distance-2 column's top block is never shifted in. The loop bound of
section 6.1, which the RTL misses for SPs larger than 64 samples, is such a
reason, and runs R21 and R27 changed the loader, the predictor and the
template engine for it. R27's netlist has 2.8% more cell area and filled
55.11% of the first outline, so the freeze was declared again at R27's RTL
(commit ``da16a73``) and the outline derived again by the same rule, 1.6:1
at 54% starting utilization: 278.640 x 174.150 um, with a core of
276.480 x 171.990 um (1.6000:1 at 53.94%). Directed tests that failed
are such a reason too, and run R38 changed the loader, the parser, the
template macros' contents and the sequencer for stale reference samples,
the above-left availability and corner of held-over units, and the loop of
SPs at the unit's left edge. Synthesized at max effort (run R40), that RTL
filled 53.46% of R27's outline, so the outline was derived again by the
same rule: 277.344 x 173.340 um, with a core of 275.184 x 171.180 um
(1.6000:1 at 53.96%). Run R43 changed the loader's read order and the
template engine's job count above four lanes for the sub-partition loop at
every lane count. Its netlist filled 54.57% of that outline, so the
outline was derived again by the same rule: 279.072 x 174.420 um, with a
core of 276.912 x 172.260 um (1.6000:1 at 53.89%).
