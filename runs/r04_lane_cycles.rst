.. ============================================================================
.. r04_lane_cycles.rst
.. ISP throughput at 4, 8 and 12 lanes
.. ============================================================================

==============================
R04 Throughput by lane count
==============================

1 Run
=====

``make lanes_cycles`` builds the bench at 4, 8 and 12 lanes and runs the
workload case (16x16 CUs split into four 16x4 SPs) and the vertical case
(four 4x16 SPs), with the RTL assertions on. This covers the design
review's R1 and R5. The RTL is that of commit ``3d96adf``.

2 Result
========

Each figure is the mean number of cycles per CU between the last output
beats of the first and second units. The goal is 4 (28 + 64 / LANES).

======  ===============  ================  ===========
LANES   isp_unit_cycles  Goal              vertical
======  ===============  ================  ===========
4       159              176               169
8       131              144               140
12      131              133               131
======  ===============  ================  ===========

Every run printed ``BENCH PASS``. The goal is met at each lane count,
with 17, 13 and 2 cycles to spare. At 12 lanes the template engine and the
transform set the pace, so the figure no longer falls with the lane
count. The vertical split is within 10 cycles of the horizontal one, so
the skewed bank map keeps 4-wide SPs from serializing on one bank.
