Spare cells, frozen outline and pins
====================================

Release 1.0 went to the chip's top level, which holds its abstract and pin order, so
release 1.1 keeps the outline and every pin of release 1.0 and adds spare cells for
metal-only fixes (*Auklet-RLM specification*, sections Core size, Pins and Spare cells).
The floorplan now takes the core of 205.20 x 138.24 um from the settings instead of
sizing it, places every pin from ``flow/release_1_0_pins.tcl``, written by
``scripts/release_pins.py`` from release 1.0's finished DEF, and places 48 clusters of
spare cells before global placement. These runs are ``make gds`` from the floorplan on
the synthesized netlist of release 1.0 (54,190 cells), with the flow of commit a7ea780
and these changes, and a control run of the same flow with the spares left out.

Outline and pins
----------------

The control run, frozen outline and pins without spares, gave a finished DEF that is
byte for byte release 1.0's outside its PINS section, and the same timing report at every
stage. The PINS section of the new floorplan equals release 1.0's in every shape, layer
and position. The one difference is the status of the 211 pins that the pin placer had
placed, which are now FIXED like the four clock pins, because no step may move them.
The west-edge pin order page is unchanged (``make check-west-pins``). The floorplan check
now misses a core or die other than release 1.0's and any pin that differs from the pin
file. On a copy of the DEF with a die 0.54 um taller and ``fe_data[0]`` moved one track
it gave::

   MISS  the die is (0.0, 0.0, 209.52, 143.1) um, not release 1.0's (0.0, 0.0, 209.52, 142.56)
   MISS  pin fe_data[0] is M4 0 82080 84 82104, not release 1.0's M4 0 81888 84 81912

The floorplan itself stops when a clock pin of the file no longer stands where its tree
starts. With clk_dsp moved 5.4 um east in a copy of the pin file, it gave::

   Error: floorplan.tcl, 207 clk_dsp is 5.39 um from where its tree starts, (104.76, 0.00)

Spare cells
-----------

These runs took release 1.0's netlist, so the figures below are 542 spare cells and
66.1 um2. Release 1.1's netlist gives 552 cells (504 gates and 48 tie cells) and 66.8 um2,
from ``spares.rpt`` of ``make release-1.1``::

   spare cells      552, 1.00 % of the netlist's 55212 cells, 66.8 um2

Release 1.2 uses 16 of its gates and leaves 488 (record *Release 1.2*).

From ``build/flow/floorplan/spares.rpt`` and ``sizing.rpt`` of these runs::

   spare cells      542, 1.00 % of the netlist's 54190 cells, 66.1 um2
   clusters         48, one in each tile with rows of a 8 x 6 grid of 25.65 x 23.04 um tiles
   largest distance 17.9 um from the row site at (103.79, 71.14) um to the nearest cluster, limit 20.0 um
   utilization of the netlist          53.0 %
   utilization with spares             53.2 %

The largest distance lies just east of the capture field at mid-height, between the
clusters of the east channel and those east of the field. The first floorplan placed
every cluster at the east end of its rows, because the free stretches were kept by row
height and the last piece of each cut row overwrote the others. The distance check
stopped it at 116.1 um. With a 40 um grid (6 x 4 tiles) the floorplan stopped again, as
it should::

   Error: floorplan.tcl, 214 a row site lies 28.1 um from the nearest spare cluster, over the 20.0 um limit

The 542 spare cells have the same masters and places in the placed and the finished DEF,
and their 48 tie nets the same pins, so no repair resized, buffered or moved them. No
other net reaches a spare pin. The timer lists each spare flop's clock as unclocked, and
the flow's constraint check now leaves out a clock pin that a tie cell holds. Sign-off's
``constrained`` check passes on it unaided (early run on the placed DEF). The resizer
warns at each repair that the 48 tie nets hold too many pins (RSZ-9918), and leaves them
as marked.

The chains hold the same 9,052 flops in the same lengths as before, and the scan stitch,
the floorplan check and the scan shift script now count the spare flops apart and fail
on a chain that passes one. On a copy of the placed netlist and DEF with the last flop of
chain 7 renamed ``spare_x9y9_flop_0``, both failed: ``chain 7 passes the spare flop
spare_x9y9_flop_0``.

Timing
------

The flow's own figures, worst over func and capture at SS for setup and over all modes
at SS and FF for hold, in ps:

============ ================ ================ ================ ================
stage        clk_dsp setup    clk_smp setup    hold             hold
             1.0 / spares     1.0 / spares     1.0              spares
============ ================ ================ ================ ================
placement    +18.6 / +29.0    +83.8 / +88.4    +20.2            +19.9
cts          +25.6 / +19.0    +52.0 / +82.7    +10.0            +10.0
route        +23.1 / +30.1    +95.5 / +18.1    +7.1             +9.8
eco          +24.3 / +30.1    +55.2 / +20.0    +15.9            +15.8
finish       +24.3 / +30.1    +54.7 / +18.0    +15.9            +15.8
sign-off     +30.1 / +36.1    +52.9 / +21.9    +15.2            +15.3
============ ================ ================ ================ ================

Sign-off setup falls from +30.1 to +21.9 ps, and the worst path moves from clk_dsp to the
tap input ``fe_data[17]`` into ``u_placer.tap_data[17]`` in capture. Its clock latencies
moved together (launch 309.4, capture 265.7 ps, against 286.0 and 243.8 on 1.0's worst
tap input), but its data path grew from 213.5 ps in 3 cells to 242.0 ps in 5. The tap
inputs were padded for hold in the repair on the global routes. There the setup repair
resized about 10,000 cells, which took ``u_placer.tap_valid`` to -19.3 ps of hold, and its
hold protection then added 22, 28 and 120 buffers. The tap inputs left that step with
44 to 53 ps of hold slack at FF (mean 49.0 ps), against the 10 and 15 ps margins, and
28.0 ps of setup on average. In the control run the same repair took another course and
left them at 17.3 ps of hold at worst (mean 22.5 ps) and 115.9 ps of setup on average. No spare lies on
or beside these paths. The tap registers stand at the west edge, and the nearest cluster
(x0y3) is 12 um east of them. The spares only changed the placement as a whole, and
these are the paths whose setup, as the closure record found, goes to hold padding
behind the budgets' reference register. A later clock on the tap registers, the next step
that record names, would remove the padding and the loss together.

Sign-off groups
---------------

``signoff run signoff/auklet_rlm.toml --only structure,equiv,placement`` and then
``--only rtl,slack``, on the finished layout:

::

   PASS  structure    6 of 6 items passed, 28 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  slack        54 of 54 items passed, 169 s
   PASS  rtl          7 of 7 items passed, 262 s
   figures: period_ns=0.88889 setup_slack_ns=0.02186 hold_slack_ns=0.015277

The structure check finds nothing in the spares, whose outputs have no net, so the
configuration lists no ``[[allow]]`` for them. An entry for ``spare_*`` as constant
outputs failed the check (``[[allow]] names that match no finding``). In ``rtl``, 837 of
29,868 compare points rest on random cycles, as in release 1.0's runs. The early run on
the placed DEF, the equivalence check of the placed netlist, the floorplan check, scan
shift on the placed and final netlists, the four-state reset on the placed and final
netlists, the SLVT share (8.5% placed, 8.8% final), the west-edge pin order and the clock
tree report all passed. The clock trees reach at most 334.7 ps (clk_smp tree in shift at
SS) with at most 30.4 ps of skew, and no spare flop is a sink.

Not run
-------

The whole sign-off run was not made, so IR drop, power, DRC, LVS, electrical rules, the
clocks check, gate-level simulation and the record were not judged on this layout. The
hand-off views were not built again, so the committed timing models are still release
1.0's, and ``rebuilt`` will fail until ``make views``. The controller acceptance on the
routed netlist was not run.
