# targets_faults.sdc  Lines appended to a copy of the func SDC

# 50 ps, which the tree does not meet
set_max_transition 0.050 -clock_path [all_clocks]

# pk_valid over its budget
set_output_delay -clock rd_clk -add_delay -max 4.5 [get_ports pk_valid]

# a budget from a variable that is never set
set_input_delay -clock clk -add_delay -max $pixel_budget [get_ports pix_valid]
