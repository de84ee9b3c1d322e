#!/usr/bin/env python3
import unittest

import numpy as np

import gen_tables
from gen_cases import check_codes
from shc_model import (CODE_I, CODE_Q, COSINE, IDENTIFICATION, LANE_ID, LANE_LOOP_RESET, RELEASE, SINE, SLOT_SAMPLES,
                       TOP_ID, TOP_LOOP_RESET, BranchState, LaneConfig, Order, TopConfig, channel_signs, combine,
                       nearest_start_tag, run_lane, tagged_order_check, tagged_order_fanout)
from steer_loop import closed_loop, loop_coefficients
from transmitter import Branch, Transmitter

PEAK = Order.pack({0: 16, 1: 16, 2: 16, 3: 16})
PEAK_CODES = Order.pack_codes({1: 1, 2: 2, 3: 3})


def lfsr_bits(state, taps, count):
    bits = []
    for step in range(count):
        bits.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= state >> tap & 1
        state = (state >> 1) | (feedback << 10)
    return np.array(bits)


def lfsr_period(state, taps):
    start = state
    for step in range(1, 5000):
        feedback = 0
        for tap in taps:
            feedback ^= state >> tap & 1
        state = (state >> 1) | (feedback << 10)
        if state == start:
            return step
    return None


def lane_symbols(gain=1.0, frequency_word=0, residual=0, phase=0.0, noise=2.0, slots=2,
                 order=PEAK, codes=PEAK_CODES, seed=1, sym_shift=2):
    orders = Order(order, codes)
    transmitter = Transmitter(seed, lambda slot: orders)
    start = 3
    branch = Branch(offset=700, gain=gain, frequency=(frequency_word + residual) / float(1 << 24),
                    phase=phase, phase_line=700 + SLOT_SAMPLES * start - 2, noise=noise,
                    seed=[seed, 9])
    lines = 700 + SLOT_SAMPLES * (start + slots) + 600
    samples_i, samples_q = branch.samples(transmitter, lines)
    config = LaneConfig(frequency_word, code_shift=8, freq_shift=12, sym_shift=sym_shift,
                        lock_threshold=100, steer_base=0x400000)
    result = run_lane(samples_i, samples_q, branch.slot_line, start, lambda slot: orders, config)
    return transmitter, orders, start, result


class Codes(unittest.TestCase):
    def test_lfsr_periods(self):
        self.assertEqual(lfsr_period(0x001, (0, 2)), 2047)
        self.assertEqual(lfsr_period(0x7FF, (0, 2, 5, 8)), 2047)

    def test_model_code_is_the_lfsr(self):
        self.assertTrue(np.array_equal(CODE_I, 1 - 2 * lfsr_bits(0x001, (0, 2), 2048)))
        self.assertTrue(np.array_equal(CODE_Q, 1 - 2 * lfsr_bits(0x7FF, (0, 2, 5, 8), 2048)))
        self.assertEqual(CODE_I[2047], CODE_I[0])
        self.assertEqual(CODE_Q[2047], CODE_Q[0])

    def test_wrong_taps_are_caught(self):
        self.assertNotEqual(lfsr_period(0x001, (0, 3)), 2047)

    def test_ovsf_orthogonal_at_every_sf(self):
        for log_sf in range(4, 9):
            signs = np.array([channel_signs(log_sf, code) for code in range(1 << log_sf)])
            product = signs @ signs.T
            self.assertTrue(np.array_equal(product, (1 << log_sf) * np.eye(1 << log_sf)))

    def test_code_zero_is_all_ones(self):
        for log_sf in range(4, 9):
            self.assertTrue(np.all(channel_signs(log_sf, 0) == 1))

    def test_orders_of_the_runs_are_orthogonal(self):
        check_codes(Order(PEAK, PEAK_CODES))
        check_codes(Order(Order.pack({0: 64, 1: 16, 2: 256}), Order.pack_codes({1: 2, 2: 100})))

    def test_descendant_of_the_pilot_code_is_refused(self):
        order = Order(Order.pack({0: 32, 1: 64}), Order.pack_codes({1: 1}))
        with self.assertRaises(ValueError):
            check_codes(order)

    def test_symbol_order(self):
        order = Order(Order.pack({0: 32, 1: 16}), Order.pack_codes({1: 3}))
        self.assertEqual(order.slot_len, 64 + 128)
        self.assertEqual(order.schedule[:4], [(1, 0), (0, 0), (1, 1), (1, 2)])


class SineTable(unittest.TestCase):
    def test_quadrants(self):
        table = gen_tables.quarter_table()
        self.assertEqual(table[0], 0)
        self.assertEqual(table[256], 2047)
        self.assertEqual(SINE[256], 2047)
        self.assertEqual(SINE[768], -2047)
        self.assertEqual(COSINE[0], 2047)
        self.assertEqual(COSINE[512], -2047)

    def test_rtl_file_is_current(self):
        with open(gen_tables.OUTPUT) as handle:
            self.assertEqual(handle.read(), gen_tables.render(gen_tables.quarter_table()))


class Lane(unittest.TestCase):
    def test_data_signs_recovered(self):
        transmitter, orders, start, result = lane_symbols()
        errors = 0
        count = 0
        for slot in (start, start + 1):
            values_i, values_q = result.symbols[slot]
            for index, (channel, symbol) in enumerate(orders.schedule):
                sent = transmitter.data_symbol(slot, channel, symbol)
                errors += np.sign(values_i[index]) != np.sign(sent.real)
                if channel:
                    errors += np.sign(values_q[index]) != np.sign(sent.imag)
                count += 1
        self.assertEqual(errors, 0)
        self.assertEqual(count, 2 * orders.slot_len)

    def test_pilot_amplitude_independent_of_sf(self):
        levels = []
        for sf in (16, 64, 256):
            _, orders, start, result = lane_symbols(order=Order.pack({0: sf}), codes=0)
            levels.append(np.mean(result.symbols[start][0]))
        self.assertLess(max(levels) - min(levels), 0.02 * max(levels))

    def test_symbols_saturate_at_12_bits(self):
        _, _, start, result = lane_symbols(gain=6.0, sym_shift=0)
        values_i, _ = result.symbols[start]
        self.assertEqual(values_i.max(), 2047)

    def test_lock_lost_on_noise(self):
        _, _, _, result = lane_symbols(gain=0.0, noise=20.0)
        self.assertIsNotNone(result.lock_lost)
        self.assertEqual(result.steer[-1], 0x400000)

    def test_lock_held_on_signal(self):
        _, _, _, result = lane_symbols(noise=48.0, gain=0.55)
        self.assertIsNone(result.lock_lost)


class Top(unittest.TestCase):
    def test_phase_loop_converges(self):
        config = TopConfig(k1=1, k2=6, out_shift=8)
        state = BranchState()
        angle = 2.5
        step = 0.004
        errors = []
        for pilot in range(600):
            value = 1000 * np.exp(1j * (angle + step * pilot))
            z_i, z_q, _ = state.step(int(round(value.real)), int(round(value.imag)), True, config)
            errors.append(np.angle(z_i + 1j * z_q))
        self.assertGreater(abs(errors[0]), 2.0)
        self.assertLess(max(abs(error) for error in errors[-100:]), 0.05)

        # the rounded frequency term is idle for errors in [-2^(k2 - 1), 2^(k2 - 1)), so the
        # proportional term carries up to 2^(k2 - 1 - k1) units of the step either way
        expected = step * 65536 / (2 * np.pi)
        self.assertLessEqual(abs(state.nu - expected), (1 << (config.k2 - 1 - config.k1)) + 1)

    def test_frequency_term_rounds_to_nearest(self):
        # at phase 0, x_q of 8, 9, -8 and -9 gives zQ of 7, 8, -8 and -9 and errors of 56, 64, -64 and -72
        for x_q, nu in ((8, 0), (9, 1), (-8, 0), (-9, -1)):
            state = BranchState()
            state.step(0, x_q, True, TopConfig(k1=3, k2=7, out_shift=8))
            self.assertEqual(state.nu, nu)
        state = BranchState()
        state.step(0, 9, True, TopConfig(k1=3, k2=0, out_shift=8))
        self.assertEqual(state.nu, 64)

    def test_loop_reset_values(self):
        self.assertEqual(TOP_LOOP_RESET.loop_word(), 0x873)
        self.assertEqual(LaneConfig(0, steer_base=0, **LANE_LOOP_RESET).loop_word(), 0x4000)

    def test_loop_acquires_from_every_phase_at_reset_values(self):
        config = TOP_LOOP_RESET
        # without noise a loop started exactly at pi stays there, so the phases avoid it
        phases = 2 * np.pi * (np.arange(32) + 0.5) / 32
        state = BranchState()
        for pilot in range(1000):
            value = 256 * np.exp(1j * phases)
            z_i, _, _ = state.step(np.round(value.real).astype(np.int64), np.round(value.imag).astype(np.int64),
                                   True, config)
        self.assertGreater(z_i.min(), 0.95 * 256)

    def test_nearest_start_tag(self):
        self.assertEqual(nearest_start_tag(0, [255]), 255)
        self.assertEqual(nearest_start_tag(10, [9, 12]), 12)
        self.assertEqual(nearest_start_tag(10, [11, 10]), 10)
        self.assertEqual(nearest_start_tag(250, [3, 120]), 3)
        self.assertIsNone(nearest_start_tag(10, []))

    def test_tagged_order_checks(self):
        self.assertTrue(tagged_order_check(True, 20, 25, [20, 21], 100, 512, 168))
        self.assertFalse(tagged_order_check(False, 20, 25, [20, 21], 100, 512, 168))
        self.assertFalse(tagged_order_check(True, 25, 25, [20, 21], 100, 512, 168))
        self.assertFalse(tagged_order_check(True, 20, 25, [20, 22], 100, 512, 168))
        self.assertFalse(tagged_order_check(True, 20, 25, [20, 21], 600, 512, 384))

    def test_tagged_order_fanout(self):
        states = {0: "valid", 1: "none", 2: "valid", 3: "valid"}
        self.assertEqual(tagged_order_fanout(states), ([0, 2, 3], 0))
        self.assertEqual(tagged_order_fanout(states, refusing=[2]), ([0, 2, 3], 5))
        self.assertEqual(tagged_order_fanout(states, refusing=[0, 2, 3]), ([0, 2, 3], 3))
        self.assertEqual(tagged_order_fanout({0: "held", 1: "valid", 2: "cut"}), ([1], 0))

    def test_weight_follows_pilot_amplitude(self):
        config = TopConfig(k1=1, k2=6, out_shift=8)
        state = BranchState()
        for pilot in range(200):
            state.step(800, 0, True, config)
        self.assertEqual(state.weight, (800 * 2047) >> 11)

    def test_combining_gain(self):
        def data_snr(lanes):
            orders = Order(PEAK, PEAK_CODES)
            transmitter = Transmitter(5, lambda slot: orders)
            start = 3
            symbols = {}
            for lane in lanes:
                branch = Branch(offset=700 + 40 * lane, gain=0.5, frequency=(200 + 30) / float(1 << 24),
                                phase=0.5 * lane - 0.7, phase_line=700 + 40 * lane + SLOT_SAMPLES * start - 2,
                                noise=96.0, seed=[5, lane])
                samples_i, samples_q = branch.samples(transmitter, 700 + SLOT_SAMPLES * (start + 3) + 600)
                config = LaneConfig(200, 8, 12, 2, 0, 0x400000)
                result = run_lane(samples_i, samples_q, branch.slot_line, start, lambda slot: orders, config)
                symbols[lane] = result.symbols
            membership = [(lane, (start, 0), None) for lane in lanes]
            words, points = combine(symbols, membership, lambda slot: orders, start, start + 2,
                                    TopConfig(1, 6, 8))
            received = []
            sent = []
            for (last, tag, data), (slot, index) in zip(words, points):
                channel, symbol = orders.schedule[index]
                if slot == start or channel == 0:
                    continue
                value_i = ((data >> 16) ^ 0x8000) - 0x8000
                value_q = ((data & 0xFFFF) ^ 0x8000) - 0x8000
                received.append(value_i + 1j * value_q)
                sent.append(transmitter.data_symbol(slot, channel, symbol))
            received = np.array(received)
            sent = np.array(sent)
            scale = np.vdot(sent, received) / np.vdot(sent, sent)
            error = received - scale * sent
            return 10 * np.log10(abs(scale) ** 2 * np.mean(abs(sent) ** 2) / np.mean(abs(error) ** 2))

        one = data_snr([0])
        four = data_snr([0, 1, 2, 3])
        self.assertGreater(four - one, 4.5)


class SteerLoop(unittest.TestCase):
    def test_settings_of_the_run_are_stable(self):
        for magnitude in (256.0, 141.0):
            alpha_n, beta, damping, stable = loop_coefficients(2, 4, magnitude=magnitude)
            self.assertTrue(stable)
            self.assertGreater(damping, 0.5)

    def test_code_term_alone_never_settles(self):
        self.assertFalse(loop_coefficients(2, 31)[3])

    def test_fast_lane_pulled_in(self):
        residuals, errors, lost = closed_loop(50.0, 1.0, 0.2, slots=12)
        self.assertIsNone(lost)
        self.assertLess(np.abs(residuals[8:]).max(), 8.0)
        self.assertLess(np.abs(errors[8 * 128:]).max(), 0.1)

    def test_reversed_sign_runs_away(self):
        residuals, errors, lost = closed_loop(50.0, 1.0, 0.2, slots=8, sign=-1)
        self.assertGreater(residuals[-1], 200.0)


class Identification(unittest.TestCase):
    def test_release_reads_its_own_revision(self):
        self.assertEqual((TOP_ID, LANE_ID), IDENTIFICATION[RELEASE])
        # release 1.5 keeps release 1.4's lane
        for release, (top, lane) in IDENTIFICATION.items():
            if release != RELEASE:
                self.assertNotEqual(top, TOP_ID)
                self.assertEqual(lane == LANE_ID, release == "1.4")
        self.assertEqual((TOP_ID >> 8, LANE_ID >> 8), (0x53_4843, 0x4C_414E))
        self.assertEqual((TOP_ID & 0xFF, LANE_ID & 0xFF), (0x50, 0x40))


if __name__ == "__main__":
    unittest.main()
