.. ===========================================================================
.. 17_clock_trees_c0.rst  Clock-tree and repair-margin trials of C0
.. ===========================================================================

===================================
Clock trees and repair margins, C0
===================================

B0's clocks reached sign-off with 0.405 ns of skew, 0.28 ns of it on the worst path, because the trees behind the clock
gates are not balanced against the free branches. At 5.714 ns the trials below tried to take that skew off the critical
paths, and derived the setup repair margin again. Trials b1 to b10 ran B0's RTL at 5.714 ns with a two-cycle read
constraint of their own, before C0's RTL existed, with the new extraction (runs/16_correlation_c0.rst) and, from b4 on,
a setup repair margin of 0.15 ns. Trials on C0's RTL are named m.

1. Where the skew is
====================

On trial b1 at the slow corner, free clk registers average 1.808 ns of insertion and gated ones 1.955 ns. The gated
groups spread from 1.80 ns (counters) to 2.10 ns (window row 6), with 0.50 to 1.20 ns of tree behind the gate, which
the builder offsets only in part by the gate's place in the tap's tree (the gate's clock pin at 0.78 to 1.39 ns). Over
the 300 worst clk paths the clock costs 0.133 ns on average (launch late, capture early, less the common-path credit),
much of it the 5% derates on about 1.2 ns of tree below the taps that two registers do not share.

2. Balancing trials
===================

The trees were compared on one placed database after the tree stage, before repair, which the following table gives
(setup with the placement estimate, trial folders of the first C0 clone).

=================================================  =========  ===============  =================  ========  ==========
Tree                                               Setup ns   Paths under 0.4  Mean of worst 200  Hold TNS  Tree cells
=================================================  =========  ===============  =================  ========  ==========
current                                            -0.424     80               0.379              -14.3     1157
builder skew bound 0.08 ns                         -0.286     68               0.414              -35.8     1310
builder skew bound 0.225 ns                        -0.225     69               0.433              -22.6     1159
pads on early outlier leaves                       -0.424     75               0.387              -24.3     1180
pads on gates and outliers to the median           -0.303     67               0.409              -28.2     1221
gates copied by region                             -0.220     82               0.419              -28.2     1163
=================================================  =========  ===============  =================  ========  ==========

Each variant helps the critical end and costs hold, mostly at the SRAM input pins. Routed through the flow, the skew
bound and padding variants (b5 to b8) read +0.381, +0.245, +0.261 and +0.366 ns against +0.411 ns for the current tree
(b4), with 800 to 990 hold cells against 604. Pads add latency that two registers do not share, and the 5% derates
charge it on both sides. An earlier trial that padded every gate to the latest one (b3, with the old 0.8 ns margin)
read +0.410 ns against +0.794 ns.

Gates copied by region shorten the gated trees instead: a gate whose registers span more than 600 um gets a copy for
each tap site that holds 16 or more of them (26 copies), and the trees behind a gate fall from 0.5 to 1.2 ns to 0.46 to
0.64 ns. On B0's RTL (b10 against b4) insertion fell by 0.2 ns, the clock's cost on the 300 worst paths from 0.133 to
0.108 ns, sign-off skew from 0.522 to 0.500 ns, and setup rose from +0.411 to +0.450 ns. On C0's RTL the tree stage
reversed: +0.176 against +0.250 ns, with a register-arrival deviation of 0.082 against 0.054 ns. The project's
equivalence check could not prove the copied gates (an undecided result, with the standard job and with two relaxed
ones), though sign-off's equivalence, RTL and structure checks passed on b10. No tree change was taken, and the skew
target stays open in signoff/pending.

Tree cells and leaves were derived again for 5.714 ns and kept: the fanout limit of 8 sets the leaves, and at the slow
corner a picosecond of clock slew adds 0.44 ps of clock-to-output and takes 0.38 ps of setup, so a sharper edge gains
almost nothing while larger cells cost clock power.

3. Repair margins
=================

The following table gives the cells that each stage added on C0's RTL with the two setup margins, counted from each
stage's DEF without decap and fill, against release 2.0.

===========================  ================  ================  =================
Stage                        B0, release       C0, margin 0.8    C0, margin 0.15
===========================  ================  ================  =================
placed, spares included      29,238            29,445            29,445
clock tree                   +1,274            +1,200            +1,200
repair after the tree        +680              +4,465            +243
global route repair          +281              +273              +142
route ECO stage (hold)       +104              +173              +211
final cells                  31,577            35,556            31,241
final area, um2              561,673           588,472           548,587
setup / hold slack, ns       +0.941 / +0.074   +0.695 / +0.051   +0.277 / +0.061
===========================  ================  ================  =================

The 0.8 ns column is run 25, and the 0.15 ns column trial m2, whose flow and sign-off figures agree to the picosecond on
both floorplans (+0.277 and +0.061 ns on the ECO floorplan too). On m2 the clk tree has 1.485 to 1.942 ns of insertion
at the slow corner, clock-pin slews of 124, 80 and 53 ps at the slow, typical and fast corners in both modes, 0.435 ns
of skew and 0.259 ns of port skew at sign-off.

4. Not checked
==============

No sign-off power run was made on these trials; the flow's own tree power, with every gate enabled, was 11.36 mW on m2
(9.37 mW on B0's release, where sign-off read 8.123 mW). The route ECO stage's hold cells are mostly the layout tool's
own padding above the margin. Single routed runs move by up to 0.1 ns, and some paths by 0.9 ns, with one tree change,
so the balancing trials were judged at the tree stage.
