.. ============================================================================
.. r38_reference_order.rst
.. Reference order, held-over corners and the left-edge loop
.. ============================================================================

=============================================================
R38 Reference order, held-over corners and the left-edge loop
=============================================================

1 Cause
=======

Directed simulations of R37's RTL (frozen at ``da16a73``) found four
faults, each now a case of the bench:

- ``late_reference`` (lbstall run). The predictor's held copy lets the
  loader take an SP while the SP two places before it still waits for its
  residuals. The loader captures from the adders only the SP just before,
  so it read that older SP's samples from the banks before they were
  written. The first wrong beat gave 779 where the model gives 541.
- ``corner`` (modes run). The parser took a held-over unit's above-left
  availability from the previous header's ``avail_above`` bit, not from
  the previous unit's effective above availability, so a held-over unit
  after a held-over unit predicted from a corner that was never read.
- ``unit_ended`` (malformed run). The above-left corner was copied into
  registers only at a unit's first SP, so a held-over unit after a unit
  that error UNIT ended before any CU took the corner of the unit before
  that, or zeros after a reset. All 64 beats of the unit were wrong.
- ``left_edge`` (vertical run). A 16x4 SP at the unit's left edge after
  the four 4x4 SPs of the CU before took 31, 31 and 29 cycles against the
  bound of 28, because its left column comes from the left-template macro
  one row pair a cycle.

Each case failed on R37's RTL and passes after the changes below, at four
and at twelve lanes.

2 Changes
=========

- Loader: a 3-bit count of the SPs copied to the predictor that have not
  left the adders. Bank reads wait while it is above one. An assertion
  fires if an SP reaches the adders without having been copied.
- Parser: ``ctx_above_left`` takes the previous unit's ``ctx_above``.
- Sequencer and loader: the sequencer sends a unit end pulse, with bit 0
  of the unit column, when the unit's write-back starts and its own
  line-buffer reads are done. The loader copies the corner on it, so a
  unit without an SP makes its copy too, and takes no descriptor while a
  copy runs. The other per-unit state that the loader takes at a unit's
  first SP follows only units with SPs, and the parser already clears the
  left availability after a unit without one.
- Template macros: the above-line macro holds a second copy of both
  left-column halves in its words 0 to 31 and 96 to 127, written by the
  same queue pop. SPs at the left edge below the unit's top row read a
  second row pair a cycle from it.

The figures of the bench at each lane count are given in the following
table, before and after.

=====  ===================  =================  ===================
Lanes  ISP cycles a CU      Bench cycles       Vertical cycles a CU
=====  ===================  =================  ===================
4      146 to 145           7,090 to 7,075     162 to 161
8      131 to 131           6,388 to 6,387     137 to 136
12     131 to 131           6,376 to 6,375     131 to 131
=====  ===================  =================  ===================

The shapes run keeps every beat and no loop over 28. Loops over 28 in the
random runs fell from 11 to 10 at four lanes, the worst from 43 to 40
cycles, and the edges run now passes at four lanes. ``make loop_trace``
gives the loop by SP shape and ``make port_latency`` the latency from the
adder to the sample port, both in the specification, section 6.1. At eight
lanes, which the block is not built with, the ``left_edge`` case still has
ten 16x4 loops of 29 cycles, and the edges and reset_both runs have 4x32
loops of 34. ``make mutant_proofs`` passes, with the mutant 94 harness
following the loader's new ports and lines.

3 Views and supply feed
=======================

The hand-off LEF blocked every reserved M7 track, because the abstract
writer copies the reserved-track obstructions into OBS. The abstract is
now written in a views run of its own, which removes them, and ``make
views`` checks that no M7 shape comes within one spacing of a reserved
track (``make abstract_check``, with ``make abstract_check_fault`` failing
on an abstract with the obstructions kept and on one with a single track
blocked). Merged shapes also close the tracks, so M7 is taken as drawn and
the other layers merged, in 8.7 MB. On a rebuild of R37's layout all 1,452
tracks are open, against none before.

The IR check's feed file was written for the first outline. ``make
signoff`` now writes it from the routed outline before the sign-off run.
On R37's layout the new feed gives the same 1.67% VDD and 1.51% VSS. Run
R39 gives the drop at other placements under the bumps.

4 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` ran on a fresh
clone of commit ``08158ac`` and was stopped after 50 minutes, in the
sign-off run, because two results ruled it out:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 53 s
           fail cells: 1.5257e+05 cells (at most 1.5e+05), buffers and ties aside
   filled_tracks: corner SS, max slack -2.1 ps with 1452 reserved tracks filled

Synthesis at high effort kept its medium build, 152,968 cells with the
clock missed by 82 ps in its estimate, where R37's RTL gave 144,781 cells
missed by 1 ps. The template cost engine and the transform, which did not
change, grew by about 4,000 and 2,000 cells, so this is the draw of the
build, not the new logic. The last ECO then met setup with the tracks open
(+5.5 ps in the flow), but the bus rounds read -130.0 and -14.2 ps, with
the SLVT share at its cap of 25.0%. The worst ends were the above-line
macro's write data and the sequencer's line-buffer data register, whose
paths now also pass through the queue pop. The filled-track check, run on
the routed DEF beside the sign-off, read -2.1 ps at SS.

The checks that ended before the stop were structure, placement, design,
grid, LVS, equivalence and crossings, which passed, and bench (14 of 16),
with random seeds 1 and 2 open on the loop bound.

5 Trials
========

None of these was landed:

- Bus rounds until the slack with the bus reaches 5 ps, at most four, from
  R38's ``eco_shift`` database: rounds 3 and 4 read -14.0 ps, so the
  repair could not move those paths with the thresholds kept.
- Synthesis at high effort with four tries: the medium build stood,
  152,968 cells. High effort with the goal area: the same.
- Synthesis at max effort: 142,201 cells, missed by 70 ps in the
  estimate, in about three minutes. It was committed (``a4492c2``) and run
  as R40.
