Release 3.0: clk_dsp at 1.4 GHz in an outline sized again at 53%
================================================================

Release 3.0 runs clk_dsp at 714.3 ps (1.4 GHz) with 21.4 ps of setup uncertainty, with
release 2.2's function, ports, edges and pin order, its memory clock gates and its chains
along the clock tree. This record starts from release 2.2's own layout timed at the new
period, which decided what the RTL and the flow each had to do, and then follows the
new layout through the outline, the east ports, the clock trees, hold and power.

Release 2.2 at 714.3 ps
-----------------------

Release 2.2 was rebuilt from its commit (``make release-2.2``, 7 min 36 s, its DEF equal
to the released digest) and its finished layout timed by the sign-off command with the
new clocks (``signoff run signoff/auklet_rlm.toml -D layout=FOLDER --only slack``), which
extracts the wires itself. Hold and every other clock still passed::

   FAIL  slack        52 of 54 items passed, 218 s
         fail setup/func/SS: -0.038332 ns (at least 0), u_correlator.replica_copy[37]$_DFF_P_/QN
              to u_correlator.g_lane[2].u_lane.partial_i_sum[22]$_DFF_P_/D; 367 of 21918 endpoints
              miss, by 5.503 ns in all
         fail setup/capture/SS: -0.038332 ns (at least 0), ...; 376 of 21926 endpoints miss,
              by 5.691 ns in all
   figures: period_ns=0.7143 setup_slack_ns=-0.038332 hold_slack_ns=0.015095

``scripts/path_classes.tcl`` timed the same DEF with that run's SS parasitics, one mode a
session, and ``scripts/path_classes.py`` sorted every failing clk_dsp endpoint. Times are
in ps.

============ ========= ======= ===== ======= ======= =====
unit         func                    capture
------------ ----------------------- ---------------------
..           endpoints TNS     WNS   endp.   TNS     WNS
============ ========= ======= ===== ======= ======= =====
u_correlator 172       -2528.3 -39.3 172     -2528.3 -39.3
u_sinr_unit  122       -2031.0 -36.4 122     -2031.0 -36.4
u_sequencer  95        -1464.5 -38.3 103     -1640.9 -38.3
============ ========= ======= ===== ======= ======= =====

=============================== ========= ======= =====
class (func)                    endpoints TNS     WNS
=============================== ========= ======= =====
from a port (east inputs)       37        -576.5  -23.2
from a memory read              0
through arithmetic in a unit    352       -5447.3 -39.3
from one unit to another        0
in the clock controllers        0
=============================== ========= ======= =====

By start and end register the failures fall into these groups (func, all 389 endpoints
but 15 in small sequencer groups):

================================================== ========= ======= ===== ==========================
from, to                                           endpoints TNS     WNS   operator
================================================== ========= ======= ===== ==========================
derotator ``i_low_sum``, ``q_low_carry`` to        9         -217.5  -39.3 final add of the 16 x 15
``out_i``, ``out_q``                                                       multiply, with rounding
``replica_copy``, ``line_i/q`` to the lanes'       70        -785.9  -39.0 17 x 8 Booth rows with the
``partial_*``                                                              replica broadcast
loop filter ``delay_step`` to                      5         -125.5  -38.3 48-bit accumulate
``delay_correction0``
derotator ``minus_i/q``, ``table_a/b`` to the      62        -1016.7 -37.1 Booth rows of the 16 x 15
partial sums                                                               multiply
SINR ``sum``, peak search ``window``, ``total`` to 18        -237.5  -36.4 compare and select
the peak search
lanes' ``partial_*`` to ``product_*``              20        -368.1  -36.4 26-bit carry resolve
sequencer ``predict_group`` to the prediction      40        -593.1  -36.0 select and add of the
handshakes' ``data``                                                       predicted delay
SINR result ``state``, peak search ``below``,      55        -1024.6 -35.1 operand and divisor select
``best``, ``total`` to ``operand``, ``divisor``
squarer to ``out_square`` and ``out_square`` to    25        -429.4  -34.8 squarer second stage, energy
``sum``                                                                    sum
divider ``remainder`` to itself, ``busy``,         24        -339.5  -27.5 divider step, 62-bit
``saturated``                                                              subtract
``rpt_ready`` to the report queue's head           25        -451.1  -23.2 queue take select, 66 loads
lane ``product_first`` to the accumulators         9         -119.1  -21.6 34-bit accumulate
``eph_data`` to the loader's ``head_data``         12        -125.4  -19.4 queue write select
================================================== ========= ======= ===== ==========================

The 20 worst paths in func all lie within one unit. They have 15 to 24 stages and 685 to
710 ps of data (launch clock-to-output included), no macro, and 0 to 2% of their delay in
wires, so each is the logic of one pipeline stage that release 2.0 cut for 800 ps, at
about 30 ps a stage. No path starts at a macro read: the read paths keep more than
+300 ps, as release 2.2's memory path report said.

The east ports by port and mode (``scripts/east_ports.tcl``, the same DEF and SPEF; setup
at SS, hold at SS and FF):

=========== ========= ========= ========= ========= =========
port        func SS   capture   hold SS   hold FF   hold FF
            setup     SS setup  func      func      capture
=========== ========= ========= ========= ========= =========
eph_valid   +20.7     +16.6     +84.4     +29.4     +26.2
eph_first   +0.6      -3.5      +79.0     +30.4     +27.2
eph_data    -19.4     -23.5     +77.5     +27.4     +24.2
rpt_ready   -23.2     -27.3     +73.9     +30.6     +27.3
eph_ready   +180.7    +189.8    +85.1     +36.3     +36.4
rpt_valid   +82.0     +91.0     +159.8    +72.9     +73.0
rpt_data    +146.7    +150.6    +77.7     +31.9     +31.9
=========== ========= ========= ========= ========= =========

The worst ``rpt_ready`` path in func has 254.2 ps from the pin to the register: the port
buffer (32.3 ps), two HB1xp67 hold cells that route repair had put on the trunk in front
of the fan-out (29.4 and 43.5 ps), an inverter and a buffer that drive the 66 loads (89.3
ps) and the AO32 select (48.5 ps). The capturing head register's clock arrives 27 ps
before the mean arrival that the budget counts from, which costs the same again. The
miss is that layout's and not the registers' design: the hold cells and the early leaf
come from its repair at 800 ps.

The controllers at 1.4 GHz. The controller acceptance bench at 714.3 ps on release 2.2's
routed netlist with its SDF (``make accept-clocks`` with that layout) passed at SS and FF,
with the narrowest phase 47.71% of its period (clk_dsp register, two-pulse capture, low
phase, at SS). The RTL controller bench passes at 714.3 ps (126 captures). So the RTL of
the controllers needs no change, and the flow keeps its clock structure.

What the RTL and the flow must do
---------------------------------

The measurement gives one cause for every class: the logic of a stage cut for 800 ps,
sized by release 2.2's repair for 800 ps. Before any RTL change we ran the flow itself at
the new period, since synthesis, placement repair and the ECO at 714.3 ps size the same
logic for it and may put SLVT cells on those paths (release 2.2 used 8.0% of the 35%
allowed). This is the first of the attempts that the plan names, and it closed:

======================= ======= ======= ======== ========= ===========
stage (make gds at      func SS capture hold SS  hold FF   area (um2)
714.3 ps, 8 threads)    setup   SS      worst    worst
======================= ======= ======= ======== ========= ===========
synthesis (estimate)    -144.4  --      --       --        14,632.9
placement               +18.1   +18.1   +26.3    --        16,001
clock tree              +4.6    +0.1    +31.6    +10.2     16,215
global and detailed     +20.7   +19.2   +33.2    +11.7     16,219
route
ECO and finish          +31.6   +31.6   +41.4    +15.7     --
sign-off (SS, FF)       +34.1   +34.1   --       +15.0     --
======================= ======= ======= ======== ========= ===========

Placed timing at SS with scan flops, clock gates, OCV and uncertainty is +18.1 ps, inside
the plan's 5% of the period before routing, and the routed layout meets setup with
+34.1 ps in sign-off's own timing, above the +20 ps planned. Synthesis at 714.3 ps gives
56,749 cells (release 2.2: 56,464) with the same 9,672 registers
(``scripts/cells_by_unit.py`` against release 2.2's netlist: +303 cells in the SINR unit,
+74 in the correlator, -54 in the sequencer, -38 in the placer, the rest within 6), and
8,526.1 um2 of scan-mapped cells, 41.5 um2 more than release 2.2. The SLVT share of the
final netlist is 16.5% (release 2.2: 8.0%).

So no pipeline stage is added, and the RTL stays frozen at 4d21cc3, release 2.2's. The
stages that the plan lists (a register after the derotator's final add, an extra replica
copy level, a split loop-filter accumulate, a registered select in the SINR result) each
cost area and latency, and would move sign-off's mutant draw, which release 2.2's bench
passes with no survivor to spare, for no failing path. The energy memory's odd
read-to-write distance, the sequencer's ephemeris words and every memory gate's enable
are therefore unchanged, with their checks. The NCO and placer accumulators stay the
one-cycle prefix adders. The cycles per lag pass stay 22,593 / 22 = 1,027, now 16.1 us a
cell.

The worst paths of the new layout (``scripts/path_classes.tcl`` with ``SLACK_MAX=45`` on
sign-off's SS parasitics) are the same classes, with the east inputs now at the head:
108 clk_dsp endpoints lie under +45 ps in capture, the worst ``eph_data`` into the loader's
``head_data`` (+35.3 ps), then ``replica_copy`` into the lanes (+36.2 ps) and the
derotator's partial sums (+39.4 ps).

The outline
-----------

The floorplan sizes the core from the netlist at 53% of cells, taps and macros, by the
specification's rule (every flop as SDFHx1, the memory gates among the cells, spares left
out). Release 2.1's core, which release 2.2 held as a setting, is no longer held. The
floorplan's report::

   cells after scan mapping          8526.1 um2 (56729 cells, 9672 flops as SDFHx1_ASAP7_75t_L)
   taps and endcaps                   170.8 um2 (5858 cells, 0.58 % of the core)
   macros                            6962.2 um2
   core                             210.438 x 140.400 um, 520 rows of 3897 sites, ratio 1.499
   die                              214.758 x 144.720 um, 31079.8 um2
   utilization                        53.00 % of cells, taps and macros
   spare cells                         67.9 um2 (567 cells)
   utilization with spares             53.2 %

The height stays 65 steps of 2.16 um, so the west pins keep their places and the west
pin order page is unchanged. The core is 15 sites (0.810 um) wider: the east pins move
0.810 um east and the north and south pins 0.432 um (tck_scan 0.192 um), each along its
edge in its order. The macros, fences, strips and grids are placed by query from the
edges as before. The sizing check passes with no listed miss, and sign-off's ``frozen``
check against release 2.2 rebuilt keeps the ports and the pin order.

East ports
----------

Laid out again at 714.3 ps the east ports give (sign-off's SS and FF parasitics):

=========== ========= ========= ========= ========= =========
port        func SS   capture   hold SS   hold FF   hold FF
            setup     SS setup  func      func      capture
=========== ========= ========= ========= ========= =========
eph_valid   +43.6     +39.4     +85.7     +32.5     +28.5
eph_first   +50.1     +46.0     +74.6     +25.0     +21.0
eph_data    +39.4     +35.3     +64.4     +18.8     +14.8
rpt_ready   +42.9     +38.7     +53.3     +21.7     +17.7
eph_ready   +182.9    +179.4    +90.2     +37.6     +37.0
rpt_valid   +94.5     +91.0     +154.3    +74.4     +73.8
rpt_data    +160.6    +157.1    +85.5     +35.5     +34.9
=========== ========= ========= ========= ========= =========

The ``rpt_ready`` path gained 66 ps in capture. By its stages: the port buffer is now an
SLVT BUFx5 (24.1 ps, 8 ps gained), one hold buffer of 54.6 ps stands where two of 72.9 ps
stood (18 ps), the fan-out tree of two SLVT BUFx3 drives the loads in 60.9 ps where an
inverter and a buffer took 89.3 ps (28 ps), and the select is 52.2 ps (4 ps lost). The
capturing leaf still arrives about 25 ps ahead of the mean. The plan's physical levers
were held back: the inputs keep more than the +20 ps planned, and the least FF hold is
+14.8 ps (``eph_data`` in capture), so a later leaf for the capturing registers would need
HB cells at FF, which cost two to three times their FF delay in setup at SS. The
interface's eph_ready and rpt_valid behaviour is unchanged.

Clock trees
-----------

The trees are built as in release 2.2, from the controllers with SLVT buffers, leaves of
at most 24 sinks and the memory gates driving their pins, and the chains are stitched
again along the built trees. Added registers would have added sinks, but there are none:
the sinks are release 2.2's (7,716 on clk_dsp, 1,532 on clk_smp, 448 on the ring tree).
``make clock-report`` on the final layouts, memory pins included (ps, with the 5% late
derate):

======= ====== ==== ===================== =====================
mode    corner tree release 2.2           release 3.0
                    (earliest, latest,    (earliest, latest,
                    skew)                 skew)
======= ====== ==== ===================== =====================
func    SS     dsp  223.1, 249.4, 26.4    226.1, 256.2, 30.1
func    SS     smp  215.1, 242.6, 27.5    208.0, 238.9, 30.9
func    SS     ring 149.4, 154.9, 5.5     151.9, 158.2, 6.4
func    FF     dsp  137.8, 158.2, 20.4    136.1, 160.5, 24.5
func    FF     smp  135.8, 154.9, 19.0    127.6, 151.0, 23.4
shift   SS     dsp  277.0, 303.4, 26.4    281.2, 311.3, 30.1
shift   SS     smp  269.0, 296.5, 27.5    264.1, 295.0, 30.9
shift   SS     ring 244.2, 249.8, 5.5     247.4, 253.8, 6.4
capture SS     dsp  263.9, 290.2, 26.4    268.1, 298.2, 30.1
capture SS     smp  256.4, 283.9, 27.5    249.1, 280.0, 30.9
capture FF     dsp  161.9, 182.2, 20.4    160.7, 185.2, 24.5
======= ====== ==== ===================== =====================

The largest insertion is 311.3 ps (clk_dsp tree in shift at SS), under the 340 ps planned
and the specification's 350 ps, and the largest skew 30.9 ps against 80 ps. Sign-off's
``clocks`` check passes, with every register on a port path within its bound of the mean
arrival, so no register needs a ``[[timing.offset]]`` entry.

Hold cells
----------

``make hold-cells`` counts 2,693 hold-buffer cells in the final netlist (release 2.2:
3,017), 2,479 of them HB cells and 214 plain buffers of a hold repair: 570 from the tree
stage's repair, 207 from the route repair and 1,916 from the ECO.

=============================== ============ ============
class                           release 2.2  release 3.0
=============================== ============ ============
scan neighbour on the same leaf 1,693        1,551
input port to register          349          375
memory input                    395          321
scan neighbour on another leaf  201          226
functional, another leaf        118          98
across clock gates              196          76
functional, same leaf           30           17
scan in from the port           16           13
register to output port         10           8
the rest                        9            8
all                             3,017        2,693
=============================== ============ ============

The largest class is still the scan link within one leaf, which the restitch leaves to the
ECO's hold repair in shift.

Power and IR drop
-----------------

Sign-off's power on the workload at SS (``make power-split``), an estimate because the
memories have typical views only:

=============================== ============ ============
part                            release 2.2  release 3.0
=============================== ============ ============
memories' typical Liberty       6.9 mW       7.4 mW
allowance for the memories      68.0 mW      68.0 mW
standard cells, clock           6.0 mW       7.0 mW
standard cells, sequential      13.1 mW      14.4 mW
standard cells, combinational   9.8 mW       12.3 mW
total                           103.7 mW     109.2 mW
=============================== ============ ============

The standard cells take 17% more at a 12% higher clk_dsp rate, with twice the SLVT cells
(16.5% of the final netlist). The total is under the 125 mW planned. Static IR drop at SS
is 1.25% on VDD (7.88 mV) and 0.89% on VSS (5.61 mV), against 1.04% and 0.84% in release
2.2 and the specification's 3% per rail. The grid is release 2.2's, with its straps and
memory grids placed over the new size by query.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit bbf0915 (the layout of ``make gds``
above, on 8 threads) gave::

   PASS  slack        54 of 54 items passed, 462 s
   PASS  clocks       27 of 27 items passed, 1187 s
   PASS  ir           2 of 2 items passed, 1396 s
   PASS  mutants      2 of 2 items passed, 1480 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 215 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=31080 ... power_mw=109.16 period_ns=0.7143
            setup_slack_ns=0.034108 hold_slack_ns=0.014983 ... cycles_per_lag_pass=1027
   SIGNOFF PASS auklet_rlm: 31 passed; not applicable: antenna, levels, record

The frozen check against release 2.2 rebuilt kept ports and pin order (0 changes each),
with cells_added 5,237, cells_removed 5,390, cells_resized 40,335, cells_moved 58,842 and
nets_rerouted 68,169. Coverage is 99.80% of lines and 99.46% of branches, and the mutants
26 of 30 and 19 of 20, with the survivors 7, 8, 15, 26 and 93 of release 2.2, since the
RTL is release 2.2's. Every own check passed in the same run: the floorplan and sizing
checks (53.00%, no listed miss), the count-hold, four-state and scan shift simulations,
the memory gate check on the RTL and on the final netlist, the controller benches, the
controller acceptance at 1.4 GHz, the views check and the west pin order.

The controller acceptance on the routed netlist with its SDF (``make accept-clocks``) was
exact in 48 captures at each of SS and FF, with the narrowest phase 47.39% of its period (the
specification's floor is 45%, 321.4 ps for clk_dsp). Its timing checks fired 4 times at
SS and 5 at FF:

========================== ===== ===== =========================================================
cause                      SS    FF    where
========================== ===== ===== =========================================================
synchronizer first stage   4     3     ``u_clock_control.u_smp_controller`` (SS) and
in a capture                           ``u_dsp_controller`` (FF) first stages, and the ring
                                       node's clk_smp synchronizers of its config and status
                                       handshakes
unknown start              0     1     a DFFLQNx1 of ``u_dsp_controller`` at 0.01 ns, before
                                       any reset
switch to test             0     1     the pulse width at one capture memory's ICGx5 clock pin
                                       as test_mode rises, where the mode multiplexers may cut
                                       a fast pulse
========================== ===== ===== =========================================================

The last is the cut that the integration notes describe for either change of test_mode.
Release 2.2's run at 800 ps had one more cause at FF, a setup check on
``u_sequencer.g_channel[0].u_event.data[19]``, the clk_dsp receiving register of a
window-full event handshake from clk_smp, in a two-pulse capture. In capture both fast
clocks pulse with no fixed phase, so the sending register (clk_smp) can change within the
receiving register's window. No mode times that crossing as a single-clock path, and the
receiving data registers of the handshakes between clk_dsp and clk_smp are listed in the
integration notes (section Test) as capture X sources that test patterns must mask. It did
not fire on release 3.0's netlist, where the capture pulses fall differently, but the
masking rule stands. On release 2.2's netlist run at 714.3 ps, the bench also saw 4,415
pulse-width checks on the clk_dsp registers as test_mode fell to return to func, with the
resets held low as the sequence requires; that cut, too, is the one the integration notes
describe, and the resets clear what it leaves.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
5116cd0 placed beside the project, with an empty build folder, took 41 min 51 s. It built
release 2.2 from a852568 (5 min 15 s, its DEF equal to the released digest) and the flow's
finished DEF byte for byte the recorded run's, and gave::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       2 of 2 items passed, 160 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 246 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auklet_rlm: 32 passed; not applicable: antenna, levels

Every own check passed in it, the sizing check with no listed miss, the memory gate check
on the final netlist and the controller acceptance at 1.4 GHz among them.

What was not run
----------------

DRC ran on the sign-off command's sample of 66 of 330 windows. No top has read the new
abstract or timing models. The memory gate check on the final netlist covers func and
capture, and shift only on the RTL. The plan's pipeline stages and east-port levers were
not built, for the reasons above, so their area and timing are not measured.
