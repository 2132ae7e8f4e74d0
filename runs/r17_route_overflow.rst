.. ============================================================================
.. r17_route_overflow.rst
.. Global-route overflow trials in the transform, not landed
.. ============================================================================

=======================================
R17 Global-route overflow in the transform
=======================================

1 Run
=====

Global routing of R14 ended with 7,690 tracks over the adjusted capacity,
with no edge short of real tracks and no violation after detailed routing.
Five placement trials were run to global route on R14's netlist and
floorplan (commit ``3d6e309``), each from global placement, and two of them
again with a second placer seed. None went on to detailed routing, since
none came near zero overflow.

2 Cause
=======

About 85% of the horizontal overflow lies in two strips, x = 38 to 56 um in
front of the pin edge of ``u_xpose[0]`` and ``[1]`` and x = 80 to 98 um in
front of ``u_xpose[2]`` and ``[3]``. These are the transform's slice
columns. The slice placement puts about 925 flops in front of each 21.6 um
pin edge, at 70 to 110% cell density in 5 um bins against 30 to 45% in the
middle of the channel, and about 1,060 other cells are squeezed in among
them. Of the demand in the hot cells, 85% comes from nets with a pin in the
column. The 2,614 transform gates that the placer puts west of the western
pair reach the column over the macros on M6, since the macros block M1 to
M4 and M5 and M7 run vertically, which matches the M6 overflow. The grid's
via stacks every 3.12 um set where the overflow shows (capacity 13 to 14
per edge against 20 to 23 between them), but removing them inside the
columns took only 8% off.

In R14's routed design the detailed router used 26% of the M2, 66% of the
M4 and 52% of the M6 tracks over the worst region (x = 40 to 50 um, y = 60
to 76 um), below the 50%, 80% and 80% that the adjusted capacity grants.
The adjustments were left as they are.

3 Results
=========

The trials are given in the following table, at global route after its
repair, with overflow in tracks (M2, M3, M4, M5, M6, M7 in brackets).

==========  ==========================================  ===============================  =========  ========
Trial       Change                                      Overflow                         Setup ps   SLVT
==========  ==========================================  ===============================  =========  ========
R14         none                                        7,690 (3202 584 1227 446 2091    -1.3       24.2%
                                                        140)
E1          partial blockages (40%) over the four       5,378 (2405 253 855 150 1680     +15.6      23.3%
            slice columns until detailed placement      35)
E2          E1 and two-site padding on the transform    9,434                            +16.2      23.2%
            registers
E3          E1 and a 30% blockage over the coefficient  10,493                           +16.7      23.3%
            band
E4          E1 and the column gap 8.64 um wider         5,158                            +15.3      20.3%
E5          E1 and the column gap 17.28 um wider        5,026 (2120 261 621 199 1789     +8.7       22.0%
                                                        36)
E5, seed 2  E5 with the placer's second seed            6,842                            +9.8       22.7%
R14, seed 2 R14 with the placer's second seed           7,127                            +15.0      21.7%
==========  ==========================================  ===============================  =========  ========

Hold stayed at +10.0 ps, and the slice report gave 0.000 um on E1, E4 and
E5. With the second seed the gain of E5 fell from 35% to 4%, so the order
of E1, E4 and E5 lies within the seed's noise. E2 and E3 are worse under
either seed.

4 Diagnosis
===========

The overflow follows from the slice columns' geometry, about 43 flops per
um of pin edge. Spreading each slice line over more height than the
macro's pin edge, or a wider column, would be the next step. E5 also
changes the gap between the macros of a column, which the specification's
floorplan section fixes at 16.2 um. No trial was landed.

5 Not checked
=============

Detailed routing, the ECO stage and sign-off were not run for any trial,
and E1 was not repeated with the second seed.
