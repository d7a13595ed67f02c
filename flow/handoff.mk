# Hand-off views of the finished block, and the committed copies in views/

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
MODES := func shift capture
MODELS := func_ss func_tt func_ff shift_ss shift_ff capture_ss capture_ff
HANDOFF_LIBERTY := $(foreach model,$(MODELS),$(HANDOFF_DIR)/$(TOP)_$(model).lib)
HANDOFF_SDC := $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
	$(HANDOFF_DIR)/$(TOP)_supply.v $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_SDC) $(HANDOFF_LIBERTY) \
	$(HANDOFF_DIR)/west_pins.rst

# typical-corner libraries, for the typical models
TYPICAL_LIB_SOURCES := $(foreach name,$(LIB_NAMES),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(name)_TT_*.lib*))
TYPICAL_LIBS := $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(TYPICAL_LIB_SOURCES))))

HANDOFF_SCRIPTS := flow/handoff/views.tcl
HANDOFF_ENV = TOP=$(TOP) LAYOUT_DB=$(RELEASED_DIR)/$(TOP).odb SPEF=$(HANDOFF_DIR)/$(TOP).spef MEMORY_LIBS="$(MACRO_LIBS)"

.PHONY: handoff views check-views check-west-pins

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# copy of the finished layout
$(HANDOFF_DIR)/$(TOP).gds: $(RELEASED_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# parasitics
# The models and the delivered SPEF take the wires as the block's sign-off
# extracts them, by OpenROAD from the finished DEF. The layout tool's own
# extraction, which the flow times with, gives 9% more capacitance (71.7
# against 65.6 pF on release 3.0's layout). Models written from it slowed the
# long hold-buffered port paths, so that the trial top read hold at the ring
# pins up to 13.2 ps better from them than flat. The kit has one set of
# extraction rules, so the one SPEF serves every corner.
$(HANDOFF_DIR)/$(TOP).spef: $(RELEASED_DIR)/$(TOP).odb flow/handoff/parasitics.tcl $(HANDOFF_SCRIPTS) $(GDS_LEFS)
	@mkdir -p $(HANDOFF_WORK)
	TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(RELEASED_DIR)/$(TOP).def LEFS="$(GDS_LEFS)" LIBS="$(LIBS)" OUT=$@ \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/handoff/parasitics.tcl \
		> $(HANDOFF_WORK)/parasitics.log 2>&1 || { tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1; }

# abstract and netlists
$(HANDOFF_DIR)/$(TOP).lef: $(RELEASED_DIR)/$(TOP).odb flow/handoff/abstract.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) OUT=$@ $(LAYOUT) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_supply.v &: $(RELEASED_DIR)/$(TOP).odb flow/handoff/netlist.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) OUT=$(@D) $(LAYOUT) flow/handoff/netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

# constraints by mode, with the budgets' reference register written out
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(RELEASED_DIR)/$(TOP).odb $(HANDOFF_DIR)/$(TOP).spef $(wildcard constraints/*.sdc) \
		flow/handoff/constraints.tcl $(HANDOFF_SCRIPTS) $(LIBS) $(FAST_LIBS)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) MODE=$* OUT=$@ SLOW_LIBS="$(LIBS)" FAST_LIBS="$(FAST_LIBS)" \
		$(LAYOUT) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/constraints_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/constraints_$*.log; exit 1; }

# The models are written from the same constraints without set_driving_cell.
MODEL_SDC := $(foreach mode,$(MODES),$(HANDOFF_WORK)/$(TOP)_$(mode)_model.sdc)
.SECONDARY: $(MODEL_SDC)

$(HANDOFF_WORK)/$(TOP)_%_model.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# timing models, one session for each mode and corner
define write_model
	$(HANDOFF_ENV) MODE=$(1) CORNER=$(2) CORNER_LIBS="$(3)" SDC=$(HANDOFF_WORK)/$(TOP)_$(1)_model.sdc OUT=$@ \
		$(LAYOUT) flow/handoff/liberty.tcl > $(HANDOFF_WORK)/liberty_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/liberty_$(1)_$(2).log; exit 1; }
endef
MODEL_INPUTS := $(HANDOFF_DIR)/$(TOP).spef $(RELEASED_DIR)/$(TOP).odb flow/handoff/liberty.tcl $(HANDOFF_SCRIPTS)

$(HANDOFF_DIR)/$(TOP)_%_ss.lib: $(HANDOFF_WORK)/$(TOP)_%_model.sdc $(MODEL_INPUTS) $(LIBS)
	$(call write_model,$*,ss,$(LIBS))

$(HANDOFF_DIR)/$(TOP)_%_tt.lib: $(HANDOFF_WORK)/$(TOP)_%_model.sdc $(MODEL_INPUTS) $(TYPICAL_LIBS)
	$(call write_model,$*,tt,$(TYPICAL_LIBS))

$(HANDOFF_DIR)/$(TOP)_%_ff.lib: $(HANDOFF_WORK)/$(TOP)_%_model.sdc $(MODEL_INPUTS) $(FAST_LIBS)
	$(call write_model,$*,ff,$(FAST_LIBS))

# west-edge pin order of the finished layout
$(HANDOFF_DIR)/west_pins.rst: $(RELEASED_DIR)/$(TOP).odb scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(RELEASED_DIR)/$(TOP).def --output $@

# committed copies of the abstract and the models
views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBERTY)
	@mkdir -p views
	cp $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBERTY) views/

# The views agree with each other and with the block's own timing. Another
# folder of views can be given as CHECKED_VIEWS, to check a copy.
CHECKED_VIEWS := $(HANDOFF_DIR)

check-views: $(HANDOFF_VIEWS) scripts/check_views.py scripts/view_timing.tcl
	@python3 scripts/check_views.py --views $(CHECKED_VIEWS) --top $(TOP) --def $(RELEASED_DIR)/$(TOP).def \
		--models $(MODELS) --work $(CHECKED_VIEWS)/work/check --layout "$(LAYOUT)" --memories "$(MACRO_LIBS)" \
		--corner ss "$(LIBS)" --corner tt "$(TYPICAL_LIBS)" --corner ff "$(FAST_LIBS)"

# The committed pin order must be the one that the placed layout gives.
WEST_PINS_PAGE := doc/west_pins.rst

check-west-pins: $(PLACE_DIR)/$(TOP).odb scripts/pin_order.py
	@mkdir -p build/checks
	python3 scripts/pin_order.py $(PLACE_DIR)/$(TOP).def --output build/checks/west_pins.rst
	@diff -u $(WEST_PINS_PAGE) build/checks/west_pins.rst \
		&& echo "west pin order PASS: $(WEST_PINS_PAGE) is the placed layout's" \
		|| { echo "west pin order FAIL: $(WEST_PINS_PAGE) differs from the placed layout's; run make doc/west_pins.rst"; exit 1; }
