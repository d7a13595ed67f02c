# Timing of the delivered netlist and SPEF in one mode, for check_views.py

proc result {args} {
    puts "VIEW [join $args]"
}
proc ps {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}
set role $::env(ROLE)
set corners $::env(CORNERS)

# netlist and libraries, one scene a corner, memories last
foreach corner $corners {
    foreach library $::env(LIBS_$corner) {
        read_liberty $library
    }
}
foreach library $::env(MEMORY_LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {[llength $corners] > 1} {
    foreach corner $corners {
        define_scene $corner -liberty [concat $::env(LIBS_$corner) $::env(MEMORY_LIBS)]
    }
}
read_spef $::env(SPEF)

# A constraint that matches nothing only warns, so the messages are counted.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
result sdc_warnings [regexp -all -nocase {warning|error} $messages]
set_propagated_clock [all_clocks]

# The constraints set output loads after the SPEF, which is then read again
# so that the ports' nets are timed with them.
read_spef $::env(SPEF)

# worst slack of each clock at each corner
if {$role eq "slack"} {
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach {check side} {setup max hold min} {
                set paths [find_timing_paths {*}$options -path_group $name -path_delay $side -group_path_count 1]
                if {[llength $paths]} {
                    result slack $corner $check $name [ps [[lindex $paths 0] slack]]
                }
            }
        }
    }
    result done
    exit
}

# Setup at a tap input as the model gives it: the data delay from the pin,
# less the capture clock's delay, plus the register's setup time. Every
# register that the pin reaches counts, and the largest is kept.
foreach port [get_ports fe_*] {
    foreach edge {rise fall} {
        set worst ""
        foreach path [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
            set points [get_property $path points]
            set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set setup [expr {$data - [ps [$path target_clk_delay]] + [ps [$path margin]]}]
            if {$worst eq "" || $setup > $worst} {
                set worst $setup
            }
        }
        if {$worst ne ""} {
            result setup [get_name $port] $edge [format %.3f $worst]
        }
    }
}

# Clock to output at the strobes and the reports. The model carries its
# delays without the OCV derates, which the top applies to the block as a
# cell, so they are measured here without them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port [get_ports -filter "direction == output" {win_strobe* rpt_*}] {
    foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_to $port -path_delay max]
        if {[llength $paths]} {
            result clock_to_output [get_name $port] $edge [ps [[lindex $paths 0] data_arrival_time]]
        }
    }
}
result done
