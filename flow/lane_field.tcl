# Lane field in two stacks, sourced by the floorplan where the settings give
# lane_stacks, once for the fences' boxes and once for their members
#
# The lane pairs stand in two stacks between the replica column and the east
# strip, the west stack from south to north and the east stack back from
# north to south, so that the sample line, which moves from the highest lane
# to lane 0, steps to the next pair's neighbour. Each pair's fence holds its
# two lanes, their taps of the sample line and its shadow, and the replica
# copy that feeds them. The replica word, its
# sample select and the Booth recoding feed all six copies, so they are
# fenced in a column between the stacks at the field's middle height.
#
# The netlist is flat, so a fence takes each group's registers by name and
# the logic cells in their input cones that no other group reaches.

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

# The data inputs of a cell. Clock pins are left out, or the cone would
# climb the clock net into the controllers.
proc data_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK clk rclk wclk}} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Logic cells in the input cones of the given registers, up to other
# registers, ports, tie cells and cells that another fence holds.
proc input_cone {registers} {
    set cone [dict create]
    set queue {}
    foreach inst $registers {
        lappend queue {*}[data_inputs $inst]
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set driver [[lindex $queue $next] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $cone $inst] || [is_register $inst] || [string match TIE* [[$inst getMaster] getName]]
            || [$inst getRegion] ne "NULL"} {
            continue
        }
        dict set cone $inst 1
        lappend queue {*}[data_inputs $inst]
    }
    dict keys $cone
}

# The groups as a dict: pair number, or word, to its cells.
proc lane_groups {lanes} {
    set block [ord::get_db_block]
    set pairs [expr {$lanes / 2}]
    set pair_registers [dict create]
    set word_registers {}
    set copy_registers {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_correlator\.g_lane\[(\d+)\]\.} $name -> lane]} {
            dict lappend pair_registers [expr {$lane / 2}] $inst
        } elseif {[regexp {^u_correlator\.(line|shadow)_[iq]\[(\d+)\]} $name -> kind bit]} {
            dict lappend pair_registers [expr {$bit / 17 / 2}] $inst
        } elseif {[regexp {^u_correlator\.replica_copy\[(\d+)\]} $name -> bit]} {
            dict lappend pair_registers [expr {$bit / 24}] $inst
            lappend copy_registers $inst
        } elseif {[regexp {^u_correlator\.(replica_word|word_sample_[12]|read_done_select)(\[|$)} $name]} {
            lappend word_registers $inst
        }
    }
    if {[dict size $pair_registers] != $pairs || [llength $word_registers] == 0} {
        error "the netlist has [dict size $pair_registers] lane pairs and [llength $word_registers] replica word registers, not $pairs pairs and a word"
    }

    # Each logic cell goes to the one pair whose cone holds it; cells that
    # several copies reach are the recoding and select, and join the word.
    set owners [dict create]
    dict for {pair registers} $pair_registers {
        foreach inst [input_cone $registers] {
            dict lappend owners $inst $pair
        }
    }
    set groups $pair_registers
    dict for {inst claims} $owners {
        if {[llength $claims] == 1} {
            dict lappend groups [lindex $claims 0] $inst
        }
    }
    set word $word_registers
    foreach inst [input_cone $copy_registers] {
        if {[llength [dict get $owners $inst]] > 1} {
            lappend word $inst
        }
    }
    dict set groups word $word
    return $groups
}

# Area with each flop counted as the scan flop that replaces it.
proc scan_area {insts} {
    global scan_cell
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set scan_master [[ord::get_db] findMaster $scan_cell]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[string match DFF* [$master getName]]} {
            set master $scan_master
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Boxes: before the spare cells, which stay out of fences.
if {$lane_field_step eq "boxes"} {
    set lanes [expr {[lindex $lane_stacks 0] * [lindex $lane_stacks 1]}]
    set pairs [expr {$lanes / 2}]
    set groups [lane_groups $lanes]

    # A pair's fence takes a third of the core's height in its stack, and is
    # wide enough for the largest pair at the lane density. The ring's test
    # mux stands at the north edge above the field, so the north pairs stop
    # below it.
    set pair_rows [expr {[lindex $lane_stacks 1] / 2}]
    set pair_height [expr {floor(($core_top - $core_bottom) / $pair_rows / 0.27) * 0.27}]
    set largest 0.0
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set largest [expr {max($largest, [scan_area [dict get $groups $pair]])}]
    }
    set pair_width [expr {ceil($largest / $lane_density / $pair_height / 0.054) * 0.054}]
    set word_area [scan_area [dict get $groups word]]
    set word_height [expr {ceil($word_area / $lane_density / $word_column / 0.27) * 0.27}]

    set field_west [expr {$replica_x + $replica_width + $macro_halo}]
    set field_middle [expr {$field_west + $pair_width}]
    set field_east [expr {$field_middle + $word_column + $pair_width}]
    if {$field_east > $east_x - $macro_halo} {
        error [format "the lane field ends at %.2f um, past the east strip's memories at %.2f um" $field_east [expr {$east_x - $macro_halo}]]
    }

    set lane_boxes [dict create]
    set report [open $out/lane_field.rpt w]
    puts $report [format "%-14s %8s %10s %8s  %s" group cells "area um2" density box]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set stack [expr {$pair < $pairs / 2 ? 0 : 1}]
        set row [expr {$stack == 0 ? $pair : $pairs - 1 - $pair}]
        set left [expr {$stack == 0 ? $field_west : $field_middle + $word_column}]
        set bottom [expr {$core_bottom + $row * $pair_height}]
        set height [expr {$row == $pair_rows - 1 ? $core_top - 1.35 - $bottom : $pair_height}]
        set box [format "%.3f %.3f %.3f %.3f" {*}[fence_box lane_pair_$pair $left $bottom $pair_width $height]]
        set area [scan_area [dict get $groups $pair]]
        puts $report [format "%-14s %8d %10.1f %8.2f  %s" lanes_[expr {2 * $pair}]_[expr {2 * $pair + 1}] \
            [llength [dict get $groups $pair]] $area [expr {$area / ($pair_width * $height)}] $box]
    }
    set word_bottom [expr {($core_bottom + $core_top - $word_height) / 2}]
    set box [format "%.3f %.3f %.3f %.3f" {*}[fence_box replica_word $field_middle $word_bottom $word_column $word_height]]
    puts $report [format "%-14s %8d %10.1f %8.2f  %s" replica_word [llength [dict get $groups word]] $word_area \
        [expr {$word_area / ($word_column * $word_height)}] $box]
    close $report
}

# Members: after the scan swap, which makes the flops anew.
if {$lane_field_step eq "members"} {
    set groups [lane_groups [expr {[lindex $lane_stacks 0] * [lindex $lane_stacks 1]}]]
    dict for {group insts} $groups {
        set region [$block findRegion [expr {$group eq "word" ? "replica_word" : "lane_pair_$group"}]]
        foreach inst $insts {
            $region addInst $inst
        }
    }
}
