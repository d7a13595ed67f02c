Closure: the layout with the memory grid, the ECO stage and bounded clock leaves
=================================================================================

The block was signed off once before, on the layout of commit 905b1b1, with 0.05 points of
IR margin and +8.8 ps of hold. Four changes followed: a grid of its own over every memory
(record *Static IR drop: a grid of its own over each memory*), a timing ECO stage between
routing and finish (record *Hold ECO after routing*), the hand-off views with their
comparison in sign-off, and clock tree leaves bounded to 24 sinks (record *Clock trees:
leaves bounded to 24 sinks*). This record covers the sign-off runs on the layouts that
these changes give, and the worst paths that they leave.

The runs
--------

Each run is ``make signoff``: it builds the hand-off views, runs the sign-off command and
then every own check.

* ``SIGNOFF_FLAGS=--record`` on the layout that ``make gds`` built from commit 27f099c
  (memory grid and ECO stage): SIGNOFF PASS, 30 checks passed, every own check passed,
  19 min 25 s.
* ``SIGNOFF_FLAGS=--release`` on a clean checkout of commit e84bb2b, which builds the same
  layout: SIGNOFF PASS, 31 passed, the record compared equal, every own check passed,
  40 min 30 s. The finished DEF and SPEF were byte for byte those of the recorded run.
  This layout left the clk_smp tree 4.3 ps under the insertion limit, which the bounded
  leaves then mended, so the release was made again.
* ``SIGNOFF_FLAGS=--record`` on the layout of commit 9220ca6, with the bounded leaves
  (20 min 47 s):

::

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        54 of 54 items passed, 309 s
   PASS  ir           2 of 2 items passed, 940 s
   PASS  gatesim      24 of 24 items passed, 955 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 92 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auklet_rlm: 30 passed; not applicable: frozen, antenna, levels, record

The own checks all passed on the same layout: four-state reset on the RTL, the synthesized,
placed and final netlists, scan shift through the eight chains of the final netlist (9,052
flops), SLVT 9.6%, the clock-controller testbench on the RTL and on a synthesized netlist
of the controllers, the controller acceptance on the routed netlist at SS and FF (narrowest
phase 48.34%), the views check and the west-edge pin order. The clock-tree report gives at
most 333.4 ps of insertion (the clk_dsp tree in shift at SS) and at most 31.8 ps of skew.

======================== ================ ================ ================
figure                   905b1b1          27f099c          9220ca6
======================== ================ ================ ================
setup slack, worst       +32.6 ps         +30.3 ps         +30.1 ps
hold slack, worst (FF)   +8.8 ps          +15.3 ps         +15.2 ps
static IR drop, VDD      2.95% (18.6 mV)  1.25% (7.9 mV)   1.26% (8.0 mV)
static IR drop, VSS      2.67%            0.99%            0.94%
power (workload, SS)     199.5 mW         199.1 mW         198.9 mW
cell area                8,713.5 um2      8,880.2 um2      8,847.4 um2
utilization              55.9%            56.4%            56.3%
wire length              399,003 um       397,732 um       398,209 um
largest insertion        335.9 ps         345.7 ps         333.4 ps
largest skew             33.8 ps          37.8 ps          31.8 ps
SLVT share               12.4%            9.7%             9.6%
DRC markers, stock rules 44,352           49,332           49,332
======================== ================ ================ ================

The ECO stage added 2,773 hold cells on the last layout and took hold from +7.1 to
+15.9 ps in the flow's own timing, and sign-off reads +15.2 ps at FF in every mode. The
memories have typical views only, so power, IR drop and paths through the macros are
estimates.

DRC ran on the command's sample of 63 of 315 windows, with no violation judged. Its
markers on the last layout in the rules that stock blocks break too, by rule:

=============== =======
rule            markers
=============== =======
V7.M8.AUX.2     15,959
V4.M5.AUX.2     9,802
V5.M6.AUX.2     7,269
V6.M7.AUX.2     6,167
V2.M3.AUX.2     3,304
LIG.S.4-5       2,765
M1.S.2          2,727
M4.S.5          936
M5.S.5          375
M4.S.3          16
M4.S.4          8
V0.S.1          4
=============== =======

Worst paths
-----------

*Worst path of each clock* (``runs/worst_paths.rst``, written by ``scripts/worst_paths.py``
from the run on 9220ca6) gives the worst setup path at SS and hold path at FF of every
clock in each mode. What limits each, and what we would try next:

* clk_dsp setup, +30.1 ps in func and capture. The energy memory's read into the SINR
  unit's accumulator: ``u_sinr_unit.u_energy.u_macro`` to ``u_sinr_unit.sum[55]``, 240 ps
  of memory clock-to-output from its typical-only view, then 15 cells of the 58-bit
  add. The memory is clocked 42 ps after the accumulator, so skew costs as much as the
  last stages of the add. Next: an earlier leaf for the memory's clock pin (useful skew),
  if the other paths out of the memory leave room for it. Within 4 ps of this path lie the
  SINR result's divider (+31.3 ps), the peak search into the result stage (+32.3 ps) and
  the correlator's replica broadcast into the lanes' Booth products (+33.9 ps), the worst
  path of the layout before, so no single path sets the clock any more.
* clk_smp setup, +58.0 ps in func and +52.9 ps in capture. The tap input ``fe_data[9]``
  into ``u_placer.tap_data[9]``: 661 ps outside, then a port buffer and hold cells. The
  budgets' reference register is clocked 37 ps after the tap register, so the zero
  minimum delay needs that padding for hold, and the padding takes setup margin. Next: a
  later clock on the tap registers, which removes hold padding and setup loss together.
* clk_ring and tck_scan setup, +634 ps and more. The ring input ``ring_in_valid`` with its
  2.5 ns budget and hold padding. Not limiting.
* clk_dsp and clk_smp in shift, +702 ps and more. The controllers' own select
  synchronizers. Not limiting.
* Hold at FF, +15.2 ps in every mode. Direct flop-to-flop connections such as
  ``u_sequencer.g_channel[0].u_prediction.data[86]`` to ``data[92]``, one cell each,
  held at the ECO stage's 15 ps margin. Next: a higher ECO margin, which costs more delay
  cells (2,773 for 15 ps), or delay on the chain stitches when the chains are made.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 054010f,
with an empty build folder and without ``--record``, so the record check compared every
figure with ``runs/signoff.csv``. It rebuilt synthesis, the layout, the hand-off views and
every own check, in 33 min 29 s, with an empty pending list.

::

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 82 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auklet_rlm: 31 passed; not applicable: frozen, antenna, levels

Every figure came out equal to the recorded one, for example ``setup_slack_ns 0.030069,
recorded as 0.030069`` and ``hold_slack_ns 0.015173, recorded as 0.015173``. The finished
DEF and its SPEF are byte for byte those of the machine's build that the recorded run on
9220ca6 measured. All own checks passed again on the clean build, with the same figures.

DRC was also run on three more draws of windows on the same layout (``signoff run
signoff/auklet_rlm.toml --only drc --seed N`` for N = 2, 3 and 4), each again on 63 of the
315 windows, and each passed with no violation judged. How many distinct windows the four
draws cover together was not counted.

Not run
-------

The record runs compared nothing with the record, which only the release runs do. DRC
covered four of the command's samples of windows, not the whole die.
