.. ============================================================================
.. r39_bump_placement.rst
.. Static IR drop at other placements under the bumps
.. ============================================================================

======================================================
R39 Static IR drop at other placements under the bumps
======================================================

1 Cause
=======

The sign-off's IR check feeds the supply at points under an assumed bump
grid, 16 um bumps on a 50 um checkerboard with the first VDD bump at
(25, 25) um from the block's origin. R11 failed at 2.36% VDD and 2.05%
VSS until bumps that overlap the die edge were counted, so the verdict
depends on where the block sits against the grid, which the requirements
do not fix. The feed script ``scripts/power_sources.tcl`` now takes a
shift of the grid (``SOURCES_SHIFT_X``, ``SOURCES_SHIFT_Y``, in um) and a
swap of VDD and VSS (``SOURCES_SWAP``), with today's grid as the default.

2 Run
=====

R37's layout was rebuilt from commit ``46f0ddc``, and the feed was written
for each half-pitch placement into a scratch configuration that differs
from ``signoff/ipred.toml`` only in the feed file that it includes. Each
ran alone, as ``signoff run --only ir -j 2``, in about 35 minutes. The
results are given in the following table.

========================  ======  ======  ========================================
First VDD bump (um)       VDD     VSS     Verdict
========================  ======  ======  ========================================
(25, 25), as signed off   1.67%   1.51%   pass
(75, 25)                  1.52%   1.60%   pass
(25, 50)                  1.87%   1.81%   pass
(75, 50)                  1.81%   1.94%   pass
(50, 25)                  1.74%   2.45%   fail, VSS at ``u_recon.u_rbank[1]``
(100, 25)                 2.37%   1.84%   fail, VDD at ``u_recon.u_rbank[1]``
(50, 50)                  2.31%   2.23%   fail, both
(100, 50)                 2.16%   2.41%   fail, both
========================  ======  ======  ========================================

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2126 s
           fail drop/VSS: 2.448 % (at most 2), 17.1 mV at u_recon.u_rbank[1].u_ram (269.2, 151.824)

Every placement with the columns half a pitch off fails at the north-east
bank, because it loses the bump column 3.6 um inside the east edge. The
specification, section 11, now states the grid and the placement that
chip integration must keep: columns at x = 25 + 50k um, either net at
(25, 25) um, rows at y = 25 + 50k or 50k um.

3 Not done
==========

The power grid was not changed, so the block does not meet 2% at every
placement, and offsets between the half-pitch steps were not run. The
top's own drop adds to these figures. The figures come from R37's layout;
R40's grid and macros are placed by the same scripts.
