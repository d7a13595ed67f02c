Release 3.4: missed messages carry new time bases, laid out once
================================================================

Release 3.4 mends the fault that release 3.3 left in the report path: the missed
occasions of new time bases written while a group's messages wait were kept for up to
five time bases and lost beyond. The RTL change reaches every level, so the block, the
trial top and the twelve-lane derivative were laid out again from synthesis in one run
each; an ECO was not tried, since the mend changes the width of the event handshake and
every queue behind it. Figures name their run. The recorded sign-off runs are those of the
working trees at commits a5e1ff7 (block), cb7a2a8 (derivative and trial top), on the
layouts that ``make gds``, ``make l12-gds`` and ``make trial-gds`` built from the inputs of
commit a5e1ff7 (the trial top's with the flow of 3e0ecd8, which a5e1ff7 holds); the later
commits change documents and checks only.

The fault
---------

Release 3.3 gave each group a fixed chain for its messages: the placer's message slot,
the event sender, the sequencer's receiver and a holding queue of four, beside the shared
occasion queue of four. A new time base restarts the numbering at occasion 0, so its
missed occasions could not join the run before them, and every new time base added a run
for as long as the group waited. Once the chain was full, the slot replaced its waiting
MISSED with the next one that did not follow it.

A MISSED now also carries, in 12 new bits (the message is 46 bits wide), the number of new
time bases that follow its run. Each of them but the last missed occasions 0 up to a count
in offset bits 22:16, less one, and the last occasions 0 up to a tail count in offset bits
15:8, less one. In the slot a missed occasion joins the run, the last time base's
occasions, or, as occasion 0 of a new time base, a run, one new time base, or new time
bases whose last missed as many occasions as each one before it. The sequencer's holding
queue and occasion queue carry the field; a MISSED that follows an entry's run (with no new
time bases and no skip flag) joins it and brings its own. The MISSED state reports the
run, then each new time base's occasions from 0.

The first version (commit 702a104) let only time bases that missed occasion 0 alone join;
time bases written more than a period apart, which pass occasions 0 and 1, still needed a
message each. Commit 9ab9e65 added the count of each new time base.

============================================ ==================================================
test                                         release 3.3's RTL, 702a104's, the present RTL
============================================ ==================================================
``time_base_tb`` ``twelve``: 12 time bases   fails (four of group 0's occasion 0s and five of
3.25 us apart, REF 200 samples ahead         group 1's lost), passes, passes; 12 lanes passes
``two``: 9.4 us apart, REF 30 samples        fails, fails (``group 0: report 32 is of occasion
ahead, each passing occasions 0 and 1        2, expected 0``), passes (10 time bases; 5 at 12
                                             lanes)
``fastest``: the documented writes as fast   fails (52 of group 0's 430 boundaries reported),
as the ring carries them                     passes, passes (386 time bases; 191 at 12 lanes)
``minimal``: only REF_LO and REF_HI, as      fails (52 of 473), passes, passes (429; 213 at
fast                                         12 lanes)
placer bench, restart phases                 new; fails on 702a104's ``window_control.v``, whose
                                             messages carry no count for each new time base
                                             (``the MISSEDs gave occasions '{'h0, 'h0, 'h0, 'h1,
                                             'h2}``)
sequencer bench, ``time_base_trains``        new; three mutants of the joins and the stepping
                                             fail it
============================================ ==================================================

A message keeps any number of new time bases only where each starts at occasion 0. One
whose REF lies behind the sample count starts later, after the boundaries that the skip
passes, and needs a message of its own. ``make check-time-bases-behind`` writes twelve
such time bases, each starting at occasion 1, and loses four of group 0's and five of
group 1's (``group 0: report 24 is of occasion 2, expected 1``). It is listed in
``tb/pending`` with the derivative's run. Keeping every new time base's first occasion,
which legal input chooses, would take 8 bits for each: the ``minimal`` run starts 429 of
them in one wait, about 3,400 bits a group, against the block's 10,127 registers. The
interface's section Reports states when a group needs another run and that more runs than
it keeps lose reports.

Outline
-------

The logic adds 1,205 cells and no register: the floorplan's sizing report gives 58,720
cells, 10,127 flops and 8,869.5 um2 of scan-mapped cells (release 3.3: 57,535 cells, 9,899
registers). The 53% rule's 3:2 height now rounds to 66 steps rather than 65, so the core is
211.842 x 142.560 um, 3,923 sites by 528 rows, ratio 1.486, and the die 216.162 x 146.880 um
(31,749.9 um2, inside the goal of 30,850 to 32,400). The west pins keep their order, the
tap and strobe pins 1.104 um further north, and the top takes a new abstract
(*Auklet-RLM integration notes*, section Deliverables, with the port arcs that change).
The planted fault ``stale_view`` was written against the new abstract.

The trial top's floorplan stopped on the taller block: ``VDD pin of the block at x 338.48
um has no strap of the top at both ends``. The grid builder starts an M9 strap beyond the
block at its first M8 strap of the net, and north of the block the VDD straps then ended
where they began, at the last M8 strap before the core's edge, and were dropped. The top's
M9 straps now run to the die's edges, and all 40 pins land.

The block
---------

The first layout of the new RTL (``make gds`` on 9ab9e65's inputs) gave, in the recorded
run of 3171808's tree, **SIGNOFF PASS** with 30 passed (setup +35.9 ps, hold +14.6 ps,
110.1 mW). At the trial top, though, ``make check-flat-timing`` failed: the model read
fe_stream[2]'s hold 5.4 ps above flat timing (+347.0 against +341.6 ps at SS, in all three
modes), over the 5 ps that it allows. The placement stage had kept, as fe_stream[2]'s port
buffer, a repair buffer 78 um inside the block, and the model took those 78 um of wire as a
lumped load. A port's one buffer now counts only within 10 um of its pin (commit a4dac62),
and the block and the derivative were laid out again from placement.

The flow's own figures after the finish stage were +34.5 ps of setup at SS and +14.1 ps of
hold at FF, with 0 router violations. The recorded run of the working tree at commit
a5e1ff7 (``signoff run signoff/auklet_rlm.toml --record``) gave **SIGNOFF PASS**, 30
passed, with frozen, antenna, levels and record not applicable and all 11 planted faults
caught.

========================== ================== ==================
figure                     release 3.3        release 3.4
========================== ================== ==================
setup, worst (SS)          +36.8 ps           +36.6 ps (capture)
hold, worst (FF)           +15.3 ps           +14.7 ps (shift)
power, workload at SS      109.5 mW           109.7 mW
IR drop, VDD / VSS         0.85% / 0.84%      1.29% / 0.95%
insertion, largest         309.3 ps           307.2 ps
skew, largest              30.5 ps            29.8 ps
hold cells                 2,795              3,250
SLVT share                 17.9%              19.6%
narrowest controller phase 47.59%             47.60%
line / branch coverage     99.40% / 99.25%    98.60% / 97.90%
mutants caught             27 of 30, 18 of 20 27 of 30, 15 of 20
scan_en tree, largest      862.6 ps           1,190.8 ps
========================== ================== ==================

DRC ran on 66 of 330 windows. The VDD drop, 8.12 mV at a lane's product register in the
south-west of the lane field, is within the block's 1.5%; release 3.3's was 5.35 mV. The
coverage fell because the locked bench writes no new time base while messages wait, so it
reaches none of the joins that carry them; the unit benches and ``time_base_tb`` do. The
control draw's survivors are 93 and 96 (release 3.3's 93 and 95) and three new ones in the
placer's slot: 99 and 101 fail the placer bench on copies of the RTL with the change in one
slot, and 95 changes only what a stall that the interface lets lose reports loses
(``tb/README.rst``, section Surviving mutants). The throughput is unchanged: 22,593 clk_dsp
cycles a cell, 22 passes, 1,027 a pass.

Every own check passed but the listed ``check-time-bases-behind``: floorplan and sizing,
four-state reset on the RTL, synthesized, placed and final netlists, the scan shift through
8 chains of 448 to 1,562 flops, the clock-tree report, the memory gates on the RTL and the
final netlist, the clock controllers on the RTL and a synthesized netlist, the controller
acceptance at SS and FF (48 captures each, exact; 6 timing-check violations at SS, all on
synchronizer first stages in captures, and 22 at FF: one such, and 21 pulse-width checks at
clock pins 0.14 to 0.19 ns after test_mode falls at the return to func, where the bench's
sequence lets the mode multiplexers cut a fast pulse while the resets are held), the views
check, the west-edge pin order, the 255-declaration run, the power split, the scan enable
budget and ``check-time-bases``.

The trial top
-------------

The trial top reads the new views, and its flow ran again from synthesis on each. Its
recorded runs, in order:

============================== ================================================================
layout                         recorded run
============================== ================================================================
3171808's views, margin 10 ps  27 passed; ``ir`` failed, since ``signoff/trial_top_power.toml``
                               still placed its points on release 3.3's straps (written again
                               by ``make trial-power``); hold +6.2 ps at the host slice's
                               eph_data[56] in shift at FF, under release 3.3's +6.7 ps
hold margin 16 ps              27 passed; ``electrical`` failed on three pins, an INVx1 driving
                               two max-length repeaters 67 and 72 um away (338.5 ps of slew
                               against 320 ps); hold +13.7 ps
design repair after the hold   **SIGNOFF PASS**, 28 passed, hold +13.2 ps
cells, slew margin 10%
a5e1ff7's views (port buffers  **SIGNOFF PASS**, 28 passed (working tree at cb7a2a8)
beside their pins)
============================== ================================================================

On that last layout, the figures: setup +121.3 ps (capture, SS) and hold +12.5 ps (shift,
FF) by the models, 110.4 mW, IR 0.99% / 0.80% from bumps 72 um apart, DRC on 152 of 760
windows, the top's own modules at 100% of lines and branches, mutants 29 of 30 and 20 of
20. The flat timing (``make check-flat-timing`` in the release run, on sign-off's
parasitics of these layouts) passes in every mode at SS and FF: setup +38.8 ps inside the
block, hold +12.3 ps at the east slice's eph_data[54] in shift at FF (release 3.3: +7.1
ps, under the plan's +12 ps), and the models lie at most 1.9 ps above flat hold
(win_strobe) and 0.4 ps above flat setup (rpt_ pins) at every pin group of the tap, strobe,
east and ring ports. On 3171808's views the same check had failed on fe_stream[2] (5.4
ps), the cause of the block's new layout. The insertion from the top's pins is at most
337.8 ps (dsp tree, shift, SS; release 3.3: 339.9 ps) and the flat skew 32.4 ps (clk_dsp,
capture, SS). The top's scan shift, four-state reset, planted faults and the flat timing's
failing inputs passed.

The derivative
--------------

The derivative ran the same flow at 12 lanes: 75,875 cells after synthesis, 11,428.6 um2 of
scan-mapped cells, a core of 228.582 x 153.360 um and a die of 232.902 x 157.680 um
(36,724.0 um2, 1.4% over the 36,200 um2 that the plan gave at most; release 3.3's was 0.7%
over). The recorded run of its first layout (9ab9e65's inputs, the working tree at
c954f44) gave **SIGNOFF PASS**, 29 passed, setup +25.8 ps and hold +9.1 ps. It was laid out
again from placement with the port buffers beside their pins. The flow's own report after the finish
stage gave +26.3 ps of setup at SS and +14.3 ps of hold at FF, with 0 router violations.

The recorded run of the working tree at commit cb7a2a8 gave **SIGNOFF PASS**, 29 passed:
setup +27.1 ps (capture, SS), hold +8.5 ps (shift, FF; release 3.3: +8.7 ps, under the
plan's +12 ps in both), 123.8 mW, IR 0.96% / 0.93%, DRC on 77 of 384 windows, coverage
98.60% of lines and 97.90% of branches at 12 lanes, mutants 27 of 30 and 15 of 20 with the
block's survivors, and all 5 planted faults caught. Every own check passed but the listed
``check-time-bases-behind``: floorplan and sizing, four-state reset on four netlists, the
scan shift through 8 chains of 448 to 1,716 flops, the clock-tree report (insertion at most
335.5 ps, skew 36.9 ps), the memory gates on the RTL and the final netlist, the acceptance
at SS and FF (48 captures each, exact, narrowest phase 47.37%; 4 violations at SS, all on
synchronizer first stages, and none at FF), the scan enable budget and
``check-time-bases``. The final netlist has 3,455 hold cells, under the plan's 3,800
(release 3.3: 3,838), and an SLVT share of 22.8%.

Sign-off lines
--------------

The last lines of the three recorded runs::

    SIGNOFF PASS auklet_rlm: 30 passed; not applicable: frozen, antenna, levels, record
    figures: bench_cell_cycles=22593 bench_lag_passes=22 synth_cells=58720 die_area_um2=31750
      core_area_um2=30200 cell_area_um2=9675.8 power_mw=109.66 period_ns=0.7143
      setup_slack_ns=0.036649 hold_slack_ns=0.014659 cycles_per_lag_pass=1027
    SIGNOFF PASS auklet_rlm_l12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_cell_cycles=11358 bench_lag_passes=11 synth_cells=75875 die_area_um2=36724
      cell_area_um2=12465 power_mw=123.8 setup_slack_ns=0.027056 hold_slack_ns=0.008469
    SIGNOFF PASS auklet_trial_top: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record
    figures: synth_cells=1125 die_area_um2=70896 cell_area_um2=240.22 power_mw=110.41
      setup_slack_ns=0.12127 hold_slack_ns=0.012487

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit a03fcef, in its own
folder beside the project so that the lock was judged, with an empty build folder, took
103 min 20 s. The flow rebuilt the block's, the trial top's and the derivative's finished
DEFs byte for byte (50a59b3d..., 76da2e05... and c7f2715a...)::

    SIGNOFF PASS auklet_rlm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS auklet_trial_top: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS auklet_rlm_l12: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record checks passed 18 of 18, 15 of 15 and 18 of 18. Every own check passed but the
listed ``check-time-bases-behind`` at 6 and 12 lanes, so the command exited with 2 on that
run alone.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed 23 steps on commit a03fcef in
14 min 3 s and on commit 0a480b2 (the sequencer bench's shared start and end) in 21 min
17 s, among them ``check-time-bases`` and ``l12-check-time-bases``. Both ran beside the
release run, on the same machine; the second met its sign-off stages, so its time is the
longer. The later commits change documents only.

Not run
-------

* The fault's input with a reference behind the count (``check-time-bases-behind``) fails,
  as listed; inputs that mix time bases of different counts beyond the message path's
  seven runs were not simulated beyond the unit benches.
* A stall of about 1,500 boundaries was not simulated (about 1.6 ms).
* DRC ran on the sign-off command's samples of the windows, not on the whole die.
