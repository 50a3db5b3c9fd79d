.. ===========================================================================
.. 02_placement_repair.rst  Placement with repair at 48% utilization
.. ===========================================================================

==============================================
Run 2: placement with repair at 48%
==============================================

The RTL without the redundant enable multiplexers (26,139 cells, 457,033 um2) was placed in a core of
2,957.28 x 982.80 um (2.906 mm2, 48.0% starting utilization with the macros). The stages buffered the ports, repaired
slew, capacitance and fanout, placed timing-driven, and repaired setup at the slow corner. The flow reads the SDC again
after scan stitching. The cell counts by step are given in the following table.

==================  ==========  ========  =========  ======
Step                Instances   Buffers   Inverters  Ties
==================  ==========  ========  =========  ======
stitched            30,041      2,888     4,076      6
repair_design       32,129      3,019     3,873      2,166
repair_timing       31,847      2,769     3,826      2,166
==================  ==========  ========  =========  ======

Every flop of the kit has a reset pin, so each flop without a reset gets a tie cell, one a pin. Setup was met with ideal
clocks at +0.807 ns. The three worst clk paths are the datapath's multipliers and adder trees, not the seed-table loop,
which had 1.07 ns of slack.

.. code-block:: text

   0.807  u_seed_test.factor_square[10]  -> u_seed_test.noise_high_3[36]      K^2 product, 27 cells
   0.827  u_window...value_q[3]          -> u_summer...ring_partial[2][17]    ring adder tree, 25 cells
   0.835  u_seed_test.reciprocal_1[2]    -> u_seed_test.background_low_2[36]  reciprocal product, 30 cells

Hold was -0.637 ns from the seed table's retire register to the FIFO SRAM data pins, with ideal clocks. It is left to
hold repair after the clock tree. The core reset crosses 1.45 mm through a chain of 21 buffers, which meets with 1.0 ns
of slack.
