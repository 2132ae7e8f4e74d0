.. ============================================================================
.. r25_route_overflow.rst
.. Fresh placement around the slices, route overflow cut
.. ============================================================================

==================================================
R25 Fresh placement around the fixed slices
==================================================

1 Run
=====

Global routing of R23 ended with 6,019 tracks over the adjusted capacity,
against 1,932 for R18 with the same slice spacing on R15's RTL. R23's flow
was rebuilt at commit ``32d4f6a`` with ``make global_route THREADS=4`` and
gave the same figure, the same slice sites and the same scan reorder. Six
changes were then tried on that netlist and floorplan, each in a scratch
copy of the flow from the stage that it changes to global route. The
placer's seed was also set in scratch copies, in the global placement and,
for the landed change, in the slice stage's placement. The committed flow
keeps the placer's default seed.

The landed change ran from the slice stage to GDS at commit ``3014f28``
with ``make gds THREADS=4``. ``make slice_report check_floorplan
THREADS=4`` then ran on the placed design, and again with
``SLICE_STAGE=eco_shift CHECK_STAGE=eco_shift`` on the routed one.

2 Where the overflow lies
=========================

The router's table put R23's overflow on every signal layer, as given in
the following table against R18.

=====  ======  ======  ======  ======  ======  ======  ======
Run    M2      M3      M4      M5      M6      M7      Total
=====  ======  ======  ======  ======  ======  ======  ======
R18    889     85      236     58      633     31      1,932
R23    1,994   951     615     737     1,501   221     6,019
=====  ======  ======  ======  ======  ======  ======  ======

The vertical layers grew most. The congestion report after the repair
(5,689 tracks) holds 1,718 vertical tracks in R23 against 169 in R18, and
3,971 horizontal ones against 1,690. It puts 4,840 tracks in the western
slice column (x = 30 to 60 um, y = 40 to 135 um), 504 in the eastern one
and 345 elsewhere. A picture of the report's gcells over the placement
shows one cloud in front of the western macros, densest in front of the
gap between them, with vertical streaks along x = 40 to 50 um from y = 40
to 130 um. The router put its tightest area at x = 45.6 to 47.9 um, y =
76.4 to 78.7 um, at 106% of what detailed routing can fill, with 0.5% of
the die above 100%. With the landed change its tightest area lies in the
predictor, at 102%, and no part of the die is above 100%.

3 Cause
=======

R18's layout and R23's have the same slice sites but for 29 of 4,416,
transform netlists within 1% of each other and the same cell density in
the western column (0.57 and 0.55 over x = 34 to 60 um, y = 50 to 120
um). What differs is the wire that reaches the column. At the clock tree
stage, each net of up to 40 pins was spread evenly over its bounding box
and summed over that area, as given in the following table with the long
nets that touch it.

=====  ============  ================  ================  ==============
Run    Wire over     Nets of 40 um or  Pins 20 um or     Nets across
       the column    more, and their   more north or     the western
       um            length um         south of it       macros
=====  ============  ================  ================  ==============
R18    105,700       2,004, 129,300    1,468             555
R23    126,300       2,583, 168,000    2,088             646
R25    84,400        1,402, 87,400     1,235             302
=====  ============  ================  ================  ==============

The slice stage placed the rest of the logic incrementally, starting from
the first placement. There the sliced registers lay among the transform's
logic, which covers x = 0 to 100 um over the whole height of the die. The
stage moved 3,200 of them into the columns in front of the macro pins,
and the incremental run left much of their logic where it was, north and
south of the columns. Its long wires run into the western column on M3,
M5 and M7 and turn there on M2, M4 and M6. How far the logic stayed away
follows the first placement, which changes with every netlist and seed.
The RTL of R21 changed the loader, the predictor and the template engine
but not the transform, and it gave the first placement another draw. Over
three seeds of R23's flow the wire over the column was 126,300, 112,200
and 89,600 um, and the western column kept 4,840, 2,706 and 604 tracks
after the repair.

The trials that pushed logic out of the columns all lost. Partial
blockages over the columns, and the router's layer adjustments given to
the placer, which then swells the cells there, each raised the overflow
to 11,000 tracks or more. Giving the western macros fewer of the spread
registers moved their logic further from the rest and lost as well.

4 Change
========

The slice stage now places the rest of the logic afresh, with the sliced
registers, the macros and the pins fixed. The wire length at the slice
stage fell from 1.549 to 1.364 m with the first seed and from 1.593 to
1.389 m with the second. The wire over the western column was 84,400,
91,800 and 89,900 um with the three seeds. The scan chains, stitched on
the first placement, are regrouped by clock leaf after the tree as
before, and the reorder left 1,781 hops between leaves against 1,807.

5 Results
=========

The trials are given in the following table, at global route with the
first seed. Overflow is the router's figure at the end of its first run,
with M2 to M7 in brackets where they were kept. Setup is at SS after the
repair on global routes, and hold was +10.0 ps in every run that was
repaired.

=====  ============================================  ====================  ========  ======
Trial  Change                                        Overflow              Setup ps  SLVT
=====  ============================================  ====================  ========  ======
R23    none                                          6,019                 -90.4     25.5%
P1     the router's layer adjustments set for the    11,055                -44.0     24.2%
       slice stage's placement
P2     40% partial blockages over the transform's    13,249                -40.6     23.1%
       slice columns in the slice stage
P3     no free site beside the transform's gates     8,063                 -71.3     21.4%
P4     no room made for wires in the slice stage     12,192                -78.9     23.4%
P5     7 lanes of each spread array on a western     12,101                n/a       n/a
       macro and 9 on an eastern one, not 8 and 8
P6     the slice stage places the logic afresh       1,303 (554 30 242     +9.0      23.5%
                                                     18 454 5)
=====  ============================================  ====================  ========  ======

P3 cut the vertical overflow from 1,909 to 563 tracks but raised the
horizontal one in both columns. P5 also lost with the second seed (9,866),
and a 45% share for the western macros without regard to lanes gave
11,804. The repair of P5 was not run. P6 was landed.

Each seed was compared on one global placement, which both flows share,
as given in the following table.

=====  ===================================  ===================================  ============
Seed   R23 flow                             P6                                   Setup ps
=====  ===================================  ===================================  ============
1      6,019 (1994 951 615 737 1501 221)    1,303 (554 30 242 18 454 5)          -90.4, +9.0
2      5,072 (2276 111 682 63 1922 18)      5,017 (1574 157 1164 76 2035 11)     +16.6, +12.5
3      4,362 (1469 85 1088 30 1679 11)      3,417 (1255 68 723 56 1291 24)       +14.1, -4.0
=====  ===================================  ===================================  ============

The overflow after the repair is split by region in the following table.
The centre and east is the predictor's reference array and lanes.

=====  ========  ============  ========  ========  ==========  =========
Seed   Flow      After repair  Western   Eastern   Centre and  Elsewhere
                               column    column    east
=====  ========  ============  ========  ========  ==========  =========
1      R23       5,689         4,840     504       101         244
1      P6        1,159         498       160       492         9
2      R23       5,076         2,706     821       1,512       37
2      P6        2,915         533       136       2,224       22
3      R23       3,097         604       107       2,381       5
3      P6        2,847         824       102       1,914       7
=====  ========  ============  ========  ========  ==========  =========

The SLVT share at global route was 22.4% and 22.8% with the second seed
and 21.8% and 23.0% with the third, for R23's flow and P6. With the third
seed P6 ended global route 4.0 ps short of setup, which no later stage of
that seed was run to repair.

6 Flow to GDS
=============

The landed change ran from the slice stage to GDS with the first seed.
Its figures are given in the following table against R23, in the router's
timing with both corners loaded. The bus rows give the setup that the bus
stage read with the bus drawn in, before each of its two rounds.

=====================================  ==============  ==============
Figure                                 R23             R25
=====================================  ==============  ==============
Global route overflow, tracks          6,019           1,303
Global route wire length               1.890 m         1.785 m
Global route setup, hold ps            -90.4, +10.0    +9.0, +10.0
Detailed route violations, antennas    0, 0            0, 0
Detailed route setup, hold ps          +13.4, +12.2    +12.3, +11.9
ECO func setup, hold ps                +13.3, +12.2    +12.3, +11.9
ECO bus, setup with the bus ps         -124.4, -1.2    -43.2, -0.5
ECO bus setup, hold ps                 +5.4, +12.3     +16.3, +11.9
ECO shift hold ps                      +12.3           +11.9
SLVT after the ECO                     25.0%           23.4%
Cells, routed                          165,832         160,756
Area um2                               29,035          28,726
Slice report, worst                    0.000 um        0.000 um
=====================================  ==============  ==============

The router's final check found no violation at every routed stage. The
slice report gave 4,416 registers within 0.000 um of their sites after
detailed placement and on the routed design, and the floorplan check
passed every step on the global placement and on the routed design.

7 Checks on the routed design
=============================

The sign-off command's slack check passed on the routed design in both
modes at every corner, with +24.0 ps of setup and +11.8 ps of hold against
+15.5 and +3.7 ps in R23's sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1198 s
   figures: period_ns=0.943 setup_slack_ns=0.02403 hold_slack_ns=0.011796

The filled-track check (``make filled_tracks THREADS=4``) failed at SS,
where R23 passed with +6.2 ps:

.. code-block:: text

   filled_tracks: corner SS, max slack 23.5 ps with the reserved tracks open
   filled_tracks: corner SS, max slack -6.5 ps with 1437 reserved tracks filled
   FAIL max slack with the tracks filled -6.5 ps

The failing path is the one that was worst in R23 as well, from
``scan_in[9]`` through its port buffer and two hold cells to the scan input
of ``u_seq.u_apb.prdata[30]``, under the one-period maximum delay from
``clk`` to ``pclk``. Its cells lie within 1 um of the pin, and its data
delay is the same with the tracks open and filled. What moves is the
input delay, which counts from the mean ``clk`` arrival. The flow read
that arrival at 294.5 ps at SS after the new tree, against 280.1 ps in
R23. On the check's extraction the reference register's clock arrives at
324.2 ps with the tracks open and 411.3 ps with them filled, against
303.7 and 376.4 ps in R23. The bus stage of the flow read -0.5 ps with
the bus before its last round, on the router's extraction, and why the
two differ on this path was not examined. No fix was tried. At FF the
check passed, with +11.9 ps of hold with the tracks open and +10.3 ps
with them filled, against +11.9 and +11.3 ps in R23.

8 Remaining overflow
====================

With the first seed 1,159 tracks are left after the repair. Of these, 498
lie in the western column, in front of the gap between the macros as
before, and 492 in the centre and east, 349 of them in the predictor
at x = 120 to 160 um, y = 30 to 70 um. With the second and third seeds
most of what is left lies in the predictor's reference array and lanes
(x = 150 to 250 um, y = 55 to 95 um), where R23's flow also overflowed
with those seeds. Its angular selection fans out to every lane, and the fresh
placement packed the predictor there a little tighter (0.61 against 0.56
with the second seed). No change was tried for it.

9 Not checked
=============

Only the first seed ran past global route, so the routed figures of the
second and third seeds are not known. The sign-off command ran only its
slack check on the routed design, and its other checks, the DRC deck, the
IR drop, the scan shift, the four-state resets and the clock report were
not run on the new placement. The hand-off views were not built. The
equivalence proof of the placed netlist was not run, since the global
placement stage is unchanged. The regions and the wire estimates above
come from the DEF files and the router's congestion report, by scripts
that are not part of the project.
