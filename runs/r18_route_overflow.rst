.. ============================================================================
.. r18_route_overflow.rst
.. Spread transform slices, global-route overflow cut
.. ============================================================================

====================================================
R18 Spread transform slices and the route overflow
====================================================

1 Run
=====

Global routing of R15 ended with 7,320 tracks over the adjusted capacity,
nearly all of it in the transform's slice columns (R17). Five changes to
the slice placement were tried on R15's netlist and floorplan (commit
``2a22e68``, whose flow inputs are those of R15), each from the slice
placement to global route. The best was checked with two more placer
seeds, each against the unchanged flow on the same global placement. It
was then run to GDS at commit ``0613e1a`` with ``make gds THREADS=4``, and
``make slice_report check_floorplan THREADS=4`` ran on it at detailed
placement and again on the routed design. An earlier run of the same
change, before a comment was added to the slice settings, gave the same
figures in every stage and is the one that the sign-off command's slack
check read.

2 Cause
=======

The router's usage and capacity by gcell and layer, read back from R15's
routed database, put 4,355 of the 7,313 tracks left after the repair in
the western slice column (x = 34 to 56 um) and 1,899 in the eastern one
(x = 79 to 102 um), mostly on M2, M6 and M4. The worst 6 um bins lie where
the third slice stage begins (x = 42 to 48 um) and in the rows in front of
the gap between the two western macros.

The slice script packed every sliced register four sites apart. The 3,200
transform registers that reach the pins only through shared logic
(``slice_prod_q`` and ``slice_acc_q`` of both lane sets) filled the rows of
each band to about 85% with flops, so the logic between them and the pins
had no room beside them and was placed around the bands. About 1,150 nets
crossed the western macros at x = 25 um, between the column and transform
logic that the placer had put west of the macros.

3 Change
========

Registers that are spread along the pin edges of their macros now stand
20 sites (1.08 um) apart. Port registers and arrays in line with their own
pins keep four sites. Each band grows from about 19 um to 22 to 25 um
wide and a few microns taller, and the sites between the flops are left to
the placer. The nets across the western macros fell only from 1,153 to
1,074, so most of the gain lies inside the columns. The wire length at
global route fell from 1.920 to 1.826 m.

4 Results
=========

The trials are given in the following table, at global route with the
first placer seed. Overflow is the router's figure at the end of its first
run, before the timing repair, and the first-route figure is its count
before rip-up and reroute.
Setup is at SS after the repair on global routes.

==========  ============================================  ========  ==========  ========  ======
Trial       Change                                        Overflow  First       Setup ps  SLVT
                                                                    routes
==========  ============================================  ========  ==========  ========  ======
R15 flow    none                                          7,320     85,029      +18.2     22.8%
S1          spread registers 20 sites apart               1,932     42,504      +8.7      23.2%
S2          spread registers 32 sites apart               6,564     71,364      +12.1     23.7%
S3          spread registers 12 sites apart               7,190     81,048      -129.9    23.1%
S4          S2, and each spread line 8.1 um longer at     6,088     66,842      +17.3     21.4%
            both ends
S5          S1, and no slices in the rows in front of     3,812     71,204      +14.5     21.0%
            the gap between the macros of a column
==========  ============================================  ========  ==========  ========  ======

S4 put flops in front of the gap between the macros of a column, which
carries the M2 and M4 wires from the logic west of the column. S5 kept
those rows free, which pushed the flops further into the channel, and was
worse with the second seed too (6,981 against 4,619 for S1). S1 was landed.

Each seed was compared on one global placement, which both flows share,
as given in the following table. Overflow is in tracks, with M2, M3, M4,
M5, M6 and M7 in brackets.

=====  ===========================================  ===========================================  ==============
Seed   R15 flow                                     S1                                           Setup ps
=====  ===========================================  ===========================================  ==============
1      7,320 (2897 573 1038 449 2203 160)           1,932 (889 85 236 58 633 31)                 +18.2, +8.7
2      10,721 (4346 905 1633 700 2885 252)          4,619 (1777 552 540 412 1221 117)            -52.4, -42.8
3      9,726 (3408 1145 1331 857 2659 326)          3,899 (1367 381 330 278 1434 109)            +10.2, +13.7
=====  ===========================================  ===========================================  ==============

Hold stayed at +10.0 ps after the repair in all six runs. The second seed
misses setup at global route with either flow. With the third seed, S1
ended global route at 25.2% SLVT, over the specification's limit of 25%,
against 24.6% for the unchanged flow. The ECO, which holds the share
again on the routed design, was not run for that seed.

5 Flow to GDS
=============

The landed change ran from the slice placement to GDS with the first seed.
Its figures are given in the following table against R15, in the router's
timing with both corners loaded.

=====================================  ==============  ==============
Figure                                 R15             R18
=====================================  ==============  ==============
Global route overflow, tracks          7,320           1,932
Global route setup, hold ps            +18.2, +10.0    +8.7, +10.0
Detailed route violations              0               0
Detailed route setup, hold ps          +10.6, +4.0     +20.8, +9.2
ECO func setup, hold ps                +10.4, +12.1    +22.4, -19.2
ECO shift hold ps                      +12.1           +11.9
SLVT after the ECO                     22.6%           23.1%
Cells, routed                          165,759         163,257
Area um2                               29,150          28,887
Slice report, worst                    0.000 um        0.000 um
=====================================  ==============  ==============

The floorplan check passed every step on the global placement and on the
routed design.

The ECO in func mode ended with a hold miss that R15 did not have:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_itx.u_vertical_lanes.slice_acc_q[116]$_DFF_P_
   ...
            -10.95   slack (VIOLATED)

The repair rounds ended at +11.9 ps, and the miss came with the slew
repair of the scan enable that follows them. The first flop of chain 1 is
now a transform slice flop in the channel, about 70 um from the input
buffer of ``scan_in[1]`` at the south edge. The hold repair at global
route had made that buffer a delay cell (``HB1xp67``), and the slew repair
turned it into a fast ``BUFx2`` in SLVT. The shift-mode ECO made it a
``HB2xp67`` again, since the path is timed in shift mode too. The sign-off
command's slack check on the routed design then passed in both modes at
every corner:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1160 s
   figures: period_ns=0.943 setup_slack_ns=0.030061 hold_slack_ns=0.011598

In R15 the same check gave +27.4 ps of setup and +11.4 ps of hold. The
func-mode ECO can still leave a scan input path short of hold whenever the
slew repair speeds up a hold cell, and only the shift-mode repair after it
hides this.

6 Remaining overflow
====================

Of the 1,859 tracks left after the repair with the first seed, 1,248 lie in
the western column and 268 in the eastern one. They lie on the same bins as
before, in front of the gap between the western macros and where the
third stage begins, on M2 and M6. The change left nearly all the nets
that cross the western macros in place, and S5 shows that clearing the
rows in front of the gap of slices does not help on its own.

7 Not checked
=============

Only three spacings were tried, and their overflow is not monotonic in the
spacing, so the best spacing is not known. S2 to S4 ran with the first seed
alone. The trials set the placer seed in scratch copies of the flow, and
the committed flow keeps the placer's default seed. The sign-off command
ran only its slack check on the routed design, and its other checks and
the project's own scripts (scan shift, clock report, filled tracks) were
not run, so the DRC deck, the IR drop and the clock skew of the new
placement are not known.
