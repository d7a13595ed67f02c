# Routing of the fix's nets alone, in a session of its own
# The router rips up and moves neighbouring wires, even fixed ones, so every
# other net is held here as special wiring, which it takes as obstructions.
# Only the new routes of the touched nets are taken from this session.

source flow/setup.tcl
source flow/backend_settings.tcl
set out $::env(OUT)
set block [ord::get_db_block]

set file [open $::env(TOUCHED_NETS)]
set touched [dict create]
foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "no net $name in the layout"
    }
    dict set touched $name 1
}
close $file

# held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held with $shapes shapes"

# routes of the touched nets
# The global router wants every macro pin below its top layer, so it gets
# the memories' pin layer too, with no capacity there.
lassign [split $fix_signal_layers -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$fix_pin_layer
set_global_routing_layer_adjustment * $layer_adjustment
foreach layer $fix_closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set report [open $out/drc.rpt]
set markers [regexp -all -line {violation type} [read $report]]
close $report
puts "router violations: $markers"
if {$markers > 0} {
    error "detailed routing left $markers violations, listed in $out/drc.rpt"
}
write_def $out/routed.def
