# Auklet-RLM: synthesis, floorplan and placement of the block

TOP := auklet_rlm
# The level that make builds: the six-lane block by default. The twelve-lane
# derivative's targets in flow/l12.mk set these on make's command line.
LEVEL := auklet_rlm
BUILD := build/flow
DESIGN_FILE := design.json
RTL_DEFINES :=
FLOW_SETTINGS :=
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# RTL from the design file, else every file in rtl/
ifneq ($(wildcard $(DESIGN_FILE)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
else
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif

# Slow-corner libraries, unpacked into the build: low threshold for flops and
# clock cells, regular and super-low threshold for logic.
LIB_DIR := $(BUILD)/lib
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(group)_$(vt))) SEQ_LVT SEQ_SLVT
LIB_SOURCES := $(foreach name,$(LIB_NAMES),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(name)_SS_*.lib*))
LIBS := $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(LIB_SOURCES))))
MACROS := fakeregfile_128x64 fakeram_256x64 fakeram7_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
EQUIV_DIR := $(abspath $(BUILD))/equivalence

.PHONY: all synth floorplan place check-floorplan eqcheck early picture test clean FORCE

all: check-floorplan eqcheck early

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
place: $(PLACE_DIR)/$(TOP).odb

# Each stage is redone when the content of its inputs changes: the .inputs
# file is rewritten only when the sums of the inputs and settings differ.
define sum_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(THREADS) $(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# synthesis
$(BUILD)/synth.inputs: $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(LIBS) FORCE
	$(call sum_inputs,$(TOP) $(RTL_FILES)$(if $(RTL_DEFINES), $(RTL_DEFINES)))

$(SYNTH_DIR)/$(TOP).v: $(BUILD)/synth.inputs
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# layout stages
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) TOP=$(TOP) $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS))
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_SETTINGS) $(wildcard constraints/*.sdc) $(LIBS)

$(BUILD)/floorplan.inputs: $(SYNTH_DIR)/$(TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/lane_field.tcl flow/release_1_0_pins.tcl flow/spares.tcl \
		flow/pdn.tcl flow/scan_swap.tcl FORCE
	$(call sum_inputs)

$(FLOORPLAN_DIR)/$(TOP).odb: $(BUILD)/floorplan.inputs
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	$(LAYOUT_ENV) NETLIST=$(SYNTH_DIR)/$(TOP).v OUT=$(FLOORPLAN_DIR) \
		$(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

# The pins of release 1.0, which the floorplan places, from that release's
# finished DEF (a build of commit 054010f), given as RELEASE_DEF.
.PHONY: release-pins
release-pins:
	@test -n "$(RELEASE_DEF)" || { echo "release pins FAIL: give RELEASE_DEF, the finished DEF of release 1.0"; exit 1; }
	python3 scripts/release_pins.py $(RELEASE_DEF) --release 1.0 --commit 054010f --output flow/release_1_0_pins.tcl

$(BUILD)/place.inputs: $(FLOORPLAN_DIR)/$(TOP).odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call sum_inputs)

$(PLACE_DIR)/$(TOP).odb: $(BUILD)/place.inputs
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	$(LAYOUT_ENV) LAYOUT_DB=$(FLOORPLAN_DIR)/$(TOP).odb OUT=$(PLACE_DIR) \
		$(LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	cat $(PLACE_DIR)/timing.rpt

# checks of the placed design
check-floorplan: $(PLACE_DIR)/$(TOP).odb
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FLOORPLAN_DIR)/$(TOP).def $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS)) \
		openroad -exit -no_init -no_splash scripts/check_sizing.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACE_DIR)/$(TOP).def $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS)) \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

early: $(PLACE_DIR)/$(TOP).odb
	signoff run signoff/$(LEVEL).toml --early $(PLACE_DIR)/$(TOP).def --out build/signoff/$(LEVEL)_early

picture: $(PLACE_DIR)/$(TOP).png

# The viewer leaves out cells under a few pixels, so the picture is drawn
# finely and then reduced to a size that suits a README.
$(BUILD)/picture.inputs: $(PLACE_DIR)/$(TOP).odb flow/picture.tcl FORCE
	$(call sum_inputs)

$(PLACE_DIR)/$(TOP).png: $(BUILD)/picture.inputs
	rm -f $@ $(PLACE_DIR)/full.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACE_DIR)/$(TOP).def IMAGE=$(PLACE_DIR)/full.png \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	convert $(PLACE_DIR)/full.png -resize 75% -colors 32 $@

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the build's real folder with its inputs one level down.
eqcheck: $(EQUIV_DIR)/pass

$(BUILD)/equivalence.inputs: $(PLACE_DIR)/$(TOP).odb $(RTL_FILES) tools/tools.mk FORCE
	$(call sum_inputs,$(RTL_FILES)$(if $(RTL_DEFINES), $(RTL_DEFINES)))

$(EQUIV_DIR)/pass: $(BUILD)/equivalence.inputs
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	cp $(PLACE_DIR)/$(TOP)_equivalence.v $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	echo "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_CHECK) job.yaml > check.log 2>&1 || { tail -20 check.log; exit 1; }
	tail -3 $(EQUIV_DIR)/check.log
	touch $@

# back end: clock tree, routing, finish and GDS
include flow/backend.mk

# hand-off views and their committed copies
include flow/handoff.mk

# releases 1.0, 1.1 and 1.2 rebuilt from their commits
include flow/release.mk

# the twelve-lane derivative
include flow/l12.mk

# the trial top, which reads the block from its views, and the flat timing
# of both levels
include flow/trial_top.mk
include flow/flat_timing.mk
include flow/trial_checks.mk

# the README's picture, of the finished layout
.PHONY: doc-picture
doc-picture: doc/$(LEVEL).png

doc/$(LEVEL).png: $(RELEASED_DIR)/$(TOP).odb flow/picture.tcl
	rm -f $(RELEASED_DIR)/full.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RELEASED_DIR)/$(TOP).def IMAGE=$(RELEASED_DIR)/full.png \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(RELEASED_DIR)/picture.log 2>&1
	convert $(RELEASED_DIR)/full.png -resize 75% -colors 32 $@

# own simulations
CHECKS := build/checks
SIM_MODELS := $(sort $(wildcard tb/models/*.v))
KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell
GATE_MODELS = $(wildcard $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v) $(KIT_CELLS)/empty.v $(CHECKS)/cells/flavours.v $(wildcard tb/models/fake*.v)
UNIT_BENCHES := correlator_tb derotator_tb placer_tb capture_tb sinr_unit_tb sequencer_tb ring_node_tb

# A run passes when the simulator exits 0 and its last line reports a pass.
define run_bench
	$(1) > $(2) 2>&1 || { tail -20 $(2); echo "FAIL $(3)"; exit 1; }
	tail -1 $(2) | grep -q PASS || { tail -20 $(2); echo "FAIL $(3)"; exit 1; }
	echo "pass $(3)"
endef

# the same on one line, for runs side by side
run_bench_line = { $(1) > $(2) 2>&1 || { tail -20 $(2); echo "FAIL $(3)"; exit 1; }; \
	tail -1 $(2) | grep -q PASS || { tail -20 $(2); echo "FAIL $(3)"; exit 1; }; echo "pass $(3)"; }


.PHONY: check-time-bases check-time-bases-behind check-count-hold check-memory-gates check-memory-gates-final model-test unit-tests clock-controller clock-controller-gates control-netlist check-xstate check-xstate-gates check-scan check-slvt check-final \
	bench-signoff

model-test:
	python3 -B -m unittest discover -s model

unit-tests:
	@mkdir -p $(CHECKS)/unit
	@$(foreach bench,$(UNIT_BENCHES),$(call run_bench,$(SIM_RTL) $(RTL_FILES) $(SIM_MODELS) tb/unit/$(bench).sv --top $(bench),$(CHECKS)/unit/$(bench).log,$(bench)) ;)
	@$(foreach lanes,6 12,$(foreach bench,correlator_tb sinr_unit_tb,$(call run_bench,$(SIM_RTL) -G LAG_LANES=$(lanes) $(RTL_FILES) $(SIM_MODELS) tb/unit/$(bench).sv --top $(bench),$(CHECKS)/unit/$(bench)_$(lanes).log,$(bench) at $(lanes) lanes) ;))

clock-controller:
	@mkdir -p $(CHECKS)
	@$(call run_bench,$(SIM_RTL_PS) $(RTL_FILES) $(SIM_MODELS) tb/clock_control_tb.sv --top clock_control_tb,$(CHECKS)/clock_control.log,clock controllers)

# The clock-controller testbench also runs on a netlist of clock_control
# synthesized alone with the block's script, since the bench instantiates it.
CONTROL_FILES := rtl/sync_bit.v rtl/reset_sync.v rtl/clock_gate.v rtl/clock_mux.v rtl/clock_controller.v rtl/clock_control.v
CONTROL_DIR := $(CHECKS)/clock_control

clock-controller-gates: $(CHECKS)/cells/flavours.v $(LIBS)
	@mkdir -p $(CONTROL_DIR)
	printf 'create_clock -name %s -period %s [get_ports %s]\n' clk_dsp 714.3 clk_dsp clk_smp 1017.253 clk_smp \
		clk_ring 5000 clk_ring tck_scan 10000 tck_scan > $(CONTROL_DIR)/clocks.sdc
	$(MAKE) --no-print-directory SYNTH_DIR=$(CONTROL_DIR) TOP=clock_control RTL_FILES="$(CONTROL_FILES)" \
		control-netlist
	@$(call run_bench,$(SIM_RTL_PS) -nospecify $(filter-out $(wildcard tb/models/fake*.v),$(GATE_MODELS)) \
		$(CONTROL_DIR)/clock_control.v tb/clock_control_tb.sv --top clock_control_tb,$(CHECKS)/clock_control_gates.log,clock controllers on the synthesized netlist)

control-netlist:
	$(subst constraints/func.sdc,$(SYNTH_DIR)/clocks.sdc,$(SYNTHESIZE)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(CHECKS)/cells/flavours.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(KIT_CELLS) $@

# The top-level bench's reset_min run with +count_hold takes group 0's count
# through 255 declarations and one more. It needs about 6.5 ms of simulated
# time, so it runs here on the RTL and stays out of sign-off's runs, which
# repeat every run on two netlists.
TB_FILES := tb/auklet_rlm_tb_pkg.sv tb/auklet_rlm_tb.sv

# New time bases written while both groups' messages wait behind a long
# occasion: every boundary must be reported once, in order. Twelve time bases
# 3.25 us apart with REF 200 samples ahead; time bases 9.4 us apart with REF
# 30 samples ahead, which pass occasions 0 and 1 each, until group 1's last
# cell starts; and as many as the ring carries in one wait,
# first with the documented writes for each, then with only REF_LO and REF_HI
# while the cells stay disabled.
TIME_BASE_RUNS := twelve:+bases=12:+lead=200:+spacing=3250:+start=3300 two:+bases=0:+lead=30:+spacing=9400 \
	fastest:+fastest:+lead=24 minimal:+minimal:+lead=24

# The four runs go side by side, and the target fails if any of them fails.
check-time-bases:
	@mkdir -p $(CHECKS)
	@pids=""; $(foreach run,$(TIME_BASE_RUNS),( $(call run_bench_line,$(SIM_RTL) $(RTL_FILES) $(SIM_MODELS) tb/time_base_tb.sv \
		--top time_base_tb $(wordlist 2,9,$(subst :, ,$(run))),$(CHECKS)/time_bases_$(firstword $(subst :, ,$(run))).log,new time \
		bases while messages wait ($(firstword $(subst :, ,$(run))))) ) & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# Twelve time bases whose REF lies one period behind the count, so that each
# starts at occasion 1. Each needs a message of its own, and more than the
# message path holds lose missed reports: a listed miss (tb/pending).
check-time-bases-behind:
	@mkdir -p $(CHECKS)
	@$(call run_bench,$(SIM_RTL) $(RTL_FILES) $(SIM_MODELS) tb/time_base_tb.sv --top time_base_tb \
		+bases=12 +lead=200 +spacing=3250 +start=3300 +behind=1,$(CHECKS)/time_bases_behind.log,time bases that start at occasion 1)

check-count-hold:
	@mkdir -p $(CHECKS)
	@$(call run_bench,$(SIM_RTL) $(RTL_FILES) $(SIM_MODELS) $(TB_FILES) --top auklet_rlm_tb \
		+test=reset_min +count_hold +period_ns=0.7143,$(CHECKS)/count_hold.log,OUT_OF_SYNC held at 255 in the top-level bench)

# Pulses at each memory clock pin against its enable, in every run of the
# top-level bench and in shift and capture from random starts
MEMORY_GATE_SEEDS := 32
MEMORY_GATE_FILES := $(RTL_FILES) $(SIM_MODELS) tb/memory_gate_monitor.sv

check-memory-gates:
	@mkdir -p $(CHECKS)/memory_gates
	@python3 scripts/memory_gates.py --design $(DESIGN_FILE) --seeds $(MEMORY_GATE_SEEDS) --logs $(CHECKS)/memory_gates \
		--bench "$(SIM_RTL) $(MEMORY_GATE_FILES) $(TB_FILES) --top auklet_rlm_tb" \
		--test "$(SIM_RTL) $(call SIM_RANDOM_START,{seed},auklet_rlm) $(MEMORY_GATE_FILES) tb/memory_gate_tb.sv --top memory_gate_tb"

# The same monitors on the final netlist, zero-delay with the kit's cell
# models, in func and capture: every run of the top-level bench, four side by
# side on one thread each. MEMORY_GATE_FINAL_RUNS may pick runs by number.
MEMORY_GATE_FINAL_RUNS :=
MEMORY_GATE_FINAL_DIR = $(CHECKS)/memory_gates_final

check-memory-gates-final: $(CHECKS)/cells/flavours.v
	@mkdir -p $(MEMORY_GATE_FINAL_DIR)
	@python3 scripts/memory_gates.py --design $(DESIGN_FILE) --netlist $(RELEASED_DIR)/$(TOP).v --logs $(MEMORY_GATE_FINAL_DIR) \
		--jobs 4 --timeout 3600 $(if $(MEMORY_GATE_FINAL_RUNS),--runs $(MEMORY_GATE_FINAL_RUNS)) \
		--bench "$(SIM_GATES_SINGLE) $(GATE_MODELS) $(RELEASED_DIR)/$(TOP).v tb/memory_gate_monitor.sv $(TB_FILES) --top auklet_rlm_tb"

check-xstate:
	@mkdir -p $(CHECKS)
	@$(call run_bench,$(SIM_RTL) $(RTL_FILES) $(SIM_MODELS) tb/xstate_tb.sv --top xstate_tb,$(CHECKS)/xstate_rtl.log,four-state reset on the RTL)

check-xstate-gates: $(CHECKS)/cells/flavours.v $(SYNTH_DIR)/$(TOP).v $(PLACE_DIR)/$(TOP).odb
	@$(call run_bench,$(SIM_GATES) $(GATE_MODELS) $(SYNTH_DIR)/$(TOP).v tb/xstate_tb.sv --top xstate_tb,$(CHECKS)/xstate_synth.log,four-state reset on the synthesized netlist)
	@$(call run_bench,$(SIM_GATES) $(GATE_MODELS) $(PLACE_DIR)/$(TOP).v tb/xstate_tb.sv --top xstate_tb,$(CHECKS)/xstate_place.log,four-state reset on the placed netlist)

check-scan: $(CHECKS)/cells/flavours.v $(PLACE_DIR)/$(TOP).odb
	SCAN_SIM="$(SIM_GATES) --top scan_shift_tb $(GATE_MODELS)" python3 scripts/scan_shift.py \
		$(PLACE_DIR)/$(TOP).v --chains $(PLACE_DIR)/chains.rpt --log $(CHECKS)/scan_shift.log

# The chains are stitched again along the clock tree, so the final netlist is
# held to the tree stage's chain report.
check-final: $(CHECKS)/cells/flavours.v $(RELEASED_DIR)/$(TOP).odb
	@$(call run_bench,$(SIM_GATES) $(GATE_MODELS) $(RELEASED_DIR)/$(TOP).v tb/xstate_tb.sv --top xstate_tb,$(CHECKS)/xstate_final.log,four-state reset on the final netlist)
	SCAN_SIM="$(SIM_GATES) --top scan_shift_tb $(GATE_MODELS)" python3 scripts/scan_shift.py \
		$(RELEASED_DIR)/$(TOP).v --chains $(CTS_DIR)/chains.rpt --log $(CHECKS)/scan_shift_final.log
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RELEASED_DIR)/$(TOP).def \
		openroad -exit -no_init -no_splash scripts/check_chains.tcl
	python3 scripts/slvt_share.py $(RELEASED_DIR)/$(TOP).def

# Release 3.1 shipped release 3.0's block unchanged: at its commits the
# finished DEF is byte for byte the one whose digest release 3.0 recorded.
# The repaired RTL gives a new layout, so this check is no longer run by make
# signoff. UNCHANGED_DEF can name another DEF, to see the check fail.
UNCHANGED_DEF := $(RELEASED_DIR)/$(TOP).def

.PHONY: check-block-unchanged
check-block-unchanged: $(UNCHANGED_DEF) signoff/release_3_0.sha256
	@released=$$(awk '!/^#/ && NF == 2 { print $$1 }' signoff/release_3_0.sha256); \
	built=$$(sha256sum $(UNCHANGED_DEF) | cut -d' ' -f1); \
	test -n "$$released" || { echo "block unchanged FAIL: no digest in signoff/release_3_0.sha256"; exit 1; }; \
	test "$$built" = "$$released" \
		&& echo "block unchanged PASS: $(UNCHANGED_DEF) is release 3.0's finished DEF ($$built)" \
		|| { echo "block unchanged FAIL: $(UNCHANGED_DEF) has $$built, release 3.0 $$released"; exit 1; }

check-slvt: $(PLACE_DIR)/$(TOP).odb
	python3 scripts/slvt_share.py $(PLACE_DIR)/$(TOP).def

# clock-controller acceptance on the finished layout, with its delays at SS and FF
ACCEPT_DIR := $(CHECKS)/accept
ACCEPT_CORNERS := ss ff
ACCEPT_DELAYS_ss := max
ACCEPT_DELAYS_ff := min

.PHONY: accept-clocks
accept-clocks: $(foreach corner,$(ACCEPT_CORNERS),$(ACCEPT_DIR)/$(corner)/pass $(ACCEPT_DIR)/$(corner)/timing_checks.txt)

# Each corner is written in a session of its own, from the one SPEF, since
# the kit has a single set of extraction rules. Only these sessions run on
# four threads: the stages ahead keep the flow's count, which their input
# sums include, or they would be redone.
$(ACCEPT_DIR)/%.sdf: private THREADS := 4
$(ACCEPT_DIR)/%.sdf: $(RELEASED_DIR)/$(TOP).odb flow/write_sdf.tcl $(LIBS) $(FAST_LIBS)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) CORNER=$* LAYOUT_DB=$< SPEF=$(RELEASED_DIR)/$(TOP).spef SDF=$@.new \
		$(LAYOUT) flow/write_sdf.tcl > $(ACCEPT_DIR)/sdf_$*.log 2>&1 \
		|| { tail -20 $(ACCEPT_DIR)/sdf_$*.log; exit 1; }
	mv $@.new $@

# func insertion of the dsp and smp trees at the corner, which the bench
# holds the simulated insertion to
$(ACCEPT_DIR)/%/insertion.svh: $(CLOCK_REPORT_DIR)/clock_tree.rpt
	@mkdir -p $(@D)
	awk -v corner=$* '$$1 == "func" && $$2 == corner && ($$3 == "dsp" || $$3 == "smp") && NF == 9 { \
		printf "`define %s_INSERTION_MIN %s\n`define %s_INSERTION_MAX %s\n", toupper($$3), $$6, toupper($$3), $$7; found++ } \
		END { exit found != 2 }' $< > $@.new || { echo "FAIL no func insertion of dsp and smp at $* in $<"; exit 1; }
	mv $@.new $@

.SECONDARY: $(foreach corner,$(ACCEPT_CORNERS),$(ACCEPT_DIR)/$(corner).sdf $(ACCEPT_DIR)/$(corner)/insertion.svh)

# The bench's own verdict is taken from its log, because the simulator
# prints its timing-check summary after the bench has finished.
$(ACCEPT_DIR)/%/pass: $(ACCEPT_DIR)/%.sdf $(ACCEPT_DIR)/%/insertion.svh $(CHECKS)/cells/flavours.v tb/clock_accept_tb.sv
	rm -f $@ $(@D)/timing_checks.tsv
	@for tree in dsp smp; do \
		net=$$(grep -A6 "u_clock_control\.u_$${tree}_controller\.u_mode_mux\.u_cell " $(RELEASED_DIR)/$(TOP).v | sed -n 's/.*\.Y(\([^)]*\)).*/\1/p'); \
		test -n "$$net" || { echo "FAIL no $$tree clock net leaves u_clock_control in $(RELEASED_DIR)/$(TOP).v"; exit 1; }; \
		echo "$$tree tree leaves u_clock_control on net $$net"; \
	done
	$(call SIM_TIMED,$(ACCEPT_DELAYS_$*),clock_accept_tb.dut,$<) $(call SIM_TIMING_REPORT,$(@D)/timing_checks.tsv) \
		+incdir+$(@D) $(GATE_MODELS) $(RELEASED_DIR)/$(TOP).v tb/clock_accept_tb.sv --top clock_accept_tb +corner=$* > $(@D)/sim.log 2>&1 \
		|| { tail -20 $(@D)/sim.log; echo "FAIL clock controllers on the routed netlist at $*"; exit 1; }
	@$(SIM_SDF_APPLIED) $(@D)/sim.log || { echo "FAIL $< was not annotated whole"; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/sim.log || { tail -20 $(@D)/sim.log; echo "FAIL clock controllers on the routed netlist at $*"; exit 1; }
	@grep -E '^(insertion|phases)' $(@D)/sim.log
	touch $@

# The timing checks report without changing a flop, so the bench cannot see
# them. Each run's violations are counted by cause, check, pin, cell, unit and
# phase of the bench for the record. The SDF's limits tell the pin.
$(ACCEPT_DIR)/%/timing_checks.txt: $(ACCEPT_DIR)/%/pass $(ACCEPT_DIR)/%.sdf scripts/timing_checks.py
	python3 scripts/timing_checks.py --report $(@D)/timing_checks.tsv --log $(@D)/sim.log --scope clock_accept_tb.dut \
		--sdf $(ACCEPT_DIR)/$*.sdf --delays $(ACCEPT_DELAYS_$*) \
		--violations "$$($(SIM_TIMING_COUNT) $(@D)/sim.log)" --corner $* > $@.new
	mv $@.new $@
	cat $@

doc/west_pins.rst: $(PLACE_DIR)/$(TOP).odb scripts/pin_order.py
	python3 scripts/pin_order.py $(PLACE_DIR)/$(TOP).def --output $@

# sign-off groups that need only the sources: bench, coverage and mutants
BENCH_SIGNOFF_DIR := build/signoff/bench
bench-signoff:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out $(BENCH_SIGNOFF_DIR)

# the trial top's bench, coverage and mutants, and its placed layout's
# constraints and taps
.PHONY: trial-bench-signoff trial-early
trial-bench-signoff:
	signoff run signoff/$(TRIAL_TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/trial_bench

trial-early: $(TRIAL_BUILD)/place/$(TRIAL_TOP).odb
	signoff run signoff/$(TRIAL_TOP).toml --early $(TRIAL_BUILD)/place/$(TRIAL_TOP).def

# continuous integration
TEST_STEPS := model-test unit-tests check-time-bases l12-check-time-bases check-count-hold check-memory-gates clock-controller clock-controller-gates check-xstate bench-signoff check-floorplan eqcheck early \
	check-xstate-gates check-scan check-slvt check-west-pins trial-bench-signoff trial-early l12-bench l12-check-floorplan l12-eqcheck l12-early

test: $(TEST_STEPS)
	@echo "test: $(words $(TEST_STEPS)) passed, 0 failed"

# The block's sign-off with its hand-off views, then the trial top's, which
# reads the block's views and its run (the check levels), then the twelve-lane
# derivative's, then the project's own checks at each level, flat timing
# across the top and the block among these.
.PHONY: signoff
# SIGNOFF_FLAGS passes options such as --release or --record to the command.
SIGNOFF_FLAGS :=
SIGNOFF_OWN_CHECKS := check-floorplan check-count-hold check-memory-gates check-xstate check-xstate-gates check-final clock-controller clock-controller-gates accept-clocks \
	check-memory-gates-final check-views check-west-pins power-split check-scan-enable check-time-bases check-time-bases-behind
TRIAL_OWN_CHECKS := check-trial-scan check-trial-xstate check-trial-faults check-flat-timing check-flat-timing-faults

signoff: $(RELEASED_DIR)/$(TOP).gds $(SYNTH_DIR)/$(TOP).v $(CLOCK_REPORT_DIR)/clock_tree.rpt $(HANDOFF_VIEWS) \
		$(TRIAL_SYNTH_DIR)/$(TRIAL_TOP).v $(TRIAL_BUILD)/finish/$(TRIAL_TOP).gds l12-layout
	status=0; signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) $(SIGNOFF_FLAGS) || status=$$?; \
	signoff run signoff/$(TRIAL_TOP).toml --out build/signoff/$(TRIAL_TOP) $(SIGNOFF_FLAGS) || status=$$?; \
	signoff run signoff/$(L12).toml --out build/signoff/$(L12) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS) $(TRIAL_OWN_CHECKS) || status=1; \
	$(L12_MAKE) -k $(L12_OWN_CHECKS) || status=1; \
	exit $$status

# The workload power of the last whole run by part: the memories' typical
# Liberty, the specification's allowance for them, and the standard cells;
# then each memory's power beside its gates' enable duty in the same workload
# (the memory gate check's run of the bench's first test).
.PHONY: power-split
power-split: check-memory-gates
	python3 scripts/power_split.py --report build/signoff/$(TOP)/report.json --def $(RELEASED_DIR)/$(TOP).def \
		--instances build/signoff/$(TOP)/power/instances.tsv --duty $(CHECKS)/memory_gates/bench_0.log

# Where the finished layout places each unit's registers and the memories,
# against release 1.0 rebuilt from its commit.
.PHONY: layout-moves
layout-moves: $(RELEASE_DIR)/def.pass $(RELEASED_DIR)/$(TOP).def scripts/layout_moves.py
	python3 scripts/layout_moves.py $(RELEASE_DEF) $(RELEASED_DIR)/$(TOP).def \
		--old-label "release 1.0" --new-label "this layout"

# Hold-buffer cells of a finished layout by the stage that added them, the
# mode that needs them and their path class. HOLD_DB names another finished
# or ECO database; the cts and route databases beside it in its flow folder
# tell the stages apart.
HOLD_DB := $(RELEASED_DIR)/$(TOP).odb
HOLD_FLOW = $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(HOLD_DB))))))
HOLD_DIR := $(BUILD)/hold_cells

.PHONY: hold-cells
hold-cells: private THREADS := 4
hold-cells: $(HOLD_DB) scripts/hold_cells.tcl $(LIBS) $(FAST_LIBS)
	@mkdir -p $(HOLD_DIR)
	@for stage in cts route; do \
		LAYOUT_DB=$(HOLD_FLOW)/$$stage/$(TOP).odb HOLD_LIST=$(HOLD_DIR)/$$stage.list \
			$(LAYOUT) scripts/hold_cells.tcl > $(HOLD_DIR)/$$stage.log 2>&1 \
			|| { tail -20 $(HOLD_DIR)/$$stage.log; exit 1; }; \
	done
	$(LAYOUT_ENV) LAYOUT_DB=$(HOLD_DB) SPEF=$(wildcard $(HOLD_DB:.odb=.spef)) OUT=$(HOLD_DIR) \
		HOLD_STAGES="{tree repair} $(HOLD_DIR)/cts.list {route repair} $(HOLD_DIR)/route.list" HOLD_LAST_STAGE=ECO \
		$(LAYOUT) scripts/hold_cells.tcl > $(HOLD_DIR)/hold_cells.log 2>&1 \
		|| { tail -20 $(HOLD_DIR)/hold_cells.log; exit 1; }
	@cat $(HOLD_DIR)/hold_cells.rpt

# Worst setup at SS and hold at FF of the paths into and out of the memories,
# by group and mode, on the released layout or on MEMORY_PATHS_DB with the
# SPEF beside it.
MEMORY_PATHS_DB := $(RELEASED_DIR)/$(TOP).odb
MEMORY_PATHS_REPORT := $(BUILD)/memory_paths/memory_paths.rpt

.PHONY: memory-paths
memory-paths: private THREADS := 4
memory-paths: $(MEMORY_PATHS_DB) scripts/memory_paths.tcl $(LIBS) $(FAST_LIBS)
	@mkdir -p $(dir $(MEMORY_PATHS_REPORT))
	$(LAYOUT_ENV) LAYOUT_DB=$(MEMORY_PATHS_DB) SPEF=$(MEMORY_PATHS_DB:.odb=.spef) REPORT=$(MEMORY_PATHS_REPORT) \
		$(LAYOUT) scripts/memory_paths.tcl > $(MEMORY_PATHS_REPORT:.rpt=.log) 2>&1 \
		|| { tail -20 $(MEMORY_PATHS_REPORT:.rpt=.log); exit 1; }
	@cat $(MEMORY_PATHS_REPORT)

# scan_en from its pin to every scan enable, clock-gate test enable and clock
# controller, against the tck_scan edge or first capture pulse that uses it,
# on the finished layout or on SCAN_ENABLE_DB. SCAN_EN_OUTSIDE moves the
# change later, to see the check fail.
SCAN_ENABLE_DB := $(RELEASED_DIR)/$(TOP).odb
SCAN_ENABLE_SPEF = $(SCAN_ENABLE_DB:.odb=.spef)
SCAN_ENABLE_DIR := $(CHECKS)/scan_enable
SCAN_EN_OUTSIDE :=

.PHONY: check-scan-enable
check-scan-enable: private THREADS := 4
check-scan-enable: $(SCAN_ENABLE_DB) scripts/scan_enable.tcl $(LIBS) $(FAST_LIBS)
	@mkdir -p $(SCAN_ENABLE_DIR)
	$(LAYOUT_ENV) LAYOUT_DB=$(SCAN_ENABLE_DB) SPEF=$(SCAN_ENABLE_SPEF) REPORT=$(SCAN_ENABLE_DIR)/scan_enable.rpt \
		SCAN_EN_OUTSIDE=$(SCAN_EN_OUTSIDE) $(LAYOUT) scripts/scan_enable.tcl > $(SCAN_ENABLE_DIR)/scan_enable.log 2>&1 \
		|| { grep -vE '^(read |\[INFO|\[WARNING)' $(SCAN_ENABLE_DIR)/scan_enable.log | tail -40; exit 1; }
	@cat $(SCAN_ENABLE_DIR)/scan_enable.rpt
	@tail -1 $(SCAN_ENABLE_DIR)/scan_enable.log

clean:
	rm -rf $(BUILD)
