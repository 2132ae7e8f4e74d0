.. ============================================================================
.. r36_transform_overlap.rst
.. Transform stages of unsplit 32x32 CUs
.. ============================================================================

==========================================
R36 Transform stages of unsplit 32x32 CUs
==========================================

1 Run
=====

The shapes run of R27 gave 2,081 cycles a CU for unsplit 32x32 CUs, about
two stage times, and the specification left the cause untraced. R36 binds a
passive monitor into the bench (``tb/itx_trace.sv``) and runs the shapes
case again on the RTL of commit ``f5ebc70``, unchanged since R27, with
``make transform_trace`` at four lanes. The figures repeat R27's, with
BENCH PASS and no assertion failure.

.. code-block:: text

   FIGURE shape_cycles_32x32_none 2081
   FIGURE shape_cycles_32x32_vertical 1048
   FIGURE shape_cycles_32x32_horizontal 1045

2 Cause
=======

A 32x32 block needs the whole transpose buffer. Its 1,024 coefficients fill
one half and its first-stage results the other. The first stage may start a
32x32 block only when both regions of the other half are free
(``itx_vertical.sv``, ``head_ready``), the start claims both, and the second
stage frees them only after its last row pass (``ipred_itx.sv``). A 32x32
load also needs a whole free half (``itx_load.sv``), which only the
first stage's end gives, so every such block loads into half 0 and writes
its results to half 1. The trace lines of one steady-state period are:

.. code-block:: text

   TRACE 2519 vertical.start half=0 full=1 32x32 (results to half 1) coef_busy=01 result_busy=01
   TRACE 3543 vertical.reads_done half=0 full=1
   TRACE 3544 load.start half=0 full=1 32x32 coef_busy=10 result_busy=10
   TRACE 3553 horizontal.start half=1 full=1 32x32 coef_busy=11 result_busy=11
   TRACE 3797 load.done half=0 loaded_valid=00
   TRACE 3798 vertical.head_ready low (blocked) head half=0 full=1 coef_busy=11 result_busy=11 horizontal active=1 half=1
   TRACE 4577 horizontal.reads_done half=1 full=1
   TRACE 4577 counters vertical_wait_other_half=780 vertical_wait_own_result=0 vertical_idle_empty=254 horizontal_wait_head=1034 horizontal_hold_load=0 horizontal_hold_drain=0 residual_stall=0 tx_blocked=1799 tx_starved=126 tx_beats=128
   TRACE 4578 vertical.start half=0 full=1 32x32 (results to half 1) coef_busy=01 result_busy=01

The period of 2,059 cycles is given in the following table.

==============  ======  ===================================================
Cycles          Count   Activity
==============  ======  ===================================================
2519 to 3543    1,025   First stage, second stage idle
3544 to 3552    9       Last first-stage results written back
3553 to 4577    1,025   Second stage, first stage idle
4578            1       Half 1 released, next first stage starts
==============  ======  ===================================================

The first stage is idle 1,034 cycles a period, 254 while the next block's
coefficients are loaded and 780 waiting for half 1. No residual was held
back (``residual_stall=0``), the second stage never waited on a load or on
its output, and the coefficients waited on the buffer for 1,799 cycles a
period, so neither the reconstruction, the coefficient input nor the
sequencer sets the pace.

3 Fix and weakness
==================

Overlap needs either a third transpose half, two more macros than the
specification's ten, or first-stage results written over the block's own
coefficients, which needs about 1,536 holding registers because a
coefficient word holds a row of four and a result word a column of four.
Either would bring the period to about 1,290 cycles. Neither was built, and
these are estimates. No target covers unsplit 32x32 CUs, so nothing was
changed.

The coefficient port took one beat every two cycles at cycles 3544 to 3560,
from a source that never pauses, because its queue holds two beats behind a
registered ready. A 32x32 load therefore takes about 254 cycles instead of
128. With a four-beat queue either fix above would give about 1,165 cycles.

4 Not checked
=============

Only four lanes were traced. Mixed streams were not traced, where a 32x32
block that waits for its result half also holds the loads of the smaller
CUs behind it. The monitor's cycle windows are fixed to the shapes case.
