# Functional mode of the trial top: clk_dsp, clk_smp and clk_ring on the trees

set constraint_mode func
source constraints/trial_top/clocks.sdc

# The fast clocks pass the controllers' mode muxes, and the ring muxes pass
# clk_ring. tck_scan reaches only the controllers' shift side, the scan
# pipeline and the block's scan ports.
set_case_analysis 0 [get_ports test_mode]
# The chains do not shift in this mode.
set_case_analysis 0 [get_ports scan_en]
# The front end's controller holds its select register at 1, the value that
# scan_en low gives it, as the block's controllers are held in this mode.
set_case_analysis 0 [get_pins {u_front_end.u_controller.fast_select*/QN}]
# The host's controller is held the same way.
set_case_analysis 0 [get_pins {u_host.u_controller.fast_select*/QN}]
# The block holds scan_out low in this mode by a gate on test_mode at each
# chain's end, so its functional models give the pins no arc. The constant
# stands for that gate, which the scan pipeline's output registers would
# otherwise see as an unclocked input.
set_case_analysis 0 [get_pins u_rlm/scan_out[*]]

source constraints/trial_top/ports.sdc
source constraints/trial_top/exceptions.sdc
