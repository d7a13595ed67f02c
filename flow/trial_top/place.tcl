# Trial top placement: global placement, design repair, port buffers and legal sites

source flow/trial_top/setup.tcl
source flow/trial_top/backend.tcl
set out $::env(OUT)
set top $::env(TOP)
set block [ord::get_db_block]

check_constraints
ideal_block_latency

# global placement
# The block and the front end's tap and strobe registers are fixed; the
# other neighbours' cells stay in their fences.
global_placement -timing_driven -density $place_density -random_seed $place_seed
release_fences

# design rules and setup
# The tap and strobe nets cross about 100 um between the front end and the
# block, so repair buffers them.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

# port buffers
# Every switching port needs a cell of its own between it and the logic.
# A port whose net reaches anything but one buffer gets one, and the port's
# net is then held, so that later repair buffers behind it. Clock ports get
# theirs with the clock tree.
set clock_ports {clk_dsp clk_smp clk_ring tck_scan}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $clock_ports || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set terms [$net getITerms]
    if {[llength $terms] == 1} {
        set master [[[lindex $terms 0] getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            continue
        }
    }
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
        -buffer_name port_buffer_$safe -net_name port_net_$safe
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $clock_ports && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}

# legal sites
detailed_placement
check_placement -verbose
check_fences

estimate_parasitics -placement
stage_report $out place ss
report_design_area > $out/area.rpt

write_db $out/$top.odb
write_def $out/$top.def
