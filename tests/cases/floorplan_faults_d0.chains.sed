# floorplan_faults_d0.chains.sed  Faults put into a copy of D0's chain table
# Chain 3 dropped, one flop of chain 0 listed on another clock, and chain 15
# made to end on the first stage of a reset synchronizer.
$a 15\t99999\trd_clk\tu_read_reset.release_stages[0]$_DFF_PN0_\tsg13g2_sdfrbpq_1
/^3\t/d
s/^0\t5\tclk\t/0\t5\taxi_clk\t/
