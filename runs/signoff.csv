name,figure,value
auklet_rlm,bench_cell_cycles,22593
auklet_rlm,bench_lag_passes,22
auklet_rlm,cell_area_um2,9193.61
auklet_rlm,core_area_um2,29431.8
auklet_rlm,cycles_per_lag_pass,1026.95
auklet_rlm,die_area_um2,30962.6
auklet_rlm,excepted_endpoints,2666
auklet_rlm,exceptions,84
auklet_rlm,hold_slack_ns,0.015095
auklet_rlm,max_delays_ns,11.8173
auklet_rlm,period_ns,0.8
auklet_rlm,power_mw,103.743
auklet_rlm,setup_slack_ns,0.044768
auklet_rlm,synth_cells,56444
auklet_rlm,timed_endpoints,66017
auklet_rlm,wire_length_um,420570
