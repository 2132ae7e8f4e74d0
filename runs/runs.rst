.. ============================================================================
.. runs.rst
.. Table of the flow runs
.. ============================================================================

===========
Flow runs
===========

Each run of the flow that decided something is listed in the following
table, with the commit of its RTL and scripts. Timing is setup and hold at
the SS corner in mode ``func`` with ideal clocks, 5% OCV and 28 ps of setup
uncertainty, from the placement's parasitic estimate. Global routing and
detailed routing have not been run yet, so overflow and DRC counts are not
available.

=====  =========  ==================  ========  ========  ========  ========  ======  =========  ========
Run    Commit     Stage reached       Cells     WNS ps    TNS ns    Hold ps   Ovfl    DRC        Area um2
=====  =========  ==================  ========  ========  ========  ========  ======  =========  ========
R01    e5ab9c0    Synthesis, 4 lanes  143,746   -158.6    -145.7    n/a       n/a     not run    24,845
R02    before     Global placement    151,780   -99.9     -47.1     +16.5     n/a     not run    28,506
       e5ab9c0    Detailed placement            -96.7     -36.4     +7.6
R03    3d96adf    Global placement    141,268   -14.3     -0.23     +16.8     n/a     not run    27,767
                  Detailed placement            +20.1     0.00      +11.2                        28,134
R05    see R05    Clock tree          +14,666   +11.8     0.00      +9.9      n/a     not run    29,578
                  Global route        +4,686    -283.5    -50.0     -17.3     55,540  not run    n/a
=====  =========  ==================  ========  ========  ========  ========  ======  =========  ========

R05 gives the cells that each stage added to R03's placement. It times
setup at SS and hold at FF, with propagated clocks; its global
route overflow is in tracks over the adjusted capacity, and it stopped the
flow before detailed routing. Run R04, the throughput at 4, 8 and 12 lanes, is a simulation run and
has its own record. R01 slacks are the synthesis estimate before any repair. R02 ran on the
loop RTL as first integrated at eight lanes, before it was committed. Each
run's record gives the paths, the diagnosis and the fix.
