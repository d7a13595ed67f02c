Release 2.1: the 1.25 GHz grade in an outline sized at 53%
==========================================================

Release 2.1 is release 2.0's netlist, from the same synthesis of the RTL frozen at
ce8c737, in a core sized at 53% of cells, taps and macros. Release 2.0 had been signed off
in release 1.0's outline, whose sizing report added up the netlist before tapcell ran and
so left the taps out. This record covers the sizing, the outline, the pins, the clock
trees, the hold cells and the sign-off runs.

Sizing with the taps
--------------------

The floorplan now sizes the core with the taps' share and measures the utilization again
after tapcell (*Auklet-RLM specification*, section Core size). The sizing check
(``scripts/check_sizing.tcl``, part of ``make check-floorplan``) reads the floorplan's
database and holds it to 53% within 0.05 points. On release 2.0's floorplan, rebuilt by
``make release-2.0``, it fails as it should::

   cells     56184     8466.3 um2
   taps       5810      169.4 um2
   spares      562       67.6 um2
   macros       20     6962.2 um2
   core     205.200 x 138.240 um, ratio 1.484, 28366.8 um2
   utilization 54.99 % of cells, taps and macros, 55.22 % with the spares
   MISS  the core starts at 54.99 % utilization, not 53.0 %

Release 1.0's floorplan (``make release-1.0``) gives 53.58% and release 1.1's (built by
``make release-1.2``) 54.11%; the specification's table has them all.

The outline
-----------

With a tap share of 0.58% the formula gives a core of 29,434 um2. The first floorplan
rounded the height to a row (519 rows, 140.13 um) and stopped: macro placement put the
north replica memory at y = 100.32 um instead of 100.29 um, 0.03 um above the core,
because it snaps a memory to a 0.048 um grid. A height of whole 2.16 um steps (eight
rows, 45 x 0.048 um) keeps every memory that is flush with the north edge on that grid.
The floorplan of this release gives::

   cells after scan mapping          8467.2 um2 (56184 cells, 9672 flops as SDFHx1_ASAP7_75t_L)
   taps and endcaps                   170.8 um2 (5858 cells, 0.58 % of the core)
   macros                            6962.2 um2
   core                             209.628 x 140.400 um, 520 rows of 3882 sites, ratio 1.493
   die                              213.948 x 144.720 um, 30962.6 um2
   utilization                        53.00 % of cells, taps and macros
   spare cells                         67.6 um2 (562 cells)
   utilization with spares             53.2 %

The macros, channels, blockages, controller fences and the grid are placed from the new
edges by the same queries as before, so the 4.4 um of extra width falls between the
replica memories and the east strip, where the lanes are. Each pin moves with what it
serves (specification, section Pins) and keeps its layer, shape and order.

Placement and clock trees
-------------------------

At placement, with scan flops, clock gates, OCV and uncertainty and ideal clocks, clk_dsp
had +19.4 ps at SS (release 2.0's placement: +15.8 ps), inside 5% of 800 ps.

The first tree of the new outline kept release 2.0's LVT clock buffers. Shift and capture
both pass the controller's clock gate and test mux, so they stand above func on clk_dsp by
the same test side, and the tree below the controller is common to all three modes. The
trees were built again of the SLVT buffers of the same sizes, which cuts the delay of
every level of that common trunk. Insertion and skew from ``make clock-report`` on the
finished layout, against release 2.0 (its finished DEF, rebuilt), in ps:

======= ====== ==== ========= ========= ====== ======
mode    corner tree 2.0 max   2.1 max   2.0    2.1
                                        skew   skew
======= ====== ==== ========= ========= ====== ======
func    ss     dsp  292.5     242.5     31.0   28.3
func    ss     smp  259.1     243.6     19.9   27.0
func    ss     ring 190.1     158.9     10.5   6.7
shift   ss     dsp  347.7     296.6     31.0   28.3
shift   ss     smp  314.9     296.8     19.9   27.0
shift   ss     ring 299.2     254.0     10.5   6.7
capture ss     dsp  333.7     284.9     31.0   28.3
capture ss     smp  300.4     284.6     19.9   27.0
capture ss     ring 299.2     254.0     10.5   6.7
func    ff     dsp  173.3     154.5     19.5   22.7
shift   ff     dsp  204.0     185.4     19.5   22.7
capture ff     dsp  197.6     179.3     19.5   22.7
======= ====== ==== ========= ========= ====== ======

The largest insertion is 296.8 ps (shift, clk_smp tree, SS), 53 ps inside 350 ps, and
every mode and corner is under 340 ps. The test side above func is unchanged (42.4 ps on
clk_dsp in capture), so the margin comes from the trunk alone. The SLVT share of the
final netlist rose from 6.0% to 8.1%.

Hold cells
----------

``make hold-cells`` (``scripts/hold_cells.tcl``) counts the final netlist's hold cells by
the stage that added them, told apart by the cts and route databases, and classes each
by its worst hold path at FF in every mode. A hold cell is a cell on an HB master or a
buffer that a hold repair named; the repair after global routing runs with the HB cells
barred, so its cells are plain buffers. Release 2.0 has 5,151 such cells (4,155 on HB
masters; the 4,156 given for it before was a count of HB cells off by one), release 2.1
5,263 (4,257):

=============================== ============ ============
class                           release 2.0  release 2.1
=============================== ============ ============
scan link, another clock leaf   2,117        1,837
scan link, the same leaf        1,442        1,427
between clock trees             369          660
memory input                    549          431
input port to register          335          332
functional D paths              211          334
across clock gates              58           184
other                           70           58
all                             5,151        5,263
of them by the tree repair      1,447        1,619
by the route repair             880          992
by the ECO                      2,824        2,652
=============================== ============ ============

Scan-in hold is timed alike in func, shift and capture, because every mode shares the tree
below the controller's mux, so constraints cannot remove these cells. The largest class
is the chain link between flops on different clock leaves. The chains are stitched by
location after the first global placement, before the tree exists, and the tree builder
then clusters the sinks on its own, so 31.5% of release 2.0's links cross leaves. On
release 2.0's tree database with its hold cells taken out, the links within one leaf had
at least 14.4 ps of hold slack at FF (median 19.5 ps), and the links across leaves a
median of 15.1 ps and as little as -8.8 ps, 527 of them under 10 ps. Even at equal leaf
arrival a link across leaves loses about 4 ps to OCV on the part of the tree that its two
flops do not share.

The fix at its cause is to restitch each chain once the tree is built, walking the tree
depth first so that neighbours share a leaf and consecutive leaves share a parent, with
the chain counts, lengths and scan ports unchanged. A trial on release 2.0's tree
database, at 4 threads with release 2.0's scripts, took the links across leaves from
3,041 to 498 and the final hold cells from 5,169 to 3,332 (HB cells 4,164 to 2,649), with
setup +34.7 ps and hold +15.8 ps after the ECO; the scan shift simulation and the
floorplan check's chain rules passed on its netlists. The trial's last version of the
script then failed detailed routing with three M5 end-of-line violations on write-bus
nets beside a capture macro, so it was not taken into this release's flow. After it, the
largest class would be the links within one leaf, which hold about 14 to 19 ps on routed
wires (SDFHx1 clock-to-QN 28.6 ps at FF, less 8 ps uncertainty, 6.3 ps hold time and the
leaf's skew), so the ECO's 15 ps margin buffers those with 15.0 to 15.95 ps.

Routing and ECO
---------------

The ECO stage on the routed database took setup at SS from +27.1 to +34.4 ps and hold at
FF from +9.4 to +15.6 ps, with 2,628 hold buffers (release 2.0: 2,755) and 619 cells of
the test ports' trees made larger. The router left no violation.

Sign-off
--------

The first whole run (``make signoff SIGNOFF_FLAGS=--record`` on commit 26edf1b) passed every check but
``faults``, which ended in an error: the planted fault ``stale_view`` patches the
committed abstract, and its hunk still held release 2.0's pin place of clk_dsp, so it no
longer applied. The patch was written again against the new abstract, and the run was
repeated.

The second run, on commit a6c9e11, passed:

::

   PASS  frozen       2 of 2 items passed, 257 s
   PASS  slack        54 of 54 items passed, 355 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 218 s
   SIGNOFF PASS auklet_rlm: 31 passed; not applicable: antenna, levels, record
   figures: die_area_um2=30963 ... power_mw=210.55 period_ns=0.8 setup_slack_ns=0.036481 hold_slack_ns=0.015106

It wrote the record (``runs/signoff.csv``), and every own check that ``make signoff``
runs after the command passed. The frozen check against release 2.0 kept the ports and the
pin order with no change, and recorded what the new outline moved:

============= ======
figure        count
============= ======
cells_added   6,195
cells_removed 6,382
cells_resized 7,166
cells_moved   60,099
nets_rerouted 70,570
============= ======

======================================== ============== ==============
figure                                   release 2.0    release 2.1
======================================== ============== ==============
setup, worst of every mode and corner    +39.7 ps       +36.5 ps
hold, worst                              +15.2 ps       +15.1 ps
insertion, worst at SS                   347.7 ps       296.8 ps
skew, worst                              31.0 ps        28.3 ps
SLVT share                               6.0%           8.1%
power, workload at SS (estimate)         209.3 mW       210.5 mW
IR drop VDD / VSS (estimate)             1.32% / 0.99%  1.13% / 1.02%
wire length                              409,445 um     416,948 um
die                                      29,869.2 um2   30,962.6 um2
cycles per lag pass                      1,027          1,027
======================================== ============== ==============

The controller acceptance on the routed netlist with its SDF counted the programmed
pulses exactly in all 96 captures at SS and FF. The narrowest phase was 47.76% (SS, low
between the two clk_dsp pulses at a register), against 48.13% in release 2.0. The
simulator's timing checks gave 6 violations at SS, all on synchronizer first stages (one
at a reset release, five in capture), and none at FF.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit d069c7b, which
holds the record, in its own folder beside the project so that the lock was judged, with
an empty build folder. It took 39 min 26 s. ``make release-2.0`` rebuilt commit 37f59b6
in 7 min 20 s, its finished DEF equal to its digest, and the flow rebuilt the recorded
run's finished DEF byte for byte (sha256 752b64c6...). The command gave::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       2 of 2 items passed, 195 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 203 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auklet_rlm: 32 passed; not applicable: antenna, levels

and every own check passed after it.

In this session ``make release-1.0`` and ``make release-1.2`` (which builds release 1.1
from ae18506 first) also rebuilt their finished DEFs equal to their digests.

What was not run
----------------

* The restitching of the chains along the clock leaves was tried only on release 2.0's
  databases, outside the flow, and is not part of this release, so the largest class of
  hold cells remains (1,837 of 5,263). Hold cells are counted before and after only in
  that trial.
* The 660 cells between clock trees bind only in shift, on handshake data whose both sides
  run on tck_scan there; they were not removed.
* DRC ran on the sign-off command's sampled windows, not on the whole die.
* No top has read the new abstract.
