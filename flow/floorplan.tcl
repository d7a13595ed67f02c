# Floorplan: outline, macros, controllers, pins, taps, spare cells, power grid and scan flops

source flow/setup.tcl
set out $::env(OUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

check_constraints

# core size
# Flops are counted as the scan flop that replaces them, so the size is the
# one that the netlist gives after the swap. The core is as near 3:2 as the
# row grid allows, at least as tall as the capture columns, and its width
# then gives the area to within one site.
set scan_master [$db findMaster $scan_cell]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flops 0
set netlist_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr netlist_cells
    if {[string match DFF* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach library [$db getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set sized_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
# The height is a whole number of height steps, so that the memories flush
# with the north edge land on the grid that macro placement snaps to.
set step_rows [expr {round($height_step / $row_height)}]
set core_steps [expr {round(sqrt($sized_area / $core_ratio) / $height_step)}]
set core_steps [expr {max($core_steps, int(ceil($least_core_height / $height_step)))}]
set core_rows [expr {$core_steps * $step_rows}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {round($sized_area / $core_height / $site_width)}]
set sized_core [list $core_sites $core_rows]
if {[info exists held_core]} {
    lassign $held_core core_sites core_rows
    set core_height [expr {$core_rows * $row_height}]
}
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set core_area [expr {$core_width * $core_height}]

# macros
proc macros_of {prefix master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $prefix.* [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Capture field: the west columns face each other across a channel, and so
# do the east columns. Macro 2s of a channel sits opposite macro 2s+1, so a
# stream's two halves meet in the same channel row.
set capture_master [$db findMaster fakeregfile_128x64]
set capture_width [expr {[$capture_master getWidth] / double($dbu)}]
set capture_height [expr {[$capture_master getHeight] / double($dbu)}]
set field_left [expr {$core_left + $west_strip}]
set column_x [list $field_left \
    [expr {$field_left + $capture_width + $channel_width}] \
    [expr {$field_left + 2 * $capture_width + $channel_width}] \
    [expr {$field_left + 3 * $capture_width + 2 * $channel_width}]]
set field_right [expr {[lindex $column_x 3] + $capture_width}]
foreach channel {u_capture_west u_capture_east} first_column {0 2} {
    set macros [macros_of $channel fakeregfile_128x64]
    if {[llength $macros] != 8} {
        error "$channel has [llength $macros] capture macros, not 8"
    }
    foreach inst $macros {
        regexp {\[(\d+)\][^\[]*$} [string map {\\ {}} [$inst getName]] -> index
        set column [expr {$first_column + $index % 2}]
        set orientation [expr {$index % 2 ? "R0" : "MY"}]
        set y [expr {$core_bottom + ($index / 2) * $capture_height}]
        place_at $inst [lindex $column_x $column] $y $orientation
    }
}

# Replicas on the lanes' west side, pins east; energy and ephemeris
# memories in the east strip, pins west.
set replicas [macros_of u_correlator fakeram_256x64]
set replica_master [$db findMaster fakeram_256x64]
set replica_height [expr {[$replica_master getHeight] / double($dbu)}]
set replica_width [expr {[$replica_master getWidth] / double($dbu)}]
set replica_x [expr {round(($field_right + $field_to_replicas) / 0.054) * 0.054}]
place_at [lindex $replicas 0] $replica_x $core_bottom MY
place_at [lindex $replicas 1] $replica_x [expr {$core_top - $replica_height}] MY
set east_x [expr {round(($core_right - $east_to_macros - $replica_width) / 0.054) * 0.054}]
place_at [lindex [macros_of u_sinr_unit fakeram7_128x64] 0] $east_x $core_bottom R0
place_at [lindex [macros_of u_sequencer fakeram_256x64] 0] $east_x [expr {$core_top - $replica_height}] R0

# Rows above the capture columns would be too short for taps, so the strip
# is blocked and its rows are cut before the taps go in.
set field_top [expr {$core_bottom + 4 * $capture_height}]
if {$core_top - $field_top - $macro_halo < $narrow_strip} {
    set strip_left [expr {$field_left - $macro_halo}]
    set strip_right [expr {$field_right + $macro_halo}]
    set strip_bottom [expr {$core_bottom + ceil(($field_top - $core_bottom) / 0.27) * 0.27}]
    create_blockage -region [list $strip_left $strip_bottom $strip_right $core_top]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < round($strip_bottom * $dbu) || [$box xMin] >= round($strip_right * $dbu) || [$box xMax] <= round($strip_left * $dbu)} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set name [$row getName]
        set pieces [list [list $x [expr {int(floor(($strip_left * $dbu - $x) / $site_width))}]]]
        set right_x [expr {int(ceil(($strip_right * $dbu - $x) / $site_width)) * $site_width + $x}]
        lappend pieces [list $right_x [expr {([$box xMax] - $right_x) / $site_width}]]
        odb::dbRow_destroy $row
        foreach piece $pieces suffix {west east} {
            lassign $piece start count
            if {$count > 0} {
                odb::dbRow_create $block ${name}_$suffix $site $start $y $orient HORIZONTAL $count $site_width
            }
        }
    }
}

# clock controllers and the ring's test mux
# Their cells are fenced beside the pin of their clock, so that the tree
# starts where the clock enters.
proc snap {value step} {
    expr {round($value / $step) * $step}
}

# An exclusive region on the site grid; gives its left, bottom, right and top.
proc fence_box {name left bottom width height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set left [snap $left 0.054]
    set bottom [snap $bottom 0.27]
    set right [snap [expr {$left + $width}] 0.054]
    set top [snap [expr {$bottom + $height}] 0.27]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    $region setRegionType EXCLUSIVE
    list $left $bottom $right $top
}

proc fence {name pattern left bottom width height} {
    set block [ord::get_db_block]
    lassign [fence_box $name $left $bottom $width $height] left bottom right top
    set region [$block findRegion $name]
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
    return [expr {($left + $right) / 2}]
}

set smp_controller_x [fence smp_controller u_clock_control.u_smp_controller.* \
    [expr {$field_left - $macro_halo - $controller_box}] $core_bottom $controller_box $controller_box]
set middle [expr {$die_width / 2}]
set dsp_left [expr {max($middle - $controller_box / 2, $field_right + $macro_halo)}]
# In a wider core the middle falls on the replica column, so the controller
# stays in the gap west of it, as near the tck_scan pin as in the block.
set dsp_shift 0.0
if {$dsp_left + $controller_box > $replica_x} {
    set dsp_shift [expr {$replica_x - $macro_halo - $controller_box - $dsp_left}]
    set dsp_left [expr {$dsp_left + $dsp_shift}]
}
set dsp_controller_x [fence dsp_controller u_clock_control.u_dsp_controller.* \
    $dsp_left $core_bottom $controller_box $controller_box]
set ring_left [expr {$replica_x + $replica_width + $macro_halo}]
set ring_right [expr {$east_x - $macro_halo}]
set ring_middle [expr {($ring_left + $ring_right) / 2}]
fence ring_mux u_clock_control.u_ring_mux.* [expr {$ring_middle - 1.08}] [expr {$core_top - 1.08}] 2.16 1.08

# pins
# Every signal pin keeps release 1.0's layer, shape and order along its
# edge, and no pin is left to the pin placer. A pin moves from release 1.0's
# place with what it serves, by whole tracks of its layer: clk_smp and
# rst_smp_n stay at the south end of the west edge, tck_scan stays midway
# between the controllers, clk_dsp goes with its controller where that leaves
# the middle, the north pins move with the ring's mux, and the rest keep
# their offset from the middle of their edge.
lassign $released_core released_width released_height
set released_middle [expr {$released_width / 2 + $core_margin}]
set released_dsp_left [expr {max($released_middle - $controller_box / 2, $field_right + $macro_halo)}]
set released_east_x [expr {round(($core_margin + $released_width - $east_to_macros - $replica_width) / 0.054) * 0.054}]
set moves [dict create \
    middle_x [expr {($core_width - $released_width) / 2}] \
    middle_y [expr {($core_height - $released_height) / 2}] \
    controllers [expr {([snap $dsp_left 0.054] - [snap $released_dsp_left 0.054]) / 2}] \
    ring [expr {($east_x - $released_east_x) / 2}]]
set released_die_width [expr {$released_width + 2 * $core_margin}]
set released_die_height [expr {$released_height + 2 * $core_margin}]
set released [open $released_pins]
foreach line [split [read $released] \n] {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} $line \
        -> name layer x y width height]} {
        continue
    }
    set pitch [expr {[[[$db getTech] findLayer $layer] getPitch] / double($dbu)}]
    if {$x < $width} {
        set move [expr {$name in {clk_smp rst_smp_n} ? 0.0 : [dict get $moves middle_y]}]
        set y [expr {$y + round($move / $pitch) * $pitch}]
    } elseif {$x > $released_die_width - $width} {
        set x [expr {$x + $die_width - $released_die_width}]
        set y [expr {$y + round([dict get $moves middle_y] / $pitch) * $pitch}]
    } elseif {$y < $height} {
        set move [dict get $moves [expr {$name eq "tck_scan" ? "controllers" : "middle_x"}]]
        if {$name eq "clk_dsp"} {
            set move [expr {$move + $dsp_shift}]
        }
        set x [expr {$x + round($move / $pitch) * $pitch}]
    } else {
        set y [expr {$y + $die_height - $released_die_height}]
        set x [expr {$x + round([dict get $moves ring] / $pitch) * $pitch}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
close $released
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin in $released_pins"
    }
}

# The clock pins must still stand where their trees start, beside the
# controllers' fences and the ring mux.
set clock_pins [list \
    clk_smp 0 [expr {$core_bottom + 1.0}] \
    clk_dsp [expr {$middle + $dsp_shift}] 0 \
    tck_scan [expr {($smp_controller_x + $dsp_controller_x) / 2}] 0 \
    clk_ring $ring_middle $die_height]
foreach {pin x y} $clock_pins {
    lassign [[$block findBTerm $pin] getFirstPinLocation] found pin_x pin_y
    set offset [expr {hypot($pin_x / double($dbu) - $x, $pin_y / double($dbu) - $y)}]
    if {$offset > 0.5} {
        error [format "%s is %.2f um from where its tree starts, (%.2f, %.2f)" $pin $offset $x $y]
    }
}

# taps
# Rows are cut around the macros' halos; pieces too short for a tap drop out.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# utilization with the taps
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr taps
    }
}
set start_utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set sizing [open $out/sizing.rpt w]
puts $sizing [format "cells after scan mapping      %10.1f um2 (%d cells, %d flops as %s)" $cell_area $netlist_cells $flops $scan_cell]
puts $sizing [format "taps and endcaps              %10.1f um2 (%d cells, %.2f %% of the core)" $tap_area $taps [expr {100 * $tap_area / $core_area}]]
puts $sizing [format "macros                        %10.1f um2" $macro_area]
puts $sizing [format "core                          %10.3f x %.3f um, %d rows of %d sites, ratio %.3f" \
    $core_width $core_height $core_rows $core_sites [expr {$core_width / $core_height}]]
puts $sizing [format "die                           %10.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
if {[info exists held_core]} {
    puts $sizing [format "sized from the netlist        %10d rows of %d sites, held at %d rows of %d sites" \
        [lindex $sized_core 1] [lindex $sized_core 0] $core_rows $core_sites]
}
puts $sizing [format "utilization                   %10.2f %% of cells, taps and macros" [expr {100 * $start_utilization}]]
close $sizing
# A held core cannot follow the netlist, so its start is left to the sizing
# check.
if {![info exists held_core] && abs($start_utilization - $utilization) > $utilization_tolerance} {
    error [format "the core starts at %.2f %% with its taps, not %.1f %%: the tap share of %.2f %% is off" \
        [expr {100 * $start_utilization}] [expr {100 * $utilization}] [expr {100 * $tap_share}]]
}

# lane field of a level with two stacks of lanes
if {[info exists lane_stacks]} {
    set lane_field_step boxes
    source flow/lane_field.tcl
}

source flow/spares.tcl

# The swap replaces instances, so the constraints that name them are dropped
# for the rest of this session; placement reads the constraints again.
source flow/scan_swap.tcl

# write stage of each capture unit
# A unit's write registers drive the write pins of its eight macros, which
# all face the unit's own channel. Left to the placer, the east unit's
# registers went into the west channel, so their nets crossed two macros on
# M6 and came down onto the pin edge of macros 0, 2, 4 and 6 through the M5
# track beside it, where two adjacent pins were left with M5 end-of-line
# violations. The registers are fenced in the middle of their own channel,
# after the swap, which makes the flops anew.
foreach unit {u_capture_west u_capture_east} first_column {0 2} {
    set stage_area 0.0
    foreach inst [$block getInsts] {
        if {[string match $unit.write_* [$inst getName]]} {
            set master [$inst getMaster]
            set stage_area [expr {$stage_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    set stage_height [expr {$stage_area / $write_stage_density / $write_stage_width}]
    set stage_left [expr {[lindex $column_x $first_column] + $capture_width + ($channel_width - $write_stage_width) / 2}]
    set stage_bottom [expr {$core_bottom + 2 * $capture_height - $stage_height / 2}]
    fence ${unit}_write $unit.write_* $stage_left $stage_bottom $write_stage_width $stage_height
}
if {[info exists lane_stacks]} {
    set lane_field_step members
    source flow/lane_field.tcl
}
source flow/pdn.tcl

# macro halos
# They are set after the grid, because the grid builder drops a memory's
# straps wherever the halos of abutted macros overlap, which left the
# capture macros without straps along every abutted edge.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($macro_halo * $dbu)}]
        $inst setHalo $halo $halo $halo $halo
    }
}

# legal macros and a connected grid
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        error "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < round($core_left * $dbu) || [$box yMin] < round($core_bottom * $dbu)
        || [$box xMax] > round($core_right * $dbu) || [$box yMax] > round($core_top * $dbu)} {
        error "$name lies outside the core"
    }
    foreach other $macro_boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            error "$name overlaps $other_name"
        }
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
