# Trial top global routing and repair on the global routes, in functional mode

source flow/trial_top/setup.tcl
source flow/trial_top/backend.tcl
set out $::env(OUT)
set top $::env(TOP)

define_fast_scene
read_constraints_with_tree
set_wire_rc -clock -layer $clock_wire_layer

# global route
# Without -allow_congestion the router stops on overflow that it cannot
# remove, so detailed routing starts only from a clean global route.
set_global_routing_layer_adjustment * $layer_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report $out global_route {ss ff}

# balance to the block again, on the global routes
set balance_estimate -global_routing
unset_dont_use $balance_cell
set balance [open $out/balance_func.rpt w]
foreach neighbour {front_end host ring} {
    puts $balance [rebalance $neighbour [balance_loads $neighbour]]
}
close $balance
set_dont_use $balance_cell

# repair on the global routes; the design rules once more after the hold
# cells, with the slew margin that the global routes' estimate needs (a net
# that it left under the limit read 338 ps against 320 ps in sign-off)
repair_design
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin
global_connect
detailed_placement
check_placement -verbose
check_fences
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt
estimate_parasitics -global_routing
stage_report $out global_route_repaired {ss ff}
write_db $out/$top.odb
write_def $out/$top.def
