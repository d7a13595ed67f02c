# Port budgets, counted from the mean clock arrival at the registers

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# The interfaces are timed on the clock of their tree, which is tck_scan
# wherever the mode puts it there.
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

# west edge, front-end tap and window strobes
set tap [get_ports {fe_valid fe_stream[*] fe_data[*]}]
set west [at_mean_arrival $smp_side]
set_input_delay {*}$west -max 661 $tap
set_input_delay {*}$west -min 0 $tap
set_output_delay {*}$west -max 661 [get_ports win_strobe[*]]
set_output_delay {*}$west -min 0 [get_ports win_strobe[*]]

# east edge, loads and reports
set east_inputs [get_ports {eph_valid eph_first eph_data[*] rpt_ready}]
set east_outputs [get_ports {eph_ready rpt_valid rpt_data[*]}]
set east [at_mean_arrival $dsp_side]
set_input_delay {*}$east -max 400 $east_inputs
set_input_delay {*}$east -min 0 $east_inputs
set_output_delay {*}$east -max 356 $east_outputs
set_output_delay {*}$east -min 0 $east_outputs

# north edge, register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set north [at_mean_arrival $ring_side]
set_input_delay {*}$north -max 2500 $ring_inputs
set_input_delay {*}$north -min 0 $ring_inputs
set_output_delay {*}$north -max 2500 $ring_outputs
set_output_delay {*}$north -min 0 $ring_outputs

# resets and test ports, a quarter of the period
# The resets are asynchronous, so their delay counts from the fastest clock.
set reset_delay [expr {0.25 * [get_property [get_clocks clk_dsp] period]}]
set_input_delay -clock clk_dsp -max $reset_delay [get_ports rst_*]
set_input_delay -clock clk_dsp -min 0 [get_ports rst_*]
set test [at_mean_arrival tck_scan]
set_input_delay {*}$test -max 2500 [get_ports {test_pulses scan_in[*]}]
set_input_delay {*}$test -min 0 [get_ports {test_pulses scan_in[*]}]
set_output_delay {*}$test -max 2500 [get_ports scan_out[*]]
set_output_delay {*}$test -min 0 [get_ports scan_out[*]]
