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
holds its record and retirement waits. The table size bounds the candidates pending within any
four-row band. A candidate finds a full table only when that band holds SEED_ENTRIES candidates, or when final entries
wait behind a full FIFO.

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
holds for every stream whose FIFO does not fill and whose four-row bands hold fewer than SEED_ENTRIES candidates. In other
streams the bench checks ordering, framing and counter sums rather than exact records.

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

Wrappers stand around every kit cell that the RTL names: ``sram_1p_256x64``, ``sram_2p_256x32``, ``clock_gate``
(sg13g2_slgcp_1), ``synchronizer`` (two flops) and ``reset_sync`` (two flops with the ``test_mode`` bypass).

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
pins included, must be 3.0 ns or less at the slow corner. Each clock gets a placed trunk of sg13g2_buf_16 repeaters about
1 mm apart with taps at each macro column and at the east end, and the tree builder works below the taps. The budget is
1.0 ns for the trunk and 1.6 ns below the taps. ``axi_clk`` is padded to the ``clk`` latency, since the two are aligned at
the pins.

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
places, the clock trees are neither rebuilt nor repaired, and at most 3% of the base's placed standard cells (959 of
31,980) may be added or moved. A new flop would join an existing clock leaf and scan chain. The ECO's netlist is proved
equal to the frozen RTL, and the revision is signed off against the same limits as the base, with the frozen items
compared with the base layout.
