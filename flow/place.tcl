# Placement: global placement, scan stitching, design repair and legal sites

source flow/setup.tcl
set out $::env(OUT)
set top $::env(TOP)

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# scan chains
source flow/scan_stitch.tcl
check_constraints
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# design rules and setup
estimate_parasitics -placement
# The scan enable reaches every flop, so it gets a buffer tree like any
# other net of large fanout, although case analysis holds it in each mode.
set_max_fanout $max_fanout [current_design]
repair_design -case_ports
repair_timing -setup

# port buffers
# Every switching port needs a cell of its own between it and the logic,
# beside the pin, so that the timing models' arcs hold for the top's driver.
# After repair, a port whose net reaches anything but one buffer within
# port_buffer_reach of the pin gets a buffer of its own, and the port's net
# is then held, so that later repair buffers behind it. A repair buffer that
# the port's net reaches farther in does not count: the net's wire would then
# lie inside the block, and the model's arc would take it as a lumped load
# (one stood 78 um in and read hold 5.4 ps above flat timing at a top). Clock
# ports get theirs with the clock tree.
set clock_ports {clk_dsp clk_smp clk_ring tck_scan}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $clock_ports || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set terms [$net getITerms]
    if {[llength $terms] == 1} {
        set inst [[lindex $terms 0] getInst]
        set pin [$bterm getBBox]
        lassign [$inst getLocation] x y
        set reach [expr {(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / double($dbu)}]
        if {[string match BUF* [[$inst getMaster] getName]] && $reach <= $port_buffer_reach} {
            continue
        }
    }
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
        -buffer_name port_buffer_$safe -net_name port_net_$safe
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] ni $clock_ports && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}

# legal sites
detailed_placement
check_placement -verbose

# timing by mode and clock, with ideal clocks
estimate_parasitics -placement
set report [open $out/timing.rpt w]
puts $report [format "%-8s %-9s %10s %12s %10s" mode clock "WNS (ps)" "TNS (ps)" "hold (ps)"]
foreach mode {func shift capture} {
    set_mode $mode
    set scene ${mode}_ss
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set late [find_timing_paths -scenes $scene -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set early [find_timing_paths -scenes $scene -path_group $name -path_delay min -group_path_count 1]
        set worst [find_timing_paths -scenes $scene -path_group $name -path_delay max -group_path_count 1]
        set total 0.0
        foreach path $late {
            set total [expr {$total + [get_property $path slack]}]
        }
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
        set hold [expr {[llength $early] ? [format %.1f [get_property [lindex $early 0] slack]] : "-"}]
        puts $report [format "%-8s %-9s %10s %12.1f %10s" $mode $name $wns $total $hold]
    }
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock > $out/paths_$mode.rpt
}
close $report
set_mode func
report_design_area > $out/area.rpt

# threshold mix of the standard cells
set flavors [dict create]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr flavors $flavor
        incr cells
    }
}
set report [open $out/area.rpt a]
dict for {flavor count} $flavors {
    puts $report [format "%-3s %6d cells  %5.1f %%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $report

write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $tap_cell $out/$top.v

# A copy without the scan outputs, for the equivalence check.
foreach port [get_ports scan_out*] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    [$bterm getNet] setDoNotTouch 0
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells $tap_cell $out/${top}_equivalence.v
