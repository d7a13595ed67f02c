Release 1.1: link state per group and spare cells on release 1.0's pins and outline
===================================================================================

Release 1.1 adds the link state per group (*Auklet-RLM specification*, section Link state)
and 552 spare cells, and holds the outline, ports, pin shapes and pin order of release 1.0.
The whole flow was run again rather than an ECO on the released database. The spares must
go into the base layers anyway, so a metal-only change was not possible, and the top holds
only the abstract and the pin order of 1.0, which the frozen check compares. An ECO that
kept every cell in place would have had to place about 1,000 new cells of the sequencer
and the ring node into a layout at 56% utilization, far from the logic they join, with no
tool to compute the patch.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` on the layout that ``make gds`` built from the
flow inputs of commit a0cc01c (29 min 2 s, with release 1.0 rebuilt from commit 054010f
as the frozen check's start, already built in the same folder)::

   PASS  frozen       4 of 4 items passed, 344 s
   PASS  slack        54 of 54 items passed, 444 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  mutants      2 of 2 items passed, 1372 s
   PASS  faults       6 of 6 items passed, 204 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auklet_rlm: 31 passed; not applicable: antenna, levels, record

Every own check passed on the same layout: four-state reset on the RTL and the netlists,
scan shift through 8 chains (9,320 flops), SLVT 8.7%, the clock-tree report, the
controller benches, the controller acceptance at SS and FF (narrowest phase 48.51%), the
views check, the west-edge pin order (equal to 1.0's) and the power split. The frozen
check's figures: cells_added 9,615, cells_removed 8,494, cells_resized 37,956,
cells_moved 55,552, nets_rerouted 69,895, with no pin, port or outline changed.

Timing
------

The first build with the new RTL and the spares gave +25.9 ps of setup at sign-off, on the
east port's ``eph_valid`` into the loader's data registers in capture, whose clock arrives
45 ps before the mean. The ECO stage repaired setup only below 10 ps. With its setup
margin raised to 35 ps it made 55 more resizes, and sign-off gave +37.4 ps, now on the
ephemeris read into ``u_sequencer.delta``. Hold stayed at +15.2 ps.

======================== ================ ================ ================
figure                   release 1.0      1.1, ECO 10 ps   1.1, ECO 35 ps
======================== ================ ================ ================
setup slack, worst       +30.1 ps         +25.9 ps         +37.4 ps
hold slack, worst (FF)   +15.2 ps         +15.2 ps         +15.2 ps
static IR drop, VDD      1.26%            --               0.96%
static IR drop, VSS      0.94%            --               1.09%
power (workload, SS)     198.9 mW         --               199.1 mW
of it memories           105.5 mW         --               105.5 mW
of it memory allowance   68.0 mW          --               68.0 mW
of it standard cells     25.4 mW          --               25.6 mW
utilization, start       53.0%            53.5%            53.5%
utilization, sign-off    56.3%            --               56.4%
largest insertion        333.4 ps         --               341.4 ps
largest skew             31.8 ps          --               38.5 ps
======================== ================ ================ ================

The "--" entries were not measured on that layout (sign-off's slack, clocks, frozen and
electrical groups only). The largest insertion, the clk_dsp tree in shift at SS, rose by
8 ps and leaves 8.6 ps to the limit.

What moved where
----------------

``make layout-moves`` (``scripts/layout_moves.py``) compares the placements of the release
run's layout with release 1.0's, rebuilt from its commit. Registers keep their RTL names
through synthesis, so each unit's registers are matched by name; gates and buffers are
renumbered by every synthesis run and only counted. Its output on the release run's layout
(generated, displacement as Manhattan distance)::

   ========================= ====== ====== ======= ===== =========== ======== ============
   group                     in old in new in both moved median (um) 90% (um) largest (um)
   ========================= ====== ====== ======= ===== =========== ======== ============
   u_capture_east            694    694    694     694   11.0        33.9     49.3
   u_capture_west            694    694    694     694   20.5        42.6     99.9
   u_clock_control           51     51     48      47    3.4         34.1     208.8
   u_correlator              2,682  2,682  2,682   2,682 59.3        130.7    167.0
   u_placer                  1,178  1,178  1,178   1,177 14.7        43.4     76.3
   u_ring_node               520    676    520     520   8.5         18.7     91.3
   u_sequencer               1,829  1,941  1,829   1,828 25.3        48.1     77.7
   u_sinr_unit               1,346  1,346  1,313   1,312 13.8        34.7     63.9
   u_window_reader           127    127    127     127   54.3        111.7    150.7
   memories                  20     20     20      0     0.0         0.0      0.0
   spare cells               0      552    0       0     --          --       --
   unnamed gates and buffers 54,930 55,231 --      --    --          --       --
   ========================= ====== ====== ======= ===== =========== ======== ============

The 20 memories stand where they stood. The registers of every unit were placed again:
the correlator's and the window reader's moved most (medians of 59 and 54 um), the ring
node's and the clock controllers' least (medians of 8.5 and 3.4 um). The link state added
112 named cells to the sequencer and 156 to the ring node, and the spare cells are all
new. The frozen check holds only what the top sees, the ports, pin shapes, pin order and
outline, and found none of them changed.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ae18506, with an empty
build folder, took 63 min 20 s on 8 threads: release 1.0 rebuilt from commit 054010f
(its DEF again byte for byte the released one), the flow from RTL to GDS, the hand-off
views, the whole sign-off run in release mode and the project's own checks::

   PASS  frozen       4 of 4 items passed, 336 s
   PASS  slack        54 of 54 items passed, 482 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  ir           2 of 2 items passed, 1409 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  faults       6 of 6 items passed, 298 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auklet_rlm: 32 passed; not applicable: antenna, levels

The finished DEF is byte for byte that of the recorded run above (SHA-256 f33ba579...), and
the release run measured the recorded run's figures again: setup +37.4 ps, hold +15.2 ps,
IR drop 0.96% VDD and 1.09% VSS, 199.1 mW (105.5 memories, 68.0 allowance, 25.6 standard
cells), insertion at most 341.4 ps and skew at most 38.5 ps. The rebuilt views equal the
committed ones. Coverage was 99.38% of lines and 98.87% of branches, and the mutants check
caught 29 of 30 and 19 of 20; its survivors 13 and 93 are the two described in
*Top-level testbench*, section Surviving mutants. Every own check passed: four-state reset
on the RTL and netlists, scan shift through 8 chains (9,320 flops), SLVT 8.7%, the clock-tree
report, the controller benches, the controller acceptance at SS and FF (narrowest phase
48.51%; 3,314 timing-check violations on 2,756 instances at SS and 583 on 443 at FF, the
counts that *Clock controllers on the routed netlist* gives for the release 1.1 layout),
the views check, the west-edge pin order (40 pins, equal to release 1.0's) and the power
split. The GDS has the same records as the recorded run's, read record by record, but for
the dates in its library and structure headers.
