# Libraries, views, netlist and constraints of the block

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# slow corner, macros last
set libraries [lsort [glob $lib_dir/asap7sc7p5t_*_SS_*.lib]]
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} elseif {[info exists ::env(LAYOUT_DEF)]} {
    read_def $::env(LAYOUT_DEF)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# one scene for each mode
# A constraint that names nothing only warns, so any warning while the
# constraints are read stops the flow.
foreach mode {func shift capture} {
    with_output_to_variable messages { read_sdc -mode $mode constraints/$mode.sdc }
    puts -nonewline $messages
    if {[string match *WARNING* $messages]} {
        error "constraints/$mode.sdc names objects that are not in the design"
    }
}
foreach mode {func shift capture} {
    define_scene ${mode}_ss -mode $mode -liberty $libraries
}
set_mode func

# Whether a pin's net is driven by a tie cell.
proc tied {pin_name} {
    set block [ord::get_db_block]
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set driver [[$iterm getNet] getFirstOutput]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# The spare flops have their clock pin on a tie cell, and the timer lists
# such a pin as unclocked. Those pins are taken out of the list, as sign-off
# takes them, and every other one stays.
proc without_tied_clocks {gaps} {
    set blocks {}
    foreach line [split $gaps \n] {
        if {[string match Warning:* $line] || [llength $blocks] == 0} {
            lappend blocks [list $line]
        } else {
            lset blocks end [linsert [lindex $blocks end] end $line]
        }
    }
    set kept {}
    foreach lines $blocks {
        if {![string match {*unclocked register*} [lindex $lines 0]]} {
            lappend kept {*}$lines
            continue
        }
        set pins [lsearch -all -inline -not -exact [lmap line [lrange $lines 1 end] {
            expr {[string trim $line] eq "" || [tied [string trim $line]] ? "" : $line}
        }] ""]
        if {[llength $pins]} {
            lappend kept [lindex $lines 0] {*}$pins
        }
    }
    join $kept \n
}

# Every mode must stay fully constrained: no unclocked register, port
# without a delay or endpoint without a check.
proc check_constraints {} {
    foreach mode {func shift capture} {
        set_mode $mode
        with_output_to_variable gaps {
            check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
        }
        set gaps [without_tied_clocks $gaps]
        if {[string match *Warning* $gaps]} {
            puts $gaps
            error "the $mode constraints leave paths untimed"
        }
    }
    set_mode func
}

# wires
# The platform leaves M8 and M9 without resistance, which the grid needs;
# these are the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
if {[info exists ::env(LAYOUT_DB)] || [info exists ::env(LAYOUT_DEF)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# cells
set_dont_use $dont_use
unset_dont_use $flops_kept
