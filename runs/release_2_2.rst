Release 2.2: memory clocks gated by their enables, chains along the clock tree
==============================================================================

Release 2.2 keeps release 2.1's ports, pins, pin order and outline, so that 2.1's abstract
stays valid, and recovers power and hold cells. Every memory clock pin is gated by the
enable that the macro takes on it, and the scan chains are stitched again once the clock
trees stand. This record covers the reason, the gates and their timing, the clock trees
with the memory pins, the outline, the hold cells, the power, and what failed on the way.
The restitch and its hold classes have a record of their own (*Scan chains along the
clock tree*).

The reason
----------

Release 2.1's sign-off power on the workload at SS was 210.5 mW (recorded run of
a6c9e11), of which the memories' typical Liberty gave 112.2 mW and the specification's
allowance 68.0 mW. By memory instance (``power/instances.tsv`` of that run), each capture
macro took 6.14 mW and each single-port macro about 3.5 mW, accessed or not: 109.6 mW of
internal power on the clock pins and 2.6 mW of leakage. The memory Liberty charges
1.345 pJ on each edge of each clock pin whatever the enables, while a capture channel
writes one of its eight macros at most in a clk_smp cycle, the window reader reads one of
the sixteen, the replica memories are read one cycle in four and the ephemeris memory a few
times an occasion.

The RTL freeze was lifted for this change alone. Commit 4d21cc3 puts a
``memory_clock_gate`` (ICGx5_ASAP7_75t_SL, test enable tied low) on every clock pin in the
three memory wrappers: wclk by wen, rclk by ren, a single-port clk by ce. No other RTL
changed after it, so the RTL is frozen again at 4d21cc3. The reference model and the
locked bench are unchanged and pass.

Synthesis and the outline
-------------------------

Synthesis gave 56,464 cells (release 2.1: 56,204) and 8,484.6 um2 of scan-mapped cells
against 8,466.3. The 36 gates are 11.5 um2. The rest of the growth, 6.7 um2, is a new draw
of the whole netlist, since the synthesis tool redraws its mapping after any change of the
source. The worst path moved from the SINR divider to the sequencer's prediction data.
Release 2.1's core is held as a setting (3,882 sites by 520 rows). Sized from the new
netlist it would be 3,887 sites wide. The sizing check reports::

   utilization 53.06 % of cells, taps and macros, 53.29 % with the spares
   LISTED MISS  the core starts at 53.06 % utilization, not 53.0 % (...)
   sizing check: pass, with 1 listed miss

We tried three syntheses for this start: the plain one (53.06% in the check, 53.07% by the
floorplan's count), one built like release 2.1's operators from that run's choice file
(the same netlist, all 92 operators as before), and one with the gate module kept as a
hierarchy (14,590.2 um2 against 14,592.5, still about 53.06%). None reaches the band's
53.05%, so the miss is listed in ``scripts/sizing_misses.txt`` and stays open. The frozen
check against release 2.1 rebuilt (``make release-2.1``, byte for byte its DEF in
8 min 08 s) keeps ports, pins, pin order and outline.

Gates and clock trees
---------------------

The first tree stage built each gate's one-sink net as a tree of its own, which put a
buffer of about 30 ps behind every gate. The gates are now left out of the gated nets that
get trees, so each gate drives its macro pin directly, and the root trees count the time
behind the gate as they balance the pin with the registers. ``make clock-report`` on the
final layout gives, per memory clock pin, the gate's delay (gate clock pin to macro pin)
and the pin's slew:

====== ================ ==================
corner gate delay (ps)  slew at the pin
====== ================ ==================
SS     45.2 to 52.1     at most 47.7 ps
FF     25.5 to 30.1     at most 26.4 ps
====== ================ ==================

The macro's transition limit is 227 ps. The memory pins keep release 2.1's latency within
about 10 ps (``make clock-report`` on both finished layouts, range over the memory pins of
each kind):

============= ============= ============= ============= =============
mode, corner  wclk 2.1      wclk 2.2      rclk 2.1      rclk 2.2
============= ============= ============= ============= =============
func SS       216.6-240.6   215.1-242.6   222.6-240.1   225.1-246.8
shift SS      269.7-293.8   269.0-296.5   276.7-294.3   279.0-300.8
capture SS    257.6-281.6   256.4-283.9   265.1-282.6   265.9-287.6
func FF       136.9-155.9   135.8-154.9   138.9-154.2   138.5-153.9
============= ============= ============= ============= =============

The single-port pins moved from 214.1-228.6 to 223.1-239.5 ps (func SS). The report's table
lists every pin beside the registers that launch into the memory on it and those that
capture what it reads. The largest insertion is 303.4 ps (clk_dsp tree in shift at SS,
release 2.1: 296.8 ps), and the skew at most 27.5 ps with the memory pins counted
(28.3 ps).

Paths into and out of the memories
----------------------------------

``make memory-paths`` gives the worst setup at SS and hold at FF of each group. In func
(shift and capture agree or are looser), on release 2.1's finished layout and on this one:

=============================================== ============ ============
group                                           release 2.1  release 2.2
=============================================== ============ ============
write bus into the capture memories             +430.3/+18.2 +502.5/+21.0
read address and enable of the capture memories +285.3/+22.8 +254.9/+22.0
capture read register                           +406.0/+179.0 +403.2/+169.6
replica inputs                                  +216.4/+27.5 +186.7/+22.7
replica broadcast                               +419.3/+191.9 +427.0/+180.6
ephemeris inputs                                +120.7/+25.3 +116.9/+24.7
ephemeris read                                  +394.0/+190.2 +392.9/+188.5
energy read-modify-write, read                  +515.1/+169.0 +512.7/+168.3
energy read-modify-write, write                 +312.9/+21.8 +318.6/+21.2
memory clock gate enables                       --           +157.3/+94.1
=============================================== ============ ============

The gate enables meet the latch setup with 157 ps to spare, so no enable had to move a
cycle earlier. The memory inputs lose up to 30 ps of setup where a pin now lands earlier
than the registers that launch into it, and none comes near a miss.

Routing
-------

With the gates' trees taken out, detailed routing left three M5 end-of-line violations on
``net898`` and ``net899``, which feed ``wmask_in[56]`` and ``wmask_in[57]`` of
``u_capture_east.u_ram[6]``. Both nets came down through the M5 track right at the macro's
pin edge (x = 72.252 um) onto neighbouring M4 pins 0.144 um apart, as the restitch trial
had on ``u_ram[2]``. Routing now keeps M5 off a 0.4 um strip along each memory's pin edge,
so every pin leaves on M4 first and the vias up to M5 can be staggered. The router then
finished with no violation.

Electrical check
----------------

The first recorded run on commit 67266f0 failed sign-off's ``electrical`` check alone::

   fail slew/func/SS: 12 pins over; worst rebuffer6508/A 0.5229 ns (at most 0.32)

The tree stage's repairs had turned three buffers of the scan_en tree
(``port_buffer_scan_en5855``, ``rebuffer1986``, ``rebuffer2499``) into HB1xp67 delay
cells, each driving about 20 fF. scan_en is constant under every mode's case analysis, so
the flow's timer gives that tree no slew, while sign-off reads it without case analysis.
The ECO already makes the test ports' inverters and buffers two sizes larger; it now turns
HB cells on those trees into BUFx4 too, since no mode times a path from the ports. Sign-off's
``electrical`` and ``slack`` then passed (setup +44.8 ps, hold +15.1 ps).

Hold cells
----------

``make hold-cells`` on the final layout:

=============================== ============ ============
class                           release 2.1  release 2.2
=============================== ============ ============
scan link, the same leaf        1,427        1,693
scan link, another clock leaf   1,837        201
memory input                    431          395
input port to register          332          349
across clock gates              184          196
functional D paths              334          151
between clock trees             660          0
other                           58           32
all                             5,263        3,017
of them by the tree repair      1,619        715
by the route repair             992          276
by the ECO                      2,652        2,026
=============================== ============ ============

The 660 cells between clock trees were handshake data and toggle paths, timed in shift as
paths inside tck_scan. In shift scan_en is held at 1 and every flop takes SI, so the shift
constraints drop their hold checks, and the scan shift simulation asserts SE on every
chained flop at each shift edge. The largest class is now the links within one leaf, which
the ECO pads to its 15 ps hold margin.

Power
-----

Sign-off's power on the workload at SS, by part (``make power-split``):

============================== ============ ============
part                           release 2.1  release 2.2
============================== ============ ============
memories, typical Liberty      112.2 mW     6.9 mW
of it clock-pin energy         109.6 mW     4.3 mW
memory allowance               68.0 mW      68.0 mW
standard cells, clock          7.4 mW       6.0 mW
standard cells, sequential     13.0 mW      13.1 mW
standard cells, combinational  10.0 mW      9.8 mW
leakage (in the parts above)   3.3 mW       3.2 mW
total                          210.5 mW     103.7 mW
============================== ============ ============

Each memory's power stands beside its gates' enable duty in the same workload (the memory
gate check's run of the workload test): a capture macro 0.28 to 0.41 mW at 4.1 to 7.9%
read and 0.35% write, each replica 0.55 mW at 12.0%, the energy memory 0.24 mW at 3.3%
and the ephemeris memory 0.13 mW at 0.02%, leakage of 0.13 mW each included.

The memory model charges every clock edge. A compiled memory that gates its own clock
internally would not have charged the idle edges in the first place, so on such memories
the saving would be mainly the clock tree's and the pins' share: 7.4 to 6.0 mW of the
standard cells' clock power, 1.4 mW, against the 105.3 mW that the model's pin energy
gives. The figures rest on the memories' typical views and are estimates.

Static IR drop at SS is 1.04% on VDD (6.6 mV) and 0.84% on VSS (5.3 mV), against 1.13% and
1.02% in release 2.1.

Sign-off
--------

The first whole run, ``make signoff SIGNOFF_FLAGS=--record`` on commit 67266f0, failed
``electrical`` alone (section Electrical check), and every own check passed. The second,
on commit bfc2236, passed::

   SIGNOFF PASS auklet_rlm: 31 passed; not applicable: antenna, levels, record
   figures: ... synth_cells=56444 die_area_um2=30963 core_area_um2=29432 cell_area_um2=9193.6
     power_mw=103.74 period_ns=0.8 setup_slack_ns=0.044768 hold_slack_ns=0.015095 ...
     cycles_per_lag_pass=1027

``frozen`` against release 2.1 rebuilt kept ports, pins, pin order and outline, with
cells_added 7,228, cells_removed 9,111, cells_resized 39,909, cells_moved 56,625 and
nets_rerouted 70,567. ``faults`` caught all 11 planted faults, the new
``energy_gate_always_on`` among them. Coverage is 99.80% of lines and 99.67% of branches,
mutants 26 of 30 and 19 of 20 (survivor 26, the clk_dsp controller's inverted test clock,
is new; ``tb/README.rst``). IR drop is 1.04% on VDD. Every own check passed on the same
layout, among them the memory gate check, the sizing check with its listed miss, the
scan shift and chain rules on the final netlist against the tree stage's chain report,
SLVT 8.0%, and the controller acceptance: exact in 96 captures, narrowest phase 47.95%,
9 timing-check violations at SS and 7 at FF, all on synchronizer first stages but one
handshake data register in a two-pulse capture at FF (release 2.1: 6 and 0).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
a852568 placed beside the project, with an empty build folder, took 60 min 48 s. It built
release 2.1 from d069c7b (9 min 55 s, its DEF equal to the released digest) and the flow's
finished DEF byte for byte the recorded run's, and gave::

   PASS  faults       11 of 11 items passed, 354 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auklet_rlm: 32 passed; not applicable: antenna, levels

Every own check passed in it. The floorplan and sizing checks are not among ``make
signoff``'s own checks; ``make check-floorplan``, run by hand in the same folder afterwards,
passed with the sizing check's listed miss. The Makefile now lists ``check-floorplan``
among the own checks for the next run.

What was not run
----------------

DRC ran on the sign-off command's sampled windows only. No top has read the views. The
memory gate check does not run through the real chains on a netlist, because the wrappers
are flattened there.
