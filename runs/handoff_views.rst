Hand-off views from the finished layout
=======================================

``make handoff`` writes the views that chip integration takes into ``build/handoff/``,
and ``make check-views`` holds them against each other and against the block's own
timing. Both ran on the finished layout of commit fbbc595 (``build/flow/finish``, as
``make gds`` left it), with the layout tool on 4 threads. From an empty
``build/handoff/``, ``make handoff`` took 56 s, and ``make check-views`` took 48 to 67 s
on the shared machine.

What was built
--------------

========================== ========== ===================================================================
file                       size       contents
========================== ========== ===================================================================
auklet_rlm.gds             97.6 MB    copy of the finished GDS
auklet_rlm.lef             36 kB      209.52 x 142.56 um outline, 173 signal pins on M4 (west, east) and
                                      42 on M5 (north, south), VDD and VSS as 20 M9 straps each,
                                      obstructions over the whole block on M1 to M8 and the implant layers
auklet_rlm.v               7.6 MB     123,494 instances, without fillers, taps and decaps
auklet_rlm_supply.v        32.0 MB    every instance with its VDD and VSS pins, for LVS
auklet_rlm.spef            66.9 MB    62,530 nets, the finished extraction
auklet_rlm_func.sdc        244 kB     the constraints of each mode with the budgets' reference register
auklet_rlm_shift.sdc       99 kB      written out, and set_driving_cell without a library name
auklet_rlm_capture.sdc     246 kB
auklet_rlm_MODE_ss.lib     580-612 kB one cell ``auklet_rlm`` per file: func at SS, TT and FF, shift and
auklet_rlm_MODE_tt.lib                capture at SS and FF; 129 setup and 129 hold arcs and 154
auklet_rlm_MODE_ff.lib                clock-to-output groups in func, 125, 125 and 170 in shift, 131,
                                      131 and 170 in capture
west_pins.rst              1.7 kB     40 west-edge pins, equal to ``doc/west_pins.rst``
========================== ========== ===================================================================

The kit has one set of extraction rules (``rcx_patterns.rules``), so the one SPEF
serves every corner. The SDC files and the models are in ps and fF. The LEF and the
seven models are committed in ``views/`` by ``make views``, and sign-off's ``rebuilt``
check compares them with the ones just built (8 of 8 items passed). A second run of
``make handoff`` gave the same LEF, SDC files and models, byte for byte.

Clock insertion that the models carry, from an ideal edge at the pin (ps):

========== ============== ============== ============== ==============
model      clk_dsp        clk_smp        clk_ring       tck_scan
========== ============== ============== ============== ==============
func SS    15.2 to 251.8  16.6 to 247.5  152.5 to 165.9 25.4 to 27.1
func TT    11.7 to 187.3  12.8 to 188.2  114.0 to 123.8 19.4 to 20.7
func FF    9.9 to 151.9   10.9 to 153.8  92.2 to 100.9  16.2 to 17.3
shift SS   15.2 to 16.7   16.6 to 17.8   --             25.4 to 306.5
shift FF   9.9 to 11.1    10.9 to 11.7   --             16.2 to 182.2
capture SS 15.2 to 291.9  16.6 to 286.1  --             25.4 to 259.6
capture FF 9.9 to 175.4   10.9 to 176.7  --             16.2 to 161.6
========== ============== ============== ============== ==============

The low end is the controllers' own registers beside the pins. In shift, clk_dsp and
clk_smp reach only those, and clk_ring is held by case analysis in both test modes.
These are nominal delays. The clock-tree report's figures are higher (277.1 ps for
clk_dsp in func at SS), since that report reads the project's constraints with their
5% late derate and the BUFx4 driver on the clock pins, which the models leave out.

How the models time
-------------------

The models were compared with the block on win_strobe[0] in func at SS before the
check was written. Their setup and hold arcs carry the block's OCV derates, while their
delay arcs do not, so the top's own derate applies to the block as it does to a cell:

=========================================== ============ ============
win_strobe[0] clock to output, late (ps)    block        model
=========================================== ============ ============
with the constraints' 5% derates            381.7
without derates                             363.5        363.7
=========================================== ============ ============

The check therefore measures setup with the derates and clock to output without them.
The writer also leaves out exceptions with ``-through`` or ``-to`` (*Tool log excerpts*,
section Hand-off views), so the reset and scan ports get arcs that the block's own
constraints exclude, which errs on the safe side at the top.

Causes and fixes
----------------

Reference registers chosen without parasitics. The first constraints session read the
SPEF before it defined the two corners' scenes, which then went without it. The
budgets' reference registers that it wrote out differed from the ones that the
project's constraints choose on the delivered netlist and SPEF, and so did the port
paths' slack. The SPEF is now read after the scenes are defined.

=============================== ============= ================== ==================
func, worst setup (ps)          project's     delivered, before  delivered, after
=============================== ============= ================== ==================
clk_smp at SS                   40.162        40.693             40.162
clk_ring at SS                  686.451       686.710            686.451
clk_dsp at FF                   245.877       244.363            245.877
=============================== ============= ================== ==================

Plain timer in shift. The first check timed the block in OpenSTA's ``sta`` and found no
setup path at the tap inputs and no path to rpt_data in shift. There the clock
controllers' clock gates have their test enable held at 1, and OpenSTA passes no
clock edge through such a gate, so the registers on the clk_dsp and clk_smp trees are
unclocked in that timer. The shift SDC's reference register for tck_scan
(``u_sequencer.u_reports.entry[2][38]``) is one of them, so in ``sta`` every tck_scan port
budget of shift is lost. The check now times the block in the layout tool, and ``sta``
only reads each delivered SDC with the delivered netlist, Liberty and SPEF at SS, which
must give no warning. Its worst slack is printed beside the layout tool's:

::

   mode     corner clock      setup (ps)  hold (ps)  plain setup  plain hold
   func     ss     clk_smp          40.2       27.9         39.6        27.9
   shift    ss     tck_scan       5485.4       27.0       8316.5        30.1

Corners in one session. Timed one corner a session, as sign-off does, the project's
constraints can choose another reference register at each corner than the delivered
SDC, which was written with both. Timed so in the layout tool, that moved port-limited
setup slack by up to 0.6 ps (shift, tck_scan at SS, 5485.950 against 5485.392 ps) and
left hold as it was. The check compares the two in one session with both corners, as
the flow reads them, where they agree to 0.01 ps.

Check result
------------

::

   netlist: 27 ports, 215 bits, compared with the LEF, the DEF, the LVS netlist and 7 models
   model         arcs  worst setup gap (ps)  worst clock-to-output gap (ps)
   func_ss        206                 0.005                           0.458
   shift_ss       206                 0.006                           0.639
   capture_ss     206                 0.005                           0.525
   check views 0 problems PASS

The clock-to-output gaps come from the linear interpolation between the models' load
points (6.24 and 11.52 fF around the 11.24 fF that each port sees).

The check was run on two faulty copies of the views, made in ``build/scratch/`` with
links to every other file. In the first, ``PIN fe_valid`` was removed from the LEF; in
the second, the rise table of fe_data[5]'s setup arc in ``auklet_rlm_func_ss.lib``
(lines 8703 to 8710) was raised by 5 ps:

::

   $ make check-views CHECKED_VIEWS=build/scratch/lef_pin_removed
   LEF lacks fe_valid
   check views 1 problems FAIL

   $ make check-views CHECKED_VIEWS=build/scratch/arc_shifted
   func_ss        206                 5.004                           0.458
   func_ss: setup at fe_data[5] (rise) is -19.250 ps in the model, -24.254 ps in the block
   check views 1 problems FAIL

A missing view (the LEF removed from a copy) stops the check at once with
``check views FAIL: [Errno 2] No such file or directory``. ``make check-west-pins`` passes on
the placed layout, and failed on a copy of ``doc/west_pins.rst`` in which win_strobe[1]
and fe_data[10] had swapped places:

::

   $ make check-west-pins WEST_PINS_PAGE=build/scratch/west_pins_swapped.rst
   -9     win_strobe[1] M4    80.364
   -10    fe_data[10]   M4    80.268
   +9     win_strobe[1] M4    80.268
   +10    fe_data[10]   M4    80.364
   west pin order FAIL: build/scratch/west_pins_swapped.rst differs from the placed layout's; run make doc/west_pins.rst

Not run
-------

No top level has read the views yet: the LEF has not been placed or routed against,
the LVS netlist has not been through LVS, and the models have not been timed in a top.
Timing through the memories rests on their typical-only views, so those arcs are
estimates.

On the final layout
-------------------

The figures above are from the layout of commit fbbc595. The views were built again from
each later layout and committed, last from the layout with the memory grid, the ECO stage
and the bounded clock leaves (commit 9220ca6). ``make check-views`` passed on them with 0
problems in the recorded sign-off runs and in the release runs from a clean checkout,
where sign-off's comparison of the committed and rebuilt views passed 8 of 8. The models of that layout
carry the insertion given in *Auklet-RLM integration notes*, section Deliverables. The
west-edge order changed with the new placement, and ``make check-west-pins`` failed on the
committed page until it was written again from the placed layout, as it should.

Clock pins
----------

The first abstracts gave every signal pin ``USE SIGNAL``, clk_dsp, clk_smp, clk_ring and
tck_scan included, so a top router would take them as data. ``flow/handoff/abstract.tcl``
now marks as clock pins the ports whose nets carry a clock tree in the finished database,
in its own session before the abstract is written. The database itself is not written
back, so the finished DEF keeps its ports as release 1.0 had them, which is what the
frozen check compares. The script stops if it finds no such port.

``make handoff views`` on the layout of commit a7ea780 (the release 1.0 layout) changed
only those four lines of the LEF, and the seven models and the pin order came out byte
for byte as before:

::

   clock pins clk_dsp clk_ring clk_smp tck_scan
   -    USE SIGNAL ;
   +    USE CLOCK ;

The views check now also requires the LEF's ``USE CLOCK`` pins to be exactly the pins that
any model marks as a clock (clk_ring is a clock in the func models only). ``make
check-views`` passed with 0 problems, and failed on a copy of the views whose LEF gave
clk_ring as ``USE SIGNAL``:

::

   $ make check-views CHECKED_VIEWS=build/scratch/lef_clock_signal
   clock pins differ: ['clk_dsp', 'clk_ring', 'clk_smp', 'tck_scan'] in the models, ['clk_dsp', 'clk_smp', 'tck_scan'] with USE CLOCK in the LEF
   check views 1 problems FAIL

The committed ``views/auklet_rlm.lef`` now differs from release 1.0's in these four lines.
