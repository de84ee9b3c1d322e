#!/usr/bin/env python3
"""The tracker follows the specification's formula pilot by pilot, not the RTL
cycle by cycle, so its figures are statistics of the loop and are not
compared word for word with the bench.
"""
import argparse
import math
from multiprocessing import Pool

import numpy as np

from shc_model import CODE_I, CODE_Q, COSINE, SINE, SLOT_CHIPS, SLOT_SAMPLES, Order
from transmitter import SAMPLE_LIMIT, Transmitter

PEAK = Order.pack({0: 16, 1: 16, 2: 16, 3: 16})
PEAK_CODES = Order.pack_codes({1: 1, 2: 2, 3: 3})
PILOT_SF = 16
STEER_BASE = 0x400000
LOCK_THRESHOLD = 100
MISS_LIMIT = 16
TRACKER_DELAY = 17

# the four lanes of the steer_loop run: free-running offset, gain, code phase error at the start
LANES = [(50.0, 1.0, 0.2), (-50.0, 0.85, -0.2), (0.0, 0.7, 0.15), (50.0, 0.55, -0.15)]


class FrontEnd:
    """Sample clock and LO from one reference, pulled by the steering word."""

    def __init__(self, ppm, scale_log2=30, latency=256, lo_ratio=25, sign=1, steer_range=1 << 18):
        self.free_rate = 1.0 + ppm * 1e-6
        self.scale = sign * 2.0 ** -scale_log2
        self.latency = latency
        self.lo_ratio = lo_ratio
        self.steer_range = steer_range

    def rate(self, word):
        offset = max(-self.steer_range, min(self.steer_range, word - STEER_BASE))
        return self.free_rate * (1.0 + self.scale * offset)


def loop_coefficients(code_shift, freq_shift, magnitude=256.0, scale_log2=30, lo_ratio=25, sf=PILOT_SF):
    """Linear loop per pilot symbol: alpha * N, beta, damping and stability."""
    code_gain = 2 * sf * magnitude * 4 / math.pi
    freq_gain = 4 * math.pi * sf * lo_ratio * magnitude ** 2
    alpha_n = 2.0 ** -(scale_log2 + code_shift) * code_gain * sf
    beta = 2.0 ** -(scale_log2 + freq_shift) * freq_gain
    damping = beta / (2 * math.sqrt(alpha_n))
    stable = alpha_n > 0 and abs(1 - beta + alpha_n) < 1
    return alpha_n, beta, damping, stable


def closed_loop(ppm, gain, start_error, code_shift=2, freq_shift=4, slots=24, seed=1, latency=256,
                sign=1, scale_log2=30, lo_ratio=25, noise=48.0, carrier_word=1024, residual_word=40):
    """Residual ppm of every slot, code phase error of every pilot, and the pilot that lost lock."""
    order = Order(PEAK, PEAK_CODES)
    transmitter = Transmitter(seed, lambda slot: order)
    chips = np.concatenate([transmitter.slot_chips(slot) for slot in range(slots + 2)])
    lines = slots * SLOT_SAMPLES
    generator = np.random.default_rng(seed)
    noise_values = noise * (generator.standard_normal(lines) + 1j * generator.standard_normal(lines))
    front_end = FrontEnd(ppm, scale_log2, latency, lo_ratio, sign)
    carrier = (carrier_word + residual_word) / float(1 << 24)

    code_acc = 0
    freq_acc = 0
    previous = None
    misses = 0
    lost = None
    pending = []
    word = STEER_BASE
    time = 0.0
    early = [0, 0]
    late = [0, 0]
    prompt = [0, 0]
    rates = np.empty(lines)
    errors = []
    for line in range(lines):
        while pending and pending[0][0] <= line:
            word = pending.pop(0)[1]
        rate = front_end.rate(word)
        rates[line] = rate

        # sample of the waveform at this edge, through the LO of the same reference
        position = time / 2 + start_error
        index = int(math.floor(position))
        fraction = position - index
        value = (1 - fraction) * chips[index] + fraction * chips[index + 1]
        angle = 2 * math.pi * (carrier * time + lo_ratio * (time - line))
        value = gain * value * complex(math.cos(angle), math.sin(angle)) + noise_values[line]
        sample_i = max(-SAMPLE_LIMIT - 1, min(SAMPLE_LIMIT, int(round(value.real))))
        sample_q = max(-SAMPLE_LIMIT - 1, min(SAMPLE_LIMIT, int(round(value.imag))))

        # derotator, started two samples before line 0
        phase = ((line + 2) * carrier_word) % (1 << 24) >> 14
        y_i = (sample_i * int(COSINE[phase]) + sample_q * int(SINE[phase])) >> 10
        y_q = (sample_q * int(COSINE[phase]) - sample_i * int(SINE[phase])) >> 10

        # early, prompt and late sums of the pilot
        offset = line % SLOT_SAMPLES
        chip = offset >> 1
        if offset % 2 == 0:
            code_i = int(CODE_I[chip])
            code_q = int(CODE_Q[chip])
            prompt[0] += y_i * code_i + y_q * code_q
            prompt[1] += y_q * code_i - y_i * code_q
            if chip % PILOT_SF == 0:
                errors.append(position - line / 2)
        else:
            code_i = int(CODE_I[chip])
            code_q = int(CODE_Q[chip])
            late[0] += y_i * code_i + y_q * code_q
            late[1] += y_q * code_i - y_i * code_q
            next_chip = (chip + 1) % SLOT_CHIPS
            next_i = int(CODE_I[next_chip])
            next_q = int(CODE_Q[next_chip])
            early_i = y_i * next_i + y_q * next_q
            early_q = y_q * next_i - y_i * next_q
            if chip % PILOT_SF == PILOT_SF - 1:
                p_i = prompt[0] >> 4
                p_q = prompt[1] >> 4
                code_acc += abs(early[0]) + abs(early[1]) - abs(late[0]) - abs(late[1])
                if previous is not None:
                    freq_acc += previous[0] * p_q - previous[1] * p_i
                previous = (p_i, p_q)
                steer = (STEER_BASE + (code_acc >> code_shift) + (freq_acc >> freq_shift)) & 0xFFFFFF
                pending.append((line + TRACKER_DELAY + latency, steer))
                misses = misses + 1 if abs(p_i) + abs(p_q) < LOCK_THRESHOLD else 0
                if misses >= MISS_LIMIT and lost is None:
                    lost = len(errors)
                early = [early_i, early_q]
                late = [0, 0]
                prompt = [0, 0]
            else:
                early[0] += early_i
                early[1] += early_q
        time += 1.0 / rate

    residuals = (rates.reshape(slots, SLOT_SAMPLES).mean(axis=1) - 1.0) * 1e6
    return residuals, np.array(errors), lost


def lane_figures(arguments):
    settings, lane = arguments
    ppm, gain, start_error = LANES[lane]
    residuals, errors, lost = closed_loop(ppm, gain, start_error, **settings)
    return settings, lane, residuals, errors, lost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--slots", type=int, default=24)
    parser.add_argument("--settle", type=int, default=8)
    options = parser.parse_args()

    settings = [dict(code_shift=code_shift, freq_shift=freq_shift)
                for code_shift, freq_shift in ((0, 2), (1, 4), (2, 4), (3, 5), (4, 6), (8, 12))]
    settings += [dict(code_shift=2, freq_shift=4, latency=latency) for latency in (1024, 4096)]
    settings += [dict(code_shift=2, freq_shift=4, scale_log2=log2) for log2 in (29, 31)]
    settings += [dict(code_shift=2, freq_shift=4, sign=-1)]
    for entry in settings:
        entry["slots"] = options.slots
    jobs = [(entry, lane) for entry in settings for lane in range(len(LANES))]
    with Pool(options.jobs) as pool:
        results = pool.map(lane_figures, jobs)

    print(f"{'code':>4} {'freq':>4} {'latency':>7} {'scale':>5} {'sign':>4} {'alpha*N':>9} {'beta':>7} "
          f"{'damping':>7}  worst residual from slot {options.settle} (ppm), worst code phase error (chip)")
    for entry in settings:
        alpha_n, beta, damping, stable = loop_coefficients(
            entry["code_shift"], entry["freq_shift"], scale_log2=entry.get("scale_log2", 30))
        figures = []
        for settings_used, lane, residuals, errors, lost in results:
            if settings_used is not entry and settings_used != entry:
                continue
            worst = np.abs(residuals[options.settle:]).max()
            figures.append(f"{worst:7.2f} {np.abs(errors).max():6.3f}" + (" lost" if lost is not None else ""))
        print(f"{entry['code_shift']:4d} {entry['freq_shift']:4d} {entry.get('latency', 256):7d} "
              f"{-entry.get('scale_log2', 30):5d} {entry.get('sign', 1):4d} {alpha_n:9.2e} {beta:7.4f} "
              f"{damping:7.2f}{'' if stable else ' (unstable)'}  " + " | ".join(figures))


if __name__ == "__main__":
    main()
