Auklet-RLM design review
========================

Each row is a fault found in the plan before design work, with a case that fails, and the
change that followed. Rows R1 to R15 were found in the first plan, R16 to R20 in the
revised one, R21 to R27 in the plan of the link state of release 1.1, R28 in the
change of release 1.2, S1 to S5 in the plan of the 1.25 GHz speed grade of release
2.0, the A rows in the plan of release 2.1, which places release 2.0's netlist in an
outline sized at 53%, the P rows in the plan of release 2.2, which gates the memory
clocks and restitches the scan chains in release 2.1's outline, the G rows in the
plan of release 3.0, the 1.4 GHz speed grade in an outline sized again at 53%, and the T
rows in the plan of release 3.1, which reads release 3.0's block into a trial top. The L
rows, in the section Twelve-lane derivative below, come from the plan of release 4.0. The
fixes are part of *Auklet-RLM specification* and *Auklet-RLM interface*. Testbench runs
are named by their ``+test=NAME`` selection. Every entry in the last column names a run or
check that exists and passes, unless the entry says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Nothing carried the ephemeris delay and rate to the placer. After reset the windows
       opened at the reset delay, for example 20,000 samples away from the pilot and far
       outside lags 0 to 127, so the loop had nothing to acquire.
     - high
     - The sequencer sends each group's prediction (reference cell's delay and rate plus
       the loop corrections) over a held-data handshake. The placer loads it at the
       boundary and opens no window for a group that holds none.
     - ``+test=cases`` with first_window
   * - R2
     - The timing error had no zero. A window opening at floor(D) put an on-time pilot at
       lag 0, so a pilot 2 samples early fell at lag -1.4, which no lane computes. frac(D)
       was lost, so a perfect prediction of 1,000.6 samples reported +0.6.
     - high
     - The window opens 64 samples early and the window offset travels with the FULL
       message. The error is the interpolated peak minus 64 minus the offset.
     - ``+test=cases`` with timing_zero
   * - R3
     - Lane counts other than 8 broke the throughput bound. At 6 lanes a cell takes 22
       passes, 22,528 cycles, against 16,800. Lags 128 to 131 of the last pass wrapped
       onto energy words 0 to 3.
     - medium
     - The bound is per pass, cell_cycles over lag_passes at most 1,050. Lanes beyond lag
       127 are kept out of the energy writes and the peak search.
     - ``+test=workload`` at six lanes (1,027 cycles a pass), model self-test at 6, 8 and 12 lanes, correlator and SINR unit benches at 6, 8 and 12 lanes
   * - R4
     - 16 integer bits of delay hold 8.5 ms. A LEO link at 10 degrees elevation has
       10.4 ms (80,207 samples), so D wrapped and the window opened 65,536 samples early.
     - medium
     - D is unsigned Q21.32 (273 ms) and counts from the occasion's boundary sample. The
       add stays one cycle at 53 bits.
     - ``+test=cases`` with long_delay
   * - R5
     - Rotating (30,000, -30,000) by 45 degrees gives I = 42,426, which wraps to -23,110
       in a 16-bit lane.
     - medium
     - The derotator outputs 17-bit I and Q, and the lanes multiply 17 x 8 bits into
       34-bit accumulators.
     - ``+test=cases`` with full_scale, derotator unit bench
   * - R6
     - The clock controller went back to tck_scan while scan_en was still low, so the
       tck_scan edges at 20 and 30 ns reached the fast trees after the capture pulses and
       overwrote the at-speed result.
     - high
     - After its pulses the controller holds its output low. tck_scan passes only while
       scan_en is high, through a latch-based gate.
     - clock-controller testbench (``make clock-controller``), five broken controllers seen to fail it;
       ``+test=capture``; ``make accept-clocks`` on the routed netlist at SS and FF
   * - R7
     - rst_smp_n while a group was processed. The placer forgot that the sequencer held
       the buffers and refilled them, so the remaining cells were correlated over mixed
       windows and reported as valid.
     - high
     - On a clk_smp reset the sequencer abandons the occasion, stops the reader and drops
       partial energies, so every buffer is free on both sides. The lost reports are
       listed in the interface.
     - ``+test=reset_dsp``, ``+test=reset_smp``, ``+test=reset_ring``, ``+test=reset_min``
   * - R8
     - rst_dsp_n alone returned the clk_dsp copy of the configuration to its default (no
       cell enabled) while the ring still read back cells 0 to 3 as enabled, and no update
       followed.
     - high
     - The ring node sends its whole configuration again after each receiving domain
       leaves reset, including writes made during that reset.
     - ``+test=reset_dsp``, ``+test=reset_smp``, ``+test=reset_ring``, ``+test=reset_min``
   * - R9
     - In func with tck_scan stopped, a glitch-free switch whose tck_scan side powered up
       selected could never leave tck_scan. The fast tree never toggled and the block never
       left reset.
     - high
     - With test_mode low the fast clock reaches its tree through a path that depends on
       no register and not on tck_scan.
     - four-state reset simulation with tck_scan stopped, on RTL, synthesized and placed netlists (``make check-xstate``, ``check-xstate-gates``)
   * - R10
     - rst_dsp_n after beat 20 of a 65-beat replica load. The loader took beat 21 as a
       header and wrote 43 words wherever it pointed. A report cut before its last beat
       merged with the next.
     - medium
     - eph_first marks headers, and after reset the loader drops beats up to the next
       header. A report is a single 64-bit beat.
     - ``+test=reset_dsp``, ``+test=reset_smp``, ``+test=reset_ring``, ``+test=reset_min``
   * - R11
     - 15 um capture channels less two 2 um halos left 11 um rows, under the 14 um below
       which a row gets no tap, so the channel registers and clock leaves were untapped.
     - high
     - Channels are 20 um, which leaves 16 um rows inside the halos.
     - floorplan check in CI (``make check-floorplan``), sign-off placement check
   * - R12
     - At 53% and 3:2 the core was 137.2 um tall against a 136.4 um column with its halo.
       2% fewer cells and the column no longer fitted. At the 0.11 to 0.12 um2 a cell of
       public ASAP7 designs, 5,800 um2 of cells give a 127 um core at 3:2.
     - medium
     - The core is at least 136.4 um tall and the width follows from 53%, with 3:2 where
       that is taller. Below a ratio of 1.4 the capture field is rearranged, not the
       utilization changed.
     - floorplan check in CI, floorplan sizing report (core 205.2 x 138.2 um at 53.0%)
   * - R13
     - The IR limit belongs to SS at 0.63 V but was to be judged at typical. At 0.63 V the
       same macro power draws (0.7 / 0.63)^2 = 1.23 times the current share.
     - medium
     - The drop is judged at SS (0.63 V, 100 C).
     - sign-off IR check at SS (2.95% on VDD, record on the upper straps)
   * - R14
     - The core was sized before the scan swap. SDFHx1 is 0.073 um2 larger than DFFHQNx1,
       about 580 um2 at 8,000 flops, so the placed core started above 53%.
     - medium
     - The core is sized from the area after scan mapping, with every flop counted as
       SDFHx1.
     - floorplan check in CI (``make check-floorplan``), sign-off placement check
   * - R15
     - In shift, tck_scan entering at the middle of the south edge needed about 146 um to
       reach the clk_smp controller (an estimated 70 to 90 ps), too much of the 350 ps
       insertion limit.
     - medium
     - tck_scan enters between the two controllers, within about 50 um of each, and
       clk_smp at the south end of the west edge. Shift-mode insertion has its own line in
       the clock budget.
     - ``scripts/clock_tree_report.tcl`` in shift mode (about 340 ps at SS), clock-tree records
   * - R16
     - The window was missed or misplaced when a drifting delay crossed a whole sample. An
       equality compare with floor(D) could skip the sample and never open. A
       greater-or-equal compare at each antenna could open antennas one sample apart, and
       latching frac(D) then reported an error of -1 sample.
     - high
     - The opening is decided once per group at the antenna 0 beat, with n + 64 >=
       floor(D), and the placer sends the signed window offset D - 64 - n.
     - ``+test=cases`` with sample_crossing, placer unit bench
   * - R17
     - A group stopped for good after rst_dsp_n alone, or when its cells were enabled after
       the ephemeris load, because nothing asked for a new prediction.
     - high
     - On a clk_dsp reset the placer drops its windows and prediction. The sequencer sends
       a prediction whenever the group's reference cell is enabled with valid ephemeris
       and the placer asks for one.
     - ``+test=reset_dsp`` (no ephemeris reload, cells enabled later)
   * - R18
     - A prediction that arrived late was applied to the following occasion, and the
       placer and sequencer stayed one occasion apart.
     - medium
     - Every prediction and message carries its occasion number. The placer refuses a
       prediction whose boundary has passed and asks for the next occasion.
     - ``+test=cases`` with late_prediction, ``+test=backpressure``
   * - R19
     - After rst_smp_n alone the sample count restarted, so the configured reference
       sample pointed at the wrong time.
     - medium
     - The count's origin is defined and can be read over the ring (COUNT0). After a
       clk_smp reset no window opens until the ring writes REF_HI again.
     - ``+test=reset_dsp``, ``+test=reset_smp``, ``+test=reset_ring``, ``+test=reset_min``
   * - R20
     - Cells other than the reference cell were searched and reported against the
       reference cell's delay, so a cell 100 samples later peaked outside the window.
     - high
     - Each cell's read start moves by its predicted delay less the reference cell's, the
       remainder enters the timing error, and the report flags a cell whose expected lag
       leaves the window.
     - ``+test=cases`` with cell_offsets, far cells in ``+test=east``
   * - R21
     - A skipped occasion was never evaluated. At PERIOD = 1,024 with D = 600 the window
       is full at n = 1,048, after boundary k + 1, so every other occasion is skipped
       without a report, and N_OUT = 4 was reached only after seven lost occasions.
     - high
     - A missed occasion whose next boundary passed too counts as two out-of-sync
       evaluations at its report. The placer flags such a MISSED message and the
       sequencer's queue carries the flag.
     - ``+test=backpressure`` (windows unfinished at the next boundary, counted twice), placer
       and sequencer unit benches, model self-tests
   * - R22
     - The outcome of a stall that loses missed reports was open, so a group might never
       be declared after 34 ms without a measurement.
     - medium
     - Lost reports always come after the first 255 missed occasions of a stall, which
       are evaluated, so the group is declared first and the runs, which hold at 15, end
       as without the loss. The interface states this.
     - not simulated (a stall of 255 boundaries takes over 530 us); the runs holding at
       15 in the model self-tests and the sequencer unit bench
   * - R23
     - A read of STATUS or OUT_OF_SYNC in the first ring cycle after a reset had two
       possible answers, and "a few microseconds" gave the test no time to wait for.
     - medium
     - Status values are at most 100 ns old. Within 100 ns after a reset ends a read may
       return the value from before the reset or the new one, which the interface states.
     - ring node unit bench (status age, at most 28.2 ns simulated); ``+test=reset_ring`` and
       ``+test=reset_min`` for the state after each reset
   * - R24
     - rst_smp_n during a stall left open whether the missed occasions waiting to be
       reported, and the reports already queued, were delivered and evaluated.
     - medium
     - Occasions that have not written their reports into the report queue are dropped
       and not evaluated; queued reports are delivered and their evaluations stand.
     - ``+test=reset_smp``
   * - R25
     - A configuration write during a stall could be read three ways for a run of missed
       occasions.
     - medium
     - Missed occasions that wait together are started as one run with the configuration
       taken when the first of them starts. Interface, section Link state.
     - sequencer unit bench (merged runs); a write during a stall is not simulated at the top
   * - R26
     - No figure bounded how soon STATUS shows an evaluation, so the bench could never
       require bit 6 at a given time.
     - medium
     - STATUS and OUT_OF_SYNC show an evaluation at the latest 100 ns after its report is
       taken, and may show it up to four reports earlier.
     - ring node unit bench; the link checks of every top-level run, 100 ns after the last
       evaluation
   * - R27
     - The specification's Resets table did not say what the resets do to the link
       state, while the interface said that rst_dsp_n clears it.
     - low
     - The table now gives the link states and counters for each reset.
     - ``+test=reset_dsp``, ``+test=reset_smp``, ``+test=reset_ring``
   * - R28
     - OUT_OF_SYNC counted modulo 256. A group declared 256 times between two reads
       read the same count as before, and 258 times read as two, so software that reads
       the register seldom saw a long series of link losses as few or none.
     - medium
     - Each count holds at 255, and only rst_dsp_n clears it. A count of 255 means at
       least 255 declarations since the reset. State, runs and STATUS bits 7:6 are
       unchanged.
     - ``+test=reset_min +count_hold`` (``make check-count-hold``: group 0 read at 254, at
       255 and after one more declaration, group 1 at 1 beside it, then rst_dsp_n),
       sequencer unit bench, model self-tests
   * - S1
     - A register after the energy memory's read moves the sum to t+2 and the write to
       t+4, the cycle of lag k+2's read. The write takes the single port, the read data
       stays stale, and with six lanes antennas 1 and 2 add lag L+1's energy into lags
       L+2 to L+5, so every SINR and peak is wrong with no unknown value to show it.
     - high
     - The read moves to the lag's Q magnitude and the write to the sum's first cycle,
       three cycles after the read, so reads and writes keep to opposite cycles. The sum's
       end flag, the peak search's hold and the finish count move with the data.
       Specification, section Occasion and throughput budget; units page, section
       sinr_unit.
     - SINR unit bench (no read and write in one cycle, every written sum the stored sum
       plus the new energy), with the planted fault ``energy_even_distance`` seen to fail
       it and the workload run
   * - S2
     - A registered ephemeris read makes the states that take the word (the reference,
       word 0, word 1 and the prediction) take the previous read's word: delta from a
       stale reference, Doppler loaded from the delay word, each prediction one read late.
     - high
     - Each read word goes straight into a register in the cycle after its grant; word 0
       enters delta as read and the reference is subtracted in the next cycle, so no read
       takes another address's word and no cycle is added. Units page, section sequencer.
     - sequencer unit bench (words that differ in every field, each checked at the
       outputs against its own address), with the planted fault ``ephemeris_read_late``
       seen to fail it
   * - S3
     - The east inputs keep 400 ps outside, so at 800 ps they have 376 ps from the mean
       clock arrival, less OCV. eph_valid into the loader's data registers and rpt_ready
       into the report queue's shift missed by up to 44 ps in release 1.2's layout at
       800 ps, with only about 355 ps of data.
     - high
     - eph_valid reaches only eph_ready and the two valid bits, and rpt_ready only the
       queue's head, its valid bit and the count, each a choice between two values made
       beforehand. eph_ready and the queue behave as before to the cycle. Units page,
       section sequencer.
     - sign-off ``slack`` of the release 2.0 layout, east inputs by mode in the record
       *Speed grade: clk_dsp at 800 ps*; ``+test=east`` and ``+test=backpressure``
   * - S4
     - In the held outline release 1.2 already started at 53.5%, and every 100 added scan
       flops add about 0.13 points, so a figure reported beside 53% would relax the
       specification's 53% silently.
     - medium
     - 53% stays the target. The measured starting utilization and its excess are listed
       as open, with the added cells by unit; existing registers were retimed where they
       could be.
     - the floorplan's sizing report and ``scripts/cells_by_unit.py`` in the record
       *Speed grade: clk_dsp at 800 ps*; the README lists the excess as open
   * - S5
     - The plan's 13.1 us against 14.6 us was the eight-lane cell. The block has six lanes,
       22,593 cycles a cell, 20.1 us at 1.125 GHz and 18.1 us at 1.25 GHz, and a host that
       sizes the occasion period from the wrong figure misses occasions.
     - medium
     - The specification restates the cell time and the occasion budget at 1.25 GHz for
       six lanes.
     - ``+test=workload`` (``FIGURE cell_cycles``); specification, section Occasion and
       throughput budget
   * - A1
     - The floorplan's sizing report added up the netlist's cells before tapcell ran, so
       its 54.4% for release 2.0 left out 5,810 taps and endcaps (169.4 um2). Counted as
       the specification counts, with taps, release 2.0 starts at 55.0% and release 1.0 at
       53.6%, and 53% in the held core needs 565 um2 less, not 395.
     - high
     - The floorplan sizes the core with the taps' share and measures the utilization
       again after tapcell; the sizing check holds the floorplan's database to 53%. The
       specification restates releases 1.0 to 2.0 by that rule. Specification, section
       Core size.
     - ``make check-floorplan`` (sizing check: 53.00% on this outline, and seen to fail
       release 2.0's floorplan at 54.99% and release 1.0's at 53.58%)
   * - A2
     - Recovering area inside the held outline is not credible: synthesis already holds
       every clock to its own period and the ports to their budgets, the 523 cells from
       the shorter period are clk_dsp cells, the correlator's pipeline flops carry the
       worst sign-off path, and narrowing widths to their ranges gives an estimated 100 to
       150 um2 of the 565 um2.
     - high
     - Area recovery in the held outline is dropped. Release 2.1 places release 2.0's
       netlist, from the same synthesis, in a core sized at 53%: 209.628 x 140.400 um,
       die 30,962.6 um2. Release 2.0 stays the drop-in for release 1.2's outline.
     - the sign-off run of release 2.1 (goals: die area; frozen against release 2.0
       rebuilt, keeping ports and pin order); record *Release 2.1*
   * - A5
     - Shift's 54.5 ps above func on clk_dsp is mostly the test side that capture shares
       (capture 333.7 ps, 41.2 ps above func); only 13.3 ps lies on the tck_scan route,
       so a 15 ps margin cannot come from that route, and capture sits 1.3 ps from a
       335 ps line.
     - medium
     - The margin is taken from the trunk below the controllers, which every mode
       shares: the trees are built of SLVT buffers. Insertion at SS is at most 296.8 ps
       in every mode (53 ps of margin), capture at most 284.9 ps.
     - ``make clock-report`` (every mode and corner against 350 ps; table in record
       *Release 2.1*)
   * - A3
     - The specification gave the SINR noise sum as 58 bits, while it adds up to 125
       energies and the RTL holds it in 65. With every replica sample at (-128, -128),
       every tap sample on all four antennas at (-32768, -32768) and Doppler 0, E is
       0xFFFC9F6800000 at every lag, just under 2^52, and the noise sum 125 E needs 59
       bits. A 58-bit sum turns the SINR of 0x0100 into 0x020C.
     - medium
     - The RTL is unchanged. The specification gives the noise sum's range from the
       arithmetic rules (below 125 x 2^58, 65 bits) and the 73-bit dividend, with this
       case as its example. Specification, section Arithmetic.
     - SINR unit bench at 8, 6 and 12 lanes (full-scale input cell, SINR exactly 0x0100),
       with the planted fault ``noise_sum_58_bits`` seen to fail it with 0x020C; model
       self-test at 6, 8 and 12 lanes
   * - A4
     - Forcing the clock controllers' select registers to their shift value (0) while
       test_mode is low makes the first tck_scan edge after entry shift chains 0 to 6 once
       more than every later load, and the func constraints' case analysis assumes the
       capture value (1).
     - medium
     - The RTL is unchanged. The specification names the test-setup step, one tck_scan
       pulse in func with scan_en low before test_mode rises, which gives both select
       registers their capture value. Specification, section Clocks and modes;
       *Auklet-RLM integration notes*, section Test, step 1.
     - The controller acceptance bench (``make accept-clocks``) drives this step before
       each session. No bench checks the wrong order: the acceptance bench starts counting
       two shift periods after entry, and the controller bench enters test mode with
       scan_en high.
   * - P1
     - The register gates' wrapper is ICGx1 (LVT), and every ICG cell is barred from
       resizing. Driving a 25 fF memory clock pin it gives about 144 ps and a 296 ps slew
       at SS, beyond the macro's 227 ps limit, and a tree that balances the gate's input
       rather than the pin puts the memory pins about 144 ps late.
     - high
     - Each memory clock pin has its own ``memory_clock_gate``, a strong SLVT gate
       (ICGx5), placed at the pin. The gate gets no tree of its own and drives the pin
       directly, and the root trees count its delay as they balance the pin with the
       registers. On the release 2.2 layout the gate gives 45.2 to 52.1 ps and at most
       47.7 ps of slew at SS, 25.5 to 30.1 ps and at most 26.4 ps at FF, and the memory
       pins lie inside each tree's range. Specification, sections Memories and Clock
       trees.
     - ``make clock-report`` (memory clock pins beside their launching and capturing
       registers, gate delay and slew, every mode and corner); record *Release 2.2*
   * - P2
     - The floorplan sizes the core from the netlist on every run, and 1.3 um2 more of
       cells moves the width by a site. The 36 gates alone make 3,885 sites, so the frozen
       outline check would fail and the abstract would no longer be a drop-in.
     - high
     - Release 2.2 holds release 2.1's core (3,882 sites by 520 rows) as a setting, and the
       sizing check measures the start with the gates. The start is 53.06%, 0.01 point
       over the check's band, because synthesis draws the rest of the netlist anew after
       the change; this stays listed. Specification, section Core size.
     - ``make check-floorplan`` (sizing check: listed miss at 53.06%, not a pass on the
       band); sign-off ``frozen`` against release 2.1 rebuilt (ports, pins, pin order,
       outline)
   * - P3
     - The plan's 3,600 hold cells assumed the restitch removes every cross-leaf cell and
       nothing else moves; from release 2.1's classes the restitch gives about 3,700.
     - medium
     - Target 3,800. The chains are stitched again along the built trees, and the
       handshake holds that shift never captures are dropped in the shift constraints,
       with the scan shift simulation asserting scan_en on every chained flop at each
       shift edge. The final netlist has 3,024 hold cells, none between clock trees.
     - ``make hold-cells``; ``make check-final`` (scan shift against the tree stage's
       chain report, chain rules on the final DEF); record *Release 2.2*
   * - P4
     - The plan claimed the pulse-count bench catches a mutant that forces a gate's
       enable, but sign-off counts only the top's bench for mutants.
     - low
     - The claim is dropped. The pulse count is one of the project's own checks, and the
       planted fault ``energy_gate_always_on`` must make it fail. No mutant of sign-off's
       draw fell inside a memory gate, and the three on memory pins were caught.
     - ``make check-memory-gates``; sign-off ``faults``
   * - G1
     - The plan took the east inputs' margin from the memory path report's ephemeris group,
       which holds the paths into the ephemeris macro, not the ports. Release 2.0's record
       gives the east inputs +57.5 to +74.0 ps at 800 ps after their registers were put
       behind the pins, and each loses 83.1 ps at 714.3 ps, so every east input would miss
       by 9 to 30 ps, with the fix at the pins already spent.
     - high
     - The east ports are measured by port and mode before anything is changed, and the
       levers left are physical (registers fenced at the pins, fewer loads behind each
       pin, SLVT, a later clock leaf with hold padded at FF). Release 2.2's layout at
       714.3 ps misses by up to 27.3 ps (``rpt_ready``, capture), as predicted. Laid out
       again at 714.3 ps the east inputs keep +35.3 to +50.1 ps at SS and at least +14.8 ps
       of hold at FF, so no lever beyond the new synthesis and repair is applied, and the
       interface's eph_ready and rpt_valid behaviour is unchanged. Specification, section
       Timing plan.
     - ``scripts/east_ports.tcl`` on both layouts at SS and FF; sign-off ``slack`` and
       ``clocks``; record *Release 3.0*, section East ports
   * - G2
     - The plan left room under the die goal for about 1,400 added flops at 0.37 um2 a
       bare scan flop. Release 2.2's netlist sized at 53% already gives about 31,000 um2,
       and release 2.0 paid about 0.73 um2 of cells for each flop it added, so 800 added
       flops would give about 32,140 um2 and fail the locked goal.
     - high
     - The room is stated as about 700 um2 of cells under a goal of 32,400 um2, each RTL
       change is charged at its synthesized area and the sized die is checked after it.
       Release 3.0 adds no register: synthesis at 714.3 ps gives 285 more cells and
       41.5 um2 more of scan-mapped cells than release 2.2, and a die of 31,079.8 um2.
     - sign-off ``goals`` (die area); ``scripts/cells_by_unit.py`` against release 2.2's
       netlist; record *Release 3.0*, section Synthesis
   * - G3
     - The plan sized the core with taps, spares and the memory gates. Spares are placed
       after sizing and the specification's rule leaves them out, so 567 spares counted in
       would give about 52.77% by the rule, outside the sizing check's band, and stop the
       floorplan.
     - medium
     - The core is sized by the specification's rule (cells with every flop as its scan
       flop and the memory gates, taps, macros), with the figure including spares given
       beside it: 53.00%, and 53.2% with the spares. Specification, section Core size.
     - ``make check-floorplan`` (sizing check, no listed miss); the floorplan's
       ``sizing.rpt``
   * - T1
     - The first draft ran the neighbour registers on the free-running clocks in every mode.
       In shift the block times fe\_, win\_, eph\_ and rpt\_ on tck_scan, and ring\_ in
       shift and capture. rpt_valid leaves the block about 439 ps after tck_scan at SS in
       the shift model, and a host register on clk_dsp sees a 0.2 ps window
       (14 x 714.3 = 10,000.2 ps), about -280 ps. Clock groups instead fail the
       constrained check, and the block's case analysis stops clk_ring in the test
       modes, which leaves a ring neighbour unclocked.
     - high
     - Each neighbour is clocked as the block's port registers are, in every mode: the
       front end and the host through their own instances of the block's clock controller
       design, the ring through a test_mode multiplexer to tck_scan, the scan pipeline on
       tck_scan. Every path between a neighbour and the block is a path of one clock.
       Integration notes, section At a top.
     - sign-off of the trial top (``slack``, ``constrained``, ``crossings``);
       ``make check-flat-timing``; the top's bench, ``+test=capture`` and ``+test=scan``
   * - T2
     - The draft fed the block's M9 straps (20 a net, 1.6 um, the full 140 um height, M1 to
       M8 obstructed) only from the top's M8 beyond the block's edges. 173 mA a rail at SS
       over 20 straps of about 1.8 ohm end to end drops about 39 mV (6.2%) fed from both
       ends. The top's 1.5% was also an unlocked share on top of the block's locked 3%.
     - high
     - The top is fed from bumps, as sign-off's power sources on M9 over the block as well
       as beside it, at a pitch sized by an IR run of the top, and the 3% is split and both
       halves locked: 1.5% in the block (1.25% measured), 1.5% in the top's grid. Fed only
       beside the block the trial's IR run read 7.56%. The rows stand 72 um apart, with one
       row of each net beside the middle of the block's pins, where sign-off's analysis
       draws the block's current.
     - sign-off ``ir`` of the trial top and of the block; ``make trial-power``; record
       *Release 3.1*, section Floorplan and
       power grid
   * - T3
     - Sign-off gives a macro one Liberty a corner, so every mode of the top would be timed
       with one model. The capture model's hold arcs are 25 to 42 ps larger than func's
       (eph_valid 148.8 against 106.9 ps at SS), and the shift model relates the tap and
       east arcs to tck_scan where func uses the fast clocks.
     - medium
     - Each mode has corners of its own whose names select the block's model of that mode
       (func SS, FF and TT, shift_SS and shift_FF, capture_SS and capture_FF). Sign-off's
       timing sessions read that mode's model. Its crossing check still reads the block's
       pins by the functional model in shift, so the shift paths at the block's ports are
       listed as crossings of scheme other with that reason, and the flat timing times
       them as tck_scan paths.
     - sign-off ``slack``, ``corners`` and ``crossings`` of the trial top; ``make
       check-flat-timing``
   * - T4
     - The models leave out the block's ``-to`` and ``-through`` exceptions, so the reset
       and test ports carry plain arcs with the tree's insertion credited (rst_dsp_n: setup
       -127.4 ps, hold 186.1 ps at func SS). A flat run with the block's own bounds, which
       ignore latency, comes out more than 127 ps below the model on every reset path, so a
       5 ps optimism bar fails with nothing wrong; the models' setup arcs there are
       optimistic and their hold arcs fail at a top that does not state the exceptions
       again. Plain OpenSTA also leaves the fast trees unclocked in shift.
     - medium
     - The 5 ps bar applies to the clocked port groups, the exception-bounded ports are held
       to the block's bounds with latency ignored on both sides, and a port path that the
       model times and the flat run does not fails. Shift is timed flat in the layout tool,
       which passes the held gates. The integration notes list the exceptions that a top
       must state again. The flat timing also found the models' hold up to 13.2 ps above
       flat at the ring pins, because the hand-off copied the layout tool's heavier
       extraction; the models are now written from sign-off's parasitics.
     - ``make check-flat-timing``; ``make check-flat-timing-faults`` (a model arc 10 ps
       faster, the reset bounds dropped); ``make check-views``
   * - T5
     - With no register of its own on tck_scan, the top's 25% budgets on scan_in count from
       the bare pin with a minimum of 0, while the models' scan_in hold arcs are 91 to
       156 ps at SS (insertion inside the block): scan_in misses hold by about 170 ps at SS
       and 130 ps at FF.
     - medium
     - scan_in and scan_out pass one register on tck_scan at the top each way, a scan
       pipeline, so the budgets count from the top's own registers. The chains are one bit
       longer each way at the top, and the output register is gated by test_mode.
     - ``make check-trial-scan`` (each chain its block length plus two);
       ``make check-trial-xstate``; the top's bench, ``+test=scan`` and
       ``+test=port_rules``; sign-off ``slack`` of the trial top

Twelve-lane derivative
----------------------

The plan of release 4.0, the same RTL at twelve lag lanes, was read against the
requirements, the derivative's limits, the specification, the RTL of the correlator, the
lanes and the SINR unit, and the run records. Each finding was checked against the RTL and
the commit history before the plan was changed. The fixes are part of *Auklet-RLM
specification*, section Twelve-lane derivative, and *Auklet-RLM integration notes*, section
Twelve-lane derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The first draft costed a lane at release 1.0's 2,660 cells, 308 flops and about
       390 um2. Release 2.0 put the lane products in carry-save form with a resolve stage,
       57 flops a lane, so a lane now carries about 365 flops. Six more lanes add about
       2,190 flops and bring the scan-mapped cells to about 11,100 um2, which sizes a core
       of about 34,500 um2 (151.2 x 228 um) and a die of about 36,200 um2, not 35,700.
     - medium
     - The estimate is about 2,900 cells and 430 um2 a lane, 74,000 cells and 11,100 um2 in
       all, and a die of about 36,200 um2, with the cell ceiling at twice 74,000. The first
       synthesis at 12 lanes gives 73,952 cells, 11,862 registers (2,190 more) and
       11,103.7 um2 of scan-mapped cells, 429.6 um2 a lane, so the estimate stands. Sized
       from it the core is 227.772 x 151.200 um at 53.00% and the die 36,094.9 um2.
       Specification, section Twelve-lane derivative.
     - the first synthesis at 12 lanes (``make l12-synth`` at commit 0ac77c0), charged by
       unit against the six-lane netlist with ``scripts/cells_by_unit.py``;
       ``make l12-check-floorplan`` (sizing check, no listed miss)
   * - L2
     - The draft spread the added flops over the eight chains, about 230 each. Every added
       flop is a lane flop on clk_dsp and no chain crosses a domain, so the six clk_dsp
       chains grow by about 365 flops each to about 1,650 and become the longest, while the
       clk_smp chain (1,516) and the ring chain (448) keep their lengths. A tester that
       takes the shift length from the draft shifts too few cycles.
     - medium
     - Six clk_dsp chains of about 1,650 flops and the other two unchanged, with the new
       shift length in the derivative's integration notes. The placed derivative has
       chains 0 to 5 of 1,647 or 1,648 flops, chain 6 of 1,516 and chain 7 of 448, so a
       load takes 1,648 shift cycles, 1,650 behind a top's scan pipeline. Integration
       notes, section Twelve-lane derivative.
     - ``make l12-check-floorplan`` on the placed derivative (1,647 or 1,648 flops in
       each of chains 0 to 5, 1,516 and 448); the scan shift simulation through every
       chain of the derivative's final netlist (``make l12-check-final``, layout of commit
       04291b7), which shifts 256 bits through each chain with 0 wrong at latencies of
       1,647 or 1,648, 1,516 and 448 cycles

The review also worked these through and found them sound:

* 11 passes an antenna, with lags 128 to 131 of the last pass kept out of the energy
  writes and the peak search.
* The SINR unit's schedule at twelve lanes, with 24 slots a pass, the energy memory's
  read-to-write distance of 3 cycles and no overlap from one pass to the next.
* Six replica copies, one for each lane pair, and the 816-bit result bus.
* 1,032.5 cycles a pass and 8.1 us a cell, within the limits of 1,050 cycles a pass,
  11 passes and 11,550 cycles a cell.
* The reference model and the top-level testbench, neither of which depends on the lane
  count.
* Room for a lane field about twice as wide, about 57.6 um between the replica column
  and the east memories.
* tck_scan within about 44 um of each clock controller.
* Insertion about 9 ps longer from the wider core, perhaps one buffer level more for
  28% more clk_dsp sinks, near the planned 340 ps.
* About 10% more strap drop, which stays under 1.5%, and a power of about 120 mW.
* Sign-off reports kept apart for the two levels, so the trial top's levels check still
  reads the six-lane block's run.
* The lane count switched in the RTL, which cannot cost the six-lane block its coverage
  or mutant bars.
