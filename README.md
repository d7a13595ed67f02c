# Auklet-RLM

Auklet-RLM is the radio link monitor of a satellite-capable 5G NR handset modem. It cuts
measurement windows out of a terrestrial and a satellite cell group's four antenna
streams, removes the predicted Doppler, correlates each cell's pilot over 128 lags and
reports SINR and timing error, while a loop keeps the windows on the satellite's
drifting delay. It is one flat block, `auklet_rlm`, in ASAP7 at 1.125 GHz, with about
54,000 standard cells, six lag lanes and 20 SRAM macros.

![Routed auklet_rlm](doc/auklet_rlm.png)

The documents are in `doc/`: the specification with its floorplan and clocking
(`plan.rst`), the ports, registers and arithmetic (`interface.rst`), the ports between
units (`units.rst`), the design review, the integration notes and the generated west-edge
pin order. Run records are in `runs/`.

## Targets and results

The last whole sign-off run gave **SIGNOFF PASS**, on the layout that `make gds` built from
commit 905b1b1, in func, shift and capture at SS 0.63 V 100 C and FF with extracted
parasitics and 5% OCV (`runs/signoff_pass.rst`, figures in `runs/signoff.csv`). The
project's own checks passed on the same layout. Figures below come from that run unless
the row names another source. The memories have typical views only, so figures that rest
on them (power, IR drop, paths through the macros) are estimates.

| target | limit | measured |
|---|---|---|
| standard cells | about 50,000, `LAG_LANES` 6 to 12 | 54,190 after synthesis at six lanes (`runs/lane_count.rst`) |
| SRAM macros | 20 | 20 |
| setup, all modes and corners | slack not negative | +32.6 ps worst |
| hold, SS and FF, all modes | slack not negative | +8.8 ps worst |
| uncertainty | 27, 30, 150, 300 ps setup, 8 ps hold | in the constraints; sign-off `sdc` PASS |
| port budgets (tap 661 ps, strobe 661 ps, east 400/356 ps, ring 2.5 ns) | at mean clock arrival | sign-off `sdc`, `slack`, `clocks` PASS |
| window strobe latency | at most 4 clk_smp cycles | 3 cycles, asserted on every window in the testbench |
| clock skew per domain | 80 ps | 33.8 ps worst (clk_dsp), `scripts/clock_tree_report.tcl` |
| insertion from the pin, controller included | 350 ps in every mode | 335.9 ps worst (shift, SS) |
| utilization at the start | 53% | 53.0% at the floorplan, 55.9% at sign-off |
| core shape | near 3:2, long side east-west | 205.2 x 138.2 um, ratio 1.48 |
| routing layers | signals M1 to M7, power M8 and M9 | sign-off `routing` PASS with top layer M7 |
| SLVT share | at most 35% | 12.4% (`scripts/slvt_share.py`) |
| static IR drop at SS | 3% per rail | 2.95% (18.6 mV), estimate |
| throughput | cell_cycles / lag_passes at most 1,050 | 22,593 / 22 = 1,027 |
| clock controllers | exact pulse count, no pulse under 45% | pass, `tb/clock_control_tb.sv` (126 captures, both controllers) |
| sign-off | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS |

## Build and test

Everything builds from a clean checkout with the tools below; results go to `build/`.

```
make test       # what CI runs: model, unit and controller benches, sign-off's function groups,
                # the flow through placement with its floorplan check, equivalence, early sign-off,
                # four-state and scan-shift simulations, the SLVT share and the west-edge pin order
make gds        # synthesis, floorplan, placement, clock tree, routing, finish and GDS
make handoff    # the hand-off views of the finished layout, in build/handoff/
make views      # copies the LEF abstract and the timing models into views/
make check-views # the views against each other and the block's own timing
make signoff    # the hand-off views, the whole sign-off run on the finished layout,
                # then the project's own checks
```

The hand-off views (GDS, LEF abstract, netlists, SPEF, SDC for each mode, Liberty
models and the west-edge pin order) are listed in `doc/integration.rst`, and
`runs/handoff_views.rst` records how they were built and checked. The top-level
testbench's runs are selected by `+test=NAME`; `tb/README.rst` lists them.

## Tools

- Synthesis, place and route, the simulator and the equivalence checker: see
  `tools/README.rst` for their versions and which one runs each step.
- `signoff`, the installed sign-off command, configured in `signoff/`.
- OpenROAD for layout pictures, with the ASAP7 platform of OpenROAD-flow-scripts.
- KLayout (Python module) for the GDS merge.
- Verilator, which sign-off uses for its testbench runs.
- Python 3 for the reference model, the generated tables and the project's own checks.

## Status

Closed: the specification and review, the full RTL with six lag lanes, the reference model
and the self-checking testbench (eleven runs, 98.6% of lines and 98.3% of branches, 27 of
30 and 19 of 20 mutants caught), constraints for three modes, the flow from RTL to GDS
with eight scan chains, clock trees from the controllers and the M1-M9 power grid, the
whole sign-off run and the project's own checks (clock-tree report, SLVT share, scan shift
and four-state reset on the final netlist, clock-controller testbench on the RTL and on
a synthesized netlist of the controllers, floorplan check).

RTL freeze. The RTL is frozen at commit 4593b9e: 54,190 cells and 14,218 um2 after
synthesis (7,256 um2 of standard cells and 6,962 um2 of memories), 8,067 um2 of standard
cells after scan mapping with every flop counted as SDFHx1, and a core of 205.20 x
138.24 um in a die of 209.52 x 142.56 um. A later RTL change needs a reason from a report,
a review or a failing test.

Open:

- The clock trunks carry a double-spacing rule; the router dropped the double width on
  about 6 mm of trunk, so double width is not in (`runs/clock_trunk_rule.rst`).
- The IR drop passes with 0.05 points of margin, on typical-only memory views.
- DRC ran on the sign-off command's sample of 63 of 315 windows.
- In plain OpenSTA the shift constraints time neither the clk_dsp and clk_smp trees nor
  the tck_scan port budgets, because that timer passes no clock through a clock gate
  held open (`doc/integration.rst`, section Deliverables).
- Surviving mutants judged unreachable from the ports are listed in `tb/README.rst`.
