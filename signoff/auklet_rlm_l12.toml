include = "signoff/auklet_rlm_l12.limits.toml"
design = "designs/auklet_rlm_l12.json"

# The twelve-lane derivative of the block: the same RTL with AUKLET_LAG_LANES
# at 12, built by make's l12- targets in a folder of its own. -D
# layout=FOLDER judges another finished layout.
[vars]
layout = "build/l12/flow/finish"

[files]
synth = "build/l12/flow/synth/auklet_rlm.v"
def = "$layout/auklet_rlm.def"
gds = "$layout/auklet_rlm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is constant in functional mode"

# Clocks that reach only the clock controllers' own registers in a mode: the
# specification's figures for each clock, applied in the modes the locked
# entries leave out.
[[timing.clock]]
name = ["tck_scan"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["shift"]
period_ns = 0.7143
uncertainty_ns = [0.008, 0.0214]

[[timing.clock]]
name = ["clk_smp"]
modes = ["shift"]
period_ns = 1.0173
uncertainty_ns = [0.008, 0.030]

# Coverage left out: lines and branches that no input can reach
# (testbench page, section Coverage). Three more of them stay counted,
# because their text matches lines that are reached: sequencer.v's
# WORD1_READ without its grant (line 441) and two of its case defaults.

[[coverage.exclude]]
module = "correlator"
text = ["launch && flight_count == 2'd1"]
reason = "a launch while an antenna is in flight: the count of launched antennas is 0 again within ten cycles of every launch, because the window reader's latency is fixed, and the next launch comes at least (PASSES - 1) * 256 cycles later"

[[coverage.exclude]]
module = "sequencer"
text = ["if (release_idle[group])"]
reason = "RELEASE while the group's previous release is in flight: that handshake is idle again within about ten cycles, and the group's next release needs full windows that the placer fills only after taking the previous release"

[[coverage.exclude]]
module = "sinr_result"
text = ["default: begin"]
reason = "case defaults of the result stage for state codes that are never used"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_placer.u_group0.u_event_tx.req", "u_placer.u_group0.u_prediction_rx.ack", "u_placer.u_group0.u_release_rx.ack", "u_placer.u_group1.u_event_tx.req", "u_placer.u_group1.u_prediction_rx.ack", "u_placer.u_group1.u_release_rx.ack", "u_ring_node.u_dsp_config_rx.ack", "u_ring_node.u_dsp_config_tx.req", "u_ring_node.u_dsp_status_rx.ack", "u_ring_node.u_dsp_status_tx.req", "u_ring_node.u_smp_config_rx.ack", "u_ring_node.u_smp_config_tx.req", "u_ring_node.u_smp_status_rx.ack", "u_ring_node.u_smp_status_tx.req", "u_sequencer.g_channel[*].u_event.ack", "u_sequencer.g_channel[*].u_prediction.req", "u_sequencer.g_channel[*].u_release.req"]
reason = "request and acknowledge toggles of the toggle handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n", "rst_smp_n", "rst_ring_n"]
to = ["u_clock_control.u_dsp_reset.stage", "u_clock_control.u_ring_dsp_reset.stage", "u_clock_control.u_smp_dsp_reset.stage", "u_clock_control.u_dsp_smp_reset.stage", "u_clock_control.u_ring_smp_reset.stage", "u_clock_control.u_smp_reset.stage", "u_clock_control.u_dsp_ring_reset.stage", "u_clock_control.u_ring_reset.stage", "u_clock_control.u_smp_ring_reset.stage"]
reason = "asynchronous reset pins, each sampled by a three-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "reset"
modes = ["capture"]
from = ["rst_dsp_n", "rst_smp_n", "rst_ring_n"]
to = ["u_clock_control.u_dsp_reset.stage", "u_clock_control.u_ring_dsp_reset.stage", "u_clock_control.u_smp_dsp_reset.stage", "u_clock_control.u_dsp_smp_reset.stage", "u_clock_control.u_ring_smp_reset.stage", "u_clock_control.u_smp_reset.stage", "u_clock_control.u_dsp_ring_reset.stage", "u_clock_control.u_ring_reset.stage", "u_clock_control.u_smp_ring_reset.stage"]
reason = "in capture the same synchronizers sample the reset pins, with the ring domain on tck_scan"

[[crossing]]
scheme = "qualified"
from = ["u_placer.u_group0.u_event_tx.data", "u_placer.u_group1.u_event_tx.data", "u_sequencer.g_channel[*].u_prediction.data", "u_sequencer.g_channel[*].u_release.data", "u_ring_node.u_dsp_config_tx.data", "u_ring_node.u_smp_config_tx.data", "u_ring_node.u_dsp_status_tx.data", "u_ring_node.u_smp_status_tx.data"]
to = ["u_sequencer.g_channel[*].u_event.data", "u_placer.u_group0.u_prediction_rx.data", "u_placer.u_group1.u_prediction_rx.data", "u_placer.u_group0.u_release_rx.data", "u_placer.u_group1.u_release_rx.data", "u_ring_node.u_dsp_config_rx.data", "u_ring_node.u_smp_config_rx.data", "u_ring_node.u_dsp_status_rx.data", "u_ring_node.u_smp_status_rx.data"]
reason = "handshake data, held by the sender from the request toggle until the acknowledge returns and captured by the receiver on its synchronized request"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["test_pulses"]
reason = "the tester sets the pulse count before scan_en falls and holds it through the capture"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out is sampled by the tester only in shift; in capture the chain ends are not observed"

# Planted faults, each caught by the run named (tests/faults/README.rst). The
# faults that the block's own checks catch are judged at the block's level.

[[fault]]
name = "third_capture_pulse"
patch = "tests/faults/third_capture_pulse.patch"
fails = "bench:run/test=capture"

[[fault]]
name = "late_window_strobe"
patch = "tests/faults/late_window_strobe.patch"
# The late strobe fails the workload run, the item named.
fails = "bench:run/test=workload,lag_lanes=12"

[[fault]]
name = "equal_window_compare"
patch = "tests/faults/equal_window_compare.patch"
fails = "bench:run/test=cases,cases=long_delay+full_scale+sample_crossing+missed_run+read_order"

[[fault]]
name = "eph_ready_in_reset"
patch = "tests/faults/eph_ready_in_reset.patch"
fails = "bench:run/test=reset_dsp"

[[fault]]
name = "energy_even_distance_bench"
patch = "tests/faults/energy_even_distance.patch"
fails = "bench:run/test=workload,lag_lanes=12"
