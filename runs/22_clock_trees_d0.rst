.. ===========================================================================
.. 22_clock_trees_d0.rst  Gated clock-tree trials of D0
.. ===========================================================================

=========================
Gated clock trees, D0
=========================

D0's layout at its RTL freeze closes with +0.363 ns of setup and +0.046 ns of hold at sign-off. Its worst setup path,
``u_seed_test.reciprocal_1[18]`` to ``u_seed_test.background_high_2[29]``, is launched behind the seed test's stage-1
clock gate at 2.170 ns (slow corner, late derate) and captured behind the stage-2 gate at 1.820 ns (early derate), so
it loses 0.350 ns to skew before the common-path credit, 0.292 ns after it and 0.151 ns at nominal delay. The trials
below tried to bring that loss to 0.15 ns or less. Each ran D0's frozen RTL and outline through the flow in a build
folder of its own, with the scheme named in ``CLOCK_TREE_SCHEME``, or with the one option of the placer or the tree
builder given in the table added to the flow for that trial alone.

1. Where the skew is
====================

On the release tree the seed test's five stage gates each drive 78 to 189 registers spread over 1.1 to 1.4 mm of the
strip (x 816 to 2,260 um). The arithmetic registers of each stage lie between x 800 and 1,400 um, and its row, column
and flag delay lines (``row_N``, ``column_N``, ``cand_col``, ``found_q`` and the frame marks, 130 registers in all) are
strung out towards the seed table between x 1,800 and 2,400 um. The gate stands at the mean of both clusters, so the
tree behind it is 0.88 to 1.20 ns deep, against 0.5 to 0.6 ns behind the compact gates of the counters and most of the
line buffer's. The seed table's sixteen entry gates span 1.1 to 1.2 mm too. The tap trees reach the gates of the
seed test, summers, window and seed table between 0.94 and 1.42 ns, and those groups' mean arrivals then spread from
2.01 to 2.23 ns (tree stage, placement estimate).

2. Trials
=========

The skew lost is the launch clock arrival less the capture clock arrival at the slow corner, each under its own 5%
derate and before the common-path credit, as sign-off reports it. The flow writes it for the worst clk path and the
mean of the worst 20 at the tree stage (after repair) and at global routing (after repair), with the clk insertion
delay, the tree cells (builder cells and tap pads) and the hold cells. The following table gives every trial.

==  ==========================================  ============  ===============  =============  ===========  =====  =====
#   Trial                                       Stage         Setup / hold ns  Lost, worst /  Insertion    Tree   Hold
                                                                               mean of 20 ns  ns           cells  cells
==  ==========================================  ============  ===============  =============  ===========  =====  =====
0   release tree (``balanced``)                 tree          +0.423 / +0.011  0.262 / 0.259  1.689-2.255  1400   235
\                                               global route  +0.487 / +0.012  0.269 / 0.241  1.503-2.091  1400   607
1   placer without register spreading           global route  identical to trial 0, placement unchanged byte for byte
2   builder may copy clock gates                global route  identical to trial 0, no gate copied
3   builder useful skew 0.20 ns                 global route  identical to trial 0, no skew placed
4   ``compact_groups``, 600 um, 1.0 ns          tree          +0.388 / +0.012  0.160 / 0.216  1.950-2.313  1545   190
\   (575 registers moved)                       global route  +0.458 / +0.011  0.184 / 0.190  1.780-2.223  1545   465
5   as 4, with useful skew 0.20 ns and the      tree          +0.404 / +0.011  0.326 / 0.255  1.789-2.360  1554   198
\   skew bound raised to 0.35 ns                global route  +0.508 / +0.031  0.247 / 0.216  1.574-2.256  1554   359
6   as 4, window 400 um (975 moved)             tree          +0.307 / +0.016  0.280 / 0.252  1.849-2.320  1373   158
\                                               global route  +0.332 / +0.037  0.229 / 0.221  1.726-2.285  1373   474
7   as 4, slack 2.0 ns (395 moved)              tree          +0.292 / +0.012  0.443 / 0.367  1.802-2.272  1538   181
\                                               global route  +0.354 / +0.012  0.481 / 0.286  1.660-2.184  1538   474
8   as 4, seed test and summers only            tree          +0.346 / +0.012  0.264 / 0.259  1.544-2.202  1551   230
\   (118 moved)                                 global route  +0.393 / +0.011  0.260 / 0.253  1.380-2.087  1551   526
9   as 4, every gate but the seed table's       tree          +0.327 / +0.012  0.221 / 0.226  1.543-2.164  1551   190
\   (191 moved)                                 global route  +0.390 / +0.011  0.346 / 0.258  1.383-2.109  1551   462
==  ==========================================  ============  ===============  =============  ===========  =====  =====

Trials 1 to 3 are the options that the placer and the tree builder offer for this aim, and none changed the layout.
The placer had not spread the registers (the delay lines lie where their wires are shortest), the builder found no
gate worth a copy, and under the skew bound of 0.15 ns the builder kept the whole bound back for routing. With the
bound raised (trial 5) it still placed no skew on purpose, since the moves that the paths asked for were 617 ps where
it allows 132 ps, so that trial only shows a looser tree. Its messages are in the tools README, section 4. No gate was
copied, so no copy needed the equivalence check.

The ``compact_groups`` scheme (trials 4 and 6 to 9) moves, before the trees are built, each register that lies outside
the densest window of its gate's registers along the strip to the window's nearest edge, if it has the set slack at
both pins. Over all gates with a 600 um window (trial 4) it took the worst path's skew loss from 0.269 to 0.184 ns and
the mean of the worst 20 from 0.241 to 0.190 ns at global routing, with 142 fewer hold cells and 145 more tree cells.
Most of that gain came from the seed table's entry groups: without them (trial 9) or with the seed test and summers
alone (trial 8) the loss stayed at the release tree's.

3. Routed layouts
=================

Trials 0, 4, 7, 8 and 9 were routed to GDS. The following table gives the flow's figures after the route ECO stage on
sign-off's extraction, and for trials 0 and 4 the worst clk path of sign-off's setup report (``signoff run
signoff/pfe_d0.toml --only timing`` from D0's root, SIGNOFF PARTIAL with every timing check passed).

==============================  ===============  ==================================================================
Trial                           Setup / hold ns  Worst clk path at sign-off
==============================  ===============  ==================================================================
0, release tree                 +0.362 / +0.046  ``reciprocal_1[18]`` to ``background_high_2[29]``: 0.350 lost,
                                                 0.058 credit, 0.151 nominal
4, compact_groups               +0.167 / +0.042  ``g_entry[8].col_value[6]`` to ``near_at_least[8]``: 0.215 lost,
                                                 0.037 credit, 0.004 nominal
7, slack 2.0 ns                 +0.193 / +0.045  not timed at sign-off
8, seed test and summers        +0.274 / +0.047  not timed at sign-off
9, all but the seed table       +0.171 / +0.046  not timed at sign-off
==============================  ===============  ==================================================================

Sign-off read +0.36322 and +0.046233 ns on trial 0, and +0.16702 and +0.041976 ns on trial 4, the flow's figures
within 2 ps. Trial 4 has 35,959 placed cells without fill against 36,769. Its worst path
is the seed table's compare: an entry's ``col_value`` register, moved into its gate's window, drives 150 fF with a slew
of 0.95 ns and takes 1.00 ns from clock to output. Trials 4, 7 and 9 lost 0.16 to 0.29 ns of setup from global routing
to the routed layout, and trial 8 lost 0.12 ns, against 0.125 ns on the release tree.

4. Why 0.15 ns is not reached
=============================

Before the common-path credit, a path whose launch and capture registers both sit at a nominal insertion delay L loses
1.05 L - 0.95 L = 0.1 L to the derates alone. D0's clk registers lie at 1.9 to 2.1 ns nominal on the worst paths. The
taps of these paths are reached at 0.70 to 0.99 ns through the trunk and its balance pads, and a gated group of 60 to
190 registers needs the gate, its buffer and three levels of fanout 8 below one or two tap-tree levels, about 1.1 to
1.2 ns. A
perfectly balanced pair therefore loses about 0.2 ns, and 0.15 ns asks for L of 1.5 ns or less. Trial 4 shows this:
its worst path has 4 ps of nominal skew and still loses 0.215 ns. With the credit, the floor is 0.1 times the
part of the tree that the two registers do not share, which is 1.4 to 1.7 ns on the two paths of the table above, so
0.14 to 0.17 ns.

The target can then be met only by useful skew placed on purpose, with each capture group later than its launch group
by 0.1 L - 0.15 ns, about 0.06 ns at nominal delay, on every path near the worst slack. In the center pipeline that is
a rising series of gate latencies from the window rows through the summers and the five seed-test stages to the seed
table, about 0.5 ns from end to end, within the 3.0 ns insertion target but with its hold cost on every forward path.
The builder declined such skew (trial 5), and no schedule of gate latencies was built or timed here.

5. Choice
=========

D0 keeps the release tree (``balanced`` in flow/settings.tcl for both parts). No scheme brought the worst path's
loss to 0.15 ns, and the one that came nearest (trial 4, 0.215 ns) cost 0.196 ns of setup slack that the release tree
keeps. ``compact_groups`` stays in the flow as a scheme that a trial can name. The skew target stays open for D0.
C0's placement, tree and repaired tree, built by ``make PART=c0 cts_repair`` with these settings, are equal byte for
byte to those of the commit before them.

6. Not run or weak
==================

- Sign-off timed trials 0 and 4 alone, with its timing checks only. Trials 7 to 9 were not timed at sign-off.
- The skew figures at the tree stage and at global routing come from the layout tool's timer on placement and global
  route estimates. Trials were single runs, and single routed runs moved by up to 0.1 ns in C0's trials.
- The equivalence check of the routed netlist (``make PART=d0 equivalence-routed``) ran on trial 4 alone and proved it
  equal to the RTL. No gate was copied in any trial, so no copy was proved.
- No schedule of useful skew (section 4) was tried, and no sign-off power, clock slew or DRC run was made on any trial.
