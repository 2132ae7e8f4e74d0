.. ============================================================================
.. r32_loop_limit.rst
.. Loop bound against the single reference array
.. ============================================================================

=================================================
R32 Loop bound against the single reference array
=================================================

1 Run
=====

After five attempts (R09, R13, R16, R21 and R27), 11 SPs of random seed 1
still miss the 28-cycle loop bound (specification, section 6.1, and design
review, R2). This run measured where their cycles go, to size a fix before
a sixth attempt. The RTL of commit ``50e0b3a``, which is that of R27, was
copied to a scratch folder in which the loop assertion printed each loop
and the loader printed its events: accept, reads done, engine start and
end, copy to the predictor, and the first and last group of each SP at the
adders. Random seeds 1 and 2 and the edges run were simulated at four
lanes. The reference array was then synthesized alone to price a second
one. Nothing of the scratch copy was committed.

2 Where the cycles go
=====================

The loader holds one SP in the reference array until the predictor copies
it. The template engine reads the array until it has issued its last job,
so the copy, and with it the next SP's first read, waits for the engine.
For an SP B after an SP A, the events give

   loop = reads(B) + wait(B) + engine(B) + 3 - groups(A)

where reads(B) runs from B's accept to its last read word, wait(B) is up
to three cycles before the engine starts, engine(B) is the engine's issue,
and groups(A) is the number of A's groups at the adders, 4 for a 4x4 SP
at four lanes. The 12 cycles from the copy to the first group at the
adders appear on both sides and cancel. The 11 SPs over the bound in
random seed 1 are given in the following table, all of which fit the
formula exactly. Random seed 2 has the same 11 SPs with the same figures.
The last column is the time that A's array spent after A's own reads were
done, waiting for A's captures and for A's engine.

======  ==========  ==============  ========  ========  =========
Loop    SP A        SP B at (x4,    Reads     Engine    A after
                    y4)             (B)       (B)       its reads
======  ==========  ==============  ========  ========  =========
43      4x4         32x4 (0, 8)     23        19        17
41      8x4         32x4 (0, 7)     25        19        20
38      4x4         32x4 (8, 9)     20        19        17
37      4x4         16x8 (8, 0)     25        13        17
35      4x4         32x4 (8, 4)     17        19        17
35      4x4         32x4 (8, 12)    17        19        17
35      4x4         8x16 (0, 4)     21        13        17
33      4x4         32x4 (8, 11)    12        19        10
31      8x4         16x8 (0, 6)     21        13        15
31      8x4         8x16 (8, 0)     23        13        15
30      4x4         32x4 (0, 9)     12        19        17
======  ==========  ==============  ========  ========  =========

Every one is the first SP of a CU of 128 samples after a CU of 16 or 32.
Within the bound, reads and engine together may take 25 cycles plus A's
groups, so 29 after a 4x4 SP. The engine alone takes 19 cycles for a 32x4
SP and 13 for a 16x8 or 8x16 one. The reads take 12 to 25 cycles, because
the 40-entry column and the three rows of about ten words each come at
four words a cycle from the banks, or at two rows a cycle from the
left-column memory at the unit's left edge. No change to the order of the
reads or to the engine's start can bring a 32x4 SP after a 4x4 one within
the bound while the reads wait for the copy.

3 What a fix costs
==================

With a second array, B could be read while A is still in the first,
starting once A's own reads are done. Taking the last column of the table
off each loop gives 13 to 26 cycles, all within the bound. This assumes
that B's reads and engine take as long as they do now, and it was not
simulated. The edges run's 4x32 SP below a 4x16 one (33 cycles, R27) fits
the formula with 14 cycles of reads and 13 of wait, which is the engine
waiting for the previous SP's rows at distance 3. A second array does not
shorten that wait, so this SP is not covered.

The reference array was synthesized alone at the clock's period, with the
block's libraries and cell restrictions, and gave the figures in the
following table against what R31 leaves under the limits.

===============================================  ===============  ===============
Figure                                           Reference array  Left under the
                                                                  limit (R31)
===============================================  ===============  ===============
Cells                                            13,838           5,807 under the
                                                                  sign-off's
                                                                  150,000
Registers                                        3,520            n/a
Area                                             2,052 um2        about 8% of
                                                                  R27's 25,487 um2
===============================================  ===============  ===============

A second array with its select into the engine and the predictor would
add about 14,000 to 17,000 cells, two to three times the room left under
the sign-off command's cell bar, and would fill the outline that was
fixed at RTL freeze to about 58% at the start, against 54%. The fix
therefore needs either about 9,000 cells taken out elsewhere first, or a
larger cell bar and outline. Neither is within this project's reach
without the specification's owner, so the loop bound stays open, and the
bench and coverage rows stay pending with it.

4 Coverage with assertions off
==============================

Coverage cannot be measured by the sign-off while random seed 1 stops on
the loop assertion, and the figure in the pending rows dated from the RTL
before R21. The bench was therefore built on the RTL of commit ``50e0b3a``
with the sign-off's simulator flags and line coverage, plus ``--no-assert``,
and its 12 runs were simulated with the sign-off's seed and period. Every
run passed its data comparison. The merged coverage of the files in
``rtl/`` is given in the following table.

==================  ===============  ===============  ======================
Points              Hit              Total            Without itx_matrix.sv
==================  ===============  ===============  ======================
Line                598 (96.9%)      617              587 of 589 (99.7%)
Branch              908 (97.0%)      936              902 of 914 (98.7%)
==================  ===============  ===============  ======================

Of the 47 points missed, 33 lie in the functions of ``itx_matrix.sv`` that
build the transform's constant tables, which run only at elaboration. The
other 14 are single branches spread over ten files. Both figures are over
the 90% target, but they are not the sign-off's, which counts only runs
that pass with assertions on.

5 Not checked
=============

The second array was not written, and its loops are the estimate of
section 3. The synthesis of the array alone counts no select logic and no
change to the loader or the engine.
