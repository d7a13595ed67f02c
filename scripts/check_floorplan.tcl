# Holds the placed block and the flow's settings to the floorplan and scan targets

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}
proc um {value} {
    expr {$value / double($::dbu)}
}
proc plain {name} {
    string map {\\ {}} $name
}

# core and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set placed_width [um [$core dx]]
set placed_height [um [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$used / ($placed_width * $placed_height)}]
puts [format "core %.2f x %.2f um, ratio %.2f, utilization %.1f %%" $placed_width $placed_height \
    [expr {$placed_width / $placed_height}] [expr {100 * $placed_utilization}]]
if {$utilization != 0.53} {
    miss "the flow sizes the core at $utilization, not 0.53"
}
if {$placed_utilization > $utilization + 0.10} {
    miss [format "placed utilization %.1f %% is more than 10 points over the floorplan's" [expr {100 * $placed_utilization}]]
}
if {$placed_height < $least_core_height} {
    miss "core height $placed_height um is under $least_core_height um"
}
# A height rounded to the nearest step can leave the ratio over 3:2 by up to
# the square of half a step over the height, 1.5% at 140 um.
set ratio_bound [expr {$widest_ratio * (($placed_height + $height_step / 2.0) / $placed_height) ** 2}]
if {$placed_width < $placed_height || $placed_width / $placed_height > $ratio_bound} {
    miss [format "core ratio %.4f is outside 1 to %.4f, %s with the height rounded to a step of %s um" \
        [expr {$placed_width / $placed_height}] $ratio_bound $widest_ratio $height_step]
}

# outline: a die of the core and its margin
set margin_dbu [expr {round($core_margin * $dbu)}]
set wanted_die [list 0 0 [expr {[$core xMax] + $margin_dbu}] [expr {[$core yMax] + $margin_dbu}]]
set found_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[$core xMin] != $margin_dbu || [$core yMin] != $margin_dbu || $found_die ne $wanted_die} {
    miss "the die ([join [lmap value $found_die {um $value}] {, }]) um is not the core with a margin of $core_margin um"
}

# macros: orientation, halo, and the places of the floorplan
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]
set columns {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        miss "$name is turned to $orient; only N and FN are allowed"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] != round($macro_halo * $dbu) || [$halo yMax] != round($macro_halo * $dbu)} {
        miss "$name has no halo of $macro_halo um"
    }
    # The signal pins are on the west edge of an unturned macro.
    set pins_face [expr {$orient eq "R0" ? "west" : "east"}]
    switch -glob [$master getName],$name {
        fakeregfile_128x64,u_capture_* {
            dict lappend columns [$box xMin] [list $name $pins_face [$box yMin] [$box yMax]]
        }
        fakeram_256x64,u_correlator.* {
            if {$pins_face ne "east"} { miss "$name faces $pins_face, not the lanes" }
            if {[$box yMin] != $core_bottom && [$box yMax] != $core_top} { miss "$name is not flush with the north or south edge" }
        }
        fakeram_256x64,u_sequencer.* {
            if {$pins_face ne "west"} { miss "$name faces $pins_face, not west" }
            if {[$box yMax] != $core_top} { miss "$name is not flush with the north edge" }
        }
        fakeram7_128x64,u_sinr_unit.* {
            if {$pins_face ne "west"} { miss "$name faces $pins_face, not west" }
            if {[$box yMin] != $core_bottom} { miss "$name is not flush with the south edge" }
        }
        default {
            miss "$name is a memory that the floorplan does not place"
        }
    }
}

# capture field: four abutted columns of four, flush south, facing in pairs
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
    miss "the capture macros stand in [llength $column_x] columns, not 4"
} else {
    foreach x $column_x facing {east west east west} {
        set stack [lsort -integer -index 2 [dict get $columns $x]]
        if {[llength $stack] != 4} { miss "capture column at [um $x] um holds [llength $stack] macros" }
        if {[lindex $stack 0 2] != $core_bottom} { miss "capture column at [um $x] um is not flush with the south edge" }
        for {set i 1} {$i < [llength $stack]} {incr i} {
            if {[lindex $stack $i 2] != [lindex $stack $i-1 3]} { miss "capture column at [um $x] um is not abutted" }
        }
        foreach macro $stack {
            lassign $macro name pins_face
            if {$pins_face ne $facing} { miss "$name faces $pins_face, not the channel" }
            if {![string match [expr {$x < [lindex $column_x 2] ? "u_capture_west.*" : "u_capture_east.*"}] $name]} {
                miss "$name stands in the wrong pair of columns"
            }
        }
    }
    set macro_width [expr {[lindex $column_x 1] - [lindex $column_x 0] - round($channel_width * $dbu)}]
    foreach {left right} [list [lindex $column_x 0] [lindex $column_x 1] [lindex $column_x 2] [lindex $column_x 3]] {
        if {$right - $left - $macro_width != round($channel_width * $dbu)} {
            miss "the channel between the capture columns at [um $left] and [um $right] um is not $channel_width um"
        }
    }

    # keep-out over the short strip above the columns
    set field_top [expr {[lindex [lsort -integer -index 3 [concat {*}[dict values $columns]]] end 3]}]
    if {[um [expr {$core_top - $field_top}]] - $macro_halo < $narrow_strip} {
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$box yMax] >= $core_top && [$box yMin] <= $field_top + round(0.27 * $dbu)
                && [$box xMin] <= [lindex $column_x 0] && [$box xMax] >= [lindex $column_x 3] + $macro_width} {
                set covered 1
            }
        }
        if {!$covered} { miss "no hard blockage covers the strip above the capture columns" }
    }
}

# no cell in a macro's halo
set halos {}
set margin [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend halos [list [plain [$inst getName]] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    set cell [$inst getBBox]
    set cx1 [$cell xMin]
    set cy1 [$cell yMin]
    set cx2 [$cell xMax]
    set cy2 [$cell yMax]
    foreach halo $halos {
        lassign $halo name x1 y1 x2 y2
        if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
            miss "[plain [$inst getName]] lies in the halo of $name"
        }
    }
}

# pins: edges and layers
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {
    fe_* west win_* west clk_smp west rst_smp_n west
    eph_* east rpt_* east
    ring_* north clk_ring north rst_ring_n north
    clk_dsp south tck_scan south test_mode south scan_en south test_pulses south scan_in* south scan_out* south rst_dsp_n south
}
set top_signal_layer [lindex [split $signal_layers -] 1]
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    if {[[[$block getTech] findLayer [lindex [split $range -] 1]] getRoutingLevel] > 7} {
        miss "the flow routes signals up to [lindex [split $range -] 1], above M7"
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} { miss "supply pin $name is on [$layer getName], not M9" }
        continue
    }
    if {[$layer getRoutingLevel] > $top_level} { miss "pin $name is on [$layer getName], above $top_signal_layer" }
    set side ""
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} { set side $wanted; break }
    }
    if {$side ne [edge_of $bterm]} { miss "pin $name is on the [edge_of $bterm] edge, not the $side edge" }
}
# pins: release 1.0's layers, shapes and order along each edge, as the
# floorplan's pin file gives them
set released [open $released_pins]
set placed_pins 0
set released_order [dict create]
set placed_order [dict create]
foreach line [split [read $released] \n] {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} $line \
        -> name layer x y width height]} {
        continue
    }
    incr placed_pins
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        miss "released pin $name is not a port"
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
        }
    }
    set wanted [list $layer [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    if {$shapes ne [list $wanted]} {
        miss "pin $name is [join $shapes {, }], not release 1.0's $wanted"
    }
    set edge [edge_of $bterm]
    lassign [$bterm getFirstPinLocation] ok placed_x placed_y
    set along [expr {$edge in {west east} ? $y : $x}]
    set placed_along [expr {$edge in {west east} ? $placed_y : $placed_x}]
    dict lappend released_order $edge [list $name $along]
    dict lappend placed_order $edge [list $name $placed_along]
}
close $released
dict for {edge pins} $released_order {
    set released_names [lmap pin [lsort -real -index 1 $pins] {lindex $pin 0}]
    set placed_names [lmap pin [lsort -integer -index 1 [dict get $placed_order $edge]] {lindex $pin 0}]
    if {$placed_names ne $released_names} {
        miss "the pins of the $edge edge are not in release 1.0's order"
    }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
if {$placed_pins == 0 || $placed_pins != $signal_pins} {
    miss "$released_pins places $placed_pins pins, and the block has $signal_pins signal pins"
}

set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
# clk_dsp enters beside its controller, which stands at the south edge's
# middle unless the replica column lies there.
set dsp_region [$block findRegion dsp_controller]
if {$dsp_region eq "NULL"} {
    miss "the dsp controller has no fence"
} else {
    set box [lindex [$dsp_region getBoundaries] 0]
    set dsp_middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [[$block findBTerm clk_dsp] getFirstPinLocation] ok x y
    if {abs($x - $dsp_middle_x) > 5 * $dbu} { miss "clk_dsp is [um [expr {$x - $dsp_middle_x}]] um from its controller's middle" }
    set middle_taken 0
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$inst_box yMin] < [$box yMax]
            && [$inst_box xMin] <= $die_middle_x && $die_middle_x <= [$inst_box xMax]} {
            set middle_taken 1
        }
    }
    if {abs($dsp_middle_x - $die_middle_x) > 5 * $dbu && !$middle_taken} {
        miss "the dsp controller is [um [expr {$dsp_middle_x - $die_middle_x}]] um from the middle of the south edge"
    }
}
foreach bterm [$block getBTerms] {
    if {[string match {fe_*} [$bterm getName]] || [string match {win_*} [$bterm getName]]} {
        lassign [$bterm getFirstPinLocation] ok x y
        if {abs($y - $die_middle_y) > 15 * $dbu} { miss "[$bterm getName] is [um [expr {$y - $die_middle_y}]] um from the middle of the west edge" }
    }
}
lassign [[$block findBTerm tck_scan] getFirstPinLocation] ok tck_x tck_y
foreach region [$block getRegions] {
    if {[$region getName] ni {dsp_controller smp_controller}} { continue }
    set box [lindex [$region getBoundaries] 0]
    set distance [um [expr {abs($tck_x - ([$box xMin] + [$box xMax]) / 2) + ([$box yMin] + [$box yMax]) / 2 - $tck_y}]]
    if {$distance > 55} { miss "tck_scan is $distance um from the [$region getName]" }
}

# supply layers: rails and straps only where the grid plan puts them, apart
# from the short landings of stacked vias
set strays {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < $dbu} { continue }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {M1 M2 M5 M6 M7 M8 M9}} { dict incr strays "[$net getName] on $layer" }
        }
    }
}
dict for {where count} $strays {
    miss "$count supply straps of $where"
}

# scan chains
source scripts/chain_rules.tcl

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: pass"
