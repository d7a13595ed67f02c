# Spare cells for metal-only fixes: clusters on a grid over the rows, every
# input on a tie-low cell of its cluster, held in place before placement

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Intervals of a list {a b a b ...} less the stretch from low to high.
proc cut {intervals low high} {
    set kept {}
    foreach {a b} $intervals {
        if {$high <= $a || $low >= $b} {
            lappend kept $a $b
            continue
        }
        if {$a < $low} {
            lappend kept $a $low
        }
        if {$high < $b} {
            lappend kept $high $b
        }
    }
    return $kept
}

# free stretches of the rows
# The rows are already cut around the macros' halos and the blocked strip.
# Fences, blockages, halos and the taps are taken out here as well.
set keep_outs {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } else {
        dict lappend taken [$box yMin] [$box xMin] [$box xMax]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lassign [$row getOrigin] origin
    set free [list [$box xMin] [$box xMax]]
    foreach keep_out $keep_outs {
        lassign $keep_out x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > $y} {
            set free [cut $free $x1 $x2]
        }
    }
    if {[dict exists $taken $y]} {
        foreach {x1 x2} [dict get $taken $y] {
            set free [cut $free $x1 $x2]
        }
    }
    set sites {}
    foreach {a b} $free {
        set a [expr {$origin + int(ceil(($a - $origin) / double($site_width))) * $site_width}]
        set b [expr {$origin + int(floor(($b - $origin) / double($site_width))) * $site_width}]
        if {$b > $a} {
            lappend sites $a $b
        }
    }
    if {[llength $sites]} {
        lappend rows [list $y [expr {($y + [$box yMax]) / 2}] [$row getOrient] $origin $sites]
    }
}
set rows [lsort -integer -index 0 $rows]

# cluster places
# Each tile of the grid that holds free sites gets a cluster at the free
# site nearest its centre.
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($grid_rows)}]
set clusters {}
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set left [expr {[$core xMin] + $i * $tile_width}]
        set right [expr {$left + $tile_width}]
        set bottom [expr {[$core yMin] + $j * $tile_height}]
        set top [expr {$bottom + $tile_height}]
        set centre_x [expr {($left + $right) / 2}]
        set centre_y [expr {($bottom + $top) / 2}]
        set best ""
        set free_length 0
        foreach row $rows {
            lassign $row y middle orient origin sites
            if {$middle < $bottom || $middle >= $top} {
                continue
            }
            foreach {a b} $sites {
                set a [expr {max($a, $left)}]
                set b [expr {min($b, $right)}]
                if {$b <= $a} {
                    continue
                }
                set free_length [expr {$free_length + $b - $a}]
                set x [expr {min(max($centre_x, $a), $b)}]
                set distance [expr {hypot($x - $centre_x, $middle - $centre_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x $middle]
                }
            }
        }
        if {$best ne ""} {
            lappend clusters [list x${i}y$j [lindex $best 1] [lindex $best 2] $free_length]
        }
    }
}
if {[llength $clusters] == 0} {
    error "no tile of the spare grid holds a free site"
}

# count
# The count follows the netlist. Clusters with the most free row length in
# their tile take the cells that do not divide evenly.
set spare_count [expr {round($spare_share * $netlist_cells)}]
set share [expr {$spare_count / [llength $clusters]}]
set extra [expr {$spare_count % [llength $clusters]}]
set order [lsort -real -decreasing -index 3 $clusters]
set budgets [dict create]
foreach cluster $order {
    dict set budgets [lindex $cluster 0] [expr {$share + ([dict size $budgets] < $extra)}]
}
if {$share < 2} {
    error "$spare_count spare cells leave some of the [llength $clusters] clusters without a gate"
}

proc inputs_of {master} {
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend inputs [$mterm getName]
        }
    }
    return $inputs
}

proc output_of {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "[$master getName] has no output"
}

# cells of each cluster
lassign $spare_tie tie_kind tie_name
set tie_master [$db findMaster $tie_name]
set mix_size [expr {[llength $spare_mix] / 2}]
foreach {kind name} $spare_mix {
    if {[$db findMaster $name] eq "NULL"} {
        error "spare cell $name is not in the libraries"
    }
}
set members [dict create]
foreach cluster $clusters {
    set name [lindex $cluster 0]
    set budget [dict get $budgets $name]
    set cells [list [list $tie_kind $tie_master 0]]
    set ties 1
    set loads 0
    set position 0
    while {[llength $cells] < $budget} {
        set index [expr {$position % $mix_size}]
        set master [$db findMaster [lindex $spare_mix [expr {2 * $index + 1}]]]
        set inputs [llength [inputs_of $master]]
        if {$loads + $inputs > $spare_tie_loads} {
            if {[llength $cells] + 2 > $budget} {
                break
            }
            lappend cells [list $tie_kind $tie_master $ties]
            incr ties
            set loads 0
            continue
        }
        lappend cells [list [lindex $spare_mix [expr {2 * $index}]] $master [expr {$ties - 1}]]
        incr loads $inputs
        incr position
    }
    dict set members $name $cells
}

# legal places
# Cells go, widest first, to the free sites nearest the cluster's place, in
# the rows within 5 um of it, with the row's orientation.
set reach_rows [expr {round(5.0 * $dbu)}]
set free_sites {}
foreach row $rows {
    lappend free_sites [lindex $row 4]
}
set spare_insts {}
set spare_nets {}
set centres {}
set kinds [dict create]
foreach cluster $clusters {
    lassign $cluster name anchor_x anchor_y
    set near {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {abs([lindex $rows $index 1] - $anchor_y) <= $reach_rows} {
            lappend near $index
        }
    }
    set cells [lsort -integer -decreasing -index 3 [lmap cell [dict get $members $name] {
        list {*}$cell [[lindex $cell 1] getWidth]
    }]]
    set numbers [dict create]
    set placed {}
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        lassign $cell kind master tie width
        set best ""
        foreach index $near {
            lassign [lindex $rows $index] y middle orient origin
            foreach {a b} [lindex $free_sites $index] {
                if {$b - $a < $width} {
                    continue
                }
                set x [expr {$origin + round(($anchor_x - $width / 2.0 - $origin) / $site_width) * $site_width}]
                set x [expr {min(max($x, $a), $b - $width)}]
                set cost [expr {abs($x + $width / 2.0 - $anchor_x) + abs($middle - $anchor_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $index]
                }
            }
        }
        if {$best eq ""} {
            error "no free site near the spare cluster $name for [$master getName]"
        }
        lassign $best cost x index
        lassign [lindex $rows $index] y middle orient
        lset free_sites $index [cut [lindex $free_sites $index] $x [expr {$x + $width}]]

        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        set inst_name spare_${name}_${kind}_$number
        if {[$block findInst $inst_name] ne "NULL"} {
            error "the netlist already has an instance $inst_name"
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend spare_insts $inst
        lappend placed [list $inst $kind $tie]
        dict incr kinds "$kind [$master getName]"
        set sum_x [expr {$sum_x + $x + $width / 2.0}]
        set sum_y [expr {$sum_y + $middle}]
    }
    lappend centres [list $name [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] [llength $cells]]

    # Every input goes on its tie cell's net, and every output stays open.
    set tie_nets [dict create]
    foreach member $placed {
        lassign $member inst kind tie
        if {$kind eq $tie_kind} {
            set net [odb::dbNet_create $block spare_${name}_low_$tie]
            [$inst findITerm [output_of [$inst getMaster]]] connect $net
            dict set tie_nets $tie $net
            lappend spare_nets $net
        }
    }
    foreach member $placed {
        lassign $member inst kind tie
        if {$kind eq $tie_kind} {
            continue
        }
        foreach pin [inputs_of [$inst getMaster]] {
            [$inst findITerm $pin] connect [dict get $tie_nets $tie]
        }
    }
}

# reach
# The distance from every row site to the nearest cluster's centre, sampled
# every ten sites and at the end of each free stretch.
set step [expr {10 * $site_width}]
set worst 0.0
set worst_at {0 0}
foreach row $rows {
    lassign $row y middle orient origin sites
    set near [lsort -real -index 1 [lmap centre $centres {
        list [lindex $centre 1] [expr {([lindex $centre 2] - $middle) ** 2}]
    }]]
    foreach {a b} $sites {
        set x $a
        while {1} {
            set nearest Inf
            foreach pair $near {
                lassign $pair centre_x dy2
                if {$dy2 >= $nearest} {
                    break
                }
                set d2 [expr {($x - $centre_x) ** 2 + $dy2}]
                if {$d2 < $nearest} {
                    set nearest $d2
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [list $x $middle]
            }
            if {$x >= $b} {
                break
            }
            set x [expr {min($x + $step, $b)}]
        }
    }
}
set worst [expr {sqrt($worst) / $dbu}]

# area and reports
set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sizing [open $out/sizing.rpt a]
puts $sizing [format "spare cells                   %10.1f um2 (%d cells)" $spare_area [llength $spare_insts]]
puts $sizing [format "utilization with spares       %10.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area + $spare_area) / $core_area}]]
close $sizing

set report [open $out/spares.rpt w]
puts $report [format "spare cells      %d, %.2f %% of the netlist's %d cells, %.1f um2" [llength $spare_insts] \
    [expr {100.0 * [llength $spare_insts] / $netlist_cells}] $netlist_cells $spare_area]
puts $report [format "clusters         %d, one in each tile with rows of a %d x %d grid of %.2f x %.2f um tiles" \
    [llength $clusters] $columns $grid_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]
puts $report [format "largest distance %.1f um from the row site at (%.2f, %.2f) um to the nearest cluster, limit %.1f um" \
    $worst [expr {[lindex $worst_at 0] / double($dbu)}] [expr {[lindex $worst_at 1] / double($dbu)}] $spare_reach]
puts $report ""
puts $report [format "%-6s %-22s %6s" kind cell count]
foreach key [lsort [dict keys $kinds]] {
    puts $report [format "%-6s %-22s %6d" {*}$key [dict get $kinds $key]]
}
puts $report ""
puts $report [format "%-8s %9s %9s %6s" cluster "x (um)" "y (um)" cells]
foreach centre $centres {
    lassign $centre name x y count
    puts $report [format "%-8s %9.2f %9.2f %6d" $name [expr {$x / $dbu}] [expr {$y / $dbu}] $count]
}
close $report
puts [exec head -3 $out/spares.rpt]
if {$worst > $spare_reach} {
    error [format "a row site lies %.1f um from the nearest spare cluster, over the %.1f um limit" $worst $spare_reach]
}

# Repair, sizing and the ECO stage leave the spares and their tie nets alone.
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
