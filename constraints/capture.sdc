# At-speed capture: pulses of clk_dsp and clk_smp, tck_scan on the ring tree

set constraint_mode capture
source constraints/clocks.sdc

# Test mode puts the ring tree on tck_scan.
set_case_analysis 1 [get_ports test_mode]
# The chains capture in this mode.
set_case_analysis 0 [get_ports scan_en]
# After scan_en falls the controllers' select registers hold the pulse gates
# on the fast trees, so no tck_scan edge reaches them.
set_case_analysis 0 [get_pins {u_clock_control.u_dsp_controller.fast_select*/QN}]
# The clk_smp controller is held the same way.
set_case_analysis 0 [get_pins {u_clock_control.u_smp_controller.fast_select*/QN}]

source constraints/ports.sdc
source constraints/crossings.sdc
