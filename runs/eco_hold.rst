Hold ECO after routing
======================

The last whole sign-off run passed with +8.8 ps of hold at FF, in all three modes. Flat
timing at the chip top reads hold inside a block several picoseconds worse than the
block alone, so that margin is too thin to hand over. We want at least +12 ps from
sign-off's own slack check in every mode.

Cause
-----

The route stage repairs hold to 10 ps on the global routes, and extraction of the
detailed routes then leaves 9.1 ps in the flow's timing and 8.8 ps in sign-off's. The
worst paths are scan shift paths at FF with no logic at all, the QN of one flop wired
straight into the SI of its neighbour in the chain, for example:

::

   31.01  163.15 v u_correlator.shadow_i[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.14  163.29 v u_capture_east.rd_data[23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    9.13   slack (MET)        func, FF, route stage

At FF, 985 endpoints in func and capture and 986 in shift have less than 15 ps of hold.
The route stage pads hold on estimated wires, so its margin shrinks once the detailed
routes are extracted, and a repair that is to hold at sign-off must work on the extracted
routes.

Fix
---

A new stage, ``flow/eco.tcl``, runs between route and finish. ``make eco`` builds it,
and finish now reads its database, so ``make gds`` runs it too. It reads the routed
database with the route stage's extracted parasitics, times every mode at SS and FF,
and repairs only what misses its margins: setup under ``eco_setup_margin`` (the flow's
10 ps) at SS, hold under ``eco_hold_margin`` (15 ps) at SS or FF, and any slew,
capacitance or fanout miss against the Liberty and SDC limits. The repair runs inside an
incremental global route. All cells that it did not add or resize are then locked for
detailed placement, the wires of every net whose pins changed or moved are destroyed,
and the incremental global route and detailed routing follow. The stage then checks
placement, the supply grid, antennas and the router's violations as finish does,
extracts again and writes its timing report and ``eco.rpt``, the list of what it
changed with the slack per mode and corner before and after.

On this layout only hold missed, and the stage wrote:

::

   routed: setup 26.30 ps, hold 9.13 ps, misses of slew 0, capacitance 0, fanout 0
   repairs: hold
   cells added: 2614
     HB1xp67_ASAP7_75t_R 2614
   cells resized: 48
   cells moved: 0
   nets routed again: 5304
   router violations: 0

The sign-off check on the ECO'd layout gave:

::

   PASS  electrical   19 of 19 items passed, 204 s
   PASS  slack        54 of 54 items passed, 204 s
   PASS  routing      6 of 6 items passed, 369 s
   figures: wire_length_um=4.0025e+05 period_ns=0.88889 setup_slack_ns=0.029078 hold_slack_ns=0.015163

Results
-------

The table gives the slack in ps from the sign-off slack check, on the finish layout of
the committed design (``build/signoff/original``) and on the layout that ``make gds``
built with the ECO stage (``build/signoff/eco``). Sign-off also times a typical corner,
which the flow does not.

======= ====== ============ =========== =========== ==========
mode    corner setup before setup after hold before hold after
======= ====== ============ =========== =========== ==========
func    SS     +32.6        +32.6       +26.5       +36.0
func    TT     +140.4       +140.5      +15.0       +23.7
func    FF     +193.2       +193.3      +8.8        +15.2
shift   SS     +392.7       +392.3      +26.5       +36.0
shift   TT     +482.6       +482.4      +15.0       +23.7
shift   FF     +532.0       +531.8      +8.8        +15.2
capture SS     +32.6        +29.1       +26.5       +36.0
capture TT     +137.4       +137.5      +15.0       +23.7
capture FF     +190.1       +190.1      +8.8        +15.2
======= ====== ============ =========== =========== ==========

=============================== ============ ============
figure                          before       after
=============================== ============ ============
cells added by the ECO          --           2,614 (HB1xp67), 48 resized
cell and memory area            15,845 um2   15,997 um2
wire length                     399,003 um   400,247 um
router violations               0            0
sign-off electrical, routing    pass         pass
clock insertion, worst          335.9 ps     336.0 ps (shift, SS)
SLVT share                      12.4%        11.9%
run time, ECO stage             --           73 s
=============================== ============ ============

Setup in capture at SS fell by 3.5 ps. The worst path there is now the input
eph_valid into ``u_sequencer.u_loader.spare_data[1]``, whose hold buffer hold11126 the
repair changed from BUFx2 to HB2xp67. The flow sees 28.9 ps on that path, above its
10 ps margin, and sign-off 29.1 ps. The clock trees moved by at most 0.2 ps
(``make clock-report``), and the four-state reset and the scan shift through all eight
chains passed on the final netlist (``make check-final``).

The ECO stage took 73 s of wall time on 4 threads, of which repair took 8 s and
detailed routing 4.5 s. Finish then took 50 s and the GDS 10 s.

A clean layout
--------------

Run on its own output, the stage finds nothing to repair, skips the repair, placement and
routing steps, and writes the database unchanged:

::

   routed: setup 26.30 ps, hold 15.93 ps, misses of slew 0, capacitance 0, fanout 0
   nothing to repair
   routing skipped, database written unchanged

The database, the DEF and the parasitics that it wrote were byte for byte equal to its
input (``cmp``), and the log has no message of the global router, the detailed router,
the legalizer or the repair. A second ``make gds`` does nothing.

Commands
--------

The build held a complete ``make gds`` of commit fbbc595 at the project's 8 threads. The
thread count is part of every stage's input sum, so ``make THREADS=4`` alone would have
rebuilt the design from synthesis. The routed database was therefore held with ``-o``:

::

   signoff run signoff/auklet_rlm.toml --only slack,electrical,routing --out build/signoff/original
   make THREADS=4 -o build/flow/route/auklet_rlm.odb gds
   signoff run signoff/scratch_eco.toml --only slack,electrical,routing --out build/signoff/eco
   make THREADS=4 -o build/flow/route/auklet_rlm.odb clock-report
   make THREADS=4 -o build/flow/route/auklet_rlm.odb check-final

``signoff/scratch_eco.toml`` was a copy of ``signoff/auklet_rlm.toml`` whose ``[files]``
name the finish DEF and GDS that the ECO fed, which are the same paths as in the block's
own configuration. It was deleted afterwards. The run on its own output used the stage's
command line from ``flow/backend.mk`` with ``LAYOUT_DB=build/flow/eco/auklet_rlm.odb``,
``PARASITICS=build/flow/eco/auklet_rlm.spef`` and ``OUT=build/flow/eco_again``.

Not checked
-----------

* Only the slack, electrical and routing checks of sign-off ran. DRC, LVS, equivalence,
  gate simulation, clocks, power and IR drop did not run on the ECO'd layout. The added
  cells draw little, but the IR drop passed with 0.05 points of margin.
* The figures come from 4 threads on a route built at 8. Every stage from the clock tree
  on reruns once ``flow/backend_settings.tcl`` changes, so the ECO will meet a new routed
  database and its counts will differ.
* Detailed routing never stopped on a pin without an access point, so the stage has no
  handling for it. If it does, the wires of the nets that the router names must be
  destroyed too before the route is run again.
* The placement's fanout limit of 24 is not carried past placement, and 372 drivers of
  the routed block exceed it (64 loads at most, clock leaves among them). Sign-off sets
  no fanout limit, and the ECO counts only the Liberty and SDC limits.
