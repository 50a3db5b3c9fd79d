.. ===========================================================================
.. 03_first_route.rst  Clock trees, routing and GDS at 16 entries
.. ===========================================================================

==================================================
Run 3: clock trees, routing and GDS at 16 entries
==================================================

The placed database of run 2 (SEED_ENTRIES 16) was taken through the clock trees, routing and finishing, and the layout
and timing groups of the sign-off command were run on it with a copy of the configuration whose files pointed at this
layout. DRC, LVS, power and drop were not in the first of these runs.

Each clock got a trunk of sg13g2_buf_16 repeaters about 1 mm apart (three for clk and rd_clk, one for axi_clk) on
double-width Metal5 in the strip between the FIFO channel and the foot of the line-buffer columns, with taps at each
macro column and at the east end. The tree builder worked below the taps and the 62 gated nets, with leaves of at most
eight. It does not balance one tap against another, so the first tree had 2.0 ns of skew; the stage then pads the earlier
taps with sg13g2_buf_2 chains to the latest one, and brings axi_clk to the latency of clk.

The first sign-off run failed two checks.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[3], ...
   FAIL  parasitics   fail slow_1p08V_125C: 30 of 35020 loaded nets have no or partial parasitics: axi_clk_tap_0, ...

The scan ports were stitched after the port buffers went in, so seven scan inputs and two scan outputs reached logic
unbuffered; the clock-tree stage now buffers them. The trunk nets were named like their buffer instances, which made the
extracted parasitics ambiguous; they are renamed, and the finishing stage fails on any such clash. The second run gave the
figures in the following table.

===============================================  ==================================
Figure                                           Run 3, second pass
===============================================  ==================================
Placed instances, fillers excluded               34,275
Clock-tree cells                                 1,208
Hold cells                                       1,156
Insertion delay at slow, clk / axi_clk / rd_clk  1.85-2.09 / 2.07-2.13 / 1.31-1.51 ns
Global-route overflow                            0
Setup / hold slack, sign-off timing              +0.880 / +0.083 ns
Router markers, KLayout DRC markers              0, 0
LVS                                              clean
===============================================  ==================================

Not run here: power, static IR drop and the density rules.
