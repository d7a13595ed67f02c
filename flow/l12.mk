# The twelve-lane derivative: the block's flow and checks at LAG_LANES 12,
# in a build folder of its own. Each l12-NAME target is the block's target
# NAME for the derivative.

L12 := auklet_rlm_l12
L12_BUILD := build/l12
L12_MAKE = $(MAKE) --no-print-directory LEVEL=$(L12) BUILD=$(L12_BUILD)/flow CHECKS=$(L12_BUILD)/checks \
	DESIGN_FILE=designs/$(L12).json RTL_DEFINES=AUKLET_LAG_LANES=12 FLOW_SETTINGS=flow/l12/settings.tcl \
	BENCH_SIGNOFF_DIR=$(L12_BUILD)/signoff_bench

L12_TARGETS := synth floorplan place check-floorplan eqcheck early picture cts route eco finish gds clock-report \
	check-slvt check-scan check-xstate check-xstate-gates check-final check-memory-gates check-memory-gates-final \
	accept-clocks bench-signoff hold-cells memory-paths doc-picture check-scan-enable check-time-bases check-time-bases-behind

.PHONY: $(addprefix l12-,$(L12_TARGETS))
$(addprefix l12-,$(L12_TARGETS)): l12-%:
	$(L12_MAKE) $*

# The derivative's layout and the reports that its sign-off reads
.PHONY: l12-layout
l12-layout:
	$(L12_MAKE) gds synth clock-report

# the project's own checks on the derivative, run by make signoff
L12_OWN_CHECKS := check-floorplan check-xstate check-xstate-gates check-final check-memory-gates check-memory-gates-final \
	accept-clocks clock-report check-scan-enable check-time-bases check-time-bases-behind

# sign-off groups that need only the sources, for continuous integration;
# coverage and mutants at 12 lanes run in make signoff
.PHONY: l12-bench
l12-bench:
	signoff run signoff/$(L12).toml --only lock,design,bench --out $(L12_BUILD)/signoff_ci
