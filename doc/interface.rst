.. ===========================================================================
.. interface.rst  Ports, registers and transfer rules of pfe
.. ===========================================================================

==============================
Poorwill-PFE interface
==============================

The block ``pfe`` has three clock domains, one AXI4-Lite slave, one pixel input stream and one peak output stream.
This document gives what is seen at the ports and through the registers of silicon revision A1. Revision A0 differs
only in the ID value and the settings write, as section 3.1 gives. Revisions B0 and C0 differ only where sections 3.1
and 5 say so, and C0 is B0 at 175 MHz. D0 is the wide-row part, made from C0 with the same function, ports, clocks,
transfer rules, resets and peak FIFO. It differs from C0 only in the frame of section 2, the ID and CONFIG values of
section 3.1 and the record fields of section 4. D1 is D0 with its own ID value and a row-length field in CONFIG
(section 3.1), and behaves as D0 in every other respect. The function behind it is in the plan (Poorwill-PFE
specification).

1. Ports
========

The ports are listed in the following table. Every data and valid input enters a flop next to its pin, through at most
the one gate of that flop's load condition, and every output comes straight from a flop. The edges are those of the base
revision. In the ECO revision the three peak ports are on the east edge, and every port behaves as given here, but the
peak output stage stays beside the FIFO SRAMs, about 700 um from those pins. Its flops drive the pins through that wire,
and ``pk_ready`` reaches their load enables through it, which the ECO revision's own timing views include.

================  ===  =====  ========  =====  ==================================================================
Port              Dir  Width  Clock     Edge   Function
================  ===  =====  ========  =====  ==================================================================
clk               in   1      .         west   core clock, 140 MHz (B0) or 175 MHz (C0, D0 and D1)
axi_clk           in   1      .         west   AXI4-Lite clock, half of clk, rising edges on every other clk edge
rd_clk            in   1      .         west   readout clock, 100 MHz, asynchronous
rst_n             in   1      async     west   core reset, asserted low
axi_rst_n         in   1      async     west   AXI reset, asserted low
rd_rst_n          in   1      async     west   readout reset, asserted low
pix_data          in   32     clk       north  two pixels, bits 15:0 the even (lower) column
pix_valid         in   1      clk       north  beat valid
pix_sof           in   1      clk       north  first beat of a frame
pix_eor           in   1      clk       north  last beat of a row
pix_ready         out  1      clk       north  beat accepted when pix_valid and pix_ready are high
pk_data           out  64     rd_clk    south  peak record (section 4)
pk_valid          out  1      rd_clk    south  record valid
pk_ready          in   1      rd_clk    south  readout accepts the record
axi_awaddr        in   8      axi_clk   west   write address
axi_awvalid       in   1      axi_clk   west   write address valid
axi_awready       out  1      axi_clk   west   write address accepted
axi_wdata         in   32     axi_clk   west   write data
axi_wstrb         in   4      axi_clk   west   byte strobes
axi_wvalid        in   1      axi_clk   west   write data valid
axi_wready        out  1      axi_clk   west   write data accepted
axi_bresp         out  2      axi_clk   west   write response, always OKAY (0)
axi_bvalid        out  1      axi_clk   west   write response valid
axi_bready        in   1      axi_clk   west   master accepts the response
axi_araddr        in   8      axi_clk   west   read address
axi_arvalid       in   1      axi_clk   west   read address valid
axi_arready       out  1      axi_clk   west   read address accepted
axi_rdata         out  32     axi_clk   west   read data
axi_rresp         out  2      axi_clk   west   read response, always OKAY (0)
axi_rvalid        out  1      axi_clk   west   read data valid
axi_rready        in   1      axi_clk   west   master accepts the read data
scan_en           in   1      .         west   scan shift enable, 0 in functional mode
test_mode         in   1      .         west   test mode, 0 in functional mode
scan_in           in   16     .         west   scan chain inputs
scan_out          out  16     .         west   scan chain outputs
================  ===  =====  ========  =====  ==================================================================

A transfer on any valid/ready interface takes place at a rising edge of its clock where valid and ready are both high.
Once valid is high it stays high, with the same data, until the transfer, except when the sender's domain enters reset.
While valid is low, ``pk_data`` and ``axi_rdata`` are free.
``pk_valid`` also falls when the core domain enters reset (section 5.1).
The ready inputs ``pk_ready``, ``axi_bready`` and ``axi_rready`` are not registered. Each one drives the load enable of a
two-entry output stage at its pins, so a response or record is never repeated and never lost while ready is held high.

In functional mode ``scan_en`` and ``test_mode`` are held at 0. ``scan_out`` carries no function in functional mode.

2. Pixel input stream
=====================

A frame is sent in raster order, two pixels a beat. A beat carries the pixels of columns 2b (``pix_data[15:0]``) and
2b+1 (``pix_data[31:16]``), where b is the beat's index in its row, from 0 to n-1 for a row of n beats. The first beat
of a frame has ``pix_sof`` high and the last beat of every row has ``pix_eor`` high. A pixel value of 0xFFFF is the mask
code. The frame of each part is given in the following table.

========  ============  ============  ================  ================
Part      Rows (m)      Pixels a row  Beats a row (n)   Beats a frame
========  ============  ============  ================  ================
A0 to C0  512           1024          512               262,144
D0, D1    256           2048          1024              262,144
========  ============  ============  ================  ================

C0 is used in detector modules of 1024 x 512 pixels read at 625 frames/s. D0 is used in modules of 2048 x 256 pixels,
eight readout chips in a row, read at 625 frames/s, and so is D1. A D0 frame has as many beats as a C0 frame, so both
parts take their pixels at the same rate.

``pix_ready`` is high whenever the core domain is out of reset. The block never back-pressures the stream, so it takes a
beat in every cycle that offers one, and gaps between beats are allowed anywhere.

2.1 Framing
-----------

The pixel input follows the frame with a beat index b and a row index r. Between frames it waits for a beat with
``pix_sof``. Beats accepted while it waits and without ``pix_sof`` are discarded and are not counted. The following table
gives the outcome of each accepted beat inside a frame, checked in the order given, with the part's n beats a row and
m rows of section 2.

======================================  ==============================  ==============================================
Condition of the beat                   Name                            Outcome
======================================  ==============================  ==============================================
``pix_sof`` high                        start of frame inside a frame   framing error; the frame ends; this beat
                                                                        starts a new frame as its row 0, beat 0
``pix_eor`` high and b < n-1            short row                       framing error; the frame ends; beat discarded
``pix_eor`` low and b = n-1             long row or missing end of row  framing error; the frame ends; beat discarded
``pix_eor`` high, b = n-1, r = m-1      end of frame                    beat used; the frame ends normally
``pix_eor`` high, b = n-1, r < m-1      end of row                      beat used; next beat is row r+1, beat 0
otherwise                               pixel beat                      beat used; next beat is b+1
======================================  ==============================  ==============================================

A long row and a missing end of row are the same event: the beat with index n-1 has no ``pix_eor``. It is counted once.
A beat that starts a frame is itself checked against the rows of the table for row 0, beat 0, so a beat with both
``pix_sof`` and ``pix_eor`` high is a short row. When a frame ends by a framing error, every center already formed from
its beats is still tested, and everything pending in the seed table is sent as if the frame had ended normally. Nothing
of the broken frame is compared with the next frame.

2.2 Settings of a frame
-----------------------

The threshold and factor in force for a frame are the values of the THRESHOLD and FACTOR registers at the clk edge that
accepts the frame's first beat. A write that has received its B response before the first beat of a frame is offered is
used by that frame. A write or an AXI reset in the middle of a frame does not change the settings of that frame.

3. AXI4-Lite slave
==================

The slave has 8-bit addresses and 32-bit data and no PROT signals. Address bits 1:0 are ignored. Every response is OKAY.

The write address and write data channels are accepted independently. The slave holds at most one write address and one
write data word. ``axi_awready`` is high while no address is held and ``axi_wready`` is high while no data word is held.
A write takes effect when both are held and the B output stage has room (it held at most one response before the edge; a
response taken at that edge makes room from the next edge), and its response follows. Byte strobes select the bytes
written. The read address is also taken into a one-deep hold at the pins. ``axi_arready`` is high while no read address
is held. The read data is the register's value at the axi_clk edge after the one that accepts the address, and the held
address is released when its response enters the R output stage, which it does at an edge where the stage held at most
one response or one is taken. Reads therefore run at most one every two axi_clk cycles, and with ``axi_rready`` low
three reads are accepted: two in the R output stage and one held.

3.1 Registers
-------------

The registers are listed in the following table with their reset values in C0, D0 and D1. Reads of unlisted addresses
return 0. Writes to read-only or unlisted addresses are ignored. Both return OKAY.

=======  =================  ======  ===========  ===========  ===========  ==========================================
Offset   Name               Access  Reset C0     Reset D0     Reset D1     Content
=======  =================  ======  ===========  ===========  ===========  ==========================================
0x00     ID                 RO      0x5046_4520  0x5046_4530  0x5046_4531  block identification, bits 7:0 the
                                                                           silicon revision
0x04     THRESHOLD          RW      0x0000_0100  0x0000_0100  0x0000_0100  bits 15:0 threshold T; a seed center must
                                                                           exceed it
0x08     FACTOR             RW      0x0000_0050  0x0000_0050  0x0000_0050  bits 7:0 significance factor k, unsigned
                                                                           4.4 (0x50 = 5.0)
0x0C     PEAK_COUNT         RO      0            0            0            records written into the peak FIFO
0x10     OVERFLOW_COUNT     RO      0            0            0            candidates dropped because the seed table
                                                                           had no free slot
0x14     FRAME_ERROR_COUNT  RO      0            0            0            framing errors (section 2.1)
0x18     CONFIG             RO      0x0000_000A  0x0000_0010  0x0002_0010  bits 5:0 SEED_ENTRIES, the number of
                                                                           seed-table entries; bits 21:6 ROW_LENGTH,
                                                                           pixels in a row, 0 where the part has no
                                                                           such field
=======  =================  ======  ===========  ===========  ===========  ==========================================

ID reads 0x5046_4501 in silicon revision A0, 0x5046_4502 in A1, 0x5046_4510 in B0, 0x5046_4520 in C0, 0x5046_4530
in D0 and 0x5046_4531 in D1, and its low byte is the silicon revision. Revisions 0x30 and 0x31 are the wide-row part.
CONFIG reads SEED_ENTRIES in bits 5:0 (10 in C0, 16 in D0 and D1) and ROW_LENGTH in bits 21:6, and 0 in bits 31:22.
ROW_LENGTH reads 2048 in D1 and 0 in C0 and D0, which have no such field. Software reads ID and CONFIG once after reset
and tells the frame of section 2 and the record fields of section 4 as follows:

1. A revision byte of 0x31 or above: the row length is ROW_LENGTH, and 2048 selects the wide-row frame and fields.
2. A revision byte of 0x30: the wide-row part without the field, 2048 pixels a row.
3. A lower revision byte: 1024 pixels a row, whatever ROW_LENGTH reads.

The revision byte decides first, and ROW_LENGTH is read only from revision 0x31 on, where it is never 0. Parts below
revision 0x31 read 0 there.

A0 differs from the later revisions in a write of THRESHOLD or FACTOR that meets an AXI reset. In A1, B0, C0, D0 and D1 the
write is done whole or not at all (section 5). In A0, a reset asserted just before the axi_clk edge at which the write
takes effect can leave each bit of the register at its old or its new value until the reset clears it, and a frame whose
first beat is accepted in that time uses a value that was never written. Software that depends on the fix reads ID and
checks for a low byte of 0x02 or above. The revision bytes of D0 and D1, 0x30 and 0x31, pass that check.

Unused bits of each register read as 0. The three counters are 32 bits wide and wrap. They live in the core domain and
are cleared by the core reset only. In silicon revisions B0 to D1 a counter adds an event one clk cycle after the
edge at which it occurs. A counter read whose value is taken (at the axi_clk edge after the one that accepts its
address) between the assertion of a core reset and the counters' clear, at most 4 clk cycles later, returns an undefined
value in A0 and A1. In B0 to D1 such a read returns the value that it would return without the reset, less the
events after the assertion. An event at the clk edge at which the assertion arrives may be counted or not. Once the
clear has taken effect the read returns 0. THRESHOLD and FACTOR are cleared to their reset values by the AXI reset only.

3.2 Requests that meet
----------------------

The following table gives the outcome wherever two requests can meet on one register or resource.

=================================================  ================================================================
Case                                               Outcome
=================================================  ================================================================
Read and write of one register in flight together  The read returns the old value if its address is accepted before
                                                   the edge that accepts the last of the write's address and data. It
                                                   returns the new value if its address is accepted after the write's
                                                   B response has been taken. In between the order is free.
Counter increment and a read                       The read returns the count held just before the axi_clk edge after
                                                   the one that accepts the address. An increment at that edge is not
                                                   included.
Two framing errors on one beat                     A beat with ``pix_sof`` and ``pix_eor`` inside a frame counts two
                                                   errors, the second one clk cycle after the first.
Write of THRESHOLD or FACTOR and a start of frame  The frame uses the old value if the last of the write's address and
                                                   data is accepted at or after the edge that accepts the first beat,
                                                   and the new value if the B response was taken before the first beat
                                                   was offered. In between the order is free.
Candidate and retirement in one cycle              The slot freed by the retirement is free from the next cycle on; the
                                                   candidate sees it as taken.
Retirement into a full peak FIFO                   The oldest final entry waits in the retire register, and the other
                                                   final entries wait in the table.
Start of frame while the last frame is flushed     The new frame's centers come at least eight rows later, so the flush
                                                   ends first, except while the readout is stalled (``pk_ready`` low)
                                                   with the peak FIFO full, or held in reset. Final entries then
                                                   wait, and the new frame's first candidates can find a full table,
                                                   which drops them and counts them in OVERFLOW_COUNT.
=================================================  ================================================================

4. Peak output stream
=====================

Each record is one transfer of ``pk_data`` on ``rd_clk``. Records leave in raster order of their centers within a frame,
and frames in order. The fields are given in the following table with their bits in each part. The revisions before
C0 have C0's fields, and D1 has D0's.

==============  ========  ========  ========================================================================
Field           C0 bits   D0 bits   Content
==============  ========  ========  ========================================================================
row             63:55     63:56     center row, 4 to 507 in C0 and 4 to 251 in D0
column          54:45     55:45     center column, 4 to 1019 in C0 and 4 to 2043 in D0
net disc sum    44:21     44:21     D - floor(nd * b / 32), saturated at 0, in counts, with bits 44:41 always 0
background      20:0      20:0      b = floor(32 * R / nr), ring mean in 1/32 count
==============  ========  ========  ========================================================================

The peak FIFO holds 260 records: 256 in its SRAMs and four in its read pipeline and output stage. A record leaves the
seed table through a one-record retire register, and PEAK_COUNT counts it when it is written into the FIFO. When the FIFO
is full, one record waits in the retire register and the rest in the seed table. With the readout stalled, PEAK_COUNT
therefore stops at 260, and at most SEED_ENTRIES + 1 records are written after the readout resumes, once the center
pipeline is idle. Pixels are never back-pressured.

5. Resets
=========

Each domain has its own reset port, asserted low. Assertion is asynchronous for the logic of the domain itself. A domain
never sees another domain's reset asynchronously: the peak FIFO side and the registers that another domain samples are
cleared synchronously to their own clock. Every clock must run while a reset is asserted. The following table gives what
each reset clears and its minimum length.

============  ===============================================  =======================  ==============================
Reset         Clears                                           Minimum length           Ports idle until
============  ===============================================  =======================  ==============================
rst_n         pixel input, line-buffer schedule, window,       4 clk cycles (28.6 ns    ``pix_ready`` rises at the
              summers, seed test, seed table, counters, FIFO   in B0, 22.9 ns in C0     third clk edge after the
              write side; also empties the peak FIFO           to D1)                   release
axi_rst_n     AXI slave, output stages, THRESHOLD, FACTOR      4 axi_clk cycles         ``axi_awready``,
                                                               (57.2 ns in B0, 45.7 ns  ``axi_wready`` and
                                                               in C0 to D1)             ``axi_arready`` rise at the
                                                                                        third axi_clk edge after the
                                                                                        release
rd_rst_n      FIFO read side and output stage; also empties    4 rd_clk cycles (40 ns)  see 5.1
              the peak FIFO
============  ===============================================  =======================  ==============================

The minimum length covers the two-flop synchronizer that carries the reset into a synchronous clear, sampled at an edge
with margin. A reset may be asserted at any time and the resets may overlap in any order. The ports are undefined from power-up until
the first reset of their domain.

While the core domain is in reset, ``pix_ready`` is low and no beat is taken. While the AXI domain is in reset,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low. An AXI reset clears nothing in
the core domain: the counters keep counting and the frame in progress keeps its settings. A write of THRESHOLD or FACTOR
whose B response has not been taken when the AXI reset is asserted is done whole or not at all, and the two registers
hold their reset values within 4 axi_clk cycles of the assertion.

5.1 Peak FIFO reset
-------------------

Both FIFO pointers must restart together, so a reset of either the core or the readout domain empties the peak FIFO. The
records in it, and the record offered on ``pk_data``, are lost. The sequence is a four-phase handshake between the two
FIFO sides, started by whichever side is reset and completed for any reset length:

1. ``pk_valid`` is low from the fourth rising edge of ``rd_clk`` after either reset is asserted (at once for
   ``rd_rst_n``). Final entries wait as for a full FIFO: the oldest in the retire register, the rest in the table.
2. Each side clears its pointers synchronously once the other side has acknowledged that it holds its port idle.
3. Retirement resumes within 12 clk cycles and the read side within 12 rd_clk cycles after the later release, once
   the handshake has completed. A waiting record then reaches ``pk_valid`` as any record does, within 7 rd_clk cycles
   of its write at C0's and D1's clocks (the pointer's first synchronizer stage takes the write at the first or second
   rd_clk edge after it, and five edges follow), or at the third rd_clk edge after the read side resumes where that
   is later.

A readout reset alone keeps the seed table and the retire register, whose records are written into the emptied FIFO
afterwards, oldest first. PEAK_COUNT counts records when they are written into the FIFO, so it includes records lost by
a later FIFO reset.

6. Test mode
============

In ``test_mode`` each reset synchronizer passes its reset port straight through, so scan controls every reset, after a
release the ready outputs rise at the first edge of their clock, and no scan flop can clear a FIFO side during shift.
Clock gates are enabled by ``scan_en``. The scan chains are stitched after placement, one set for each clock domain, and
their order is written by the flow.

