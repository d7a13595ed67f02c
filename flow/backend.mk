# Back end: clock trees, routing, timing ECO, fill, sign-off views and the GDS

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINISH_DIR := $(BUILD)/finish
CLOCK_REPORT_DIR := $(BUILD)/clock_report

# What is released is the finished layout of the whole flow below.
RELEASED_DIR := $(BUILD)/finish

# Fast-corner libraries of the same cells, for hold. The kit has two dates
# of one of them; the older one matches the slow corner.
FAST_LIB_SOURCES := $(foreach name,$(LIB_NAMES),$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(name)_FF_*.lib*))))
FAST_LIBS := $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(FAST_LIB_SOURCES))))
BACKEND_COMMON := $(FLOW_COMMON) flow/backend_settings.tcl $(FAST_LIBS)

.PHONY: cts route eco finish gds flow-gds clock-report

cts: $(CTS_DIR)/$(TOP).odb
route: $(ROUTE_DIR)/$(TOP).odb
eco: $(ECO_DIR)/$(TOP).odb
finish: $(FINISH_DIR)/$(TOP).odb
gds: $(FINISH_DIR)/$(TOP).gds
flow-gds: gds
clock-report: $(CLOCK_REPORT_DIR)/clock_tree.rpt

# clock trees
$(BUILD)/cts.inputs: $(PLACE_DIR)/$(TOP).odb $(BACKEND_COMMON) flow/cts.tcl flow/scan_restitch.tcl FORCE
	$(call sum_inputs)

$(CTS_DIR)/$(TOP).odb: $(BUILD)/cts.inputs
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(LAYOUT_ENV) LAYOUT_DB=$(PLACE_DIR)/$(TOP).odb OUT=$(CTS_DIR) \
		$(LAYOUT) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
		|| { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	cat $(CTS_DIR)/timing_cts.rpt

# global and detailed routing
$(BUILD)/route.inputs: $(CTS_DIR)/$(TOP).odb $(BACKEND_COMMON) flow/route.tcl FORCE
	$(call sum_inputs)

$(ROUTE_DIR)/$(TOP).odb: $(BUILD)/route.inputs
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	$(LAYOUT_ENV) LAYOUT_DB=$(CTS_DIR)/$(TOP).odb OUT=$(ROUTE_DIR) \
		$(LAYOUT) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
		|| { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	cat $(ROUTE_DIR)/timing_route.rpt

# timing ECO on the routed database and its extracted wires
$(BUILD)/eco.inputs: $(ROUTE_DIR)/$(TOP).odb $(BACKEND_COMMON) flow/eco.tcl FORCE
	$(call sum_inputs)

$(ECO_DIR)/$(TOP).odb: $(BUILD)/eco.inputs
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	$(LAYOUT_ENV) LAYOUT_DB=$(ROUTE_DIR)/$(TOP).odb PARASITICS=$(ROUTE_DIR)/$(TOP).spef OUT=$(ECO_DIR) \
		$(LAYOUT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	cat $(ECO_DIR)/eco.rpt

# fill, final checks and the views for sign-off
$(BUILD)/finish.inputs: $(ECO_DIR)/$(TOP).odb $(BACKEND_COMMON) flow/finish.tcl FORCE
	$(call sum_inputs)

$(FINISH_DIR)/$(TOP).odb: $(BUILD)/finish.inputs
	rm -rf $(FINISH_DIR) && mkdir -p $(FINISH_DIR)
	$(LAYOUT_ENV) LAYOUT_DB=$(ECO_DIR)/$(TOP).odb OUT=$(FINISH_DIR) \
		$(LAYOUT) flow/finish.tcl > $(FINISH_DIR)/finish.log 2>&1 \
		|| { tail -20 $(FINISH_DIR)/finish.log; exit 1; }
	cat $(FINISH_DIR)/timing_finish.rpt

# The macros have no layout in the kit, so their cells stay empty in the GDS
# and sign-off takes them as black boxes from their LEF.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/gds.inputs: $(FINISH_DIR)/$(TOP).odb flow/merge_gds.py $(GDS_LEFS) $(CELL_GDS) FORCE
	$(call sum_inputs)

$(FINISH_DIR)/$(TOP).gds: $(BUILD)/gds.inputs
	rm -f $@
	klayout -zz -r flow/merge_gds.py -rd design=$(FINISH_DIR)/$(TOP).def -rd top=$(TOP) \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(CELL_GDS)" \
		-rd empty='fake.*' -rd output=$@ > $(FINISH_DIR)/gds.log 2>&1 \
		|| { tail -20 $(FINISH_DIR)/gds.log; exit 1; }
	tail -3 $(FINISH_DIR)/gds.log

# insertion delay and skew of each domain in each mode, from the released DEF
$(BUILD)/clock_report.inputs: $(RELEASED_DIR)/$(TOP).odb scripts/clock_tree_report.tcl $(wildcard constraints/*.sdc) $(LIBS) $(FAST_LIBS) FORCE
	$(call sum_inputs)

$(CLOCK_REPORT_DIR)/clock_tree.rpt: $(BUILD)/clock_report.inputs
	rm -rf $(CLOCK_REPORT_DIR) && mkdir -p $(CLOCK_REPORT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) DEF=$(RELEASED_DIR)/$(TOP).def REPORT=$@.new \
		$(LAYOUT) scripts/clock_tree_report.tcl > $(CLOCK_REPORT_DIR)/clock_report.log 2>&1 \
		|| { tail -40 $(CLOCK_REPORT_DIR)/clock_report.log; exit 1; }
	mv $@.new $@
	cat $@
