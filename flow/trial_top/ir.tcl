# Static IR drop of the trial top's grid from its bumps to the block's M9 pins

source flow/trial_top/setup.tcl
set out $::env(OUT)

# M8 and M9 at sign-off's resistance, 0.4 ohm a square, above the
# extraction rules' 0.34 and 0.36 that the flow takes
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# The block's power is its own sign-off run's, taken at its pins; the top's
# cells take their power from the timer.
set_pdnsim_inst_power -inst $block_instance -power [expr {$::env(BLOCK_MW) / 1000.0}]
read_spef $::env(SPEF)

# the block's load along its pins
# The analysis takes a block's current at the nodes of its pins, and a bare
# M9 pin has nodes only where the top's grid meets it, at its two ends: the
# whole current would enter there and none would flow along the pin. Inside
# the block each pin meets the block's M8 straps of its net every 10.8 um,
# and draws its current through them. So for this run only, each such
# crossing gets a short M8 piece and an M8 to M9 via on the pin, which gives
# the pin its nodes where the block draws; the database is not written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set rlm [$block findInst $block_instance]
lassign [$rlm getOrigin] origin_x origin_y
set via ""
foreach candidate [$block getVias] {
    if {[string match via8_9_1600_1600* [$candidate getName]]} {
        set via $candidate
    }
}
if {$via eq ""} {
    error "no M8 to M9 via array of the grid in the database"
}
set strap [expr {round(1.6 * $dbu)}]
set crossings 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    # M8 straps of the block, as its own grid places them: from 2.0 um above
    # its core's south edge, VSS first, 10.8 um apart
    set first [expr {$net_name eq "VSS" ? 4.16 : 7.36}]
    foreach mpin [[[$rlm getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set x1 [expr {[$geometry xMin] + $origin_x}]
            set x2 [expr {[$geometry xMax] + $origin_x}]
            set y1 [expr {[$geometry yMin] + $origin_y}]
            set y2 [expr {[$geometry yMax] + $origin_y}]
            for {set y [expr {round($first * $dbu) + $origin_y}]} {$y < $y2} {incr y [expr {round(10.8 * $dbu)}]} {
                if {$y - $strap / 2 < $y1} {
                    continue
                }
                odb::dbSBox_create $swire [$tech findLayer M8] $x1 [expr {$y - $strap / 2}] $x2 [expr {$y + $strap / 2}] STRIPE
                odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] $y STRIPE
                incr crossings
            }
        }
    }
}
puts "crossings of the block's pins with its M8 straps: $crossings"

set report [open $out/ir.rpt w]
puts $report [format "%-4s %8s %10s %8s" net sources "drop (mV)" "drop (%)"]
foreach net {VDD VSS} {
    set sources [string map [list \{net\} $net] $::env(VSRC)]
    with_output_to_variable result {
        analyze_power_grid -net $net -vsrc $sources -voltage_file $out/${net}_voltage.csv -enable_em -em_outfile $out/${net}_current.csv
    }
    puts $result
    if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $result -> worst]} {
        error "no worst drop of $net in the analysis"
    }
    set count [llength [split [string trim [exec cat $sources]] \n]]
    puts $report [format "%-4s %8d %10.2f %8.2f" $net $count [expr {1000 * $worst}] [expr {100 * $worst / 0.63}]]
}
close $report
puts [exec cat $out/ir.rpt]
