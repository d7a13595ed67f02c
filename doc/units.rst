Auklet-RLM units
================

The block is one level, ``auklet_rlm``, built from the units below. This page fixes the
ports between them, so that each unit can be written and tested on its own. Widths are in
bits. Signals named ``*_req`` and ``*_ack`` are toggles of a handshake between clocks;
the data beside a request is held by the sender until the matching acknowledge returns.

Hierarchy
---------

================== ======================= ===============================================
instance           module                  contents
================== ======================= ===============================================
u_clock_control    clock_control           clock controllers, ring test mux, reset synchronizers
u_ring_node        ring_node               ring protocol, registers, configuration and status crossings
u_placer           placer                  tap registers, delay accumulators, window control, write bus
u_capture_west     capture_channel         macros of streams 0 to 3 (group 0) and their channel logic
u_capture_east     capture_channel         macros of streams 4 to 7 (group 1)
u_window_reader    window_reader           read addressing and the second read multiplexer stage
u_correlator       correlator              pass control, derotator, lag lanes, replica memories
u_sinr_unit        sinr_unit               squarer, energy memory, peak, noise, divider
u_sequencer        sequencer               east-port loader, ephemeris memory, scheduling, loop filter, reports,
                                           link state (``u_link_state``)
================== ======================= ===============================================

Inside a capture channel the macros are ``u_ram[0].u_wrapper.u_macro`` to
``u_ram[7].u_wrapper.u_macro`` (wrapper ``ram_2clk_128x64``). Stream ``s`` uses channel ``s / 4``,
macros ``2 * (s mod 4)`` (window words 0 to 127) and ``2 * (s mod 4) + 1`` (words 128 to
255). Sample ``j`` of a window is word ``j / 2``, bits 31:0 for even ``j`` and 63:32 for odd.

Every memory wrapper gates each clock pin of its macro with a ``memory_clock_gate`` of its
own, whose enable is the macro's enable on that pin: ``u_write_gate`` on ``wclk`` by
``wen`` and ``u_read_gate`` on ``rclk`` by ``ren`` in ``ram_2clk_128x64``, and
``u_clock_gate`` on ``clk`` by ``ce`` in ``ram_sp_256x64`` (replica and ephemeris
memories) and ``ram_sp_128x64`` (energy memory).

Common primitives
-----------------

================= ====================================================================
module            job
================= ====================================================================
sync_bit          two-flop synchronizer (parameter STAGES)
reset_sync        turns an asynchronous active-low reset into a synchronous one in a clock
handshake_tx      sender half: holds data, toggles ``req``, waits for the synchronized ``ack``
handshake_rx      receiver half: synchronizes ``req``, captures the data, toggles ``ack``
clock_gate        the kit's ICG cell: ``clk``, ``enable``, ``test_enable`` (``scan_en``), ``gclk``
memory_clock_gate strong SLVT ICG cell at a macro clock pin, test enable tied low: ``clk``, ``enable``, ``gclk``
clock_mux         a static clock multiplexer from kit cells: ``clk0``, ``clk1``, ``select``, ``clk_out``
================= ====================================================================

A handshake half is cleared by its own domain's reset and by the other domain's reset
synchronized into its own domain, so that a reset of either side leaves no transfer half
done.

Resets
------

``clock_control`` gives, for each domain, its own synchronized reset and the other
domains' resets synchronized into it. All are active low and synchronous:

============== ======= =====================================================
signal         clock   meaning
============== ======= =====================================================
dsp_rst_n      dsp     rst_dsp_n
dsp_smp_rst_n  dsp     rst_smp_n, seen in clk_dsp
dsp_ring_rst_n dsp     rst_ring_n, seen in clk_dsp
smp_rst_n      smp     rst_smp_n
smp_dsp_rst_n  smp     rst_dsp_n, seen in clk_smp
smp_ring_rst_n smp     rst_ring_n, seen in clk_smp
ring_rst_n     ring    rst_ring_n
ring_dsp_rst_n ring    rst_dsp_n, seen in clk_ring
ring_smp_rst_n ring    rst_smp_n, seen in clk_ring
============== ======= =====================================================

clock_control
-------------

Inputs ``clk_dsp``, ``clk_smp``, ``clk_ring``, ``tck_scan``, ``test_mode``, ``scan_en``,
``test_pulses``, ``rst_dsp_n``, ``rst_smp_n``, ``rst_ring_n``. Outputs ``dsp_clk``,
``smp_clk`` and ``ring_clk`` (the tree roots) and the nine resets above.

ring_node
---------

Clocks ``ring_clk``, ``dsp_clk``, ``smp_clk`` and the resets of all three domains. Ring
ports as at the top. Configuration outputs, held in their own domain and changed only in
one cycle of an update:

=================== ===== ===== =================================================
port                width clock meaning
=================== ===== ===== =================================================
cfg_cell_en         8     dsp   CELL_EN
cfg_cell_group      8     dsp   CELL_GROUP
cfg_ref_cell0       3     dsp   REF_CELL bits 2:0
cfg_ref_cell1       3     dsp   REF_CELL bits 6:4
cfg_kp              4     dsp   LOOP_GAIN bits 3:0
cfg_ki              6     dsp   LOOP_GAIN bits 9:4
cfg_loop_en         1     dsp   LOOP_GAIN bit 15
cfg_thresh          16    dsp   LOOP_THRESH
cfg_q_out           16    dsp   Q_OUT
cfg_q_in            16    dsp   Q_IN
cfg_n_out           4     dsp   SYNC_COUNT bits 3:0
cfg_n_in            4     dsp   SYNC_COUNT bits 7:4
cfg_ref             32    smp   REF_HI, REF_LO
cfg_period          24    smp   PERIOD
cfg_ref_written     1     smp   REF_HI was written since the ring node's reset
cfg_ref_epoch       4     smp   counts REF_HI writes, wrapping
cfg_smp_update      1     smp   one cycle when the smp copy has just been loaded
=================== ===== ===== =================================================

Status inputs: ``status_smp`` (35 bits, smp: bit 34 time base valid, bits 33:32 windows
open, bits 31:0 group 0 sample count), ``status_smp_busy`` (2, smp: buffers in use),
``status_dsp`` (35, dsp: bits 34:27 and 26:19 the out-of-sync declarations of groups 1 and
0, bits 18:17 groups 1 and 0 out of sync, bit 16 busy, bits 15:0 reports sent).

placer
------

Clock ``smp_clk``; resets ``smp_rst_n``, ``smp_dsp_rst_n``. Tap ports and ``win_strobe``
as at the top. Configuration ``cfg_ref``, ``cfg_period``, ``cfg_ref_written``,
``cfg_ref_epoch``, ``cfg_smp_update``. Status outputs as listed for the ring node.

Write bus to each capture channel (registered again inside the channel):

============ ===== ==================================
port         width meaning
============ ===== ==================================
cap_wvalid   2     write to channel 0 or 1
cap_wmacro   3     macro within the channel
cap_waddr    7     word address
cap_whalf    1     0: bits 31:0, 1: bits 63:32
cap_wdata    32    the sample
============ ===== ==================================

Messages to the sequencer, one channel per group (``g`` = 0, 1), from ``handshake_tx``:

============ ===== ===========================================================
port         width meaning
============ ===== ===========================================================
evt_req      2     request toggles
evt_data     92    46 bits per group: new time bases (45:34), kind (33:32), occasion (31:24),
                   offset (23:0)
evt_ack      2     acknowledge toggles from the sequencer
============ ===== ===========================================================

Kinds: 0 NEED (the placer wants a prediction for this occasion), 1 FULL (the group's four
windows of this occasion are full, offset is the window offset; it now wants the next
occasion), 2 MISSED (this occasion was missed; it now wants the one after the last that
it reports). A MISSED reports a run of consecutive occasions from the one it names, and
offset bits 7:0 give their number (1 to 255). Bits 45:34 give the number of new time bases
that follow the run (0 to 4,095): each of them but the last missed occasions 0 up to the
count in offset bits 22:16 (1 to 127), less one, and the last missed occasions 0 up to the
count in offset bits 15:8 (1 to 255), less one. Bit 23 is set when the message's last
occasion's window was still waiting to open or still filling as the next boundary passed,
so that the next occasion is skipped without a message of its own. All other offset bits
are clear, as are bits 22:8 where no new time base follows and bits 22:16 where one does.

While the placer's sender waits, a missed occasion joins the MISSED in the placer's slot
where the slot has no skip flag and the occasion follows the run (no new time base yet) or
the last time base's occasions, or where it is occasion 0 of a new time base and the slot
holds only a run, one new time base that missed fewer than 128 occasions, or new time bases
whose last missed as many occasions as each one before it. The sequencer takes a FULL or
MISSED only once its group's holding queue (four entries) has room for it or the MISSED
joins the entry at the queue's tail: it joins where it follows that entry's run and the
entry has neither new time bases nor a skip flag, and the entry then takes the message's
new time bases and skip flag. Until it is taken the message stays in the receiver, and the
next one waits in the placer's sender. Any other missed occasion replaces the MISSED in
the slot, which can happen only in the loss cases of *Auklet-RLM interface*, section
Reports. A NEED may be replaced by a later NEED before it is sent.

Messages from the sequencer: ``pred_req`` (2), ``pred_data`` (186: 93 bits per group,
occasion 92:85, delay 84:32, rate 31:0), ``pred_ack`` (2); ``rel_req`` (2), ``rel_data``
(16: occasion per group), ``rel_ack`` (2). A release returns the group's four buffers.

capture_channel
---------------

Clocks ``smp_clk`` (write) and ``dsp_clk`` (read), resets ``smp_rst_n`` and ``dsp_rst_n``.
Write inputs as above, one channel's slice. Read inputs ``rd_valid``, ``rd_macro`` (3),
``rd_addr`` (7); output ``rd_data`` (64), valid a fixed number of clk_dsp cycles later,
given as the parameter ``READ_LATENCY`` of the module.

window_reader
-------------

Clock ``dsp_clk``, reset ``dsp_rst_n``. From the correlator: ``req_valid``,
``req_stream`` (3), ``req_index`` (9, sample within the window), ``req_tag`` (parameter
``TAG_WIDTH``, 12 in the top: two bits of sample kind and ten bits of NCO phase). To the
correlator, five cycles later: ``smp_valid``, ``smp_i`` (16), ``smp_q`` (16), ``smp_tag``.
It drives both channels' read ports (``rd_valid`` 2, ``rd_macro`` 6, ``rd_addr`` 14, channel
0 in the low bits) and takes their ``rd_data`` (128). ``READ_LATENCY`` of a channel is 3.

correlator
----------

Clock ``dsp_clk``, reset ``dsp_rst_n``, ``abort`` (one cycle, drops all work), ``scan_en``.
Parameter ``LAG_LANES``.

Commands from the sequencer, one for each antenna of a cell: ``cmd_valid``, ``cmd_ready``,
``cmd_stream`` (3), ``cmd_shift`` (8), ``cmd_cell`` (3), ``cmd_antenna`` (2),
``cmd_doppler`` (32), ``cmd_doppler_rate`` (32). A command may be given while the previous
antenna still runs, so that antennas follow each other with no gap beyond the preload.

Window reads as for the window reader. Replica writes from the loader: ``rep_wvalid``,
``rep_wsel`` (1, which memory), ``rep_waddr`` (8), ``rep_wdata`` (64), ``rep_wready``
(the write happens in this cycle). Results of each pass to the SINR unit: ``pass_valid``
(one cycle), ``pass_index`` (5), ``pass_antenna`` (2), ``pass_acc_i`` and ``pass_acc_q``
(34 bits for each lane, lane 0 in the low bits), held until the next ``pass_valid``, which
is at least 256 cycles later. ``pass_valid`` comes four cycles after the pass's last step,
one more than in release 1.2, because each lane registers its pair sums ahead of the
accumulator. ``busy`` is high while any command is in work.

sinr_unit
---------

Clock ``dsp_clk``, reset ``dsp_rst_n``, ``abort``. Parameter ``LAG_LANES``. Pass inputs as
above. After the last pass of antenna 3: ``res_valid`` (one cycle), ``res_peak`` (7),
``res_fraction`` (17, signed, 2^-16 samples), ``res_sinr`` (16), ``res_edge``. It must
accept the next cell's first pass while it still divides.

The energy memory has a single port, so its reads and writes take turns by cycle. For
each lag of antennas 1 to 3 the stored sum is read two cycles before the lag's Q square
leaves the squarer, and the read data is registered before it is added to the lag's I and
Q squares. The new sum is written in its first cycle, three cycles after its read, so
reads fall on one parity of cycle and writes on the other. Antenna 0 writes without
reading, and antenna 3 reads without writing and hands each sum to the peak search, which
holds it for two cycles (compare, then update). The result stage starts two cycles after
the cell's last sum. Any stage added to this path must keep the read-to-write distance
odd and move the sum's end flag, the peak search's hold and the finish count with the
data.

sequencer
---------

Clock ``dsp_clk``, resets ``dsp_rst_n``, ``dsp_smp_rst_n``. East and report ports as at
the top. Configuration ``cfg_*`` of the dsp domain, the thresholds and counts included,
and ``status_dsp`` (35 bits, as listed for the ring node). The message channels to the
placer, the correlator's command and replica write ports, ``abort`` to the correlator and
SINR unit, and the SINR unit's results.

The sequencer takes the reference cell, ``cfg_q_out``, ``cfg_q_in``, ``cfg_n_out`` and
``cfg_n_in`` with the rest of an occasion's configuration when it starts the occasion,
and holds them until the occasion's last report has been evaluated.

The loader and the report queue are the first registers behind the east inputs. The
loader's two entries load ``eph_first`` and ``eph_data`` in every cycle in which they
could take a beat, because an entry is read only while it is valid, so ``eph_valid``
reaches only ``eph_ready`` and the two valid bits. The report queue holds its head, which
drives ``rpt_valid`` and ``rpt_data``, and three later reports in a ring. A take reaches
only the head, its valid bit and the count, each of which chooses between two values made
beforehand. A push into a full queue must come with a take in the same cycle, which the
space rule gives.

Each ephemeris read word is loaded straight into a register in the cycle after its
grant, with no arithmetic in front of it, because the memory's output leaves only about
510 ps of the 800 ps cycle. Word 0's delay is taken into the cell's delta as read, and
the reference delay is subtracted in the next cycle while word 1's read is granted, so no
cycle is added. The grants are as before: no read follows a read, and a port write waits
only in the cycle of a read.

link_state
----------

Inside the sequencer, clock ``clk`` (``dsp_clk``) and reset ``rst_n`` (``dsp_rst_n``
alone, so a clk_smp reset keeps the states). It sees every report written into the report
queue and evaluates those of the occasion's reference cell.

============ ===== === ==============================================================
port         width dir meaning
============ ===== === ==============================================================
push         1     in  a report is written into the queue
push_data    64    in  the report
push_twice   1     in  the report is the missed one of a MISSED's last occasion, and
                       the MISSED had bit 23 set: two evaluations
ref_cell     3     in  the occasion's reference cell
q_out        16    in  the occasion's Q_OUT
q_in         16    in  the occasion's Q_IN
n_out        4     in  the occasion's N_OUT
n_in         4     in  the occasion's N_IN
out_of_sync  2     out bit g high while group g is out of sync
declarations 16    out out-of-sync declarations, group 0 in bits 7:0, each held at 255
============ ===== === ==============================================================

A report's evaluation shows in ``out_of_sync`` from the third cycle after the one in which
``push`` is high, and in ``declarations`` from the fourth. The configuration inputs are
read in the cycle after the push, which is at least two cycles before the sequencer can
start another occasion.
