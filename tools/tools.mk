# Command lines of the project's tools: synthesis, layout, equivalence

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIV_TOOL) --version)

# synthesis: tools/synth.tcl reads its inputs from the environment
SYNTHESIZE = SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_LIBS="$(LIBS) $(MACRO_LIBS)" SYNTH_FILES="$(RTL_FILES)" \
	$(SYNTH_TOOL) tools/synth.tcl

# layout: an OpenROAD script, with the stage's files in the environment
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# equivalence of the placed netlist with the RTL, in functional mode: scan_en
# and test_mode held at 0, and the scan outputs taken off both sides
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(LIBS) $(MACRO_LIBS),--lib $(lib)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	--remove-port scan_out --threads $(THREADS)
EQUIV_CHECK = $(EQUIV_TOOL) --config

# golden_x is dont_care because the reference holds x where the RTL leaves a
# value open, among them the report queue's read past the third entry of its
# ring (a 2-bit slot). Synthesis fills that read with a value of its own, and
# under free the checker would have to show that no run reaches it, which holds
# only after reset and by the sequencer's space rule: the proof stays undecided.
comma := ,
empty :=
space := $(empty) $(empty)
define EQUIV_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(abspath $(LIBS)) $(MACRO_LIBS)))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_dsp, clk_smp, clk_ring, tck_scan]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['inputs/stages']
budget_wall_s: 3600
threads: $(THREADS)
endef
export EQUIV_JOB

# simulation: RTL and gate-level runs of the project's own testbenches
SIM_TOOL := poppy
SIM_DEFINES = $(foreach define,$(RTL_DEFINES),+define+$(define))
SIM_RTL = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 4 --build-threads 4 $(SIM_DEFINES)
SIM_RTL_PS = $(SIM_TOOL) sim --timescale 1ps/1ps --threads 4 --build-threads 4 $(SIM_DEFINES)
SIM_GATES = $(SIM_TOOL) sim -nospecify +define+NETLIST --threads 4 --build-threads 4
# the same on one thread, for runs side by side
SIM_GATES_SINGLE = $(SIM_TOOL) sim -nospecify +define+NETLIST --threads 1 --build-threads 1

# a run from a random two-state start of one module: $(call SIM_RANDOM_START,seed,module)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2) --seed $(1)

# gate-level runs with the layout's delays: $(call SIM_TIMED,min or max,instance,SDF file)
SIM_TIMED = $(SIM_TOOL) sim --timescale 1ps/1fs --threads 4 --build-threads 4 -sdf $(1):$(2)=$(3)
# The annotation summary of such a run must match every cell and resolve every net.
SIM_SDF_APPLIED = grep -qE '^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\);.* INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\);.* parse errors 0;'
# Every timing-check violation of such a run, one tab-separated row each:
# $(call SIM_TIMING_REPORT,FILE). SIM_TIMING_COUNT LOG prints the number of
# violations that the run's summary gives, which the report must hold.
SIM_TIMING_REPORT = -tchk_report $(1)
SIM_TIMING_COUNT = sed -n 's/^\[tchk\] timing checks .*: \([0-9][0-9]*\) violation(s) on [0-9][0-9]* instance(s)$$/\1/p'

# synthesis of the trial top: its own RTL and the controller modules that the
# neighbours reuse, with the block as a cell of its timing model, read last
SYNTHESIZE_TRIAL_TOP = SYNTH_TOP=$(TRIAL_TOP) SYNTH_OUT=$(TRIAL_SYNTH_DIR) SYNTH_THREADS=$(TRIAL_THREADS) \
	SYNTH_SDC=$(TRIAL_SDC_DIR)/func.sdc SYNTH_LIBS="$(TRIAL_LIBS) $(TRIAL_BLOCK_LIB)" SYNTH_FILES="$(TRIAL_RTL_FILES)" \
	$(SYNTH_TOOL) tools/synth.tcl

# layout of the trial top, at its own thread count
LAYOUT_TRIAL_TOP = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(TRIAL_THREADS)
