Coverage and mutants of the twelve-lane derivative
==================================================

The derivative ``auklet_rlm_l12`` is the block's RTL with ``AUKLET_LAG_LANES`` set to 12 by
its design file, judged by the locked top-level bench with ``+lag_lanes=12`` in the
workload run. We ran sign-off's function checks on it once, on four jobs::

   signoff run signoff/auklet_rlm_l12.toml --only lock,design,bench,coverage,mutants -j 4

The run started from commit 50e5421 with the lane define in ``rtl/auklet_rlm.v`` not yet
committed and the derivative's design file and configuration not yet in the repository.
All three were committed unchanged in 0ac77c0 while the run went on (the same SHA-256 for
each file), so the run's RTL, bench, design file and configuration are those of commit
0ac77c0. The next commit, 5639c7c, changed only the layout flow.

Results
-------

Sign-off's summary::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        18 of 18 items passed, 156 s
   PASS  coverage     6 of 6 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 466 s
   figures: bench_cell_cycles=11358 bench_lag_passes=11
   SIGNOFF PARTIAL auklet_rlm_l12 (not signed off): 5 passed; not run: gatesim, ...

The twelve runs took 24.8 s of simulation together, under the bench's 40 s. The six-lane
column is the block's last whole sign-off run, as recorded in *Release 3.1: the hand-off
proven at a trial top*.

=============================== ============================ ============================
item                            six lanes, release 3.1       twelve lanes, this run
=============================== ============================ ============================
bench runs                      12 of 12 pass                12 of 12 pass
cycles a cell                   22,593 (22 passes)           11,358 (11 passes)
lines (bar 90%)                 1,479 of 1,482, 99.80%       1,479 of 1,482, 99.80%
branches (bar 90%)              913 of 918, 99.46%           913 of 918, 99.46%
mutants, all modules (bar 26)   27 of 30                     27 of 30
mutants, control logic (bar 14) 19 of 20                     19 of 20
survivors                       7, 8, 15, 93                 7, 8, 15, 93
=============================== ============================ ============================

Coverage
--------

The three exclusions of the block's configuration, carried into the derivative's, still
match what they name (the correlator's launch in flight, 4 points; the sequencer's
``RELEASE`` with a release in flight, 2 points; the result stage's defaults, 2 points).
What stays unreached is the same as at six lanes:

====================== ======== ==============================================================
place                  kind     what
====================== ======== ==============================================================
``sequencer.v:268``    branch   a missed occasion merged into its run while the queue moves up
``sequencer.v:421``    branch   the reference read waiting behind a prediction read
``sequencer.v:441``    branch   ``WORD1_READ`` without its grant
``sequencer.v:472``    line     case default of an unused state code (two lines)
``sequencer.v:739``    line     case default for an event kind that the placer never sends
====================== ======== ==============================================================

The testbench page (*Top-level testbench*, section Coverage) gives 915 of 918 branches,
with lines 268 and 421 reached by the ``missed_run`` and ``read_order`` scenarios, which
are timed to the clk_dsp cycle. That figure is from clk_dsp at 800 ps. Release 2.2 at
800 ps still gave 99.67%, and release 3.0, with the same RTL at 714.3 ps, 99.46%, so the
two branches were lost at six lanes between those runs, not with the lane count.

Mutants
-------

The draw comes from each expression's text, so it is the block's draw but for the lanes.
Two of the 30 lie in lanes that the block does not have (``booth_product.v:58`` in lane 11
and ``lag_lane.v:74`` in lane 8, where the block's draw had lane 3's ``booth_product.v:58``
and lane 4's ``lag_lane.v:63``), and both are caught by the capture run. Mutant 27, the
reset value of a synchronizer stage, was proved equivalent and replaced, as at six lanes.

The four survivors have the block's places and changes, so no survivor is new at twelve
lanes:

=== ===================== ===================================================================
no. place                 change
=== ===================== ===================================================================
7   ``nco.v:37``          one carry term of the frequency add of ``u_nco`` stuck at 0
8   ``sinr_unit.v:152``   ``read_antenna != 2'd0`` stuck at 1, so the energy memory is also
                          read on the lags of antenna 0
15  ``derotator.v:213``   ``out_valid`` set instead of cleared by reset and by the abort clear
93  ``sinr_result.v:139`` ``negative`` loaded in every state but ``SINR_START``
=== ===================== ===================================================================

The testbench page (section Surviving mutants) explains each one for every lane count from
6 to 12, and at twelve lanes its bounds still hold. The window sample count stays below 400
for mutant 7, and the next lag of antenna 3 comes about 8,500 cycles after a result stage
starts for mutant 93 (three antennas of about 2,840 cycles each).

To see how far the unit benches already reach them, we applied each survivor by hand to a
copy of the RTL outside the repository and ran the benches at 12 lanes, in the project's
simulator as ``make unit-tests`` runs them. The unchanged copy passed all three benches.

======== ==================== ==================== ======================================
mutant   correlator bench     derotator bench      SINR unit bench
======== ==================== ==================== ======================================
7        passes               passes               --
8        --                   --                   fails: energy read of lag 0 on
                                                   antenna 0
15       fails: busy still    fails: 1,645 outputs --
         high after reset     for 1,640 samples
93       --                   --                   passes
======== ==================== ==================== ======================================

Sign-off counts only the top-level bench, so 8 and 15 stay survivors there although the
unit benches catch them. 7 and 93 change no output that any bench can reach, for the
reasons on the testbench page. No bench was changed.

Not run
-------

Gate-level simulation, the planted faults (among them ``energy_even_distance_bench`` at 12
lanes) and every check after the RTL were not run, and ``make unit-tests`` was not run,
since no unit bench changed. The six-lane figures were not measured again here.
