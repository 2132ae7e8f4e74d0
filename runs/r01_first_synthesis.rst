.. ============================================================================
.. r01_first_synthesis.rst
.. First synthesis: cell count by unit and the LANES setting
.. ============================================================================

================================
R01 First synthesis and LANES
================================

1 Purpose
=========

The plan sets ``LANES`` after the first synthesis, to the setting from 4 to
12 that comes nearest 50,000 logic cells (design review, R10). Both counts
were taken with the project's synthesis script at the SS corner with LVT
and SLVT cells, the full RTL with all ten macros, and the functional SDC.

2 Result
========

The cell counts by unit are given in the following table. The eight-lane
count is that of the loop RTL as first integrated (its author's synthesis
with the same script); the four-lane count is from commit ``e5ab9c0``'s RTL
with ``IPRED_LANES=4``.

===========  =========  ==========  ===========  ==========
Unit         Plan, 8    LANES 8     LANES 4      Share at 4
===========  =========  ==========  ===========  ==========
u_seq        5,000      7,635       7,559        5%
u_tce        14,000     44,500      42,066       29%
u_apred      14,000     60,600      46,223       32%
u_itx        20,000     43,319      43,867       31%
u_recon      5,000      5,100       3,987        3%
Block        58,000     about       143,746      100%
                        161,000
===========  =========  ==========  ===========  ==========

At four lanes the synthesis estimate, before any repair, has a worst slack
of -158.6 ps and a total of -145.7 ns, most of it in the template engine's
filter stage and the reference array's write paths.

3 Decision
==========

``LANES`` is set to 4, the setting nearest the planned size. The template
engine and the transform keep their eight-lane size below eight lanes, so
the count falls only by the predictor lanes and adders. The block is still
2.9 times the planned 50,000 cells. As the review's R10 fix foresees, the
planned size is corrected to the measured count. It stays under the
specification's ceiling of 100,000 cells times 1.5 for the synthesized
netlist, by 4%.

The largest contributors are the template engine's 24 filter lanes with
their window selects, the predictor's reference array of 3,520 flip-flops
and its two projectors, and the transform's 64 multipliers with their
coefficient tables. Reducing them is listed as open in the README.

4 Throughput at four lanes
==========================

The workload run of the bench at four lanes gives ``isp_unit_cycles`` 163
against the goal of 4 (28 + 64 / 4) = 176, and the vertical variant 173.
