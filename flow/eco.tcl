# Timing ECO on the routed database: repair, legalize and route the changes

source flow/setup.tcl
source flow/backend_settings.tcl
set out $::env(OUT)
set top $::env(TOP)
set block [ord::get_db_block]

# The parasitics come before the constraints, because the port budgets take
# their reference register from the clock arrivals, which the wires move.
define_fast_scenes
read_spef $::env(PARASITICS)
read_constraints_with_tree

# worst slack of each mode and corner, and the design rule misses
# Fanout counts against the Liberty and SDC limits, as in sign-off. The
# placement's own fanout limit is not carried past placement, and the tree
# and the later repairs exceed it.
proc eco_figures {} {
    set figures [dict create]
    foreach mode $::modes {
        set_mode $mode
        foreach corner {ss ff} {
            foreach side {max min} {
                set worst ""
                foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay $side -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                dict set figures $mode $corner $side $worst
            }
        }
    }
    set_mode func
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    return $figures
}

# worst over the modes
proc worst_of {figures corners side} {
    set worst ""
    foreach mode $::modes {
        foreach corner $corners {
            set slack [dict get $figures $mode $corner $side]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

set report [open $out/eco.rpt w]
proc tell {line} {
    puts $::report $line
    puts $line
}

# what the routed timing misses
set before [eco_figures]
stage_report $out eco_before
set setup_before [worst_of $before ss max]
set hold_before [worst_of $before {ss ff} min]
# Design rules are always repaired, because the margin reaches below the
# limits that the counts above see. The scan enable's tree is under case
# analysis in every mode, and is repaired too.
set repairs {design}
if {$setup_before < $eco_setup_margin} {
    lappend repairs setup
}
if {$hold_before < $eco_hold_margin} {
    lappend repairs hold
}
tell "ECO on $::env(LAYOUT_DB)"
tell [format "margins: setup %.1f ps at SS, hold %.1f ps at SS and FF, slew and capacitance %d%% inside their limits" \
    $eco_setup_margin $eco_hold_margin $eco_design_margin]
tell [format "routed: setup %.2f ps, hold %.2f ps, misses of slew %d, capacitance %d, fanout %d" \
    $setup_before $hold_before [dict get $before slew] [dict get $before capacitance] [dict get $before fanout]]

# cells and connections before the repair
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# repair
if {[llength $repairs] > 0} {
    tell "repairs: [join $repairs {, }]"
    global_route -start_incremental
    if {"design" in $repairs} {
        repair_design -case_ports -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    }
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {"hold" in $repairs} {
        unset_dont_use $hold_cells
        repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
        set_dont_use $hold_cells
        # A hold cell is a weak driver, and one left far from a memory pin can
        # break the slew limit that the design repair above met. Where the
        # settings ask for it, the new wires are estimated from their global
        # routes and the design rules repaired once more.
        if {[info exists eco_design_after_hold] && $eco_design_after_hold} {
            estimate_parasitics -global_routing
            repair_design -case_ports -slew_margin $eco_design_margin -cap_margin $eco_design_margin
        }
    }
    global_connect
}

# trees of the test ports
# scan_en and test_mode are constant under every mode's case analysis, so
# the timer gives their buffer trees no slew, and no repair sees them, while
# sign-off reads their slews without case analysis: up to 370 ps at an
# inverter's input against the cells' 320 ps, on the scan enable's tree that
# placement built from estimates. Every inverter and buffer of these trees is
# made two sizes larger.
# The tree stage's repairs can also turn buffers of these trees into HB
# delay cells, which see no timing there either: on one layout three
# HB1xp67 drove 20 fF each, with 523 ps of slew at their loads. No mode
# times a path from these ports, so an HB cell on them holds no hold margin,
# and it becomes a BUFx4.
set stronger {
    INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8 INVx6 INVx8
    BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx8
    HB1xp67 BUFx4 HB2xp67 BUFx4 HB3xp67 BUFx4 HB4xp67 BUFx4
}
set upsized 0
foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]
                || ![regexp {^(INV|BUF|HB)([0-9]*x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind size flavor]} {
                continue
            }
            # The port's own buffer keeps its cell.
            if {[dict exists $stronger $kind$size]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $kind$size]_$flavor]
                incr upsized
            }
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
tell "inverters and buffers of the test ports' trees made larger: $upsized"

# changed cells
proc changed_cells {} {
    set changed [dict create added {} resized {} moved {}]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells $name]} {
            dict lappend changed added $inst
            continue
        }
        lassign [dict get $::cells $name] master x y
        if {[[$inst getMaster] getName] ne $master} {
            dict lappend changed resized $inst
        } elseif {[$inst getLocation] ne [list $x $y]} {
            dict lappend changed moved $inst
        }
    }
    return $changed
}
set changed [changed_cells]
set edited [concat [dict get $changed added] [dict get $changed resized] [dict get $changed moved]]
set removed 0
dict for {name cell} $cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

if {[llength $edited] == 0 && $removed == 0} {
    if {[llength $repairs] > 0} {
        global_route -end_incremental
        tell "the repair changed no cell"
    } else {
        tell "nothing to repair"
    }
    tell "routing skipped, database written unchanged"
    # The input is copied, since a database that is written again can come
    # out in another byte order.
    file copy -force $::env(LAYOUT_DB) $out/$top.odb
    file copy -force $::env(PARASITICS) $out/$top.spef
    write_def $out/$top.def
    close $report
    exit
}

# legal sites for the changed cells alone
# Every other placed cell is locked, so the legalizer makes room among the
# new and resized cells and leaves the routed neighbours where they are.
set edited_names [dict create]
foreach inst $edited {
    dict set edited_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $edited_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set changed [changed_cells]

# nets to route again
set touched [dict create]
foreach inst [concat [dict get $changed added] [dict get $changed resized] [dict get $changed moved]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# global route of the changes
global_route -end_incremental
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
set drc [open $out/drc.rpt]
set markers [regexp -all -line {violation type} [read $drc]]
close $drc
puts "router violations: $markers"
if {$markers > 0} {
    error "detailed routing left $markers violations, listed in $out/drc.rpt"
}
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations"
}

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
set after [eco_figures]
stage_report $out eco

# changes
set added [dict create]
foreach inst [dict get $changed added] {
    dict incr added [[$inst getMaster] getName]
}
tell "cells added: [llength [dict get $changed added]]"
dict for {master count} $added {
    tell "  $master $count"
}
tell "cells resized: [llength [dict get $changed resized]]"
tell "cells moved: [llength [dict get $changed moved]]"
tell "cells removed: $removed"
tell "nets routed again: [dict size $touched]"
tell "router violations: $markers"
tell ""
tell [format "%-8s %-6s %14s %14s %14s %14s" mode corner "setup before" "setup after" "hold before" "hold after"]
foreach mode $modes {
    foreach corner {ss ff} {
        set row [list $mode $corner]
        foreach side {max min} {
            foreach figures [list $before $after] {
                set slack [dict get $figures $mode $corner $side]
                if {$slack eq ""} {
                    lappend row -
                } else {
                    lappend row [format %.2f $slack]
                }
            }
        }
        tell [format "%-8s %-6s %14s %14s %14s %14s" {*}$row]
    }
}
tell [format "misses after: slew %d, capacitance %d, fanout %d" \
    [dict get $after slew] [dict get $after capacitance] [dict get $after fanout]]
set setup_after [worst_of $after ss max]
set hold_after [worst_of $after {ss ff} min]
if {$setup_after < $eco_setup_margin || $hold_after < $eco_hold_margin} {
    tell [format "still below the margins: setup %.2f ps, hold %.2f ps" $setup_after $hold_after]
}
close $report
