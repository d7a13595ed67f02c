Clock controllers on the routed netlist
=======================================

The clk_dsp and clk_smp controllers sit at the roots of their trees, inside
``u_clock_control``. In shift they pass tck_scan, and in capture they release one or two
pulses of the fast clock. The specification accepts the block when a simulation of each
controller at full rate shows exactly the programmed count, with no phase shorter than 45%
of its period at either switch. This run checks that on the finished layout, with its
delays, at SS and FF.

What was run
------------

``make accept-clocks`` on the layout that ``make gds`` built from the sources of commit
fbbc595 (the input sums of every stage match that checkout). ``flow/write_sdf.tcl`` writes
an SDF of ``build/flow/finish/auklet_rlm.odb`` for each corner in a session of its own,
with the corner's libraries and the extracted ``build/flow/finish/auklet_rlm.spef``. The kit
has one set of extraction rules, so the one SPEF serves both corners. The simulator then
runs ``tb/clock_accept_tb.sv`` on the whole netlist ``build/flow/finish/auklet_rlm.v`` with
the kit's cell models, taking the SDF's maximum values at SS and its minimum values at FF.
The target took 2 min 20 s from an empty ``build/checks/accept``, about 65 s for each
simulation.

The clocks run at their real periods (clk_dsp 888.889 ps, clk_smp 1017.253 ps, tck_scan
10 ns) and start at 137.1, 411.9 and 1293.7 ps. The block starts in func with tck_scan
stopped, holds the resets for 100 ns and then runs two test sessions, one with test_pulses
low and one with it high. test_pulses is static, so it is set in func before each session.
A session enters shift, then makes 24 captures. Each capture shifts three periods of
tck_scan, takes scan_en low for two or three periods and shifts three more. A pause of
tck_scan before each capture moves its phase against both fast clocks. scan_en changes
100 to 2,500 ps after a rising edge of tck_scan in even captures, which is inside the test
ports' budget, and in the low phase of tck_scan in odd ones. The bench now drives the
sequence of the integration notes instead (section A tester's sequence).

Two points are watched on each tree:

============== ===============================================================================
tree           probes
============== ===============================================================================
clk_dsp        ``u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y`` (net ``_010347_``) and
               ``u_capture_east.macro_word[53]/CLK``, the latest register that no clock gate holds
clk_smp        ``u_clock_control.u_smp_controller.u_mode_mux.u_cell/Y`` (net ``_010346_``) and
               ``u_placer.tap_data[5]/CLK``, the latest register of the tree
============== ===============================================================================

The make target names each net that leaves ``u_clock_control`` from the netlist and stops if
there is none. The bench counts the pulses of every capture at each point and measures every
high and low phase. A high phase is judged against the period of the clock that made the
pulse, and a low phase against the clock of the pulse that ends it. A pulse belongs to
capture from the falling edge of tck_scan at which the controllers select the fast clock
until 1 ns after they turn back. Each capture must give exactly the programmed count, two
pulses must lie one fast period apart, every capture pulse must reach the registers while
scan_en is still low, and the shift pulses must match a reference of the controllers' select.

Annotation is checked twice. The simulator's summary must match every cell and resolve every
net (``tools/log_excerpts.rst``), and the bench holds each register's func insertion to the
range that the clock-tree report gives for its tree. The hand sum of the SDF entries from the
clk_dsp pin to the controller output is 6.61 + 20.85 + 1.25 + 42.35 = 71.06 ps, and through
the pulse gate 111.27 ps, which is what the simulation shows.

================= =========== ============= ==============================
insertion (ps)    controller  register      clock-tree report, func
================= =========== ============= ==============================
clk_dsp, SS       71.06       261.50        243.3 to 277.1
clk_smp, SS       57.96       259.09        247.1 to 271.4
clk_dsp, FF       35.29       145.99        142.5 to 165.0
clk_smp, FF       30.24       149.34        148.9 to 166.6
================= =========== ============= ==============================

The report's arrivals carry the 5% late derate, so the simulated figures sit about that much
lower.

Results
-------

Both corners pass: 48 captures each, the programmed count at all four points in every
capture, and no phase under 45%.

::

   phases ss smp register pulses 2: capture high 51.95% low 48.05%, shift high 50.20% low 49.80%, switch low in 316.3% out 192.6% (48, 48, 156, 155 phases)
   corner ss, 48 captures, errors 0
   BENCH PASS

The narrowest phases, at the controller output and at the register, as a share of their
period. Capture phases are shares of the fast period and shift phases of 10 ns. The low
phase into capture runs from the last shift pulse to the first capture pulse, and the low
phase back to shift from the last capture pulse to the first shift pulse.

====== ====== ====== ============= ============= ============= ============= ============= =============
tree   corner pulses capture high  low between   shift high    shift low     low into      low back to
                                   capture                                   capture       shift
                                   pulses
====== ====== ====== ============= ============= ============= ============= ============= =============
dsp    SS     1      51.10 / 51.69 --            50.10 / 50.15 49.90 / 49.85 322.7 / 322.1 209.0 / 209.0
dsp    SS     2      51.10 / 51.69 48.90 / 48.31 50.10 / 50.15 49.90 / 49.85 315.0 / 314.4 199.9 / 199.8
dsp    FF     1      50.34 / 50.83 --            50.05 / 50.09 49.95 / 49.91 308.5 / 308.0 210.1 / 210.0
dsp    FF     2      50.34 / 50.83 49.66 / 49.17 50.05 / 50.09 49.95 / 49.91 313.2 / 312.7 201.1 / 201.1
smp    SS     1      51.23 / 51.95 --            50.12 / 50.20 49.88 / 49.80 320.4 / 319.7 203.5 / 203.4
smp    SS     2      51.23 / 51.95 48.77 / 48.05 50.12 / 50.20 49.88 / 49.80 317.0 / 316.3 192.7 / 192.6
smp    FF     1      50.35 / 50.80 --            50.05 / 50.10 49.95 / 49.90 306.2 / 305.8 204.6 / 204.6
smp    FF     2      50.35 / 50.80 49.65 / 49.20 50.05 / 50.10 49.95 / 49.90 311.1 / 310.7 193.4 / 193.3
====== ====== ====== ============= ============= ============= ============= ============= =============

The source clocks have a duty cycle of exactly 50%. The controller and tree lengthen the high
phase, by 1.95 points at the clk_smp register at SS, so the narrowest phase of all is the low
phase between two clk_smp pulses at SS, 48.05% (488.8 ps). That leaves 3.05 points: clk_smp
may arrive with a high phase of up to about 53% of its period before the check fails.

Capture window too short at one period
--------------------------------------

The first runs took scan_en low for one period of tck_scan, changing it in the low phase, as
the integration notes allow. The counts were right, but one capture showed setup violations
on about 900 scan flops in every domain, 24 ps before a capture pulse. The pulses had
reached the registers after scan_en had risen::

   scan_en rises                   1732.72 ns
   capture pulse, dsp register     1733.33 ns
   capture pulse, smp register     1733.60 ns

The controllers select the fast clock only at the falling edge of tck_scan that first sees
scan_en low. The select then passes two synchronizer stages and the count register, so the
first pulse comes three to four fast cycles after that edge. At SS the last pulse ended at
the registers up to 5.3 ns (clk_dsp) and 6.0 ns (clk_smp) after it. When scan_en changes in
the low phase and stays low for one period, it rises 0.4 to 4.6 ns after that edge, while
the pulses are still coming, and the flops take them with scan enable high, so the capture
is lost. When it changes in the high phase, one period leaves 5 ns plus the offset of the
rise, which the second clk_smp pulse can still overrun.

The bench now fails on a capture pulse that reaches a point after scan_en has risen. Run with
one period of scan_en low (``+capture_periods=1``) at SS, it fails in 22 of the 24 captures
that change scan_en in the low phase and in 1 of the 24 that change it in the high phase,
with 126 late pulses over the four points::

   ERROR 273582.0 ps: dsp root: capture pulse after scan_en rose
   ERROR 273772.5 ps: dsp register: capture pulse after scan_en rose

The accepted run keeps scan_en low for two or three periods. The interface has to require
scan_en to be low at two successive falling edges of tck_scan, which puts its rise at least
10 ns after the edge that starts the pulses.

A second figure came from the run with no capture window below. scan_en reaches the clk_smp
controller's shift gate 904 ps after its pin at SS, and the clk_dsp one 548 ps after it. No
constraint covers that, because every mode fixes scan_en by case analysis. A change within the
ports' 2.5 ns after a rising edge of tck_scan arrives by 3.4 ns, before the falling edge that
samples it.

The check on bad inputs
-----------------------

Each of these is the SS run of ``make accept-clocks``, repeated by hand with the change given.

===================================== ============================================================
input                                 result
===================================== ============================================================
``+min_share=0.50``, above the        FAIL, 960 errors: the low phases between capture pulses
narrowest phase                       (48.05 to 48.90%) and the shift low phases (49.8 to 49.9%)
no SDF                                FAIL: every insertion 0 ps, ``insertion 0.00 ps outside the
                                      tree's 206.8 to 277.1 ps; delays not annotated``, while every
                                      count and phase passed
323 clock buffers of the SDF given    bench PASS with the dsp register at 226.77 ps, inside the
the wrong cell type                   range, but ``SIM_SDF_APPLIED`` fails on 323 unmatched cells
``+capture_periods=1``                FAIL: capture pulses after scan_en rose, as above
``+capture_periods=0``, scan_en       FAIL: ``0 capture pulses, expected 1`` and ``expected 2`` at
rises in the low phase it fell in     every point of all 48 captures
the dsp mode mux renamed in a copy    the bench does not build: the probe's instance is not in the
of the netlist                        netlist
===================================== ============================================================

The third case is why both annotation checks are kept. A range wide enough for every register
of a tree cannot see 35 ps of missing buffer delay. With ``+capture_periods=0`` the shift
gates also missed the next rising edge of tck_scan where scan_en rose late in the low phase,
in 10 of 48 captures at clk_smp and 2 at clk_dsp, which the figure above explains.

On the final layout
-------------------

The run was made again, unchanged, on the layout that ``make gds`` built from commit
9220ca6, with the memory grid, the ECO stage and the clock leaves bounded to 24 sinks
(``make accept-clocks``, SDF written from that layout). Both corners pass again, 48
captures each with the programmed count at all four points. The narrowest phase is the
low phase between two clk_smp pulses at the register at SS, 48.34%.

::

   insertion ss dsp register: 257.20 ps (tree 250.8 to 277.5 ps)
   insertion ss smp register: 234.92 ps (tree 239.9 to 253.9 ps)
   insertion ff dsp register: 139.30 ps (tree 136.7 to 168.6 ps)
   insertion ff smp register: 136.74 ps (tree 138.7 to 154.5 ps)

==== ====== ====== ============= ============= ============= ============= =============== ===============
tree corner pulses capture high  low between   shift high    shift low     low into        low back to
==== ====== ====== ============= ============= ============= ============= =============== ===============
dsp  SS     1      51.24 / 51.15 --            50.12 / 50.11 49.88 / 49.89 322.90 / 323.00 209.00 / 209.00
dsp  SS     2      51.24 / 51.15 48.76 / 48.85 50.12 / 50.11 49.88 / 49.89 315.20 / 315.30 199.80 / 199.80
dsp  FF     1      50.36 / 50.79 --            50.05 / 50.09 49.95 / 49.91 308.60 / 308.20 210.00 / 210.00
dsp  FF     2      50.36 / 50.79 49.64 / 49.21 50.05 / 50.09 49.95 / 49.91 313.30 / 312.90 201.10 / 201.10
smp  SS     1      51.24 / 51.66 --            50.13 / 50.17 49.87 / 49.83 320.40 / 320.00 203.50 / 203.50
smp  SS     2      51.24 / 51.66 48.76 / 48.34 50.13 / 50.17 49.87 / 49.83 317.00 / 316.50 192.70 / 192.60
smp  FF     1      50.35 / 50.87 --            50.06 / 50.11 49.94 / 49.89 306.20 / 305.70 204.60 / 204.60
smp  FF     2      50.35 / 50.87 49.65 / 49.13 50.06 / 50.11 49.94 / 49.89 311.10 / 310.60 194.40 / 194.40
==== ====== ====== ============= ============= ============= ============= =============== ===============

Values are the controller output and the register, in percent of the period, as in the
table above. The simulated insertion at the clk_smp register lies 5 ps under the
clock-tree report's range for its tree at SS and 2 ps under it at FF, because the report
carries the 5% late derate, and the bench widens the lower end of that range by 15% for
it.

Timing-check violations
-----------------------

The simulator's timing checks only report, so a violation never makes a flop unknown and
the bench cannot see it. ``make accept-clocks`` now has the simulator write every
violation to ``build/checks/accept/CORNER/timing_checks.tsv`` and counts them by class
with ``scripts/timing_checks.py``, into ``timing_checks.txt`` beside it. The bench logs a
``phase`` line as each phase starts (unknown start, reset release, switch to test, shift,
capture, return to func), and a violation belongs to the last phase that started before
it. Every violation is a setup or hold check. Nothing is read from the absence of width
violations: a kit flop given a 13 ps high pulse, against an annotated 40 ps WIDTH limit,
reported none in a short run of its own. The pulse widths are judged by the bench itself.

The figures below come from ``make accept-clocks`` on the release 1.0 layout (commit
a7ea780, the same layout as 054010f), which took 2 min 6 s with both SDF files written
again. The classes were read from ``timing_checks.txt``, and where a class needed more,
from the report's rows and a short run of the same bench with a monitor on one flop of
the class.

============================= ============== ============ ==========================================
class                         SS             FF           where
============================= ============== ============ ==========================================
scan enable, first clock edge 1,054 (975     0            SDFHx1 flops of the clk_dsp units, 0.77 to
                              setup, 79                   0.84 ns after time zero
                              hold)
scan enable, return to func   2,319 (2,150   372 (337     SDFHx1 flops of every unit, 0.61 to 1.0 ns
                              setup, 169     setup, 35    (SS) and 0.14 to 0.18 ns (FF) after
                              hold), 1,069   hold)        test_mode falls
                              and 1,250
handshake data in a capture   127 setup      0            ``u_placer.u_group*.u_prediction_rx`` and
                                                          ``u_release_rx`` data, in one two-pulse
                                                          capture (the 7th of the second session)
synchronizer first stages     4 setup        1 setup      at SS the ``u_sequencer.g_channel[1]``
                                                          request and acknowledge synchronizers and
                                                          ``u_placer.u_group1.u_release_rx``; at FF
                                                          the clk_smp controller's select
                                                          synchronizer
scan_en late in a capture     84 setup, 42   0            41 ring-domain flops (``u_ring_node``,
                              in each                     ``u_clock_control.u_ring_dsp_reset``) and
                              session                     the clk_smp controller's scan gate, in the
                                                          10th capture of each session
total                         3,588 on       373 on 371
                              3,411
============================= ============== ============ ==========================================

Scan enable at the first clock edge. The bench starts every net unknown, and scan_en's
first value (0) reaches the flops' scan enable pins through its buffer tree several hundred
ps later. The first edge of clk_dsp reaches the registers at 0.82 ns, so about a thousand
scan enable pins change within its setup or hold window. The monitored flop
``u_correlator.line_q[15]`` shows it, with SE falling at 771.5 ps and CLK rising at
821.1 ps. The resets are held and nothing is judged then. At FF no arrival falls in that
window.

Scan enable at the returns to func. Each session ends with test_mode and scan_en falling
together and tck_scan stopped. The mode muxes pass the fast clocks at once, while scan_en
reaches the flops 0.6 to 1.0 ns later at SS, inside a setup or hold window of one of the
first fast edges. The monitored flop ``u_correlator.g_lane[0].u_lane.result_i[17]`` took
SE falling at 2438.115 ns and its clock edge at 2438.158 ns, after a whole fast pulse (the
root rose on a regular edge of clk_dsp, 479 ps after test_mode fell). The bench stops
watching at the return, and *Auklet-RLM integration notes*, section Test, treat the
functional state as lost across a test session, so the resets follow. These flops hold data, not the judged
pulses.

Handshake data in a capture. In two-pulse captures the clk_dsp and clk_smp pulses have no
fixed phase. In one capture the second clk_dsp pulse launched the sequencer's prediction
and release data, which reached the placer's receiving registers 15 ps before their second
clk_smp pulse (the monitored ``u_placer.u_group1.u_prediction_rx.data[68]`` took D at
3071.249 ns and its clock at 3071.264 ns). This is the asynchronous crossing that the
handshake protects in func, captured in test, so a pattern that captures across it is not
repeatable and these registers must be masked. No controller cell is involved.

Synchronizer first stages. Each of these samples a signal of another clock, which is what
it is for. The FF case lies inside the clk_smp controller: its select synchronizer samples
the select that tck_scan's falling edge set. Whichever way that stage resolves, the
pulses start one clk_smp cycle sooner or later and the pulse gate still opens for the
programmed count, because the count starts from the synchronizer's second stage. It does
touch the judged path, but neither the count nor a width.

Late scan_en in a capture. In odd captures the bench moves scan_en in the low phase of
tck_scan, which is outside the test ports' 2.5 ns after a rising edge. In the 10th capture
of each session it rose 9.36 ns after a rising edge and reached the ring flops and the
clk_smp controller's scan gate (``u_clock_control.u_smp_controller.u_scan_gate``) a few
tens of ps before the next one. The ring flops' scan enable then changes at their own edge, which
can spoil that capture's ring data. The scan gate lies on the judged path, so this class
does touch it: its latch may take the enable late at that edge. Its output cannot reach
the tree, because the test mux still selects the capture side, which the count holds low,
until the next falling edge, and it turns back there while the gated tck_scan is low. The
first shift pulse after the capture comes one period later with the enable settled. A
scan_en that keeps to the ports' budget gives none of these.

No class lies on a pulse that the acceptance judges, and two of them lie inside a
controller, on cells that the judged pulses pass.

Why the record gave 2,465
-------------------------

The figure of 2,465 violations on 2,168 instances came from the first run, on the layout
of commit fbbc595, and stayed in this record when the run was repeated on the final
layout. The bench and the simulator command have not changed since. The layout of commit
fbbc595 was built again (``make gds`` and ``make clock-report`` in a checkout of that
commit) and run with the present ``make accept-clocks``, and gave the same figure at SS
with the insertion of the first run (71.06 ps at the clk_dsp controller):

============================= ============ ============ ============ ============
class                         fbbc595 SS   a7ea780 SS   fbbc595 FF   a7ea780 FF
============================= ============ ============ ============ ============
scan enable, first clock edge 707          1,054        0            0
after the reset release       1            0            0            0
scan enable, return to func   935 + 819    1,069 +      195 + 1,328  2 + 370
                                           1,250
captures                      3            215          8            1
total                         2,465 on     3,588 on     1,531 on     373 on 371
                              2,168        3,411        1,332
============================= ============ ============ ============ ============

The counts at the first edge and at the returns depend on how scan_en's buffer tree and
the clock trees of each layout place the scan enable arrivals against the first fast
edges, so they move with every new layout. The captures of the old layout held the same
late scan_en case at the clk_dsp controller's scan gate (the 24th capture of each session)
and one select synchronizer stage at SS, and a crossing capture of 7 violations at FF. At SS
the crossing capture and the ring flops appear only on the new layout. The final figures
were taken again on the layout of release 1.1 (section On the release 1.1 layout).

On the release 1.1 layout
-------------------------

The run was made again, unchanged, on the layout that ``make gds`` built from commit
a0cc01c (release 1.1: the link state, the spare cells and the ECO's setup margin of 35 ps),
with ``make accept-clocks`` writing both SDF files from it. Both corners pass, 48 captures
each with the programmed count at all four points. The narrowest phase is again the low
phase between two clk_smp pulses at the register at SS, 48.51%.

::

   insertion ss dsp register: 249.02 ps (tree 244.1 to 282.6 ps)
   insertion ss smp register: 262.36 ps (tree 248.0 to 275.1 ps)
   insertion ff dsp register: 134.32 ps (tree 139.4 to 167.6 ps)
   insertion ff smp register: 149.38 ps (tree 146.9 to 165.6 ps)

Its timing-check violations, from ``timing_checks.txt`` of each corner, are 3,314 on 2,756
instances at SS and 583 on 443 at FF, all setup or hold.

============================== ================== ============== =========================================
class                          SS                 FF             where
============================== ================== ============== =========================================
scan enable, first clock edge  703 (700 setup,    0              SDFHx1 flops of the clk_dsp units, 0.78
                               3 hold)                           to 0.84 ns after time zero
scan enable before the tree's  88 setup           0              ``u_capture_east``, lanes and
edge in a capture                                                ``u_sinr_unit``, in the first capture of
                                                                 each session
scan enable, return to func    2,434 (2,014       581 (478       SDFHx1 flops of every unit, 0.15 to 6 ns
                               setup, 420 hold)   setup, 103     after test_mode falls
                                                  hold)
scan_en late in a capture      84 setup, 42 in    0              ring-domain flops (``u_ring_node``,
                               each session                      ``u_clock_control.u_ring_smp_reset``), in
                                                                 the 10th capture of each session
synchronizer first stages      5 setup            2 setup        request and acknowledge synchronizers of
                                                                 ``u_ring_node.u_smp_status_tx`` and
                                                                 ``_rx``, ``u_placer.u_group1.u_release_rx``
                                                                 and ``u_sequencer.g_channel[1]``; at FF
                                                                 also the clk_smp controller's select
                                                                 synchronizer
handshake data in a capture    0                  0              none on this layout
total                          3,314 on 2,756     583 on 443
============================== ================== ============== =========================================

One class is new. In the first capture of each session the bench lets scan_en fall 100 ps
after tck_scan rises at the pin. The port budgets count from the mean clock arrival at the
registers, about 320 ps after the pin in shift at SS, so a change 100 ps after the pin is
earlier than the test ports' budget allows. On this layout scan_en's buffer tree brings
the fall to 88 flops 11 ps before that edge reaches them (``u_correlator.g_lane[4].u_lane.accumulator_i[26]``:
SE at 175,343.8 ps, clock at 175,354.9 ps), so they may take the last shift or the
capture at that edge. These are data flops, not the judged pulses, and a tester that keeps
to the budget, changing scan_en after the edge has reached the registers, gives none. The
integration notes' test sequence now says so. The other classes are those of the release
1.0 layout, with counts that move with the arrival of scan_en against the first fast
edges. None lies on a judged pulse, and the FF case inside the clk_smp controller is the
select synchronizer described above, which moves the pulses by a clk_smp cycle and
changes neither the count nor a width.

A tester's sequence
-------------------

Nearly all of the violations on the release 1.1 layout came from the way the bench drove
the test ports, not from the design. scan_en fell together with test_mode at the end of
each session while the fast clocks ran, it changed 100 ps after a rising edge of tck_scan
in some captures and in the low phase in others, and its first value reached the scan
flops after the first clk_dsp edge. We changed the bench to drive a sequence that a
tester can keep, and wrote that sequence into *Auklet-RLM integration notes*, section
Test:

* The ports are driven from time zero, and the clocks start 10 ns later. The resets are
  released 100 ns after that.
* Each session starts in func with one pulse of tck_scan with scan_en low, which puts
  both controllers' selects on the capture side. test_mode rises at the end of that
  period, scan_en 10 ns later and tck_scan starts 10 ns after that.
* Every change of scan_en in a capture comes 350 to 2,499 ps after a rising edge of
  tck_scan at the pin, never earlier than the edge reaches the registers.
* Each session ends with tck_scan stopped low. scan_en falls and the three resets are
  asserted 350 ps into the period after the last shift pulse, test_mode falls 10 ns
  later, and the resets are released 100 ns after that.

The timing-check report names no pin, but its limit is one of the SDF's limits for that
instance. ``scripts/timing_checks.py`` now reads the SDF that the run took and names the
pin of every violation, and from the pin, the instance and the phase a cause: scan enable,
synchronizer first stage, handshake data in a capture, handshake data before the reset,
or other. Where two pins share a limit both are named, which gives the cause "scan
enable or another pin".

We ran ``make -j2 accept-clocks`` on the release 1.1 layout, the build folder of the
release run of commit ae18506, copied into this checkout's build folder. The input sums of
every stage equal this checkout's, so make rebuilt no stage, and both SDF files it wrote
are byte for byte the release run's. The two corners took 2 min 8 s side by side. The
counts before are the release run's own reports, which this checkout's bench made before
the change, classed again by the new script with the same SDF.

=================================================== ========== ========== ========= =========
class                                               SS before  FF before  SS after  FF after
=================================================== ========== ========== ========= =========
scan enable, first clock edges                      703        0          0         0
scan enable, changed 100 ps after tck_scan rose     88         0          0         0
scan enable, changed in the low phase of a capture  84         0          0         0
scan enable, return to func                         2,429      580        0         0
scan enable or another pin, return to func          5          0          0         0
handshake data in a capture                         0          0          32        0
handshake data before the reset                     0          0          20        0
synchronizer first stage                            5          3          6         3
total                                               3,314 on   583 on     58 on     3 on 2
                                                    2,756      443        26
=================================================== ========== ========== ========= =========

Both corners pass their verdicts as before: 48 captures each with the programmed count at
all four points, and the narrowest phase is again the low phase between two clk_smp
pulses at the register at SS::

   phases ss smp register pulses 2: capture high 51.49% low 48.51%, shift high 50.15% low 49.85%, switch low in 324.4% out 194.4% (48, 48, 168, 167 phases)
   corner ss, 48 captures, errors 0
   BENCH PASS
   timing checks ss: 58 violations on 26 instances, 8 classes, 106 phases
   timing checks ff: 3 violations on 2 instances, 3 classes, 106 phases

Every class of scan enable is gone. The classes that remain have these causes.

Handshake data in a capture. In two of the two-pulse captures at SS, a clk_dsp pulse
launched the sequencer's prediction data, which reached the placer's receiving registers
(``u_placer.u_group*.u_prediction_rx.data``) 4.7 to 5.0 ns after the capture began,
within the setup window of their clk_smp pulse. The release run saw none, and the run
before the func pulse of tck_scan was added (below) saw 131. The phases of the fast pulses against each other
move with every change to the timing of tck_scan, so the count does too. This is the
crossing that the integration notes tell the pattern generator to mask.

Handshake data before the reset. At the second return to func at SS, 20 of the same
receiving registers took a setup violation 1.2 ns after test_mode fell. The handshakes
hold the state of the last shift until the asserted resets have passed their three
synchronizer stages, so a receiver can load the sender's data while the sender changes
it. The resets then clear both sides, and no functional state is kept across a session.

Synchronizer first stages. Six at SS and three at FF: the select synchronizers of both
controllers (``u_select_sync``) where the select turns at a falling edge of tck_scan, the
request synchronizer of ``u_placer.u_group1.u_release_rx`` in two captures and at the
return to func, and the acknowledge synchronizer of ``u_ring_node.u_smp_status_tx`` at FF.
Each samples a signal of another clock, which is its job. Of the 581 violations at the
return to func at FF in section On the release 1.1 layout, the new script puts one on the
D pin of ``u_placer.u_group0.u_event_tx.u_ack_sync.stage[0]``, and the other 580 on scan
enable pins.

scan_en's buffer tree, summed from the SS SDF's entries along it, brings a change to the last scan
flop (``u_ring_node.u_dsp_config_tx.data[2]``) 1,170 ps after the pin, to the
controllers' select registers after 131 and 132 ps and to their scan gates after 304 ps
(clk_smp) and 603 ps (clk_dsp). The FF SDF gives 503 ps to the last flop. A change at
2.5 ns is thus settled everywhere 1.3 ns before the falling edge of tck_scan.

Before the func pulse of tck_scan was added, the sessions started with test_mode rising
alone and scan_en 10 ns later. The first session then showed 252 violations on scan enable
pins and 3 on scan inputs at SS, and 472 and 1 at FF, all 10.2 to 10.7 ns after test_mode
rose. The selects had never been clocked, so in the simulation they were unknown until
the first falling edge of tck_scan, and the pulse gates passed unknown pulses to the trees
in every fast cycle while scan_en rose. In silicon such a select is 0 or 1 and gives at
most two pulses, but a pulse of tck_scan in func makes the entry the same after power-up
and after an earlier session. The second session, which starts from a known select, had
none.

The new classes were each seen on an input that should give them. The release run's
reports give every scan enable class and "scan enable or another pin" (the table above),
and the run before the func pulse gave "other", on the scan inputs. The script fails when
a limit of the report is not in the SDF, as with the SS report read against the FF SDF::

   timing checks ss FAIL: no hold limit of 16.650 ps on u_clock_control.u_smp_controller.u_select_sync.stage[0]$_SDFF_PP0_ in the SDF

and when the SDF is missing.

Not checked
-----------

* Timing checks only report, so metastability is not modelled (section Timing-check
  violations).
* The change of test_mode itself is not judged. test_mode is static and changes with
  tck_scan stopped, but the fast clocks run on, and the mode mux can cut a fast pulse then.
  The pulses that the controllers release when test_mode rises, and the first edge of
  tck_scan after it, which shifts only the ring domain, are not watched either.
* The bench no longer moves scan_en outside the test ports' window, except with
  ``+capture_periods=0``. The counts of such changes are those of the release run above.
* With every change of scan_en in the window, ``+capture_periods=1`` no longer fails at SS
  on this layout (48 captures, errors 0, 1 min 56 s). Each rise now comes at least
  5.35 ns after the falling edge that starts the pulses, and the pulses had ended by then.
  The bench's check of a capture pulse after scan_en rose was thus seen to fail only with
  the earlier offsets (section Capture window too short at one period). The rule of two
  falling edges stays, because at SS the pulses can end up to 6 ns after that edge.
* The tester's sequence was run on the release 1.1 layout only, not on a later one.
* Phases in func, the ring mux, macro clock pins and registers behind functional clock gates
  are not watched. One register is watched per tree, the latest ungated one on this layout.
* The source clocks are ideal, with a duty cycle of 50% and no jitter. Crosstalk is not in the
  SDF.
* 13,219 instances are annotated in part (12,317 on the release 1.0 layout): SDF entries
  with conditions that the kit's models lack are left out, and their unconditional entries
  apply. The clock path was checked by the
  hand sums above.
