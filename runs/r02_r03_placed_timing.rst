.. ============================================================================
.. r02_r03_placed_timing.rst
.. Placed timing before and after the loop's timing fixes
.. ============================================================================

=================================
R02 and R03 Placed timing
=================================

1 Runs
======

Both runs take the block from synthesis through the floorplan, scan swap,
global placement with scan stitching, slice placement and detailed
placement, at 4 threads. R02 used the loop RTL as first integrated, at
eight lanes. R03 used commit ``3d96adf``, at four lanes.

2 R02 failing paths
===================

R02 ended detailed placement at a worst slack of -96.7 ps against the
target of -47 ps, with 1,317 failing endpoints. The report's worst path
named the cause:

.. code-block:: text

   The worst path runs from u_apred.u_loader.prev_height4\[0\]$_SDFFE_PP0P_/CLK
   to u_tce.g_slot\[2\].u_slot.j_start\[6\]$_DFF_P_/D, with slack -96.254.

The failing endpoints fell into four classes. The loader's SP shape
registers fanned out through the template engine's issue logic into the
job position multiply in one cycle. The template filter stage selected its
taps and looked up its weights behind the window register. The template
difference stage selected its target samples in the same cycle as the
Hadamard butterflies. The predictor's substitution search was an 18-deep
priority chain.

3 Fix
=====

The loop RTL was changed in commit ``3d96adf``. The job position multiply
got its own register stage, which adds one cycle to the loop. Taps and
filter weights are now picked before the window register, the template
sample select moved one stage earlier, issue starts from registered copies
of the SP shape, modes and masks, and the substitution became a one-hot
select. LANES went from 8 to 4 at the same time (run record R01).

4 Result
========

The figures before and after are given in the following table.

=====================  ==========  ==========
Figure                 R02         R03
=====================  ==========  ==========
Cells                  151,780     141,268
Detailed WNS ps        -96.7       +20.1
Detailed TNS ns        -36.4       0.00
Hold ps                +7.6        +11.2
SLVT share             20.7%       19.5%
Utilization            60%         60%
=====================  ==========  ==========

The worst endpoints of R03 are in the template engine's Hadamard and
filter stages:

.. code-block:: text

   u_tce.g_slot[2].u_slot.h_butterfly[89]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  889.24  869.15   20.08 (MET)
   u_tce.g_slot[2].u_slot.h_butterfly[102]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  877.54  855.34   22.20 (MET)
   u_tce.g_slot[0].u_slot.e_pred[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  883.61  860.01   23.60 (MET)

The die is 275.8 um by 172.3 um (aspect 1.601, starting utilization
54.0%). The 16 scan chains hold 1,529 to 1,530 flip-flops each, and all
4,416 sliced registers lie on their sites after detailed placement.

5 Not checked
=============

The slacks use ideal clocks and the placement's wire estimate. No clock
tree, global route or extraction has run, so the figures are not sign-off
figures. Hold at the FF corner and the shift mode were not timed in these
runs.
