# Global routing, repair on the global routes, and detailed routing

source flow/setup.tcl
source flow/backend_settings.tcl
set out $::env(OUT)
set top $::env(TOP)

define_fast_scenes
read_constraints_with_tree
set_wire_rc -clock -layer $clock_wire_layer

# memory pin edges
# A memory has its signal pins on one edge in M4, 0.144 um apart. Where the
# router dropped onto two neighbouring pins through M5 right at that edge,
# the two M5 ends were left closer than the end-of-line rule, on the write
# pins of a capture macro in two layouts. An M5 blockage along the pin edge
# makes every pin leave on M4 first, so the vias up to M5 can be staggered.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round($memory_pin_strip * $dbu)}]
set edges 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west 0
    set east 0
    set low [$box yMax]
    set high [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            incr west
        } elseif {[$pin xMax] == [$box xMax]} {
            incr east
        } else {
            error "[$inst getName]: pin [[$iterm getMTerm] getName] is on neither side edge"
        }
        set low [expr {min($low, [$pin yMin])}]
        set high [expr {max($high, [$pin yMax])}]
    }
    if {$west && $east} {
        error "[$inst getName] has signal pins on both side edges"
    }
    if {$west} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $strip}] $low [$box xMin] $high
    } else {
        odb::dbObstruction_create $block $m5 [$box xMax] $low [expr {[$box xMax] + $strip}] $high
    }
    incr edges
}
puts "M5 blockages along memory pin edges: $edges"

# global route
# Without -allow_congestion the router stops on overflow that it cannot
# remove, so detailed routing starts only from a clean global route.
set_global_routing_layer_adjustment * $layer_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report $out global_route

# repair on the global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt
estimate_parasitics -global_routing
stage_report $out global_route_repaired
write_db $out/${top}_global_route.odb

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
detailed_route -output_drc $out/drc.rpt -verbose 1
write_db $out/$top.odb
write_def $out/$top.def
set report [open $out/drc.rpt]
set markers [regexp -all -line {violation type} [read $report]]
close $report
puts "router violations: $markers"
if {$markers > 0} {
    error "detailed routing left $markers violations, listed in $out/drc.rpt"
}

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
stage_report $out route
