# floorplan_faults.settings.sed  Faults put into a copy of the flow settings
s/^set signal_layers .*/set signal_layers       Metal1-TopMetal2/
s/^set line_buffer_halo .*/set line_buffer_halo    30.0/
s/^set fifo_channel .*/set fifo_channel        40.0/
