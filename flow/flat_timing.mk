# Flat timing of the trial top across the hierarchy, against the block's
# timing models: each mode at SS and FF, one session a mode, corner and view

FLAT_DIR := build/trial_top/flat
FLAT_TABLES := $(FLAT_DIR)/tables
FLAT_MODES := func shift capture
FLAT_CORNERS := SS FF
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/flat_timing.py

# The last sign-off runs of both levels give the final netlists and their
# parasitics. The top's parasitics are named after its corners, which are
# named after the modes.
FLAT_TOP_RUN := build/signoff/auklet_trial_top
FLAT_BLOCK_RUN := build/signoff/auklet_rlm
FLAT_TOP_NETLIST := $(FLAT_TOP_RUN)/layout/final.v
FLAT_BLOCK_NETLIST := $(FLAT_BLOCK_RUN)/layout/final.v
# FLAT_TOP_SPEF=none times a top that has no parasitics yet, which the check
# then fails.
flat_top_spef = $(or $(FLAT_TOP_SPEF),$(firstword $(wildcard $(FLAT_TOP_RUN)/parasitics/$(1)_$(2).spef \
	$(FLAT_TOP_RUN)/parasitics/$(2).spef) $(FLAT_TOP_RUN)/parasitics/$(1)_$(2).spef))
flat_block_spef = $(FLAT_BLOCK_RUN)/parasitics/$(1).spef
flat_joined_spef = $(if $(filter none,$(call flat_top_spef,$(1),$(2))),none,$(FLAT_DIR)/spef/$(1)_$(2).spef)
flat_corner_libs = $(if $(filter SS,$(1)),$(LIBS),$(FAST_LIBS))
flat_model = views/auklet_rlm_$(1)_$(shell echo $(2) | tr A-Z a-z).lib

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach view,flat model,\
	$(FLAT_TABLES)/$(mode)_$(corner)_$(view).tsv)))

# one session: $(call flat_session,mode,corner,view,model,table,constraints root)
define flat_session
	@mkdir -p $(dir $(5))
	MODE=$(1) CORNER=$(2) VIEW=$(3) CORNER_LIBS="$(call flat_corner_libs,$(2))" MEMORY_LIBS="$(MACRO_LIBS)" \
		BLOCK_LIB=$(4) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_top_spef,$(1),$(2)) \
		FLAT_SPEF=$(call flat_joined_spef,$(1),$(2)) BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
		BLOCK_SPEF=$(call flat_block_spef,$(2)) REFERENCES=$(dir $(5))$(1)_$(2)_model.tsv TOP_SDC_ROOT=$(6) OUT=$(5) \
		$(LAYOUT) scripts/flat_timing.tcl > $(5:.tsv=.log) 2>&1 || { tail -20 $(5:.tsv=.log); exit 1; }
endef

# Both levels' parasitics joined at the block's pins, for the flat view
$(FLAT_DIR)/spef/%.spef: scripts/flat_timing.py
	@mkdir -p $(@D)
	python3 scripts/flat_timing.py --stitch $(call flat_top_spef,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
		$(call flat_block_spef,$(word 2,$(subst _, ,$*))) $@

define flat_rules
$(FLAT_DIR)/spef/$(1)_$(2).spef: $(filter-out none,$(call flat_top_spef,$(1),$(2))) $(call flat_block_spef,$(2))
$(FLAT_TABLES)/$(1)_$(2)_$(3).tsv: private THREADS := 4
$(FLAT_TABLES)/$(1)_$(2)_$(3).tsv: $(FLAT_TOP_NETLIST) $(filter-out none,$(call flat_top_spef,$(1),$(2))) \
		$(if $(filter flat,$(3)),$(FLAT_BLOCK_NETLIST) $(call flat_block_spef,$(2)) \
		$(filter-out none,$(call flat_joined_spef,$(1),$(2))) $(FLAT_TABLES)/$(1)_$(2)_model.tsv,$(call flat_model,$(1),$(2))) \
		$(wildcard constraints/trial_top/*.sdc constraints/*.sdc) $(call flat_corner_libs,$(2)) scripts/flat_timing.tcl
	$$(call flat_session,$(1),$(2),$(3),$(call flat_model,$(1),$(2)),$$@,.)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach view,flat model,\
	$(eval $(call flat_rules,$(mode),$(corner),$(view))))))

.PHONY: check-flat-timing check-flat-timing-faults

check-flat-timing: $(FLAT_SESSIONS) scripts/flat_timing.py
	python3 scripts/flat_timing.py --tables $(FLAT_TABLES) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--report $(FLAT_DIR)/report.txt

# Failing inputs, each of which the check must fail on in func at SS: a copy
# of the model with the setup arc of one input pin 10 ps faster (the clocked
# input whose model slack lies nearest the flat slack), and a copy of the
# top's constraints without the bound on the block's resets.
FLAT_FAULTS := $(FLAT_DIR)/faults

check-flat-timing-faults: private THREADS := 4
check-flat-timing-faults: $(FLAT_TABLES)/func_SS_flat.tsv $(FLAT_TABLES)/func_SS_model.tsv $(FLAT_SCRIPTS)
	rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)/faster_arc $(FLAT_FAULTS)/no_reset
	pin=$$(python3 scripts/flat_timing.py --pick-fault-pin $(FLAT_TABLES)/func_SS_flat.tsv $(FLAT_TABLES)/func_SS_model.tsv); \
	python3 scripts/flat_timing.py --faster-arc $(call flat_model,func,SS) $$pin $(FLAT_FAULTS)/faster_arc/model.lib; \
	{ echo "setup arc of $$pin 10 ps faster in $(call flat_model,func,SS)"; \
		echo "expect: func SS: $$pin setup model slack"; } > $(FLAT_FAULTS)/faster_arc/fault.txt
	cp $(FLAT_TABLES)/func_SS_flat.tsv $(FLAT_FAULTS)/faster_arc/
	$(call flat_session,func,SS,model,$(FLAT_FAULTS)/faster_arc/model.lib,$(FLAT_FAULTS)/faster_arc/func_SS_model.tsv,.)
	mkdir -p $(FLAT_FAULTS)/no_reset/constraints
	cp -r constraints/trial_top $(FLAT_FAULTS)/no_reset/constraints/
	grep -v -e '-through \[get_pins u_rlm/rst_\*\]' constraints/trial_top/exceptions.sdc \
		> $(FLAT_FAULTS)/no_reset/constraints/trial_top/exceptions.sdc
	{ echo "the block's reset bounds left out of the top's constraints"; \
		echo "expect: func SS: rst_"; } > $(FLAT_FAULTS)/no_reset/fault.txt
	$(call flat_session,func,SS,model,$(call flat_model,func,SS),$(FLAT_FAULTS)/no_reset/func_SS_model.tsv,$(FLAT_FAULTS)/no_reset)
	$(call flat_session,func,SS,flat,-,$(FLAT_FAULTS)/no_reset/func_SS_flat.tsv,$(FLAT_FAULTS)/no_reset)
	python3 scripts/flat_timing.py --tables $(FLAT_TABLES) --modes func --corners SS > $(FLAT_FAULTS)/clean.txt || true
	@misses=0; for fault in faster_arc no_reset; do \
		python3 scripts/flat_timing.py --tables $(FLAT_FAULTS)/$$fault --modes func --corners SS \
			> $(FLAT_FAULTS)/$$fault/report.txt || true; \
		grep '^MISS' $(FLAT_FAULTS)/clean.txt | sort > $(FLAT_FAULTS)/$$fault/clean_misses.txt || true; \
		grep '^MISS' $(FLAT_FAULTS)/$$fault/report.txt | sort | comm -13 $(FLAT_FAULTS)/$$fault/clean_misses.txt - \
			> $(FLAT_FAULTS)/$$fault/new_misses.txt || true; \
		expected=$$(sed -n 's/^expect: //p' $(FLAT_FAULTS)/$$fault/fault.txt); \
		if grep -q -F -e "$$expected" $(FLAT_FAULTS)/$$fault/new_misses.txt; then \
			echo "flat timing fault $$fault: seen ($$(head -1 $(FLAT_FAULTS)/$$fault/fault.txt))"; \
			sed 's/^/    /' $(FLAT_FAULTS)/$$fault/new_misses.txt; \
		else \
			echo "flat timing fault $$fault: not seen ($$(head -1 $(FLAT_FAULTS)/$$fault/fault.txt))"; \
			misses=$$((misses + 1)); \
		fi; \
	done; \
	if [ $$misses -eq 0 ]; then echo "flat timing faults PASS"; else echo "flat timing faults FAIL"; exit 1; fi
