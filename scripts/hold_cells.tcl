# Hold-buffer cells of a layout by the stage that added them, mode and path class

source flow/backend_settings.tcl

# The hold repair names its buffers holdN. The global-route repair runs in a
# session that keeps the HB cells out, so its buffers are plain BUF cells,
# and a repair may also turn an existing buffer into an HB cell.
proc is_hold_cell {inst} {
    expr {[[$inst getMaster] getName] in $::hold_cells || [regexp {^hold[0-9]+$} [$inst getName]]}
}

# names only, for the stage lists
if {[info exists ::env(HOLD_LIST)]} {
    read_db $::env(LAYOUT_DB)
    set list [open $::env(HOLD_LIST) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_hold_cell $inst]} {
            puts $list [$inst getName]
        }
    }
    close $list
    exit
}

source flow/setup.tcl
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# timing at both corners, on the extracted wires where the layout has them
define_fast_scenes
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
read_constraints_with_tree

# stage of each cell
# A cell belongs to the first stage whose list holds it, and to the last
# stage when no list does.
set stage_of [dict create]
foreach {stage file} $::env(HOLD_STAGES) {
    set list [open $file]
    foreach name [split [string trim [read $list]] \n] {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
    close $list
}
set last_stage $::env(HOLD_LAST_STAGE)
set stages [concat [dict keys [dict create {*}$::env(HOLD_STAGES)]] [list $last_stage]]

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# clock tree above a clock pin: the leaf cell, the clock gates outside the
# controllers, and the tree (dsp, smp, ring or the clock pin's port)
set tree_names [dict create]
foreach name $clock_roots tree {dsp smp ring} {
    dict set tree_names $name $tree
}
proc clock_tree {iterm} {
    set leaf ""
    set gates {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list $leaf $gates none]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            set root [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}]
            return [list $leaf $gates $root]
        }
        set inst [$driver getInst]
        if {$leaf eq ""} {
            set leaf [$inst getName]
        }
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            if {![string match u_clock_control.* [$inst getName]]} {
                lappend gates [$inst getName]
            }
            set iterm [$inst findITerm CLK]
        } else {
            set name [string map {\\ {}} [$inst getName]]
            set root [expr {[dict exists $::tree_names $name] ? [dict get $::tree_names $name] : $name}]
            return [list $leaf $gates $root]
        }
    }
}

# the clock pin of a register
proc register_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The mode that needs each class: a scan flop takes SI only in shift, and
# D only in func and capture. The memories are clocked in every mode. Data
# between two trees is a false path for hold in func and capture, and in
# shift, where the timer checks it on tck_scan, the flops take SI.
proc class_mode {class} {
    switch -glob -- $class {
        {scan *} { return shift }
        {memory input} { return all }
        {between clock trees} { return none }
        default { return {func, capture} }
    }
}

# worst hold path through each hold cell in each mode, at FF
set cells {}
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
        lappend cells $inst
    }
}
puts "hold cells: [llength $cells]"
set rows {}
foreach inst $cells {
    set name [$inst getName]
    set pin [sta::db_to_sta_pin [$inst getFirstOutput]]
    set slacks [dict create]
    set worst ""
    foreach mode $modes {
        set_mode $mode
        set path [lindex [find_timing_paths -scenes ${mode}_ff -through $pin -path_delay min -group_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        dict set slacks $mode $slack
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $mode $slack $path]
        }
    }
    set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $last_stage}]
    if {$worst eq ""} {
        lappend rows [list $name [[$inst getMaster] getName] $stage untimed - - - - - - - -]
        continue
    }
    lassign $worst mode slack path
    # The modes within 0.5 ps of the worst bind the cell.
    set binding {}
    dict for {mode value} $slacks {
        if {$value < $slack + 0.5} {
            lappend binding $mode
        }
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set tree [string map {clk_ {}} [get_name [get_property $path endpoint_clock]]]

    # class from the path's ends
    if {[get_property $end is_port]} {
        set class "register to output port"
    } else {
        set end_iterm [sta::sta_to_db_pin $end]
        set end_inst [$end_iterm getInst]
        set end_pin [[$end_iterm getMTerm] getName]
        set end_clock [register_clock $end_inst]
        lassign [expr {$end_clock ne "" ? [clock_tree $end_clock] : {{} {} none}}] end_leaf end_gates tree
        if {[get_property $start is_port]} {
            set class [expr {$end_pin eq "SI" ? "scan in from the port" : "input port to register"}]
        } else {
            set start_inst [[sta::sta_to_db_pin $start] getInst]
            set start_clock [register_clock $start_inst]
            lassign [expr {$start_clock ne "" ? [clock_tree $start_clock] : {{} {} none}}] start_leaf start_gates start_tree
            if {$end_pin eq "SI"} {
                set class [expr {$start_leaf eq $end_leaf ? "scan neighbour on the same leaf" : "scan neighbour on another leaf"}]
            } elseif {[[$end_inst getMaster] isBlock]} {
                set class "memory input"
            } elseif {[regexp {\.stage\[[0-9]+\]} [string map {\\ {}} [$end_inst getName]]]} {
                set class "synchronizer"
            } elseif {[[$start_inst getMaster] isBlock]} {
                set class "memory read to register"
            } elseif {$start_tree ne $tree} {
                set class "between clock trees"
            } elseif {$start_gates ne $end_gates} {
                set class "across clock gates"
            } elseif {$start_leaf eq $end_leaf} {
                set class "functional, same leaf"
            } else {
                set class "functional, another leaf"
            }
            if {$end_pin ni {D SI} && ![[$end_inst getMaster] isBlock]} {
                set class "$class ($end_pin)"
            }
        }
    }
    lappend rows [list $name [[$inst getMaster] getName] $stage $class $tree [join $binding ,] [format %.2f $slack] \
        {*}[lmap mode $modes { expr {[dict exists $slacks $mode] ? [format %.2f [dict get $slacks $mode]] : "-"} }] \
        $start_name $end_name]
}
set_mode func

# one row a cell
set table [open $out/hold_cells.tsv w]
puts $table [join [list cell master stage class tree binding_modes worst_slack_ff {*}[lmap mode $modes { string cat slack_ff_ $mode }] \
    startpoint endpoint] \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table

# counts by stage, mode and class
set counts [dict create]
set classes [dict create]
foreach row $rows {
    lassign $row name master stage class
    set mode [expr {$class eq "untimed" ? "-" : [class_mode $class]}]
    dict incr counts [list $stage $mode $class]
    dict incr classes $class
}
set total [llength $rows]
set report [open $out/hold_cells.rpt w]
proc tell {line} {
    puts $::report $line
    puts $line
}
set hold_masters [llength [lmap row $rows { expr {[lindex $row 1] in $hold_cells ? 1 : [continue]} }]]
tell "hold-buffer cells of $::env(LAYOUT_DB): $total, $hold_masters of them on the HB cells\
    and [expr {$total - $hold_masters}] plain buffers that a hold repair inserted"
tell [format "%-13s %-14s %-36s %6s %7s" stage mode class cells share]
foreach stage $stages {
    set lines {}
    dict for {key count} $counts {
        lassign $key row_stage mode class
        if {$row_stage eq $stage} {
            lappend lines [list $mode $class $count]
        }
    }
    set subtotal 0
    foreach line [lsort -integer -decreasing -index 2 $lines] {
        lassign $line mode class count
        tell [format "%-13s %-14s %-36s %6d %6.1f%%" $stage $mode $class $count [expr {100.0 * $count / $total}]]
        incr subtotal $count
    }
    tell [format "%-13s %-14s %-36s %6d %6.1f%%" $stage "" "all" $subtotal [expr {100.0 * $subtotal / $total}]]
}

# by class and clock tree, with the modes that the timer checks
tell ""
tell [format "%-36s %6s %7s  %s" class cells share "by clock tree; binding modes at FF (cells)"]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    set trees [dict create]
    set timed [dict create]
    foreach row $rows {
        if {[lindex $row 3] eq $class} {
            dict incr trees [lindex $row 4]
            dict incr timed [lindex $row 5]
        }
    }
    tell [format "%-36s %6d %6.1f%%  %s; %s" $class $count [expr {100.0 * $count / $total}] \
        [join [lmap {tree n} $trees { string cat $tree " " $n }] ", "] \
        [join [lmap {modes n} $timed { string cat $modes " (" $n ")" }] ", "]]
}

# scan chain links
# Each link from a flop's QN to the next SI is followed through buffers and
# inverters. The leaf arrivals are the earliest over all scenes, and only
# their difference is used, since every mode shares the tree below its root.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[chain_loads [[$inst getFirstOutput] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
proc hold_cells_ahead {iterm} {
    set found 0
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $found
        }
        set inst [$driver getInst]
        incr found [is_hold_cell $inst]
        set iterm [$inst findITerm A]
    }
}
proc leaf_arrival {leaf} {
    get_property [sta::db_to_sta_pin [[$::block findInst $leaf] getFirstOutput]] arrival_min_rise
}
set links [dict create]
set links_later [dict create]
set chain_total [tcl::mathop::+ {*}[dict values $chain_counts]]
for {set chain 0} {$chain < $chain_total} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set previous ""
    while {1} {
        set next ""
        foreach iterm [chain_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            break
        }
        set flop [$next getInst]
        lassign [clock_tree [register_clock $flop]] leaf gates tree
        if {$previous ne ""} {
            lassign $previous previous_leaf previous_tree
            set buffered [expr {[hold_cells_ahead $next] > 0}]
            if {$leaf eq $previous_leaf} {
                dict incr links [list $tree same $buffered]
            } else {
                set later [expr {[leaf_arrival $leaf] - [leaf_arrival $previous_leaf]}]
                set side [expr {$later > 0 ? "later" : "earlier"}]
                dict incr links [list $tree $side $buffered]
                dict lappend links_later [list $tree $side $buffered] $later
            }
        }
        set previous [list $leaf $tree]
        set net [[$flop findITerm QN] getNet]
    }
}
tell ""
tell "scan links by the capturing flop's leaf against the launching flop's"
tell [format "%-6s %-30s %7s %16s %26s" tree "capturing leaf" links "with hold cells" "mean leaf difference (ps)"]
foreach tree {dsp smp ring} {
    foreach side {same later earlier} label {"the same leaf" "another leaf, later clock" "another leaf, earlier clock"} {
        set all 0
        set buffered 0
        set delays {}
        foreach held {0 1} {
            if {[dict exists $links [list $tree $side $held]]} {
                incr all [dict get $links [list $tree $side $held]]
                if {$held} {
                    incr buffered [dict get $links [list $tree $side $held]]
                }
            }
            if {[dict exists $links_later [list $tree $side $held]]} {
                lappend delays {*}[dict get $links_later [list $tree $side $held]]
            }
        }
        set mean [expr {[llength $delays] ? [format %.1f [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]] : "-"}]
        tell [format "%-6s %-30s %7d %16d %26s" $tree $label $all $buffered $mean]
    }
}
close $report
