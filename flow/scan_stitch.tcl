# Scan chains, stitched by location after the first global placement. Each
# clock domain has its own chains, of nearly equal length; SDFHx1 has only
# QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_band [expr {5.0 * $dbu}]

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

set_mode func
set chain 0
set chained 0
set report [open $::env(OUT)/chains.rpt w]
foreach {clock count} $chain_counts {
    # A synchronizer's stages stay together and in order, so that no chain
    # ends on a first stage and each first stage feeds only the next one.
    set units [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(.*)\.stage\[(\d+)\]} $name -> synchronizer stage]} {
            dict lappend units $synchronizer [list $stage $inst]
        } else {
            dict set units $name [list [list 0 $inst]]
        }
    }
    set ordered {}
    set flops 0
    dict for {key members} $units {
        set members [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
        lassign [[lindex $members 0] getLocation] x y
        lappend ordered [list $x $y $members]
        incr flops [llength $members]
    }

    # Columns of nearly equal flop count, one chain each, run in a snake
    # through bands of rows.
    set ordered [lsort -integer -index 0 $ordered]
    set per_chain [expr {double($flops) / $count}]
    set taken 0
    for {set column 0} {$column < $count} {incr column} {
        set members {}
        while {[llength $ordered] && ($column == $count - 1 || $taken < ($column + 1) * $per_chain)} {
            set unit [lindex $ordered 0]
            set ordered [lrange $ordered 1 end]
            lappend members $unit
            incr taken [llength [lindex $unit 2]]
        }
        set keyed [lmap unit $members {
            lassign $unit x y flop_list
            set band [expr {int($y / $row_band)}]
            list $band [expr {$band % 2 ? -$x : $x}] $flop_list
        }]
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        set flop_list [concat {*}[lmap unit $keyed { lindex $unit 2 }]]

        set previous [$block findNet "scan_in\[$chain\]"]
        foreach flop $flop_list {
            [$flop findITerm SI] connect $previous
            set previous [net_of [$flop findITerm QN]]
        }
        set scan_out [$block findNet "scan_out\[$chain\]"]
        set gate [[$scan_out getFirstOutput] getInst]
        set scan_in [$block findNet "scan_in\[$chain\]"]
        foreach iterm [$gate getITerms] {
            if {[$iterm getNet] eq $scan_in} {
                $iterm disconnect
                $iterm connect $previous
            }
        }
        puts $report [format "chain %d  %-8s  %5d flops  %s ... %s" $chain $clock [llength $flop_list] \
            [[lindex $flop_list 0] getName] [[lindex $flop_list end] getName]]
        foreach flop $flop_list {
            puts $report "    [$flop getName]"
        }
        incr chained [llength $flop_list]
        incr chain
    }
}
close $report

# Spare flops have their clock tied low, so no clock finds them and they
# stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    error "$chained of $scan_flops scan flops are on a chain"
}
