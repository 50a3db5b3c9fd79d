.. ===========================================================================
.. 04_seed_entries.rst  Choice of the seed-table size
.. ===========================================================================

======================================
Run 4: choice of the seed-table size
======================================

The plan sets about 32,000 standard-cell instances as placed, and lets the seed-table size move between 8 and 32 entries
once the first layout gives the real count. Run 3 placed 34,275 instances at 16 entries, after the clock trees and hold
repair. The seed table took 4,802 synthesized cells at 16 entries, 300 an entry. Each entry also brings tie cells for the
reset pins of its 64 data flops, a share of the clock leaves and scan, so an entry costs about 375 placed instances.

=================  ==========================  ==========================
SEED_ENTRIES       Estimated placed instances  Distance from 32,000
=================  ==========================  ==========================
16                 34,275 (run 3)              +2,275
12                 32,775                      +775
11                 32,400                      +400
10                 32,025                      +25
9                  31,650                      -350
=================  ==========================  ==========================

SEED_ENTRIES is set to 10. The table then bounds the pending candidates to 10 within any four-row band. The workload
scene holds 336 seeds in 504 center rows, under three a band on average, so the size leaves a wide margin for ordinary
frames. The bench cases are regenerated for the new size, and the table run fills all ten slots.

The run at 10 entries gave the figures in the following table, from synthesis to detailed route.

==============================================  ==========================
Figure                                          Run 4, SEED_ENTRIES 10
==============================================  ==========================
Synthesized cells, area                         24,221, 420,652 um2
Core at 48% starting utilization                2,914.1 x 971.5 um
Placed instances before the clock trees         30,022
Placed instances after routing                  31,843
Setup / hold slack after detailed route         +0.664 / -0.015 ns
==============================================  ==========================

The 31,843 instances lie 157 under the 32,000 of the plan. The router's slack comes from parasitics extracted at nominal
RC; the sign-off command's figures for this layout are in the next record.
