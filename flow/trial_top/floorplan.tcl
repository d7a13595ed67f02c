# Trial top floorplan: outline, the block, pins, neighbour fences, taps and power grid

source flow/trial_top/setup.tcl
set out $::env(OUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

check_constraints

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# outline
foreach library [$db getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
lassign $die_size die_goal_width die_goal_height
set core_width [expr {round(($die_goal_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_goal_height - 2 * $core_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# the block
# R0, its east edge about 30 um inside the die's and centred north-south,
# fixed before anything else is placed.
set rlm [$block findInst $block_instance]
set rlm_master [$rlm getMaster]
set rlm_width [expr {[$rlm_master getWidth] / double($dbu)}]
set rlm_height [expr {[$rlm_master getHeight] / double($dbu)}]
set rlm_x [expr {floor(($die_width - $block_east_gap - $rlm_width) / $track_step) * $track_step}]
set rlm_y [expr {round(($die_height - $rlm_height) / 2 / $track_step) * $track_step}]
place_macro -macro_name $block_instance -location [list $rlm_x $rlm_y] -orientation R0 -exact
$rlm setPlacementStatus FIRM
set rlm_box [$rlm getBBox]
set rlm_left [expr {[$rlm_box xMin] / double($dbu)}]
set rlm_right [expr {[$rlm_box xMax] / double($dbu)}]
set rlm_bottom [expr {[$rlm_box yMin] / double($dbu)}]
set rlm_top [expr {[$rlm_box yMax] / double($dbu)}]
puts [format "block at (%.3f, %.3f), %.3f um from the east edge" $rlm_left $rlm_bottom [expr {$die_width - $rlm_right}]]

# pins
# Each pin of the top stands on the die edge that faces the block's pin of
# the same name, at the same place along the edge, on the same layer and
# with the same shape, so the west pins keep the block's order and every
# port runs straight to its neighbour and on to the block.
set pin_edges [dict create]
foreach iterm [$rlm getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [[$iterm getMTerm] getName]
    set pin_box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set width [expr {[$pin_box dx] / double($dbu)}]
    set height [expr {[$pin_box dy] / double($dbu)}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {[$pin_box xMin] == [$rlm_box xMin]} {
        set edge west
        set location [list [expr {$width / 2}] $y]
    } elseif {[$pin_box xMax] == [$rlm_box xMax]} {
        set edge east
        set location [list [expr {$die_width - $width / 2}] $y]
    } elseif {[$pin_box yMin] == [$rlm_box yMin]} {
        set edge south
        set location [list $x [expr {$height / 2}]]
    } elseif {[$pin_box yMax] == [$rlm_box yMax]} {
        set edge north
        set location [list $x [expr {$die_height - $height / 2}]]
    } else {
        error "block pin $name is on no edge"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "the top has no port $name for the block's pin"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    dict set pin_edges $name $edge
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

# taps
# Rows are cut around the block's halo.
$rlm setHalo [um $macro_halo] [um $macro_halo] [um $macro_halo] [um $macro_halo]
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Register that drives or takes a net, through at most two inverters or
# buffers.
proc register_on {net} {
    for {set level 0} {$level < 3} {incr level} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match DFF* $master_name]} {
                return $inst
            }
            if {[regexp {^(INV|BUF)} $master_name]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] eq "SIGNAL" && $other ne $iterm} {
                        set next [$other getNet]
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Fence of one neighbour: a region that holds its registers and controller.
# Other cells may share it, because synthesis leaves the neighbours' logic
# at the top level.
proc fence {name pattern left bottom right top} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [um [snap $left 0.054]] [um [snap $bottom 0.27]] [um [snap $right 0.054]] [um [snap $top 0.27]]
    $region setRegionType INCLUSIVE
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "no cells match $pattern"
    }
    puts [format "fence %-10s %4d cells in (%.2f %.2f) to (%.2f %.2f)" $name $members $left $bottom $right $top]
}

# front end
# Its registers stand at the west edge, in rows in the order of the block's
# west pins, south to north, so the 36 tap nets and the two strobe nets run
# east to the block side by side without crossing.
set west_pins {}
foreach iterm [$rlm getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(fe_|win_)} $name]} {
        lassign [$iterm getAvgXY] found x y
        lappend west_pins [list $name $y $iterm]
    }
}
set west_pins [lsort -real -index 1 $west_pins]
set band_bottom [expr {[lindex $west_pins 0 1] / double($dbu)}]
set band_top [expr {[lindex $west_pins end 1] / double($dbu)}]
set row_count [expr {int(ceil([llength $west_pins] / double($front_end_per_row)))}]
set first_row [expr {floor((($band_bottom + $band_top) / 2 - $row_count * $row_height / 2 - $core_bottom) / $row_height)}]
proc tap_between {left bottom right} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::tap_cell} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] == $bottom && [$box xMin] < $right && $left < [$box xMax]} {
            return 1
        }
    }
    return 0
}
set index 0
foreach entry $west_pins {
    lassign $entry name y iterm
    set register [register_on [$iterm getNet]]
    if {$register eq "" || ![string match u_front_end.* [$register getName]]} {
        error "no front-end register on the block's pin $name"
    }
    set row [expr {int($first_row) + $index / $front_end_per_row}]
    set register_width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set slot [expr {$index % $front_end_per_row}]
    set x [expr {$core_left + $front_end_column_x + $slot * ($register_width + 0.216)}]
    set y [expr {$core_bottom + $row * $row_height}]
    if {$slot == 0} {
        set x [snap $x $site_width]
    } else {
        set x [expr {max([snap $x $site_width], $previous_right)}]
    }
    # A register that would land on a tap moves east by sites.
    while {[tap_between [um $x] [um $y] [um [expr {$x + $register_width}]]]} {
        set x [expr {$x + $site_width}]
    }
    $register setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $register setLocation [um $x] [um $y]
    $register setPlacementStatus FIRM
    set previous_right [expr {$x + $register_width}]
    incr index
}
set front_end_middle [expr {$core_bottom + ($first_row + $row_count / 2.0) * $row_height}]
set front_end_right [expr {$core_left + $front_end_fence_width}]
if {$rlm_left - $front_end_right < $front_end_reach} {
    error [format "the front end's fence ends %.1f um from the block" [expr {$rlm_left - $front_end_right}]]
}
fence front_end u_front_end.* $core_left [expr {$front_end_middle - $front_end_fence_height / 2}] \
    $front_end_right [expr {$front_end_middle + $front_end_fence_height / 2}]

# host, ring and scan pipeline, each beside its pins
# The host's registers sit between the block's east edge and the die's,
# over the east pins; the ring's over the north pins; the scan pipeline's
# under the scan pins.
proc pin_span {patterns axis} {
    set low ""
    set high ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        set value [expr {($axis eq "x" ? $x : $y) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set low [expr {$low eq "" ? $value : min($low, $value)}]
        set high [expr {$high eq "" ? $value : max($high, $value)}]
    }
    list $low $high
}

lassign [pin_span {eph_* rpt_*} y] east_low east_high
set east_middle [expr {($east_low + $east_high) / 2}]
fence host u_host.* [expr {$rlm_right + $macro_halo}] [expr {$east_middle - $host_fence_height / 2}] \
    $core_right [expr {$east_middle + $host_fence_height / 2}]
lassign [pin_span ring_* x] north_low north_high
set north_middle [expr {($north_low + $north_high) / 2}]
fence ring u_ring.* [expr {$north_middle - $ring_fence_width / 2}] [expr {$rlm_top + $macro_halo}] \
    [expr {$north_middle + $ring_fence_width / 2}] $core_top
lassign [pin_span scan_* x] south_low south_high
set south_middle [expr {($south_low + $south_high) / 2}]
fence scan u_scan.* [expr {$south_middle - $scan_fence_width / 2}] $core_bottom \
    [expr {$south_middle + $scan_fence_width / 2}] [expr {$rlm_bottom - $macro_halo}]

source flow/trial_top/pdn.tcl

# The top has no supply terminal of its own; its bumps are sign-off's
# sources, so the grid is checked for connection alone.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
