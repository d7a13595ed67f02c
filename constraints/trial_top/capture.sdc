# At-speed capture of the trial top: pulses of clk_dsp and clk_smp, tck_scan
# on the ring trees and the scan pipeline

set constraint_mode capture
source constraints/trial_top/clocks.sdc

# Test mode puts the ring trees on tck_scan.
set_case_analysis 1 [get_ports test_mode]
# The chains capture in this mode.
set_case_analysis 0 [get_ports scan_en]
# After scan_en falls the front end's controller holds its pulse gate on the
# tree, so no tck_scan edge reaches the front end's registers.
set_case_analysis 0 [get_pins {u_front_end.u_controller.fast_select*/QN}]
# The host's controller is held the same way.
set_case_analysis 0 [get_pins {u_host.u_controller.fast_select*/QN}]

source constraints/trial_top/ports.sdc
source constraints/trial_top/exceptions.sdc
