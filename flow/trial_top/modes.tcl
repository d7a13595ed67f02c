# Repair and report of one more mode on a stage's database, in a session that
# links the block's model of that mode

source flow/trial_top/setup.tcl
source flow/trial_top/backend.tcl
set out $::env(OUT)
set top $::env(TOP)
set stage $::env(STAGE)

check_constraints

# Before the tree the clocks are ideal and setup alone is repaired; after it
# both corners are read and hold is repaired too. After detailed routing the
# mode is only reported, on the extracted wires.
set corners ss
if {$stage ni {floorplan place}} {
    define_fast_scene
    read_constraints_with_tree
    set_wire_rc -clock -layer $clock_wire_layer
    set corners {ss ff}
}
switch $stage {
    floorplan {
        puts "the $mode constraints are complete"
        exit
    }
    place {
        ideal_block_latency
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $setup_margin
    }
    cts {
        # The shift mode's delay cells go in on the tck_scan branches; the
        # other modes only report their balance. The scan pipeline carries
        # data in shift alone.
        set balance [open $out/balance_$mode.rpt w]
        foreach neighbour {front_end host ring scan} {
            if {$mode ne "shift" && $neighbour eq "scan"} {
                continue
            }
            set loads [expr {$mode eq "shift" ? [balance_loads $neighbour] : {}}]
            puts $balance [balance $neighbour $loads]
        }
        close $balance
        detailed_placement
        estimate_parasitics -placement
        unset_dont_use $hold_cells
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
    }
    global_route {
        set_global_routing_layer_adjustment * $layer_adjustment
        global_route -congestion_report_file $out/congestion_$mode.rpt
        estimate_parasitics -global_routing
        # The shift mode's branches are balanced again on the global routes.
        set balance_estimate -global_routing
        set balance [open $out/balance_$mode.rpt w]
        foreach neighbour {front_end host ring scan} {
            if {$mode ne "shift" && $neighbour eq "scan"} {
                continue
            }
            unset_dont_use $balance_cell
            puts $balance [expr {$mode eq "shift" ? [rebalance $neighbour [balance_loads $neighbour]] : [balance $neighbour {}]}]
            set_dont_use $balance_cell
        }
        close $balance
        estimate_parasitics -global_routing
        unset_dont_use $hold_cells
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
        repair_design -slew_margin $slew_margin
    }
    route - finish {
        read_spef $out/$top.spef
    }
    default {
        error "no stage $stage"
    }
}
if {$stage ni {route finish}} {
    global_connect
    detailed_placement
    check_placement -verbose
    check_fences
    if {$stage eq "global_route"} {
        global_route -congestion_report_file $out/congestion_${mode}_repaired.rpt
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
stage_report $out $stage $corners
if {$stage ni {route finish}} {
    write_db $out/$top.odb
    write_def $out/$top.def
}
