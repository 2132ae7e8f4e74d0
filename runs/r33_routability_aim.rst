.. ============================================================================
.. r33_routability_aim.rst
.. Placement routability aim and the route overflow
.. ============================================================================

==================================================
R33 Placement routability aim and the route overflow
==================================================

1 Run
=====

R31 ended global routing with 1,210 tracks over the adjusted capacity, 604
of them on M2, 421 on M6 and 150 on M4. The router stopped its rip-up
rounds after the seventh of 50, with every overflowing edge still short
of its real track count, and put its tightest area at 102% of what
detailed routing can fill. A run with the router's early end turned off
stopped at the same round with the same figures.

The congestion report was drawn over the cell density of R31's global
route. It shows three areas, all of horizontal congestion. The largest
(about 390 tracks) lies in the gap between the two west reconstruction
banks, at x = 222 to 245 um and y = 60 to 100 um, where the predictor's
line registers and their window selects stand. There the cells fill only
35 to 46% of each 5 um bin, against 50 to 60% around it, so the placer
had already spread them, and the overflowing edges are crossed by the
selects' nets of 8 to 15 pins over 20 to 25 um. The second is the
transform's western slice column (about 340 tracks, runs R17, R18 and
R25), and the third lies between the template engine and the predictor at
the south edge (about 170 tracks).

The slice stage places the logic with the placer's routability mode,
which swells cells where its own routes exceed the capacity and aims at a
ratio of demand to capacity of 1.0. The clock tree and the repairs add
wire after it, so an aim of 0.9 was tried, and then 1.1 as a control,
each with the placer's first and second seed, from the slice stage to
global route on R31's netlist and floorplan (commit ``50e0b3a``, four and
six threads). None of it was committed.

2 Results
=========

The trials are given in the following table, with overflow in tracks at
the end of the global route stage and setup at SS on its estimated wires.

=========  ======  ===========================  ============
Aim        Seed    Overflow (M2, M4, M6)        Setup ps
=========  ======  ===========================  ============
1.0        1       1,210 (604, 150, 421)        +4.3
1.0        2       1,408 (614, 256, 479)        +5.6
0.9        1       1,711 (838, 281, 588)        +10.1
0.9        2       1,852 (837, 342, 653)        +8.3
1.1        1       1,429 (614, 260, 462)        +0.7
1.1        2       1,521 (662, 215, 489)        +5.9
=========  ======  ===========================  ============

The aim of 1.0, which the flow uses, is the best under both seeds. A lower
aim swells more cells in the congested areas and packs the rest tighter,
which raised the overflow on every horizontal layer, as blockages and
padding did in R17 and R25. A higher one leaves more wire in the hot
spots. The flow is left as it is, and the overflow row stays pending with
R31's figure.

3 Not checked
=============

No trial went on to detailed routing. Only two seeds were run for each
aim, and the seed alone moves the overflow by about 200 tracks.
