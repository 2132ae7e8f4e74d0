.. ============================================================================
.. r24_clock_skew.rst
.. Clock skew over all registers on the present flow
.. ============================================================================

=====================================================
R24 Clock skew over all registers on the present flow
=====================================================

1 Runs
======

Both runs are ``make gds THREADS=4`` on R23's netlist. R24a rebuilt R23's
placement, whose ``detail_place.def`` came out the same to the byte, and
R24b started from it. Each run was followed by
``signoff run signoff/ipred.toml --only equiv,slack,clocks,electrical``
with an output folder of its own, and by ``make clock_report`` on the
parasitics of that run (``CLOCK_SPEF_SS`` and ``CLOCK_SPEF_FF``).

* R24a, commit ``c1da82a``: the two changes of R19 ported onto the present
  flow. The clock tree stage copies each clock gate whose registers spread
  wider than 60 um, and the detailed route stage resizes clock buffers on
  the router's own extraction, with FF modelled from SS. A settings file
  held one more, unused variable while its ECO stages ran.
* R24b, commit ``f9e819b``: the balance judged in OpenROAD on the
  sign-off's extraction at both corners, and gates copied only above 90 um.
  It rebuilt from the clock tree stage, and the detailed route stage once
  more after the balance had been made faster.

2 Cause
=======

R24a met the stage budget at both corners (24.9 ps at SS, 21.6 ps at FF),
but its global route overflowed by 10,212 tracks against R23's 6,019. The
28 split gates gave 44 copies, 14 of them of the transform's lane gates,
and the tree grew from 1,026 to 1,278 cells. Binned by 25 um, the router's
congestion report adds 4,037 tracks of overflow to R23's, 3,577 of them in
the transform's slice columns between x = 25 and 100 um, where those copies
and their subtrees stand.

The clock report on R24a read at SS:

.. code-block:: text

   clk    all          24438    305.9    319.0    330.8     24.9
   clock_report: clk earliest 305.9 ps at u_apred.u_pred.slice_p1_q[25]$_DFF_P_/CLK, latest 330.8 ps
     at u_seq.u_coef_port.u_queue.g_entry[1].value[24]$_SDFF_PP0_/CLK

The earliest registers at SS hang on the root buffers of the copies of
``u_f_cg`` and ``u_b_cg`` at the north edge (220, 150 um), 1 to 4 um from
their copy. The latest are those of the coefficient queue's gate copies at
(72, 30 um) and of a parser gate copy, at 328 to 331 ps, together with
ungated leaves at x = 163 to 188 um and the transform's accumulate gate
copies.

At FF the latest were the leaves of the ``u_held_cg`` copy (up to 202.4 ps,
20 to 41 um from the copy) and the 42 flops on the root buffer of
``u_seq.u_parser.u_tx_cg`` at the west edge, which spread from 194.3 to
201.6 ps within the one net. The balance had read 25.2 ps at SS and 18.7
ps at FF by its model, against 24.9 and 21.6 ps on the final layout. On
R24a's final layout the router's extraction places each register 5.0 to
11.9 ps earlier than the sign-off's (7.6 ps on average), and on R23's 0.4
to 7.7 ps, so a balance on it works with an error as large as what it has
to gain.

3 Change
========

* The balance runs in an OpenROAD session, which the detailed route stage
  calls on its DEF. It extracts with the platform's RC rules and layer
  values, which gave R23's sign-off SPEF the same but for its date line,
  reads back the clock nets alone, and times SS and FF each in a scene of
  its own. On R23's layout it read 37.8 ps at SS and 39.6 ps at FF before
  any resize, against the clock report's 37.8 and 39.9. The stage applies
  the resizes it returns and routes them. R24b's balance took 268 s.
* Gates are copied only where their registers spread wider than 90 um. A
  trial of the clock tree and global route stages at 90 um gave 15 gates
  with 18 copies (3 in the transform) and 5,754 tracks of overflow, and
  R24b rebuilt the same.
* The specification (section 8) says that the layout copies such gates.
  The sign-off's equivalence check proves the copies in both runs.

The balance of R24b reported:

.. code-block:: text

   clock_balance: 1222 leaves, clk spread 31.1 ps at SS and 24.3 ps at FF, after 187 s
   clock_balance: 51 resizes in 3 passes, clk spread 31.1 to 24.0 ps at SS, 24.3 to 22.3 ps at FF

4 Results
=========

The figures before and after are given in the following table. Skews are
the clock report's over all registers of clk on the sign-off's
parasitics, and timing is the sign-off's unless the router is named.

===========================================  ==============  ==============  ==============
Figure                                       R23             R24a            R24b
===========================================  ==============  ==============  ==============
clk skew, SS                                 37.8 ps         24.9 ps         26.7 ps
clk skew, FF                                 39.9 ps         21.6 ps         26.7 ps
Port registers from the mean, SS / FF        20.4 / 23.2 ps  10.0 / 10.2 ps  11.6 / 7.1 ps
pclk skew, SS / FF                           3.2 / 3.5 ps    3.5 / 3.8 ps    1.1 / 1.0 ps
Setup, func at SS                            +15.5 ps        +5.0 ps         +30.9 ps
Hold, worst mode at FF                       +3.7 ps         +11.7 ps        +11.8 ps
Sign-off slack items                         36 of 36        36 of 36        36 of 36
Sign-off electrical items                    13 of 13        13 of 13        13 of 13
Sign-off clocks items                        13 of 13        not finished    13 of 13
Clock pin slew at TT, worst (clocks)         48.0 ps         not known       37.7 ps
Sign-off equivalence items                   6 of 6          6 of 6          6 of 6
Global route overflow, tracks                6,019           10,212          5,754
Router violations, antenna nets              0, 0            0, 0            0, 0
Setup / hold after the ECOs, router          +5.4 / +12.3    +6.0 / +12.0    +17.3 / +12.0
Clock gates split, copies added              none            28, 44          15, 18
Clock tree cells                             1,026           1,278           1,475
SLVT share                                   25.0%           24.3%           25.0%
Design area after the ECOs                   29,035 um2      29,027 um2      29,629 um2
===========================================  ==============  ==============  ==============

The sign-off run on R24b ended as follows.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 98 s
   PASS  electrical   13 of 13 items passed, 1212 s
   PASS  slack        36 of 36 items passed, 1216 s
   PASS  clocks       13 of 13 items passed, 2874 s
   figures: period_ns=0.943 setup_slack_ns=0.030932 hold_slack_ns=0.011762
   SIGNOFF PARTIAL ipred (not signed off): 4 passed; not run: lock, design, bench, ...

Its figures also give ``clock_skew_ns`` 0.0267, ``port_skew_ns`` 0.0116
and ``clock_slew_ps`` 37.7.

R24b meets the 30 ps register-stage budget of the Karaka-IPRED
specification (section 9) at SS and FF over all registers. The balance
read 24.0 and 22.3 ps, and the routed repair and the ECO stages that follow
it add 2.7 ps at SS and 4.4 ps at FF. The latest registers at both
corners are the leaves of ``u_tce.g_slot[0].u_slot.u_w_cg`` at the east
edge, 25 to 53 um from the gate, which is not copied at 90 um. They stand
at up to 322.8 ps at SS and 200.0 ps at FF, although the balance took all
15 leaf drivers of that gate to BUFx12f and its root buffer to BUFx16f.
The earliest at both corners are ungated leaves between x = 143 and 213 um.

5 Not checked
=============

The sign-off's clocks check on R24a was stopped before it ended, so that
R24b's sign-off could run, and R24a's clock pin slew and port skew at
sign-off are not known. DRC, LVS, IR drop, crossings, the bench, the
gate-level simulations and mutants were not run on either layout, nor were
the scan shift, four-state reset, filled-track, slice and floorplan checks
and the hand-off views. ``make equiv`` (the placed netlist against the
RTL) passed, on a placement unchanged from R23.

The global route of R24b repaired 5,849 cells against R23's 2,278, and the
design area rose by 594 um2 (2%). The func-mode ECO of R24b ended at
-7.6 ps of hold in the router's timing, which the bus stage's hold repair
took to +12.0 ps. The span of 90 um rests on two global routes, at 60 and
90 um, and was not varied further. Overflow on one placement has moved by
hundreds of tracks between runs before (R19b), so 5,754 against R23's
6,019 is no gain that the span can claim. The balance acts before the
routed repair, so the 2.7 to 4.4 ps that the later stages add are not
balanced. On R23's layout, whose spread is wider, a pass of the balance
had not ended after five minutes, and a stage with such a spread would
take much longer than R24b's. The balance read R23's FF spread 0.3 ps
below the clock report, which was not explained.

The balance stops when the SPEF holds fewer clock nets than the design. It
did so once on R23's layout, while the dots that the SPEF escapes in names
were not yet allowed for.
