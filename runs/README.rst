Runs
====

Each row is one run of the flow on the whole block, at SS with OCV and the
specification's uncertainty, with ideal clocks. Slack is the worst of the
three modes (``func`` and ``capture`` agree for clk_dsp), hold is the worst of
all clocks, overflow is that of the last global placement (not kept for the second run),
and area is the placed area of cells and memories. From the clock tree on, slack and hold are
at SS and FF with the stage's parasitics (extracted after routing), and DRC is the router's
violation count. Rows up to the first route ran on copies of the placed database; the later
ones are ``make gds`` runs.

======================== ========= ================ ======== ========= ======== ===== ===========
run                      stage     clk_dsp WNS (ps) TNS (ps) hold (ps) overflow DRC   area (um2)
======================== ========= ================ ======== ========= ======== ===== ===========
first grid               floorplan --               --       --        --       --    --
8 lanes, full adders     placement -177.5           -3,973   -6.8      0.098    --    15,287
8 lanes, gates, repair   placement +32.6            0        -6.6      --       --    16,239
8 lanes, full adders,    placement -0.3             -0.3     -6.8      0.099    --    15,296
repair
6 lanes, full adders     placement +8.0             0        -6.8      0.095    --    14,760
6 lanes, full adders,    placement +17.4            0        -6.8      0.095    --    14,771
repair
6 lanes, gates           placement +26.6            0        -6.7      0.100    --    15,455
6 lanes, gates, repair   placement +31.1            0        -6.7      0.100    --    15,439
trees from the pins      cts       +20.3            0        -82.5     --       --    15,741
trees at controllers     cts       +9.1             0        +10.0     --       --    15,827
first route              route     -5.8             -17.5    +5.0      0        0     15,940
gate trees first         route     +21.3            0        +5.1      0        0     15,824
memories in the tree     route     +23.2            0        +8.4      0        0     15,757
pin root buffers         finish    +25.8            0        +9.6      0        0     15,739
first whole sign-off     finish    +25.4            0        +9.1      0        0     15,795
straps at 10.8 um        finish    +29.3            0        +3.2      0        0     15,800
port buffers             finish    +23.8            0        +8.8      0        0     --
hold ECO                 eco       +26.3            0        +15.9     --       0     15,997
memory grid              finish    +24.1            0        +7.5      0        0     15,854
grid and ECO             finish    +24.1            0        +16.1     0        0     16,012
whole sign-off, 27f099c  sign-off  +30.3            0        +15.3     --       0     15,842
release, e84bb2b         sign-off  +30.3            0        +15.3     --       0     15,842
leaves at 24 sinks       finish    +24.3            0        +15.9     0        0     15,979
whole sign-off, 9220ca6  sign-off  +30.1            0        +15.2     --       0     15,810
release 1.0, 054010f     sign-off  +30.1            0        +15.2     --       0     15,810
1.0 rebuilt (054010f)    finish    +24.3            0        +15.9     --       0     15,979
frozen pins, no spares   finish    +24.3            0        +15.9     0        0     15,979
spare cells              finish    +30.1            0        +15.8     0        0     16,080
spare cells, slack group sign-off  +36.1            0        +15.3     --       0     15,911
whole sign-off, 93f59ec  sign-off  +37.4            0        +15.2     --       0     16,004
release 1.1, ae18506     sign-off  +37.4            0        +15.2     --       0     16,004
1.1 rebuilt (ae18506)    finish    +35.1            0        +15.8     --       0     16,004
metal fix on 1.1         finish    +35.1            0        +15.8     --       0     16,004
whole sign-off, 1a1a00c  sign-off  +38.5            0        +15.2     --       0     16,004
release 1.2, 6ca4b36     sign-off  +38.5            0        +15.2     --       0     16,004
1.2 rebuilt at 800 ps    sign-off  -47.4            -12,912  +15.2     --       0     16,004
1.2's RTL at 800 ps      finish    +17.9            0        +15.5     0        0     --
all but east inputs      sign-off  +30.8            0        +15.1     --       0     16,502
(e95ef00)
pipelined RTL (ce8c737)  finish    +35.5            0        +15.7     0        0     --
gates at their registers finish    +34.6            0        +15.7     0        0     16,478
whole sign-off, cb1791d  sign-off  +38.8            0        +15.2     --       0     16,308
test port trees sized    finish    +35.0            0        +15.7     0        0     --
whole sign-off, f0db4ca  sign-off  +39.7            0        +15.2     --       0     16,327
release 2.0, 37f59b6     sign-off  +39.7            0        +15.2     --       0     16,327
53% outline              placement +19.4            0        +19.2     0.095    --    16,179
53% outline, LVT trees   cts       +22.1            0        +10.0     --       --    --
SLVT trees               finish    +34.4            0        +15.6     0        0     16,499
whole sign-off, 26edf1b  sign-off  +36.5            0        +15.1     --       0     16,499
(faults error)
whole sign-off, a6c9e11  sign-off  +36.5            0        +15.1     --       0     16,499
release 2.1, d069c7b     sign-off  +36.5            0        +15.1     --       0     16,499
memory gates             finish    +29.3            0        +15.5     0        0     16,481
chains along the tree    finish    +33.7            0        +15.7     0        0     16,353
shift handshake holds    finish    +39.1            0        +15.2     0        0     16,377
write stage fenced       finish    +37.8            0        +15.9     0        0     16,363
write stage fenced,      sign-off  +44.3            0        +15.2     --       --    --
slack and electrical
memory gates unbuffered  route     --               --       --        0        3     --
M5 off memory pin edges  finish    +36.6            0        +15.8     0        0     16,327
whole sign-off, 67266f0  sign-off  +44.7            0        +15.1     --       0     16,327
(electrical fails)
test-port HB cells       sign-off  +44.8            0        +15.1     --       0     16,327
swapped, bfc2236
release 2.2, a852568     sign-off  +44.8            0        +15.1     --       0     16,327
2.2 rebuilt at 714.3 ps  sign-off  -38.3            -5,503   +15.1     --       0     16,327
2.2's RTL at 714.3 ps,   placement +18.1            0        +26.3     --       --    16,001
core sized at 53%
2.2's RTL at 714.3 ps    cts       +0.1             0        +10.2     --       --    16,215
2.2's RTL at 714.3 ps    route     +19.2            0        +11.7     0        0     16,219
2.2's RTL at 714.3 ps    finish    +31.6            0        +15.7     0        0     16,349
whole sign-off, bbf0915  sign-off  +34.1            0        +15.0     --       0     16,349
release 3.0, 5116cd0     sign-off  +34.1            0        +15.0     --       0     16,349
3.0 rebuilt (5116cd0)    finish    +34.1            0        +15.0     --       0     16,349
whole sign-off, c6fea89  sign-off  +34.1            0        +15.0     --       0     16,349
whole sign-off, f22fd2b  sign-off  +34.1            0        +15.0     --       0     16,349
release 3.1, 6f601b2     sign-off  +34.1            0        +15.0     --       0     16,349
repaired RTL (a3ae700)   finish    +27.7            0        +14.6     0        0     --
whole sign-off, 97c238a  sign-off  +34.5            0        +14.9     --       0     16,204
holding queues (4685c26) finish    +34.8            0        +15.9     0        0     --
whole sign-off, cb600e3  sign-off  +36.8            0        +15.3     --       0     16,426
whole sign-off, 3171808  sign-off  +35.9            0        +14.6     --       0     16,638
port buffers (a4dac62)   finish    +34.5            0        +14.1     0        0     16,810
whole sign-off, a5e1ff7  sign-off  +36.6            0        +14.7     --       0     16,638
======================== ========= ================ ======== ========= ======== ===== ===========

The first grid stopped in the power grid step and placed nothing.

Records
-------

* ``lane_count.rst``: the lane count from the first synthesis.
* ``power_grid_m7.rst``: M7 straps join M6 to M8.
* ``constraints_modes.rst``: the clocks that each mode defines.
* ``placement_adders.rst``: full adder cells and setup repair at placement.
* ``flow_checks.rst``: the flow and the floorplan check on faulty inputs.
* ``clock_tree_roots.rst``, ``clock_tree_gates.rst``, ``clock_tree_memories.rst``,
  ``clock_tree_test_route.rst``, ``clock_trunk_rule.rst``, ``clock_pin_buffers.rst``: the
  clock trees.
* ``signoff_first.rst``: the first whole sign-off run.
* ``ir_drop_straps.rst``: upper straps at half the pitch for the IR drop.
* ``eco_hold.rst``: the ECO stage after routing, and hold taken to 15 ps at FF.
* ``clock_acceptance.rst``: the clock controllers simulated on the routed netlist with its
  delays at SS and FF.
* ``handoff_views.rst``: the hand-off views of the finished layout and their check.
* ``closure.rst``: the sign-off run on the layout with the memory grid and the ECO stage.
* ``worst_paths.rst``: the worst path of each clock in that run, generated by
  ``scripts/worst_paths.py``.
* ``clock_tree_leaves.rst``: clock tree leaves bounded to 24 sinks for the insertion.
* ``ir_drop_macro_grid.rst``: dense M5 and M7 straps over every memory for the IR drop.
* ``release_1_0_rebuild.rst``: release 1.0 rebuilt from its commit as the start of the
  frozen check.
* ``spare_cells.rst``: release 1.0's outline and pins held, and spare cells for metal-only
  fixes.
* ``release_1_1.rst``: release 1.1, the link state and spare cells on release 1.0's pins
  and outline: the recorded run, what moved where, and the release run.
* ``release_1_2.rst``: release 1.2, OUT_OF_SYNC held at 255 as a metal-only fix on
  release 1.1's layout: the fix stage, the held nets, the changed masks, the new paths'
  timing, the recorded run and the release run.
* ``speed_grade.rst``: release 2.0, clk_dsp at 800 ps: release 1.2 measured at the new
  period, the RTL and layout changes that followed, the recorded run and the release run.
* ``release_2_1.rst``: release 2.1, release 2.0's netlist in a core sized at 53% with its
  taps: the sizing, the outline, the pins, the SLVT clock trees, the hold cells and the
  sign-off runs.
* ``scan_restitch.rst``: release 2.2's scan chains stitched again along the clock trees,
  the handshake holds dropped in shift and the write stages fenced, with the hold cells by
  class.
* ``release_2_2.rst``: release 2.2, the memory clocks gated by their enables in release
  2.1's outline: the reason, the gates and the trees, the held core, the memory paths, the
  routing and electrical fixes, the hold cells, the power and the sign-off runs.
* ``release_3_0.rst``: release 3.0, clk_dsp at 714.3 ps in a core sized again at 53%.
* ``release_3_1.rst`` and ``trial_top_layout.rst``: release 3.1, release 3.0's block read
  from its views into a trial top, and the top's layout.
* ``l12_function.rst``: coverage and mutants of the twelve-lane derivative with the locked
  bench.
* ``l12_first_pass.rst``: the twelve-lane derivative's first synthesis, floorplan,
  placements, first full pass and first whole sign-off run.
* ``release_3_2.rst``: release 3.2, four faults of the sequencer and ring node mended and
  the scan_en budget checked, with the block, the trial top and the derivative laid out
  again and signed off.
* ``release_3_3.rst``: release 3.3, two faults of the sequencer's report path mended, the
  locked ``missed_run`` case taken, and the block in a wider core, the trial top and the
  derivative laid out again and signed off.
* ``release_3_4.rst``: release 3.4, missed messages that carry the new time bases after
  their run, the block in a core one height step taller, the port buffers held beside their
  pins, and the trial top and the derivative laid out again and signed off.

The row "whole sign-off, 9220ca6" is the whole sign-off run on the layout that
``make gds`` built from commit 9220ca6, with the memory grid, the ECO stage and the clock
leaves bounded to 24 sinks (``closure.rst``). The sign-off rows give sign-off's cell and memory area, and each
finish row before them is the flow's own timing of the same layout. The layout has 54,190
cells after synthesis, a core of 205.20 x 138.24 um (ratio 1.48) started at 53% and 56.3%
used after routing, and 9.6% of its cells in SLVT. In that run's timing at SS, clk_smp has
+58.0 ps of setup slack, clk_ring +633.8 ps, and tck_scan in ``shift`` +5,459 ps. The
first release row is the run from a clean checkout of commit e84bb2b, which rebuilt the
layout of 27f099c, and the second the run from a clean checkout of commit 054010f (release 1.0), which
rebuilt the layout of 9220ca6. The row after it is ``make release-1.0``, which built
commit 054010f again as the start of the frozen check and gave the released finished DEF
byte for byte (``release_1_0_rebuild.rst``).

The three rows after it are release 1.1's flow on release 1.0's netlist, with the outline and
pins held at release 1.0's (``spare_cells.rst``). Without spares it rebuilt release 1.0's
layout exactly. With them, sign-off's ``slack`` group alone was run, and its worst setup
is clk_smp's, +21.9 ps in capture.

The last two rows are release 1.1 with the link state (``release_1_1.rst``): the recorded
whole sign-off run on the layout that ``make gds`` built from commit 93f59ec, and the run
from a clean checkout of commit ae18506 in release mode, which rebuilt the same DEF byte
for byte. The layout has 55,232 cells after synthesis and 552 spare cells in release 1.0's
core, started at 53.5% and 56.4% used at sign-off, with 8.7% of its cells in SLVT.

The rows after them are release 1.2 (``release_1_2.rst``): ``make release-1.1``, which built
commit ae18506 again and gave its finished DEF byte for byte, the flow's own timing of the
metal-only fix on that layout, whose clk_dsp figures equal 1.1's and whose clk_ring setup
went from +51.1 to +48.5 ps, and the recorded whole sign-off run of commit 1a1a00c on the
fixed layout, which passed every check but gatesim (section Sign-off of that record), and
the release run from a clean checkout of commit 6ca4b36, which rebuilt the same DEF and
passed. The cells, places and area are release 1.1's.

The rows after them are release 2.0 (``speed_grade.rst``): release 1.2 rebuilt from its
commit and timed by the sign-off command with clk_dsp at 800 ps, release 1.2's RTL
taken through the flow at 800 ps on a working copy that already held the first sequencer
and east-port edits (a probe, not a commit), the sign-off timing checks on the layout of
commit e95ef00 with every pipeline change but the east inputs', the first layout of the
finished RTL (commit ce8c737), which met timing but not the 350 ps insertion (358.4 ps),
the layout with each lane clock gate among its registers, its first whole sign-off run,
which failed ``electrical`` on the scan enable's tree and ``faults`` on a renamed run, the
layout with the test ports' trees sized in the ECO stage, its recorded whole sign-off
run, which passed, and the release run from a clean checkout of commit 37f59b6, which
rebuilt the same DEF and passed. The finish rows give the slack after the ECO stage.

The rows after them are release 2.1 (``release_2_1.rst``): the first placement of release
2.0's netlist in the 53% outline, its clock trees with release 2.0's LVT buffers (a probe
that was not taken further), the whole flow with SLVT trees, and its two recorded whole
sign-off runs on the same layout, the first of which ended in an error in ``faults``
because the stale-view fault's patch no longer applied to the new abstract, and the
release run from a clean checkout of commit d069c7b, which rebuilt the same DEF and
passed.

The rows after them are release 2.2 (``scan_restitch.rst``): the netlist with the memory
clock gates taken through the whole flow with the chains as placement stitched them, the
chains stitched again along the clock trees, the handshake hold checks dropped in shift,
and the capture units' write registers fenced in their own channels, the last also timed by
sign-off's ``slack`` and ``electrical`` groups. The finish rows give the slack after the ECO
stage. The rows after them are the merged release 2.2 flow (``release_2_2.rst``): the memory
gates without trees of their own, whose detailed routing left three M5 end-of-line
violations at a capture macro's pin edge, the same with M5 kept off a strip along every
memory pin edge, the first recorded whole sign-off run, which failed ``electrical`` on HB
cells of the scan_en tree, the run after the ECO swapped them for buffers, and the release
run from a clean checkout.

The last rows are release 3.0 (``release_3_0.rst``): release 2.2 rebuilt and timed by
sign-off at 714.3 ps, then release 2.2's RTL taken through the whole flow at 714.3 ps in a
core sized again at 53% from its netlist, stage by stage, and its recorded whole sign-off
run and the release run from a clean checkout. The global route leaves 22 gcell edges over their adjusted capacity, all with free
tracks, as release 2.2's left 21, so the overflow column reads 0. The two rows after
release 3.1's are release 3.2 (``release_3_2.rst``): the repaired RTL taken through the
whole flow in release 3.0's outline, and its recorded whole sign-off run. The two after
them are release 3.3 (``release_3_3.rst``): the sequencer's holding queues taken through
the whole flow in a core sized again at 53%, and its recorded whole sign-off run. The last
three are release 3.4 (``release_3_4.rst``): the recorded run of the message trains'
first layout, in a core one height step taller, then the layout again from placement with
the port buffers beside their pins and its recorded run.

Release 3.1 (``release_3_1.rst``) ships release 3.0's layout: release 3.0 rebuilt from its
commit gives the same DEF, and the block's sign-off ran twice with the renewed bench, the
second time with the views written again from sign-off's parasitics. The trial top's runs
are in a table of their own. Its slack is timed with the block's models, setup at SS
over the modes and hold at FF, and area is its own cells' without the block.

======================== ========= ========== ======== ========= ======== ===== ===========
run                      stage     setup (ps) TNS (ps) hold (ps) overflow DRC   area (um2)
======================== ========= ========== ======== ========= ======== ===== ===========
top placed, ideal clocks placement +191.1     0        --        --       --    --
top clock tree           cts       +89.6      0        +10.3     --       --    --
top global route         route     +41.1      0        +10.7     0        --    --
top finished             finish    +64.1      0        +10.3     0        0     229.3
top whole sign-off       sign-off  +92.9      0        +10.1     --       0     230.5
(f22fd2b)
release 3.1, 6f601b2     sign-off  +92.9      0        +10.1     --       0     230.5
top on 3.2 views         finish    +36.5      0        +9.8      0        0     --
top whole sign-off       sign-off  +42.3      0        +9.7      --       0     231.2
(97c238a)
top on 3.3 views         finish    +55.8      0        +8.2      0        0     --
top whole sign-off       sign-off  +56.7      0        +6.7      --       0     247.2
(cb600e3)
======================== ========= ========== ======== ========= ======== ===== ===========

The first four rows are from the layout record (commit a4870db, release 3.0's views); the
sign-off row is the recorded run of the final layout, with the rebuilt views. The last two
rows are release 3.2's layout of the top on the new block views (``release_3_2.rst``), and the
two after them release 3.3's, on a die 3 um wider (``release_3_3.rst``).

The twelve-lane derivative's runs (``l12_first_pass.rst``) are in a table of their own,
built by make's ``l12-`` targets. Placement rows are timed with ideal clocks at SS, later
rows at SS for setup and at SS and FF for hold. Area is the flow's design area of cells and
memories, and sign-off's cell area for the sign-off row.

=============================== ========= ================ ======== ========= ======== ===== ===========
run                             stage     clk_dsp WNS (ps) TNS (ps) hold (ps) overflow DRC   area (um2)
=============================== ========= ================ ======== ========= ======== ===== ===========
no lane fences                  placement +13.4            0        +20.0     --       --    --
pair fences, taps outside       placement -2.9             -3.1     +20.7     --       --    18,789
pair fences with the taps       placement -6.3             -6.3     +20.7     --       --    --
fences on data pins (04291b7)   placement -24.2            -85.3    +19.9     --       --    18,777
04291b7 clock tree              cts       +1.3             0        +10.0     --       --    18,958
04291b7 route                   route     +23.4            0        +7.1      0        0     19,012
04291b7 ECO and finish          finish    +27.1            0        +14.3     --       0     19,173
04291b7 whole sign-off          sign-off  +32.6            0        +13.8     --       0     12,024
9ec6652 ECO and finish          finish    +26.8            0        +14.4     --       0     19,173
9ec6652 recorded sign-off       sign-off  +32.3            0        +13.8     --       0     12,024
4685c26 ECO and finish          finish    +27.5            0        +12.1     --       0     --
5a03a88 recorded sign-off       sign-off  +28.5            0        +8.7      --       0     12,339
c954f44 recorded sign-off       sign-off  +25.8            0        +9.1      --       0     12,532
a4dac62 ECO and finish          finish    +26.3            0        +14.3     --       0     19,615
cb7a2a8 recorded sign-off       sign-off  +27.1            0        +8.5      --       0     12,465
=============================== ========= ================ ======== ========= ======== ===== ===========
