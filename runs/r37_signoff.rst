.. ============================================================================
.. r37_signoff.rst
.. Sign-off run with the bus rounds last
.. ============================================================================

======================================
R37 Sign-off run with the bus rounds last
======================================

1 Cause and change
==================

In R35 the shift-mode ECO ran after the bus rounds. It times the
functional constraints beside shift mode so that its hold cells keep the
functional setup margin, but without the bus, and on a loader path into
``left_wdata[22]`` it placed two hold buffers that took the bus rounds'
margin. With the reserved tracks filled, setup at SS kept +0.5 ps, and the
slow view read -4.4 ps. The shift-mode ECO now runs before the bus rounds,
which end the flow (commit ``d0f0a2f``, stage order only). Trial T37 in
R35's record ran this order from R35's first ECO stage.

2 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``d0f0a2f``, with an empty environment but for the path
and the flow's and Python's locations. The layout repeated the trial's.
The verdict was:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   OPEN  bench        13 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.020494 hold_slack_ns=0.015095 power_mw=101.76

The figures are given in the following table against R35.

==========================================  ==================  ==================
Figure                                      R35                 R37
==========================================  ==================  ==================
Setup, worst of both modes (sign-off)       +20.5 ps            +20.5 ps
Hold, worst of both modes (sign-off)        +15.4 ps            +15.1 ps
Filled tracks, setup at SS                  +0.5 ps             +12.2 ps
Filled tracks, hold at FF                   +10.4 ps            +10.4 ps
Open tracks, setup at SS and hold at FF     +21.2 / +15.5 ps    +19.8 / +15.1 ps
Slow view, flow's extraction, tracks filled -4.4 ps             +9.8 ps
Fast view, hold                             +15.3 ps            +15.3 ps
Clock report, clk, SS and FF                23.4 / 21.4 ps      23.4 / 21.4 ps
Clock slew at TT (sign-off)                 41.1 ps             41.1 ps
Static IR drop, VDD                         1.67%               1.67%
Global route overflow                       425                 425
Cells added by the three ECO stages         7,778               7,770
Placed cells                                176,516             176,508
Cell area                                   25,081 um2          25,081 um2
Power, workload                             101.8 mW            101.8 mW
==========================================  ==================  ==================

The worst setup path is R35's, in the template cost engine, and the worst
hold runs inside the loader's scan chain at FF, at the same slack in both
modes. The bench passes 13 of 16 runs, and random seeds 1 and 2 and edges
stop on the loop assertion as their pending rows say. The other sign-off
checks passed as in R35, with the same mutant survivors, 5, 94, 104 and
107. The project's own checks passed: scan shift of 16 chains of 1,568 to
1,569 flops, the four-state resets on the RTL and the netlist, the clock
report, the shapes run, the filled tracks, the slice report (0.000 um
worst of 4,416 registers) and the floorplan check (23.2% SLVT of 176,390
cells), and each fault run failed as it must. The picture and the views
come from this layout. The views were written by the view script from
R37's database into a separate folder, and the slow view reads +9.8 ps of
setup and the fast view +15.3 ps of hold.

3 Not done
==========

The overflow of 425 tracks stays open, since the stages before the ECO
did not change. The hold aim of 15 ps still applies to every path.
