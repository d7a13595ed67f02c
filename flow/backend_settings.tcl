# Back-end settings, by stage

# corners
set fast_corner_pattern asap7sc7p5t_*_FF_*.lib
set modes {func shift capture}

# clock tree
set clock_roots {
    u_clock_control.u_dsp_controller.u_mode_mux.u_cell
    u_clock_control.u_smp_controller.u_mode_mux.u_cell
    u_clock_control.u_ring_mux.u_cell
}
# The tree's buffers are SLVT. With LVT buffers the shift tree of clk_dsp
# took 347.7 ps of the 350 ps, because shift and capture add the
# controller's gate and test mux (41.2 ps) and shift the tck_scan route
# (13.3 ps) to the trunk; the faster trunk gives every mode its margin.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_max_skew 40
set clock_cluster_diameter 30
# Leaves take at most 24 sinks. Without a bound, the leaves of the clk_smp
# tree took up to 37 on the layout with the memory grid, and its latest sink
# came 17 ps later.
set clock_cluster_size 24
set trunk_step 100
set clock_rule_layers M5:M7

# repair after the tree
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 10
set hold_margin 10

# routing
set layer_adjustment 0.25
set memory_pin_strip 0.4

# ECO after routing
# Hold is kept 15 ps clear at both corners, because flat timing at the chip
# top reads hold inside a block several picoseconds worse than alone.
# The ECO repairs setup up to 35 ps at SS on the extracted wires. With the
# repair stages' 10 ps the east port's inputs and the ephemeris read were left
# at +25.9 ps at sign-off; 35 ps took 55 resizes and gave +37.4 ps.
set eco_setup_margin 35
set eco_hold_margin 15
# Slew and capacitance are repaired to 20% inside their limits.
set eco_design_margin 20

# finish
# Each threshold flavour gets fillers of its own implant.
set filler_cells {}
foreach flavor {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# fast corner
# With several scenes standing, a library must be read into one of them. The
# fast libraries go into func_ss, whose timing they leave as it was, and
# the fast scenes then take them by name. The memories have one typical
# view, which serves both corners.
proc define_fast_scenes {} {
    set fast_libraries [lsort [glob $::lib_dir/$::fast_corner_pattern]]
    foreach library $fast_libraries {
        read_liberty -scene func_ss $library
    }
    set memory_libraries [lrange $::libraries end-2 end]
    foreach mode $::modes {
        define_scene ${mode}_ff -mode $mode -liberty [concat $fast_libraries $memory_libraries]
    }
    set_mode func
}

# constraints with the built tree
# The port budgets then count from the mean arrival at the registers.
proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    foreach mode $::modes {
        read_sdc -mode $mode constraints/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# stage report
# Setup and hold of each clock in each mode at both corners, and the area.
proc stage_report {out stage} {
    set report [open $out/timing_$stage.rpt w]
    puts $report [format "%-8s %-8s %-9s %10s %12s %10s %12s" mode corner clock "WNS (ps)" "TNS (ps)" "hold (ps)" "hold TNS"]
    foreach mode $::modes {
        set_mode $mode
        foreach corner {ss ff} {
            set scene ${mode}_$corner
            foreach clock [all_clocks] {
                set name [get_name $clock]
                set row [list $mode $corner $name]
                foreach side {max min} {
                    set worst [find_timing_paths -scenes $scene -path_group $name -path_delay $side -group_path_count 1]
                    set failing [find_timing_paths -scenes $scene -path_group $name -path_delay $side \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
                    set total 0.0
                    foreach path $failing {
                        set total [expr {$total + [get_property $path slack]}]
                    }
                    lappend row [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
                    lappend row [format %.1f $total]
                }
                puts $report [format "%-8s %-8s %-9s %10s %12s %10s %12s" {*}$row]
            }
        }
        report_checks -scenes ${mode}_ss -path_delay max -group_path_count 3 -format full_clock > $out/paths_${stage}_${mode}_setup.rpt
        report_checks -scenes ${mode}_ff -path_delay min -group_path_count 3 -format full_clock > $out/paths_${stage}_${mode}_hold.rpt
    }
    set_mode func
    puts $report ""
    close $report
    report_design_area >> $out/timing_$stage.rpt
    puts [exec cat $out/timing_$stage.rpt]
}
