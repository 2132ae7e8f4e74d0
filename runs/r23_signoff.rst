.. ============================================================================
.. r23_signoff.rst
.. Sign-off run on the R21 RTL with the bus ECO, recorded
.. ============================================================================

==================================================
R23 Sign-off run with the bus ECO
==================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``0dc3206`` and wrote ``runs/signoff.csv``. The run follows
R15 with these changes:

* The RTL of R21, whose template engine starts before the previous SP ends.
* R18's slice spacing, 20 sites between the transform registers spread
  along shared logic.
* The corrected filled-track check and the ``eco_bus`` stage of R22, and
  the swap of SLVT cells back to LVT by slack.
* The bench's new cases and runs of R20.

The flow's stages gave the same figures as the four-thread trial of R22 on
the same inputs.

2 Flow
======

The flow's own figures are given in the following table, in the router's
timing with both corners loaded in one session.

==================  ========  ========  ========  ========  ==========
Stage               Setup ps  Hold ps   Overflow  Area um2  SLVT
==================  ========  ========  ========  ========  ==========
Global route        -90.4     +10.0     6,019     28,900    25.5%
Detailed route      +13.4     +12.2     n/a       28,949    25.3%
ECO, func           +13.3     +12.2     n/a       28,951    25.3%
ECO with the bus    +5.4      +12.3     n/a       n/a       25.0%
ECO, shift          n/a       +12.3     n/a       29,035    25.0%
==================  ========  ========  ========  ========  ==========

The bus stage read -124.4 ps with the bus before its first round and
-1.2 ps before its second, added 657 cells and returned 383 SLVT cells to
LVT. The router's final check found no violation and no antenna
violation. Setup at global route reads far below the routed figure, as in
earlier runs, because the router's estimate of the congested slice
columns is pessimistic.

3 Sign-off
==========

The verdict and the main figures were:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lanes=4 bench_isp_unit_cycles=149 bench_cycles=7240
   bench_vertical_unit_cycles=168 synth_cells=1.4104e+05 die_area_um2=47506
   core_area_um2=46542 cell_area_um2=23895 wire_length_um=1.5486e+06
   power_mw=100.12 period_ns=0.943 setup_slack_ns=0.015484
   hold_slack_ns=0.003735 isp_unit_margin_cycles=27

Every check passed except the two that the loop bound holds open:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 946 s
   OPEN  bench        11 of 16 items passed, 1039 s
   PASS  crossings    7 of 7 items passed, 1195 s
   OPEN  coverage     1 of 2 items passed, 1499 s
   PASS  electrical   13 of 13 items passed, 1966 s
   PASS  slack        36 of 36 items passed, 1975 s
   PASS  ir           2 of 2 items passed, 2478 s
   PASS  gatesim      24 of 24 items passed, 3814 s
   PASS  drc          3 of 3 items passed, 4445 s
   PASS  mutants      2 of 2 items passed, 5066 s
   PASS  clocks       13 of 13 items passed, 5205 s

Setup at SS in func mode was +15.5 ps, against +27.4 ps in R15, since the
bus stage spends the router's margin on the paths beside the reserved
tracks. The worst hold was +3.7 ps at FF in shift mode, from ``psel`` to
an APB register, and +11.9 ps in func mode. The drop was 1.58% on VDD and
1.51% on VSS, at the left-template macro. The worst clock slew at TT was
48.0 ps, and the port registers of clk lay within 20.4 ps of the mean at
SS. The mutants check caught 29 of 30 and 17 of 20, with survivors 5, 94,
105 and 109. The DRC deck ran on 101 of the die's 504 windows.

4 Own checks
============

The project's own checks after the sign-off command gave the following
results. ``make signoff`` ended with one of its steps failed, the clock
report, after 142 minutes in all.

=================================  ======  ==============================================
Check                              Result  Figures
=================================  ======  ==============================================
Scan shift, routed netlist         PASS    16 chains, 3,382 shift cycles, 0 mismatches
Four-state reset, RTL and netlist  PASS    0 unknown control outputs
Clock report, extracted wires      FAIL    37.8 ps at SS, 39.9 ps at FF over all
                                           registers, bar 30; port registers within
                                           20.4 and 23.2 ps of the mean; pclk 3.2 ps
Shapes cycles                      PASS    every beat matches the model; the loop
                                           assertion does not fire
Filled tracks, SS setup            PASS    +20.1 ps open, +6.2 ps with 1,437 tracks
                                           filled
Filled tracks, FF hold             PASS    +11.9 ps open, +11.3 ps filled
Fault runs                         PASS    scan, reset, clock report and filled tracks
                                           each fail on their damaged input
Slice report                       PASS    4,416 registers, worst 0.000 um
Floorplan check, routed            PASS    every step; 165,832 cells, 25.0% SLVT
=================================  ======  ==============================================

5 Diagnosis
===========

The bench and coverage stay open on the loop bound (R21). The skew over
all registers fell from 47.1 to 37.8 ps at SS on the new placement but is
still over the stage budget, for the cause that R19 found. The overflow at
global route is 6,019 tracks, up from R18's 1,932 on R15's RTL, in the
same slice columns.

6 Not checked
=============

The hand-off views are not built by ``make signoff``. They were written by
``make views``' script on this layout's database outside the clone, and
the slow Liberty view's session read +4.7 ps of setup with the tracks
filled on the router's extraction. The DRC deck covered a fifth of the
die's windows.
