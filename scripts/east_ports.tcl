# Setup and hold slack of each east port in func and capture at one corner
# (SS or FF), on a routed layout with that corner's parasitics

set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set memories {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

# layout and the corner's libraries, the memories last for the time unit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $platform/lef/$lef.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
set corner $::env(CORNER)
set libraries [lsort [glob $lib_dir/asap7sc7p5t_*_${corner}_*.lib]]
foreach memory $memories {
    lappend libraries $platform/lib/NLDM/$memory.lib
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(DEF)

# The parasitics come before the constraints, because the port budgets take
# their reference register from the clock arrivals.
read_spef $::env(SPEF)
set ::clock_tree_built 1

# A bus is reported by its worst bit.
set inputs {eph_valid eph_first eph_data rpt_ready}
set outputs {eph_ready rpt_valid rpt_data}

proc worst_slack {direction delay name} {
    set ports [get_ports -quiet [list $name ${name}\[*\]]]
    if {[llength $ports] == 0} {
        error "no port $name"
    }
    set worst ""
    foreach port $ports {
        if {$direction eq "in"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no timed path at port $name"
    }
    return $worst
}

set report [open $::env(REPORT) w]
puts $report [format "%-8s %-6s %-10s %-4s %10s %10s" mode corner port dir "setup (ps)" "hold (ps)"]
foreach mode {func capture} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach name $inputs {
        puts $report [format "%-8s %-6s %-10s %-4s %10.1f %10.1f" $mode $corner $name in \
            [worst_slack in max $name] [worst_slack in min $name]]
    }
    foreach name $outputs {
        puts $report [format "%-8s %-6s %-10s %-4s %10.1f %10.1f" $mode $corner $name out \
            [worst_slack out max $name] [worst_slack out min $name]]
    }
}
close $report
