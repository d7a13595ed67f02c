# Trial top: the block as a hardened macro among its neighbours' registers,
# from RTL to a routed, filled layout and a GDS merged with the block's

TRIAL_TOP := auklet_trial_top
TRIAL_BUILD := build/trial_top/flow
TRIAL_THREADS := 4
TRIAL_SDC_DIR := constraints/trial_top
TRIAL_MODES := func shift capture

# The top's RTL and the block's clocking modules that the neighbours reuse.
# The block itself is not synthesized: its timing model stands for it.
TRIAL_RTL_FILES := rtl/sync_bit.v rtl/reset_sync.v rtl/clock_gate.v rtl/clock_mux.v rtl/clock_controller.v \
	$(sort $(wildcard rtl/trial_top/*.v))
TRIAL_SDC := $(foreach mode,$(TRIAL_MODES),$(TRIAL_SDC_DIR)/$(mode).sdc)

# block views
TRIAL_BLOCK_LEF := views/auklet_rlm.lef
TRIAL_BLOCK_LIB := views/auklet_rlm_func_ss.lib
TRIAL_BLOCK_LIBS := $(foreach mode,$(TRIAL_MODES),$(foreach corner,ss ff,views/auklet_rlm_$(mode)_$(corner).lib))
TRIAL_BLOCK_GDS := $(HANDOFF_DIR)/auklet_rlm.gds

# the kit's slow and fast libraries, unpacked into the top's build
TRIAL_LIB_DIR := $(TRIAL_BUILD)/lib
TRIAL_LIBS := $(patsubst %.gz,%,$(addprefix $(TRIAL_LIB_DIR)/,$(notdir $(LIB_SOURCES))))
TRIAL_FAST_LIBS := $(patsubst %.gz,%,$(addprefix $(TRIAL_LIB_DIR)/,$(notdir $(FAST_LIB_SOURCES))))

$(TRIAL_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(TRIAL_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

TRIAL_SYNTH_DIR := $(TRIAL_BUILD)/synth
TRIAL_STAGES := floorplan place cts route finish

.PHONY: trial-synth trial-floorplan trial-place trial-cts trial-route trial-finish trial-gds trial-picture

trial-synth: $(TRIAL_SYNTH_DIR)/$(TRIAL_TOP).v
$(foreach stage,$(TRIAL_STAGES),$(eval trial-$(stage): $(TRIAL_BUILD)/$(stage)/$(TRIAL_TOP).odb))
trial-gds: $(TRIAL_BUILD)/finish/$(TRIAL_TOP).gds
trial-picture: doc/$(TRIAL_TOP).png

# Each stage is redone when the content of its inputs changes, as the
# block's are, with the top's thread count in the sums.
define trial_sum_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(TRIAL_THREADS) $(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(TRIAL_BUILD)/synth.inputs: $(TRIAL_RTL_FILES) $(TRIAL_SDC_DIR)/func.sdc tools/synth.tcl tools/tools.mk $(TRIAL_LIBS) \
		$(TRIAL_BLOCK_LIB) FORCE
	$(call trial_sum_inputs,$(TRIAL_TOP) $(TRIAL_RTL_FILES))

$(TRIAL_SYNTH_DIR)/$(TRIAL_TOP).v: $(TRIAL_BUILD)/synth.inputs
	rm -rf $(TRIAL_SYNTH_DIR) && mkdir -p $(TRIAL_SYNTH_DIR)
	$(SYNTHESIZE_TRIAL_TOP) > $(TRIAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(TRIAL_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(TRIAL_SYNTH_DIR)/synth.log

# layout stages
# A stage runs in functional mode first, then repairs and reports capture
# and shift on its database, each in a session of its own.
TRIAL_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(TRIAL_LIB_DIR) SDC_DIR=$(TRIAL_SDC_DIR) BLOCK_VIEWS=views TOP=$(TRIAL_TOP)
TRIAL_FLOW_COMMON := flow/trial_top/setup.tcl flow/trial_top/settings.tcl flow/trial_top/backend.tcl flow/trial_top/modes.tcl \
	$(sort $(wildcard $(TRIAL_SDC_DIR)/*.sdc) $(TRIAL_SDC)) \
	$(TRIAL_LIBS) $(TRIAL_FAST_LIBS) $(TRIAL_BLOCK_LEF) $(TRIAL_BLOCK_LIBS)

# $(call trial_stage,stage,script,database in,modes,mode step): the stage's
# script in functional mode, then the other modes on its database, by
# default capture and shift, each with the stage's step of modes.tcl
define trial_stage
	rm -rf $(TRIAL_BUILD)/$(1) && mkdir -p $(TRIAL_BUILD)/$(1)
	$(TRIAL_LAYOUT_ENV) MODE=func $(3) OUT=$(TRIAL_BUILD)/$(1) \
		$(LAYOUT_TRIAL_TOP) $(2) > $(TRIAL_BUILD)/$(1)/$(1).log 2>&1 \
		|| { tail -20 $(TRIAL_BUILD)/$(1)/$(1).log; exit 1; }
	for mode in $(if $(4),$(4),capture shift); do \
		$(TRIAL_LAYOUT_ENV) MODE=$$mode STAGE=$(if $(5),$(5),$(1)) LAYOUT_DB=$(TRIAL_BUILD)/$(1)/$(TRIAL_TOP).odb OUT=$(TRIAL_BUILD)/$(1) \
			$(LAYOUT_TRIAL_TOP) flow/trial_top/modes.tcl > $(TRIAL_BUILD)/$(1)/$(1)_$$mode.log 2>&1 \
			|| { tail -20 $(TRIAL_BUILD)/$(1)/$(1)_$$mode.log; exit 1; }; \
	done
endef

# floorplan, pins, fences and power grid
$(TRIAL_BUILD)/floorplan.inputs: $(TRIAL_SYNTH_DIR)/$(TRIAL_TOP).v $(TRIAL_FLOW_COMMON) flow/trial_top/floorplan.tcl \
		flow/trial_top/pdn.tcl FORCE
	$(call trial_sum_inputs)

$(TRIAL_BUILD)/floorplan/$(TRIAL_TOP).odb: $(TRIAL_BUILD)/floorplan.inputs
	$(call trial_stage,floorplan,flow/trial_top/floorplan.tcl,NETLIST=$(TRIAL_SYNTH_DIR)/$(TRIAL_TOP).v)

# placement
$(TRIAL_BUILD)/place.inputs: $(TRIAL_BUILD)/floorplan/$(TRIAL_TOP).odb $(TRIAL_FLOW_COMMON) flow/trial_top/place.tcl FORCE
	$(call trial_sum_inputs)

$(TRIAL_BUILD)/place/$(TRIAL_TOP).odb: $(TRIAL_BUILD)/place.inputs
	$(call trial_stage,place,flow/trial_top/place.tcl,LAYOUT_DB=$(TRIAL_BUILD)/floorplan/$(TRIAL_TOP).odb)
	cat $(TRIAL_BUILD)/place/timing_place_*.rpt

# clock trees, balance to the block by mode, and repair
$(TRIAL_BUILD)/cts.inputs: $(TRIAL_BUILD)/place/$(TRIAL_TOP).odb $(TRIAL_FLOW_COMMON) flow/trial_top/cts.tcl FORCE
	$(call trial_sum_inputs)

$(TRIAL_BUILD)/cts/$(TRIAL_TOP).odb: $(TRIAL_BUILD)/cts.inputs
	$(call trial_stage,cts,flow/trial_top/cts.tcl,LAYOUT_DB=$(TRIAL_BUILD)/place/$(TRIAL_TOP).odb,shift capture func)
	cat $(TRIAL_BUILD)/cts/balance_*.rpt $(TRIAL_BUILD)/cts/timing_cts_*.rpt

# global routing and repair in every mode, then detailed routing and the
# extracted timing of every mode
$(TRIAL_BUILD)/route.inputs: $(TRIAL_BUILD)/cts/$(TRIAL_TOP).odb $(TRIAL_FLOW_COMMON) flow/trial_top/route_global.tcl \
		flow/trial_top/route_detail.tcl FORCE
	$(call trial_sum_inputs)

$(TRIAL_BUILD)/route/$(TRIAL_TOP).odb: $(TRIAL_BUILD)/route.inputs
	$(call trial_stage,route,flow/trial_top/route_global.tcl,LAYOUT_DB=$(TRIAL_BUILD)/cts/$(TRIAL_TOP).odb,shift capture,global_route)
	cp $(TRIAL_BUILD)/route/$(TRIAL_TOP).odb $(TRIAL_BUILD)/route/$(TRIAL_TOP)_global_route.odb
	$(TRIAL_LAYOUT_ENV) MODE=func LAYOUT_DB=$(TRIAL_BUILD)/route/$(TRIAL_TOP)_global_route.odb OUT=$(TRIAL_BUILD)/route \
		$(LAYOUT_TRIAL_TOP) flow/trial_top/route_detail.tcl > $(TRIAL_BUILD)/route/route_detail.log 2>&1 \
		|| { tail -20 $(TRIAL_BUILD)/route/route_detail.log; exit 1; }
	for mode in capture shift; do \
		$(TRIAL_LAYOUT_ENV) MODE=$$mode STAGE=route LAYOUT_DB=$(TRIAL_BUILD)/route/$(TRIAL_TOP).odb OUT=$(TRIAL_BUILD)/route \
			$(LAYOUT_TRIAL_TOP) flow/trial_top/modes.tcl > $(TRIAL_BUILD)/route/route_detail_$$mode.log 2>&1 \
			|| { tail -20 $(TRIAL_BUILD)/route/route_detail_$$mode.log; exit 1; }; \
	done
	grep -h "router violations" $(TRIAL_BUILD)/route/route_detail.log
	cat $(TRIAL_BUILD)/route/timing_route_*.rpt

# fill, final checks, the views for sign-off and the timing of every mode
$(TRIAL_BUILD)/finish.inputs: $(TRIAL_BUILD)/route/$(TRIAL_TOP).odb $(TRIAL_FLOW_COMMON) flow/trial_top/finish.tcl FORCE
	$(call trial_sum_inputs)

$(TRIAL_BUILD)/finish/$(TRIAL_TOP).odb: $(TRIAL_BUILD)/finish.inputs
	$(call trial_stage,finish,flow/trial_top/finish.tcl,LAYOUT_DB=$(TRIAL_BUILD)/route/$(TRIAL_TOP).odb)
	cat $(TRIAL_BUILD)/finish/timing_finish_*.rpt

# The GDS: the finished DEF with the kit's cells and the block's GDS. The
# block's memories have no layout in the kit and stay empty cells inside it.
TRIAL_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TRIAL_BLOCK_LEF))
TRIAL_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TRIAL_BUILD)/gds.inputs: $(TRIAL_BUILD)/finish/$(TRIAL_TOP).odb flow/trial_top/merge_gds.py $(TRIAL_GDS_LEFS) $(TRIAL_CELL_GDS) \
		$(TRIAL_BLOCK_GDS) FORCE
	$(call trial_sum_inputs)

$(TRIAL_BUILD)/finish/$(TRIAL_TOP).gds: $(TRIAL_BUILD)/gds.inputs
	rm -f $@
	klayout -zz -r flow/trial_top/merge_gds.py -rd design=$(TRIAL_BUILD)/finish/$(TRIAL_TOP).def -rd top=$(TRIAL_TOP) \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TRIAL_GDS_LEFS)" -rd cells="$(TRIAL_CELL_GDS)" \
		-rd block=$(TRIAL_BLOCK_GDS) -rd block_cell=auklet_rlm -rd empty='fake.*' -rd output=$@ \
		> $(TRIAL_BUILD)/finish/gds.log 2>&1 || { tail -20 $(TRIAL_BUILD)/finish/gds.log; exit 1; }
	tail -4 $(TRIAL_BUILD)/finish/gds.log

# The layout picture beside the block's. The viewer leaves out cells under a
# few pixels, so it is drawn finely and then reduced.
doc/$(TRIAL_TOP).png: $(TRIAL_BUILD)/finish/$(TRIAL_TOP).odb flow/trial_top/picture.tcl
	rm -f $(TRIAL_BUILD)/finish/full.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEF=$(TRIAL_BLOCK_LEF) DEF=$(TRIAL_BUILD)/finish/$(TRIAL_TOP).def \
		IMAGE=$(TRIAL_BUILD)/finish/full.png openroad -exit -no_init -no_splash flow/trial_top/picture.tcl \
		> $(TRIAL_BUILD)/finish/picture.log 2>&1 || { tail -20 $(TRIAL_BUILD)/finish/picture.log; exit 1; }
	convert $(TRIAL_BUILD)/finish/full.png -resize 50% -colors 32 $@

# Bump feed and the top's IR run. The pitch is derived in the generated
# sources' header and measured by the run; the block's power is that of its
# recorded sign-off run.
TRIAL_BUMP_PITCH := 72
TRIAL_BLOCK_MW := $(shell awk -F, '$$1 == "auklet_rlm" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)
TRIAL_IR_DIR := $(TRIAL_BUILD)/ir

.PHONY: trial-power
trial-power: $(TRIAL_IR_DIR)/ir.rpt

signoff/trial_top_power.toml $(TRIAL_IR_DIR)/VDD.vsrc $(TRIAL_IR_DIR)/VSS.vsrc &: $(TRIAL_BUILD)/finish/$(TRIAL_TOP).odb \
		scripts/trial_top_bumps.py $(TRIAL_BLOCK_LEF) runs/signoff.csv
	@test -n "$(TRIAL_BLOCK_MW)" || { echo "FAIL no power_mw of auklet_rlm in runs/signoff.csv"; exit 1; }
	@mkdir -p $(TRIAL_IR_DIR)
	python3 scripts/trial_top_bumps.py $(TRIAL_BUILD)/finish/$(TRIAL_TOP).def --block-lef $(TRIAL_BLOCK_LEF) \
		--pitch $(TRIAL_BUMP_PITCH) --block-mw $(TRIAL_BLOCK_MW) --toml signoff/trial_top_power.toml \
		--vsrc "$(TRIAL_IR_DIR)/{net}.vsrc"

$(TRIAL_IR_DIR)/ir.rpt: $(TRIAL_IR_DIR)/VDD.vsrc $(TRIAL_IR_DIR)/VSS.vsrc flow/trial_top/ir.tcl $(TRIAL_FLOW_COMMON)
	$(TRIAL_LAYOUT_ENV) MODE=func LAYOUT_DB=$(TRIAL_BUILD)/finish/$(TRIAL_TOP).odb SPEF=$(TRIAL_BUILD)/finish/$(TRIAL_TOP).spef \
		BLOCK_MW=$(TRIAL_BLOCK_MW) VSRC="$(TRIAL_IR_DIR)/{net}.vsrc" OUT=$(TRIAL_IR_DIR) \
		$(LAYOUT_TRIAL_TOP) flow/trial_top/ir.tcl > $(TRIAL_IR_DIR)/ir.log 2>&1 || { tail -20 $(TRIAL_IR_DIR)/ir.log; exit 1; }
	cat $@

# Clock balance of the finished layout by mode and corner: each neighbour's
# register arrivals against the block's mean arrival, in ps from the top's
# clock pins with the late derate
TRIAL_CLOCK_DIR := $(TRIAL_BUILD)/clocks

.PHONY: trial-clocks
trial-clocks: $(TRIAL_CLOCK_DIR)/clock_balance.rpt

$(TRIAL_CLOCK_DIR)/clock_balance.rpt: $(TRIAL_BUILD)/finish/$(TRIAL_TOP).odb flow/trial_top/clock_report.tcl $(TRIAL_FLOW_COMMON)
	@mkdir -p $(@D)
	@for mode in $(TRIAL_MODES); do for corner in ss ff; do \
		$(TRIAL_LAYOUT_ENV) MODE=$$mode CORNER=$$corner LAYOUT_DB=$(TRIAL_BUILD)/finish/$(TRIAL_TOP).odb \
			SPEF=$(TRIAL_BUILD)/finish/$(TRIAL_TOP).spef OUT=$(@D) \
			$(LAYOUT_TRIAL_TOP) flow/trial_top/clock_report.tcl > $(@D)/clocks_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(@D)/clocks_$${mode}_$$corner.log; exit 1; }; \
	done; done
	{ printf '%-8s %-3s %-10s %-9s %5s %8s %8s %8s %8s %8s %8s %7s\n' mode corner neighbour "block pin" regs min mean max skew \
		"pin" "block" "offset"; cat $(foreach mode,$(TRIAL_MODES),$(foreach corner,ss ff,$(@D)/clocks_$(mode)_$(corner).rpt)); } > $@
	cat $@
