Closure: the layout with the memory grid and the ECO stage
==========================================================

The block was signed off once before, on the layout of commit 905b1b1, with 0.05 points of
IR margin and +8.8 ps of hold. Three changes followed: a grid of its own over every memory
(record *Static IR drop: a grid of its own over each memory*), a timing ECO stage between
routing and finish (record *Hold ECO after routing*), and the hand-off views with their
comparison in sign-off. This record covers the sign-off run on the layout that these
changes give, and the worst paths that it leaves.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` on the layout that ``make gds`` built from commit
27f099c (later commits up to the one that records this run change no input of the flow).
It builds the hand-off views, runs the sign-off command and then every own check. It took
19 min 25 s.

::

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        54 of 54 items passed, 360 s
   PASS  drc          3 of 3 items passed, 852 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 1007 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 91 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auklet_rlm: 30 passed; not applicable: frozen, antenna, levels, record

The own checks all passed on the same layout: four-state reset on the RTL, the synthesized,
placed and final netlists, scan shift through the eight chains of the final netlist (9,052
flops), SLVT 9.7%, the clock-controller testbench on the RTL and on a synthesized netlist
of the controllers, the controller acceptance on the routed netlist at SS and FF (narrowest
phase 48.36%), the views check and the west-edge pin order. The clock-tree report gives at
most 345.7 ps of insertion (the clk_smp tree in shift at SS) and 37.8 ps of skew.

======================== ================ ================
figure                   905b1b1          27f099c
======================== ================ ================
setup slack, worst       +32.6 ps         +30.3 ps
hold slack, worst (FF)   +8.8 ps          +15.3 ps
static IR drop, VDD      2.95% (18.6 mV)  1.25% (7.9 mV)
static IR drop, VSS      2.67%            0.99%
power (workload, SS)     199.5 mW         199.1 mW
cell area                8,713.5 um2      8,880.2 um2
utilization              55.9%            56.4%
wire length              399,003 um       397,732 um
largest insertion        335.9 ps         345.7 ps
largest skew             33.8 ps          37.8 ps
SLVT share               12.4%            9.7%
DRC markers, stock rules 44,352           49,332
======================== ================ ================

The ECO stage added 2,708 hold cells and took hold from +7.9 to +16.1 ps in the flow's own
timing, and sign-off reads +15.3 ps at FF in every mode. The memories have typical views
only, so power, IR drop and paths through the macros are estimates.

The insertion rose by 10 ps on the clk_smp tree, whose latest sink is now a capture macro's
write clock (``u_capture_east.u_ram[4]``), and its margin to the specification's 350 ps is
4.3 ps. This is the thinnest margin of the block. The memory grid came with a new
placement and new trees, and no run separated the two, so the cause is not known.

DRC ran on the command's sample of 63 of 315 windows, with no violation judged. Its
markers in the rules that stock blocks break too, by rule:

=============== =======
rule            markers
=============== =======
V7.M8.AUX.2     15,938
V4.M5.AUX.2     9,776
V5.M6.AUX.2     7,268
V6.M7.AUX.2     6,177
V2.M3.AUX.2     3,341
LIG.S.4-5       2,778
M1.S.2          2,740
M4.S.5          955
M5.S.5          337
M4.S.3          15
V0.S.1          4
M4.S.4          3
=============== =======

Worst paths
-----------

*Worst path of each clock* (``runs/worst_paths.rst``, written by ``scripts/worst_paths.py``
from this run) gives the worst setup path at SS and hold path at FF of every clock in each
mode. What limits each, and what we would try next:

* clk_dsp setup, +30.3 ps in func and capture. The correlator's replica broadcast:
  ``u_correlator.replica_copy[2]`` to a lane's Booth product ``product_qq[22]``, 24 cells,
  mostly MAJ and AO cells of the partial product sum. The launch register is clocked
  48 ps after the capture register, so skew costs more than the logic's last stages. Next:
  useful skew on the product registers (a later leaf for them), and moving the replica
  copies nearer the lanes' middle. A deeper pipeline would need an RTL change after the
  freeze.
* clk_smp setup, +36.5 ps in func and +32.1 ps in capture. The tap input ``fe_data[16]``
  into ``u_placer.tap_data[16]``: 661 ps outside, then a port buffer and about 190 ps of
  hold cells. The budget's reference register is clocked 43 ps after the tap register, so
  the zero minimum delay needs that padding for hold, and the padding takes the setup
  margin. Next: a later clock on the tap registers, which removes hold padding and setup
  loss together.
* clk_ring and tck_scan setup, +668 ps and more. The ring input ``ring_in_valid`` with its
  2.5 ns budget and hold padding. Not limiting.
* clk_dsp and clk_smp in shift, +703 ps and more. The controllers' own select
  synchronizers. Not limiting.
* Hold at FF, +15.3 ps in every mode. Direct flop-to-flop connections such as
  ``u_sinr_unit.u_result.operand[57]`` to ``operand[50]`` and scan stitches, one cell each,
  held at the ECO stage's 15 ps margin. Next: a higher ECO margin, which costs more delay
  cells (2,708 for 15 ps), or delay on the chain stitches when the chains are made.

Not run
-------

The first run was made on the machine's build folder with ``--record``, so its record
check compared nothing. The release run below made up for both. DRC covered the
command's sample of windows only.

Release run from a clean checkout
---------------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit e84bb2b (tag v1.0),
with an empty build folder and without ``--record``, so the record check compared every
figure with ``runs/signoff.csv``. It rebuilt synthesis, the layout, the hand-off views
and every own check, in 40 min 30 s. The pending list was empty.

::

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        54 of 54 items passed, 525 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 112 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auklet_rlm: 31 passed; not applicable: frozen, antenna, levels

Every figure came out equal to the recorded one, for example ``setup_slack_ns 0.030316,
recorded as 0.030316`` and ``power_mw 199.09, recorded as 199.09``. The netlist after
synthesis, the placed DEF, the finished DEF and its SPEF are byte for byte the ones of
the machine's build that the recorded run measured. The two GDS files have the same size
and differ in 1,146 bytes, which we did not look into further. All own checks passed
again on the clean build, with the same figures.
