# Functional mode: clk_dsp, clk_smp and clk_ring on their trees

set constraint_mode func
source constraints/clocks.sdc

# The fast clocks pass the controllers' mode muxes, and the ring mux passes
# clk_ring. tck_scan reaches only the controllers' shift side and the scan ports.
set_case_analysis 0 [get_ports test_mode]
# The chains do not shift in this mode.
set_case_analysis 0 [get_ports scan_en]
# The controllers' select registers are fixed at 1, the value that scan_en
# low gives them. The test muxes then pass the pulse gates, whose output the
# mode muxes block, so the select needs no clock gating check.
set_case_analysis 0 [get_pins {u_clock_control.u_dsp_controller.fast_select*/QN}]
# The clk_smp controller is held the same way.
set_case_analysis 0 [get_pins {u_clock_control.u_smp_controller.fast_select*/QN}]

source constraints/ports.sdc
source constraints/crossings.sdc
