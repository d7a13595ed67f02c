# Insertion delay and skew of each clock tree, by mode and corner

set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set insertion_limit 350.0
set skew_limit 80.0
set modes {func shift capture}
set memories {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

# Each tree starts at one root cell, and each mode puts one clock on it.
set trees {
    dsp  u_clock_control.u_dsp_controller.u_mode_mux.u_cell {func clk_dsp shift tck_scan capture clk_dsp}
    smp  u_clock_control.u_smp_controller.u_mode_mux.u_cell {func clk_smp shift tck_scan capture clk_smp}
    ring u_clock_control.u_ring_mux.u_cell                  {func clk_ring shift tck_scan capture tck_scan}
}

# layout and libraries
# The first library read sets the time unit, so the memories, in ns, come last.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $platform/lef/$lef.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
set memory_libraries [lmap memory $memories { string cat $platform/lib/NLDM/$memory.lib }]
set corners [dict create]
foreach corner {ss ff} {
    set files [lsort [glob $lib_dir/asap7sc7p5t_*_[string toupper $corner]_*.lib]]
    foreach library $files {
        read_liberty $library
    }
    dict set corners $corner [concat $files $memory_libraries]
}
foreach library $memory_libraries {
    read_liberty $library
}
read_def $::env(DEF)
set block [ord::get_db_block]

# one scene for each mode and corner, with the built tree
foreach mode $modes {
    set_mode $mode
    dict for {corner files} $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $files
    }
}
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# parasitics
# A routed layout is extracted; a placed one gets the flow's estimate.
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(REPORT)] clock_tree.spef]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Sinks, sorted by the root that their clock passes through buffers and
# clock gates. Registers that no root drives sit in the controllers, on the
# pins' own nets.
proc root_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match u_clock_control.*.u_cell [$inst getName]] && [string match AO22* $master]} {
            return [$inst getName]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return ""
        }
    }
}

set sinks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set pin_names {clk rclk wclk}
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
        set pin_names {CLK}
    } else {
        continue
    }
    foreach pin_name $pin_names {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set root [root_of $iterm]
        if {$root eq ""} {
            set root controller
        }
        dict lappend sinks $root [get_pins [string map {\\ {}} [$inst getName]]/$pin_name]
    }
}
foreach {tree root clocks} $trees {
    if {![dict exists $sinks $root]} {
        puts "ERROR: no register or memory clock pin is driven through $root"
        exit 1
    }
}

# The latest arrival of the clock's rising edge at a pin in one scene, or
# nothing; clock * takes any clock.
proc arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set latest ""
    foreach {match name late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
        if {$clock ne "*" && $name ne $clock} {
            continue
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    return $latest
}

# table
set lines {}
lappend lines [format "%-8s %-6s %-11s %-9s %6s %10s %10s %9s  %s" mode corner tree clock sinks \
    "min (ps)" "max (ps)" "skew (ps)" result]
set extremes {}
set misses 0
set measured 0
foreach mode $modes {
    set_mode $mode
    foreach corner [dict keys $corners] {
        set scene ${mode}_$corner
        foreach {tree root clocks} $trees {
            set clock [dict get $clocks $mode]
            set times {}
            set missing 0
            foreach pin [dict get $sinks $root] {
                set time [arrival $pin $clock $scene]
                if {$time eq ""} {
                    incr missing
                    continue
                }
                if {![llength $times] || $time < $low} {
                    set low $time
                    set earliest $pin
                }
                if {![llength $times] || $time > $high} {
                    set high $time
                    set latest $pin
                }
                lappend times $time
            }
            if {$missing || ![llength $times]} {
                lappend lines [format "%-8s %-6s %-11s %-9s %6d %10s %10s %9s  FAIL (%d pins without a clock arrival)" \
                    $mode $corner $tree $clock [llength [dict get $sinks $root]] - - - $missing]
                incr misses
                continue
            }
            lappend extremes [format "%-8s %-6s %-5s earliest %s, latest %s" $mode $corner $tree \
                [get_full_name $earliest] [get_full_name $latest]]
            set skew [expr {$high - $low}]
            set result PASS
            if {$high > $insertion_limit || $skew > $skew_limit} {
                set result FAIL
                incr misses
            }
            lappend lines [format "%-8s %-6s %-11s %-9s %6d %10.1f %10.1f %9.1f  %s" \
                $mode $corner $tree $clock [llength $times] $low $high $skew $result]
            incr measured
        }
    }
}
# The controllers' own registers run on the pins' nets, ahead of the
# trees, and only their insertion is judged.
foreach mode $modes {
    set_mode $mode
    foreach corner [dict keys $corners] {
        set high 0.0
        set count 0
        foreach pin [dict get $sinks controller] {
            set time [arrival $pin * ${mode}_$corner]
            if {$time ne ""} {
                set high [expr {max($high, $time)}]
                incr count
            }
        }
        set result [expr {$high > $insertion_limit || $count == 0 ? "FAIL" : "PASS"}]
        if {$result eq "FAIL"} {
            incr misses
        }
        lappend lines [format "%-8s %-6s %-11s %-9s %6d %10s %10.1f %9s  %s" $mode $corner controllers pins $count - $high - $result]
    }
}

# memory clock pins
# Each memory clock pin's latency beside the registers that launch into the
# memory on that pin and those that capture what it reads, on the same
# tree, so that the gates' balance can be read pin by pin.
set memory_ports {
    fakeregfile_128x64 {wclk {wen_in waddr_in* wdata_in* wmask_in*} {} rclk {ren_in raddr_in*} {rdata_out*}}
    fakeram_256x64     {clk {ce_in we_in addr_in* wd_in*} {rd_out*}}
    fakeram7_128x64    {clk {ce_in we_in addr_in* wd_in*} {rd_out*}}
}
proc register_clock_pins {pins} {
    set clock_pins {}
    foreach pin $pins {
        set inst [$::block findInst [string range [get_full_name $pin] 0 [string last / [get_full_name $pin]]-1]]
        if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend clock_pins [get_full_name [get_pins [string map {\\ {}} [$inst getName]]/CLK]]
        }
    }
    return [get_pins [lsort -unique $clock_pins]]
}
set memory_rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $memory_ports $master]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {clock_pin inputs outputs} [dict get $memory_ports $master] {
        set data_in [get_pins [lmap port $inputs { string cat $name/$port }]]
        set launch [register_clock_pins [get_fanin -to $data_in -flat -startpoints_only]]
        set capture {}
        if {[llength $outputs]} {
            set data_out [get_pins [lmap port $outputs { string cat $name/$port }]]
            set capture [register_clock_pins [get_fanout -from $data_out -flat -endpoints_only]]
        }
        set gate_pin ""
        set driver [[[$inst findITerm $clock_pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate_pin [get_pins [string map {\\ {}} [[$driver getInst] getName]]/CLK]
        }
        lappend memory_rows [list $name/$clock_pin $launch $capture $gate_pin]
    }
}
proc spread {pins clock scene} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin $clock $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return [list none 0]
    }
    set times [lsort -real $times]
    return [list [format "%.1f-%.1f" [lindex $times 0] [lindex $times end]] [llength $times]]
}
# the greatest rising slew at a pin in one scene
proc rise_slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 1 $pin }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v} $text match slew]} {
        error "no rising slew in: $text"
    }
    return $slew
}
set memory_lines {}
lappend memory_lines [format "%-8s %-6s %-46s %9s %9s %9s %15s %6s %15s %6s" mode corner "memory clock pin" "pin (ps)" \
    "gate (ps)" "slew (ps)" "launch (ps)" flops "capture (ps)" flops]
foreach mode $modes {
    set_mode $mode
    foreach corner [dict keys $corners] {
        set scene ${mode}_$corner
        foreach row $memory_rows {
            lassign $row pin_name launch capture gate_pin
            set pin [get_pins $pin_name]
            set time [arrival $pin * $scene]
            set gate_delay -
            if {$gate_pin ne "" && $time ne ""} {
                set gate_delay [format %.1f [expr {$time - [arrival $gate_pin * $scene]}]]
            }
            if {$time eq ""} {
                lappend memory_lines [format "%-8s %-6s %-46s %9s  FAIL (no clock arrival)" $mode $corner $pin_name -]
                incr misses
                continue
            }
            lassign [spread $launch * $scene] launch_range launch_count
            lassign [spread $capture * $scene] capture_range capture_count
            lappend memory_lines [format "%-8s %-6s %-46s %9.1f %9s %9.1f %15s %6d %15s %6d" $mode $corner $pin_name $time \
                $gate_delay [rise_slew $pin $scene] $launch_range $launch_count $capture_range $capture_count]
        }
    }
}

# worst slew at the sinks, the largest of every mode and corner
set slews {}
foreach {tree root clocks} $trees {
    set worst 0.0
    foreach pin [dict get $sinks $root] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
    }
    lappend slews [format "%-5s worst sink slew %.1f ps at %s" $tree $worst [get_full_name $worst_pin]]
}

set text [join $lines \n]
append text "\n\n[join $memory_lines \n]\n"
append text "\n[join $extremes \n]\n"
append text "\n[join $slews \n]\n"
append text "\n[expr {$routed ? "extracted" : "estimated"}] parasitics; limits $insertion_limit ps insertion, $skew_limit ps skew\n"
append text [expr {$misses ? "clock trees: $misses misses\n" : "clock trees: PASS\n"}]
puts -nonewline $text
if {[info exists ::env(REPORT)]} {
    set report [open $::env(REPORT) w]
    puts -nonewline $report $text
    close $report
}
if {$misses || !$measured} {
    exit 1
}
