# Trial top clock trees: root buffers at the pins, trunks to the neighbours'
# controllers and ring mux, their trees, balance to the block, and repair

source flow/trial_top/setup.tcl
source flow/trial_top/backend.tcl
set out $::env(OUT)
set top $::env(TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_fast_scene
set_wire_rc -clock -layer $clock_wire_layer
unset_dont_use $clock_buffers

# Buffers at even steps along a route from a pin of the top to the given
# loads, through waypoints that keep the route off the block; the legalizer
# then moves each buffer onto the nearest free site.
proc trunk {name source_pin loads waypoints} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findBTerm $source_pin] getFirstPinLocation] found x y
    set points [list [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] {*}$waypoints [pin_location [lindex $loads 0]]]
    set points [lreverse $points]
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set steps [expr {int(ceil($length / $::trunk_step))}]
    set added 0
    for {set step 1} {$step < $steps} {incr step} {
        set left [expr {$length * $step / double($steps)}]
        for {set i 1} {$i < [llength $points]} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] x0 y0
            lassign [lindex $points $i] x1 y1
            set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $piece} {
                break
            }
            set left [expr {$left - $piece}]
        }
        set share [expr {$piece > 0 ? $left / $piece : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        set buffer [insert_buffer -buffer_cell $::clock_root_buffer -load_pins [get_pins $loads] -location [list $x $y] \
            -buffer_name ${name}_trunk -net_name ${name}_trunk]
        set loads [list [get_full_name $buffer]/A]
        incr added
    }
    puts [format "trunk %-16s %5.0f um, %d buffers" $name $length $added]
}

# trunks
# clk_dsp and tck_scan reach the host's controller along the south edge and
# up the channel east of the block; tck_scan reaches the ring mux the same
# way and the front end's controller along the south edge and up the west
# side. The pins' own buffers come after, so each trunk starts at one.
lassign [pin_location [lindex [net_loads u_host.u_controller.u_mode_mux.u_cell/B1 *] 0]] host_x host_y
set rlm_box [[$block findInst $block_instance] getBBox]
set east_channel [expr {([$rlm_box xMax] / double($dbu) + [[$block getCoreArea] xMax] / double($dbu)) / 2}]
set west_channel [expr {[$rlm_box xMin] / double($dbu) - $macro_halo - 2.0}]
set south_channel [expr {[$rlm_box yMin] / double($dbu) / 2}]
set north_channel [expr {([$rlm_box yMax] / double($dbu) + [[$block getCoreArea] yMax] / double($dbu)) / 2}]
lassign [pin_location u_ring.u_mux.u_cell/A1] ring_x ring_y

trunk smp_front_end clk_smp [net_loads u_front_end.u_controller.u_mode_mux.u_cell/B1 u_front_end.*] {}
trunk dsp_host clk_dsp [net_loads u_host.u_controller.u_mode_mux.u_cell/B1 u_host.*] \
    [list [list $east_channel $south_channel]]
trunk scan_front_end tck_scan [net_loads u_front_end.u_controller.u_scan_gate.u_cell/CLK u_front_end.*] \
    [list [list $west_channel $south_channel]]
trunk scan_host tck_scan [net_loads u_host.u_controller.u_scan_gate.u_cell/CLK u_host.*] \
    [list [list $east_channel $south_channel]]
trunk scan_ring tck_scan u_ring.u_mux.u_cell/A1 \
    [list [list $east_channel $south_channel] [list $east_channel $north_channel]]

# root buffers at the pins
# Each clock pin drives one buffer beside it, which drives the block's clock
# pin and the trunks; so the block's pin is one buffer from the top's. The
# scan pipeline gets a root of its own, for its tree.
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]
foreach pin {clk_dsp clk_smp clk_ring tck_scan} {
    lassign [[$block findBTerm $pin] getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu)}]
    insert_buffer -buffer_cell $clock_root_buffer -net $pin -location [list $x $y] \
        -buffer_name ${pin}_root -net_name ${pin}_root
}
set scan_clocks [lmap pin [neighbour_clock_pins scan] {get_full_name $pin}]
lassign [pin_location [lindex $scan_clocks 0]] x y
set scan_root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $scan_clocks] -location [list $x $y] \
    -buffer_name scan_root -net_name scan_clock]
set scan_clock [get_full_name [get_nets -of_objects [get_pins [get_full_name $scan_root]/Y]]]
detailed_placement

# neighbours' trees
set roots {}
foreach {neighbour cell} $neighbour_roots {
    lappend roots [[[[$block findInst $cell] findITerm Y] getNet] getName]
}
lappend roots $scan_clock
clock_tree_synthesis -clk_nets $roots -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_max_diameter $clock_cluster_diameter \
    -sink_clustering_size $clock_cluster_size -apply_ndr none
# A root that still drives registers directly gets one buffer, so that
# every neighbour has a tree.
foreach root $roots {
    set direct 0
    foreach iterm [[$block findNet $root] getITerms] {
        if {[$iterm isInputSignal] && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        set driver [[$block findNet $root] getFirstOutput]
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell $clock_root_buffer -net $root -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${root}_tree -net_name ${root}_tree
        puts "$root: one buffer added for a tree"
    }
}
repair_clock_nets
detailed_placement

# balance to the block, functional mode
read_constraints_with_tree
set balance [open $out/balance_tree.rpt w]
foreach neighbour {front_end host ring} {
    puts $balance [balance $neighbour [balance_loads $neighbour]]
}
close $balance
set_dont_use $clock_buffers
detailed_placement
global_connect

# trunk wiring rule
# The nets between tree cells get double spacing on the clock layers.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

estimate_parasitics -placement
stage_report $out cts_before_repair {ss ff}

# repair
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
check_fences

estimate_parasitics -placement
stage_report $out cts {ss ff}
write_db $out/$top.odb
write_def $out/$top.def
