Release 3.2: the sequencer and ring-node repair, laid out once
==============================================================

Release 3.2 mends four faults of the RTL and applies the specification's scan_en budget
by a check. The RTL change reaches every level, so the block, the trial top and the
twelve-lane derivative were laid out again from synthesis in one run each, with the
block's outline, pins and pin order kept by the flow as they were. Figures name their
run. The block's and the trial top's are the recorded sign-off runs of the working tree
at commit 97c238a (the layout of commit a3ae700, whose RTL and flow inputs the later
commits do not change), and the derivative's the recorded run of the same layout inputs.

The faults
----------

Each fault has a test in the project's own unit bench that fails on the RTL before its
mend and passes after it.

================================ ======================================= ==========================================
fault                            cause and mend                          test, before and after
================================ ======================================= ==========================================
a report stall cost the next     the prediction waited for the group's   ``predict_behind_queued_reports``:
occasion with the report queue   reports to be taken at the port; it now occasions 41 and 42 missed before, measured
far from full                    waits for them to be written into the   behind one queued report after
                                 queue, and the space rule alone stops
                                 the datapath once the queue is full
``rst_ring_n`` dropped the       the configuration receivers' data       ``ring_node_tb``: 198 errors before
occasion whose window was        registers took the ring reset, and an   (copies cleared in the reset, an update
filling                          update pulse ended the time base at     during it), 0 after, with a reset swept
                                 once; ``handshake_rx`` has a data reset over 96 points of a transfer
                                 of its own, the copies keep their
                                 values until the reset values arrive,
                                 and the early pulse is gone
a missed report followed the     the reference check was made on         ``missed_taken_configuration``, both
reference cell at arrival and    arrival and the cells at the take; both directions
the cells at the take            are now judged at the take
missed occasions of a new time   a holding register was overwritten by   ``new_time_base_behind`` (two
base were lost with both groups  its group's next message, and only      configurations) and ``missed_flood``: 21,
busy                             group 0's could be queued while it was  12 and 30 occasions lost before, none after
                                 set; a following MISSED now joins the
                                 held one, and group 1 is served while
                                 group 0's can not move
================================ ======================================= ==========================================

The reference model and the top-level bench's placer model held the old prediction rule.
Both now miss an occasion for a stall only while the group's reports can not all be in
the queue, and the bench's backpressure run counts 3 measured and 39 missed reports after
its first stall (45 before) and 39 after its second (42), with the same link states.

Two cases still lose messages or fail, and are listed in ``tb/pending``:

* Four time bases within one occasion leave eleven missed messages waiting, and the
  sequencer keeps six (four queue entries and a holding register a group). The unit
  bench's ``time_base_restarts`` case (``make check-sequencer-time-bases``) fails with 23
  lost occasions. The interface's section Reports now names the case: a second ``REF_HI``
  write before the missed occasions from before the first have been reported can lose
  missed reports.
* The locked case ``missed_run`` was made with the old rule's timing. At 12 lanes group 0's
  cell is written into the report queue about 1 us before boundary 1, so the derivative now
  places occasion 1, which the case expects missed::

      [147597.186 ns] ERROR win_strobe[0] with no window opening
      [519798.109 ns] ERROR 4 reports after 114.3 us, expected 5

  The six-lane block passes it. The model's regenerated case moves boundary 1 ahead of any
  lane count's cell and passes at 6 and 12 lanes; ``model/test_rlm_model.py`` lists the
  committed case as stale.

Scan enable
-----------

Every mode fixes scan_en by case analysis, so no sign-off path covered the
specification's row for the test ports. ``make check-scan-enable`` times scan_en from its
pin to every scan flop, clock-gate test enable and clock controller of the finished
layout, from a change 2.5 ns after the mean arrival of tck_scan, against the edge or
first capture pulse that uses it (specification, section Timing plan). On release 3.0's
layout, rebuilt here byte for byte first, it passed with a tree of at most 1,281.8 ps; a
change moved to 5.3 ns failed it with 3 misses, and a database with 19 scan enables cut
off the tree failed it with 19. On this layout:

======================= ===== ====================== ============ ========== ===========
class                   pins  deadline               arrival (ps) slack (ps) hold FF (ps)
======================= ===== ====================== ============ ========== ===========
controller selects      2     falling tck_scan edge  2,893.6      1,826.9    5,153.2
controller gates        2     next tck_scan edge     3,982.2      5,701.7    263.0
scan flops, clk_dsp     7,689 first clk_dsp pulse    4,171.8      2,594.9    39.8
scan flops, clk_smp     1,514 first clk_smp pulse    4,160.9      3,505.0    109.9
scan flops, clk_ring    448   next tck_scan edge     4,089.0      5,775.4    133.3
clock gates, clk_dsp    12    first clk_dsp pulse    3,826.9      2,949.7    101.5
======================= ===== ====================== ============ ========== ===========

The block
---------

Synthesis gives 56,586 cells and 9,663 registers (release 3.0: 56,749 and 9,672), fewer
because the report counters of the old prediction rule and the ring node's cleared-copy
pulse are gone. A first version of the ring-node mend kept separate copy registers behind
the receivers: 527 cells more, and the floorplan stopped with a row site 23.8 um from the
nearest spare cluster, over the 20 um limit. The version with a data reset in
``handshake_rx`` adds no register, and the outline is release 3.0's (core 210.438 x
140.400 um, die 31,079.8 um2), so the abstract in ``views/`` is byte for byte the same.

========================== ================== ==================
figure                     release 3.0        release 3.2
========================== ================== ==================
setup, worst (SS)          +34.1 ps           +34.5 ps
hold, worst (FF)           +15.0 ps           +14.9 ps
power, workload at SS      109.2 mW           108.3 mW
IR drop, VDD / VSS         1.25% / 0.89%      1.23% / 0.94%
insertion, largest         311.3 ps           318.9 ps
skew, largest              30.9 ps            34.7 ps
hold cells                 2,693              2,808
SLVT share                 16.5%              15.3%
narrowest controller phase 47.39%             47.58%
line / branch coverage     99.80% / 99.46%    99.59% / 99.35%
mutants caught             27 of 30, 19 of 20 27 of 30, 19 of 20
========================== ================== ==================

The flow's own figures after the finish stage were +27.7 ps of setup and +14.6 ps of hold,
with 0 router violations, and the ECO stage added 1,910 hold cells and 8 buffers.
Sign-off gave **SIGNOFF PASS**, 30 passed, with frozen, antenna, levels and record not
applicable (the frozen check of release 3.1 no longer applies, and the run was recorded).
DRC ran on 66 of 330 windows. The survivors are 7, 8, 15 and 94; 94 is the mutant that
earlier draws numbered 93 (``sinr_result.v:139``). The locked bench reaches neither the
joining of a held missed message nor the queue's merge in the cycle of a pop, which the
unit bench covers.

Every own check passed: floorplan and sizing, four-state reset on the RTL, synthesized,
placed and final netlists, the scan shift through 8 chains of 448 to 1,514 flops, the
SLVT share, the clock-tree report, the memory gates on the RTL and the final netlist,
the clock controllers on the RTL and a synthesized netlist, the controller acceptance at
SS and FF (48 captures each, exact; 6 and 4 timing-check violations, on synchronizer
first stages in capture and one at FF at the unknown start), the views check, the
west-edge pin order, the 255-declaration run and the scan enable budget.

The trial top
-------------

The trial top reads the new views, and its flow ran again from synthesis. Its recorded
run gave **SIGNOFF PASS**, 28 passed, with ``levels`` passing on the block's run: setup
+42.3 ps and hold +9.7 ps by the models, 109.1 mW, IR 0.83%, 0 router violations. The
flat timing passes in every mode at SS and FF: setup +38.8 ps inside the block, hold
+9.5 ps at the east slice in shift at FF, and the models within 1.9 ps of flat hold at
every pin group. The top's scan shift, four-state reset and planted faults passed.

The derivative
--------------

The derivative ran the same flow at 12 lanes: 73,932 cells after synthesis, a core of
227.556 x 151.200 um (die 36,061.4 um2, the outline by the specification's rule, 0.2 um
narrower than the first pass's), setup +24.9 ps and hold +14.9 ps after the finish stage.
Its recorded run passed timing, electrical, power, IR, DRC on 77 of 384 windows and LVS:
setup +32.1 ps, hold +9.5 ps (under the plan's +12 ps), 123.6 mW, IR 1.18%. It gave
SIGNOFF FAIL, 24 passed, with every failure from the locked case ``missed_run``::

    OPEN  bench        17 of 18 items passed
    OPEN  gatesim      22 of 24 items passed
    ERROR coverage     run test=cases,...missed_run... of auklet_rlm_tb does not pass
    ERROR mutants      with no mutant on, run test=cases,...missed_run... does not pass
    FAIL  faults       3 of 5 items passed
            fail late_window_strobe: no item of bench:run/test=cases,... went from pass to fail
            fail equal_window_compare: ... fails without the fault too, so it can catch nothing

The planted fault ``late_window_strobe`` also fails the workload run, which the
derivative's configuration now names for it; ``equal_window_compare`` is caught only by
the failing run. Coverage, mutants and that fault are listed in ``tb/pending`` beside the
bench and gate-level rows, and ``--only lock,bench,coverage,mutants,faults`` then gave
OPEN on those four groups, with late_window_strobe caught by the workload run (4 of 5
faults passed, the fifth listed). The memory gate checks on the RTL and the final netlist
run every bench run and fail on the same one, with no wrong pulse reported; they are
listed too. Every other own check passed: floorplan and sizing, four-state reset on four
netlists, the scan shift through 8 chains of 448 to 1,647 flops, the clock-tree report
(insertion at most 336.4 ps, skew 37.3 ps), the acceptance at SS and FF (48 captures each,
exact, narrowest phase 47.22%), 3,676 hold cells, SLVT 23.4% and the scan enable budget.

CI
--

``.ci/run`` on a clean clone of commit d48362e with an empty HOME passed 21 steps in
16 min 7 s, the derivative's bench step OPEN on its listed run, and on a clean clone of
67f9584, after the release run, 21 steps in 12 min 36 s.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit f43b70d, in its own
folder beside the project so that the lock was judged, with an empty build folder, took
90 min 16 s. The flow rebuilt the block's, the trial top's and the derivative's finished
DEFs byte for byte (d158c1f6..., e895dfd7... and 8609c0be...)::

    SIGNOFF PASS auklet_rlm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS auklet_trial_top: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF FAIL auklet_rlm_l12 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, faults

The block's record check passed 18 of 18 and the top's 15 of 15. The derivative's failures
are its listed items, which the release bars do not allow. Every own check passed but the
three listed ones: ``check-sequencer-time-bases`` and the derivative's memory gate checks
on the RTL and the final netlist.

Not run
-------

DRC is sampled. The space rule lets a cell stop after its first antenna with one free
entry, so at most three reports are made after ``rpt_ready`` falls where the interface
says four; this was found by the bench work for the first fault and is not changed here.
