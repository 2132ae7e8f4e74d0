.. ============================================================================
.. runs.rst
.. Table of the flow runs
.. ============================================================================

===========
Flow runs
===========

Each run of the flow that decided something is listed in the following
table, with the commit of its RTL and scripts. Timing is setup at SS and
hold at FF in mode ``func`` with 5% OCV and 28 ps of setup uncertainty. Up
to detailed placement the clocks are ideal and the wires estimated from
the placement. From the clock tree on the clocks are propagated, both
corners are loaded in one session, and the routed stages use the router's
own extraction, so none of these is a sign-off figure. Overflow is in
tracks over the adjusted capacity, and DRC is the router's check, all of
it on the supply nets. From R35 on, a quarter of the M2 tracks is held
back from global routing instead of half, so its overflow does not
compare with the rows before it.

=====  =========  ==================  ========  ========  ========  ========  ========  =========  ========
Run    Commit     Stage reached       Cells     WNS ps    TNS ns    Hold ps   Ovfl      DRC        Area um2
=====  =========  ==================  ========  ========  ========  ========  ========  =========  ========
R01    e5ab9c0    Synthesis, 4 lanes  143,746   -158.6    -145.7    n/a       n/a       not run    24,845
R02    before     Global placement    151,780   -99.9     -47.1     +16.5     n/a       not run    28,506
       e5ab9c0    Detailed placement            -96.7     -36.4     +7.6
R03    3d96adf    Global placement    141,268   -14.3     -0.23     +16.8     n/a       not run    27,767
                  Detailed placement            +20.1     0.00      +11.2                          28,134
R05    see R05    Clock tree          +14,666   +11.8     0.00      +9.9      n/a       not run    29,578
                  Global route        +4,686    -283.5    -50.0     -17.3     55,540    not run    n/a
R06    e41a9ff    Detailed placement  n/a       +29.6     0.00      +9.0      103,741   not run    28,222
R07h   008323c    Global route        n/a       +11.5     0.00      +10.0     3,268     n/a        n/a
                  Detailed route                +18.0     0.00      +11.9               23,128     29,150
R08    475fb91    Clock tree          n/a       +3.1      0.00      +7.8      n/a       n/a        28,895
                  Global route                  -97.0     -0.81     +10.0     9,341     n/a        29,206
                  ECO, GDS                      +7.0      0.00      +12.0               2,693      29,231
R10    82db89b    Clock tree          n/a       +17.7     0.00      +10.0     n/a       n/a        28,864
                  Global route                  -74.6     -0.07     +9.2      12,474    n/a        29,077
                  ECO in both modes             +17.1     0.00      +10.0               2,693      29,080
R11    fde591c    Global route        n/a       -11.0     n/a       +10.0     11,852    n/a        29,056
                  ECO in both modes             +6.4      0.00      +10.0               0          29,059
R12    bab1a55    Global route        n/a       +15.0     0.00      +10.0     6,934     n/a        29,357
                  ECO in both modes             +10.3     0.00      +12.1               0          29,387
R14    5ed376f    Global route        n/a       -1.3      -0.00     +10.0     7,690     n/a        29,256
                  ECO in both modes             +24.5     0.00      +10.0               0          29,300
R15    dffb58a    Global route        n/a       +18.2     0.00      +10.0     7,320     n/a        29,084
                  ECO in both modes             +10.4     0.00      +12.1               0          29,150
R17    see R17    Global route        n/a       +8.7      n/a       +10.0     5,026     n/a        n/a
R18    0613e1a    Global route        n/a       +8.7      0.00      +10.0     1,932     n/a        28,843
                  ECO in both modes             +22.4     0.00      -19.2               0          28,887
R19a   see R19    Global route        n/a       +18.2     0.00      +10.0     7,320     n/a        29,084
                  ECO in both modes             +10.4     0.00      +12.1               0          29,149
R19b   see R19    Global route        n/a       -57.9     -0.06     +10.0     8,023     n/a        29,025
                  ECO in both modes             +6.7      0.00      +11.9               0          29,069
R22    see R22    ECO with the bus    n/a       +5.4      0.00      +12.3     n/a       0          n/a
R23    0dc3206    Global route        n/a       -90.4     -0.10     +10.0     6,019     n/a        28,900
                  ECO in both modes             +5.4      0.00      +12.3               0          29,035
R24a   c1da82a    Global route        n/a       -103.4    -0.22     +10.0     10,212    n/a        28,971
                  ECO in both modes             +6.0      0.00      +12.0               0          29,027
R24b   f9e819b    Global route        n/a       +27.2     0.00      +10.0     5,754     n/a        29,557
                  ECO in both modes             +17.3     0.00      +12.0               0          29,629
R25    3014f28    Global route        n/a       +9.0      0.00      +10.0     1,303     n/a        28,655
                  ECO in both modes             +16.3     0.00      +11.9               0          28,726
R27    1d0e5e9    Global placement    142,241   -139.8    -59.48    +16.1     n/a       not run    28,313
       da16a73    Global placement    144,771   -89.8     -12.91    +15.9     n/a       not run    28,449
       7a18fe6    Global route        n/a       +13.1     0.00      +10.0     4,363     n/a        29,602
                  ECO in both modes             +7.6      0.00      +11.8               0          29,653
R28    61a1e67    Global route        n/a       +16.1     0.00      +10.0     1,347     n/a        29,107
                  ECO in both modes             +12.0     0.00      +12.1               0          29,190
R29    4ee871d    Global route        n/a       -1.5      -0.002    +10.0     4,683     n/a        29,557
                  ECO in both modes             +5.9      0.00      +11.9               0          29,650
       6c85fc3    Global route        n/a       +16.0     0.00      +10.0     2,044     n/a        29,966
                  ECO in both modes             +13.5     0.00      +11.8               0          30,024
       7f3337b    Global route        n/a       +13.3     0.00      +9.8      2,711     n/a        29,711
                  ECO in both modes             +6.6      0.00      +11.7               0          29,802
R30    b34331c    Global route        n/a       +13.3     0.00      +9.8      2,711     n/a        29,711
                  ECO in both modes             +6.6      0.00      +11.9               0          29,804
R31    87c9c7d    Global route        n/a       +4.3      0.00      +10.0     1,210     n/a        29,665
                  ECO in both modes             +6.1      0.00      +11.6               0          29,811
R34    eac7312    Global route        n/a       +4.3      0.00      +10.0     1,210     n/a        29,665
                  ECO in both modes             +5.6      0.00      +17.2               0          30,342
R35    f5ebc70    Global route        n/a       +5.0      0.00      +10.0     425       n/a        29,681
                  ECO in both modes             +12.3     0.00      +16.6               0          30,224
R37    d0f0a2f    Global route        n/a       +5.0      0.00      +10.0     425       n/a        29,681
                  ECO, bus last                 +10.9     0.00      +15.2               0          n/a
R38    08158ac    Synthesis           152,968   n/a       n/a       n/a       n/a       not run    26,115
                  Global route                  +0.7      0.00      +10.0     938       n/a        30,547
                  ECO, bus last                 +5.5      0.00      +17.2               0          n/a
R40    a4492c2    Synthesis, max      142,201   n/a       n/a       n/a       n/a       not run    25,259
                  Global route                  +11.8     0.00      +10.0     1,421     n/a        30,053
                  ECO, bus last                 +11.6     0.00      +15.8               0          n/a
R41    5df264c    Global route        n/a       +6.9      0.00      +10.0     829       n/a        30,105
                  ECO, bus last                 +5.6      0.00      +15.7               0          n/a
R42    9fc701b    Global route        n/a       +6.9      0.00      +10.0     829       n/a        30,105
                  ECO, bus last                 +5.6      0.00      +15.7               0          n/a
R43    1e5fd39    Synthesis, max      145,626   n/a       n/a       n/a       n/a       not run    25,548
                  Global route                  +1.1      0.00      +10.0     622       n/a        29,876
                  ECO, bus last                 +5.3      0.00      +16.4               0          n/a
R44    94018ea    Synthesis, max      146,076   n/a       n/a       n/a       n/a       not run    25,686
                  Global route                  +12.4     0.00      +10.0     502       n/a        29,868
                  ECO, bus last                 +12.3     0.00      +16.4               0          n/a
R45    a2fa9f4    Synthesis, max      146,076   n/a       n/a       n/a       n/a       not run    25,686
                  Global route                  +12.4     0.00      +10.0     502       n/a        29,868
                  ECO, bus last                 +5.4      0.00      +16.2               0          n/a
R33    see R33    Global route, 0.9   n/a       +10.1     n/a       +10.0     1,711     n/a        n/a
                  Global route, 1.1             +0.7      n/a       +10.0     1,429     n/a        n/a
=====  =========  ==================  ========  ========  ========  ========  ========  =========  ========

R05 gives the cells that each stage added to R03's placement. R06 is the
power grid's run, on R03's netlist with the earlier floorplan, and its
overflow comes from a scratch global route of its clock tree database. R07
was a series of nine trials at global route, of which R07h was also routed
in detail, and its record gives all of them. R08, R10, R11, R12, R14 and
R15 ran from the netlist to GDS. R08's sign-off run is in its record, R10's
findings are in R11's, and R11, R12, R14 and R15 are ``make signoff`` from
a clean checkout. R17 gives the best of its placement trials on R14's
netlist, none of which reached zero overflow. R18 gives the slice spacing
that cut R15's overflow and was run to GDS. Its func-mode ECO ended with a
hold miss on a scan input path, which the shift-mode ECO repaired, and the
sign-off command's slack check passed on the result. R19a and R19b are
the clock skew trials on R15's RTL, which were not landed. R22 gives the
ECO stage with the top's bus on its last trial, and R23 is ``make
signoff`` from a clean checkout. R24a and R24b are the clock skew runs
on R23's placement, R24a with R19's changes as they were and R24b with the
balance on the sign-off's extraction. R25 places the logic afresh around
the fixed slices, which cut the overflow with the first seed, and was run
to GDS with that seed. R27's record gives the global placement of its
RTL and a trial of that RTL to GDS on branch ``loop6``, which was not
landed. R28 is ``make signoff`` from a clean checkout with the changes of
R24b and R25 together. R29 is ``make signoff`` on branch ``r29``, R27's
RTL in an outline derived again for it, after two trials to GDS, and was
not merged. R30 is ``make signoff`` from a clean checkout with the
shift-mode ECO timed in both modes, and R31 is ``make signoff`` from a
clean checkout with the clock on M4 to M6, after a trial to GDS. R33
gives the placer's routability aim of 0.9 and 1.1 against the flow's 1.0
on R31's netlist, with two seeds each, none of which was landed. R34 is
``make signoff`` from a clean checkout with the last ECO's hold aimed at
15 ps and its bus rounds at 10 ps, after a trial from the global route. R35
is ``make signoff`` from a clean checkout with a quarter of the M2 tracks
held back from global routing instead of half, after a trial from the
global route. R37 is ``make signoff`` from a clean checkout with the
shift-mode ECO before the bus rounds, after trial T37 in R35's record. R38
is ``make signoff`` from a clean checkout of the RTL mended for stale
reference samples, held-over corners and the left-edge loop, stopped in the
sign-off run when its netlist exceeded the cell bar and the filled tracks
missed setup. R39 (the IR drop at other placements under the bumps) is a
sign-off IR run with its own record. R40 is ``make signoff`` from a clean
checkout with synthesis at max effort, stopped in the sign-off run when
the filled tracks missed setup and CI found the netlist outside the
outline's utilization. R41 is ``make signoff`` from a clean checkout in the
outline derived again for R38's RTL, with the bus rounds' area price. R42
is ``make signoff`` from a clean checkout with the Liberty views' own
constraints, and it repeated R41's netlist, routed design and figures
exactly. R43 is ``make signoff`` from a clean checkout of the RTL mended
for the sub-partition loop at 4, 8 and 12 lanes, in an outline derived
again for it, and its record also gives the loop traces at the three lane
counts. R44 is ``make signoff`` from a clean checkout of the RTL mended
for the loop of a 16x4 SP in the unit's top row after a 4x4 SP, in R43's
outline. R45 is ``make signoff`` from a clean checkout with the bus
rounds' setup repair at an area price of 40 instead of 20, and repeated
R44's netlist and layout up to the bus ECO stage. R04 (the throughput at 4, 8 and 12 lanes), R09, R13, R16, R21
and R27 (the
attempts at the loop bound) and R20 (the tests for the surviving mutants)
are simulation runs with records of their own, and R32 (the loop bound
against the single reference array) is a simulation and synthesis run
with its own record, and R26 (the proofs for the surviving mutants) is a
formal run with its own record. R36 (the transform stages of unsplit 32x32
CUs) is a simulation run with its own record. R01 slacks are the synthesis
estimate before any repair, and R02 ran on the loop RTL as first integrated
at eight lanes, before it was committed. Each run's record gives the paths,
the diagnosis and the fix.
