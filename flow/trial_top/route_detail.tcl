# Trial top detailed routing, on the global routes of the database that the
# modes' repair left, and timing on the extracted wires

source flow/trial_top/setup.tcl
source flow/trial_top/backend.tcl
set out $::env(OUT)
set top $::env(TOP)

define_fast_scene
read_constraints_with_tree
set_wire_rc -clock -layer $clock_wire_layer

# decap cells and fill
# Most of the top's rows are empty, and fillers of one or two sites alone
# would take about 1.2 million instances; decap cells of up to 22 sites take
# a tenth of that and add capacitance on the supplies. Fillers close the
# gaps that no decap fits, and the router then sees every cell's shapes.
unset_dont_use $filler_cells
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

set_global_routing_layer_adjustment * $layer_adjustment
global_route -congestion_report_file $out/congestion_final.rpt -verbose
estimate_parasitics -global_routing
stage_report $out global_route_final {ss ff}

# antennas
# The kit's LEF has no antenna rules and no diode cell, so the check is
# kept as a guard and nothing is repaired.
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations on the global routes"
}

# detailed route
# The database and the DEF are written before extraction, which drops the
# router's patches.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
write_db $out/$top.odb
write_def $out/$top.def
set markers 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    set markers [regexp -all -line {violation type} [read $report]]
    close $report
}
puts "router violations: $markers"
if {$markers > 0} {
    error "detailed routing left $markers violations, listed in $out/drc.rpt"
}

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
stage_report $out route {ss ff}
