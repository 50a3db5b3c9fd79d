name,figure,value
pfe,bench_frame_cycles,262144
pfe,cell_area_um2,598353
pfe,core_area_um2,2.83091e+06
pfe,die_area_um2,2.91705e+06
pfe,excepted_endpoints,442
pfe,exceptions,20
pfe,hold_slack_ns,0.105319
pfe,max_delays_ns,71.429
pfe,period_ns,7.143
pfe,power_mw,61.6715
pfe,setup_slack_ns,0.709434
pfe,synth_cells,24221
pfe,timed_endpoints,21167
pfe,wire_length_um,2.20822e+06
pfe_a1,bench_frame_cycles,262144
pfe_a1,cell_area_um2,598353
pfe_a1,core_area_um2,2.83091e+06
pfe_a1,die_area_um2,2.91705e+06
pfe_a1,excepted_endpoints,442
pfe_a1,exceptions,20
pfe_a1,hold_slack_ns,0.105318
pfe_a1,max_delays_ns,71.429
pfe_a1,period_ns,7.143
pfe_a1,power_mw,61.6751
pfe_a1,setup_slack_ns,0.709431
pfe_a1,synth_cells,24289
pfe_a1,timed_endpoints,21171
pfe_a1,wire_length_um,2.20871e+06
pfe_b0,bench_frame_cycles,262144
pfe_b0,cell_area_um2,565343
pfe_b0,core_area_um2,2.83091e+06
pfe_b0,die_area_um2,2.91705e+06
pfe_b0,excepted_endpoints,446
pfe_b0,exceptions,20
pfe_b0,hold_slack_ns,0.068136
pfe_b0,max_delays_ns,71.429
pfe_b0,period_ns,7.143
pfe_b0,power_mw,51.2906
pfe_b0,setup_slack_ns,1.01104
pfe_b0,synth_cells,24199
pfe_b0,timed_endpoints,21201
pfe_b0,wire_length_um,2.20817e+06
pfe_c0,bench_frame_cycles,262144
pfe_c0,cell_area_um2,554544
pfe_c0,core_area_um2,2.83091e+06
pfe_c0,die_area_um2,2.91705e+06
pfe_c0,excepted_endpoints,1490
pfe_c0,exceptions,22
pfe_c0,hold_slack_ns,0.061486
pfe_c0,max_delays_ns,67.142
pfe_c0,multicycles,3
pfe_c0,period_ns,5.714
pfe_c0,power_mw,62.7412
pfe_c0,setup_slack_ns,0.276603
pfe_c0,synth_cells,24422
pfe_c0,timed_endpoints,20365
pfe_c0,wire_length_um,2.24456e+06
pfe_d0,bench_frame_cycles,262144
pfe_d0,cell_area_um2,626075
pfe_d0,core_area_um2,3.85433e+06
pfe_d0,die_area_um2,3.95474e+06
pfe_d0,excepted_endpoints,1676
pfe_d0,exceptions,22
pfe_d0,hold_slack_ns,0.046233
pfe_d0,max_delays_ns,67.142
pfe_d0,multicycles,3
pfe_d0,period_ns,5.714
pfe_d0,power_mw,70.6843
pfe_d0,setup_slack_ns,0.363224
pfe_d0,synth_cells,26734
pfe_d0,timed_endpoints,22451
pfe_d0,wire_length_um,2.59953e+06
pfe_d1,bench_frame_cycles,262144
pfe_d1,cell_area_um2,607233
pfe_d1,core_area_um2,3.85433e+06
pfe_d1,die_area_um2,3.95474e+06
pfe_d1,excepted_endpoints,1676
pfe_d1,exceptions,22
pfe_d1,hold_slack_ns,0.050543
pfe_d1,max_delays_ns,67.142
pfe_d1,multicycles,3
pfe_d1,period_ns,5.714
pfe_d1,power_mw,69.8586
pfe_d1,setup_slack_ns,0.321916
pfe_d1,synth_cells,26775
pfe_d1,timed_endpoints,22451
pfe_d1,wire_length_um,2.56487e+06
pfe_eco,bench_frame_cycles,262144
pfe_eco,cell_area_um2,598353
pfe_eco,core_area_um2,2.83091e+06
pfe_eco,die_area_um2,2.91705e+06
pfe_eco,eco_cells_changed,66
pfe_eco,excepted_endpoints,442
pfe_eco,exceptions,20
pfe_eco,hold_slack_ns,0.105319
pfe_eco,max_delays_ns,71.429
pfe_eco,period_ns,7.143
pfe_eco,power_mw,61.672
pfe_eco,setup_slack_ns,0.709434
pfe_eco,synth_cells,24221
pfe_eco,timed_endpoints,21167
pfe_eco,wire_length_um,2.24913e+06
pfe_eco_a1,bench_frame_cycles,262144
pfe_eco_a1,cell_area_um2,598353
pfe_eco_a1,core_area_um2,2.83091e+06
pfe_eco_a1,die_area_um2,2.91705e+06
pfe_eco_a1,eco_cells_changed,0
pfe_eco_a1,excepted_endpoints,442
pfe_eco_a1,exceptions,20
pfe_eco_a1,hold_slack_ns,0.105318
pfe_eco_a1,max_delays_ns,71.429
pfe_eco_a1,period_ns,7.143
pfe_eco_a1,power_mw,61.6756
pfe_eco_a1,setup_slack_ns,0.709431
pfe_eco_a1,synth_cells,24289
pfe_eco_a1,timed_endpoints,21171
pfe_eco_a1,wire_length_um,2.24961e+06
pfe_eco_b0,bench_frame_cycles,262144
pfe_eco_b0,cell_area_um2,565343
pfe_eco_b0,core_area_um2,2.83091e+06
pfe_eco_b0,die_area_um2,2.91705e+06
pfe_eco_b0,eco_cells_changed_pct,0.207117
pfe_eco_b0,excepted_endpoints,446
pfe_eco_b0,exceptions,20
pfe_eco_b0,hold_slack_ns,0.068136
pfe_eco_b0,max_delays_ns,71.429
pfe_eco_b0,period_ns,7.143
pfe_eco_b0,power_mw,51.2907
pfe_eco_b0,setup_slack_ns,1.01104
pfe_eco_b0,synth_cells,24199
pfe_eco_b0,timed_endpoints,21201
pfe_eco_b0,wire_length_um,2.24922e+06
pfe_eco_c0,bench_frame_cycles,262144
pfe_eco_c0,cell_area_um2,554544
pfe_eco_c0,core_area_um2,2.83091e+06
pfe_eco_c0,die_area_um2,2.91705e+06
pfe_eco_c0,eco_cells_changed_pct,0.208136
pfe_eco_c0,excepted_endpoints,1490
pfe_eco_c0,exceptions,22
pfe_eco_c0,hold_slack_ns,0.061486
pfe_eco_c0,max_delays_ns,67.142
pfe_eco_c0,multicycles,3
pfe_eco_c0,period_ns,5.714
pfe_eco_c0,power_mw,62.7413
pfe_eco_c0,setup_slack_ns,0.276603
pfe_eco_c0,synth_cells,24422
pfe_eco_c0,timed_endpoints,20365
pfe_eco_c0,wire_length_um,2.2852e+06
