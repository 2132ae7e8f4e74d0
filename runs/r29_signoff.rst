.. ============================================================================
.. r29_signoff.rst
.. Sign-off run of R27's RTL in a re-derived outline
.. ============================================================================

=====================================================
R29 Sign-off run of R27's RTL in a re-derived outline
=====================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``7f3337b`` on branch ``r29``, which is not merged. The
branch holds R27's RTL (the fifth loop-bound attempt) and five flow
changes, each tried on its own layout first:

* The outline derived again for R27's netlist by the rule fixed at freeze,
  1.6:1 at 54% starting utilization: 278.640 x 174.150 um, 53.94%. In the
  old outline the netlist filled 55.11%, and CI's floorplan check failed.
* The predictor's AND-OR selection cells padded by one site on each side.
  Global route overflow fell from 4,683 to 2,044 tracks on the first
  trial, with the predictor's share from 1,238 to 400.
* The clock balance sizes the clock gates too. Every gate was ICGx1, and
  gated branches sat late behind a gate driving a BUFx24. On R28's routed
  tree the spread at SS closed to 32.8 ps instead of 36.8 ps.
* Each scan chain starts on a flop of clk's tree. On the padded trial
  ``scan_in[7]`` fed an APB flop, and the shift-mode hold buffers on that
  wire (206 ps) made the functional crossing limit miss by 10.1 ps at SS.
* Clock wires on M4 and M5 only. The tree had 8.2 mm of wire on M6 and
  4.7 mm on M7, where every wire lies beside a reserved track, and with the
  tracks filled the top's bus delayed the reference leaf of the port
  budgets by 72 ps, -82.0 ps of setup at SS.

2 Result
========

The verdict was:

.. code-block:: text

   SIGNOFF FAIL ipred (not signed off): 24 passed; failed: bench, slack;
   open: coverage

   FAIL  bench   13 of 18 items passed
         fail pending/run/test=malformed: nothing fails under the pending row
         fail pending/run/test=reset_both: nothing fails under the pending row
   FAIL  slack   35 of 36 items passed
         fail setup/func/SS: -0.007518 ns, u_apred.u_loader.left_x4[1]$_SDFFE_PP1P_/QN
              to u_apred.u_tmpl.left_wdata[51]$_SDFFE_PP0P_/D; 1 of 50917 endpoints

The bench failed only on two pending rows that R27's RTL no longer needs.
Malformed and reset_both pass, and random seeds 1 and 2 and edges still
stop on the loop assertion (13 of 16 runs). The rows are removed on the
branch in commit ``dd5f6bc``. The main figures against R28 are given in
the following table.

======================================  ==================  ==================
Figure                                  R28                 R29
======================================  ==================  ==================
Bench runs passing                      11 of 16            13 of 16
ISP cycles, 16x16 CU                    149                 146
Setup, func, SS (sign-off)              +22.5 ps            -7.5 ps
Hold, worst (sign-off)                  +5.4 ps             +11.7 ps
Global route overflow                   1,347               2,711
Clock report, clk over all registers    36.9 / 38.2 ps      22.5 / 25.8 ps
Filled tracks, SS setup                 +6.6 ps             -11.4 ps
Synthesized cells                       141,043             144,770
Power, workload                         99.2 mW             101.6 mW
SLVT share                              24.7%               25.0%
======================================  ==================  ==================

Equivalence, rtl, crossings, LVS, DRC (101 of 504 windows), IR drop,
electrical, clocks, gate-level simulation and the mutants check passed.
The mutant survivors are 5, 94, 104 and 107 in R27's draw. The project's
own checks passed except the filled tracks: scan shift, four-state resets,
the clock report, the shapes run, the slice report (0.000 um) and the
floorplan check with the new outline.

3 Diagnosis
===========

The setup miss and the filled-track miss are one path, the loader's left
reference rows into the left-template write data. With the bus on the
reserved tracks it reads -11.4 ps, and the last bus round had left it at
+2.8 ps before the hold repairs of both modes put two HB1 cells on it.
The bus round of the ECO read -158.0 ps before its first round with the
clock on M4 and M5, against -15.9 ps with the clock on M4 to M7, so the
data nets took the upper tracks that the clock gave up. The overflow rose
from 2,044 to 2,711 tracks with the clock on two layers, nearly all of it
in the transform between its transpose macros.

4 Not done
==========

The branch was not merged, because the sign-off slack check fails and the
filled-track check regresses against R28. The next step is a last setup
round with the bus after the shift-mode ECO, with hold held, and then a
new sign-off run. The hand-off views were not written from this layout.
