.. ===========================================================================
.. 01_first_placement.rst  First placement of the full-size block
.. ===========================================================================

==========================================
Run 1: first placement of the full block
==========================================

The first full-size RTL (SEED_ENTRIES 16) was synthesized and placed with the first floorplan, without repair. It gave
30,916 cells at synthesis and 36,552 placed instances. The core was 3,061.92 x 1,020.60 um, because the floorplan script
then held a 345 um south band under the line-buffer columns, so the starting utilization was 45.9%, under the 48% target.

The worst setup path ran from the seed table's candidate column to the data flops of one entry.

.. code-block:: text

   Startpoint: u_seed_table.new_col_negated[0]$_DFF_P_
   Endpoint: u_seed_table.g_entry[4].row_value[3]$_DFFE_PP_
     3    0.071    1.389    1.135    3.871 ^ _28882_/Y (sg13g2_nor3_1)
     5    0.132    0.830    0.602    6.617 ^ _34729_/Y (sg13g2_inv_1)
                                    -1.498   slack (VIOLATED)

Two causes were read from the path. The entry's write enable fanned out to the enable multiplexers of all 64 data flops
of the entry, although those flops already sat behind a clock gate with the same enable. The nets were unbuffered, because
the placement stage had no repair, so single gates drove slews of 0.8 to 1.4 ns.

The fix went into the next run. Register enables that only repeated their clock gate's enable were removed in every unit,
since in shift the scan multiplexer feeds those flops and in capture the gate works as in function. The netlist fell from
30,916 to 26,139 cells. The placement stages gained port buffering, repair_design, timing-driven global placement and
repair_timing at the slow corner, and the floorplan was sized from the netlist for 48% with the FIFO SRAMs moved under the
compute core.

=========================  ============  ============
Figure                     Run 1         Run 2
=========================  ============  ============
Synthesized cells          30,916        26,139
Placed instances           36,552        31,847
Setup WNS, ns              -1.498        +0.807
Setup TNS, ns              -687.2        0
Starting utilization       45.9%         48.0%
=========================  ============  ============
