# Scan chains stitched again along the built clock trees, each domain with its own flops and chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lateness_weight 10.0

proc restitch_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# loads of a chain net, through buffers and inverters
proc restitch_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[restitch_buffer $inst]} {
            lappend loads {*}[restitch_loads [[$inst getFirstOutput] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc restitch_reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [restitch_buffer $inst]
            && [restitch_reaches_port [[$inst getFirstOutput] getNet] $name]} {
            return 1
        }
    }
    return 0
}

# The cell that drives a clock cell's input, or "" at the tree's root.
proc restitch_parent {inst} {
    set master [[$inst getMaster] getName]
    if {![restitch_buffer $inst] && ![string match ICG* $master]} {
        return ""
    }
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set parent [$driver getInst]
    set parent_master [[$parent getMaster] getName]
    expr {[restitch_buffer $parent] || [string match ICG* $parent_master] ? $parent : ""}
}

# earliest arrival over the scenes at a pin; every mode shares the tree
# below its root, so only differences between pins are used
proc restitch_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_min_rise
}

proc restitch_distance {iterm inst} {
    lassign [$iterm getAvgXY] found x y
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($x - $inst_x) + abs($y - $inst_y)}
}

# length of a chain's links, in um
proc restitch_length {flops} {
    set length 0
    set previous ""
    foreach flop $flops {
        if {$previous ne ""} {
            set length [expr {$length + [restitch_distance [$flop findITerm SI] $previous]}]
        }
        set previous $flop
    }
    expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The buffers and inverters on a link, from its SI pin back to the QN.
proc restitch_link_buffers {iterm} {
    set found {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![restitch_buffer [$driver getInst]]} {
            return $found
        }
        lappend found [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
}

# present chains: flops, the net ahead of the first SI, the pin after the last QN
set restitch_domains {}
foreach {clock count} $chain_counts {
    lappend restitch_domains {*}[lrepeat $count $clock]
}
set restitch_chains [dict create]
set restitch_before 0
set restitch_old_buffers {}
set restitch_heads {}
set restitch_tails {}
for {set chain 0} {$chain < [llength $restitch_domains]} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set head ""
    set flops {}
    while {1} {
        set next ""
        foreach iterm [restitch_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            break
        }
        if {$head eq ""} {
            set head [$next getNet]
        } else {
            lappend restitch_old_buffers {*}[restitch_link_buffers $next]
        }
        lappend flops [$next getInst]
        set net [[[$next getInst] findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            error "chain $chain loops"
        }
    }
    set tail ""
    foreach iterm [restitch_loads $net] {
        set inst [$iterm getInst]
        if {[restitch_reaches_port [[$inst getFirstOutput] getNet] "scan_out\[$chain\]"]} {
            set tail $iterm
            lappend restitch_old_buffers {*}[restitch_link_buffers $iterm]
        }
    }
    if {$head eq "" || $tail eq ""} {
        error "chain $chain has no flop or does not end at scan_out\[$chain\]"
    }
    dict lappend restitch_chains [lindex $restitch_domains $chain] $chain
    lappend restitch_heads $head
    lappend restitch_tails $tail
    set restitch_flops($chain) $flops
    incr restitch_before [llength $flops]
}

set restitch_total 0
dict for {clock chains} $restitch_chains {
    # units: a synchronizer's stages stay together and in order
    set units [dict create]
    set unit_of [dict create]
    set flop_count 0
    foreach chain $chains {
        foreach flop $restitch_flops($chain) {
            set name [string map {\\ {}} [$flop getName]]
            if {[regexp {^(.*)\.stage\[(\d+)\]} $name -> synchronizer stage]} {
                dict lappend units $synchronizer [list $stage $flop]
                dict set unit_of [$flop getName] $synchronizer
            } else {
                dict set units $name [list [list 0 $flop]]
                dict set unit_of [$flop getName] $name
            }
            incr flop_count
        }
    }
    dict for {key members} $units {
        dict set units $key [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
    }

    # the domain's tree, from its leaves up
    set sinks [dict create]
    set children [dict create]
    set tree_roots [dict create]
    foreach chain $chains {
        foreach flop $restitch_flops($chain) {
            set clock_pin [$flop findITerm CLK]
            set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
            dict lappend sinks [$leaf getName] [list [restitch_arrival $clock_pin] $flop]
            set node $leaf
            while {1} {
                set parent [restitch_parent $node]
                if {$parent eq ""} {
                    dict set tree_roots [$node getName] $node
                    break
                }
                set known [expr {[dict exists $children [$parent getName]]
                    && [dict exists [dict get $children [$parent getName]] [$node getName]]}]
                dict set children [$parent getName] [$node getName] $node
                if {$known} {
                    break
                }
                set node $parent
            }
        }
    }

    # depth-first walk, latest first: the subtrees below a cell by the
    # arrival at their own output, then the cell's own flops as one group.
    # Neighbours then share a leaf, leaves that follow one another share a
    # parent, and a link mostly goes to a clock no later than its own, which
    # is what a shift needs for hold.
    set groups {}
    set stack [lsort -real -index 0 [lmap root [dict values $tree_roots] {
        list [restitch_arrival [$root getFirstOutput]] $root
    }]]
    while {[llength $stack]} {
        set item [lindex $stack end 1]
        set stack [lrange $stack 0 end-1]
        set name [$item getName]
        # The cell's own flops go under its subtrees on the stack, so they
        # come after them.
        if {[dict exists $sinks $name]} {
            lappend stack [list group [dict get $sinks $name]]
        }
        if {[dict exists $children $name]} {
            lappend stack {*}[lsort -real -index 0 [lmap child [dict values [dict get $children $name]] {
                list [restitch_arrival [$child getFirstOutput]] $child
            }]]
        }
        while {[llength $stack] && [lindex $stack end 0] eq "group"} {
            lappend groups [lindex $stack end 1]
            set stack [lrange $stack 0 end-1]
        }
    }

    # Within a group each next flop is the nearest one, where a later clock
    # pin counts as more distance: a flop on the same leaf one picosecond
    # later costs as much as 10 um of wire.
    set order {}
    set previous ""
    foreach group $groups {
        set left $group
        if {$previous eq ""} {
            set left [lsort -real -index 0 $left]
            set previous [lindex $left end]
            lappend order [lindex $previous 1]
            set left [lrange $left 0 end-1]
        }
        while {[llength $left]} {
            lassign $previous arrival flop
            lassign [$flop getLocation] x y
            set best ""
            set index 0
            foreach candidate $left {
                lassign $candidate candidate_arrival candidate_flop
                lassign [$candidate_flop getLocation] candidate_x candidate_y
                set cost [expr {(abs($candidate_x - $x) + abs($candidate_y - $y)) / double($dbu)
                    + $lateness_weight * max(0.0, $candidate_arrival - $arrival)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index]
                }
                incr index
            }
            set previous [lindex $left [lindex $best 1]]
            lappend order [lindex $previous 1]
            set left [lreplace $left [lindex $best 1] [lindex $best 1]]
        }
    }

    # The walk gives each flop once; a synchronizer comes in whole where its
    # first stage is met.
    set sequence {}
    set placed [dict create]
    foreach flop $order {
        set key [dict get $unit_of [$flop getName]]
        if {![dict exists $placed $key]} {
            dict set placed $key 1
            lappend sequence [dict get $units $key]
        }
    }

    # chains of nearly equal length: a unit goes to the chain that holds
    # more than half of it below the chain's share, and a cut after a first
    # stage moves on by a unit
    set per_chain [expr {double($flop_count) / [llength $chains]}]
    set segments {}
    set taken 0
    set position 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set segment {}
        while {$position < [llength $sequence]
            && ($index == [llength $chains] - 1
                || $taken + [llength [lindex $sequence $position]] / 2.0 <= ($index + 1) * $per_chain
                || ([llength $segment] && [regexp {\.stage\[0\]} [string map {\\ {}} [[lindex $segment end] getName]]]))} {
            set unit [lindex $sequence $position]
            lappend segment {*}$unit
            incr taken [llength $unit]
            incr position
        }
        lappend segments $segment
    }

    # Each segment goes to the chain whose scan_in and scan_out pins are
    # nearest its ends, over every assignment.
    set best ""
    set permutations {{}}
    foreach chain $chains {
        set longer {}
        foreach permutation $permutations {
            foreach other $chains {
                if {$other ni $permutation} {
                    lappend longer [concat $permutation $other]
                }
            }
        }
        set permutations $longer
    }
    foreach permutation $permutations {
        set cost 0
        foreach chain $permutation segment $segments {
            set head_pin [lindex [lmap iterm [[lindex $restitch_heads $chain] getITerms] {
                expr {[$iterm isOutputSignal] ? $iterm : [continue]}
            }] 0]
            if {$head_pin ne ""} {
                set cost [expr {$cost + [restitch_distance $head_pin [lindex $segment 0]]}]
            }
            set cost [expr {$cost + [restitch_distance [lindex $restitch_tails $chain] [lindex $segment end]]}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $permutation]
        }
    }

    # connect
    set old_length 0.0
    foreach chain $chains {
        set old_length [expr {$old_length + [restitch_length $restitch_flops($chain)]}]
        foreach flop $restitch_flops($chain) {
            [$flop findITerm SI] disconnect
        }
    }
    set new_length 0.0
    foreach chain [lindex $best 1] segment $segments {
        set previous [lindex $restitch_heads $chain]
        set across 0
        set last_leaf ""
        foreach flop $segment {
            [$flop findITerm SI] connect $previous
            set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
            if {$last_leaf ne "" && $leaf ne $last_leaf} {
                incr across
            }
            set last_leaf $leaf
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$flop getName]_QN"]
                [$flop findITerm QN] connect $previous
            }
        }
        set tail [lindex $restitch_tails $chain]
        $tail disconnect
        $tail connect $previous
        set restitch_flops($chain) $segment
        set length [restitch_length $segment]
        set new_length [expr {$new_length + $length}]
        puts [format "chain %d  %-8s  %5d flops, %d links across leaves, links %.0f um" $chain $clock \
            [llength $segment] $across $length]
        incr restitch_total [llength $segment]
    }
    puts [format "%s: links %.0f um before, %.0f um after" $clock $old_length $new_length]
}
# Buffers and inverters of the old links that are left without a load are
# taken out.
set restitch_old_buffers [lsort -unique $restitch_old_buffers]
set removed 0
set dangling 1
while {$dangling} {
    set dangling 0
    set kept {}
    foreach inst $restitch_old_buffers {
        set output [[$inst getFirstOutput] getNet]
        set loads 0
        foreach iterm [$output getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set dangling 1
        } else {
            lappend kept $inst
        }
    }
    set restitch_old_buffers $kept
}
puts "scan chains stitched again: $restitch_total flops, $removed buffers left without loads taken out"

# The new chains are traced again from their pins: every flop once, the
# lengths of each domain within the floorplan check's rule, no chain ending
# on a first stage, and each chain ending at its own scan_out.
set traced 0
dict for {clock chains} $restitch_chains {
    set lengths {}
    foreach chain $chains {
        set net [$block findNet "scan_in\[$chain\]"]
        set length 0
        set last ""
        set traced_flops($chain) {}
        while {1} {
            set next ""
            foreach iterm [restitch_loads $net] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $iterm
                }
            }
            if {$next eq ""} {
                break
            }
            set last [$next getInst]
            lappend traced_flops($chain) $last
            set net [[$last findITerm QN] getNet]
            incr length
            if {$length > $restitch_total} {
                error "restitched chain $chain loops"
            }
        }
        if {[lsearch -exact [restitch_loads $net] [lindex $restitch_tails $chain]] < 0} {
            error "restitched chain $chain does not end at scan_out\[$chain\]"
        }
        if {[regexp {\.stage\[0\]} [string map {\\ {}} [$last getName]]]} {
            error "restitched chain $chain ends on the first stage [$last getName]"
        }
        lappend lengths $length
        incr traced $length
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 0.02 * $longest + 3} {
        error "the restitched $clock chains run from $shortest to $longest flops"
    }
}
if {$traced != $restitch_before} {
    error "$traced of the $restitch_before chained flops are on the restitched chains"
}

# chain report
# Each chain's line is followed by its flops in shift order, so that the
# checks of later netlists hold them to this order.
set restitch_report [open $::env(OUT)/chains.rpt w]
dict for {clock chains} $restitch_chains {
    foreach chain $chains {
        set flops $traced_flops($chain)
        puts $restitch_report [format "chain %d  %-8s  %5d flops  %s ... %s" $chain $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        foreach flop $flops {
            puts $restitch_report "    [$flop getName]"
        }
    }
}
close $restitch_report
