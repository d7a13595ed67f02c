Trial top layout
================

The trial top places release 3.0's block from its views alone: the LEF abstract
as a fixed macro, the timing model of each mode in the timer, and the block's GDS in
the final merge. Around it stand the neighbours' registers, 349 flops with their clock
controllers and the ring mux, and the flow takes the top from RTL to a routed, filled
DEF and a merged GDS with ``make trial-gds``. Every figure below comes from that run
and from ``make trial-clocks trial-power`` on the flow of commit a4870db, at SS with
OCV and the specification's uncertainty, and at FF for hold, unless a line says
otherwise.

Floorplan
---------

The die is 370.008 x 190.080 um (70,331 um2), with a core 2.16 um inside it. The
block stands at (124.992, 22.464) um, R0, fixed, 30.258 um inside the east edge and
centred north-south within one step of 0.576 um, the common step of the M3 to M7
tracks, so that every block pin lies on one of the top's tracks. Each pin of the top
sits on the die edge that faces the block's pin of the same name, at the same place
along the edge and with the same layer and shape, so the pins keep the block's edges
and the west pins its order: fe\_ and win\_ and clk_smp west, eph\_ and rpt\_ east,
ring\_ and clk_ring north, and clk_dsp, tck_scan, the resets of the block's south
edge and the test ports south.

=========== ============================================ ==============================
neighbour   place                                        rule it keeps
=========== ============================================ ==============================
front end   38 tap and strobe registers in 13 rows, x    fence 102.8 um west of the
            7.2 to 10.9 um and y 103.1 to 106.7 um, in   block's west edge (x 2.16 to
            the block's west pin order from south to     22.16 um)
            north, with the controller in the same fence
host        265 registers in x 341.9 to 367.8 um and y   within 26 um of the east edge
            68.6 to 132.6 um
ring        18 registers in x 270.9 to 306.9 um and y    within 21 um of the north edge
            169.3 to 187.9 um
scan        16 registers under the scan pins, x 226.9    south strip, y 2.16 to 20.25 um
            to 254.9 um
=========== ============================================ ==============================

Each stage checks that every register of a neighbour is still inside its fence. The
top holds 1,894 placed cells (229.3 um2) besides the block, 4,837 taps, and a
utilization of 46.3% with the block counted (sign-off's figure).

Power grid
----------

The grid is the block's own scheme outside the block: M1 and M2 rails, M5 and M6
straps every 5.4 um, and M7, M8 and M9 straps every 10.8 um, with the via arrays
between M6 and M7 and between M8 and M9 at the block's cut pitches. The M9 offset is
taken from the block's abstract, so the top's M9 straps run exactly in line with the
block's 20 VDD and 20 VSS pins. The grid builder stopped each strap 2 um short of a
pin's end, and a 2.2 um M9 piece in line with the strap closes each gap, 80 in all.
Over the block the top draws nothing else, so its straps there are the block's pins.
The top has no supply pin of its own.

The top is fed from bumps. A 16 um pad covers two straps of its net, so each net's
pads stand in columns 21.6 um apart over every pair of straps, across the whole die,
and in rows a pitch apart; the VSS rows sit half a pitch from the VDD rows, and the
rows are centred on the block. Each strap under a pad is fed at three points 6 um
apart. ``scripts/trial_top_bumps.py`` writes these points as sign-off's
``[power] sources`` (``signoff/trial_top_power.toml``) and for the IR run.

The pitch follows from the block's straps. The block draws 109.158 mW in its recorded
sign-off run, 8.66 mA on each of its 20 straps of a net, spread over 140.4 um, which
is 0.0617 mA/um. A 1.6 um strap at sign-off's 0.4 ohm a square has 0.25 ohm/um.
Between two pads it drops j r L\ :sup:`2` / 8, so 1.5% of 0.63 V (9.45 mV) allows 70 um
unfed, about 82 um of row pitch with 12 um fed under each pad, and a strap's end may
reach 35 um past the last pad's points. We took 72 um.

The analysis takes a block's current at the nodes of its pins, and a bare M9 pin has
nodes only where the top's grid meets it, at its two ends. In the first run the whole
block current entered there, none flowed along the pins, and the drop said nothing about
the pitch. The IR run (``flow/trial_top/ir.tcl``) therefore gives each pin, for that
run only, an M8 piece and a via at each of the 520 places where it meets the block's
own M8 straps of its net, which is where the block draws, and M8 and M9 get sign-off's
resistance.

=========================================== ============ ============
run (``flow/trial_top/ir.tcl``, SS)         VDD          VSS
=========================================== ============ ============
fed only north and south of the block       47.6 mV,     43.6 mV,
(pads in the strips, 36 um rows)            7.56%        6.92%
rows 72 um apart (taken)                    6.38 mV,     6.38 mV,
                                            1.01%        1.01%
rows 80 um apart                            1.27%        1.29%
rows 88 um apart                            1.62%        1.56%
rows 96 um apart                            2.00%        4.27%
=========================================== ============ ============

The 72 um pitch leaves about 3 mV of the top's 1.5% for a block that draws more, up to
about 160 mW. The worst point is the block's own terminal in the analysis; the worst cell
of the top is 5.35 mV (clk_dsp's root buffer in the south strip, fed down the block's
straps). The other pitches were run by hand with the same script and
``trial_top_bumps.py --pitch``. The block's power is its sign-off estimate with
typical-only memory views, so these drops are estimates too.

Clock trees
-----------

Each clock pin of the top drives one BUFx12f root buffer beside it, and that buffer
drives the block's clock pin, so each of the block's four clock pins is one buffer from
the top's. The root buffers also drive trunks of root buffers every 100 um to the
neighbours' controllers and the ring mux, routed around the block: clk_smp 89 um to the
front end, clk_dsp 203 um to the host, and tck_scan 261, 249 and 426 um to the front end,
the host and the ring mux. The neighbours' trees start at their controllers' mode muxes,
at the ring mux and at a root of the scan pipeline's own.

Each neighbour's registers are brought to the block's mean register arrival in each
mode. The block's model gives the latest sink of each clock pin (max_clock_tree_path at
the pin's slew, with the late derate), and the block's clock-tree report of release 3.0
gives how far each tree's mean sits below that sink. The delay cells go on the branch
of the fast clock or clk_ring into the controller or mux for the functional mode, and on
the tck_scan branch for shift. Capture follows from the functional branch, as in the
block, whose controllers are of the same design. The balance is set after the tree on
placement estimates and set again on the global routes, 48 delay cells in all.

============ ========== ========= ============ ======= =========== =======
mode         neighbour  block pin registers    mean    block mean  offset
============ ========== ========= ============ ======= =========== =======
func SS      front end  clk_smp   262.3-263.4  262.9   263.8       -0.9
func SS      host       clk_dsp   242.9-250.9  249.2   264.5       -15.3
func SS      ring       clk_ring  165.1-166.4  165.7   177.0       -11.3
func FF      front end  clk_smp   158.4-159.3  158.9   168.5       -9.6
func FF      host       clk_dsp   151.8-158.2  156.4   163.4       -7.0
func FF      ring       clk_ring  99.6-100.9   100.2   112.6       -12.4
capture SS   front end  clk_smp   303.2-304.3  303.8   304.9       -1.1
capture SS   host       clk_dsp   284.5-292.5  290.8   306.5       -15.7
capture SS   ring       tck_scan  267.8-269.1  268.4   281.1       -12.7
capture FF   front end  clk_smp   182.4-183.4  182.9   192.8       -9.8
capture FF   host       clk_dsp   176.3-182.7  180.9   188.0       -7.0
capture FF   ring       tck_scan  177.1-178.5  177.8   183.3       -5.5
shift SS     front end  tck_scan  297.3-298.3  297.8   309.9       -12.1
shift SS     host       tck_scan  308.5-316.6  314.9   326.6       -11.7
shift SS     ring       tck_scan  267.8-269.1  268.4   281.0       -12.6
shift SS     scan       tck_scan  328.6-329.0  328.9   326.6       +2.2
shift FF     front end  tck_scan  184.2-185.2  184.7   190.5       -5.7
shift FF     host       tck_scan  193.3-199.7  198.0   199.3       -1.3
shift FF     ring       tck_scan  177.1-178.5  177.8   183.3       -5.5
shift FF     scan       tck_scan  205.5-206.0  205.8   199.3       +6.5
============ ========== ========= ============ ======= =========== =======

All figures are in ps. Arrivals count from the top's clock pins with the late derate. The block's clock pins
see 24.2 to 42.4 ps at SS through their root buffers, so its latest sink comes at most
342 ps after the top's pin (tck_scan in shift). Every neighbour is within 16 ps of the
block's mean at SS and 13 ps at FF, and its own registers spread by at most 8 ps.

The flat timing across the hierarchy (commit 58b1e37) on this layout reads the block's
registers themselves. Its tree means lie within 2 ps of the targets that the models gave
(func at SS: clk_dsp 264.7 against 264.5 ps, clk_smp 261.9 against 263.8, clk_ring 178.0
against 177.0; shift at SS: 326.5, 308.4 and 282.3 against 326.6, 309.9 and 281.0), and
each domain with its neighbour spreads by at most 38.1 ps (clk_dsp in capture at SS)
against the specification's 80 ps.

Timing by stage
---------------

Worst setup slack at SS and hold at FF over the clocks of each mode, each mode timed in a
session that links the block's model of that mode. Before the tree the clocks are ideal,
and each of the block's clock pins gets its tree's mean arrival as a negative latency,
so that the paths across the block's edge are judged as the balanced trees give them.

================= ============== ============== ============== ==============
stage             func           capture        shift          hold at FF
                  setup (SS)     setup (SS)     setup (SS)     (worst mode)
================= ============== ============== ============== ==============
placement (ideal) +191.1 ps      +198.9 ps      +485.4 ps      --
clock tree        +93.9 ps       +89.6 ps       +486.9 ps      +10.3 ps
global route      +96.7 ps       +41.1 ps       +499.5 ps      +10.7 ps
routed, extracted +68.5 ps       +64.1 ps       +512.0 ps      +10.3 ps
finished          +68.5 ps       +64.1 ps       +512.0 ps      +10.3 ps
================= ============== ============== ============== ==============

The worst setup path in every mode is clk_dsp's, through the host's slices. The
exception-bounded groups (resets, test_pulses, scan ports) keep at least +411 ps. The
hold repair at SS and FF in each mode placed 400 hold cells, 374 of them on the paths
from the top's input pins into the host's slices (170), the front end's tap registers
(94), the scan pipeline (55) and the ring registers (35), whose inputs have a minimum
delay of 0 from the mean clock arrival; 20 are on the tap nets into the block. Global routing overflowed on 379
edges in its first pass and on none at the end; detailed routing left no violation.

Routing and finish
------------------

Signals use M2 to M7 (28,894 um of wire, 15,492 vias); M8 and M9 carry only the grid.
The top's rows are mostly empty, so decap cells of up to 22 sites fill them ahead of
detailed routing, with fillers in the gaps between (112,041 decaps and 1,582 fillers).
Fillers alone took 1.2 million instances and a DEF of 111 MB; with the decaps the DEF is
19 MB. The GDS takes the standard cells from the kit and the block from
``build/handoff/auklet_rlm.gds``; its memories have no layout in the kit and stay empty
cells inside it.

Sign-off's early run on the placed DEF passed lock, placement, exceptions, constrained
and sdc. On the finished DEF and GDS, ``--only placement,macros,grid,routing,antenna``
passed placement, macros and routing, antenna was N/A (the kit has no antenna rules),
and grid failed on ``fed/VDD`` and ``fed/VSS`` only, because the configuration does not
yet include the bump sources. The other grid items passed.

What failed on the way
----------------------

Mixed models. With all three modes in one session, the layout tool linked the block to
the first model read and passed by every arc that the linked model lacks (``STA-1122``):
in shift the test ports' and the ring's arcs on tck_scan, in capture the ring's, and
each test mode then had unconstrained endpoints. Each session now links the model of its
own mode and times that mode alone; a stage runs in func and then repairs capture and
shift on its database in sessions of their own.

Fences and legalization. With the neighbours' cells in their regions, the legalizer
moved repair buffers and other cells up to 270 um to keep them out of the fences, and the
tap nets then crossed the die (-1,042 ps on fe_data[17]). The regions now hold their
cells through global placement and a first legalization only; then the registers stay
fixed and every other cell is free. The largest move fell to 42 um.

Ideal clocks at placement. The block's model carries its insertion, about 250 ps, while
the neighbours' registers see the ideal edge, so placement saw that much slack on every
path into the block, and the repair took the repeaters off the tap nets. The block's
clock pins now get the trees' mean arrival as a negative latency before the tree.

Balance after routing. Balanced on placement estimates, the neighbours came out up to 72
ps early on the finished layout (shift, ring), because the long tck_scan trunks were
faster routed than estimated. Balancing again on the global routes took the offsets to
at most 16 ps.

Open
----

The offsets are all early by 5 to 16 ps, because the routed trees are faster again than
the global routes had them. The flat skew across both levels, the DRC and LVS of the
merged GDS and the sign-off IR drop with the bump sources were not run here.

Later changes
-------------

After this record the hand-off's timing models were written again from sign-off's
parasitics, and the bump rows were moved so that a row of each net stands beside the
middle of the block's pins, where sign-off's drop analysis draws the block's current, with
the top's M9 straps carried over the whole of each pin. The final layout's clock balance,
drop and sign-off are in *Release 3.1*.
