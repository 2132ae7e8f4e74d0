.. ============================================================================
.. r35_signoff.rst
.. Sign-off run with M2 capacity from routed wires
.. ============================================================================

================================================
R35 Sign-off run with M2 capacity from routed wires
================================================

1 Cause
=======

R34's global route ended with 1,210 tracks over the adjusted capacity, 604
of them on M2, while detailed routing closed with no violation. The flow
held back half of the M2 tracks from global routing, twice the platform's
share. ``scripts/route_crossings.py`` counts the horizontal wires of a
routed DEF across each vertical edge between global-routing cells and
compares them with the router's congestion report. On R34 it gave:

.. code-block:: text

   congested_cells       845
   routed_above_capacity 770
   mean_capacity         15.5
   mean_global_usage     16.7
   mean_routed           19.2
   routed_M2             mean 6.6 max 13

Detailed routing carried more wires than the adjusted capacity across 770
of the 845 congested edges, and up to 13 M2 wires where global routing
allowed about 7 of 15 tracks. The overflow figure therefore counted M2
capacity that detailed routing uses.

2 Change and trial
==================

M2 is now held back by the platform's quarter (commit ``f5ebc70``, routing
settings only). A trial ran R34's flow from the global route stage with it
at eight threads, and the sign-off's slack check ran on its result. It
gave 425 tracks of overflow (132 on M2, 89 on M4, 181 on M6), detailed
routing with no violation after the same number of rounds, and sign-off
slack of +20.5 ps setup and +15.4 ps hold.

3 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``f5ebc70``, with an empty environment but for the path
and the flow's and Python's locations. The layout repeated the trial's.
The verdict was:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   OPEN  bench        13 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.020493 hold_slack_ns=0.015405 power_mw=101.76

The worst setup path runs in the template cost engine,
``g_slot[1].u_slot.w_tap[300]`` into ``e_pred[75]``, and the worst hold is
in shift mode at FF. The figures are given in the following table against
R34.

==========================================  ==================  ==================
Figure                                      R34                 R35
==========================================  ==================  ==================
Global route overflow                       1,210               425
Setup, worst of both modes (sign-off)       +17.3 ps            +20.5 ps
Hold, worst of both modes (sign-off)        +15.3 ps            +15.4 ps
Filled tracks, setup at SS                  +11.5 ps            +0.5 ps
Filled tracks, hold at FF                   +14.7 ps            +10.4 ps
Open tracks, setup at SS and hold at FF     +18.8 / +15.2 ps    +21.2 / +15.5 ps
Slow view, flow's extraction, tracks filled +6.5 ps             -4.4 ps
Fast view, hold                             +15.8 ps            +15.3 ps
Clock report, clk, SS and FF                23.8 / 21.3 ps      23.4 / 21.4 ps
Port registers from the mean, SS            12.3 ps             11.8 ps
Clock slew at TT (sign-off)                 40.8 ps             41.1 ps
Static IR drop, VDD                         1.67%               1.67%
Cells added by the three ECO stages         9,912               7,778
Placed cells                                178,462             176,516
Cell area                                   25,198 um2          25,081 um2
Wire length                                 1.500 m             1.496 m
Power, workload                             101.8 mW            101.8 mW
==========================================  ==================  ==================

The bench passes 13 of 16 runs, and random seeds 1 and 2 and edges stop
on the loop assertion as their pending rows say. The other sign-off checks
passed as in R34, with the same mutant survivors, 5, 94, 104 and 107. The
project's own checks passed: scan shift of 16 chains of 1,568 to 1,569
flops, the four-state resets on the RTL and the netlist, the clock
report, the shapes run, the filled tracks, the slice report (0.000 um
worst of 4,416 registers) and the floorplan check (23.2% SLVT of 176,398
cells), and each fault run failed as it must. ``make views`` and the
picture come from this layout.

4 Weakness and not done
=======================

With the reserved tracks filled, setup at SS keeps only 0.5 ps, on a path
from the loader's ``top_y[0]`` to the left-template write data
``left_wdata[22]``. The filled tracks add 22 ps to it, and it ends in two
hold buffers of 49 ps that the 15 ps hold aim placed. Both were added by
the shift-mode ECO, after the bus rounds had read +9.1 ps. That stage
times the functional constraints beside shift mode so that its hold cells
keep the functional setup margin, but it times them without the bus, so it
kept the open-track setup and not the bus's. Timing the functional side of
that stage with the bus drawn in would keep the bus rounds' margin, and
was not tried in this run. The check passes, but the top has almost no
setup room on this path if the tracks are filled next to it, and the slow
Liberty view, timed on the flow's extraction with the tracks filled,
reads -4.4 ps of setup where R34's read +6.5 ps. A scratch copy of the
view script that reports the path shows that it starts at the loader's
``left_x4[0]`` and ends at the same ``left_wdata[22]`` through the same
two hold buffers.

Trial T37 ran R35's layout from the first ECO stage with the shift-mode
ECO first and the bus stage last, at eight threads, and the filled-track
check and the sign-off's slack check ran on its result. The figures are
given in the following table.

==========================================  ==================  ==================
Figure                                      R35                 T37
==========================================  ==================  ==================
Filled tracks, setup at SS                  +0.5 ps             +12.2 ps
Filled tracks, hold at FF                   +10.4 ps            +10.4 ps
Open tracks, setup at SS and hold at FF     +21.2 / +15.5 ps    +19.8 / +15.1 ps
Setup, worst of both modes (sign-off)       +20.5 ps            +20.5 ps
Hold, worst of both modes (sign-off)        +15.4 ps            +15.1 ps
Cells added by the shift and bus stages     3,499               3,491
==========================================  ==================  ==================

The order was committed as ``d0f0a2f`` and taken through ``make signoff``
as run R37, which has a record of its own.

The overflow of 425 tracks stays open. Its three areas are those of R33:
the predictor's held row and column registers and their selects between
the west banks (about 90 tracks), the transform's western slice column
beside the pin edge of its transpose macros (about 130) and the template
cost engine at the south edge (about 40). No placement change was tried
in this run.
