.. ============================================================================
.. r30_signoff.rst
.. Sign-off run with the shift-mode ECO timed in both modes
.. ============================================================================

========================================================
R30 Sign-off run with the shift-mode ECO in both modes
========================================================

1 Cause
=======

R29 missed setup by 7.5 ps at SS on one path, the loader's ``left_x4[1]``
into the left-template write data ``left_wdata[51]``. Its two HB1 cells
were put in by the shift-mode ECO. After the functional ECO with the bus
the path had +28.5 ps on the flow's extraction, and its hold at FF was
+17.2 ps in both modes, above the 10 ps hold margin. The shift-mode hold
repair, which saw only the shift constraints and their 5 ns clock, then
put the cells on it while it repaired 12 endpoints that missed hold in
shift mode, and nothing timed the functional setup that it used up.

2 Fix
=====

The shift-mode ECO now loads both modes, each with a slow and a fast
scene, so that the hold repair refuses a cell that would take the setup
slack of a functional path (commit ``b34331c``). Read into a mode, each of
the constraints' two queries of the clock's mean arrival gives a note that
it uses the mode's first scene. That note alone is let through the clean
read, and the read failed on the first try, when the scenes were defined
after the constraints, as it must.

On R29's database after the bus ECO (trial T1) the sign-off's slack check
passed, and the filled-track check read +7.0 ps at SS.

3 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``b34331c`` on branch ``r29``. The layout repeated R29's
up to the bus ECO. The shift-mode ECO added 218 cells instead of 170, with
the flow's setup at +6.6 ps and hold at +11.9 ps. The verdict was:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   OPEN  bench        13 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.014332 hold_slack_ns=0.006925 power_mw=101.63

The lock check does not apply in a fresh clone outside the project's
folder, where there is no lock to compare.

======================================  ==================  ==================
Figure                                  R29                 R30
======================================  ==================  ==================
Setup, worst of both modes (sign-off)   -7.5 ps             +14.3 ps
Hold, worst of both modes (sign-off)    +11.7 ps            +6.9 ps
Filled tracks, setup at SS              -11.4 ps            +7.0 ps
Filled tracks, hold at FF               +10.0 ps            +10.0 ps
Clock report, clk, SS and FF            22.5 / 25.8 ps      22.6 / 25.8 ps
Global route overflow                   2,711               2,711
Static IR drop, VDD                     n/a                 1.68%
Power, workload                         101.6 mW            101.6 mW
======================================  ==================  ==================

The bench passes 13 of 16 runs. Random seeds 1 and 2 and edges stop on
the loop assertion, as their pending rows say. Equivalence, rtl,
crossings, LVS, DRC (101 of 504 windows), IR drop, electrical, clocks,
gate-level simulation and the mutants check passed. The mutant survivors
are 5, 94, 104 and 107 in R27's draw. The project's own checks passed:
scan shift of 16 chains of 1,568 to 1,569 flops, the four-state resets on
the RTL and the netlist, the clock report (port registers within 10.5 ps
of the mean at SS), the shapes run, the filled tracks, the slice report
and the floorplan check.

4 Not done
==========

The global route overflow stays at 2,711 tracks, nearly all in the
transform between its transpose macros. There, the slice column at
x = 41.58 um holds 279 registers, and most of the overflow lies on M2, M4
and M6 at that column and at its mirror by the eastern macros. The
hand-off views were written from this layout with ``make views`` after
the run. Sign-off hold fell from +11.7 to +6.9 ps. The worst endpoint is
now the APB input ``pwrite`` into ``prdata[0]`` in shift mode at FF, where
the clock multiplexer puts the APB registers on clk.
