# floorplan_faults_d0.settings.sed  Faults put into a copy of the flow settings
s/^set line_buffer_joint .*/set line_buffer_joint   30.0/
s/^set pin_hor_layer .*/set pin_hor_layer       TopMetal1/
s/^  \(d[01]\)  {3398.88 1134.00}$/  \1  {3400.00 1134.00}/
