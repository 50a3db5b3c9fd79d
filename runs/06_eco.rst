.. ===========================================================================
.. 06_eco.rst  ECO revision on the routed base and its sign-off run
.. ===========================================================================

=====================================================
Run 6: ECO revision and its whole sign-off run
=====================================================

The ECO revision moves the peak bus (``pk_data[63:0]``, ``pk_valid``, ``pk_ready``) to the east edge and raises its
budgets to 5.5 ns, and the pixel input budget to 3.9 ns (constraints/pfe_eco_func.sdc). It was built by the three ECO
stages of ``flow/eco.mk`` on the routed base database of run 5, at commit c15f1bf, and signed off with
``signoff/pfe_eco.toml`` in one whole run.

1. What the script changed
==========================

``eco_pins`` placed the 66 pins on Metal3 at the east die edge, one track (0.42 um) apart, from ``pk_data[0]`` at
21.42 um to ``pk_ready`` at 48.72 um, in the base's counterclockwise order and well below the east line-buffer column's
halo at 297.68 um. ``eco_repair`` moved the 66 port buffers of these pins (``input72`` and ``output113`` to
``output177``) from the south edge to the first row inside the east edge, held every other net and cell untouched, and
locked every other cell around legalization. Repair of the 132 moved nets found none over a slew, capacitance or
fanout limit, so no buffer was added. ``eco_route`` routed the changed nets with no router marker, antenna or wiring
fault.

.. code-block:: text

   eco_pins: 66 pins on the east edge on Metal3, from pk_data[0] at 21.42 um to pk_ready at 48.72 um; column halo at 297.68 um
   eco_repair: 132 nets and 204 cells open to repair
   eco_repair: cells added 0, removed 0, resized 0, moved 66, fillers_removed 94981
   eco_route: 0 rule violations, 0 antenna violations, 0 wiring faults, 1 rings

The following table gives the change count against the 3% budget, from ``scripts/eco_budget.py`` and sign-off's frozen
check.

============================================  =================  =================
Figure                                        eco_budget.py      sign-off frozen
============================================  =================  =================
Standard cells added                          0                  0
Standard cells removed, resized               0, 0               0, 0
Standard cells moved                          66                 66
Added and moved, budget 959 (3% of 31,980)    66                 66
Clock-tree cells, base and ECO                1,125 and 1,125    clock_tree passed
Fill cells removed and added                  255 and 230        not counted
Nets rerouted                                 132                133
============================================  =================  =================

2. Interface timing before and after
====================================

The following table gives the worst slack of each interface's port paths at the ECO budgets. Before is the base layout,
timed by ``eco_pins`` on the base's sign-off extraction. After is the ECO layout, timed by ``eco_route`` on its own
extraction at nominal RC, and with sign-off's constraints and parasitics (``scripts/port_slack.py``: outputs from the
run's timing tables, inputs from the hand-off block session on the run). Setup is at the slow corner and hold at the
fast one, in ns. The flow's stages read the kit's cell Liberty files and sign-off the flow platform's copies, whose pin
capacitances differ, so the flow's figures read lower than sign-off's.

=============  ==============  ==============  ==============  ================
Interface      Before, setup   After, setup    Sign-off setup  Sign-off hold
=============  ==============  ==============  ==============  ================
pix_* in       +1.772          +1.783          +1.822          +0.228
pix_ready out  +3.589          +3.619          +3.724          +0.181
pk_* out       +3.251          +2.713          +2.757          +0.273
pk_ready in    +1.720          +1.399          +1.447          +0.291
axi_* in       +5.038          +5.044          +5.121          +0.122
axi_* out      +5.981          +5.998          +6.059          +0.153
=============  ==============  ==============  ==============  ================

The peak bus lost about 0.5 ns of setup slack to the 700 um of wire from the output stage beside the FIFO SRAMs to the
east edge, and keeps more than 1.4 ns. The worst ``pk_ready`` path runs from the pin through the moved port buffer (a
hold delay cell of the base, 0.59 ns with the longer wire) to the load enables of the output stage. Sign-off timed setup at +0.939 ns and hold at +0.108 ns over the whole block, as in run 5: the
worst paths lie inside the core.

3. Sign-off
===========

The whole run passed every check but ``record``, which found no row for ``pfe_eco`` in runs/signoff.csv. The figures of
this revision are recorded by the release run. The frozen check compared the layout with the base DEF and allowed only
the 66 cells and 66 pins listed under ``except``. The goal of at most 959 cells added or moved measured 66.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 234 s
           note: placement: frozen.except allows 66 changes
           note: pins: frozen.except allows 66 changes
           note: pin_order: frozen.except allows 66 changes
   PASS  slack        39 of 39 items passed, 321 s
   PASS  ir           2 of 2 items passed, 844 s
   PASS  lvs          11 of 11 items passed, 904 s
   PASS  drc          3 of 3 items passed, 2840 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pfe_eco: run once with --record, and commit it
   SIGNOFF FAIL pfe_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The static drop is 0.979 mV (0.082%) on VDD and 0.475 mV (0.040%) on VSS, fed over the block's 64 VDD and 74 VSS pin
shapes on TopMetal1, as in the base. Beside the sign-off run, the project's own checks were run on the same layout:
the target check (``make check-targets-eco``) passed with 0 faults, the equivalence check proved the routed netlist
equal to the RTL (``make eco-equivalence``), and the scan shift simulation through the routed netlist compared 77,218
bits of all 16 chains with no mismatch (``make scan-shift-eco``). The hand-off views of the revision were not built in
this run.
