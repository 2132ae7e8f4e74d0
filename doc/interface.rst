.. ============================================================================
.. interface.rst
.. Ports, beat formats, registers and resets
.. ============================================================================

==========================
Karaka-IPRED interface
==========================

1 Overview
==========

The block ``ipred`` reconstructs intra-coded luma of one decoder core. It
takes coefficient and syntax beats on the west edge, exchanges reference
rows with the core's shared line buffer on the north edge, and sends
reconstructed samples to the loop filter on the east edge. Software reaches
its registers through APB3 on the south edge. Samples are 10 bits and
residuals 16 bits, signed. Every figure that a testbench needs is given
once in this document or in the specification, section 4 (algorithm).

2 Ports
=======

All data links use valid/ready. A transfer happens at a rising edge of
``clk`` with valid and ready both high. A source holds valid and data
stable until the transfer. The ports are listed in the following table.

=================  =====  =====  ======  ===========================================
Port               Dir    Width  Clock   Function
=================  =====  =====  ======  ===========================================
``clk``            in     1              Core clock, 943 ps
``rst_n``          in     1              Core reset, active low, asynchronous
``pclk``           in     1              APB clock, 10 ns, asynchronous to ``clk``
``presetn``        in     1              APB reset, active low, asynchronous
``coef_valid``     in     1      clk     Coefficient and syntax beat valid
``coef_ready``     out    1      clk     Beat accepted
``coef_data``      in     160    clk     Beat, section 3.1
``smp_valid``      out    1      clk     Sample beat valid
``smp_ready``      in     1      clk     Loop filter ready
``smp_data``       out    96     clk     Beat, section 3.2
``lb_req_valid``   out    1      clk     Line-buffer request valid
``lb_req_ready``   in     1      clk     Line buffer ready
``lb_req_data``    out    80     clk     Command or write data, section 3.3
``lb_rsp_valid``   in     1      clk     Line-buffer read data valid
``lb_rsp_ready``   out    1      clk     Read data accepted
``lb_rsp_data``    in     80     clk     Eight samples, section 3.3
``paddr``          in     12     pclk    APB3 address
``psel``           in     1      pclk    APB3 select
``penable``        in     1      pclk    APB3 enable
``pwrite``         in     1      pclk    APB3 write
``pwdata``         in     32     pclk    APB3 write data
``prdata``         out    32     pclk    APB3 read data
``pready``         out    1      pclk    APB3 ready
``pslverr``        out    1      pclk    APB3 error
``scan_en``        in     1      clk     Scan shift enable
``scan_mode``      in     1              Test mode, static
``scan_in``        in     16     clk     Scan chain inputs
``scan_out``       out    16     clk     Scan chain outputs
=================  =====  =====  ======  ===========================================

In functional mode ``scan_mode`` and ``scan_en`` are low. The scan chains
are stitched after synthesis, so ``scan_out`` is driven low in the RTL.

3 Beat formats
==============

3.1 Coefficient and syntax beats
--------------------------------

Bits 159 to 157 of ``coef_data`` give the beat kind. The unused bits of a
beat are ignored.

=====  ============  =====================================================
Kind   Name          Contents
=====  ============  =====================================================
1      Unit header   Position and neighbour availability of a 64x64 unit
2      CU header     Geometry, modes and transform types of one CU
3      Coefficients  Eight 16-bit coefficients of the current sub-partition
other  Malformed     Dropped, error KIND
=====  ============  =====================================================

The unit header fields are given in the following table.

=========  ======================  ================================================
Bits       Field                   Meaning
=========  ======================  ================================================
9:0        ``ux``                  Unit column, in 64-sample units
19:10      ``uy``                  Unit row, in 64-sample units
20         ``avail_left``          The unit to the left is available
21         ``avail_above``         The unit above is available
22         ``avail_above_left``    The unit above and to the left is available
23         ``avail_above_right``   The unit above and to the right is available
=========  ======================  ================================================

The CU header fields are given in the following table. Positions are in
samples within the unit, divided by four.

=========  ===============  =========================================================
Bits       Field            Meaning
=========  ===============  =========================================================
3:0        ``cu_x``         Left edge x0 / 4
7:4        ``cu_y``         Top edge y0 / 4
9:8        ``log2w``        Width W = 4 << log2w
11:10      ``log2h``        Height H = 4 << log2h
13:12      ``isp``          0 no split, 1 horizontal split (SPs stacked top to bottom),
                            2 vertical split (SPs side by side, left to right), 3 malformed
20:14      ``mode0``        Candidate 0, angular mode 2 to 66
27:21      ``mode1``        Candidate 1
34:28      ``mode2``        Candidate 2
41:35      ``mode3``        Candidate 3
48:42      ``mode4``        Candidate 4
55:49      ``mode5``        Candidate 5
57:56      ``trh``          Horizontal transform: 0 DCT-II, 1 DST-VII, 2 DCT-VIII, 3 malformed
59:58      ``trv``          Vertical transform, coded as ``trh``
60         ``last``         Last CU of the unit
=========  ===============  =========================================================

A horizontal split gives two SPs of height H / 2 when H is 8, and four SPs
of height H / 4 when H is 16 or 32. A vertical split divides W in the same
way. A CU without split is one SP. Every SP is followed by its W x H
coefficients, eight a beat (coefficient i in bits 16i+15 to 16i), in raster
order of the SP's transform block. The SPs of a CU follow in order.
Within a unit the CUs must arrive in decoding order. The block does not
check it, and the outcome of any other order is undefined.

3.2 Sample beats
----------------

The block sends each SP's reconstruction, row by row from the top, each
row in segments of eight samples from the left. A row of a 4-wide SP is one
beat with four samples. SPs leave in the order in which they arrived.

=========  ===========  =======================================================
Bits       Field        Meaning
=========  ===========  =======================================================
79:0       ``sample``   Sample i in bits 10i+9 to 10i, from the left
83:80      ``x``        x / 4 of the first sample, within the unit
89:84      ``y``        Row within the unit
90         ``half``     Only samples 0 to 3 are valid, the rest are zero
91         ``eoc``      Last beat of the CU
92         ``eou``      Last beat of the unit (the CU with ``last`` set)
95:93      0
=========  ===========  =======================================================

3.3 Line-buffer beats
---------------------

The line buffer holds three picture-wide lines, the bottom three rows of
the unit row above the current one. Line 0 is the top one (unit row y = -3).
A request is a command beat, followed by its data beats for a write. Read
data returns as eight-sample beats in request order.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
1:0        ``op``      1 read, 2 write
3:2        ``line``    Line 0 to 2
16:4       ``x``       First picture column, a multiple of 8
21:17      ``beats``   Number of eight-sample beats, 1 to 16
79:22      0
=========  ==========  ==================================================

A write data beat and a read data beat hold eight samples, sample i in bits
10i+9 to 10i, from column x upwards.

For each unit the block reads the lines above that it does not already
hold, and after the unit's last SP it writes the unit's rows 61, 62 and 63
to lines 0, 1 and 2 at x = 64 ux, eight beats each. A unit is held-over
when the previous unit had the same ``uy`` and ``ux`` one less. The reads are
given in the following table, one command a line, lines 0 to 2 in order.

====================  ================================  =============================
Unit                  Condition                         Read, each line
====================  ================================  =============================
Held-over             ``avail_above_right``             x = 64 ux + 64, 8 beats
Not held-over         ``avail_above`` and above-right   x = 64 ux, 16 beats
Not held-over         ``avail_above`` only              x = 64 ux, 8 beats
Not held-over         ``avail_above_right`` only        x = 64 ux + 64, 8 beats
====================  ================================  =============================

A read issued before a write to the same address returns the old data.
Because every unit reads only columns to the right of those written back so
far in its row, the result does not depend on the order of the read and
write commands that the block issues. The unit's reads are issued only once
the previous unit's last SP has been reconstructed, and its first SP starts
only once all read data has arrived. A unit that is not held-over issues
its reads only after the previous unit's write-back has been accepted,
because at a row start of a picture two units wide its above-right columns
are the previous unit's bottom rows. A response beat with no read
outstanding is dropped and sets error LB.

4 Availability of neighbours
============================

The effective availability of the neighbours of a unit is derived from its
header and, for a held-over unit, from the previous unit. The results are
given in the following table.

=================  ================================  ================================
Region             Held-over unit                    Other unit
=================  ================================  ================================
Above-left         previous unit's effective above   not available
Above              previous ``avail_above_right``    ``avail_above``
Above-right        ``avail_above_right``             ``avail_above_right``
Left, rows 4j to   ``avail_left``, and the previous  ``avail_left``, and the previous
4j+3               unit reconstructed its 4x4 block  unit reconstructed its 4x4 block
                   at column 15, row j               at column 15, row j
=================  ================================  ================================

The above-left availability of a held-over unit is the previous unit's
effective above availability, and the header's ``avail_above_left`` bit is
not used. Inside the unit, a sample is available when its 4x4 block has
been reconstructed by an earlier SP of the unit. A template block of the
cost counts only when all eight of its samples are available. Samples
right of the unit at rows 0 to 63, and below the unit, are never
available. After a reset no previous unit exists, so the left neighbour is
unavailable.

5 Registers
===========

The registers are 32 bits wide at word addresses. The map is given in the
following table.

=======  ==========  ======  ==========================================================
Offset   Name        Access  Contents
=======  ==========  ======  ==========================================================
0x000    CTRL        RW      Bit 0 ENABLE, reset 0
0x004    STATUS      RO      Bit 0 ENABLED (the core's view of ENABLE), bit 1 BUSY
0x008    ERROR       W1C     Sticky flags, bit 0 KIND, 1 CU, 2 EXTRA, 3 SHORT, 4 UNIT, 5 LB
0x00C    UNITS       RO      Bits 15:0, units completed, wrapping
0x010    CUS         RO      Bits 15:0, CUs completed, wrapping
0x014    ID          RO      0x4B495052
=======  ==========  ======  ==========================================================

An access to any other offset, and a write to a read-only register,
completes with ``pslverr`` high, has no effect, and reads zero. Unused bits
read zero. CTRL and ID answer without wait states.

STATUS, ERROR, UNITS and CUS live in the core clock domain. A read of them
or a write to ERROR holds ``pready`` low while a request/acknowledge
handshake with held data crosses to the core and back. The read data is
captured in the core after the access started, and a write to ERROR has
taken effect in the core when the access completes. If the core domain is
in reset at the start of the access or enters reset during it, the access
completes with ``pslverr`` high and reads zero. The APB domain sees
``rst_n`` only through its own two-flop synchronizer, so this is decided by
the synchronized copy, two ``pclk`` edges late. An access that starts or
ends within two ``pclk`` edges of an ``rst_n`` edge can complete either way.

BUSY is high while a unit is open, or while any beat, SP or write-back is
in flight. A CU counts as completed when its last sample beat has been
sent, and a unit when its write-back has been accepted.

6 Parser and malformed beats
============================

The parser takes beats in order. The outcome of each malformed or
out-of-order beat is given in the following table. Dropping a header also
drops the coefficient beats that follow it, up to the next header.

=============================================  =================================================  ======
Case                                           Outcome                                            Error
=============================================  =================================================  ======
Kind 0 or 4 to 7                               Beat dropped                                       KIND
Any beat after reset before a unit header      Beat dropped                                       none
CU header with ``isp`` 3, split dimension 4,   Header dropped                                     CU
mode outside 2 to 66, transform type 3, area
outside the unit, or area that overlaps a CU
already accepted in the unit
Coefficient beat while no SP expects one       Beat dropped                                       EXTRA
Header while the open CU lacks coefficients    The open CU is completed with zero coefficients,   SHORT
                                               then the header is taken
Unit header while a unit is open (its CU       The open unit ends without an ``eou`` flag and is  UNIT
with ``last`` has not arrived)                 written back, then the header is taken
Line-buffer response with no read outstanding  Beat dropped                                       LB
=============================================  =================================================  ======

Beats of every kind, malformed kinds included, that arrive after a reset
before the first unit header are dropped without an error. A CU header that
arrives while no unit is open (after the CU flagged ``last``) is dropped
with error CU. The coefficient beats after a dropped CU header are dropped
without error EXTRA. A short CU is completed with zeros before the new
header is examined. It gets its ``eoc`` flag and counts in CUS, and if it
carries ``last`` its unit ends normally. A unit ended by error UNIT is
written back, counts in UNITS, and is the previous unit of the next one for
the held-over reads and the left availability.

While CTRL.ENABLE is low the parser accepts no unit header. Beats of the
open unit are still accepted and the unit finishes normally. Clearing
ENABLE, by a write or by ``presetn``, therefore stops the block at the next
unit boundary. A unit header is not taken from the port while ENABLE is low
(``coef_ready`` stays low for it), and BUSY does not count it. An open unit
that such a header would end with error UNIT stays open until ENABLE is
set. Samples of rows 61 to 63 that no CU covered are written back as 512.

7 Resources shared by requests
==============================

The cases in which two requests can meet on one address or resource, and
their outcomes, are given in the following table.

===========================================  ==================================================
Case                                         Outcome
===========================================  ==================================================
Line-buffer read and write at one address    The read returns the old data if issued first.
                                             The block never depends on the order (section 3.3)
Above-left corner of a unit                  Taken from the previous unit's copy of the above
                                             line, never re-read after a write-back
Reconstruction, reference, output and        Reconstruction writes win. Reference, output and
write-back reads on one bank in one cycle    write-back reads wait for a free cycle. Order free,
                                             no effect on any output
Output drain before overwrite                An SP of the next unit starts only when every
                                             sample beat of the previous unit has been sent
Write-back before overwrite                  An SP that writes any of rows 61 to 63 starts only
                                             when the previous unit's write-back has read them
Template lines before overwrite              A unit's line-buffer reads wait for the previous
                                             unit's last SP to be reconstructed
===========================================  ==================================================

8 Resets
========

Each reset is synchronized by two plain flip-flops in its own clock domain,
at assertion and at release, and every flip-flop resets synchronously. The
effect of each reset alone is given in the following table.

===========  ==================================================================================
Reset        Effect
===========  ==================================================================================
``rst_n``    Clears the parser, the datapath, every queue, the error flags, the counters and
             the core's half of the register handshake. Beats in flight on every link are
             dropped. ``rst_n`` also resets the decoder, the loop filter and this block's
             channel in the line buffer, so no link resumes a burst across it. After release
             the parser drops beats until a unit header. An APB access that waits on the
             core completes with ``pslverr``
``presetn``  Clears CTRL (so ENABLE falls and the core stops at the next unit boundary) and
             the APB half of the handshake. The core keeps its state, error flags and
             counters, and the unit in progress finishes normally
===========  ==================================================================================

No port accepts a transfer while the logic behind it is in reset.
``coef_ready``, ``lb_rsp_ready``, ``smp_valid`` and ``lb_req_valid`` are low
from the second rising edge of ``clk`` after ``rst_n`` falls until the
second rising edge after it rises, and ``pready`` is low over the same
edges of ``pclk`` after ``presetn`` falls and rises.

The minimum length of each reset covers its own synchronizer (two edges),
one edge with the logic in reset, and the other domain's view through its
synchronizer (three edges of the slower clock), so that the other half of
the handshake sees the reset and abandons its transfer. The minima are given
in the following table.

===========  =========================================  ==============
Reset        Derivation                                 Minimum
===========  =========================================  ==============
``rst_n``    3 clk periods + 3 pclk periods, rounded    40 ns
``presetn``  3 pclk periods + 3 clk periods, rounded    40 ns
===========  =========================================  ==============

The first access after a reset ends can be made at the first edge at which
the port is ready again.

9 Test mode
===========

In shift mode ``scan_mode`` is high, the scan clock arrives on ``clk`` at
5 ns, the APB domain is switched onto ``clk`` by a clock multiplexer, both
synchronized resets are held inactive, and ``scan_en`` selects the scan
path. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and are of
equal length within one flip-flop.
