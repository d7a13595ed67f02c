# Port budgets of the trial top, a quarter of the period of each port's
# clock, counted from the mean clock arrival at the registers behind the pins

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

proc quarter_period {clock} {
    expr {0.25 * [get_property [get_clocks $clock] period]}
}

# The neighbours run on the clock that the block's port registers run on,
# which is tck_scan wherever the mode puts it on their trees.
if {$constraint_mode eq "shift"} {
    set smp_side tck_scan
    set dsp_side tck_scan
} else {
    set smp_side clk_smp
    set dsp_side clk_dsp
}
if {$constraint_mode eq "func"} {
    set ring_side clk_ring
} else {
    set ring_side tck_scan
}

# west edge, the front end's tap and strobe registers
set west [at_mean_arrival $smp_side]
set west_budget [quarter_period $smp_side]
set tap [get_ports {fe_valid fe_stream[*] fe_data[*]}]
set_input_delay {*}$west -max $west_budget $tap
set_input_delay {*}$west -min 0 $tap
set_output_delay {*}$west -max $west_budget [get_ports win_strobe[*]]
set_output_delay {*}$west -min 0 [get_ports win_strobe[*]]

# east edge, the host's register slices
set east [at_mean_arrival $dsp_side]
set east_budget [quarter_period $dsp_side]
set east_inputs [get_ports {eph_valid eph_first eph_data[*] rpt_ready}]
set east_outputs [get_ports {eph_ready rpt_valid rpt_data[*]}]
set_input_delay {*}$east -max $east_budget $east_inputs
set_input_delay {*}$east -min 0 $east_inputs
set_output_delay {*}$east -max $east_budget $east_outputs
set_output_delay {*}$east -min 0 $east_outputs

# north edge, the ring registers
set north [at_mean_arrival $ring_side]
set north_budget [quarter_period $ring_side]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$north -max $north_budget $ring_inputs
set_input_delay {*}$north -min 0 $ring_inputs
set_output_delay {*}$north -max $north_budget $ring_outputs
set_output_delay {*}$north -min 0 $ring_outputs

# south edge, resets, test pulses and the scan pipeline
# The resets are asynchronous, so their delay counts from the fastest clock,
# as at the block's pins.
set reset_budget [quarter_period clk_dsp]
set_input_delay -clock clk_dsp -max $reset_budget [get_ports rst_*]
set_input_delay -clock clk_dsp -min 0 [get_ports rst_*]
set test [at_mean_arrival tck_scan]
set test_budget [quarter_period tck_scan]
set_input_delay {*}$test -max $test_budget [get_ports {test_pulses scan_in[*]}]
set_input_delay {*}$test -min 0 [get_ports {test_pulses scan_in[*]}]
set_output_delay {*}$test -max $test_budget [get_ports scan_out[*]]
set_output_delay {*}$test -min 0 [get_ports scan_out[*]]
