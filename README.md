# Auklet-RLM

Auklet-RLM is the radio link monitor of a satellite-capable 5G NR handset modem. It cuts
measurement windows out of a terrestrial and a satellite cell group's four antenna
streams, removes the predicted Doppler, correlates each cell's pilot over 128 lags and
reports SINR and timing error, while a loop keeps the windows on the satellite's
drifting delay. It is one block, `auklet_rlm`, in ASAP7 at 1.125 GHz, with about 50,000
standard cells and 20 SRAM macros.

![Routed auklet_rlm](doc/auklet_rlm.png)

The documents are in `doc/`: the specification with its floorplan and clocking, the
interface (ports, registers and arithmetic), the ports between units, the design review
and the integration notes.

## Targets and results

The block is not signed off. No figure has been measured yet.

| target | limit | measured |
|---|---|---|
| standard cells | about 50,000, with `LAG_LANES` from 6 to 12 | not yet measured |
| SRAM macros | 20 | not yet measured |
| clk_dsp, clk_smp | 1.125 GHz and 983.04 MHz, setup at SS 0.63 V 100 C with 5% OCV | not yet measured |
| clk_ring, tck_scan | 200 MHz and 100 MHz | not yet measured |
| uncertainty | setup 27, 30, 150 and 300 ps, hold 8 ps | not yet measured |
| hold | met at SS and FF in func, shift and capture | not yet measured |
| tap input, west | 661 ps outside | not yet measured |
| window strobe output, west | 661 ps outside | not yet measured |
| window strobe latency | at most 4 clk_smp cycles after the opening sample | not yet measured |
| east inputs and outputs | 400 ps in, 356 ps out | not yet measured |
| ring, north | 2.5 ns in and out | not yet measured |
| clock skew | at most 80 ps in each domain | not yet measured |
| clock insertion | at most 350 ps from the pin, controller included, in every mode | not yet measured |
| utilization | 53% at the start | not yet measured |
| core shape | near 3:2, long side east-west | not yet measured |
| routing layers | signals on M1 to M7, power on M8 and M9 | not yet measured |
| SLVT share | at most 35% of cells | not yet measured |
| static IR drop | at most 3% per rail at SS, 3 mW a capture macro, 5 mW a single-port macro | not yet measured |
| throughput | cell_cycles / lag_passes at most 1,050 | not yet measured |
| clock controllers | exactly the programmed pulse count at full rate, no pulse under 45% of its period at either switch | not yet measured |
| sign-off | SIGNOFF PASS in func, shift and capture | not yet measured |

## Build and test

Everything builds from a clean checkout with the tools below. Results go to `build/`.

```
make signoff    # every level from RTL to GDS, then the sign-off command and the project's own checks
```

The top-level testbench's runs are selected by `+test=NAME`, for example `+test=workload`.
<!-- The make targets for the hand-off views and the testbench are added here when they land. -->

## Tools

- Synthesis, place and route, the simulator and the equivalence checker: see
  `tools/README.rst` for their versions and which one runs each step.
- `signoff`, the installed sign-off command, configured in `signoff/`.
- OpenROAD for layout pictures and for the timing, layout and power checks that sign-off
  runs, with the ASAP7 platform of OpenROAD-flow-scripts.
- KLayout for the GDS merge and DRC.
- Yosys and Verilator, which sign-off uses for its logic checks and testbench runs.
- Python 3 for the reference model and the generated tables.

## Status

Written: the specification, the interface and unit pages, and the design review, whose
fixes are in the specification.

Open: everything that is measured. The RTL, the testbench and the reference model are in
progress, and synthesis, layout and sign-off have not been run.
