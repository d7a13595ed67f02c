Auklet-RLM integration notes
============================

``auklet_rlm`` is delivered as a hard block for the modem's top level. It takes the
front end's tap on its west edge, the ephemeris and replica loads and the reports on its
east edge, the register ring on its north edge, and its datapath clock and test ports on
its south edge. Its behaviour at the ports is specified in *Auklet-RLM interface*, and
its floorplan, clocking and budgets in *Auklet-RLM specification*. This page lists what
the top must provide and what it receives.

Deliverables
------------

``make handoff`` writes every view into ``build/handoff/`` from the finished layout. The
LEF abstract and the timing models are also committed in ``views/`` (``make views``), and
sign-off checks that the committed copies equal the ones just built.

======================== ========================================================================
view                     contents
======================== ========================================================================
GDS                      ``auklet_rlm.gds``, the routed block, merged with the standard cells and
                         the SRAM macros
LEF abstract             ``auklet_rlm.lef``: outline, signal pins on M4 (west, east) and M5
                         (north, south), VDD and VSS pins on M9, and obstructions over the whole
                         block on M1 to M8. M9 carries no obstruction, so that the top's straps
                         can land on the pins, and the top must keep its signals off M9 there.
                         clk_dsp, clk_smp, clk_ring and tck_scan are ``USE CLOCK``, so that the
                         top routes them as clocks.
netlists                 ``auklet_rlm.v`` for timing, without fillers, taps and decaps, and
                         ``auklet_rlm_supply.v`` for LVS, with every cell and its VDD and VSS pins
SPEF                     ``auklet_rlm.spef``, extracted from the finished DEF as the block's
                         sign-off extracts it. The kit has one set of extraction rules, so the
                         one file serves every corner.
SDC                      ``auklet_rlm_func.sdc``, ``_shift.sdc`` and ``_capture.sdc``, which read
                         with the netlist, Liberty and SPEF alone
Liberty                  ``auklet_rlm_MODE_CORNER.lib``: func at SS, TT and FF, shift and capture at
                         SS and FF
pin order                ``west_pins.rst``, the west-edge pin order for the front end (below)
======================== ========================================================================

The SDC files are the block's own constraints with the port budgets' reference
register written out by name. It is the register nearest the mean clock arrival at
both sign-off corners. OpenSTA passes no clock through a clock gate whose test enable
is held at 1, so in that timer the trees of clk_dsp and clk_smp go unclocked in shift,
and so do the shift file's tck_scan budgets, whose reference register sits on the
clk_dsp tree. Shift needs a timer that passes the clock through such gates, as the
layout tool (``tools/README.rst``) and the sign-off command do.

Each timing model carries the block's clock insertion in its mode, which the top uses
to balance the front end's clk_smp. The models of the release 3.4 layout, which the
recorded run of release 3.4 signs off, are written by ``make views`` from the sign-off's
parasitics, as since release 3.1, and give these ranges in ps from an ideal edge at the
clock pin, without derate (``make check-views`` prints them). The low end of each range
is the clock controllers' own registers beside the pins, and the high end the latest
register or memory of the tree.

========== ============== ============== ============== ==============
model      clk_dsp        clk_smp        clk_ring       tck_scan
========== ============== ============== ============== ==============
func SS    12.8 to 229.1  14.6 to 215.7  126.3 to 139.9 22.7 to 25.3
func TT    10.3 to 174.5  11.9 to 167.0  97.4 to 110.7  18.0 to 20.4
func FF    9.1 to 145.3   10.6 to 140.5  81.8 to 94.3   15.8 to 18.1
shift SS   12.8 to 13.8   14.6 to 15.7   --             22.7 to 280.2
shift FF   9.1 to 9.9     10.6 to 11.4   --             15.8 to 174.8
capture SS 12.8 to 268.7  14.6 to 254.6  --             22.7 to 222.3
capture FF 9.1 to 168.6   10.6 to 163.5  --             15.8 to 152.6
========== ============== ============== ============== ==============

In shift, tck_scan drives all three trees, and clk_dsp and clk_smp reach only their
controllers. In capture, tck_scan drives the ring tree. The clock-tree report of the
release 3.4 layout, which carries the 5% late derate, gives at most 307.2 ps of insertion
(clk_dsp tree in shift at SS, memory clock pins included) against the specification's
350 ps. Setup and hold arcs already hold the block's 5% OCV
derate, and the delay arcs (clock to output, clock insertion) are nominal, so the top's
own derate applies to them as to any cell. Exceptions with ``-through`` or ``-to`` are
left out of the models, which gives the reset and scan ports arcs that the block's
constraints exclude. Views that rest on the SRAM macros' typical-only models are
estimates, and the timing through the macros carries a 10% derate.

Release 3.1 delivers new timing models and a new SPEF of the same layout. Up to release
3.0 the hand-off copied the layout tool's own extraction, which gives the block 9% more
capacitance than the sign-off's (71.7 against 65.6 pF). Models written from it slowed
the block's long hold-buffered port paths, and the trial top read hold at ring_in_data,
ring_in_valid, ring_out_valid and win_strobe[1] up to 13.2 ps better from them than in
flat timing. The models are now written from the parasitics that sign-off extracts, and
lie at most 3.2 ps above the flat hold slack at any pin in every mode and corner. A top
that was timed with the release 3.0 models sees hold through the block's pins up to
13.1 ps tighter and setup up to 25.9 ps looser (ring pins at SS), and insertion within
1.6 ps of the old ranges.

Release 3.2 lays the block out again after repairs in its sequencer and ring node. Its
abstract is byte for byte release 3.1's (outline, pins and pin order), the SPEF keeps its
format, and every port budget stands, so the top's floorplan and routing to the block stay
valid. The netlists, SPEF, SDC files and timing models are written again from the new
layout, and a top must be timed again with them. Against the release 3.1 models every
insertion range above moves later, by 0.4 to 3.3 ps at its low end and 0.5 to 13.2 ps at
its high end, the most on clk_smp. The port arcs change by the amounts below (new less
old, in ps, over every mode and corner, at zero input transition and 5 fF as
``make check-views`` reads them). A larger setup or hold arc takes that much slack from
the top's path into the pin, and a later clock to output moves slack from setup to hold on
the path out of it.

================================ ================ ============== ===============
ports                            setup            hold           clock to output
================================ ================ ============== ===============
fe_valid, fe_stream, fe_data     -7.1 to +32.0    -26.9 to +9.0
win_strobe                                                       -28.0 to +6.1
eph_valid, eph_first, eph_data   -33.2 to +10.5   -16.2 to +34.3
eph_ready                                                        +0.6 to +2.0
rpt_ready                        -9.5 to -5.9     -2.8 to +0.4
rpt_valid, rpt_data                                              -23.7 to +16.8
ring_in_valid, ring_in_data      -427.5 to +132.9 -61.5 to +63.6
ring_out_valid, ring_out_data                                    -61.3 to +36.8
rst_dsp_n, rst_smp_n, rst_ring_n -23.6 to +4.5    -2.4 to +12.9
test_pulses                      +6.7 to +15.2    -7.1 to -1.2
scan_in                          -26.6 to +40.3   -30.9 to +32.8
scan_out                                                         -50.5 to +106.5
================================ ================ ============== ===============

Release 3.3 lays the block out again after a second repair of its sequencer, which adds a
holding queue of four messages for each group. Its netlist sizes a core 2.754 um wider by
the 53% rule (*Auklet-RLM specification*, section Core size), so the top takes a new
abstract, and the netlists, SPEF, SDC files and timing models are written again from the
new layout. What changes for the top:

======================== ============================== ==============================
item                     releases 3.0 to 3.2            release 3.3
======================== ============================== ==============================
die                      214.758 x 144.720 um           217.512 x 144.720 um
core                     210.438 x 140.400 um           213.192 x 140.400 um
west pins                                               unchanged (the generated pin
                                                        order is the same)
east pins                x = 214.716 um                 x = 217.470 um, same y
south pins                                              1.344 um further east,
                                                        tck_scan 0.672 um
north pins               y = 144.678 um                 1.344 um further east
timing models            release 3.2's layout           release 3.3's layout, insertion
                                                        ranges above
======================== ============================== ==============================

The port arcs change by the amounts below against release 3.2's models (new less old, in
ps, over every mode and corner, at zero input transition and 5 fF as ``make check-views``
reads them). The ring inputs' setup arcs move the most, and the block's sign-off holds
every port budget with the new layout.

================================ ================ ============== ===============
ports                            setup            hold           clock to output
================================ ================ ============== ===============
fe_valid, fe_stream, fe_data     -47.6 to +65.2   -53.1 to +40.2
win_strobe                                                       +9.6 to +42.1
eph_valid, eph_first, eph_data   -3.2 to +31.1    -33.8 to +6.5
eph_ready                                                        -6.3 to -3.5
rpt_ready                        +7.2 to +10.3    -10.8 to -2.2
rpt_valid, rpt_data                                              -33.5 to +11.9
ring_in_valid, ring_in_data      -295.2 to +265.2 -80.6 to +32.2
ring_out_valid, ring_out_data                                    +0.5 to +30.3
rst_dsp_n, rst_smp_n, rst_ring_n -17.0 to +39.2   -62.9 to -4.7
test_pulses                      -12.8 to -5.7    +3.6 to +8.8
scan_in                          -35.9 to +69.1   -52.7 to +33.2
scan_out                                                         -50.4 to +186.7
================================ ================ ============== ===============

What does not change: the ports, the layer and shape of every pin, their order along each
edge, every port budget, and the function at the ports but for the two repairs that
*Auklet-RLM interface*, section Reports, now states (the fourth report after rpt_ready
falls, and missed occasions of new time bases that wait).

Release 3.4 lays the block out again after a third repair of the report path: a missed
message now carries the new time bases that follow its run, so that any number of them
keep their missed occasions (*Auklet-RLM interface*, section Reports). The logic adds no
register, but by the 53% rule the core's 3:2 height rounds one step up, so the top takes a
new abstract again, and the netlists, SPEF, SDC files and timing models are written again
from the new layout:

======================== ============================== ==============================
item                     release 3.3                    release 3.4
======================== ============================== ==============================
die                      217.512 x 144.720 um           216.162 x 146.880 um
core                     213.192 x 140.400 um           211.842 x 142.560 um
west pins                                               the same order; the tap and
                                                        strobe pins 1.104 um further
                                                        north, clk_smp and rst_smp_n
                                                        unchanged
east pins                x = 217.470 um                 x = 216.120 um, 1.104 um
                                                        further north
south pins                                              0.672 um further west,
                                                        tck_scan 0.288 um
north pins               y = 144.678 um                 y = 146.838 um, 0.672 um
                                                        further west
timing models            release 3.3's layout           release 3.4's layout, insertion
                                                        ranges above
======================== ============================== ==============================

The port arcs change by the amounts below against release 3.3's models (new less old, in
ps, over every mode and corner and both edges, at zero input transition and 5 fF, as
``scripts/view_deltas.py`` reads the two sets of committed models). The clock-to-output
arcs of win_strobe and of several scan outputs are shorter and the ring inputs' hold arcs
longer, so a top must time its paths to these pins again; the block's sign-off holds
every port budget with the new layout.

================================ ================ ============== ===============
ports                            setup            hold           clock to output
================================ ================ ============== ===============
fe_valid, fe_stream, fe_data     -11.5 to +54.4   -51.4 to +5.5
win_strobe                                                       -99.4 to -30.0
eph_valid, eph_first, eph_data   -24.5 to +17.5   -16.0 to +25.0
eph_ready                                                        -6.9 to -3.9
rpt_ready                        -1.5 to +7.4     -0.5 to +6.7
rpt_valid, rpt_data                                              -25.2 to +29.3
ring_in_valid, ring_in_data      -174.2 to +62.6  +9.3 to +141.9
ring_out_valid, ring_out_data                                    -64.1 to +32.8
rst_dsp_n, rst_smp_n, rst_ring_n -35.9 to +15.1   -1.2 to +57.0
test_pulses                      -3.5 to -1.4     -0.5 to +1.8
scan_in                          -83.1 to +86.9   -80.5 to +72.1
scan_out                                                         -288.7 to +92.1
================================ ================ ============== ===============

The ports, the layer and shape of every pin, their order along each edge and every port
budget stay as they were, and the function at the ports changes only as the interface's
section Reports states.

Speed grade. Release 2.0 is a drop-in for release 1.2 at the top. The top keeps the
abstract (byte for byte release 1.1's, and release 1.2's in another order), the pin
order, the outline, the power pins and every port budget, which count from the mean clock
arrival as before. It changes three things: the modem PLL's clk_dsp setting to 1.25 GHz
(800 ps, with 24 ps of setup uncertainty), the timing models in ``views/``, which are
written at that period, and the insertion ranges above, which the top's balancing of
clk_smp and its own clk_dsp budget take from the new models. Everything else on this page
holds for both grades. A host that sizes the occasion period takes the cell time at
1.25 GHz from *Auklet-RLM specification*, section Occasion and throughput budget (18.1 us
a cell at six lanes, 20.1 us at 1.125 GHz).

Ports by edge
-------------

============ ============================================ ========== =====================
edge         interface                                    clock      delays outside
============ ============================================ ========== =====================
west         front-end tap (fe_valid, fe_stream,          clk_smp    661 ps in
             fe_data)
west         window strobes (win_strobe[1:0])             clk_smp    661 ps out
west         clk_smp, rst_smp_n                           none
east         east-port loads (eph_valid, eph_first,       clk_dsp    400 ps in, 356 ps out
             eph_data in, eph_ready out)
east         reports (rpt_valid, rpt_data out, rpt_ready  clk_dsp    400 ps in, 356 ps out
             in)
north        register ring (ring_in_*, ring_out_*),       clk_ring   2.5 ns both ways
             clk_ring, rst_ring_n
south        clk_dsp, rst_dsp_n, tck_scan, test_mode,     tck_scan   25% of 10 ns
             scan_en, test_pulses, scan_in, scan_out
============ ============================================ ========== =====================

Delays count from the mean clock arrival at the block's registers. Every output comes
from a register, and no input reaches an output without one.

Release 2.1 is release 2.0's netlist in a core sized at 53% with its taps, so the top
takes a new abstract. What changes for the top:

======================== ============================== ==============================
item                     releases 1.0 to 2.0            release 2.1
======================== ============================== ==============================
die                      209.52 x 142.56 um             213.948 x 144.720 um
core                     205.20 x 138.24 um             209.628 x 140.400 um
west pins                release 1.0's places           clk_smp and rst_smp_n unchanged,
                                                        the rest 1.056 um further north
east pins                x = 209.478 um                 x = 213.906 um, 1.056 um further
                                                        north
south pins               release 1.0's places           2.208 um further east, tck_scan
                                                        0.576 um
north pins               y = 142.518 um                 y = 144.678 um, 2.208 um further
                                                        east
======================== ============================== ==============================

What does not change: the ports, the edge, layer and shape of every pin, their order along
each edge (so the front end's pin order stands), the supply pins' layer, and every timing
budget above (*Auklet-RLM specification*, sections Core size and Pins). Release 2.0 stays
the drop-in for release 1.2's outline.

Release 2.2 is a drop-in for release 2.1. Its abstract is byte for byte release 2.1's
(outline, pins, pin order, supply pins and obstructions), and every port budget stands.
The top takes three things from it: the timing models in ``views/``, whose insertion
ranges are given above, the block's lower power for the chip's budget (section Power),
and one rule for test. The memories' clocks are gated by their own enables, with the
gates' test enable held low, so a shift can write any data into a memory, as it could
before the gates; after a test session software loads the ephemeris and replica
memories again, as after power-up (*Auklet-RLM specification*, section Memories).

Release 3.0 is the 1.4 GHz speed grade of release 2.2, with the same function, ports,
edges and pin order. Its outline is sized again at 53% from its own netlist, so the top
takes a new abstract, and release 2.2 stays the drop-in for release 2.1's abstract. What
changes for the top:

======================== ============================== ==============================
item                     release 2.2                    release 3.0
======================== ============================== ==============================
clk_dsp                  1.25 GHz (800 ps, 24 ps of     1.4 GHz (714.3 ps, 21.4 ps of
                         setup uncertainty)             setup uncertainty)
die                      213.948 x 144.720 um           214.758 x 144.720 um
core                     209.628 x 140.400 um           210.438 x 140.400 um
west pins                                               unchanged
east pins                x = 213.906 um                 x = 214.716 um, same y
south pins                                              0.432 um further east,
                                                        tck_scan 0.192 um
north pins               y = 144.678 um                 0.432 um further east
timing models            at 800 ps                      at 714.3 ps, insertion ranges
                                                        above
======================== ============================== ==============================

What does not change: the ports, the edge, layer and shape of every pin, their order along
each edge (so the front end's pin order stands, and the west pins keep their places), the
supply pins' layer, every port budget in picoseconds (the east edge keeps 400 ps in and
356 ps out, which now leave 292.9 and 336.9 ps inside), and the function cycle for cycle.
A host that sizes the occasion period takes the cell time at 1.4 GHz from *Auklet-RLM
specification*, section Occasion and throughput budget (16.1 us a cell at six lanes).

West-edge pin order. The front end sits across the die, and the top allows no retiming
flop, so the front end's pins must follow the block's order. The order is written from
the placed pins of each layout run by ``scripts/pin_order.py`` (``make doc/west_pins.rst``),
never by hand, and is delivered with the other views as the page *West-edge pin order*. It lists every west-edge pin from south to
north with its layer and its distance from the block's south-west corner. CI fails
when the committed page differs from the one that the placed layout gives
(``make check-west-pins``).

Releases 1.1 to 2.0 keep the ports, pin shapes, pin order and outline of release 1.0, so
the top's floorplan and routing to the block stay valid. From release 1.1 on, sign-off's
``frozen`` check holds each finished layout to the release before it, rebuilt from its
commit: release 1.0 for 1.1, release 1.2 for 2.0 (ports, pins, pin order and outline),
release 2.0 for 2.1 (ports and pin order), release 2.1 for 2.2 (ports, pins, pin
order and outline), and release 2.2 for 3.0 (ports and pin order).

Clocks and resets
-----------------

============ =========== ================= ============================================
clock        frequency   source            notes
============ =========== ================= ============================================
clk_dsp      1.4 GHz     modem PLL         714.3 ps from release 3.0; releases 2.0
                                           to 2.2 ran at 1.25 GHz, 1.0 to 1.2 at
                                           1.125 GHz
clk_smp      983.04 MHz  front end         balanced at the front end to the block's
                                           mean insertion, in every mode
clk_ring     200 MHz     ring              must run while any reset is low
tck_scan     100 MHz     test controller   may be stopped in func
============ =========== ================= ============================================

The four clocks are asynchronous to each other, and no phase relation between them is
assumed. Insertion inside the block is at most 350 ps from each clock pin in every mode,
and the clock-tree report of the release 3.3 layout gives at most 309.3 ps (the clk_dsp
tree in shift at SS). In capture each fast pulse is one high phase of its source clock,
so clk_dsp and clk_smp should reach the block with a duty cycle near 50%. With sources at
exactly 50%, the narrowest phase at a register in the controller acceptance at 1.4 GHz
is 47.59% on the release 3.3 layout (47.76% at 1.25 GHz in release 2.1), so about 2.6
points of the 45% limit are left to the sources' duty cycle.

rst_dsp_n, rst_smp_n and rst_ring_n are active low and may be asserted and released at
any time, alone or together, with no relation to any clock. Each must stay low for at
least 100 ns, and clk_dsp, clk_smp and clk_ring must run throughout, because the block
resets synchronously. The 100 ns holds for clk_ring at 39.2 MHz or faster. Each domain
leaves reset three or four of its own cycles after its pin rises, because the reset
passes a three-stage synchronizer, and its ports take no transfer until then. The front
end should therefore start the tap no earlier than four clk_smp cycles after rst_smp_n
rises. In capture the reset pins are held high.

Front end
---------

The front end must keep the beat order given in *Auklet-RLM interface*, section
Front-end tap. Within a group, the antenna 0 beat of a sample comes before the antenna 1
to 3 beats of that sample, and these come before the antenna 0 beat of the next sample.
Groups may interleave freely. Each group's sample count advances on its antenna 0 beats,
not on time, so a sample that the front end does not send moves every later occasion
boundary of that group by one sample.

win_strobe of a group is high for one clk_smp cycle, exactly three cycles after the
antenna 0 beat that opens the group's window was at the port. The window then takes
the next 512 samples of each of the group's four antennas, so the front end must keep
sending them.

Power
-----

VDD and VSS are the block's M9 straps, 20 for each net in the LEF abstract,
which run the full height of the block. The top connects to every one of them. M9 carries
no obstruction over the block, so the top's straps can land on the pins, and the top must
keep its own signals off M9 there.

The block's static IR drop, counted from ideal supplies at its M9 pins, is 0.85% (5.35 mV)
on VDD and 0.84% (5.27 mV) on VSS at SS (0.63 V, 100 C). The specification's 3% per rail is
shared between the levels, because their drops add: at most 1.5% in the block from its M9
pins, and at most 1.5% in the top's grid up to them. It rests on 109.5 mW of the workload run at SS with clk_dsp at 1.4 GHz, with the
memories at what their typical Liberty views and the specification's 3 mW per capture
macro and 5 mW per single-port macro give, so it is an estimate. These figures come from
the recorded run of release 3.3. The drop in the top's grid up to the M9 pins adds to the
block's and must stay within the top's 1.5%. Section At a top gives a bump feed that
meets it.

Test
----

============ ================================================================================
port         use
============ ================================================================================
test_mode    static. 0 for functional operation, 1 for both test modes
scan_en      1 in shift, 0 in capture
test_pulses  static. 0 gives one capture pulse on each fast clock, 1 gives two
scan_in      chain inputs, shifted on tck_scan
scan_out     chain outputs, constant 0 while test_mode is low
============ ================================================================================

The block has eight chains, each within one clock domain: chains 0 to 5 in clk_dsp,
chain 6 in clk_smp and chain 7 in clk_ring. Their lengths come with the netlist. Every
scan flop has only an inverting output, so each stage inverts, and the expected data at
scan_out must take each chain's parity into account. The SRAM macros are not in the
chains.

test_mode and scan_en must be low before clk_dsp and clk_smp start at power-up. scan_en
reaches the scan flops through a buffer tree up to 0.86 ns after its pin at SS on the
release 3.3 layout, as ``make check-scan-enable`` measures it, and a flop whose scan enable
changes at its first clock edges can take either input.

The test sequence at the ports is:

1. In func, with scan_en low, set test_pulses for the session and give tck_scan one
   pulse, then keep it stopped low. test_pulses is static and must not change while
   test_mode is high. The controllers' selects have no reset, and this pulse puts both
   on the capture side, so that the next step is the same after power-up and after an
   earlier session.
2. Raise test_mode. Each controller releases its one or two pulses, as in a capture,
   and then holds its tree low. The pulses end within 6 ns at SS, and the flops take
   them with scan enable settled low.
3. At least 10 ns later, raise scan_en, and at least 10 ns after that, run tck_scan at
   10 ns. The controllers turn to tck_scan at its first falling edge, so the first
   rising edge shifts only the ring domain, as after every capture. From the second
   one on, every domain shifts.
4. For a capture, lower scan_en 0.35 to 2.5 ns after a rising edge of tck_scan at the
   pin, and keep it low at two successive falling edges of tck_scan, with tck_scan
   running. Each fast controller synchronizes the fall and releases its pulses at the
   functional rate after the first of those edges, and the ring domain captures on
   tck_scan. At SS the pulses end up to 6 ns after that edge, so one period of scan_en
   low is not enough.
5. Raise scan_en 0.35 to 2.5 ns after a rising edge of tck_scan. The controllers return
   to tck_scan at the next falling edge, and shifting goes on.
6. To leave test, stop tck_scan low after the last shift pulse. One period after that
   pulse's rising edge or later, lower scan_en and assert rst_dsp_n, rst_smp_n and
   rst_ring_n. At least 10 ns later, lower test_mode, and keep the resets low for at
   least 100 ns after that, with every clock running.

scan_en is fixed by case analysis in every mode, so sign-off times no path from it.
``make check-scan-enable`` times it on the finished layout with the shift constraints and
scan_en free, from a change 2.5 ns after the mean arrival of tck_scan at the registers,
which is later than 2.5 ns after the pin. It fails when a pin that takes scan_en misses
the edge that uses the change, or when a scan flop or clock gate is off the scan_en tree.
The controllers' selects must have the change by the falling edge of tck_scan, their gates
and every scan flop and clock gate by the next rising edge, and the scan flops and clock
gates of clk_dsp and clk_smp also by the first capture pulse, which comes at least three
fast cycles after that falling edge. By 350 ps after the pin, the specification's
insertion limit, the edge has reached every register in every mode (at most 309.3 ps in
the clock-tree report of the release 3.3 layout), so a change from 0.35 ns after the pin is
not taken by that edge. On the release 3.3 layout at SS, with the change 2.80 ns after the
pin, scan_en reaches the controllers' selects by 2.98 ns, their gates by 3.22 ns and every
scan flop by 3.66 ns. The controllers' selects, due at the falling tck_scan edge, keep
1.75 ns, and the first clk_dsp pulse 3.11 ns.

test_mode switches the static multiplexers at the tree roots, which is not glitch-free
while clk_dsp and clk_smp run, so a fast pulse can be cut at either change. The fast
clocks can reach the trees at both changes, so scan_en must be settled low at both. The
functional state is lost across a test session, and the
resets of step 6 clear it once the fast clocks reach the trees. Until they have passed
their synchronizers, three or four cycles, the handshakes between clk_dsp and clk_smp
still hold the scan state and can load data that is changing. The resets then clear
those registers too.

In a capture the clk_dsp and clk_smp pulses have no fixed phase to each other, and the
ring domain captures on tck_scan, to which the fast pulses have no fixed phase either.
Every register that receives a crossing between clk_dsp, clk_smp and the ring domain can
therefore capture its input while it changes, with one pulse as with two, and its
captured value is unknown. These registers belong to the handshakes below, and the
pattern generator must mask them in every capture. In each handshake they are the
receiving half's data register (``data``), the first stage of its request synchronizer
(``u_req_sync.stage[0]``) and the first stage of the sending half's acknowledge
synchronizer (``u_ack_sync.stage[0]``). A ``*`` stands for the group or channel number,
so the first row's acknowledge stages are ``u_placer.u_group0.u_event_tx.u_ack_sync.stage[0]``
and ``u_placer.u_group1.u_event_tx.u_ack_sync.stage[0]``.

===================================== ========================================= ================
receiving half                        sending half                              from, to
===================================== ========================================= ================
``u_sequencer.g_channel[*].u_event``  ``u_placer.u_group*.u_event_tx``          clk_smp, clk_dsp
``u_placer.u_group*.u_prediction_rx`` ``u_sequencer.g_channel[*].u_prediction`` clk_dsp, clk_smp
``u_placer.u_group*.u_release_rx``    ``u_sequencer.g_channel[*].u_release``    clk_dsp, clk_smp
``u_ring_node.u_dsp_config_rx``       ``u_ring_node.u_dsp_config_tx``           ring, clk_dsp
``u_ring_node.u_smp_config_rx``       ``u_ring_node.u_smp_config_tx``           ring, clk_smp
``u_ring_node.u_dsp_status_rx``       ``u_ring_node.u_dsp_status_tx``           clk_dsp, ring
``u_ring_node.u_smp_status_rx``       ``u_ring_node.u_smp_status_tx``           clk_smp, ring
===================================== ========================================= ================

That is 516 data registers and 20 synchronizer stages. The reset synchronizers in
``u_clock_control`` need no mask, because their first stages take the reset pins, which
are held high in capture. The clock controllers' own synchronizers (``u_select_sync``) are
part of the clock control and are not scan flops.

The controller acceptance on the routed netlist drives this sequence, with one and with
two pulses, and takes every change of scan_en in the window of steps 4 and 5. On the
release 1.1 layout it saw no timing-check violation on a scan enable pin at SS or FF,
and on the release 2.0 layout at 1.25 GHz none either: 4 violations at SS and 1 at FF, all
on synchronizer first stages.
What remains are synchronizer first stages and the handshake data above (record *Clock
controllers on the routed netlist*, section A tester's sequence).

At a top
--------

Release 3.1 put the block, from these views alone, into a small trial top,
``auklet_trial_top``, and signed that top off at its own level. The top holds the
registers that the block's neighbours would have at its ports: the front end's last
registers at the west edge, the modem bus's register slices at the east edge, one ring
register each way at the north edge and a scan pipeline at the south edge. This section
lists what the trial showed a top must do. The figures come from the trial's runs named
in the run record *Release 3.1*.

Every neighbour register at a port must be clocked as the block's port registers are,
in every mode. The block times its west and east ports on tck_scan in shift and its ring
ports on tck_scan in both test modes, so a neighbour on a free-running clock sees a
crossing there. In the trial the front end and the host each take their clock through
their own instance of the block's clock controller design (``clock_controller``, with the
top's test_mode, scan_en and test_pulses), and the ring registers through a test_mode
multiplexer to tck_scan, as the block's ring tree does. Every path between a neighbour
and the block is then a path of one clock.

============ ================== ================== ==================
neighbour    func               shift              capture
============ ================== ================== ==================
front end    clk_smp            tck_scan           clk_smp pulses
host         clk_dsp            tck_scan           clk_dsp pulses
ring         clk_ring           tck_scan           tck_scan
scan         tck_scan           tck_scan           tck_scan
============ ================== ================== ==================

The neighbours' trees must be balanced to the block's mean register arrival of the same
mode, which the models' insertion gives. In the trial each top clock pin drives the
block's clock pin through one BUFx12f, and every neighbour came within 16 ps of the
block's mean at SS and 13 ps at FF. Flat, with the neighbours counted, each domain's
registers spread by at most 38.1 ps in every mode, against the specification's 80 ps.

The scan ports need a register of the top each way. From the bare pin, the top's own
port budget on scan_in counts from 0 while the models' scan_in hold arcs are 91 to
156 ps at SS, so scan_in misses hold by about 170 ps. With one register on tck_scan at
the top between each pin and the block, each chain is one bit longer each way, and a
test program must shift two more cycles (1,518 to 450 in the trial, from the block's
1,516 to 448). The register out of the chain must be gated by test_mode, or scan_out
keeps the last shifted bits in func once tck_scan stops.

The models leave out the block's exceptions that end inside it, so the top must state
them again through the block's pins, each with the block's bound and the latency
ignored:

====================================== ======================== ======================================
from, through                          modes                    bound
====================================== ======================== ======================================
rst_*, through u_rlm/rst_*             every mode               set_max_delay of the faster period of
                                                                clk_dsp and the tree's clock; no hold
test_pulses, through u_rlm/test_pulses shift, capture           set_max_delay 10 ns to clk_dsp and
                                                                clk_smp; no hold
through u_rlm/scan_in[*]               where a tree carries a   set_max_delay 10 ns to that clock; no
                                       fast clock               hold
from u_rlm/CLOCK, through              where a tree carries a   set_max_delay 10 ns; no hold
u_rlm/scan_out[*]                      fast clock
====================================== ======================== ======================================

Without them the reset pins carry plain arcs with the tree's insertion credited, and a
top misses hold on them by about 200 ps at SS (the trial's flat timing with the reset
bounds left out read rst_dsp_n at -206.6 ps by the model). The models' setup arcs there
are 130 to 240 ps optimistic against the bounds. A reset synchronizer of the top on the
host's clock gets the same bound.

The top must be fed from bumps over the block as well as beside it. Over the block the
top has only M9, so its straps there are the block's 20 VDD and 20 VSS pins, and fed only
from the top's grid at the block's north and south edges they drop about 7.6% under the
block's current. In the trial 16 um pads each cover two straps of one net, in columns
21.6 um apart and rows 72 um apart for each net, with one row of each net beside the
middle of the block's pins (VDD's pads end 1 um south of it and VSS's 1 um north), and
the top's M9 straps run on over the whole length of each pin. Sign-off's drop analysis
draws each pin's current at the pin's middle, which these rows feed from 3 um away. The
top's drop was 0.75% on VDD and 0.84% on VSS, against the top's 1.5%.

Spare cells
-----------

From release 1.1 on the block carries 48 clusters of spare cells in its base layers for
metal-only fixes. A cluster has 11 or 12 cells:

================== =========== ==================================================
cell               count       instance names
================== =========== ==================================================
SDFHx1 (LVT)       1           ``spare_<cluster>_flop_0``
INVx2              2           ``spare_<cluster>_inv_0``, ``_inv_1``
BUFx4              1           ``spare_<cluster>_buf_0``
BUFx2              0 or 1      ``spare_<cluster>_buf_1``
NAND2x1            2           ``spare_<cluster>_nand2_0``, ``_nand2_1``
NOR2x1             1           ``spare_<cluster>_nor2_0``
AOI22x1, OAI22x1   1 each      ``spare_<cluster>_aoi22_0``, ``spare_<cluster>_oai22_0``
XOR2x1             1           ``spare_<cluster>_xor2_0``
TIELOx1            1           ``spare_<cluster>_tie_0``, driving ``spare_<cluster>_low_0``
================== =========== ==================================================

A cluster is named by its tile, ``x<column>y<row>``, counted from the south-west corner
of a grid of 8 x 6 tiles of 25.65 x 23.04 um over the core. Each tile that holds rows has
one cluster, at the free row site nearest the tile's centre, so the clusters over the
capture field lie in its channels or beside it. ``spares.rpt`` of the floorplan lists each
cluster's centre. The rule is that no row site lies more than 20 um, in a straight line,
from a cluster's centre. On the layout of record *Spare cells, frozen outline and pins*
the largest distance is 17.9 um, at (103.79, 71.14) um, just east of the capture field.

Every input of a spare, the flop's clock included, is on the cluster's tie net
``spare_<cluster>_low_0``, and every output is open. To use a spare, a metal fix takes the
inputs it needs off the tie net, connects them and the output to the logic, and leaves the
unused inputs on the tie net. A flop used this way also needs its clock from the nearest
leaf of its domain's tree and its scan input and enable on a chain, or it stays out of
scan. The spares and their tie nets are marked don't touch, so no step of the flow
resizes, buffers or moves them. Release 1.1 placed 552 of them (504 gates and 48 tie
cells), which add 66.8 um2 to the block (0.3 points of utilization), and their leakage is
in the block's power.

Release 2.0 places the spares again with the same mix and pitch, 562 cells of 67.6 um2,
every one unused, with no row site more than 17.9 um from a cluster; a fix on release 2.0
starts from them. The rest of this section is release 1.2's layout.

Release 1.2 uses 16 of the gates, all in the four clusters along the north edge east of the
middle, for the count's hold at 255 (*Auklet-RLM interface*, section Link state). Each
group's eight count bits are ANDed in two levels, and the result joins the declared flag
ahead of the count's enable. The used spares are these:

======= ============= ====================== =====================================================
cluster cell          instance               role
======= ============= ====================== =====================================================
x5y5    NAND2x1       ``spare_x5y5_nand2_1`` group 0, count bits 0 and 1 not both set
x5y5    NAND2x1       ``spare_x5y5_nand2_0`` group 0, count bits 2 and 3 not both set
x6y5    NAND2x1       ``spare_x6y5_nand2_1`` group 0, count bits 4 and 5 not both set
x6y5    NAND2x1       ``spare_x6y5_nand2_0`` group 0, count bits 6 and 7 not both set
x5y5    NOR2x1        ``spare_x5y5_nor2_0``  group 0, count bits 0 to 3 all set
x6y5    NOR2x1        ``spare_x6y5_nor2_0``  group 0, count bits 4 to 7 all set
x6y5    OAI22x1       ``spare_x6y5_oai22_0`` group 0, declared while the count is below 255
x6y5    INVx2         ``spare_x6y5_inv_1``   group 0, its inverse, into the count's enable term
x6y4    NAND2x1       ``spare_x6y4_nand2_1`` group 1, count bits 0 and 1 not both set
x6y4    NAND2x1       ``spare_x6y4_nand2_0`` group 1, count bits 2 and 3 not both set
x7y5    NAND2x1       ``spare_x7y5_nand2_0`` group 1, count bits 4 and 5 not both set
x7y5    NAND2x1       ``spare_x7y5_nand2_1`` group 1, count bits 6 and 7 not both set
x6y4    NOR2x1        ``spare_x6y4_nor2_0``  group 1, count bits 0 to 3 all set
x7y5    NOR2x1        ``spare_x7y5_nor2_0``  group 1, count bits 4 to 7 all set
x7y5    OAI22x1       ``spare_x7y5_oai22_0`` group 1, declared while the count is below 255
x6y5    INVx2         ``spare_x6y5_inv_0``   group 1, its inverse, into the count's enable term
======= ============= ====================== =====================================================

That leaves 488 gates unused. The four clusters keep these:

======= ============================================================
cluster gates left
======= ============================================================
x5y5    8: flop, 2 INVx2, AOI22x1, OAI22x1, XOR2x1, BUFx4, BUFx2
x6y4    7: flop, 2 INVx2, AOI22x1, OAI22x1, XOR2x1, BUFx4
x6y5    4: flop, AOI22x1, XOR2x1, BUFx4
x7y5    7: flop, 2 INVx2, AOI22x1, XOR2x1, BUFx4, BUFx2
======= ============================================================

The other 44 clusters are as release 1.1 placed them. A later fix in this corner should
take its NAND2 and NOR2 gates from the neighbouring clusters x4y5, x5y4 or x7y4, one tile further away.
``spares_used.rpt`` of the fix stage lists every cluster's free gates by kind.

Twelve-lane derivative
----------------------

Release 4.0 adds a derivative of the block with twelve lag lanes for the modem's
satellite-heavy variant. It takes a cell in 11,358 clk_dsp cycles, 8.1 us at 1.4 GHz
against the block's 16.1 us, and a host that sizes the occasion period takes the figures
from *Auklet-RLM specification*, section Twelve-lane derivative.

The derivative's top module has the block's name, ``auklet_rlm``, and its ports, so a top
holds one of the two configurations, never both. The derivative's views will be in a
folder of their own, written by the same hand-off scripts from its finished layout. They
are not made yet and follow at the derivative's closure, with its insertion ranges and its
IR drop.

The derivative's die is 231.282 x 157.680 um on release 3.3's layout, against the block's
217.512 x 144.720 um, so the top takes its own abstract. The west-edge pin order is written again for the longer
west edge, in the same order. On the layout of the first full pass (commit 04291b7) the
tap and strobe pins stand 5.424 um further north than the block's, and clk_smp and
rst_smp_n keep their places at the south end.

The six clk_dsp chains hold 1,647 or 1,648 flops, the clk_smp chain 1,516 and the ring
chain 448, so a load takes 1,648 shift cycles where the block takes 1,516, and 1,650 behind
a top's scan pipeline register each way (section At a top).

Everything else on this page holds for the derivative as for the block: the ports and
their edges, the port budgets, the clocks and resets, the test sequence and the registers
that patterns mask, the exceptions that a top states again, and the bump feed over the
block.
