.. ===========================================================================
.. README.rst  Table of flow runs of the pfe block
.. ===========================================================================

==============
Flow runs
==============

Each run that decided something has a record in this folder. The following table gives every run in order. Slack is at
the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty. A dash means that the run did not reach the stage
that gives the figure.

=====  ==================  ========  =========  ========  ========  =========  =====  ==========  ===========================
Run    Stage reached       WNS ns    TNS ns     Hold ns   Overflow  DRC        Cells  Area um2    Record
=====  ==================  ========  =========  ========  ========  =========  =====  ==========  ===========================
1      detailed placement  -1.498    -687.2     -0.577    .         .          36552  497,810     01_first_placement.rst
2      detailed placement  +0.807    0          -0.637    .         .          31847  457,033     02_placement_repair.rst
3      sign-off, partial   +0.880    0          +0.083    0         0          34275  457,033     03_first_route.rst
4      detailed route      +0.664    0          -0.015    0         .          31843  420,652     04_seed_entries.rst
5      sign-off, whole     +0.939    0          +0.108    0         0          31980  420,652     05_signoff.rst
6      ECO, sign-off       +0.939    0          +0.108    0         0          31980  420,652     06_eco.rst
7      release, base       +0.939    0          +0.108    0         0          31980  420,652     07_release.rst
8      release, ECO        +0.939    0          +0.108    0         0          31980  420,652     07_release.rst
9      fill trial, DRC     .         .          .         .         0          31980  420,652     08_fill_trial.rst
10     release 1.1, base   +0.709    0          +0.105    0         0          32879  420,652     09_release_1_1.rst
11     release 1.1, ECO    +0.709    0          +0.105    0         0          32879  420,652     09_release_1_1.rst
12     A0 base, 1.2        +0.709    0          +0.105    0         0          32879  420,652     10_release_1_2.rst
13     A0 ECO, 1.2         +0.709    0          +0.105    0         0          32879  420,652     10_release_1_2.rst
14     A1 base, 1.2        +0.709    0          +0.105    0         0          32879  420,652     10_release_1_2.rst
15     A1 ECO, 1.2         +0.709    0          +0.105    0         0          32879  420,652     10_release_1_2.rst
16     sign-off, timing    +0.828    0          +0.086    0         .          .      420,652     11_correlation.rst
17     sign-off, timing    +0.772    0          +0.083    0         .          .      420,652     12_clock_trees.rst
18     sign-off, timing    +0.924    0          +0.083    0         .          .      420,652     12_clock_trees.rst
19     sign-off, whole     +0.945    0          +0.040    0         4          31074  420,780     13_b0_trial.rst
20     sign-off, timing    +1.007    0          +0.048    0         .          .      420,780     11_correlation.rst
21     ECO, frozen check   .         .          .         0         .          31449  420,780     12_clock_trees.rst
22     release 2.0, base   +1.011    0          +0.068    0         0          31866  420,780     14_release_2_0.rst
23     release 2.0, ECO    +1.011    0          +0.068    0         0          31866  420,780     14_release_2_0.rst
24     sign-off, timing    -0.375    .          +0.068    .         .          31866  420,780     15_b0_at_175.rst
25     sign-off, timing    +0.695    0          +0.051    0         .          .      415,978     16_correlation_c0.rst
26     sign-off, timing    +0.277    0          +0.061    0         .          .      415,978     17_clock_trees_c0.rst
27     release 3.0, base   +0.277    0          +0.061    0         0          31710  415,978     19_release_3_0.rst
28     release 3.0, ECO    +0.277    0          +0.061    0         0          31710  415,978     19_release_3_0.rst
29     detailed route      .         .          .         0         8          .      456,635     21_d0_arrangement.rst
30     sign-off, timing    +0.363    0          +0.046    0         .          36769  456,635     21_d0_arrangement.rst
31     sign-off, timing    +0.167    0          +0.042    0         .          35959  456,635     22_clock_trees_d0.rst
32     release 4.0, base   +0.277    0          +0.061    0         0          31710  415,978     23_release_4_0.rst
33     release 4.0, ECO    +0.277    0          +0.061    0         0          31710  415,978     23_release_4_0.rst
34     release 4.0, D0     +0.363    0          +0.046    0         0          36769  456,635     23_release_4_0.rst
35     bench, coverage     .         .          .         .         .          .      456,635     23_release_4_0.rst
36     D0 bench, mutants   .         .          .         .         .          .      456,635     24_d0_whole_row.rst
37     release 4.1, base   +0.277    0          +0.061    0         0          31710  415,978     25_release_4_1.rst
38     release 4.1, ECO    +0.277    0          +0.061    0         0          31710  415,978     25_release_4_1.rst
39     release 4.1, D0     +0.363    0          +0.046    0         0          36769  456,635     25_release_4_1.rst
40     D1 trial 18, power  +0.322    0          +0.051    0         .          34995  456,115     26_d1_clock_plan.rst
41     release 4.2, base   +0.277    0          +0.061    0         0          31710  415,978     27_release_4_2.rst
42     release 4.2, ECO    +0.277    0          +0.061    0         0          31710  415,978     27_release_4_2.rst
43     release 4.2, D1     +0.322    0          +0.051    0         0          34995  456,115     27_release_4_2.rst
44     release 4.3, base   +0.277    0          +0.061    0         0          31710  415,978     28_release_4_3.rst
45     release 4.3, ECO    +0.277    0          +0.061    0         0          31710  415,978     28_release_4_3.rst
46     release 4.3, D1     +0.322    0          +0.051    0         0          34995  456,115     28_release_4_3.rst
=====  ==================  ========  =========  ========  ========  =========  =====  ==========  ===========================

Cells are placed instances without fillers or macros. Area is the synthesized standard-cell area. Runs 1 and 2 have
ideal clocks, so their hold figures are before any hold repair. Run 3 gives the sign-off command's timing of its routed
layout; run 4 gives the router's own figures with parasitics extracted at nominal RC, before sign-off. Run 6 is the ECO
revision on the routed database of run 5, with 66 cells moved and none added. Runs 7 and 8 rebuilt both revisions from a
clean clone for release 1.0; their layouts are byte for byte those of runs 5 and 6. Run 9 placed decap cells after
routing on the routed database of release 1.0 and ran sign-off's DRC alone on it. Runs 10 and 11 are release 1.1, with
spare cells and decap fill; their cell counts include the 624 spares and 234 tie cells, and not the fill. Runs 12 to 15
are release 1.2 from one clean-clone build: A0 of both floorplans again, and silicon revision A1 of each, made in metal
from A0's routed database. A1's area is A0's, since the change uses spare cells already placed. Runs 16 to 23 are
silicon revision B0. Run 16 is the first routed B0 base with the platform's Liberty files, through sign-off's timing
checks alone. Runs 17 and 18 are routed clock-tree trials through the same checks, which failed the electrical check on
a tap above the fanout limit. Run 19 is the first whole sign-off run of a B0 base, which failed DRC on four Metal1
markers by shared tie nets. Run 20 is a later trial's timing, run 21 a trial ECO through sign-off's frozen check. Runs
22 and 23 are release 2.0 from one clean-clone build. B0's cell counts include its 546 spares and 390 tie cells (560 and
400 in runs 19 to 21). Run 24 times run 22's layout at C0's
175 MHz with sign-off's timing checks alone; its TNS was not read. Run 25 is C0's RTL
through the whole C0 flow, with sign-off's timing checks alone. Run 26 is the trial
with the setup repair margin of 0.15 ns (trial m2 of runs/17_clock_trees_c0.rst). The RTL trials of C0, judged at
placement, are in 18_pipeline_c0.rst and have no row. Runs 27 and 28 are
release 3.0 from one clean-clone build; their cell counts include C0's 456 spares and 570 tie cells. Runs 29 to 31 are
D0, the 2048 x 256 part, whose area is its synthesized standard-cell area: run 29 the turned SRAM stacks, stopped by
the router's spacing faults, run 30 the columns south with the tree that D0 keeps and run 31 the compact_groups
clock-tree trial, both through sign-off's timing checks alone. The seed-table size of D0 came from the model
(20_d0_seed_table.rst) and has no row. Runs 32 to 34 are release 4.0 from one clean-clone build; C0's layouts are
those of runs 27 and 28, and D0's that of run 30. Run 35 is sign-off's design, bench and coverage checks on D0's cases
after the release, with the workload seed that reaches the reciprocal of a 15-pixel ring. Run 36 is sign-off's lock,
design, bench, coverage and mutants checks on D0's frozen RTL with the cases of release 4.1 over the whole row. Runs 37
to 39 are release 4.1 from one clean-clone build, whose layouts are those of runs 32 to 34. Run 40 is the last of
D1's layout trials, through sign-off's power and slack checks alone; the trials before it are in its record and have no
row. Runs 41 to 43 are release 4.2 from one clean-clone build; C0's layouts are those of runs 27 and 28, and D1's that
of run 40. Runs 44 to 46 are release 4.3 from one clean-clone build, whose layouts are those of runs 41 to 43.
