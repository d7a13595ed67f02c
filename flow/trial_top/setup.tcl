# Libraries, views, netlist and constraints of the trial top

source flow/trial_top/settings.tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set sdc_dir $::env(SDC_DIR)
set views $::env(BLOCK_VIEWS)

# technology, cells and the block's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $views/$block_master.lef

# One mode a session
# The block has a timing model for each mode, and each model has arcs that
# the others lack (the test ports and the ring on tck_scan in shift, the
# fast clocks' port arcs in func and capture). A scene whose model differs
# from the linked one passes by every arc that the linked model lacks, so a
# session links the model of its own mode and times that mode alone. The
# stages repair the other modes in sessions of their own.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni $modes} {
    error "no mode $mode"
}

# The flow's sessions time the slow corner first and add the fast one; a
# report may take the fast corner alone.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]

# the kit's cells, then the block's model
set libraries [lsort [glob $lib_dir/asap7sc7p5t_*_[string toupper $corner]_*.lib]]
lappend libraries $views/${block_master}_${mode}_$corner.lib
foreach library $libraries {
    read_liberty $library
}

if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# the session's mode
# A constraint that names nothing only warns, so any warning while the
# constraints are read stops the flow.
with_output_to_variable messages { read_sdc -mode $mode $sdc_dir/$mode.sdc }
puts -nonewline $messages
if {[string match *WARNING* $messages]} {
    error "$sdc_dir/$mode.sdc names objects that are not in the design"
}
define_scene ${mode}_$corner -mode $mode -liberty $libraries
set_mode $mode

# The mode must stay fully constrained: no unclocked register, port without
# a delay or endpoint without a check.
proc check_constraints {} {
    with_output_to_variable gaps {
        check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
    }
    if {[string match *Warning* $gaps]} {
        puts $gaps
        error "the $::mode constraints leave paths untimed"
    }
}

# wires
# The platform leaves M8 and M9 without resistance, which the grid needs;
# these are the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
if {[info exists ::env(LAYOUT_DB)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# cells
set_dont_use $dont_use
unset_dont_use $flops_kept
