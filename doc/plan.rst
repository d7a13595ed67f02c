Auklet-RLM specification
========================

Auklet-RLM is the radio link monitor of a satellite-capable 5G NR handset modem. It
watches two cell groups, a terrestrial one and a satellite one, each received on four
antennas. For every measurement occasion it cuts a 512-sample window out of each of the
eight antenna streams, removes the predicted Doppler, correlates the window against the
pilot of every enabled cell over 128 lags, and reports each cell's SINR and timing error.
The timing error of each group's reference cell is fed back to the window placer, so the
windows follow a satellite's delay as it drifts.

The block is one level, ``auklet_rlm``, in ASAP7. Release 3.0 runs clk_dsp at 1.4 GHz
(714.3 ps) in an outline sized again at 53% from its own netlist, with the ports, edges and
pin order of release 2.2, and release 3.1 ships that layout unchanged, proven at a trial
top (*Auklet-RLM integration notes*, section At a top). Releases 2.0 to 2.2 ran clk_dsp at 1.25 GHz and releases 1.0 to
1.2 at 1.125 GHz. Release 2.1 moved to a core sized at 53%, and release 2.2 kept that core
and its pins and gated every memory clock by the memory's own enable. It holds about 50,000 standard cells and 20 SRAM macros. What is seen at its ports and registers is fixed by
*Auklet-RLM interface*, and the ports between its units by *Auklet-RLM units*. This page
explains how the block works and derives its sizes, budgets and floorplan. Section
Twelve-lane derivative does the same for release 4.0's derivative with twelve lag lanes.

Operation
---------

Data flow
~~~~~~~~~

The front end sends at most one tap beat per clk_smp cycle. A beat is one 32-bit I/Q
sample of one of the eight streams, with its stream number. The eight streams run at 7.68 Msps each, so
the tap carries 61.44 Mbeats/s, one beat every 16 clk_smp cycles on average (983.04 MHz
is 128 x 7.68 MHz). The block takes a beat in every cycle, so a testbench can fill
windows back to back.

The window placer runs in clk_smp. It counts each group's samples, keeps each group's
predicted delay ``D`` by adding the delay rate ``R`` in every cycle, and decides when the
group's four windows open. It writes the window samples into sixteen two-clock 128x64
macros, two per stream, over one shared write bus.

Everything after the capture macros runs in clk_dsp. The window reader reads one sample
per cycle from the selected stream's macros. The derotator inside the correlator removes
the predicted Doppler ramp, and ``LAG_LANES`` lag lanes correlate the result against the
cell's pilot replica. The SINR unit turns each lag's correlation into an energy, sums
the four antennas, finds the peak and computes SINR and the interpolated peak position.
The sequencer loads the ephemeris and replica memories from the east port, schedules
cells and occasions, formats the reports and runs each group's loop filter.

The register ring runs in clk_ring. It holds the configuration and sends a copy of it to
each of the two fast domains.

One occasion
~~~~~~~~~~~~

We follow group 1 through occasion 3, with the ring set to ``REF`` = 1,000,000 and
``PERIOD`` = 153,600 samples (20 ms). Boundary 3 is then sample 1,460,800 of the group's
sample count. Cell 4 is the group's reference cell, and we take ``R`` = 0 to keep the
numbers round.

1. Prediction. After the window of occasion 2 is full, the placer asks for occasion 3.
   The sequencer reads cell 4's delay and delay rate for occasion 3 from the ephemeris
   memory, adds the group's loop corrections, and sends ``D`` = 1,000.6 samples with the
   occasion number. The placer keeps it until boundary 3 and loads it there.

2. Window. The window opens at the first antenna 0 beat for which ``n + 64 >= floor(D)``,
   where ``n`` counts samples from the boundary. Here that is ``n`` = 936. The decision is
   made once, at the antenna 0 beat, and holds for all four antennas. The placer keeps
   the window offset ``D - 64 - n`` = 0.6 and raises ``win_strobe[1]`` three clk_smp
   cycles after the opening beat was at the port.

3. Capture. Each antenna's next 512 samples (relative samples 936 to 1,447) are written
   into that stream's two macros. When all four are full, the placer sends a FULL message
   with the offset.

4. Correlation. The sequencer handles the group's enabled cells in rising order, four
   antenna commands per cell. A pilot that arrives exactly at 1,000.6 samples sits 64.6
   samples into the window. For a cell whose predicted delay is 20 samples after the
   reference cell's, the reader starts 20 samples later into the window, so the pilot
   again appears near lag 64.6. Each cell takes 16 passes per antenna at 8 lanes.

5. SINR. After antenna 3 of a cell the SINR unit finds the peak lag (65 here, the lag
   nearest 64.6), the noise floor away from it, the SINR and the parabolic fraction
   (about -0.4, limited to half a sample either way).

6. Report. The sequencer subtracts 64 and the cell's bias (the window offset plus the
   part of the cell's delay difference that the read start did not remove) and sends one
   64-bit report per cell. A perfect prediction gives a timing error of 0.

7. Loop filter. After the group's last report the reference cell's timing error, if the
   cell was measured with enough SINR, updates the group's delay and rate corrections.
   The sequencer then releases the group's four buffers, and the next prediction carries
   the updated correction.

The formats, the rules for missed and skipped occasions, and every arithmetic step are
given in *Auklet-RLM interface*, sections Window placement, Reports and Datapath
arithmetic.

Link state
~~~~~~~~~~

Release 1.1 takes over a decision that the protocol stack used to make from the reports:
whether each group's link is in sync. Every report of a group's reference cell is one
evaluation against two SINR thresholds, ``Q_OUT`` and ``Q_IN``, and a missed occasion
counts as out-of-sync. After ``N_OUT`` consecutive out-of-sync evaluations the group is
declared out of sync, and after ``N_IN`` consecutive in-sync ones it is in sync again.
This follows the outline of radio link monitoring in 3GPP TS 38.133, section 8.1, and
the counts N310 and N311 of TS 38.331, section 5.3.10. The stack keeps the timer T310
and the declaration of radio link failure.

The decision sits in the sequencer, at the input of the report queue, where every
report of both groups passes one at a time together with the occasion's configuration.
That point sees missed and measured reports alike, takes one evaluation a cycle, and
uses the reference cell and thresholds that the occasion was processed with, so a
configuration change never splits an occasion. The states reach the ring with the rest
of ``STATUS``, and the declaration counts have a register of their own. From release 1.2
each count holds at 255 until ``rst_dsp_n``. Under the count modulo 256 of release 1.1,
software that reads the register seldom could take 256 declarations for none and 258 for
two, while a count held at 255 tells it that the link was lost at least 255 times. The
logic is two sets of 4-bit runs, a state bit and an 8-bit count with its compare with 255,
two 16-bit compares, and the configuration and status bits that the ring node carries, a
few hundred cells in all.
The rules and the cases that a user meets are in *Auklet-RLM interface*, section Link
state.

Units
-----

*Auklet-RLM units* fixes the hierarchy and the ports between units. The cell counts below
are the plan's estimates, to be replaced by the first synthesis.

===================== ========= ========================================== =================
instance              clock     memories                                   cells (estimate)
===================== ========= ========================================== =================
u_placer              clk_smp   none                                       4,000
u_capture_west, _east both      8 capture macros each                      1,000 together
u_window_reader       clk_dsp   none                                       2,000
u_correlator          clk_dsp   2 replica macros                           30,000 at 8 lanes
u_sinr_unit           clk_dsp   energy macro                               6,000
u_sequencer           clk_dsp   ephemeris macro                            5,000
u_ring_node           clk_ring  none                                       2,000
u_clock_control       each      none                                       300
===================== ========= ========================================== =================

The correlator count holds the derotator (about 6,000) and 3,000 cells a lane.
``LAG_LANES`` is the only sizing parameter. It is 8 in the plan and may be set from 6 to
12 after the first synthesis to come nearest 50,000 cells, with throughput in proportion.

Memories
--------

The block holds 20 macros, each behind a wrapper of its own. The wrapper gates every
clock pin of its macro with the enable that the macro takes on that pin in the same
cycle, so a macro is clocked only in the cycles in which it is written or read.

========= =========================================== ================== =============== ===== ======= ============ ======
role      instances                                   macro              wrapper         pin   clock   gate         enable
========= =========================================== ================== =============== ===== ======= ============ ======
capture   ``u_capture_west``, ``u_capture_east``,     fakeregfile_128x64 ram_2clk_128x64 wclk  clk_smp u_write_gate wen
          each ``u_ram[0]`` to ``u_ram[7]``                                              rclk  clk_dsp u_read_gate  ren
replica   ``u_correlator.u_replica0``, ``u_replica1`` fakeram_256x64     ram_sp_256x64   clk   clk_dsp u_clock_gate ce
ephemeris ``u_sequencer.u_ephemeris``                 fakeram_256x64     ram_sp_256x64   clk   clk_dsp u_clock_gate ce
energy    ``u_sinr_unit.u_energy``                    fakeram7_128x64    ram_sp_128x64   clk   clk_dsp u_clock_gate ce
========= =========================================== ================== =============== ===== ======= ============ ======

That makes 36 gates, two on each capture macro and one on each single-port macro. We gate
them because the memories' Liberty charges every edge at a clock pin, accessed or not,
while a capture channel writes at most one of its eight macros in a clk_smp cycle, the
window reader reads one of the sixteen in a clk_dsp cycle, the replica memories are read
one cycle in four and the ephemeris memory a few times an occasion. A macro acts only on
an edge at which its enable is high and otherwise keeps its contents and its read data,
so a gate driven by that same enable takes away only edges on which the macro would do
nothing, and the function is the same cycle for cycle as with the clocks ungated.

Each gate is a ``memory_clock_gate``, a strong SLVT clock gate (ICGx5) placed at its
macro's clock pin. The ICGx1 of the register gates cannot drive a macro clock pin: at
25 fF it gives about 144 ps of delay and a 296 ps slew at SS, beyond the macro's 227 ps
transition limit. The gate latches its enable while its clock is low, so the enable must
meet the latch's setup ahead of the gate's clock, which is earlier than the macro pin by
the gate's own delay.

Unlike the register gates, the memory gates have their test enable tied low. In shift and
capture a memory is therefore clocked only in a cycle in which its enable is high, that
is, when the flops behind the enable hold 1. Section Scan gives what this does to the
memory contents.

``make check-memory-gates`` holds every gate to its macro's enable pin, one pulse in each
cycle with the enable high and none with it low, in func, shift and capture
(*Top-level testbench*, section Memory clock gates).

Arithmetic
----------

The bit-exact rules are in *Auklet-RLM interface*, section Datapath arithmetic. This
section shows where the widths come from.

================== ===================== =============================================
quantity           format                width
================== ===================== =============================================
tap sample         16-bit I and Q        the front end's format
derotated sample   17-bit I and Q        16 bits grow by up to sqrt(2)
replica sample     8-bit I and Q         the east-port format
lane accumulator   34-bit I and Q        17 + 8 + 1 + 8
energy             58 bits unsigned      28-bit values squared, two parts, four antennas
noise sum          65 bits unsigned      up to 125 energies
delay ``D``        unsigned Q21.32       273 ms of range, 2^-32 sample steps
delay rate ``R``   signed 32 bits        2^-32 samples a cycle, 0.23 samples/s a step
window offset      signed Q8.16          -128 to just under +128 samples
timing error       signed Q16.16         reports
SINR               unsigned Q8.8         reports, saturated at 0xFFFF
================== ===================== =============================================

Derotator output. A rotation can turn a sample's full amplitude onto one axis, so a
16-bit input can grow by sqrt(2). The largest output is about 32,768 x sqrt(2) = 46,341,
which needs 17 bits. For example, (30,000, -30,000) at phase word 896 (315 degrees) gives
I = 42,426, which a 16-bit lane would wrap to -23,110.

Lane accumulator. A 17-bit by 8-bit product needs 25 bits, because (-65,536) x (-128) =
2^23. Each I or Q term adds two products, one more bit. A pass sums 256 terms, eight more
bits, so the accumulators are 17 + 8 + 1 + 8 = 34 bits. With the derotator's real range
(46,341 at most) the sums stay under 2^32, so the top bit is margin.

Energy. Each accumulator is shifted right by 6 to 28 bits. The square of -2^27 is 2^54,
which needs 55 bits, I squared plus Q squared needs 56, and the sum over four antennas 58.
One energy word fits one 64-bit word of the energy memory.

Noise sum. The noise sum adds ``N`` energies, and ``N`` is at most 125 (a peak at lag 0
or 127), so the sum stays below 125 x 2^58 < 2^65. The RTL holds it in 65 bits. Real
inputs take it past 58 bits. With every tap sample at (-32768, -32768) on all four
antennas, every replica sample at (-128, -128) and Doppler 0, every lag has ``E`` =
0xFFFC9F6800000, just under 2^52, and the noise sum 125 x ``E`` needs 59 bits. The peak
is then lag 0 and the SINR exactly 0x0100, where a 58-bit sum would wrap and give 0x020C.
The dividend ``E[P] x N x 256`` has at most 58 + 7 + 8 = 73 bits. The divider takes the
65-bit noise sum as its divisor and gives a 16-bit quotient, saturated at 0xFFFF.

Delay. ``D`` counts samples from the occasion's boundary sample. A LEO link at 10 degrees
elevation has about 10.4 ms of delay, 80,207 samples at 7.68 Msps, which is more than
2^16. 21 integer bits give 2^21 samples, 273 ms, which also leaves room for a prediction
far from the boundary. 32 fraction bits match the rate. One step of ``R`` is 2^-32
samples per clk_smp cycle, which is 983.04 MHz x 2^-32 = 0.23 samples/s, or 0.03 ppm of
the sample rate. Over a 20 ms occasion one step of rate moves ``D`` by 0.005 samples.
The ephemeris gives the delay in Q21.11, which the sequencer moves up by 21 bits.

Occasion and throughput budget
------------------------------

A cell is four antennas. Each antenna needs ``ceil(128 / LAG_LANES)`` passes of 256
cycles, and the first pass of each antenna first loads the lane delay line, which takes
``LAG_LANES`` cycles. A cell therefore takes

    cycles per cell = 4 x 256 x ceil(128 / LAG_LANES) + 4 x LAG_LANES

At 8 lanes that is 4 x 256 x 16 + 32 = 16,416 cycles, 11.7 us at 1.4 GHz.

The limit is set per pass, because the cell time scales with the pass count. The
workload run reports ``cell_cycles``, the average clk_dsp cycles per processed cell in
steady state, and ``lag_passes``, which is ``ceil(128 / LAG_LANES)``. Their ratio must
be at most 1,050. The best possible ratio is 4 x 256 = 1,024, so 26 cycles per pass, or
2.5%, are left for the preload, the gap between cells and the sequencer's own work.

============ ====== ================ ================== ===============================
lane count   passes cycles at limit  ideal plus preload left for gaps between cells
============ ====== ================ ================== ===============================
6            22     23,100           22,552             548
8            16     16,800           16,416             384
12           11     11,550           11,312             238
============ ====== ================ ================== ===============================

Passes run back to back. While pass ``p`` runs, the first ``LAG_LANES`` samples of pass
``p + 1`` are caught in a shadow bank as they go by, and the derotated stream restarts
``256 - LAG_LANES`` samples back (248 at 8 lanes). The NCO saves its phase and frequency
at the restart sample and reloads them. The next antenna's command is queued while the
current one runs, so antennas follow each other with no gap beyond the preload. The SINR
unit's divider and interpolation for one cell overlap the next cell's first passes.
Where ``LAG_LANES`` does not divide 128, the lanes of the last pass that fall beyond lag
127 are kept out of the energy writes and the peak search.

Occasions. For every occasion of a group to be measured, the group's window must be full
and its cells processed before the next boundary, together with any work of the other
group queued ahead of it. The block has six lanes, so a cell may take 22 x 1,050 = 23,100
cycles, 16.5 us at 1.4 GHz. The workload run measures 22,593 cycles a cell, 16.1 us,
where the same cell took 18.1 us at 1.25 GHz and 20.1 us at 1.125 GHz. All eight cells
then take at most 184,800 cycles, 132.0 us or 1,014 samples. The window is full
``max(floor(D) - 64, 0) + 512`` samples after the boundary. So, in samples,

    PERIOD > max(floor(D) - 64, 0) + 512 + 1,014 + a few samples for the handshakes

With a prediction near the boundary (``D`` around 64) that is about 1,530 samples, or
199 us, where 1.25 GHz needed about 1,650 samples (215 us) and 1.125 GHz about 1,780
samples (232 us) for the same eight cells.
*Auklet-RLM interface* allows periods from 1,024 samples, so a shorter period
is legal, and then some occasions are missed or skipped as its section Window placement
describes. The host places ``REF`` so that ``D`` stays small, and reloads each ephemeris
entry within 16 occasions, because the memory holds 16.

Latency at 1.25 GHz. Release 2.0 pipelines the RTL for 800 ps (section Timing plan)
with these changes of clk_dsp latency against release 1.2. Nothing else moves, and the
window strobe stays three clk_smp cycles after its opening beat.

================================== ======== ================================================
what                               cycles   effect
================================== ======== ================================================
each pass's results to the SINR    +1       ``pass_valid`` four cycles after the pass's last
unit                                        step; once a cell, because a cell's first antenna
                                            waits while two cells await their results
energy read-modify-write           -1       the read moves to the lag's Q magnitude, so each
                                            cell's sums and result come one cycle earlier
loop filter corrections            +1       complete one cycle later, still three cycles
                                            before a prediction reads them
``REPORTS`` count                  +1       counts a report one cycle after the port takes
                                            it
ephemeris read, east inputs,       0
squarer, SINR result and divider
================================== ======== ================================================

The first two rows cancel within a cell: the workload run gives 22,593 cycles a cell at
six lanes, as release 1.2's RTL did, 1,027 cycles a pass against the bound of 1,050.

Release 3.0 runs the same RTL at 714.3 ps, so no latency changes in cycles. Release 2.2's
layout timed at 714.3 ps missed by up to 38.3 ps, but synthesis, placement and repair at
the new period close it with margin (record *Release 3.0*), so no pipeline stage is added.

Clocks and modes
----------------

========= ======== ============ ============== ===========================================
clock     port     period       uncertainty    registers
========= ======== ============ ============== ===========================================
clk_dsp   clk_dsp  714.3 ps     21.4 ps        sequencer, correlator, SINR unit, reader,
                                               capture read ports
clk_smp   clk_smp  1017.253 ps  30 ps          placer, capture channel write side,
                                               capture write ports
clk_ring  clk_ring 5 ns         150 ps         ring node
tck_scan  tck_scan 10 ns        300 ps         scan shift in every domain, ring in test
========= ======== ============ ============== ===========================================

The four clocks are asynchronous to each other. The uncertainty column is for setup, and
hold uncertainty is 8 ps for all. Setup
is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

=========== ========= ======= ============================================================
mode        test_mode scan_en clocks on the trees
=========== ========= ======= ============================================================
func        0         0       clk_dsp, clk_smp and clk_ring, each on its own tree
shift       1         1       tck_scan on all three trees
capture     1         0       one or two pulses of clk_dsp and clk_smp, tck_scan on the ring
=========== ========= ======= ============================================================

Clock controllers. clk_dsp and clk_smp each pass through an on-chip clock controller at
the root of their tree, inside ``u_clock_control``.

* With test_mode low, the fast clock reaches the tree through a static multiplexer whose
  select is test_mode. That path depends on no register and not on tck_scan, so the block
  runs and leaves reset with tck_scan stopped.
* With test_mode high and scan_en high, tck_scan reaches the tree through a latch-based
  clock gate whose enable is scan_en.
* When scan_en falls, the controller synchronizes the fall into the fast domain. Once the
  tck_scan gate has closed, a second latch-based gate on the fast clock opens for exactly
  one pulse (test_pulses low) or two (test_pulses high), counted by a small counter that
  runs on the ungated fast clock. The gate then holds the output low.
* The controller returns to tck_scan only after scan_en rises. No slow edge can reach a
  fast tree during capture.

scan_en must be low at two successive falling edges of tck_scan for a capture. The
controller turns to the fast clock at the first falling edge that sees scan_en low, and
its pulses follow three to four fast cycles later. At SS the last pulse reaches the
registers up to 6 ns after that edge, so with one tck_scan period of scan_en low the
pulses can arrive after scan_en has risen, and the capture is lost (record *Clock
controllers on the routed netlist*).

Both gates open and close only while their own clock is low, and their enables are never
high together, so every pulse is a whole high phase of its source clock. The controller
simulation checks exactly the programmed pulse count at full rate and no pulse shorter
than 45% of its period at either switch, 321.4 ps for clk_dsp at 714.3 ps. On the release
3.3 routed netlist with its delays the narrowest phase is 47.59% of its period.

Capture and crossings. In capture the two fast clocks release their pulses at unrelated
times, so a register that receives a clock crossing (a synchronizer's first stage or a
handshake's data register on the receiving side) can capture while its source changes.
Its captured value is unknown, and test patterns must mask these registers as
*Auklet-RLM integration notes*, section Test, lists them.

Test setup. The controllers' select registers have no reset. Each takes the inverse of
scan_en at every falling edge of tck_scan, so it holds 1 (capture) or 0 (shift). Before
test_mode rises, the test setup gives tck_scan one pulse in func with scan_en low, which
sets both selects to 1, and then keeps tck_scan stopped low. When test_mode rises each
controller releases its one or two pulses with scan_en low and holds its tree low. After
scan_en rises, the selects turn to shift at the first falling edge of tck_scan, so the
first rising edge shifts only the ring domain, as after every capture. The value 1 is also
the one that func's case analysis gives the selects. A select left at 0 when test_mode
rises would let that first edge reach the fast trees, and chains 0 to 6 would then shift
once more in the first load than in every later one. *Auklet-RLM integration notes*,
section Test, gives the whole sequence at the ports with its times.

Ring clock. The ring domain takes clk_ring in func and tck_scan in both test modes,
through a static ``clock_mux`` on test_mode placed under the north edge.

Case analysis. Each mode fixes test_mode and scan_en by case analysis, and also fixes the
controllers' gate enables, so that no tree carries two clocks in one mode. In func the
multiplexers select the fast clocks. In shift the pulse gates are held closed, and in
capture the tck_scan gates are held closed, so capture is timed with the fast clocks at
their functional periods. test_pulses is static and is not fixed, because both counts
must work.

Crossings. The block has these crossings.

================= =============================================== ===========================
from, to          what crosses                                    scheme
================= =============================================== ===========================
clk_smp, clk_dsp  NEED, FULL and MISSED messages with the offset  toggle handshake, data held
clk_dsp, clk_smp  predictions, buffer releases                    toggle handshake, data held
clk_ring, fast    configuration                                   held registers and a
                                                                  synchronized update toggle
fast, clk_ring    status                                          as the configuration
clk_smp, clk_dsp  window samples, through the capture macros      ordered by the handshakes
pins, every       rst_dsp_n, rst_smp_n, rst_ring_n                three-stage synchronizers
================= =============================================== ===========================

Handshake requests and acknowledges pass two-stage synchronizers. The data beside a
request is held by the sender until the acknowledge returns, so its paths are bounded by
``set_max_delay -ignore_clock_latency`` of the faster clock's period, with
``set_false_path -hold``. The FULL message orders every write of a buffer before its
first read, and the release orders every read before the next occasion's first write.
In shift both sides of a handshake run on tck_scan, so the same paths lie inside one
clock. scan_en is held at 1 there and every flop takes SI, so no handshake register
captures anything on D, and the shift constraints drop these hold checks. The scan shift
simulation checks that the SE pin of every chained flop is 1 at each shift edge.

Resets
------

rst_dsp_n, rst_smp_n and rst_ring_n are asynchronous and active low, and each belongs to
one domain. No ASAP7 scan flop has an asynchronous reset, so each reset passes a
three-stage synchronizer in every domain and is used synchronously. Each domain gets its
own reset and the other two resets, which clear that domain's half of every handshake it
shares with them. A reset of one domain alone thus leaves no crossing half done.

What each reset alone does at the ports is stated in *Auklet-RLM interface*, section
Resets. Inside the block that works out as follows.

=========== ======================================== ===========================================
reset       in its own domain                        in the other domains
=========== ======================================== ===========================================
rst_smp_n   the placer drops windows, predictions    the sequencer aborts the correlator and
            and the time base, and restarts the      SINR unit and drops the occasion in work,
            sample counts                            any full one and any missed one not yet
                                                     reported. Queued reports, the loop and
                                                     the link states stay. The ring node
                                                     resends the configuration after the
                                                     release
rst_dsp_n   sequencer, reader, correlator and SINR   the placer drops its open windows and
            unit restart. Ephemeris validity, loop   prediction, frees every buffer and asks
            corrections, link states, and the        for a prediction again. The ring node
            report and out-of-sync counters clear.   resends the configuration
            The memories keep their contents
rst_ring_n  the registers return to their reset      the dsp and smp copies of the
            values                                   configuration are kept until the new one
                                                     arrives. The sequencer takes it at the
                                                     start of the next occasion. The link
                                                     states stay
=========== ======================================== ===========================================

Minimum length. The specification asks for each reset to be low for at least 100 ns. We
derive the length that the logic needs, from the synchronizers of every domain that the
reset reaches and the handshakes that it clears.

A reset must be seen by every domain, and must clear both halves of every handshake it
touches before either half samples the other again. Take a handshake between domain X
(period ``T_X``) and domain Y (period ``T_Y``), and a reset of length ``L``.

* The first synchronizer stage in X takes the low level at the first clock edge after
  the fall, or at the second if the first sample goes metastable, so within ``T_X``. Two
  stages later the reset is asserted, and X's half is cleared at the edge after that,
  within ``4 T_X`` of the fall.
* On release, Y's first stage may take the high level as early as the first edge after
  the rise.
  Y's reset rises two edges later, and Y's handshake synchronizer samples X's toggle at
  the next edge, no earlier than ``3 T_Y`` after the rise.
* X's cleared toggle must be settled by then, so
  ``L > 4 T_X - 3 T_Y + t_flop``, where ``t_flop`` (clock to output, setup and the two
  sampling apertures) is about 0.1 ns.

The handshake synchronizers are cleared by the same reset, so a transfer in flight does
not have to finish during the reset. The round trip of a handshake (about ``3 T_X +
3 T_Y``, 17 ns between clk_ring and clk_dsp) therefore adds nothing to the length. It
only delays the configuration that the ring node sends after the release.

========== ===================== =========== =============================================
reset      handshakes it clears  worst pair  minimum length
========== ===================== =========== =============================================
rst_dsp_n  ring and dsp, smp     X ring,     4 x 5 - 3 x 0.714 + 0.1 = 18.0 ns
           and dsp               Y dsp
rst_smp_n  ring and smp, smp     X ring,     4 x 5 - 3 x 1.017 + 0.1 = 17.0 ns
           and dsp               Y smp
rst_ring_n ring and dsp, ring    X ring,     4 x 5 - 3 x 0.714 + 0.1 = 18.0 ns
           and smp               Y dsp
========== ===================== =========== =============================================

Every domain also needs at least one cycle of reset, ``L > T_X + t_flop``, which is
5.1 ns for clk_ring and is covered above. The logic thus needs 18.0 ns, and the 100 ns of
the specification leaves a factor of 5.6. Put the other way, 100 ns holds as long as
clk_ring runs at 39.2 MHz or faster (``T_ring`` at most (100 - 0.1 + 3 x 0.714) / 4 =
25.5 ns). The reset tests use 100 ns.

These figures hold in func. In shift every tree runs on tck_scan, and the same formula
gives 4 x 10 - 3 x 10 + 0.1 = 10.1 ns. In capture the fast trees get only one or two
pulses, which cannot carry a reset through a three-stage synchronizer, so the reset pins
are held high in capture and the reset state is loaded by shift. Every clock must run
while a reset is low, because the reset acts only on clock edges.

Timing plan
-----------

Ports. Port budgets count from the mean clock arrival at the block's registers and hold
in all three modes. Input minimum delays are 0. Every input is driven by
BUFx4_ASAP7_75t_R and every output drives 5 fF. Every output comes straight from a
register, and no input reaches an output without passing one.

================================== ======== =========== ============ ======== ==============
ports                              period   outside     uncertainty  budget   after 5% OCV
================================== ======== =========== ============ ======== ==============
fe_valid, fe_stream, fe_data in    1017.3   661         30           326      310
win_strobe out                     1017.3   661         30           326      310
eph_valid, eph_first, eph_data,    714.3    400         21.4         292.9    279
rpt_ready in
eph_ready, rpt_valid, rpt_data out 714.3    356         21.4         336.9    321
ring_in_*, ring_out_*              5000     2500        150          2350     2238
scan_in, scan_en, scan_out         10000    2500        300          7200     6857
================================== ======== =========== ============ ======== ==============

All figures are in picoseconds. The budget is the period less the outside delay and the
setup uncertainty, for example 1017.3 - 661 - 30 = 326 ps for the tap. The last column
divides by 1.05 for the late derate on the path. The derate on the clock paths of the
port register and of the mean-arrival reference costs 10% of their unshared part only,
a few picoseconds where the port registers sit on short branches near the mean.

scan_en is held by case analysis in every mode, so sign-off times no path from it, and
``make check-scan-enable`` applies its row on the finished layout instead, at SS with OCV
and with the change 2.5 ns after the mean arrival of tck_scan. The row's 6,857 ps run to
the next rising edge of tck_scan, which takes the change at the scan flops and clock gates
of every domain in shift and of the ring domain in capture. Two deadlines come earlier,
and the check holds to them as well. The controllers' selects take scan_en at the falling
edge of tck_scan, which leaves 5,000 - 2,500 - 300 = 2,200 ps (2,095 ps after OCV). In a
capture the first fast pulse comes at least three fast cycles after that falling edge, so
the scan flops and clock gates of clk_dsp have 5,000 + 3 x 714.3 - 2,500 - 300 - 21.4 =
4,321.5 ps (4,116 ps after OCV), and those of clk_smp 5,221.8 ps (4,973 ps). On the
release 3.3 layout the scan_en tree takes at most 862.6 ps at SS, and the first clk_dsp
pulse is met by 3,106 ps.

The tap input registers therefore sit within a few micrometres of the west edge, behind
one buffer at most, and the window strobe registers drive their pins directly. Because
input minimum delays are 0, a tap register clocked later than the mean needs hold delay
ahead of it, which the 310 ps can afford. The window strobe comes three clk_smp cycles
after its opening beat (input register, compare, strobe register), within the
specification's four.

One-cycle loops. Two loops must close in one cycle, because drift is integrated every
cycle. The placer's delay accumulator is a 53-bit add with a load multiplexer in clk_smp
(987 ps after uncertainty). The NCO's phase (32 bits) and frequency (48 bits)
accumulators close in clk_dsp (692.9 ps), with the save and reload multiplexer for the pass
restart inside the loop. Both adds are written as Kogge-Stone prefix adders of five and
six levels, so the loops do not rest on how synthesis builds a wide add. A 53-bit prefix
adder takes about 250 ps at SS (estimate), so both loops have room. The lanes' 34-bit
accumulators are loops too, but the pair sum that feeds them is registered first, so only
the add and the clear at a pass's first step stay in the loop.

East inputs. At 714.3 ps the east inputs have 292.9 ps from the mean clock arrival, where
800 ps left 376 ps and 1.125 GHz 462 ps, so they are a class of their own. In release 1.2's layout timed at
800 ps, ``eph_valid`` into the loader's queue registers and ``rpt_ready`` into the report
queue missed by up to 44 ps with about 355 ps of data and nine cells, all of it fan-out
and select logic. The first register behind each east input therefore takes the pin
through as few cells as the queue allows, as *Auklet-RLM units*, section sequencer,
describes. Release 2.2's layout timed at 714.3 ps misses there by up to 27.3 ps, mostly on
two hold buffers in front of the ``rpt_ready`` fan-out and a capturing clock leaf about
27 ps ahead of the mean arrival. Laid out again at 714.3 ps the east inputs keep +35.3 ps
or more at SS and +14.8 ps of hold at FF, so the registers are not clocked apart from the
mean: a later leaf would need hold padding at FF that costs more setup at SS than it gives
(record *Release 3.0*, section East ports).

Long paths. Every other path is pipelined so that placed timing at SS, with scan flops,
clock gates, OCV and uncertainty, is within about 5% of the period before routing.

=============================================== =================================================
path                                            pipelining
=============================================== =================================================
lane multipliers, 17 x 8, four per lane         three stages: the Booth rows of I = ii + qq and
                                                Q = qi - iq compressed to carry-save form, the
                                                pair sums resolved, then the accumulator add
derotator multipliers, 16 x 15                  two stages: the Booth rows in carry-save form in
                                                a low and a high half, then one add with the
                                                rounding; the quarter turn's signs act on the
                                                table's digits
replica broadcast to all lanes                  a registered copy for each pair of lanes
16:1 capture read multiplexer                   a register after the 8:1 stage in each
                                                channel and one after the final 2:1 stage
squarers in the SINR unit                       two stages: partial products compressed to four
                                                carry-save rows, then two compressor levels and
                                                the carry-propagate add
energy memory read                              registered before the four-antenna add
ephemeris memory read                           registered; the reference delay is subtracted
                                                in the next cycle
SINR result arithmetic                          one two-operand add a cycle from registered
                                                values, edge flags registered at the start
peak search window sum                          sum of the two previous lags held in a
                                                register, one add a lag
loop filter corrections                         each add in two halves over two cycles
shared write bus to 16 macros                   a register stage in each capture channel
SINR division                                   sequential, non-restoring, one quotient bit per
                                                cycle
=============================================== =================================================

The macros' Liberty views are typical only, so every path through them carries a 10%
derate, and figures that rest on them are estimates. Flops use LVT, clock buffers SLVT
from release 2.1 on (LVT before), critical cells may use SLVT up to the specification's
35% of all cells, and the rest is RVT.

Clock trees
-----------

Insertion delay is counted from the clock pin to every register and macro clock pin,
with the controller included. It must be at most 350 ps in every mode, because the front
end's clock is balanced to ours. Skew within each domain must be at most 80 ps. The trees
route on M5 to M7.

Trunk rule. The nets between tree cells carry a non-default rule of double spacing on M5
to M7, and the leaf nets to the register pins keep the default rule, because they would
cost the most tracks. The rule has no double width. A wider wire on those layers needs
vias as wide as the wire, or a width from the layer's table, and the kit's technology LEF
gives neither, so the router kept such trunks at the least width and dropped the rule's
spacing with it. We measured what the spacing buys on the routed layout of commit
905b1b1, against the same trees and placement routed with no rule (record *Routing: the
clock trunk rule*):

============================== =============== ===============
figure (SS unless noted)       double spacing  no rule
============================== =============== ===============
trunk nets                     117             117
trunk wire                     4,637 um        4,619 um
largest insertion (shift)      335.9 ps        338.1 ps
largest skew (clk_dsp)         33.8 ps         34.8 ps
worst slew at a clk_dsp sink   33.8 ps         34.2 ps
============================== =============== ===============

The spacing is worth about 2 ps of insertion and 1 ps of skew, at no cost in routing, so
we keep it. The insertion limit leaves 14 ps either way.

Buffers. From release 2.1 the trees are built of SLVT buffers (BUFx12f, BUFx8 and
BUFx4f). Shift and capture pass the controller's clock gate and test mux above the trunk
that all three modes share, so the margin under 350 ps is taken from that trunk. With
LVT buffers release 2.0's clk_dsp tree reached 347.7 ps in shift; with SLVT buffers in
release 2.1's outline the largest insertion is 296.8 ps (clk_smp tree in shift at SS),
and the SLVT share of the final netlist goes from 6.0% to 8.1% (record *Release 2.1*).

Leaves. A leaf buffer drives at most 24 sinks within 30 um. Bounded by the diameter
alone, the clk_smp leaves of one placement took up to 37 sinks and the tree's latest sink
came 17 ps later, 4.3 ps under the insertion limit (record *Clock trees: leaves bounded to
24 sinks*).

clk_dsp enters at the middle of the south edge, with its controller beside the pin.
clk_smp enters at the south end of the west edge, and its controller sits at the
south-west corner of the capture field. tck_scan enters on the south edge between the two
controllers, within about 50 um of each, because in shift its route to a controller
counts in that domain's insertion. The route passes over the capture macros on M5 and
above.

The plan's estimates below take about 0.5 ps/um of clock wire and 20 ps a buffer level
at SS. The first clock-tree run replaces them and measures shift mode separately.

========================= ========= ========= ========= ========= ========= ===============
stage (estimate, ps)      dsp func  dsp shift smp func  smp shift ring func ring test
========================= ========= ========= ========= ========= ========= ===============
pin to controller or mux  5         25        15        25        10        80
controller or mux         40        60        40        60        30        30
tree to the sinks         200       200       180       180       100       100
total                     245       285       235       265       140       210
========================= ========= ========= ========= ========= ========= ===============

In capture the fast clocks pass the pulse gate instead of the multiplexer alone, which
adds about 20 ps to func. The ring test route is long, because tck_scan crosses the die
to the ring's multiplexer under the north edge, but the ring tree is small. The clk_dsp
tree also reaches the read clocks of all sixteen capture macros and the channel read
registers, 100 um west of its root, and the clk_smp tree reaches their write clocks. Each
capture macro takes both fast clocks, so the macros' clock pins are balanced with the
registers of the same domain.

Register clock gates are the kit's ICG cells behind the ``clock_gate`` wrapper, with
scan_en on the test enable. The memory clock gates (section Memories) have their test
enable tied low.

Memory clock pins. Each memory gate stands at its macro's clock pin and drives it
directly, with no tree of its own. The root trees see the gate as a sink and count the
time behind it, so they tap the gate earlier by its own delay and the macro pin lands
among the registers of its domain. Built as a one-sink tree, each gate got a buffer of
about 30 ps behind it. On the release 2.2 layout the gate's delay is 45.2 to 52.1 ps at
SS and 25.5 to 30.1 ps at FF, the slew at a macro pin at most 47.7 ps against the macro's
227 ps limit, and the largest insertion 303.4 ps with skew at most 27.5 ps, memory pins
included. ``make clock-report`` lists each memory clock pin beside the registers that
launch into it and capture from it, in every mode and corner (record *Release 2.2*).
On the release 3.3 layout the same trees give a largest insertion of 309.3 ps (clk_dsp tree
in shift at SS) and skew of at most 30.5 ps (clk_dsp tree at SS), memory pins included.

Floorplan
---------

Core size
~~~~~~~~~

Utilization is the area of cells, taps and macros over the core area. The core is sized
from the cell area after scan mapping, with every flop counted as SDFHx1, which is
0.073 um2 larger than DFFHQNx1 (about 580 um2 at 8,000 flops). The macros take

    16 x 8.36 x 33.6 + 3 x 16.72 x 42.0 + 16.72 x 21.6 = 4,494.3 + 2,106.7 + 361.2
    = 6,962.2 um2

so, with ``A_cells`` the scan-mapped cell area and taps,

    A_core = (A_cells + 6,962) / 0.53

The capture columns are four macros high and flush with the south core edge, so the core
must be at least 4 x 33.6 + 2 = 136.4 um tall (the column and its top halo). The height
is the larger of 136.4 um and the 3:2 height ``sqrt(A_core / 1.5)``, and the width is
``A_core`` over the height, with the long side east-west. The 3:2 height exceeds
136.4 um once ``A_core`` passes 1.5 x 136.4^2 = 27,907 um2, which is 7,829 um2 of cells.

================= ========= ========== ========= ======= ===================================
cells (um2)       A_core    height     width     ratio   note
================= ========= ========== ========= ======= ===================================
8,000             28,231    137.2      205.8     1.50    3:2
7,829             27,908    136.4      204.6     1.50    both limits meet
6,843             26,048    136.4      191.0     1.40    lowest ratio kept
6,500             25,400    136.4      186.2     1.37    field rearranged
5,800             24,080    136.4      176.5     1.29    field rearranged
================= ========= ========== ========= ======= ===================================

ASAP7 cell area per cell is uncertain by a third until the first synthesis, which is why
the table spans 5,800 um2 (0.116 um2 a cell, as in public ASAP7 designs) to 8,000 um2.
Taps add about 120 um2. The first synthesis replaces these estimates, and its run record
gives the resulting ratio. Below 1.4, that is below 6,843 um2 of cells, the capture field
is rearranged (for example as two stacks of two macros per column) rather than the
utilization changed.

Taps and endcaps are placed only once the rows exist, so the floorplan sizes the core
with their share of it and measures the utilization again after tapcell. With ``s_taps``
that share (0.58% of the core) and ``A_macros`` = 6,962.2 um2,

    A_core = (A_cells + A_macros) / (0.53 - s_taps)

The height is rounded to a whole number of 2.16 um steps (eight rows), because a memory
that is flush with the north edge must stand on the 0.048 um grid of macro placement, and
45 x 0.048 um = 2.16 um. The width is then rounded to a whole site (0.054 um). For
release 2.0's netlist (8,467.2 um2 of scan-mapped cells) this gives

    A_core = (8,467.2 + 6,962.2) / (0.53 - 0.0058) = 29,434 um2
    height = 2.16 x round(sqrt(29,434 / 1.5) / 2.16) = 2.16 x 65 = 140.40 um (520 rows)
    width  = 0.054 x round(29,434 / 140.40 / 0.054) = 0.054 x 3,882 = 209.628 um

a ratio of 1.49 and, with the 2.16 um margin, a die of 213.948 x 144.720 um (30,962.6
um2). The floorplan places 5,858 taps and endcaps (170.8 um2), so the core starts at
(8,466.3 + 170.8 + 6,962.2) / 29,431.8 = 53.00%, and at 53.23% with the 562 spare cells.
A sized core stops the floorplan if the measured utilization is more than 0.05 points
from 53%, and the sizing check holds the floorplan's database to the same figure, the
ratio and the least height.

Until release 2.0 the sizing report left the taps out, since it added up the netlist
before tapcell ran, and releases 1.1 to 2.0 held release 1.0's outline (core 205.20 x
138.24 um, die 29,869.2 um2) for the top's abstract. Counted with their taps, the
releases start at:

=========== ===================== ================= ============ ==================
release     core (um)             cells, taps (um2) utilization  reported then
=========== ===================== ================= ============ ==================
1.0         205.20 x 138.24       8,066.2 + 169.4   53.58%       53.0%
1.1, 1.2    205.20 x 138.24       8,218.8 + 169.4   54.11%       53.5%
2.0         205.20 x 138.24       8,466.3 + 169.4   54.99%       54.4%
2.1         209.628 x 140.40      8,466.3 + 170.8   53.00%       53.00%
=========== ===================== ================= ============ ==================

Release 2.2 holds release 2.1's core, 3,882 sites by 520 rows, as a setting, so that
release 2.1's abstract stays valid. The 36 memory clock gates add 11.5 um2, and synthesis
draws the rest of the netlist anew after any change of the source, here 6.7 um2 more,
so the start is

    (8,484.6 + 170.8 + 6,962.2) / 29,431.8 = 53.06%

0.06 points over 53% and 0.01 over the sizing check's band. Sized from its own netlist
the core would be 3,887 sites wide. The sizing check lists this miss with its reason
rather than passing it; three syntheses (plain, built like release 2.1's operators, and
with the gate module kept) gave 53.06 to 53.07%.

=========== ===================== ================= ============ ==================
release     core (um)             cells, taps (um2) utilization  reported then
=========== ===================== ================= ============ ==================
2.2         209.628 x 140.40      8,484.6 + 170.8   53.06%       53.06% (listed)
=========== ===================== ================= ============ ==================

Release 3.0 is sized again from its own netlist by the same rule, because the 1.4 GHz
grade gives the top a new abstract anyway. Synthesis at 714.3 ps gives 8,526.1 um2 of
scan-mapped cells (56,729 cells, 9,672 flops), 41.5 um2 more than release 2.2 with the
same registers, so

    A_core = (8,526.1 + 6,962.2) / (0.53 - 0.0058) = 29,546 um2
    height = 2.16 x round(sqrt(29,546 / 1.5) / 2.16) = 2.16 x 65 = 140.40 um (520 rows)
    width  = 0.054 x round(29,546 / 140.40 / 0.054) = 0.054 x 3,897 = 210.438 um

a ratio of 1.50 and a die of 214.758 x 144.720 um (31,079.8 um2), inside the goal of
30,850 to 32,400 um2. The core starts at 53.00% and at 53.2% with the 567 spare cells.
The height, and with it every west pin's place, is release 2.2's, and the core is 0.810 um
wider, so the pins of the north and south edges and the east edge move with it.

=========== ===================== ================= ============ ==================
release     core (um)             cells, taps (um2) utilization  reported then
=========== ===================== ================= ============ ==================
3.0         210.438 x 140.40      8,526.1 + 170.8   53.00%       53.00%
=========== ===================== ================= ============ ==================

Release 3.2's repair kept release 3.0's outline, because its netlist sized the same core.
Release 3.3 adds a holding queue of four messages for each group to the sequencer, and
synthesis gives 8,727.3 um2 of scan-mapped cells (57,535 cells, 9,899 flops), so

    A_core = (8,727.3 + 6,962.2) / (0.53 - 0.0058) = 29,930 um2
    height = 2.16 x round(sqrt(29,930 / 1.5) / 2.16) = 2.16 x 65 = 140.40 um (520 rows)
    width  = 0.054 x round(29,930 / 140.40 / 0.054) = 0.054 x 3,948 = 213.192 um

a ratio of 1.52 and a die of 217.512 x 144.720 um (31,478.3 um2), inside the goal. The core
starts at 52.99% and at 53.2% with the 575 spare cells. The height and the west pins are
release 3.0's, and the core is 2.754 um wider, so the top takes a new abstract.

=========== ===================== ================= ============ ==================
release     core (um)             cells, taps (um2) utilization  reported then
=========== ===================== ================= ============ ==================
3.3         213.192 x 140.40      8,727.3 + 170.8   52.99%       52.99%
=========== ===================== ================= ============ ==================

Release 3.4 lets a missed message carry the new time bases that follow its run, which adds
logic to the placer's message slot and the sequencer's queues but no register. The
floorplan's sizing report gives 8,869.5 um2 of scan-mapped cells (58,720 cells, 10,127
flops), so

    A_core = (8,869.5 + 6,962.2) / (0.53 - 0.0058) = 30,202 um2
    height = 2.16 x round(sqrt(30,202 / 1.5) / 2.16) = 2.16 x 66 = 142.56 um (528 rows)
    width  = 0.054 x round(30,202 / 142.56 / 0.054) = 0.054 x 3,923 = 211.842 um

a ratio of 1.486 and a die of 216.162 x 146.880 um (31,749.9 um2), inside the goal. The
3:2 height now rounds to 66 steps rather than 65, so the core is one step taller and
1.350 um narrower than release 3.3's, the west pins keep their order 1.104 um further
north, and the top takes a new abstract. The core starts at 52.99% and at 53.2% with the
587 spare cells.

=========== ===================== ================= ============ ==================
release     core (um)             cells, taps (um2) utilization  reported then
=========== ===================== ================= ============ ==================
3.4         211.842 x 142.56      8,869.5 + 172.2   52.99%       52.99%
=========== ===================== ================= ============ ==================

Release 1.2 is a metal-only change of release 1.1, so its cells and taps are 1.1's. The
figures come from the sizing check on each release's floorplan, rebuilt from its commit
by ``make release-1.0``, ``make release-1.2`` (which builds 1.1) and ``make release-2.0``.
Spare cells, from release 1.1 on, are not counted.

Arrangement
~~~~~~~~~~~

The data flows west to east. At the 8,000 um2 estimate the core is 206 x 137 um.

* The west strip, about 25 um wide, holds the placer. The tap and window strobe pins are
  at the middle of the west edge, and clk_smp and rst_smp_n at its south end.
* The capture field follows, four columns of four capture macros, flush with the south
  core edge and abutted vertically (134.4 um). The two west columns hold
  ``u_capture_west`` and face each other across a 20 um channel, and the two east columns
  hold ``u_capture_east`` the same way. The field is 2 x (8.36 + 20 + 8.36) = 73.4 um
  across its macros and channels, and 81.4 um with its halos.
* The derotator and window reader sit just east of the field. The correlator lanes follow,
  stacked north to south in the middle, with the two replica macros flush with the north
  and south edges on the lanes' west side.
* The east strip holds the SINR unit with the energy macro flush with the south edge, the
  sequencer with the ephemeris macro flush with the north edge, and the east-edge ports.
* The ring node sits under the north edge near the ring pins. clk_dsp, tck_scan and the
  test ports are on the south edge.

Channels. Every capture macro's pin edge opens onto its channel, which holds the write
bus register, the first read multiplexer stage and its register, and the clock leaves of
both fast clocks. A channel is 20 um wide so that its rows are 16 um long inside the 2 um
halos, which is above the 14 um below which a row beside a macro gets no tap. About 130
to 190 signals run along a channel (the write bus, the read multiplexer's 64 bits,
addresses and enables), against roughly 1,000 vertical tracks on M3, M5 and M7 (an
estimate). Any strip beside a macro that is narrower than 14 um, such as the 4 um between
the two column pairs, or the space above the columns where the core is less than 14 um
taller, gets a hard placement blockage.

Each capture unit's write registers (enables, address, data and mask, 111 flops) are
fenced in a box in the middle of their own channel, 4.32 um wide and filled to half. The
placer had put the east unit's write stage into the west channel, behind two macros, so
its nets crossed the column pair on M6 and came down onto the pin edge of the east pair's west
column. There two adjacent write pins both stepped from M6 through the one M5 track beside
the edge, which left M5 end-of-line violations after detailed routing.

Routing keeps M5 off a 0.4 um strip along each memory's pin edge. The memories' signal
pins are M4 stubs 0.144 um apart on one edge, and where the router dropped onto two
neighbouring pins through the M5 track at that edge, their M5 ends came closer than the
end-of-line rule. With the strip every pin leaves on M4 first, so the vias up to M5 can
be staggered.

Macros keep a 2 um halo and use orientations N and FN only. Their signal pins lie on the
west edge of the LEF in M4, so N puts them west and FN east.

============================ ================================ ============== ===========
macros                       place                            orientation    pins face
============================ ================================ ============== ===========
u_capture_west u_ram[0..3]   westmost column, south to north  FN             channel
u_capture_west u_ram[4..7]   second column                    N              channel
u_capture_east u_ram[0..3]   third column                     FN             channel
u_capture_east u_ram[4..7]   fourth column                    N              channel
replica, cells 0 to 3        flush south, west of the lanes   FN             lanes
replica, cells 4 to 7        flush north, west of the lanes   FN             lanes
energy                       east strip, flush south          N              west
ephemeris                    east strip, flush north          N              west
============================ ================================ ============== ===========

Pins
~~~~

Pins on the west and east edges use M4, and pins on the north and south edges M5.

====== ===== ===========================================================================
edge   pins  ports
====== ===== ===========================================================================
west   40    fe_valid, fe_stream[2:0], fe_data[31:0], win_strobe[1:0] at the middle,
             clk_smp and rst_smp_n at the south end
east   133   eph_valid, eph_first, eph_data[63:0], eph_ready, rpt_valid, rpt_data[63:0],
             rpt_ready, near the sequencer
north  20    ring_in_valid, ring_in_data[7:0], ring_out_valid, ring_out_data[7:0],
             clk_ring, rst_ring_n, near the ring node
south  22    clk_dsp at the middle, tck_scan between the controllers, rst_dsp_n,
             test_mode, scan_en, test_pulses, scan_in[7:0], scan_out[7:0]
====== ===== ===========================================================================

Scan pins 0 to 5 lie east of clk_dsp, where their chains run, and pins 6 (clk_smp) and 7
(clk_ring) west of it. VDD and VSS are on M9.

Releases 1.1 to 2.0 keep every signal pin exactly where release 1.0 has it. From
release 2.1 the outline is larger, so each pin keeps release 1.0's layer, shape and
order along its edge and moves with what it serves, by whole tracks of its layer
(0.096 um on M4 and M5):

============================================ =========================================
pins                                         move with
============================================ =========================================
clk_smp, rst_smp_n                           the south end of the west edge (none)
tap and window strobe pins                   the middle of the west edge
east edge                                    the middle of the east edge
tck_scan                                     the midpoint of the two controllers
clk_dsp and the other south pins             the middle of the south edge
north edge                                   the ring's multiplexer
============================================ =========================================

For release 2.1 this moves the west and east groups 1.056 um north, the south pins
2.208 um east, tck_scan 0.576 um (release 1.0's clk_dsp controller stood at the capture
field's halo, so only the new core's extra half width moves it) and the north pins
2.208 um east. The pins are written from
release 1.0's finished layout, and the pin placer does not run. The floorplan stops if a
clock pin lies more than 0.5 um from where its tree starts (the controllers' fences and
the ring's multiplexer), and the floorplan check compares every pin's layer, shape and
order with release 1.0's.

Spare cells
~~~~~~~~~~~

From release 1.1 on the block carries spare gates in its base layers, so that a fault
found after the chip has taped out can be mended by a change of metal and via masks alone.
They stand in clusters, each with the cells that a fix in this logic would most likely
need:

================== ======================= ===========================================
cell               in a cluster            for
================== ======================= ===========================================
SDFHx1 (LVT)       1                       a lost pipeline stage or state bit, of the
                                           chains' kind
INVx2              2                       polarity
BUFx4, BUFx2       1 each (BUFx2 in some)  drive on a long or heavy net, delay for hold
NAND2x1            2                       an enable or gating term (AND with INVx2)
NOR2x1             1                       an OR term
AOI22x1, OAI22x1   1 each                  a 2:1 select, an and-or change
XOR2x1             1                       a compare, a conditional inversion
TIELOx1            1 for each 24 inputs    holds every input low
================== ======================= ===========================================

The count is 1% of the synthesized netlist's standard cells, so it follows the netlist. On
release 1.0's netlist of 54,190 cells it gave 542 spare cells and 66.1 um2. Release 1.1,
whose floorplan holds 55,212 cells, carries 552 (504 gates and 48 tie cells) of
66.8 um2. The cells are dealt evenly to the
clusters, and the clusters with the most free row length in their tile get the one left
over. A cluster takes the kinds in the order of the table, so every cluster has one of
each kind before any kind comes twice. Release 3.3's 57,535 cells give 575 spare cells
(71.6 um2) in 54 clusters of 10 or 11, so every cluster has the first nine kinds and a
second INVx2, 35 of them a second NAND2x1, and none a BUFx2.

Places. The core is divided into a grid of tiles at most 26 um on a side (9 x 6 tiles of
23.72 x 23.40 um on release 3.3's core), and each tile that holds free row sites gets one
cluster, at the free site nearest the tile's centre. Free sites leave out the macros and their halos, the
blocked strip above the capture field, the controllers' fences and the taps. A tile over
the capture field therefore puts its cluster into a channel or beside the field, which
gives 48 clusters. Every row site must lie within 20 um, in a straight line, of a
cluster's centre, and the floorplan stops otherwise. A route along the tracks can be up to
1.4 times that distance.

Every input of a cluster, the flop's clock, data, scan input and scan enable included, is
on the cluster's tie-low cell, and every output is open. The flop is on no clock tree and
no scan chain. The timer lists its clock pin as unclocked, and both the flow's constraint
check and sign-off accept a clock pin that a tie cell holds. The spares are placed and
fixed in the floorplan, before global placement, so the placer and legalizer work around
them rather than pushing placed cells aside, and they and their tie nets are marked don't
touch, so no repair resizes, buffers or moves them. A don't-touch flop on a clock net would
stop the tree builder, but ours have their clock tied. The spares are ordinary cells of the
layout, so power, IR drop and the placed utilization count them.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 rails along the rows (with M2 followpins as in the kit's grid), vertical
straps on M5 and horizontal straps on M6 over the whole core, and straps on M7, M8 and
M9. M6 and M8 run the same way, so M7 straps tie them together. VDD and VSS pins are the
M9 straps, along the full height of the block. Signals may use M7 between the M7 straps.

The macros' supply pins are M4 bars across their width. Each memory has a grid of its
own over its outline, with dense M5 straps that meet every pair of bars and M7 straps
at less than half the core's pitch, joined to the core's M6 and M8. The core's M5 and
M7 straps stop at the memories. The memories' M6 is left to the core grid, because
signals already use a third of its tracks over the capture field.

================== ========== ========== =============================================
layer              width (um) pitch (um) role
================== ========== ========== =============================================
M1, M2             0.018      0.54       rails along the rows
M5                 0.12       5.4        vertical, over the cells
M6                 0.288      5.4        horizontal, over cells and memories
M7                 0.544      10.8       vertical, ties M6 to M8
M8                 1.6        10.8       horizontal
M9                 1.6        10.8       vertical, the block's supply pins
M5 over memories   0.12       1.08       vertical, across the M4 bars
M7 over memories   0.544      4.32       vertical, ties M6 to M8 over the memories
================== ========== ========== =============================================

The specification's 3% per rail at SS (0.63 V, 100 C) is shared between the levels,
because their drops add. From release 3.1 the block takes 1.5%, 9.45 mV on each rail
counted from its M9 pins, and the top's grid up to the pins takes the other 1.5%.
Releases 1.0 to 3.0 were held to the whole 3% (18.9 mV). The block's drop on the release
3.3 layout is 0.85% on VDD and 0.84% on VSS (the recorded run of release 3.3).

Currents. Each capture macro is counted at 3 mW and each single-port macro at 5 mW, so
the macros draw 16 x 3 + 4 x 5 = 68 mW. The standard cells are estimated at 20 mW:
about 9 mW of clock (8,000 flops with 0.46 fF clock pins and about 1 fF more of tree each,
switched at about 1.1 GHz, plus the flops' own clock power), about 3 mW of logic at 10%
activity, and about 3 mW of leakage at SS, mostly in the SLVT cells, with margin. That is
88 mW, or 140 mA at 0.63 V. The workload's activity on the first netlist replaces this
estimate.

The densest places are the energy macro (7.9 mA over about 530 um2 with its halo,
15 uA/um2) and the capture field (four macros of 4.8 mA each per column, about 8 uA/um2
with the channel logic).

Drop by layer. A strap of width ``w`` and sheet resistance ``rho`` that serves a strip
of width ``p`` (its pitch) at current density ``J``, fed from both ends by straps of the
layer above at pitch ``s``, drops

    dV = J x p x s^2 x rho / (8 w)

Sheet resistances from the platform's RC settings are 1.27 ohm/sq on M1, 0.46 on M5,
0.38 on M6 and 0.40 on M7. The platform gives none for M8 and M9, which we take equal
to M7. All are estimates.

============= ======================================= ================ ================
layer         feed                                    capture field    energy macro
============= ======================================= ================ ================
M8            M9 at 20 um                             1.9 mV           3.8 mV
M7            M8 at 20 um                             2.8 mV           5.5 mV
M6            M7 at 10 um                             0.6 mV           1.1 mV
M5            M6 at 4.32 um                           0.1 mV           0.3 mV
M1, M2 rails  M5 at 2.16 um                           0.1 mV           none
vias          stacked arrays at each crossing         1.0 mV           1.0 mV
total                                                 6.5 mV (1.0%)    11.6 mV (1.8%)
============= ======================================= ================ ================

These are the plan's estimates at the plan's power, for a first grid with M5 at 2.16 um,
M6 at 4.32 um, M7 at 10 um and M8 and M9 at 20 um.

The measured power was 199 mW, more than twice the estimate, and sign-off's drop followed
it. The first routed layout, with M7 to M9 at 21.6 um, dropped 5.6% (record *Static IR
drop: upper straps at half the pitch*). Halving the upper pitch gave 2.95%, with the worst
points on the capture macros, whose bars met the core's M5 straps only once or twice a
net. The memory grid took VDD to 1.25% and VSS to 0.99% (record *Static IR drop: a grid
of its own over each memory*). The memories have typical views only, so these figures are
estimates.

Scan
----

Scan uses eight chains, none of which crosses a clock domain: chains 0 to 5 in clk_dsp,
chain 6 in clk_smp and chain 7 in clk_ring. Chains of one domain are balanced to within
one flop. With an estimated 6,500, 1,100 and 400 flops (8,000 in all), the clk_dsp
chains hold about 1,080 each and the clk_smp chain 1,100, which sets the shift at about
11 us a pattern at 100 MHz.

Flops are swapped to SDFHx1 after floorplanning and stitched by location after the first
global placement, by the project's own scripts. Once the clock trees are built, the
chains are stitched again along them: a depth-first walk of each tree puts neighbours on
one leaf and consecutive leaves under one parent, with the chain count, lengths and scan
ports unchanged. A link between two leaves loses a few picoseconds of hold to OCV on the
part of the tree that its two flops do not share, and before the restitch such links
took about 40% of the block's hold buffers. The tree stage's chain report lists every
chain in shift order, and the final netlist is held to it. SDFHx1 has only QN, so every stage
inverts, and the shift simulation checks each chain's parity as well as its length. No
chain ends on a synchronizer's first stage, and a synchronizer's first stage is always
followed in its chain by its own second stage, so that the first stage feeds only the
next one. Clock gates take scan_en on their test enable, so gated registers shift.
scan_out is gated by test_mode in the RTL, so it is constant 0 in func.

Memories in test. The macros are in no chain, and their clock gates keep the test enable
low (section Memories). In shift every flop takes scan data, so a memory whose enable
flops happen to hold 1 is written on that shift edge, at the address and with the data
that the other flops give, and a capture acts on the memories as the loaded pattern
gives. After a shift the contents of every memory are unknown. This was already so
before the gates, because a macro writes on any edge with its enable high. The gates
only take away the edges with the enable low. Patterns must take the read data of every
macro as unknown.

Nothing that a test relies on uses memory contents across a shift. The shift
simulation compares chain data alone, and the controller acceptance only counts and
measures pulses. The capture run of the top-level testbench does use the contents across
its captures: it loads the replica and ephemeris memories in func, captures, and then
processes an occasion with them. It gives no tck_scan edge to the fast trees, and the
memory gate check shows every memory enable low in its capture cycles, so the contents
stay. In use, the contents are lost across a test session with the rest of the
functional state, and no reset clears them. Software therefore loads the ephemeris and
replica memories again after a test session, as after power-up. The capture and energy
memories need no load, because every window is written before its first read and
antenna 0 of every cell writes each energy word before any is read.

Twelve-lane derivative
----------------------

The modem's satellite-heavy variant monitors cells at twice the rate, so release 4.0 adds
a derivative with twelve lag lanes. It is the same RTL with the define
``AUKLET_LAG_LANES`` at 12, which sets ``LAG_LANES``. The top module keeps the name
``auklet_rlm`` and its ports. The derivative's design file, ``designs/auklet_rlm_l12.json``,
sets the define, so the top-level testbench judges it unchanged, with no parameter
override (its workload run takes ``+lag_lanes=12``), and the six-lane block keeps the
default of 6. The derivative has the block's function, ports, clocks, modes, port budgets,
pin edges and west pin order. Its netlist, outline, floorplan, power grid, clock trees,
layout, sign-off and views are its own, and make's ``l12-`` targets run the block's flow
and checks for it (``make l12-floorplan``, for example). Both configurations are named
``auklet_rlm``, so a top holds one of them (*Auklet-RLM integration notes*, section
Twelve-lane derivative).

The figures below come from the first synthesis at 12 lanes (commit 0ac77c0,
``make l12-synth``) and from the floorplan, placement and first full pass of commit 04291b7.

Throughput
~~~~~~~~~~

Each antenna takes ceil(128 / 12) = 11 passes. The last pass covers lags 120 to 131, and
its lanes for lags 128 to 131 are kept out of the energy writes and the peak search. The
twelve-lane row of the table in section Occasion and throughput budget gives the limits,
1,050 cycles a pass, 11 passes and 11,550 cycles a cell, against 11,312 for the passes and
the preload alone.

The workload run of the top-level testbench on the RTL measures 11,358 clk_dsp cycles a
cell, or 11,358 / 11 = 1,032.5 a pass. At 1.4 GHz that is 8.1 us a cell, against 16.1 us
(22,593 cycles) for the six-lane block. The run is
``signoff run signoff/auklet_rlm_l12.toml --only lock,design,bench,goals`` at commit
0ac77c0, with 18 of 18 bench items and 3 of 3 goals passing.

Eight cells then take at most 8 x 11,550 = 92,400 cycles, 66.0 us or 507 samples, so
by the rule of section Occasion and throughput budget

    PERIOD > max(floor(D) - 64, 0) + 512 + 507 + a few samples for the handshakes

With ``D`` near 64 that is about 1,020 samples (133 us), close to the shortest period that
*Auklet-RLM interface* allows.

Size
~~~~

We estimated the derivative from the block's 56,749 cells and about 2,900 cells for each
added lane, 56,749 + 6 x 2,900 = about 74,000 cells. A lane was costed as release 1.0's
lane (2,660 cells, 308 flops and about 390 um2 of scan-mapped cells) with the 57 flops of
release 2.0's carry-save stage, at the 0.73 um2 of cells that release 2.0 paid for each
added flop. That gives 365 flops and about 390 + 57 x 0.73 = 430 um2 a lane, and about
8,526 + 6 x 430 = 11,100 um2 of scan-mapped cells. Of a lane's 365 flops, 285 are in the
lane itself and 80 in the correlator beside it: its 17-bit I and Q taps of the sample line
and of the shadow (68 flops) and its half of the 24-bit replica copy that it shares with its
pair (12 flops).

=============================== ============== ================ ==================
figure                          six lanes      estimate         first synthesis
=============================== ============== ================ ==================
cells                           56,749         about 74,000     73,952
registers                       9,672          about 11,860     11,862
scan-mapped cells (um2)         8,526.1        about 11,100     11,103.7
scan-mapped cells a lane (um2)                 about 430        429.6
=============================== ============== ================ ==================

The 2,190 added registers are 6 x 365, all of them in the correlator. Synthesis reports
17,051.3 um2 with the memories, against the block's 14,632.9 um2. By unit, in synthesized
standard-cell area with the memories left out
(``python3 scripts/cells_by_unit.py`` with ``--split u_correlator`` against the six-lane
netlist):

============================================ ============ =================
unit                                         cells added  area added (um2)
============================================ ============ =================
lanes 6 to 11                                +15,616      +2,175.1
lanes 0 to 5                                 +181         +6.8
correlator's own (sample line, shadow,       +1,116       +199.5
replica copies)
derotator                                    +116         +10.2
correlator in all                            +17,028      +2,391.8
SINR unit                                    +78          +22.6
sequencer                                    +88          +6.9
others, each within 3.3 um2                  +9           -2.7
all                                          +17,203      +2,418.3
============================================ ============ =================

Each of the twelve lanes has 2,567 to 2,668 cells and 357 to 366 um2 synthesized. The scan
swap of the 2,190 added flops adds about 160 um2 more (0.073 um2 each), so the scan-mapped
cells come to 11,103.7 um2, (11,103.7 - 8,526.1) / 6 = 429.6 um2 a lane. The estimates of
74,000 cells and 11,100 um2 stand, and nothing sized from them needs correcting.

Outline
~~~~~~~

The core is sized by the rule of section Core size. The derivative's wider core places
6,431 taps and endcaps (187.5 um2), 0.53% of it against the block's 0.57%, and its
settings take that share. With release 3.4's sequencer the floorplan's sizing report gives
75,875 cells and 11,428.6 um2 of scan-mapped cells:

    A_core = (11,428.6 + 6,962.2) / (0.53 - 0.0054) = 35,057 um2
    height = 2.16 x round(sqrt(35,057 / 1.5) / 2.16) = 2.16 x 71 = 153.36 um (568 rows)
    width  = 0.054 x round(35,057 / 153.36 / 0.054) = 0.054 x 4,233 = 228.582 um

The core is 35,055.3 um2 with a ratio of 1.490, and with the 2.16 um margin the die is
232.902 x 157.680 um (36,724.0 um2), 1.4% over the 36,200 um2 that we had planned at most
(release 3.3's die was 36,468.5 um2, 0.7% over). Release 3.3's holding queues lifted the
3:2 height past the point where it rounds to 71 steps rather than 70, and release 3.4's
message trains widen the core by 1.620 um. The core starts at (11,428.6 + 187.5 + 6,962.2) /
35,055.3 = 53.00% of cells, taps and macros, and at 53.3% with the 759 spare cells
(98.4 um2). These are the figures of the floorplan's sizing report (``make
l12-floorplan``), and the sizing check (``make l12-check-floorplan``) passes with no listed
miss.

=================== ===================== =====================
figure              block (release 3.4)   derivative
=================== ===================== =====================
core (um)           211.842 x 142.560     228.582 x 153.360
rows, sites         528, 3,923            568, 4,233
die (um)            216.162 x 146.880     232.902 x 157.680
die area (um2)      31,749.9              36,724.0
taps (um2)          172.2 (0.57%)         187.5 (0.53%)
utilization         52.99%                53.00%
with spares         53.2% (587 cells)     53.3% (759 cells)
=================== ===================== =====================

Arrangement
~~~~~~~~~~~

The derivative keeps the block's order from west to east, with the lane field redesigned
for twelve lanes rather than scaled. The placer strip and the capture field with its
channels come first, as in the block. The derotator and window reader follow just east of
the field, and the dsp controller stands in the gap west of the replica column. The two
replica macros stand flush south and north on the lane field's west side
(x = 112.590 um), the lane field fills x = 131.328 to 187.380 um, and the east strip holds
the SINR unit and the sequencer with the energy and ephemeris memories at x = 194.022 um,
flush south and north.

At this width the die's middle falls on the replica column, so the dsp controller cannot
stand there. It stays in the gap west of the column, about 44 um from tck_scan as in the
block, and clk_dsp moves with it to 9.1 um west of the south edge's middle
(x = 107.340 um). The floorplan check holds clk_dsp to its controller and lets it leave
the middle only where a memory stands there.

Lane field. The lanes stand in pairs, each pair in a fence of its own, in two stacks of
three. The west stack runs from south to north (lanes 0-1, 2-3, 4-5) and the east stack
back from north to south (6-7, 8-9, 10-11). The sample line shifts from lane 11 down to
lane 0, so each of its steps goes from one fence to its neighbour. Each pair's fence holds
its two lanes, their taps of the sample line and of the shadow, and the replica copy that
feeds them, with the logic in their input cones that no other fence reaches. The cone is
followed through data pins only, because through the copies' clock pins it reaches the
dsp controller. The cells that several copies reach are the replica word's sample select
and Booth recoding, and they stand with the replica word register in a 3.24 um column
between the stacks at the field's middle height, where the longest wire to a copy is about
what it is at six lanes.

Each fence takes a third of the core's height in whole rows, 50.22 um, and is wide
enough for the largest pair at a density of 0.62, which gives 27.054 um. The two north
pairs stop 1.35 um below the core's top edge, under the ring's multiplexer. The field is
then 2 x 27.054 + 3.24 = 57.348 um wide. The floorplan's lane field report
(``make l12-floorplan``) gives:

============ ====== ========== ======= ======================================
group        cells  area (um2) density box (um)
============ ====== ========== ======= ======================================
lanes 0, 1   5,560  840.6      0.62    131.328, 2.160 to 158.382, 52.380
lanes 2, 3   5,557  840.5      0.62    131.328, 52.380 to 158.382, 102.600
lanes 4, 5   5,486  836.6      0.63    131.328, 102.600 to 158.382, 152.010
lanes 6, 7   5,502  840.1      0.63    161.622, 102.600 to 188.676, 152.010
lanes 8, 9   5,501  842.1      0.62    161.622, 52.380 to 188.676, 102.600
lanes 10, 11 5,535  841.2      0.62    161.622, 2.160 to 188.676, 52.380
replica word 135    32.3       0.62    158.382, 69.660 to 161.622, 85.860
============ ====== ========== ======= ======================================

The area counts every flop as its scan flop. The lanes' results run east to the SINR unit,
2 x 34 x 12 = 816 bits a pass, the west stack's over the east stack.

Placed timing
~~~~~~~~~~~~~

As for the block, placed timing at SS with scan flops, clock gates, OCV of 5% and the
uncertainty, with ideal clocks, must come within 5% of 714.3 ps, so the worst slack must
not fall below -35.7 ps (``make l12-place``). We placed the derivative four ways:

=============================================== ============ ============
placement                                       WNS (ps)     TNS (ps)
=============================================== ============ ============
no lane fences                                  +13.4        0.0
pair fences without the sample taps             -2.9         -3.1
pair fences with the sample taps                -6.3         -6.3
the same, cone through data pins only (04291b7) -24.2        -85.3
=============================================== ============ ============

Without fences the placer met setup but spread lanes 4 to 7 over the capture field's north
strip, up to 150 um from the SINR unit. With the sample taps fenced the cone also took the
dsp controller's test and mode multiplexers into the replica word's column, 55 um from
their gate. The clock report showed about 100 ps more on the test modes' dsp tree
(404.5 ps in shift at SS), and commit 04291b7 fixed the cone walk. Every placement is
within the target.

The failing paths lie inside the lanes. They run from a tap of the sample line through the
Booth select into the carry-save rows, about 15 logic levels, for example
``u_correlator.line_q[47]`` to ``u_correlator.g_lane[2].u_lane.partial_i_carry[18]``
(-24.2 ps) and ``u_correlator.line_i[49]`` to ``g_lane[2].u_lane.partial_q_sum[19]``
(-9.4 ps). The one other failing path is the east input ``rpt_ready`` into the report
queue's count (-11.6 ps). Neither the replica broadcast nor the lanes' result bus fails,
although we had expected them to. The first full pass met setup, so no RTL change was
needed.

First full pass
~~~~~~~~~~~~~~~

The first full pass (``make l12-gds`` at commit 04291b7) built the trees, restitched the
chains, routed and wrote the GDS. Its final timing report and clock-tree report give:

=============================== ============================== ======================
figure                          first full pass                plan
=============================== ============================== ======================
setup                           +27.1 ps (capture SS, clk_dsp) at least +20 ps
setup in func                   +31.6 ps (SS, clk_dsp)
hold                            +14.3 ps (shift FF, tck_scan)  at least +12 ps
router violations               0
insertion                       at most 327.1 ps (shift SS,    at most 340 ps
                                dsp tree)                      (limit 350 ps)
skew                            at most 28.9 ps                at most 80 ps
dsp tree in func at SS          243.7 to 270.3 ps
clk_dsp sinks                   9,906 (block 7,716)
=============================== ============================== ======================

Its first whole sign-off run failed on one hold cell that the ECO had left on a replica
memory's address pin, at 357.5 ps of slew at SS against the cells' 320 ps. The ECO
repairs design rules before hold, so the derivative's ECO repairs them once more after
its hold cells. The recorded run on that layout (commit 9ec6652) passes in every mode with
setup +32.3 ps and hold +13.8 ps.

Scan
~~~~

The eight chains are restitched along the trees as in the block. All 2,190 added flops are
lane flops on clk_dsp, so each of the six clk_dsp chains grows by 365, to 1,647 or 1,648
flops (1,282 or 1,283 in the block), and becomes the longest. The clk_smp chain keeps its
1,516 flops and the ring chain its 448, as ``make l12-check-floorplan`` reports them on the
placed layout. A load thus takes 1,648 shift cycles where the block takes 1,516, and
*Auklet-RLM integration notes*, section Twelve-lane derivative, gives the length at a top.

Power and IR drop
~~~~~~~~~~~~~~~~~

We estimate the workload's power at about 120 mW at SS. That is release 3.0's 109.2 mW with
the lane datapath's share about doubled and the memories' 68 mW unchanged. The drop is held
to the block's share of 1.5% per rail, counted from the M9 pins. The grid is laid out again
on the wider core by the block's grid script, with the block's strap pitch and the
memories' own grids. The derivative's first whole sign-off run (layout of commit 04291b7)
read 123.0 mW on the workload at SS, and a drop of 1.23% on VDD (7.7 mV) and 0.95% on VSS
(6.0 mV) from the M9 pins, and its recorded run on release 3.3's layout 122.8 mW, 0.73%
on VDD and 0.79% on VSS. All are estimates, since the memories have typical views only.

Cells
~~~~~

At most 35% of the cells may be SLVT, and the hold cells are counted by class as in
release 3.0 (``make l12-hold-cells``).
