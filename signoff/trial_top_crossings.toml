# Clock-domain crossings of the trial top. The block's own crossings are
# judged at its level; here are the top's synchronizer and the paths at the
# block's test ports.

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n"]
to = ["u_host.u_reset.stage"]
reason = "asynchronous reset pin, sampled by the host's three-flop synchronizer of the block's design"

[[crossing]]
scheme = "reset"
modes = ["capture"]
from = ["rst_dsp_n"]
to = ["u_host.u_reset.stage"]
reason = "in capture the same synchronizer samples the reset pin on the clk_dsp pulses"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_dsp_n"]
to = ["u_host.u_reset.stage"]
reason = "the host's synchronizer is not scanned, so in shift it samples the reset pin on tck_scan"

[[crossing]]
scheme = "static"
modes = ["shift", "capture"]
from = ["test_pulses"]
to = ["u_front_end.u_controller.pulse_enable", "u_host.u_controller.pulse_enable"]
reason = "the tester sets the pulse count before scan_en falls and holds it through the capture, as for the block's own controllers"

# The scan pipeline's registers run on tck_scan. In func and capture scan_en
# is low, so every chained flop of the block takes its D input and the chains
# carry no data; the tester reads scan_out only in shift.

[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["u_scan.scan_in"]
to = ["u_rlm.scan_in"]
reason = "scan_en is low in this mode, so the block's chained flops take D and the scan pipeline's register feeds no data into the block"

[[crossing]]
scheme = "other"
modes = ["func", "capture", "shift"]
from = ["u_rlm.scan_out"]
to = ["u_scan.out_stage"]
reason = "the crossing check reads the block's pins by its functional model, which gives scan_out no arc because the block holds it at 0 in func, so it takes them as asynchronous; in shift they are the chains' last flops on tck_scan (the shift model's arcs, timed so by the flat timing), and in capture the chain ends are not observed"

# In shift every register at the block's ports runs on tck_scan, inside the
# block and in the neighbours alike: the block's shift model relates every
# port to tck_scan. The crossing check reads the block's pins on the clocks of
# its functional model instead (u_rlm.fe_data on clk_smp, u_rlm.rpt_data on
# clk_dsp), which in shift reach only the block's clock controllers. These
# paths are same-clock tck_scan paths, and the flat timing times them so.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_front_end.fe_valid", "u_front_end.fe_stream", "u_front_end.fe_data", "u_host.u_eph_slice.main_valid", "u_host.u_eph_slice.main_data", "u_host.u_reset.stage", "u_host.u_rpt_slice.spare_valid", "u_scan.scan_in"]
to = ["u_rlm.fe_valid", "u_rlm.fe_stream", "u_rlm.fe_data", "u_rlm.eph_valid", "u_rlm.eph_first", "u_rlm.eph_data", "u_rlm.rpt_ready", "u_rlm.scan_in"]
reason = "a tck_scan path in shift: the block's shift model relates these pins to tck_scan, and the neighbour's register runs on tck_scan through its controller"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_rlm.eph_ready", "u_rlm.rpt_valid", "u_rlm.rpt_data", "u_rlm.win_strobe"]
to = ["u_host.u_eph_slice.main_valid", "u_host.u_eph_slice.main_data", "u_host.u_eph_slice.spare_valid", "u_host.u_eph_slice.spare_data", "u_host.u_rpt_slice.main_valid", "u_host.u_rpt_slice.main_data", "u_host.u_rpt_slice.spare_valid", "u_host.u_rpt_slice.spare_data", "u_front_end.strobe"]
reason = "a tck_scan path in shift: the block's shift model relates these pins to tck_scan, and the neighbour's register runs on tck_scan through its controller"
