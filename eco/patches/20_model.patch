diff --git a/model/gen_cases.py b/model/gen_cases.py
index cde60ec..8a592ec 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,8 +5,8 @@ import zlib
 
 import numpy as np
 
-from shc_model import (SLOT_SAMPLES, LaneConfig, LaneResult, Order, TopConfig, channel_signs, combine,
-                       run_lane, search_energies)
+from shc_model import (COHERENCE_DEN, COHERENCE_NUM, SLOT_CHIPS, SLOT_SAMPLES, LaneConfig, LaneResult,
+                       Order, TopConfig, channel_signs, combine, run_lane, search_energies)
 from transmitter import SAMPLE_LIMIT, Branch, Transmitter
 
 HERE = os.path.dirname(os.path.abspath(__file__))
@@ -29,6 +29,13 @@ STEER_MARGIN = 200
 # lines from a fanned-out START to the loss of lock that it must meet between its check and its write
 FANOUT_LEAD = 22
 
+# lanes off the code: the bound in pilots from the first pilot off the code to the loss of lock, the
+# lines that the bench allows past that pilot, a front end's slip and a side-peak window's distance
+LOSS_BOUND_PILOTS = 192
+LOSS_MARGIN_LINES = 32
+SLIP_LINES = 12
+SIDE_WINDOW_OFFSET = 1024
+
 # steered front end: 2^-30 of the frequency a steering LSB, the word taken after 256 lane cycles,
 # followed within 2^18 LSB of steer_base, and an LO at 25 times the sample clock from the same reference
 STEER_SCALE_LOG2 = 30
@@ -39,6 +46,11 @@ STEER_LOOP = dict(LANE_CONFIG, code_shift=2, freq_shift=4)
 LOOP_SLOTS = 20
 SETTLE_SLOTS = 8
 
+# window_edge: the first window after the start lies at most this far above 7/8 (8 * A - 7 * B), so that
+# a sum B larger by 2 makes it weak, with a lock threshold below every pilot's magnitude
+EDGE_MARGIN_MAX = 6
+EDGE_THRESHOLD = 16
+
 
 def lane_search_phases():
     # the lane's default, so the acquire run follows the RTL's setting
@@ -85,6 +97,7 @@ class Case:
         self.offsets = {lane: first_line + delays[lane] - SLOT_SAMPLES * first_slot
                         for lane in self.lanes}
         self.fade = {}
+        self.slips = {}
         self.params = {}
         self.loose = []
         self.events = 0
@@ -135,16 +148,16 @@ class Case:
 
     # signal
 
+    def branch(self, lane, delay=0):
+        start = self.starts.get(lane, self.first_slot)
+        return Branch(
+            offset=self.offsets[lane] + delay, gain=GAINS[lane], frequency=carrier_frequency(lane),
+            phase=START_PHASES[lane], phase_line=self.slot_line(lane, start) - 2,
+            noise=self.noise, seed=[self.seed, lane], timing=self.timing,
+            fade_slot=self.fade.get(lane))
+
     def branches(self):
-        result = {}
-        for lane in self.lanes:
-            start = self.starts.get(lane, self.first_slot)
-            result[lane] = Branch(
-                offset=self.offsets[lane], gain=GAINS[lane], frequency=carrier_frequency(lane),
-                phase=START_PHASES[lane], phase_line=self.slot_line(lane, start) - 2,
-                noise=self.noise, seed=[self.seed, lane], timing=self.timing,
-                fade_slot=self.fade.get(lane))
-        return result
+        return {lane: self.branch(lane) for lane in self.lanes}
 
     def generate_samples(self):
         transmitter = Transmitter(self.seed, self.order_at, data_gain=self.data_gain)
@@ -152,6 +165,14 @@ class Case:
         self.sample_data = {lane: branches[lane].samples(transmitter, self.samples)
                             for lane in self.lanes}
 
+        # a slipped front end: from the slip line on, the branch arrives that many lines later,
+        # with the same carrier and noise
+        for lane, (line, delay) in self.slips.items():
+            early_i, early_q = self.sample_data[lane]
+            late_i, late_q = self.branch(lane, delay).samples(transmitter, self.samples)
+            self.sample_data[lane] = (np.concatenate([early_i[:line], late_i[line:]]),
+                                      np.concatenate([early_q[:line], late_q[line:]]))
+
     def run_lanes(self):
         """Each lane from its start, after any earlier runs that a disable ended."""
         self.results = {}
@@ -417,16 +438,24 @@ def event_bit(lane, cause):
 
 # runs
 
-def finish(case, membership, first, last, end_lane, steer_limits=None, min_samples=0, rerun=None):
+def finish(case, membership, first, last, end_lane, steer_limits=None, min_samples=0, rerun=None,
+           lost_lane=None):
     """Samples up to the end of slot last on end_lane, lanes, stream and steering.
 
     rerun(case) may replace lane results before the stream is combined.
+    lost_lane leaves the combination in the slot in which it loses lock, which is loose.
     """
     case.samples = max(case.end_line(end_lane, last) + PADDING, min_samples)
     case.generate_samples()
     case.run_lanes()
     if rerun is not None:
         rerun(case)
+    if lost_lane is not None:
+        lost = case.results[lost_lane].lock_lost
+        if lost is None:
+            raise RuntimeError(f"{case.name}: lane {lost_lane} keeps lock")
+        membership.append((lost_lane, (case.starts[lost_lane], 0), (lost[0], 0)))
+        case.loose.append(lost[0])
     case.expect(membership, first, last)
     limit = case.end_line(end_lane, last) - STEER_MARGIN
     case.steer_limits = {lane: limit for lane in case.results}
@@ -590,8 +619,10 @@ def run_reset_core():
     membership += [(lane, (restart, 0), (restart + 1, 0)) for lane in taken]
     membership.append((3, (join, 0), None))
 
-    # lane 3's first run ends at its loss of lock, its second one tracks noise
-    weak_config = LaneConfig(CARRIER_WORDS[3], **dict(LANE_CONFIG, lock_threshold=1))
+    # lane 3's first run ends at its loss of lock, its second one tracks noise;
+    # lock_mode 1 leaves only the threshold test, which noise meets at 1, since
+    # the coherence test would end the second run as well
+    weak_config = LaneConfig(CARRIER_WORDS[3], **dict(LANE_CONFIG, lock_threshold=1, lock_mode=1))
 
     def rerun_lane3(case):
         slot_line = lambda slot: case.slot_line(3, slot)
@@ -866,6 +897,87 @@ def run_steer_loop():
     return case
 
 
+class EdgeCase(Case):
+    """Noise-free pilot alone, with the pilot symbols of each lane's start slot scaled and turned."""
+
+    def __init__(self, *args, **kwargs):
+        super().__init__(*args, **kwargs)
+        self.factors = {}
+
+    def branch(self, lane, delay=0):
+        branch = super().branch(lane, delay)
+        if lane in self.factors:
+            branch.factors = {self.starts[lane]: self.factors[lane]}
+        return branch
+
+
+def edge_factors(angle, scale):
+    """Pilots 0 to 16 alternate between 0 and angle, pilot 0 scaled (the first window), 17 to 48 between
+    0 and pi (two weak windows), and the rest are not turned (strong windows)."""
+    turns = np.zeros(SLOT_CHIPS // 16)
+    turns[1:17:2] = angle
+    turns[17:49:2] = np.pi
+    factors = np.exp(1j * turns)
+    factors[0] *= scale
+    return factors
+
+
+def edge_margin(case, lane, angle, scale=1.0):
+    """8 * A - 7 * B of the lane's first window after its start."""
+    case.factors[lane] = edge_factors(angle, scale)
+    transmitter = Transmitter(case.seed, case.order_at, data_gain=case.data_gain)
+    start = case.starts[lane]
+    lines = case.slot_line(lane, start + 1) + 2
+    samples_i, samples_q = case.branch(lane).samples(transmitter, lines)
+    result = run_lane(samples_i, samples_q, lambda slot: case.slot_line(lane, slot), start, case.order_at,
+                      case.lane_config(lane), lines)
+    pair_sum, single_sum, _ = result.windows[0]
+    return COHERENCE_DEN * pair_sum - COHERENCE_NUM * single_sum
+
+
+def edge_setting(case, lane):
+    """A turn that brings the first window near 7/8, then a scale of pilot 0 that leaves it at most
+    EDGE_MARGIN_MAX above."""
+    low, high = np.radians(15.0), np.radians(85.0)
+    if not edge_margin(case, lane, low) > 0 > edge_margin(case, lane, high):
+        raise RuntimeError(f"window_edge: lane {lane} has no tie between the bracketing turns")
+    for _ in range(40):
+        middle = (low + high) / 2.0
+        if edge_margin(case, lane, middle) > 0:
+            low = middle
+        else:
+            high = middle
+    for step in range(400):
+        scale = 1.0 - 0.001 * step
+        margin = edge_margin(case, lane, low, scale)
+        if 0 <= margin <= EDGE_MARGIN_MAX:
+            return low, scale, margin
+    raise RuntimeError(f"window_edge: lane {lane} first window never within {EDGE_MARGIN_MAX} of 7/8")
+
+
+def run_window_edge():
+    case = EdgeCase("window_edge", first_slot=60, first_line=1100, delays=[0, 40, 96, 150],
+                    order=Order.pack({0: 16}), codes=0, noise=0.0)
+    case.lane_settings["lock_threshold"] = EDGE_THRESHOLD
+    start_after, start = simple_start(case)
+    for lane in case.lanes:
+        angle, scale, margin = edge_setting(case, lane)
+        case.factors[lane] = edge_factors(angle, scale)
+        case.notes.append(f"lane {lane}: turn {np.degrees(angle):.4f} degrees, pilot 0 scaled by {scale:.3f}, "
+                          f"8*A - 7*B = {margin} in the first window")
+
+    last = start + 2
+    membership = [(lane, (start, 0), None) for lane in case.lanes]
+    finish(case, membership, start, last, case.lagging_lane())
+    for lane in case.lanes:
+        result = case.results[lane]
+        weak = [window[2] for window in result.windows[:4]]
+        if result.lock_lost is not None or weak != [False, True, True, False]:
+            raise RuntimeError(f"window_edge: lane {lane} windows {result.windows[:4]}, lock lost {result.lock_lost}")
+    case.common_params(0xF, start, start_after)
+    return case
+
+
 def run_join_long():
     # channel 0 alone at SF 256, so that eight pilots a slot keep the steering words of 262 slots
     # within the bench's table
@@ -892,9 +1004,170 @@ def run_join_long():
     return case
 
 
+# lanes off the code
+
+def first_pilot_off_code(case, lane, line):
+    """Last line of the lane's first pilot that takes a sample from line on, and the lines of a pilot."""
+    slot = case.slot_at(lane, line)
+    _, sf, _, _ = case.order_at(slot).channel(0)
+    first = case.slot_line(lane, slot)
+    symbol = -(-(line - first + 1) // (2 * sf)) - 1
+    return first + 2 * sf * (symbol + 1) - 1, 2 * sf
+
+
+def check_threshold_alone(case, lane, slot_line, start, bound_line):
+    """The threshold test alone must keep the lane locked past the bound, or the run would pass without
+    the coherence test."""
+    samples_i, samples_q = case.sample_data[lane]
+    config = LaneConfig(CARRIER_WORDS[lane], **dict(case.lane_settings, lock_mode=1))
+    result = run_lane(samples_i, samples_q, slot_line, start, case.order_at, config)
+    if result.lock_lost is not None and result.lock_lost[2] <= bound_line:
+        raise RuntimeError(f"{case.name}: the threshold test alone loses lock at line {result.lock_lost[2]}, "
+                           f"before line {bound_line}")
+    if result.lock_lost is None and slot_line(result.last_slot + 1) <= bound_line:
+        raise RuntimeError(f"{case.name}: lane {lane}'s file ends before line {bound_line}")
+
+
+def loss_params(case, lane, after, pilot_lines, first_line=None, model_line=None):
+    params = case.params
+    params["loss_count"] = 1
+    params["loss0_lane"] = lane
+    params["loss0_after"] = after
+    if first_line is not None:
+        params["loss0_line"] = first_line
+    if model_line is not None:
+        params["loss0_model"] = model_line
+    params["loss_pilot_lines"] = pilot_lines
+    params["loss_bound_pilots"] = LOSS_BOUND_PILOTS
+    params["loss_margin_lines"] = LOSS_MARGIN_LINES
+    params["keep_mask"] = case.lane_mask & ~(1 << lane)
+    case.events = event_bit(lane, 1)
+
+
+def slip(case, start, start_after):
+    """The lagging lane's front end slips by SLIP_LINES in the middle of the slot after the start slot."""
+    lane = case.lagging_lane()
+    slip_line = case.slot_line(lane, start + 1) + 1000
+    case.slips = {lane: (slip_line, SLIP_LINES)}
+    pilot_end, pilot_lines = first_pilot_off_code(case, lane, slip_line)
+    bound_line = pilot_end + (LOSS_BOUND_PILOTS - 1) * pilot_lines
+    last = case.slot_at(lane, bound_line) + 1
+    membership = [(other, (start, 0), None) for other in case.lanes if other != lane]
+    finish(case, membership, start, last, lane, lost_lane=lane)
+
+    lost = case.results[lane].lock_lost
+    if not pilot_end <= lost[2] <= bound_line:
+        raise RuntimeError(f"{case.name}: lane {lane} loses lock at line {lost[2]}, outside {pilot_end} to {bound_line}")
+    for other in case.lanes:
+        if other != lane and case.results[other].lock_lost is not None:
+            raise RuntimeError(f"{case.name}: lane {other} loses lock on the code")
+    check_threshold_alone(case, lane, lambda slot: case.slot_line(lane, slot), start, bound_line)
+    case.notes.append(f"lane {lane} slips {SLIP_LINES} lines at line {slip_line}, first pilot off the code ends "
+                      f"at line {pilot_end}, lock lost at line {lost[2]} ({(lost[2] - pilot_end) // pilot_lines} "
+                      f"pilots later), bound line {bound_line}")
+
+    case.common_params(0xF, start, start_after)
+    case.params["slip_lane"] = lane
+    case.params["slip_line"] = slip_line
+    case.params["slip_lines"] = SLIP_LINES
+    loss_params(case, lane, slip_line, pilot_lines, pilot_end, lost[2])
+    return case
+
+
+def run_slip_sf16():
+    # lane 0 slips here and lane 1 in slip_sf256, so that the coherence test of each ends a loss of lock
+    case = Case("slip_sf16", first_slot=110, first_line=1100, delays=[150, 0, 40, 96],
+                order=PEAK, codes=PEAK_CODES)
+    start_after, start = simple_start(case)
+    return slip(case, start, start_after)
+
+
+def run_slip_sf256():
+    case = Case("slip_sf256", first_slot=140, first_line=1100, delays=[0, 150, 40, 96],
+                order=Order.pack({0: 256}), codes=0)
+
+    # A lock threshold of 16, as for a weak branch. Off the code, channel 0 alone at SF 256 gives a
+    # pilot magnitude of about 20, so the default of 100 would end the slip by the threshold test alone.
+    case.lane_settings["lock_threshold"] = 16
+    start_after, start = simple_start(case)
+    return slip(case, start, start_after)
+
+
+def side_peak_threshold(samples_i, samples_q, window, lane, last_line):
+    """Half the largest, over the dwells, of each dwell's lowest peak over block positions every 16 lines.
+
+    Every dwell's own block gives at least its lowest peak, so a search finds a peak above the threshold
+    wherever its blocks fall.
+    """
+    lowest = None
+    for block_start in range(200, last_line - 512, 16):
+        energies = search_energies(samples_i, samples_q, window, CARRIER_WORDS[lane], block_start)
+        peaks = [int(energies[first:first + SEARCH_PHASES].max()) for first in range(0, 256, SEARCH_PHASES)]
+        lowest = peaks if lowest is None else [min(old, new) for old, new in zip(lowest, peaks)]
+    return max(lowest) // 2
+
+
+def run_side_peak():
+    dwells = -(-256 // SEARCH_PHASES)
+    search_lines = SEARCH_START + dwells * (512 + 64)
+    setup_lines = search_lines + 600
+    case = Case("side_peak", first_slot=230, first_line=setup_lines + 80, delays=[0, 40, 96, 150],
+                order=PEAK, codes=PEAK_CODES, setup_lines=setup_lines)
+
+    # lane 0 searches a window that starts 512 chips past its code phase, so that it locks on a side
+    # peak whose hypothesis depends on where the search's blocks fall; the START waits until the
+    # lane's first tagged slot has begun wherever that peak lies
+    lane = 0
+    true_phase = case.offsets[lane] % SLOT_SAMPLES
+    window = (true_phase + SIDE_WINDOW_OFFSET) % SLOT_SAMPLES
+    start_after = case.slot0_ready() + SIDE_WINDOW_OFFSET + 256
+    start = case.start_tag_for(case.lanes, start_after)
+    case.starts = {other: start for other in case.lanes if other != lane}
+    last = start + 3
+    case.loose = [start]
+    membership = [(other, (start, 0), None) for other in case.starts]
+    finish(case, membership, start, last, case.lagging_lane())
+    for other in case.starts:
+        if case.results[other].lock_lost is not None:
+            raise RuntimeError(f"side_peak: lane {other} loses lock on the code")
+
+    # the lane's slots lie that many lines after those of its code phase, for every hypothesis
+    samples_i, samples_q = case.sample_data[lane]
+    config = case.lane_config(lane)
+    _, sf, _, _ = case.order_at(start).channel(0)
+    pilot_lines = 2 * sf
+    pilots = []
+    for hypothesis in range(256):
+        shift = (window + hypothesis - true_phase) % SLOT_SAMPLES
+        slot_line = lambda slot, shift=shift: case.slot_line(lane, slot) + shift
+        pilot_end = slot_line(start) + pilot_lines - 1
+        bound_line = pilot_end + (LOSS_BOUND_PILOTS - 1) * pilot_lines
+        result = run_lane(samples_i, samples_q, slot_line, start, case.order_at, config)
+        if result.lock_lost is None or result.lock_lost[2] > bound_line:
+            raise RuntimeError(f"side_peak: hypothesis {hypothesis} loses lock at {result.lock_lost}, "
+                               f"after line {bound_line}")
+        if result.lock_lost[0] not in case.loose:
+            raise RuntimeError(f"side_peak: hypothesis {hypothesis} loses lock in slot {result.lock_lost[0]}")
+        check_threshold_alone(case, lane, slot_line, start, bound_line)
+        pilots.append((result.lock_lost[2] - pilot_end) // pilot_lines)
+    threshold = side_peak_threshold(samples_i, samples_q, window, lane, setup_lines)
+    true_energy = int(search_energies(samples_i, samples_q, true_phase, CARRIER_WORDS[lane], setup_lines)[0])
+    case.notes.append(f"lane {lane} searches {SIDE_WINDOW_OFFSET // 2} to {(SIDE_WINDOW_OFFSET + 255) // 2} chips "
+                      f"past its code phase with threshold {threshold} (energy {true_energy} on the code); "
+                      f"lock lost {min(pilots)} to {max(pilots)} pilots after the first over all hypotheses")
+
+    case.common_params(0xF, start, start_after)
+    case.params[f"lane{lane}_win"] = window
+    case.params[f"lane{lane}_nnc"] = 1
+    case.params[f"lane{lane}_thresh"] = threshold
+    case.params[f"lane{lane}_steer_free"] = 1
+    loss_params(case, lane, start_after, pilot_lines)
+    return case
+
+
 RUNS = [run_workload, run_ppm_delay, run_acquire, run_config, run_reset_core, run_reset_lane,
         run_reset_min, run_backpressure, run_reconfig, run_join, run_fade, run_steer_loop,
-        run_join_long]
+        run_slip_sf16, run_slip_sf256, run_side_peak, run_window_edge, run_join_long]
 
 
 def main():
diff --git a/model/lock_table.py b/model/lock_table.py
new file mode 100644
index 0000000..c1a2af3
--- /dev/null
+++ b/model/lock_table.py
@@ -0,0 +1,507 @@
+#!/usr/bin/env python3
+import argparse
+import math
+import statistics
+import sys
+import textwrap
+import time
+from multiprocessing import Pool
+
+import numpy as np
+
+from gen_cases import CARRIER_WORDS, GAINS, LANE_CONFIG, NOISE, RESIDUAL_WORDS, check_codes
+from shc_model import (COHERENCE_DEN, COHERENCE_NUM, COHERENCE_WEAK, COHERENCE_WINDOW, SLOT_CHIPS, SLOT_SAMPLES, LaneConfig, Order,
+                       run_lane)
+from transmitter import Branch, Transmitter
+
+CHANNELS = [1, 2, 3, 4]
+SPREADING_FACTORS = [16, 64, 256]
+GAIN_RANGE = [min(GAINS), max(GAINS)]
+OFFSETS = [0.0, 0.25, 0.5, 1.0, 2.0, 5.0, 11.0]
+OFF_CODE = [offset for offset in OFFSETS if offset >= 1.0]
+BOUND = 192
+# every whole-chip offset of the search window, pilot alone and loaded, with and without noise
+SWEEP_PILOTS = 256
+SWEEP_OFFSETS = [offset for offset in range(-128, 129) if offset]
+SWEEP_CASES = [(channels, sf, noise) for channels in (1, 4) for sf in SPREADING_FACTORS for noise in (0.0, NOISE)]
+THRESHOLD = LANE_CONFIG["lock_threshold"]
+
+# noise and data gain of the bench's runs
+SETTINGS = {"bench": (NOISE, 45.0), "acquire": (24.0, 24.0)}
+
+# the detector as release 1.1 with the threshold test out of the way, as release 1.1, and as release 1.0
+TESTS = {"coherence": (0, 0), "both": (THRESHOLD, 0), "threshold": (THRESHOLD, 1)}
+
+# pilots a run lasts unless lock is lost first
+HELD_PILOTS = 2048
+LOST_PILOTS = 512
+
+CARRIER_DEGREES = [0, 20, 30, 40, 45, 50, 55, 60, 70]
+CARRIER_CASE = dict(channels=4, gain=min(GAINS), offset=0.25)
+NOISE_LEVELS = [48.0, 56.0, 64.0, 72.0, 80.0, 96.0]
+JUMP_CASES = [(4, 16), (1, 256)]
+
+# carrier word and residual of the bench's lane 3, the one at the weakest gain
+LANE = 3
+FIRST_LINE = 700
+START_SLOT = 1
+
+
+def lane_order(channels, sf):
+    order = Order(Order.pack({channel: sf for channel in range(channels)}),
+                  Order.pack_codes({channel: channel for channel in range(1, channels)}))
+    check_codes(order)
+    return order
+
+
+def pilot_count(result, sf):
+    if result.lock_lost is None:
+        return None
+    slot, last_chip, _ = result.lock_lost
+    return (slot - START_SLOT) * (SLOT_CHIPS // sf) + last_chip // sf + 1
+
+
+def outcome(result, sf, lock_mode):
+    lost = pilot_count(result, sf)
+    windows = result.windows
+    coherence = (lost is not None and lock_mode == 0 and len(windows) >= COHERENCE_WEAK
+                 and 1 + COHERENCE_WINDOW * len(windows) == lost
+                 and all(window[2] for window in windows[-COHERENCE_WEAK:]))
+    return dict(lost=lost, coherence=coherence, windows=len(windows),
+                weak=sum(1 for window in windows if window[2]),
+                ratios=[pair / single for pair, single, _ in windows if single])
+
+
+def lane_samples(task, pilots, timing):
+    order = lane_order(task["channels"], task["sf"])
+    noise, data_gain = SETTINGS[task["setting"]]
+    noise = task.get("noise", noise)
+    transmitter = Transmitter(task["seed"], lambda slot: order, data_gain=data_gain)
+    phase = np.random.default_rng([task["seed"], 7]).uniform(0.0, 2 * math.pi)
+    residual = RESIDUAL_WORDS[LANE] / float(1 << 24) + task.get("degrees", 0) / 360.0 / (2 * task["sf"])
+    frequency = CARRIER_WORDS[LANE] / float(1 << 24) + residual
+    first = FIRST_LINE + SLOT_SAMPLES * START_SLOT
+    slots = -(-pilots * task["sf"] // SLOT_CHIPS)
+    lines = first + SLOT_SAMPLES * slots + 2
+    pieces = []
+    for offset in timing:
+        branch = Branch(offset=FIRST_LINE, gain=task["gain"], frequency=frequency, phase=phase,
+                        phase_line=first - 2, noise=noise, seed=[task["seed"], 8], timing=offset)
+        pieces.append(branch.samples(transmitter, lines))
+    return order, pieces, branch.slot_line
+
+
+def run_tests(samples, slot_line, order, sf, tests):
+    results = {}
+    for name in tests:
+        threshold, lock_mode = TESTS[name]
+        config = LaneConfig(CARRIER_WORDS[LANE], **dict(LANE_CONFIG, lock_threshold=threshold, lock_mode=lock_mode))
+        result = run_lane(samples[0], samples[1], slot_line, START_SLOT, lambda slot: order, config)
+        results[name] = outcome(result, sf, lock_mode)
+    return results
+
+
+def offset_task(task):
+    pilots = task.get("pilots", HELD_PILOTS if abs(task["offset"]) < 1.0 else LOST_PILOTS)
+    order, pieces, slot_line = lane_samples(task, pilots, [task["offset"]])
+    return task, run_tests(pieces[0], slot_line, order, task["sf"], task["tests"])
+
+
+def jump_task(task):
+    # the lane tracks on the code for a few windows, then the branch jumps by the offset at a random line
+    sf = task["sf"]
+    on_pilots = 4 * COHERENCE_WINDOW
+    order, pieces, slot_line = lane_samples(task, on_pilots + LOST_PILOTS, [0.0, task["offset"]])
+    generator = np.random.default_rng([task["seed"], 9])
+    start_line = slot_line(START_SLOT)
+    jump_line = start_line + 2 * sf * on_pilots + int(generator.integers(0, 2 * sf * COHERENCE_WINDOW))
+    samples = [np.concatenate([on[:jump_line], off[jump_line:]]) for on, off in zip(*pieces)]
+    results = run_tests(samples, slot_line, order, sf, ["coherence", "both"])
+
+    # count from the first pilot whose prompt samples all follow the jump
+    first_off = -(-(jump_line - start_line) // (2 * sf)) + 1
+    for result in results.values():
+        if result["lost"] is not None:
+            result["lost"] -= first_off - 1
+    return task, results
+
+
+def run_all(tasks, processes):
+    done = []
+    begin = time.time()
+    with Pool(processes) as pool:
+        for count, item in enumerate(pool.imap_unordered(dispatch, tasks, chunksize=4), 1):
+            done.append(item)
+            if count % 500 == 0 or count == len(tasks):
+                print(f"{count}/{len(tasks)} runs, {time.time() - begin:.0f} s", file=sys.stderr, flush=True)
+    return done
+
+
+def dispatch(task):
+    return jump_task(task) if task["kind"] == "jump" else offset_task(task)
+
+
+def build_tasks(seeds):
+    tasks = []
+    for setting in SETTINGS:
+        for gain in GAIN_RANGE:
+            for channels in CHANNELS:
+                for sf in SPREADING_FACTORS:
+                    for offset in OFFSETS:
+                        tests = list(TESTS) if offset >= 1.0 else ["coherence", "both"]
+                        for seed in range(seeds):
+                            tasks.append(dict(kind="table", setting=setting, gain=gain, channels=channels,
+                                              sf=sf, offset=offset, seed=seed, tests=tests))
+    for sf in SPREADING_FACTORS:
+        for degrees in CARRIER_DEGREES:
+            for seed in range(seeds):
+                tasks.append(dict(CARRIER_CASE, kind="carrier", setting="bench", sf=sf, degrees=degrees,
+                                  seed=seed, tests=["coherence"]))
+    for sf in [16, 256]:
+        for noise in NOISE_LEVELS:
+            for seed in range(seeds):
+                tasks.append(dict(CARRIER_CASE, kind="noise", setting="bench", sf=sf, noise=noise,
+                                  seed=seed, tests=["coherence"]))
+    for channels, sf, noise in SWEEP_CASES:
+        for offset in SWEEP_OFFSETS:
+            tasks.append(dict(kind="sweep", setting="bench", gain=max(GAINS), channels=channels, sf=sf,
+                              noise=noise, offset=float(offset), seed=0, pilots=SWEEP_PILOTS,
+                              tests=["coherence", "both"]))
+    for channels, sf in JUMP_CASES:
+        for gain in GAIN_RANGE:
+            for offset in OFF_CODE:
+                for seed in range(seeds):
+                    tasks.append(dict(kind="jump", setting="bench", gain=gain, channels=channels, sf=sf,
+                                      offset=offset, seed=seed))
+
+    # long runs first, so that the pool ends together
+    tasks.sort(key=lambda task: -task["sf"] * (1 if abs(task.get("offset", 0)) >= 1.0 else 4))
+    return tasks
+
+
+def group(done, kind, keys):
+    cells = {}
+    for task, results in done:
+        if task["kind"] == kind:
+            cells.setdefault(tuple(task[key] for key in keys), []).append(results)
+    return cells
+
+
+def paragraph(text):
+    return textwrap.fill(text, 100)
+
+
+def mean_ratio(runs, test):
+    ratios = [ratio for run in runs for ratio in run[test]["ratios"]]
+    return f"{statistics.mean(ratios):.3f}" if ratios else "none"
+
+
+def number(value):
+    return f"{value:g}"
+
+
+def losses(runs, test):
+    return sorted(run[test]["lost"] for run in runs if run[test]["lost"] is not None)
+
+
+def loss_text(runs, test, mark=False):
+    lost = losses(runs, test)
+    if not lost:
+        return "held"
+    text = f"{statistics.median(lost):g} / {lost[-1]}"
+    if len(lost) < len(runs):
+        text += f" ({len(lost)} of {len(runs)})"
+    if mark:
+        fired = {"c" if run[test]["coherence"] else "t" for run in runs if run[test]["lost"] is not None}
+        text += " " + "".join(sorted(fired))
+    return text
+
+
+def weak_text(runs, test):
+    weak = sum(run[test]["weak"] for run in runs)
+    windows = sum(run[test]["windows"] for run in runs)
+    lost = len(losses(runs, test))
+    return f"{lost}, {weak} of {windows}"
+
+
+def table(header, rows):
+    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
+    rule = "  ".join("=" * width for width in widths)
+    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
+    for row in rows:
+        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
+    lines.append(rule)
+    return "\n".join(lines)
+
+
+def row_keys():
+    for setting in SETTINGS:
+        for gain in GAIN_RANGE:
+            for channels in CHANNELS:
+                for sf in SPREADING_FACTORS:
+                    yield setting, gain, channels, sf
+
+
+def key_cells(setting, gain, channels, sf):
+    return [number(SETTINGS[setting][0]), number(gain), str(channels), str(sf)]
+
+
+def render(done, command, seeds):
+    cells = group(done, "table", ["setting", "gain", "channels", "sf", "offset"])
+    key_header = ["noise", "gain", "channels", "SF"]
+    out = []
+    out.append(f".. generated by model/lock_table.py, do not edit: {command}")
+    out.append("")
+    out.append("Lock detector figures")
+    out.append("=====================")
+    out.append("")
+    out.append(paragraph(
+        f"The figures come from the reference model's lane (``run_lane``) driven by the bench's transmitter "
+        f"and branch model. Every channel of a run is at the same spreading factor, and channel k has code k. "
+        f"The pilot gain is 64. The bench setting has noise {number(NOISE)} and data gain 45, and the acquire "
+        f"setting has noise 24 and data gain 24. The lane uses the bench's loop settings and the carrier word "
+        f"and residual of its lane {LANE} ({RESIDUAL_WORDS[LANE]} LSB). The branch's code offset is its "
+        f"sampling offset in chips, and the steering word does not move the branch, so an offset holds for the "
+        f"whole run. Each cell has {seeds} seeds, which change the noise, the data and the carrier phase."))
+    out.append("")
+    out.append(paragraph(
+        f"Pilots are counted from the first pilot after the start, which is 1. A run off the code ends at the "
+        f"loss of lock or after {LOST_PILOTS} pilots, and a run within half a chip lasts {HELD_PILOTS} pilots "
+        f"unless lock is lost. A loss cell gives the median and the largest pilot count over the seeds, with "
+        f"the number of seeds that lost lock where some did not, and ``held`` where none did. The coherence "
+        f"test alone is run with ``lock_threshold`` 0, and the lane loses lock at the end of the "
+        f"{COHERENCE_WEAK}rd weak window in a row (ratio ``A / B`` below {COHERENCE_NUM}/{COHERENCE_DEN}). With the bench's ``lock_threshold`` of {THRESHOLD} the "
+        f"cell is marked ``c`` where the coherence test ended a run and ``t`` where the threshold test did."))
+    out.append("")
+
+    # off the code
+    out.append("Off the code")
+    out.append("------------")
+    out.append("")
+    header = key_header + [f"{number(offset)} chip" for offset in OFF_CODE] + ["ratio"]
+    for test, title in [("coherence", "Coherence test alone"),
+                        ("both", f"Both tests, ``lock_threshold`` {THRESHOLD}"),
+                        ("threshold", f"Threshold test alone (``lock_mode`` 1), ``lock_threshold`` {THRESHOLD}")]:
+        rows = []
+        for key in row_keys():
+            runs = [run for offset in OFF_CODE for run in cells[key + (offset,)]]
+            rows.append(key_cells(*key) + [loss_text(cells[key + (offset,)], test, mark=test == "both")
+                                           for offset in OFF_CODE] + [mean_ratio(runs, test)])
+        out.append(paragraph(f"{title}. Pilots until loss of lock, median / largest, and the mean window "
+                             f"ratio ``A / B`` over every offset."))
+        out.append("")
+        out.append(table(header, rows))
+        out.append("")
+
+    # on the code
+    out.append("Near the code")
+    out.append("-------------")
+    out.append("")
+    out.append(paragraph(
+        f"Each cell gives the number of seeds that lost lock and the number of weak windows of all windows "
+        f"seen, with the coherence test alone and with both tests. The half-chip column gives pilots until "
+        f"loss of lock with the coherence test alone."))
+    out.append("")
+    header = key_header + ["0 chip", "0.25 chip", "0.5 chip", f"0 chip at {THRESHOLD}", f"0.25 chip at {THRESHOLD}"]
+    rows = []
+    for key in row_keys():
+        rows.append(key_cells(*key) + [weak_text(cells[key + (0.0,)], "coherence"),
+                                       weak_text(cells[key + (0.25,)], "coherence"),
+                                       loss_text(cells[key + (0.5,)], "coherence"),
+                                       weak_text(cells[key + (0.0,)], "both"),
+                                       weak_text(cells[key + (0.25,)], "both")])
+    out.append(table(header, rows))
+    out.append("")
+
+    # jump while tracking
+    jumps = group(done, "jump", ["channels", "sf", "gain", "offset"])
+    out.append("Jump while tracking")
+    out.append("-------------------")
+    out.append("")
+    out.append(paragraph(
+        f"The branch is on the code for the first {4 * COHERENCE_WINDOW} pilots and then jumps by the offset at "
+        f"a random line within the next window. Pilots are counted from the first pilot whose prompt samples "
+        f"all follow the jump, which is 1. Bench setting, with the coherence test alone and with both tests at "
+        f"``lock_threshold`` {THRESHOLD}."))
+    out.append("")
+    header = ["channels", "SF", "gain", "tests"] + [f"{number(offset)} chip" for offset in OFF_CODE]
+    rows = []
+    for channels, sf in JUMP_CASES:
+        for gain in GAIN_RANGE:
+            for test in ["coherence", "both"]:
+                rows.append([str(channels), str(sf), number(gain), test]
+                            + [loss_text(jumps[(channels, sf, gain, offset)], test, mark=test == "both")
+                               for offset in OFF_CODE])
+    out.append(table(header, rows))
+    out.append("")
+
+    # residual carrier
+    carriers = group(done, "carrier", ["sf", "degrees"])
+    out.append("Residual carrier")
+    out.append("----------------")
+    out.append("")
+    out.append(paragraph(
+        f"The carrier left after the derotator turns by the given angle a pilot symbol, in addition to the "
+        f"lane's residual. Bench setting, "
+        f"{CARRIER_CASE['channels']} channels, gain {number(CARRIER_CASE['gain'])}, "
+        f"{number(CARRIER_CASE['offset'])} chip off the code, coherence test alone. The window ratio is "
+        f"``A / B``, which the test compares with {COHERENCE_NUM}/{COHERENCE_DEN}."))
+    out.append("")
+    header = ["SF", "degrees", "cos(theta/2)", "mean ratio", "lowest ratio", "weak windows", "lost", "pilots"]
+    rows = []
+    for sf in SPREADING_FACTORS:
+        for degrees in CARRIER_DEGREES:
+            runs = carriers[(sf, degrees)]
+            ratios = [ratio for run in runs for ratio in run["coherence"]["ratios"]]
+            lost = losses(runs, "coherence")
+            rows.append([str(sf), str(degrees), f"{math.cos(math.radians(degrees / 2)):.3f}",
+                         f"{statistics.mean(ratios):.3f}", f"{min(ratios):.3f}",
+                         f"{sum(run['coherence']['weak'] for run in runs)} of "
+                         f"{sum(run['coherence']['windows'] for run in runs)}",
+                         f"{len(lost)} of {len(runs)}", loss_text(runs, "coherence") if lost else "held"])
+    out.append(table(header, rows))
+    out.append("")
+
+    # noise margin
+    noises = group(done, "noise", ["sf", "noise"])
+    out.append("Noise margin")
+    out.append("------------")
+    out.append("")
+    out.append(paragraph(
+        f"The same case on the code with more noise than the bench's {number(NOISE)}, coherence test alone."))
+    out.append("")
+    header = ["SF", "noise", "mean ratio", "lowest ratio", "weak windows", "lost", "pilots"]
+    rows = []
+    for sf in [16, 256]:
+        for noise in NOISE_LEVELS:
+            runs = noises[(sf, noise)]
+            ratios = [ratio for run in runs for ratio in run["coherence"]["ratios"]]
+            lost = losses(runs, "coherence")
+            rows.append([str(sf), number(noise), f"{statistics.mean(ratios):.3f}", f"{min(ratios):.3f}",
+                         f"{sum(run['coherence']['weak'] for run in runs)} of "
+                         f"{sum(run['coherence']['windows'] for run in runs)}",
+                         f"{len(lost)} of {len(runs)}", loss_text(runs, "coherence")])
+    out.append(table(header, rows))
+    out.append("")
+
+    # every offset of the search window
+    sweeps = group(done, "sweep", ["channels", "sf", "noise"])
+    out.append("Every offset")
+    out.append("------------")
+    out.append("")
+    out.append(paragraph(
+        f"A side peak can lie anywhere in the search window. Each whole-chip offset from -128 to 128 chips, "
+        f"gain {number(max(GAINS))}, one seed, the pilot alone or four channels, without noise and with the "
+        f"bench's. A run ends at the loss of lock or after {SWEEP_PILOTS} pilots. ``held`` counts the offsets "
+        f"at which the lane kept lock, with the coherence test alone and with both tests at "
+        f"``lock_threshold`` {THRESHOLD}."))
+    out.append("")
+    header = ["channels", "SF", "noise", "offsets", "held, coherence", "largest", "held, both", "largest, both",
+              "offsets held by the coherence test alone"]
+    rows = []
+    for channels, sf, noise in SWEEP_CASES:
+        runs = sweeps[(channels, sf, noise)]
+        row = [str(channels), str(sf), number(noise), str(len(runs))]
+        for test in ["coherence", "both"]:
+            lost = losses(runs, test)
+            row += [str(len(runs) - len(lost)), str(lost[-1]) if lost else "none"]
+        row.append(", ".join(str(offset) for offset in sweep_held(done, channels, sf, noise)) or "none")
+        rows.append(row)
+    out.append(table(header, rows))
+    out.append("")
+
+    # bound
+    out.append("Bound")
+    out.append("-----")
+    out.append("")
+    out.extend(bound_text(cells, jumps))
+    return "\n".join(out) + "\n"
+
+
+def sweep_held(done, channels, sf, noise):
+    return sorted(int(task["offset"]) for task, results in done
+                  if task["kind"] == "sweep" and (task["channels"], task["sf"], task["noise"]) == (channels, sf, noise)
+                  and results["coherence"]["lost"] is None)
+
+
+def bound_text(cells, jumps):
+    lines = []
+    worst = 0
+    over = []
+    held = []
+    for key, runs in list(cells.items()) + [((None,) + key, runs) for key, runs in jumps.items()]:
+        if key[-1] < 1.0:
+            continue
+        for test in ["coherence", "both"]:
+            for run in runs:
+                lost = run[test]["lost"]
+                if lost is None:
+                    held.append((key, test))
+                else:
+                    worst = max(worst, lost)
+                    if lost > BOUND:
+                        over.append((key, test, lost))
+    near_lost = []
+    for key, runs in sorted(cells.items()):
+        if key[-1] > 0.25:
+            continue
+        for test in ["coherence", "both"]:
+            lost = losses(runs, test)
+            if lost:
+                near_lost.append((key, test, lost, len(runs)))
+    lines.append(paragraph(
+        f"The bench asserts that a lane a chip or more off the code loses lock within {BOUND} pilots of the "
+        f"first pilot off the code, and that a lane within 0.25 chip of it does not lose lock. In these runs "
+        f"with the coherence test on, the latest loss of lock off the code came at pilot {worst}."))
+    if over or held:
+        lines.append("")
+        lines.append("Runs that miss the bound:")
+        lines.append("")
+        for key, test, lost in sorted(set(over), key=str):
+            lines.append(f"- {cell_name(key)}, {test}: pilot {lost}")
+        for key, test in sorted(set(held), key=str):
+            lines.append(f"- {cell_name(key)}, {test}: lock held")
+    if near_lost:
+        lines.append("")
+        lines.append("Cells within 0.25 chip that lost lock:")
+        lines.append("")
+        for key, test, lost, count in near_lost:
+            pilots = ", ".join(str(pilot) for pilot in lost)
+            lines.append(f"- {cell_name(key)}, {test}: {len(lost)} of {count} seeds, at pilot {pilots}")
+    else:
+        lines.append("")
+        lines.append("No run within 0.25 chip of the code lost lock.")
+    return lines
+
+
+def cell_name(key):
+    if key[0] is None:
+        _, channels, sf, gain, offset = key
+        return f"jump of {number(offset)} chip, {channels} channels, SF {sf}, gain {number(gain)}"
+    setting, gain, channels, sf, offset = key
+    return f"{setting}, gain {number(gain)}, {channels} channels, SF {sf}, {number(offset)} chip"
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--seeds", type=int, default=16)
+    parser.add_argument("--processes", type=int, default=4, choices=[1, 2, 3, 4])
+    parser.add_argument("--output")
+    arguments = parser.parse_args()
+    command = " ".join(["python3", "model/lock_table.py"] + sys.argv[1:])
+
+    begin = time.time()
+    tasks = build_tasks(arguments.seeds)
+    done = run_all(tasks, arguments.processes)
+    text = render(done, command, arguments.seeds)
+    print(f"{len(tasks)} runs in {time.time() - begin:.0f} s", file=sys.stderr)
+
+    if arguments.output:
+        with open(arguments.output, "w") as handle:
+            handle.write(text)
+    else:
+        sys.stdout.write(text)
+
+
+if __name__ == "__main__":
+    main()
diff --git a/model/shc_model.py b/model/shc_model.py
index bed8e9c..b6b024d 100644
--- a/model/shc_model.py
+++ b/model/shc_model.py
@@ -5,6 +5,14 @@ import numpy as np
 SLOT_CHIPS = 2048
 SLOT_SAMPLES = 4096
 MISS_LIMIT = 16
+# coherence test of the lock detector: pairs of successive pilot symbols in
+# windows of COHERENCE_WINDOW pairs; a window is weak when
+# COHERENCE_DEN * sum(mag(prev + p)) < COHERENCE_NUM * sum(mag(prev) + mag(p)),
+# and the lane loses lock at the end of COHERENCE_WEAK weak windows in a row
+COHERENCE_WINDOW = 16
+COHERENCE_NUM = 7
+COHERENCE_DEN = 8
+COHERENCE_WEAK = 3
 HISTORY_LENGTH = 128
 
 
@@ -140,8 +148,10 @@ class Order:
 # lane
 
 class LaneConfig:
-    def __init__(self, carrier_freq, code_shift, freq_shift, sym_shift, lock_threshold, steer_base):
+    def __init__(self, carrier_freq, code_shift, freq_shift, sym_shift, lock_threshold, steer_base,
+                 lock_mode=0):
         self.carrier_freq = carrier_freq
+        self.lock_mode = lock_mode
         self.code_shift = code_shift
         self.freq_shift = freq_shift
         self.sym_shift = sym_shift
@@ -150,7 +160,7 @@ class LaneConfig:
 
     def loop_word(self):
         return (self.code_shift | self.freq_shift << 5 | self.sym_shift << 12
-                | self.lock_threshold << 16)
+                | self.lock_threshold << 16 | self.lock_mode << 29)
 
 
 class LaneResult:
@@ -160,6 +170,7 @@ class LaneResult:
         self.steer_lines = []
         self.lock_lost = None
         self.last_slot = None
+        self.windows = []
 
     def words(self):
         words = []
@@ -206,6 +217,10 @@ def run_lane(samples_i, samples_q, slot_line, start_slot, order_at, config, end_
     freq_acc = 0
     previous = None
     misses = 0
+    pairs = 0
+    pair_sum = 0
+    single_sum = 0
+    weak_windows = 0
     slot = start_slot
     while True:
         first = slot_line(slot)
@@ -237,6 +252,19 @@ def run_lane(samples_i, samples_q, slot_line, start_slot, order_at, config, end_
             early_mag = abs(int(early_sum_i[symbol])) + abs(int(early_sum_q[symbol]))
             late_mag = abs(int(late_sum_i[symbol])) + abs(int(late_sum_q[symbol]))
             code_acc = int(wrap(code_acc + early_mag - late_mag, 32))
+            coherence_lost = False
+            if previous is not None:
+                pair_sum += abs(previous[0] + p_i) + abs(previous[1] + p_q)
+                single_sum += abs(previous[0]) + abs(previous[1]) + abs(p_i) + abs(p_q)
+                pairs += 1
+                if pairs == COHERENCE_WINDOW:
+                    weak = COHERENCE_DEN * pair_sum < COHERENCE_NUM * single_sum
+                    result.windows.append((pair_sum, single_sum, weak))
+                    weak_windows = weak_windows + 1 if weak else 0
+                    coherence_lost = config.lock_mode == 0 and weak_windows >= COHERENCE_WEAK
+                    pairs = 0
+                    pair_sum = 0
+                    single_sum = 0
             if previous is not None:
                 d_freq = previous[0] * p_q - previous[1] * p_i
                 freq_acc = int(wrap(freq_acc + d_freq, 32))
@@ -252,7 +280,7 @@ def run_lane(samples_i, samples_q, slot_line, start_slot, order_at, config, end_
                 misses += 1
             else:
                 misses = 0
-            if misses >= MISS_LIMIT:
+            if misses >= MISS_LIMIT or coherence_lost:
                 lost_at_chip = last_chip
                 result.lock_lost = (slot, last_chip, line)
                 break
diff --git a/model/transmitter.py b/model/transmitter.py
index 08e087c..64b38b8 100644
--- a/model/transmitter.py
+++ b/model/transmitter.py
@@ -55,11 +55,13 @@ class Branch:
     Slot t begins at line offset + 4096 * t. The carrier rotates by
     frequency cycles a sample and has phase radians at phase_line.
     timing is the sampling offset in chips (0 puts the even samples on the
-    chip centres and the odd ones halfway between two chips).
+    chip centres and the odd ones halfway between two chips). factors maps a
+    slot to one complex factor for each of its symbols, by which that
+    symbol's chips are scaled and turned.
     """
 
     def __init__(self, offset, gain, frequency, phase, phase_line, noise, seed,
-                 timing=0.0, fade_slot=None):
+                 timing=0.0, fade_slot=None, factors=None):
         self.offset = offset
         self.gain = gain
         self.frequency = frequency
@@ -69,6 +71,7 @@ class Branch:
         self.seed = seed
         self.timing = timing
         self.fade_slot = fade_slot
+        self.factors = factors or {}
 
     def slot_line(self, slot):
         return self.offset + SLOT_SAMPLES * slot
@@ -85,6 +88,9 @@ class Branch:
             chips = transmitter.slot_chips(slot)
             if self.fade_slot is not None and slot >= self.fade_slot:
                 chips = np.zeros_like(chips)
+            if slot in self.factors:
+                factors = self.factors[slot]
+                chips = chips * np.repeat(factors, SLOT_CHIPS // len(factors))
             pieces.append(chips)
         chips = np.concatenate(pieces)
         local = chip_index - first_slot * SLOT_CHIPS
