name,figure,value
dpu,bench_mac_per_lane_cycle,1
dpu,cell_area_um2,7908.47
dpu,core_area_um2,29196.5
dpu,die_area_um2,29954.4
dpu,excepted_endpoints,17494
dpu,exceptions,19
dpu,hold_slack_ns,0.010673
dpu,max_delays_ns,16
dpu,period_ns,1
dpu,power_mw,58.8331
dpu,setup_slack_ns,0.025657
dpu,synth_cells,46472
dpu,timed_endpoints,43566
dpu,wire_length_um,320613
