# Scan shift of the trial top: tck_scan on every tree

set constraint_mode shift
source constraints/trial_top/clocks.sdc

# Test mode puts the ring trees on tck_scan.
set_case_analysis 1 [get_ports test_mode]
# The chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]
# The front end's controller holds the shift side while scan_en is high, so
# clk_smp reaches only the controller's own registers, as in the block.
set_case_analysis 1 [get_pins {u_front_end.u_controller.fast_select*/QN}]
# The host's controller is held the same way, for clk_dsp.
set_case_analysis 1 [get_pins {u_host.u_controller.fast_select*/QN}]

source constraints/trial_top/ports.sdc
source constraints/trial_top/exceptions.sdc
