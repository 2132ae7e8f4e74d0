.. ============================================================================
.. r28_signoff.rst
.. Sign-off run with the clock balance and the fresh slice placement
.. ============================================================================

=====================================================================
R28 Sign-off run with the clock balance and the fresh slice placement
=====================================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``61a1e67`` and wrote ``runs/signoff.csv``. The RTL is that
of R21 and R23. The run follows R23 with two flow changes, which had been
tried apart and are here together for the first time:

* R24b, clock gates whose registers spread wider than 90 um copied by
  cluster before the tree, and the clock buffers sized in the detailed
  route stage on the sign-off's extraction at SS and FF.
* R25, the logic placed afresh around the fixed slice registers in the
  slice stage, in place of an incremental placement.

It also carries R26's proofs of surviving mutants, which ``make signoff``
does not run.

2 Flow
======

The flow's own figures are given in the following table, in the router's
timing with both corners loaded in one session.

==================  ========  ========  ========  ========  ==========
Stage               Setup ps  Hold ps   Overflow  Area um2  SLVT
==================  ========  ========  ========  ========  ==========
Global route        +16.1     +10.0     1,347     29,107    24.9%
Detailed route      +1.4      +12.1     n/a       29,166    24.7%
ECO, func           +7.6      +6.7      n/a       29,173    24.7%
ECO with the bus    +12.0     +12.1     n/a       n/a       24.7%
ECO, shift          n/a       +12.1     n/a       29,190    24.7%
==================  ========  ========  ========  ========  ==========

The fresh slice placement repeated R25's effect at global route, 1,347
tracks of overflow against R23's 6,019, and setup there was met for the
first time. The bus stage read -84.2 ps with the bus before its first
round and +2.5 ps before its second. The router's final check found no
violation and no antenna violation.

The clock balance did less than in R24b. It read the spread over all
registers of clk as 46.3 ps at SS before sizing and 36.8 ps after three
passes, against 24.0 ps in R24b on R23's placement::

   clock_tree: 11 clock gates split into 18 more copies
   clock_balance: 818 leaves, clk spread 46.3 ps at SS and 44.4 ps at FF, after 173 s
   clock_balance: 111 resizes in 3 passes, clk spread 46.3 to 36.8 ps at SS, 44.4 to 35.9 ps at FF

3 Sign-off
==========

The verdict and the main figures were:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed except the two that the loop bound holds open:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 639 s
   PASS  crossings    7 of 7 items passed, 706 s
   OPEN  coverage     1 of 2 items passed, 1559 s
   PASS  electrical   13 of 13 items passed, 2031 s
   PASS  slack        36 of 36 items passed, 2042 s
   OPEN  bench        11 of 16 items passed, 2189 s
   PASS  ir           2 of 2 items passed, 3174 s
   PASS  gatesim      24 of 24 items passed, 4140 s
   PASS  drc          3 of 3 items passed, 4937 s
   PASS  clocks       13 of 13 items passed, 5364 s
   PASS  mutants      2 of 2 items passed, 5551 s

The main figures against R23 are given in the following table.

======================================  ==================  ==================
Figure                                  R23                 R28
======================================  ==================  ==================
Setup, func, SS                         +15.5 ps            +22.5 ps
Hold, worst (shift, FF)                 +3.7 ps             +5.4 ps
Hold, func, FF                          +11.9 ps            +8.2 ps
Clock slew at TT, worst                 48.0 ps             43.7 ps
Port skew of clk, SS / FF               20.4 / 23.2 ps      10.1 / 16.0 ps
Static IR drop, VDD                     1.58%               1.58%
Placed cells                            165,950             165,328
Wire length                             1.549 m             1.457 m
Power, workload                         100.1 mW            99.2 mW
Mutants caught, all / control           29 of 30, 17 of 20  29 of 30, 17 of 20
======================================  ==================  ==================

The worst setup path runs from ``u_apred.u_loader.top_y[3]`` to the
line-buffer write data in the sequencer. The worst hold is +5.4 ps at FF
in shift mode from ``pwdata[4]`` to ``u_seq.u_apb.op_clear[4]``, and in
func mode +8.2 ps from ``lb_rsp_data[47]`` to its port register. The
equivalence check proved the 18 clock-gate copies. Its RTL check is not a
full proof on 1,968 of 74,428 compare points (the reference array's
``col1`` registers), which rest on 20,000 random cycles, as in R23. The
survivors of the mutants check are 5, 94, 105 and 109, and R26 proves
94 and 105 to change no output. The DRC deck ran on 101 of the die's 504
windows.

4 Own checks
============

The project's own checks after the sign-off command gave the following
results. ``make signoff`` ended with one of its steps failed, the clock
report, after 154 minutes in all.

=================================  ======  ==============================================
Check                              Result  Figures
=================================  ======  ==============================================
Scan shift, routed netlist         PASS    16 chains, 3,382 shift cycles, 0 mismatches
Four-state reset, RTL and netlist  PASS    12,541 checks, 0 unknown control outputs
Clock report, extracted wires      FAIL    36.9 ps at SS, 38.2 ps at FF over all
                                           registers, bar 30; port registers within
                                           10.1 and 16.0 ps of the mean; pclk 3.2 ps
Shapes cycles                      PASS    every beat matches the model; the loop
                                           assertion does not fire
Filled tracks, SS setup            PASS    +27.9 ps open, +6.6 ps with 1,437 tracks
                                           filled
Filled tracks, FF hold             PASS    +11.9 ps open, +9.4 ps filled
Fault runs                         PASS    scan, reset, clock report and filled tracks
                                           each fail on their damaged input
Slice report                       PASS    4,416 registers, worst 0.000 um
Floorplan check, routed            PASS    every step; 165,210 cells, 24.7% SLVT, start
                                           utilization 53.90%
=================================  ======  ==============================================

5 Diagnosis
===========

The two changes did not add up for the clock. R24b met the skew budget on
R23's placement, where the balance started from a spread that it could
close. With the fresh slice placement the tree starts 46.3 ps wide, and
the balance, which sizes leaf drivers one way only and stops when a pass
gains nothing, ends at 36.8 ps. The clock report puts the latest registers
in the predictor's slice registers (``u_apred.u_pred.slice_p1_q``) at SS
and the transform's horizontal lanes at FF, and the earliest in the
predictor's weights and the reference array. Those leaves were not
analysed further in this run.

The overflow at global route fell to 1,347 tracks, as in R25, and the
routed timing gained 7 ps of setup at SS and 1.7 ps of hold in shift mode
against R23.

6 Not checked
=============

The hand-off views are not built by ``make signoff`` and were not written
from this layout. The DRC deck covered a fifth of the die's windows. The
placer's other seeds were not run with both changes.
