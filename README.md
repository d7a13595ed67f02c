# Auklet-RLM

Auklet-RLM is the radio link monitor of a satellite-capable 5G NR handset modem. It cuts
measurement windows out of a terrestrial and a satellite cell group's four antenna
streams, removes the predicted Doppler, correlates each cell's pilot over 128 lags and
reports SINR and timing error, while a loop keeps the windows on the satellite's
drifting delay, and decides from each group's reference cell whether the link is in sync.
It is one flat block, `auklet_rlm`, in ASAP7 with its datapath clock clk_dsp at 1.4 GHz,
with about 58,700 standard cells, six lag lanes, 587 spare cells and 20 SRAM macros.
Release 3.4 mends the fault left in the report path: the missed occasions of new time
bases written while a group's messages wait were kept for five time bases and lost beyond.
A missed message now carries the new time bases that follow its run, so any number of them
that start at occasion 0 keep their missed occasions; one whose reference lies behind the
sample count still needs a message of its own, and that loss is listed below. The logic
adds no register, but the specification's 53% rule now rounds the core's height one step
up (211.842 x 142.560 um), so the top takes a new abstract with the west pins in their
order, and the trial top and the twelve-lane derivative were laid out again. Release 3.3
mended two faults of the sequencer's report path (new time bases within one occasion, and
a datapath that stopped with one report entry free) with a holding queue of four messages
for each group. Release 3.2 mended four faults of the RTL: a
report stall that cost the next occasion with the report queue far from full, a ring reset that dropped the occasion whose window was
filling, a missed report whose reference check and cells were judged at two moments, and
missed occasions of a new time base lost while both groups had work waiting. It also
applied the specification's scan_en budget, which nothing checked, by `make
check-scan-enable`, and kept release 3.0's outline, pins and pin order.
Release 3.1 shipped release 3.0's block unchanged, byte for byte its finished DEF, and
proved the hand-off at a trial top, `auklet_trial_top`: the block read from its views
alone among the registers of its neighbours, signed off at its own level, and timed flat
across both levels. What the trial found wrong was fixed at its cause: the timing models
and the SPEF are now written from the parasitics that sign-off extracts, and the
integration notes say what a top must do. Release 3.0 is the 1.4 GHz speed grade of
release 2.2: the same function, ports, pin edges and pin order, with the memory clock
gates and the scan chains along the clock tree, in an outline sized again at the
specification's 53% from its own netlist (210.4 x 140.4 um core). Release 2.2 stays the
drop-in for release 2.1's abstract, and release 2.0 for release 1.2's outline. Releases
2.0 to 2.2 ran clk_dsp at 1.25 GHz and releases 1.0 to 1.2 at 1.125 GHz.

Release 4.0 is under way and not released: the twelve-lane derivative `auklet_rlm_l12`
for the modem's satellite-heavy variant, the same RTL with the define `AUKLET_LAG_LANES`
at 12 (11 passes an antenna, 11,358 cycles a cell, 8.1 us at 1.4 GHz), with its own
netlist, outline, lane field in two stacks, grid, trees and layout. Its RTL takes
release 3.4's repair, and its recorded sign-off run and release 3.4's release run pass.
Its die goal and hand-off views follow.

![Routed auklet_rlm](doc/auklet_rlm.png)

![The twelve-lane derivative's first pass, finished layout](doc/auklet_rlm_l12.png)

![The trial top, with the block at the east edge](doc/auklet_trial_top.png)

The documents are in `doc/`: the specification with its floorplan and clocking
(`plan.rst`), the ports, registers and arithmetic (`interface.rst`), the ports between
units (`units.rst`), the design review, the integration notes and the generated west-edge
pin order. Run records are in `runs/`; `runs/release_3_4.rst` is release 3.4's,
`runs/release_3_3.rst` release 3.3's,
`runs/release_3_2.rst` release 3.2's,
`runs/release_3_1.rst` release 3.1's (with
`runs/trial_top_layout.rst` for the top's layout), `runs/release_3_0.rst` release 3.0's,
`runs/release_2_2.rst` release 2.2's (with
`runs/scan_restitch.rst` for its chains), `runs/release_2_1.rst` release 2.1's and
`runs/speed_grade.rst` release 2.0's, and `runs/l12_first_pass.rst` and
`runs/l12_function.rst` the twelve-lane derivative's first pass.

## Targets and results

| release | clk_dsp | commit built | run record | verdict |
|---|---|---|---|---|
| 1.0 | 1.125 GHz | 054010f | `runs/closure.rst` (release run from a clean checkout) | SIGNOFF PASS, release mode |
| 1.1 | 1.125 GHz | ae18506 | `runs/release_1_1.rst` (release run from a clean checkout; recorded run of 93f59ec, same DEF) | SIGNOFF PASS, release mode |
| 1.2 | 1.125 GHz | 6ca4b36 | `runs/release_1_2.rst` (release run from a clean checkout; recorded run of 1a1a00c, same DEF) | SIGNOFF PASS, release mode |
| 2.0 | 1.25 GHz | 37f59b6 | `runs/speed_grade.rst` (release run from a clean checkout; recorded run of f0db4ca) | SIGNOFF PASS, release mode |
| 2.1 | 1.25 GHz, core 209.628 x 140.400 um | d069c7b | `runs/release_2_1.rst` (release run from a clean checkout; recorded run of a6c9e11, same DEF) | SIGNOFF PASS, release mode |
| 2.2 | 1.25 GHz, 2.1's core and pins | a852568 | `runs/release_2_2.rst` (release run from a clean checkout; recorded run of bfc2236, same DEF) | SIGNOFF PASS, release mode |
| 3.0 | 1.4 GHz, core 210.438 x 140.400 um | 5116cd0 | `runs/release_3_0.rst` (release run from a clean checkout; recorded run of bbf0915, same DEF) | SIGNOFF PASS, release mode |
| 3.1 | 1.4 GHz, release 3.0's layout, with a trial top | 6f601b2 | `runs/release_3_1.rst` (release run from a clean checkout; block run of f22fd2b's tree and the top's recorded run, same DEFs) | SIGNOFF PASS, release mode, at both levels |
| 4.0, first part | 1.4 GHz, twelve-lane derivative | 9ec6652 | `runs/l12_first_pass.rst` (first whole sign-off run of 04291b7, then the recorded run of 9ec6652) | SIGNOFF PASS in the recorded run (not a release run; no die goal or views yet) |
| 3.2 | 1.4 GHz, release 3.0's outline and pins, repaired RTL | f43b70d | `runs/release_3_2.rst` (release run from a clean checkout; recorded runs of 97c238a's tree, same DEFs) | SIGNOFF PASS, release mode, block and trial top; the derivative is not released (OPEN on listed items) |
| 3.3 | 1.4 GHz, core 213.192 x 140.400 um, repaired report path | 01144be | `runs/release_3_3.rst` (release run from a clean checkout; recorded runs of cb600e3's tree and the derivative's of 5a03a88, same DEFs) | SIGNOFF PASS, release mode, block, trial top and derivative; the derivative is not released (no die goal or views) |
| 3.4 | 1.4 GHz, core 211.842 x 142.560 um, missed messages carry new time bases | a03fcef | `runs/release_3_4.rst` (release run from a clean checkout; recorded runs of a5e1ff7's and cb7a2a8's trees, same DEFs) | SIGNOFF PASS, release mode, block, trial top and derivative; the derivative is not released (no die goal or views) |

Release 3.4. A missed message carries, beside its run, the number of new time bases that
follow it: each of them but the last missed equally many occasions from 0, and the last
any number from 0. The placer's slot takes a new time base's occasion 0 and the last time
base's occasions into the waiting message, and the sequencer's queues carry the field, so
any number of new time bases that start at occasion 0 keep their missed occasions while
the group waits. The top-level bench `tb/time_base_tb.sv` (`make check-time-bases`, at 6
and 12 lanes) runs four inputs that fail on release 3.3's RTL and pass now: the reported
one (twelve time bases 3.25 us apart), time bases that pass two occasions each, and as
many as the ring carries in one wait (386 with the documented writes, 429 with only
`REF_LO` and `REF_HI`; 191 and 213 at 12 lanes). The placer bench's restart and run phases
and the sequencer bench's `time_base_trains` test the joins in each unit, and mutants of
them fail these. A new time base whose
reference lies behind the sample count starts at a later occasion and still needs a
message of its own: `make check-time-bases-behind` loses four of group 0's runs and five of
group 1's, and is listed in `tb/pending` (below, Open). The logic adds 1,205 cells and no
register (58,720 cells), and the 53% rule rounds the core's height one step up, so the
top takes a new abstract: core 211.842 x 142.560 um, die 216.162 x 146.880 um, the west
pins in their order 1.104 um further north (integration notes, section Deliverables, with
the port arcs that change). The trial top's M9 straps now run to the die's edges, so that
the taller block's pins keep a strap north of it; its hold repair takes 16 ps of margin
and repairs the design rules again after the hold cells. The block's port buffers now
stand beside their pins: a repair buffer 78 um inside the block on fe_stream[2] had put
the model's hold 5.4 ps above flat timing at the top. The recorded runs gave **SIGNOFF
PASS** for the block (30 passed, setup +36.6 ps, hold +14.7 ps, 109.7 mW),
the trial top (28 passed, `levels` PASS, hold +12.5 ps by the models and +12.3 ps flat,
the flat timing passing in every mode) and the derivative (29 passed, setup +27.1 ps,
hold +8.5 ps, faults 5 of 5). Every own check of the three levels passed but the listed
`check-time-bases-behind` at 6 and 12 lanes. `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit a03fcef, beside the project so that the lock was judged, with an
empty build folder, took 103 min 20 s. The flow rebuilt all three finished DEFs byte for
byte (block 50a59b3d..., trial top 76da2e05..., derivative c7f2715a...), and it gave
**SIGNOFF PASS** in release mode at all three levels: the block with 31 passed (record 18
of 18), the trial top with 29 (record 15 of 15) and the derivative with 30 (record 18 of
18). Every own check passed but the listed `check-time-bases-behind` at both lane counts.
CI on clean clones passed 23 steps: a03fcef in 14 min 3 s and 0a480b2 in 21 min 17 s, both
beside the release run on the same machine (the later commits change documents only).

Release 3.3. The sequencer took a window-full or missed message only once it had a place
for it, each group kept four in a holding queue whose tail took the next missed occasion
into its run, and the placer's message slot did the same while its sender waited. The space
rule let antennas 1 to 3 use the last free report entry, so four reports are made after
`rpt_ready` falls. The locked case `missed_run` took the reference model's files. Its
release run on a clean checkout of commit 01144be gave **SIGNOFF PASS** in release mode at
all three levels (`runs/release_3_3.rst`).

Release 3.2. The sequencer's prediction now waits only for the group's reports to be
written into the report queue, a missed message's reference check and cells are both
judged when the sequencer takes it from its queue, a held missed message takes the next
one that follows it into its count, and group 1's holding register is queued while
group 0's can not move; `handshake_rx` has a data reset of its own, so the ring reset
keeps the configuration copies until the reset values arrive. Each fault has a unit-bench
test that fails before its mend (`runs/release_3_2.rst`), the reference model and the
top-level bench hold the new prediction rule, and the documents were corrected where a
reader had to guess. Synthesis gives 56,586 cells, the block's recorded sign-off run on
the layout of commit a3ae700 gave **SIGNOFF PASS** with 30 passed (setup +34.5 ps, hold
+14.9 ps, 108.3 mW), the trial top's on the new views **SIGNOFF PASS** with 28 passed and
the flat timing passing in every mode, and every own check of both levels passed but the
listed one below. The derivative's recorded run passed timing, power, IR, DRC and LVS
(setup +32.1 ps, hold +9.5 ps), but the locked case `missed_run`, made under the old
prediction rule, fails at 12 lanes: the repaired sequencer places an occasion that the
case expects missed. Its bench and gate-level runs, coverage, mutants and one planted fault
are listed in `tb/pending` with that reason, so its verdict is OPEN. `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit f43b70d, beside the project so that
the lock was judged, with an empty build folder, took 90 min 16 s. The flow rebuilt all
three finished DEFs byte for byte (block d158c1f6..., trial top e895dfd7..., derivative
8609c0be...), and it gave **SIGNOFF PASS** in release mode for the block (31 passed, record
18 of 18) and the trial top (29 passed, record 15 of 15). The derivative failed the
release bars on its listed items alone (25 passed), and every own check passed but the
three listed ones (`check-sequencer-time-bases` and the derivative's two memory gate
checks). CI on a clean clone of 67f9584 (the later commits change documents only) passed
21 steps in 12 min 36 s.

Release 4.0, first part. The derivative's lock, configuration (`signoff/auklet_rlm_l12.toml`)
and design file (`designs/auklet_rlm_l12.json`) are committed, and the lane count is a
define of the design file, so the locked bench runs unchanged with `+lag_lanes=12`:
lock, design, bench and the three throughput goals pass (11,358 cycles a cell, 11 passes,
1,032.5 a pass, at commit 0ac77c0). The first synthesis gave 73,952 cells against the
plan's 74,000 (review row L1), and the floorplan sizes the core at 53% by the
specification's rule. The lanes stand in two stacks of three pair fences, each pair with
its sample taps and replica copy, and the replica word and recoding between the stacks
(`flow/lane_field.tcl`). Placed timing at SS with scan flops, clock gates, OCV and
uncertainty is -24.2 ps against the -35.7 ps that 5% of 714.3 ps allows; the failing
paths lie inside the lanes and at one east input. The first full pass on the layout of
commit 04291b7 met setup by +27.1 ps with 0 router violations, and its first whole
sign-off run gave SIGNOFF FAIL with 28 passed: `electrical` failed on one hold cell at a
replica memory's address pin (357.5 ps of slew at SS against 320 ps) and `record` on the
derivative's missing row in `runs/signoff.csv`. The derivative's ECO now repairs design
rules once more after its hold cells (commit 9ec6652, switched on for the derivative
alone), and the recorded run on that layout gave **SIGNOFF PASS**, 29 passed, in every
mode. Every own check passed on both layouts. At that commit the six-lane block's
finished DEF was still release 3.0's (`make check-block-unchanged`).

RTL freeze of the derivative. Its RTL was frozen at commit 0ac77c0, the block's RTL with
the lane define, and changed only by release 3.2's repair: 73,932 cells and 17,034.6 um2
after synthesis at 12 lanes, a core of 227.556 x 151.200 um and a die of 231.876 x 155.520
um (36,061.4 um2) from the floorplan of the release 3.2 layout. The die goal is to be
locked from these.

Release 3.1 keeps release 3.0's RTL, netlist and layout: `make gds` gives the recorded
run's finished DEF byte for byte, and `make release-3.0` rebuilds commit 5116cd0 to the
same digest as the frozen check's start. The lock renews the top-level bench from release
3.0's next revision, which catches the clk_dsp controller's inverted test clock (mutants
27 of 30), and shares the specification's 3% of IR drop between the levels, 1.5% each.
The block's sign-off gave **SIGNOFF PASS**, 32 passed, on the working tree of commit
f22fd2b. The trial top (`rtl/trial_top`, `designs/auklet_trial_top.json`,
`signoff/auklet_trial_top.toml`) holds the front end's last registers and the host's
register slices, each clocked through its own instance of the block's clock controller,
one ring register each way behind a test_mode clock mux, and a scan pipeline register on
tck_scan each way (review rows T1 and T5). Its own bench, constraints by mode, floorplan,
bump feed, clock balance, layout and GDS merged with the block's are new, and its
recorded sign-off run gave **SIGNOFF PASS**, 28 passed, with `levels` passing on the
block's run of the same GDS and RTL and each mode timed with the block's model of that
mode (T3). The flat timing across both levels (T4) passes in every mode at SS and FF
after the hand-off's parasitics were taken from sign-off's extraction; before, the models
read hold up to 13.2 ps better than flat at the ring pins. The top's drop is 0.75% on
VDD and 0.84% on VSS from bumps over the block (T2). `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of commit 6f601b2, in its own folder beside the project so that the
lock was judged, with an empty build folder, took 72 min 34 s. Release 3.0 rebuilt to its
digest in 8 min 18 s, the flow rebuilt the block's finished DEF byte for byte and the
top's as recorded, and it gave **SIGNOFF PASS** at both levels: the block with 32 passed
(lock, goals, frozen against release 3.0 rebuilt with 0 changes, record 18 of 18), the
top with 29 passed (lock, levels, record 15 of 15), and every own check passed at both
levels, the flat timing and its failing inputs among them. The later commits change
documents and merge the top's scan shift bench into the block's (its checks passed on
both levels after the change), and CI on a clean clone of 95d5012 passed 17 steps in
13 min.

Figures in the release 3.4 columns come from the recorded sign-off runs of the working
trees at commit a5e1ff7 for the block, cb7a2a8 for the derivative and cb7a2a8 for the
trial top (the layouts that `make gds`, `make l12-gds` and `make trial-gds` built from the
inputs of commit a5e1ff7, which the later commits do not change) and the own
checks on those layouts, the trial top's flat timing from the release run's check, which
reads sign-off's parasitics of these layouts; those of release 3.3 from its recorded runs
(`runs/release_3_3.rst`). The memories have typical views only, so figures that rest on
them (power, IR drop, paths through the macros) are estimates.

| target | limit | block, release 3.4 | block, release 3.3 | trial top, release 3.4 | derivative, release 3.4 layout |
|---|---|---|---|---|---|
| clk_dsp | 1.4 GHz (714.3 ps, 21.4 ps setup uncertainty) | 714.3 ps in func, shift and capture | 714.3 ps | 714.3 ps, each mode with the block's model of that mode | 714.3 ps in func, shift and capture |
| standard cells | about 50,000, `LAG_LANES` 6 to 12 | 58,720 after synthesis at six lanes, 10,127 registers, 587 spare cells | 57,535, 9,899 registers, 575 spare cells | 1,125 after synthesis (planned 1,000); 1,996 placed with 418 hold cells (HB cells of the finished DEF) | 75,875 after synthesis at twelve lanes, 12,317 registers, 759 spare cells |
| SRAM macros | 20 | 20, each clock pin gated by its enable | 20 | 20, in the block | 20 |
| setup, all modes and corners | slack not negative; +20 ps planned | +36.6 ps worst (clk_dsp, capture, SS) | +36.8 ps | +121.3 ps by the models; flat +38.8 ps, inside the block, ps (`make check-flat-timing`) | +27.1 ps worst (capture, SS) |
| hold, SS and FF, all modes | slack not negative; +12 ps planned | +14.7 ps worst (FF) | +15.3 ps | +12.5 ps by the models, flat +12.3 ps (shift FF, the east slice's eph_data inputs) | +8.5 ps worst (shift, FF), under the plan's +12 ps |
| uncertainty | 21.4 (clk_dsp), 30, 150, 300 ps setup, 8 ps hold | in the constraints; sign-off `sdc` PASS | the same | the block's, in the top's constraints; `sdc` PASS | the block's constraints; `sdc` PASS |
| port budgets | block: tap 661 ps, strobe 661 ps, east 400/356 ps, ring 2.5 ns, test ports 7.2 ns; top: 25% of the period | sign-off `sdc`, `slack`, `clocks` PASS; scan_en by `make check-scan-enable`, tree at most 1,190.8 ps, first clk_dsp pulse met by 2,782.0 ps | PASS; scan_en tree 862.6 ps, first clk_dsp pulse met by 3,106.3 ps | PASS from the neighbours' registers; the block's reset, test_pulses and scan bounds stated again (T4) | sign-off `sdc`, `slack`, `clocks` PASS; `check-scan-enable` PASS |
| models against flat timing | model slack at most 5 ps above flat on fe_, win_, eph_, rpt_, ring_ | hold at most 1.9 ps above flat (win_strobe), setup at most 0.4 ps above (rpt_), at the trial top (`make check-flat-timing` in the release run) | hold at most 0.3 ps above flat, setup at most 0.4 ps above | -- | not made (no views) |
| window strobe latency | at most 4 clk_smp cycles | 3 cycles, asserted on every window in the testbench | 3 | 5 at the top's pins (one register each way), asserted on every window | 3 cycles, asserted in the testbench |
| clock skew per domain | 80 ps | 29.8 ps worst with the memory pins (clk_dsp, SS), `make clock-report` | 30.5 ps | 32.4 ps flat with the neighbours (clk_dsp, capture, SS) | 36.9 ps worst with the memory pins, `make l12-clock-report` |
| insertion from the pin, controller included | 350 ps in every mode | 307.2 ps worst (clk_dsp tree, shift, SS) | 309.3 ps | 337.8 ps from the top's pins to the block's registers (dsp tree, shift, SS), one BUFx12f included | 335.5 ps worst |
| utilization at the start | 53% of cells, taps and macros | 52.99%, 53.2% with spares | 52.99% | 46.6% with the block | 53.00%, 53.3% with spares |
| core shape | near 3:2, long side east-west | 211.842 x 142.560 um (ratio 1.486, the nearest 2.16 um height step), die 31,749.9 um2 (goal 30,850 to 32,400) | 213.192 x 140.400 um, die 31,478.3 um2 | die 372.978 x 190.080 um (70,895.7 um2), block fixed R0 30.1 um from the east edge | 228.582 x 153.360 um, die 232.902 x 157.680 um (36,724.0 um2), no die goal locked yet |
| routing layers | signals M1 to M7, power M8 and M9 | sign-off `routing` PASS with top layer M7 | PASS | PASS, 0 router violations | sign-off `routing` PASS |
| SLVT share | at most 35% | 19.6% of the final netlist | 17.9% | -- | 22.8% of the final netlist |
| hold cells | at most 3,800 planned | 3,250 in the final netlist (`make hold-cells`) | 2,795 | 418 HB cells in the finished DEF | 3,455, under the plan's 3,800 (release 3.3: 3,838) in the final netlist (`make l12-hold-cells`) |
| static IR drop at SS | 3% per rail, 1.5% in the block and 1.5% in the top from 3.1 | 1.29% VDD (8.12 mV), 0.95% VSS (5.99 mV), estimate | 0.85% VDD, 0.84% VSS | 0.99% worst rail (6.2 mV) from bumps 72 um apart, estimate | 0.96% worst rail (6.1 mV) against 1.5%, estimate |
| throughput | cell_cycles / lag_passes at most 1,050 | 22,593 / 22 = 1,027 | 1,027 | -- | 11,358 / 11 = 1,032.5 (limits 1,050, 11 passes, 11,550 cycles) |
| clock controllers at full rate | exact pulse count, no phase under 45% at either switch | exact in 48 captures at SS and FF on the routed netlist with its SDF, narrowest phase 47.60% (`make accept-clocks`) | 47.59% | the neighbours' controllers are of the block's design; the top's capture run counts their pulses | exact in 48 captures at SS and FF, narrowest phase 47.37% (`make l12-accept-clocks`) |
| power, workload at SS | at most 125 mW planned | 109.7 mW (sign-off `power`, estimate) | 109.5 mW | 110.4 mW with the block | 123.8 mW (sign-off `power`, estimate; about 120 planned) |
| function checks | coverage, both mutant bars | 98.60% of lines, 97.90% of branches, mutants 27 of 30 (one more proved equivalent) and 15 of 20 | 99.40%, 99.25%, 27 of 30, 18 of 20 | 100% of lines and branches of its own modules, mutants 29 of 30 and 20 of 20 | 98.60% of lines, 97.90% of branches at 12 lanes, mutants 27 of 30 and 15 of 20 |
| scan chains | every chain shifts | 8 chains, 448 to 1,562 flops | 448 to 1,514 | each chain its block length plus two at the top's pins (`make check-trial-scan`) | 8 chains, 448 to 1,716 flops, each shifts on the final netlist |
| sign-off | SIGNOFF PASS in func, shift and capture | **SIGNOFF PASS**, 30 passed (recorded run of a5e1ff7's tree) | SIGNOFF PASS (recorded run of cb600e3's tree; release run of 01144be) | **SIGNOFF PASS**, 28 passed (recorded run of cb7a2a8's tree), `levels` PASS | **SIGNOFF PASS**, 29 passed (recorded run of cb7a2a8's tree), faults 5 of 5 |

## Build and test

Everything builds from a clean checkout with the tools below; results go to `build/`.

```
make test       # what CI runs: model, unit and controller benches, the memory gate check, sign-off's function groups,
                # the flow through placement with its floorplan check, equivalence, early sign-off,
                # four-state and scan-shift simulations, the SLVT share and the west-edge pin order,
                # the trial top's function groups and early sign-off on its placed layout, and
                # the derivative's lock, design and bench, its flow through placement with the
                # floorplan check, equivalence and early sign-off; the derivative's coverage
                # and mutants run in make signoff
make gds        # the released layout: the RTL through synthesis, floorplan, placement, clock
                # tree, routing, ECO and finish, and the GDS (build/flow/finish/)
make handoff    # the hand-off views of the released layout, in build/handoff/
make views      # copies the LEF abstract and the timing models into views/
make check-views # the views against each other and the block's own timing
make accept-clocks # the clock controllers on the released netlist with its SDF at SS and FF,
                # and its timing-check violations counted by cause
make release-1.0 # release 1.0 rebuilt from commit 054010f
make release-1.1 # release 1.1 rebuilt from commit ae18506
make release-1.2 # release 1.2 rebuilt from commit 6ca4b36 (release 1.1 and its metal-only fix)
make release-2.0 # release 2.0 rebuilt from commit 37f59b6
make release-2.1 # release 2.1 rebuilt from commit d069c7b
make release-2.2 # release 2.2 rebuilt from commit a852568
make release-3.0 # release 3.0 rebuilt from commit 5116cd0, the start of release 3.1's frozen check
make check-block-unchanged # the finished DEF against release 3.0's digest; passes at release 3.1's
                # commits (last run at 31d7bdd), not on the layouts of release 3.2 and later
make check-scan-enable # scan_en from its pin to every scan enable, clock-gate test enable
                # and controller of the finished layout, against the edge that uses it
make check-time-bases # the top-level time-base bench: twelve new time bases while messages
                # wait, ten that pass two occasions each, and as many as the ring carries,
                # with the documented writes and with REF_LO and REF_HI alone, side by side
                # (l12-check-time-bases at 12 lanes); check-time-bases-behind, twelve whose
                # reference lies behind the count, a listed miss
make trial-gds  # the trial top: synthesis with the block as its model, floorplan, bump feed,
                # placement, clock trees, routing, fill, and the GDS merged with the block's
                # (build/trial_top/flow/); trial-synth, trial-place and the other stages alone
make trial-power trial-clocks # the top's own IR run and its clock balance by mode
make check-flat-timing # both levels' final netlists timed flat against the block's models,
                # every mode at SS and FF; check-flat-timing-faults, its failing inputs
make check-trial-scan check-trial-xstate # scan shift and four-state reset at the top
make check-memory-gates # each memory clock gate against its macro's enable, in func, shift and capture
make check-memory-gates-final # the same on the final netlist, in func and capture
make hold-cells # the final netlist's hold cells by stage, mode and path class
make memory-paths # setup at SS and hold at FF of the paths into and out of the memories
make power-split # the last whole run's power by part, and each memory's power beside its enable duty
make layout-moves # where this layout places each unit's registers and the memories,
                # against release 1.0
make l12-gds    # the twelve-lane derivative: the block's flow at AUKLET_LAG_LANES 12 in
                # build/l12/flow/; l12-synth, l12-floorplan, l12-place, l12-cts, l12-route,
                # l12-eco and l12-finish alone
make l12-check-floorplan l12-clock-report l12-check-final l12-check-xstate-gates \
     l12-check-memory-gates l12-check-memory-gates-final l12-accept-clocks l12-hold-cells
                # the derivative's own checks, each the block's target of the same name
make l12-bench l12-eqcheck l12-early # its lock, design and bench, equivalence, early sign-off
make signoff    # the hand-off views, the block's whole sign-off run,
                # then the trial top's, then the derivative's, then the project's own checks
                # at each level; SIGNOFF_FLAGS=--release for a release
make doc/auklet_rlm.png doc/west_pins.rst trial-picture l12-doc-picture  # the generated pictures and pin order
```

`signoff run signoff/auklet_rlm.toml -D layout=FOLDER` judges another finished layout,
such as release 3.0 rebuilt (`build/release_3_0/src/build/flow/finish`). `runs/handoff_views.rst` records how the hand-off views
were built and checked. The top-level testbench's runs are selected by `+test=NAME`;
`tb/README.rst` lists them, `tb/trial_top/README.rst` the trial top's, and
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
(extracted as sign-off extracts it; one RC set serves every corner), an SDC for each mode that reads without any file
outside the hand-off, timing models (func at SS, TT and FF, shift and capture at SS and
FF) and the west-edge pin order. The abstract and the models are committed in `views/`,
and sign-off compares them with the ones just built. `doc/integration.rst` describes
each view, how the top reads it, and what the trial top showed a top must do.

## Status

Closed: the specification and review, the full RTL with six lag lanes, the reference model
and the self-checking testbench (twelve runs; the 255-declaration sequence in `make
check-count-hold`), constraints for three modes, the flow from RTL to GDS with eight scan
chains, clock trees from the controllers, the M1-M9 power grid with a grid of its own over
each memory, clock tree leaves bounded to 24 sinks and a timing ECO stage after routing,
the hand-off views and their check, ten planted faults that sign-off sees caught, the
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
routing stated as not tried). Release 2.1: the floorplan sizes the core at 53% with its
taps and the sizing check holds it there (A1), release 2.0's netlist in the new outline
with the pins moved along their edges in release 1.0's order (A2), release 2.0 rebuilt
from its commit as the frozen check's start, SLVT clock trees with every insertion under
340 ps (A5), the SINR noise sum's range in the specification with a full-scale case in the
SINR unit bench, the model and a planted fault (A3), the test-setup step of the
controllers' select registers in the specification (A4), and the equivalence proof of the
placed netlist decided in CI (`tools/README.rst`). Release 2.2: the memory clock gates in the RTL with their own check
in CI and among the own checks, seen to fail on a planted fault (P4); the gates driving
their pins with the trees balancing them, and the memory pins in the clock-tree report
(P1); release 2.1's core held as a setting (P2); the chains restitched along the tree as a
flow stage, the handshake holds dropped in shift with the scan shift simulation's SE
assertion, the capture write stages fenced and M5 kept off the memories' pin edges, with
3,017 hold cells (P3); the paths into and out of the memories read before and after
(`make memory-paths`); the power by part and by memory beside its enable duty; release 2.1
rebuilt from its commit as the frozen check's start; the views written again, the abstract
unchanged; and the report ring's slot 3 held by an assertion in the sequencer unit bench
and the four-state bench, on which the equivalence job's don't-care rests.
Release 3.0: clk_dsp at 714.3 ps with 21.4 ps of uncertainty in the constraints and the
configuration, so the locked bench and the workload's throughput run at 1.4 GHz; release
2.2's layout measured at the new period by unit, class, register group and east port
(G1), and closed by synthesis, placement and repair at that period with no RTL change
(the area charged by unit against release 2.2, G2); the core sized again at 53% from the
netlist with no listed miss (G3); release 2.2 rebuilt from its commit as the frozen
check's start (`make release-2.2`); the memory gate check on the final netlist in func
and capture, among the own checks; the controller benches and the acceptance at 1.4 GHz;
the views, the integration notes, the specification's cell time and budgets, and the
worst paths written again for the new grade.
Release 3.1: the lock renewed (the bench's next revision, the IR limit shared 1.5% and
1.5% between the levels, the trial top's limits); release 3.0 rebuilt from its commit as
the frozen check's start and the finished DEF held to its digest; the block's sign-off
run again with the renewed bench; the trial top with its RTL, bench, constraints by mode,
corners that bind the block's model of each mode, floorplan, bump feed, clock balance,
layout and merged GDS, signed off with `levels`; the flat timing across both levels with
its failing inputs; the top's scan shift and four-state checks; the hand-off's
parasitics and timing models written from sign-off's extraction, which the flat timing
showed the layout tool's overstates by 9%; the interface specification's stall rule at
rpt_ready corrected; the integration notes' section on what a top must do; and review
rows T1 to T5, each with its run or test.

RTL freeze. Release 1.0's RTL was frozen at commit 4593b9e (54,190 cells after synthesis),
release 1.1's at f830820 (55,232 cells, the link state per group) and release 1.2's at
f61b73a (55,010 cells, OUT_OF_SYNC held at 255). Release 2.0 changes it for one reason: the
1.25 GHz speed grade, clk_dsp at 800 ps, which release 1.2's RTL missed by 47.4 ps on 596
endpoints (`runs/speed_grade.rst`). The RTL is frozen again at commit ce8c737: 56,204 cells
and 14,574 um2 after synthesis at 800 ps. Release 2.1 keeps it and its synthesis. Release
2.2 changes it for one reason, the memories' clock-pin power in release 2.1's sign-off
power report (109.6 of 210.5 mW), and it is frozen again at commit 4d21cc3: 56,464 cells
and 14,592 um2 after synthesis. Release 3.0 keeps it: release 2.2's layout missed 714.3 ps
by 38.3 ps, but synthesis and layout at the new period close it with +34.1 ps, so no path
gives a reason to change the RTL, which stays frozen at 4d21cc3 (56,749 cells and
14,632.9 um2 after synthesis at 714.3 ps). Release 3.2 changes it for the reasons of four
reported faults, each with a failing test, and it is frozen again at commit a3ae700:
56,586 cells and 14,633.7 um2 after synthesis. Release 3.3 changes it for the two faults
of the sequencer's report path that a report gave, each with a failing test, and it is
frozen again at commit 7a57c26: 57,535 cells after synthesis. Release 3.4 changes it for
the fault that a report gave on release 3.3 (missed occasions of new time bases lost beyond
five in one wait), with failing tests, and it is frozen again at commit 9ab9e65: 58,720
cells after synthesis. A later RTL change needs a reason from a report, a review or a
failing test.

Release 4.0, first part (the twelve-lane derivative): the lock and the derivative's
configuration and design file, with the lane count as a define of the design file; the
specification's section on the derivative (throughput, size, outline, lane field, placed
timing, first full pass, chains, power and IR) and review rows L1 and L2 with their runs;
the first synthesis charged by unit against the six-lane netlist; the outline sized at 53%
with its own tap share and held by the sizing check; the lane fences and the dsp
controller's place in the wider core; placed timing within 5% of 714.3 ps; the first full
pass to the GDS with the trees under 340 ps; the first whole sign-off run in every mode,
with its failures by class; the ECO's design repair after the hold cells and the recorded
run that passes; the own checks on the derivative's layout; coverage and
mutants at 12 lanes with no new survivor; the integration notes on the two configurations
and the new shift length; and the RTL freeze at 0ac77c0.

Release 3.2: the prediction that waits for the group's reports to be written, not taken;
the ring reset that keeps the configuration copies; a missed message judged once, when it
is taken; no held message overwritten and neither group's blocked by the other's; a test
for each in the unit benches that fails before its mend; the reference model and the
top-level bench on the new prediction rule; the scan_en budget held by `make
check-scan-enable` on the block's and the derivative's layouts, seen to fail on a late
change and on a cut tree; the block, the trial top and the derivative laid out again and
signed off, with the views, the integration notes' figures and the port arcs that changed
for a top; and the documents corrected where a reader had to guess (a report on offer,
the time base's writes, the moment of the missed-report check, the stall rule, the
prediction, the reference delay's read, STATUS bits 4:3, the 100 ns figures at clk_ring
200 MHz, the ring reset's end of the time base, the reset lengths at 0.714 ns, the capture
mask list and the trial top's slices in reset).

Release 3.4: missed messages that carry the new time bases following their run, joined in
the placer's slot and in the sequencer's queues; failing-before tests at the top (four
inputs of `tb/time_base_tb.sv`, at 6 and 12 lanes), and tests in the placer and sequencer
benches with the mutants that they catch; the interface's section Reports without the loss at a
sixth `REF_HI` write; the core sized again at 53%; the trial top's straps to the die's
edges, its hold margin and its design repair after the hold cells; the port buffers held
beside their pins; the block, the trial top and the derivative laid out again and signed
off, with the views, the integration notes' abstract, insertion and port-arc changes
(`scripts/view_deltas.py`), and the planted stale view written against the new abstract.

Release 3.3: the sequencer's message intake that takes a message only once it has a place,
a holding queue of four for each group with its tail's run kept beside it, the placer's
slot that joins missed occasions while its sender waits, and the space rule that lets the
fourth report be made; a failing-before test for each (the top-level time-base bench at 6
and 12 lanes, the placer bench's join phase, the sequencer bench's `report queue filled`, and
`time_base_restarts` now passing in the unit bench); the locked `missed_run` case and the
derivative's rows that it caused removed; the core sized again at 53% with the spare grid
and the sizing and floorplan checks held to the specification's rounded height (each seen
to fail on a core held at 64 steps); the trial top's die for the wider block; the block,
the trial top and the derivative laid out again and signed off, with the views, the
integration notes' abstract, insertion and port-arc changes, and the planted stale view
written against the new abstract.

Open:

- The derivative is not released. Its recorded run and the release run of a03fcef pass,
  but its die goal is not locked yet, and its hand-off views and its flat timing at a top
  are not made. The free placement without lane
  fences (+13.4 ps) beat the fenced one at placement (-24.2 ps); the fences were kept for
  the result bus's length, and both passed the placed target.
- Missed reports of new time bases whose reference lies behind the sample count can still
  be lost. Such a time base starts at a later occasion than 0, after the boundaries that
  the skip passes, so its missed occasions need a message of their own, and a group keeps
  at least seven besides the occasion queue (so do a missed occasion after a cut window
  and a new time base after new time bases whose last missed a different number of
  occasions than each one before it). Twelve such time bases in one wait lose four of group
  0's runs and five of group 1's at 6 and 12 lanes (`make check-time-bases-behind` and
  `l12-check-time-bases-behind`, listed in `tb/pending`), and the interface's section
  Reports states the case. The report asked for no loss on any legal input; keeping every
  new time base's first occasion, which software chooses, would take 8 bits for each, and
  the `minimal` run starts 429 of them in one wait: about 3,400 bits a group against the
  block's 10,127 registers.
- Line coverage counts 98.60% with unreachable items left out by reason; the locked bench
  writes no new time base while messages wait, so it reaches none of the joins of the
  message trains, nor a message that waits for a place, which the unit benches and
  `tb/time_base_tb.sv` cover. Eight mutants survive the locked bench in release 3.4's block
  run (7, 8, 15, 93, 95, 96, 99 and 101, each with its reason in `tb/README.rst`, section
  Surviving mutants); the placer bench catches 93, 99 and 101, and 95 differs only where a
  stall may lose reports. At the top mutant 22 survives, the east slice's spare load enable
  stuck at 1, which the block's one-cycle eph_ready stalls never reach
  (`tb/trial_top/README.rst`).
- The derivative's hold slack is +8.5 ps (shift, FF), under the plan's +12 ps and 0.2 ps
  less than release 3.3's +8.7 ps. Its die of 36,724.0 um2 lies 1.4% over the 36,200 um2
  that the plan gave at most, where release 3.3's 36,468.5 um2 lay 0.7% over: the message
  trains widen its core by 1.620 um by the 53% rule. Its hold cells, 3,455, are now under
  the plan's 3,800 (release 3.3: 3,838). The trial top's insertion from its pins reaches
  337.8 ps of the 350 ps limit (shift, SS); its hold, +12.5 ps by the models and +12.3 ps
  flat, is now over the plan's +12 ps (release 3.3: +6.7 and +7.1 ps).
- Sign-off's crossing check reads the block's pins at the top by its functional model
  in every mode, so the shift paths at the block's ports are listed as crossings of
  scheme other with that reason and are not verified by it; the flat timing times them
  as tck_scan paths.
- The trial top's pins for clk_smp, rst_smp_n, clk_ring and rst_ring_n stand on the edges
  of the block's own pins (west and north), not on the south edge, so that each clock
  pin reaches the block's through one buffer without going round the block.
- The top-level bench's sequence that takes a count through 255 runs only with
  `+count_hold` (`make check-count-hold`, in CI and among the own checks), not in
  sign-off's runs, because it needs about 6.5 ms of simulated time.
- The structure check flags nothing for the spare cells, and sign-off fails an `[[allow]]`
  entry that matches nothing, so the spares carry no `[[allow]]` entry with a reason; they
  are listed in `runs/spare_cells.rst` and the integration notes instead.
- DRC ran on the sign-off command's samples of the windows, 66 of 330 for the block,
  152 of 760 for the trial top and 77 of 384 for the derivative, not on the whole die.
- The memory gate check runs on the final netlist in func and capture only; shift is
  checked on the RTL alone, since no run of the top-level bench shifts, and the netlist's
  capture run finds every enable low, so enabled capture cycles are checked on the RTL.
- The controller acceptance on release 3.4's layout shows 6 timing-check violations at
  SS, all on synchronizer first stages in capture, and 22 at FF: one such, and 21
  pulse-width checks at clock pins 0.14 to 0.19 ns after test_mode falls at the return to
  func, where the bench's sequence lets the mode multiplexers cut a fast pulse while the
  resets are held (the derivative's: 4 at SS, on synchronizer first stages, and none at
  FF); the bench itself passes. Every register that receives a crossing between clk_dsp, clk_smp and the ring
  domain, and so can capture an unknown value in any capture, is listed in the integration
  notes for masking.
- The plan's pipeline stages and east-port levers for 1.4 GHz were not built, because
  no path needed them (`runs/release_3_0.rst`); their area and timing are unmeasured.
- In plain OpenSTA the shift constraints time neither the clk_dsp and clk_smp trees nor
  the tck_scan port budgets, because that timer passes no clock through a clock gate
  held open (`doc/integration.rst`, section Deliverables); the east inputs' shift slack is
  therefore sign-off's alone.
- Only the trial top has read the views. Its LVS and DRC ran on the merged GDS; the
  block's LVS netlist (`auklet_rlm_supply.v`) was not read there.
