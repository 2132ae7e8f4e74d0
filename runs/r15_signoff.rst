.. ============================================================================
.. r15_signoff.rst
.. Sign-off run with the crossing and IR fixes, recorded
.. ============================================================================

==================================================
R15 Sign-off run with the crossing and IR fixes
==================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``dffb58a`` and wrote ``runs/signoff.csv``. Its flow was
first built on the clone at commit ``f0b029c``, whose flow inputs are the
same, and the sign-off was started again after the IR pending row was
removed. Make found every stage's inputs unchanged and rebuilt nothing.
The run follows R14 with two changes:

* The scan reorder ends every chain on a leaf of clk's own tree, so that
  no APB-domain flop drives a scan output, and the crossing entry that
  matched on some layouts only is gone.
* The south reconstruction banks stand 8.64 um above the core edge.

2 Flow
======

The flow's own figures are given in the following table, in the router's
timing with both corners loaded in one session.

==================  ========  ========  ========  ========  ==========
Stage               Setup ps  Hold ps   Overflow  Area um2  SLVT
==================  ========  ========  ========  ========  ==========
Global route        +18.2     +10.0     7,320     29,084    22.8%
Detailed route      +10.6     +4.0      n/a       29,139    22.6%
ECO, func           +10.4     +12.1     n/a       29,150    22.6%
ECO, shift          n/a       +12.1     n/a       29,150    22.6%
==================  ========  ========  ========  ========  ==========

The router's final check found no violation and no antenna violation.

3 Sign-off
==========

The verdict and the main figures were:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lanes=4 bench_isp_unit_cycles=159 synth_cells=1.41e+05
   die_area_um2=47506 cell_area_um2=24010 wire_length_um=1.5694e+06
   power_mw=98.693 period_ns=0.943 setup_slack_ns=0.027417
   hold_slack_ns=0.011385 isp_unit_margin_cycles=17

Every check passed except the two that the loop bound holds open:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 1540 s
   OPEN  coverage     1 of 2 items passed, 1573 s
   OPEN  bench        11 of 16 items passed, 2568 s
   PASS  slack        36 of 36 items passed, 2529 s
   PASS  electrical   13 of 13 items passed, 2521 s
   PASS  ir           2 of 2 items passed, 3407 s
   PASS  drc          3 of 3 items passed, 5306 s
   PASS  mutants      2 of 2 items passed, 6211 s
   PASS  clocks       13 of 13 items passed, 6264 s

The drop was 1.56% on VDD, worst now at the left-template macro, and
1.49% on VSS. The south-east bank's VDD drop fell from 14.1 to 9.6 mV. The
DRC deck ran on 101 of the die's 504 windows, and its 84,524 markers lie
in 15 rules that stock blocks break too. The mutants check passed with
survivors 5 and 25 over all modules and 94 among others in the control
logic, which still want tests that kill them.

4 Own checks
============

``make signoff`` ended with two of its own steps failed, the clock report
and the shapes run, after 123 minutes in all. The own checks of commit ``dffb58a`` ran after the sign-off command, with
the results in the following table. The filled-track check and the clock
report on extracted wires were added in later commits and were run on
the same layout, whose ``final.def`` the later flow rebuilds to the byte.

=================================  ======  ==============================================
Check                              Result  Figures
=================================  ======  ==============================================
Scan shift, routed netlist         PASS    16 chains, 3,380 shift cycles, 0 mismatches
Four-state reset, RTL and netlist  PASS    0 unknown control outputs
Clock report, estimated wires      FAIL    36.4 ps at SS, 37.2 ps at FF over all
                                           registers, bar 30
Clock report, extracted wires      FAIL    47.1 ps at SS, 40.2 ps at FF; port registers
                                           within 18.6 and 14.4 ps of the mean; pclk 4.7
Shapes cycles                      FAIL    every beat matches the model; the loop
                                           assertion fires twice
Filled tracks, SS setup            PASS    +30.7 ps open, +16.7 ps with 1,437 tracks
                                           filled and coupling doubled
Filled tracks, FF hold             PASS    +3.0 ps open, +1.6 ps filled, coupling left
                                           out
Fault runs                         PASS    scan, reset, clock report and filled tracks
                                           each fail on their damaged input
Slice report                       PASS    4,416 registers, worst 0.000 um
Floorplan check, routed            PASS    every step; 165,759 cells, 22.6% SLVT
=================================  ======  ==============================================

5 Diagnosis
===========

The crossing and the IR drop are closed. The clock report reads the
sign-off's extraction now. On R14's tree that gave 28.8 ps at SS and
27.0 ps at FF against the estimate's 35.8 and 41.3, but R15's tree, built
on the new floorplan, reads 47.1 ps at SS on extracted wires. On R14 the
spread came from the leaf drivers, with long unbuffered hops of 85 to
130 um and clock gates far from their registers, and not from inside the
leaves. A tree with a buffer every 50 um cut the estimate to 28.7 ps but
read 49.0 ps extracted, and was not landed. On R15's floorplan a buffer
every 100 um gave 43.4 ps at SS, extracted with the platform's rules, for
1,413 tree cells against 965, and was not landed either. The overflow at global route
is treated in R17 and the loop bound in R16.

6 Not checked
=============

The hand-off views are not based on the filled-track timing, and the DRC
deck covered a fifth of the die's windows.
