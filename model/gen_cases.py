#!/usr/bin/env python3
import os
import sys
import zlib

import numpy as np

from shc_model import (COHERENCE_DEN, COHERENCE_NUM, COHERENCE_WEAK, COHERENCE_WINDOW, IDENTIFICATION, LANE_ID,
                       LANE_LOOP_RESET, SLOT_CHIPS, SLOT_SAMPLES, TOP_ID, TOP_LOOP_RESET, LaneConfig, LaneResult, Order,
                       TopConfig, channel_signs, combine, nearest_start_tag, run_lane, search_energies, tagged_order_check,
                       tagged_order_fanout)
from transmitter import SAMPLE_LIMIT, Branch, Transmitter

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

# defaults of every run
NOISE = 48.0
GAINS = [1.0, 0.85, 0.7, 0.55]
CARRIER_WORDS = [1024, -731, 455, -1310]
RESIDUAL_WORDS = [40, -55, 25, -70]
START_PHASES = [0.4, -0.7, 1.1, -0.2]
PPM_NONE = [0, 0, 0, 0]
LANE_CONFIG = dict(code_shift=8, freq_shift=12, sym_shift=2, lock_threshold=100, steer_base=0x400000)
TOP_CONFIG = TopConfig(k1=1, k2=6, out_shift=8)
SEARCH_THRESHOLD = 6000
SETUP_LINES = 1024
PADDING = 512
STEER_MARGIN = 200

# lines from a fanned-out START to the loss of lock that it must meet between its check and its write
FANOUT_LEAD = 22

# lanes off the code: the bound in pilots from the first pilot off the code to the loss of lock, the
# lines that the bench allows past that pilot, a front end's slip and a side-peak window's distance
LOSS_BOUND_PILOTS = 192
LOSS_MARGIN_LINES = 32
SLIP_LINES = 12
SIDE_WINDOW_OFFSET = 1024
SLIP_ORDER_THRESHOLD = 40

# steered front end: 2^-30 of the frequency a steering LSB, the word taken after 256 lane cycles,
# followed within 2^18 LSB of steer_base, and an LO at 25 times the sample clock from the same reference
STEER_SCALE_LOG2 = 30
STEER_LATENCY = 256
STEER_RANGE = 1 << 18
LO_RATIO = 25
STEER_LOOP = dict(LANE_CONFIG, code_shift=2, freq_shift=4)
LOOP_SLOTS = 20
SETTLE_SLOTS = 8

# window_edge: the first window after the start lies at most this far above 7/8 (8 * A - 7 * B), so that
# a sum B larger by 2 makes it weak, with a lock threshold below every pilot's magnitude
EDGE_MARGIN_MAX = 6
EDGE_THRESHOLD = 16

# window_tie: the windows of each lane's start slot, the sixth exactly at 7/8, tuned by the turn of its odd
# pilots and the scale of its first pilot
TIE_KINDS = ["strong", "weak", "strong", "weak", "weak", "tie", "strong"]
TIE_WINDOW = 5
TIE_PILOT = 80

# window_restart: lanes 2 and 3 run one slot that ends with two weak windows and 15 weak pairs, are disabled
# and start again; after the restart lane 2 begins with a strong window and lane 3 with a weak one
RESTART_LANES = (2, 3)
RESTART_FIRST_KINDS = ["strong"] * 5 + ["weak"] * 3
RESTART_KINDS = {2: ["strong", "weak", "weak"], 3: ["weak", "weak"]}


def lane_search_phases():
    # the lane's default, so the acquire run follows the RTL's setting
    path = os.path.join(os.path.dirname(__file__), "..", "rtl", "lane", "shc_lane.sv")
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["parameter", "int", "SEARCH_PHASES"]:
                return int(words[4])
    raise RuntimeError("SEARCH_PHASES not found in " + path)


SEARCH_PHASES = lane_search_phases()
SEARCH_START = 600

PEAK = Order.pack({0: 16, 1: 16, 2: 16, 3: 16})
PEAK_CODES = Order.pack_codes({1: 1, 2: 2, 3: 3})


class Case:
    """One bench run: branches, orders, starts and the expected outputs."""

    def __init__(self, name, first_slot, first_line, delays, order, codes, lanes=0xF,
                 ppm=PPM_NONE, setup_lines=SETUP_LINES, timing=0.0, noise=NOISE, data_gain=45.0):
        self.name = name
        self.seed = zlib.crc32(name.encode())
        self.first_slot = first_slot
        self.lanes = [lane for lane in range(4) if lanes >> lane & 1]
        self.lane_mask = lanes
        self.ppm = ppm
        self.setup_lines = setup_lines
        self.own_lines = 0
        self.lane_settings = dict(LANE_CONFIG)
        self.top_config = TOP_CONFIG
        self.timing = timing
        self.noise = noise
        self.data_gain = data_gain
        self.changes = [(-10 ** 6, Order(order, codes))]
        check_codes(self.changes[0][1])
        self.offsets = {lane: first_line + delays[lane] - SLOT_SAMPLES * first_slot
                        for lane in self.lanes}
        self.fade = {}
        self.slips = {}
        self.params = {}
        self.loose = []
        self.events = 0
        self.samples = None
        self.starts = {}
        self.stop_lines = {}
        self.early_runs = {}
        self.notes = []
        self.steer_limits = {}
        self.carrier_words = list(CARRIER_WORDS)
        self.residual_words = list(RESIDUAL_WORDS)
        self.gains = list(GAINS)
        self.phases = list(START_PHASES)

    # geometry

    def slot_line(self, lane, slot):
        return self.offsets[lane] + SLOT_SAMPLES * slot

    def slot_at(self, lane, line):
        return (line - self.offsets[lane]) // SLOT_SAMPLES

    def lagging_lane(self, lanes=None):
        lanes = self.lanes if lanes is None else lanes
        return max(lanes, key=lambda lane: self.offsets[lane])

    def first_slot_after(self, lane, line):
        slot = self.slot_at(lane, line)
        if self.slot_line(lane, slot) < line:
            slot += 1
        return slot

    def start_tag_for(self, lanes, line, margin=1500):
        """Earliest tag that is 4 ahead of every lane's current tag from line to line + margin."""
        return max(self.slot_at(lane, line + margin) for lane in lanes) + 4

    def lane_config(self, lane):
        return LaneConfig(self.carrier_words[lane], **self.lane_settings)

    # orders

    def order_at(self, slot):
        order = None
        for first, value in self.changes:
            if slot >= first:
                order = value
        return order

    def change_order(self, slot, order, codes):
        self.changes.append((slot, Order(order, codes)))
        check_codes(self.changes[-1][1])

    # signal

    def branch(self, lane, delay=0):
        start = self.starts.get(lane, self.first_slot)
        return Branch(
            offset=self.offsets[lane] + delay, gain=self.gains[lane],
            frequency=(self.carrier_words[lane] + self.residual_words[lane]) / float(1 << 24),
            phase=self.phases[lane], phase_line=self.slot_line(lane, start) - 2,
            noise=self.noise, seed=[self.seed, lane], timing=self.timing,
            fade_slot=self.fade.get(lane))

    def branches(self):
        return {lane: self.branch(lane) for lane in self.lanes}

    def generate_samples(self):
        transmitter = Transmitter(self.seed, self.order_at, data_gain=self.data_gain)
        branches = self.branches()
        self.sample_data = {lane: branches[lane].samples(transmitter, self.samples)
                            for lane in self.lanes}

        # a slipped front end: from the slip line on, the branch arrives that many lines later,
        # with the same carrier and noise
        for lane, (line, delay) in self.slips.items():
            early_i, early_q = self.sample_data[lane]
            late_i, late_q = self.branch(lane, delay).samples(transmitter, self.samples)
            self.sample_data[lane] = (np.concatenate([early_i[:line], late_i[line:]]),
                                      np.concatenate([early_q[:line], late_q[line:]]))

    def run_lanes(self):
        """Each lane from its start, after any earlier runs that a disable ended."""
        self.results = {}
        for lane, start in self.starts.items():
            samples_i, samples_q = self.sample_data[lane]
            slot_line = lambda slot, lane=lane: self.slot_line(lane, slot)
            config = self.lane_config(lane)
            pieces = []
            for first, stop in self.early_runs.get(lane, []):
                end_line = self.slot_line(lane, stop + 1) + 1
                pieces.append((run_lane(samples_i, samples_q, slot_line, first, self.order_at, config,
                                        end_line), end_line))
            end_line = self.stop_lines.get(lane, self.samples)
            pieces.append((run_lane(samples_i, samples_q, slot_line, start, self.order_at, config,
                                    end_line), end_line))
            self.results[lane] = join_runs(pieces, config.steer_base)

    # common keys

    def common_params(self, start_mask, start_slot, start_after, search=False):
        params = self.params
        params["lanes"] = self.lane_mask
        params["samples"] = self.samples
        for lane in range(4):
            params[f"lane{lane}_ppm_x10"] = self.ppm[lane]
        for lane in self.lanes:
            slot0 = self.first_slot_after(lane, self.setup_lines)
            params[f"lane{lane}_phase"] = self.offsets[lane] % SLOT_SAMPLES
            params[f"lane{lane}_slot0"] = self.slot_line(lane, slot0)
            params[f"lane{lane}_tag0"] = slot0 % 256
            params[f"lane{lane}_freq"] = self.carrier_words[lane]
            params[f"lane{lane}_thresh"] = SEARCH_THRESHOLD
        params["search"] = int(search)
        first = self.order_at(self.first_slot)
        params["order"] = first.word
        params["codes"] = first.codes
        params["slot_len"] = first.slot_len
        params["lane_loop"] = self.lane_config(0).loop_word()
        params["track"] = self.lane_settings["steer_base"]
        params["top_loop"] = self.top_config.loop_word()
        params["start_mask"] = start_mask
        params["start_tag"] = start_slot % 256
        params["start_after"] = start_after
        params["setup_lines"] = self.setup_lines
        params["own_lines"] = self.own_lines
        params["tready_percent"] = 100
        params["top_id"] = TOP_ID
        params["lane_id"] = LANE_ID

    def slot0_ready(self, lanes=None):
        lanes = self.lanes if lanes is None else lanes
        return max(self.slot_line(lane, self.first_slot_after(lane, self.setup_lines))
                   for lane in lanes) + 200

    # outputs

    def expect(self, membership, first_slot, last_slot):
        symbols = {lane: result.symbols for lane, result in self.results.items()}
        words, points = combine(symbols, membership, self.order_at, first_slot, last_slot,
                                self.top_config)
        self.words = words
        self.stream_slots = sum(last for last, _, _ in words)
        return words

    def end_line(self, lane, slot):
        """Line by which lane has presented every sample of slot."""
        return self.slot_line(lane, slot + 1) + 2

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            os.remove(os.path.join(folder, name))
        params = self.params
        params["stream_words"] = len(self.words)
        params["stream_slots"] = self.stream_slots
        params["loose_count"] = len(self.loose)
        for index, slot in enumerate(self.loose):
            params[f"loose{index}"] = slot % 256
        params["events"] = self.events
        for lane in self.lanes:
            samples_i, samples_q = self.sample_data[lane]
            with open(os.path.join(folder, f"lane{lane}.hex"), "w") as handle:
                for value_i, value_q in zip(samples_i, samples_q):
                    handle.write(f"{((int(value_i) & 0x3FF) << 10) | (int(value_q) & 0x3FF):05x}\n")
        with open(os.path.join(folder, "expect_stream.hex"), "w") as handle:
            for last, tag, data in self.words:
                handle.write(f"{(last << 40) | (tag << 32) | data:011x}\n")
        for lane, result in self.results.items():
            limit = self.steer_limits.get(lane)
            count = sum(1 for line in result.steer_lines if limit is None or line <= limit)
            params[f"lane{lane}_steer_min"] = count
            with open(os.path.join(folder, f"expect_steer{lane}.hex"), "w") as handle:
                for value in result.steer:
                    handle.write(f"{value:06x}\n")
            with open(os.path.join(folder, f"expect_sym{lane}.hex"), "w") as handle:
                for word in result.words():
                    handle.write(f"{word:08x}\n")
        with open(os.path.join(folder, "params.txt"), "w") as handle:
            for key, value in params.items():
                handle.write(f"{key} {int(value)}\n")
        return folder


def join_runs(pieces, steer_base):
    """One lane's runs, each with the line at which it stopped; in between, steer rests at steer_base."""
    if len(pieces) == 1:
        return pieces[0][0]
    result = LaneResult()
    result.steer = []
    result.steer_lines = []
    for number, (piece, stop_line) in enumerate(pieces):
        result.symbols.update(piece.symbols)
        steer = list(zip(piece.steer, piece.steer_lines))
        if number < len(pieces) - 1:
            steer.append((steer_base, stop_line))
        for value, line in steer:
            if not result.steer or value != result.steer[-1]:
                result.steer.append(value)
                result.steer_lines.append(line)
        result.lock_lost = piece.lock_lost
        result.last_slot = piece.last_slot
    return result


def check_codes(order):
    """Every pair of channels must be orthogonal over each symbol of the shorter code."""
    for first in order.channels:
        for second in order.channels:
            if first[0] >= second[0]:
                continue
            length = max(first[1], second[1])
            short = min(first[1], second[1])
            signs_first = np.tile(channel_signs(first[2], first[3]), length // first[1])
            signs_second = np.tile(channel_signs(second[2], second[3]), length // second[1])
            products = (signs_first * signs_second).reshape(-1, short).sum(axis=1)
            if products.any():
                raise ValueError(f"channels {first[0]} and {second[0]} are not orthogonal")


def check_rules(case):
    """Tags named by the bench's commands must be 4 to 127 ahead while they are sent."""
    params = case.params
    commands = [(params["start_mask"], params["start_tag"], params["start_after"])]
    for index in range(params.get("join_count", 0)):
        commands.append((params[f"join{index}_mask"], params[f"join{index}_tag"],
                         params[f"join{index}_after"]))
    if "restart_tag" in params:
        commands.append((params["restart_mask"], params["restart_tag"], params["restart_after"]))
    if "act_tag" in params:
        commands.append((case.lane_mask, params["act_tag"], params["act_after"]))
    if "raise_tag" in params:
        commands.append((case.lane_mask, params["raise_tag"], params["raise_after"]))
    for mask, tag, line in commands:
        for lane in case.lanes:
            if not mask >> lane & 1:
                continue
            if params[f"lane{lane}_slot0"] > line:
                raise RuntimeError(f"{case.name}: lane {lane} has no tag at line {line}")
            for moment in (line, line + 1500):
                ahead = (tag - case.slot_at(lane, moment)) % 256
                if not 4 <= ahead <= 127:
                    raise RuntimeError(f"{case.name}: tag {tag} is {ahead} ahead of lane {lane}")

    # a lane's own ENABLE needs 2 slots, and the bench's commands take at most 300 lines
    for index in range(params.get("enable_count", 0)):
        lane = params[f"enable{index}_lane"]
        line = params[f"enable{index}_after"]
        value = params[f"enable{index}_value"]
        if value & 0x100:
            for moment in (line, line + 300):
                ahead = (value - case.slot_at(lane, moment)) % 256
                if not 2 <= ahead <= 127:
                    raise RuntimeError(f"{case.name}: ENABLE tag {value & 255} is {ahead} ahead of lane {lane}")
        if case.slot_at(lane, line) != case.slot_at(lane, line + 300):
            raise RuntimeError(f"{case.name}: ENABLE of lane {lane} at line {line} too near a slot boundary")
    for lane in case.lanes:
        if params[f"lane{lane}_slot0"] < case.setup_lines:
            raise RuntimeError(f"{case.name}: lane {lane} slot0 before setup_lines")


class SteeredCase(Case):
    """A run whose lane clocks follow the design's own steering words.

    The bench samples the transmitted chips at the times that its front-end
    model gives, so the files hold the chips, not the samples, and the stream
    is checked in tags and lengths only.
    """

    def setup(self, starts, start_errors, last):
        self.starts = starts
        self.start_errors = start_errors
        self.last_slot = last
        lagging = self.lagging_lane()
        self.samples = self.end_line(lagging, last + 2) + PADDING
        transmitter = Transmitter(self.seed, self.order_at, data_gain=self.data_gain)
        self.chips = np.concatenate([transmitter.slot_chips(slot)
                                     for slot in range(self.first_slot, last + 4)])
        largest = max(np.abs(self.chips.real).max(), np.abs(self.chips.imag).max())
        if largest > SAMPLE_LIMIT:
            raise RuntimeError(f"{self.name}: chip value {largest} does not fit the chip file")
        first = min(starts.values())
        self.words = []
        for slot in range(first, last + 1):
            length = self.order_at(slot).slot_len
            self.words += [(int(index == length - 1), slot % 256, 0) for index in range(length)]
        self.stream_slots = last - first + 1
        self.loose = list(range(first, last + 1))

    def front_end_params(self):
        params = self.params
        params["steered"] = 1
        params["steer_scale_log2"] = STEER_SCALE_LOG2
        params["steer_latency"] = STEER_LATENCY
        params["steer_range"] = STEER_RANGE
        params["lo_ratio"] = LO_RATIO
        params["noise"] = int(self.noise)
        params["noise_seed"] = self.seed & 0x7FFFFFFF
        params["chip_count"] = len(self.chips)
        params["loop_slots"] = LOOP_SLOTS
        params["settle_slots"] = SETTLE_SLOTS
        params["ppm_bound_x10"] = 80
        params["code_bound_x1000"] = 300
        params["settled_code_bound_x1000"] = 100
        for lane in self.lanes:
            if params[f"lane{lane}_tag0"] != self.first_slot % 256:
                raise RuntimeError(f"{self.name}: lane {lane} takes its first tag after the chip file's first slot")
            rate = 1.0 + self.ppm[lane] * 1e-7
            first_line = self.slot_line(lane, self.first_slot)
            start_line = self.slot_line(lane, self.starts[lane])
            chip0 = (start_line - first_line) / 2.0 + self.start_errors[lane] - start_line / (2.0 * rate)
            params[f"lane{lane}_x0"] = round(chip0 * (1 << 20))
            params[f"lane{lane}_start_line"] = start_line
            params[f"lane{lane}_carrier"] = CARRIER_WORDS[lane] + RESIDUAL_WORDS[lane]
            params[f"lane{lane}_phase0"] = round(START_PHASES[lane] / (2 * np.pi) * 65536)
            params[f"lane{lane}_gain"] = round(GAINS[lane] * 1000)

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            os.remove(os.path.join(folder, name))
        params = self.params
        params["stream_words"] = len(self.words)
        params["stream_slots"] = self.stream_slots
        params["loose_count"] = len(self.loose)
        for index, slot in enumerate(self.loose):
            params[f"loose{index}"] = slot % 256
        params["events"] = self.events
        with open(os.path.join(folder, "chips.hex"), "w") as handle:
            for value in self.chips:
                handle.write(f"{((int(value.real) & 0x3FF) << 10) | (int(value.imag) & 0x3FF):05x}\n")
        with open(os.path.join(folder, "expect_stream.hex"), "w") as handle:
            for last, tag, data in self.words:
                handle.write(f"{(last << 40) | (tag << 32) | data:011x}\n")
        with open(os.path.join(folder, "params.txt"), "w") as handle:
            for key, value in params.items():
                handle.write(f"{key} {int(value)}\n")
        return folder


def event_bit(lane, cause):
    return 1 << (5 * lane + cause)


# runs

def finish(case, membership, first, last, end_lane, steer_limits=None, min_samples=0, rerun=None,
           lost_lane=None):
    """Samples up to the end of slot last on end_lane, lanes, stream and steering.

    rerun(case) may replace lane results before the stream is combined.
    lost_lane leaves the combination in the slot in which it loses lock, which is loose.
    """
    case.samples = max(case.end_line(end_lane, last) + PADDING, min_samples)
    case.generate_samples()
    case.run_lanes()
    if rerun is not None:
        rerun(case)
    if lost_lane is not None:
        lost = case.results[lost_lane].lock_lost
        if lost is None:
            raise RuntimeError(f"{case.name}: lane {lost_lane} keeps lock")
        membership.append((lost_lane, (case.starts[lost_lane], 0), (lost[0], 0)))
        case.loose.append(lost[0])
    case.expect(membership, first, last)
    limit = case.end_line(end_lane, last) - STEER_MARGIN
    case.steer_limits = {lane: limit for lane in case.results}
    for lane, line in (steer_limits or {}).items():
        case.steer_limits[lane] = min(limit, line)


def simple_start(case, mask=0xF):
    lanes = [lane for lane in case.lanes if mask >> lane & 1]
    start_after = case.slot0_ready()
    start = case.start_tag_for(lanes, start_after)
    case.starts = {lane: start for lane in lanes}
    return start_after, start


def run_workload():
    case = Case("workload", first_slot=250, first_line=1100, delays=[0, 40, 96, 150],
                order=PEAK, codes=PEAK_CODES)
    start_after, start = simple_start(case)
    last = start + 5
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xF, start, start_after)
    case.params["figure_tag"] = (start + 1) % 256
    case.params["figure_slots"] = 4
    return case


def run_light(name="light"):
    """The workload's timing with the pilot channel alone at SF 256, the
    lightest order, for the power of a light load."""
    case = Case("light", first_slot=250, first_line=1100, delays=[0, 40, 96, 150],
                order=Order.pack({0: 256}), codes=0)
    start_after, start = simple_start(case)
    last = start + 5
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xF, start, start_after)
    case.name = name
    return case


def run_light_1_3():
    """The light case with release 1.3's identification, whose layouts it
    measures for comparison."""
    case = run_light("light_1_3")
    case.params["top_id"], case.params["lane_id"] = IDENTIFICATION["1.3"]
    return case


def run_ppm_delay():
    case = Case("ppm_delay", first_slot=40, first_line=1250, delays=[0, 100, 4036, 8000],
                order=PEAK, codes=PEAK_CODES, ppm=[500, -500, 215, -387])
    start_after, start = simple_start(case)
    last = start + 2
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xF, start, start_after)
    return case


def acquire_peaks(phases):
    """Four peaks in different dwells, each with h - 2 .. h + 2 inside its own dwell.

    The offsets within the dwells differ, so that different correlators of the bank carry the peaks.
    """
    dwells = -(-256 // phases)
    chosen = []
    for dwell, offset in zip((0, dwells // 3, (2 * dwells) // 3, dwells - 1), (8, 12, 3, 13)):
        low = dwell * phases + 3
        high = min(dwell * phases + phases - 3, 253)
        chosen.append(max(low, min(high, dwell * phases + offset)))
    return chosen


def run_acquire():
    order = Order.pack({0: 32, 1: 64, 2: 128})
    codes = Order.pack_codes({1: 5, 2: 7})
    dwells = -(-256 // SEARCH_PHASES)

    # two blocks a dwell on three lanes, so that a dwell's blocks are summed
    blocks = [2, 2, 1, 2]
    search_lines = SEARCH_START + dwells * (512 * max(blocks) + 64)
    setup_lines = search_lines + 600
    case = Case("acquire", first_slot=70, first_line=setup_lines + 80, delays=[0, 60, 140, 230],
                order=order, codes=codes, setup_lines=setup_lines, timing=-0.25, noise=24.0,
                data_gain=24.0)
    start_after, start = simple_start(case)
    last = start + 1
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xF, start, start_after, search=True)
    case.params["search_phases"] = SEARCH_PHASES
    for lane, peak in zip(case.lanes, acquire_peaks(SEARCH_PHASES)):
        phase = case.offsets[lane] % SLOT_SAMPLES
        window = (phase - peak) % SLOT_SAMPLES
        samples_i, samples_q = case.sample_data[lane]
        neighbour_ratio, lowest_peak, highest_far = search_margin(
            samples_i, samples_q, window, lane, peak, setup_lines)
        if neighbour_ratio < 1.3 or lowest_peak < 1.5 * highest_far:
            raise RuntimeError(f"acquire lane {lane}: peak {lowest_peak}, ratio {neighbour_ratio:.2f}, "
                               f"far {highest_far}")
        case.params[f"lane{lane}_win"] = window
        case.params[f"lane{lane}_nnc"] = blocks[lane]
        case.params[f"lane{lane}_peak"] = peak
        case.params[f"lane{lane}_thresh"] = 3 * blocks[lane] * lowest_peak // 4
        case.notes.append(f"lane {lane} peak {peak} over {blocks[lane]} blocks: energy at least {lowest_peak} "
                          f"a block, {neighbour_ratio:.2f} times its neighbours, others at most {highest_far}")
    return case


def search_margin(samples_i, samples_q, window, lane, peak, last_line):
    """Worst cases over block positions every 16 lines.

    The neighbours h - 2 .. h + 2 lie in the peak's dwell and share its
    blocks, so they are compared block by block; every other hypothesis is
    compared with the peak's lowest energy.
    """
    neighbour_ratio = None
    lowest_peak = None
    highest_far = 0
    near = [peak + offset for offset in (-2, -1, 1, 2)]
    for block_start in range(200, last_line - 512, 16):
        energies = search_energies(samples_i, samples_q, window, CARRIER_WORDS[lane], block_start)
        ratio = energies[peak] / max(1, int(energies[near].max()))
        far = np.delete(energies, [peak] + near)
        neighbour_ratio = ratio if neighbour_ratio is None else min(neighbour_ratio, ratio)
        lowest_peak = energies[peak] if lowest_peak is None else min(lowest_peak, energies[peak])
        highest_far = max(highest_far, int(far.max()))
    return neighbour_ratio, int(lowest_peak), highest_far


def run_config():
    case = Case("config", first_slot=0, first_line=4200, delays=[0, 30, 70, 110],
                order=0x0001, codes=0, setup_lines=4096)
    case.own_lines = case.setup_lines - 1024
    start_after, start = simple_start(case)
    last = start
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xF, start, start_after)
    return case


def run_reset_core():
    order = Order.pack({0: 16, 1: 32})
    codes = Order.pack_codes({1: 3})
    case = Case("reset_core", first_slot=10, first_line=1100, delays=[0, 60, 130, 210],
                order=order, codes=codes)
    start_after, start = simple_start(case)
    lagging = case.lagging_lane()
    reset_line = case.slot_line(lagging, start + 1) + 200

    # lane 3 fades from the slot of the reset and loses lock while the START after the reset
    # has checked it but not yet enabled it, so that lanes 0 to 2 take the START and lane 3 refuses
    fade = start + 1
    case.fade = {3: fade}
    case.starts = {lane: start for lane in case.lanes}
    # the noise depends on the file length, so the length is fixed before the loss of lock is found
    case.samples = case.end_line(lagging, start + 6) + PADDING
    case.generate_samples()
    samples_i, samples_q = case.sample_data[3]
    probe = run_lane(samples_i, samples_q, lambda slot: case.slot_line(3, slot), start, case.order_at,
                     case.lane_config(3))
    lost_line = probe.lock_lost[2]
    if lost_line < reset_line + 250:
        raise RuntimeError(f"reset_core: lane 3 loses lock at line {lost_line}, too near the core reset")
    restart_after = lost_line - FANOUT_LEAD
    restart = case.start_tag_for(case.lanes, restart_after)
    taken = [0, 1, 2]

    # lane 3 locks again, with a lock threshold that noise meets, and joins one slot later;
    # lanes 0 to 2 then leave by STOP in the middle of the restart slot
    relock_after = lost_line + 600
    relock_slot = case.first_slot_after(3, relock_after + 400)
    join_after = case.slot_line(3, relock_slot) + 200
    join = restart + 1
    if join < case.start_tag_for([3], join_after):
        raise RuntimeError("reset_core: join tag too early")
    stop_line = case.slot_line(case.lagging_lane(taken), restart) + SLOT_SAMPLES // 2
    last = join
    membership = [(lane, (start, 0), (start + 1, 0)) for lane in case.lanes]
    membership += [(lane, (restart, 0), (restart + 1, 0)) for lane in taken]
    membership.append((3, (join, 0), None))

    # lane 3's first run ends at its loss of lock, its second one tracks noise;
    # lock_mode 1 leaves only the threshold test, which noise meets at 1, since
    # the coherence test would end the second run as well
    weak_config = LaneConfig(CARRIER_WORDS[3], **dict(LANE_CONFIG, lock_threshold=1, lock_mode=1))

    def rerun_lane3(case):
        slot_line = lambda slot: case.slot_line(3, slot)
        samples_i, samples_q = case.sample_data[3]
        first_run = case.results[3]
        second_run = run_lane(samples_i, samples_q, slot_line, join, case.order_at, weak_config)
        if first_run.lock_lost is None or first_run.lock_lost[2] != lost_line:
            raise RuntimeError(f"reset_core: lane 3 lock loss {first_run.lock_lost}, expected line {lost_line}")
        if second_run.lock_lost is not None:
            raise RuntimeError(f"reset_core: lane 3 loses lock again at {second_run.lock_lost}")
        case.results[3] = join_runs([(first_run, lost_line), (second_run, case.samples)],
                                    LANE_CONFIG["steer_base"])

    samples = case.samples
    finish(case, membership, start, last, lagging, min_samples=samples, rerun=rerun_lane3)
    if case.samples != samples:
        raise RuntimeError("reset_core: the stream runs past the fixed file length")
    case.notes.append(f"lane 3 loses lock at line {lost_line}, START sent at line {restart_after}")

    # lane 3 is read at the last line of its join slot, which it tracks on noise; with lock_mode 0 the
    # coherence test would have ended its lock well before that line
    hold_line = case.slot_line(3, join + 1) - 1
    coherent_config = LaneConfig(CARRIER_WORDS[3], **dict(LANE_CONFIG, lock_threshold=1))
    coherent = run_lane(*case.sample_data[3], lambda slot: case.slot_line(3, slot), join, case.order_at,
                        coherent_config)
    if coherent.lock_lost is None or coherent.lock_lost[2] + LOSS_MARGIN_LINES > hold_line:
        raise RuntimeError(f"reset_core: with lock_mode 0 lane 3 loses lock at {coherent.lock_lost}, "
                           f"not before line {hold_line}")
    case.notes.append(f"lane 3 tracks noise from line {case.slot_line(3, join)}; with lock_mode 0 it would lose lock "
                      f"at line {coherent.lock_lost[2]}, and it is read at line {hold_line}")

    case.common_params(0xF, start, start_after)
    case.params["core_reset_line"] = reset_line
    case.params["core_reset_cycles"] = 40
    case.params["restart_mask"] = 0xF
    case.params["restart_tag"] = restart % 256
    case.params["restart_after"] = restart_after
    case.params["restart_taken"] = sum(1 << lane for lane in taken)
    case.params["relock_lane"] = 3
    case.params["relock_after"] = relock_after
    case.params["relock_loop"] = weak_config.loop_word()
    case.params["relock_slot"] = case.slot_line(3, relock_slot)
    case.params["relock_tag"] = relock_slot % 256
    case.params["join_count"] = 1
    case.params["join0_mask"] = 0x8
    case.params["join0_tag"] = join % 256
    case.params["join0_after"] = join_after
    case.params["stop_count"] = 1
    case.params["stop0_mask"] = 0x7
    case.params["stop0_after"] = stop_line
    case.params["partial_tag"] = restart % 256
    case.params["hold_line"] = hold_line
    case.params["hold_loss_line"] = coherent.lock_lost[2]
    return case


def run_reset_lane():
    case = Case("reset_lane", first_slot=120, first_line=1100, delays=[0, 90, 170, 260],
                order=PEAK, codes=PEAK_CODES)
    start_after, start = simple_start(case)
    # resets in the middle of combining slots, timed on the lagging active lane
    resets = [(1, start + 1, 0.25, 12), (3, start + 1, 0.75, 20), (2, start + 3, 0.5, 12),
              (0, start + 5, 0.1, 30)]
    active = list(case.lanes)
    lines = {}
    for lane, slot, fraction, cycles in resets:
        lagging = case.lagging_lane(active)
        lines[lane] = case.slot_line(lagging, slot) + int(fraction * SLOT_SAMPLES)
        active.remove(lane)
    case.stop_lines = dict(lines)
    membership = [(lane, (start, 0), (slot, 0)) for lane, slot, _, _ in resets]
    last = start + 4
    case.loose = [start + 1, start + 3]
    finish(case, membership, start, last, 0,
           steer_limits={lane: lines[lane] - STEER_MARGIN for lane in lines},
           min_samples=lines[0] + PADDING)

    # lane 0's reset cuts the last slot; its words up to the cut are expected as well
    cut = start + 5
    order = case.order_at(cut)
    first = case.slot_line(0, cut)
    kept = sum(1 for last_chip in order.last_chips if first + 2 * last_chip + 1 < lines[0])
    samples_i, samples_q = case.sample_data[0]
    padding = np.zeros(case.slot_line(0, cut + 1) + 2 - len(samples_i), dtype=np.int64)
    tail = run_lane(np.concatenate([samples_i, padding]), np.concatenate([samples_q, padding]),
                    lambda slot: case.slot_line(0, slot), start, case.order_at, case.lane_config(0))
    values_i, values_q = tail.symbols[cut]
    if len(values_i) < kept:
        raise RuntimeError(f"reset_lane: lane 0 lost lock before its reset in slot {cut}")
    symbols = {lane: dict(result.symbols) for lane, result in case.results.items()}
    fill = order.slot_len - len(values_i)
    symbols[0][cut] = (np.pad(values_i, (0, fill)), np.pad(values_q, (0, fill)))
    membership[-1] = (0, (start, 0), None)
    words, _ = combine(symbols, membership, case.order_at, start, cut, case.top_config)
    case.words = words[:len(words) - order.slot_len + kept]
    _, tag, data = case.words[-1]
    case.words[-1] = (1, tag, data)
    case.results[0].symbols[cut] = (values_i[:kept], values_q[:kept])
    case.notes.append(f"lane 0 reset after {kept} symbols of slot {cut % 256}")

    case.common_params(0xF, start, start_after)
    case.params["partial_tag"] = cut % 256
    case.params["reset_count"] = len(resets)
    for index, (lane, slot, fraction, cycles) in enumerate(resets):
        case.params[f"reset{index}_lane"] = lane
        case.params[f"reset{index}_line"] = lines[lane]
        case.params[f"reset{index}_cycles"] = cycles
        case.events |= event_bit(lane, 0)
    return case


def run_reset_min():
    order = Order.pack({0: 32, 3: 16})
    codes = Order.pack_codes({3: 5})
    case = Case("reset_min", first_slot=200, first_line=8300, delays=[0, 20, 50, 80],
                order=order, codes=codes, setup_lines=8192)
    case.own_lines = case.setup_lines - 1024

    # smaller shifts than the defaults, so that this run saturates symbols and output
    case.lane_settings["sym_shift"] = 1
    case.top_config = TopConfig(k1=1, k2=6, out_shift=7)
    start_after, start = simple_start(case)
    last = start + 1
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xF, start, start_after)
    return case


def run_backpressure():
    case = Case("backpressure", first_slot=30, first_line=1100, delays=[0, 4046, 4080, 4120],
                order=PEAK, codes=PEAK_CODES)
    start_after, start = simple_start(case)
    # with tready low from the start both slot buffers are full at (start + 2, 0);
    # lane 0 then overflows near (start + 4, 0) and leaves there
    release = case.slot_line(0, start + 4) + 1500
    last = start + 5
    membership = [(0, (start, 0), (start + 4, 0))]
    membership += [(lane, (start, 0), None) for lane in (1, 2, 3)]
    case.loose = [start + 4]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xF, start, start_after)
    case.params["tready_percent"] = 50
    case.params["tready_release_line"] = release
    case.params["overflow_lane"] = 0
    case.events = event_bit(0, 2)
    return case


def run_reconfig():
    case = Case("reconfig", first_slot=160, first_line=1250, delays=[0, 100, 4036, 8000],
                order=PEAK, codes=PEAK_CODES)
    start_after, start = simple_start(case)
    act_after = start_after + 300
    activation = case.start_tag_for(case.lanes, act_after)
    if activation <= start:
        activation = start + 1
    new_order = Order.pack({0: 64, 1: 16, 2: 256})
    new_codes = Order.pack_codes({1: 2, 2: 100})
    case.change_order(activation, new_order, new_codes)
    last = activation + 1
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xF, start, start_after)
    case.params["late_tag"] = start % 256
    case.params["act_order"] = new_order
    case.params["act_codes"] = new_codes
    case.params["act_tag"] = activation % 256
    case.params["act_after"] = act_after
    case.params["act_slot_len"] = case.order_at(activation).slot_len

    # lane orders and pending bits read in the middle of the slot before the activation on
    # the leading and on the lagging lane, and in the middle of the activation slot on the leading lane
    probes = [case.slot_line(0, activation - 1), case.slot_line(case.lagging_lane(), activation - 1),
              case.slot_line(0, activation)]
    case.params["probe_count"] = len(probes)
    for index, line in enumerate(probes):
        case.params[f"probe{index}_after"] = line + SLOT_SAMPLES // 2

    # a rate increase once the top has switched, which the present delay must refuse
    raise_order = Order(Order.pack({0: 16, 1: 16, 2: 16}), 0)
    lagging = case.lagging_lane()
    raise_after = case.slot_line(lagging, activation) + 700
    new_length = case.order_at(activation).slot_len
    held_lines = case.slot_line(lagging, activation) - case.slot_line(0, activation)
    held_words = held_lines * new_length // SLOT_SAMPLES
    if (-(-held_words // new_length) + 1) * raise_order.slot_len <= 1008:
        raise RuntimeError("reconfig: the raise would fit the buffer")
    if 2 * raise_order.slot_len > 1008:
        raise RuntimeError("reconfig: the raise would not fit even without delay")
    case.params["raise_order"] = raise_order.word
    case.params["raise_tag"] = (max(case.slot_at(lane, raise_after + 1500) for lane in case.lanes) + 4) % 256
    case.params["raise_after"] = raise_after
    return case


def run_join():
    # 416 symbols a slot, so that the three slots that lane 3 is discarded for exceed the buffer
    order = Order.pack({0: 16, 1: 16, 2: 64, 3: 16})
    codes = Order.pack_codes({1: 1, 2: 9, 3: 3})
    case = Case("join", first_slot=90, first_line=1100, delays=[0, 50, 120, 200],
                order=order, codes=codes)
    first_ready = max(case.slot_line(lane, case.first_slot_after(lane, case.setup_lines))
                      for lane in (0, 1, 3)) + 200
    start = case.start_tag_for((0, 1, 3), first_ready)
    lock_line = case.slot_line(2, case.first_slot) + 1700
    lane2_slot0 = case.first_slot_after(2, lock_line + 300)
    join_after = case.slot_line(2, lane2_slot0) + 200
    join = start + 3
    if join < case.start_tag_for((2, 3), join_after):
        raise RuntimeError("join tag too early")

    # lane 2 runs one slot on its own ENABLE while it waits to join, and restarts at the join tag
    early = lane2_slot0 + 2
    enables = [(case.slot_line(2, lane2_slot0) + 60, 0x100 | early % 256),
               (case.slot_line(2, early) + 1500, 0x000),
               (case.slot_line(2, early + 1) + 500, 0x100 | join % 256)]
    case.early_runs = {2: [(early, early)]}
    case.starts = {0: start, 1: start, 3: start, 2: join}
    last = join + 1
    membership = [(0, (start, 0), None), (1, (start, 0), None),
                  (2, (join, 0), None), (3, (join, 0), None)]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xB, start, first_ready)
    case.params["lane2_slot0"] = case.slot_line(2, lane2_slot0)
    case.params["lane2_tag0"] = lane2_slot0 % 256
    case.params["lane2_lock_line"] = lock_line
    case.params["stop_count"] = 1
    case.params["stop0_mask"] = 0x8
    case.params["stop0_after"] = first_ready + 100
    case.params["enable_count"] = len(enables)
    for index, (line, value) in enumerate(enables):
        case.params[f"enable{index}_lane"] = 2
        case.params[f"enable{index}_after"] = line
        case.params[f"enable{index}_value"] = value
    case.params["join_count"] = 1
    case.params["join0_mask"] = 0xC
    case.params["join0_tag"] = join % 256
    case.params["join0_after"] = join_after

    # past the files, lanes 0 to 2 join one slot apart and each loses lock in its first slot
    case.params["late_joins"] = 3
    return case


def run_fade():
    case = Case("fade", first_slot=180, first_line=1250, delays=[0, 100, 4036, 8000],
                order=PEAK, codes=PEAK_CODES)
    start_after, start = simple_start(case)
    fade_slot = start + 1
    case.fade = {3: fade_slot}
    reset_line = case.slot_line(2, start + 3) + SLOT_SAMPLES // 2
    case.stop_lines = {2: reset_line}
    last = start + 4
    membership = [(0, (start, 0), None), (1, (start, 0), None),
                  (2, (start, 0), (start + 3, 0)), (3, (start, 0), (start + 1, 0))]
    case.loose = [start + 1, start + 3]
    finish(case, membership, start, last, 1,
           steer_limits={2: reset_line - STEER_MARGIN})
    lost = case.results[3].lock_lost
    if lost is None or lost[0] != fade_slot:
        raise RuntimeError(f"fade: lane 3 lock loss {lost}")
    case.notes.append(f"lane 3 loses lock at chip {lost[1]} of slot {fade_slot % 256}, line {lost[2]}")
    case.common_params(0xF, start, start_after)
    case.params["fade_lane"] = 3
    case.params["fade_tag"] = fade_slot % 256
    case.params["reset_count"] = 1
    case.params["reset0_lane"] = 2
    case.params["reset0_line"] = reset_line
    case.params["reset0_cycles"] = 12
    case.events = event_bit(3, 1) | event_bit(2, 0)
    return case


def run_steer_loop():
    case = SteeredCase("steer_loop", first_slot=60, first_line=1250, delays=[0, 60, 130, 210],
                       order=PEAK, codes=PEAK_CODES, ppm=[500, -500, 0, 500])
    case.lane_settings = dict(STEER_LOOP)
    start_after, start = simple_start(case)

    # code phase errors at the first sample of the start slot, within the search's quarter chip
    errors = {0: 0.2, 1: -0.2, 2: 0.15, 3: -0.15}
    case.setup({lane: start for lane in case.lanes}, errors, start + LOOP_SLOTS - 1)
    case.common_params(0xF, start, start_after)
    case.front_end_params()
    return case


class EdgeCase(Case):
    """Noise-free pilot alone, with the pilot symbols of chosen slots of each lane scaled and turned."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.factors = {}

    def branch(self, lane, delay=0):
        branch = super().branch(lane, delay)
        branch.factors = self.factors.get(lane, {})
        return branch


def edge_factors(angle, scale):
    """Pilots 0 to 16 alternate between 0 and angle, pilot 0 scaled (the first window), 17 to 48 between
    0 and pi (two weak windows), and the rest are not turned (strong windows)."""
    turns = np.zeros(SLOT_CHIPS // 16)
    turns[1:17:2] = angle
    turns[17:49:2] = np.pi
    factors = np.exp(1j * turns)
    factors[0] *= scale
    return factors


def edge_margin(case, lane, angle, scale=1.0):
    """8 * A - 7 * B of the lane's first window after its start."""
    case.factors[lane] = {case.starts[lane]: edge_factors(angle, scale)}
    transmitter = Transmitter(case.seed, case.order_at, data_gain=case.data_gain)
    start = case.starts[lane]
    lines = case.slot_line(lane, start + 1) + 2
    samples_i, samples_q = case.branch(lane).samples(transmitter, lines)
    result = run_lane(samples_i, samples_q, lambda slot: case.slot_line(lane, slot), start, case.order_at,
                      case.lane_config(lane), lines)
    pair_sum, single_sum, _ = result.windows[0]
    return COHERENCE_DEN * pair_sum - COHERENCE_NUM * single_sum


def edge_setting(case, lane):
    """A turn that brings the first window near 7/8, then a scale of pilot 0 that leaves it at most
    EDGE_MARGIN_MAX above."""
    low, high = np.radians(15.0), np.radians(85.0)
    if not edge_margin(case, lane, low) > 0 > edge_margin(case, lane, high):
        raise RuntimeError(f"window_edge: lane {lane} has no tie between the bracketing turns")
    for _ in range(40):
        middle = (low + high) / 2.0
        if edge_margin(case, lane, middle) > 0:
            low = middle
        else:
            high = middle
    for step in range(400):
        scale = 1.0 - 0.001 * step
        margin = edge_margin(case, lane, low, scale)
        if 0 <= margin <= EDGE_MARGIN_MAX:
            return low, scale, margin
    raise RuntimeError(f"window_edge: lane {lane} first window never within {EDGE_MARGIN_MAX} of 7/8")


def run_window_edge():
    case = EdgeCase("window_edge", first_slot=60, first_line=1100, delays=[0, 40, 96, 150],
                    order=Order.pack({0: 16}), codes=0, noise=0.0)
    case.lane_settings["lock_threshold"] = EDGE_THRESHOLD
    start_after, start = simple_start(case)
    for lane in case.lanes:
        angle, scale, margin = edge_setting(case, lane)
        case.factors[lane] = {start: edge_factors(angle, scale)}
        case.notes.append(f"lane {lane}: turn {np.degrees(angle):.4f} degrees, pilot 0 scaled by {scale:.3f}, "
                          f"8*A - 7*B = {margin} in the first window")

    last = start + 2
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())
    for lane in case.lanes:
        result = case.results[lane]
        weak = [window[2] for window in result.windows[:4]]
        if result.lock_lost is not None or weak != [False, True, True, False]:
            raise RuntimeError(f"window_edge: lane {lane} windows {result.windows[:4]}, lock lost {result.lock_lost}")
    case.common_params(0xF, start, start_after)
    return case



def window_turns(kinds, angle=0.0):
    """Factors of the 128 pilots of a slot at SF 16, window by window from its first pilot: the odd pilots of a
    weak window turned by pi, those of a tie window by angle, a strong window's left alone."""
    turns = np.zeros(SLOT_CHIPS // 16)
    for index, kind in enumerate(kinds):
        odd = slice(COHERENCE_WINDOW * index + 1, COHERENCE_WINDOW * (index + 1), 2)
        if kind == "weak":
            turns[odd] = np.pi
        elif kind == "tie":
            turns[odd] = angle
    return np.exp(1j * turns)


def start_slot_margins(case, lane):
    """8 * A - 7 * B of each window of the lane's start slot."""
    transmitter = Transmitter(case.seed, case.order_at, data_gain=case.data_gain)
    start = case.starts[lane]
    lines = case.slot_line(lane, start + 1) + 2
    samples_i, samples_q = case.branch(lane).samples(transmitter, lines)
    result = run_lane(samples_i, samples_q, lambda slot: case.slot_line(lane, slot), start, case.order_at,
                      case.lane_config(lane), lines)
    return [COHERENCE_DEN * pair_sum - COHERENCE_NUM * single_sum for pair_sum, single_sum, _ in result.windows]


def tie_setting(case, lane):
    """A turn of the tie window's odd pilots that brings it near 7/8, then a scale of its first pilot that
    puts it exactly there."""
    start = case.starts[lane]

    def margin(angle, scale=1.0):
        factors = window_turns(TIE_KINDS, angle)
        factors[TIE_PILOT] *= scale
        case.factors[lane] = {start: factors}
        return start_slot_margins(case, lane)[TIE_WINDOW]

    low, high = np.radians(5.0), np.radians(85.0)
    if not margin(low) > 0 > margin(high):
        raise RuntimeError(f"window_tie: lane {lane} has no tie between the bracketing turns")
    for _ in range(40):
        middle = (low + high) / 2.0
        if margin(middle) > 0:
            low = middle
        else:
            high = middle
    for step in range(400):
        scale = 1.0 - 0.001 * step
        if margin(low, scale) == 0:
            return low, scale
    raise RuntimeError(f"window_tie: lane {lane} never reaches 8 * A = 7 * B exactly")


def weak_run(weak, clear_on_strong=True, weak_before=0):
    """Longest count of weak windows in a row that the lock detector keeps over these windows."""
    count = weak_before
    longest = count
    for flag in weak:
        if flag:
            count += 1
        elif clear_on_strong:
            count = 0
        longest = max(longest, count)
    return longest


def run_window_tie():
    case = EdgeCase("window_tie", first_slot=80, first_line=1100, delays=[0, 40, 96, 150],
                    order=Order.pack({0: 16}), codes=0, noise=0.0)
    case.lane_settings["lock_threshold"] = EDGE_THRESHOLD
    start_after, start = simple_start(case)
    for lane in case.lanes:
        angle, scale = tie_setting(case, lane)
        factors = window_turns(TIE_KINDS, angle)
        factors[TIE_PILOT] *= scale
        case.factors[lane] = {start: factors}
        case.notes.append(f"lane {lane}: turn {np.degrees(angle):.4f} degrees, pilot {TIE_PILOT} scaled by "
                          f"{scale:.3f}, 8*A = 7*B in window {TIE_WINDOW + 1}")

    last = start
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())

    # the lane keeps lock, and loses it if the tie counted as weak or a strong window kept the count
    expected = [kind == "weak" for kind in TIE_KINDS]
    for lane in case.lanes:
        result = case.results[lane]
        weak = [window[2] for window in result.windows[:len(TIE_KINDS)]]
        pair_sum, single_sum, _ = result.windows[TIE_WINDOW]
        if result.lock_lost is not None or weak != expected or COHERENCE_DEN * pair_sum != COHERENCE_NUM * single_sum:
            raise RuntimeError(f"window_tie: lane {lane} windows {result.windows}, lock lost {result.lock_lost}")
        tie_weak = [flag or index == TIE_WINDOW for index, flag in enumerate(weak)]
        if weak_run(tie_weak) < COHERENCE_WEAK or weak_run(weak, clear_on_strong=False) < COHERENCE_WEAK:
            raise RuntimeError(f"window_tie: lane {lane} windows {weak} would not catch a wrong comparison or count")
    case.common_params(0xF, start, start_after)
    return case


def run_window_restart():
    case = EdgeCase("window_restart", first_slot=100, first_line=1100, delays=[0, 40, 96, 150],
                    order=Order.pack({0: 16}), codes=0, noise=0.0)
    case.lane_settings["lock_threshold"] = EDGE_THRESHOLD
    combining = [lane for lane in case.lanes if lane not in RESTART_LANES]
    start_after = case.slot0_ready(combining)
    start = case.start_tag_for(combining, start_after)

    # each restarted lane runs one slot on its own ENABLE, is disabled in it and enabled again for the slot
    # after the start slot, at which the top's START takes it in; the START finds the lane started and
    # leaves it as it is
    early = max(case.first_slot_after(lane, case.setup_lines) for lane in RESTART_LANES) + 2
    restart = start + 1
    enables = []
    for number, lane in enumerate(RESTART_LANES):
        enables += [(start_after + 300 + 100 * number, lane, 0x100 | early % 256),
                    (case.slot_line(lane, early) + 1500, lane, 0x000),
                    (case.slot_line(lane, early + 1) + 500, lane, 0x100 | restart % 256)]
        case.early_runs[lane] = [(early, early)]
        case.factors[lane] = {early: window_turns(RESTART_FIRST_KINDS), restart: window_turns(RESTART_KINDS[lane])}
    join_after = start_after + 600
    case.starts = {lane: start if lane in combining else restart for lane in case.lanes}

    last = restart
    membership = [(lane, (case.starts[lane], 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())

    # the first run ends with two weak windows and a window of weak pairs; after the restart a lane that
    # kept its count of weak windows, or its pair count, loses lock in the restart slot
    for lane in RESTART_LANES:
        samples_i, samples_q = case.sample_data[lane]
        slot_line = lambda slot, lane=lane: case.slot_line(lane, slot)
        first = run_lane(samples_i, samples_q, slot_line, early, case.order_at, case.lane_config(lane),
                         case.slot_line(lane, early + 1) + 1)
        second = run_lane(samples_i, samples_q, slot_line, restart, case.order_at, case.lane_config(lane))
        first_weak = [window[2] for window in first.windows]
        second_weak = [window[2] for window in second.windows[:len(RESTART_KINDS[lane]) + 1]]
        if (first.lock_lost is not None or second.lock_lost is not None
                or first_weak != [kind == "weak" for kind in RESTART_FIRST_KINDS[:-1]]
                or second_weak != [kind == "weak" for kind in RESTART_KINDS[lane]] + [False]):
            raise RuntimeError(f"window_restart: lane {lane} windows {first.windows} and {second.windows}")
        if second_weak[0] and weak_run(second_weak, weak_before=weak_run(first_weak[-2:])) < COHERENCE_WEAK:
            raise RuntimeError(f"window_restart: lane {lane} would keep lock with its count kept through the restart")
        case.notes.append(f"lane {lane}: windows {''.join('W' if flag else 'S' for flag in first_weak)} before the "
                          f"disable, {''.join('W' if flag else 'S' for flag in second_weak)} after the restart")

    case.common_params(0x3, start, start_after)
    case.params["enable_count"] = len(enables)
    for index, (line, lane, value) in enumerate(sorted(enables)):
        case.params[f"enable{index}_lane"] = lane
        case.params[f"enable{index}_after"] = line
        case.params[f"enable{index}_value"] = value
    case.params["join_count"] = 1
    case.params["join0_mask"] = sum(1 << lane for lane in RESTART_LANES)
    case.params["join0_tag"] = restart % 256
    case.params["join0_after"] = join_after
    return case


def run_join_long():
    # channel 0 alone at SF 256, so that eight pilots a slot keep the steering words of 262 slots
    # within the bench's table
    case = Case("join_long", first_slot=20, first_line=1100, delays=[0, 60],
                order=Order.pack({0: 256}), codes=0, lanes=0x3)
    start_after, start = simple_start(case)

    # lane 1 is stopped before its start tag and discarded for 260 slots while lane 0 combines,
    # so that its tag wraps; a buffer that kept its first slots would offer slot start + 4 as join
    join = start + 260
    join_after = case.slot_line(case.lagging_lane(), join - 5) + 200
    last = join + 1
    membership = [(0, (start, 0), None), (1, (join, 0), None)]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0x3, start, start_after)
    case.params["stop_count"] = 1
    case.params["stop0_mask"] = 0x2
    case.params["stop0_after"] = start_after + 100
    case.params["join_count"] = 1
    case.params["join0_mask"] = 0x2
    case.params["join0_tag"] = join % 256
    case.params["join0_after"] = join_after
    case.notes.append(f"lane 1 discarded from slot {start} and joining at slot {join} (tag {join % 256})")
    return case


def run_nearest_start():
    """A START at tag 255 from reset, where the combining point is (0, 0)."""
    case = Case("nearest_start", first_slot=251, first_line=1100, delays=[0, 40, 96, 150],
                order=PEAK, codes=PEAK_CODES)
    start_after, start = simple_start(case)
    current = {case.slot_at(lane, start_after) % 256 for lane in case.lanes}
    if start % 256 != 255 or not current <= {250, 251}:
        raise RuntimeError(f"nearest_start: START at tag {start % 256} with lanes at tags {current}")
    if nearest_start_tag(0, [start % 256]) != start % 256:
        raise RuntimeError("nearest_start: the START does not move the combining point to its tag")
    last = start + 1
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())
    case.common_params(0xF, start, start_after)
    return case


def run_nearest_restart():
    """A STOP of lane 0 while it waits at its start tag leaves the combining point there, and a START one
    slot behind it follows."""
    case = Case("nearest_restart", first_slot=70, first_line=1100, delays=[0, 40, 96, 150], lanes=0x1,
                order=PEAK, codes=PEAK_CODES)
    start_after = case.slot0_ready()

    # two slots more than the least lead, so that one slot behind it is still 4 ahead at the restart
    start = case.start_tag_for(case.lanes, start_after) + 2

    # The STOP comes while the branch still waits, so that no slot streams before the restart tag and the
    # stream keeps its tag order.
    stop_after = start_after + 400
    disable_after = stop_after + 400
    restart_after = disable_after + 400
    restart = start - 1
    if nearest_start_tag(start % 256, [restart % 256]) != restart % 256:
        raise RuntimeError("nearest_restart: the START does not move the combining point to its tag")

    case.starts = {0: restart}
    last = restart + 1
    membership = [(0, (restart, 0), None)]
    finish(case, membership, restart, last, 0)
    case.common_params(0x1, start, start_after)
    case.params["stop_count"] = 1
    case.params["stop0_mask"] = 0x1
    case.params["stop0_after"] = stop_after
    case.params["enable_count"] = 1
    case.params["enable0_lane"] = 0
    case.params["enable0_after"] = disable_after
    case.params["enable0_value"] = 0
    case.params["restart_mask"] = 0x1
    case.params["restart_tag"] = restart % 256
    case.params["restart_after"] = restart_after
    case.notes.append(f"stop while waiting at tag {start % 256}, restart at tag {restart % 256}")
    return case


FANOUT_ORDER = Order.pack({0: 32, 1: 16, 3: 64})
FANOUT_CODES = Order.pack_codes({1: 3, 3: 5})


def run_order_fanout(name, unlocked, while_combining):
    """A tagged top ORDER while a lane out of reset has no tag, sent while the other branches combine or
    while they wait at the start tag."""
    case = Case(name, first_slot=30 + 40 * unlocked, first_line=1100, delays=[0, 40, 96, 150],
                lanes=0xF & ~(1 << unlocked), order=PEAK, codes=PEAK_CODES)
    combining = case.lanes
    start_after = case.slot0_ready(combining)
    start = case.start_tag_for(combining, start_after)
    case.starts = {lane: start for lane in combining}
    lagging = case.lagging_lane(combining)
    if while_combining:
        act_after = case.slot_line(lagging, start) + 1000
        spread = max(case.offsets[lane] for lane in combining) - min(case.offsets[lane] for lane in combining)
        fill = spread * 512 // SLOT_SAMPLES + 64
    else:
        act_after = start_after + 300
        fill = 0
    activation = max(case.start_tag_for(combining, act_after), start + 1)
    case.change_order(activation, FANOUT_ORDER, FANOUT_CODES)

    # the command parser takes the change, writes the lanes with a tag alone and answers 0
    lane_tags = [case.slot_at(lane, act_after) % 256 for lane in combining]
    new_length = case.order_at(activation).slot_len
    if not tagged_order_check(True, start % 256, activation % 256, lane_tags, fill, 512, new_length):
        raise RuntimeError(f"{name}: the tagged ORDER would be refused")
    states = {lane: "valid" if lane in combining else "none" for lane in range(4)}
    written, status = tagged_order_fanout(states)
    if written != combining or status != 0:
        raise RuntimeError(f"{name}: ORDER writes lanes {written} with status {status}")

    last = activation
    membership = [(lane, (start, 0), None) for lane in combining]
    finish(case, membership, start, last, lagging)
    case.common_params(case.lane_mask, start, start_after)
    case.params["act_order"] = FANOUT_ORDER
    case.params["act_codes"] = FANOUT_CODES
    case.params["act_tag"] = activation % 256
    case.params["act_after"] = act_after
    case.params["act_slot_len"] = new_length
    case.notes.append(f"lane {unlocked} unlocked, ORDER at line {act_after} for tag {activation % 256}, "
                      f"start tag {start % 256}")
    return case


def run_fanout_lane1():
    return run_order_fanout("fanout_lane1", 1, True)


def run_fanout_lane2():
    return run_order_fanout("fanout_lane2", 2, False)


PHASE_LOOP_PHASES = [0.5, 2.0, 3.6, 3.9]
PHASE_LOOP_SLOTS = 2
PHASE_LOOP_HELD = 0.9


def run_phase_loop():
    """Every LOOP register at its reset value, carrier phases held apart at the top, pilot level 256."""
    case = Case("phase_loop", first_slot=10, first_line=1100, delays=[0, 40, 96, 150],
                order=PEAK, codes=PEAK_CODES, noise=24.0)
    case.carrier_words = [0, 0, 0, 0]
    case.residual_words = [0, 0, 0, 0]
    case.gains = [1.0, 1.0, 1.0, 1.0]
    case.phases = list(PHASE_LOOP_PHASES)
    case.lane_settings = dict(LANE_LOOP_RESET, steer_base=LANE_CONFIG["steer_base"])
    case.top_config = TOP_LOOP_RESET
    start_after, start = simple_start(case)
    last = start + PHASE_LOOP_SLOTS - 1
    membership = [(lane, (start, 0), None) for lane in case.lanes]
    finish(case, membership, start, last, case.lagging_lane())

    # at reset values the lanes keep lock on the zero samples past the files, so the bench resets them there
    resets = [(lane, case.samples + 100 + 400 * lane) for lane in case.lanes]
    case.events = sum(event_bit(lane, 0) for lane in case.lanes)

    # every branch must weigh about its pilot level at the end, which only a loop that acquired gives
    states = {}
    symbols = {lane: result.symbols for lane, result in case.results.items()}
    combine(symbols, membership, case.order_at, start, last, case.top_config, states)
    pilot = case.order_at(last).pilot
    for lane in case.lanes:
        values_i, values_q = case.results[lane].symbols[last]
        level = abs(np.mean(values_i[pilot] + 1j * values_q[pilot]))
        weight = int(states[(lane, (start, 0))].weight)
        if not PHASE_LOOP_HELD * level <= weight <= 1.05 * level:
            raise RuntimeError(f"phase_loop: branch {lane} weighs {weight} at the end, pilot level {level:.1f}")
        case.notes.append(f"branch {lane} at {PHASE_LOOP_PHASES[lane]} rad weighs {weight} after "
                          f"{PHASE_LOOP_SLOTS * len(np.flatnonzero(pilot))} pilots, pilot level {level:.1f}")
    case.common_params(0xF, start, start_after)
    case.params["reset_count"] = len(resets)
    for index, (lane, line) in enumerate(resets):
        case.params[f"reset{index}_lane"] = lane
        case.params[f"reset{index}_line"] = line
        case.params[f"reset{index}_cycles"] = 12
    return case


# lanes off the code

def first_pilot_off_code(case, lane, line):
    """Last line of the lane's first pilot that takes a sample from line on, and the lines of a pilot."""
    slot = case.slot_at(lane, line)
    _, sf, _, _ = case.order_at(slot).channel(0)
    first = case.slot_line(lane, slot)
    symbol = -(-(line - first + 1) // (2 * sf)) - 1
    return first + 2 * sf * (symbol + 1) - 1, 2 * sf


def later_pilot_end(case, lane, pilot_end, count):
    """Last line of the pilot count pilots after the one that ends at pilot_end, each pilot as long as its
    slot's order makes it."""
    line = pilot_end
    for _ in range(count):
        _, sf, _, _ = case.order_at(case.slot_at(lane, line + 1)).channel(0)
        line += 2 * sf
    return line


def check_threshold_alone(case, lane, slot_line, start, bound_line):
    """The threshold test alone must keep the lane locked past the bound, or the run would pass without
    the coherence test."""
    samples_i, samples_q = case.sample_data[lane]
    config = LaneConfig(CARRIER_WORDS[lane], **dict(case.lane_settings, lock_mode=1))
    result = run_lane(samples_i, samples_q, slot_line, start, case.order_at, config)
    if result.lock_lost is not None and result.lock_lost[2] <= bound_line:
        raise RuntimeError(f"{case.name}: the threshold test alone loses lock at line {result.lock_lost[2]}, "
                           f"before line {bound_line}")
    if result.lock_lost is None and slot_line(result.last_slot + 1) <= bound_line:
        raise RuntimeError(f"{case.name}: lane {lane}'s file ends before line {bound_line}")


def loss_params(case, lane, after, pilot_lines, first_line=None, model_line=None):
    params = case.params
    params["loss_count"] = 1
    params["loss0_lane"] = lane
    params["loss0_after"] = after
    if first_line is not None:
        params["loss0_line"] = first_line
    if model_line is not None:
        params["loss0_model"] = model_line
    params["loss_pilot_lines"] = pilot_lines
    params["loss_bound_pilots"] = LOSS_BOUND_PILOTS
    params["loss_margin_lines"] = LOSS_MARGIN_LINES
    params["keep_mask"] = case.lane_mask & ~(1 << lane)
    case.events = event_bit(lane, 1)


def slip(case, start, start_after, slip_slot=None, slip_at=1000):
    """The lagging lane's front end slips by SLIP_LINES in the slot after the start slot, or in slip_slot."""
    lane = case.lagging_lane()
    slip_line = case.slot_line(lane, start + 1 if slip_slot is None else slip_slot) + slip_at
    case.slips = {lane: (slip_line, SLIP_LINES)}
    pilot_end, pilot_lines = first_pilot_off_code(case, lane, slip_line)
    bound_line = later_pilot_end(case, lane, pilot_end, LOSS_BOUND_PILOTS - 1)
    last = case.slot_at(lane, bound_line) + 1
    membership = [(other, (start, 0), None) for other in case.lanes if other != lane]
    finish(case, membership, start, last, lane, lost_lane=lane)

    lost = case.results[lane].lock_lost
    if not pilot_end <= lost[2] <= bound_line:
        raise RuntimeError(f"{case.name}: lane {lane} loses lock at line {lost[2]}, outside {pilot_end} to {bound_line}")
    for other in case.lanes:
        if other != lane and case.results[other].lock_lost is not None:
            raise RuntimeError(f"{case.name}: lane {other} loses lock on the code")
    check_threshold_alone(case, lane, lambda slot: case.slot_line(lane, slot), start, bound_line)
    uniform = bound_line == pilot_end + (LOSS_BOUND_PILOTS - 1) * pilot_lines
    later = f" ({(lost[2] - pilot_end) // pilot_lines} pilots later)" if uniform else ""
    case.notes.append(f"lane {lane} slips {SLIP_LINES} lines at line {slip_line}, first pilot off the code ends "
                      f"at line {pilot_end}, lock lost at line {lost[2]}{later}, bound line {bound_line}")

    case.common_params(0xF, start, start_after)
    case.params["slip_lane"] = lane
    case.params["slip_line"] = slip_line
    case.params["slip_lines"] = SLIP_LINES
    loss_params(case, lane, slip_line, pilot_lines, pilot_end, lost[2])
    # under an order change the pilots that the bound counts differ in length
    if not uniform:
        case.params["loss0_bound_line"] = bound_line
    return case


def run_slip_sf16():
    # lane 0 slips here and lane 1 in slip_sf256, so that the coherence test of each ends a loss of lock
    case = Case("slip_sf16", first_slot=110, first_line=1100, delays=[150, 0, 40, 96],
                order=PEAK, codes=PEAK_CODES)
    start_after, start = simple_start(case)
    return slip(case, start, start_after)


def run_slip_sf256():
    case = Case("slip_sf256", first_slot=140, first_line=1100, delays=[0, 150, 40, 96],
                order=Order.pack({0: 256}), codes=0)

    # A lock threshold of 16, as for a weak branch. Off the code, channel 0 alone at SF 256 gives a
    # pilot magnitude of about 20, so the default of 100 would end the slip by the threshold test alone.
    case.lane_settings["lock_threshold"] = 16
    start_after, start = simple_start(case)
    return slip(case, start, start_after)


def run_slip_clean():
    # the pilot alone at SF 64 with no noise, where the coherence test sees the highest SNR
    case = Case("slip_clean", first_slot=140, first_line=1100, delays=[0, 150, 40, 96],
                order=Order.pack({0: 64}), codes=0, noise=0.0)
    case.lane_settings["lock_threshold"] = 16
    start_after, start = simple_start(case)
    return slip(case, start, start_after)


def run_slip_order():
    # an order change that activates while the lagging lane is off the code: ORDER is written once the
    # lanes run, its activation slot is the one after the slot in which the front end slips, late in that
    # slot, so that the coherence test's windows run across the change from SF 16 to SF 64
    case = Case("slip_order", first_slot=110, first_line=1100, delays=[150, 0, 40, 96],
                order=PEAK, codes=PEAK_CODES)
    # a lock threshold that the branch off the code meets under both orders up to the bound, so that only
    # the coherence test can end the run within it
    case.lane_settings["lock_threshold"] = SLIP_ORDER_THRESHOLD
    start_after, start = simple_start(case)
    act_after = start_after + 300
    activation = max(case.start_tag_for(case.lanes, act_after), start + 1)
    new_order = Order.pack({0: 64, 1: 16, 2: 256})
    new_codes = Order.pack_codes({1: 2, 2: 100})
    case.change_order(activation, new_order, new_codes)
    case = slip(case, start, start_after, slip_slot=activation - 1, slip_at=3600)
    lane = case.params["slip_lane"]
    if case.results[lane].lock_lost[0] < activation:
        raise RuntimeError(f"slip_order: lane {lane} loses lock in slot {case.results[lane].lock_lost[0]}, "
                           f"before the activation slot {activation}")
    case.params["act_order"] = new_order
    case.params["act_codes"] = new_codes
    case.params["act_tag"] = activation % 256
    case.params["act_after"] = act_after
    case.params["act_slot_len"] = case.order_at(activation).slot_len
    lost_line = case.results[lane].lock_lost[2]
    pilots = next(count for count in range(LOSS_BOUND_PILOTS)
                  if later_pilot_end(case, lane, case.params["loss0_line"], count) >= lost_line)
    case.notes.append(f"order change activates in slot {activation}, lock lost in slot "
                      f"{case.results[lane].lock_lost[0]}, {pilots} pilots after the first off the code")
    return case


def side_peak_threshold(samples_i, samples_q, window, lane, last_line):
    """Half the largest, over the dwells, of each dwell's lowest peak over block positions every 16 lines.

    Every dwell's own block gives at least its lowest peak, so a search finds a peak above the threshold
    wherever its blocks fall.
    """
    lowest = None
    for block_start in range(200, last_line - 512, 16):
        energies = search_energies(samples_i, samples_q, window, CARRIER_WORDS[lane], block_start)
        peaks = [int(energies[first:first + SEARCH_PHASES].max()) for first in range(0, 256, SEARCH_PHASES)]
        lowest = peaks if lowest is None else [min(old, new) for old, new in zip(lowest, peaks)]
    return max(lowest) // 2


def run_side_peak():
    dwells = -(-256 // SEARCH_PHASES)
    search_lines = SEARCH_START + dwells * (512 + 64)
    setup_lines = search_lines + 600
    case = Case("side_peak", first_slot=230, first_line=setup_lines + 80, delays=[0, 40, 96, 150],
                order=PEAK, codes=PEAK_CODES, setup_lines=setup_lines)

    # lane 0 searches a window that starts 512 chips past its code phase, so that it locks on a side
    # peak whose hypothesis depends on where the search's blocks fall; the START waits until the
    # lane's first tagged slot has begun wherever that peak lies
    lane = 0
    true_phase = case.offsets[lane] % SLOT_SAMPLES
    window = (true_phase + SIDE_WINDOW_OFFSET) % SLOT_SAMPLES
    start_after = case.slot0_ready() + SIDE_WINDOW_OFFSET + 256
    start = case.start_tag_for(case.lanes, start_after)
    case.starts = {other: start for other in case.lanes if other != lane}
    last = start + 3
    case.loose = [start]
    membership = [(other, (start, 0), None) for other in case.starts]
    finish(case, membership, start, last, case.lagging_lane())
    for other in case.starts:
        if case.results[other].lock_lost is not None:
            raise RuntimeError(f"side_peak: lane {other} loses lock on the code")

    # the lane's slots lie that many lines after those of its code phase, for every hypothesis
    samples_i, samples_q = case.sample_data[lane]
    config = case.lane_config(lane)
    _, sf, _, _ = case.order_at(start).channel(0)
    pilot_lines = 2 * sf
    pilots = []
    for hypothesis in range(256):
        shift = (window + hypothesis - true_phase) % SLOT_SAMPLES
        slot_line = lambda slot, shift=shift: case.slot_line(lane, slot) + shift
        pilot_end = slot_line(start) + pilot_lines - 1
        bound_line = pilot_end + (LOSS_BOUND_PILOTS - 1) * pilot_lines
        result = run_lane(samples_i, samples_q, slot_line, start, case.order_at, config)
        if result.lock_lost is None or result.lock_lost[2] > bound_line:
            raise RuntimeError(f"side_peak: hypothesis {hypothesis} loses lock at {result.lock_lost}, "
                               f"after line {bound_line}")
        if result.lock_lost[0] not in case.loose:
            raise RuntimeError(f"side_peak: hypothesis {hypothesis} loses lock in slot {result.lock_lost[0]}")
        check_threshold_alone(case, lane, slot_line, start, bound_line)
        pilots.append((result.lock_lost[2] - pilot_end) // pilot_lines)
    threshold = side_peak_threshold(samples_i, samples_q, window, lane, setup_lines)
    true_energy = int(search_energies(samples_i, samples_q, true_phase, CARRIER_WORDS[lane], setup_lines)[0])
    case.notes.append(f"lane {lane} searches {SIDE_WINDOW_OFFSET // 2} to {(SIDE_WINDOW_OFFSET + 255) // 2} chips "
                      f"past its code phase with threshold {threshold} (energy {true_energy} on the code); "
                      f"lock lost {min(pilots)} to {max(pilots)} pilots after the first over all hypotheses")

    case.common_params(0xF, start, start_after)
    case.params[f"lane{lane}_win"] = window
    case.params[f"lane{lane}_nnc"] = 1
    case.params[f"lane{lane}_thresh"] = threshold
    case.params[f"lane{lane}_steer_free"] = 1
    loss_params(case, lane, start_after, pilot_lines)
    return case


RUNS = [run_workload, run_ppm_delay, run_acquire, run_config, run_reset_core, run_reset_lane,
        run_reset_min, run_backpressure, run_reconfig, run_join, run_fade, run_steer_loop,
        run_slip_sf16, run_slip_sf256, run_slip_clean, run_slip_order, run_side_peak, run_window_edge, run_window_tie,
        run_window_restart, run_join_long, run_light, run_light_1_3, run_nearest_start, run_nearest_restart,
        run_fanout_lane1, run_fanout_lane2, run_phase_loop]


def main():
    only = sys.argv[1:]
    print(f"{'run':14} {'lines':>7} {'slots':>6} {'words':>6} {'start':>6}")
    for build in RUNS:
        name = build.__name__[4:]
        if only and name not in only:
            continue
        case = build()
        check_rules(case)
        case.write()
        print(f"{case.name:14} {case.samples:7d} {case.samples / SLOT_SAMPLES:6.1f} "
              f"{len(case.words):6d} {case.params['start_tag']:6d}")
        for note in case.notes:
            print(f"{'':14} {note}")


if __name__ == "__main__":
    main()
