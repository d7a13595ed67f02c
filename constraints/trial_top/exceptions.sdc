# Exceptions of the trial top: the block's port exceptions, which its timing
# models leave out, and the top's own crossings

proc faster_period {first second} {
    expr {min([get_property [get_clocks $first] period], [get_property [get_clocks $second] period])}
}

set tree_clocks [lsort -unique [list $dsp_side $smp_side $ring_side]]
set test_period [get_property [get_clocks tck_scan] period]

# block resets
# Inside the block each reset enters every domain through a synchronizer,
# bounded there by the faster period of clk_dsp and the synchronizer's clock
# with the latency ignored. The models give the reset pins plain setup and
# hold arcs instead, so the block's bound is stated again through its pins.
foreach target $tree_clocks {
    set period [faster_period clk_dsp $target]
    # asynchronous resets into the block's synchronizers of this clock
    set_max_delay $period -ignore_clock_latency -from [get_ports rst_*] -through [get_pins u_rlm/rst_*] -to [get_clocks $target]
    # no hold check on an asynchronous reset
    set_false_path -hold -from [get_ports rst_*] -through [get_pins u_rlm/rst_*] -to [get_clocks $target]
}

# host reset
# The host's slices are reset through a synchronizer of the block's design on
# the host's clock, so rst_dsp_n gets the same bound there as in the block.
set host_reset [get_pins u_host.u_reset.stage\[0\]*/D]
# asynchronous reset into the host's synchronizer
set_max_delay [faster_period clk_dsp $dsp_side] -ignore_clock_latency -from [get_ports rst_dsp_n] -to $host_reset
# no hold check on an asynchronous reset
set_false_path -hold -from [get_ports rst_dsp_n] -to $host_reset

# test pulses
# test_pulses is set while the chains shift and held through the capture, so
# the pulse counters of the block's controllers and of the neighbours' have a
# whole tck_scan period for it. The block states this bound, and its models
# give the pin plain arcs instead.
if {$constraint_mode ne "func"} {
    set neighbour_counters [get_pins {u_front_end.u_controller.pulse_enable*/D u_host.u_controller.pulse_enable*/D}]
    foreach target {clk_dsp clk_smp} {
        # static input into the block's pulse counters
        set_max_delay $test_period -ignore_clock_latency -from [get_ports test_pulses] -through [get_pins u_rlm/test_pulses] -to [get_clocks $target]
        # no hold check on a static input
        set_false_path -hold -from [get_ports test_pulses] -through [get_pins u_rlm/test_pulses] -to [get_clocks $target]
    }
    # static input into the neighbours' pulse counters
    set_max_delay $test_period -ignore_clock_latency -from [get_ports test_pulses] -to $neighbour_counters
    # no hold check on a static input
    set_false_path -hold -from [get_ports test_pulses] -to $neighbour_counters
}

# block scan ports
# The chains shift on tck_scan alone. Where a tree of the block carries
# another clock, scan_en is low and the scan pins carry no data, so the block
# bounds them by a tck_scan period with the latency ignored. The models give
# the pins plain arcs to that clock instead. A chain's last flop is named by
# the block's clock pin of its tree, since the model launches scan_out there.
foreach target $tree_clocks {
    if {$target eq "tck_scan"} {
        continue
    }
    # scan pipeline into the first flop of a chain, idle in this mode
    set_max_delay $test_period -ignore_clock_latency -through [get_pins u_rlm/scan_in[*]] -to [get_clocks $target]
    # no hold check on a path that carries no data
    set_false_path -hold -through [get_pins u_rlm/scan_in[*]] -to [get_clocks $target]
    # last flop of a chain into the scan pipeline, also idle in this mode
    set_max_delay $test_period -ignore_clock_latency -from [get_pins u_rlm/$target] -through [get_pins u_rlm/scan_out[*]]
    # no hold check on a path that carries no data
    set_false_path -hold -from [get_pins u_rlm/$target] -through [get_pins u_rlm/scan_out[*]]
}
