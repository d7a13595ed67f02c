# Clock trees, timing repair at both corners, and legal sites

source flow/setup.tcl
source flow/backend_settings.tcl
set out $::env(OUT)
set top $::env(TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fast corner
# With several scenes standing, a library must be read into one of them. The
# fast libraries go into func_ss, whose timing they leave as it was, and
# the fast scenes then take them by name. The memories have one typical
# view, which serves both corners.
set fast_libraries [lsort [glob $lib_dir/$fast_corner_pattern]]
foreach library $fast_libraries {
    read_liberty -scene func_ss $library
}
set memory_libraries [lrange $libraries end-2 end]
foreach mode $modes {
    define_scene ${mode}_ff -mode $mode -liberty [concat $fast_libraries $memory_libraries]
}
set_mode func

# clock wires
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# memory clock pins
# The tree builder gives the memories a branch of their own, which arrives
# well before the registers. Their clock pins leave the root nets here and
# join the nearest register leaf once the tree stands.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend memory_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "memory clock pins taken off the roots: [llength $memory_pins]"

# trees
# The clock buffers are LVT, which the rest of the flow keeps out of logic.
unset_dont_use $clock_buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr none
set_dont_use $clock_buffers
global_connect

# memories onto the register leaves
proc leaf_nets {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [$block findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[string match SDF* [$master getName]]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach pair $memory_pins {
    lassign $pair iterm root_name
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach net [leaf_nets $root_name] {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    if {$nearest eq ""} {
        error "no register leaf under $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $nearest
    puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$nearest getName] [expr {$best / double($dbu)}]]
}

# trunk wiring rule
# The nets between tree cells get double width and spacing on the clock
# layers. Leaf nets reach the register pins on the lower layers and keep the
# default rule, which would cost the most tracks there.
create_ndr -name clock_trunk -width [list $clock_rule_layers *2] -spacing [list $clock_rule_layers *2]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock nets with the trunk rule: $trunks"

# constraints with the built tree
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
stage_report $out cts_before_repair

# repair
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report $out cts
write_db $out/$top.odb
write_def $out/$top.def
