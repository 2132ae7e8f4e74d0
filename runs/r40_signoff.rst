.. ============================================================================
.. r40_signoff.rst
.. Sign-off run with synthesis at max effort
.. ============================================================================

=============================================
R40 Sign-off run with synthesis at max effort
=============================================

1 Change
========

R38's netlist exceeded the sign-off's cell bar. Synthesis now runs at max
effort, which also builds at high and medium and keeps the best by its
estimate (commit ``a4492c2``). On R38's RTL it gave 142,201 cells, 25,259
um2 of cell area with the macros, and an estimate that misses the clock by
70 ps.

2 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``a4492c2`` and was stopped after 38 minutes of the
sign-off run, because of the three results below. The figures are given in
the following table against R38.

==========================================  ==================  ==================
Figure                                      R38                 R40
==========================================  ==================  ==================
Synthesized cells                           152,968             142,201
Starting utilization of R27's outline       55.26%              53.46%
Global route, setup / hold (flow)           +0.7 / +10.0 ps     +11.8 / +10.0 ps
Global route overflow                       938                 1,421
Bus rounds, setup with the bus              -130.0, -14.2 ps    -134.1, -25.8 ps
ECO, setup / hold with tracks open (flow)   +5.5 / +17.2 ps     +11.6 / +15.8 ps
Filled tracks, setup at SS (own check)      -2.1 ps             -20.4 ps
==========================================  ==================  ==================

The sign-off checks that ended before the stop passed: size, structure,
placement, grid, design, equivalence, crossings and LVS, with bench and
coverage open on the loop bound as their pending rows say. CI on the same
commit failed the floorplan check, because the smaller netlist filled
53.46% of the outline frozen for R27's netlist, outside 54 +- 0.5%, and
with it the fault run of that check, where the damaged outline then passed.

The filled tracks failed on predictor paths into ``slice_p1_q`` and
``slice_pred_q`` and on ``u_recon.slice_rec_q``. The repair of the second
bus round changed two cells and stopped. Its log gave the reason: room
was not short, with 14,126 um2 free, but further steps gained less than
their area cost, at a price of 2.8% of area for 1% of the period.

The overflow at global route grew in the transform's slice column beside
its west transpose macros (477 tracks against 109 in R37) and among the
predictor's registers between the west banks (392 against 81).

3 Trial T41
===========

From R40's shift-mode ECO database, the bus stage ran again with the
repair pricing a period at 20 times its share of the area (a layout hook,
commit ``77f5e02``). The second round read +1.6 ps with the bus instead of
-25.8, and the stage ended at +5.6 ps of setup and +17.1 ps of hold with
the tracks open, with 5,421 cells added and no router violation. The
filled-track check was not run on it.

4 What followed
===============

R41 runs ``make signoff`` with the outline derived again for this netlist
by the rule of R27 (277.344 x 173.340 um, 53.96%) and with the bus rounds'
area price.
