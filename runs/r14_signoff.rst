.. ============================================================================
.. r14_signoff.rst
.. Sign-off run with the frozen outline and recorded figures
.. ============================================================================

=====================================================
R14 Sign-off run with the frozen outline, recorded
=====================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``5ed376f``, with an empty build folder, and wrote
``runs/signoff.csv``. It follows R12 with these changes:

* The ECO stage repairs the scan-enable slew on the extracted wires, with
  the enable freed.
* The outline is held at its frozen 275.778 x 172.260 um (53.95% starting
  utilization on the present netlist), and the floorplan check fails any
  other size.
* The left-template macro faces east, toward the reference array's
  multiplexers that read it.
* The shapes run leaves the bench's list and runs among the own checks.

A run of commit ``cc9ab48``, without the last two changes, was stopped
after its flow, since R12's floorplan check and CI's had shown both faults.

2 Flow
======

The flow's own figures are given in the following table, in the router's
timing with both corners loaded in one session.

==================  ========  ========  ========  ========  ==========
Stage               Setup ps  Hold ps   Overflow  Area um2  SLVT
==================  ========  ========  ========  ========  ==========
Global route        -1.3      +10.0     7,690     29,256    24.2%
Detailed route      +24.5     +11.8     n/a       29,293    24.2%
ECO, func           +24.5     +10.0     n/a       29,295    24.2%
ECO, shift          n/a       +11.8     n/a       29,300    24.2%
==================  ========  ========  ========  ========  ==========

The router's final check found no violation and no antenna violation. The
scan-enable repair of the ECO stage found 29 nets over the limit less its
20% margin, resized 23 cells and added 25 buffers, and left no pin over
its limit with the enable free.

3 Sign-off
==========

The sign-off command's results are given in the following table, in the
order in which they ended.

===========  ======  ============================================================
Check        Result  Lines of the report and the cause
===========  ======  ============================================================
size         PASS    2 of 2, 141,004 synthesized cells against 150,000
structure    PASS    7 of 7
placement    PASS    4 of 4
design       PASS    14 of 14, 12 bench runs
coverage     OPEN    random seed 1 stops on the loop assertion
grid         PASS    7 of 7
equiv        PASS    6 of 6, scan held off
crossings    FAIL    6 of 7; ``u_seq.u_apb.op_write`` (pclk) reaches
                     ``scan_out[7]`` (clk) with no entry, since a chain ends on
                     it on this layout. The entry was restored after the run
lvs          PASS    7 of 7
rtl          PASS    7 of 7; 1,932 of 74,359 compare points rest on 20,000
                     random cycles
bench        OPEN    11 of 16, the five runs that stop on the loop assertion
power        PASS    4 of 4
electrical   PASS    13 of 13, every slew, capacitance and fanout limit in both
                     modes at SS, TT and FF
parasitics   PASS    3 of 3
slack        PASS    36 of 36, setup and hold in both modes at SS, TT and FF
corners      PASS    11 of 11
ir           FAIL    1 of 2; VDD 2.0117% (14.1 mV) at ``u_recon.u_rbank[3]``
                     (266.3, 22.3); VSS 1.67% passes
macros       PASS    11 of 11
routing      PASS    6 of 6
gatesim      PASS    24 of 24
drc          PASS    3 of 3; the deck on 101 of the die's 504 windows, 84,630
                     markers in 17 rules that stock blocks break too
mutants      PASS    2 of 2; survivors 5 and 25 over all modules, 94, 100, 101,
                     105, 108 and 109 in control logic
exceptions   PASS    3 of 3
constrained  PASS    19 of 19
clocks       PASS    13 of 13, every clock pin within 60 ps at TT
sdc          PASS    21 of 21
goals        PASS    1 of 1, isp_unit_cycles 159 against 176
record       N/A     18 figures written to ``runs/signoff.csv``
===========  ======  ============================================================

The verdict and the main figures were:

.. code-block:: text

   SIGNOFF FAIL ipred (not signed off): 23 passed; failed: crossings, ir;
   open: bench, coverage; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record
   figures: bench_isp_unit_cycles=159 synth_cells=1.41e+05 die_area_um2=47506
   cell_area_um2=24160 wire_length_um=1.5331e+06 power_mw=98.398
   period_ns=0.943 setup_slack_ns=0.030796 hold_slack_ns=0.010095

The lines of the report that carry the two failures were:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 1047 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_seq.u_apb.op_write (pclk) to scan_out[7] (clk)
   FAIL  ir           1 of 2 items passed, 2446 s
           fail drop/VDD: 2.0117 % (at most 2), 14.1 mV at u_recon.u_rbank[3].u_ram (266.338, 22.272)
   PASS  electrical   13 of 13 items passed, 2416 s
   PASS  slack        36 of 36 items passed, 2427 s

4 Own checks
============

The session that made the run stopped while the project's own checks were
running. They were run again on R14's saved build, with the Makefile of
commit ``5ed376f``, and their results are given in the following table.

=================================  ======  ==============================================
Check                              Result  Figures
=================================  ======  ==============================================
Scan shift, routed netlist         PASS    16 chains of 1,529 to 1,530 flops, 0 mismatches
Four-state reset, RTL and netlist  PASS    12,541 checks, 0 unknown, each
Clock report, SS                   FAIL    clk skew 35.7 ps over 24,415 registers, bar 30;
                                           port registers 22.2 ps; pclk 6.5 ps
Clock report, FF                   FAIL    clk skew 41.3 ps, port registers 28.4 ps;
                                           pclk 4.0 ps
Shapes cycles                      FAIL    every beat matches the model; the loop
                                           assertion fires twice
Scan and reset fault runs          PASS    each damaged input fails as it must
Clock report fault runs            PASS    no tree and no pclk both fail
Slice report                       PASS    4,416 registers, worst 0.000 um
Floorplan check, routed            PASS    every step; 166,421 cells, 24.2% SLVT
=================================  ======  ==============================================

The clock report estimates the wires from placement. Its spread at SS
fell from R12's 47.1 ps, and the latest register is
``u_apred.u_pred.f_parity`` at both corners.

The crossing check alone was run again on the same layout with the
restored entry, and failed on that entry. Its second source pattern,
``u_prst_sync.*``, matches no crossing on this layout, and every pattern
of an entry must match one.

5 Diagnosis
===========

The scan-enable slew and the clock slew are closed, and setup and hold
are met at every corner in both modes. The VDD drop rose from 1.94% to
2.01% at the south-east bank with the new placement. The drop solver's branch currents show the cause: every
milliampere into that bank crossed its north edge on M9, since no M8
strap crosses a macro edge, and the bank sat flush with the core's south
edge, 41 um from the nearest VDD bump. The south pair now stands 8.64 um
above the core edge, so that the rows below it feed both banks from the
south too. The scan-out crossing entry that R12 had
matched nothing now would have matched: a chain ends on
``u_seq.u_apb.op_write``. Since the scan reorder decides which flops end
the chains, it now ends each chain on a leaf of clk's own tree, and the
entry is gone.

6 Not checked
=============

The timing with every reserved M7 track filled (design review, S3) was
not run.
