name,figure,value
auklet_rlm,bench_cell_cycles,22593
auklet_rlm,bench_lag_passes,22
auklet_rlm,cell_area_um2,9364.76
auklet_rlm,core_area_um2,28366.8
auklet_rlm,cycles_per_lag_pass,1026.95
auklet_rlm,die_area_um2,29869.2
auklet_rlm,excepted_endpoints,2154
auklet_rlm,exceptions,63
auklet_rlm,hold_slack_ns,0.015199
auklet_rlm,max_delays_ns,11.8173
auklet_rlm,period_ns,0.8
auklet_rlm,power_mw,209.334
auklet_rlm,setup_slack_ns,0.039673
auklet_rlm,synth_cells,56184
auklet_rlm,timed_endpoints,65909
auklet_rlm,wire_length_um,409445
