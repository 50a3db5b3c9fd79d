.. ===========================================================================
.. 19_release_3_0.rst  Runs 27 and 28: release 3.0, silicon revision C0
.. ===========================================================================

================================================
Runs 27 and 28: release 3.0, silicon revision C0
================================================

Release 3.0 is silicon revision C0 of both floorplans at 175 MHz (specification, section 13), built from the RTL frozen
at commit f9dbae1 (tag c0-rtl) and the flow of commit c77322c.

1. Sequence
===========

- ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of c77322c with an empty build folder: synthesis, both
  floorplans to GDS, every own check and fault case, the whole sign-off run on each floorplan, the hand-off views and
  their checks, the port-slack tables and the breakdowns. It ended with exit 0 after 4,990 s, with no stop.
- The figures that ``--record`` wrote into runs/signoff.csv were committed as 40c4df2.
- ``signoff run signoff/NAME.toml --release`` on both configurations in a clean clone of 40c4df2 whose build folder is
  the release build's, comparing the locked limits, the locked bench and the recorded figures.

The verdict lines of the release build were:

::

   SIGNOFF PASS pfe_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_eco_c0: 30 passed; not applicable: rebuilt, levels, faults, record

and those of the ``--release`` runs in the clone of 40c4df2:

::

   SIGNOFF PASS pfe_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pfe_eco_c0: 31 passed; not applicable: rebuilt, levels, faults

A trial of the same flow (run 26) and C0's first routed layout (run 25) came before; the trial's whole sign-off was
stopped once the release was started from the same code, and no earlier start of the release was made.

2. B0 against C0
================

The following table compares the base floorplans of release 2.0 (B0 at 140 MHz, run 22) and release 3.0 (C0 at
175 MHz, run 27), from sign-off's report and the breakdown script. The ECO floorplans gave the same figures within
0.1 uW and 1 ps, except the lines of section 2.3.

===========================================  ====================  ====================
Figure                                       B0, run 22            C0, run 27
===========================================  ====================  ====================
clk period                                   7.143 ns              5.714 ns
setup slack, slow corner, func               +1.011 ns             +0.277 ns
frequency limit of the worst path            163.0 MHz             183.9 MHz
hold slack, fast corner                      +0.068 ns             +0.061 ns
hold slack, slow corner                      +0.248 ns             +0.219 ns
setup slack, shift mode, slow corner         +20.832 ns            +20.828 ns
workload power, typical corner               51.291 mW             62.741 mW
clock network                                8.123 mW              10.125 mW
registers                                    19.272 mW             22.953 mW
combinational                                4.860 mW              5.892 mW
SRAM macros                                  18.969 mW             23.704 mW
leakage                                      74.9 uW               75.3 uW
standard-cell area                           552,606 um2           540,065 um2
functional standard cells                    30,930                30,684
registers                                    4,781                 4,567
placed cells, spares and ties included       31,866                31,710
spare cells, clusters, tie cells             546, 78, 390          456, 114, 570
clock tree cells                             1,313                 1,243
clk insertion, slow corner                   1.479 to 2.051 ns     1.485 to 1.942 ns
sign-off clock skew, latency                 0.405, 1.912 ns       0.435, 1.792 ns
clock-pin slew, slow / typ / fast            127 / 82 / 54 ps      124 / 80 / 53 ps
static IR drop, VDD                          0.061% (0.727 mV)     0.070% (0.834 mV)
static IR drop, VSS                          0.032% (0.384 mV)     0.037% (0.441 mV)
DRC markers, LVS                             0, clean              0, clean
bench frame time                             262,144 cycles        262,144 cycles
line and branch coverage                     97.73%, 90.54%        97.79%, 90.79%
mutants killed (control)                     100% (95%)            100% (95%)
===========================================  ====================  ====================

Power rises by the frequency (x1.25 gives 64.1 mW) less the 256 capture flops that the two-cycle read removed and the
cells that the lower repair margin saved. Of the clock network, clk's trees draw 9.494 mW (B0 7.643), axi_clk's
0.122 mW and rd_clk's 0.509 mW. The clock tree cells are 894 sg13g2_buf_4, 208 buf_2, 49 buf_8, 28 buf_16, 4 buf_1
and 60 clock gates (B0: 982, 192, 42, 30, 7 and 60).

2.1 Worst paths by group
------------------------

The following table gives the worst setup slack of each group at the slow corner (``scripts/path_groups.py`` on each
run's sign-off timing).

====================================  ============  ============
Group                                 B0, run 22    C0, run 27
====================================  ============  ============
seed test to seed table               +1.182        +0.277
seed test                             +1.011        +0.281
summers                               +1.072        +0.328
window                                +1.455        +0.456
line buffer, other                    +2.214        +0.774
seed-table loop                       +1.542        +0.795
peak FIFO                             +2.341        +1.151
ports                                 +2.108        +1.159
line-buffer SRAM write and address    +1.578        +1.290
pixel input                           +2.659        +1.377
counters                              +2.860        +1.477
AXI slave                             +4.391        +2.788
line-buffer SRAM read                 +1.084        +5.235 (two cycles)
====================================  ============  ============

2.2 Instances by origin
-----------------------

The breakdown script counts instances by the stage that added them, as the following table gives for the base
floorplans.

=====================  ======  ======  ======  ============  ============  =========
Origin                 B0      C0      Change  Area B0 um2   Area C0 um2   Change
=====================  ======  ======  ======  ============  ============  =========
synthesis              22,879  22,809  -70     481,592.6     470,858.6     -10,734.0
placement repair       4,874   5,882   +1,008  37,157.1      44,236.9      +7,079.8
port buffers           198     194     -4      1,475.1       1,692.8       +217.7
spare cells            546     456     -90     9,906.6       10,342.1      +435.5
spare tie cells        390     570     +180    2,830.5       4,136.8       +1,306.3
clock tree             1,253   1,183   -70     18,398.0      17,318.4      -1,079.6
tree repair            1,110   16      -1,094  7,943.4       148.8         -7,794.6
hold cells             609     595     -14     6,002.0       5,782.5       -219.5
antenna diodes         7       5       -2      38.1          27.2          -10.9
=====================  ======  ======  ======  ============  ============  =========

The cells that the grade adds have these causes: placement repair adds 1,008 buffers and resized gates for the
5.714 ns paths; the spares' shorter reach adds 36 clusters, whose four-cell mix holds 90 fewer spares but 180 more tie
cells; synthesis has 214 fewer registers (256 capture flops removed, 42 added in the seed test and seed table) and
144 more logic cells. Tree repair falls by 1,094 with the 0.15 ns setup margin, and the clock tree by 70 cells with
the 214 fewer registers.

2.3 Ports and the ECO floorplan
-------------------------------

The worst port slacks (``scripts/port_slack.py``) are given in the following table, setup at the slow corner and hold
at the fast corner.

================  ======================  ======================  ======================  ======================
Interface         B0 base                 C0 base                 B0 ECO                  C0 ECO
================  ======================  ======================  ======================  ======================
pix_* in          +2.831 / +0.079         +1.159 / +0.092         +2.131 / +0.079         +0.459 / +0.092
pix_ready out     +3.651 / +0.224         +2.149 / +0.242         +3.651 / +0.224         +2.149 / +0.242
pk_* out          +4.881 / +0.149         +4.804 / +0.131         +2.754 / +0.260         +2.826 / +0.235
pk_ready in       +3.905 / +0.172         +3.728 / +0.195         +1.881 / +0.354         +1.750 / +0.339
axi_* in          +4.789 / +0.074         +2.462 / +0.061         +4.789 / +0.074         +2.462 / +0.061
axi_* out         +6.067 / +0.163         +3.264 / +0.156         +6.067 / +0.163         +3.264 / +0.156
================  ======================  ======================  ======================  ======================

The ECO script moved the 66 peak bus port buffers and added none: 66 of 31,710 placed cells (0.21%, budget 951), with
1,243 clock tree cells in base and ECO, and sign-off's frozen check passed. The pixel inputs keep +0.459 ns of the
1.64 ns left behind the ECO floorplan's 3.9 ns budget.

3. Correlation
==============

On the release layouts the flow's last timing line (route ECO stage, and the ECO route stage) reads +0.277 ns of setup
and +0.061 ns of hold, and sign-off +0.2766 and +0.0615 ns in each floorplan: within a picosecond, against the target
of 30 ps (runs/16_correlation_c0.rst).

4. Worst setup path
===================

The worst path runs from ``u_seed_test.net_5[2]`` to ``u_seed_table.near_at_least[9]``: the candidate's net sum,
compared with each entry's (``entry_net >= cand_net``) and selected for an entry written in the same cycle. It has
4.236 ns from the launch register's clock-to-output to the end pin, through 25 cells, most of them a chain of AOI221
cells of the 20-bit compare. Its launch register sits behind the seed test's stage-5 clock gate and is clocked at
1.894 ns, and the capturing register of the seed table at 1.553 ns, so the path loses 0.34 ns to skew. The next
revision would try, in order: the compare against the candidate's net computed from the stage before (the disc sum
and background are known a cycle before ``net_5``), a comparator with a parallel-prefix structure, and a tree branch
of the seed test's stage-5 gate that arrives with the seed table's registers, whose 0.34 ns would give the same.

5. Not run or weak
==================

- Clock skew is 0.435 ns and the worst path loses 0.34 ns to it; the target stays open (signoff/pending,
  runs/17_clock_trees_c0.rst).
- Power comes from a zero-delay workload, so glitch power is left out.
- The two-cycle read's proof rests on the SRAM model's rule that a write with the read enable low leaves DOUT as it
  is; the macro's timing view cannot show it.
- The hand-off views were not checked in a flat top-level run, and the ECO floorplan's breakdown gives the base's cells.
