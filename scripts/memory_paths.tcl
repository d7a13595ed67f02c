# Worst setup at SS and hold at FF of the paths into and out of the memories

source flow/backend_settings.tcl
source flow/setup.tcl
define_fast_scenes
read_spef $::env(SPEF)
read_constraints_with_tree

set capture_macros [get_cells u_capture_*.u_ram*.u_wrapper.u_macro]
set replicas [get_cells {u_correlator.u_replica0.u_macro u_correlator.u_replica1.u_macro}]
proc pins_of {cells names} {
    set pins {}
    foreach cell $cells {
        foreach name $names {
            lappend pins {*}[get_pins [get_full_name $cell]/$name]
        }
    }
    return $pins
}

# groups, each with its end of the path
set groups [list \
    "write bus into the capture memories" -to [pins_of $capture_macros {wen_in waddr_in* wdata_in* wmask_in*}] \
    "read address and enable of the capture memories" -to [pins_of $capture_macros {ren_in raddr_in*}] \
    "capture read register" -from [pins_of $capture_macros rdata_out*] \
    "replica inputs" -to [pins_of $replicas {ce_in we_in addr_in* wd_in*}] \
    "replica broadcast" -from [pins_of $replicas rd_out*] \
    "ephemeris inputs" -to [pins_of [get_cells u_sequencer.u_ephemeris.u_macro] {ce_in we_in addr_in* wd_in*}] \
    "ephemeris read" -from [pins_of [get_cells u_sequencer.u_ephemeris.u_macro] rd_out*] \
    "energy read-modify-write, read" -from [pins_of [get_cells u_sinr_unit.u_energy.u_macro] rd_out*] \
    "energy read-modify-write, write" -to [pins_of [get_cells u_sinr_unit.u_energy.u_macro] {ce_in we_in addr_in* wd_in*}] \
]
set gate_enables [get_pins -quiet u_*.u_clock_gate.u_cell/ENA]
lappend gate_enables {*}[get_pins -quiet u_capture_*.u_ram*.u_wrapper.u_*_gate.u_cell/ENA]
if {[llength $gate_enables]} {
    lappend groups "memory clock gate enables" -to $gate_enables
}

set report [open $::env(REPORT) w]
puts $report [format "%-50s %-8s %11s %11s" group mode "setup SS" "hold FF"]
set misses 0
foreach {name side pins} $groups {
    if {![llength $pins]} {
        puts "ERROR: no pins for $name"
        exit 1
    }
    foreach mode $modes {
        set_mode $mode
        set row [list $name $mode]
        foreach {corner delay} {ss max ff min} {
            set path [lindex [find_timing_paths -scenes ${mode}_$corner $side $pins -path_delay $delay -group_path_count 1] 0]
            if {$path eq ""} {
                lappend row -
                continue
            }
            set slack [get_property $path slack]
            lappend row [format %.1f $slack]
            if {$slack < 0} {
                incr misses
            }
        }
        puts $report [format "%-50s %-8s %11s %11s" {*}$row]
    }
}
close $report
puts [exec cat $::env(REPORT)]
if {$misses} {
    puts "memory paths: $misses negative slacks"
    exit 1
}
