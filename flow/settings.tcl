# Flow settings, by stage

# libraries and cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set scan_cell SDFHx1_ASAP7_75t_L
# Flops without a scan twin, the weakest cells, the slow full adder, and
# low-threshold logic, which is kept for the clock tree.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *_ASAP7_75t_L}
set flops_kept {DFFHQNx*_ASAP7_75t_L DFFLQNx*_ASAP7_75t_L}
set signal_layers M2-M7
set clock_layers M5-M7

# floorplan
set utilization 0.53
set least_core_height 136.4
set widest_ratio 1.5
set core_margin 2.16
set west_strip 25.0
set channel_width 20.0
set macro_halo 2.0
set narrow_strip 14.0
set field_to_replicas 12.0
set east_to_macros 20.0
set controller_box 6.48
set tap_distance 25.0

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set memory_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.15}
set memory_m7_strap {width 0.544 spacing 0.544 pitch 4.32 offset 1.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set port_buffer_cell BUFx2_ASAP7_75t_R
set place_density 0.62
set place_seed 1
set max_fanout 24

# scan
set chain_counts {clk_dsp 6 clk_smp 1 clk_ring 1}
