Release 1.2: OUT_OF_SYNC holds at 255, a metal-only fix on release 1.1
=======================================================================

Release 1.2 changes one thing in the RTL: each group's count of out-of-sync declarations
holds at 255 instead of wrapping (*Auklet-RLM interface*, section Link state). Release
1.1's base layers are treated as fixed, as they are once a chip's base masks are made, so
the change is made on its finished layout with spare cells that 1.1 already placed, and
only metal and via shapes change.

The start
---------

``make release-1.1`` builds release 1.1 from commit ae18506 in a folder of its own,
``build/release_1_1/src``, as ``make release-1.0`` builds release 1.0 from 054010f. On
this machine, with an empty build folder::

   make gds of ae185064ac96c07556ce3f10e921d59bb4e03a3f: 10 min 31 s
   release 1.1 PASS: build/release_1_1/src/build/flow/finish/auklet_rlm.def is the released DEF

The rebuilt DEF is byte for byte the released one (SHA-256 f33ba579..., kept in
``signoff/release_1_1.sha256``). Release 1.0 rebuilt the same way in 7 min 51 s and again
equalled its released DEF.

The fix
-------

In the gates of 1.1, each count advances through an AND of the declared flag's inverted
output and the synchronized reset, whose output holds the count while low. The fix feeds
that AND with NOT(declared AND count below 255) instead of NOT(declared). Below 255 the
two are equal, and at 255 a declaration holds the count. The stage
``flow/metal_fix.tcl`` finds its points by query: the count and declared registers by
their RTL names, the inverter on each count register's output, and the AND as the one
logic load of the declared flag. It then builds eight gates a group from free spares:

============ ======= =====================================================
gate         kind    function
============ ======= =====================================================
pair01_n     NAND2   count bits 0 and 1 not both set (likewise 23, 45, 67)
ones03       NOR2    count bits 0 to 3 all set (likewise ones47)
advance      OAI22   declared AND NOT (ones03 AND ones47), inverted
advance_n    INVx2   its inverse, into the AND in place of the declared flag
============ ======= =====================================================

Each gate takes the free spare of its kind nearest the mean place of its inputs' drivers
and of the AND. The 16 spares come from the clusters x5y5, x6y4, x6y5 and x7y5, along
the north edge where the sequencer's link state lies (integration notes, section Spare
cells, lists them by role). The stage writes ``changes.tsv``, 82 rows of instance, pin,
net taken off and net joined, for example::

   spare_x5y5_nand2_1  A   spare_x5y5_low_0  _023127_
   spare_x6y5_inv_1    Y   -                 fix_1_2_g0_advance_n
   _084605_            A   _009121_          fix_1_2_g0_advance_n

The used inputs leave their clusters' tie nets, and the unused ones stay on them. No cell
is added, removed, resized or moved.

Routing only the touched nets
-----------------------------

The touched nets are the 16 new ones, the 16 count-bit nets and the two declared-flag
nets that gain or lose a pin, and the four tie nets that lose pins: 38 nets. An
incremental route on the released database would rip up and move neighbouring wires, so
the routes are made in a session of their own (``flow/metal_fix_route.tcl``). It reads the
patched DEF, turns every other net's wires into special wiring, which the router takes as
fixed obstructions, and routes the 38 nets alone::

   held nets: 66050 with 1207473 shapes
   Routed nets: 38
   Number of violations = 0.
   Total wire length = 913 um (M2 482 um, M3 431 um), 737 vias
   router violations: 0

``scripts/def_splice.py`` then takes the 38 routed entries into the patched DEF. It fails
unless the patched DEF equals 1.1's outside its NETS section, every other net's entry is
byte for byte 1.1's, and every touched net has the patched pins and a route. It reported
66,056 nets held and 38 routed (22 again, 16 new). A copy of the patched DEF with one
coordinate of ``_009123_`` changed was refused::

   FAIL net _009123_ is not listed as touched but differs from the start

The layout tool reads the spliced DEF and writes it back byte for byte, and the stage's
database, netlist and parasitics come from that session. The router ripped up no other
net, because no other net was routable in its session.

Layers
------

The new wires were kept to M2 and M3 with the vias V1 and V2 and the M1 landings at the
pins, the two lowest signal layers. The global router needs the memories' pin layer M4 in
its stack, so M4 was given no capacity there. That first attempt routed clean, so no
other layer was opened. The 22 nets that were routed again had 184 um of wire on M2 to
M7 in 1.1 (M4 65 um, M6 31 um), and those wires are gone, because the router routes a
touched net whole and cannot extend a route that it did not make. So the masks of M4 to
M7 and V3 to V6 change by shapes removed only. ``make gds-layers`` compares the GDS of
1.1 and 1.2 layer by layer:

=========== ========= ========= ============= =============
layer       shapes 1.1 shapes 1.2 only in 1.1   only in 1.2
=========== ========= ========= ============= =============
M1          1,559,301 1,559,317 47            63
V1          2,300,604 2,300,620 47            63
M2          842,752   843,395   213           858
V2          297,928   298,335   71            478
M3          562,071   562,622   203           754
V3          92,450    92,412    38            0
M4          204,722   204,645   77            0
V4          92,220    92,208    12            0
M5          128,699   128,665   34            0
V5          25,814    25,808    6             0
M6          48,517    48,505    12            0
V6          49,350    49,348    2             0
M7          17,472    17,469    3             0
=========== ========= ========= ============= =============

Every base layer, V0, V7, M8, V8 and M9 are unchanged::

   gds layers PASS: metal layers changed: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0),
   V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0),
   M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)

The fix costs 13 masks, M1 to M7 and V1 to V6, of which six change only by removed shapes.
A fix that must spare M4 to M7 would need the old routes of the count-bit and declared
nets kept and only a branch added. That was not tried: the fix's routing session routed
each touched net whole, and no session held a touched net's old wires as fixed or special
wiring while routing only the branches to its new pins, so whether this router can do it
is not known.

Timing of the new paths
-----------------------

From ``fix_paths.rpt`` of the fix stage, on the stage's own extraction, the worst path
through any of the 16 gates, setup at SS and hold at FF:

======== ============== ============= =============================================
mode     setup (ps)     hold (ps)     worst setup path
======== ============== ============= =============================================
func     +113.5         +91.9         group 1 count[0] to count[1], through x6y4
shift    +8,951.7       +91.9         the same, on tck_scan
capture  +113.5         +91.9         the same
======== ============== ============= =============================================

The group 1 gates in x6y4 lie 30 um south of their registers, and those paths are the
slowest; group 0's are at +234.2 ps or more. The fix moved the block's worst clk_ring setup
in the flow's own report from +51.1 to +48.5 ps, from coupling of the new wires to the
ring ports' nets near the north edge. Every other figure of that report is as in 1.1.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit 1a1a00c, with the fix stage's layout
(43 min 22 s)::

   PASS  frozen       6 of 6 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  rtl          7 of 7 items passed, 483 s
   PASS  slack        54 of 54 items passed, 355 s
   PASS  ir           2 of 2 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  mutants      2 of 2 items passed, 1391 s
   FAIL  gatesim      23 of 24 items passed, 2270 s
           fail final/test=reset_min,verilator+rand+reset+2: fails from seed1, seed2, seed3, ones:
           no verdict after 20 minutes
   SIGNOFF FAIL auklet_rlm (not signed off): 30 passed; failed: gatesim; not applicable: antenna, levels, record

``equiv`` compared the patched netlist with the resynthesized RTL of 1.2 and ``rtl`` with
the RTL itself. The frozen check kept ports, pins, pin order, outline, base layers and
clock trees, with no ``except``, and gave cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 38, the 38 nets above. The one failure was the top-level
bench's new sequence, which takes a count through 255 declarations in ``reset_min``. It
needs 6.5 ms of simulated time, so its gate-level repeats took 8 minutes a start on the
synthesized netlist and did not end in 20 on the final one. The sequence now runs only
with ``+count_hold``, in ``make check-count-hold`` (11 s in the project's simulator), in
CI and among the own checks; with the old wrapping RTL it fails with ``OUT_OF_SYNC reads
0100 after a declaration at 255, expected 01ff``. The record's figures were written from
this run, and every own check passed on it: the four-state reset on the RTL and the
netlists, scan shift through the 8 chains of release 1.1 (9,320 flops), SLVT 8.7%, the
clock-tree report, the controller benches and acceptance, the views check, the west-edge
pin order, the power split and the GDS layers.

========================= ================ ================
figure                    release 1.1      release 1.2
========================= ================ ================
setup slack, worst        +37.4 ps         +38.5 ps
hold slack, worst (FF)    +15.2 ps         +15.2 ps
static IR drop, VDD       0.96%            0.96%
static IR drop, VSS       1.09%            1.09%
power (workload, SS)      199.1 mW         199.1 mW
of it memories            105.5 mW         105.5 mW
of it memory allowance    68.0 mW          68.0 mW
of it standard cells      25.6 mW          25.6 mW
(clock, seq., comb.)      5.6, 11.2, 8.8   5.6, 11.2, 8.8
utilization, sign-off     56.4%            56.4%
largest insertion         341.4 ps         341.4 ps
largest skew              38.5 ps          38.5 ps
wire length               400,882 um       401,612 um
========================= ================ ================

The worst setup path is the same in both, the ephemeris memory's read into
``u_sequencer.delta`` at SS, and it gained 1.0 ps, whose cause was not traced. Hold and
the clock trees did not change, and insertion keeps its 8.6 ps to the 350 ps limit.

The views were written again. The abstract has the same pins and shapes, with the supply
pins listed first, because the fixed database is read from its DEF. In the func model at SS,
407 of 838 arcs change, 384 of them by less than 1 ps, and one table gets a new index; the most are the ring ports near
the north edge (setup of ``ring_in_data[1]`` +4.6 ps at SS, ``ring_out_data[5]``'s load
index 0.2137 for 0.1728 fF), whose nets couple to the new wires. The clock-tree report
equals 1.1's.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 6ca4b36, with an empty
build folder, took 45 min 0 s on 8 threads: release 1.1 rebuilt from ae18506 in 10 min
13 s (its DEF again byte for byte the released one), the fix stage, the hand-off views,
the whole sign-off run in release mode and the own checks::

   PASS  frozen       6 of 6 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  rtl          7 of 7 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 1300 s
   PASS  gatesim      24 of 24 items passed, 1353 s
   PASS  ir           2 of 2 items passed, 1359 s
   PASS  faults       6 of 6 items passed, 130 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auklet_rlm: 31 passed; not applicable: lock, antenna, levels

The clone stood outside the project's folder, so ``lock`` had no locked copy beside it and
was not applicable; ``signoff run --only lock`` on a checkout of 6ca4b36 in place passed
(2 of 2). The fixed DEF is byte for byte that of the recorded run (SHA-256 a66bb4fb...),
the rebuilt views equal the committed ones, and the figures equal the record's: setup
+38.5 ps, hold +15.2 ps. Every own check passed: ``check-count-hold``, the four-state reset
on the RTL and the netlists, scan shift through the 8 chains, SLVT 8.7%, the controller
benches, the controller acceptance at SS and FF (59 and 3 timing-check violations, as
above), the views check, the west-edge pin order, the power split and the GDS layers.

Findings of the review of 1.1
-----------------------------

1. The controller acceptance now drives a tester's sequence (integration notes, section
   Test; record *Clock controllers on the routed netlist*, section A tester's sequence).
   On release 1.1's layout the violations fell from 3,314 to 58 at SS and from 583 to 3
   at FF. On release 1.2's layout they are 59 at SS and 3 at FF: 32 in crossing data of
   the placer's handshakes in two-pulse captures, which the pattern generator masks, 21
   in the same registers 1.2 ns after test_mode falls, before the asserted resets clear
   them, and 6 and 3 on synchronizer first stages, which sample another clock by design.
   None is on a scan-enable pin.
2. The largest move of ``make layout-moves`` in the clock controllers' group, 208.8 um,
   is ``u_clock_control.u_smp_reset.stage[0]``, the first stage of the clk_smp
   synchronizer of ``rst_smp_n``. It belongs to the unit but to no fence: the fences hold
   only the two controllers and the ring multiplexer, whose 21 registers moved at most
   3.9 um. In 1.0 the stage stood at the pin, at (2.27, 10.53) um, with stage 1 188 um
   away at (102.71, 98.01) um. In 1.1 it stands at (130.30, 91.26) um beside stages 1 and
   2, and the long wire runs from the pin to stage 0 instead. The constraints give the
   path from a reset pin to its first stage one period, like the path from stage 0 to
   stage 1, so the placer may put stage 0 anywhere along the wire. The place of 1.1 also
   keeps the synchronizer's stages together, which leaves its first stage the whole
   period to settle. The
   table of ``make layout-moves`` now shows the fenced controllers and the reset
   synchronizers as two groups.
3. Release 1.1 has 552 spare cells of 66.8 um2 (504 gates, 48 tie cells), not 542 of
   66.1 um2, which release 1.0's netlist gave. The fix uses 16 gates and leaves 488. The
   spare-cell record, the specification and the integration notes now say so.

Not done
--------

* The masks of M4 to M7 and V3 to V6 change only by removed shapes, which a router that
  could extend a kept route would have spared.
* The 255-declaration sequence is not in sign-off's runs, so sign-off's gate-level
  simulation does not run it on the patched netlist. ``equiv`` and ``rtl`` prove the
  patched netlist equal to the RTL.
* DRC ran on the sign-off command's sampled windows, which need not hold the fix's
  region; the router reported no violation in its session.
* The acceptance's first tck_scan pulse in func is asked of the tester in the integration
  notes only.
