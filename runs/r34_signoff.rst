.. ============================================================================
.. r34_signoff.rst
.. Sign-off run with the hand-off margins
.. ============================================================================

========================================
R34 Sign-off run with the hand-off margins
========================================

1 Cause
=======

R31 met sign-off's timing, but its hand-off left little room. With the
reserved M7 tracks filled, hold at FF was +5.5 ps against +11.4 ps with
them open, and the slow Liberty view, timed on the flow's extraction with
the bus coupling doubled, read -0.0 ps. A top that times the block flat
can read hold inside it a few picoseconds worse than the block alone, and
a view with no slack gives the top no room for its own wires.

2 Change and trial
==================

The last ECO now repairs hold to 15 ps instead of 10, and the two bus
rounds repair setup with the bus drawn in to 10 ps instead of 5 (commit
``eac7312``, settings of the ECO stages only). Trial T3 ran R31's flow
from the global route stage with these settings at eight threads, which
repeated R31's global route exactly. The sign-off's slack check
(``--only slack``), the filled-track check and the slow view ran on its
result, as given in the following table.

==========================================  ==================  ==================
Figure                                      R31                 T3
==========================================  ==================  ==================
Filled tracks, setup at SS                  +7.3 ps             +11.5 ps
Filled tracks, hold at FF                   +5.5 ps             +14.7 ps
Open tracks, hold at FF                     +11.4 ps            +15.2 ps
Slow view, flow's extraction                -0.0 ps             +6.5 ps
Sign-off setup, worst of both modes         +15.4 ps            +17.3 ps
Sign-off hold, worst of both modes          +11.5 ps            +15.3 ps
Bus round 2, setup with the bus (flow)      +2.3 ps             +7.1 ps
Cells added by the three ECO stages         879                 9,912
==========================================  ==================  ==================

The hold repair added about 9,000 delay cells, most of them in the first
ECO stage (4,277) and after the bus rounds (3,826).

3 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``eac7312``, with an empty environment but for the path
and the flow's and Python's locations. The layout repeated the trial's.
The verdict was:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   OPEN  bench        13 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.017255 hold_slack_ns=0.015252 power_mw=101.81

The worst setup path runs in the transform, ``slice_prod_q[138]`` into
``result_q[109]``, and the worst hold is in shift mode at FF. The figures
are given in the following table against R31.

==========================================  ==================  ==================
Figure                                      R31                 R34
==========================================  ==================  ==================
Setup, worst of both modes (sign-off)       +15.4 ps            +17.3 ps
Hold, worst of both modes (sign-off)        +11.5 ps            +15.3 ps
Filled tracks, setup at SS                  +7.3 ps             +11.5 ps
Filled tracks, hold at FF                   +5.5 ps             +14.7 ps
Clock report, clk, SS and FF                23.8 / 21.2 ps      23.8 / 21.3 ps
Port registers from the mean, SS            12.3 ps             12.3 ps
Clock slew at TT (sign-off)                 40.8 ps             40.8 ps
Global route overflow                       1,210               1,210
Static IR drop, VDD                         1.67%               1.67%
Placed cells                                169,429             178,462
Cell area                                   24,668 um2          25,198 um2
Wire length                                 1.494 m             1.500 m
Power, workload                             101.6 mW            101.8 mW
==========================================  ==================  ==================

The bench passes 13 of 16 runs, and random seeds 1 and 2 and edges stop
on the loop assertion as their pending rows say. The other sign-off checks
passed as in R31, with the same mutant survivors, 5, 94, 104 and 107. The
project's own checks passed: scan shift of 16 chains of 1,568 to 1,569
flops, the four-state resets on the RTL and the netlist, the clock
report, the shapes run, the filled tracks, the slice report (0.000 um)
and the floorplan check (23.0% SLVT of 178,344 cells), and each fault run
failed as it must. ``make views`` and the picture come from this layout.
The slow view reads +6.5 ps of setup and the fast view +15.8 ps of hold.

4 Not done
==========

The overflow of 1,210 tracks stays open, as in R31, since the stages
before the ECO did not change. The delay cells cost 2.1% of cell area and
0.2 mW at the workload. The hold margin was not narrowed to the paths
that couple to the reserved tracks, which would have cost fewer cells.
