# Auklet-RLM

Auklet-RLM is the radio link monitor of a satellite-capable 5G NR handset modem. It cuts
measurement windows out of a terrestrial and a satellite cell group's four antenna
streams, removes the predicted Doppler, correlates each cell's pilot over 128 lags and
reports SINR and timing error, while a loop keeps the windows on the satellite's
drifting delay, and decides from each group's reference cell whether the link is in sync.
It is one flat block, `auklet_rlm`, in ASAP7 at 1.125 GHz, with about 55,000 standard
cells, six lag lanes, 552 spare cells (16 of them used by release 1.2) and 20 SRAM macros.

![Routed auklet_rlm](doc/auklet_rlm.png)

The documents are in `doc/`: the specification with its floorplan and clocking
(`plan.rst`), the ports, registers and arithmetic (`interface.rst`), the ports between
units (`units.rst`), the design review, the integration notes and the generated west-edge
pin order. Run records are in `runs/`.

## Targets and results

| release | commit built | run record | verdict |
|---|---|---|---|
| 1.0 | 054010f | `runs/closure.rst` (release run from a clean checkout) | SIGNOFF PASS, release mode |
| 1.1 | ae18506 | `runs/release_1_1.rst` (release run from a clean checkout; recorded run of 93f59ec, same DEF) | SIGNOFF PASS, release mode |
| 1.2 | 6ca4b36 | `runs/release_1_2.rst` (release run from a clean checkout; recorded run of 1a1a00c, same DEF) | SIGNOFF PASS, release mode |

Release 1.2 makes each group's OUT_OF_SYNC count hold at 255, as a metal-only fix on
release 1.1's finished layout: 16 spare cells that 1.1 placed take the new logic, 38 nets
are routed again on M2 and M3, and every cell and every other wire stays as released
(`runs/release_1_2.rst`). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
commit 6ca4b36, with an empty build folder, gave **SIGNOFF PASS**, 31 checks passed (antenna and levels not applicable, and lock not applicable because that checkout stood outside the project's folder; lock passed on a checkout of the same commit in place), with the frozen check
against release 1.1 (rebuilt from its commit, byte for byte the released DEF) keeping the
ports, pins, pin order, outline, base layers and clock trees, no cell added, removed,
resized or moved, and the record of the run of 1a1a00c compared in it, in func, shift and
capture at SS 0.63 V 100 C, TT and FF with extracted parasitics and 5% OCV. Every own
check passed on the same layout. Figures below come from that run unless the row names
another source. The memories have typical views only, so figures that rest on them
(power, IR drop, paths through the macros) are estimates.

| target | limit | measured |
|---|---|---|
| standard cells | about 50,000, `LAG_LANES` 6 to 12 | release 1.1's 55,232 after synthesis at six lanes (1.0: 54,190), and 552 spare cells, 16 used; the RTL of 1.2 synthesizes to 55,010 |
| SRAM macros | 20 | 20 |
| setup, all modes and corners | slack not negative | +38.5 ps worst (clk_dsp, SS; 1.1: +37.4), the ephemeris read into `u_sequencer.delta`; paths through the fix at least +113.5 ps (the fix stage's report) |
| hold, SS and FF, all modes | slack not negative | +15.2 ps worst (FF; 1.1: +15.2); paths through the fix at least +91.9 ps at FF |
| uncertainty | 27, 30, 150, 300 ps setup, 8 ps hold | in the constraints; sign-off `sdc` PASS |
| port budgets (tap 661 ps, strobe 661 ps, east 400/356 ps, ring 2.5 ns) | at mean clock arrival | sign-off `sdc`, `slack`, `clocks` PASS |
| window strobe latency | at most 4 clk_smp cycles | 3 cycles, asserted on every window in the testbench |
| clock skew per domain | 80 ps | 38.5 ps worst (clk_dsp, SS; 1.1: 38.5), `scripts/clock_tree_report.tcl` |
| insertion from the pin, controller included | 350 ps in every mode | 341.4 ps worst (clk_dsp tree, shift, SS; 1.1: 341.4), trees unchanged by the fix |
| utilization at the start | 53% | 53.5% at release 1.1's floorplan in release 1.0's held outline (1.0: 53.0%), 53.8% with the spares, 56.4% at sign-off, unchanged by the fix |
| core shape | near 3:2, long side east-west | 205.2 x 138.2 um, ratio 1.48; die 29,869 um2 (goal at most 29,870) |
| routing layers | signals M1 to M7, power M8 and M9 | sign-off `routing` PASS with top layer M7 |
| SLVT share | at most 35% | 8.7% of the final netlist (`scripts/slvt_share.py`) |
| static IR drop at SS | 3% per rail | 0.96% VDD (6.1 mV), 1.09% VSS (6.9 mV), estimate |
| throughput | cell_cycles / lag_passes at most 1,050 | 22,593 / 22 = 1,027 |
| clock controllers at full rate | exact pulse count, no phase under 45% at either switch | exact in 96 captures at SS and FF on the released netlist, narrowest 48.51%, with a tester's sequence: 59 timing-check violations at SS and 3 at FF, none on scan_en (`runs/clock_acceptance.rst`) |
| power, workload at SS | estimate only | 199.1 mW in all: 105.5 mW the memories by their typical Liberty, 68.0 mW the specification's IR allowance (3 and 5 mW a memory) that sign-off adds on top, and 25.6 mW the standard cells (clock 5.6, sequential 11.2, combinational 8.8), `make power-split` |
| sign-off | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS |

## Build and test

Everything builds from a clean checkout with the tools below; results go to `build/`.

```
make test       # what CI runs: model, unit and controller benches, sign-off's function groups,
                # the flow through placement with its floorplan check, equivalence, early sign-off,
                # four-state and scan-shift simulations, the SLVT share and the west-edge pin order
make gds        # the released layout: release 1.1 rebuilt from its commit, the metal-only
                # fix on its spare cells, and the GDS (build/flow/metal_fix/)
make flow-gds   # the current RTL through the whole flow (synthesis, floorplan, placement,
                # clock tree, routing, ECO, finish, GDS in build/flow/finish/); this is the
                # start of the next release that changes the base layers, not the release
make handoff    # the hand-off views of the released layout, in build/handoff/
make views      # copies the LEF abstract and the timing models into views/
make check-views # the views against each other and the block's own timing
make accept-clocks # the clock controllers on the released netlist with its SDF at SS and FF,
                # and its timing-check violations counted by cause
make release-1.0 # release 1.0 rebuilt from commit 054010f
make release-1.1 # release 1.1 rebuilt from commit ae18506, the start of the fix and of the
                # frozen check
make gds-layers # the released GDS against release 1.1's, layer by layer
make layout-moves # where this layout places each unit's registers and the memories,
                # against release 1.0
make signoff    # the hand-off views, the rebuilt release 1.1, the whole sign-off run on the
                # released layout, then the project's own checks; SIGNOFF_FLAGS=--release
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

`make handoff` writes the views from the released layout into `build/handoff/`: the GDS,
the LEF abstract, the routed netlist and a second one with supply pins for LVS, the SPEF
(one RC set serves every corner), an SDC for each mode that reads without any file
outside the hand-off, timing models (func at SS, TT and FF, shift and capture at SS and
FF) and the west-edge pin order. The abstract and the models are committed in `views/`,
and sign-off compares them with the ones just built. `doc/integration.rst` describes
each view and how the top reads it.

## Status

Closed: the specification and review, the full RTL with six lag lanes, the reference model
and the self-checking testbench (twelve runs, 99.4% of lines and 98.9% of branches, 29 of
30 and 19 of 20 mutants caught, in the release 1.2 run; the 255-declaration sequence in `make check-count-hold`), constraints for three modes, the flow from RTL to GDS
with eight scan chains, clock trees from the controllers, the M1-M9 power grid with a grid
of its own over each memory, clock tree leaves bounded to 24 sinks and a timing ECO stage
after routing, the hand-off views and
their check, six planted faults that sign-off sees caught, the whole sign-off run and the
project's own checks (clock-tree report, SLVT share, scan shift and four-state reset on the
final netlist, clock-controller testbench on the RTL and on a synthesized netlist of the
controllers, controller acceptance on the routed netlist with its SDF at SS and FF, views
check, west-edge pin order, floorplan check). Release 1.1: the link state per group, 552
spare cells in 48 tied clusters within 17.9 um of every row, release 1.0 rebuilt from its
commit as the frozen check's start, and the four findings of the review of 1.0 (power by
part, timing-check violations by class, clock pins as clocks in the abstract, a release
table in place of a tag). Release 1.2: OUT_OF_SYNC held at 255 in the specification,
model, RTL, unit bench and top-level bench, release 1.1 rebuilt from its commit, the
metal-only fix on its spare cells with the other nets held and its change list, the
frozen check against 1.1 with base layers and clock trees kept, the GDS compared layer by
layer, and the three findings of the review of 1.1 (a tester's sequence in the controller
acceptance, the 208.8 um move named, release 1.1's spare count).

RTL freeze. Release 1.0's RTL was frozen at commit 4593b9e: 54,190 cells and 14,218 um2
after synthesis, and a core of 205.20 x 138.24 um in a die of 209.52 x 142.56 um. Release
1.1 changes it for one reason: the block takes over from the protocol stack the decision
whether each group's link is in sync (link state per group, *Auklet-RLM specification*,
section Link state). The RTL is frozen again at commit f830820: 55,232 cells and
14,351 um2 after synthesis, in release 1.0's outline and pins, which are held. Release
1.2 changes it for one reason: software that reads OUT_OF_SYNC seldom saw a long series
of link losses as few or none while the count wrapped at 256, so each count now holds at
255 (*Auklet-RLM interface*, section Link state; review row R28). The RTL is frozen again
at commit f61b73a, with its link-state header comment, and it synthesizes to 55,010 cells
and 14,336 um2; release 1.2's layout is release 1.1's with the fix made in metal. A later
RTL change needs a reason from a report, a review or a failing test.

Open:

- The fix changes 13 masks, M1 to M7 and V1 to V6. Its new wires lie on M1 to M3 and V1
  and V2 only, but the 22 nets that gain or lose a pin are routed whole again, so their
  old wires on M4 to M7 go; the router cannot add a branch to a route that it keeps.
- The top-level bench's sequence that takes a count through 255 runs only with
  `+count_hold` (`make check-count-hold`, in CI and among the own checks), not in
  sign-off's runs: it needs about 6.5 ms of simulated time, and sign-off's gate-level
  repeat of it on the final netlist stopped at its 20-minute limit in the recorded run of
  1a1a00c, which therefore failed gatesim alone.
- The controller acceptance's sequence pulses tck_scan once in func before test_mode
  rises, to set the controllers' select registers, which have no reset. The integration
  notes ask the tester for it; the specification does not mention it yet.
- The start utilization is 53.5%, not 53.0%, because the outline is release 1.0's and the
  link state added 1,042 cells after synthesis; the spares' 66.8 um2 come on top (53.8%).
- The structure check flags nothing for the spare cells, and sign-off fails an `[[allow]]`
  entry that matches nothing, so the spares carry no `[[allow]]` entry with a reason; they
  are listed in `runs/spare_cells.rst` and the integration notes instead.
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
