# scan_en from its pin to every pin that takes it, against the edge that uses it

# The change comes this long after the mean arrival of tck_scan at the
# registers, as for the other test ports. A larger value may be given to see
# the check fail; a smaller one would relax the specification's budget.
set outside 2500
if {[info exists ::env(SCAN_EN_OUTSIDE)] && $::env(SCAN_EN_OUTSIDE) ne ""} {
    set outside $::env(SCAN_EN_OUTSIDE)
}
if {![string is double -strict $outside] || $outside < 2500} {
    puts "scan_en budget FAIL: SCAN_EN_OUTSIDE must be at least 2500 ps, not '$outside'"
    exit 1
}

source flow/backend_settings.tcl
source flow/setup.tcl
define_fast_scenes
read_spef $::env(SPEF)
read_constraints_with_tree
set block [ord::get_db_block]
set failures {}

# tree of the port
# Buffers and inverters are passed through, and every other input on the
# tree is a pin that takes scan_en.
set port_term [$block findBTerm scan_en]
if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
    puts "scan_en budget FAIL: no scan_en port or net in $::env(LAYOUT_DB)"
    exit 1
}
set tree_nets [dict create]
set nets [list [$port_term getNet]]
set loads {}
set tree_cells 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $tree_nets [$net getName]]} {
        continue
    }
    dict set tree_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
            incr tree_cells
            lappend nets [[$inst findITerm Y] getNet]
            continue
        }
        lappend loads $iterm
    }
}

# pins by class
# A scan flop or clock gate belongs to the domain of the clock that reaches
# it in func. The controllers sample scan_en on tck_scan in every mode.
set_mode func
proc domain_of {inst_name} {
    set clocks [get_property [get_pins -quiet $inst_name/CLK] clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name [lindex $clocks 0]]
}

set classes [dict create]
set pin_objects [dict create]
foreach iterm $loads {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^u_clock_control\.u_(dsp|smp)_controller\.fast_select} $name] && $pin eq "D"} {
        set class "controller selects"
    } elseif {[regexp {^u_clock_control\.u_(dsp|smp)_controller\.u_scan_gate\.u_cell$} $name] && $pin eq "ENA"} {
        set class "controller gates"
    } elseif {[string match SDF* $master] && $pin eq "SE"} {
        set class "scan flops [domain_of $name]"
    } elseif {[string match ICG* $master] && $pin eq "SE"} {
        set class "clock gates [domain_of $name]"
    } else {
        lappend failures "$name/$pin ($master) takes scan_en and is of no known class"
        continue
    }
    if {[string match "* " $class]} {
        lappend failures "$name has no single functional clock"
        continue
    }
    set pin_object [get_pins [$iterm getName]]
    dict set pin_objects [get_full_name $pin_object] $pin_object
    dict lappend classes $class [get_full_name $pin_object]
}
foreach class {"controller selects" "controller gates"} {
    set count [expr {[dict exists $classes $class] ? [llength [dict get $classes $class]] : 0}]
    if {$count != 2} {
        lappend failures "$count $class on the scan_en tree, not 2"
    }
}

# every scan enable on the tree
# A spare flop has its clock and scan enable tied. A memory clock gate keeps
# its test enable low and drives only its macro, and the controllers' own
# gates take scan_en on ENA instead, which is classed above.
proc driven_by_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}
proc drives_macros_only {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
        incr sinks
    }
    expr {$sinks > 0}
}

set spare_flops 0
set memory_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match SDF* $master] && ![string match ICG* $master]} {
        continue
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL" && [dict exists $tree_nets [$enable getName]]} {
        continue
    }
    if {[string match SDF* $master] && [driven_by_tie $enable] && [driven_by_tie [[$inst findITerm CLK] getNet]]} {
        incr spare_flops
    } elseif {[string match ICG* $master] && [driven_by_tie $enable] && [drives_macros_only $inst]} {
        incr memory_gates
    } elseif {[string match ICG* $master] && [driven_by_tie $enable] && [string match u_clock_control.u_*_controller.* $name]} {
        continue
    } else {
        lappend failures "$name ($master) has its scan enable off the scan_en tree"
    }
}

# shift timing with scan_en free
# The shift constraints hold scan_en at 1. Here the port is freed in that
# mode alone, where tck_scan reaches every tree, and gets the test ports'
# budget. The controllers' selects stay fixed by their own case analysis, so
# the clocks take the same ways as in sign-off.
set_mode shift
set port [get_ports scan_en]
unset_case_analysis $port
source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival tck_scan]
set_input_delay {*}$test_reference -max $outside $port
set_input_delay {*}$test_reference -min 0 $port

set all_pins [concat {*}[dict values $classes]]
if {![llength $all_pins]} {
    puts "scan_en budget FAIL: no pin takes scan_en"
    exit 1
}

# Slack, arrival and required time of the worst path into each pin, by the
# pin's full name. Path objects go stale once an exception is added.
proc worst_paths {scene delay pins} {
    set found [dict create]
    set objects [lmap pin $pins { dict get $::pin_objects $pin }]
    set paths [find_timing_paths -scenes $scene -from [get_ports scan_en] -to $objects -path_delay $delay \
        -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set figures [list [get_property $path slack] [get_property $path arrival] [get_property $path required]]
        if {![dict exists $found $end] || [lindex $figures 0] < [lindex [dict get $found $end] 0]} {
            dict set found $end $figures
        }
    }
    return $found
}

# Worst path of a class: {slack arrival required pin}, or empty where a pin
# of the class has no path.
proc worst_of {paths pins} {
    set worst {}
    foreach pin $pins {
        if {![dict exists $paths $pin]} {
            return {}
        }
        set figures [dict get $paths $pin]
        if {![llength $worst] || [lindex $figures 0] < [lindex $worst 0]} {
            set worst [list {*}$figures $pin]
        }
    }
    return $worst
}

set shift_setup [worst_paths shift_ss max $all_pins]
set hold_ss [worst_paths shift_ss min $all_pins]
set hold_ff [worst_paths shift_ff min $all_pins]

# The tree delay counts from the arrival at the port itself.
set launch ""
set first [lindex [find_timing_paths -scenes shift_ss -from $port -path_delay max] 0]
if {$first ne ""} {
    set point [lindex [get_property $first points] 0]
    if {[get_full_name [get_property $point pin]] eq "scan_en"} {
        set launch [get_property $point arrival]
    }
}
if {$launch eq ""} {
    puts "scan_en budget FAIL: no timed path starts at the scan_en port"
    exit 1
}

# capture deadline
# After scan_en falls, a controller takes the fall at the next falling edge
# of tck_scan, and its synchronizer, pulse counter and gate let the first
# fast pulse through no earlier than three fast cycles later. scan_en must be
# settled at the scan flops and clock gates of that domain by then. The
# deadline leaves out the controller's own delays and the tree behind it,
# which only make the pulse later, and takes off both clocks' setup
# uncertainty.
set half_period [expr {[get_property [get_clocks tck_scan] period] / 2.0}]
# setup uncertainty of the constraints
set uncertainty [dict create tck_scan 300 clk_dsp 21.4 clk_smp 30]
set first_pulse [dict create]
foreach clock {clk_dsp clk_smp} {
    dict set first_pulse $clock [expr {$half_period + 3 * [get_property [get_clocks $clock] period] \
        - [dict get $uncertainty tck_scan] - [dict get $uncertainty $clock]}]
}
foreach clock {clk_dsp clk_smp} {
    foreach kind {"scan flops" "clock gates"} {
        if {[dict exists $classes "$kind $clock"]} {
            # The first pulse of the domain comes before the next tck_scan
            # edge, so this bound takes the place of the shift check here.
            set_max_delay [dict get $first_pulse $clock] -ignore_clock_latency -from $port \
                -to [lmap pin [dict get $classes "$kind $clock"] { dict get $pin_objects $pin }]
        }
    }
}
set capture_pins {}
dict for {class pins} $classes {
    if {[regexp {(clk_dsp|clk_smp)$} $class]} {
        lappend capture_pins {*}$pins
    }
}
set capture_setup [worst_paths shift_ss max $capture_pins]

# report
set deadlines [dict create \
    "controller selects" {{falling tck_scan edge} shift} \
    "controller gates" {{next tck_scan edge} shift}]
set order [list "controller selects" "controller gates"]
foreach kind {"scan flops" "clock gates"} {
    foreach clock {clk_dsp clk_smp clk_ring} {
        set class "$kind $clock"
        if {![dict exists $classes $class]} {
            if {$kind eq "scan flops"} {
                lappend failures "no scan flop of $clock takes scan_en"
            }
            continue
        }
        lappend order $class
        dict set deadlines $class [list {next tck_scan edge} shift]
        if {$clock ne "clk_ring"} {
            dict lappend deadlines $class "first $clock pulse" capture
        }
    }
}

set report [open $::env(REPORT) w]
puts $report "scan_en changes [format %.1f $outside] ps after the mean arrival of tck_scan at the registers,"
puts $report "[format %.1f $launch] ps after the tck_scan edge at its pin at SS, with OCV"
puts $report "tree: $tree_cells buffers and inverters; off the tree: $spare_flops spare flops, $memory_gates memory clock gates"
puts $report ""
puts $report [format "%-26s %5s  %-22s %9s %7s %9s %8s %8s %8s" \
    class pins deadline arrival tree required slack "hold SS" "hold FF"]
foreach class $order {
    set pins [dict get $classes $class]
    set holds {}
    foreach paths [list $hold_ss $hold_ff] {
        set worst [worst_of $paths $pins]
        if {![llength $worst]} {
            lappend failures "$class: a pin has no hold check"
            lappend holds -
            continue
        }
        lappend holds [format %.1f [lindex $worst 0]]
        if {[lindex $worst 0] < 0} {
            lappend failures "$class: hold misses by [format %.1f [expr {-[lindex $worst 0]}]] ps at [lindex $worst 3]"
        }
    }
    foreach {deadline pass} [dict get $deadlines $class] {
        set paths [expr {$pass eq "shift" ? $shift_setup : $capture_setup}]
        set worst [worst_of $paths $pins]
        if {![llength $worst]} {
            lappend failures "$class: a pin has no path against the $deadline"
            puts $report [format "%-26s %5d  %-22s %9s" $class [llength $pins] $deadline untimed]
            continue
        }
        lassign $worst slack arrival required pin
        puts $report [format "%-26s %5d  %-22s %9.1f %7.1f %9.1f %8.1f %8s %8s" \
            $class [llength $pins] $deadline $arrival [expr {$arrival - $launch}] $required $slack {*}$holds]
        if {$slack < 0} {
            lappend failures "$class: misses the $deadline by [format %.1f [expr {-$slack}]] ps at $pin"
        }
        set holds {"" ""}
    }
}
puts $report ""
puts $report "Times in ps from the tck_scan edge at its pin; tree is the arrival less the change at the port."
puts $report "The capture deadline is [format %.1f [dict get $first_pulse clk_dsp]] ps for clk_dsp and\
    [format %.1f [dict get $first_pulse clk_smp]] ps for clk_smp, less each pin's setup."
close $report
puts [exec cat $::env(REPORT)]

# worst paths, for the record
foreach {name paths} [list shift $shift_setup capture $capture_setup] {
    set worst [worst_of $paths [dict keys $paths]]
    if {[llength $worst]} {
        report_checks -scenes shift_ss -from $port -to [dict get $pin_objects [lindex $worst 3]] -path_delay max -format full_clock -digits 2
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    if {[llength $failures] > 20} {
        puts "  and [expr {[llength $failures] - 20}] more"
    }
    puts "scan_en budget FAIL: [llength $failures] misses"
    exit 1
}
puts "scan_en budget PASS: [llength $all_pins] pins, every one before the edge that uses it"
