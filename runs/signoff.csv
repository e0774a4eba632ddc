name,figure,value
dpu,bench_mac_per_lane_cycle,1
dpu,cell_area_um2,7822.39
dpu,core_area_um2,29196.5
dpu,die_area_um2,29954.4
dpu,excepted_endpoints,298
dpu,exceptions,18
dpu,hold_slack_ns,0.010426
dpu,max_delays_ns,16.111
dpu,period_ns,1.111
dpu,power_mw,55.4952
dpu,setup_slack_ns,0.037519
dpu,synth_cells,46472
dpu,timed_endpoints,35425
dpu,wire_length_um,320829
