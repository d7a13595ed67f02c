# Gate-level checks of the trial top on its final netlist with the block's:
# the scan shift through every chain and the four-state reset

TRIAL_CHECKS := build/trial_top/checks
TRIAL_CHECK_NETLIST := $(TRIAL_BUILD)/finish/$(TRIAL_TOP).v
TRIAL_CHECK_BLOCK_NETLIST := $(RELEASED_DIR)/$(TOP).v
TRIAL_CHECK_CHAINS := $(CTS_DIR)/chains.rpt

# The scan pipeline adds one register on tck_scan to every chain each way.
TRIAL_SCAN_STAGES := 1

# The cell models are those of the block's checks. Their generated part is
# made by a second make, because the Makefile sets its folder only after it
# has read this file.
define trial_check_inputs
	@for file in $(1); do test -f $$file || { echo "FAIL $(2): no $$file"; exit 1; }; done
	@mkdir -p $(TRIAL_CHECKS)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s $(CHECKS)/cells/flavours.v
endef

.PHONY: check-trial-scan check-trial-xstate check-trial-faults

check-trial-scan:
	$(call trial_check_inputs,$(TRIAL_CHECK_NETLIST) $(TRIAL_CHECK_BLOCK_NETLIST) $(TRIAL_CHECK_CHAINS),trial top scan shift)
	SCAN_SIM="$(SIM_GATES) +define+TRIAL_TOP --top scan_shift_tb $(GATE_MODELS)" python3 scripts/scan_shift.py \
		$(TRIAL_CHECK_BLOCK_NETLIST) --chains $(TRIAL_CHECK_CHAINS) --within $(TRIAL_CHECK_NETLIST) --instance u_rlm \
		--stages $(TRIAL_SCAN_STAGES) --bench tb/scan_shift_tb.sv --log $(TRIAL_CHECKS)/scan_shift.log

check-trial-xstate:
	$(call trial_check_inputs,$(TRIAL_CHECK_NETLIST) $(TRIAL_CHECK_BLOCK_NETLIST),trial top four-state reset)
	@$(call run_bench,$(SIM_GATES) $(GATE_MODELS) $(TRIAL_CHECK_BLOCK_NETLIST) $(TRIAL_CHECK_NETLIST) \
		tb/trial_top/xstate_top_tb.sv --top xstate_top_tb,$(TRIAL_CHECKS)/xstate.log,four-state reset of the trial top on the final netlists)

# Failing inputs, each a copy of the top's netlist that one check must fail
# on, and on which chain or output: a scan pipeline register bypassed on the
# way in (chain 3) and on the way out (chain 6), each by an inverter in
# place of the register's inverting output, and scan_out[0] no longer gated
# by test_mode, so it holds the stopped pipeline's unknown in func.
TRIAL_FAULTS := $(TRIAL_CHECKS)/faults
TRIAL_FAULT_NAMES := bypass_in bypass_out ungated

# $(call trial_bypass,escaped register name,netlist in,netlist out)
define trial_bypass
	perl -0777 -pe 's/DFFHQN\w+ (\\$(1)\S* )\s*\(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.QN\(([^)]*)\)\);/$(TRIAL_INVERTER)/ or die "no register $(1) in $(2)\n"' \
		$(2) > $(3)
endef

TRIAL_INVERTER := INVx1_ASAP7_75t_R $$1 (.A($$2),\n    .Y($$3));
TRIAL_UNGATE := s/NOR2\w+ (\S+) \(\.A\(([^)]*)\),\s*\.B\([^)]*\),\s*\.Y\((port_net_scan_out_0_\w+)\)\);/$(TRIAL_INVERTER)/

check-trial-faults:
	$(call trial_check_inputs,$(TRIAL_CHECK_NETLIST) $(TRIAL_CHECK_BLOCK_NETLIST) $(TRIAL_CHECK_CHAINS),trial top faults)
	rm -rf $(TRIAL_FAULTS) && mkdir -p $(foreach fault,$(TRIAL_FAULT_NAMES),$(TRIAL_FAULTS)/$(fault))
	$(call trial_bypass,u_scan\.scan_in\[3\],$(TRIAL_CHECK_NETLIST),$(TRIAL_FAULTS)/bypass_in/$(TRIAL_TOP).v)
	{ echo "scan pipeline register of scan_in[3] bypassed"; echo "check: check-trial-scan"; \
		echo 'expect: ^chain 3: latency .* [1-9][0-9]* wrong$$'; } > $(TRIAL_FAULTS)/bypass_in/fault.txt
	$(call trial_bypass,u_scan\.out_stage\[6\],$(TRIAL_CHECK_NETLIST),$(TRIAL_FAULTS)/bypass_out/$(TRIAL_TOP).v)
	{ echo "scan pipeline register of scan_out[6] bypassed"; echo "check: check-trial-scan"; \
		echo 'expect: ^chain 6: latency .* [1-9][0-9]* wrong$$'; } > $(TRIAL_FAULTS)/bypass_out/fault.txt
	perl -0777 -pe '$(TRIAL_UNGATE) or die "no test_mode gate on scan_out[0] in $(TRIAL_CHECK_NETLIST)\n"' \
		$(TRIAL_CHECK_NETLIST) > $(TRIAL_FAULTS)/ungated/$(TRIAL_TOP).v
	{ echo "scan_out[0] not gated by test_mode"; echo "check: check-trial-xstate"; \
		echo "expect: scan_out is "; } > $(TRIAL_FAULTS)/ungated/fault.txt
	@misses=0; for fault in $(TRIAL_FAULT_NAMES); do \
		check=$$(sed -n 's/^check: //p' $(TRIAL_FAULTS)/$$fault/fault.txt); \
		expected=$$(sed -n 's/^expect: //p' $(TRIAL_FAULTS)/$$fault/fault.txt); \
		status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check TRIAL_CHECK_NETLIST=$(TRIAL_FAULTS)/$$fault/$(TRIAL_TOP).v \
			TRIAL_CHECKS=$(TRIAL_FAULTS)/$$fault > $(TRIAL_FAULTS)/$$fault/check.txt 2>&1 || status=$$?; \
		cat $(TRIAL_FAULTS)/$$fault/*.log >> $(TRIAL_FAULTS)/$$fault/check.txt 2>/dev/null || true; \
		wrong=$$(grep -E '^chain [0-9]: latency .* [1-9][0-9]* wrong$$' $(TRIAL_FAULTS)/$$fault/check.txt | sort -u | grep -v -E "$$expected" || true); \
		if [ $$status -ne 0 ] && grep -q -E -e "$$expected" $(TRIAL_FAULTS)/$$fault/check.txt && [ -z "$$wrong" ]; then \
			echo "trial check fault $$fault: seen by $$check ($$(head -1 $(TRIAL_FAULTS)/$$fault/fault.txt))"; \
			grep -E -e "$$expected" $(TRIAL_FAULTS)/$$fault/check.txt | sort -u | head -3 | sed 's/^/    /'; \
		else \
			echo "trial check fault $$fault: not seen by $$check ($$(head -1 $(TRIAL_FAULTS)/$$fault/fault.txt))"; \
			misses=$$((misses + 1)); \
		fi; \
	done; \
	if [ $$misses -eq 0 ]; then echo "trial check faults PASS"; else echo "trial check faults FAIL"; exit 1; fi
