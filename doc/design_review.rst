.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their fixes
.. ============================================================================

===============================
Karaka-IPRED design review
===============================

1 Result
========

The plan was reviewed by engineers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it
and reported the faults that they could show. The findings and their fixes
are given in the following table. R1 to R12 come from the first review of
the plan, S1 to S4 from a second review.

====  ===========================================  ========  ==========================================  ==========================================
No.   Failing case                                 Severity  Fix or reason for none                      Covered by
====  ===========================================  ========  ==========================================  ==========================================
R1    Template engine at 3 LANES and transform     High      Template engine at 24 filter lanes at 4     Bench run ``test=workload``; cycle runs at
      at 4 LANES multipliers miss                            LANES and 40 at 8 and 12 (run R43, for      LANES 4, 8 and 12 (``make lanes_cycles``);
      4 (28 + 64 / LANES) for LANES below 7                  the loop after a 4x4 SP), transform at      the vertical run at the three lane counts
                                                             max(32, 4 LANES) multipliers a stage; the   (``make loop_lanes``)
                                                             loader takes the next SP in the copy
                                                             cycle (run R44, for the loop after a 4x4
                                                             SP in the unit's top row)
R2    A 32x4 SP's 72-sample template predicted     High      Planned: template samples predicted as      RTL loop assertion in the random runs; it
      after the last row overruns the 28-cycle               soon as their references exist. Built in    fires, listed as open. The edges run
      loop                                                   part (R21, R27): prediction waits for no    passes it from R38 on, the malformed and
                                                             previous SP, and jobs that read late        reset_both runs from R27 on, and the
                                                             distance-3 entries run again in a second    ``test=shapes`` run (32x8 split in two,
                                                             pass. 18 SPs over 64 samples still take up  32x32 split vertically, unsplit 16x16 and
                                                             to 39 cycles on R44's RTL, most of them     32x32) from R21 on. Runs R09, R13, R16,
                                                             large SPs after small ones. R09, R13 and    R21 and R27 record the attempts, and R38
                                                             R16 were not landed. They cut the SPs over  the loop by SP shape
                                                             the bound from 51 to 34 and 32, and with
                                                             the shapes run counted from 55 to 24
R3    A residual buffer for a whole 32x32 SP       High      Buffer of two 64-sample SPs; larger SPs     ``test=random``; cycle counts by CU shape
      needs 16,384 flops                                     start on their first 64 residuals           (``make shapes_cycles``, run R12)
R4    ``rst_n`` in a write-back burst leaves the   High      ``rst_n`` also resets the line buffer's     ``test=reset_core`` in each burst phase
      line buffer taking a command as data                   channel, the decoder and the loop filter;
                                                             the parser waits for a unit header
R5    Bank = x[3:2] puts a 4x16 SP in one bank,    Medium    Bank = (x[3:2] + y[1:0]) mod 4              ``test=vertical`` cycle figure; RTL
      two writes a cycle                                                                                 assertion of one access per bank a cycle
R6    Mode 2 on a 16x4 template reads past the     Medium    References extend W + H + 4 from the        Model case ``modes`` against the RTL
      reference; the 4-tap filter was unstated               corner; the sharp 4-tap filter everywhere
R7    No template at the picture's first row or    Medium    Unavailable template blocks are left out;   Model case ``edges``
      column; cost undefined                                 with none left, candidate 0 alone
R8    ``rst_n`` while a gated group's enable is    Medium    Clock gate enable is the group enable OR    ``test=reset_both`` from a random start;
      low leaves that group unreset                          the synchronized reset                      four-state reset simulation
R9    A contiguous M7 band starves the M1 rails    Medium    Every third M7 track reserved across the    Floorplan check of reserved tracks;
      under it of power vias                                 block; power vias use the other tracks      sign-off IR drop
R10   Unit estimates below their own datapath      High      Estimates raised to about 58,000 cells;     Cell count by unit of the first
      counts                                                 LANES set by the first synthesis. It gave   synthesis, run R01
                                                             143,746 at 4 lanes, so LANES is 4 and the
                                                             planned size is corrected
R11   Port budgets left out clock-to-output and    Low       Budgets corrected; every port registered    Sign-off port budgets at every timing run
      setup                                                  at the edge
R12   Transform-bound CUs contradict the loop      Low       Stated as transform-bound, no target        Cycle counts of unsplit 16x16 and 32x32
      throughput claim                                                                                   CUs, ``test=shapes`` and ``make
                                                                                                         shapes_cycles`` (run R12)
S1    128x128 CTUs in Z order: the left columns,   High      None yet. The specification restricts the   Listed as open in the README
      the corners and the below-left of later                block to 64x64 CTUs arriving in raster
      units are wrong                                        order. Support needs four packed column
                                                             sets in the left template macro and saved
                                                             corners
S2    The line buffer holds back the write-back    High      An SP writing rows 61 to 63 starts only     ``test=lbstall``
      while the next unit overwrites rows 61 to              when the previous unit's write-back has
      63 in the banks                                        read them
S3    Block timing leaves out coupling to the      Medium    The routed database is also timed with a    ``make filled_tracks`` in the sign-off's
      frame-store bus in the reserved M7 tracks              wire on every reserved track, the           own checks. R15's layout missed setup by
                                                             coupling to it doubled at SS and left out   63.1 ps once the check was corrected
                                                             at FF. The last ECO repairs setup in that   (R22); R23 met setup by 6.2 ps and hold
                                                             state, and the Liberty views are timed in   by 11.3 ps with the tracks filled
                                                             it
S4    The effect of ``presetn`` alone on a unit    Medium    Clearing ENABLE, by write or by             ``test=reset_apb``
      in progress was undefined                              ``presetn``, stops acceptance of unit
                                                             headers only; the open unit finishes
====  ===========================================  ========  ==========================================  ==========================================
