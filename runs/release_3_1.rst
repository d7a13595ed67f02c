Release 3.1: the hand-off proven at a trial top
===============================================

Release 3.1 reads release 3.0's block, unchanged, into a small top from its hand-off
views alone, and signs that top off at its own level. The top, ``auklet_trial_top``, has
the block's ports and holds the registers that the block's neighbours would have at
them (``rtl/trial_top``). We ran the block's sign-off again with the renewed bench, laid
out and signed off the top, timed both levels flat, and fixed what the trial found at its
cause. Figures name their run. The block's runs are whole sign-off runs of the working
tree at commits c6fea89 (first) and f22fd2b (second, after the views were rebuilt), the
top's is the recorded run of 6f601b2's tree (commit f22fd2b's layout, recorded in
6f601b2), and the flat timing is ``make check-flat-timing`` on those two runs.

The block
---------

The lock was renewed: the top-level bench is release 3.0's next revision with its title
line, and the block's IR limit is 1.5% per rail, the block's half of the specification's
3%. The block's RTL, netlist and layout are release 3.0's. ``make gds`` gives the
finished DEF of the recorded run of bbf0915 byte for byte (sha256 a0567836...), and
``make release-3.0`` rebuilds commit 5116cd0 in its own folder to the same digest in
6 min 25 s.

The frozen check was meant to start from that rebuilt DEF, but sign-off refuses a start
equal to the finished layout::

    ERROR frozen       0 of 1 items passed, 12 s
            error run: frozen.start is the final layout itself

The start is therefore release 3.0's rebuilt netlist, which sign-off compares for ports,
netlist, clock tree and logic (``cells_added``, ``cells_removed`` and ``cells_resized``
all 0). Placement and wiring are held by ``make check-block-unchanged``, an own check
that compares the finished DEF's digest with release 3.0's. It was seen to fail on a copy
of the DEF with one line added.

The second block run gave SIGNOFF PASS, 32 passed, with the same figures as release
3.0's record (setup +34.1 ps, hold +15.0 ps, 109.2 mW, IR 1.25% on VDD and 0.89% on VSS
against the new 1.5%). The renewed bench catches 27 of 30 mutants and 19 of 20 in control
logic, one more than release 3.0's. Mutant 26, the clk_dsp controller's inverted test
clock, is now caught, and 7, 8, 15 and 93 survive for the reasons in the testbench page.
No new survivor appeared.

The trial top
-------------

============ ================================ ==============================================
instance     what                             clock in func / shift / capture
============ ================================ ==============================================
u_front_end  tap registers into the block and clk_smp / tck_scan / clk_smp pulses, through a
             strobe registers out of it       clock controller of the block's design
u_host       two-entry register slices into   clk_dsp / tck_scan / clk_dsp pulses, through a
             the ephemeris port and out of    clock controller, reset through a synchronizer
             the report port, ready           of the block's design
             registered
u_ring       one register each way            clk_ring / tck_scan / tck_scan, through a
                                              test_mode clock mux
u_scan       one register each way on every   tck_scan
             chain
u_rlm        the block, from its views        --
============ ================================ ==============================================

The top's bench (``tb/trial_top``) drives only the top's pins, with the block as its RTL.
Its ``port_rules`` run failed on the first RTL (commit 9500b59) for two reasons. The
slices' ready was the spare entry's empty flag, which the reset empties, so eph_ready was
high for 167 cycles of a 120 ns clk_dsp reset and a beat offered then was lost. The scan
pipeline's output register holds its value once tck_scan stops, so scan_out read ``ff``
in func after a test session. The ready is now also held low by the reset register and
scan_out is gated by test_mode (commit 5a04a42). The bench also showed that the interface
specification had the datapath stop after its current antenna when rpt_ready falls,
where it stops only once the four-entry report queue has no free entry; the section
Reports now says so.

Sign-off's bench, coverage and mutants of the top count its own modules (the block's are
judged at its own level). Its nine runs pass. Lines and branches are 100%
covered, and 29 of 30 and 20 of 20 mutants are caught. Mutant 22 survives, the spare
entry's load enable of the east slice stuck at 1, which shows only if the block holds
eph_ready low at two edges in a row while the slice holds a beat, and the block lowers it
for one cycle at a time.

Floorplan and power grid
------------------------

The die is 370.008 x 190.080 um. The block stands fixed at (124.992, 22.464) um, R0,
30.3 um inside the east edge and centred north-south on the common track step. The
front end's registers stand in the block's west pin order at x 7.2 to 10.9 um, 102.8 um
west of the block. The host's registers are within 26 um of the east edge and the ring's
within 21 um of the north edge. The pins keep the block's edges, so clk_smp and
rst_smp_n are on the west edge and clk_ring and rst_ring_n on the north edge, as on the
block, and the other clocks, resets and test ports on the south edge. A clk_ring pin on
the south edge would reach the block's pin only around the block, about 300 um, through
the one buffer allowed. Runs of the layout flow are in *Trial top layout*.

Outside the block the grid is the block's scheme (M1 and M2 rails, M5 to M9 straps),
with the M9 straps in line with the block's 20 VDD and 20 VSS pins. Over the block the
top's straps are those pins. The top is fed from bumps, given to sign-off as power
sources: 16 um pads, each over two straps of one net, in columns 21.6 um apart and rows
72 um apart for each net. The pitch follows from the block's current, 8.66 mA on each
strap, spread over 140.4 um: between two rows a strap drops j r L\ :sup:`2` / 8, and
1.5% (9.45 mV) allows 70 um unfed, about 82 um of row pitch.

Sign-off first failed the top's drop for two reasons. The sources over the block lay on
the block's pins, which are no wire of the top::

    ERROR ir           0 of 2 items passed, 144 s
            error drop/VDD: power.sources: ['M9', 132.352, 52.824] lies on no wire of VDD

With the top's M9 straps carried over the whole of each pin it ran, and failed on VDD:

    fail drop/VDD: 5.1021 % (at most 1.5), 32.1 mV at u_rlm (234.952, 94.824)

Sign-off's analysis draws each of the block's pins' current at the pin's middle (its
current file shows 4.35 mA flowing into y = 94.824 um from both sides on every strap),
where the rows, placed half a pitch either side of the middle, left 30 and 42 um of
strap. One row of each net now stands beside that middle, VDD's pads ending 1 um south
of it and VSS's 1 um north, which feeds the point from 3 um away (6.5 mV by the same
rule), and the other rows keep the 72 um pitch.

================================================ ============ ============
run                                              VDD          VSS
================================================ ============ ============
own IR run, fed only north and south of the      7.56%        6.92%
block (``flow/trial_top/ir.tcl``, current along
the pins)
own IR run, rows 72 um apart, current along the  1.00%        1.01%
pins (``make trial-power``, final layout)
sign-off, rows half a pitch either side of the   5.10%        passed
middle
sign-off, a row of each net beside the middle    0.75%        0.84%
(recorded run)
================================================ ============ ============

These drops rest on the block's power from its own run, 109.2 mW, with typical-only
memory views, so they are estimates. The block's own drop of 1.25% adds to the top's.

Clock balance
-------------

Each top clock pin drives the block's clock pin through one BUFx12f. The neighbours'
trees after their controllers and the ring mux are balanced to the block's mean
register arrival of each mode, as the models give it. ``make trial-clocks`` on the final
layout gives, in ps from the top's pins with the late derate:

======= ====== ========= ========== ======= ========== ======
mode    corner neighbour block pin  mean    block mean offset
======= ====== ========= ========== ======= ========== ======
func    SS     front end clk_smp    261.9   262.0      -0.1
func    SS     host      clk_dsp    253.9   267.1      -13.2
func    SS     ring      clk_ring   177.4   178.1      -0.7
shift   SS     front end tck_scan   297.7   309.7      -12.0
shift   SS     host      tck_scan   314.7   326.4      -11.8
shift   SS     ring      tck_scan   265.0   280.8      -15.8
shift   SS     scan      tck_scan   328.9   326.4      +2.5
capture SS     front end clk_smp    303.9   303.1      +0.8
capture SS     host      clk_dsp    295.6   308.8      -13.2
capture SS     ring      tck_scan   265.0   282.4      -17.4
======= ====== ========= ========== ======= ========== ======

At FF every offset is within 9.5 ps. The offsets are early because the routed trunks are
faster than the global routes on which the balance was set. Flat, each domain with its
neighbour spreads by at most 32.4 ps (clk_dsp in capture at SS), against the
specification's 80 ps, and the insertion from the top's pins to the block's registers
is at most 341.1 ps (the clk_dsp tree in shift at SS, the BUFx12f included).

Flat timing against the models
------------------------------

``make check-flat-timing`` times the top in every mode at SS and FF twice in the layout
tool, once flat (both final netlists, both levels' parasitics joined at the block's pins,
the block's own constraints under u_rlm) and once with the block's model of the mode.
The first run (trial2, on the release 3.0 views) failed 32 items, every one a model hold
slack more than 5 ps above the flat one::

    MISS shift SS: ring_in_data[6] hold model slack +551.5 ps is 13.2 ps above the flat +538.4 ps
    MISS capture SS: win_strobe[1] hold model slack +332.5 ps is 8.9 ps above the flat +323.6 ps

The hand-off copied the layout tool's own extraction, which gives the finished block 9%
more capacitance than sign-off's (71.7 against 65.6 pF). On ring_in_data[6] the path from
the pin to its register took 510.0 ps with it and 498.9 ps with sign-off's parasitics,
the latter equal to flat stage by stage. The hand-off now extracts with OpenROAD as
sign-off does (``flow/handoff/parasitics.tcl``), and the rebuilt models meet the flat
timing. The LEF abstract did not change, and ``make check-views`` passes.

======================= ========== ================ ================
port group              mode       hold, model over flat (worst, ps)
                                   release 3.0 views release 3.1 views
======================= ========== ================ ================
ring\_ in               shift SS   13.2              0.9
win_strobe[1]           capture SS 8.9               1.3
ring_out_valid          func SS    6.2               -0.1
======================= ========== ================ ================

On the final layouts the check passes. No slack is negative in either view (flat worst
setup +36.2 ps inside the block, worst hold +7.6 ps at shift FF on the east slice). On the
clocked port groups the models' setup slack lies at most 8.6 ps below flat (eph\_ at SS)
and 0.3 ps above it, and their hold slack at most 1.9 ps above flat. The exception-bounded groups show the insertion that
the models credit: the reset pins' setup is 132 to 240 ps below the block's bounds, and
scan_in's in func and capture up to 244 ps. The check failed as it must on a copy of the
func SS model with the setup arc of ring_in_data[0] 10 ps faster, and on the top's
constraints without the reset bounds (``make check-flat-timing-faults``)::

    MISS func SS: ring_in_data[0] setup model slack +3010.2 ps is 10.0 ps above the flat +3000.2 ps
    MISS func SS: rst_dsp_n hold is timed by the model (-193.4 ps) and not flat

Sign-off of both levels
-----------------------

Each mode of the top has corners of its own whose names select the block's model of
that mode, and sign-off's timing sessions read them (``timing/shift/shift_SS:
views/auklet_rlm_shift_ss.lib``). Its crossing check reads the block's pins by the
functional model in every mode: in shift it took ``u_rlm.fe_data`` on clk_smp and
``u_rlm.rpt_data`` on clk_dsp, although the shift model relates every port to tck_scan,
and found 514 crossings at the block's ports. These are listed as crossings of scheme
other with that reason, and the flat timing times them as tck_scan paths. The block's
reset, test_pulses and scan port bounds are stated again at the top, and the host's
reset synchronizer has one of its own.

A whole block run into the same folder between 04:21 and 04:37 failed its planted-fault
check, whose cause was not read, and the top's first whole run then failed ``levels`` on
it (``build/signoff/auklet_rlm/report.json says FAIL``). The block was run again whole
(SIGNOFF PASS), and the top's recorded run read that. The top's first whole run also
failed ``size``, because its configuration planned no cell count (it now plans 1,000 cells
for the neighbours' 349 registers, their controllers and the ring mux), ``crossings``
(above) and ``ir`` (section Floorplan and power grid).

========================= =============================== ===============================
figure                    block, second run (f22fd2b)     trial top, recorded run
========================= =============================== ===============================
verdict                   SIGNOFF PASS, 32 passed         SIGNOFF PASS, 28 passed, levels
                                                          PASS
setup, every mode         +34.1 ps                        +92.9 ps (by the models)
hold, SS and FF           +15.0 ps                        +10.1 ps
cells                     56,729 synthesized              1,126 synthesized, 1,887 placed
die                       31,079.8 um2                    70,331.1 um2
power at SS               109.2 mW                        109.9 mW with the block
IR drop at SS             1.25% / 0.89% (limit 1.5%)      0.75% / 0.84% (limit 1.5%)
coverage, lines/branches  99.80% / 99.46%                 100% / 100% of its own modules
mutants                   27 of 30, 19 of 20              29 of 30, 20 of 20
DRC                       66 of 330 windows sampled       152 of 760 windows sampled
========================= =============================== ===============================

The own checks at the top passed: the scan shift through every chain at the top's pins
(each chain its block length plus two, 1,518 to 450 cycles), the four-state reset of
both netlists together, and the flat timing with its failing inputs.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 6f601b2 in its
own folder beside the project, so that the lock was judged, with an empty build folder,
in 72 min 34 s. Release 3.0 was rebuilt from its commit to its digest in 8 min 18 s. The
flow rebuilt the block's finished DEF byte for byte (a0567836...) and the top's DEF equal
to the recorded run's (88409dcb...)::

    SIGNOFF PASS auklet_rlm: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS auklet_trial_top: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    block unchanged PASS: build/flow/finish/auklet_rlm.def is release 3.0's finished DEF
    flat timing across the hierarchy PASS
    flat timing faults PASS

The block's run had lock, goals, frozen (0 changes) and record (18 of 18), the top's
lock, levels and record (15 of 15), and every own check of both levels passed.

What was not run
----------------

DRC ran on the sign-off command's samples of the windows at both levels, not on the
whole die. The gate-level runs of the top's bench rest on the block's RTL, as sign-off
simulates a hardened block. No other top has read the views, and no chip-level tester
program was written for the two added shift cycles.
