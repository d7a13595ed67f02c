# Fast corner, constraints with the built tree, and the stage report of the
# session's mode

# fast corner
# With a scene standing, a library must be read into one of them; the fast
# libraries go into the slow scene, whose timing they leave as it was.
proc define_fast_scene {} {
    set fast_libraries [lsort [glob $::lib_dir/asap7sc7p5t_*_FF_*.lib]]
    lappend fast_libraries $::views/${::block_master}_${::mode}_ff.lib
    foreach library $fast_libraries {
        read_liberty -scene ${::mode}_ss $library
    }
    define_scene ${::mode}_ff -mode $::mode -liberty $fast_libraries
}

# constraints with the built tree
# The port budgets then count from the mean arrival at the registers.
proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    read_sdc -mode $::mode $::sdc_dir/$::mode.sdc
    set_propagated_clock [all_clocks]
}

# stage report
# Setup and hold of each clock at each corner that the session has.
proc stage_report {out stage corners} {
    set path $out/timing_${stage}_$::mode.rpt
    set report [open $path w]
    puts $report [format "%-8s %-8s %-9s %10s %12s %10s %12s" mode corner clock "WNS (ps)" "TNS (ps)" "hold (ps)" "hold TNS"]
    foreach corner $corners {
        set scene ${::mode}_$corner
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set row [list $::mode $corner $name]
            foreach side {max min} {
                set worst [find_timing_paths -scenes $scene -path_group $name -path_delay $side -group_path_count 1]
                set failing [find_timing_paths -scenes $scene -path_group $name -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
                set total 0.0
                foreach timing_path $failing {
                    set total [expr {$total + [get_property $timing_path slack]}]
                }
                lappend row [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
                lappend row [format %.1f $total]
            }
            puts $report [format "%-8s %-8s %-9s %10s %12s %10s %12s" {*}$row]
        }
        report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock > $out/paths_${stage}_${::mode}_${corner}_setup.rpt
        report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock > $out/paths_${stage}_${::mode}_${corner}_hold.rpt
    }
    close $report
    puts [exec cat $path]
}

# block insertion
# The latest sink of one of the block's clock pins, from the model's
# max_clock_tree_path at the pin's slew, with the late derate.
proc block_latest_sink {clock_pin corner} {
    set library [open $::views/${::block_master}_${::mode}_$corner.lib]
    set text [read $library]
    close $library
    set start [string first "pin(\"$clock_pin\")" $text]
    set end [string first "\n    \}" $text $start]
    set body [string range $text $start $end]
    set arc_pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}
    if {$start < 0 || $end < 0 || ![regexp $arc_pattern $body -> template values]
        || ![regexp [string cat {lu_table_template\(} $template {\) \{[^\}]*index_1\("([^"]*)"\)}] $text -> slews]} {
        error "no max_clock_tree_path of $clock_pin in the block's $::mode model at $corner"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    set slew [get_property [get_pins $::block_instance/$clock_pin] slew_max_rise]
    set latest [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
        set high [lindex $slews $i]
        if {$slew <= $high || $i == [llength $slews] - 1} {
            set low [lindex $slews [expr {$i - 1}]]
            set share [expr {min(max(($slew - $low) / ($high - $low), 0.0), 1.0)}]
            set latest [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
            break
        }
    }
    expr {$latest * 1.05}
}

# The arrival that a neighbour's registers aim at: the block's clock pin,
# plus its latest sink, less the distance of the tree's mean below it.
proc block_mean_arrival {neighbour corner} {
    set trees [dict get $::neighbour_trees $neighbour]
    set clock_pin [dict get $trees $::mode]
    set pin_arrival [get_property [get_pins $::block_instance/$clock_pin] arrival_max_rise]
    set below [dict get $::block_mean_below $::mode $corner [dict get $trees tree]]
    expr {$pin_arrival + [block_latest_sink $clock_pin $corner] - $below}
}

# registers of a neighbour, and their mean clock arrival
proc neighbour_clock_pins {neighbour} {
    set pattern [dict get {front_end u_front_end.* host u_host.* ring u_ring.* scan u_scan.*} $neighbour]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $pattern $name] && ![string match *.u_controller.* $name]
            && [string match DFF* [[$inst getMaster] getName]]} {
            lappend pins [get_pins $name/CLK]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# Parasitics for the balance: from placement at the tree, from the global
# routes after them.
set balance_estimate -placement

# The same on the global routes, where the trees come out faster than the
# placement estimate had them (by up to 70 ps on the tck_scan trunks): cells
# are added as above while the mean is early, and the neighbour's own delay
# cells of the mode are taken out, one at a time, while it is late.
proc rebalance {neighbour loads} {
    set pins [neighbour_clock_pins $neighbour]
    estimate_parasitics {*}$::balance_estimate
    set target [block_mean_arrival $neighbour ss]
    set start [mean_arrival $pins]
    set removed 0
    set mean $start
    while {$mean - $target > $::balance_step / 2} {
        set cells {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match balance_${neighbour}_${::mode}* [$inst getName]]} {
                lappend cells [$inst getName]
            }
        }
        if {![llength $cells]} {
            break
        }
        remove_buffers [lindex [lsort $cells] end]
        incr removed
        estimate_parasitics {*}$::balance_estimate
        set mean [mean_arrival $pins]
    }
    if {$removed} {
        puts [format "balance %-9s %-7s target %6.1f ps, mean %6.1f ps before, %6.1f ps after %d cells taken out" \
            $neighbour $::mode $target $start $mean $removed]
        return [list $neighbour $::mode $target $start $mean -$removed]
    }
    balance $neighbour $loads
}

# place of a pin, given by name, in um
proc pin_location {name} {
    set block [ord::get_db_block]
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Balance one neighbour in the session's mode at SS: delay cells go in
# ahead of the given load pins, one at a time, each ahead of the last, until
# the registers' mean arrival is within half a cell of the block's mean.
proc balance {neighbour loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [neighbour_clock_pins $neighbour]
    estimate_parasitics {*}$::balance_estimate
    set target [block_mean_arrival $neighbour ss]
    set mean [mean_arrival $pins]
    set start $mean
    set added 0
    set step $::balance_step
    while {[llength $loads] && $added < $::balance_cells_most} {
        set missing [expr {$target - $mean}]
        if {$missing < $step / 2} {
            break
        }
        lassign [pin_location [lindex $loads 0]] x y
        set name balance_${neighbour}_$::mode
        set buffer [insert_buffer -buffer_cell $::balance_cell -load_pins [get_pins $loads] \
            -location [list $x $y] -buffer_name $name -net_name $name]
        set loads [list [get_full_name $buffer]/A]
        incr added
        estimate_parasitics {*}$::balance_estimate
        set previous $mean
        set mean [mean_arrival $pins]
        set step [expr {$mean - $previous}]
    }
    puts [format "balance %-9s %-7s target %6.1f ps, mean %6.1f ps before, %6.1f ps after %d cells" \
        $neighbour $::mode $target $start $mean $added]
    return [list $neighbour $::mode $target $start $mean $added]
}

# input pins on the net of a given pin whose instance matches a pattern
proc net_loads {pin_name pattern} {
    set block [ord::get_db_block]
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$cut + 1}] end]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $loads
}

# The delay cells of each neighbour go ahead of these pins: for the
# functional mode on the branch of the fast clock or clk_ring into the
# controller or mux, and for shift on the tck_scan branch, so that each mode
# has a branch of its own. Capture follows from the functional branch, as
# in the block, whose controllers are of the same design.
proc balance_loads {neighbour} {
    switch $::mode/$neighbour {
        func/front_end {
            return [net_loads u_front_end.u_controller.u_mode_mux.u_cell/B1 u_front_end.*]
        }
        func/host {
            return [net_loads u_host.u_controller.u_mode_mux.u_cell/B1 u_host.*]
        }
        func/ring {
            return u_ring.u_mux.u_cell/B1
        }
        shift/front_end {
            return [net_loads u_front_end.u_controller.u_scan_gate.u_cell/CLK u_front_end.u_controller.*]
        }
        shift/host {
            return [net_loads u_host.u_controller.u_scan_gate.u_cell/CLK u_host.u_controller.*]
        }
        shift/ring {
            return u_ring.u_mux.u_cell/A1
        }
        shift/scan {
            foreach inst [[ord::get_db_block] getInsts] {
                if {[string match scan_root* [$inst getName]]} {
                    return [$inst getName]/A
                }
            }
            error "no root buffer of the scan pipeline's tree"
        }
    }
    return {}
}

# ideal latency of the block's clock pins before the tree
# With ideal clocks the block's model still carries its insertion, while
# the neighbours' registers see the ideal edge. Each clock pin of the block
# gets its tree's mean arrival as a negative latency, so that the block's
# registers meet the ideal edge too and placement judges the paths across
# the block's edge as the balanced trees will give them. In shift one pin
# serves all three trees, and it takes the clk_dsp tree's.
proc ideal_block_latency {} {
    set done {}
    foreach neighbour {host front_end ring scan} {
        set clock_pin [dict get $::neighbour_trees $neighbour $::mode]
        if {$clock_pin in $done || ($::mode eq "func" && $neighbour eq "scan")} {
            continue
        }
        set arrival [block_mean_arrival $neighbour ss]
        set_clock_latency [expr {-$arrival}] [get_pins $::block_instance/$clock_pin]
        puts [format "ideal latency of %s/%s: %.1f ps" $::block_instance $clock_pin [expr {-$arrival}]]
        lappend done $clock_pin
    }
}

# fences
# The fences hold their neighbours' cells through global placement and a
# first legalization. With members in them, the legalizer moved repair
# buffers and other cells up to 270 um to keep them out of the fences, so the
# fences are emptied then, each neighbour's registers stay fixed where they
# stand, and each stage checks that they are still inside their fences.
proc release_fences {} {
    detailed_placement
    foreach region [[ord::get_db_block] getRegions] {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
            if {[string match DFF* [[$inst getMaster] getName]]} {
                $inst setPlacementStatus FIRM
            }
        }
    }
}

proc check_fences {} {
    set block [ord::get_db_block]
    set patterns {front_end u_front_end.* host u_host.* ring u_ring.* scan u_scan.*}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set pattern [dict get $patterns [$region getName]]
        set registers 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                error "register [$inst getName] has left the [$region getName] fence"
            }
            incr registers
        }
        puts "fence [$region getName]: $registers registers inside"
    }
}
