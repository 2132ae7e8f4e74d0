.. ============================================================================
.. r42_signoff.rst
.. Sign-off run with the views' own constraints
.. ============================================================================

================================================
R42 Sign-off run with the views' own constraints
================================================

1 Changes
=========

R41's layout and RTL were kept. Three changes followed it, none of which
reaches the layout:

- The Liberty views read ``constraints/views.sdc``, the functional
  constraints with ``set_driving_cell`` left out, in place of
  ``set_drive 0`` after the functional constraints (commit ``15edb03``).
  ``set_drive 0`` left the driving cell on the inputs in the timer. On
  R41's routed database at FF, the clock port showed 2.25 ps of delay and
  8.73 ps of slew with the functional constraints, and none with the new
  ones.
- The floorplan check reads the slice placement by default (commit
  ``9fc701b``). CI failed on R41's commits, because on the global
  placement the orientation step found the cells on the left-template
  macro's data nets 2.4 um west of its centre, while its pins face east.
  The placer leaves the write-data drivers in the channel between the two
  template macros, 14.7 um west of the centre, and slice placement then
  sets the port registers in line with the pins, 14.2 um east.
- ``make mutant_proofs`` and ``make corner_margin`` cover survivor 93 and
  the corner copy at a unit's end (commits ``be79721`` to ``79faa7c``).

The orientation step at each stage of R41 gave the following means of the
cells on the macro's data nets, east of its centre.

=====================  ===========  ===========  ===========  =======
Stage                  Read data    Write data   All          Step
=====================  ===========  ===========  ===========  =======
Global placement       +15.0 um     -14.7 um     -2.4 um      fail
Slice placement        +44.3 um     +14.2 um     +26.7 um     pass
Detailed placement     +44.3 um     +14.1 um     +26.6 um     pass
Routed (eco_bus)       +44.3 um     +11.2 um     +30.4 um     pass
=====================  ===========  ===========  ===========  =======

2 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``9fc701b``, with an empty home folder. The layout took
about 20 minutes and the sign-off run 71. The synthesized netlist and the
routed DEF are identical byte for byte to R41's, and so is every figure of
the sign-off's report:

.. code-block:: text

   SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 1763 s
   PASS  ir           2 of 2 items passed, 2545 s
   PASS  mutants      2 of 2 items passed, 4229 s

The Liberty views that the run wrote with the new constraints are
identical byte for byte to R41's, which were written after
``set_drive 0``. The timing model therefore never counted the driving cell.
The fast view's clock-to-output is the fast corner's, 285 ps from ``clk``
to ``smp_valid`` at the smallest slew and load against 542 ps in the slow
view.

The project's own checks gave R41's figures and passed, and each fault run
failed as it must, with ``sign-off: 0 steps failed`` after 150 minutes in
all: the abstract with 1,445 of 1,445 reserved M7 tracks open, the scan
shift of 16 chains of 1,570 to 1,571 flops, the four-state resets, the
clock report (24.5 ps of skew at SS and 24.7 ps at FF), the shapes run
with no loop over 28, the filled tracks (+10.1 ps of setup at SS and
+14.6 ps of hold at FF), the slice report and the floorplan check on the
routed design.

Outside the run, on commit ``08f0577``, ``make corner_margin`` at 4 and at
12 lanes passed every bench run and the shapes run with no violation, with
the smallest margins of 23 cycles from a copy read to the next unit's
write into its slot and 9 cycles from the copy to the next unit's first
SP. ``make corner_margin_fault`` failed each of its four runs on its own
message. ``make mutant_proofs`` passed all seven harnesses, m93_loader in
1,296 s, and each fault task failed as it must. The sign-off's draw counts
93 as a survivor still.

3 Not done
==========

The overflow at global route stays at 829 tracks, and the loop bound for
SPs over 64 samples still holds bench and coverage open. The orientation
step still fails on the global placement, which CI no longer reads. The
three facts of the sequencer's order at unit_end that the mutant 93 proof
assumes are asserted over the bench's runs, not proved.
