.. ============================================================================
.. r44_top_row.rst
.. Loop of a 16x4 SP in the unit's top row after a 4x4 SP, and its sign-off run
.. ============================================================================

=============================================================================
R44 Loop of a 16x4 SP in the unit's top row after a 4x4 SP, and its sign-off
=============================================================================

1 Cause
=======

On the RTL of run R43 (commit ``73b217c``), at four lanes, the lane count
that the block is built with, a 16x4 SP in the unit's top row that follows
a 4x4 SP which is not its neighbour took 29 cycles from the 4x4 SP's last
group at the adders to its own first group. The stream of the new
``top_row`` case has it in each of its four units: units (0,1) to (3,1) of
a 4-unit-wide picture with the above lines available, the left half of
each unit in 8x4 CUs split vertically into 4x4 SPs, the right half in
unsplit 16x4 CUs on top and 16x8 CUs split horizontally below, each
quadrant in raster order. The 16x4 SP at (32,0) follows the 4x4 SP at
(28,28). At 8 and 12 lanes the same SP took 27 cycles.

None of that SP's words come from the adders, so its reads start only when
the loader takes it. It reads 27 column words, 24 of them from the banks,
and 16 words of its three above lines from the two template macros, 43
words in all through the four write slots of the reference array, about
11 a slot. The above-line macro alone serves 12 of them, one a cycle. A
trace of the loader gave the following, in cycles after the 4x4 SP's last
group.

==========================================  ==============  ==============
Step                                        R43's RTL       R44's RTL
==========================================  ==============  ==============
Loader accepts the SP                       -14             -15
First read                                  -12             -13
Last read                                   -1              -2
Distance-3 reads done, substitution starts  +3              +1
All reads done                              +3              +2
Template engine starts                      +5              +3
Ranking of the six costs                    +23             +21
First group at the adders                   +29             +27
==========================================  ==============  ==============

The loader took an SP only in IDLE, which it entered a cycle after copying
the SP before to the predictor, and the copy of the 4x4 SP waited for the
release of the template engine. So every SP lost a cycle between that
copy and its first read, and this SP, whose reads and substitution lie
wholly inside the loop, had no cycle to spare. Its last bank reads also
met the 4x4 SP's groups at the adders, whose writes into the banks took
one bank grant a cycle.

Two read orders were traced first, without the change below, and left the
loop at 29: the template macros given first to a slot whose word is a
column word or a word of the distance-3 line, and then also to a slot with
no bank word pending. A count of this SP's words per write slot shows that
no read order ends the column and distance-3 words two cycles before the
last above-line word, which the substitution's two cycles would need; this
is reasoned from the count, not traced for every order.

2 Changes
=========

- Loader (``apred_loader``, commit ``f77cd27``): the loader also takes the
  next SP in the cycle in which it copies the SP before to the predictor.
  The column shift of an SP right below the one before, which the array
  made at the accept, is made at the end of PREP, so the array changes for
  the new SP no earlier than two cycles after the copy, as before. A job of
  the copied SP reads its template at most two cycles after the release,
  which comes no later than the copy, so it still finds its template
  unchanged. The change applies to every SP, at every lane count.
- Formal (commit ``9df1cd1``): mutants 93 and 94 of ``mutate.tcl`` moved
  to lines 800, 240 and 244.
- Bench (commit ``94018ea``): the ``top_row`` case, run in the vertical run
  after ``column_order``, so that ``make loop_lanes`` runs it at 4, 8 and
  12 lanes.

``make loop_lanes`` with the new case on the RTL of R43 (commit
``74a9248``) failed at four lanes, where the loop assertion stopped the
vertical run in ``top_row``, and passed at 8 and 12 lanes. On R44's RTL it
passes at all three.

3 Loop and throughput after the change
======================================

``make loop_trace`` at each lane count, over the 12 bench runs and the
shapes run with ``top_row`` in the vertical run, gave the following SPs
counted, SPs over 28 cycles and worst cycles.

=============  ===================  ===================  ===================
SP shape       4 lanes              8 lanes              12 lanes
=============  ===================  ===================  ===================
32x4           17, 14, 39           13, 8, 34            10, 6, 34
16x8           19, 2, 32            12, 2, 30            13, 2, 30
8x16           6, 2, 30             6, 0, 28             4, 0, 28
4x32           8, 0, 28             7, 0, 27             5, 0, 28
8x32           2, 0, 24             2, 0, 22             2, 0, 28
16x4, 4x16     1,608, 0, 27         459, 0, 26           377, 0, 26
Others         2,267, 0, 25         2,201, 0, 25         2,184, 0, 26
=============  ===================  ===================  ===================

No SP of 64 samples or fewer is over the bound at any lane count. At four
lanes 18 SPs over 64 samples miss it, as on R43's RTL, the worst at 39
cycles instead of 40; at 8 and 12 lanes 10 and 8 miss it.

``make lanes_cycles`` gave 144, 130 and 130 cycles a CU in the workload
run at 4, 8 and 12 lanes (145, 130 and 130 on R43's RTL), against 176, 144
and 133, and 160, 130 and 130 in the vertical run.

``make port_latency`` at 4, 8 and 12 lanes gave the longest waits of
4x4 SPs as 28, 41 and 49 cycles and of 16x4 SPs as 12, 44 and 61. They
come with the ``top_row`` case: on R43's RTL with that case, 4x4 SPs at
four lanes waited up to 29 cycles, against 9 without it. The least and most
frequent latencies are unchanged (specification, section 6.1).

``make shapes_cycles`` passed, with no loop over 28 and every beat equal to
the model's. ``make corner_margin`` passed at 4, 8 and 12 lanes, with the
smallest margins 23 cycles from a copy read to the next unit's write into
its slot and 9 cycles from the copy to the next unit's first SP, and the
sequencer's quiet window around unit_end 16 cycles or more, as on R43's
RTL. ``make mutant_proofs`` passed all seven harnesses on commit
``94018ea`` (m94_loader in 871 s, m93_loader in 1,696 s), and each fault
task failed as it must.

4 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``94018ea``, with an empty home folder. The netlist filled
54.18% of R43's outline at the start, inside the floorplan check's
54 +- 0.5%, so the outline stayed. Synthesis and layout took about 17
minutes, the sign-off run about 81 and the whole target 176. The verdict was:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  size         2 of 2 items passed
           cells: 1.4517e+05 cells (at most 1.5e+05), buffers and ties aside
   OPEN  bench        14 of 16 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.01991 ns, u_apred.u_pred.f_parity
           to u_apred.u_pred.slice_pred_q[28]
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.6446 % (at most 2), 11.5 mV at u_apred.u_tmpl.u_tmpl_left.u_ram
   PASS  clocks       13 of 13 items passed
           slew/func/TT: 41.503 ps (at most 60)
   PASS  mutants      2 of 2 items passed
           all: 29 of 30 caught (4 others proved equivalent);
           control: 15 of 20 caught

Bench and coverage are open only for random seeds 1 and 2, which stop on
the loop assertion for SPs over 64 samples, as their pending rows say; the
vertical run, with ``left_edge``, ``column_order`` and ``top_row``,
passes. The figures are given in the following table against R43.

==========================================  ==================  ==================
Figure                                      R43                 R44
==========================================  ==================  ==================
Synthesized cells                           145,626             146,076
Start utilization of the outline            53.89%              54.18%
Global route overflow                       622                 502
Bus rounds, setup with the bus              -95.7, -19.2 ps     -129.4, -12.5 ps
Setup, worst of both modes (sign-off)       +13.7 ps            +19.9 ps
Hold, worst of both modes (sign-off)        +15.7 ps            +15.8 ps
Filled tracks, setup at SS                  +4.6 ps             -4.5 ps
Filled tracks, hold at FF                   +15.8 ps            +13.6 ps
Clock report, clk, SS and FF                32.2 / 35.7 ps      23.9 / 23.7 ps
Clock slew at TT (sign-off)                 44.2 ps             41.5 ps
Static IR drop, VDD and VSS                 1.65% / 1.56%       1.64% / 1.55%
Placed cells                                183,392             179,305
Cell area                                   25,756 um2          25,361 um2
Power, workload                             101.8 mW            101.8 mW
==========================================  ==================  ==================

The mutant draw of R44's RTL leaves 6, 93, 94, 95, 96 and 106, at the
same sites as R43's survivors of those numbers: the distance-3 row
substitution enable of entry 15, the corner load at a unit's first SP, the
above-line macro's taken flag in the issue chain, the loader's have_sp
flag, a left-edge column word counted as a bank word, and the reset value
of the bank reader's write-back preference. Their cover is as in R43's
record; for 94, the read choice that makes it equivalent is unchanged.

The project's own checks gave the following. The filled-track check fails
its setup bar at SS, so ``make signoff`` ended with ``sign-off: 1 steps
failed``; every other check passed, and each fault run failed as it must.

- Views: the abstract leaves 1,454 of 1,454 reserved M7 tracks open.
- Scan shift: 16 chains of 1,570 to 1,571 flops, no mismatch. Four-state
  resets on the RTL and the netlist: 12,541 checks, none unknown.
- Clock report, on the sign-off's extracted wires: 23.9 ps of skew over
  all registers at SS (298.1 to 322.0 ps) and 23.7 ps at FF (174.8 to
  198.5 ps), within the bar of 30 ps; the port registers lie within 11.3
  and 10.5 ps of the mean. The balance step of detailed routing found 1,119
  leaves, 27.8 ps at SS and 22.8 ps at FF, and left 23.7 and 22.8 ps after
  14 resizes. No clock setting changed from R43, whose tree had 892 leaves
  and 39.1 and 37.0 ps before its balance; the spread moves with the
  netlist's clock tree, and the flow does not hold it under the bar.
- Shapes run: no loop over 28, every beat equal to the model's.
- Filled tracks: -4.5 ps of setup at SS and +13.6 ps of hold at FF with
  the tracks filled, +22.4 and +16.0 ps with them open. The worst paths
  with the tracks filled are in the transform's horizontal lanes, from
  ``coefficient_q[218]`` to ``slice_prod_q[643]`` (-4.49 ps),
  ``first5_q`` to ``result_q[450]`` (-1.58 ps) and ``coefficient_q[180]``
  to ``slice_prod_q[527]`` (-1.14 ps). The second bus round began at
  -12.5 ps with the bus, where R43's began at -19.2 ps and closed.
- Corner copy: ``make corner_margin`` at four lanes passed every bench run
  and the shapes run with no violation, smallest margins 23 and 9 cycles,
  and ``make corner_margin_fault`` failed each of its four runs on its own
  message.
- Slice report: 4,416 registers, worst 0.000 um from its site.
- Floorplan check on the routed design: every step passes, with 24.4%
  SLVT of 179,305 cells.

Outside the run, CI on a clean clone of commit ``94018ea`` with an empty
home folder passed 11 of 11 steps in 21 minutes 52 seconds, and on commit
``b9a3382``, which holds the sign-off record and pending items that CI
reads, 11 of 11 in 22 minutes 51 seconds.

5 Not done
==========

The filled-track setup miss at SS (-4.5 ps) stays open. In R44's bus ECO
stage the second bus round's repair stopped about 12 ps short of its
10 ps aim, declining further steps at the hook's area price. A trial on
R44's database, T44a, ran the bus ECO stage again with that price doubled,
40 instead of 20, and was not landed. Its bus rounds' repairs ended
above zero with the bus but under their 10 ps aim (+2.5 and +4.2 ps, as
R45, which repeats the stage, logs them); the stage added 7,121 cells against 2,760,
routed 24,305 nets again after the first round, and ended with no router
violation, +5.4 ps of setup and +16.2 ps of hold on the router's
extraction without the bus, and 23.8% SLVT. The filled-track check on its
DEF gave +6.9 ps of setup at SS with the tracks filled, against -4.5 ps
on R44's, and +13.5 ps of hold at FF, so the repair's price is what left
the miss. The check's runs with the tracks open and the sign-off were not
run on T44a. The change, the price at 40 in the bus
rounds' repair, needs a new layout run from the bus ECO stage and a
sign-off run after it, which did not fit in this run's session. The loop
bound for SPs over 64 samples still holds bench and coverage open, the
overflow at global route stays open at 502 tracks, and the orientation
step still fails on the global placement, which CI does not read.
