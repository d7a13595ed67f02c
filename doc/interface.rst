Auklet-RLM interface
====================

This page gives what is seen at the ports and registers of ``auklet_rlm``. It is the
reference for the testbench and the reference model. Numbers are two's complement where
a field is called signed. ``Qm.n`` means m integer and n fraction bits.

Ports
-----

=================== ====== ===== ========== ================================================
port                dir    width clock      meaning
=================== ====== ===== ========== ================================================
clk_smp             in     1                983.04 MHz front-end clock
rst_smp_n           in     1     async      reset of the clk_smp domain, active low
fe_valid            in     1     clk_smp    a tap beat is present
fe_stream           in     3     clk_smp    bit 2 group, bits 1:0 antenna
fe_data             in     32    clk_smp    I in bits 31:16, Q in bits 15:0, signed
win_strobe          out    2     clk_smp    one cycle when the group's window opens
clk_dsp             in     1                1.125 GHz datapath clock
rst_dsp_n           in     1     async      reset of the clk_dsp domain, active low
eph_valid           in     1     clk_dsp    east load beat present
eph_first           in     1     clk_dsp    the beat is a frame header
eph_data            in     64    clk_dsp    header or data word
eph_ready           out    1     clk_dsp    the beat is taken in this cycle
rpt_valid           out    1     clk_dsp    a report is offered
rpt_data            out    64    clk_dsp    report word
rpt_ready           in     1     clk_dsp    the report is taken in this cycle
clk_ring            in     1                200 MHz register ring clock
rst_ring_n          in     1     async      reset of the ring node, active low
ring_in_valid       in     1     clk_ring   a ring byte is present
ring_in_data        in     8     clk_ring   ring byte
ring_out_valid      out    1     clk_ring   forwarded byte present
ring_out_data       out    8     clk_ring   forwarded byte
tck_scan            in     1                100 MHz test clock
test_mode           in     1     static     test modes when high
scan_en             in     1     tck_scan   scan shift when high
test_pulses         in     1     static     0: one capture pulse, 1: two
scan_in             in     8     tck_scan   chain inputs
scan_out            out    8     tck_scan   chain outputs, 0 while test_mode is low
=================== ====== ===== ========== ================================================

A beat, a report or an east-port word is transferred in a cycle in which both valid and
ready are high. A report on offer keeps ``rpt_valid`` high and ``rpt_data`` unchanged until
it is taken, except at ``rst_dsp_n``. Every output comes from a register. While a domain is
in reset its port transfers nothing: tap beats are dropped and ``win_strobe`` stays low; ``eph_ready`` and
``rpt_valid`` stay low; the ring node drives ``ring_out_valid`` low.

Front-end tap
-------------

Each beat carries one sample of one of eight streams. Stream number ``4 * group +
antenna`` is ``fe_stream``. The block accepts a beat in every cycle. The front end must
keep this order within a group: the antenna 0 beat of a sample comes before the beats of
antennas 1 to 3 of that sample, and these come before the antenna 0 beat of the next
sample. Groups may interleave freely.

The front end must send every sample of every stream. The block counts samples from the
beats, so a gap in a stream shifts every later boundary of its group.

Sample count. Each group has a 32-bit sample count. The antenna 0 beat of the group's
first sample after ``rst_smp_n`` is sample 0, and every further antenna 0 beat adds one.
The count wraps at 2^32. Beats of antennas 1 to 3 belong to the sample of the last
antenna 0 beat.

Occasions. The ring configuration gives the reference sample ``REF`` of occasion 0 and
the occasion period ``PERIOD`` in samples (at least 1,024). Occasion ``k`` has its
boundary at sample ``REF + k * PERIOD`` (modulo 2^32) while ``PERIOD`` is unchanged; a
group reaches the boundary at the antenna 0 beat whose count lies at or past it, that is,
when ``count - boundary`` modulo 2^32 is below 2^31. Occasion numbers are 8 bits and wrap; the ephemeris uses their low four
bits. After ``rst_smp_n`` the time base is invalid, and the block places no window until the
ring writes ``REF_HI`` again after the reset has ended (a resent configuration, or a write
made while clk_smp was in reset, does not count). A new ``REF_HI`` restarts the numbering
at occasion 0. At a ``REF_HI`` write, an occasion whose window is filling keeps its number
and ends by the rules of section Window placement, with the new time base's boundaries as
the next ones, and one whose boundary has passed but whose window has not opened yet is
missed. Boundaries that have already passed when the time base becomes valid are
skipped without reports, one for each clk_smp cycle, so the first occasion is the first
boundary still ahead. Beats that arrive during the skip are counted, and the boundaries
that they reach are skipped too until the skip has caught up. A ``REF_LO`` write takes
effect at the next ``REF_HI`` write. Each boundary lies ``PERIOD`` samples after the one
before, with ``PERIOD`` as it stands when that one passes. Software changes the time base
only while no cell is enabled; otherwise the occasion in progress ends as its windows allow.
``PERIOD`` below 1,024 is not allowed, and every occasion is measured only
when ``PERIOD`` exceeds ``max(floor(D) - 64, 0) + 512`` samples plus the processing time of
the group's cells.

Window placement. Before boundary ``k`` the block holds, for each group, a prediction of
the delay ``D`` (unsigned Q21.32 samples, counted from the boundary sample, wrapping at
2^21) and its rate ``R`` (signed, 2^-32 samples per clk_smp cycle). ``D`` is loaded when
the boundary beat is processed, and ``R`` is added to it in every following clk_smp cycle.
The window opens at the first antenna 0 beat, from the boundary beat on, whose relative
sample number ``n = count - boundary`` satisfies ``n + 64 >= floor(D)``, with ``D`` as it
stands in the cycle in which that beat is processed. The opening is decided once for the
group and holds for all four antennas: antenna 0 takes its opening beat and the next 511,
antennas 1 to 3 take their next 512 beats. The block latches the window offset
``D - 64 - n`` as signed Q8.16 (rounded down, so -0.00001 becomes -1/65536, and
saturated to the range -128 to 127.99998). ``win_strobe[group]`` is high for one cycle, three clk_smp cycles after the
opening beat was at the port (input register, compare, strobe register). A beat that the
port receives in cycle t is processed, for ``D``, in cycle t + 2, so the ``D`` used for a
beat at port cycle t is ``D_pred + R * (t - t_boundary)`` where ``t_boundary`` is the port
cycle of the boundary beat.

An occasion is missed for a group when its boundary passes while the group has asked for
its prediction and holds none, when it passes while the group holds its prediction but its
buffers are still in use, or when the next boundary arrives before the group's four windows
are full. The placer then asks for the next occasion; in the last case the boundary that
ended the occasion has just passed too, so occasion k + 1 is skipped without a report and
the placer asks for k + 2. A missed occasion gives one report
with the missed bit for each enabled cell of the group, provided that the group's reference
cell is enabled and its ephemeris valid when the sequencer takes the missed message from
its queue to report it; otherwise (the prediction could not have been made) it gives no
report. The enabled cells are those of the configuration held at that moment, and a
missed report has bits 50 and 49 clear.

East port
---------

Loads come in frames. A header beat (``eph_first`` high) starts a frame and cuts any
unfinished one, whose words already written stay. Data beats write consecutive words.

============ ============================================================
header bits  meaning
============ ============================================================
63:60        target: 0 ephemeris, 1 replica of cells 0 to 3, 2 replica of cells 4 to 7; others drop the frame's data beats
24:16        word count; 0 means 256, and values above 256 are taken modulo 256
7:0          first address; addresses wrap at 256
============ ============================================================

A data beat outside a frame is taken and dropped. After ``rst_dsp_n`` the loader drops
every beat up to the next header. ``eph_ready`` comes from a register in front of a
two-beat queue. It is low during reset, and low for a cycle after a queued write has waited
for a datapath read of its memory. A write waits while the datapath reads: a
datapath read and a port write of the same word in the same cycle return the old word,
and every later read returns the new one. A header offered while ``eph_ready`` is low waits like any
other beat.

Ephemeris memory, 256 words. Address ``32 * cell + 2 * occasion + word``.

====== ========= ================================================================
word   bits      field
====== ========= ================================================================
0      31:0      delay, unsigned Q21.11 samples from the boundary sample
0      63:32     delay rate, signed, 2^-32 samples per clk_smp cycle
1      31:0      Doppler, signed, 2^-32 cycles per sample
1      63:32     Doppler rate, signed, 2^-48 cycles per sample per sample
====== ========= ================================================================

A cell's ephemeris counts as valid once a frame has written word 0 of any of its
occasions after ``rst_dsp_n``.

Replica memories. Cell ``c`` lies in replica memory ``c / 4`` at addresses ``64 * (c mod
4)`` to ``64 * (c mod 4) + 63``. Sample ``n`` (0 to 255) of the pilot is in word ``n / 4``,
bits ``16 * (n mod 4) + 15`` down to ``16 * (n mod 4)``, as signed 8-bit I (high byte) and
Q (low byte).

The memories keep their contents through every reset, but not through a test session,
whose shift cycles can write any word of them. After a test session software loads the
ephemeris and replica memories again before it enables a cell, as after power-up.

Reports
-------

One 64-bit beat for each enabled cell of a group and occasion, in rising cell order.

====== ===================================================================
bits   field
====== ===================================================================
63     group
62:60  cell
59:52  occasion number
51     missed: the occasion was not measured; SINR and error are 0
50     edge: the peak is at lag 0 or 127, so it is not interpolated
49     out of range: the cell's expected lag lies outside 0 to 127
48     measured
47:32  SINR, unsigned Q8.8, saturated at 0xFFFF
31:0   timing error, signed Q16.16 samples
====== ===================================================================

Groups are served in the order in which their window-full messages reach clk_dsp (group 0
first when both arrive in one cycle). Missed reports of one group keep their occasion order, but
their order against the other group's reports is free. Missed occasions that wait are
kept as runs of up to 255 consecutive occasions. A run also keeps up to 4,095 new time
bases that follow it, where each starts at occasion 0 and each but the last missed equally
many occasions (up to 127; the last up to 255). Each group can keep at least seven runs and
window-full messages besides those in the sequencer's queue. A group needs another run for
a missed occasion that follows no earlier one and is not occasion 0 of a new time base (a
new time base whose ``REF`` lies behind the sample count starts at a later occasion), for
any missed occasion after one whose window the next boundary cut, and for occasion 0 of a
new time base after new time bases whose last missed a different number of occasions than
each one before it. A stall that outlasts about 1,500 boundaries
of one group, a ``REF_HI`` write while cells are enabled, or more runs of one group than it
keeps can therefore lose missed reports. While ``rpt_ready`` is low, reports collect in the report
queue.
A cell is started only while the queue has a free entry for every cell in flight, so once
the queue is full the datapath stops after its current antenna, the group's buffers stay
in use, and later occasions of that group are missed and reported as such once reports
flow again. Up to four reports can therefore still be made after ``rpt_ready`` falls, and
they wait in the queue.

Link state
----------

Each group has a link state, in sync or out of sync, which the block decides from the
reports of the group's reference cell in the way that radio link monitoring does. Every
report of the reference cell is one evaluation, and each evaluation falls in one of three
classes:

=============== =============================================================================
class           report of the reference cell
=============== =============================================================================
out-of-sync     the missed bit is set, or the report is measured with SINR below ``Q_OUT``
in-sync         measured with SINR at or above ``Q_IN``, and not out-of-sync
neither         measured with SINR at or above ``Q_OUT`` and below ``Q_IN``
=============== =============================================================================

The edge and out-of-range bits play no part. A missed occasion whose window was still
unfinished, or not yet open, when the next boundary passed takes that boundary's
occasion with it (section Window placement: occasion k + 1 is skipped without a report).
Its missed report therefore counts as two out-of-sync evaluations, so that every occasion
after the time base became valid is evaluated once. Boundaries skipped while a new time
base catches up are not occasions of the link and are not evaluated. Each group keeps a run of consecutive
out-of-sync evaluations and a run of consecutive in-sync ones, each counting up to 15 and
holding there. An out-of-sync evaluation adds one to the out-of-sync run and clears the
in-sync run; an in-sync evaluation does the opposite; a neither evaluation clears both
runs. A group in sync becomes out of sync at the out-of-sync evaluation after which its
out-of-sync run is at least ``N_OUT``, and that adds one to the group's count in
``OUT_OF_SYNC``. The count holds at 255, so a declaration that finds it at 255 leaves it
there, and only ``rst_dsp_n`` clears it. A group out of sync becomes in sync at the
in-sync evaluation after which its in-sync run is at least ``N_IN``. ``STATUS`` bit 6
(group 0) or bit 7 (group 1) is high while the group is out of sync.

For example, with ``Q_OUT`` = 0x0300, ``Q_IN`` = 0x0500, ``N_OUT`` = 3 and ``N_IN`` = 2, a
group in sync whose reference cell reports SINR 0x0200, a missed occasion (with no
occasion skipped after it), 0x0400, 0x0100, 0x0100, 0x0100 and then 0x0500, 0x0600 has
runs broken by the 0x0400 report, is declared out of sync at the third 0x0100, and is in
sync again at 0x0600.

The evaluation is made when the sequencer writes the report into the block's report
queue, which holds four reports. It uses the reference cell, thresholds and counts of the
configuration that the sequencer took when it started the occasion. Missed occasions of a
group that wait together while reports are stalled are started, reported and evaluated as
one run, with the configuration taken when the first of them is started. With clk_ring at
200 MHz, ``STATUS`` and ``OUT_OF_SYNC`` show an evaluation at the latest 100 ns after its
report has been taken at the port, and may show it up to four reports earlier. A read that meets an evaluation
within that time may return the value from before or after it. The cases that a user will
meet are these.

* After ``rst_dsp_n`` both groups are in sync, with both runs at 0 and both counts in
  ``OUT_OF_SYNC`` at 0. ``rst_smp_n`` and ``rst_ring_n`` leave the states, runs and counts
  as they are. ``rst_smp_n`` drops every occasion, measured or missed, that has not yet
  written its reports into the report queue, and these are not evaluated. Reports already
  in the queue are delivered, and their evaluations stand. After ``rst_ring_n`` the
  thresholds and counts return to their reset values (0x0000, 0x0000, 1 and 1), which take
  effect from the next occasion that the sequencer starts once the configuration has
  arrived. With clk_ring at 200 MHz, within 100 ns after any reset ends, a read of
  ``STATUS`` or ``OUT_OF_SYNC`` may return the value from before the reset, 0, or the
  current value.
* A threshold or count written while a group is in a run takes effect from the next
  occasion that the sequencer starts. The runs are not cleared, so a group whose
  out-of-sync run is 5 when ``N_OUT`` is lowered to 3 is declared out of sync at its next
  out-of-sync evaluation, not at the write. ``N_OUT`` or ``N_IN`` written as 0 acts as 1.
* A change of ``REF_CELL`` takes effect from the next occasion that the sequencer starts.
  The runs and the state carry over, so a run can be made of reports of both cells.
* A group whose reference cell is disabled, not valid, or given to the other group by
  ``CELL_GROUP`` gets no report of it and is not evaluated. Its state and runs hold, so a
  group whose reference cell is disabled while it is in sync reads in sync until the cell
  reports again.
* With ``Q_IN`` below ``Q_OUT``, a SINR below ``Q_OUT`` is out-of-sync even where it is at
  or above ``Q_IN``, and no evaluation is neither.
* Once a stall has filled the report queue, later occasions of a group are missed and
  reported as such once reports flow again (section Reports), so each of them is an
  out-of-sync evaluation, and ``N_OUT`` such occasions declare the group out of sync.
  A stall of more than about 1,500 boundaries can lose missed reports (section Reports).
  The lost ones always come after the first 255 missed occasions of the stall, which are
  reported and evaluated, so the group has been declared out of sync before any is lost.
  The lost occasions are not evaluated. Because the runs hold at 15 and the group is
  already out of sync, the state and ``OUT_OF_SYNC`` end as they would have without the
  loss.
* The sequencer writes at most one report a cycle, so the two groups are never evaluated
  in the same cycle. Each group has its own state, runs and count, so the order in which
  the groups are evaluated does not change either result.

Datapath arithmetic
-------------------

The reference model follows these rules bit for bit.

Cell offset. For a cell ``c`` of group ``g`` with reference cell ``r`` at occasion ``k``,
``delta = delay[c][k] - delay[r][k]`` (signed, 33 bits, Q22.11). ``shift = min(max(floor(delta),
0), 129)``. The cell's bias is ``bias = offset + delta - shift`` (``delta`` moved to 16
fraction bits), where ``offset`` is the group's window offset, and is kept as a signed
Q16.16 value modulo 2^32. The cell's expected lag is ``64 + offset + delta - shift``,
evaluated exactly; the out-of-range flag is set when its integer part is below 0 or above
127. The words of each cell are read when that cell is processed, so an ephemeris write
after the prediction changes that cell's delta. The reference cell's delay is read once,
when the sequencer starts the occasion.

Derotation. For antenna ``a`` the correlator reads window samples ``x[m] =
window[shift + m]`` for ``m = 0, 1, ...``. The NCO state at ``m = 0`` is phase 0 and
frequency ``F = doppler * 2^16`` (48 bits). For each following sample ``phase += F >>
16`` (32 bits, wrapping) and then ``F += sign_extend(doppler_rate)`` (48 bits, wrapping),
both after derotating sample m. The sine and cosine come from the top 10 phase bits
``p``: quadrant ``q = p[9:8]``, index ``i = p[7:0]``, table ``T[i] = round(32767 *
sin(2 * pi * (i + 0.5) / 1024))``; ``sin = T[i], T[255 - i], -T[i], -T[255 - i]`` for
q = 0 to 3, and ``cos`` is ``sin`` of ``p + 256``. The derotated sample, 17-bit signed,
is ``yi = (xi * cos + xq * sin + 2^14) >>> 15`` and ``yq = (xq * cos - xi * sin + 2^14)
>>> 15``.

Correlation. Pass ``p`` (0 to ``ceil(128 / LAG_LANES) - 1``) gives lane ``j`` the lag
``L = LAG_LANES * p + j`` and ``acc[L] = sum over n = 0..255 of y[L + n] * conj(r[n])``,
with 34-bit I and Q: ``acc_i += yi * ri + yq * rq``, ``acc_q += yq * ri - yi * rq``.
Lags of 128 and above are dropped.

Energy. ``e[L] = (acc_i >>> 6)^2 + (acc_q >>> 6)^2`` for each antenna, and ``E[L]`` is the
sum over the four antennas (58 bits).

Peak and noise. ``P`` is the lowest lag with the largest ``E``. The noise sum is the sum
of ``E`` over lags with ``|L - P| > 2``, and ``N`` is the number of those lags.
``SINR = min(floor(E[P] * N * 256 / noise_sum), 0xFFFF)``, and 0xFFFF when the noise sum
is 0.

Interpolation. At ``P = 0`` or ``P = 127`` the fraction is 0 and the edge flag is set.
Otherwise with ``em = E[P-1]``, ``ep = E[P+1]``, ``num = ep - em`` and ``den = 2 * E[P] -
em - ep``: the fraction is 0 when ``den`` is 0, else ``sign(num) * min(floor(|num| *
2^15 / den), 2^15)`` in units of 2^-16 samples.

Timing error. ``error = P * 2^16 + fraction - 64 * 2^16 - bias`` (Q16.16, modulo 2^32).

Loop filter. After a group's occasion, when ``LOOP_GAIN`` bit 15 is set and the
reference cell was measured in it, is not out of range and has ``SINR >= LOOP_THRESH``:
``Cd += (error * 2^16) >>> kp`` (53 bits, wrapping) and ``Cr += (error * 2^16) >>> ki``
(32 bits, wrapping), with the product sign extended before the shift. Each group has its own
``Cd`` and ``Cr``, and both start at 0 after ``rst_dsp_n``. The update for occasion k is made
before the prediction for the next occasion is sent.

Prediction. For occasion ``k`` of group ``g`` with reference cell ``r``: ``D = delay[r][k]
* 2^21 + Cd``, limited to 0 when the sum is negative and to 2^53 - 1 when it is larger, and
``R = delay_rate[r][k] + Cr`` (32 bits, wrapping). The sequencer sends it when the group's
reference cell is enabled and its ephemeris is valid, the placer has asked for occasion k,
and every window-full or missed message of that group that arrived before the request has
written its reports into the report queue. The placer takes it only if boundary k has not
passed. Software writes all 16 occasions of a reference cell before it enables the cell, because the memories are not
cleared and a cell counts as valid after its first word 0.

Register ring
-------------

The ring carries frames of four bytes in consecutive cycles with ``ring_in_valid`` high.
A cycle with ``ring_in_valid`` low ends any partial frame, which has no effect. Its bytes
are forwarded, and a partial read to this node may already carry the response code and the
high data byte. Every byte is forwarded one clk_ring cycle later.

======== ==================================================================
byte     meaning
======== ==================================================================
0        bits 7:6 operation (0 write, 1 read, 2 read response, 3 none), bits 5:0 node (this block: 0x2A)
1        register address
2        data bits 15:8
3        data bits 7:0
======== ==================================================================

A write to this node takes effect and is forwarded unchanged. A read to this node is
forwarded as a read response with bytes 2 and 3 replaced by the register. Frames for other
nodes and responses pass unchanged.

======== =========== ====== ======== ===================================================
address  name        access reset    fields
======== =========== ====== ======== ===================================================
0x00     ID          RO     0xA7C1   block identifier
0x01     CELL_EN     RW     0x0000   bit c enables cell c
0x02     CELL_GROUP  RW     0x00F0   bit c gives the group of cell c
0x03     REF_CELL    RW     0x0040   bits 2:0 reference cell of group 0, bits 6:4 of group 1
0x04     LOOP_GAIN   RW     0x0000   bits 3:0 kp, bits 9:4 ki, bit 15 loop enable
0x05     LOOP_THRESH RW     0x0000   SINR threshold, Q8.8
0x06     REF_LO      RW     0x0000   reference sample bits 15:0
0x07     REF_HI      RW     0x0000   reference sample bits 31:16; a write starts a new time base
0x08     PERIOD_LO   RW     0x0000   occasion period bits 15:0
0x09     PERIOD_HI   RW     0x0000   occasion period bits 23:16 in bits 7:0
0x0A     Q_OUT       RW     0x0000   out-of-sync threshold, SINR Q8.8
0x0B     Q_IN        RW     0x0000   in-sync threshold, SINR Q8.8
0x0C     SYNC_COUNT  RW     0x0011   bits 3:0 N_OUT, bits 7:4 N_IN; 0 acts as 1
0x10     STATUS      RO     0x0000   bit 0 time base valid, bits 2:1 windows open, bits 4:3 buffers in use (from a full window until its release), bit 5 datapath busy, bits 7:6 group out of sync
0x11     COUNT0_LO   RO     0x0000   group 0 sample count bits 15:0; the read holds bits 31:16 for COUNT0_HI
0x12     COUNT0_HI   RO     0x0000   bits 31:16 held by the last COUNT0_LO read
0x13     REPORTS     RO     0x0000   reports sent, modulo 2^16
0x14     OUT_OF_SYNC RO     0x0000   out-of-sync declarations, each held at 255, group 0 in bits 7:0, group 1 in bits 15:8
======== =========== ====== ======== ===================================================

Unlisted addresses and unused bits read 0, and writes to them are ignored. Registers 0x01 to 0x05 and 0x0A to 0x0C act
in clk_dsp and 0x06 to 0x09 in clk_smp, and a write is sent only to the domain that uses it. The ring node sends the whole configuration to a domain after
each write, after that domain leaves reset, and after its own reset (the reset values). A write made while a transfer is in flight
is sent in the next transfer, so the domain sees the last value written. With clk_ring at
200 MHz, a write acts in its domain within 100 ns of its last byte, and status values are at
most 100 ns old. A read within 100 ns of a change may return the old or the new value.

Resets
------

Each reset must be low for at least 100 ns, and every clock must run while any reset is
low. A domain leaves reset on the fourth rising edge of its clock after its reset pin rises
(three synchronizer stages), and a transfer from that edge on is taken normally. Because
``eph_ready`` comes from a register, the east port may take its first beat one edge later. A reset
of one domain alone does this:

* ``rst_smp_n``: the placer drops its windows and predictions and the time base becomes
  invalid. The sequencer abandons the occasion it is processing, any occasion whose
  windows were full and any missed occasion not yet reported; their remaining reports are
  lost. Reports already in the report queue are delivered. The loop filter and the link
  states keep their state. Every buffer is free afterwards.
* ``rst_dsp_n``: the sequencer, correlator and SINR unit restart; ephemeris validity, the
  loop filter, the link states and the report and out-of-sync counters clear; the memories
  keep their contents. The placer
  drops its open windows and prediction, gets all buffers back and asks again for a
  prediction. The ring node sends the configuration again.
* ``rst_ring_n``: the configuration returns to its reset values, so no cell is enabled.
  The datapath finishes the occasion it is processing with the configuration it holds,
  and then the new configuration arrives. The sequencer takes the configuration at the start
  of each occasion, so a change never splits one. The time base ends when the reset
  configuration reaches clk_smp, and no window is placed until ``REF_HI`` is written again.

