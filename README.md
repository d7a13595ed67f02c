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

Release 1.0 is signed off. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
commit 054010f (tag `v1.0`) rebuilt the block and gave **SIGNOFF PASS**, 31 checks
passed, in func, shift and capture at SS 0.63 V 100 C, TT and FF with extracted
parasitics and 5% OCV, with an empty pending list and every figure equal to the one
recorded in `runs/signoff.csv` (`runs/closure.rst`). The project's own checks passed on
the same layout. Its flow inputs are those of commit 9220ca6, whose recorded run gave the
same figures. Figures below come from the release run unless the row names another
source. The memories have typical views
only, so figures that rest on them (power, IR drop, paths through the macros) are
estimates.

| target | limit | measured |
|---|---|---|
| standard cells | about 50,000, `LAG_LANES` 6 to 12 | 54,190 after synthesis at six lanes (`runs/lane_count.rst`) |
| SRAM macros | 20 | 20 |
| setup, all modes and corners | slack not negative | +30.1 ps worst (clk_dsp, SS) |
| hold, SS and FF, all modes | slack not negative | +15.2 ps worst (FF) |
| uncertainty | 27, 30, 150, 300 ps setup, 8 ps hold | in the constraints; sign-off `sdc` PASS |
| port budgets (tap 661 ps, strobe 661 ps, east 400/356 ps, ring 2.5 ns) | at mean clock arrival | sign-off `sdc`, `slack`, `clocks` PASS |
| window strobe latency | at most 4 clk_smp cycles | 3 cycles, asserted on every window in the testbench |
| clock skew per domain | 80 ps | 31.8 ps worst (clk_dsp, FF), `scripts/clock_tree_report.tcl` |
| insertion from the pin, controller included | 350 ps in every mode | 333.4 ps worst (clk_dsp tree, shift, SS) |
| utilization at the start | 53% | 53.0% at the floorplan, 56.3% at sign-off |
| core shape | near 3:2, long side east-west | 205.2 x 138.2 um, ratio 1.48; die 29,869 um2 (goal at most 29,870) |
| routing layers | signals M1 to M7, power M8 and M9 | sign-off `routing` PASS with top layer M7 |
| SLVT share | at most 35% | 9.6% (`scripts/slvt_share.py`) |
| static IR drop at SS | 3% per rail | 1.26% VDD (8.0 mV), 0.94% VSS, estimate |
| throughput | cell_cycles / lag_passes at most 1,050 | 22,593 / 22 = 1,027 |
| clock controllers at full rate | exact pulse count, no phase under 45% at either switch | exact in 96 captures at SS and FF on the routed netlist, narrowest 48.34% (`runs/clock_acceptance.rst`) |
| sign-off | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS |

## Build and test

Everything builds from a clean checkout with the tools below; results go to `build/`.

```
make test       # what CI runs: model, unit and controller benches, sign-off's function groups,
                # the flow through placement with its floorplan check, equivalence, early sign-off,
                # four-state and scan-shift simulations, the SLVT share and the west-edge pin order
make gds        # synthesis, floorplan, placement, clock tree, routing, ECO, finish and GDS
make handoff    # the hand-off views of the finished layout, in build/handoff/
make views      # copies the LEF abstract and the timing models into views/
make check-views # the views against each other and the block's own timing
make accept-clocks # the clock controllers on the routed netlist with its SDF at SS and FF,
                # and its timing-check violations counted by class
make release-1.0 # release 1.0 rebuilt from commit 054010f, the start of the frozen check
make signoff    # the hand-off views, the rebuilt release 1.0, the whole sign-off run on the
                # finished layout, then the project's own checks; SIGNOFF_FLAGS=--release
                # for a release
make doc/auklet_rlm.png doc/west_pins.rst  # the generated picture and pin order
```

`runs/handoff_views.rst` records how the hand-off views were built and checked. The
top-level testbench's runs are selected by `+test=NAME`; `tb/README.rst` lists them, and
`tests/faults/README.rst` the planted faults.

## Tools

- Synthesis, place and route, the simulator and the equivalence checker: see
  `tools/README.rst` for their versions and which one runs each step.
- `signoff`, the installed sign-off command, configured in `signoff/`.
- OpenROAD for layout pictures, with the ASAP7 platform of OpenROAD-flow-scripts, and
  ImageMagick's `convert` to reduce them.
- KLayout (Python module) for the GDS merge.
- Verilator, which sign-off uses for its testbench runs.
- Python 3 for the reference model, the generated tables and the project's own checks.

## Hand-off

`make handoff` writes the views from the finished layout into `build/handoff/`: the GDS,
the LEF abstract, the routed netlist and a second one with supply pins for LVS, the SPEF
(one RC set serves every corner), an SDC for each mode that reads without any file
outside the hand-off, timing models (func at SS, TT and FF, shift and capture at SS and
FF) and the west-edge pin order. The abstract and the models are committed in `views/`,
and sign-off compares them with the ones just built. `doc/integration.rst` describes
each view and how the top reads it.

## Status

Closed: the specification and review, the full RTL with six lag lanes, the reference model
and the self-checking testbench (twelve runs, 98.9% of lines and 98.7% of branches, 29 of
30 and 19 of 20 mutants caught), constraints for three modes, the flow from RTL to GDS
with eight scan chains, clock trees from the controllers, the M1-M9 power grid with a grid
of its own over each memory, clock tree leaves bounded to 24 sinks and a timing ECO stage
after routing, the hand-off views and
their check, six planted faults that sign-off sees caught, the whole sign-off run and the
project's own checks (clock-tree report, SLVT share, scan shift and four-state reset on the
final netlist, clock-controller testbench on the RTL and on a synthesized netlist of the
controllers, controller acceptance on the routed netlist with its SDF at SS and FF, views
check, west-edge pin order, floorplan check).

RTL freeze. The RTL is frozen at commit 4593b9e: 54,190 cells and 14,218 um2 after
synthesis (7,256 um2 of standard cells and 6,962 um2 of memories), 8,067 um2 of standard
cells after scan mapping with every flop counted as SDFHx1, and a core of 205.20 x
138.24 um in a die of 209.52 x 142.56 um. A later RTL change needs a reason from a report,
a review or a failing test.

Open:

- DRC ran on four of the sign-off command's samples of 63 of 315 windows, not on the whole
  die.
- In plain OpenSTA the shift constraints time neither the clk_dsp and clk_smp trees nor
  the tck_scan port budgets, because that timer passes no clock through a clock gate
  held open (`doc/integration.rst`, section Deliverables).
- Two mutants survive, in the derotator's `out_valid` reset and the SINR result's sign
  load; no port can tell them apart, and the logic behind each serves no function
  (`tb/README.rst`, section Surviving mutants).
- No top has read the views yet: the LEF abstract has not been routed against and the
  LVS netlist has not been through LVS at a top.
