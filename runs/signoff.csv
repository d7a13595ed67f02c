name,figure,value
auklet_rlm,bench_cell_cycles,22593
auklet_rlm,bench_lag_passes,22
auklet_rlm,cell_area_um2,9366.43
auklet_rlm,core_area_um2,29431.8
auklet_rlm,cycles_per_lag_pass,1026.95
auklet_rlm,die_area_um2,30962.6
auklet_rlm,excepted_endpoints,2154
auklet_rlm,exceptions,63
auklet_rlm,hold_slack_ns,0.015106
auklet_rlm,max_delays_ns,11.8173
auklet_rlm,period_ns,0.8
auklet_rlm,power_mw,210.548
auklet_rlm,setup_slack_ns,0.036481
auklet_rlm,synth_cells,56184
auklet_rlm,timed_endpoints,65909
auklet_rlm,wire_length_um,416948
