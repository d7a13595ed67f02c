# Clock trees, timing repair at both corners, and legal sites

source flow/setup.tcl
source flow/backend_settings.tcl
set out $::env(OUT)
set top $::env(TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_fast_scenes

# clock wires
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# trees
# The trees start at the controllers' outputs and at the ring mux. Built
# from the pins, the tree builder balanced the tck_scan net to the ring mux
# under the north edge against the two controllers, and so put ten buffers
# ahead of each controller, which count in shift insertion. The nets from
# the pins to the controllers get no tree.
# The memory clock pins stay on the root nets, so that the tree builder
# balances them with the registers. Hung by hand on the register leaves
# after the tree, the capture macros' write clocks came up to 80 ps after
# the clk_smp registers.

# The clock buffers are kept out of logic repair.
unset_dont_use $clock_buffers

# tck_scan to the ring mux
# In both test modes the route from the tck_scan pin to the ring mux counts
# in the ring tree's insertion, and it crosses the die. It gets a chain of
# root buffers at even steps on the straight line, which the legalizer then
# moves off the macros.
set tck_scan [$block findNet tck_scan]
lassign [[$block findBTerm tck_scan] getFirstPinLocation] found pin_x pin_y
set ring_mux [$block findInst [lindex $clock_roots 2]]
foreach iterm [$ring_mux getITerms] {
    if {[$iterm getNet] eq $tck_scan} {
        set load [get_pins [$ring_mux getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found load_x load_y
    }
}
set length [expr {(abs($load_x - $pin_x) + abs($load_y - $pin_y)) / double($dbu)}]
set steps [expr {int(ceil($length / $trunk_step))}]
for {set step 1} {$step < $steps} {incr step} {
    set x [expr {($load_x + ($pin_x - $load_x) * $step / double($steps)) / $dbu}]
    set y [expr {($load_y + ($pin_y - $load_y) * $step / double($steps)) / $dbu}]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $load -location [list $x $y] \
        -buffer_name tck_scan_ring -net_name tck_scan_ring]
    set load [get_pins [get_full_name $buffer]/A]
}
puts [format "tck_scan to the ring mux: %.0f um, %d buffers" $length [expr {$steps - 1}]]

# root buffers at the pins
# Each clock pin that reaches registers drives one root buffer beside it,
# so the port's weak driver sees a short net and the controllers' own
# registers are behind a buffer. For tck_scan the buffer drives both
# controllers and the ring's chain.
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]
foreach pin {clk_dsp clk_smp tck_scan} {
    lassign [[$block findBTerm $pin] getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu)}]
    insert_buffer -buffer_cell $clock_root_buffer -net $pin -location [list $x $y] \
        -buffer_name ${pin}_root -net_name ${pin}_root
}

# clock trees
# The lane clock gates get their trees first, so that the root trees see
# the delay behind each gate and balance the gated registers with the rest.
# A memory clock gate drives its macro's clock pin alone and gets no tree:
# it stands at the pin, and the root trees count its delay as they balance
# the pin with the registers. Built as a one-sink tree it got a buffer of
# about 30 ps behind it.
set gates {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_control.* [$inst getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        set drives_memory 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set drives_memory 1
            }
        }
        if {$drives_memory} {
            lappend memory_gates [$net getName]
        } else {
            lappend gates [$net getName]
        }
    }
}

# gates among their registers
# A lane's registers spread over up to 120 um of the core, and a gate left
# beside its enable logic at one end needed four buffer levels behind it; its
# latest register set the clk_dsp tree's shift insertion, 358.4 ps. Each gate
# moves to the median of its registers before its tree is built, and the
# placement is legalized again.
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
foreach name [concat $gates $memory_gates] {
    set xs {}
    set ys {}
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    set gate [[$net getFirstOutput] getInst]
    $gate setLocation [median $xs] [median $ys]
    $gate setPlacementStatus PLACED
}
detailed_placement
puts "clock gates moved to the median of their registers: [llength $gates], memory clock gates to their pins: [llength $memory_gates]"
set roots {}
foreach name $clock_roots {
    lappend roots [[[[$block findInst $name] findITerm Y] getNet] getName]
}

clock_tree_synthesis -clk_nets $gates -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_max_diameter $clock_cluster_diameter \
    -sink_clustering_size $clock_cluster_size -apply_ndr none
clock_tree_synthesis -clk_nets $roots -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_max_diameter $clock_cluster_diameter \
    -sink_clustering_size $clock_cluster_size -apply_ndr none
repair_clock_nets
set_dont_use $clock_buffers
global_connect

# trunk wiring rule
# The nets between tree cells get double spacing on the clock layers. The
# router kept a rule of double width too at the least width, and then
# dropped its spacing as well. Leaf nets reach the register pins
# on the lower layers and keep the default rule, which would cost the most
# tracks there.
create_ndr -name clock_trunk -spacing [list $clock_rule_layers *2]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock nets with the trunk rule: $trunks"

read_constraints_with_tree
source flow/scan_restitch.tcl
estimate_parasitics -placement
stage_report $out cts_before_repair

# repair
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report $out cts
write_db $out/$top.odb
write_def $out/$top.def
