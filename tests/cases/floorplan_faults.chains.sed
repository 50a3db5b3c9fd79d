# floorplan_faults.chains.sed  Faults put into a copy of the chain table
# The last chain dropped, one flop of chain 0 listed on another clock, and
# chain 14 made to end on the first stage of a reset synchronizer.
$a 14\t99999\taxi_clk\tu_axi_reset.release_stages[0]$_DFF_PN0_\tsg13g2_sdfrbpq_1
/^15\t/d
s/^0\t5\tclk\t/0\t5\trd_clk\t/
