Release 1.1: link state per group and spare cells on release 1.0's pins and outline
===================================================================================

Release 1.1 adds the link state per group (*Auklet-RLM specification*, section Link state)
and 552 spare cells, and holds the outline, ports, pin shapes and pin order of release 1.0.
We ran the whole flow again rather than an ECO on the released database. The spares must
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

Not run
-------

The release run from a clean checkout with an empty build folder has not been made yet.
