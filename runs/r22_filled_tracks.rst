.. ============================================================================
.. r22_filled_tracks.rst
.. Filled-track timing corrected, ECO with the bus
.. ============================================================================

==================================================
R22 Filled-track timing corrected, ECO with the bus
==================================================

1 Run
=====

The filled-track check (design review, S3) had passed on R15's layout with
+16.7 ps of setup at SS. Before the hand-off views were put on the same
footing, the check was run again on a rebuild of R15's layout, whose
``final.def`` is the same to the byte, and its SPEF was read back in
OpenROAD with and without the coupling factor. The factor turned out to do
nothing, so the check was rewritten, and an ECO stage was added that
repairs setup with the bus drawn in. The trials of that stage ran on the
R21 RTL (commit ``b9b2278``), first with R15's slice placement and then
with R18's, from the func-mode ECO's database at four threads.

2 Cause
=======

The check drew the bus, extracted, and read the SPEF with a coupling
reduction factor of 2 at SS. R15's layout read +30.7 ps with the tracks
open both with the factor and without it, so the timer did not apply it.
The 14 ps that the check lost with the tracks filled came from the bus's
coupling at its plain value.

With every coupling to the bus taken to ground on its victim at twice its
value, and the block's own couplings left as extracted, R15's layout reads
-63.1 ps at SS. The sign-off's extraction gives 15.2 pF of coupling to the
bus over 64,117 pairs, and the router's 13.8 pF. Each free M7 track lies
beside a reserved one, so every M7 wire of the block couples to the bus.
The clock trunks take up to 23 fF each. Doubling only the clock nets'
coupling gave +10.4 ps on the clk paths, and only the data nets' -56.9 ps,
so most of the loss is on long data nets. The worst paths run into the
transform's slice registers, whose last net alone took 89 ps.

3 Change
========

* ``scripts/filled_tracks.tcl`` folds each coupling to the bus onto its
  victim at the corner's factor, 2 at SS and 0 at FF, in a copy of the SPEF,
  and takes the bus out before the timer reads it. Func mode holds
  ``scan_en`` and ``scan_mode`` low, as the sign-off's mode does. The fold
  is ``flow/frame_store_bus.tcl``.
* The Liberty views are timed the same way, one corner a run, while the
  hand-off SPEF, netlist, LEF and SDC stay with the tracks open.
* A new stage, ``eco_bus``, follows the func-mode ECO. In each of two rounds
  it draws the bus, extracts, takes the bus out, folds its coupling on the
  slow corner's parasitics, repairs setup by sizing and buffering without
  threshold swaps, and routes the changed nets again. Hold is then repaired
  on the plain extraction.
* The SLVT cells with the most setup slack go back to LVT where the share
  is over 25%, with no new routing since the flavours share a footprint.
  The R21 RTL with R18's slices ended the func-mode ECO at 25.3%.

4 Results
=========

The filled-track check before and after is given in the following table.
Flow slack is the router's own extraction with the tracks open.

=============================  ===========  ===========  ===========  ==========
Layout                         Bus rounds   Flow setup   SS filled    FF filled
=============================  ===========  ===========  ===========  ==========
R15, old check                 none         +10.4        +16.7        +1.6
R15, corrected check           none         +10.4        -63.1        +11.6
R21 RTL, R15 slices            one          +5.1         -34.9        +8.3
R21 RTL, R15 slices            two          +5.9         +1.3         not run
R21 RTL, R18 slices            two          +5.4         +6.2         +11.3
=============================  ===========  ===========  ===========  ==========

On the last layout the router read -124.4 ps with the bus before the first
round and -1.2 ps before the second. The stage added 657 cells, returned
383 SLVT cells to LVT (25.0%), and ended with hold at +12.3 ps and no
routing violation. Each round routes again about 6,960 nets, the victims
whose parasitics it replaced, although their pins do not change.

5 Not checked
=============

The trials were not signed off. The sign-off run R23 builds the same
flow from a clean checkout at eight threads, so its layout differs from
the trials'. The router's extraction reads the bus's effect about a tenth
worse than the sign-off's, which the check uses (-70.2 against -63.1 ps on
R15's layout). The filled-track Liberty views were written only on R15's
layout in these trials, and their arcs were not compared with the open
ones.
