# Auklet-RLM

Auklet-RLM is the radio link monitor of a satellite-capable 5G NR handset modem. It cuts
measurement windows out of a terrestrial and a satellite cell group's four antenna
streams, removes the predicted Doppler, correlates each cell's pilot over 128 lags and
reports SINR and timing error, while a loop keeps the windows on the satellite's
drifting delay, and decides from each group's reference cell whether the link is in sync.
It is one flat block, `auklet_rlm`, in ASAP7 with its datapath clock clk_dsp at 1.25 GHz
(release 2.0, the speed grade of the modem's next chip), with about 56,000 standard cells,
six lag lanes, 562 spare cells and 20 SRAM macros. Releases 1.0 to 1.2 ran clk_dsp at
1.125 GHz in the same outline and pins.

![Routed auklet_rlm](doc/auklet_rlm.png)

The documents are in `doc/`: the specification with its floorplan and clocking
(`plan.rst`), the ports, registers and arithmetic (`interface.rst`), the ports between
units (`units.rst`), the design review, the integration notes and the generated west-edge
pin order. Run records are in `runs/`; `runs/speed_grade.rst` is release 2.0's.

## Targets and results

| release | clk_dsp | commit built | run record | verdict |
|---|---|---|---|---|
| 1.0 | 1.125 GHz | 054010f | `runs/closure.rst` (release run from a clean checkout) | SIGNOFF PASS, release mode |
| 1.1 | 1.125 GHz | ae18506 | `runs/release_1_1.rst` (release run from a clean checkout; recorded run of 93f59ec, same DEF) | SIGNOFF PASS, release mode |
| 1.2 | 1.125 GHz | 6ca4b36 | `runs/release_1_2.rst` (release run from a clean checkout; recorded run of 1a1a00c, same DEF) | SIGNOFF PASS, release mode |
| 2.0 | 1.25 GHz | 37f59b6 | `runs/speed_grade.rst` (release run from a clean checkout; recorded run of f0db4ca) | SIGNOFF PASS, release mode |

Release 2.0 runs clk_dsp at 800 ps with 24 ps of setup uncertainty, in release 1.2's
ports, pins, pin order and outline. Release 1.2 timed at 800 ps missed by 47.4 ps on 596
endpoints; the RTL was pipelined where those paths showed (the ephemeris and energy reads,
the east inputs, the multipliers, squarer, SINR result, divider and loop filter) with no
added cycle per cell, and the flow gained lane clock gates placed among their registers
and larger cells on the test ports' trees (`runs/speed_grade.rst`). `make signoff
SIGNOFF_FLAGS=--record` on commit f0db4ca gave **SIGNOFF PASS**, 31 checks passed
(antenna and levels not applicable, record written), with the frozen check against
release 1.2 (rebuilt from its commit, byte for byte its DEF) keeping ports, pins, pin
order and outline, in func, shift and capture at SS 0.63 V 100 C, TT and FF with extracted
parasitics and 5% OCV, and every own check passed on the same layout. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 37f59b6, in its own
folder beside the project so that the lock was judged (`lock` PASS), with an empty build
folder, took 45 min 37 s: release 1.2 rebuilt byte for byte its DEF in 8 min 39 s, the
flow rebuilt the recorded run's finished DEF byte for byte, and it gave **SIGNOFF PASS**
with 32 checks passed (antenna and levels not applicable) and the record of the run of
f0db4ca compared (18 of 18), and every own check passed.
Figures in the 2.0 column come from the recorded run unless the row names another source;
the 1.2 column is release 1.2's release run. The memories have typical views only, so
figures that rest on them (power, IR drop, paths through the macros) are estimates.

| target | limit | release 2.0 | release 1.2 |
|---|---|---|---|
| clk_dsp | 1.25 GHz from 2.0 (800 ps, 24 ps setup uncertainty); 1.125 GHz before | 800 ps in func, shift and capture | 888.9 ps |
| standard cells | about 50,000, `LAG_LANES` 6 to 12 | 56,204 after synthesis at six lanes (+1,194, by unit in the record), 562 spare cells | 55,010 (RTL of 1.2), 552 spares |
| SRAM macros | 20 | 20 | 20 |
| setup, all modes and corners | slack not negative | +39.7 ps worst (clk_dsp, SS), lane 4's carry-save rows into its pair sum | +38.5 ps at 888.9 ps; -47.4 ps timed at 800 ps |
| hold, SS and FF, all modes | slack not negative | +15.2 ps worst (FF) | +15.2 ps |
| uncertainty | 24 (clk_dsp), 30, 150, 300 ps setup, 8 ps hold | in the constraints; sign-off `sdc` PASS | 27 ps for clk_dsp |
| port budgets (tap 661 ps, strobe 661 ps, east 400/356 ps, ring 2.5 ns) | at mean clock arrival | sign-off `sdc`, `slack`, `clocks` PASS; east inputs +57.5 ps in func and +52.9 ps in capture at SS | PASS at 888.9 ps; east inputs -43.7 ps at 800 ps |
| window strobe latency | at most 4 clk_smp cycles | 3 cycles, asserted on every window in the testbench | 3 |
| clock skew per domain | 80 ps | 31.0 ps worst (clk_dsp, SS), `scripts/clock_tree_report.tcl` | 38.5 ps |
| insertion from the pin, controller included | 350 ps in every mode | 347.0 ps worst (clk_dsp tree, shift, SS) | 341.4 ps |
| utilization at the start | 53% | 54.4% in the held outline, 54.6% with the spares, 58.2% at sign-off (open, below) | 53.5%, 53.8%, 56.4% |
| core shape | near 3:2, long side east-west | 205.2 x 138.2 um, ratio 1.48; die 29,869 um2 (goal at most 29,870) | the same |
| routing layers | signals M1 to M7, power M8 and M9 | sign-off `routing` PASS with top layer M7 | PASS |
| SLVT share | at most 35% | 6.0% of the final netlist (`scripts/slvt_share.py`) | 8.7% |
| hold cells | none specified | 2,755 added by the ECO stage, 4,156 hold-buffer cells in the final netlist | 2,822 (1.1's ECO), 4,206 |
| static IR drop at SS | 3% per rail | 1.32% VDD (8.3 mV), 0.99% VSS (6.2 mV), estimate | 0.96%, 1.09% |
| throughput | cell_cycles / lag_passes at most 1,050 | 22,593 / 22 = 1,027, 18.1 us a cell at 1.25 GHz | 1,027, 20.1 us |
| clock controllers at full rate | exact pulse count, no phase under 45% at either switch | exact in 96 captures at SS and FF on the routed netlist with its SDF and clk_dsp at 800 ps, narrowest phase 48.13% (SS), with a tester's sequence: 4 timing-check violations at SS and 1 at FF, all on synchronizer first stages (`runs/speed_grade.rst`) | exact, narrowest 48.51% at 888.9 ps, 59 and 3 violations |
| power, workload at SS | estimate only | 209.3 mW in all: 112.2 mW the memories by their typical Liberty, 68.0 mW the specification's IR allowance that sign-off adds on top, and 29.2 mW the standard cells (clock 6.3, sequential 13.0, combinational 9.8), `make power-split` | 199.1 mW (105.5, 68.0, 25.6) |
| function checks | coverage, both mutant bars | 99.80% of lines and 99.67% of branches with unreachable lines left out by reason (99.33% and 99.14% counting them), mutants 27 of 30 and 19 of 20 | 99.38%, 98.87%, 29 of 30, 19 of 20 |
| sign-off | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS | SIGNOFF PASS |

## Build and test

Everything builds from a clean checkout with the tools below; results go to `build/`.

```
make test       # what CI runs: model, unit and controller benches, sign-off's function groups,
                # the flow through placement with its floorplan check, equivalence, early sign-off,
                # four-state and scan-shift simulations, the SLVT share and the west-edge pin order
make gds        # the released layout: the RTL through synthesis, floorplan, placement, clock
                # tree, routing, ECO and finish, and the GDS (build/flow/finish/)
make handoff    # the hand-off views of the released layout, in build/handoff/
make views      # copies the LEF abstract and the timing models into views/
make check-views # the views against each other and the block's own timing
make accept-clocks # the clock controllers on the released netlist with its SDF at SS and FF,
                # and its timing-check violations counted by cause
make release-1.0 # release 1.0 rebuilt from commit 054010f
make release-1.1 # release 1.1 rebuilt from commit ae18506
make release-1.2 # release 1.2 rebuilt from commit 6ca4b36 (release 1.1 and its metal-only fix),
                # the start of the frozen check
make layout-moves # where this layout places each unit's registers and the memories,
                # against release 1.0
make signoff    # the hand-off views, the rebuilt release 1.2, the whole sign-off run on the
                # released layout, then the project's own checks; SIGNOFF_FLAGS=--release
                # for a release
make doc/auklet_rlm.png doc/west_pins.rst  # the generated picture and pin order
```

`signoff run signoff/auklet_rlm.toml -D layout=FOLDER` judges another finished layout,
such as release 1.2 rebuilt (`build/release_1_2/src/build/flow/metal_fix`), which is how
release 1.2 was timed at 800 ps. `runs/handoff_views.rst` records how the hand-off views
were built and checked. The top-level testbench's runs are selected by `+test=NAME`;
`tb/README.rst` lists them, and `tests/faults/README.rst` the planted faults.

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

`make handoff` writes the views from the released layout into `build/handoff/`: the GDS,
the LEF abstract, the routed netlist and a second one with supply pins for LVS, the SPEF
(one RC set serves every corner), an SDC for each mode that reads without any file
outside the hand-off, timing models (func at SS, TT and FF, shift and capture at SS and
FF) and the west-edge pin order. The abstract and the models are committed in `views/`,
and sign-off compares them with the ones just built. `doc/integration.rst` describes
each view and how the top reads it.

## Status

Closed: the specification and review, the full RTL with six lag lanes, the reference model
and the self-checking testbench (twelve runs; the 255-declaration sequence in `make
check-count-hold`), constraints for three modes, the flow from RTL to GDS with eight scan
chains, clock trees from the controllers, the M1-M9 power grid with a grid of its own over
each memory, clock tree leaves bounded to 24 sinks and a timing ECO stage after routing,
the hand-off views and their check, nine planted faults that sign-off sees caught, the
whole sign-off run and the project's own checks (clock-tree report, SLVT share, scan
shift and four-state reset on the final netlist, clock-controller testbench on the RTL and
on a synthesized netlist of the controllers, controller acceptance on the routed netlist
with its SDF at SS and FF, views check, west-edge pin order, floorplan check). Release
1.1: the link state per group and spare cells. Release 1.2: OUT_OF_SYNC held at 255 as a
metal-only fix. Release 2.0: clk_dsp at 1.25 GHz in release 1.2's ports, pins, pin order and
outline. Release 1.2 was measured at 800 ps and its failing paths sorted by unit and
class; the RTL was pipelined on those paths with no added cycle per cell, including the
energy read-modify-write (review row S1, with its unit-bench checks and a planted fault),
the ephemeris read (S2, likewise) and the east inputs (S3); release 1.2 is rebuilt from its
commit as the frozen check's start; the lane clock gates stand among their registers and
the test ports' trees are sized in the ECO stage; the specification restates the cell
time and occasion budget at 1.25 GHz (S5); the review table has rows S1 to S5; the views
and the integration notes are written for the new grade; and the findings of the review
of 1.2 are answered (the lock judged in the release run, the metal-fix record's branch
routing stated as not tried).

RTL freeze. Release 1.0's RTL was frozen at commit 4593b9e (54,190 cells after synthesis),
release 1.1's at f830820 (55,232 cells, the link state per group) and release 1.2's at
f61b73a (55,010 cells, OUT_OF_SYNC held at 255). Release 2.0 changes it for one reason: the
1.25 GHz speed grade, clk_dsp at 800 ps, which release 1.2's RTL missed by 47.4 ps on 596
endpoints (`runs/speed_grade.rst`). The RTL is frozen again at commit ce8c737: 56,204 cells
and 14,574 um2 after synthesis at 800 ps, in release 1.0's outline and pins, which are
held. A later RTL change needs a reason from a report, a review or a failing test.

Open:

- The start utilization is 54.4% in the held outline (54.6% with the spares), against the
  specification's 53% (review finding S4). Release 1.2 already started at 53.5%; the speed
  grade adds 1,194 cells after synthesis, 936 of them in the correlator (343 pipeline
  flops and their carry-save logic) and 523 from synthesizing release 1.2's RTL at the
  shorter period alone (`runs/speed_grade.rst`, section The RTL).
- The clk_dsp tree's insertion in shift at SS is 347.0 ps against 350 ps, a margin of
  3.0 ps where release 1.2 kept 8.6 ps. Its latest register is a lane pipeline register
  six buffer levels below the controller, and the lanes' registers spread over much of
  the core's middle and the capture field.
- Line coverage counts 99.80% with five unreachable items left out by reason, and 99.33%
  counting them, below release 1.2's 99.38%, because the new scenarios reach branches and
  not lines and the rebuilt result stage has one more unreachable default. Four mutants
  survive, two of them new: the NCO's frequency adder's carry from bit 0 into bit 33, which
  needs 65,536 steps from a launch that no window reaches, and an energy read on antenna 0,
  whose word is never used; no port can tell either apart (`tb/README.rst`, section
  Surviving mutants).
- The top-level bench's sequence that takes a count through 255 runs only with
  `+count_hold` (`make check-count-hold`, in CI and among the own checks), not in
  sign-off's runs, because it needs about 6.5 ms of simulated time.
- The structure check flags nothing for the spare cells, and sign-off fails an `[[allow]]`
  entry that matches nothing, so the spares carry no `[[allow]]` entry with a reason; they
  are listed in `runs/spare_cells.rst` and the integration notes instead.
- DRC ran on the sign-off command's samples of 63 of 315 windows, not on the whole die.
- In plain OpenSTA the shift constraints time neither the clk_dsp and clk_smp trees nor
  the tck_scan port budgets, because that timer passes no clock through a clock gate
  held open (`doc/integration.rst`, section Deliverables); the east inputs' shift slack is
  therefore sign-off's alone.
- No top has read the views yet: the LEF abstract has not been routed against and the
  LVS netlist has not been through LVS at a top.
