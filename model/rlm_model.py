"""Bit-exact reference model of Auklet-RLM.

The functions below follow the datapath arithmetic of the interface page on Python
integers. Run replays a testbench script: it places windows cycle by cycle, measures each
group of full windows and lists the reports in port order. It has no clk_dsp clock, only
bounds of the datapath's time, so it refuses a script whose outcome would depend on the
time between them. The link state of each group follows from those reports.
"""

import collections
import math

LAGS = 128
WINDOW = 512
PILOT = 256
ANTENNAS = 4
CELLS = 8
MAX_SHIFT = 129
SETTLE_CYCLES = 1000
REPORT_QUEUE = 4

# A measured cell's time in the datapath, in clk_smp cycles, over the lane counts that the
# plan allows (6 to 12) and the clk_dsp periods that the testbenches apply (714.3 to
# 888.9 ps). Twelve lanes take 11 passes of 1,024 clk_dsp cycles and a preload of 48, at
# least 7,943 clk_smp cycles at 714.3 ps. Six lanes take 22 passes of at most 1,050 cycles,
# the specification's limit, at most 20,185 clk_smp cycles at 888.9 ps.
CELL_CYCLES_MIN = 7900
CELL_CYCLES_MAX = 20200

# Handshakes and sequencer steps around each occasion, a missed one included, until the
# next prediction is at the placer
OCCASION_SLACK = 200

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK53 = (1 << 53) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# NCO and derotator

SINE_TABLE = [math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(256)]


def sine(index):
    quadrant = (index >> 8) & 3
    i = index & 255
    if quadrant == 0:
        return SINE_TABLE[i]
    if quadrant == 1:
        return SINE_TABLE[255 - i]
    if quadrant == 2:
        return -SINE_TABLE[i]
    return -SINE_TABLE[255 - i]


def derotate(xi, xq, phase):
    index = phase >> 22
    sin = sine(index)
    cos = sine((index + 256) & 1023)
    yi = (xi * cos + xq * sin + (1 << 14)) >> 15
    yq = (xq * cos - xi * sin + (1 << 14)) >> 15
    return yi, yq


def nco_phases(doppler, doppler_rate, count):
    phase = 0
    frequency = unsigned(doppler << 16, 48)
    rate = unsigned(doppler_rate, 48)
    phases = []
    for _ in range(count):
        phases.append(phase)
        phase = (phase + (frequency >> 16)) & MASK32
        frequency = (frequency + rate) & MASK48
    return phases


# Correlation and energy

def lag_passes(lanes):
    return -(-LAGS // lanes)


def derotated_window(window, shift, doppler, doppler_rate, count):
    # The sample index is 9 bits wide, so the lanes past lag 127 read around the window.
    phases = nco_phases(doppler, doppler_rate, count)
    return [derotate(*window[(shift + m) % WINDOW], phases[m]) for m in range(count)]


def correlate(y, replica, lanes):
    passes = []
    for p in range(lag_passes(lanes)):
        accumulators = []
        for j in range(lanes):
            lag = lanes * p + j
            acc_i = 0
            acc_q = 0
            for (yi, yq), (ri, rq) in zip(y[lag:lag + PILOT], replica):
                acc_i += yi * ri + yq * rq
                acc_q += yq * ri - yi * rq
            accumulators.append((wrap(acc_i, 34), wrap(acc_q, 34)))
        passes.append(accumulators)
    return passes


def add_energy(energy, passes, lanes):
    for p, accumulators in enumerate(passes):
        for j, (acc_i, acc_q) in enumerate(accumulators):
            lag = lanes * p + j
            if lag >= LAGS:
                continue
            energy[lag] += (acc_i >> 6) ** 2 + (acc_q >> 6) ** 2


def measure(windows, replica, shift, doppler, doppler_rate, lanes=8):
    energy = [0] * LAGS
    count = lag_passes(lanes) * lanes + PILOT - 1
    for window in windows:
        y = derotated_window(window, shift, doppler, doppler_rate, count)
        add_energy(energy, correlate(y, replica, lanes), lanes)
    assert max(energy) < 1 << 58
    return energy


# Peak, SINR and interpolation

# Up to 125 energies of 58 bits, so the sum never wraps at the RTL's width.
NOISE_SUM_BITS = 65


def peak_search(energy):
    peak = energy.index(max(energy))
    noise = [e for lag, e in enumerate(energy) if abs(lag - peak) > 2]
    noise_sum = unsigned(sum(noise), NOISE_SUM_BITS)
    if noise_sum == 0:
        sinr = 0xFFFF
    else:
        sinr = min(energy[peak] * len(noise) * 256 // noise_sum, 0xFFFF)

    if peak == 0 or peak == LAGS - 1:
        return peak, sinr, 0, True
    early = energy[peak - 1]
    late = energy[peak + 1]
    numerator = late - early
    denominator = 2 * energy[peak] - early - late
    if denominator == 0:
        fraction = 0
    else:
        fraction = min(abs(numerator) * (1 << 15) // denominator, 1 << 15)
        if numerator < 0:
            fraction = -fraction
    return peak, sinr, fraction, False


# Offsets, timing error and loop

def window_offset(delay, relative_sample):
    value = (delay - ((64 + relative_sample) << 32)) >> 16
    return min(max(value, -(1 << 23)), (1 << 23) - 1)


def cell_offset(delay_cell, delay_reference, offset):
    delta = delay_cell - delay_reference
    shift = min(max(delta >> 11, 0), MAX_SHIFT)
    bias = offset + (delta << 5) - (shift << 16)
    expected_lag = 64 + (bias >> 16)
    return shift, bias, not 0 <= expected_lag <= LAGS - 1


def timing_error(peak, fraction, bias):
    return wrap((peak << 16) + fraction - (64 << 16) - bias, 32)


def loop_update(delay_correction, rate_correction, error, kp, ki):
    product = error << 16
    delay_correction = unsigned(delay_correction + (product >> kp), 53)
    rate_correction = wrap(rate_correction + (product >> ki), 32)
    return delay_correction, rate_correction


def prediction(delay, rate, delay_correction, rate_correction):
    total = (delay << 21) + wrap(delay_correction, 53)
    return min(max(total, 0), MASK53), wrap(rate + rate_correction, 32)


def delay_at(delay, rate, cycles):
    return unsigned(delay + rate * cycles, 53)


def reached(count, boundary):
    return (count - boundary) & MASK32 < 1 << 31


def header_count(field):
    if field == 0 or field == 256:
        return 256
    return field % 256


# Link state

RUN_LIMIT = 15
DECLARATION_LIMIT = 255

LinkState = collections.namedtuple("LinkState", "out_of_sync out_run in_run declarations")
LINK_RESET = LinkState(False, 0, 0, 0)


def link_class(report, q_out, q_in):
    missed = (report >> 51) & 1
    sinr = (report >> 32) & 0xFFFF
    if missed or sinr < q_out:
        return "out"
    if sinr >= q_in:
        return "in"
    return "neither"


def run_reaches(run, count):
    # A count written as 0 acts as 1.
    return run >= max(count, 1)


def link_step(state, report, q_out, q_in, n_out, n_in, evaluations=1):
    out_of_sync, out_run, in_run, declarations = state
    kind = link_class(report, q_out, q_in)
    for _ in range(evaluations):
        if kind == "out":
            out_run = min(out_run + 1, RUN_LIMIT)
            in_run = 0
            if not out_of_sync and run_reaches(out_run, n_out):
                out_of_sync = True
                declarations = min(declarations + 1, DECLARATION_LIMIT)
        elif kind == "in":
            in_run = min(in_run + 1, RUN_LIMIT)
            out_run = 0
            if out_of_sync and run_reaches(in_run, n_in):
                out_of_sync = False
        else:
            out_run = 0
            in_run = 0
    return LinkState(out_of_sync, out_run, in_run, declarations)


def link_states(reports, reference, q_out, q_in, n_out, n_in, twice=(), state=LINK_RESET):
    """The link state after each of a group's reports, taken in port order.

    Only reports of the reference cell are evaluated. twice holds the indices of the
    missed reports whose occasion took the next boundary's occasion with it, which count
    as two out-of-sync evaluations.
    """
    states = []
    for index, report in enumerate(reports):
        if (report >> 60) & 7 == reference:
            state = link_step(state, report, q_out, q_in, n_out, n_in, 2 if index in twice else 1)
        states.append(state)
    return states


# Ports

def pack_report(group, cell, occasion, missed=False, edge=False, out_of_range=False,
                measured=False, sinr=0, error=0):
    return ((group << 63) | (cell << 60) | ((occasion & 0xFF) << 52) | (int(missed) << 51)
            | (int(edge) << 50) | (int(out_of_range) << 49) | (int(measured) << 48)
            | (sinr << 32) | unsigned(error, 32))


def tap_word(i, q):
    return (unsigned(i, 16) << 16) | unsigned(q, 16)


def tap_sample(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def replica_samples(memory, cell):
    base = 64 * (cell % 4)
    samples = []
    for n in range(PILOT):
        half = (memory[base + n // 4] >> (16 * (n % 4))) & 0xFFFF
        samples.append((wrap(half >> 8, 8), wrap(half, 8)))
    return samples


# Occasion-level model

RING_RESET = {0x01: 0x0000, 0x02: 0x00F0, 0x03: 0x0040, 0x04: 0x0000, 0x05: 0x0000,
              0x06: 0x0000, 0x07: 0x0000, 0x08: 0x0000, 0x09: 0x0000,
              0x0A: 0x0000, 0x0B: 0x0000, 0x0C: 0x0011}


class ScenarioError(Exception):
    pass


class Group:
    def __init__(self, index):
        self.index = index
        self.count = 0
        self.sample = None
        self.next_occasion = None
        self.state = "idle"
        self.occasion = None
        self.boundary = None
        self.delay = None
        self.rate = None
        self.boundary_cycle = None
        self.boundary_epoch = None
        self.opening = None
        self.offset = None
        self.windows = None
        self.delay_correction = 0
        self.rate_correction = 0
        self.link = LINK_RESET
        self.latest_end = 0


class Run:
    def __init__(self, lanes=8):
        self.lanes = lanes
        self.registers = dict(RING_RESET)
        self.time_base = False
        self.ephemeris = [0] * 256
        self.ephemeris_valid = [False] * CELLS
        self.replica = [[0] * 256, [0] * 256]
        self.frame = None
        self.groups = [Group(0), Group(1)]
        self.cycle = 0
        self.epoch = 0
        self.settled_cycles = 0
        self.ready = True
        self.ready_fell_at = 0
        self.reports_taken = 0
        self.work = []
        self.reports = []
        self.openings = []
        self.cells_measured = 0
        self.link_trace = []
        self.log = []

    # configuration

    def period(self):
        return self.registers[0x08] | ((self.registers[0x09] & 0xFF) << 16)

    def reference_sample(self):
        return self.registers[0x06] | (self.registers[0x07] << 16)

    def reference_cell(self, group):
        return (self.registers[0x03] >> (4 * group)) & 7

    def group_cells(self, group):
        enable = self.registers[0x01]
        membership = self.registers[0x02]
        return [c for c in range(CELLS) if (enable >> c) & 1 and ((membership >> c) & 1) == group]

    def boundary_sample(self, occasion):
        return (self.reference_sample() + occasion * self.period()) & MASK32

    def reference_valid(self, group):
        reference = self.reference_cell(group)
        return bool((self.registers[0x01] >> reference) & 1) and self.ephemeris_valid[reference]

    def link_configuration(self):
        count = self.registers[0x0C]
        return self.registers[0x0A], self.registers[0x0B], count & 0xF, (count >> 4) & 0xF

    def status_link(self):
        """STATUS bits 7:6, each high while its group is out of sync."""
        return sum(int(group.link.out_of_sync) << (6 + group.index) for group in self.groups)

    def out_of_sync_register(self):
        return self.groups[0].link.declarations | (self.groups[1].link.declarations << 8)

    # commands whose length the model does not know

    def _unknown_length(self):
        self.epoch += 1
        self.settled_cycles = 0

    def ring_write(self, address, data):
        self._unknown_length()
        if address in RING_RESET:
            self.registers[address] = data
        if address == 0x07:
            self.time_base = True
            for group in self.groups:
                if group.state != "idle":
                    raise ScenarioError("new time base while a window is open")
                group.next_occasion = self.first_occasion_ahead(group)

    def first_occasion_ahead(self, group):
        # Boundaries already passed are skipped without reports, one in each clk_smp cycle.
        count = 0 if group.sample is None else group.sample
        if group.sample is None and reached(count, self.boundary_sample(0)):
            raise ScenarioError("group %d: boundary 0 at or before sample 0 with no beat yet" % group.index)
        occasion = 0
        while reached(count, self.boundary_sample(occasion)):
            occasion += 1
            if occasion > SETTLE_CYCLES:
                raise ScenarioError("group %d: too many boundaries passed to skip in time" % group.index)
        return occasion

    def east_beat(self, first, data):
        self._unknown_length()
        if first:
            target = data >> 60
            count = (data >> 16) & 0x1FF
            self.frame = {"target": target, "address": data & 0xFF, "left": header_count(count)}
            return
        if self.frame is None or self.frame["left"] == 0:
            return
        address = self.frame["address"]
        target = self.frame["target"]
        if target == 0:
            self.ephemeris[address] = data
            if address % 2 == 0:
                self.ephemeris_valid[address // 32] = True
        elif target in (1, 2):
            self.replica[target - 1][address] = data
        self.frame["address"] = (address + 1) & 0xFF
        self.frame["left"] -= 1

    def wait_reports(self, count):
        if count > len(self.reports):
            raise ScenarioError("waiting for %d reports, only %d will come" % (count, len(self.reports)))
        self._unknown_length()
        self.reports_taken = max(self.reports_taken, count)
        # Every report taken means the sequencer has nothing left to do.
        if self.reports_taken == len(self.reports):
            self.work = []

    def set_ready(self, level):
        self._unknown_length()
        if self.ready and not level:
            self.ready_fell_at = len(self.reports)
        self.ready = bool(level)

    # tap

    def idle(self, cycles):
        self.cycle += cycles
        self.settled_cycles += cycles

    def tap(self, samples, data_mask, zero_mask, words):
        if data_mask & zero_mask:
            raise ScenarioError("stream masks overlap")
        streams = [s for s in range(8) if ((data_mask | zero_mask) >> s) & 1]
        for s in streams:
            if not ((data_mask | zero_mask) >> (s & 4)) & 1:
                raise ScenarioError("stream %d without antenna 0 of its group" % s)
        words = iter(words)
        for _ in range(samples):
            for s in streams:
                word = next(words) if (data_mask >> s) & 1 else 0
                self.beat(s, word)
                self.cycle += 1
                self.settled_cycles += 1

    def beat(self, stream, word):
        group = self.groups[stream >> 2]
        antenna = stream & 3
        if antenna == 0:
            group.sample = group.count
            group.count = (group.count + 1) & MASK32
            if self.time_base and reached(group.sample, self.boundary_sample(group.next_occasion)):
                self.reach_boundary(group)
            if group.state == "seeking":
                self.seek(group)
        if group.state == "collecting":
            # Antenna 0 takes its opening beat and the next 511, the others their next 512 beats.
            if len(group.windows[antenna]) < WINDOW:
                group.windows[antenna].append(tap_sample(word))
            if all(len(w) == WINDOW for w in group.windows):
                self.full(group)

    def reach_boundary(self, group):
        occasion = group.next_occasion
        group.next_occasion += 1

        if self.settled_cycles < SETTLE_CYCLES:
            raise ScenarioError("group %d boundary %d comes %d cycles after a command of unknown length"
                                % (group.index, occasion, self.settled_cycles))

        if group.state in ("seeking", "collecting"):
            self.log.append("group %d occasion %d missed: windows not full" % (group.index, group.occasion))
            self.missed(group, group.occasion, skipped=True)
            group.state = "idle"
            group.windows = None
            # The placer asks for the next occasion only now, so it holds no prediction for this one.
            return

        reference = self.reference_cell(group.index)
        if not self.reference_valid(group.index):
            self.log.append("group %d occasion %d missed without a report: no valid reference cell"
                            % (group.index, occasion))
            self.missed(group, occasion)
            return
        if group.latest_end > self.reports_taken:
            unwritten = self.reports_unwritten(group)
            if unwritten:
                self.log.append("group %d occasion %d missed: %s" % (group.index, occasion, unwritten))
                self.missed(group, occasion)
                return
            if not self.reports_written(group):
                raise ScenarioError("group %d boundary %d: prediction may or may not have arrived"
                                    % (group.index, occasion))

        address = 32 * reference + 2 * (occasion % 16)
        delay = self.ephemeris[address] & MASK32
        rate = wrap(self.ephemeris[address] >> 32, 32)
        group.delay, group.rate = prediction(delay, rate, group.delay_correction, group.rate_correction)
        group.occasion = occasion
        group.boundary = self.boundary_sample(occasion)
        group.boundary_cycle = self.cycle
        group.boundary_epoch = self.epoch
        group.state = "seeking"

    # The prediction waits until the group's reports are written into the report queue.

    def reports_unwritten(self, group):
        last = [item for item in self.work if item["group"] == group.index][-1]
        if last["epoch"] == self.epoch and self.cycle < last["end_min"]:
            return "reports not yet written"
        if not self.ready and last["end"] - max(self.ready_fell_at, self.reports_taken) > REPORT_QUEUE:
            return "report queue full"
        return None

    def reports_written(self, group):
        last = [item for item in self.work if item["group"] == group.index][-1]
        return self.cycle >= last["end_max"] and last["end"] - self.reports_taken <= REPORT_QUEUE

    def seek(self, group):
        if self.epoch != group.boundary_epoch:
            raise ScenarioError("a command of unknown length between boundary and opening")
        relative = (group.sample - group.boundary) & MASK32
        delay = delay_at(group.delay, group.rate, self.cycle - group.boundary_cycle)
        if relative + 64 < delay >> 32:
            return
        offset = window_offset(delay, relative)
        group.opening = group.sample
        group.offset = offset
        group.windows = [[] for _ in range(ANTENNAS)]
        group.state = "collecting"
        self.openings.append((group.index, group.occasion, offset, group.sample))

    def queue(self, group, reports, skipped=False):
        # The configuration is the one held when the reports are queued, which equals the one
        # the sequencer takes at the start of the occasion in every script that Run accepts.
        reference = self.reference_cell(group.index)
        configuration = self.link_configuration()
        for report in reports:
            if (report >> 60) & 7 == reference:
                group.link = link_step(group.link, report, *configuration, evaluations=2 if skipped else 1)
            self.link_trace.append((group.index, group.link))
        self.reports.extend(reports)
        group.latest_end = len(self.reports)

        # Bounds of the time at which the sequencer has written these reports. The lower one
        # holds only while no command of unknown length has passed.
        cells = sum((report >> 48) & 1 for report in reports)
        start_min = start_max = self.cycle
        if self.work:
            start_max = max(start_max, self.work[-1]["end_max"])
            if self.work[-1]["epoch"] == self.epoch:
                start_min = max(start_min, self.work[-1]["end_min"])
        self.work.append({"group": group.index, "epoch": self.epoch, "end": len(self.reports),
                          "end_min": start_min + cells * CELL_CYCLES_MIN,
                          "end_max": start_max + cells * CELL_CYCLES_MAX + OCCASION_SLACK})

    def missed(self, group, occasion, skipped=False):
        # Without a valid reference cell the prediction could not have been made, so nothing is reported.
        if not self.reference_valid(group.index):
            return
        self.queue(group, [pack_report(group.index, cell, occasion, missed=True)
                           for cell in self.group_cells(group.index)], skipped)

    def full(self, group):
        group.state = "idle"
        occasion = group.occasion
        entry = occasion % 16
        reference = self.reference_cell(group.index)
        reference_delay = self.ephemeris[32 * reference + 2 * entry] & MASK32
        reports = []
        reference_result = None
        for cell in self.group_cells(group.index):
            words = self.ephemeris[32 * cell + 2 * entry:32 * cell + 2 * entry + 2]
            shift, bias, out_of_range = cell_offset(words[0] & MASK32, reference_delay, group.offset)
            doppler = wrap(words[1], 32)
            doppler_rate = wrap(words[1] >> 32, 32)
            replica = replica_samples(self.replica[cell // 4], cell)
            energy = measure(group.windows, replica, shift, doppler, doppler_rate, self.lanes)
            peak, sinr, fraction, edge = peak_search(energy)
            error = timing_error(peak, fraction, bias)
            reports.append(pack_report(group.index, cell, occasion, edge=edge, out_of_range=out_of_range,
                                       measured=True, sinr=sinr, error=error))
            self.cells_measured += 1
            self.log.append("group %d occasion %d cell %d: shift %d bias %.5f peak %d fraction %.5f "
                            "sinr %.2f error %.5f%s" % (group.index, occasion, cell, shift, bias / 65536,
                                                        peak, fraction / 65536, sinr / 256, error / 65536,
                                                        " out of range" if out_of_range else ""))
            if cell == reference:
                reference_result = (out_of_range, sinr, error)
        group.windows = None
        self.queue(group, reports)

        gain = self.registers[0x04]
        if gain >> 15 and reference_result is not None:
            out_of_range, sinr, error = reference_result
            if not out_of_range and sinr >= self.registers[0x05]:
                group.delay_correction, group.rate_correction = loop_update(
                    group.delay_correction, group.rate_correction, error, gain & 0xF, (gain >> 4) & 0x3F)
