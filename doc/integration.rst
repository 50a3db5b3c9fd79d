.. ===========================================================================
.. integration.rst  Integration notes of the pfe block
.. ===========================================================================

=====================================
Poorwill-PFE integration notes
=====================================

The peak finder ``pfe`` is handed to chip integration as one hardened block in IHP SG13G2, 2,934.24 x 994.14 um, with
its supplies on TopMetal1 and TopMetal2 left free. It comes in two floorplan revisions that share the netlist, the clock
trees, the SRAM placement and every pin but those of the peak bus. Each floorplan comes in four silicon revisions. A0
and A1 share the base layers and Metal4 to TopMetal1 (section 10). B0 is a full-layer revision with the same ports, pins
and outline (section 11), and C0 is a full-layer revision that closes B0's function at 175 MHz in place of 140 MHz,
again with the same ports, pins and outline (section 12). Production uses A1. Release 2.0 signed off B0 of both
floorplans for new wafers. Release 3.0 built C0 of both as the 175 MHz speed grade, and sign-off passed on both. D0 is
the wide-row part of the block, for modules of 2048 x 256 pixels, with an outline, pins and one floorplan of its own
(section 13). Ports, registers and transfer rules are given in the Poorwill-PFE interface document, and the function,
floorplan and clocking in the Poorwill-PFE peak finder specification. D1 is a full-layer revision of D0 in D0's die and
pins, with its own ID byte and the row length in CONFIG (section 14).

Figures of the base revision come from its sign-off run (runs/05_signoff.rst), those of the ECO revision from its own
(runs/06_eco.rst), and both from ``make handoff`` on each run's layout and parasitics. The release build of 1.0
(runs/07_release.rst) made the same layouts byte for byte and gave the same figures and view checks. The figures of
silicon revision A1 (section 10) come from release 1.2 (runs/10_release_1_2.rst, runs 14 and 15), whose A0 layouts gave
A0's figures again. The figures of sections 1 to 10 are those of A0 and A1, section 11 gives where B0 differs from A1,
and section 12 where C0 differs from B0. B0's figures come from the sign-off runs of release 2.0
(runs/14_release_2_0.rst, run 22 for the base floorplan and run 23 for the ECO floorplan) and from ``make handoff`` on
their layouts, all in the one build of that release. C0's figures come in the same way from the build of release 3.0,
with run 27 for the base floorplan and run 28 for the ECO floorplan.

Section 13 gives where D0 differs from C0. D0's figures come from the build of release 4.0 in the same way, run 34,
on the RTL frozen at commit 113a201. Its layout, hand-off views, target check, port slacks and sign-off figures are
those of an earlier build of the same commit's flow (run 30), compared file by file. Section 14 gives where D1 differs
from D0, with D1's figures from the build of release 4.2 (run 43).

1. Revisions
============

The revision is chosen by the chip's package. The base revision fits the top floorplan with the readout serializer
south of the block. The ECO revision fits the revised top floorplan, in which the serializer lies east of the block, and
is used only if the package change that this floorplan needs is approved. The two revisions differ as given in the
following table. Everything else, the AXI4-Lite, clock, reset and scan pins included, is the same in both.

============================  ===========================  ===========================
Item                          Base revision                ECO revision
============================  ===========================  ===========================
Peak bus pins                 south edge, Metal2           east edge, Metal3
pix_* input delay             3.2 ns (45% of clk)          3.9 ns (55% of clk)
pk_* output delay             4.0 ns (40% of rd_clk)       5.5 ns (55% of rd_clk)
pk_ready input delay          4.0 ns (40% of rd_clk)       5.5 ns (55% of rd_clk)
Functional constraints        pfe_func.sdc                 pfe_eco_func.sdc
Sign-off run                  runs/05_signoff.rst          runs/06_eco.rst
============================  ===========================  ===========================

The ECO revision moves the 66 peak bus pins and the 66 port buffers beside them, and adds, removes or resizes no cell
(run 6). It adds no register, so the scan chains of section 5 hold for both revisions. Silicon revision A1 of either
floorplan adds one register to chain 14 (section 10).

Each floorplan is built in the silicon revisions of the following table. All four have the same ports, pins, pin order
and outline, so each takes the same chip slot, and ``axi_clk`` runs at half of ``clk`` in every one of them.

========  =======  ==========  ===========  ===================  ============================  =======
Revision  Release  clk         ID           Made by              Sign-off runs, base and ECO   Section
========  =======  ==========  ===========  ===================  ============================  =======
A0        1.1      140 MHz     0x5046_4501  all layers           10 and 11                     1 to 9
A1        1.2      140 MHz     0x5046_4502  metal change of A0   14 and 15                     10
B0        2.0      140 MHz     0x5046_4510  all layers           22 and 23                     11
C0        3.0      175 MHz     0x5046_4520  all layers           27 and 28                     12
========  =======  ==========  ===========  ===================  ============================  =======

1.1 Pin map
-----------

Every signal pin is a 0.2 x 0.72 um shape at the die edge. Pins stand on the Metal3 tracks (0.42 um pitch) of the west
and east edges and on the Metal2 tracks (0.48 um pitch) of the north and south edges. The following table gives the pin
map of both revisions by edge. Order counts along each edge from its south or west end, and positions are pin centres
in um from the die's south-west corner. The figures come from the pin tables that ``make handoff`` writes from each
revision's database (``pfe_pins.csv``).

=====  =======  ======  =========================================================  =======================
Edge   Order    Layer   Pins                                                       Position, um
=====  =======  ======  =========================================================  =======================
west   1-6      Metal3  axi_clk, axi_rst_n, clk, rd_clk, rd_rst_n, rst_n           y 175.98 to 178.08
west   7-104    Metal3  the 98 AXI4-Lite pins, by name (axi_araddr[0] first)       y 178.50 to 219.24
west   105-106  Metal3  scan_en, test_mode                                         y 219.66 to 220.08
west   107-122  Metal3  scan_in[0] to scan_in[15]                                  y 220.50 to 226.80
west   123-138  Metal3  scan_out[0] to scan_out[15]                                y 227.22 to 233.52
north  1-36     Metal2  pix_data[0] to pix_data[31], pix_eor, pix_ready, pix_sof,  x 1,740.96 to 1,757.76
                        pix_valid
south  1-66     Metal2  base only: pk_data[0] to pk_data[63], pk_valid, pk_ready   x 2,237.76 to 2,268.96
east   1-66     Metal3  ECO only: pk_data[0] to pk_data[63], pk_valid, pk_ready    y 21.42 to 48.72
=====  =======  ======  =========================================================  =======================

In the ECO revision the peak bus pins lie on the east edge below the east line-buffer column, whose halo starts at
y = 297.68 um.

2. Supplies
===========

The block has one supply pair, VDD (1.2 V nominal) and VSS. Its pins are the 4 um wide north-south stripes of its grid
on TopMetal1, 64 shapes of VDD and 74 of VSS. TopMetal2 carries nothing of the block and belongs to the chip, which
feeds the block from its TopMetal2 straps through TopVia2 onto these shapes.

The block's static drop was taken with ideal supplies on every TopMetal1 pin shape. It is therefore the block's own
share of the chip's limit of 3% per rail, and the chip's drop down to the pins adds to it. The following table gives
the figures.

==========  ============================  ============================  ==============================
Rail        Base revision                 ECO revision                  Feed
==========  ============================  ============================  ==============================
VDD         0.063% (0.757 mV)             0.063% (0.757 mV)             64 TopMetal1 pin shapes
VSS         0.034% (0.413 mV)             0.034% (0.413 mV)             74 TopMetal1 pin shapes
==========  ============================  ============================  ==============================

2.1 Decap fill
--------------

Every free site of the block's rows holds a decap or a fill cell. The kit's decap cells take every gap of four sites or
more, and plain fill the rest. The following table gives the counts and the capacitance across the supply at the
typical corner, from a small-signal simulation of the kit's cell netlists.

==============================  ============================  ============================
Figure                          Base revision                 ECO revision
==============================  ============================  ============================
sg13g2_decap_8                  76,833                        76,846
sg13g2_decap_4                  7,454                         7,442
Decap capacitance               2.86 nF                       2.86 nF
Capacitance of the idle cells   0.34 nF                       0.34 nF
==============================  ============================  ============================

At the workload a clk cycle draws 0.367 nC, and the 3.20 nF on the die limit the droop of a whole cycle's charge to
about 115 mV. Timing is signed off at 1.08 V, 120 mV under nominal, so the chip's own drop down to the block's pins,
both rails together, should stay within about 4 mV beyond the block's static drop. A chip that cannot hold that should
place decap near the block or time the block at the supply that it reaches. The decap cells leak about 64 uW at the
typical corner, which is part of sign-off's power figure.

3. Clocks and resets
====================

3.1 Clocks
----------

The block has three clock pins on its west edge, given in the following table.

=========  ==========  ===========================================================================================
Clock      Period      Source and relation
=========  ==========  ===========================================================================================
clk        7.143 ns    core clock, 140 MHz
axi_clk    14.286 ns   divided from clk outside the block; each rising edge coincides with every other rising
                       edge of clk at the block's pins
rd_clk     10.0 ns     readout clock, asynchronous to both
=========  ==========  ===========================================================================================

clk and axi_clk are timed together with both edges at the same instant at the block's pins. A path from the core into
the AXI domain that starts on the clk edge between two axi_clk edges has one clk period. Skew between the two pins comes
out of the hold slack of the paths between the domains, which was 0.184 ns (axi_clk to clk) and 0.222 ns (clk to
axi_clk) at the fast corner on both revisions of release 1.1. axi_clk may therefore arrive at most 0.222 ns after clk
and at most 0.184 ns before it. Every crossing to and from rd_clk is closed inside the block, through the peak FIFO's
synchronizers.

3.2 Mean clock arrival
----------------------

The port budgets of section 4 count from the mean clock arrival at the block's registers, that is the mean over every
register clocked on the rising edge of the clock, without SRAMs and clock gates, of the latency from the block's clock
pin. It was measured in sign-off's timer with sign-off's constraints and parasitics, with an sg13g2_buf_4 driving the
clock pin and with 5% OCV, which gives an early and a late figure. The following table gives it from ``make handoff`` on
release 1.1. The ECO revision keeps the base's clock buffers, and only rd_clk moved, by 1 ps at most. Every figure
agrees within 4 ps with the arrival of the register that sign-off took as reference.

============  ==============================  ==============================  ==============================
Clock         Slow, mean (early, late) ns     Typical, mean (early, late) ns  Fast, mean (early, late) ns
============  ==============================  ==============================  ==============================
clk           1.721 (1.635, 1.807)            1.136 (1.080, 1.193)            0.798 (0.758, 0.837)
axi_clk       1.766 (1.678, 1.854)            1.112 (1.056, 1.168)            0.758 (0.720, 0.795)
rd_clk, base  1.371 (1.302, 1.439)            0.904 (0.859, 0.949)            0.634 (0.603, 0.666)
rd_clk, ECO   1.372 (1.303, 1.440)            0.904 (0.859, 0.949)            0.635 (0.603, 0.666)
============  ==============================  ==============================  ==============================

3.3 Resets
----------

Each reset is asserted low and asynchronously, and is released through a two-flop synchronizer of its own clock, which
``test_mode`` bypasses. The constraints bound each reset pin by one period of its clock, measured without clock latency,
and give it no hold relation. The minimum lengths are those of the Poorwill-PFE interface, section 5, and are repeated
in the following table. The edge at which each domain's ports leave idle after a release is given there alone
(sections 5 and 5.1). Every clock must run while a reset is asserted.

===========  =========  ===========================
Reset        Clock      Minimum length
===========  =========  ===========================
rst_n        clk        4 clk cycles (28.6 ns)
axi_rst_n    axi_clk    4 axi_clk cycles (57.2 ns)
rd_rst_n     rd_clk     4 rd_clk cycles (40 ns)
===========  =========  ===========================

4. Port budgets
===============

Each external delay counts from the mean clock arrival of its clock (section 3.2), so the outside logic is taken to be
clocked as late as the block's registers are. Drivers are sg13g2_buf_4 and loads 15 fF on every pin, and minimum delays
are 0 ns. The following table gives the budgets of the functional mode.

=====================================  =========  =====================  =====================
Interface                              Clock      Base, max delay        ECO, max delay
=====================================  =========  =====================  =====================
pix_data, pix_valid, pix_sof, pix_eor  clk        3.2 ns in              3.9 ns in
pix_ready                              clk        2.5 ns out             2.5 ns out
pk_data, pk_valid                      rd_clk     4.0 ns out             5.5 ns out
pk_ready                               rd_clk     4.0 ns in              5.5 ns in
AXI4-Lite inputs and outputs           axi_clk    7.1 ns                 7.1 ns
scan_in, scan_out                      chain's    40% of the period      40% of the period
=====================================  =========  =====================  =====================

Referred to the clock pin, a budget D at arrival M becomes an input delay of D + M and an output delay of D - M. The
integration SDC does this for each corner. It takes the late arrival for the input maximum and the output minimum and
the early arrival for the other two, as the timer takes the arrival of a reference register. The AXI inputs
axi_araddr[1:0], axi_awaddr[1:0], axi_wstrb[3:2] and axi_wdata[31:16] are not read, and axi_bresp and axi_rresp are tied
to OKAY, so these pins have no timing path.

In the shift mode all three clocks run at 40 ns (25 MHz) and every data and scan pin has 40% of the period (16 ns),
counted from the same arrivals.

5. Scan
=======

The block has full scan with 16 chains, one set for each clock domain and no lockup latch. Chain i runs from scan_in[i]
to scan_out[i]. The chains are stitched after placement by location, and the flow writes their order. The following
table gives them for both revisions.

===========  =========  ==============================
Chains       Clock      Registers a chain
===========  =========  ==============================
0 to 13      clk        310 to 312, 4,359 in all
14           axi_clk    165 in A0, 166 in A1
15           rd_clk     251
===========  =========  ==============================

Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` enables every clock gate, and ``test_mode``
passes each reset pin straight to its registers, so the tester controls the resets and must hold them inactive while
shifting. In functional use both pins are held at 0. The 78 spare registers (section 8) are scan flops outside the
chains, with their clock and scan pins tied low.

6. Views
========

``make handoff`` builds the views of each revision from its signed-off database, in ``build/handoff/base`` and
``build/handoff/eco``. In the current tree these are C0's views (section 12.2), and in the commit of release 2.0 they
are B0's (section 11.2). In the commit of release 1.2 they are A0's, and A1's are built in ``build/handoff/a1`` and
``build/handoff/eco_a1``. None of them is kept in the repository.
They are given in the following table.

===========================  ==========================================================================================
File                         Content
===========================  ==========================================================================================
pfe.gds                      the revision's final layout, a copy of the GDS that sign-off checked
pfe.lef                      abstract: signal and supply pins, obstructions over the whole outline on Metal1 to Metal5
                             and TopMetal1, nothing on TopMetal2
pfe_slow.lib, _typ, _fast    timing models of the functional mode at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
pfe.v                        netlist of the routed block
pfe_slow.spef, _typ, _fast   the sign-off run's extraction of the routed block, one file a corner
pfe_func.sdc, pfe_shift.sdc  integration constraints of each mode
pfe_pins.csv                 pin order: each pin's direction, edge, order along the edge, layer and position
===========================  ==========================================================================================

Each model was written in a session of its own with only its corner's libraries loaded, from the revision's functional
constraints without ``set_driving_cell``, so that no clock pin's driver is counted into its arcs and no corner takes
another's clock-to-output. The models and the block's own timing take the cell Liberty that sign-off reads, the
OpenROAD platform's copy of the IHP SG13G2 cells, whose pin capacitances differ from the kit's own copy.

The SPEF files are the sign-off run's extraction, used only when that run's layout matches the revision's DEF. All
three come from the kit's nominal extraction rules. The slow and fast files scale capacitance by 1.12 and 0.88 through
their C_UNIT line, so a reader must take that factor in.

The integration SDC holds the mode's clocks, uncertainties, drivers, loads, case analysis, reset bounds and derates, and
every port budget referred to the clock pin as section 4 describes. It sets the corner's arrivals from the variable
``pfe_corner``, which must be set to slow, typ or fast before it is read. It names the block's ports, so a chip reads it
with the block as the current design.

6.1 What the views leave out
----------------------------

The views leave out the following.

- The timing models hold the functional mode only. The shift mode is not modelled, and its SDC was only read.
- The models hold no path inside the block. Crossings between clk and rd_clk are closed inside it, and the bounds on the
  FIFO synchronizers' first stages (``set_max_delay`` of one clk period) are not in the models nor in the integration
  SDC.
- The models hold no clock reconvergence pessimism removal between the block's tree and outside registers.
- The models' clock-to-output arcs are written without the block's 5% derate. The integration SDC applies it, and a
  chip's own derates must reach these arcs as well. The setup and hold arcs of the inputs hold the derate already.
- The models hold no power data, and the views hold no power model.
- The abstract blocks routing over the whole block on Metal1 to Metal5 and TopMetal1. Its pins carry antenna figures.
- The netlist leaves out the fill and decap cells.
- The SPEF holds the block's own nets only, and the integration SDC holds no clock latency of the chip up to the pins.

7. Check of the views
=====================

``make handoff`` checks the views of each revision. The check reads the abstract, the netlist, the pin table and the
models, and times each corner's model alone under a wrapper of the same ports with the functional integration SDC. It
holds each interface's worst setup and hold slack to the block's own timing at that corner. Outputs are held to the
figures of the sign-off run. Inputs are held to a session of sign-off's timer on the routed netlist with the constraints
and parasitics of the sign-off run, because sign-off's table keeps only each register's worst path, which can hide an
input's path. At each interface's worst input path that session must agree within 2 ps with sign-off's row for the same
register, or sign-off must list a worse path there. The sessions ran in the router's own timer until release 1.1, where
it read one input's hold 5 ps off sign-off's (axi_awaddr[2] at slow, 0.3915 against 0.3966 ns), so they now run in
sign-off's timer, which reads 0.3966 ns.

The model may read at most 0.025 ns better than the block, which covers the interpolation of its tables (0.006 ns
seen). It may read at most 0.25 ns worse, for two reasons. The models' clock-to-output arcs take their 5% derate at the
top, with no credit for the common part of the block's tree (clock reconvergence pessimism removal). Sign-off counts an
output budget from its reference register's late arrival, where the wrapper takes the early mean. Together these came
to 0.18 ns at slow on both revisions. The following table gives the range of the differences seen on release 1.1,
model minus reference.

==========  ================================  ================================
Corner      Base revision, ns                 ECO revision, ns
==========  ================================  ================================
slow        -0.181 to +0.003                  -0.181 to +0.003
typical     -0.118 to +0.006                  -0.118 to +0.006
fast        -0.083 to +0.005                  -0.083 to +0.005
==========  ================================  ================================

The inputs agreed within 0.009 ns at every corner of both revisions. The outputs read worse by 0.06 to 0.18 ns, as the
limits above allow. ``make handoff-check-fails`` runs the same check on a damaged copy of the base views: the fast model
with the slow corner's delays under the fast corner's name, a TopMetal2 shape and a renamed pin in the abstract, a row
left out of the pin table, a port left out of one report, a line the report does not have, and the typical corner's
report missing. It passes only when the check fails and names each fault.

8. Spare cells
==============

Both revisions carry the same 624 spare cells in 78 clusters, with 234 tie cells, for changes in metal alone. A cluster
holds one each of sg13g2_inv_2, sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_o21ai_1, sg13g2_a22oi_1, sg13g2_xnor2_1,
sg13g2_mux2_2 and sg13g2_sdfrbpq_1. Every logic cell lies within 175 um (Manhattan) of a cluster's centre. ``make
handoff`` writes a table of the spares and tie cells of each revision (pfe_spares.tsv: instance, cell, location,
orientation and inputs), and fails if a spare is not fixed or an input is not on its cluster's tie net.

Every spare input is tied low through a shared sg13g2_tielo, and every output is open. A metal-only change cuts the tie
net at the inputs that it uses, joins them to the functional nets and routes the spare's output to its new load. A spare
register that is brought into use needs its CLK joined to the nearest leaf of its clock tree and its RESET_B to its
domain's reset, and its scan pins either stay tied, which leaves it outside the chains, or are spliced into the nearest
chain. The netlist view holds the spares with open outputs, and the timing models and parasitics must be written again
after any change.

9. What was not checked
=======================

The following was not checked.

- No chip-level run has timed the block, flat or as a model, so the views have not met a real top.
- The shift mode was not timed on the views.
- No router or DRC run has read the abstract, and the GDS copy was not checked again beyond sign-off's DRC and LVS.
- The SPEF was not extracted again. Its use rests on the layout matching sign-off's byte for byte.
- The antenna figures of the abstract were not compared with the layout.
- The droop of section 2.1 is a charge estimate from the measured capacitance, not a transient simulation of the grid,
  and the package was not modelled.

10. Silicon revision A1
=======================

Revision A1 fixes the settings write of the AXI4-Lite slave. In A0 an AXI reset asserted at the edge where a write of
THRESHOLD or FACTOR takes effect can leave a mix of old and new bits, which a frame may use for 2 ms (Poorwill-PFE peak
finder specification, section 4.1). In A1 the write is taken whole or not at all, one axi_clk edge later, and ID reads
0x5046_4502 in place of 0x5046_4501, so software can tell the revisions apart. The ports, pin map, timing budgets,
supplies and clocks are those of A0, and the views of section 6 are built for A1 of both floorplans in
``build/handoff/a1`` and ``build/handoff/eco_a1`` by the commit of release 1.2 (section 11.10).

A1 was made in metal alone from the routed A0 layout of each floorplan, by the scripted stage ``flow/metal_a1.tcl`` of
that commit. Both floorplans used the same four spare cells of two clusters, given in the following table. The distance
is the greatest Manhattan distance from the spare to a cell that it joins.

====================  ================  =======  ===============================================  ==============
Spare                 Cell              Cluster  Use                                              Distance, um
====================  ================  =======  ===============================================  ==============
spare_14_sdfrbpq_0    sg13g2_sdfrbpq_1  14       ``settings_fire_n``, register without reset      63.4
spare_14_inv_0        sg13g2_inv_2      14       constant high on that register's RESET_B         10.5
spare_07_inv_0        sg13g2_inv_2      07       ID bit 1, read term of CONFIG inverted           132.7
spare_07_nor2_0       sg13g2_nor2_2     07       ID bit 1, that term masked by the ID select      140.8
====================  ================  =======  ===============================================  ==============

The metal change was made as follows.

1. The spare register's D joins the inverted write fire, its CLK the axi_clk leaf of the slave's own registers (its
   eighth sink), its RESET_B the output of the cluster's inverter, whose input stays on the tie, and its scan pins the
   chain 14 link from ``write_address[0]`` to ``data_held`` and that link's scan enable. Its Q drives the THRESHOLD and
   FACTOR selects in place of the write fire.
2. ID bit 0 loses the ID select, whose pin goes to a spare tie. Bit 1's read term of CONFIG is inverted and NORed with
   the ID select, so that bit 1 reads 1 for the ID.
3. The 13 nets that changed pins are routed on Metal1 to Metal3, with every other net held with its wires, so the
   Metal1, Metal2, Metal3, Via1 and Via2 masks change. The base layers, Metal4, Metal5, TopMetal1 and their vias stay
   those of A0, and no cell is added, moved or resized, fill and decap included.

The A1 spare tables (pfe_spares.tsv) mark these four cells as used. A later metal change must start from the A1 layout
and leave them out. The timing models and parasitics of A1 are those of its own sign-off runs, not A0's.

11. Silicon revision B0
=======================

Revision B0 (release 2.0) is a full-layer revision of both floorplans, built from its own RTL. It keeps A1's function,
ports, pin map (sections 1.1 and 11.3), pin order, outline, port sides and grid layers, so it takes the chip slot of A0
and A1 without a change at the top. Its clock trees, reset trees, repair and spare cells are built anew to lower the
power and area of A1 (Poorwill-PFE peak finder specification, section 12). ID reads 0x5046_4510. Its low byte is above
0x02, so software that checks for the settings fix of A1 finds it in B0 too (interface document, section 3.1).

11.1 Changes at the ports
-------------------------

The following table gives what an integrator sees change from A1 to B0. Every other rule of the interface document
holds for both. The power figures of A1 are those of release 1.2 (run 14), and those of B0 come from runs 22 and 23.

==============================  ====================================  ============================================
Item                            A1                                    B0
==============================  ====================================  ============================================
ID                              0x5046_4502                           0x5046_4510
Counter increment               at the clk edge that takes the event  one clk cycle later
Counter read during the clear   undefined                             the count without the reset, less the
of a core reset                                                       events after the assertion
pk_data while pk_valid is low   reloaded at every rd_clk edge         holds its last value, except during a FIFO
                                                                      reset
axi_rdata while axi_rvalid is   reloaded at every axi_clk edge        holds its last value
low
Core reset distribution         chain of buffers, up to 3.92 ns at    clustered tree, 1.38 to 2.18 ns at the slow
                                the slow corner (placed)              corner (placed)
Workload power, typical corner  61.675 mW                             51.291 mW in each floorplan (goal 55.5 mW
                                                                      or less)
Clock network power             16.665 mW                             8.123 mW in each floorplan (goal 12.5 mW
                                                                      or less)
==============================  ====================================  ============================================

The interface document leaves ``pk_data`` and ``axi_rdata`` free while their valid is low, so a design at the top must
not depend on their value there in either revision. Each reset pin keeps the minimum length and the constraints of
section 3.3. The reset figures of B0 come from the placed layout of the build that run 22 signed off, 1.375 to 1.970 ns
early and 1.519 to 2.177 ns late from the synchronizer's multiplexer, in 10 stages.

For every revision, ``pk_valid`` is low from the fourth ``rd_clk`` edge after a core reset is asserted (interface
document, section 5.1). The documents of release 1.2 gave 3 ``rd_clk`` cycles without naming the edge.

11.2 Layout and views
---------------------

B0's clock trees keep A1's trunks and taps, with smaller cells below the taps and clock gates moved to the centre of
their registers, so its mean clock arrivals and the skew window between clk and axi_clk are its own (section 11.4). Its
scan chains keep their number, clocks and ports, with lengths of their own (section 11.5). Its decap fill, static drop
and spare cells are its own as well (sections 11.6 and 11.7). The ECO floorplan is made by the same ECO script on B0's
routed base (section 11.8).

``make handoff`` in the commit of release 2.0 builds B0's views of both floorplans from their sign-off runs, in
``build/handoff/base`` and ``build/handoff/eco``, with the file names of section 6, so a chip library takes them in
place of A1's. The integration SDC of each view holds B0's own arrivals. The models and the block's own timing take the
platform's Liberty copies of the cells and of the line-buffer SRAM, which sign-off reads, and the kit's view of the FIFO
SRAM, which the platform lacks. A0 and A1 took the kit's view of both SRAMs.

11.3 Pin map
------------

B0's pins stand at A1's places. The first build of release 2.0 left the places to the pin placer, which moved them
within their stretches of the west, north and south edges, so the floorplan now places every pin at the centre that
A1's pin table gives, on its layer and with its shape, and stops on a pin that the table or the netlist lacks (design
review, row B8). The ECO script moves the peak bus to the east edge as it did for A1.

The pin tables (``pfe_pins.csv``) that ``make handoff`` wrote for B0's base and ECO floorplans in the build of release
2.0 (runs 22 and 23) were compared pin by pin with those of A1's base and ECO floorplans from the build of release 1.2.
In each floorplan all 240 pins agree in name, direction, edge, order, layer and centre, and the two files are
identical. The pin and supply shapes of B0's abstracts (``pfe.lef``) agree with A1's as well, and only the pins'
antenna figures are B0's own. The pin map of section 1.1 therefore holds for B0, and a chip routed to A1's pins takes
B0 unchanged. No check of the flow or of ``make handoff`` compares the pin tables of two revisions, so the places rest
on the floorplan's table and on this comparison.

11.4 Clocks
-----------

The mean clock arrivals of B0, measured as section 3.2 describes by ``make handoff`` on runs 22 (base) and 23 (ECO),
are given in the following table in ns. The clk and axi_clk figures are the same in both floorplans, and rd_clk moved
by 1.0 ps at most in the ECO floorplan.

============  ==============================  ==============================  ==============================
Clock         Slow, mean (early, late)        Typical, mean (early, late)     Fast, mean (early, late)
============  ==============================  ==============================  ==============================
clk           1.8513 (1.7587, 1.9438)         1.1955 (1.1357, 1.2552)         0.8186 (0.7777, 0.8595)
axi_clk       1.9118 (1.8162, 2.0074)         1.1956 (1.1358, 1.2554)         0.8090 (0.7686, 0.8495)
rd_clk, base  1.2687 (1.2053, 1.3321)         0.8282 (0.7868, 0.8696)         0.5785 (0.5495, 0.6074)
rd_clk, ECO   1.2696 (1.2061, 1.3331)         0.8287 (0.7873, 0.8702)         0.5787 (0.5498, 0.6077)
============  ==============================  ==============================  ==============================

The clk and axi_clk figures agree within 0.1 ps with the arrival of the register that sign-off took as reference, and
the rd_clk figures within 3.9 ps, inside the 4 ps of section 3.2.

In the same check the hold slack between clk and axi_clk at the fast corner was 0.160 ns (clk to axi_clk) and 0.249 ns
(axi_clk to clk) in both floorplans, against 0.498 and 0.727 ns at the slow corner. In B0, axi_clk may therefore arrive
at most 0.160 ns after clk and at most 0.249 ns before it, in place of the window of section 3.1.

11.5 Scan chains
----------------

B0's chains, as the flow wrote them for the layout of run 22, are given in the following table. The ECO adds no
register, so they hold for both floorplans. The 78 spare registers (section 11.7) are scan flops outside the chains, as
in section 5.

===========  =========  ==============================  ==============================
Chains       Clock      Registers a chain, A1           Registers a chain, B0
===========  =========  ==============================  ==============================
0 to 13      clk        310 to 312, 4,359 in all        311 to 313, 4,364 in all
14           axi_clk    166                             166
15           rd_clk     251                             251
===========  =========  ==============================  ==============================

11.6 Supplies and decap
-----------------------

B0 keeps the supply pins of section 2, and the check of the views found 64 VDD and 74 VSS shapes on TopMetal1 in the
abstract of both floorplans. Its static drop, taken by sign-off with ideal supplies on those shapes as section 2
describes, is given in the following table. Both floorplans gave the same figures (runs 22 and 23).

==========  ============================  ============================
Rail        A0 and A1                     B0
==========  ============================  ============================
VDD         0.063% (0.757 mV)             0.061% (0.727 mV)
VSS         0.034% (0.413 mV)             0.032% (0.384 mV)
==========  ============================  ============================

The decap and fill cells of B0, counted in the final layouts of runs 22 and 23, are given in the following table.

==============================  ============================  ============================
Cell                            Base floorplan                ECO floorplan
==============================  ============================  ============================
sg13g2_decap_8                  79,702                        79,712
sg13g2_decap_4                  7,247                         7,239
sg13g2_fill_2                   7,828                         7,815
sg13g2_fill_1                   9,292                         9,280
==============================  ============================  ============================

The build of release 2.0 did not measure the capacitance of the decap cells or of the idle cells, so the capacitance
and droop of section 2.1 are A1's and were not worked out again for B0. B0's base floorplan holds 2,869 more
sg13g2_decap_8 and 207 fewer sg13g2_decap_4 than A1's, and at its workload power of 51.291 mW (run 22) a clk cycle
draws 0.305 nC, against A1's 0.367 nC. By that reasoning alone, the droop of section 2.1 should bound B0's as well. The
decap, fill and diode cells leak 66 uW at the typical corner (run 22).

11.7 Spare cells
----------------

A B0 cluster holds seven spare cells, the mix of section 8 without sg13g2_mux2_2, because the design builds its
multiplexers from AOI22 and OAI21. Each cluster has five tie cells, as many as its register has inputs, and no two
inputs of one spare share a tie net. The following table gives the counts, from the flow's spare placement and the
spare tables that ``make handoff`` wrote for runs 22 and 23. Both floorplans hold the same spares at the same places.

==============================  ============================  ============================
Figure                          A0 and A1                     B0
==============================  ============================  ============================
Clusters                        78                            78
Spare cells                     624                           546 (468 gates, 78 registers)
Tie cells of the spares         234                           390
Reach, logic cell to a cluster  175 um                        174.7 um
Spares used                     none in A0, 4 in A1           none
==============================  ============================  ============================

The 546 spares are 1.85% of the 29,518 standard cells placed when the spares were added, and 1.71% of the 31,866 of the
final layout. The clusters were placed clear of the clock trunk's strip (y from 172.20 to 232.20 um), and every spare
lies within 34.1 um of its cluster's centre. ``make handoff`` found every spare fixed and every spare input on its
cluster's tie net in both floorplans. A metal change on B0 starts from B0's own layout and spare table.

11.8 ECO floorplan
------------------

The ECO script ran on the routed base of run 22 with B0's clock tree frozen, and run 23 signed off its result. The
following table gives its changes to the placed standard cells, without fill, decap and tap cells, from the ECO's
budget report and sign-off's check of the frozen database.

==============================  ============================
Figure                          B0
==============================  ============================
Placed standard cells           31,866 in base and ECO
Moved (peak bus port buffers)   66
Added, removed or resized       0
Added and moved                 0.21% (limit 3%, 955 cells)
Clock-tree cells                1,313, none changed
Fill and decap cells            132 added, 155 removed
==============================  ============================

The 66 peak bus pins lie on the east edge from 21.42 to 48.72 um, below the halo of the east line-buffer column at
297.68 um, as in A1 (section 1.1). Every other pin, the SRAMs and the clock tree are those of the base.

11.9 Check of the views
-----------------------

``make handoff`` checked B0's views of both floorplans as section 7 describes and found no fault, and ``make
handoff-check-fails`` failed the damaged copy of the base views on every expected fault, in the same build. The
following table gives the range of the differences, model minus reference.

==========  ================================  ================================
Corner      Base floorplan (run 22), ns       ECO floorplan (run 23), ns
==========  ================================  ================================
slow        -0.195 to +0.007                  -0.195 to +0.006
typical     -0.123 to +0.005                  -0.123 to +0.005
fast        -0.084 to +0.004                  -0.084 to +0.004
==========  ================================  ================================

The inputs agreed within 0.007 ns at every corner of both floorplans. The outputs read worse by 0.054 to 0.195 ns, the
most at the AXI outputs at the slow corner, within the limit of 0.25 ns.

11.10 Production and earlier revisions
--------------------------------------

Release 2.0 signed off B0 of both floorplans (runs 22 and 23), and new wafers of the 140 MHz part should use it. The
commit of release 2.0 builds B0 alone, and the current tree builds C0 alone (section 12.9). A0 and A1, with their
views, are rebuilt from the commit of release 1.2, whose flow built and signed them off. It is best checked out in a
clone of its own, so that its build folder holds nothing of a later revision:

::

   git checkout ae6df26
   make signoff

There, ``make signoff`` builds A0 of both floorplans, A1 of both by the metal change on A0's routed databases, the four
whole sign-off runs and the views of all four. Single revisions are built by the targets of the following table. A
view target reads the sign-off run of its revision, which must be made first, and the A1 targets build A0's routed
layout of the same floorplan when it is missing.

==================  ==============================  ===========================  ==========================
Revision            Layout and sign-off run         Views                        View folder
==================  ==============================  ===========================  ==========================
A0, base floorplan  ``make signoff-base``           ``make handoff-base``        ``build/handoff/base``
A0, ECO floorplan   ``make signoff-eco``            ``make handoff-eco``         ``build/handoff/eco``
A1, base floorplan  ``make signoff-pfe_a1``         ``make handoff-a1``          ``build/handoff/a1``
A1, ECO floorplan   ``make signoff-pfe_eco_a1``     ``make handoff-eco_a1``      ``build/handoff/eco_a1``
==================  ==============================  ===========================  ==========================

``make signoff-a1`` runs A1's RTL and netlist checks and then both A1 floorplans.

12. Silicon revision C0
=======================

Revision C0 (release 3.0) is the 175 MHz speed grade of the block, for detector modules read at 625 frames/s. It is a
full-layer revision of both floorplans, built from its own RTL, and keeps B0's function, ports, pin map (section 12.3),
pin order, outline, port sides and grid layers, so it takes the chip slot of A0, A1 and B0. ``clk`` runs at 5.714 ns
and ``axi_clk`` at 11.428 ns (87.5 MHz), still divided from ``clk`` outside the block, and ``rd_clk`` stays at 100 MHz.
The line-buffer SRAMs are read over two cycles and the seed-table loop is shortened in its logic, with no pipeline stage
added (Poorwill-PFE peak finder specification, section 13). ID reads 0x5046_4520. Its low byte is above 0x02, so
software that checks for the settings fix of A1 finds it in C0 too (interface document, section 3.1).

12.1 Changes at the ports
-------------------------

The external delays of section 4 stay the same in nanoseconds in C0, because the neighbours' output and input times do
not shrink with the period. The time left inside the block shrinks instead. The following table gives what an
integrator sees change from B0 to C0, and every other rule of the interface document holds for both. An internal budget
is the time left at the slow corner after the external delay and the setup uncertainty of 3% of the period
(specification, sections 5, 8 and 13.7). The power figures of B0 come from runs 22 and 23, and those of C0 from runs 27
and 28.

==============================  ====================================  ============================================
Item                            B0                                    C0
==============================  ====================================  ============================================
ID                              0x5046_4510                           0x5046_4520
clk period                      7.143 ns (140 MHz)                    5.714 ns (175 MHz)
axi_clk period                  14.286 ns (70 MHz)                    11.428 ns (87.5 MHz)
rd_clk period                   10.0 ns                               10.0 ns
rst_n minimum length            4 clk cycles, 28.6 ns                 4 clk cycles, 22.9 ns
axi_rst_n minimum length        4 axi_clk cycles, 57.2 ns             4 axi_clk cycles, 45.7 ns
rd_rst_n minimum length         4 rd_clk cycles, 40 ns                4 rd_clk cycles, 40 ns
FIFO resume bound, core side    12 clk cycles, 85.7 ns                12 clk cycles, 68.6 ns
Internal budget, pixel inputs   3.7 ns base, 3.0 ns ECO               2.34 ns base, 1.64 ns ECO
Internal budget, pix_ready      4.4 ns                                3.04 ns
Internal budget, peak bus       5.7 ns base, 4.2 ns ECO               5.7 ns base, 4.2 ns ECO
Internal budget, AXI4-Lite      6.7 ns                                3.99 ns
Latency of a record             4,624 clk cycles to the count         4,624 clk cycles to the count
Workload power, typical corner  51.291 mW in each floorplan (goal     62.741 mW in each floorplan (goal 68.0 mW
                                55.5 mW or less)                      or less)
Clock network power             8.123 mW in each floorplan (goal      10.125 mW in each floorplan (goal 10.5 mW
                                12.5 mW or less)                      or less)
==============================  ====================================  ============================================

C0 adds no pipeline stage, so the center pipeline takes a record through the same number of clk cycles as in B0. In
the bench's ``reset_all`` run the first record of the swept frame is counted 4,624 clk cycles after the frame's first
beat in both revisions, and offered on ``pk_valid`` 4,631 cycles after it in B0 and 4,633 in C0, whose readout crossing
sees the other clock ratio (tb/README.rst, section 4.3). The readout side of the FIFO resume bound stays 12 rd_clk cycles
(interface document, section 5.1). Each reset pin keeps the rules of section 3.3 at C0's periods.

12.2 Layout and views
---------------------

C0's clock trees are built by B0's method, with B0's tree cells and leaf clusters, so its mean clock arrivals and the
skew window between clk and axi_clk are its own (section 12.4). Its scan chains keep their number, clocks and ports,
with lengths of their own (section 12.5). Its decap fill, static drop and spare cells differ from B0's as well
(sections 12.6 and 12.7). The ECO floorplan is made by the same ECO script on C0's routed base (section 12.8).
Sign-off passed on both floorplans (runs 27 and 28). The specification's target on unintended clock skew is not met
in C0 and stands as a pending item (specification, section 13.9).

``make handoff`` in the current tree builds C0's views of both floorplans from runs 27 and 28, in
``build/handoff/base`` and ``build/handoff/eco``, with the file names of section 6. The views are written at 175 MHz.
The timing models come from C0's functional constraints, and the integration SDC holds ``clk`` at 5.714 ns,
``axi_clk`` at 11.428 ns and C0's arrivals. Both B0's and C0's views hold the cell ``pfe``, so a chip library takes
C0's in place of B0's for a 175 MHz part and never holds both. The models and the block's timing take the same Liberty
copies as B0's (section 11.2).

12.3 Pin map
------------

C0's pins stand at B0's places, which are A1's. The floorplan places every pin at the centre that its pin table gives,
as for B0 (section 11.3), and the ECO script moves the peak bus to the east edge as before. The flow's target check now
compares the pins of each final layout with that table in centre, layer, edge, order and direction on every build, and
fails on any difference. In the build of release 3.0 it read the following lines, the first from the base layout of
run 27 and the other two from the ECO layout of run 28.

::

   pins: 240 signal pins against 240 rows of pin_places.csv in centre, layer, edge, order and direction, 0 differ
   pins: 240 signal pins against 240 rows of pin_places_eco.csv in centre, layer, edge, order and direction, 0 differ
   pins: peak pins from 21.42 to 48.72 um up the east edge, below 297.68 um (u_line_buffer.g_bank[7].u_sram.u_macro less its halo)

On the damaged layouts of the check's fault cases in the same build, it read 102 differing pins in the base floorplan
and 67 in the ECO floorplan, and failed. The pin tables (``pfe_pins.csv``) that ``make handoff`` wrote for C0 are
identical to B0's from the build of release 2.0 in each floorplan, and the pin and supply shapes of C0's abstracts
(``pfe.lef``) agree with B0's, with only the pins' antenna figures C0's own. That comparison of the two builds' files
was made once and is not part of the flow. The pin map of section 1.1 therefore holds for C0.

12.4 Clocks
-----------

The mean clock arrivals of C0, measured as section 3.2 describes by ``make handoff`` on runs 27 (base) and 28 (ECO),
are given in the following table in ns. The clk and axi_clk figures are the same in both floorplans, and rd_clk moved
by 0.4 ps at most in the ECO floorplan.

============  ==============================  ==============================  ==============================
Clock         Slow, mean (early, late)        Typical, mean (early, late)     Fast, mean (early, late)
============  ==============================  ==============================  ==============================
clk           1.7156 (1.6298, 1.8014)         1.1191 (1.0631, 1.1750)         0.7737 (0.7350, 0.8124)
axi_clk       1.7921 (1.7025, 1.8817)         1.1222 (1.0660, 1.1783)         0.7596 (0.7216, 0.7976)
rd_clk, base  1.4967 (1.4219, 1.5716)         0.9737 (0.9250, 1.0224)         0.6771 (0.6432, 0.7110)
rd_clk, ECO   1.4963 (1.4215, 1.5711)         0.9734 (0.9248, 1.0221)         0.6770 (0.6431, 0.7108)
============  ==============================  ==============================  ==============================

The clk figures agree within 0.1 ps with the arrival of the register that sign-off took as reference, the axi_clk
figures within 3.4 ps and the rd_clk figures within 2.4 ps, inside the 4 ps of section 3.2.

In the same check the hold slack between clk and axi_clk at the fast corner was 0.156 ns (clk to axi_clk) and 0.280 ns
(axi_clk to clk) in both floorplans, against 0.489 and 0.846 ns at the slow corner. In C0, axi_clk may therefore arrive
at most 0.156 ns after clk and at most 0.280 ns before it, in place of the windows of sections 3.1 and 11.4. The setup
slack between the two domains at the slow corner, 3.102 ns (clk to axi_clk) and 2.788 ns (axi_clk to clk), does not
narrow that window.

12.5 Scan chains
----------------

C0's chains, as the flow wrote them for the layout of run 27, are given in the following table. The ECO adds no
register, so they hold for both floorplans. The 114 spare registers (section 12.7) are scan flops outside the chains,
as in section 5.

===========  =========  ==============================  ==============================
Chains       Clock      Registers a chain, B0           Registers a chain, C0
===========  =========  ==============================  ==============================
0 to 13      clk        311 to 313, 4,364 in all        294 to 299, 4,150 in all
14           axi_clk    166                             166
15           rd_clk     251                             251
===========  =========  ==============================  ==============================

The clk chains hold 214 registers fewer than B0's. The line buffer has 256 fewer, because the two-cycle read needs half
the capture flops (specification, section 13.4), and the seed test and seed table have 42 more for the shortened loop
(register lists of both builds' synthesis). The scan shift simulation of the build of release 3.0 shifted
through all sixteen chains of both routed netlists, 4,567 registers, with no mismatch at ``scan_out``.

12.6 Supplies and decap
-----------------------

C0 keeps the supply pins of section 2, and the check of the views found 64 VDD and 74 VSS shapes on TopMetal1 in the
abstract of both floorplans. Its static drop, taken by sign-off with ideal supplies on those shapes as section 2
describes, is given in the following table. Both floorplans gave the same figures (runs 27 and 28).

==========  ============================  ============================
Rail        B0 (runs 22 and 23)           C0 (runs 27 and 28)
==========  ============================  ============================
VDD         0.061% (0.727 mV)             0.070% (0.834 mV)
VSS         0.032% (0.384 mV)             0.037% (0.441 mV)
==========  ============================  ============================

The decap and fill cells of C0, counted in the final layouts of runs 27 and 28, are given in the following table.

==============================  ============================  ============================
Cell                            Base floorplan                ECO floorplan
==============================  ============================  ============================
sg13g2_decap_8                  80,442                        80,453
sg13g2_decap_4                  7,222                         7,211
sg13g2_fill_2                   8,158                         8,145
sg13g2_fill_1                   9,504                         9,497
==============================  ============================  ============================

The build of release 3.0 did not measure the capacitance of the decap cells or of the idle cells, so the capacitance
and droop of section 2.1 are A1's and were not worked out again for C0. C0's base floorplan holds 3,609 more
sg13g2_decap_8 and 232 fewer sg13g2_decap_4 than A1's (740 more and 25 fewer than B0's). At its workload power of
62.741 mW (run 27) and 175 MHz a clk cycle draws 0.299 nC, against 0.367 nC in A1 and 0.305 nC in B0. By that
reasoning alone, the droop of section 2.1 should bound C0's as well. The decap, fill and diode cells leak 66.5 uW at the
typical corner (run 27).

12.7 Spare cells
----------------

A C0 cluster holds four spare cells, one each of sg13g2_sdfrbpq_1, sg13g2_inv_2, sg13g2_o21ai_1 and sg13g2_a22oi_1. At
5.714 ns the reach falls to 125 um, and B0's seven-cell cluster at that reach would take more than 2% of the placed
cells (specification, section 13.8). A NAND2 is made from an OAI21 or AOI22 with one input left on its tie, and a NOR2
from an OAI21 whose B1 is driven high by the cluster's inverter. An XNOR2 takes an AOI22 and two inverters, which means
cells of two clusters. The register still has five inputs, so each cluster keeps five tie cells. The following table
gives the counts, from the flow's spare stage and the spare tables that ``make handoff`` wrote for runs 27 and 28. Both
floorplans hold the same spares at the same places.

==============================  ==============================  ==============================
Figure                          B0                              C0
==============================  ==============================  ==============================
Cells of a cluster              7                               4
Clusters                        78                              114
Spare cells                     546 (468 gates, 78 registers)   456 (342 gates, 114 registers)
Tie cells of the spares         390                             570
Reach, logic cell to a cluster  174.7 um                        124.9 um
Spare to its cluster's centre   34.1 um at most                 37.1 um at most
Spares used                     none                            none
==============================  ==============================  ==============================

The 456 spares are 1.53% of the 29,899 standard cells placed when the spares were added, and 1.44% of the 31,710 of the
final layout. The clusters were placed clear of the clock trunk's strip (y from 172.20 to 232.20 um). A late change that
routes a path through a spare needs 1.43 ns of setup slack at the slow corner on that path, or a spare nearer than the
reach. ``make handoff`` found every spare fixed and every spare input on its cluster's tie net in both floorplans, and
the spare table's fault case failed on its damaged layout with 4 faults. A metal change on C0 starts from C0's layout
and spare table.

12.8 ECO floorplan
------------------

The ECO script ran on the routed base of run 27 with C0's clock tree frozen, and sign-off passed on its result in
run 28.
Sign-off's check of the frozen database found no change to the ports, outline, logic or clock tree, and none to the
placement, pins and pin order beyond the 66 of the peak bus that its list of exceptions allows. It counted 66 cells
moved, none added, removed or resized, and 134 nets routed again. The following table gives the ECO's changes to the
placed standard cells, without fill, decap and tap cells, from the ECO's budget report.

==============================  ============================  ============================
Figure                          B0                            C0
==============================  ============================  ============================
Placed standard cells           31,866 in base and ECO        31,710 in base and ECO
Moved (peak bus port buffers)   66                            66
Added, removed or resized       0                             0
Added and moved                 0.21% (limit 3%, 955 cells)   0.21% (limit 3%, 951 cells)
Clock-tree cells                1,313, none changed           1,243, none changed
Fill and decap cells            132 added, 155 removed        424 added, 444 removed
==============================  ============================  ============================

The 66 peak bus pins lie on the east edge from 21.42 to 48.72 um, below the halo of the east line-buffer column at
297.68 um, as in B0 (section 1.1). Every other pin, the SRAMs and the clock tree are those of the base.

12.9 Production and earlier revisions
-------------------------------------

The part follows the module's frame rate. A module read at 500 frames/s takes a 140 MHz part, B0 for new wafers and A1
where A0's masks are reused. A module read at 625 frames/s takes C0, since B0 fails setup at 5.714 ns (run 24, -0.375 ns
at the slow corner). C0's functional mode was timed and passed sign-off at 175 MHz alone, and its views hold that
clock. No run timed C0 at 140 MHz. Software tells the revisions apart by ID, which reads 0x5046_4501 in A0,
0x5046_4502 in A1, 0x5046_4510 in B0 and 0x5046_4520 in C0.

The current tree builds C0 alone. B0 and its views are rebuilt from the commit of release 2.0 (tag release-2.0), whose
flow built and signed them off. It is best checked out in a clone of its own, so that its build folder holds nothing
of C0:

::

   git checkout 12c91f4
   make signoff

There, ``make signoff`` builds B0 of both floorplans, runs their two whole sign-off runs and builds the views of both
in ``build/handoff/base`` and ``build/handoff/eco``. A0 and A1 are rebuilt from the commit of release 1.2 as section
11.10 describes.

12.10 Check of the views
------------------------

``make handoff`` checked C0's views of both floorplans as section 7 describes and found no fault. In the same build
``make handoff-check-fails`` ran the check on the damaged copy of the base views, which failed with 37 faults that name
each damage of section 7. The following table gives the range of the differences, model minus reference.

==========  ================================  ================================
Corner      Base floorplan (run 27), ns       ECO floorplan (run 28), ns
==========  ================================  ================================
slow        -0.182 to +0.004                  -0.182 to +0.004
typical     -0.116 to +0.003                  -0.116 to +0.003
fast        -0.080 to +0.004                  -0.080 to +0.004
==========  ================================  ================================

The inputs agreed within 0.004 ns at every corner of both floorplans. The outputs read worse by 0.064 to 0.182 ns, the
most at the AXI outputs at the slow corner, within the limit of 0.25 ns. The items of section 9 were not checked for C0
either.

13. Wide-row part D0
====================

D0 is the peak finder of detector modules of 2048 x 256 pixels, eight readout chips in a row, read at 625 frames/s. It
takes C0's pixel rate and frame time with rows twice as long, and keeps C0's function, ports, clocks, constraints, port
budgets, resets and peak FIFO. Its line buffers hold a 2048-pixel row each in the 512 x 64 SRAM
(RM_IHPSG13_1P_512x64_c2_bm_bist), its seed table has 16 entries, and it has an outline, a pin table and one floorplan
of its own (Poorwill-PFE peak finder specification, section 14). C0 stays the part for modules of 1024 x 512 pixels.
Both parts are built from one RTL, whose part file sets the row length, the row count, the seed-table size, the ID and
the line-buffer SRAM. D0 does not fit C0's chip slot, because its die is larger and its pins stand elsewhere. The low
byte of its ID, 0x30, tells D0 from every earlier revision and is above 0x02, so software that checks for the settings
fix of A1 finds it in D0 too (interface document, section 3.1).

13.1 Changes at the ports
-------------------------

The following table gives what an integrator sees change from C0 to D0. Every other rule of the interface document
holds for both. D0 reads C0's constraints unchanged, so the clock periods, reset lengths, FIFO resume bounds, external
delays and internal budgets of section 12.1 hold for D0 as well. No register gives the frame size, so software tells
the part, and with it the frame and the record fields, from the revision byte of ID. The figures of C0 come from run 27
and those of D0 from run 39 of release 4.1 (bench and power).

==============================  ====================================  ============================================
Item                            C0                                    D0
==============================  ====================================  ============================================
ID                              0x5046_4520                           0x5046_4530
CONFIG (SEED_ENTRIES)           0x0000_000A (10)                      0x0000_0010 (16)
Frame                           1024 x 512 pixels                     2048 x 256 pixels
Beats a row, rows a frame       512, 512                              1024, 256
Beats a frame                   262,144                               262,144
Record field row                bits 63:55, rows 4 to 507             bits 63:56, rows 4 to 251
Record field column             bits 54:45, columns 4 to 1019         bits 55:45, columns 4 to 2043
Net disc sum, background        bits 44:21 and 20:0                   bits 44:21 and 20:0
Frame time on the workload      262,144 clk cycles                    262,144 clk cycles
Latency of a record             4,624 clk cycles to the count         9,232 clk cycles to the count
Workload power, typical corner  62.741 mW (goal 68.0 mW or less)      70.684 mW (goal 75.0 mW or less)
Clock network power             10.125 mW (goal 10.5 mW or less)      10.436 mW (goal 11.5 mW or less)
==============================  ====================================  ============================================

The framing rules of the interface document, section 2.1, count a D0 row to its 1024th beat and a D0 frame to its
256th row, so a beat with ``pix_eor`` before beat 1023 is a short row. In the bench's ``reset_all`` run the first
record of the swept frame is counted 9,232 clk cycles after the frame's first beat and offered on ``pk_valid`` 9,242
cycles after it, against 4,624 and 4,633 in C0. The count runs from the frame's first beat, so it grows with the row
length.

The worst port slacks of D0 (``scripts/port_slack.py`` on D0's sign-off timing) are given in the following table with
C0's of run 27, setup at the slow corner and hold at the fast corner, in ns.

================  ======================  ======================
Interface         C0, run 27              D0
================  ======================  ======================
pix_* in          +1.159 / +0.092         +1.363 / +0.080
pix_ready out     +2.149 / +0.242         +2.366 / +0.180
pk_* out          +4.804 / +0.131         +4.658 / +0.145
pk_ready in       +3.728 / +0.195         +3.531 / +0.205
axi_* in          +2.462 / +0.061         +2.343 / +0.046
axi_* out         +3.264 / +0.156         +3.259 / +0.155
================  ======================  ======================

13.2 Layout and views
---------------------

D0 has one floorplan, with the peak bus on the south edge, and no ECO floorplan. Its die is 3,419.04 x 1,156.68 um
(3,954,735 um2) around a core of 3,398.88 x 1,134.00 um, which the synthesized cells and macros fill to 48.0% at the
floorplan, and the outline was frozen with D0's RTL. The eight line-buffer SRAMs stand in two columns of four at the
west and east ends of the core, flush with its south edge, and the two FIFO SRAMs stand between the columns at the
middle of the south edge. The strip above the columns along the north edge holds the west pins and the clock trunks,
whose band (y from 1,033.62 to 1,093.62 um) is kept free of spare cells. The specification, section 14.5, gives the
reasons for this arrangement.

The clock trees are built by C0's method, with its trunks, taps and leaves, along the longer strip (section 13.4). D0's
worst setup path loses 0.350 ns to skew, and the specification's target on unintended clock skew stands as a pending
item for D0 as well (specification, section 14.10). Sign-off's timing of D0's layout read +0.363 ns of setup slack at
the slow corner and +0.046 ns of hold slack at the fast corner. Sign-off read a clock skew of 0.612 ns. D0's whole
sign-off run in the build of release 4.0 (run 34) gave SIGNOFF PASS with 28 checks passed, among them timing, DRC,
LVS, the grid, static drop, power and the bench, and wrote D0's figures into runs/signoff.csv (``--record``). Release
4.1 (run 39) built the same layout again, byte for byte in its DEF, and its run from the project's root gave SIGNOFF
PASS with 29 checks passed, the lock check among them; its workload power follows D0's new workload case.

``make PART=d0 handoff`` builds D0's views in ``build/d0/handoff/base`` with the file names and content of section 6.
The views are written at 175 MHz. The timing models come from the functional constraints, and the integration SDC
holds ``clk`` at 5.714 ns, ``axi_clk`` at 11.428 ns and D0's arrivals. The abstract measures 3,419.04 x 1,156.68 um.
The models and the block's timing take the Liberty sources of C0, with the 512 x 64 SRAM's in place of the 256 x 64
SRAM's. The SPEF files are those of D0's sign-off run, whose layout matches the build's final DEF byte for byte. D0's
views hold the cell ``pfe``, as C0's do, so a chip library holds the views of one part and never of both.

13.3 Pin map
------------

D0's pins keep C0's names, directions, edges, layers and order along each edge, and the pitches of section 1.1. Their
positions are those of D0's own pin table (``flow/pin_places_d0.csv``), which the floorplan stage derived from C0's
for D0's die. The following table gives the pin map by edge. Order counts along each edge from its south or west end,
and positions are pin centres in um from the die's south-west corner.

=====  =======  ======  =========================================================  =======================
Edge   Order    Layer   Pins                                                       Position, um
=====  =======  ======  =========================================================  =======================
west   1-6      Metal3  axi_clk, axi_rst_n, clk, rd_clk, rd_rst_n, rst_n           y 1,037.40 to 1,039.50
west   7-104    Metal3  the 98 AXI4-Lite pins, by name (axi_araddr[0] first)       y 1,039.92 to 1,080.66
west   105-106  Metal3  scan_en, test_mode                                         y 1,081.08 to 1,081.50
west   107-122  Metal3  scan_in[0] to scan_in[15]                                  y 1,081.92 to 1,088.22
west   123-138  Metal3  scan_out[0] to scan_out[15]                                y 1,088.64 to 1,094.94
north  1-36     Metal2  pix_data[0] to pix_data[31], pix_eor, pix_ready, pix_sof,  x 1,983.36 to 2,000.16
                        pix_valid
south  1-66     Metal2  pk_data[0] to pk_data[63], pk_valid, pk_ready              x 2,480.16 to 2,511.36
=====  =======  ======  =========================================================  =======================

The west pins stand beside the clock trunks near the north end of the west edge. The target check compares the pins
of the final layout with D0's pin table in centre, layer, edge, order and direction, and fails on any difference. On
D0's layout it read the following line.

::

   pins: 240 signal pins against 240 rows of pin_places_d0.csv in centre, layer, edge, order and direction, 0 differ

On the damaged layout of its fault case the check failed with 34 faults, among them one pin on the wrong edge, three
pins off their centres, 239 pins out of order and a die 0.48 um too wide. The pin table that ``make handoff`` wrote
(``pfe_pins.csv``) holds the same 240 rows as D0's pin table.

13.4 Clocks
-----------

The mean clock arrivals of D0, measured as section 3.2 describes by ``make handoff`` on D0's layout, are given in the
following table in ns.

============  ==============================  ==============================  ==============================
Clock         Slow, mean (early, late)        Typical, mean (early, late)     Fast, mean (early, late)
============  ==============================  ==============================  ==============================
clk           1.9524 (1.8548, 2.0500)         1.2586 (1.1957, 1.3216)         0.8587 (0.8158, 0.9017)
axi_clk       2.1021 (1.9970, 2.2072)         1.3170 (1.2511, 1.3828)         0.8944 (0.8497, 0.9392)
rd_clk        1.5265 (1.4501, 1.6028)         0.9977 (0.9478, 1.0476)         0.6949 (0.6602, 0.7297)
============  ==============================  ==============================  ==============================

The clk figures agree within 0.1 ps with the arrival of the register that sign-off took as reference, the axi_clk
figures within 2.9 ps and the rd_clk figures within 0.3 ps, inside the 4 ps of section 3.2. The clk arrivals lie
about 0.24 ns later than C0's at the slow corner. The target check read a clk insertion delay of 1.602 to 2.244 ns at
the slow corner, under the 3.0 ns of the target, and a largest clock-pin slew of 123 ps (slow), 81 ps (typical) and
54 ps (fast).

In the same check the hold slack between clk and axi_clk at the fast corner was 0.146 ns (clk to axi_clk) and
0.240 ns (axi_clk to clk), against 0.491 and 0.695 ns at the slow corner. In D0, axi_clk may therefore arrive at most
0.146 ns after clk and at most 0.240 ns before it, in place of the windows of sections 3.1 and 12.4. The setup slack
between the two domains at the slow corner, 2.860 ns (clk to axi_clk) and 3.185 ns (axi_clk to clk), does not narrow
that window.

13.5 Scan chains
----------------

D0's chains, as the flow wrote them for D0's layout, are given in the following table. The 153 spare registers
(section 13.7) are scan flops outside the chains, as in section 5.

===========  =========  ==============================  ==============================
Chains       Clock      Registers a chain, C0           Registers a chain, D0
===========  =========  ==============================  ==============================
0 to 13      clk        294 to 299, 4,150 in all        329 to 331, 4,618 in all
14           axi_clk    166                             166
15           rd_clk     251                             251
===========  =========  ==============================  ==============================

The clk chains hold 468 registers more than C0's, 465 of them in the seed table with its 16 entries (specification,
section 14.3). The scan shift simulation of D0's build shifted through all sixteen chains of the routed netlist, 5,035
registers, and compared 81,866 bits at ``scan_out`` with no mismatch.

13.6 Supplies and decap
-----------------------

D0 has the supply pair and the grid layers of section 2, and the check of the views found 75 VDD and 75 VSS shapes on
TopMetal1 in D0's abstract, the stripes of D0's own grid. Its static drop, taken by sign-off with ideal supplies on
those shapes as section 2 describes, is given in the following table with C0's. D0's VDD drop is sign-off's figure of
the worst rail, and the VSS drop comes from the log of the same check.

==========  ============================  ============================
Rail        C0 (runs 27 and 28)           D0
==========  ============================  ============================
VDD         0.070% (0.834 mV)             0.161% (1.931 mV)
VSS         0.037% (0.441 mV)             0.061% (0.732 mV)
==========  ============================  ============================

The decap and fill cells of D0, counted in its final layout, are given in the following table with those of C0's base
floorplan (run 27).

==============================  ============================  ============================
Cell                            C0, base floorplan            D0
==============================  ============================  ============================
sg13g2_decap_8                  80,442                        118,306
sg13g2_decap_4                  7,222                         8,338
sg13g2_fill_2                   8,158                         9,135
sg13g2_fill_1                   9,504                         10,955
==============================  ============================  ============================

The capacitance of the decap and idle cells was not measured for D0, and the droop of section 2.1 was not worked out
again. D0 holds 41,473 more sg13g2_decap_8 and 884 more sg13g2_decap_4 than A1's base floorplan. At its workload power
in release 4.0 of 70.640 mW and 175 MHz a clk cycle draws 0.336 nC, against 0.367 nC in A1 and 0.299 nC in C0. By that
reasoning alone, the droop of section 2.1 should bound D0's as well.

13.7 Spare cells
----------------

D0 keeps C0's four-cell cluster (section 12.7) and its reach of 125 um, since the clock period is the same. The larger
core takes more clusters. The following table gives the counts, from the flow's spare stage and the spare table that
``make handoff`` wrote for D0's layout.

==============================  ==============================  ==============================
Figure                          C0                              D0
==============================  ==============================  ==============================
Cells of a cluster              4                               4
Clusters                        114                             153
Spare cells                     456 (342 gates, 114 registers)  612 (459 gates, 153 registers)
Tie cells of the spares         570                             765
Reach, logic cell to a cluster  124.9 um                        124.9 um
Spares used                     none                            none
==============================  ==============================  ==============================

The 612 spares are 1.85% of the 33,123 standard cells placed when the spares were added, and 1.66% of the 36,769 of
the final layout. Every spare lies within 28.3 um of its cluster's centre. A late change that routes a path through a
spare needs 1.43 ns of setup slack at the slow corner on that path, as in C0, or a spare nearer than the reach. ``make
handoff`` found every spare fixed and every spare input on its cluster's tie net, and the spare table's fault case
failed on its damaged layout with 4 faults. A metal change on D0 starts from D0's layout and spare table.

13.8 Production
---------------

A module of 2048 x 256 pixels read at 625 frames/s takes D0 or D1 (section 14). D0's functional mode was timed at 175
MHz alone, and no run timed it at 140 MHz. D0 is built from the commit of release 4.1, a8766ec, in a clone of its own
with an empty build folder: there ``make signoff-d0``, which is ``make PART=d0 signoff-part``, builds D0 from synthesis
to GDS, runs the project's own checks and the whole sign-off run, then builds and checks the views in
``build/d0/handoff/base`` and writes the port-slack table and the breakdown. Single steps of D0 take ``PART=d0`` with
the targets of that commit's README, such as ``make PART=d0 handoff`` for the views of a finished sign-off run. D0 has
no ECO floorplan, so the ECO targets and ``build/handoff/eco`` belong to C0 alone.

13.9 Check of the views
-----------------------

``make PART=d0 handoff`` checked D0's views as section 7 describes and found no fault. In the same build ``make
handoff-check-fails`` ran the check on the damaged copy of D0's views, which failed with 37 faults that name each
damage of section 7. The following table gives the range of the differences, model minus reference.

==========  ================================
Corner      D0, ns
==========  ================================
slow        -0.213 to +0.002
typical     -0.132 to +0.002
fast        -0.093 to +0.002
==========  ================================

The inputs agreed within 0.003 ns at every corner. The outputs read worse by 0.068 to 0.213 ns, the most at the AXI
outputs at the slow corner, within the limit of 0.25 ns. The items of section 9 were not checked for D0 either.

13.10 Verification
------------------

D0 is judged by the testbench top that judges C0, with D0's bench package, revision file and cases
(``tests/cases_d0``), and its sign-off runs from the project's root like C0's. The cases are generated by the reference
model for 2048 x 256 pixels and place peaks over the whole row. The bench compares every record field and counter with
the model, and the records of each half of the row (columns 0 to 1023 and 1024 to 2047) with the model's counts. The
following table gives what D0's twelve runs add to C0's, by the item of the case plan (runs/24_d0_whole_row.rst).

==============  ======================================================================================================
Run             D0's cases
==============  ======================================================================================================
workload        436 peaks at C0's density, 218 in each half, 165 records left and 158 right
settings        two boundary frames back to back: centers at every column from 1019 to 1028 with masked pixels across
                columns 1023 and 1024, the first and last center rows and columns, records at center row 251 near
                column 1024
table           pairs in conflict across columns 1023 and 1024 in either order, pairs apart by column bit 10 alone or
                by 1024 +/- 1 to 3 columns, every offset of the exclusion window from columns 1020 to 1027, a full
                table and its overflows in the right half
fifo_full       the peak FIFO filled and stalled with records of the right half
reset_axi, axi  peaks in both halves, axi's overflow in the right half
==============  ======================================================================================================

D0's RTL has not changed since it was frozen for release 4.0, and every run passed on it (run 36), so D0's layout is
release 4.0's. The following table gives D0's functional sign-off figures of run 36 against C0's.

==========================  ======================  ======================
Figure                      C0 (run 32)             D0 (run 36)
==========================  ======================  ======================
bench runs                  12, all pass            12, all pass
lines covered               97.79%                  100%
branches covered            90.79%                  100%
mutants, whole draw         30 of 30                30 of 30
mutants, control draw       19 of 20                19 of 20
==========================  ======================  ======================

Nineteen fault copies of D0's RTL each hold one compare, counter, address or field that D0's longer row widened to C0's
width, among them the record's column bit 10 and the seed table's column compare. ``make d0-widening-fails`` requires
each copy to fail the runs that it names, and every copy failed (tb/README.rst, section 4.5). CI runs four of them and
``make signoff`` all nineteen.

14. Wide-row revision D1
========================

D1 is a full-layer revision of D0 for the same modules of 2048 x 256 pixels (Poorwill-PFE peak finder specification,
section 15). Its RTL is D0's with two changes, the ID's revision byte and a row-length field in CONFIG, so its function,
frame, record fields, ports, clocks, constraints, port budgets, resets and peak FIFO are D0's, and every rule of
section 13 holds for D1 unless this section says otherwise. D1 keeps D0's die, pin table and macro arrangement, so it
fits D0's chip slot. Its layout is new: placement was repaired against planned clock trees, and the trees, the repair
and the power differ from D0's.

14.1 Changes at the ports
-------------------------

The following table gives what an integrator sees change from D0 to D1. The figures of D0 come from run 39 of release
4.1 and those of D1 from run 43 of release 4.2.

==============================  ====================================  ============================================
Item                            D0                                    D1
==============================  ====================================  ============================================
ID                              0x5046_4530                           0x5046_4531
CONFIG                          0x0000_0010 (16 entries, no field)    0x0002_0010 (16 entries, ROW_LENGTH 2048)
Workload power, typical corner  70.684 mW (goal 75.0 mW or less)      69.859 mW (goal 70.0 mW or less)
Clock network power             10.436 mW (goal 11.5 mW or less)      9.954 mW (goal 10.4 mW or less)
==============================  ====================================  ============================================

Software tells C0, D0 and D1 apart by the rule of the interface document, section 3.1: the revision byte first, and
ROW_LENGTH (CONFIG bits 21:6) from revision 0x31 on. The worst port slacks of D1 (``scripts/port_slack.py`` on D1's
sign-off timing) are given in the following table with D0's, setup at the slow corner and hold at the fast corner, in
ns.

================  ======================  ======================
Interface         D0, run 39              D1, run 43
================  ======================  ======================
pix_* in          +1.363 / +0.080         +1.379 / +0.051
pix_ready out     +2.366 / +0.180         +2.108 / +0.263
pk_* out          +4.658 / +0.145         +4.807 / +0.149
pk_ready in       +3.531 / +0.205         +3.162 / +0.164
axi_* in          +2.343 / +0.046         +1.667 / +0.080
axi_* out         +3.259 / +0.155         +3.282 / +0.147
================  ======================  ======================

14.2 Layout and views
---------------------

D1's floorplan, outline and pins are D0's (sections 13.2 and 13.3), and the target check compared its 240 pins with
D0's pin table in centre, layer, edge, order and direction and found none differ. The clock trees keep C0's trunks,
taps and leaves; the tree cells start at drive 2 and grow by need to a slew aim of 140 ps, and the trees are those that
the flow planned before placement repair (specification, section 15.3). The target check read a clk insertion delay of
1.645 to 2.091 ns at the slow corner and a largest clock-pin slew of 139 ps (slow), 89 ps (typical) and 58 ps (fast),
under the 150 ps limit. D1's worst setup path loses 0.205 ns to skew (0.079 ns nominal), and the target on unintended
skew stays open (signoff/pending).

``make PART=d1 handoff`` builds D1's views in ``build/d1/handoff/base`` with the file names and content of section 6,
at 175 MHz and with the Liberty sources of section 13.2. The check of the views (section 7) found no fault in them, and
its fault case failed on the damaged copy with 36 faults. The differences of the models from the reference, model minus
reference, ranged from -0.202 to +0.004 ns at the slow corner, -0.126 to +0.002 ns at the typical one and -0.087 to
+0.002 ns at the fast one, within the limit of 0.25 ns. D1's views hold the cell ``pfe``, as D0's do.

14.3 Clocks
-----------

The mean clock arrivals of D1, measured by ``make PART=d1 handoff`` as section 3.2 describes, are given in the
following table in ns. The clk figures lie about 0.09 ns earlier than D0's at the slow corner.

============  ==============================  ==============================  ==============================
Clock         Slow, mean (early, late)        Typical, mean (early, late)     Fast, mean (early, late)
============  ==============================  ==============================  ==============================
clk           1.8611 (1.7681, 1.9542)         1.2135 (1.1528, 1.2742)         0.8382 (0.7963, 0.8802)
axi_clk       1.9647 (1.8665, 2.0629)         1.2284 (1.1669, 1.2898)         0.8298 (0.7883, 0.8713)
rd_clk        1.4504 (1.3779, 1.5230)         0.9566 (0.9088, 1.0044)         0.6698 (0.6363, 0.7033)
============  ==============================  ==============================  ==============================

Each figure agrees within 3.6 ps with the arrival of the register that sign-off took as reference. In the same check
the hold slack between clk and axi_clk at the fast corner was 0.188 ns (clk to axi_clk) and 0.264 ns (axi_clk to clk),
against 0.561 and 0.809 ns at the slow corner, so in D1 axi_clk may arrive at most 0.188 ns after clk and at most
0.264 ns before it, in place of D0's window of section 13.4.

14.4 Scan chains, supplies and spare cells
------------------------------------------

D1's chains hold the registers of D0's (section 13.5): chains 0 to 13 on clk with 329 to 331 registers each, 4,618 in
all, chain 14 on axi_clk with 166 and chain 15 on rd_clk with 251. The scan shift simulation of D1's build shifted
through all sixteen chains of the routed netlist, 5,035 registers, and compared 81,866 bits at ``scan_out`` with no
mismatch.

D1 has D0's supply pins and grid. Its static drop, taken by sign-off as section 13.6 describes, is given in the
following table with D0's, and the decap and fill cells of its final layout with D0's. D1's worst VDD point lies at the
clock leaf buffer ``clkbuf_leaf_22__00681_``; the drop's fall from D0's was not traced to a cause.

==============================  ============================  ============================
Figure                          D0 (run 39)                   D1 (run 43)
==============================  ============================  ============================
static drop, VDD                0.161% (1.931 mV)             0.052% (0.628 mV)
static drop, VSS                0.061% (0.732 mV)             0.045% (0.534 mV)
sg13g2_decap_8                  118,306                       119,748
sg13g2_decap_4                  8,338                         8,428
sg13g2_fill_2                   9,135                         9,255
sg13g2_fill_1                   10,955                        10,646
==============================  ============================  ============================

The capacitance of the decap cells was not measured for D1. At its workload power of 69.859 mW and 175 MHz a clk
cycle draws 0.333 nC, against 0.336 nC in D0, so the droop bound of section 13.6 holds for D1 by the same reasoning.

D1 keeps the four-cell cluster and the 125 um reach. The spare stage placed 152 clusters, 608 spares (456 gates and
152 registers) with 760 tie cells, 1.85% of the 32,909 standard cells placed when the spares were added, with every
logic cell within 125.0 um of a cluster and every spare within 34.1 um of its cluster's centre. A metal change on D1
starts from D1's layout and spare table, not D0's.

14.5 Production and verification
--------------------------------

The current tree builds C0 and D1, D1 in ``build/d1``. ``make signoff-d1``, which is ``make PART=d1 signoff-part``,
builds D1 from synthesis to GDS, runs the project's own checks and the whole sign-off run, then builds and checks the
views in ``build/d1/handoff/base`` and writes the port-slack table, the breakdown, the comparison of the clock plan with
the routed trees and the stage table. D0 is built from the commit of release 4.1 (a8766ec) in a clone of its own, as
section 13.8 describes; a clean clone of that commit gave D0's DEF and netlist byte for byte again during release 4.2.

D1 is judged by the testbench top and D0's cases (section 13.10), with its own bench package and revision file. Its
sign-off run of release 4.2 passed the bench's 17 items, counted 100% of the lines and branches and killed 30 of 30
mutants and 19 of 20 of the control draw, D0's figures. The project's own checks add the exact ID and CONFIG values of
each part after every reset (``make d1-register-values``), the proof of D1's RTL equal to D0's frozen RTL with the two
constants given D0's values (``make d1-rtl-equivalence``) and the 19 widening fault copies, now judged on D1's RTL.
