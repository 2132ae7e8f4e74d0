.. ============================================================================
.. r05_clock_tree_global_route.rst
.. First clock tree and global route, stopped before detailed routing
.. ============================================================================

=========================================
R05 Clock tree and global route
=========================================

1 Run
=====

The clock tree and global route stages ran for the first time, at 8
threads, on the detailed placement of run R03 (RTL of commit ``3d96adf``),
with the stage scripts ``flow/clock_tree.tcl`` and ``flow/global_route.tcl``
as committed with this record. Setup is timed at SS and hold at FF, in one
session with two scenes, with the macros' typical-only view in both. The
run decided that detailed routing must not start from this database.

2 Clock tree
============

The clk tree has 24,467 sinks and 1,365 buffers. The mean arrival of clk
is 323 ps at SS and 193 ps at FF, with latencies from 291 to 399 ps at SS.
The skew reported at SS is 216 ps, set by the clock gates, which sit about
165 ps early. The stage took one minute. Its figures are given in the
following table.

==================  ===========  ===========
Figure              Before       After repair
==================  ===========  ===========
Setup WNS, SS       -41.4 ps     +11.8 ps
Hold WNS, FF        -73.2 ps     +9.9 ps
Cells added         1,366        13,300
Area                28,134 um2   29,578 um2
==================  ===========  ===========

Nearly all of the 13,300 repair cells are hold buffers. Of the worst 2,000
hold ends before repair, 1,080 were scan hops, led by the input port
registers (-73 ps) and the macro write-data pins.

3 Global route
==============

The first route took 28 s, on M2 to M7 with adjustments of 0.5 on M2, 0.3
on M3 and 0.2 above. Before repair, setup was -261.5 ps and hold -51.5 ps.
The overflow by layer is given in the following table.

=====  =====  ======  =====  ======  =====  =====  ======
Layer  M2     M3      M4     M5      M6     M7     Total
=====  =====  ======  =====  ======  =====  =====  ======
Ovfl   8,367  19,653  3,663  11,250  4,253  8,354  55,540
=====  =====  ======  =====  ======  =====  =====  ======

All of it lies between x = 20 and 100 um and y = 40 and 120 um, the
transform between the two transpose columns, worst at the macros' inner
pin edges (142% of what detailed routing can fill near (42, 67) um). About
60% of the nets there belong to ``u_itx``, and most of the rest are repair
buffers. The east 60% of the die is nearly empty. The cause is the local
density of the transform, not the layer adjustments.

Two repairs were tried. Without rebalancing the clock tree, setup ended at
-208.4 ps (TNS -53.6 ns) and hold at -43.9 ps. With ``repair_clock_tree``,
which the committed script keeps because it cut hold TNS ninefold, setup
ended at -283.5 ps (TNS -50.0 ns) and hold at -17.3 ps on 30 ends. The
failing setup paths are in the transform:

.. code-block:: text

   u_itx.u_horizontal_lanes.first5_q -> slice_acc_q[317]        -283 ps
   u_itx.u_vertical_lanes slice_prod_q -> slice_acc_q            -223 ps
   u_itx.u_vertical_lanes operand_q/coefficient_q -> slice_prod_q  -199 ps
   u_itx.u_vertical.odd_q -> wdata_macro_q[62]                   -184 ps

The last wire into a sliced product register alone takes about 185 ps. The
remaining hold misses are on ``u_seq.u_parser.header``, whose gated branch
reaches 554 ps at SS with a clock slew up to 230 ps.

4 Next
======

The transform must be spread before routing: routability-driven placement,
padding or a lower density for ``u_itx``, a wider channel between the
transpose columns, and a review of where the slice registers go. The
parser's header clock gate needs its registers clustered or the gate
copied. The hold buffers can be cut by freeing the kit's delay cells and
ordering the scan chains to shorten the hops. The transpose macros need a
clock leaf of their own, since they are clocked about 75 ps after the
mean arrival.

5 Not checked
=============

No detailed routing, extraction or sign-off timing was run. After the
tree, the timer lists the 55 input ports that no logic reads
(``coef_data[156:128]`` and ``pwdata[31:6]``) as unconstrained endpoints, and
the clock tree script lets exactly those through; the sign-off's
constrained check may fail on them. The global route script does not
check the SLVT share, which was 18.9% at global route.
