Speed grade: clk_dsp at 800 ps
==============================

Release 2.0 runs clk_dsp at 800 ps (1.25 GHz) with 24 ps of setup uncertainty, in the
same outline and pins as release 1.2. This record starts from release 1.2's own layout
timed at the new period, which decided what the RTL and the flow each had to do.

Release 1.2 at 800 ps
---------------------

Release 1.2 was rebuilt from its commit (``make release-1.2``, 8 min 07 s, the DEF equal
to its digest) and timed by the sign-off command with clk_dsp at 800 ps and 24 ps in
func and capture (``signoff run signoff/auklet_rlm.toml -D
layout=build/release_1_2/src/build/flow/metal_fix --only slack``), which extracts the
wires itself. Hold and every other clock still passed:

::

   FAIL  slack        52 of 54 items passed, 160 s
         fail setup/func/SS: -0.047426 ns (at least 0), u_sequencer.u_ephemeris.u_macro/rd_out[0] to u_sequencer.delta[31]$_DFFE_PP_/D; 596 of 21220 endpoints miss, by 12.91 ns in all
         fail setup/capture/SS: -0.047426 ns (at least 0), u_sequencer.u_ephemeris.u_macro/rd_out[0] to u_sequencer.delta[31]$_DFFE_PP_/D; 598 of 21228 endpoints miss, by 13.9 ns in all
   figures: period_ns=0.8 setup_slack_ns=-0.047426 hold_slack_ns=0.015152

``scripts/path_classes.tcl`` then timed the same DEF with the sign-off run's SS
parasitics, one mode a session, and wrote every failing clk_dsp endpoint's worst path;
``scripts/path_classes.py`` sorted them. It found the same 596 endpoints in func and 598
in capture. Times are in ps.

============ ========= ======= =====
unit (func)  endpoints TNS     WNS
============ ========= ======= =====
u_sequencer  303       -7359.1 -47.4
u_correlator 193       -3893.2 -45.8
u_sinr_unit  100       -1659.8 -42.7
============ ========= ======= =====

================================= ========= ======= =====
class (func)                      endpoints TNS     WNS
================================= ========= ======= =====
from a port (east inputs)         290       -7100.0 -43.7
from a memory read                5         -113.3  -47.4
within a unit (arithmetic)        301       -5698.8 -45.8
from one unit to another          0
in the clock controllers          0
================================= ========= ======= =====

Capture has the same paths with two more endpoints and a TNS of -13903.4 ps, because its
port reference register differs. By start and end register, the failures fall into these
groups (func):

================================================== ========= ======= ===== ==========================
from, to                                           endpoints TNS     WNS   operator
================================================== ========= ======= ===== ==========================
ephemeris read to ``u_sequencer.delta``            5         -113.3  -47.4 33-bit subtract
``turned_i``, ``table_a/b`` to the derotator's     44        -1050.6 -45.8 16 x 16 multiply, first
partial sums ``ia/qa/ib/qb_low/high``                                      stage
``replica_copy``, ``line_i/q`` to the lanes'       116       -2327.5 -44.8 17 x 8 Booth multiply,
``product_ii/iq/qi/qq``                                                    first stage
``eph_valid`` to the loader's ``spare_data`` and   26        -432.3  -43.7 queue write enable, 128
``head_data``                                                              loads
``magnitude`` to the squarer's rows                13        -289.9  -42.7 squarer, first stage
``u_peak_search.above/below/peak``, ``state`` to   52        -915.4  -42.0 SINR operand and divisor
the SINR result's ``operand`` and ``divisor``                              select and normalize
divider ``low_bits`` to ``remainder``              13        -217.8  -40.9 divider step, 62-bit
                                                                           subtract
``rpt_ready`` to the report queue's entries and    264       -6667.7 -40.7 queue shift enable, 256
``reports_sent``                                                           loads
loop filter ``rate_step``, ``delay_correction``    6         -117.7  -40.0 48-bit accumulate
lane products to the accumulators                  33        -637.5  -39.2 34-bit accumulate
NCO ``frequency`` to ``phase`` and ``frequency``   6         -117.0  -23.0 one-cycle 32 and 48-bit
                                                                           loops
================================================== ========= ======= ===== ==========================

The energy memory's read into ``u_sinr_unit.sum``, which the plan expected to miss by
about 56 ps, passes at 800 ps in this layout, because the timing ECO of release 1.1 sized
that path up. Its register after the read is still made (review finding S1), since the
path has 805 ps of data in the 1.0 layout and no margin without the ECO.

The 20 worst paths in func (data is the launch register's clock-to-output or the port's
external delay onward to the capture pin; macro is the memory's clock-to-output; wire is
the share of the data delay spent on wires between cells, read at the input pins):

===== ===== ====== ===== ==== ==================================== ==================================
slack data  stages macro wire startpoint                           endpoint
===== ===== ====== ===== ==== ==================================== ==================================
-47.4 779.7 13     239.8 1%   u_sequencer.u_ephemeris.u_macro      u_sequencer.delta[31]
-45.8 797.6 20     -     1%   u_correlator.u_derotator.turned_i[0] u_correlator.u_derotator.ia_low[12]
-45.7 796.6 20     -     1%   u_correlator.u_derotator.turned_i[0] u_correlator.u_derotator.ia_low[13]
-44.8 793.4 27     -     1%   u_correlator.replica_copy[0]         g_lane[1].u_lane.product_iq[22]
-43.9 764.1 23     -     2%   u_correlator.replica_copy[13]        g_lane[0].u_lane.product_qi[22]
-43.7 362.5 8      -     1%   eph_valid                            u_sequencer.u_loader.spare_data[53]
-42.8 785.4 27     -     1%   u_correlator.replica_copy[0]         g_lane[1].u_lane.product_iq[23]
-42.7 800.1 21     -     1%   u_sinr_unit.magnitude[15]            u_sinr_unit.u_squarer.row_near[49]
-42.3 782.4 22     -     2%   u_correlator.replica_copy[24]        g_lane[2].u_lane.product_iq[24]
-42.2 787.3 23     -     1%   u_correlator.u_derotator.turned_i[0] u_correlator.u_derotator.ia_low[23]
-42.0 787.2 18     -     0%   u_sinr_unit.u_peak_search.above[36]  u_sinr_unit.u_result.divisor[61]
-41.7 788.0 23     -     1%   u_correlator.u_derotator.turned_i[0] u_correlator.u_derotator.ia_low[22]
-40.9 784.1 22     -     0%   u_sinr_unit.u_result.u_divider       u_sinr_unit.u_result.u_divider
                              .low_bits[16]                        .remainder[62]
-40.7 355.9 9      -     1%   rpt_ready                            u_sequencer.u_reports.entry[1][37]
-40.2 355.1 9      -     2%   rpt_ready                            u_sequencer.u_reports.entry[1][42]
-40.0 769.7 21     -     0%   u_sequencer.u_loop_filter.rate_step  u_sequencer.u_loop_filter
                              [0]                                  .rate_correction1[31]
-40.0 355.2 9      -     2%   rpt_ready                            u_sequencer.u_reports.entry[1][55]
-39.8 354.7 9      -     1%   rpt_ready                            u_sequencer.u_reports.entry[1][63]
-39.7 782.1 21     -     1%   u_sinr_unit.u_peak_search.above[0]   u_sinr_unit.u_result.operand[45]
-39.5 354.7 9      -     2%   rpt_ready                            u_sequencer.u_reports.entry[1][35]
===== ===== ====== ===== ==== ==================================== ==================================

Wires take 2% of the data delay at most: every failing path is logic depth or fan-out,
not distance, so the fixes belong in the RTL. The register-to-register paths carry 770 to
800 ps of data against about 690 ps after uncertainty and setup, and the port paths 355 to
363 ps against 376 ps less the derate and the reference register's clock skew. The
derotator path also loses 42 ps to skew (launch at 272.5 ps, capture at 230.7 ps).

Clock controllers at 1.25 GHz. The acceptance bench (``make accept-clocks`` with
``RELEASED_DIR`` set to the rebuilt release 1.2) on release 1.2's routed netlist with its
SDF, with clk_dsp at 800 ps, gave the exact pulse count in every capture, and the
narrowest phase at either switch was 48.51% of the period at SS and 49.20% at FF,
against 45%. The timing checks reported 152 violations at SS and 20 at FF, nearly all
handshake data and synchronizer first stages in the captures, as in release 1.2.

What this decided
-----------------

The RTL takes every group above: a register after the ephemeris read (S2) and after the
energy read (S1), the east inputs taken off the data registers' enables (S3), the
multipliers and the squarer in carry-save form, the SINR result's steps as single adds of
registered values, a non-restoring divider, and the loop filter's and lanes' accumulators
fed from registers. The NCO loops stay one cycle with prefix adders. The flow keeps its
structure and repairs at the new period. A probe of release 1.2's RTL through the flow at
800 ps, on a working copy that already held the first sequencer and east-port edits, met
timing after the ECO stage at +17.9 ps, so the RTL changes were made for margin as well as
for the misses above, and the flow was changed only where the new layout showed a cause.

The RTL
-------

Each change keeps the function, the report contents and their order; the unit benches
compare the new units with release 1.2's bit for bit where the arithmetic was rebuilt.

===================================== ================================================ ======= =======
change                                path it fixes (1.2 at 800 ps)                    flops   cycles
===================================== ================================================ ======= =======
ephemeris word into delta as read,    ephemeris read to delta, -47.4 ps                0       0
reference subtracted a cycle later
energy read registered, read at the   (the plan's 805 ps read and add; S1)             -10     -1
Q magnitude, write three cycles on
east loader entries load every cycle  eph_valid to 133 registers, -43.7 ps             0       0
report queue as a head and a ring     rpt_ready to 260 registers, -40.7 ps             +2      0
REPORTS counted from the registered   rpt_ready to reports_sent, -5.9 ps               0       +1
take
loop filter adds in two halves        rate_step to rate_correction1, -40.0 ps          +3      +1
missed-occasion count steps bits 7:0  offset to offset, -19.4 ps                       0       0
lane products in carry-save form,     replica_copy to product, -44.8 ps; product to    +343    +1
pair sums registered                  accumulator, -39.2 ps
derotator products in carry-save      turned_i to ia_low, -45.8 ps                     +12     0
form, quarter turn on the digits
NCO adds as prefix adders             frequency to phase, -23.0 ps                     0       0
squarer as one compressed array       magnitude to row_near, -42.7 ps                  -13     0
SINR result in single adds            above to divisor, -42.0 ps                       +2      0
non-restoring divider                 low_bits to remainder, -40.9 ps                  +1      0
peak search keeps a two-lag sum       history1 to window_candidate, -26.7 ps           +1      0
===================================== ================================================ ======= =======

Flops are counted in the RTL and cycles in clk_dsp. A cell still takes 22,593 cycles at
six lanes in the workload run (``FIGURE cell_cycles``), 22,593 / 22 = 1,027 a pass against
the bound of 1,050, because the lane's added cycle and the energy read's saved one fall in
the same cell. ``LAG_LANES`` stays 6: no path called for another lane count.

After synthesis (``scripts/cells_by_unit.py``, release 1.2's RTL synthesized at its own
888.9 ps against this release's RTL at 800 ps):

================ ============ =========== ====== ========= ========= ======
unit             cells 1.2    cells 2.0   added  flops 1.2 flops 2.0 added
================ ============ =========== ====== ========= ========= ======
u_correlator     22,755       23,691      +936   2,670     3,023     +353
u_sinr_unit      9,881        10,253      +372   1,313     1,295     -18
u_sequencer      9,099        8,897       -202   1,941     1,946     +5
u_placer         5,999        6,068       +69    1,178     1,178     0
u_capture_east   2,306        2,311       +5     694       694       0
u_capture_west   2,265        2,262       -3     694       694       0
u_ring_node      2,233        2,245       +12    676       676       0
u_window_reader  327          331         +4     127       127       0
u_clock_control  82           82          0      39        39        0
to the outputs   63           64          +1     0         0         0
all              55,010       56,204      +1,194 9,332    9,672     +340
================ ============ =========== ====== ========= ========= ======

Of the 1,194 cells, 523 come from the shorter period alone: release 1.2's RTL synthesized
at 800 ps gives 55,533 cells, 543 more of them in the correlator. The rest is the
correlator's 343 pipeline flops and their carry-save logic.

The layout
----------

The memories keep their places, because no path in the measurement ran from a memory to
a distant consumer: the two macro-read misses were logic after the read. The outline and
pins are release 1.2's, held by the floorplan and judged by the frozen check against
release 1.2 rebuilt. The spare cells are placed again with the same mix and pitch: 562
cells of 67.6 um2 (release 1.1 placed 552).

Starting utilization. The floorplan's sizing report gives 54.4% for the netlist with every
flop counted as SDFHx1 (8,467.2 um2 of cells and 6,962.2 um2 of memories in the held core
of 28,366.8 um2), and 54.6% with the spares, against the specification's 53% and release
1.2's 53.5%. The 0.9 points above release 1.2 are the 1,194 cells of the table above.
This excess stays open (review finding S4).

Judged at placement, clk_dsp met 800 ps with +15.8 ps at SS with ideal clocks, scan flops,
clock gates, OCV and uncertainty, inside the 5% (40 ps) that the specification allows
before routing. The flow then gave:

================== ========= ========= ========= ==========
stage              setup SS  hold SS   hold FF   area (um2)
================== ========= ========= ========= ==========
placement          +15.8     +27.9     --        16,020
clock tree         +23.7     +25.1     +10.0     16,257
global route       +14.5     +21.2     --        --
after its repair   +19.0     +28.0     +10.0     --
routed             +24.2     +29.3     +9.5      16,317
after the ECO      +34.6     +39.3     +15.7     16,478
================== ========= ========= ========= ==========

Clock trees. The first layout of the finished RTL (commit ce8c737) met timing but gave
358.4 ps of insertion on the clk_dsp tree in shift at SS, over the specification's 350 ps.
The latest register, ``u_correlator.g_lane[4].u_lane.accumulator_i[17]``, sat behind its
lane's accumulator clock gate, whose 68 registers spread from x = 16 to 137 um while the
gate stood at x = 143 um beside its enable logic: four buffer levels and 116 ps lay
behind the gate. The clock-tree stage now moves each lane gate to the median of its
registers before the gate's tree is built, which took the latest register of the tree
to 347.0 ps. The margin is 3.0 ps, where release 1.2 kept 8.6 ps; the latest register is
now a lane's pipeline register on the root tree, six buffer levels below the controller.

Insertion and skew by domain, mode and corner, from ``scripts/clock_tree_report.tcl`` on
release 1.2 rebuilt and on this layout (ps, with the 5% late derate):

======= ====== ===== =============== =============== ============ ============
mode    corner tree  insertion 1.2   insertion 2.0   skew 1.2     skew 2.0
======= ====== ===== =============== =============== ============ ============
func    SS     dsp   282.6           292.5           38.5         31.0
func    SS     smp   275.1           259.1           27.1         19.8
func    SS     ring  188.4           190.0           6.0          10.5
func    FF     dsp   167.6           173.3           28.2         19.5
func    FF     smp   165.6           156.6           18.8         15.8
func    FF     ring  113.4           111.7           6.4          8.3
shift   SS     dsp   341.4           347.0           38.5         31.0
shift   SS     smp   331.3           314.2           27.1         19.8
shift   SS     ring  296.1           298.1           6.0          10.5
shift   FF     dsp   200.0           203.7           28.2         19.5
shift   FF     smp   197.0           187.2           18.8         15.8
shift   FF     ring  181.1           179.7           6.4          8.3
capture SS     dsp   324.3           333.7           38.5         31.0
capture SS     smp   317.0           300.4           27.1         19.8
capture FF     dsp   192.2           197.6           28.2         19.5
capture FF     smp   190.3           180.9           18.8         15.8
======= ====== ===== =============== =============== ============ ============

The clk_dsp tree has 7,716 sinks against release 1.2's 7,376. Capture's ring tree is
shift's.

Hold cells. The ECO stage added 2,755 hold cells (HB1xp67), against 2,822 in release
1.1's layout, which release 1.2 kept, and 2,773 in release 1.0's; the final netlist holds
4,156 hold-buffer cells in all, against release 1.2's 4,206. SLVT is 6.0% of the
standard cells (release 1.2: 8.7%).

The first sign-off run of this layout (``make signoff SIGNOFF_FLAGS=--record`` on commit
cb1791d) failed two checks. ``electrical`` found ten inverter inputs of the scan
enable's buffer tree at up to 370.5 ps against the cells' 320 ps:

::

   fail slew/func/SS: 10 pins over; worst rebuffer2282/A 0.3705 ns (at most 0.32), rebuffer2283/A 0.37 ns (at most 0.32)

scan_en and test_mode are constant under case analysis in every mode, so the flow's timer
gives their trees no slew, and neither placement's repair nor the ECO stage's saw them;
the flow's own extraction read up to 323 ps on the same tree, sign-off's up to 370 ps.
The ECO stage now makes every inverter and buffer of both trees two sizes larger (615
cells) and repairs slew and capacitance to 20% inside their limits, and sign-off's
``electrical`` then passed. ``faults`` failed because two planted faults named the case run
before it also played the new scenarios ``missed_run`` and ``read_order``; their entries
now name the run as it stands.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit f0db4ca (33 min 2 s) gave:

::

   PASS  frozen       4 of 4 items passed, 296 s
   PASS  slack        54 of 54 items passed, 247 s
   PASS  electrical   19 of 19 items passed, 236 s
   PASS  coverage     6 of 6 items passed, 265 s
   PASS  mutants      2 of 2 items passed, 1301 s
   PASS  faults       9 of 9 items passed, 346 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cell_cycles=22593 bench_lag_passes=22 synth_cells=56184 die_area_um2=29869 core_area_um2=28367 cell_area_um2=9364.8 wire_length_um=4.0944e+05 power_mw=209.33 period_ns=0.8 setup_slack_ns=0.039673 hold_slack_ns=0.015199 timed_endpoints=65909 exceptions=63 excepted_endpoints=2154 max_delays_ns=11.817 cycles_per_lag_pass=1027
   SIGNOFF PASS auklet_rlm: 31 passed; not applicable: antenna, levels, record

Every own check of ``make signoff`` passed on the same layout. The frozen check against
release 1.2 rebuilt kept ports, pins, pin order and outline with 0 changes each, and
recorded how much else moved: 10,619 cells added, 9,309 removed, 38,672 resized, 55,339
moved and 70,985 nets routed again, because the RTL changed and the whole flow ran again.

Setup and hold by mode and corner (ns, sign-off's figures; release 1.2 from its release
run at 888.9 ps):

======= ====== ========= ======== ============= ============
mode    corner setup 2.0 hold 2.0 setup 1.2     hold 1.2
======= ====== ========= ======== ============= ============
func    SS     +0.0397   +0.0384  +0.0385       --
func    TT     +0.1626   +0.0237  --            --
func    FF     +0.2155   +0.0152  --            +0.0152
shift   SS     +0.3824   +0.0384  --            --
shift   FF     +0.4934   +0.0152  --            --
capture SS     +0.0397   +0.0384  +0.0385       --
capture FF     +0.2125   +0.0152  --            --
======= ====== ========= ======== ============= ============

The worst setup path runs inside lane 4, from its carry-save rows into its pair sum
(``partial_i_carry[1]`` to ``product_i[25]``). The east inputs, which missed by up to
43.7 ps in release 1.2 at 800 ps (S3), now pass at SS with these slacks (ns, from
``scripts/path_classes.tcl``'s session timing the final DEF with sign-off's SS and FF
parasitics; shift is timed by sign-off alone, because the open timer passes no clock
through the controllers' gates held open):

============ ============= ============== ===========
input        setup func SS setup capture  hold FF
============ ============= ============== ===========
eph_valid    +0.0740       +0.0693        +0.0292
eph_first    +0.0604       +0.0558        +0.0282
eph_data     +0.0664       +0.0618        +0.0249
rpt_ready    +0.0575       +0.0529        +0.0273
============ ============= ============== ===========

Power and IR drop at SS on the workload (estimates, since the memories have typical
views only):

=============================================== ========= =========
part                                            2.0       1.2
=============================================== ========= =========
memories, typical Liberty                       112.2 mW  105.5 mW
memory allowance of the specification           68.0 mW   68.0 mW
standard cells, clock                           6.3 mW    5.6 mW
standard cells, sequential                      13.0 mW   11.2 mW
standard cells, combinational                   9.8 mW    8.8 mW
total                                           209.3 mW  199.1 mW
static IR drop, VDD                             1.32%     0.96%
static IR drop, VSS                             0.99%     1.09%
=============================================== ========= =========

The workload runs in less time at 1.25 GHz, so the memories' and the cells' switching
power rise with the clock, while the allowance is a fixed figure.

Clock controllers at 1.25 GHz. The acceptance bench on this layout's routed netlist with
its SDF, with the tester's sequence, gave the programmed pulse count in all 48 captures at
SS and all 48 at FF. The narrowest phase at either switch was 48.13% of the period (the
low phase between two clk_dsp pulses at a register, SS) and 49.22% at FF. The timing
checks reported 4 violations at SS and 1 at FF, all on synchronizer first stages (a ring
configuration receiver as test mode starts, and the controllers' select synchronizers in
captures), against release 1.2's 59 and 3 at 888.9 ps, of which most were handshake data
in captures. None is on scan_en.

The hand-off views were written again from this layout. The abstract is release 1.1's
byte for byte (release 1.2's held the same lines with the supply pins first), the west
pin order equals the committed page, and the timing models carry clk_dsp at 800 ps.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 37f59b6 placed
beside the project, so that the lock was found and judged, with an empty build folder. It
took 45 min 37 s. ``make release-1.2`` inside it rebuilt release 1.2 from 6ca4b36, with
release 1.1 from ae18506 in turn, in 8 min 39 s, and the DEF equalled its digest. The
flow's finished DEF was byte for byte the recorded run's. The run ended:

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 255 s
   PASS  faults       9 of 9 items passed, 248 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auklet_rlm: 32 passed; not applicable: antenna, levels

and every own check passed: the count sequence through 255, four-state reset on the RTL,
synthesized, placed and final netlists, the scan shift through every chain, the SLVT share,
both controller benches, the controller acceptance at SS and FF, the views check, the
west-edge pin order and the power split.

Open
----

* The project's equivalence proof of the placed netlist against the RTL (``make eqcheck``,
  in CI) ends undecided since the pipelining, which a CI rehearsal on commit 41eb684 found
  after the release run: ``Verdict: INCONCLUSIVE (exit 2): no-proof no relation between
  the registers was found``, with the synthesis stages' ladder out of budget at 41,680
  open points. A reset of 8 cycles on all three resets timed out at 25 min, and the settled
  mode, a step budget and a wall budget of 14,400 s answered as before. It is listed in
  ``tb/pending``; sign-off's ``rtl`` and ``equiv`` checks passed.
* The starting utilization is 54.4% (54.6% with the spares) against the specification's
  53% (S4); the 1,194 cells that the speed grade adds are listed by unit above.
* The clk_dsp tree's shift insertion at SS keeps 3.0 ps of margin to 350 ps, where
  release 1.2 kept 8.6 ps.
* The shift-mode slack of the east inputs is sign-off's alone; the open timer cannot pass
  the clock through the controllers' gates in that mode.
* DRC ran on the sign-off command's samples of 63 of 315 windows.
