.. ===========================================================================
.. 14_release_2_0.rst  Runs 22 and 23: release 2.0, silicon revision B0
.. ===========================================================================

================================================
Runs 22 and 23: release 2.0, silicon revision B0
================================================

Release 2.0 is silicon revision B0 of both floorplans (specification, section 12), built from the RTL frozen at commit
a20371e (tag b0-rtl) and the flow of commit 9232323.

1. Sequence
===========

- ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of 9232323 with an empty build folder: synthesis, both
  floorplans to GDS, every own check and fault case, the whole sign-off run on each floorplan, the hand-off views and
  their checks, the port-slack tables and the breakdowns. It ended with exit 0 after 3,131 s, with no stop.
- The figures that ``--record`` wrote into runs/signoff.csv were committed as 56ec36d.
- ``signoff run signoff/NAME.toml --release`` on both configurations in a clean clone of 56ec36d whose build
  folder is the release build's, comparing the locked limits, the locked bench and the recorded figures.

Four earlier starts were stopped and mended first. The first stopped at the ECO budget's fault case, which named A0's
cells (6edc49b). The second was stopped when a trial's DRC found the Metal1 spacing fault of runs/13_b0_trial.rst
(6df0399). The third, from 6df0399, ran to the end and signed off both floorplans (SIGNOFF PASS with ``--record`` on
``pfe_b0`` and ``pfe_eco_b0``, 51.322 mW, +0.988 ns setup, +0.025 ns hold), but its hand-off pin tables put every west
pin 13.02 um higher, every north pin 62.88 um further west and the south peak pins 0.48 um east of A1's: the pin placer
had chosen new places for B0's netlist (design review, row B8). Its ``--release`` runs were stopped, and the floorplan
now places every pin at A1's centre (f62665d). The fourth stopped at the target check's fault case, whose edits found
only placed pins, not the now fixed ones (9232323).

The verdict lines of the recorded runs are::

    SIGNOFF PASS pfe_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pfe_eco_b0: 30 passed; not applicable: rebuilt, levels, faults, record

The ``--release`` runs, in a clean clone of 56ec36d, gave::

    SIGNOFF PASS pfe_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfe_eco_b0: 31 passed; not applicable: rebuilt, levels, faults

with the figures of the recorded runs (power_mw 51.291, setup_slack_ns 1.011, hold_slack_ns 0.068136,
eco_cells_changed_pct 0.20712). CI (``bash .ci/run`` with an empty HOME) passed 14 of 14 targets in 576 s on a clean
clone of f5f37f4.

2. A1 against B0
================

The following table gives A1 (release 1.2, runs 14 and 15) against B0 (runs 22 and 23) for the base floorplan; the
ECO floorplan's figures are the same except where the ECO column says otherwise. Power is sign-off's on the bench's
workload at the typical corner; groups, instances and areas are the breakdown script's (``make breakdown``,
``breakdown-eco``).

===========================================  ================  ================  ==========================
Figure                                       A1, base          B0, base          B0, ECO floorplan
===========================================  ================  ================  ==========================
workload power (power_mw)                    61.675 mW         51.291 mW         51.291 mW
clock network (clock_power_mw)               16.665 mW         8.123 mW          8.123 mW
registers                                    20.780 mW         19.272 mW         19.272 mW
combinational logic                          4.706 mW          4.860 mW          4.860 mW
SRAM macros                                  19.457 mW         18.969 mW         18.969 mW
leakage                                      73.6 uW           74.9 uW           same
standard-cell area                           585,191 um2       552,606 um2       same
                                                               (-5.6%)
standard cells (breakdown)                   32,021            30,930            same
instances: synthesis                         23,106            22,879            same
instances: placement repair                  6,688             4,874             same
instances: clock tree                        1,046             1,253             same
instances: tree repair                       61                1,110             same
instances: hold cells                        914               609               same
clock-tree cells buf_16 / 8 / 4 / 2 / 1      866/52/77/51/0    30/42/982/192/7   same
reset tree, core: depth, latency (slow,      chain of 25,      3 levels, 10      same
placed)                                      3.92 ns           stages, 1.52 to
                                                               2.18 ns
setup slack, slow corner                     +0.709 ns         +1.011 ns         +1.011 ns
hold slack, fast corner                      +0.105 ns         +0.068 ns         +0.068 ns
insertion delay, slow corner, largest        1.89 ns           2.05 ns           2.05 ns
clock skew (sign-off's clock_skew_ns)        0.176 ns          0.405 ns          0.405 ns
clock-pin slew: slow / typical / fast        . / 53.8 ps / .   127 / 82 / 54 ps  same
IR drop VDD / VSS                            0.063% / 0.034%   0.061% / 0.032%   same
DRC markers, LVS                             0, clean          0, clean          0, clean
routing loops                                1 (clock leaf)    0                 0
spare cells                                  624 in 78         546 in 78         same
                                             clusters          clusters (1.85%)
ECO cells added, moved                       0, 66 (A0's ECO)  .                 0 added, 66 moved (0.21%)
===========================================  ================  ================  ==========================

Tree repair holds the setup repair of every path under 0.8 ns after the tree (specification, section 12.7): 1,110 cells
and 7,943 um2, against 61 cells in A1. A1's clock-pin slew at the slow and fast corners was not recorded; 53.8 ps is
sign-off's typical figure, against 79.7 ps for B0. The clock-pin slews of B0 are the target check's, at the register and
macro clock pins. The port slacks are given in the following table, for inputs from the hand-off session and for outputs
from sign-off's timing tables (``scripts/port_slack.py``).

=======================  ====================  ====================  ====================
Interface                A1 base, setup/hold   B0 base, setup/hold   B0 ECO, setup/hold
=======================  ====================  ====================  ====================
pix_* in                 +2.479 / +0.215 ns    +2.831 / +0.079 ns    +2.131 / +0.079 ns
pix_ready out            +3.653 / +0.227 ns    +3.651 / +0.224 ns    +3.651 / +0.224 ns
pk_* out                 +4.859 / +0.159 ns    +4.881 / +0.149 ns    +2.754 / +0.260 ns
pk_ready in              +3.322 / +0.178 ns    +3.905 / +0.172 ns    +1.881 / +0.354 ns
axi_* in                 +5.041 / +0.128 ns    +4.789 / +0.074 ns    +4.789 / +0.074 ns
axi_* out                +6.039 / +0.155 ns    +6.067 / +0.163 ns    +6.067 / +0.163 ns
=======================  ====================  ====================  ====================

Hold sits closer to zero than in A1, as the lower hold margins intend: +0.068 ns at the fast corner in both
floorplans.

3. Targets of B0
================

Every target of the specification's section 12.2 against its measured figure is given in the following table.

=============================================  =========================  =========================  =======
Target                                         Limit                      B0 (runs 22 and 23)        Met
=============================================  =========================  =========================  =======
workload power                                 55.5 mW or less            51.291 mW, both            yes
clock network power                            12.5 mW or less            8.123 mW, both             yes
standard-cell area                             555,932 um2 or less        552,606 um2 (-5.6%)        yes
setup slack, slow corner, both modes           +0.709 ns or more          +1.011 ns                  yes
hold slack, fast and slow, both modes          0 or more                  +0.068 ns                  yes
flow's slack against sign-off's                within 30 ps               setup 70 ps low, hold      no
                                                                          6 ps high
routing loops                                  0                          0                          yes
spare cells                                    1% to 2%, same reach       1.85%, 174.7 um reach      yes
ECO floorplan                                  3%, clock buffers equal    0.21%, 1,313 = 1,313       yes
insertion delay                                3.0 ns or less             2.05 ns                    yes
clock-pin slew, every corner and mode          150 ps                     127 ps at slow             yes
IR drop per rail                               3% or less                 0.061% / 0.032%            yes
DRC, LVS                                       0, clean                   0, clean                   yes
outline, pins, pin order, sides, grid layers   A1's                       A1's, pin by pin           yes
=============================================  =========================  =========================  =======

4. Correlation on the release layout
=====================================

On the release's base, the flow's route ECO stage reads +0.941 ns of setup and +0.074 ns of hold, against sign-off's
+1.011 and +0.068 ns: hold within 6 ps, setup 70 ps low, outside the 30 ps of the target, where trial 8 had read 17
ps (runs/11_correlation.rst). On the first release build the gaps were 70 and 31 ps. A session with one corner loaded
reads the same, so corner mixing is not the cause. The path reports show where the two part: the trunk and tap nets,
which carry the ``clock_trunk`` rule (twice the width and spacing on Metal4 and Metal5). On the first build's layout
the flow's extraction gave ``clk_trunk_net_1`` 300 ohm and 0.128 pF, sign-off's 1,165 ohm and 0.105 pF, and each tap net
likewise about four times the flow's resistance; the trunk repeaters and taps then read 45 to 50 ps slower at
sign-off at the fast corner. Release 1.2 routed only the trunk nets with the rule; B0 added the tap nets, which widened
the gap. Two attempts have been made (the Liberty files and the extraction); the third, which the next revision should
try, is to drop the double width from the trunk and tap nets, since sign-off does not credit it, and to keep them on
Metal4 and Metal5. The target stays open in signoff/pending with these figures.

5. Worst setup path
===================

B0's worst setup path at the slow corner is in the seed test, from ``u_seed_test.excess_2[13]`` to
``u_seed_test.square_cross_3[18]``, +1.011 ns::

    u_seed_test.excess_2[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)           2.0654 (launch clock)
    u_seed_test.square_cross_3[18]$_DFF_P_/D                          7.4367 data arrival
    u_seed_test.square_cross_3[18]$_DFF_P_/CLK                        8.9280 (capture clock, 1.785 ns latency)
    clock uncertainty -0.2150, library setup time -0.3348, slack 1.011 (MET)

Its 5.4 ns of logic is the squared cross term of the significance test (section 2.2). The launch register sits
behind the seed test's second stage gate and the capture register behind its third; the launch clock arrives 0.28 ns
later than the capture clock. The next step would balance the stage gates' trees against each other (their roots are
sized for branches up to 930 um long), or give the capture tree that much useful skew; both stay inside the seed test's
own trees and leave the ports alone.

6. Not run or weak
==================

- The flow's setup slack reads 70 ps below sign-off's (section 4).
- The power figures come from a zero-delay workload simulation, so glitch power is left out (sign-off's note).
- Clock skew rose from 0.176 to 0.405 ns with the smaller tree cells; setup slack rose all the same.
- The pin places are held by the floorplan's table. For this release all 242 pins of each floorplan's final DEF were
  compared with A1's and found equal in layer, shape and place; no own check compares them on every build.
- The hand-off views were not checked in a flat top-level run.
