# Every failing setup endpoint of clk_dsp at SS in one mode, on a routed
# layout with given parasitics; SLACK_MAX (ps) takes the near misses too

set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set out $::env(OUT)
set mode $::env(MODE)
set memories {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

# layout and slow libraries, the memories last for the time unit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $platform/lef/$lef.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
set libraries [lsort [glob $lib_dir/asap7sc7p5t_*_SS_*.lib]]
foreach memory $memories {
    lappend libraries $platform/lib/NLDM/$memory.lib
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(DEF)

# The parasitics come before the constraints, because the port budgets take
# their reference register from the clock arrivals, which the wires move.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# failing endpoints, one path each, worst first
set slack_max 0
if {[info exists ::env(SLACK_MAX)]} {
    set slack_max $::env(SLACK_MAX)
}
set paths [find_timing_paths -path_group clk_dsp -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
puts "$mode: [llength $paths] failing clk_dsp endpoints"
report_checks -path_group clk_dsp -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max -format full -fields {input_pins fanout cap slew} -digits 1 \
    > $out/paths_$mode.rpt
