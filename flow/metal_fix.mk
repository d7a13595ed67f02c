# Release 1.2: OUT_OF_SYNC holds at 255, made in metal on release 1.1's
# finished layout. Spare cells take the new logic, only the touched nets are
# routed again, and every cell and every other wire stays as released.

FIX_START := $(RELEASE_BUILD_1.1)
FIX_WORK := $(RELEASED_DIR)/work
FIX_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) TOP=$(TOP)
# The scan chains are release 1.1's, since no spare flop joins one.
RELEASED_CHAINS := $(RELEASE_SOURCE_1.1)/build/flow/place/chains.rpt

.PHONY: metal-fix gds

metal-fix: $(RELEASED_DIR)/$(TOP).odb
gds: $(RELEASED_DIR)/$(TOP).gds

$(BUILD)/metal_fix.inputs: $(RELEASE_DIR_1.1)/def.pass $(RELEASE_DEF_1.1) $(BACKEND_COMMON) flow/metal_fix.tcl \
		flow/metal_fix_route.tcl flow/metal_fix_finish.tcl scripts/def_splice.py FORCE
	$(call sum_inputs)

# connections on the start database, routes in a session of their own, the
# splice into the start's DEF, then the fixed layout's views and timing
$(RELEASED_DIR)/$(TOP).odb: $(BUILD)/metal_fix.inputs
	rm -rf $(RELEASED_DIR) && mkdir -p $(FIX_WORK)/connect $(FIX_WORK)/route
	$(FIX_ENV) LAYOUT_DB=$(FIX_START)/$(TOP).odb OUT=$(FIX_WORK)/connect \
		$(LAYOUT) flow/metal_fix.tcl > $(FIX_WORK)/connect/connect.log 2>&1 \
		|| { tail -20 $(FIX_WORK)/connect/connect.log; exit 1; }
	$(FIX_ENV) LAYOUT_DEF=$(FIX_WORK)/connect/unrouted.def TOUCHED_NETS=$(FIX_WORK)/connect/touched_nets.txt \
		OUT=$(FIX_WORK)/route $(LAYOUT) flow/metal_fix_route.tcl > $(FIX_WORK)/route/route.log 2>&1 \
		|| { tail -20 $(FIX_WORK)/route/route.log; exit 1; }
	python3 scripts/def_splice.py --start $(FIX_START)/$(TOP).def --patched $(FIX_WORK)/connect/unrouted.def \
		--routed $(FIX_WORK)/route/routed.def --touched $(FIX_WORK)/connect/touched_nets.txt \
		--output $(RELEASED_DIR)/$(TOP).def | tee $(FIX_WORK)/splice.log
	cp $(FIX_WORK)/connect/changes.tsv $(FIX_WORK)/connect/touched_nets.txt $(FIX_WORK)/connect/spares_used.rpt $(RELEASED_DIR)/
	$(FIX_ENV) LAYOUT_DEF=$(RELEASED_DIR)/$(TOP).def CHANGES=$(RELEASED_DIR)/changes.tsv OUT=$(RELEASED_DIR) \
		$(LAYOUT) flow/metal_fix_finish.tcl > $(RELEASED_DIR)/metal_fix.log 2>&1 \
		|| { tail -20 $(RELEASED_DIR)/metal_fix.log; exit 1; }
	@cmp -s $(RELEASED_DIR)/$(TOP)_written.def $(RELEASED_DIR)/$(TOP).def \
		|| { echo "FAIL the layout tool writes the spliced DEF back otherwise"; exit 1; }
	@echo "the layout tool writes the spliced DEF back unchanged"
	grep -E '^(held nets|router violations)' $(FIX_WORK)/route/route.log
	cat $(RELEASED_DIR)/fix_paths.rpt

$(RELEASED_DIR)/$(TOP).def $(RELEASED_DIR)/$(TOP).v $(RELEASED_DIR)/$(TOP).spef: $(RELEASED_DIR)/$(TOP).odb ;

$(BUILD)/metal_fix_gds.inputs: $(RELEASED_DIR)/$(TOP).odb flow/merge_gds.py $(GDS_LEFS) $(CELL_GDS) FORCE
	$(call sum_inputs)

$(RELEASED_DIR)/$(TOP).gds: $(BUILD)/metal_fix_gds.inputs
	rm -f $@
	klayout -zz -r flow/merge_gds.py -rd design=$(RELEASED_DIR)/$(TOP).def -rd top=$(TOP) \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(CELL_GDS)" \
		-rd empty='fake.*' -rd output=$@ > $(RELEASED_DIR)/gds.log 2>&1 \
		|| { tail -20 $(RELEASED_DIR)/gds.log; exit 1; }
	tail -3 $(RELEASED_DIR)/gds.log
