.. ============================================================================
.. r31_signoff.rst
.. Sign-off run with the clock on M4 to M6
.. ============================================================================

===========================================
R31 Sign-off run with the clock on M4 to M6
===========================================

1 Cause
=======

R29 kept the clock wires on M4 and M5, because with the clock on M6 and M7
the top's bus on the reserved M7 tracks delayed clk by up to 72 ps. The
cost was overflow at global route, 2,711 tracks against 2,044 on the trial
before, nearly all on M2, M4 and M6 in the transform between its transpose
macros. Only M7 wires lie beside the reserved tracks. M6 wires cross them
at right angles, so they couple little.

2 Trial
=======

Trial T2 ran R30's flow to GDS with the clock on M4 to M6 (commit
``87c9c7d``), at four threads. The sign-off's slack check and the
filled-track check at SS ran on its final DEF.

==========================================  ==================  ==================
Figure                                      R30, M4 to M5       T2, M4 to M6
==========================================  ==================  ==================
Global route overflow                       2,711               1,210
Setup at global route (flow)                +13.3 ps            +4.3 ps
Bus round 1 of the ECO, setup (flow)        -158.0 ps           -42.0 ps
Setup after the ECO (flow)                  +6.6 ps             +6.1 ps
Setup, worst of both modes (sign-off)       +14.3 ps            +15.4 ps
Hold, worst of both modes (sign-off)        +6.9 ps             +11.5 ps
Filled tracks, setup at SS                  +7.0 ps             +7.3 ps
==========================================  ==================  ==================

3 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``87c9c7d``. The verdict was:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   OPEN  bench        13 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.015379 hold_slack_ns=0.011535 power_mw=101.64

The layout repeated the trial's. The worst setup path runs inside the
predictor, ``f_parity`` into ``slice_pred_q[29]``, and the worst hold is a
scan path in the cost engine, the same in both modes.

==========================================  ==================  ==================
Figure                                      R30                 R31
==========================================  ==================  ==================
Setup, worst of both modes (sign-off)       +14.3 ps            +15.4 ps
Hold, worst of both modes (sign-off)        +6.9 ps             +11.5 ps
Filled tracks, setup at SS                  +7.0 ps             +7.3 ps
Filled tracks, hold at FF                   +10.0 ps            +5.5 ps
Clock report, clk, SS and FF                22.6 / 25.8 ps      23.8 / 21.2 ps
Port registers from the mean, SS            10.5 ps             12.3 ps
Clock slew at TT (sign-off)                 44.6 ps             40.8 ps
Global route overflow                       2,711               1,210
Static IR drop, VDD                         1.68%               1.67%
Wire length                                 1.510 m             1.494 m
Power, workload                             101.6 mW            101.6 mW
==========================================  ==================  ==================

The bench passes 13 of 16 runs, and random seeds 1 and 2 and edges stop on
the loop assertion as their pending rows say. The other sign-off checks
passed as in R30, with the same mutant survivors, 5, 94, 104 and 107. The
project's own checks passed: scan shift of 16 chains of 1,568 to 1,569
flops, the four-state resets on the RTL and the netlist, the clock report,
the shapes run, the filled tracks, the slice report and the floorplan
check, and each fault run failed as it must.

4 Not done
==========

The overflow of 1,210 tracks stays open. Of the 1,150 that the congestion
report places, the transform keeps 492 at its slice columns and the
predictor 428, most at its east side. The
hand-off views were written from this layout with ``make views`` after
the run. The slow view, timed on the flow's extraction with the bus
coupling doubled, read -0.0 ps (+3.7 ps on R30's layout), while the
filled-track check on the same layout reads +7.3 ps. The hold margin with
the tracks filled fell from 10.0 to 5.5 ps at FF.
