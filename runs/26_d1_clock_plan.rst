.. ===========================================================================
.. 26_d1_clock_plan.rst  D1's placement against planned clock trees
.. ===========================================================================

=====================================
Run 40: D1, placement that sees trees
=====================================

D1 is D0's frozen RTL with its own ID byte (0x31) and the CONFIG row-length field (specification, section 15). Its RTL
was frozen at commit 79dcbfb, before any D1 layout, and every trial below built that RTL with D0's floorplan, pins and
macro arrangement C. D0's placement had met ideal clocks with +0.458 ns, and with the trees built its setup fell to
-0.704 ns, so that its tree stage added 3,062 cells and resized 9,472 (release 4.0). D1's flow plans the trees before
placement repair and builds the planned trees again afterwards (specification, section 15.3). Each trial ran the
layout flow from synthesis to GDS at eight threads, about three minutes; area is ``scripts/breakdown.py``'s
standard-cell area with spares and their ties apart, and power comes from ``signoff run --only power`` on the
trial's layout. The layout of trial 18 is the layout of the release build (run 43), byte for byte.

1. Trials
=========

The following table gives each trial's flow slack at placement (against the clock plan from trial 1 on), at the tree
stage before its repair, and after the last routing stage, with the tree stage's setup repair and the results.

=====  ===============================================  ========  =========  =============  =======  ========  =======
Trial  Change                                           Placed    Tree,      Tree setup     Routed   Area um2  Power
                                                        WNS ns    before ns  repair         WNS ns             mW
=====  ===============================================  ========  =========  =============  =======  ========  =======
0      D0's flow on D1's netlist                        +0.400    -0.010     +10, 6,044 rs  +0.212   .         .
1      clock plan from a trial tree, trees built anew,  +0.590    +0.152     +408, 3,871    +0.251   .         .
       margin 0.15 + 0.144 ns
3      the tree stage builds the planned trees; setup   +0.511    +0.414     0              +0.305   600,512   no
       repair of failing paths alone                                                                          records
4      each gate's output net kept; cross-tap loss in   +0.472    +0.463     0, 1 rs        +0.332   599,008   70.320
       the latencies; routed setup repair to 0.330
6      placement spends slack beyond its margin         +0.243    +0.217     0, 2 rs        +0.316   589,981   70.335
7      global placement spends slack too                +0.231    +0.244     0, 1 rs        +0.327   599,320   .
8      cross-tap loss from the feeding repeater         +0.235    +0.247     0, 2 rs        +0.281   .         .
12     global route on extraction-rule estimates, to    +0.235    +0.247     0, 2 rs        +0.349   593,474   70.267
       0.330 ns
13     as 12, global route to 0.250 ns                  +0.235    +0.247     0, 2 rs        +0.332   590,320   70.308
14     as 12, tree cells from the smallest size         +0.238    -0.019     0              +0.373   594,352   70.191
15     as 14, slew aim 140 ps, global route to 0.250    +0.242    +0.239     0, 1 rs        +0.331   588,851   69.976
16     as 15, port registers 0.1 ns more pessimistic    +0.231    +0.239     0, 1 rs        +0.332   590,957   70.021
17     as 16, scan flops kept at drive 1                +0.229    +0.247     0, 2 rs        +0.349   598,278   70.843
18     as 15, global route to 0.200 ns                  +0.242    +0.239     0, 1 rs        +0.322   587,927   69.859
=====  ===============================================  ========  =========  =============  =======  ========  =======

Trial 1 showed the problem with a plan alone: the trees built anew on the repaired placement came out up to 0.2 ns
off the trial tree's at single clock pins (the line-buffer capture gates 0.195 ns earlier, seed-table registers 0.21 ns
earlier), since the builder's clusters and the tap split follow small moves of the sinks, and the worst path's skew
was 0.27 ns worse than planned. From trial 3 on the tree stage builds the plan's trees cell by cell, and the arrivals
of the 100 worst paths' clock pins at the tree stage stayed within -0.046 to +0.044 ns of the plan.

Trial 3's layout passed its flow checks, but sign-off's power run received no record on the final netlist: the tree
plan had not kept the output net of a clock gate that a buffer after the gate takes over, so the registers behind the
26 buffered gates lost their clock. The plan now records it, and the rebuild stops on any tree net without exactly one
driver. Trial 2 stopped at the tree stage's placement check, with the planned cells placed before their orientation
was set, and has no row.

Trial 8 ended at 0.281 ns: its detailed route read 0.17 ns under its global route, and the routed repair, which
sizes a few cells, gained 0.17 ns and stopped. The net of one path into ``u_seed_table.near_at_least[4]`` read
0.044 pF on the layers' values at global route and 0.089 pF extracted, and that path lost 0.57 ns between the two.
With estimates from the extraction rules (trial 12) the net read 0.070 pF, and the detailed route stayed within 0.01
to 0.07 ns of the global route's repaired slack in trials 12 to 18.

Trials without a row: trial 5 repeated trial 4 and gave the same layout, byte for byte. Trial 9 added a power recovery
pass after placement repair, which changed no cell, and was stopped at the tree stage. Trial 10 priced power with
random inputs in placement and global-route repair; its detailed route read -0.069 ns, and it was stopped. Trial 11
aimed global route at 0.400 ns on the layers' values, and its detailed route still read 0.184 ns. On trial 8's routed
layout a higher price of area against slack in the routed repair changed nothing, since that repair only sizes cells.

Trial 14 starts the tree cells at the smallest size of the builder's list and grows them by need, which saved 0.17 mW
of clock power, but its tree stage read -0.019 ns against +0.238 ns at placement on a port path, ``scan_in[13]`` to
``u_peak_fifo.write_gray[2]``. The SDC counts port budgets from a register near the mean arrival, here 0.09 ns late
against the mean, with the derates on the whole depth of both trees, while the plan times ports against the ideal
clock. Trial 16 made the 349 registers at the data ports 0.1 ns more pessimistic in the plan, which cost 2,100 um2 and
was not kept; the port paths rely on the tree stage's repair, which cleared trial 14's path with no cell added.
Trial 17 kept every scan flop at drive 1, since the 220 flops at drive 2 drew 7.2 uW of internal power each against
4.0 uW, but its placement gave a tree of 1,572 cells against 1,367, and 70.843 mW; it was not kept.

2. Stages of D1's build
=======================

The following table gives the flow's worst setup slack, total negative setup slack and worst hold slack of each stage
of trial 18, from ``scripts/stage_table.py`` (``make d1-stage-table``), and sign-off's worst over its corners and
modes from ``signoff run --only power,slack`` on the same layout.

======================  ==========  ==========  ==========
Stage                   Setup WNS   Setup TNS   Hold WNS
======================  ==========  ==========  ==========
placement                   +0.242      +0.000      -0.746
tree, before repair         +0.239      +0.000      -0.615
tree, after repair          +0.239      +0.000      +0.018
global route                +0.294      +0.000      +0.046
detailed route              +0.265      +0.000      +0.035
routed ECO                  +0.322      +0.000      +0.075
sign-off                    +0.322      +0.000      +0.051
======================  ==========  ==========  ==========

Placement's and the tree stage's slacks are at the slow corner; placement's hold is before any hold repair, with the
plan's latencies. The tree stage's setup before repair lies 3 ps under placement's, against the target of 0.10 ns.
Its repair added 16 buffers and resized 41 cells in electrical repair, added none and resized 1 in setup repair, and
added 175 hold cells: the breakdown counts 16 cells added by the tree stage's repair and 42 resized, against the
targets of 300 and 1,000. Sign-off's setup slack equals the flow's to the picosecond, and its hold slack is 24 ps
under the flow's 0.075 ns, within the 30 ps of the target.

3. Plan against the routed trees
================================

``make d1-clock-compare`` sets the plan's nominal arrivals at the launch and capture clock pins of the 100 worst setup
paths against those of the routed, extracted layout at the slow corner (``flow/clock_compare.tcl``). On trial 18 the
arrivals differ from the plan by -0.076 to +0.037 ns (mean +0.001 ns over 200 pins), and the skew of each path, launch
less capture, by -0.035 to +0.054 ns (mean +0.007 ns). No path into a FIFO SRAM was among the 100. The first lines:

=====  ==================================================  ==================================================  ======  ======
Slack  Launch                                              Capture                                             Skew    Skew
ns                                                                                                             plan    routed
=====  ==================================================  ==================================================  ======  ======
0.322  u_summer.g_center[1].disc_partial[0][0]             u_summer.g_center[1].disc_sum_q[18]                 +0.057  +0.079
0.330  u_window.g_row[4].g_column[6].value_q[1]            u_summer.g_center[0].disc_partial[1][17]            -0.053  -0.049
0.331  u_seed_test.square_low_3[12]                        u_seed_test.excess_square_4[34]                     +0.018  +0.015
0.331  u_seed_test.ring_1[14]                              u_seed_test.background_low_2[36]                    +0.032  +0.052
0.331  u_seed_test.ring_1[9]                               u_seed_test.background_low_2[31]                    +0.028  +0.057
=====  ==================================================  ==================================================  ======  ======

The worst path loses 0.205 ns to skew at sign-off: its launch pin at 1.987 ns (late derate), its capture pin at
1.723 ns (early derate), less 0.060 ns of reconvergence pessimism; 0.079 ns of it is nominal (signoff/pending,
``clock_skew_design``).

4. D1 against D0
================

``make d1-breakdown-compare`` sets D1's breakdown against D0's of release 4.1 (``runs/breakdown_d0``). The following
tables give the instances and area by origin, the standard-cell area and the power by group at the typical corner on
the workload.

=====================  ======  ======  ======  ===========  ===========  ==========
Origin                 D0      D1      Change  Area D0 um2  Area D1 um2  Change
=====================  ======  ======  ======  ===========  ===========  ==========
synthesis              24,346  25,177  +831    511,025.8    516,946.1    +5,920.3
placement repair       5,399   6,179   +780    38,819.1     44,177.0     +5,357.9
port buffers           191     195     +4      1,473.3      1,455.1      -18.2
clock tree             1,414   1,384   -30     19,865.9     19,080.2     -785.7
tree repair            3,062   16      -3,046  26,844.0     137.9        -26,706.1
hold cells             967     668     -299    8,544.0      6,087.3      -2,456.7
antenna diodes         13      8       -5      70.8         43.5         -27.3
spare cells            612     608     -4      13,880.2     13,789.4     -90.8
spare tie cells        765     760     -5      5,552.1      5,515.8      -36.3
=====================  ======  ======  ======  ===========  ===========  ==========

The causes, origin by origin:

- synthesis: the cells of the synthesized netlist that the final layout keeps, at their final sizes. Repair removes,
  remaps and resizes them, so the count and area follow the repair: D1's placement repair resized 2,940 of them for the
  planned clocks (1,438 up, 1,502 down), where D0's tree stage resized 9,472. The synthesized netlists have 26,785
  and 26,744 cells.
- placement repair and tree repair: placement met the planned trees with the tree stage's margin, so the tree stage
  had nothing to repair, and the repair work moved to placement. Both together fell from 65,663 to 44,315 um2; with
  the same plan and no slack given to area the layout had 599,008 um2 (trial 4), and spending slack at placement took
  9,000 um2 off (trial 6).
- clock tree: the tree cells start at drive 2 and grow by need to a slew aim of 140 ps, which leaves 41 fewer buf_4
  and 16 fewer buf_8 and 37 more buf_2.
- hold cells: 175 at the tree stage, 155 at global route and 333 on the routed layout, against D0's 231, 372 and 360.
  The cause was not isolated; the trees, the global route's estimates and the placement all differ.
- spare cells and their ties: the lattice's clusters follow the placement; 152 clusters against 153.

========================  ===========  ===========  ===========
Standard-cell area        D0 um2       D1 um2       Change
========================  ===========  ===========  ===========
registers                 320,205.3    319,905.9    -299.4
clock buffers and gates   21,901.7     21,116.0     -785.7
hold cells                8,544.0      6,087.3      -2,456.7
other logic               255,921.1    240,774.5    -15,146.6
total                     606,642.8    587,927.3    -18,715.5
========================  ===========  ===========  ===========

========================  ========  ========  ========
Power, typical corner     D0 mW     D1 mW     Change
========================  ========  ========  ========
clock network             10.436    9.954     -0.482
registers                 23.028    22.918    -0.110
combinational             6.478     6.243     -0.235
SRAM macros               30.645    30.645    0.000
total                     70.684    69.859    -0.825
========================  ========  ========  ========

The clock network loses 0.482 mW with smaller tree cells and 30 fewer of them: clk's tree levels 6 and 7 draw 3.15 mW
less and levels 4 and 5 2.61 mW more, as the builder's levels fall differently. The registers draw 0.110 mW less, with
90 flops at drive 2 against D0's 255, and the combinational cells 0.235 mW less with 1,730 fewer cells, most of them
in the line buffer (556) and the seed test (629). The SRAMs make the same accesses. Leakage rises by 0.8 uW, all of it
in decap.

5. Targets
==========

Trial 18 met every target of the specification's section 15.1 that this record covers: setup +0.322 ns (target
+0.300), hold +0.051 ns, 587,927 um2 (588,000), 69.859 mW (70.0), clock network 9.954 mW (10.4), tree repair 16 cells
added and 42 resized (300 and 1,000), tree stage within 3 ps of placement (0.10 ns), flow against sign-off 0 ps setup
and 24 ps hold (30 ps). The area and power targets were met on the sixth and fifth attempts respectively: planned
trees alone (trial 4, 599,008 um2 and 70.320 mW), slack spent on area (trial 6, 589,981 um2, 70.335 mW), global
placement spending slack (trial 7, 599,320 um2), estimates from the extraction rules (trial 12, 70.267 mW), smaller tree
cells (trials 14 and 15, 70.191 and 69.976 mW) and a lower aim at global route (trial 18). The area margin is 73 um2
and the power margin 0.141 mW, so a change of the flow's settings can lose either.

6. Not run or weak
==================

- The plan times ports against the ideal clock; sign-off counts their budgets from a register near the mean arrival,
  with the derates on both trees' whole depth. A port path can therefore fall by up to about 0.26 ns from placement to
  the tree stage, as on trial 14, and rests on the tree stage's repair.
- The tree builder gives trees that differ by up to 200 cells for small moves of the sinks (trial 17), so any change
  ahead of the trial tree can move power and area by more than their margins.
- The loss between two taps in the plan was compared with the timer's reconvergence credit only by the review, on one
  trial layout (doc/design_review.rst, V3).
- Power comes from a zero-delay workload, so glitch power is left out, as on every part.
- The stage table and the clock comparison have no fault case in make. The stage table was seen to stop on a flow
  folder without placement's log, and on a tree-stage log with two lines of the prefix that it reads; the comparison
  stopped when it found no path whose clock pins were in the plan (its first run, before it read the plan's escaped
  names).
