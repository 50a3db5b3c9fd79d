.. ===========================================================================
.. 12_clock_trees.rst  Runs 17 to 21: B0's clock trees, repair and rings
.. ===========================================================================

============================================
Runs 17 to 21: clock trees and their repair
============================================

A1's clock network drew 16.67 of its 61.68 mW, 14.60 mW of it in 866 sg13g2_buf_16 tree cells (specification, section
12.1). The trials below were judged at the tree stage on the flow's own estimate, and the promising ones routed; the
ones named as runs also went through sign-off's timing checks.

1. Tree cells at the tree stage
===============================

Each trial rebuilt the trees of the same placed B0 database (A1's RTL with B0's ID) and measured the internal and
switching power of every tree cell and clock gate with the timer's default activity at the typical corner and the
placement estimate. The figure is for comparing trials; it is not sign-off's workload power. The following table gives
the trials in order.

=====  =========================================================  =========  =====================================
Trial  Builder settings                                           Clock mW   Tree cells
=====  =========================================================  =========  =====================================
base   release 1.2's: buffers 2, 4, 8 and 16                      10.08      851 buf_16, 90 buf_8, 43 buf_4
t1     buffers 2, 4 and 8 only                                    10.35      935 buf_16
t2     as t1, root buf_8, tree and leaf cells buf_4                11.85      1169 buf_16
t4     buf_16 barred                                              7.91       966 buf_8
t5     buf_16 barred, slew aim 0.15 ns                            7.03       880 buf_8
t6     buf_8 and buf_16 barred, slew aim 0.15 ns                  5.96       994 buf_4, 295 buf_2
t8     as t6, clock gates moved to the centre of their sinks      6.14       1023 buf_4, 258 buf_2
t11    as t8, cells sized up only where a load misses 0.13 ns     4.59       824 buf_4, 285 buf_2, 49 buf_8, 26 buf_16
=====  =========================================================  =========  =====================================

The builder sizes its cells by its own slew aim after it has placed them, whatever buffer list it is given (t1, t2):
sg13g2_buf_16 only left the leaves once it was barred. With buf_8 allowed it took buf_8 almost everywhere (t4, t5, and
two more trials with buf_8 as the branch cell, 6.4 mW). So the tree is now built from sg13g2_buf_2 and sg13g2_buf_4,
and the few cells whose loads miss the aim are sized up one step at a time (t11), which the specification's section
12.4 derives. Moving the gates to their sinks cost 0.2 mW in t8 but shortened the gated trees, whose roots were up to
1.2 mm from their registers.

2. Routed trials
================

The following table gives the routed trials: the flow's setup and hold at the route ECO stage, the hold cells in the
final layout, and the standard-cell area by the breakdown script where it was run (the others by a count of the same
cells that leaves out the port and antenna cells, a few hundred um2 less).

=====  ============================================================  ==========  ========  =====  ==========
Trial  Change                                                        Setup ns    Hold ns   Hold   Area um2
                                                                                           cells
=====  ============================================================  ==========  ========  =====  ==========
b1     t8's tree, 0.1 ns hold margins                                +0.844      +0.088    691    553,192
b2     t11's sizing after both trees, reset trees                    +0.710      +0.100    983    558,661
b3     gated trees sized before the tap trees                        +0.926      +0.089    811    557,331
b5     tie cells shared                                              +0.862      +0.090    849    545,407
b6     tap split at the fanout limit                                 +0.945      +0.095    1015   547,321
b7     sign-off's extraction, hold margins 0.05 / 0.05 / 0.02 ns     +0.836      +0.046    819    544,801
b8     hold margins 0.01 / 0.01 / 0.02 ns                            +0.873      +0.041    824    544,795
try3   spare tie nets, B0's RTL                                      +0.675      +0.040    716    541,177
try8   gate buffers, tap nets on Metal4-5, sizing at global route,   +0.990      +0.054    650    554,577
       0.9 ns setup margin, 35 ps final hold margin, rings rerouted
try9   0.8 ns setup margin                                           +0.891      +0.067    690    547,679
=====  ============================================================  ==========  ========  =====  ==========

Run 17 is b2 and run 18 is b3 through sign-off's timing. Both failed its electrical check on one point: the tree of
clk's tap at the seed test left 16 loads on the tap's own net (fanout limit 8). The builder limits the leaves, not the
top of a tree. The stage now splits such a tap along the trunk line into taps that each take the loads of one stretch
(b6 on). b2 also lost 0.2 ns of setup against b1: sizing both kinds of tree after they were balanced had made the
gated trees faster than the tap trees that feed them. Sized before the tap trees were built, b3 read +0.926 ns.

Hold cells rose with every tree change at the release 1.2 margins (0.1 ns after the tree and at global routing), since
the trees spread their registers' arrivals more (clk from 1.36 to 1.89 ns in b1 against 1.52 to 1.84 ns in A1). With
the flow's timing now matching sign-off's (runs/11_correlation.rst), b8 keeps 10 ps before routing and 20 ps after,
and the review raised the last margin to 35 ps (design review, row B2).

3. Faults found on the way
==========================

- Try 2 (spares with seven cells) kept a ring of wire on ``spare_04_tie_net_1``, which held four pins of one AOI22 and
  two of one XNOR2; routing the net again drew it again. A spare cell's pins now go to different tie nets, five a
  cluster.
- Try 7 kept a ring on a signal net between two access points of one pin; routing it again on the same layers drew it
  again, and above Metal1 it routed clean. The route ECO stage now does so for any ringed net.
- Try 3 routed at +0.675 ns, 0.133 ns under its global-route figure, on the summers' partial sums; its tree read up to
  0.31 ns of slew at the slow corner on a tap net that climbs 600 um into a macro column, and 0.27 ns at the outputs of
  gates whose roots were sized for long branches. Try 8 has the fixes: setup repair on every path under 0.9 ns after
  the tree and at global routing, tap nets on Metal4 and Metal5 at twice the width, a buffer beside each such gate, and
  the tree cells sized again on the globally routed wires. Its largest tree slew is 0.155 ns at the slow corner and
  0.095 ns at the typical one; its register clock pins stay under 0.129 ns.
- Try 8's setup repair cost area: 554,577 um2, 0.2% under the target of 555,932 um2. Try 9 works on paths under 0.8 ns
  and reads +0.891 ns with 547,679 um2; the release builds that flow.

Run 19 is sign-off's whole run on a base built with b8's flow from B0's RTL (runs/13_b0_trial.rst). Run 20 is sign-off's
timing on try 8's base (runs/11_correlation.rst). Run 21 is try 9's ECO: the ECO script moved the 66 peak bus port
buffers and added none, 0.21% of the base's 31,449 placed cells by the budget script, and sign-off's frozen check passed
with the buffers named by pattern (``port_pk_*``).
