# Scan shift: tck_scan on all three trees

set constraint_mode shift
source constraints/clocks.sdc

# Test mode puts the ring tree on tck_scan.
set_case_analysis 1 [get_ports test_mode]
# The chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]
# The controllers' select registers hold the shift side on the fast trees
# while scan_en is high, so clk_dsp and clk_smp reach only the controllers.
set_case_analysis 1 [get_pins {u_clock_control.u_dsp_controller.fast_select*/QN}]
# The clk_smp controller is held the same way.
set_case_analysis 1 [get_pins {u_clock_control.u_smp_controller.fast_select*/QN}]

source constraints/ports.sdc
source constraints/crossings.sdc
