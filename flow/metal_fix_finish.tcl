# The fixed layout: checks, database, netlist, parasitics and timing

source flow/setup.tcl
source flow/backend_settings.tcl
set out $::env(OUT)
set top $::env(TOP)
set block [ord::get_db_block]

define_fast_scenes
read_constraints_with_tree

check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations"
}

write_db $out/$top.odb
write_def $out/${top}_written.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/$top.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
stage_report $out metal_fix

# paths through the fix
# The worst setup path at SS and hold path at FF through each gate of the
# fix, in every mode.
set file [open $::env(CHANGES)]
gets $file
set gates {}
while {[gets $file line] >= 0} {
    set inst [lindex [split $line \t] 0]
    if {[string match spare_* $inst] && $inst ni $gates} {
        lappend gates $inst
    }
}
close $file
if {[llength $gates] == 0} {
    error "the change list names no spare cell"
}

set report [open $out/fix_paths.rpt w]
puts $report [format "%-24s %-8s %12s %12s   %s" gate mode "setup (ps)" "hold (ps)" "setup path"]
foreach mode $modes {
    set_mode $mode
    foreach gate $gates {
        set output [get_pins $gate/Y]
        set setup [find_timing_paths -scenes ${mode}_ss -through $output -path_delay max -group_path_count 1]
        set hold [find_timing_paths -scenes ${mode}_ff -through $output -path_delay min -group_path_count 1]
        if {[llength $setup] == 0 || [llength $hold] == 0} {
            error "no timed path through $gate/Y in $mode"
        }
        set setup [lindex $setup 0]
        set hold [lindex $hold 0]
        puts $report [format "%-24s %-8s %12.1f %12.1f   %s -> %s" $gate $mode \
            [get_property $setup slack] [get_property $hold slack] \
            [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
    }
    report_checks -scenes ${mode}_ss -through [get_pins [lmap gate $gates {string cat $gate /Y}]] \
        -path_delay max -group_path_count 2 -format full_clock > $out/fix_paths_${mode}_setup.rpt
    report_checks -scenes ${mode}_ff -through [get_pins [lmap gate $gates {string cat $gate /Y}]] \
        -path_delay min -group_path_count 2 -format full_clock > $out/fix_paths_${mode}_hold.rpt
}
set_mode func
close $report
puts [exec cat $out/fix_paths.rpt]
