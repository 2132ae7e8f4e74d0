.. ============================================================================
.. r45_bus_repair.rst
.. Setup with the reserved M7 tracks filled: the bus rounds' repair price
.. ============================================================================

==========================================================================
R45 Setup with the reserved M7 tracks filled: the bus rounds' repair price
==========================================================================

1 Cause
=======

On R44's layout (commit ``94018ea``, the RTL of ``f77cd27``) the
filled-track check, ``make filled_tracks``, missed its setup bar at SS:
-4.5 ps with every reserved M7 track filled, against +22.4 ps with them
open. Its worst paths were in the transform's horizontal lanes, from
``coefficient_q[218]`` to ``slice_prod_q[643]`` (-4.49 ps), ``first5_q``
to ``result_q[450]`` (-1.58 ps) and ``coefficient_q[180]`` to
``slice_prod_q[527]`` (-1.14 ps). Hold at FF was +13.6 ps filled and
+16.0 ps open. R43's layout had met the same bar by 4.6 ps. ``make
signoff`` of R44 ended with ``sign-off: 1 steps failed`` for it.

The bus ECO stage (``flow/eco_bus.tcl``) times the routed block with the
bus drawn on the reserved tracks and its coupling folded to ground at
twice its value, and repairs setup in two rounds, each to an aim of 10 ps,
by sizing and buffering with every cell kept at its threshold. That
repair weighs each step's area against the slack it gains, with a period
priced at 20 times its share of the area since R41. In R44 the second
round began at -12.5 ps with the bus and its repair declined further
sizing and buffering steps at that price, about 12 ps short of its aim;
the paths it left are the ones that the filled-track check then missed.

Trial T44a (R44's record, section 5) ran the bus ECO stage again on R44's
database with the price doubled, 40 instead of 20: 7,121 ECO cells
against 2,760, 24,305 nets routed again after the first round, no router
violation, 23.8% SLVT, and the filled-track check on its DEF gave +6.9 ps
of setup at SS and +13.5 ps of hold at FF with the tracks filled. R44's
record says that T44a's bus rounds ended with no endpoint under their
aim; R45, which repeats that stage exactly, logs the slack that each
round's repair reached, and both ended under the aim of 10 ps and above
zero (section 3).

2 Change
========

- Hook (commit ``fd94d27``): the bus rounds' setup repair takes its area
  price as an argument.
- Flow (commits ``7f4b841`` and ``a2fa9f4``): ``flow/settings/routing.tcl``
  gives the bus rounds a price of 40 (``bus_repair_price``), and
  ``flow/eco_bus.tcl`` logs, for each round, the worst slack with the bus
  that its repair reached (``bus_repaired_round_N``).

The first attempt of R45, on a clean clone of ``7f4b841``, also raised the
price while a round's repair ended under its aim: twice the price, up to
160. On R44's database, which this run rebuilt exactly, the first round's
repair at 40 ended at +2.5 ps with the bus, 4,299 buffers and 8,212
resized cells, and at 80 it reached +4.2 ps by 139 resizes alone; the next
doubling stopped the stage, since the repair takes no price over 100. The
raise gained 1.7 ps for its step and could not reach the aim, so commit
``a2fa9f4`` took it out, and R45 ran again from a clean clone with the
price at 40 alone, the setting of T44a.

No other RTL, constraint or flow file changed from R44. No ECO script or
patch became unused: the ECO, shift-mode ECO and bus ECO stages all ran.

3 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``a2fa9f4``, with an empty home folder, on a machine of
the same kind as R44's. Synthesis and the stages up to the shift-mode ECO
repeated R44 exactly: 146,076 synthesized cells, 502 tracks of overflow at
global route (183 on M2, 90 on M4, 223 on M6), and the first bus round
beginning at -129.4 ps with the bus. The bus ECO stage then gave the
following.

==========================================  ==================  ==================
Bus ECO stage                               R44 (price 20)      R45 (price 40)
==========================================  ==================  ==================
Round 1, setup with the bus, before repair  -129.4 ps           -129.4 ps
Round 1, after its repair (estimate)        not logged          +2.5 ps
Round 2, setup with the bus, before repair  -12.5 ps            +1.8 ps
Round 2, after its repair (estimate)        not logged          +4.2 ps
ECO cells of the stage                      2,760               7,121
Setup and hold, router's extraction         +12.3 / +16.4 ps    +5.4 / +16.2 ps
Router violations                           0                   0
==========================================  ==================  ==================

The repair's estimate after a round counts the nets that it changed on
estimated wires. Both rounds ended under their 10 ps aim, the repair
declining further steps at the price of 40, and above zero with the bus
coupling doubled. The second round's repair resized 131 cells
and added none. Hold repair after the rounds added 2,801 hold buffers on
the plain extraction.

Synthesis and layout took about 32 minutes, the bus ECO stage 4 of them,
the sign-off run about 139 minutes (R44's took 81 on another machine of
the kind) and the whole target about 280. The verdict was:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  size         2 of 2 items passed
           cells: 1.4517e+05 cells (at most 1.5e+05), buffers and ties aside
   OPEN  bench        14 of 16 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.011581 ns, u_apred.u_loader.top_y[7]
           to u_seq.u_bank_rd.used[1]
           hold/func/FF: 0.015388 ns, u_seq.u_lb_rsp_port.data_q[43]
           to u_seq.u_lb_rsp_port.data_q[41] (scan input)
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.6479 % (at most 2), 11.5 mV at u_apred.u_tmpl.u_tmpl_left.u_ram
   PASS  clocks       13 of 13 items passed
           slew/func/TT: 41.59 ps (at most 60)
   PASS  mutants      2 of 2 items passed
           all: 29 of 30 caught (4 others proved equivalent)

Bench and coverage are open only for random seeds 1 and 2, which stop on
the loop assertion for SPs over 64 samples, as their pending rows say.
The mutant draw leaves 6, 93, 94, 95, 96 and 106 at R44's sites. The
figures are given in the following table against R44.

==========================================  ==================  ==================
Figure                                      R44                 R45
==========================================  ==================  ==================
Synthesized cells                           146,076             146,076
Global route overflow                       502                 502
ECO cells of the bus ECO stage              2,760               7,121
Setup, worst of both modes (sign-off)       +19.9 ps            +11.6 ps
Hold, worst of both modes (sign-off)        +15.8 ps            +15.4 ps
Filled tracks, setup at SS, filled / open   -4.5 / +22.4 ps     +6.9 / +13.0 ps
Filled tracks, hold at FF, filled / open    +13.6 / +16.0 ps    +13.5 / +15.6 ps
Clock report, clk, SS and FF                23.9 / 23.7 ps      24.0 / 23.6 ps
Clock slew at TT (sign-off)                 41.5 ps             41.6 ps
Static IR drop, VDD and VSS                 1.64% / 1.55%       1.65% / 1.55%
Placed cells                                179,305             183,666
SLVT share                                  24.4%               23.8%
Cell area (sign-off)                        25,361 um2          25,911 um2
Power, workload, TT                         101.8 mW            102.7 mW
==========================================  ==================  ==================

The price buys the filled-track margin with 4,361 more ECO cells, 550 um2
more cell area and 0.9 mW more power, and 8.3 ps of the sign-off's setup
slack, whose worst path is now in the loader and the bank reader, not in
the predictor.

4 Own checks
============

The filled-track check, which failed on R44's layout, passes all four
runs on R45's:

==========================================  ==================  ==================
Filled-track check                          R44                 R45
==========================================  ==================  ==================
Setup at SS, tracks filled                  -4.5 ps (FAIL)      +6.9 ps
Setup at SS, tracks open                    +22.4 ps            +13.0 ps
Hold at FF, tracks filled                   +13.6 ps            +13.5 ps
Hold at FF, tracks open                     +16.0 ps            +15.6 ps
==========================================  ==================  ==================

The bus coupled to the block's wires at 69,804 points over 1,454 reserved
tracks. The setup and hold runs with the tracks filled were also run by
hand on the same DEF, beside ``make signoff``, at four threads, and gave
the same +6.9 and +13.5 ps.

Every other own check passed, and ``make signoff`` ended with ``sign-off:
0 steps failed``:

- Views: the abstract leaves 1,454 of 1,454 reserved M7 tracks open.
- Scan shift: 16 chains of 1,570 to 1,571 flops, no mismatch. Four-state
  resets on the RTL and the netlist: 12,541 checks, none unknown.
- Clock report, on the sign-off's extracted wires: 24.0 ps of skew over
  all registers at SS (298.0 to 322.0 ps) and 23.6 ps at FF, within the
  bar of 30 ps; the port registers lie within 11.3 ps of the mean at SS.
- Shapes run: no loop over 28, every beat equal to the model's.
- Corner copy: ``make corner_margin`` at four lanes passed every bench run
  and the shapes run with no violation, smallest margins 23 and 9 cycles,
  end-to-accept at least 16.
- Slice report: 4,416 registers, worst 0.000 um from its site.
- Floorplan check on the routed design: every step passes, with 23.8%
  SLVT of 183,666 cells.
- Fault runs: the scan shift with exchanged chains, the resets each left
  out, the clock report without a tree, the filled-track check with the
  reserved obstructions moved to M6 (``FAIL reserved M7 tracks found:
  0``), the abstract checks with the tracks closed, and the four corner
  margin bounds each failed as they must.

CI on a clean clone of commit ``6d895a6``, which holds the sign-off
record and pending items of this run, with an empty home folder, passed
11 of 11 steps in 33 minutes 54 seconds, beside R45's own checks on the
same machine; CI on ``7f4b841`` passed 11 of 11 in 34 minutes 43 seconds.

5 Not done
==========

The bus rounds still end under their 10 ps aim on the repair's estimate,
+2.5 and +4.2 ps with the bus coupling doubled, since the repair declines
further steps at the price of 40 too; the filled-track check, not the
stage, judges the result, and the stage does not stop on a round that
ends below zero. The loop bound for SPs over 64 samples still holds bench
and coverage open, the overflow at global route stays open at 502
tracks, and the orientation step still fails on the global placement,
which CI does not read. ``make loop_lanes`` ran in CI; ``make
loop_trace``, ``make port_latency``, ``make lanes_cycles`` and ``make
mutant_proofs`` were not run again, since the RTL is R44's.
