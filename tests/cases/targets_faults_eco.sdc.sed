# targets_faults_eco.sdc.sed  Faults put into a copy of the ECO func SDC
# Pixel inputs at the base budget.
s/-max 3\.9 \$pixel_inputs/-max 3.2 $pixel_inputs/
# The pk_ready budget from a variable that is never set.
s/-max 5\.5 \[get_ports pk_ready\]/-max $ready_budget [get_ports pk_ready]/
# The AXI output budget left out.
/set_output_delay .*-max 7\.1 \$axi_outputs/d
