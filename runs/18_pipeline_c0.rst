.. ===========================================================================
.. 18_pipeline_c0.rst  Line-buffer read, stages and seed-table loop of C0
.. ===========================================================================

=============================================
Line-buffer read, stages and seed-table loop
=============================================

The RTL changes of C0 were judged by synthesis and placement at 5.714 ns (``make ci-flow``, slow corner, 5% OCV,
ideal clocks) and by the locked bench. Slacks below are the worst of each group on the placed layout, read in a
session of the layout tool on ``place_detail`` with -from and -to on each unit's instances. Repeated runs of one build
moved by 0.05 to 0.1 ns.

1. Two-cycle line-buffer read
=============================

Run 24 read -0.302 ns on 455 of the 512 DOUT paths of B0's layout at 5.714 ns. With the read sampled on the next
word's first beat (commit 69018fa), the following table compares the placed design before and after.

=====================================  ========================  ========================
Placed, slow corner, ideal clocks      Before (B0's RTL)         After
=====================================  ========================  ========================
worst setup, whole block               -0.322 ns (SRAM reads)    +0.530 ns (summers)
SRAM to capture flops                  -0.322 ns, 512 failing    +5.171 ns, 256 flops
SRAM to mouth flops                    .                         +3.161 ns, 256 flops
capture to mouth (one cycle)           +2.919 ns                 +2.910 ns
registers after synthesis              4,781                     4,525
=====================================  ========================  ========================

The locked bench passed all twelve runs, and the placed netlist was proved equal to the RTL. A checker bound into the
line buffer during the bench's workload saw 163,122 cycles with a DOUT load and no load in the cycle after a read;
the formal proof of ``make line-buffer-read`` now carries that condition.

2. Pipeline stages
==================

A third summer stage and a sixth seed-test stage (commit not taken) were compared with the RTL without them, each with
the stock synthesis settings and with synthesis aimed at 0.92 of the period. The following table gives the worst
placed slack of each group.

==========================  ==============  ==============  ==============  ==============
Group                       No stage        Stages          No stage, 0.92  Stages, 0.92
==========================  ==============  ==============  ==============  ==============
window to summers           +0.564          +0.551          +0.556          +0.898
summers                     +0.530          +0.577          +0.639          +0.887
window to seed test         +0.665          +0.757          +0.731          +1.068
seed test                   +0.546          +0.449          +0.561          +0.926
seed test to seed table     +0.650          +0.640          +0.901          +0.948
seed-table loop             +0.612          +0.989          +1.049          +0.995
starting utilization        47.7%           49.2%           47.9%           49.3%
registers                   4,525           5,103           4,525           5,103
==========================  ==============  ==============  ==============  ==============

With the stock settings the stages gave nothing back, since synthesis spends the time that a stage frees on area, and
they add 578 registers and two cycles of latency. The 0.92 aim reaches the specification's 4.4 ns placement budget
only with the stages, at 49.3% utilization in B0's outline. Meanwhile B0's RTL with the two-cycle read, routed through
the C0 flow, signed off at +0.794 ns with every group at +0.79 ns or more (runs/17_clock_trees_c0.rst, trial b1), and
sign-off's timing checks read +0.695 ns on C0's RTL in run 25. No stage was taken.

3. Seed-table loop and compares
===============================

Commit f9dbae1 shortens the loop by its logic and registers the local-maximum compares before they are combined. The
loop from its registers to an entry's clock-gate enable falls from 14 cells (4.197 ns of data in run 24) to 10 cells
(3.11 ns placed); its path through the written entry's compare into the next cycle's flags has 15 cells and +0.89 ns
placed. A variant that opened every entry gate on any candidate and selected the write by multiplexers at the entry
registers had 12 cells in the loop, and added 1,594 cells and 13,852 um2; it was not taken. On the committed RTL the
placed slacks are: seed test +0.45, window to summers +0.57, summers +0.56, window to seed test +0.81, seed test to
seed table +0.63 and the seed table +0.72 ns. The locked bench passed all twelve runs with 262,144 cycles for a frame,
and the latency of a record is B0's.

4. Not run
==========

Equivalence, scan and the four-state check were not run on the stage variants, which were not taken. The 0.92 aim was
tried in scratch clones only, and the synthesis settings are unchanged.
