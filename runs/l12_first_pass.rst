Twelve-lane derivative, first pass
==================================

The derivative ``auklet_rlm_l12`` is the block's RTL with ``AUKLET_LAG_LANES`` at 12,
taken by make's ``l12-`` targets through the block's own flow in ``build/l12``, with the
settings of ``flow/l12/settings.tcl``. This record covers its first synthesis, the
floorplan, four placements, the first full pass to the GDS and the first whole sign-off
run in every mode. The RTL has not changed since commit 0ac77c0, and the layout judged
below is that of commit 04291b7 (``make l12-gds``, 6 min on eight threads). Coverage and
mutants at 12 lanes have a record of their own, *Coverage and mutants of the twelve-lane
derivative*.

Synthesis
---------

``make l12-synth`` gave 73,952 cells and 11,862 registers, against the plan's 74,000 and
9,672 + 2,190. By unit (``scripts/cells_by_unit.py`` with the kit's LEF sizes, standard
cells only), only the correlator grows:

====================================== ============ =========== ===========
unit                                   cells, 6     cells, 12   area added
====================================== ============ =========== ===========
each lane                              2,544-2,607  2,567-2,668 357-366 um2
correlator's own registers             2,412        3,528       +199.5 um2
derotator, SINR unit, sequencer        25,509       25,791      +39.7 um2
the rest                               13,357       13,365      -2.8 um2
all                                    56,749       73,952      +2,418.3 um2
====================================== ============ =========== ===========

With the flops counted as scan flops the cells take 11,103.7 um2 (8,526.1 at six lanes),
429.6 um2 for each added lane, so the plan's 74,000 cells and 11,100 um2 stand.

Outline and floorplan
---------------------

The specification's rule with the taps' share of this core (0.54%, against the block's
0.58%) sizes a core of 227.772 x 151.200 um (4,218 sites by 560 rows, ratio 1.506,
34,439.1 um2) at 53.00% of cells, taps and macros, and a die of 232.092 x 155.520 um
(36,094.9 um2). ``make l12-check-floorplan`` passes the sizing check with no listed miss
and the floorplan check on the placed layout.

The first floorplan stopped in placement (GPL-0303): the dsp controller's fence, at the
die's middle, now fell on the south replica memory. The controller stays in the gap west
of the replica column, as in the block, and clk_dsp moves with it, 8.7 um west of the
south edge's middle. The floorplan check holds clk_dsp to its controller's middle, and to
the edge's middle only where no memory stands there.

The lanes then went into two stacks of three lane-pair fences (``flow/lane_field.tcl``).
Each fence holds its two lanes, their taps of the sample line and the shadow line, the
replica copy that feeds them and the logic cells in those registers' input cones; the
replica word, sample select and recoding are fenced in a 3.24 um column between the
stacks.

Placed timing
-------------

Each placement was timed at SS with scan flops, clock gates, OCV and uncertainty, and
ideal clocks (``build/l12/flow/place/timing.rpt``). The target is within 5% of 714.3 ps,
so no worse than -35.7 ps.

========================================== =========== ========== ================================
placement                                  clk_dsp WNS TNS        worst path
========================================== =========== ========== ================================
no lane fences                             +13.4 ps    0          --
pair fences, sample taps outside           -2.9 ps     -3.1 ps    line_q[58] into lane 3's sums
pair fences with the taps                  -6.3 ps     -6.3 ps    line_i[174] into lane 10's sums
the same, cone walk on data pins only      -24.2 ps    -85.3 ps   line_q[47] into lane 2's carries
========================================== =========== ========== ================================

Without fences the placer spread lanes 4 to 7 over the capture field's north strip, about
150 um west of the SINR unit, which their 816 result bits a pass must reach. The fenced
layouts keep every lane in the field beside the east strip. All four placements are within
the target. The failing paths of the last one fall in two classes. The first is inside the
lanes, from a tap of the sample line through the Booth select into the carry-save rows,
about 15 logic levels (-24.2 and -9.4 ps). The second is one east input, rpt_ready into
``u_sequencer.u_reports.count[2]`` (-11.6 ps, with ideal clocks). The replica broadcast
and the result bus, which the plan expected to fail, do not appear. Nothing was changed
for these paths, since the tree stage onwards met setup.

The cone walk fault
-------------------

The first full pass (commit 5639c7c) met setup, but ``make l12-clock-report`` failed the
350 ps insertion limit in shift (404.5 ps) and capture (399.4 ps) at SS. The clock path
showed the dsp controller's capture gate driving 21.4 fF with 272 ps of slew into its test
mux: the cone walk of the lane fences had followed the replica copies' clock pins up into
the controller and put its test and mode muxes into the replica word's fence, 55 um from
the gate. Commit 04291b7 walks data pins only and leaves cells that another fence holds.

========================= =============== ===============
figure (SS)               fault           fixed
========================= =============== ===============
dsp insertion, func       277.3 ps        270.3 ps
dsp insertion, shift      404.5 ps        327.1 ps
dsp insertion, capture    399.4 ps        312.8 ps
dsp skew                  34.4 ps         26.5 ps
========================= =============== ===============

First full pass
---------------

================ ============== ============ ========== =========================
stage            setup (SS)     hold (FF)    overflow   router violations
================ ============== ============ ========== =========================
placement        -24.2 ps       --           --         --
clock tree       +1.3 ps        +10.0 ps     --         --
route            +23.4 ps       +7.1 ps      0          0
ECO              +32.5 ps       +13.8 ps     --         0
sign-off         +32.6 ps       +13.8 ps     --         0 DRC markers judged
================ ============== ============ ========== =========================

The ECO added 2,325 hold cells and four buffers and resized 804 cells, 769 of them on the
test ports' trees. Insertion is at
most 327.1 ps (dsp tree, shift, SS) against 340 ps planned and 350 ps, and skew at most
28.9 ps (smp tree), with the memory pins. The SLVT share is 22.2%.

First whole sign-off run
------------------------

``signoff run signoff/auklet_rlm_l12.toml -j 10`` on the layout of 04291b7, 33 min::

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst hold13891/Y 0.3575 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold13891/Y 0.3575 ns (at most 0.32)
           fail slew/capture/SS: 1 pins over; worst hold13891/Y 0.3575 ns (at most 0.32)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for auklet_rlm_l12
   figures: ... die_area_um2=36095 core_area_um2=34439 cell_area_um2=12024 power_mw=122.97
            setup_slack_ns=0.032613 hold_slack_ns=0.013844 timed_endpoints=79121 ...
   SIGNOFF FAIL auklet_rlm_l12 (not signed off): 28 passed; failed: electrical, record;
   not applicable: frozen, antenna, rebuilt, levels

The failures fall in two classes:

* Design rules, one pin. ``hold13891`` is an HB1xp67 that the ECO's hold repair put on the
  north replica memory's ``addr_in[0]``; it drives 15.5 fF at 357.5 ps of slew at SS
  against the cells' 320 ps. The ECO repairs design rules ahead of hold, and its own
  extraction afterwards counted two slew misses, which nothing repaired. The fix belongs
  to the derivative's closure (a design repair after the hold cells, or a stronger hold
  cell at the memory pins).
* Record. The derivative has no row in the run table yet. It gets one with ``--record``
  once a run passes.

Both stand as open items. Every other group passed: timing in all three modes at SS and FF
(setup +32.6 ps, hold +13.8 ps), crossings, equivalence, the RTL and gate-level runs,
coverage (99.80% of lines, 99.46% of branches), mutants (27 of 30, 19 of 20), the five
planted faults, placement, grid, routing, DRC on sampled windows (0 judged markers), LVS,
and IR at 1.23% on VDD and 0.95% on VSS against 1.5%. Power on the workload is 123.0 mW.
IR and power are estimates, because the memories have typical views only.

The slew fix and the recorded run
---------------------------------

Commit 9ec6652 has the derivative's ECO estimate the hold cells' new wires from their
global routes and repair design rules once more after the hold repair
(``eco_design_after_hold`` in ``flow/l12/settings.tcl``; the block's ECO is unchanged and
its finished DEF is still release 3.0's). Three buffers took the place of three hold
cells, the ECO's own count of slew misses fell from 2 to 0, and sign-off's ``electrical``
group alone then passed, failing only on the pending row that no longer had anything
under it. With the row removed, the whole run on that layout, with ``--record``, 26 min::

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   figures: ... die_area_um2=36095 core_area_um2=34439 cell_area_um2=12024 power_mw=122.97
            setup_slack_ns=0.032345 hold_slack_ns=0.013842 timed_endpoints=79121 ...
   SIGNOFF PASS auklet_rlm_l12: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, record

================== ================ ================
figure             first run        recorded run
================== ================ ================
verdict            FAIL, 28 passed  PASS, 29 passed
slew misses at SS  1 pin, 357.5 ps  0
setup              +32.6 ps         +32.3 ps
hold               +13.8 ps         +13.8 ps
IR, VDD and VSS    1.23%, 0.95%     1.23%, 0.95%
power              123.0 mW         123.0 mW
================== ================ ================

Own checks
----------

Run with make's ``l12-`` targets on the layout of the first run; the checks that read the
layout were run again on that of 9ec6652, with the results given where they differ:

============================= ======================================================
check                         result
============================= ======================================================
sizing and floorplan          pass, no listed miss
clock report                  pass, insertion at most 327.1 ps, skew at most 28.9 ps
four-state reset              pass on the RTL, the synthesized, placed and final netlists
scan shift, final netlist     8 chains, 256 bits each, 0 wrong, 0 scan enable misses
SLVT share                    22.2% of 83,135 cells (22.3% on 9ec6652's layout)
memory clock gates            pass on the RTL (32 seeds) and on the final netlist (36 gates)
controller acceptance         exact pulse counts at SS and FF, narrowest phase 47.53%
hold cells                    3,057 in the final netlist, 63.8% between scan neighbours
                              on one leaf
equivalence, placed netlist   equivalent
early sign-off, placed DEF    5 passed
============================= ======================================================

The acceptance run's timing checks flag the first stage of one ring synchronizer in
capture, the class the block shows too.

Not run: the hand-off views and the flat timing at a top, which follow at the derivative's
closure. DRC ran on 77 of the die's 384 windows.
