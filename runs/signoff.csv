name,figure,value
auklet_rlm,bench_cell_cycles,22593
auklet_rlm,bench_lag_passes,22
auklet_rlm,cell_area_um2,9675.78
auklet_rlm,core_area_um2,30200.2
auklet_rlm,cycles_per_lag_pass,1026.95
auklet_rlm,die_area_um2,31749.9
auklet_rlm,excepted_endpoints,2786
auklet_rlm,exceptions,84
auklet_rlm,hold_slack_ns,0.014659
auklet_rlm,max_delays_ns,11.7316
auklet_rlm,period_ns,0.7143
auklet_rlm,power_mw,109.663
auklet_rlm,setup_slack_ns,0.036649
auklet_rlm,synth_cells,58720
auklet_rlm,timed_endpoints,68747
auklet_rlm,wire_length_um,433182
auklet_rlm_l12,bench_cell_cycles,11358
auklet_rlm_l12,bench_lag_passes,11
auklet_rlm_l12,cell_area_um2,12465.2
auklet_rlm_l12,core_area_um2,35055.3
auklet_rlm_l12,cycles_per_lag_pass,1032.55
auklet_rlm_l12,die_area_um2,36724
auklet_rlm_l12,excepted_endpoints,2786
auklet_rlm_l12,exceptions,84
auklet_rlm_l12,hold_slack_ns,0.008469
auklet_rlm_l12,max_delays_ns,11.7316
auklet_rlm_l12,period_ns,0.7143
auklet_rlm_l12,power_mw,123.796
auklet_rlm_l12,setup_slack_ns,0.027056
auklet_rlm_l12,synth_cells,75875
auklet_rlm_l12,timed_endpoints,81851
auklet_rlm_l12,wire_length_um,548822
auklet_trial_top,cell_area_um2,240.22
auklet_trial_top,core_area_um2,68481.9
auklet_trial_top,die_area_um2,70895.7
auklet_trial_top,excepted_endpoints,108
auklet_trial_top,exceptions,26
auklet_trial_top,hold_slack_ns,0.012487
auklet_trial_top,max_delays_ns,10.7143
auklet_trial_top,period_ns,0.7143
auklet_trial_top,power_mw,110.413
auklet_trial_top,setup_slack_ns,0.121267
auklet_trial_top,synth_cells,1125
auklet_trial_top,timed_endpoints,1643
auklet_trial_top,wire_length_um,26647.5
