# Trial top flow settings, by stage

# libraries and cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set block_master auklet_rlm
set block_instance u_rlm
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *_ASAP7_75t_L
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
set flops_kept {DFFHQNx*_ASAP7_75t_L DFFLQNx*_ASAP7_75t_L}
set signal_layers M2-M7
set clock_layers M5-M7
set modes {func shift capture}

# floorplan
# The die is whole sites and rows inside the core margin. The block's origin
# is a multiple of 0.576 um, the common step of the M3 to M7 tracks, so
# that its pins sit on the top's tracks. The width keeps the front end 100 um
# west of the block and the host's 30 um east of it; release 3.3's block is
# 2.754 um wider than release 3.2's, and the die 3 um wider with it.
set die_size {373.0 190.0}
set core_margin 2.16
set block_east_gap 30.0
set track_step 0.576
set macro_halo 2.16
set tap_distance 25.0
# neighbour fences: left, bottom, right, top in um; the front end's right
# edge must stay at least 100 um west of the block
set front_end_reach 100.0
set front_end_fence_width 20.0
set front_end_fence_height 24.0
set host_fence_height 64.0
set ring_fence_width 36.0
set scan_fence_width 28.0
# The front end's tap and strobe registers stand in rows in the west pin
# order, this many to a row, just inside the west edge.
set front_end_per_row 3
set front_end_column_x 5.0

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set port_buffer_cell BUFx2_ASAP7_75t_R
set place_density 0.5
set place_seed 1
set max_fanout 24
# Nets longer than this get repeaters; the tap and strobe nets run about
# 110 um from the front end to the block.
set max_wire_length 40

# clock trees
# Each clock pin drives one root buffer beside it, and the block's clock pin
# is on that buffer's net. The neighbours' trees start at their controllers
# and the ring mux.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_max_skew 20
set clock_cluster_diameter 30
set clock_cluster_size 24
set trunk_step 100
set neighbour_roots {
    front_end u_front_end.u_controller.u_mode_mux.u_cell
    host u_host.u_controller.u_mode_mux.u_cell
    ring u_ring.u_mux.u_cell
}
# The neighbours' trees are brought to the block's mean register arrival by
# delay cells at their roots, one at a time, until the mean is within half a
# cell's delay.
set balance_cell BUFx4f_ASAP7_75t_SL
set balance_cells_most 24
set balance_step 12.0

# repair after the tree
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 10
# Detailed routing takes 3 to 4 ps of hold from the repaired paths: with a
# margin of 10 ps the host slice's eph_data inputs ended at +6.2 ps in shift at
# FF in sign-off, under the plan's +12 ps. The margin leaves that.
set hold_margin 16
# Slew margin, in percent, of the design repair after the hold cells
set slew_margin 10

# routing
set layer_adjustment 0.25

# Decap cells fill the empty rows before detailed routing, widest first, and
# fillers the gaps between them.
set decap_cells {}
foreach size {10 6 4 2 1} {
    foreach flavor {R L SL} {
        lappend decap_cells DECAPx${size}_ASAP7_75t_$flavor
    }
}

# finish
set filler_cells {}
foreach flavor {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# block insertion
# The block's model gives the latest sink of each clock pin
# (max_clock_tree_path). Its clock-tree report (release 3.0, recorded run of
# bbf0915) gives how far each tree's mean register arrival sits below the
# latest sink of its clock pin, in ps with the late derate, by mode and
# corner. The neighbours aim at that mean, as the port budgets assume.
set block_mean_below {
    func    {ss {dsp 15.1 smp 15.5 ring 3.2}  ff {dsp 12.2 smp 11.7 ring 4.4}}
    capture {ss {dsp 15.1 smp 15.5 ring 3.2}  ff {dsp 12.3 smp 11.7 ring 4.4}}
    shift   {ss {dsp 15.1 smp 31.8 ring 60.7} ff {dsp 12.3 smp 21.1 ring 28.3}}
}
# The tree of the block that each neighbour's registers meet, and the
# block's clock pin of that tree in each mode.
set neighbour_trees {
    front_end {tree smp func clk_smp capture clk_smp shift tck_scan}
    host      {tree dsp func clk_dsp capture clk_dsp shift tck_scan}
    ring      {tree ring func clk_ring capture tck_scan shift tck_scan}
    scan      {tree dsp func tck_scan capture tck_scan shift tck_scan}
}
