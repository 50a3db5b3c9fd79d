.. ===========================================================================
.. 23_release_4_0.rst  Release 4.0: C0 of both floorplans and D0
.. ===========================================================================

=====================================================
Runs 32 to 34: release 4.0, C0 and the wide-row D0
=====================================================

Release 4.0 adds the wide-row derivative D0 (2048 x 256 pixels, specification, section 14) to C0, the 175 MHz part of
release 3.0, from one RTL. Run 32 is C0's base floorplan, run 33 its ECO floorplan and run 34 D0, all from one build.

1. Sequence
===========

The build ran in a clean clone of commit d554b93 with ``build`` linked to an empty folder, as
``make -j3 signoff SIGNOFF_FLAGS=--record``. It built C0 of both floorplans and D0 from synthesis to GDS, ran every own
check and fault case of each, the three whole sign-off runs side by side at five threads each, the hand-off views of
each part with their checks and fault cases, the port-slack tables, the breakdowns, and D0's breakdown against C0's,
in 6,956 s without a stop. The verdict lines were::

    SIGNOFF PASS pfe_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pfe_eco_c0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pfe_d0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

D0's run starts from D0's own root in the build folder, where ``tests/cases`` holds D0's cases and ``../shared`` does
not exist, so its lock check reads N/A. The C0 runs compared every locked file, D0's limits among them. The record was
committed as d353bbd, with C0's rows unchanged from release 3.0 and D0's added. ``signoff run --release`` then ran on
the three configurations over the same build folder, in a clone of the record commit, D0's again from its own root:

::

    SIGNOFF PASS pfe_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfe_eco_c0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfe_d0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The C0 runs compared the locked limits, the locked bench and the recorded figures. D0's run compared its recorded
figures, and its lock check read N/A for the reason above; ``signoff lock`` from the project's root passed on all 36
locked files.

The layouts of this build equal, byte for byte, those of release 3.0 for C0 (runs 27 and 28) and that of run 30 for D0.
D0's hand-off check, pin table, target check output, breakdown comparison and sign-off figures equal those of the build
of run 30, file by file.

2. C0 against D0
================

The following table compares C0's base floorplan (run 32) with D0 (run 34), from sign-off's reports, the target check
and the breakdown script (``make PART=d0 breakdown-compare``). C0's layouts are byte for byte those of release 3.0
(runs 27 and 28), so its figures are release 3.0's.

===========================================  ====================  ====================
Figure                                       C0 base, run 32       D0, run 34
===========================================  ====================  ====================
setup slack, slow corner, func               +0.277 ns             +0.363 ns
frequency limit of the worst path            183.9 MHz             186.9 MHz
hold slack, fast corner                      +0.061 ns             +0.046 ns
hold slack, slow corner                      +0.219 ns             +0.191 ns
setup slack, shift mode, slow corner         +20.828 ns            +20.626 ns
workload power, typical corner               62.741 mW             70.640 mW
clock network                                10.125 mW             10.433 mW
registers                                    22.953 mW             23.024 mW
combinational                                5.892 mW              6.449 mW
SRAM macros                                  23.704 mW             30.637 mW
leakage                                      75.3 uW               108.2 uW
standard-cell area                           540,065 um2           606,643 um2
functional standard cells                    30,684                35,392
registers                                    4,567                 5,035
placed cells, spares and ties included       31,710                36,769
spare cells, clusters, tie cells             456, 114, 570         612, 153, 765
clock tree cells                             1,243                 1,480
clk insertion, slow corner                   1.485 to 1.942 ns     1.602 to 2.244 ns
sign-off clock skew, latency                 0.435, 1.792 ns       0.612, 2.102 ns
skew lost by the worst setup path            0.34 ns               0.350 ns
clock-pin slew, slow / typ / fast            124 / 80 / 53 ps      123 / 81 / 54 ps
static IR drop, VDD                          0.070% (0.834 mV)     0.161% (1.931 mV)
static IR drop, VSS                          0.037% (0.441 mV)     0.061% (0.732 mV)
DRC markers, LVS                             0, clean              0, clean
core, die                                    2,914.08 x 971.46,    3,398.88 x 1,134.00,
                                             2,934.24 x 994.14 um  3,419.04 x 1,156.68 um
die area                                     2,917,045 um2         3,954,735 um2
starting utilization, final utilization      48.0%, 52.7%          48.0%, 52.4%
routed wire length                           2.245 m               2.600 m
bench frame time                             262,144 cycles        262,144 cycles
line and branch coverage                     97.79%, 90.79%        97.63%, 90.13%
mutants killed (control)                     100% (95%)            100% (95%)
===========================================  ====================  ====================

Power rises by the line buffers' SRAMs (+6.933 mW, each 512 x 64 macro 3.83 mW against 2.96 mW) and the larger seed
table (+0.22 mW of registers). The clock network grows by 237 cells for the seed table's 465 more registers and the
longer strip, and the trunk stays at three repeaters. D0's clock tree cells are 951 sg13g2_buf_4, 355 buf_2, 77 buf_8,
21 buf_16, 10 buf_1 and 66 clock gates.

2.1 Worst paths by group
------------------------

The following table gives the worst setup slack of each group at the slow corner (``scripts/path_groups.py`` on each
run's sign-off timing).

====================================  ============  ============
Group                                 C0, run 32    D0, run 34
====================================  ============  ============
seed test to seed table               +0.277        +0.550
seed test                             +0.281        +0.363
summers                               +0.328        +0.489
window                                +0.456        +0.441
line buffer, other                    +0.774        +0.679
seed-table loop                       +0.795        +0.587
peak FIFO                             +1.151        +0.994
ports                                 +1.159        +1.082
line-buffer SRAM write and address    +1.290        +0.765
pixel input                           +1.377        +1.202
counters                              +1.477        +1.597
AXI slave                             +2.788        +3.185
line-buffer SRAM read                 +5.235        +2.596
====================================  ============  ============

The two-cycle read keeps 2.596 ns on the 512 x 64 SRAM's longer clock-to-output. The seed-table loop at 16 entries
keeps +0.587 ns.

2.2 Instances by origin
-----------------------

The breakdown script counts instances and area by the stage that added them, as the following table gives.

=====================  ======  ======  ======  ============  ============  ==========
Origin                 C0      D0      Change  Area C0 um2   Area D0 um2   Change
=====================  ======  ======  ======  ============  ============  ==========
synthesis              22,809  24,346  +1,537  470,858.6     511,025.8     +40,167.2
placement repair       5,882   5,399   -483    44,236.9      38,819.1      -5,417.8
port buffers           194     191     -3      1,692.8       1,473.3       -219.5
spare cells            456     612     +156    10,342.1      13,880.2      +3,538.1
spare tie cells        570     765     +195    4,136.8       5,552.1       +1,415.3
clock tree             1,183   1,414   +231    17,318.4      19,865.9      +2,547.5
tree repair            16      3,062   +3,046  148.8         26,844.0      +26,695.2
hold cells             595     967     +372    5,782.5       8,544.0       +2,761.5
antenna diodes         5       13      +8      27.2          70.8          +43.6
=====================  ======  ======  ======  ============  ============  ==========

Each difference has its cause:

- synthesis: the seed table at 16 entries (2,030 more combinational cells and 465 more registers in the layout), the
  wider addresses and counters of the 2048-pixel row, and the line buffer's 512-word addressing;
- placement repair and tree repair: D0's placement met the clock before the tree, but with the tree built its setup
  was -0.704 ns (C0 +0.250 ns), so the tree stage's repair removed 1,301 buffers and added 1,766, and resized 9,472
  cells, on every path under its 0.15 ns margin;
- hold cells: the longer trees, 1.6 to 2.2 ns at the slow corner against 1.5 to 1.9 ns;
- spare cells and their ties: 39 more clusters for the 36% larger core at the same 125 um reach;
- clock tree: the seed table's 465 more registers and 6 more gates;
- antenna diodes: the longer nets of the larger core.

3. Worst setup path of D0
=========================

The worst path runs inside the seed test from ``u_seed_test.reciprocal_1[18]`` to ``background_high_2[29]``: the
reciprocal of the ring count, multiplied with the ring sum for the background. It has 4.551 ns from the launch clock pin
to the end pin through 27 cells. Its launch register, five tree levels behind the stage-1 gate, is clocked at
2.170 ns and its capture register behind the stage-2 gate at 1.820 ns, so it loses 0.350 ns to skew (0.151 ns
nominal). The next revision would try, in order: a useful-skew schedule of the gated groups along the center pipeline
(specification, section 14.10), the background product started a stage earlier from the ring count, which is known
before its sum, and a multiplier with a parallel-prefix final adder.

4. Not run or weak
==================

- D0's sign-off runs from its own root, so its lock check reads N/A; the locked files are compared by C0's runs.
- D0's coverage in this release stays under C0's by one branch, the reciprocal of a ring count of 15, which no D0 case
  reached. Commit 971b483, after the build, places a seed whose ring keeps 15 of its 20 pixels in D0's workload case.
  Run 35, sign-off's design, bench and coverage checks on it from D0's root, passed the bench's 17 items with 160
  workload records and counted 97.788% of the lines and 90.789% of the branches, C0's figures; mutants and the
  gate-level check were not run on it.
- Only the framing run reaches record columns above 1023.
- Power comes from a zero-delay workload, so glitch power is left out.
- The views were not checked in a flat top-level run, and the skew target is open on both parts (signoff/pending).
