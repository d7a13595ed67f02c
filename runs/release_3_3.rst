Release 3.3: the sequencer's report path repaired again, laid out once
=======================================================================

Release 3.3 mends two faults of the sequencer's report path that release 3.2 left, and
takes the locked ``missed_run`` case written under the present prediction rule. The RTL
change reaches every level. The mend adds logic, so the specification's 53% rule sizes a
wider core, and the block, the trial top and the twelve-lane derivative were laid out again
from synthesis in one run each. An ECO was not tried: the mend adds 949 cells and 236
registers to the block. Figures name their run. The block's and the trial top's are the
recorded sign-off runs of the working tree at commit cb600e3, and the derivative's that
of commit 5a03a88, on the layouts that ``make gds``, ``make trial-gds`` and ``make
l12-gds`` built from the inputs of commit 4685c26 (the trial top's with its die of commit
48d647e). The later commits change documents and checks only.

The faults
----------

Each fault has a test in the project's own benches that fails on release 3.2's RTL and
passes on release 3.3's.

================================ ======================================= ==========================================
fault                            cause and mend                          test, before and after
================================ ======================================= ==========================================
missed occasions were lost when  a MISSED that did not follow the held   ``time_base_tb`` (``make check-time-bases``,
two or more new time bases fell  one replaced the holding register when  at 6 and 12 lanes): four time bases lose
within one occasion              that could neither merge nor find a     one occasion 0 in group 0 and two in group
                                 queue entry, because the event          1 before (two and one at 12 lanes), none
                                 handshake took every message at once;   after; the sequencer bench's
                                 the sequencer now takes a message only  ``time_base_restarts``: 23 occasions lost
                                 once it has a place, each group holds   before, none after; the placer bench's
                                 four in a holding queue whose tail      join phase: "the messages covered
                                 joins a following MISSED, and the       occasions up to 5, expected 11" before,
                                 placer's slot joins missed occasions    6, 7 and 8 to 11 after
                                 while its sender waits
the datapath stopped with one    the space rule asked report_free >      ``measured_while_held`` for occasions 44
report entry free, so a stall    reserved for every command, but from    to 47 ("report queue filled"): "report
cost an occasion after three     antenna 1 on the current cell is        queue holds 3 reports of occasions 44 to
reports, not four                already in flight; antennas 1 to 3 now  47 with rpt_ready low, expected 4" before,
                                 need report_free >= reserved            4 after
================================ ======================================= ==========================================

A MISSED now carries the number of occasions of its run in offset bits 7:0, and a group's
holding queue keeps, beside its entries, whether its tail is a MISSED, the occasion that
would follow it and the room left in its count. A join or a take then reads no entry and
does not wait for the head's move in the same cycle. The first version compared the tail
entry itself and put the intake on the worst clk_dsp path before repair (-93.3 ps at
synthesis, ``hold_count`` through the tail's add and compare to the write of the holding
entries).

No finite store holds the runs of any number of time bases: the tap and the ring have no
ready, so a new time base's occasions must be kept, as a run of their own, for as long
as the group waits. Each group now keeps seven runs or window-full messages besides the
occasion queue (four in its holding queue, one in the receiver, one in the placer's sender
and one in its slot). A wait holds at most a window-full message and one run before the
first ``REF_HI`` write, and each write adds one run, so five writes in one wait lose
nothing. The interface's section Reports gives the loss cases that remain: a stall of
about 1,500 boundaries of one group (seven runs of up to 255 occasions, where release 3.2
lost after 255), a ``REF_HI`` write while cells are enabled, and a sixth ``REF_HI`` write
before the missed occasions from before the first are reported. ``time_base_tb`` passes
with four, five and six time bases at both lane counts and loses one of group 1's runs
with eight. That run is ``make check-time-bases-eight``, listed in ``tb/pending``.

The locked case ``missed_run`` now has the reference model's files (period 5,350 samples,
lead 3,561). The model's test no longer lists it as stale, the case table's run length is
22,292 clk_smp and 74,759 clk_dsp cycles, and the derivative's seven pending rows that the
old case caused are gone. The derivative's bench passes it, and its coverage, mutants and
planted faults are judged again.

Outline
-------

Synthesis gives 57,535 cells, 9,899 registers and 8,727.3 um2 of scan-mapped cells
(release 3.2: 56,586 cells and 9,663 registers). The 53% rule sizes the core at 213.192 x
140.400 um, 3,948 sites by 520 rows (release 3.0 to 3.2: 210.438 um wide), with a ratio of
1.518 and a die of 217.512 x 144.720 um (31,478.3 um2, inside the goal of 30,850 to 32,400).
The height, the west pins and their order are release 3.0's, and the other pins move east
with the wider core, so the top takes a new abstract.

Three things stopped the first pass, and each was fixed at its cause:

* The floorplan stopped on the spare cells' reach: on the first repaired netlist the 8 x 6
  grid's tiles grew to 26.7 um, the cluster of the tile under the north replica memory
  stood 7 um off its tile's centre, and a row site at (110.43, 118.94) um lay 23.8 um from
  the nearest cluster, over the 20 um limit. Tiles of at most 26 um give a 9 x 6 grid whose
  farthest site lies 16.8 um from a cluster (19.2 um on the derivative). The spare count
  stays 1% of the netlist, 575 cells in 54 clusters of 10 or 11.
* The sizing check held the ratio to 1.45 to 1.51 and the floorplan check to at most 1.51,
  narrower than the specification's rule, which rounds the height to the nearest 2.16 um
  step: 65 steps give 1.518, and 66 would give 1.473. The checks now hold the height to
  the nearest step and the ratio to what half a step allows (1.5235 at 140.4 um), and a
  core held at 64 steps (ratio 1.566) fails both.
* The trial top's floorplan stopped because the wider block left the front end's fence
  99.95 um from it, under the 100 um that the top keeps. Its die is now 3 um wider (373 um
  set, 372.978 um made), so the block stands where it stood, at x = 124.992 um.

The block
---------

The flow's own figures after the finish stage were +34.8 ps of setup at SS and +15.9 ps
of hold at FF, with 0 router violations, and the ECO stage added 1,939 hold buffers. The
first whole sign-off run of this layout (``make signoff SIGNOFF_FLAGS=--record``) gave
SIGNOFF FAIL with 29 passed: the planted fault ``stale_view`` no longer applied to the new
abstract (``1 out of 1 hunk FAILED``), so ``faults`` stopped. The patch now moves the new
clk_dsp pin, at x = 108.72 um, and the recorded run gave **SIGNOFF PASS**, 30 passed, with
frozen, antenna, levels and record not applicable and all 11 planted faults caught.

========================== ================== ==================
figure                     release 3.2        release 3.3
========================== ================== ==================
setup, worst (SS)          +34.5 ps           +36.8 ps
hold, worst (FF)           +14.9 ps           +15.3 ps
power, workload at SS      108.3 mW           109.5 mW
IR drop, VDD / VSS         1.23% / 0.94%      0.85% / 0.84%
insertion, largest         318.9 ps           309.3 ps
skew, largest              34.7 ps            30.5 ps
hold cells                 2,808              2,795
SLVT share                 15.3%              17.9%
narrowest controller phase 47.58%             47.59%
line / branch coverage     99.59% / 99.35%    99.40% / 99.25%
mutants caught             27 of 30, 19 of 20 27 of 30, 18 of 20
scan_en tree, largest      1,362 ps           862.6 ps
========================== ================== ==================

DRC ran on 66 of 330 windows. The survivors are 7, 8, 15, 95 (the sign load that earlier
draws numbered 93 and 94) and the new 93, the placer's join held at 0, which only a waiting
sender reaches; the placer bench's join phase and ``time_base_tb`` with six time bases
catch it (``tb/README.rst``, section Surviving mutants). The line coverage fell from
99.59% to 99.40% because the locked bench reaches no message that waits for a place.

Every own check passed but the listed ``check-time-bases-eight``: floorplan and sizing
(after the checks' ratio fix), four-state reset on the RTL, synthesized, placed and final
netlists, the scan shift through 8 chains of 448 to 1,514 flops, the clock-tree report, the
memory gates on the RTL and the final netlist, the clock controllers on the RTL and a
synthesized netlist, the controller acceptance at SS and FF (48 captures each, exact; 3
and 1 timing-check violations, all on synchronizer first stages in capture), the views
check, the west-edge pin order, the 255-declaration run, the power split, the scan enable
budget and ``check-time-bases``.

The trial top
-------------

The trial top's floorplan stopped first, on the front end's reach, and its die is now 3 um
wider. It reads the new views, and its flow ran again from synthesis with 0 router
violations. The first whole run's ``levels`` failed only because the block's run had
failed. The recorded run gave **SIGNOFF PASS**, 28 passed, with ``levels`` passing on the
block's run: setup +56.7 ps and hold +6.7 ps by the models, 110.3 mW, IR 0.84%, DRC on 152
of 760 windows. The flat timing passes in every mode at SS and FF: setup +38.8 ps inside
the block, hold +7.1 ps at the east slice in shift at FF, and the models lie within 0.3 ps
of flat hold and 0.4 ps of flat setup above it at every pin group of the tap, strobe, east
and ring ports. The insertion from the top's pins is at most 339.9 ps (dsp tree, shift,
SS), and the top's scan shift, four-state reset and planted faults passed. The hold slack
is under the plan's +12 ps, as the derivative's is.

The derivative
--------------

The derivative ran the same flow at 12 lanes: 74,887 cells after synthesis, 11,297.5 um2
of scan-mapped cells, a core of 226.962 x 153.360 um (568 rows, one height step more than
release 3.2's 151.200 um) and a die of 231.282 x 157.680 um (36,468.5 um2, 0.7% over the
36,200 um2 that the plan gave at most). The flow's own report after the finish stage gave
+27.5 ps of setup at SS and +12.1 ps of hold at FF, with 0 router violations, and the ECO
stage added 2,332 hold buffers.

Its recorded run gave **SIGNOFF PASS**, 29 passed, the first without a listed item: the
locked ``missed_run`` case passes, the bench and the gate-level runs pass, coverage counts
99.40% of lines and 99.25% of branches at 12 lanes, mutants 27 of 30 and 18 of 20 with the
block's survivors, and all 5 planted faults are caught. Setup +28.5 ps (capture, SS), hold
+8.7 ps (shift, FF, under the plan's +12 ps), 122.8 mW, IR 0.73% / 0.79%, DRC on 77 of 384
windows. Every own check passed but the listed ``check-time-bases-eight``: floorplan and
sizing, four-state reset on four netlists, the scan shift through 8 chains of 448 to 1,686
flops, the clock-tree report (insertion at most 338.1 ps, skew 36.9 ps), the memory gates
on the RTL and the final netlist, the acceptance at SS and FF (48 captures each, exact,
narrowest phase 47.48%), the scan enable budget and ``check-time-bases``. The final netlist
has 3,838 hold cells, over the plan's 3,800, and an SLVT share of 21.8%.

Sign-off lines
--------------

The last lines of the three recorded runs::

    SIGNOFF PASS auklet_rlm: 30 passed; not applicable: frozen, antenna, levels, record
    figures: bench_cell_cycles=22593 bench_lag_passes=22 synth_cells=57535 die_area_um2=31478
      core_area_um2=29932 cell_area_um2=9464.3 power_mw=109.51 period_ns=0.7143
      setup_slack_ns=0.036812 hold_slack_ns=0.015334 cycles_per_lag_pass=1027
    SIGNOFF PASS auklet_trial_top: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record
    figures: synth_cells=1126 die_area_um2=70896 cell_area_um2=247.17 power_mw=110.28
      setup_slack_ns=0.056656 hold_slack_ns=0.006733
    SIGNOFF PASS auklet_rlm_l12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_cell_cycles=11358 bench_lag_passes=11 synth_cells=74887 die_area_um2=36469
      cell_area_um2=12339 power_mw=122.76 setup_slack_ns=0.028507 hold_slack_ns=0.008665

The block's planted faults after the new patch::

    PASS  faults       11 of 11 items passed, 258 s
      stale_view pass caught by rebuilt:views/auklet_rlm.lef: differs from build/handoff/auklet_rlm.lef

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 01144be, in its own
folder beside the project so that the lock was judged, with an empty build folder, took
97 min 13 s. The flow rebuilt the block's, the trial top's and the derivative's finished
DEFs byte for byte (1386f5d3..., 1cfadc7d... and 895d4e77...)::

    SIGNOFF PASS auklet_rlm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS auklet_trial_top: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS auklet_rlm_l12: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record checks passed 18 of 18, 15 of 15 and 18 of 18. Every own check passed but the
listed ``check-time-bases-eight`` at 6 and 12 lanes, so the command exited with 2 on that
run alone.

CI
--

``.ci/run`` on a clean clone of commit cb600e3 with an empty HOME passed 23 steps in
13 min 19 s, among them ``check-time-bases`` and ``l12-check-time-bases``, and on a clean
clone of 2a603ac, after the release run, 23 steps in 14 min 19 s.

Not run
-------

* No top-level scenario of the reference model covers new time bases, because the model
  has no clock on the clk_dsp side, so ``time_base_tb`` checks the occasion numbers of the
  reference cells' reports against its own count of boundaries, not the reports' bits.
* A stall of about 1,500 boundaries was not simulated (about 1.6 ms).
* DRC ran on the sign-off command's samples of the windows, not on the whole die.
