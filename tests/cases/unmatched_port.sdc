# ===========================================================================
# unmatched_port.sdc  Functional constraints with a port that does not exist
# ===========================================================================

source constraints/pfe_func.sdc

set_input_delay -clock clk -max 1.0 [get_ports pix_missing]
