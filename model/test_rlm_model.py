"""Self-tests of the reference model against hand-worked examples."""

import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile
import unittest
from unittest import mock

# Keep the bytecode cache out of the source tree.
sys.dont_write_bytecode = True

import rlm_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def q21_11(samples):
    return round(samples * 2048)


def energy_of(passes, lanes):
    energy = [0] * model.LAGS
    model.add_energy(energy, passes, lanes)
    return energy


def flat_energy(value, peaks):
    energy = [value] * model.LAGS
    for lag, e in peaks.items():
        energy[lag] = e
    return energy


# Each entry is (name, function, arguments, expected), worked out by hand.
EXAMPLES = [
    # sine table and quadrants
    ("sine 0", model.sine, (0,), 101),
    ("sine 255", model.sine, (255,), 32767),
    ("sine 256", model.sine, (256,), 32767),
    ("sine 512", model.sine, (512,), -101),
    ("sine 768", model.sine, (768,), -32767),

    # derotator: phase 0 is 0.18 degrees, and a full-scale sample at 45 degrees needs 17 bits
    ("derotate phase 0", model.derotate, (1000, 0, 0), (1000, -3)),
    ("derotate 45 degrees", model.derotate, (30000, -30000, 0x20000000), (-130, -42426)),

    # NCO phase and 48-bit frequency
    ("nco ramp", model.nco_phases, (1000, 3 << 16, 4), [0, 1000, 2003, 3009]),
    ("nco negative doppler", model.nco_phases, (-1, 0, 3), [0, 0xFFFFFFFF, 0xFFFFFFFE]),
    ("nco negative rate", model.nco_phases, (0, -65536, 4), [0, 0, 0xFFFFFFFF, 0xFFFFFFFD]),

    # correlation uses conj(r), 34-bit accumulators
    ("correlate two lags", lambda: model.correlate([(1, 2), (3, -1), (0, 5)], [(2, 1), (-1, 3)], 2)[0],
     (), [(-2, -5), (20, -10)]),
    ("accumulator wraps at 34 bits", lambda: model.correlate([(1 << 16, 0)], [(1 << 17, 0)], 1)[0][0],
     (), (-(1 << 33), 0)),
    ("energy shifts right by 6", lambda: energy_of([[(-65, 130)]], 1)[0], (), 8),

    # cell offset, shift and bias
    ("cell 20.25 after", model.cell_offset, (q21_11(1020.75), q21_11(1000.5), 0x8000), (20, 49152, False)),
    ("cell 4.5 before", model.cell_offset, (q21_11(996.0), q21_11(1000.5), 0), (0, -294912, False)),
    ("cell 300 after", model.cell_offset, (q21_11(1300.0), q21_11(1000.0), 0), (129, 171 << 16, True)),
    ("cell 120 before", model.cell_offset, (q21_11(880.0), q21_11(1000.0), 0), (0, -120 << 16, True)),
    ("delta of 33 bits", model.cell_offset, (0xFFFFF800, 0, 0), (129, (0xFFFFF800 << 5) - (129 << 16), True)),

    # window offset, truncated to 16 fraction bits and saturated
    ("offset just below a sample", model.window_offset, ((1064 << 32) - 41984, 1000), -1),
    ("offset one half", model.window_offset, ((100 << 32) + (1 << 31), 36), 32768),
    ("offset saturates high", model.window_offset, (500 << 32, 0), (1 << 23) - 1),
    ("offset negative", model.window_offset, (0, 10), -74 << 16),
    ("offset saturates low", model.window_offset, (0, 100), -(1 << 23)),

    # peak, noise, SINR and fraction
    ("peak with neighbours", model.peak_search, (flat_energy(4, {9: 500, 10: 1000, 11: 100}),),
     (10, 64000, -9362, False)),
    ("lowest of equal peaks", model.peak_search, (flat_energy(7, {20: 50, 30: 50}),), (20, 1741, 0, False)),
    ("peak at lag 0", model.peak_search, (flat_energy(1, {0: 900}),), (0, 0xFFFF, 0, True)),
    ("fraction limit", model.peak_search, (flat_energy(0, {49: 100, 50: 100}),), (49, 0xFFFF, 32768, False)),

    # timing error
    ("error of an early peak", model.timing_error, (10, -9362, 0), -3548306),
    ("error with bias", model.timing_error, (64, 0, 65536), -65536),

    # loop filter
    ("loop 2 samples", model.loop_update, (0, 0, 2 << 16, 1, 13), (1 << 32, 1 << 20)),
    ("loop -1 sample", model.loop_update, (0, 0, -65536, 1, 13), ((1 << 53) - (1 << 31), -(1 << 19))),
    ("loop smallest step", model.loop_update, (0, 0, -1, 4, 63), ((1 << 53) - 4096, -1)),

    # prediction: 21 integer bits and wrapping
    ("prediction above 2^16", lambda: model.prediction(q21_11(80207.3), 0, 0, 0)[0] >> 32, (), 80207),
    ("prediction limited at 2^53 - 1", model.prediction, (0xFFFFF800, 0, 2 << 32, 0), ((1 << 53) - 1, 0)),
    ("prediction limited at 0", model.prediction, (2048, 0, (1 << 53) - (2 << 32), 0), (0, 0)),
    ("negative correction", model.prediction, (q21_11(100), 0, (1 << 53) - (1 << 32), 0), (99 << 32, 0)),
    ("rate wraps at 32 bits", model.prediction, (q21_11(100), -5, 0, -(1 << 31)), (100 << 32, (1 << 31) - 5)),

    # port words
    ("report fields", lambda: model.pack_report(1, 5, 0x123, edge=True, measured=True, sinr=0xABCD, error=-1),
     (), 0xD235ABCDFFFFFFFF),
    ("missed report", lambda: model.pack_report(0, 2, 7, missed=True), (), 0x2078000000000000),
    ("tap word", model.tap_sample, (0x80007FFF,), (-32768, 32767)),
    ("word count 0", model.header_count, (0,), 256),
    ("word count 256", model.header_count, (256,), 256),
    ("word count 258", model.header_count, (258,), 2),

    # boundaries compare modulo 2^32
    ("boundary reached", model.reached, (100, 100), True),
    ("boundary ahead", model.reached, (99, 100), False),
    ("boundary across the wrap", model.reached, (5, 0xFFFFFFF0), True),
    ("replica sample 0", lambda: model.replica_samples([0] * 64 + [0xFF01000000007F80] + [0] * 191, 1)[0], (), (127, -128)),
    ("replica sample 3", lambda: model.replica_samples([0] * 64 + [0xFF01000000007F80] + [0] * 191, 1)[3], (), (-1, 1)),
]


def check_examples(examples):
    misses = []
    for name, function, arguments, expected in examples:
        got = function(*arguments)
        if got != expected:
            misses.append((name, got, expected))
    return misses


def direct_energy(windows, replica, shift, doppler, doppler_rate):
    energy = []
    y_all = [model.derotated_window(w, shift, doppler, doppler_rate, model.LAGS + model.PILOT - 1)
             for w in windows]
    for lag in range(model.LAGS):
        total = 0
        for y in y_all:
            acc_i = sum(y[lag + n][0] * r[0] + y[lag + n][1] * r[1] for n, r in enumerate(replica))
            acc_q = sum(y[lag + n][1] * r[0] - y[lag + n][0] * r[1] for n, r in enumerate(replica))
            total += (acc_i >> 6) ** 2 + (acc_q >> 6) ** 2
        energy.append(total)
    return energy


def unmasked_energy(windows, replica, shift, doppler, doppler_rate, lanes):
    # Lanes past lag 127 land on words 0 to 3 of the energy memory, as a 7-bit address would.
    energy = [0] * model.LAGS
    count = model.lag_passes(lanes) * lanes + model.PILOT - 1
    for window in windows:
        y = model.derotated_window(window, shift, doppler, doppler_rate, count)
        for p, accumulators in enumerate(model.correlate(y, replica, lanes)):
            for j, (acc_i, acc_q) in enumerate(accumulators):
                energy[(lanes * p + j) & 127] += (acc_i >> 6) ** 2 + (acc_q >> 6) ** 2
    return energy


class Arithmetic(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(check_examples(EXAMPLES), [])

    def test_wrong_value_is_caught(self):
        wrong = list(EXAMPLES)
        index = [e[0] for e in wrong].index("derotate 45 degrees")
        name, function, arguments, _ = wrong[index]
        wrong[index] = (name, function, arguments, (-130, 23110))
        self.assertEqual(check_examples(wrong), [(name, (-130, -42426), (-130, 23110))])

    def test_sine_table_rounding_is_clear(self):
        for i in range(256):
            exact = 32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)
            self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-3)

    def test_lag_passes(self):
        self.assertEqual([model.lag_passes(n) for n in (6, 8, 12)], [22, 16, 11])


class LagMasking(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(7)
        cls.windows = [[(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(model.WINDOW)]
                       for _ in range(model.ANTENNAS)]
        cls.replica = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(model.PILOT)]
        cls.arguments = (cls.windows, cls.replica, 129, 0x01234567, -0x3456)
        cls.reference = direct_energy(*cls.arguments)

    def test_masked_lanes_match(self):
        for lanes in (6, 8, 12):
            with self.subTest(lanes=lanes):
                self.assertEqual(model.measure(*self.arguments, lanes=lanes), self.reference)

    def test_unmasked_lanes_are_caught(self):
        self.assertEqual(unmasked_energy(*self.arguments, 8), self.reference)
        for lanes in (6, 12):
            with self.subTest(lanes=lanes):
                wrong = unmasked_energy(*self.arguments, lanes)
                self.assertNotEqual(wrong[:4], self.reference[:4])
                self.assertEqual(wrong[4:], self.reference[4:])


class NoiseSum(unittest.TestCase):
    # Every tap sample at (-32768, -32768) on all four antennas, every replica sample at
    # (-128, -128), Doppler 0: E is just under 2^52 at every lag.
    WINDOWS = [[(-32768, -32768)] * model.WINDOW for _ in range(model.ANTENNAS)]
    REPLICA = [(-128, -128)] * model.PILOT
    ENERGY = 0xFFFC9F6800000

    def test_range(self):
        self.assertLess(125 * ((1 << 58) - 1), 1 << model.NOISE_SUM_BITS)

    def test_full_scale_input(self):
        self.assertEqual(model.derotate(-32768, -32768, 0), (-32868, -32666))
        self.assertEqual((125 * self.ENERGY).bit_length(), 59)
        for lanes in (6, 8, 12):
            with self.subTest(lanes=lanes):
                energy = model.measure(self.WINDOWS, self.REPLICA, 0, 0, 0, lanes)
                self.assertEqual(energy, [self.ENERGY] * model.LAGS)
                self.assertEqual(model.peak_search(energy), (0, 0x0100, 0, True))

    def test_58_bit_noise_sum_is_caught(self):
        energy = [self.ENERGY] * model.LAGS
        with mock.patch.object(model, "NOISE_SUM_BITS", 58):
            self.assertEqual(model.peak_search(energy), (0, 0x020C, 0, True))


# Link state. Reports are of cell 0, the reference cell, unless said otherwise; a number is
# a measured report with that SINR and None a missed report.

def link_reports(values, cell=0):
    return [model.pack_report(0, cell, k, missed=True) if v is None
            else model.pack_report(0, cell, k, measured=True, sinr=v) for k, v in enumerate(values)]


def link(out_of_sync, out_run, in_run, declarations):
    return model.LinkState(out_of_sync, out_run, in_run, declarations)


LOST = link(True, 0, 0, 1)
THRESHOLDS = {"q_out": 0x0300, "q_in": 0x0500}

# Each entry is (name, reports, arguments of link_states, expected), where expected maps
# report indices to the state after that report, worked out by hand from the interface.
LINK_EXAMPLES = [
    ("SINR exactly Q_OUT is not out-of-sync", [0x0300], dict(THRESHOLDS, n_out=1, n_in=1),
     {0: link(False, 0, 0, 0)}),
    ("SINR Q_OUT - 1 is out-of-sync", [0x02FF], dict(THRESHOLDS, n_out=1, n_in=1),
     {0: link(True, 1, 0, 1)}),
    ("SINR exactly Q_IN is in-sync", [0x0500], dict(THRESHOLDS, n_out=1, n_in=1, state=LOST),
     {0: link(False, 0, 1, 1)}),
    ("SINR Q_IN - 1 is neither", [0x04FF], dict(THRESHOLDS, n_out=1, n_in=1, state=LOST),
     {0: link(True, 0, 0, 1)}),
    ("N_OUT 15: fifteen in a row", [None] * 15, dict(THRESHOLDS, n_out=15, n_in=1),
     {13: link(False, 14, 0, 0), 14: link(True, 15, 0, 1)}),
    ("N_OUT 15: fourteen, one neither, fourteen", [None] * 14 + [0x0400] + [None] * 14,
     dict(THRESHOLDS, n_out=15, n_in=1), {14: link(False, 0, 0, 0), 28: link(False, 14, 0, 0)}),
    ("N_OUT 15: fourteen, one in-sync, fourteen", [None] * 14 + [0x0600] + [None] * 14,
     dict(THRESHOLDS, n_out=15, n_in=1), {14: link(False, 0, 1, 0), 28: link(False, 14, 0, 0)}),
    ("N_IN 15: fifteen in a row", [0x0600] * 15, dict(THRESHOLDS, n_out=1, n_in=15, state=LOST),
     {13: link(True, 0, 14, 1), 14: link(False, 0, 15, 1)}),
    ("N_IN 15: fourteen, one out-of-sync, fourteen", [0x0600] * 14 + [0x0100] + [0x0600] * 14,
     dict(THRESHOLDS, n_out=1, n_in=15, state=LOST), {14: link(True, 1, 0, 1), 28: link(True, 0, 14, 1)}),
    ("a run broken by one evaluation", [None, 0x0100, 0x0400, None, 0x0200, 0x0100],
     dict(THRESHOLDS, n_out=3, n_in=1), {4: link(False, 2, 0, 0), 5: link(True, 3, 0, 1)}),
    ("Q_IN below Q_OUT", [0x0400, 0x04FF, 0x0500], dict(q_out=0x0500, q_in=0x0300, n_out=2, n_in=1),
     {0: link(False, 1, 0, 0), 1: link(True, 2, 0, 1), 2: link(False, 0, 1, 1)}),
    ("N_OUT and N_IN written as 0", [None, 0x0600], dict(THRESHOLDS, n_out=0, n_in=0),
     {0: link(True, 1, 0, 1), 1: link(False, 0, 1, 1)}),
    ("runs hold at 15", [None] * 20 + [0x0600] * 20, dict(THRESHOLDS, n_out=15, n_in=15),
     {19: link(True, 15, 0, 1), 39: link(False, 0, 15, 1)}),
    ("declarations hold at 255", [None, 0x0600] * 256, dict(THRESHOLDS, n_out=1, n_in=1),
     {506: link(True, 1, 0, 254), 508: link(True, 1, 0, 255), 510: link(True, 1, 0, 255),
      511: link(False, 0, 1, 255)}),
    ("declaration 254 to 255", [None], dict(THRESHOLDS, n_out=1, n_in=1, state=link(False, 0, 1, 254)),
     {0: link(True, 1, 0, 255)}),
    ("declaration at 255 holds", [None, 0x0600, None], dict(THRESHOLDS, n_out=1, n_in=1, state=link(False, 0, 1, 255)),
     {0: link(True, 1, 0, 255), 1: link(False, 0, 1, 255), 2: link(True, 1, 0, 255)}),
    ("a skipped occasion at 255 holds", [None], dict(THRESHOLDS, n_out=1, n_in=1, twice={0},
                                                     state=link(False, 0, 0, 255)),
     {0: link(True, 2, 0, 255)}),
    ("other cells are not evaluated", [None, 0x0100], dict(THRESHOLDS, n_out=1, n_in=1, reference=1),
     {1: link(False, 0, 0, 0)}),
    ("a skipped occasion counts twice", [None, None], dict(THRESHOLDS, n_out=2, n_in=1, twice={0}),
     {0: link(True, 2, 0, 1), 1: link(True, 3, 0, 1)}),
    ("a skipped occasion declares once", [None], dict(THRESHOLDS, n_out=1, n_in=1, twice={0}),
     {0: link(True, 2, 0, 1)}),
    ("a skipped occasion holds at 15", [None], dict(THRESHOLDS, n_out=15, n_in=1, twice={0},
                                                    state=link(False, 14, 0, 0)),
     {0: link(True, 15, 0, 1)}),
    # the example of the interface's section Link state
    ("interface example", [0x0200, None, 0x0400, 0x0100, 0x0100, 0x0100, 0x0500, 0x0600],
     dict(THRESHOLDS, n_out=3, n_in=2),
     {1: link(False, 2, 0, 0), 2: link(False, 0, 0, 0), 4: link(False, 2, 0, 0), 5: link(True, 3, 0, 1),
      6: link(True, 0, 1, 1), 7: link(False, 0, 2, 1)}),
    ("interface example with a skipped occasion", [0x0200, None, 0x0400], dict(THRESHOLDS, n_out=3, n_in=2, twice={1}),
     {1: link(True, 3, 0, 1), 2: link(True, 0, 0, 1)}),
]


def check_link_examples(examples):
    misses = []
    for name, values, arguments, expected in examples:
        arguments = dict(arguments)
        reference = arguments.pop("reference", 0)
        states = model.link_states(link_reports(values), reference, **arguments)
        got = {index: states[index] for index in expected}
        if got != expected:
            misses.append(name)
    return misses


class LinkState(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(check_link_examples(LINK_EXAMPLES), [])

    def test_strict_in_sync_compare_is_caught(self):
        # A copy of the class rule that takes SINR above Q_IN, not at or above it
        def strict_class(report, q_out, q_in):
            sinr = (report >> 32) & 0xFFFF
            if (report >> 51) & 1 or sinr < q_out:
                return "out"
            return "in" if sinr > q_in else "neither"
        with mock.patch.object(model, "link_class", strict_class):
            self.assertEqual(check_link_examples(LINK_EXAMPLES), ["SINR exactly Q_IN is in-sync", "interface example"])

    def test_lower_declaration_limit_is_caught(self):
        with mock.patch.object(model, "DECLARATION_LIMIT", 254):
            self.assertEqual(check_link_examples(LINK_EXAMPLES),
                             ["declarations hold at 255", "declaration 254 to 255", "declaration at 255 holds",
                              "a skipped occasion at 255 holds"])

    def test_reset_at_255(self):
        # rst_dsp_n is the only way out of 255: the state starts again from LINK_RESET and counts up
        reports = link_reports([None, 0x0600] * 256)
        held = model.link_states(reports, 0, **THRESHOLDS, n_out=1, n_in=1)[-2]
        self.assertEqual(held, link(True, 1, 0, 255))
        after = model.link_states(reports[:3], 0, **THRESHOLDS, n_out=1, n_in=1, state=model.LINK_RESET)
        self.assertEqual(after, [link(True, 1, 0, 1), link(False, 0, 1, 1), link(True, 1, 0, 2)])

    def test_strict_count_compare_is_caught(self):
        with mock.patch.object(model, "run_reaches", lambda run, count: run > max(count, 1)):
            misses = check_link_examples(LINK_EXAMPLES)
        self.assertIn("N_OUT 15: fifteen in a row", misses)
        self.assertIn("interface example", misses)
        self.assertNotIn("SINR exactly Q_OUT is not out-of-sync", misses)


def ring_setup(run, reference_sample, period):
    for address, data in [(0x01, 0x01), (0x06, reference_sample), (0x08, period), (0x07, 0)]:
        run.ring_write(address, data)
    run.idle(model.SETTLE_CYCLES)


def load_cell0(run, delay, rate):
    run.east_beat(1, (4 << 16) | 0)
    for _ in range(2):
        run.east_beat(0, (model.unsigned(rate, 32) << 32) | delay)
        run.east_beat(0, 0)
    run.idle(model.SETTLE_CYCLES)


class Placement(unittest.TestCase):
    def test_rate_moves_the_opening(self):
        # D starts at 100.5 and grows by 1/64 sample a cycle, one sample a cycle:
        # relative sample 36 sees floor(D) = 101 > 100, sample 37 sees 101 and opens.
        for rate, sample, offset in [(1 << 26, 37, 5120), (0, 36, 32768)]:
            with self.subTest(rate=rate):
                run = model.Run()
                ring_setup(run, 10, 1024)
                load_cell0(run, q21_11(100.5), rate)
                run.tap(200, 0, 0x01, [])
                self.assertEqual(run.openings, [(0, 0, offset, 10 + sample)])

    def test_no_window_without_prediction(self):
        run = model.Run()
        ring_setup(run, 10, 1024)
        run.tap(400, 0, 0x01, [])
        load_cell0(run, q21_11(100.5), 0)
        run.tap(1024, 0, 0x01, [])
        self.assertEqual(run.openings, [(0, 1, 32768, 10 + 1024 + 36)])

    def test_passed_boundaries_are_skipped(self):
        # Sample 5,199 is the last one sent, so boundaries 0 to 4 of 5,000 - 4,096 + 1,024 k have passed.
        run = model.Run()
        run.tap(5200, 0, 0x01, [])
        load_cell0(run, q21_11(100.5), 0)
        ring_setup(run, (5000 - 4096) & 0xFFFFFFFF, 1024)
        run.tap(1200, 0, 0x01, [])
        self.assertEqual([o[:2] for o in run.openings], [(0, 5)])

    def test_skip_across_the_count_wrap(self):
        # The reference lies 300 periods back, below 0, so boundary 300 is the first one ahead.
        run = model.Run()
        run.tap(3000, 0, 0x11, [])
        load_cell0(run, q21_11(100.5), 0)
        reference = (3100 - 300 * 1024) & 0xFFFFFFFF
        for address, data in [(0x01, 0x01), (0x06, reference & 0xFFFF), (0x08, 1024), (0x07, reference >> 16)]:
            run.ring_write(address, data)
        run.idle(model.SETTLE_CYCLES)
        run.tap(300, 0, 0x11, [])
        # Occasion 300 reads entry 12, which holds a delay of 0, so the window opens at the boundary beat.
        self.assertEqual(run.openings, [(0, 300, -64 << 16, 3100)])

    def test_missed_needs_a_valid_reference(self):
        # Antenna 0 alone never fills the windows, so boundary 1 finds occasion 0 unfinished.
        for enable, reports in [(0x03, [model.pack_report(0, 0, 0, missed=True),
                                        model.pack_report(0, 1, 0, missed=True)]), (0x02, [])]:
            with self.subTest(enable=enable):
                run = model.Run()
                ring_setup(run, 10, 1024)
                run.ring_write(0x01, 0x03)
                load_cell0(run, q21_11(100.5), 0)
                run.tap(200, 0, 0x01, [])
                run.ring_write(0x01, enable)
                run.idle(model.SETTLE_CYCLES)
                run.tap(900, 0, 0x01, [])
                self.assertEqual(run.reports, reports)

    def test_missed_link_evaluations(self):
        # An unfinished window at boundary 1 takes occasion 1 with it, so its missed report
        # counts twice: N_OUT = 2 declares, N_OUT = 3 does not.
        for count, expected in [(0x12, link(True, 2, 0, 1)), (0x13, link(False, 2, 0, 0))]:
            with self.subTest(count=count):
                run = model.Run()
                ring_setup(run, 10, 1024)
                run.ring_write(0x0C, count)
                load_cell0(run, q21_11(100.5), 0)
                run.tap(1100, 0, 0x01, [])
                self.assertEqual(run.reports, [model.pack_report(0, 0, 0, missed=True)])
                self.assertEqual(run.groups[0].link, expected)
                self.assertEqual(run.link_trace, [(0, expected)])
                self.assertEqual((run.status_link(), run.out_of_sync_register()),
                                 (0x40, 0x0001) if expected.out_of_sync else (0x00, 0x0000))

    def test_header_count_above_256(self):
        run = model.Run()
        run.east_beat(1, (258 << 16) | 10)
        for word in (11, 12, 13):
            run.east_beat(0, word)
        self.assertEqual(run.ephemeris[10:13], [11, 12, 0])

    def test_unsettled_boundary_is_refused(self):
        run = model.Run()
        ring_setup(run, 10, 1024)
        run.east_beat(1, (2 << 16) | 0)
        with self.assertRaises(model.ScenarioError):
            run.tap(20, 0, 0x01, [])


# Prediction while reports are held by rpt_ready. Each entry is (name, enabled cells, steps
# after rpt_ready falls, expected), where expected gives the occasions of the group's
# openings and the occasion and missed bit of its reports, or the refusal. Boundary 0 is
# at sample 10, 1 at 1,034 and 2 at 2,058, and every cell belongs to group 0. Occasion 0
# opens at sample 46 and occasion 1 at 1,070, and occasion 2 has no entry, so it opens at
# its boundary.

def held_reports_run(enable, steps):
    run = model.Run(lanes=12)
    ring_setup(run, 10, 1024)
    run.ring_write(0x02, 0x0000)
    run.ring_write(0x01, enable)
    load_cell0(run, q21_11(100.5), 0)
    run.set_ready(0)
    run.idle(model.SETTLE_CYCLES)
    for step in steps:
        step(run)
    return run


def full_windows(run):
    run.tap(560, 0x0F, 0, [0] * (4 * 560))


def antenna0_to(sample):
    return lambda run: run.tap(sample - run.groups[0].count, 0, 0x01, [])


def idle(cycles):
    return lambda run: run.idle(cycles)


def outcome(occasions, reports):
    return occasions, [(occasion, missed) for occasion, missed, count in reports for _ in range(count)]


HELD_EXAMPLES = [
    ("boundary before the cell can be done", 0x01, [full_windows, antenna0_to(1100)],
     outcome([0], [(0, 0, 1), (1, 1, 1)])),
    ("boundary after the cell is surely done", 0x01, [full_windows, idle(21000), antenna0_to(1100)],
     outcome([0, 1], [(0, 0, 1)])),
    ("boundary while the cell may be done", 0x01, [full_windows, idle(10000), antenna0_to(1100)], "refused"),
    ("four missed reports fit in the queue", 0x0F, [antenna0_to(2064)], outcome([0, 2], [(0, 1, 4)])),
    ("five missed reports fill the queue", 0x1F, [antenna0_to(2064)], outcome([0], [(0, 1, 5), (2, 1, 5)])),
]


def check_held_examples(examples):
    misses = []
    for name, enable, steps, expected in examples:
        try:
            run = held_reports_run(enable, steps)
            got = ([opening[1] for opening in run.openings],
                   [((report >> 52) & 0xFF, (report >> 51) & 1) for report in run.reports])
        except model.ScenarioError:
            got = "refused"
        if got != expected:
            misses.append(name)
    return misses


class HeldReports(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(check_held_examples(HELD_EXAMPLES), [])

    def test_prediction_held_until_taken_is_caught(self):
        # the rule before: no prediction while any report of the group waits at the port with rpt_ready low
        with mock.patch.object(model.Run, "reports_unwritten",
                               lambda run, group: None if run.ready else "reports held"):
            self.assertEqual(check_held_examples(HELD_EXAMPLES),
                             ["boundary after the cell is surely done", "boundary while the cell may be done",
                              "four missed reports fit in the queue"])


class Cases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--output", cls.folder.name],
                       check=True, stdout=subprocess.DEVNULL)
        cls.names = sorted(os.listdir(cls.folder.name))

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def compare(self, name):
        written = os.path.join(self.folder.name, name)
        _, mismatch, errors = filecmp.cmpfiles(written, os.path.join(CASES, name), sorted(os.listdir(written)),
                                               shallow=False)
        return mismatch, errors

    def test_committed_cases_are_current(self):
        for name in self.names:
            mismatch, errors = self.compare(name)
            self.assertEqual((name, mismatch, errors), (name, [], []))


if __name__ == "__main__":
    unittest.main()
