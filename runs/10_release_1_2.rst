.. ===========================================================================
.. 10_release_1_2.rst  Release 1.2: silicon revision A1 in metal
.. ===========================================================================

========================================================
Runs 12 to 15: release 1.2, A0 and A1 of both floorplans
========================================================

Release 1.2 makes silicon revision A1 from the routed A0 layouts of both floorplans by a metal-only change through spare
cells. A1 takes THRESHOLD and FACTOR writes through ``settings_fire_n``, a register without reset, so that an AXI reset
at the write's edge can no longer leave a mix of old and new bits, and its ID reads 0x5046_4502 (specification, sections
4.1 and 11). The release was built from a clean clone of commit 8906768 with an empty build folder. Run 12 is A0 of the
base floorplan, run 13 A0 of the ECO floorplan, run 14 A1 of the base and run 15 A1 of the ECO floorplan, all four from
that one build. A0 was rebuilt from the RTL frozen at b4b0b95 by the flow of release 1.1, and A1 from A0's routed
databases by ``flow/metal_a1.tcl``.

1. Sequence
===========

The build ran in three steps.

1. ``make -j2 signoff SIGNOFF_FLAGS=--record``, in a clean clone of 8906768 with the build folder empty, took 8,271 s
   (2 hours 18 minutes) with two jobs side by side and ended with exit 0. It built A0's synthesis, flow and back end of
   both floorplans, A1's synthesis and the metal change on each routed A0 database, and every own check, and ran the
   four whole sign-off runs, two at a time. It then built the hand-off views of all four with their checks and fault
   cases, and the port-slack tables. Its verdict lines:

   .. code-block:: text

      SIGNOFF PASS pfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      SIGNOFF PASS pfe_a1: 30 passed; not applicable: rebuilt, levels, faults, record
      SIGNOFF PASS pfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
      SIGNOFF PASS pfe_eco_a1: 30 passed; not applicable: rebuilt, levels, faults, record
      make exit 0 after 8271 s

   A0's routed DEF of the base floorplan is byte for byte the one that the earlier build folder on this machine held
   from release 1.1, and A1's is that of the development build.
2. The recorded figures were committed as 5bba047.
3. ``signoff run --release`` ran on each of the four configurations in a clone of 5bba047 under the project's parent
   folder, so that the locked limits were compared, reading the same build, three at a time:

   .. code-block:: text

      SIGNOFF PASS pfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS pfe_a1: 31 passed; not applicable: rebuilt, levels, faults
      SIGNOFF PASS pfe_eco: 31 passed; not applicable: rebuilt, levels, faults
      SIGNOFF PASS pfe_eco_a1: 31 passed; not applicable: rebuilt, levels, faults

   Each of them compared the locked limits (lock) and the recorded figures (record: 16 or 17 of them). The runs of pfe,
   pfe_a1 and pfe_eco went side by side, and pfe_eco_a1 started 35 minutes later.

2. The metal change
===================

The plan (``flow/a1_plan.py``) reads A0's routed netlist and DEF, finds the gate that forms the inverted write fire from
``address_held``, ``data_held`` and ``response_second``, the two gates that carry it into the THRESHOLD and FACTOR selects
(every other load of the net reaches other registers), and the ID and CONFIG read selects, which it identifies by
evaluating the cells' Liberty functions over all 64 read addresses. It proves each change on its cone before writing it,
and picks the nearest free spares. Its lines on the base:

.. code-block:: text

   a1_plan: 17 pin changes, spares spare_14_sdfrbpq_0 spare_14_inv_0 spare_07_inv_0 spare_07_nor2_0
   a1_plan: write fire _00800_ from _20169_, clock clknet_leaf_14_axi_clk_tap_net_0, scan u_axil_regs.write_address[0]$_DFFE_PP_ -> u_axil_regs.data_held$_DFF_PN0_ (22.7 um more), enable net2555, tie spare_07_tie_net_2

The stage applies the 17 pin changes to the routed A0 database, destroys the wires of the nets that lost a pin, limits
the changed nets to Metal1 to Metal3, holds every other net with fixed wires, and routes. Its lines on the base (the ECO
floorplan gave the same, with no ring):

.. code-block:: text

   metal_a1: 13 nets to route, 3 spares and 3 tie nets opened
   metal_a1: 0 cells added (), 0 moved, 0 resized
   metal_a1: 0 rule violations, 0 antenna violations, 0 wiring faults, 1 rings
   metal_a1: routed, extracted: setup wns 0.515 ns, tns 0.000 ns, hold wns 0.095 ns, tns 0.000 ns
   metal_a1: changed paths, slow corner, setup: worst slack 9.535 ns through _20361_/B
   metal_a1: changed paths, fast corner, hold: worst slack 0.197 ns through u_axil_regs.data_held$_DFF_PN0_/SCD

The ring is A0's own, on a clock leaf that the change does not touch. The figures above are the router's timer with its
nominal extraction, through the changed pins themselves.

Four tries on the same database decided the stage's form:

1. With the top routing layer lowered to Metal3 for the whole design, the router routed every net with wire above it
   again: Metal4 and Metal5 were left empty, and it inserted an antenna diode (a new cell). The layer limit now applies
   to the changed nets alone (``set_net_routing``).
2. Held by dont_touch alone, the other nets were moved to make way: six to eight neighbours of the ID spares on Metal1 to
   Metal3, and Metal4 changed on ``_00989_``, the CONFIG select, whose old route used it and which lost a pin to the
   first form of the ID change.
3. The ID change was moved one gate later: bit 1's read term, whose net runs on Metal1 to Metal3, is inverted and NORed
   with the ID select, so the CONFIG select keeps its wires. Two neighbours still moved, on Metal2 and Metal3.
4. With every other net's wire type set to FIXED for the route, and set back after it, only the 13 planned nets changed.

3. A0 against A1
================

The following table compares the two revisions of each floorplan. A0's figures are those of runs 12 and 13, A1's of runs
14 and 15. The change counts come from sign-off's frozen check against A0's routed DEF and from ``make
metal-diff-a1`` and ``metal-diff-eco_a1``. The changed-path slack is the worst at the 34 register and clock-gate pins
that the change reaches, from each sign-off run's timing tables (``scripts/changed_slack.py``), which keep only each
endpoint's worst path, so it bounds the changed paths from below.

========================================  ================  ================  ================  ================
Item                                      A0 base, run 12   A1 base, run 14   A0 ECO, run 13    A1 ECO, run 15
========================================  ================  ================  ================  ================
ID                                        0x5046_4501       0x5046_4502       0x5046_4501       0x5046_4502
Spares used                               0                 4 (clusters 14,   0                 4, as the base
                                                            07)
Cells added, moved, resized vs A0         .                 0, 0, 0           .                 0, 0, 0
Nets rerouted vs A0 (other nets moved)    .                 13 (0)            .                 13 (0)
Masks changed vs A0                       .                 Metal1 to         .                 Metal1 to
                                                            Metal3, Via1,                       Metal3, Via1,
                                                            Via2                                Via2
Registers, chain 14 length                4,775, 165        4,776, 166        4,775, 165        4,776, 166
Setup slack, slow corner                  +0.709 ns         +0.709 ns         +0.709 ns         +0.709 ns
Hold slack, fast corner                   +0.105 ns         +0.105 ns         +0.105 ns         +0.105 ns
Changed endpoints, setup slow / fast      +4.465 / +5.825   +4.462 / +5.823   .                 +4.462 / +5.823
Changed endpoints, hold slow / fast       +0.532 / +0.192   +0.532 / +0.192   .                 +0.532 / +0.192
Settings gate enable, setup slow          +11.561 ns        +11.605 ns        .                 .
Scan link into data_held, hold fast       +0.208 ns         +0.196 ns         .                 .
AXI4-Lite input hold, output setup        +0.131, +6.051    +0.128, +6.039    +0.131, +6.051    +0.128, +6.039
Power, workload                           61.672 mW         61.675 mW         61.672 mW         61.676 mW
Static IR drop, VDD / VSS                 0.063% / 0.034%   0.063% / 0.034%   0.063% / 0.034%   0.063% / 0.034%
DRC markers, LVS                          0, clean          0, clean          0, clean          0, clean
========================================  ================  ================  ================  ================

A0's changed-endpoint figures are taken at the same pins less the two of the spare register, which has no timed path in
A0. The settings gate's worst setup path in A0 starts at ``response_second``, which the AXI reset clears
asynchronously; in A1 it starts at ``write_address[2]``, and every path into the settings starts at a register without
reset, as the fix intends. The new register's own pins have +12.722 ns setup and +0.263 ns hold (D), and the scan link
through it +0.218 and +0.196 ns hold. The new sink on the axi_clk leaf moved that leaf's arrival by a few picoseconds,
which shows in the AXI4-Lite port figures (3 ps of input hold, 12 ps of output setup). Power rises by 3 to 4 uW.

4. Own checks
=============

Every own check of ``make signoff`` passed in the release build, and each fault case failed as it must.

- The mask and cell comparison (``metal-diff-a1``, ``metal-diff-eco_a1``): 0 cells added, removed, moved or resized,
  13 nets rewired, all in the plan, masks Metal1 to Metal3, Via1 and Via2; its fault case names a moved spare, a resized
  one and a held Metal2.
- The reset crossing check: it fails on A0's synthesized netlist with the nine paths into the settings
  (``reset-crossings-a0-fails``) and on its own fault netlist, and passes on A1's synthesized netlist and on both A1
  routed netlists, with the 14 accepted groups of paths (70 paths).
- Equivalence of A1's routed netlists with A1's RTL (``equivalence-a1``, ``equivalence-eco_a1``): EQUIVALENT. On the
  development build, A0's routed netlist against A1's RTL gave NOT-EQUIVALENT at ``axi_rdata[0]``, as it must.
- Scan shift through the sixteen chains of each A1 routed netlist, chain 14 with 166 registers: 77,216 scan-out bits
  compared, 0 mismatches, on each.
- The four-state checks on A1's RTL (three seeds), its synthesized netlist and both routed netlists: 0 unknown values
  on the checked outputs.
- The target check of each A1 layout against its floorplan's targets: 0 faults.
- The changed-endpoint slack (``scripts/changed_slack.py``) after each A1 run: 34 endpoints, 0 faults; its fault case
  names an endpoint that no table holds.
- The hand-off views of all four configurations, each checked against its own sign-off timing: 240 ports, 0 faults.
  The A1 spare tables mark the four used spares, and the port-slack tables of all four gave 0 faults.

5. Not run or not checked
=========================

- No simulation puts the AXI reset inside the setup window of the settings write: a zero-delay bench cannot. The fix
  rests on the edge argument of the specification, section 4.1, the crossing check and the equivalence proofs.
- The changed paths' own slack at sign-off is bounded by each endpoint's worst path, not reported path by path.
- The crossing check's accepted paths of the peak FIFO (design review, row D16) rest on a reading of the RTL.
- The A1 views were checked against A1's own sign-off timing, like A0's, and not in a flat top-level run.
