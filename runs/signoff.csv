name,figure,value
auklet_rlm,bench_cell_cycles,22593
auklet_rlm,bench_lag_passes,22
auklet_rlm,cell_area_um2,9241.49
auklet_rlm,core_area_um2,29545.5
auklet_rlm,cycles_per_lag_pass,1026.95
auklet_rlm,die_area_um2,31079.8
auklet_rlm,excepted_endpoints,2666
auklet_rlm,exceptions,84
auklet_rlm,hold_slack_ns,0.014946
auklet_rlm,max_delays_ns,11.7316
auklet_rlm,period_ns,0.7143
auklet_rlm,power_mw,108.29
auklet_rlm,setup_slack_ns,0.034514
auklet_rlm,synth_cells,56566
auklet_rlm,timed_endpoints,65963
auklet_rlm,wire_length_um,424842
auklet_rlm_l12,bench_cell_cycles,11358
auklet_rlm_l12,bench_lag_passes,11
auklet_rlm_l12,cell_area_um2,12057.3
auklet_rlm_l12,core_area_um2,34406.5
auklet_rlm_l12,cycles_per_lag_pass,1032.55
auklet_rlm_l12,die_area_um2,36061.4
auklet_rlm_l12,excepted_endpoints,2666
auklet_rlm_l12,exceptions,84
auklet_rlm_l12,hold_slack_ns,0.009531
auklet_rlm_l12,max_delays_ns,11.7316
auklet_rlm_l12,period_ns,0.7143
auklet_rlm_l12,power_mw,123.607
auklet_rlm_l12,setup_slack_ns,0.032107
auklet_rlm_l12,synth_cells,73912
auklet_rlm_l12,timed_endpoints,79067
auklet_rlm_l12,wire_length_um,531592
auklet_trial_top,cell_area_um2,231.224
auklet_trial_top,core_area_um2,67930.2
auklet_trial_top,die_area_um2,70331.1
auklet_trial_top,excepted_endpoints,108
auklet_trial_top,exceptions,26
auklet_trial_top,hold_slack_ns,0.009651
auklet_trial_top,max_delays_ns,10.7143
auklet_trial_top,period_ns,0.7143
auklet_trial_top,power_mw,109.055
auklet_trial_top,setup_slack_ns,0.042254
auklet_trial_top,synth_cells,1125
auklet_trial_top,timed_endpoints,1643
auklet_trial_top,wire_length_um,27055.2
