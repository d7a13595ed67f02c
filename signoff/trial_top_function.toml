# The top's bench, coverage and mutants
#
# Coverage and mutants count the top's own modules (rtl/trial_top). The block's
# modules are left out of both, the ones that the neighbours reuse included,
# because the block is signed off at its own level.

# Coverage: every module of the block that has lines or branches. auklet_rlm,
# booth_digits, clock_control, clock_gate, clock_mux, memory_clock_gate and the
# three memory wrappers have none, so there is nothing of theirs to leave out.

[[coverage.exclude]]
module = "booth_product"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "capture_channel"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "clock_controller"
reason = "a module of the block auklet_rlm that the top's neighbours reuse; the block's modules are judged at the block's level by its locked testbench"

[[coverage.exclude]]
module = "correlator"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "delay_tracker"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "derotator"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "divider"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "east_loader"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "energy_squarer"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "handshake_rx"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "handshake_tx"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "lag_lane"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "link_state"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "loop_filter"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "nco"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "peak_search"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "placer"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "report_queue"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "reset_sync"
reason = "a module of the block auklet_rlm that the top's neighbours reuse; the block's modules are judged at the block's level by its locked testbench"

[[coverage.exclude]]
module = "ring_node"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "ring_registers"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "sequencer"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "sine_table"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "sinr_result"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "sinr_unit"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "sync_bit"
reason = "a module of the block auklet_rlm that the top's neighbours reuse; the block's modules are judged at the block's level by its locked testbench"

[[coverage.exclude]]
module = "window_control"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[coverage.exclude]]
module = "window_reader"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

# Mutants: the block and the instances of its modules in the neighbours. Keeping
# auklet_rlm keeps every module inside it, and keeping clock_controller keeps its
# clock_gate, clock_mux and sync_bit instances.

[[mutants.keep]]
module = "auklet_rlm"
reason = "a module of the block auklet_rlm, which is judged at its own level by its locked testbench"

[[mutants.keep]]
module = "clock_controller"
reason = "a module of the block auklet_rlm that the top's neighbours reuse; the block's modules are judged at the block's level by its locked testbench"

[[mutants.keep]]
module = "clock_mux"
reason = "a module of the block auklet_rlm that the top's neighbours reuse; the block's modules are judged at the block's level by its locked testbench"

[[mutants.keep]]
module = "reset_sync"
reason = "a module of the block auklet_rlm that the top's neighbours reuse; the block's modules are judged at the block's level by its locked testbench"
