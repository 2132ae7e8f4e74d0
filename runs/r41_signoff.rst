.. ============================================================================
.. r41_signoff.rst
.. Sign-off run of R38's RTL in its own outline
.. ============================================================================

================================================
R41 Sign-off run of R38's RTL in its own outline
================================================

1 Changes
=========

R40 missed setup with the reserved tracks filled, because the repair of
the bus rounds declined the steps that its predictor paths needed, and
its netlist filled 53.46% of R27's outline. Two changes followed:

- The setup repair of the bus rounds prices a period at 20 times its share
  of the area (layout hook, commit ``77f5e02``). Trial T41 in R40's record
  took the second round from -25.8 to +1.6 ps on R40's database.
- The outline was derived again for R38's RTL by the rule of R27:
  277.344 x 173.340 um, a core of 275.184 x 171.180 um, 1.6000:1 at 53.96%
  (commit ``5df264c``). The macro, pin, grid and slice scripts place
  everything by query, so nothing else changed.

2 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``5df264c``, with an empty home folder. The layout took 26
minutes and the sign-off run 74. The verdict was:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  size         2 of 2 items passed
           cells: 1.4158e+05 cells (at most 1.5e+05), buffers and ties aside
   OPEN  bench        14 of 16 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.012405 ns, u_tce.g_slot[1].u_slot.w_tap[210] to
           u_tce.g_slot[1].u_slot.e_pred[69]
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.5921 % (at most 2), 11.1 mV at u_apred.u_tmpl.u_tmpl_left.u_ram
   PASS  mutants      2 of 2 items passed
           all: 29 of 30 caught; control: 16 of 20 caught

The figures are given in the following table against R37.

==========================================  ==================  ==================
Figure                                      R37                 R41
==========================================  ==================  ==================
Synthesized cells                           144,771             142,201
Outline (um)                                278.640 x 174.150   277.344 x 173.340
Global route overflow                       425                 829
Bus rounds, setup with the bus              -113.4, +9.1 ps     -84.8, +6.4 ps
Setup, worst of both modes (sign-off)       +20.5 ps            +12.4 ps
Hold, worst of both modes (sign-off)        +15.1 ps            +15.3 ps
Filled tracks, setup at SS                  +12.2 ps            +10.1 ps
Filled tracks, hold at FF                   +10.4 ps            +14.6 ps
Open tracks, setup at SS and hold at FF     +19.8 / +15.1 ps    +14.3 / +15.3 ps
Clock report, clk, SS and FF                23.4 / 21.4 ps      24.5 / 24.7 ps
Clock slew at TT (sign-off)                 41.1 ps             43.7 ps
Static IR drop, VDD and VSS                 1.67% / 1.51%       1.59% / 1.52%
Placed cells                                176,508             184,674
Cell area                                   25,081 um2          25,904 um2
Power, workload                             101.8 mW            102.8 mW
SLVT share (floorplan check)                23.2%               25.0% of 184,556
==========================================  ==================  ==================

The worst setup path is in the template cost engine, as in R37. Random
seeds 1 and 2 stop on the loop assertion, as their pending rows say, and
the other ten bench runs pass, the directed cases of R38 among them. The
mutant draw of R38's RTL leaves 6, 93, 95, 105 and 108. Four are the sites
of R27's 5, 94, 104 and 107, which ``make mutant_proofs`` covers. Survivor
93 is new: it inverts the condition on which the loader takes the corner
registers from their copy at a unit's first SP, and no test yet tells it
apart, so it is listed as open.

The project's own checks passed, and each fault run failed as it must:
the views, with 1,445 of 1,445 reserved M7 tracks open in the abstract;
the scan shift of 16 chains of 1,570 to 1,571 flops; the four-state
resets on the RTL and the netlist; the clock report; the shapes run, with
no loop over 28; the filled tracks; the slice report (0.000 um worst of
4,416 registers); and the floorplan check on the routed design. The
supply feed that the run wrote from the routed outline differs from the
committed one, which was written for R27's outline, and is committed after
the run.

3 Not done
==========

The overflow at global route stays open, now 829 tracks, most in the
transform's slice column beside its west transpose macros and in the
template cost engine at the south edge. CI on this commit fails the
floorplan check on the global placement, where the cells on the
left-template macro's write-data nets lie 14.7 um west of its centre on
average and those on its read-data nets 15.0 um east, so their mean falls
2.4 um west of a macro whose pins face east. After slice placement the
check passes. The Liberty views' run keeps the driving cell on the input
ports (``set_drive 0`` does not replace it in the timer), which on R37's
rebuilt layout added 3.9 ps of delay and 15.8 ps of slew at the clock
port, and was not changed here.
