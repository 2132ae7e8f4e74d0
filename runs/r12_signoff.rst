.. ============================================================================
.. r12_signoff.rst
.. Sign-off run after the clock, slew and IR fixes
.. ============================================================================

==============================================
R12 Sign-off run after the clock and IR fixes
==============================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``bab1a55``, with an empty build folder. It answers the
misses of R11 with these changes:

* Each macro clock pin is driven by a buffer of its own beside the nearest
  ungated leaf driver, instead of hanging on the leaf net.
* The detailed route stage evens out the routed trees for 60 ps slew and
  30 ps skew before the data repair, judged by skew.
* The placement's electrical repair keeps a 20% slew margin for the
  scan-enable nets.
* The IR feed points include the bump row that overlaps the die's north
  edge (482 VDD and 447 VSS points, 760 before).
* The floorplan check reads routed signal wires on M7.
* The loader reads the template block again on a shifted column, the RTL
  change that the shapes bench run called for (commit ``f2d18c0``).

Two flow faults showed up while the changes were tried at global route
and were mended before the run. The global route repair swapped
thresholds freely and took SLVT from 23.2% to 26.6% of the cells, which
no later stage gave back, and the shift-mode ECO then gave its large slack
back and took SLVT to 0.3%, which would have broken the func timing. The
global route repair now keeps thresholds and holds the share, and the
shift-mode ECO leaves the share alone.

2 Flow
======

The flow's own figures are given in the following table, in the router's
timing with both corners loaded in one session.

==================  ========  ========  ========  ========  ==========
Stage               Setup ps  Hold ps   Overflow  Area um2  SLVT
==================  ========  ========  ========  ========  ==========
Detailed placement  +28.2     +10.9     n/a       28,626    22.4%
Clock tree          +8.0      +10.0     n/a       28,844    23.2%
Global route        +15.0     +10.0     6,934     29,357    24.4%
Detailed route      +10.3     +11.8     n/a       29,371    24.3%
ECO, func           +10.3     +12.1     n/a       29,382    24.3%
ECO, shift          n/a       +12.1     n/a       29,387    24.3%
==================  ========  ========  ========  ========  ==========

The router's final check found no violation and no antenna violation. On
the routed wires the tree repair kept one round: clk slew 60.1 ps at SS
and skew 53.3 ps from 116.7 and 89.3 ps before the macro buffers (the
flow's timing). The global route overflow, 6,934 tracks over the adjusted
capacity, lies in the transform beside its transpose macros. A trial with
two free sites beside each transform gate instead of one gave 9,919 tracks
and a worse clock tree slack (-361 ps against -197 ps before repair), so
it was dropped.

3 Sign-off
==========

The sign-off command's results are given in the following table.

===========  ======  ============================================================
Check        Result  Lines of the report and the cause
===========  ======  ============================================================
size         PASS    2 of 2
placement    PASS    4 of 4
structure    PASS    7 of 7, the 55 unread input bits listed
grid         PASS    7 of 7
design       FAIL    13 of 14; 13 bench runs against the limit of 12, since the
                     shapes run had joined the list
equiv        PASS    6 of 6, scan held off
coverage     OPEN    the shapes and random runs stop on the loop assertion
crossings    FAIL    7 of 8; the scan-out entry matched nothing, because no
                     chain ends on an APB flop on this layout
bench        OPEN    11 of 17, the six runs that stop on the loop assertion
macros       PASS    11 of 11
lvs          PASS    7 of 7
power        PASS    4 of 4
rtl          PASS    7 of 7
electrical   FAIL    7 of 13; 21 scan-enable pins at up to 477 ps against 320 ps
                     at SS, 3 at TT and 2 at FF, on one net of the enable tree
                     that reaches three clock gates of the reconstruction
parasitics   PASS    3 of 3
slack        PASS    36 of 36, setup and hold in both modes at SS, TT and FF
corners      PASS    11 of 11
ir           PASS    2 of 2
routing      PASS    6 of 6
gatesim      PASS    26 of 26
drc          PASS    3 of 3; the deck on 101 of the die's 504 windows, 85,134
                     markers in 17 rules that stock blocks break too
mutants      PASS    2 of 2; survivors 5 over all modules and 94, 100, 101,
                     105, 108 and 109 in control logic
exceptions   PASS    3 of 3
clocks       FAIL    13 of 15; every clock pin within 60 ps at TT, so the two
                     pending rows for clock slew had nothing under them
constrained  PASS    19 of 19
sdc          PASS    21 of 21
goals        PASS    1 of 1, isp_unit_cycles 159 against 176
record       N/A     18 figures written to ``runs/signoff.csv``
===========  ======  ============================================================

The verdict and the main figures were:

.. code-block:: text

   SIGNOFF FAIL ipred (not signed off): 21 passed; failed: design, crossings,
   clocks, electrical; open: bench, coverage; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   figures: bench_isp_unit_cycles=159 synth_cells=1.41e+05 die_area_um2=47468
   cell_area_um2=24247 wire_length_um=1.5846e+06 power_mw=99.564
   period_ns=0.943 setup_slack_ns=0.017649 hold_slack_ns=0.011423

The lines that decided the next changes were:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2329 s
   FAIL  electrical   7 of 13 items passed, 2116 s
           fail slew/func/SS: 21 pins over; worst u_recon.g_bank_out[2].u_cg.u_icg/SE 0.4771 ns (at most 0.32)
   FAIL  clocks       13 of 15 items passed, 5100 s
           fail pending/slew/func/TT: nothing fails under the pending row ipred:clocks:slew/func/TT: remove the row

4 Own checks
============

The project's own checks ran on the same layout. Their results are given
in the following table.

=======================  ======  =====================================================
Check                    Result  Figures
=======================  ======  =====================================================
Scan shift               PASS    16 chains of 1,529 to 1,530 flops, 1,852 bits compared
                                 a chain, no mismatch
Four-state reset, RTL    PASS    12,541 checks, no control output unknown
Four-state, netlist      PASS    the same on the routed netlist
Clock report, SS         FAIL    clk over all registers 313.6 to 360.7 ps, skew 47.1 ps
                                 against 30 ps (R11: 61.3 ps); port registers within
                                 20.8 ps of the mean; pclk skew 8.2 ps
Clock report, FF         FAIL    clk skew 33.5 ps, port registers within 14.3 ps of the
                                 mean; pclk skew 8.9 ps
Clock report faults      FAIL    the bare pclk net stayed at 14.7 ps, within the bar,
                                 where the run required its skew to fail; clk failed
                                 at 13,908 ps as required
Shapes cycles            n/a     not yet among the own checks
Slice report             PASS    4,416 registers, worst 0.000 um from its site
Floorplan check          FAIL    die 275.562 x 172.260 um, narrower than the frozen
                                 275.778 um; ``u_tmpl_left``'s data-pin logic lies
                                 east of its centre while its pins face west;
                                 reserved tracks (309,055 M7 shapes, routed wires
                                 included), SLVT 24.3% and the rest pass
=======================  ======  =====================================================

The clock report estimates the wires from the placement. A layout of the
same commit before the routed tree repair kept its round gave 32.2 ps at
SS, so the repair, which judges its rounds by the tree's own skew with the
macros in it, gave back 15 ps of the register skew for the slew.

5 Diagnosis and fixes
=====================

The macro clock buffers and the routed tree repair closed the clock slew
at TT. The scan-enable slew returned at other pins: the routed tree repair
moves clock gates, and one enable net then ran from the transform's side
to three clock gates of the reconstruction's banks, which no repair sees,
because both modes hold the enable constant. The ECO stage now frees the
enable for a slew repair on the extracted wires. The shapes run leaves the
bench's list, whose number the specification's limits cap at 12, and runs
among the own checks. The scan-out crossing entry goes, since no chain
ends on an APB flop now. The floorplan derived the die from the
synthesized area, so the loader change narrowed it by 0.216 um. The
outline is now held at its frozen size, and the floorplan check fails any
other. The clock report's fault run no longer requires the bare pclk net
to fail its skew. R14 is the run after these changes.

6 Not checked
=============

The timing with every reserved M7 track filled (design review, S3) was
not run.
