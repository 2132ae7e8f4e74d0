.. ============================================================================
.. r43_loop_lanes.rst
.. Sub-partition loop at every lane count, and its sign-off run
.. ============================================================================

==================================================================
R43 Sub-partition loop at every lane count, and its sign-off run
==================================================================

1 Cause
=======

The specification bounds the sub-partition loop at 28 cycles and allows
``LANES`` from 4 to 12 in steps of 4. The block is built at four lanes,
and the loop had been traced at 4 and 12 lanes only. On the RTL of commit
``12aa28c`` it was missed in two ways by SPs of up to 64 samples in
coding-tree order.

- At 8 lanes, a 16x4 SP after the four 4x4 SPs of a 16x4 CU split
  vertically (the ``left_edge`` case, units (0,0) to (2,0)) took 29
  cycles, at the unit's left edge and inside the unit alike. The 4x4 SP
  before it passes the adders in two groups instead of four, so its last
  group comes two cycles nearer to the next SP's reads. Those reads (27
  column words and 16 row words, 11 cycles on the four banks, which lost
  four grants to the write-back of the 4x4 SP) ended 5 cycles after
  that last group instead of 3. From the end of the reads to the first
  group at the adders takes 24 cycles, 18 of them in the template engine,
  which ran three jobs of eight filter lanes a cycle at 8 lanes as at 4.
- At every lane count, 4 lanes included, a 4x16 SP in the unit's top row
  after the four 4x4 SPs of a 4x16 CU split horizontally took 29 to 32
  cycles. No bench case had such SPs; the new ``column_order`` case has
  them, in units (0,1) to (2,1), with the above line available. Such an
  SP reads 24 column words from the banks and 16 words of the above lines
  from the two template macros, one word a cycle each. Each read slot
  offered only its oldest pending word, and column words come first, so
  the macros waited until the banks had read the left column: the reads
  took 14 cycles where 10 suffice.

The loops that a trace of the reads printed for the first SP of each kind
are given in the following table, in cycles after the previous SP's last
group at the adders.

==========================================  ==============  ==============
Step                                        16x4, 8 lanes   4x16, 4 lanes
==========================================  ==============  ==============
Loader accepts the SP                       -12             -14
First read                                  -10             -12
Last read                                   +1              +1
Reads done, template engine starts          +5              +5
Ranking of the six costs                    +23             +23
First group at the adders                   +29             +29
==========================================  ==============  ==============

2 Changes
=========

- Template engine (``ipred_pkg``): five jobs of eight filter lanes a cycle
  at 8 and 12 lanes, where a 4x4 SP passes the adders in two groups,
  against three at four lanes. The built block keeps three. At 12 lanes
  the engine had four jobs before, since max(24, 3 LANES) = 36 filter
  lanes gave four whole jobs; five was chosen because four left 29 cycles
  at 8 and 12 lanes in the ``column_order`` case after the change below.
- Loader (``apred_loader``): each read slot keeps its oldest pending word
  for each template macro beside its bank word. Each macro is given to the
  first slot that holds a word for it, and that slot offers this word in
  place of its bank word. The choice depends on pending words and
  registers only, not on the capture of the previous SP's words, so it
  stays off the capture paths that limit the loader's timing. Below the
  unit's top row every word is a bank word and the order is unchanged.
- Bench: the ``column_order`` case in the vertical run after
  ``left_edge``, and ``make loop_lanes``, which runs the vertical run at
  4, 8 and 12 lanes without going past the loop assertion, as a CI step.
- Outline: the netlist filled 54.57% of R41's outline, outside the
  floorplan check's 54 +- 0.5%, so the outline was derived again by the
  rule of R27 and R41: 279.072 x 174.420 um, 638 rows, 1.6000:1 at 53.89%
  (commit ``1e5fd39``).

``make loop_lanes`` failed on the RTL of ``12aa28c`` at all three lane
counts, each run stopped by the loop assertion: at 4 and 12 lanes in
``column_order``, at 8 lanes in ``left_edge``. It passes on the mended RTL.
Trials on the way, traced with ``make loop_trace``: four jobs at 8 and 12
lanes with the old loader gave 27 cycles for ``left_edge`` at 8 lanes but
left ``column_order`` at 30. A first form of the loader change, whose
slot choice also read the capture of the previous SP's words, gave 28 at
4 lanes and 29 at 8 and 12 with four jobs, and 27 at 8 and 12 with five.
Its choice lay on the capture paths, so the form above replaced it, with
the same loops.

3 Loop and throughput after the change
======================================

``make loop_trace`` at each lane count, over the 12 bench runs and the
shapes run with ``column_order`` in the vertical run, gave the following
SPs counted, SPs over 28 cycles and worst cycles.

=============  ===================  ===================  ===================
SP shape       4 lanes              8 lanes              12 lanes
=============  ===================  ===================  ===================
32x4           17, 14, 40           12, 8, 35            13, 8, 35
16x8           20, 2, 33            13, 2, 31            14, 2, 31
8x16           6, 2, 31             6, 4, 29             4, 4, 29
4x32           8, 0, 28             7, 0, 27             5, 2, 29
8x32           2, 0, 24             2, 0, 22             2, 0, 28
16x4, 4x16     1,479, 0, 28         392, 0, 27           326, 0, 27
Others         1,763, 0, 25         1,709, 0, 25         1,692, 0, 27
=============  ===================  ===================  ===================

No SP of 64 samples or fewer is over the bound at any lane count. The SPs
over 64 samples that miss it are the open item of design review R2; at
four lanes there are 18 of them, against 20 on R38's RTL.

``make lanes_cycles`` gave the following cycles a CU.

======  =================  ========  ===================
Lanes   Workload (16x4)    Goal      Vertical (4x16)
======  =================  ========  ===================
4       145                176       160
8       130                144       130
12      130                133       130
======  =================  ========  ===================

``make port_latency`` at 4, 8 and 12 lanes, ``make shapes_cycles`` (no
loop over 28, every beat equal to the model's) and ``make corner_margin``
at 4, 8 and 12 lanes passed. The corner copy's smallest margins were 23
cycles from a copy read to the next unit's write into its slot and 9
cycles from the copy to the next unit's first SP at each lane count, and
the sequencer's quiet window around unit_end was 16 cycles or more, with
no violation. 8 lanes was run for the first time.

4 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``1e5fd39``, with an empty home folder. A first start on
commit ``39963eb`` was stopped at slice placement, once its floorplan
showed 54.57% starting utilization in R41's outline; the outline was
derived again and the run started afresh. The layout took about 23
minutes, the sign-off run about 95 and the whole target 199. The verdict
was:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  size         2 of 2 items passed
           cells: 1.4499e+05 cells (at most 1.5e+05), buffers and ties aside
   OPEN  bench        14 of 16 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.013715 ns, u_itx.u_horizontal_lanes.coefficient_q[169]
           to u_itx.u_horizontal_lanes.slice_prod_q[505]
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.6533 % (at most 2), 11.6 mV at u_apred.u_tmpl.u_tmpl_left.u_ram
   PASS  mutants      2 of 2 items passed
           all: 29 of 30 caught (4 others proved equivalent);
           control: 15 of 20 caught

Bench and coverage are open only for random seeds 1 and 2, which stop on
the loop assertion for SPs over 64 samples, as their pending rows say; the
vertical run, with ``left_edge`` and ``column_order``, passes. The figures
are given in the following table against R41.

==========================================  ==================  ==================
Figure                                      R41                 R43
==========================================  ==================  ==================
Synthesized cells                           142,201             145,626
Outline (um)                                277.344 x 173.340   279.072 x 174.420
Global route overflow                       829                 622
Bus rounds, setup with the bus              -84.8, +6.4 ps      -95.7, -19.2 ps
Setup, worst of both modes (sign-off)       +12.4 ps            +13.7 ps
Hold, worst of both modes (sign-off)        +15.3 ps            +15.7 ps
Filled tracks, setup at SS                  +10.1 ps            +4.6 ps
Filled tracks, hold at FF                   +14.6 ps            +15.8 ps
Clock report, clk, SS and FF                24.5 / 24.7 ps      32.2 / 35.7 ps
Clock slew at TT (sign-off)                 43.7 ps             44.2 ps
Static IR drop, VDD and VSS                 1.59% / 1.52%       1.65% / 1.56%
Placed cells                                184,674             183,392
Cell area                                   25,904 um2          25,756 um2
Power, workload                             102.8 mW            101.8 mW
==========================================  ==================  ==================

The worst setup path moved from the template cost engine to the
transform's horizontal lanes. The mutant draw of R43's RTL leaves 6, 93,
94, 95, 96 and 106. Five are the sites of R38's 6, 93, 95, 108 and 105.
94 is new, in the logic that R43 changed. The sign-off names it as the
condition of the template-macro issue held at 0, and the draw ran it on
random seed 2 alone, where it survived. That whole condition made 0 by
hand in the RTL, for all four slots and for each slot alone, fails the
workload and vertical runs, and random seed 2 for all slots and for slot
0, the two run there. So the netlist was read: the mutant gates one use of
the condition only, the update of the above-line macro's taken flag after
one slot, and leaves that slot's own read as it is. The read choice of R43
gives each template macro to at most one slot a cycle, and only that
slot's word comes from it, so no later slot in the chain can want the
macro and the flag changes nothing. The mutant is therefore equivalent, by
this reading of the netlist; it is not proved, and no test can tell it
apart. Survivor 96 is R26's 109: for one slot and one entry of a left-edge
SP a spurious read that moves transfers but no data.

The project's own checks gave the following. The clock report fails its
bar, so ``make signoff`` ended with ``sign-off: 1 steps failed``; every
other check passed, and each fault run failed as it must.

- Views: the abstract leaves 1,454 of 1,454 reserved M7 tracks open.
- Scan shift: 16 chains of 1,570 to 1,571 flops, no mismatch. Four-state
  resets on the RTL and the netlist: 12,541 checks, none unknown.
- Clock report, on the sign-off's extracted wires: 32.2 ps of skew over
  all registers at SS (254.8 to 287.0 ps) and 35.7 ps at FF (147.4 to
  183.1 ps), against the bar of 30 ps. The earliest register at both
  corners is ``u_tce.g_slot[2].u_slot.h_butterfly[15]``, 18.9 ps before
  the mean at SS; the latest is in the cost engine at SS and in the
  residual buffer at FF. The port registers lie within 18.2 and 21.8 ps of
  the mean, and the sign-off's clocks check, which judges them, passes. The
  balance step of detailed routing found 39.1 ps at SS and 37.0 ps at FF
  over its 892 leaves and stopped after three passes and 80 resizes at
  31.2 and 34.0 ps. R41's balance step found 1,063 leaves, and its
  routed design had 24.5 and 24.7 ps.
- Shapes run: no loop over 28, every beat equal to the model's.
- Filled tracks: +4.6 ps of setup at SS and +15.8 ps of hold at FF with
  the tracks filled, +18.6 and +16.1 ps with them open. The second bus
  round began at -19.2 ps with the bus, where R41's began at +6.4, and its
  repair closed it.
- Corner copy: ``make corner_margin`` at four lanes passed every bench run
  and the shapes run with no violation, smallest margins 23 and 9 cycles,
  and ``make corner_margin_fault`` failed each of its four runs on its own
  message.
- Slice report: 4,416 registers, worst 0.000 um from its site.
- Floorplan check on the routed design: every step passes, with 22.4%
  SLVT of 183,274 cells.

Outside the run, on commit ``1e5fd39``, ``make mutant_proofs`` passed all
seven harnesses (m94_loader in 1,199 s, m93_loader in 2,304 s), and each
fault task failed as it must. CI on a clean clone of commit ``656034c``
with an empty home folder passed 11 of 11 steps in 23 minutes 40
seconds; on ``1e5fd39`` it had passed the same 11 steps.

5 Not done
==========

The clock skew over all registers is over its budget at both corners and
stays open. Balancing it needs a new layout run, from the clock tree or
the balance step on, and a sign-off run after it, which did not fit in
this run's session. Survivor 94 is equivalent by a reading of the netlist, not by a proof. The
loop bound for SPs over 64 samples still holds bench and coverage open,
the overflow at global route stays open at 622 tracks, and the
orientation step still fails on the global placement, which CI does not
read.
