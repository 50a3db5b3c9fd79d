.. ===========================================================================
.. 20_d0_seed_table.rst  Seed-table size of the wide-row derivative D0
.. ===========================================================================

===========================================
Seed-table size of D0 from the model
===========================================

A four-row band of D0's 2048-pixel rows holds twice the pixels of C0's, so D0's table must be larger to drop no more
candidates than C0's 10 entries do on C0's frames. The size was set with the reference model before the RTL was frozen
(``make seed-overflow``, model/seed_overflow.py, 2000 workload frames of each geometry on 4 threads, about 4 minutes).
The frames carry C0's workload peak mix (260 single peaks, 40 conflicting pairs, 16 bright rings of five, 10 saturated
groups) at the same peaks per pixel over the whole frame, without the case generator's band cap, which would leave no
overflow at all. The run has no flow row.

The following table gives the counts around the verdict. Per 1000 is overflows per 1000 candidates. The bounds add
twice the error of the difference from C0's figure, as the rule of the model's README, section 4, does.

===========  =========  ======  ========  ======  =========  ==========  ===========  ================
Entries      Per frame  Error   Per 1000  Error   Bound per  Bound per   Worst frame  Outcome
                                                  frame      1000
===========  =========  ======  ========  ======  =========  ==========  ===========  ================
C0, 10       0.091      0.008   0.262     0.024   .          .           4            reference
D0, 14       0.210      0.016   0.611     0.045   0.246      0.714       8            worse
D0, 15       0.086      0.010   0.250     0.029   0.112      0.326       7            means alone pass
D0, 16       0.035      0.006   0.102     0.018   0.056      0.162       6            rule passes
D0, 18       0.005      .       0.015     .       .          .           4            worst frame too
===========  =========  ======  ========  ======  =========  ==========  ===========  ================

The first run applied the means alone and chose 15, which is 0.005 overflows a frame under C0, less than the error of
the difference (0.013), and over C0 on the first 500 frames (0.086 against 0.080). The review of D0's plan found the
script's verdict and the plan's choice apart (design review, W3), so the rule now counts the error, gives 16, and
``make seed-overflow`` fails when the part file holds another count (seen with ``SEED_ENTRIES=15``). D0 has 16
entries. Holding the worst frame to C0's as well would need 18.

At 16 entries the seed table synthesizes to 5,054 cells and 1,288 registers, against 3,043 and 823 for C0, and D0 to
26,734 cells and 456,635 um2 against 24,422 and 415,978 um2.

Not checked: the model frees a final entry at once, where the block retires one a cycle into the FIFO, so a frame with
many finals at a row's end can overflow in the block where the model does not; the frames are drawn independently,
and the error assumes that 2000 of them give near-normal means.
