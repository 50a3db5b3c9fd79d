# targets_faults.sdc  Clock slew limit appended to a copy of the SDC

# 50 ps, which the tree does not meet
set_max_transition 0.050 -clock_path [all_clocks]
