.. ============================================================================
.. r19_clock_skew.rst
.. Clock skew over all registers: balance and gate copies
.. ============================================================================

=====================================================
R19 Clock skew over all registers
=====================================================

1 Runs
======

Two flow runs were made with ``make gds THREADS=4``, each followed by
``signoff run signoff/ipred.toml --only slack`` for the sign-off's
extraction and timing, and by ``make clock_report`` on those parasitics
(``CLOCK_SPEF_SS`` and ``CLOCK_SPEF_FF``). The same was done first on an
unchanged build of commit ``2a22e68``, which reproduces R15's layout.

* R19a: clock buffers resized on extracted wires. It
  started from the unchanged build's clock tree and global route, which the
  change does not touch, and a rebuild from the clock tree on gave the same
  routed database to the byte.
* R19b: R19a with clock gates copied by cluster before the tree, from the
  unchanged build's synthesis. The copies were made by a scratch copy of
  the procedure meant for the clock tree stage, and the stage was not
  rebuilt with the procedure in place.

2 Cause
=======

On R15's layout the clock report reads 36.4 ps over all registers on the
estimated wires and 47.1 ps on the extracted ones. The tree is balanced on
the estimate, and the spread comes from the difference between estimate
and extraction, which is not the same over the die. The earliest registers
are those behind ``u_apred.u_pred.u_w_cg`` and the vertical operand gate,
whose branches run mostly on M6 and M7 and arrive 15 to 20 ps earlier than
estimated. The latest are those of three leaf drivers at the west edge of
the vertical result gate's branch (``clknet_leaf_0`` to
``_2_u_itx__06838_``), which hang 41 to 87 um from the gate's root buffer.
That hop alone takes 32 to 35 ps on the extracted wires against 10 to 20
ps on other branches. The lines below are from the sign-off parasitics at
SS.

.. code-block:: text

   clk    all          24415    286.7    306.8    333.8     47.1
   clock_report: clk earliest 286.7 ps at u_apred.u_pred.w_tap[258]$_DFF_P_/CLK,
     latest 333.8 ps at u_itx.u_vertical_lanes.result_q[186]$_DFF_P_/CLK

The leaves themselves are compact (2 to 5 ps inside a leaf). The named
clock gates ``u_f_cg``, ``u_a_cg`` and ``u_b_cg`` stand within 12 um of the
centroid of their registers, but these spread over more than 100 x 150 um,
and the gates of the transform lanes drive 512 to 864 registers over up to
111 x 86 um from one root buffer each.

3 Changes
=========

R19a resizes clock buffers in the detailed routing stage, after the
router's clock repair and before the repair of the data paths, on the
stage's own extraction. Each leaf driver away from the median arrival takes
the size, up to two steps either way, that brings its registers nearest
the median. The buffers on the way to the leaves that lie furthest out are
then resized one at a time while the sum of the arrivals outside a 24 ps
window falls. A session with both corners gives the arrivals of the slow
one alone, so FF is judged by a model in which cell delays count half and
wire delays whole, which puts R15's FF spread at 38.9 ps against 40.2 ps
extracted. A smaller cell is refused where a register's clock edge would
pass 60 ps at SS, or the slew it had before where that was higher. The
resized cells are placed and routed again before the repair.

Cell sizes cannot make up a long wire at both corners, since a cell delay
counts half at FF. R19b therefore also copies each clock gate whose
registers spread over more than 60 um, one copy for each cluster of at
least 8 registers, placed at the cluster's centroid, before the tree is
built. 28 of the 85 gates were split into 49 more copies, with the same
clock, enable and test enable, and the tree grew from 965 to 1,078 cells.

The balance reported the following lines.

.. code-block:: text

   R19a  clock_balance: 69 resizes in 3 passes, clk spread 47.3 to 30.2 ps at SS,
           38.2 to 31.1 ps at FF by the model
   R19b  clock_balance: 79 resizes in 3 passes, clk spread 43.8 to 29.6 ps at SS,
           29.2 to 25.4 ps at FF by the model

4 Results
=========

The figures before and after are given in the following table. Skews are
the clock report's over all registers of clk, and timing is the sign-off's
unless the router is named.

===========================================  ==============  ==============  ==============
Figure                                       R15 layout      R19a            R19b
===========================================  ==============  ==============  ==============
clk skew, SS, sign-off parasitics            47.1 ps         33.7 ps         30.9 ps
clk skew, FF, sign-off parasitics            40.2 ps         32.5 ps         27.0 ps
Port registers from the mean, SS / FF        18.6 / 14.4 ps  10.7 / 10.3 ps  12.4 / 10.1 ps
pclk skew, SS / FF                           4.7 / 4.6 ps    4.7 / 4.6 ps    1.5 / 1.7 ps
clk skew, SS / FF, router's extraction       47.4 / 39.5 ps  30.1 / 31.7 ps  29.8 / 28.1 ps
Setup at SS                                  +27.4 ps        +26.0 ps        +15.6 ps
Hold at FF, worse mode                       +11.4 ps        +11.4 ps        +7.6 ps
Sign-off slack items                         36 of 36        36 of 36        36 of 36
Setup / hold after the ECO, router           +10.4 / +12.1   +10.4 / +12.1   +6.7 / +11.9
Global route overflow, tracks                7,320           7,320           8,023
Clock pin slew at TT, worst                  51.9 ps         50.3 ps         49.1 ps
Design area after the ECO                    29,150 um2      29,149 um2      29,069 um2
===========================================  ==============  ==============  ==============

The skew over all registers now meets the 30 ps register-stage budget of
the Karaka-IPRED specification (section 9) at FF, and misses it at SS by
0.9 ps, so it stays open. The gate copies cost 10.4 ps of setup at SS and
3.8 ps of hold at FF (in shift mode) against R19a, and both are still met.
The sign-off's extraction reads each register 4.3 ps later than the
router's on average, but by 1.5 to 9.3 ps (R19a), and the balance sees
only the router's. At SS the ends in R19b are
``u_apred.u_loader.col_need[7]`` at 271.9 ps and
``u_apred.u_pred.w_parity`` at 302.8 ps.

5 Trials not landed
===================

* Rounds of the router's clock repair judged by skew alone
  (``-no_timing``). At global route its own skew fell from 71.9 to 58.5 ps,
  but the spread over all registers on the global routes rose from 42.0 to
  48.0 ps, and after detailed routing the round was still taken back for
  hold.
* Gate copies alone, judged in a trial session on global routes: 48.7 ps
  against 52.0 ps with copies by 40 um clusters and 1,593 tree cells
  against 908. The estimate on placement read them worse (36.9 against
  33.4 ps), so it was no guide.
* A buffer driving the three west leaves of the result gate from 40 um,
  85 um, on R19a: 49.5 ps at SS and 35.7 ps at FF on the router's
  extraction.

6 Not checked
=============

The sign-off checks other than slack were not run on R19a or R19b, among
them clocks (slew and port skew), electrical, equivalence, DRC and LVS. The
clock pin slew at TT was read by a separate session on the sign-off's TT
parasitics, not by the sign-off's clocks check. The scan shift and
four-state simulations and the filled-track timing were not rerun. The
fast corner model of the balance is an estimate. R19b read -57.9 ps of
setup at global route after that stage's repair, against +18.2 ps before
the gates were copied, and recovered to +6.7 ps after the routed repair.
Its overflow at global route rose by 703 tracks.

The copied gates are not proven equal to the RTL. The equivalence job of
the flow, run on R19b's clock tree netlist instead of the placed one,
ended INCONCLUSIVE (exit 2) after 1,082 s with 10,216 registers without a
partner, and it was not run on an unchanged clock tree netlist to tell
whether the copies or the stage's other changes (scan reorder, repair)
cause that. The sign-off's equivalence check has not seen them.

7 Not landed
============

Neither change is in the flow. The sign-off run R23 had started on the
flow without them, neither covers the 30 ps budget at SS, and the copied
gates have no equivalence proof. Both were measured on R15's RTL and slice
placement, not on those of R23.
