Static IR drop: a grid of its own over each memory
===================================================

The sign-off IR check on the layout of the current RTL, the same layout as the last whole
sign-off run (199.5 mW on the workload), passed with little room. The worst point on both
rails was a capture macro in the field's middle:

::

   drop/VDD  pass  2.9525 % (at most 3), 18.6 mV at u_capture_east.u_ram[4].u_wrapper.u_macro (68.06, 86.304)
   drop/VSS  pass  2.6679 % (at most 3), 16.8 mV at u_capture_east.u_ram[4].u_wrapper.u_macro (68.06, 85.92)

   Worstcase IR drop: 1.86e-02 V
   Percentage drop  : 2.95 %

Cause
-----

Each capture macro draws 8.8 mW (5.8 mW from its Liberty view and the specification's
3 mW), which is 14 mA at 0.63 V. The drop map (``ir/VDD.voltage.csv``) followed the number
of core M5 straps that cross each column. With M5 at a 5.4 um pitch, the column of
u_capture_east's even macros (x = 63.88 to 72.24 um) met one VDD strap, at x = 67.45 um.
Its macros dropped 17.4 to 18.6 mV. The other columns met two straps and dropped 11.3 to
13.6 mV, and no standard cell dropped more than 7.0 mV. The currents
(``ir/VDD.current.csv``) show all 44 VDD bars of u_ram[4] feeding that one 0.12 um strap,
which handed 2.1 to 2.4 mA to each of the six M6 straps over the macro. Each M6 strap then
carried its share 2.6 um to the nearest M7 strap. The outer columns lie between two M7
straps of each net, so their M6 current ran farther still.

To see where the millivolts went, we ran analyze_power_grid in the layout tool on the
routed DEF, with the sign-off power of every instance, and took the resistance off one
layer at a time. That analysis read 22.7 mV at the same macro, against sign-off's 18.6 mV,
so only the shares below are worth reading.

=========================================== =====================
resistance removed                          worst drop saved (mV)
=========================================== =====================
M6 straps                                   9.0
M5 straps                                   6.9
M4 bars and their M4-M5 vias                4.1
M5-M6 vias                                  1.6
M7 straps                                   2.1
M8 straps and the M6-M7 to M8-M9 vias       2.0
M1, M2, their vias and M9                   0
=========================================== =====================

So most of the drop was in the M5 and M6 mesh over the capture field, and the M6-to-M9
stack took only about a fifth.

Fix
---

Every memory now has its own grid in place of the core's M5 and M7 straps. It has M5
straps 0.12 um wide at a 1.08 um pitch (eight of each net over a capture macro, sixteen
over a single-port macro) and M7 straps 0.544 um wide at a 4.32 um pitch (two of each net
over a capture macro, four over a single-port macro). They join the M4 bars, the core's M6
and the core's M8, and the M6-M7 vias keep the core grid's cut pitch of 0.078 um. M6 stays
the core's. Signals cross the field on M6, where they filled 33.6% of the tracks over the
capture macros, against 3.4% on M5 and 5.5% on M7, so denser M6 would have cost routing
and denser M5 and M7 cost almost nothing. The single-port memories get the same grid,
because the energy macro was the next worst point (12.4 mV) for the same reason.

A first try of the memory grid, in our own analysis, left the capture macros with no strap
within about 2.5 um of any abutted edge. The grid builder drops a macro grid's straps where the halos of
abutted macros overlap, and the capture columns abut along their length and the middle two
columns side by side. The halos are now set after the grid is built. Rows and taps are
unchanged (2,597 rows, 5,810 taps and endcaps), and the floorplan check passes on the
placed DEF.

Results
-------

The drop is an estimate. The memories' power is only what Liberty and the specification's
3 and 5 mW state, and their timing views are typical only.

::

   drop/VDD  pass  1.2492 % (at most 3), 7.87 mV at clkbuf_leaf_186__010347_ (74.844, 33.75)
   drop/VSS  pass  0.9873 % (at most 3), 6.22 mV at clkbuf_leaf_179__010347_ (52.92, 34.02)

============================================== ============================== ==============================
figure                                         before                         memory grid
============================================== ============================== ==============================
VDD drop (sign-off, SS)                        2.95% (18.6 mV)                1.25% (7.87 mV)
worst VDD instance                             u_capture_east.u_ram[4]        clkbuf_leaf_186__010347_
                                               macro                          (east channel)
VSS drop (sign-off, SS)                        2.67% (16.8 mV)                0.99% (6.22 mV)
worst VSS instance                             u_capture_east.u_ram[4]        clkbuf_leaf_179__010347_
                                               macro                          (west channel)
worst capture macro, VDD / VSS                 18.6 / 16.8 mV                 5.3 / 5.3 mV
energy macro, VDD / VSS                        12.4 / 11.5 mV                 5.2 / 5.5 mV
power on the workload                          199.5 mW                       199.0 mW
router violations (flow and sign-off)          0                              0
global route, gcell edges over the adjusted    75 / 68                        42 / 8
capacity, first / after repair
global route, edges short of tracks            0                              0
M5 / M7 global-route resource                  741,775 / 480,945              666,230 / 453,950
flow finish report, clk_dsp / clk_smp setup    +26.3 / +38.0 ps               +24.1 / +30.5 ps
flow finish report, worst hold                 +9.1 ps                        +7.5 ps
sign-off slack check, setup / hold             +32.6 / +8.75 ps               +30.3 / +8.3 ps
clk_smp insertion, shift, SS                   335.9 ps                       345.7 ps
detailed routing time                          62 s                           311 s
============================================== ============================== ==============================

The figures come from these commands, with ``scratch_ir.toml`` a working copy of
``signoff/auklet_rlm.toml`` with the same included limits:

::

   signoff run signoff/scratch_ir.toml --only power,ir --out build/signoff/ir_before
   make THREADS=6 gds
   signoff run signoff/scratch_ir.toml --only power,ir,routing --out build/signoff/ir_run1
   signoff run signoff/scratch_ir.toml --only slack,drc,grid,macros --out build/signoff/ir_run1_checks
   make THREADS=6 clock-report

The sign-off slack in the before column comes from the whole run on the same layout
(``signoff_pass.rst``), and the before insertion from the clock-tree report of that run.
Synthesis ran again too, since the thread count is part of each stage's inputs. Its sizing
was unchanged (8,067.0 um2 after scan mapping, 9,064 flops), but placement, the trees and
routing are all new runs. The worst setup path (u_correlator.replica_copy[2] to lane 1's
product register, north of the first replica macro) and the worst hold path (eph_data[12]
at the east port) lie away from the memory grid, and their shifts are the size of those
between earlier rows of the runs table. The clk_smp trunks to the latest sink,
u_capture_east.u_ram[4]'s wclk, run on M7 in the channels, not over the memories.
Insertion stays within 350 ps, and skew is at most 37.8 ps. Detailed routing took five
times as long, because one M5 spacing marker held on through several passes before it
cleared.

The M5 and M7 straps took 10% of the M5 and 6% of the M7 global-route resource. Over the
capture macros that is about 30% of each layer's tracks, where signals used under 6%.

The DRC ran on the sign-off command's sample of 63 of 315 windows, and nothing in the
judged rules failed. The markers in the twelve rules that stock blocks break too rose from
44,352 to 49,166. Most are via enclosure markers (V7.M8.AUX.2 15,805, V4.M5.AUX.2 9,696,
V6.M7.AUX.2 6,041). The first kind can only lie on supply vias, since no signal uses M8,
so the added vias are the likely cause, but the earlier run's markers were not counted by
rule.

Not run: the whole sign-off run, LVS and every other check that ``--only`` left out, and
the project's own checks apart from the floorplan check and the clock-tree report.
