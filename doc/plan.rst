.. ===========================================================================
.. plan.rst  Specification of the pfe peak finder block
.. ===========================================================================

=========================================
Poorwill-PFE peak finder specification
=========================================

1. Overview
===========

The peak finder engine ``pfe`` finds Bragg peaks in the pixel stream of one detector module of 1024 x 512 pixels, read at
500 frames/s. It keeps the last eight rows in line buffers, forms a 9-row window, sums a disc and an annular ring around
two centers a cycle, keeps the significant local maxima in a seed table that suppresses the weaker of two close seeds, and
sends each surviving peak as a 64-bit record to the readout on its own clock. Control and counters are reached over
AXI4-Lite. The block is one flat partition in IHP SG13G2, closed at 140 MHz at the slow corner (1.08 V, 125 C) with 5%
OCV. Ports, registers and transfer rules are in the Poorwill-PFE interface document.

2. Function
===========

2.1 Centers, disc and ring
--------------------------

A center is a pixel whose whole 9 x 9 neighbourhood lies in the frame: rows 4 to 507 and columns 4 to 1019. With dr and dc
the row and column offsets from the center, the summers form the quantities in the following table. Masked pixels (0xFFFF)
are left out of every sum and count.

=============  ======================================  ==========  ==========
Quantity       Pixels                                  Count       Width
=============  ======================================  ==========  ==========
D, nd          unmasked, dr^2 + dc^2 <= 4              13 at most  20 b, 4 b
R, nr          unmasked, 9 < dr^2 + dc^2 <= 16         20 at most  21 b, 5 b
=============  ======================================  ==========  ==========

2.2 Seed test
-------------

A center is a seed when all four conditions hold. T is the frame's threshold and K8 its factor register (k = K8 / 16).

1. The center pixel is unmasked and greater than T.
2. It is a local maximum over its unmasked 3 x 3 neighbours: strictly greater than each of (-1,-1), (-1,0), (-1,+1) and
   (0,-1), and greater than or equal to each of (0,+1), (+1,-1), (+1,0) and (+1,+1), as (dr, dc). Masked neighbours
   are skipped. Two horizontally adjacent centers can then never both be seeds.
3. nr > 0 and nr * D > nd * R.
4. (nr * D - nd * R)^2 * 256 > K8^2 * nd * nr * R.

Condition 4 is S / sqrt(nd * b) > k for the net signal S = D - nd * b with b = R / nr, cross-multiplied so that no divider
is needed. The left side needs 58 bits and the right side 46 bits.

2.3 Record fields
-----------------

A seed's fields are computed exactly, with the following rounding.

- Background b = floor(32 * R / nr), in 1/32 count, 21 bits.
- Net disc sum N = D - floor(nd * b / 32), saturated at 0, 24 bits.

The background is formed with a reciprocal table of 20 entries and a multiplier. The table and product widths must give
exactly floor(32 * R / nr) for every R up to 20 x 65534 and every nr from 1 to 20.

2.4 Seed table
--------------

The seed table holds SEED_ENTRIES entries (10 in this design; 8 to 32 allowed), each with the row, column, net disc sum and
background of a candidate and a valid and a final flag. Candidates come in raster order, at most one a cycle. Two
candidates conflict when dr^2 + dc^2 <= 9 (exclusion radius 3). Final entries take no part in the conflict test. For each
candidate the table decides in one cycle, in this order:

1. If any conflicting entry has a net disc sum greater than or equal to the candidate's, the candidate is dropped.
2. Otherwise every conflicting entry is invalidated, and the candidate is written into the lowest-numbered slot freed in
   this way or, if none was freed, into the lowest-numbered free slot.
3. A candidate that conflicts with nothing and finds no free slot is dropped and counted in OVERFLOW_COUNT.

A slot is free when its entry is not valid. A slot freed by a retirement is free from the next cycle on.

2.5 Finality and retirement
---------------------------

Row-end and frame-end markers travel down the center pipeline with the centers. A row-end marker follows the last center
of each center row k and makes every entry with row <= k - 3 final, because no later center can lie within the exclusion
radius of it. Pending entries therefore lie in a band of four rows. A frame-end marker follows the last center of every
frame, whether it ended normally or by a framing error, and makes every entry final.

Final entries retire into the peak FIFO one a cycle, oldest first, which is raster order. A retirement moves the record
into a one-record retire register in front of the FIFO and frees the slot. When the FIFO is full, the retire register
holds its record and retirement waits. The table size bounds the candidates pending within any four-row band. A
candidate finds a full table only when that band holds SEED_ENTRIES candidates, or when final entries wait.

A frame's final entries retire before the next frame's first candidate, which comes at least eight rows later, except in
two cases. While the readout is stalled (``pk_ready`` low) with the FIFO full, they wait behind it, and while the readout
domain is held in reset, they wait in the same way (interface document, section 5.1). The new frame's first candidates
can then find a full table, and are dropped and counted in OVERFLOW_COUNT.

2.6 Framing and settings
------------------------

The pixel input checks the framing as the interface document gives, and counts each framing error once. A framing error
or a start of frame ends the frame: the centers already formed are tested, a frame-end marker follows them, and the block
waits for the next start of frame. The threshold and factor of a frame are sampled at its first beat and travel with its
centers, so a frame is tested with one setting.

2.7 Reference model
-------------------

The model in model/ is bit-exact for the records and counters of a stream of frames. It frees final entries at once, where
the block retires them one a cycle. The two agree whenever no candidate meets a full table while final entries wait, which
holds whenever the readout is out of reset, the FIFO does not fill and every four-row band holds fewer than SEED_ENTRIES
candidates. In other streams the bench checks ordering, framing and counter sums rather than exact records.

3. Units and pipeline
=====================

The block is built from the units in the following table, in data-flow order. Each unit is one module in its own file.

==============  ==================================================================================================
Unit            Contents
==============  ==================================================================================================
pixel_input     pin flops, beat and row counters, framing checks, settings sample, center and marker generation
line_buffer     eight 256 x 64 single-port SRAMs, read and write schedule, capture flops and 2:1 serializers
window          9 rows x 10 columns x 16 bits, two columns shifted in a beat
summer          disc and ring sums and kept counts for two centers, pipelined adder trees
seed_test       local maximum, threshold, cross-multiplied significance, background and net sum, one candidate
seed_table      SEED_ENTRIES entries, one-cycle compare, suppress and insert, finality, in-order retirement
peak_fifo       two 256 x 32 two-port SRAMs, Gray pointers, reset handshake, two-entry output stage
axil_regs       AXI4-Lite slave, THRESHOLD and FACTOR, counter reads, two-entry B and R output stages
pfe_counters    PEAK_COUNT, OVERFLOW_COUNT and FRAME_ERROR_COUNT in the core domain
==============  ==================================================================================================

Wrappers stand around every kit cell that the RTL names: ``line_memory``, ``sram_2p_256x32``, ``clock_gate``
(sg13g2_slgcp_1), ``synchronizer`` (two flops) and ``reset_sync`` (two flops with the ``test_mode`` bypass). The part
file holds ``line_memory`` beside the part's package, with the part's single-port macro (256 x 64 in C0), so that every
line memory is ``u_line_buffer.g_bank[N].u_sram.u_macro`` in either part.

3.1 Line buffers
----------------

Each line buffer holds one row as 256 words of four pixels. Beat 2w and beat 2w+1 of a row form word w, interleaved bit
by bit: bit 2i of the word is bit i of beat 2w and bit 2i+1 is bit i of beat 2w+1. On the first beat of a word all eight
buffers read the next word; on the second beat the buffer holding the oldest row writes the word just completed. Each
single-port SRAM thus makes at most one access a cycle, whatever the gaps between beats. The read data is captured in
flops at the DOUT pins with no logic between, because the SRAM's clock-to-output time is 5.3 ns at the slow corner. A 2:1
selection between neighbouring bits then sends 32 bits a beat to the window. The buffers rotate at each row end.

3.2 Center pipeline
-------------------

Beat b of input row r completes the neighbourhoods of the two centers of row r - 4 at columns 2b - 4 and 2b - 3. Those
are valid centers for 8 <= r <= 511 and 4 <= b <= 511. Each accepted beat makes one pipeline slot with the two centers'
valid bits, the center row and column, the row-end marker (on beat 511 of rows 8 to 511), and the frame-end marker. A beat
that ends the frame by a short or long row makes a slot with only the frame-end marker. A start of frame inside a frame
puts the frame-end marker of the old frame on the new frame's first slot, which carries no centers, together with its
frame-start bit. Slots move down a free-running pipeline,
one stage a cycle, so no stage needs more than about 5 ns of logic at the slow corner. The seed table's compare and update
is the one loop that cannot be pipelined: its candidate fields are registered before the table, so that the loop holds only
the compare, the decision and the slot write enable.

4. Clocks and resets
====================

``clk`` runs at 140 MHz (7.143 ns). ``axi_clk`` runs at 70 MHz; it is divided from ``clk`` outside the block, its rising
edges coincide with every other rising edge of ``clk`` at the block's pins, and the two domains are timed together.
``rd_clk`` runs at 100 MHz and is asynchronous to both. Settings pass from the AXI domain to the core domain, and counters
from the core domain to the AXI domain, as synchronous paths. Records pass to the readout domain through the peak FIFO,
whose Gray-coded pointers cross through two-flop synchronizers.

Each reset is asserted asynchronously in its own domain and released through a two-flop ``reset_sync`` of its clock. The
registers that another domain samples (THRESHOLD, FACTOR and the counters) are cleared synchronously, from a copy of their
domain's reset whose assertion is also synchronized, so the crossing paths are timed for the clear too. The peak FIFO's
two sides are cleared by the handshake of the interface document. Reset lengths are given there.

4.1 Reset-domain crossings
--------------------------

A reset is asserted asynchronously to every clock, its own included. A register that a reset clears asynchronously can
therefore change inside the setup window of any register that it feeds and that the reset does not clear at the same
moment, and the register reached can take any mix of its old and new bits. This is harmless where the register is
cleared before anything reads it, but not where another domain samples it before its synchronous clear. THRESHOLD,
FACTOR and the counters are therefore cleared only from the synchronized copy of their domain's reset, and their data,
selects and clock-gate enables must come only from registers that no reset clears asynchronously, or from synchronizers.

Silicon revision A0 breaks this rule at the settings. A write of THRESHOLD or FACTOR is selected by ``write_fire``, the
AND of ``address_held``, ``data_held`` and the room of the B output stage, which the AXI reset clears asynchronously.
When ``axi_rst_n`` is asserted just before the axi_clk edge E1 at which a held write fires, ``write_fire`` falls inside
the setup window of the settings clock gate's latch and of the register's flops, so each bit can keep its old value or
take the new one (0x0100 written with 0x00FF can become 0x0000 or 0x01FF). ``settings_clear_n`` clears the register two
or three axi_clk cycles later, and a frame whose first beat is accepted in between uses that value for its whole 2 ms,
against the interface document, sections 2.2 and 3.2.

Revision A1 adds ``settings_fire_n``, a register without reset that takes the inverse of ``write_fire`` at every axi_clk
edge, and selects the THRESHOLD and FACTOR writes with its inverse in place of ``write_fire``. The settings then change
one axi_clk edge later, and all that selects, loads or gates them comes from ``settings_fire_n``, ``write_address``,
``write_data``, ``write_strobe`` and the ``settings_clear_n`` synchronizer, none of which a reset clears asynchronously.
The edges of a write are given in the following table. E2 is one axi_clk period (14.286 ns) after E1.

==================  ===================================================================================================
Edge                Events
==================  ===================================================================================================
E1, axi_clk         ``write_fire`` is high before the edge. ``settings_fire_n`` falls, the B response enters the B output
                    stage, and ``axi_awready`` and ``axi_wready`` rise.
E2, axi_clk         THRESHOLD or FACTOR takes the write, selected by ``settings_fire_n`` and the held
                    ``write_address``, ``write_data`` and ``write_strobe``. The B response can be taken here at the
                    earliest.
E2 + 7.143 ns, clk  A first beat offered after the B response is taken is accepted here at the earliest, and
                    ``pixel_input`` samples the new value into ``threshold_sample`` and ``factor_sample``.
==================  ===================================================================================================

The loads of ``write_address``, ``write_data`` and ``write_strobe`` are enabled through ``axi_awready`` and
``axi_wready``, which are low while the write is held and rise at E1. Those registers therefore change at E2 at the
earliest, where the settings flops still see the held values, and this holds too when an AXI reset clears
``axi_awready`` or ``axi_wready``.

If the AXI reset is asserted before E1, ``address_held`` and ``data_held`` clear at once and ``write_fire`` falls. Of the
registers that feed the settings, only ``settings_fire_n`` samples ``write_fire``, so only it can go either way when the
fall lands in its setup window. It has a whole axi_clk period to settle before E2, where the write is taken whole, from
the held address, data and strobes, or not at all. ``settings_clear_n`` is still high before E2, because its first flop
samples the reset port at E1 at the earliest, and it then clears THRESHOLD and FACTOR synchronously at E3 or E4. A reset
asserted between E1 and E2 loses the B response but not the write.

The rules of the interface document, sections 2.2 and 3.2, still hold exactly. A B response taken before a first beat is
offered is taken at E2 or later, so the beat is accepted at E2 + 7.143 ns or later and the frame uses the new value. A
first beat accepted before E1 is sampled before E2, and the frame uses the old value. A read of the register accepted at
or after the edge that takes the B response samples it one axi_clk period later, after E2, and one accepted before the
edge that accepts the last of the write's address and data samples it before E1. The path from THRESHOLD and FACTOR to
``threshold_sample`` and ``factor_sample`` is timed in one clk period, as in A0.

The counters break the rule in the same way in both revisions. ``peak_written`` (from ``record_valid``), ``overflow``
and ``frame_error``, which the core reset clears asynchronously, drive the enables of the counters' clock gates, so a
core reset asserted just before a clk edge can leave a counter with a value that was never counted until the counters'
synchronous clear, two or three clk cycles later. The reset clears the counters anyway, so only a read in that time sees
the value, and the interface document, section 3.1, gives such a read as undefined. No metal change is made for it, and
the crossing is listed for the next full-layer revision, B0 (section 12.6).

The project's reset crossing script (``scripts/reset_crossings.py``) lists such paths on a synthesized or routed
netlist and fails on any that its list of accepted paths does not give with a reason. In the commit of release 1.2 it
failed on A0 at the settings and passed on A1, where the accepted paths were the counters' above and those of the peak
FIFO's reset handshake (design review, rows D15 and D16). B0 takes the counters' paths off the list (section 12.6).

5. Modes and constraints
========================

The block has two modes. In ``func`` the clocks run at their functional periods and ``scan_en`` and ``test_mode`` are 0.
In ``shift`` the three clocks run at 25 MHz (40 ns), ``scan_en`` and ``test_mode`` are 1, and the scan ports have budgets of
40% of the period. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

The port budgets of ``func`` are in the following table. External delays count from the mean clock arrival at the block's
registers. The constraints name, for each clock, the register whose arrival lies nearest that mean, as the reference pin
of every port delay, so the reference follows the tree's arrival at each corner and each corner is timed from its own
mean. Drivers are sg13g2_buf_4 and loads 15 fF on every port.

==============================  ========  ===================  ====================  ========================
Interface                       Clock     Input delay, max     Output delay, max     Internal budget at slow
==============================  ========  ===================  ====================  ========================
pix_data, valid, sof, eor       clk       3.2 ns (45%)         .                     3.7 ns, pin to flop
pix_ready                       clk       .                    2.5 ns (35%)          4.4 ns, flop to pin
pk_data, pk_valid               rd_clk    .                    4.0 ns (40%)          5.7 ns
pk_ready                        rd_clk    4.0 ns (40%)         .                     5.7 ns
AXI4-Lite                       axi_clk   7.1 ns               7.1 ns                6.7 ns
==============================  ========  ===================  ====================  ========================

Minimum input and output delays are 0 ns. The reset inputs are bounded by set_max_delay. The FIFO's Gray pointers are
bounded by set_max_delay -ignore_clock_latency of one period of the faster clock, with set_false_path -hold. No other
exception is planned.

6. Floorplan
============

The die is a 3:1 strip, long east to west, between the frame assembler to the north and the readout serializer to the
south. The pixel pins are on the north edge over the compute core, the peak pins on the south edge under the readout output
stage in the south-east corner, and AXI4-Lite, clocks, resets and scan on the west edge. Signals use Metal1 to Metal5.
The grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip.

The macro area is 0.938 mm2: eight line buffers of 784.48 x 118.78 um and two FIFO SRAMs of 702.83 x 136.97 um. The line
buffers stand in two columns of four at the north edge, west and east of the compute core, in facing pairs: the upper
SRAM of a pair is placed R0 and the lower MX, so that each 80 um pin channel serves two SRAMs. A column is
4 x 118.78 + 2 x 80 + 40 = 675 um tall. The FIFO SRAMs stand side by side on the south edge, centred under the compute
core and reaching a little under each column, with their pins facing north into an 80 um channel under the seed table.
With a 20 um halo and 10 um of rows between the channel and the columns, the core must be at least
675 + 10 + 80 + 20 + 137 = 922 um tall.

The core size follows from 48% starting utilization (synthesized standard-cell area and macros over the core) in a 3:1
outline. The floorplan script computes it from the netlist, rounds the height to whole rows and the width to whole
sites, and stops if the macros do not fit.

The RTL was frozen at commit b4b0b95, with SEED_ENTRIES at 10. The outline was frozen with it, in the flow's settings:
the core is 2,914.08 x 971.46 um and the die 2,934.24 x 994.14 um, a die area of 2,917,045 um2 (2.917 mm2).

7. Clock trees
==============

The clock pins are on the west edge and the far sinks lie about 3 mm away. The insertion delay of every tree, SRAM clock
pins included, must be 3.0 ns or less at the slow corner. Each clock gets a placed trunk of sg13g2_buf_16 repeaters
about 1 mm apart with taps at each macro column and at the east end, and the tree builder works below the taps. The
trunks run east across the core in the strip between the FIFO halo and the foot of the line-buffer columns, on lines 15
um apart starting 15 um above the lowest clock pin (at y 191, 206 and 221 um in release 1.1), with the taps a row above
their line. The budget is 1.0 ns for the trunk and 1.6 ns below the taps. ``axi_clk`` is padded to the ``clk`` latency,
since the two are aligned at the pins.

8. ECO revision
===============

A revised top floorplan moves the readout serializer east of the block. It needs a package change that is not yet
approved, so the block is delivered in two revisions from the same frozen RTL, netlist and clock trees. In the ECO
revision the peak bus (``pk_data[63:0]``, ``pk_valid``, ``pk_ready``) leaves on the east edge, and the budgets of the
following table change. Every other budget, and the ``shift`` mode, are those of the base.

==============================  ========  ===================  ====================  ========================
Interface                       Clock     Input delay, max     Output delay, max     Internal budget at slow
==============================  ========  ===================  ====================  ========================
pix_data, valid, sof, eor       clk       3.9 ns (55%)         .                     3.0 ns, pin to flop
pk_data, pk_valid               rd_clk    .                    5.5 ns (55%)          4.2 ns
pk_ready                        rd_clk    5.5 ns (55%)         .                     4.2 ns
==============================  ========  ===================  ====================  ========================

The peak pins stand on the Metal3 tracks of the east edge, in the base's order read counterclockwise, below the east
line-buffer column and its halo, beginning 10 um above the core's lower edge, the point of the edge nearest the output
stage. The output stage stays beside the FIFO SRAMs, about 700 um from the new pins, and the port buffers move to the
pins. The 3.0 ns left to the pixel inputs is met as it stands, since their flops are placed at the pins.

Each revision has its own views for chip integration: GDS, abstract, a timing model per corner, netlist, parasitics,
constraints and pin order. Both hold the cell ``pfe``, so a chip's library holds the views of the one revision that its
package chooses, never both.

The ECO is a script on the routed base database. The clock buffers, the SRAM placement and every other pin keep their
places, the clock trees are neither rebuilt nor repaired, and at most 3% of the base's placed standard cells (986 of
32,879 in release 1.1, the spares included) may be added or moved. A new flop would join an existing clock leaf and scan
chain. The ECO's netlist is proved equal to the frozen RTL, and the revision is signed off against the same limits as
the base, with the frozen items compared with the base layout.

9. Spare cells
==============

Once the base masks are made, a functional change can only be made in metal, so the base layout carries spare cells that
a late change can wire in. They are placed on the legal placement, before the clock trees, and neither the trees nor the
scan chains reach them.

9.1 Mix
-------

The mix follows the cells that synthesis chose for the design. Of the 25,021 logic cells of release 1.0 (its standard
cells without buffers, delay cells, tie cells, clock gates and antenna cells), 19% are scan flops with reset, 14%
inverters, 10% each OAI21 and AOI22, 8% each NAND2 and NOR2, and 7% XNOR2. Multiplexers are built from AOI22 and OAI21
there. One cluster holds the cells of the following table. Each gate is taken at drive 2 where the kit has it, because a
spare drives wires of up to a few hundred micrometres.

==================  =====  ================================================
Cell                Count  Use
==================  =====  ================================================
sg13g2_inv_2        1      inversion, with a second gate a buffer
sg13g2_nand2_2      1      AND and OR terms
sg13g2_nor2_2       1      AND and OR terms
sg13g2_o21ai_1      1      OAI21, as in the design
sg13g2_a22oi_1      1      AOI22, two-input selection
sg13g2_xnor2_1      1      comparison, parity
sg13g2_mux2_2       1      a 2:1 multiplexer
sg13g2_sdfrbpq_1    1      a register with reset and scan pins
==================  =====  ================================================

Every input of a cluster is tied to a shared sg13g2_tielo. A tie cell drives at most 8 pins, the kit's fanout limit, so
the 22 inputs of a cluster need three. The register's RESET_B is tied low with its other inputs, so it holds 0 and is
never unknown in simulation. Outputs are left open.

9.2 Reach and count
-------------------

A spare that is wired into a path adds its own delay and two wires: one from the path's driver to the cluster and one
back to the path's load. The delay that the distance adds was computed for every pair of a common driver of the design
and a spare of the mix, on both edges, from the slow corner's tables with the slews carried through and the platform's
signal wire (0.173 fF/um, 2.07 ohm/um) as Elmore delay (the spare reach script). Each wire is taken as 1.3 times the
Manhattan distance from the logic cell to the cluster's centre plus 40 um for the spread of the cluster's cells. The
worst pair is an sg13g2_o21ai_1 driving an sg13g2_xnor2_1 spare, as the following table shows.

==========================  ==============  ==================  =====================
Distance to the cluster     Each wire       Added by distance   Worst slew on the way
==========================  ==============  ==================  =====================
100 um                      182 um          0.95 ns             0.66 ns
150 um                      247 um          1.27 ns             0.83 ns
175 um                      280 um          1.44 ns             0.91 ns
200 um                      312 um          1.60 ns             0.99 ns
250 um                      377 um          1.94 ns             1.15 ns
==========================  ==============  ==================  =====================

The spare's own delay with no wire adds at most 0.30 ns. A quarter of the clk period (1.79 ns) is set aside for the
whole detour, so the reach is 175 um: 1.44 + 0.30 = 1.74 ns. A late change that routes a path through a spare therefore
needs
1.8 ns of setup slack at the slow corner on that path, or a spare nearer than the reach. Every slew stays far under the
kit's 2.5 ns limit.

The clusters stand on a diamond lattice with rows 175 um apart, points 350 um apart in a row and every other row shifted
by
175 um, so that the areas within 175 um (Manhattan) of the points tile the core. A point with no logic cell in reach is
dropped. A cluster's cells take the free sites nearest its point, so the cluster's centre moves a little, and the points
over a macro, its halo, a channel mouth or the clock-trunk strip move further. The script then measures the Manhattan
distance from every logic cell to the nearest cluster's centre, and adds a cluster wherever cells are out of reach, at
the mean of those cells. On the release 1.1 placement this gives 78 clusters, 624 spares (1.9% of the placed standard
cells) and 234 tie cells, with every cell of a cluster within 30 um of its centre.

9.3 Placement and protection
----------------------------

The spares are placed by the flow's spare stage on the legal placement, before the clock trees are built. It finds the
free sites by query: rows, placed cells, the macros' halos and the channel mouths (the floorplan's blockages), and the
strip of the clock trunks. Each cell takes the free run of its width nearest the cluster's point, with one free site on
either side. The stage writes a table of every spare with its cell and location.

Every spare is fixed in place. Gates, tie cells and tie nets are also marked dont_touch, so that repair neither sizes,
buffers nor removes them. The spare registers are not marked dont_touch, because the tree builder stops at a register
that it may not touch. No repair reaches them, since their pins are tied and no timing path starts or ends at them, and
the ECO revision's frozen check would show any change. No clock tree and no scan chain reaches them, and they are left
out of the chains, which are stitched before the spares exist. The equivalence check of the routed netlist with the RTL
sees the spares as logic that reaches no output.

A late change reaches a spare in metal only: the tie net is cut at the spare's input, the input is joined to the
functional net, and the spare's output is routed to its new load. A register that is brought into use also needs its
clock pin joined to the nearest leaf of its clock tree, whose skew is then checked again, and its RESET_B joined to its
domain's reset. Its scan pins can stay tied, and it is then a register outside the chains, which the change must list,
or its SCD, SCE and Q are spliced into a chain beside it and the scan shift simulation is run again.

9.4 ECO revision
----------------

The ECO revision is rebuilt on the base with its spares. Its [frozen] table compares every placed standard cell of the
base, the spares and their tie cells included, except the port buffers that follow the peak pins, so no spare may move
or change. Fill and decap cells are taken out and put back by the ECO and are compared by neither the frozen table nor
the budget. The budget of 3% counts against the base's placed standard cells with the spares and tie cells.

10. Decap fill
==============

Every free site of the standard-cell rows is filled. The kit's decap cells take each gap that they fit (sg13g2_decap_8
of seven sites, sg13g2_decap_4 of four), and plain fill (sg13g2_fill_2, sg13g2_fill_1) takes the one to three sites left
over. The decap cells' supply shapes cover much of their Metal1, so the fill is placed ahead of detailed routing, and
the router draws every wire beside them. Hold repair after routing takes the fill out, inserts its cells and puts the
fill back before the changed nets are routed.

10.1 Charge and droop
---------------------

The workload draws 61.6 mW at 1.2 V and 140 MHz (sign-off's power figure of release 1.0), so each clk cycle draws
61.6 mW / (1.2 V x 140 MHz) = 0.367 nC from the supply. The plan takes the worst case, in which the whole of a cycle's
charge comes from the capacitance on the die before the grid and the package respond. Timing is signed off at the slow
corner's 1.08 V, 10% under nominal, so the supply across the cells, VDD less VSS, may fall by 120 mV at most, static and
dynamic drop together. A cell sees the drop on VDD and the rise on VSS, so the static limit of 3% a rail takes 72 mV and
leaves 48 mV for the droop, which would need 0.367 nC / 48 mV = 7.6 nF on the die.

The capacitance of the cells was measured by a small-signal simulation of the kit's cell netlists with its typical
transistor models, each logic cell idle with its inputs at a rail (the supply capacitance script). The following table
gives the figures for the release 1.1 layout (run 10 in the run records).

==========================================  ================  ====================================
Capacitance across the supply               Typical           Note
==========================================  ================  ====================================
sg13g2_decap_8, one cell                    35.5 fF           2.79 fF/um2
sg13g2_decap_4, one cell                    17.9 fF           2.47 fF/um2
Decap cells of the layout                   2.86 nF           95.6% of the 593,657 fill sites
The block's own cells, idle                 0.34 nF           0.56 fF/um2 of cell area
Total                                       3.20 nF
==========================================  ================  ====================================

The layout holds 76,833 sg13g2_decap_8 and 7,454 sg13g2_decap_4. The decap cells needed at the limits, about 7.3 nF or
206,000 sg13g2_decap_8, are more than three times what the free sites hold, so the block carries as much decap as its
sites allow, and no site that a decap fits is left to plain fill. The
3.20 nF hold the droop of a whole cycle's charge to 115 mV. With the static drop as measured (under 1 mV on each rail) that
is within 120 mV, but it leaves the chip level about 4 mV of static drop for both rails together, far under the 3% a
rail that the limit allows. The integration notes pass this figure on. The estimate is pessimistic in taking one whole
cycle before the grid responds and optimistic in that the model leaves out the channel resistance of the decap gates.

The decap cells add about 64 uW of leakage at the typical corner (791 pW for each sg13g2_decap_8 in the kit's Liberty),
which shows in sign-off's power figure, and about four times that at the fast corner.

11. Silicon revisions
=====================

The block has the three silicon revisions of the following table. Each is delivered in both floorplans, the base and the
ECO revision of section 8.

========  =======  ==================  ===================  ===========  =========================================
Revision  Release  Design description  AXI slave            ID           Made by
========  =======  ==================  ===================  ===========  =========================================
A0        1.1      design.json         rtl/axil_regs.sv     0x5046_4501  all layers
A1        1.2      design_a1.json      rtl/axil_regs_a1.sv  0x5046_4502  metal change of A0
B0        2.0      design_b0.json      rtl/axil_regs.sv     0x5046_4510  all layers, section 12
C0        3.0      design_c0.json      rtl/axil_regs.sv     0x5046_4520  all layers at 175 MHz, section 13
========  =======  ==================  ===================  ===========  =========================================

A0 and A1 are built from the commit of release 1.2, whose files the first two rows name. A0 carries the RTL frozen in
section 6. A1 carries the same files with rtl/axil_regs_a1.sv in place of rtl/axil_regs.sv.
That file keeps the module name ``axil_regs``, so the instance and register names stay those of A0, and it differs only
in the settings write of section 4.1 and the ID value. A1 is made from A0's routed databases, in both floorplans, by a
metal-only change that wires in spare cells (section 9).

The change needs one register without reset and a constant high for its RESET_B, and for the ID one gate to drop the ID
select from bit 0 and two to add it to bit 1. It takes the spare register and inverter of the cluster nearest the
settings selects (cluster 14, 63 um from the logic that it joins) and the inverter and NOR of the cluster nearest the
read multiplexer (cluster 07, 141 um). The ID select goes into bit 1 one gate after the CONFIG term, since the CONFIG
select net runs on Metal4. Every changed path keeps over 9 ns of setup slack at the slow corner in the flow's own timing,
far above the 1.8 ns that section 9.2 asks of a path through a spare at full reach. The change rewires 13 nets on Metal1
to Metal3 and holds the base layers, Metal4 and everything above. The integration notes, section 10, give the steps.

12. Silicon revision B0
=======================

B0 is a full-layer revision of both floorplans. It keeps A1's function, ports, outline, pins, pin order, port sides and
grid layers, so that it drops into the same chip slot (every pin at the centre that A1's pin table gives,
flow/pin_places.csv), and it recovers the power and area that A1's clock trees and
repair cells spend. It also takes the fixes that the design review left for a full-layer revision (section 12.6).

12.1 Power and area of A1
-------------------------

The breakdown below was measured on A1's base floorplan of release 1.2 (run 14) by the breakdown script, from sign-off's
power table on the bench's workload at the typical corner and from the stage layouts. The ECO floorplan's A1 gives the
same figures within 1 uW. Power splits by group as the following table shows.

============================  =======  =========  ========
Group                           Cells   Power mW   Share %
============================  =======  =========  ========
clock network                    1103     16.665      27.0
registers                        4775     20.780      33.7
combinational logic             26137      4.706       7.6
line-buffer SRAMs (8)               8     19.455      31.5
FIFO SRAMs (2)                      2      0.002       0.0
decap, fill, diodes, spares    102872      0.067       0.1
total                          134897     61.675     100.0
============================  =======  =========  ========

Of the clock network, 866 of the 1,046 tree cells are sg13g2_buf_16, which the tree builder chose by its own slew aim,
and they draw 14.60 mW. The two lowest levels of the clk tree below the taps hold 627 of them and draw 11.10 mW. The 57
clock gates draw 0.33 mW, and the trunks, taps and balance pads 0.6 mW. The registers of the window (1,282), line
buffers (860) and summers (356) draw 17.3 of the registers' 20.78 mW and are loaded on every beat of the workload.

Instances are counted by the stage that added them, and standard-cell area without macros, spares, their tie cells, decap
and fill, in the following table.

==========================  =========  ==========
Origin                      Instances  Area um2
==========================  =========  ==========
synthesis                       23106    482345.5
placement repair                 6688     48927.1
port buffers                      200      2122.8
clock tree                       1046     42088.6
tree repair                        61       667.7
hold cells                        914      9006.7
antenna diodes                      6        32.7
standard cells                  32021    585191.2
==========================  =========  ==========

Placement repair holds 2,160 tie cells, one for each constant pin (15,698 um2), mostly on the reset pins of scan flops
without reset and on the SRAMs' test pins. The core reset reached its registers through a chain of single-fanout buffers
that repair strung along the strip: 3.92 ns at the slow corner on the placed layout.

12.2 Targets
------------

B0 must meet the targets of the following table in each floorplan, besides every target of sections 5 to 10 at that
floorplan's budgets. The power figures are sign-off's and stand as goals in B0's sign-off configurations; the project's
own scripts measure the rest.

===============================================  ================  =================================================
Item                                             A1                B0 target
===============================================  ================  =================================================
workload power (sign-off's power_mw)             61.675 mW         55.5 mW or less
clock network power (clock_power_mw)             16.665 mW         12.5 mW or less
standard-cell area (breakdown script)            585,191 um2       at least 5% below A1's: 555,932 um2 or less
setup slack, slow corner, both modes             +0.709 ns         +0.709 ns or more
hold slack, fast and slow corners, both modes    +0.105 ns         0 or more, with the 50 ps uncertainty
flow's slack against sign-off's, same layout     0.194 ns low      within 30 ps, setup at slow and hold at fast
routing loops                                    1                 0
spare cells                                      624, 78 clusters  1% to 2% of the placed cells, same reach
ECO floorplan                                    metal change      ECO script on B0's base, section 8 budgets
===============================================  ================  =================================================

12.3 Budget
-----------

The budget of the following table is planned from the breakdown of section 12.1. The flow's placement estimate at the
typical corner gave 10.08 mW of clock cells for A1's tree style and 4.6 mW for B0's on the same B0 netlist. Only the
cells' own energy and their input pins shrink with the cell size; the wires and the registers' clock pins, about 60% of
B0's clock-network energy, do not, so the plan takes 9 to 10 mW. The register and SRAM figures are the RTL changes'
share of A1's measured power. All are estimates until sign-off measures B0, and both power targets hold as long as the
clock network stays under about 12 mW.

==================  ========  ===============  ===================================================================
Group               A1 mW     B0 plan mW       Change
==================  ========  ===============  ===================================================================
clock network       16.67     9 to 10          leaf and branch cells sized by need (12.4)
registers           20.78     19.3             five more clock gates, rows 0 to 7 not loaded (12.5)
combinational       4.71      4.7              none planned
SRAMs               19.46     18.9 to 19.2     line-buffer reads off for rows 0 to 7 (12.5)
total               61.68     52 to 53         target 55.5
==================  ========  ===============  ===================================================================

Area falls with the tree cells (42,089 um2 in A1, about 18,000 planned), the shared tie cells (about 13,600 um2 less)
and the lower hold margins (section 12.7), for about 545,000 um2, 7% below A1. SEED_ENTRIES stays 10, so the instance
count falls by the recovered cells to about 30,000 standard cells, against the estimate of 32,000.

12.4 Clock trees
----------------

The trunks keep their structure and cells (section 7): sg13g2_buf_16 repeaters about 1 mm apart on Metal4 and Metal5 at
twice the width and spacing, sg13g2_buf_16 taps at each macro column and the east end, and sg13g2_buf_2 balance pads. The
trees below the taps are designed from their loads:

- A leaf drives at most 8 clock pins, the kit's fanout limit. A register's clock pin is 2.7 fF and a leaf's wire about
  25 fF, so a leaf load is about 50 fF. sg13g2_buf_4 (3.5 fF input, 14.5 um2) drives it with a slew of 0.10 to 0.12 ns
  at the slow corner. sg13g2_buf_16 (15.9 fF input, 45.4 um2) would give 0.04 ns, four times the load on the level
  above and four times the internal energy, for no timing that the design needs.
- A branch drives at most 8 buffer inputs (28 fF with sg13g2_buf_4) and its wire. The builder takes sg13g2_buf_2 and
  sg13g2_buf_4 only. A cell whose farthest load sees more than 0.13 ns at the slow corner (placement estimate) then takes
  the next size, up to sg13g2_buf_16, so the long branches of gated trees whose registers spread along the strip (up to
  930 um in the seed test) get the drive that their wire needs.
- The trees behind clock gates are built and sized first, and the trees of the taps then balance against the latencies
  that the gates will have. A clock gate has one drive strength (sg13g2_slgcp_1 gives 0.14 ns of slew into 20 fF at the
  slow corner), so a gate whose root was sized up for a long branch gets an sg13g2_buf_4 of its own beside it.
- After global routing, the tree cells are sized again by the same rule on the routed wires, which the placement
  estimate reads short on long branches. A tap's own net, which climbs up to 600 um into a macro column, is routed on
  Metal4 and Metal5 at twice the width and spacing, as the trunk is.
- Placement pulls a clock gate towards its enable logic and left gates up to 1.2 mm from their registers. Each gate moves
  to the centre of its sinks before the trees are built: the gated clock toggles every enabled cycle, the enable far
  less often.
- A tap whose net the builder leaves above the fanout of 8 is split along the trunk line into taps that each take the
  loads of one stretch, so no level is added.

The clock-pin slew limit is 150 ps at the clock pins of registers and macros, at every corner and mode (sign-off checks
it at the typical corner). The target check holds every such pin to it on the final layout, and reports the largest slew
of the tree's own pins, clock-gate pins included. The insertion delay stays within 3.0 ns at the slow corner (section 7).

12.5 Clock gating and SRAM enables
----------------------------------

Registers that the workload loads only on a known condition get a clock gate through the clock_gate wrapper, each with
its scan enable, and every register stays a scan flop on a chain. The savings in the following table are those
registers' share of A1's power.

=====================================  ===========================================  =====  ========
Registers                              Enable                                       Flops  Saving mW
=====================================  ===========================================  =====  ========
seed table record stage                record load while the FIFO can take it       60     0.37
seed table candidate order             a new candidate (a flop, outside the loop)   45     0.26
peak FIFO tail                         capture moves on                             64     0.23
peak FIFO head                         tail or capture valid                        64     0.23
AXI read data                          read held or second beat                     64     0.19
=====================================  ===========================================  =====  ========

Rows 0 to 7 of a frame reach no center, so for their beats the line buffers skip their reads, and the capture, mouth and
window row gates stay closed; the last row's fetch of the next row's word 0 is dropped too. That saves 8 of 512 rows'
register loads (about 0.2 mW) and SRAM reads (about 0.3 to 0.6 mW at 49.6 pJ a read). The registers that stay ungated
(the window's 1,258, the line buffers' 512 and the summers' 300) are loaded on every beat. With these gates
``axi_rdata`` holds its last value while ``axi_rvalid`` is low, and ``pk_data`` while ``pk_valid`` is low except during a
FIFO reset, where A1 reloaded both at every edge; both are free there (interface document, section 1).

12.6 Fixes for the full-layer revision
--------------------------------------

- The settings write of A1 (section 4.1) is B0's RTL, in rtl/axil_regs.sv.
- The counters' clock-gate enables (review row D11) come from event flops without reset inside the counters, so the core
  reset clears nothing that reaches a gate enable, and a counter read during the core reset's clear returns a defined
  value (interface document, section 3.1). Each count lands one clk cycle after its event.
- The peak FIFO's reset handshake and Gray pointers (review row D16) are covered by the FIFO reset test: each reset at
  its minimum length, alone and together, in every clk cycle of a record's transfer between the clocks at 16 phases of
  ``rd_clk``, with synchronizers that may settle either way, and from a random start.
- The reset crossing script's accepted list loses the counters' five paths (9 paths remain, in the FIFO, each with its
  reason).

12.7 Correlation, repair and hold
---------------------------------

The flow's stages read the platform's Liberty copies, which sign-off reads, in place of the kit's own files: on A1's
layout the flow read setup 0.194 ns below sign-off. Routed wires are extracted with the technology LEF's cut
resistances, in place of the platform's placement values, and the nominal rules' capacitance is scaled by 1.12 at the
slow corner and 0.88 at the fast one, as sign-off does. With both, hold repair needs no margin for a pessimistic view:
it keeps 10 ps in hand after the tree and at global routing, and 35 ps on the extracted wires, above the 30 ps allowed
between the flow's slack and sign-off's. Setup repair after the tree and at global routing works on every path under
0.9 ns of slack, since detailed routing took up to 0.13 ns from the summers' partial sums in trials. Repair gives every
constant pin a tie cell of its own; after setup repair, pins of one constant within a 30 um square share one tie cell,
up to 8 pins, and the shared nets are held so that later repair leaves them.

12.8 Reset distribution
-----------------------

Each reset synchronizer's output is built as a tree before electrical repair: sinks clustered by place, 8 to a leaf,
levels clustered up to the synchronizer's multiplexer, repeaters on branches over 250 um, each cell the smallest that
meets 0.4 ns of slew at the slow corner and drives at most 100 um of wire per unit of drive (against coupled noise on a
quiet net). The trees are held from repair. On the placed layout the core reset reaches its registers 1.28 to 1.95 ns
after the multiplexer at the slow corner (A1's chain: 3.92 ns), in 9 stages. The assertion is asynchronous and the
minimum reset length of 4 clk cycles (28.6 ns) covers it many times over; the release is what binds, and its recovery
and removal checks at both corners are sign-off's.

12.9 Spare cells
----------------

The cluster lattice and reach of section 9.2 stay. A cluster holds seven cells: the multiplexer leaves the mix of
section 9.1, since the design builds its multiplexers from AOI22 and OAI21. No two pins of one spare share a tie net,
so a cluster has five tie cells, as many as its register has inputs. On the placement of release 2.0, 78 clusters hold
546 spares, 1.85% of the 29,518 placed cells at that stage, every logic cell lies within 174.7 um of a cluster's centre,
and every spare within 34.1 um of it.

12.10 ECO floorplan
-------------------

The ECO script of section 8 runs unchanged on B0's routed base, with the budgets of section 8 and B0's clock tree
frozen. Each port buffer takes its port's name at placement (port_pk_data_21 for ``pk_data[21]``), and the net between
them is held so that repair never puts another cell at the pin; the ECO's sign-off configuration therefore names the
buffers that follow the peak bus to the east edge by pattern. The ECO adds no register. A register added by a later ECO
must join a leaf that drives fewer than 8 clock pins, since 291 of B0's 785 leaves drive exactly 8 in trials.

13. Silicon revision C0
=======================

C0 is the 175 MHz speed grade, for detector modules read at 625 frames/s. It is a full-layer revision of both floorplans
with B0's function, ports, pins, pin order, port sides, outline and grid layers, so that it drops into the same chip
slot, and the same frame budget of 280,000 cycles. ``clk`` runs at 5.714 ns and ``axi_clk`` at twice that, 11.428 ns
(87.5 MHz), still divided from ``clk`` outside the block. ``rd_clk`` stays at 100 MHz. Setup uncertainty is 3% of each
period (171 ps on ``clk``) and hold uncertainty 50 ps. The port budgets stay those of the 140 MHz grade in nanoseconds,
because the neighbours' output and input times do not shrink with the period, so the share of the cycle left inside the
block shrinks: 2.34 ns behind the 3.2 ns pixel input budget in the base floorplan and 1.64 ns behind 3.9 ns in the ECO
floorplan. B0 stays the 140 MHz part. C0's RTL was frozen at commit f9dbae1, before the layout runs of its release.

13.1 B0 at 5.714 ns
-------------------

Release 2.0's routed base layout was timed by sign-off at 5.714 ns with C0's constraints (run 24,
runs/15_b0_at_175.rst), at the slow corner with 5% OCV on sign-off's extraction. The following table gives the worst
path of each group with its data delay (clock-to-output and logic, from the launch clock pin to the end pin) and the
number of failing endpoints.

===============================  ==========  =======  ========  =======================================================
Group                            Slack ns    Failing  Delay ns  Worst path
===============================  ==========  =======  ========  =======================================================
seed test                        -0.375      76       5.372     ``excess_2[13]`` to ``square_cross_3[18]``, 27 cells
summers (from the window)        -0.314      41       5.412     window ``value_q`` to ``ring_partial[1][17]``, 26 cells
line-buffer SRAM read            -0.302      455      5.603     ``A_DOUT[61]`` to ``capture[61]``, no logic
seed test to seed table          -0.204      5        5.011     ``cand_col[3]`` to ``near[1]``, 16 cells
window (row select)              +0.069      0        5.122     ``bank_of_row[0]`` to ``value_q``, 15 cells
seed-table loop                  +0.156      0        4.197     ``new_valid`` to an entry's clock-gate enable
line-buffer SRAM write data      +0.192      0        5.776     ``word_first_pixels`` to ``A_DIN``, 11 cells
line buffer, other               +0.828      0        4.068     ``beat_index[0]`` to ``mouth[31]``
peak FIFO                        +0.955      0        4.211     write request synchronizer to ``full``
ports                            +1.294      0        .         ``scan_in[8]``; pixel inputs +1.445 ns
AXI slave (87.5 MHz)             +3.395      0        1.296     ``threshold`` to ``threshold_sample``
===============================  ==========  =======  ========  =======================================================

The seed-table loop ends at a clock gate's enable, which is timed against the gate's own clock pin, 0.96 ns earlier in
the tree than the registers' (0.891 against 1.849 ns), so the gate's place in the tree costs the loop about a
nanosecond. The clock spreads by 0.25 to 0.3 ns between launch and capture on the failing paths.

13.2 Targets
------------

C0 must meet the targets of the following table in each floorplan, besides every target of sections 5 to 10 at that
floorplan's budgets. The power figures are sign-off's and stand as goals in C0's sign-off configurations; the project's
own scripts measure the rest.

=================================================  =======================  =============================================
Item                                               B0 at 140 MHz            C0 target at 175 MHz
=================================================  =======================  =============================================
setup slack, slow corner, 5% OCV, both modes       +1.011 ns at 7.143 ns    0 or more at 5.714 ns, with the worst path's
                                                                            frequency limit
hold slack, fast and slow corners, both modes      +0.068 ns                0 or more, with the 50 ps uncertainty
flow's slack against sign-off's, same layout       setup 70 ps low          within 30 ps, setup at slow, hold at fast
port budgets                                       met                      met at the base and the ECO budgets
insertion delay                                    2.05 ns                  3.0 ns or less
clock-pin slew, every corner and mode              127 ps (slow)            150 ps or less
clock skew                                         0.405 ns                 unintended skew off the critical paths
IR drop per rail, DRC, LVS, routing loops          0.061%, 0, clean, 0      3% or less, 0, clean, 0
outline, pins, pin order, port sides, grid layers  A1's                     B0's, held by a check on every build
workload power (``power_mw``)                      51.291 mW                68.0 mW or less (B0 scaled: 64.1 mW)
clock network power (``clock_power_mw``)           8.123 mW                 10.5 mW or less
standard-cell area, instances by origin            552,606 um2, 30,930      against B0's, each added cell by its cause
spare cells                                        546 (1.85%), 78          1% to 2%, reach derived for 5.714 ns
ECO floorplan                                      0 added, 66 moved        3% or less added or moved, tree equal
frame time                                         262,144 cycles           280,000 cycles or fewer
=================================================  =======================  =============================================

13.3 Budget of a stage
----------------------

A register-to-register path at 5.714 ns loses 0.172 ns to the setup uncertainty and 0.30 to 0.35 ns to a scan flop's
setup time at the slow corner (sg13g2_sdfrbpq_1, 0.13 ns of clock slew). Launch and capture clocks spread by 0.25 to
0.30 ns on the failing paths of section 13.1. That leaves 4.9 ns for the data delay at sign-off, from the launch clock
pin with clock-to-output, under the 5% late derate; the seed test's path into the seed table fails at 5.011 ns. Detailed
routing and the built tree took 0.3 to 0.5 ns from placed figures in B0's trials, so the C0 plan allows 4.4 ns at
placement, which is +0.8 ns of slack with ideal clocks. Every group of section 13.1 above 4.4 ns is changed:

- the line-buffer read takes two cycles (section 13.4),
- the summers and the seed test take stages where their delay stays above the budget once synthesized and repaired
  for 5.714 ns (none does, section 13.5), the local-maximum compare is split over the cycles that it already waits for
  the sums, and the seed test's last stage prepares the candidate's terms of the conflict test, so that the seed table
  compares only the candidate against entry fields,
- the seed-table loop keeps its one cycle and is shortened by its logic (section 13.5),
- the window's row select, which fans three bits out to 2,573 registers, and the SRAM write data, which runs along the
  macro rows to all eight DIN buses, are judged at placement and changed if they stay above 4.4 ns.

13.4 Line-buffer read
---------------------

The 256 x 64 SRAM's clock-to-output time is 5.2 to 5.3 ns at the slow corner, and 5.4 to 5.5 ns with the 5% late derate.
With 171 ps of uncertainty and a flop's setup time, a read into flops at DOUT in one cycle is short at 5.714 ns, by
0.302 ns on B0's layout (section 13.1). Two ways were weighed:

- Delaying the capture flops' clock by about 0.4 ns would need a tree branch of its own for 512 flops at eight macros,
  hold at the fast corner from DOUT (whose minimum clock-to-output is far longer than 0.4 ns, so that is safe), and the
  path after the flops then has 0.4 ns less. The flops feed the 2:1 serializer and the mouth, whose path has +0.83 ns
  today, so that would leave about 0.4 ns, and the tree's skew would be built on purpose in a place that the ECO must
  keep frozen.
- A two-cycle read needs no skew. Each bank reads at most every other beat (a first beat reads, a second beat writes),
  so the read data can wait at DOUT for a second cycle.

C0 reads in two cycles. The first beat of word w reads word w+1 from every bank, as in B0. The second beat writes the
completed word into the bank of the oldest row with the read enable low, which leaves DOUT unchanged. The data is
sampled only on the next first beat (beat 2w+2): the even bits go straight from DOUT through the 2:1 serializer into the
mouth flops, and the odd bits into 32 capture flops a bank, which feed the mouth on beat 2w+3. The mouth and the window
see the same data on the same beats as in B0, so no latency is added, and 256 capture flops are saved.

Every flop that samples DOUT is timed by ``set_multicycle_path -setup 2 -hold 1`` from the SRAMs' clock pins. The
condition that makes it true is that no bank loads DOUT into a flop in the cycle after a read, so the last read before
any sampling edge lies two or more edges back, whatever the gaps between beats. It is proved, with two companions (no
load before a bank's first read after a reset, since DOUT is unknown until then, and no read in two cycles running),
on pixel_input and line_buffer together with free pixel inputs and resets (``make line-buffer-read``, tb/README.rst).
The same proof must fail on three one-line faults, one of them B0's capture on the second beat
(``make line-buffer-read-fails``). On the second beat the mouth's multiplexer still has DOUT at one input, which the
exception covers too; its select is a register output that is steady by then, so a change of DOUT does not pass.
The hold check stays that of the same edge: the next read can be sampled on the sampling edge itself, and DOUT changes
no earlier than the SRAM's minimum clock-to-output after it (1.76 ns at the fast corner with derate).


13.5 Center pipeline and seed-table loop
----------------------------------------

Section 13.1 times B0's netlist, which synthesis and repair built for 7.143 ns. Two trials decided what the summers and
the seed test need at 5.714 ns. B0's RTL with the two-cycle read, synthesized, placed, routed and repaired at 5.714 ns,
signs off with +0.794 ns of setup slack at the slow corner, and every group of section 13.1 keeps +0.79 ns or more:
seed test +0.794, window +0.811, summers +0.861, seed test to seed table +0.950, seed-table loop +1.053 ns (flow
trial b1, sign-off's timing checks). A third summer stage and a sixth seed-test stage (578 more registers, two cycles of
latency) gave no placed slack with the stock synthesis settings (window to summers +0.551 against +0.564 ns), because
synthesis spends the time that a stage frees on area, and gave +0.89 ns only with synthesis aimed at 0.92 of the
period, at a starting utilization of 49.3% in B0's outline. C0 therefore adds no stage. The frame time and the latency
of a record are B0's.

The local-maximum compare, which waits two cycles for the sums, is registered before its results are combined. The
seed test's settings load as in B0, as the frame-start slot leaves stage 2.

The seed table's compare, decision and slot write stay in one cycle, because each accepted candidate must be settled
against the next. The loop is shortened by its logic: the candidate's valid bit is folded into the near and strength
flags when they are registered a cycle early, valid-and-not-final has its own flop, the slot is chosen beside the drop
decision so that only the drop gates the write, and the seed test's last stage registers the candidate's neighbouring
column groups, so the table makes only equality and magnitude compares against entry fields. The loop from its
registers to an entry's clock-gate enable falls from 14 cells to 10 (3.11 ns placed with ideal clocks). The entry
registers keep their gates enabled by the write. Opening every entry's gate on any candidate and selecting the write by
a multiplexer at the registers' inputs would end the loop at registers that the tree clocks with the table, but it
added 1,594 cells (13,852 um2) in a trial, for a loop that the C0 flow already routes at +1.05 ns. The valid and final
flags stay on the ungated clock.

13.6 Resets and crossings at 175 MHz
------------------------------------

Reset lengths are counted in cycles of each domain's clock (interface document, section 5), so the minimum lengths fall
with the periods: 4 clk cycles are 22.9 ns and 4 axi_clk cycles 45.7 ns; the readout's 40 ns stays. The reset trees'
latency (1.3 to 2 ns after the synchronizer at the slow corner in B0) is a small part of one period, and their recovery
and removal checks are sign-off's at each corner. The peak FIFO's Gray pointers and reset handshake cross between 175 and
100 MHz. One rd_clk period is 1.75 clk cycles against 1.4 in B0, so the readout side sees fewer of its own cycles for
each core event, and the handshake's resume bound of 12 clk cycles after the later release (interface document, section
5.1) is 68.6 ns instead of 85.7 ns. The FIFO reset test runs at 5.714 and 10.0 ns and measures the resume time against
that bound. The AXI slave runs at 87.5 MHz with 11.428 ns and keeps its paths to the core
domain timed as synchronous ones, in one clk period.

13.7 Constraints
----------------

C0's constraints are those of section 5 with ``clk`` at 5.714 ns and ``axi_clk`` at 11.428 ns. The 140 MHz grade's port
budgets stand in nanoseconds, so the internal budgets at the slow corner are those of the following table.

==============================  ========  ===========  ============  ==================  ==================
Interface                       Clock     Input, max   Output, max   Base, internal      ECO, internal
==============================  ========  ===========  ============  ==================  ==================
pix_data, valid, sof, eor       clk       3.2 ns       .             2.34 ns             1.64 ns (3.9 ns)
pix_ready                       clk       .            2.5 ns        3.04 ns             3.04 ns
pk_data, pk_valid               rd_clk    .            4.0 ns        5.7 ns              4.2 ns (5.5 ns)
pk_ready                        rd_clk    4.0 ns       .             5.7 ns              4.2 ns (5.5 ns)
AXI4-Lite                       axi_clk   7.1 ns       7.1 ns        3.99 ns             3.99 ns
==============================  ========  ===========  ============  ==================  ==================

Besides the exceptions of section 5, C0 has one: the two-cycle read of section 13.4, from the eight line-buffer SRAMs'
clock pins to the flops that sample their DOUT, with its proof. The reset bounds of set_max_delay and the Gray pointers'
bound take one period of the faster clock, 5.714 ns.

13.8 Spare cells
----------------

The lattice and the method of section 9.2 stay, and a quarter of the clk period is still set aside for a detour
through a spare. At 5.714 ns that is 1.43 ns. The spare's own delay with no wire is at most 0.30 ns, so 1.13 ns is
left for the distance. The spare reach script was run again on the slow corner's Liberty
(sg13g2_stdcell_slow_1p08V_125C) with the same detour factor of 1.3 and cluster spread of 40 um. The worst pair is
still an sg13g2_o21ai_1 driving an sg13g2_xnor2_1 spare, and the following table gives the distances around the new
reach.

==========================  ==============  ==================  =====================
Distance to the cluster     Each wire       Added by distance   Worst slew on the way
==========================  ==============  ==================  =====================
100 um                      182 um          0.95 ns             0.66 ns
125 um                      214 um          1.11 ns             0.75 ns
150 um                      247 um          1.27 ns             0.83 ns
==========================  ==============  ==================  =====================

The reach is therefore 125 um (1.11 + 0.30 = 1.41 ns), against 175 um at 140 MHz. The lattice rows are 125 um apart,
with points 250 um apart in a row. A late change that routes a path through a spare needs 1.43 ns of setup slack at
the slow corner on that path, or a spare nearer than the reach. The share stays a quarter, because the stage budget of
section 13.3 leaves each path less slack than at 140 MHz, and a larger share would leave fewer paths that a change
can reach.

On the flow's placement of B0's RTL with C0's constraints, B0's seven-cell cluster at 125 um gives 123 clusters
and 861 spares, 2.81% of the 30,607 placed cells, which is over the limit of 2%. The same placement at 175 um gives 80
clusters and 1.86%, so the shorter reach alone raises the count by half. The cluster is therefore cut to the four
commonest logic cells of the design (section 9.1): sg13g2_sdfrbpq_1, sg13g2_inv_2, sg13g2_o21ai_1 and
sg13g2_a22oi_1. NAND2, NOR2 and XNOR2 leave it. A NAND2 is an OAI21 or AOI22 with one input left on its tie, a NOR2
is an OAI21 whose B1 is driven high by the cluster's inverter from a tie, and an XNOR2 is an AOI22 with two
inverters, which takes cells of two clusters. The register still has five inputs, so a cluster keeps five tie cells.

With this cluster the spare stage places 118 clusters, 472 spares (1.56% of the 30,193 placed cells at that stage)
and 590 tie cells. Every logic cell lies within 125.0 um of a cluster's centre, and every spare within 33.2 um of it,
inside the 40 um spread that the reach assumes. On C0's release layout (run 27) the spare stage placed 114 clusters, 456 spares
(1.53% of the 29,899 cells placed at that stage) and 570 tie cells, with every logic cell within 124.9 um of a
cluster's centre and every spare within 37.1 um of it.

13.9 Clock trees, extraction and repair
---------------------------------------

The routed stages extract their wires with the open extractor on the stage's DEF, with the technology LEF's cut
resistances, as sign-off does (runs/16_correlation_c0.rst). The flow's worst setup and hold slack then equal
sign-off's on every layout compared, where the layout tool's own extraction read 4% more wire capacitance and left the
flow 70 ps low on release 2.0's base. The double-width rule of the trunk and tap nets stays: without it a trial read
38 ps less, because sign-off prices the wires by the rules' one width a layer and counts the closer neighbours.

The tree cells and leaf clusters of section 12.4 stay at 5.714 ns. A leaf drives at most 8 clock pins, the kit's fanout
limit. Clock slew costs little at this period: at the slow corner each picosecond of slew at an sg13g2_sdfrbpq_1 clock
pin adds 0.44 ps of clock-to-output and takes 0.38 ps from its setup time, so a 30 ps sharper edge gains about 2 ps on a
path, while larger cells would take the clock network over its goal. The skew is set by the gated trees, whose groups
spread over 0.2 to 0.3 ns, by free sinks that arrive early (the SRAMs' clock pins among them), and by the 5% derate on
about 1.2 ns of tree below the taps that two registers do not share. Four ways of balancing the gated trees were tried
(runs/17_clock_trees_c0.rst): bounds on the builder's skew, pads in front of early gates, pads at early leaves, and
gates copied by region. Each gained 8 to 54 ps at the worst paths once the tree was built and lost 30 to 160 ps after
routing, with 100 to 380 more hold cells, and the copied gates cannot be proved equal to the RTL by the project's
equivalence check. C0 keeps B0's tree method, and the skew target stays open (signoff/pending).

Setup repair after the tree and at global routing works on every path under 0.15 ns of slack. B0 used 0.8 ns to keep
A1's 0.709 ns at sign-off, a goal of B0 alone. The most that a later stage took from a repaired path was 0.13 ns, in
detailed routing, in B0's trials and on C0; from the tree to global routing it was 0.07 ns. With the flow reading
sign-off's extraction, 0.15 ns covers that. Hold repair keeps 10, 10 and 35 ps. The cells added by each stage on C0's
RTL are given in the following table, counted from each stage's DEF without decap and fill.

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

A margin of 0.8 ns would buy 0.42 ns of slack that no target asks for with 4,315 cells and 39,900 um2 (7%).

14. Wide-row derivative D0
==========================

D0 is the peak finder for detector modules of 2048 x 256 pixels, eight readout chips in one row, read at 625 frames/s.
The pixel rate and the frame time are C0's, and the rows are twice as long. D0 has C0's function, ports, clocks,
constraints and interface budgets. Its line buffers hold a 2048-pixel row each, on the 512 x 64 SRAM
(RM_IHPSG13_1P_512x64_c2_bm_bist), its seed table is sized for the longer band, and it has an outline of its own in
the same kind of strip, with one floorplan. C0 stays the 1024 x 512 part. One RTL serves both: the part file
(rtl/pfe_part_c0.sv or rtl/pfe_part_d0.sv, listed first in the part's design description) gives the row length, the
row count, the seed-table size, the ID and the line-buffer memory, and every width follows from it. C0's elaboration is
proved equal to C0's frozen RTL (commit f9dbae1) on every CI run.

14.1 Targets
------------

D0 must meet the targets of the following table, besides every target of sections 5 to 10 at C0's budgets. The power
figures stand as goals in D0's sign-off configuration, and the project's own scripts measure the rest.

=================================================  =======================  =============================================
Item                                               C0, release 3.0, base    D0 target
=================================================  =======================  =============================================
setup slack, slow corner, 5% OCV, both modes       +0.277 ns at 5.714 ns    0 or more at 5.714 ns, with the frequency
                                                                            limit
hold slack, fast and slow corners, both modes      +0.061 ns                0 or more, with the 50 ps uncertainty
flow's slack against sign-off's, same layout       0 ps                     within 30 ps
port budgets                                       met                      met at the specification's budgets
insertion delay                                    1.94 ns                  3.0 ns or less over the longer strip
clock-pin slew, every corner and mode              124 ps (slow)            150 ps or less
skew lost by the worst setup path                  0.34 ns                  0.15 ns or less, or skew placed on purpose
IR drop per rail, DRC, LVS, routing loops          0.070% / 0.037%, 0,      3% or less, 0, clean, 0
                                                   clean, 0
outline                                            2,917,045 um2, 3:1, 48%  48% starting utilization in a 3:1 core,
                                                                            frozen with the RTL as ``die_area_um2``
pins                                               C0's edges and order     C0's edges and order, D0's own pin table
workload power (``power_mw``)                      62.741 mW                75.0 mW or less
clock network power (``clock_power_mw``)           10.125 mW                11.5 mW or less
placed cells                                       31,710 (30,684           about 35,000, area and instances by origin
                                                   functional)              against C0's
spare cells                                        456 (1.53%), 114         1% to 2%, reach derived for D0's layout
frame time                                         262,144 cycles           280,000 cycles or fewer
=================================================  =======================  =============================================

14.2 Geometry, identification and record
----------------------------------------

A D0 frame has 256 rows of 1024 beats. Centers lie at rows 4 to 251 and columns 4 to 2043, and the framing rules of
section 2 hold with these counts: a row ends at its 1024th beat and a frame at its 256th row. The record keeps 64 bits,
with net and background at C0's bits and the center in the 19 bits above them, as the following table gives.

=========  ==============  ==============
Field      C0              D0
=========  ==============  ==============
row        63:55 (9 bits)  63:56 (8 bits)
column     54:45 (10 bits) 55:45 (11 bits)
net        44:21           44:21
background 20:0            20:0
=========  ==============  ==============

ID reads 0x5046_4530 on D0. Its low byte is the silicon revision as on the earlier parts, so software tells D0 from A0
to C0 (0x01, 0x02, 0x10, 0x20) by revision 0x30, which also passes the check for 0x02 or above of section 3.1 of the
interface document. CONFIG bits 5:0 give the seed-table size (16 on D0), and every other bit reads 0 on both parts. D0
has no row-length field in CONFIG; revision D1 adds it (section 15.2), and C0 and D0 read it as 0.

14.3 Seed-table size
--------------------

A four-row band of a 2048-pixel row holds twice the pixels of C0's, so the table needs more entries to drop no more
candidates. The count was set with the reference model (model/seed_overflow.py, make seed-overflow): 2000 workload
frames of each geometry with C0's peak mix (260 single peaks, 40 conflicting pairs, 16 bright rings of five and 10
saturated groups) at the same peaks per pixel, without the case generator's band cap. The following table gives the
overflows against C0's 10 entries on C0's frames.

======================  =====================  ======================  ===========
Geometry and entries    Overflows per frame    Per 1000 candidates     Worst frame
======================  =====================  ======================  ===========
C0, 10                  0.091                  0.262                   4
D0, 14                  0.210                  0.611                   8
D0, 15                  0.086                  0.250                   7
D0, 16                  0.035                  0.102                   6
D0, 18                  0.005                  0.015                   4
======================  =====================  ======================  ===========

15 entries are under C0 by 0.005 overflows a frame, less than the sampling error of about 0.01, and over it on the
first 500 frames alone (0.086 against 0.080). The rule that the script applies therefore counts the sampling error: D0's
count is the smallest whose overflows per frame and per candidate, plus two standard errors of the difference from C0's,
stay at or below C0's. 16 entries meet it, under C0 on both samples by a factor of 2.6, and D0 has 16 entries. The
compare, decision and slot write stay in one cycle. At 16 entries the loop from its registers to an entry's clock-gate
enable is 17 cells (2.90 ns on the synthesized netlist with ideal clocks and no wires, against 12 cells and 2.29 ns for
C0). The enable is timed against its gate's own clock pin, which the tree reaches about 0.97 ns before the registers
that launch the loop (section 13.1), so the loop has less room than the 4.4 ns of section 13.3. On the first routed
layout of D0 the seed-table loop keeps +0.587 ns at sign-off, and no change of the loop's logic is needed. The table
grows from 3,043 to 5,054 cells and from 823 to 1,288 registers, so that D0 synthesizes to 26,734 cells (456,635 um2)
against C0's 24,422 (415,978 um2), and about 35,000 placed cells follow with the tree, repair, spares and ties.

14.4 Line-buffer read
---------------------

The 512 x 64 SRAM's clock-to-output time at the slow corner is 6.31 to 6.73 ns over the Liberty's slew and load range,
6.6 to 7.1 ns with the 5% late derate, so D0 keeps C0's two-cycle read (section 13.4). Two clk periods less the
171 ps uncertainty and a flop's setup time leave about 10.9 ns, so the read keeps about 3.8 ns for wires and skew. The
multicycle path of section 13.7 names the SRAMs' clock pins by instance, which D0 shares with C0. The proof of the
two-cycle condition runs on D0's RTL (make line-buffer-read PART=d0), and a second proof shows on the kit's model of
each part's SRAM that a write with the read enable low, or a cycle without enable, leaves DOUT unchanged (make
line-memory-hold). The macro's timing view cannot show that behaviour, so the read rests on the model.

14.5 Macro arrangement
----------------------

The core follows from 48% starting utilization in a 3:1 rectangle as in section 6: D0's synthesized cells (456,732
um2 at the floorplan, with the tie and port cells that the synthesis count of section 14.3 leaves out) and macros (eight
512 x 64 SRAMs of 784.48 x 191.34 um and the two FIFO SRAMs, 1,393,352 um2) give a core of 3,398.88 x 1,134.00 um and
a die of 3,419.04 x 1,156.68 um (3,954,735 um2). C0's arrangement does not fit it. A column of four SRAMs with two
80 um pin channels and a 40 um joint is 4 x 191.34 + 2 x 80 + 40 = 965 um tall, and with C0's FIFO SRAM, its 80 um
channel and the halos under it the west and east edges would need about 1,212 um.

The arrangement was derived from the data flow. Each of the eight SRAMs sends a 64-bit read bus to the window and takes
its write data from the pixel input, which sits under the pixel pins in the middle of the north edge. The FIFO belongs
at the peak pins in the middle of the south edge. The clock trunks of section 7 run east from the clock pins on the
west edge along a free strip that crosses the whole core. Three arrangements were weighed:

- Columns north (A): C0's columns, flush with the north edge at the west and east core edges, with the FIFO pair side
  by side at the south middle between them (1,810 um between the columns, 1,486 um needed).
- Stacks (B): the four SRAMs of each side turned upright (R90 and R270 pairs facing vertical 80 um channels, with a
  40 um joint), 965 um wide and 784 um tall, flush with the north edge in the west and east corners. Their channels
  open south into the rows under the stacks, with soft blockages at the mouths, and the FIFO pair stands at the south
  middle as in C0.
- Columns south (C): C0's columns flush with the south edge at the west and east core edges, the FIFO pair between
  them at the south middle as in A. The 159 um strip over the columns along the north edge takes the west pins and
  the clock trunks.

A and B were first placed and routed globally on a proxy netlist (C0's netlist on the 512 x 64 SRAM, ideal clocks),
where A gave -0.170 ns after global placement against +0.407 ns for B, +0.585 against +0.562 ns at global route,
4 overflowing tracks against none, and shorter buses (read path 427 against 458 mm, write buses 47 against 85 mm). A
leaves no straight strip across the core, since its columns come down to 157 um above the core's bottom edge and the
FIFO pair rises to 168 um with its halo, so C0's trunks cannot run, and A was not carried further. B and C were then
built on D0's frozen netlist through the tree, repair and global route, as the following table gives.

==========================================  ==========================  ==========================
Figure (D0's netlist, flow's timing)        Stacks (B)                  Columns south (C)
==========================================  ==========================  ==========================
setup after the tree, before repair         +0.159 ns                   -0.704 ns
setup and hold at global route, repaired    +0.487 ns, +0.034 ns        +0.487 ns, +0.012 ns
gcell edges over the adjusted capacity      5 (free tracks left)        4 (free tracks left)
total wire length at global route           3.302 m                     3.342 m
detailed route                              8 Metal2 spacing faults     clean
setup and hold, routed and extracted        not reached                 +0.363 ns, +0.046 ns
==========================================  ==========================  ==========================

B fails in detailed routing and in the grid. A turned SRAM has its 348 pins on Metal2 along a vertical edge, at a
pitch down to 0.51 um, which the Metal3 tracks (0.42 um) do not line up with, and the router left 8 spacing faults
between a data output and the shared tie net of the byte-mask pins beside it, through three repair rounds. Its Metal4
supply pins lie along the Metal5 straps of section 6, which then cross them only in part (139 crossings without a via against 38 in C and 12 in C0, where those of C and C0 are slivers under 0.5 um wide at the edge of a strap).
C routes clean with C0's pin access and grid, keeps the channel mouths free of overflow, and reaches the same slack at
global route, so D0 uses C. Its read buses run from the channel mouths on the columns' inner edges to the window in the
middle, and the write data from the pixel input down into the channels.

14.6 Clock trees
----------------

The trunks, taps and leaves of section 13.9 stay. The trunks run along the north strip at 1,052 to 1,082 um, and the
tap sites stand at the middle of each column and of each FIFO SRAM and at the core's east end, as in C0. The strip is
3,399 um long against 2,914 um, which adds about 0.2 ns at the far end, within the 3.0 ns insertion target; on the
first routed layout of C the latest clk register is clocked at 2.14 ns at the slow corner. C0's worst path lost 0.34 ns
to skew because the seed test's stage-5 gated tree arrived late against the seed table's registers. On D0's first
routed layout the worst path runs inside the seed test from stage 1 to stage 2, and its launch register, five tree
levels behind the stage-1 gate, is clocked at 2.170 ns (late derate) against 1.820 ns (early derate) for the capture
register, so it loses 0.350 ns, 0.151 ns of it nominal and the rest the 5% derates on the trees below the tap that the
two registers do not share. Section 14.10 gives the measures taken against it.

14.7 Power and size
-------------------

C0 draws 62.741 mW on its workload, 23.704 mW of it in the SRAMs (run 27). The 512 x 64 SRAM's access energy is 1.26
times the 256 x 64's, and D0 makes the same accesses a second, so the line buffers add about a quarter of their share,
some 5 to 6 mW. The seed table's 465 more registers, mostly gated by entry writes, add under 1 mW. The plan is 69 to 70
mW against the goal of 75.0 mW, and about 10.5 mW of clock network against 11.5 mW, with the longer trunks and the
larger table.

14.8 Spare cells
----------------

The clock period is C0's, so the reach of section 13.8 stands: 125 um, the distance that a detour through a spare
covers in a quarter of the 5.714 ns period. D0's core is 1.17 times C0's in width and 1.17 times in height, so the
lattice needs more clusters. On the first placed trial of D0's RTL the spare stage placed 153 clusters, 612 spares, 1.85%
of the 33,116 placed cells, with every logic cell within 124.9 um of a cluster's centre. That is inside the 1% to 2% of
the target and keeps C0's four-cell cluster.

14.9 Constraints
----------------

D0 reads C0's constraints unchanged: the clocks, uncertainties and port budgets of D0's limits are C0's, and the
exceptions name instances that both parts share, the two-cycle read among them.

14.10 Skew on the worst paths
-----------------------------

Under 5% OCV a path whose launch and capture registers share none of the tree below a tap loses a tenth of that depth
to the derates, even with no nominal skew. D0's clk registers sit at 1.9 to 2.1 ns at the slow corner, of which 1.4 to
1.7 ns lie below the last shared cell on the worst paths, so balanced trees lose 0.14 to 0.2 ns there and the target
of 0.15 ns asks for shallower unshared trees or for skew placed on purpose. The seed test's stage gates each drive 78
to 189 registers over 1.1 to 1.4 mm, because each stage's row, column and flag delay lines run out towards the seed
table, and 0.88 to 1.20 ns of tree stands behind each gate. Three measures were tried on D0's frozen RTL and outline
(runs/22_clock_trees_d0.rst):

- the tree builder's own gate copies and useful skew, which placed nothing: under the skew bound of 0.15 ns it keeps its
  budget for routing, and with the bound at 0.35 ns it found the paths' wishes larger than the skew it may place;
- compacting each gate's registers before the tree is built, moving every register outside the densest 600 um window
  of its gate's registers to the window's edge where it has 1.0 ns of slack at both pins, which took the nominal skew of
  the worst path to 4 ps and its loss to 0.215 ns, and cost 0.196 ns of setup at sign-off through the moved registers'
  longer wires;
- the same on parts of the design (the seed test and summers alone, every gate but the seed table's), which kept the
  loss at 0.26 to 0.35 ns.

D0 keeps C0's tree. Its worst path loses 0.350 ns (0.151 ns nominal) on the release layout and the target stays open
in signoff/pending. A schedule of gate latencies that rises along the center pipeline, about 0.06 ns a stage and 0.5 ns
from the window to the seed table, would place the skew on purpose; it was derived and not built.

15. Wide-row revision D1
========================

D1 is a full-layer revision of the wide-row part. Its RTL is D0's frozen RTL (commit 113a201) with two changes: the
ID's revision byte reads 0x31, and CONFIG carries the row length in bits 21:6. D1 keeps D0's function, cases, ports,
clocks, constraints, outline, pins and macro arrangement C (section 14.5). Its layout flow differs from D0's in one
respect: placement repair times against the clock arrivals that the trees will give (section 15.3). C0's RTL, flow
settings and layouts stay those of release 4.1.

15.1 Targets
------------

D1 must meet the limits of D0's specification and the targets of section 14.1, and also the targets of the following
table. D0's figures are those of release 4.1 (run 39). The power figures and the die area stand as goals in D1's
sign-off configuration, and the project's own scripts measure the rest.

=================================================  =========================  =========================
Item                                               D0, release 4.1            D1 target
=================================================  =========================  =========================
setup slack, slow corner, 5% OCV, 5.714 ns         +0.363 ns                  +0.300 ns or more
hold slack, fast and slow corners                  +0.046 ns                  0 or more
standard-cell area (spares and their ties apart)   606,643 um2                588,000 um2 or less
workload power, typical corner (``power_mw``)      70.684 mW                  70.0 mW or less
clock network power (``clock_power_mw``)           10.436 mW                  10.4 mW or less
cells added and resized by the tree stage's repair 3,062 and 9,472            300 and 1,000 or fewer
tree stage's setup before repair                   -0.704 ns, placement       within 0.10 ns of
                                                   +0.458 ns                  placement's figure
flow's slack against sign-off's, same layout       1 ps setup, 0 ps hold      within 30 ps
die, pins, macros                                  3,419.04 x 1,156.68 um,    D0's die, D0's pins by the
                                                   D0's pin table, C          pin check, arrangement C
spare cells                                        612 (1.85%), 125 um reach  1% to 2%, 125 um reach
line and branch coverage, mutants killed           100%, 100%; 100% (95%)     at least D0's
=================================================  =========================  =========================

Port budgets, static IR drop, DRC, LVS, insertion delay and clock-pin slew stay as for D0 (section 14.1). The cells
that the tree stage adds are counted by origin (``scripts/breakdown.py``, hold cells apart), and the cells that it
resizes from the repair's own count.

15.2 Identification and CONFIG
------------------------------

Software tells the parts apart by the ID's revision byte and reads the row length from CONFIG where the part has the
field, as the following table gives.

=====  =============  =============  ======================  ==================
Part   ID             CONFIG         ROW_LENGTH, bits 21:6   SEED_ENTRIES, 5:0
=====  =============  =============  ======================  ==================
C0     0x5046_4520    0x0000_000A    0 (no field)            10
D0     0x5046_4530    0x0000_0010    0 (no field)            16
D1     0x5046_4531    0x0002_0010    2048                    16
=====  =============  =============  ======================  ==================

ROW_LENGTH counts pixels, not beats, and bits 31:22 read 0 on every part. Software decides by the revision byte first
and reads ROW_LENGTH only from revision 0x31 on, by the rule of section 3.1 of the interface document. The part file
gives the field's value (``ROW_LENGTH``, the part's column count on D1 and 0 on C0 and D0), and the register file
places it above SEED_ENTRIES. The testbench takes the value that bits 31:6 must read from the part's bench package, so
D1's bench package (tb/pfe_tb_pkg_d1.sv) differs from D0's in that value and its header line only, which CI checks.
D1's RTL is proved equal to D0's frozen RTL on every output and register once its ID and ROW_LENGTH are given D0's
values in a copy of its part file, and those two constants are read only in the register file's read-data
multiplexer, so they reach only the ID and CONFIG read data.

15.3 Placement that sees the trees
----------------------------------

D0's placement met ideal clocks with +0.458 ns, and with the trees built its setup fell to -0.704 ns, so the tree
stage's repair added 3,062 cells and resized 9,472 (release 4.0). Placement saw neither the trees' latencies nor the
5% derates on the branches below the last cell that launch and capture share. D1's flow plans the trees before
placement repair, in three steps:

1. The tree stage's script builds the trees (trunks, taps, tap pads, the gated trees and the trees below the taps) on
   the stitched global placement, in a folder of its own. Each clock pin's nominal arrival at the slow corner, its
   tap's output and the trunk pin ahead of the tap go to the clock plan, and the trees themselves, cell by cell, to
   the tree plan.
2. Placement repair puts each clock gate where the planned tree puts it and gives each clock pin an ideal latency:
   a + 0.05 (a - t) late and a - 0.05 (a - t) early, for the pin's arrival a and its tap's output t, relative to the
   mean arrival of its clock's registers. A path between two registers of one tap then sees the derates on the
   branches that the two do not share, as sign-off does after removing the shared part's pessimism. A path between
   two taps loses more, as given below, and the most of that over the clock's pairs of taps is split between its
   late and early latencies. Repair aims at the tree stage's margin of 0.15 ns.
3. The tree stage builds the planned trees again on the repaired placement and legalizes them. Built anew, the trees
   came out up to 0.2 ns off the trial's at single clock pins, since the builder's clusters follow small moves of
   the sinks, and the tree stage's setup was 0.44 ns under placement's. The tree stage's setup repair then changes
   only the cells of paths under its margin.

A path between two taps shares the trunk only up to the repeater that feeds the earlier of the two, and loses 0.05 of
each tap's output arrival less that repeater's output. The plan records the repeater for each tap and counts the loss
of each pair of taps from it (clk 0.073 ns on the release build). The plan times ports against the
ideal clock, while the SDC counts port budgets from a register near the mean arrival, with the derates on the whole
depth of both trees; on one trial a scan input's path fell 0.26 ns from placement to the tree stage that way. Setting
the registers at the ports 0.1 ns more pessimistic in the plan cost 2,100 um2 of cells on another trial and was not
kept, so port paths rely on the tree stage's repair.

Three further settings of D1 recover area and power:

- Placement repair gives the slack beyond its margin to area and power, and the later repairs keep that setting.
- The tree cells start at the smallest size of the builder's list (sg13g2_buf_2) and grow one size at a time where a
  load sees more than 140 ps at the slow corner, against 130 ps on C0 and D0. The clock-pin limit stays 150 ps.
- The global route's repair times on estimates from the extraction rules rather than from the layers' values, which
  read one net of 400 um at half its extracted capacitance, and aims at 0.200 ns. The last stage's repair on the routed
  and extracted layout then takes every path under 0.330 ns of setup to that slack, the target of section 15.1 and the
  30 ps that the flow may read above sign-off, by sizing a few cells at a time, and repairs hold without spending setup
  below it.

D0's layout is rebuilt from the commit of release 4.1, and C0's settings of every stage are release 4.1's.
runs/26_d1_clock_plan.rst records the trials.

15.4 Review
-----------

The plan of D1 was reviewed on the specification, the interface document and the flow's scripts. Its findings are
rows V1 onwards of the design review.
