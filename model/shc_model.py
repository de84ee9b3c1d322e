import math

import numpy as np

SLOT_CHIPS = 2048
SLOT_SAMPLES = 4096
MISS_LIMIT = 16
# coherence test of the lock detector: pairs of successive pilot symbols in
# windows of COHERENCE_WINDOW pairs; a window is weak when
# COHERENCE_DEN * sum(mag(prev + p)) < COHERENCE_NUM * sum(mag(prev) + mag(p)),
# and the lane loses lock at the end of COHERENCE_WEAK weak windows in a row
COHERENCE_WINDOW = 16
COHERENCE_NUM = 7
COHERENCE_DEN = 8
COHERENCE_WEAK = 3
HISTORY_LENGTH = 128

# identification registers: the low byte holds the base-layer revision in
# [7:4] and the metal revision in [3:0] from release 1.3 on; releases 1.0 to
# 1.2 read 0x01, which predates these fields
IDENTIFICATION = {
    "1.0": (0x5348_4301, 0x4C41_4E01),
    "1.1": (0x5348_4301, 0x4C41_4E01),
    "1.2": (0x5348_4301, 0x4C41_4E01),
    "1.3": (0x5348_4331, 0x4C41_4E31),
    "1.4": (0x5348_4340, 0x4C41_4E40),
    "1.5": (0x5348_4350, 0x4C41_4E40),
}
RELEASE = "1.5"
TOP_ID, LANE_ID = IDENTIFICATION[RELEASE]


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def tag_ahead(a, b):
    return 1 <= (a - b) % 256 <= 127


def tag_distance(a, b):
    """Slots from tag b forward to tag a, 0 to 255."""
    return (a - b) % 256


# sine table

def quarter_table():
    return [math.floor(2047 * math.sin(math.pi * k / 512) + 0.5) for k in range(257)]


def _full_sine():
    table = quarter_table()
    values = []
    for phase in range(1024):
        quadrant = phase >> 8
        index = phase & 255
        if quadrant == 0:
            values.append(table[index])
        elif quadrant == 1:
            values.append(table[256 - index])
        elif quadrant == 2:
            values.append(-table[index])
        else:
            values.append(-table[256 - index])
    return np.array(values, dtype=np.int64)


SINE = _full_sine()
COSINE = SINE[(np.arange(1024) + 256) % 1024]


# scrambling and channel codes

def scrambling_code():
    a = 0x001
    b = 0x7FF
    code_i = np.empty(SLOT_CHIPS, dtype=np.int64)
    code_q = np.empty(SLOT_CHIPS, dtype=np.int64)
    for chip in range(SLOT_CHIPS):
        code_i[chip] = 1 - 2 * (a & 1)
        code_q[chip] = 1 - 2 * (b & 1)
        a_feedback = (a ^ (a >> 2)) & 1
        b_feedback = (b ^ (b >> 2) ^ (b >> 5) ^ (b >> 8)) & 1
        a = (a >> 1) | (a_feedback << 10)
        b = (b >> 1) | (b_feedback << 10)
    return code_i, code_q


CODE_I, CODE_Q = scrambling_code()


def bit_reverse(value, width):
    result = 0
    for bit in range(width):
        if value >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


def channel_signs(log_sf, code):
    reversed_code = bit_reverse(code & ((1 << log_sf) - 1), log_sf)
    chips = np.arange(1 << log_sf)
    parity = np.array([bin(j & reversed_code).count("1") & 1 for j in chips])
    return 1 - 2 * parity


# symbol order

class Order:
    def __init__(self, word, codes):
        self.word = word & 0xFFFF
        self.codes = codes & 0xFFFFFF
        enables = word & 0xF
        if not enables & 1:
            raise ValueError("channel 0 must be enabled")
        self.channels = []
        for channel in range(4):
            if not enables >> channel & 1:
                continue
            sf_code = (word >> (4 + 3 * channel)) & 7
            if sf_code > 4:
                raise ValueError("spreading factor code above 4")
            log_sf = 4 + sf_code
            code = 0 if channel == 0 else (codes >> (8 * (channel - 1))) & 0xFF
            self.channels.append((channel, 1 << log_sf, log_sf, code & ((1 << log_sf) - 1)))
        entries = []
        for channel, sf, log_sf, code in self.channels:
            for symbol in range(SLOT_CHIPS // sf):
                entries.append((symbol * sf + sf - 1, channel, symbol))
        entries.sort()
        self.schedule = [(channel, symbol) for _, channel, symbol in entries]
        self.last_chips = [last for last, _, _ in entries]
        self.slot_len = len(entries)
        self.pilot = np.array([channel == 0 for channel, _ in self.schedule])

    def channel(self, number):
        for entry in self.channels:
            if entry[0] == number:
                return entry
        return None

    @staticmethod
    def pack(sf_by_channel):
        word = 0
        for channel, sf in sf_by_channel.items():
            word |= 1 << channel
            word |= (int(math.log2(sf)) - 4) << (4 + 3 * channel)
        return word

    @staticmethod
    def pack_codes(code_by_channel):
        codes = 0
        for channel, code in code_by_channel.items():
            if channel:
                codes |= (code & 0xFF) << (8 * (channel - 1))
        return codes


# lane

class LaneConfig:
    def __init__(self, carrier_freq, code_shift, freq_shift, sym_shift, lock_threshold, steer_base,
                 lock_mode=0):
        self.carrier_freq = carrier_freq
        self.lock_mode = lock_mode
        self.code_shift = code_shift
        self.freq_shift = freq_shift
        self.sym_shift = sym_shift
        self.lock_threshold = lock_threshold
        self.steer_base = steer_base

    def loop_word(self):
        return (self.code_shift | self.freq_shift << 5 | self.sym_shift << 12
                | self.lock_threshold << 16 | self.lock_mode << 29)


# the lane's LOOP register at reset
LANE_LOOP_RESET = dict(code_shift=0, freq_shift=0, sym_shift=4, lock_threshold=0, lock_mode=0)


class LaneResult:
    def __init__(self):
        self.symbols = {}
        self.steer = []
        self.steer_lines = []
        self.lock_lost = None
        self.last_slot = None
        self.windows = []

    def words(self):
        words = []
        for slot in sorted(self.symbols):
            values_i, values_q = self.symbols[slot]
            for index in range(len(values_i)):
                words.append(((int(values_i[index]) & 0xFFF) << 20)
                             | ((int(values_q[index]) & 0xFFF) << 8) | (slot % 256))
        return words


def derotate(samples_i, samples_q, lines, zero_line, carrier_freq):
    acc = ((lines - zero_line) * carrier_freq) % (1 << 24)
    phase = acc >> 14
    cosine = COSINE[phase]
    sine = SINE[phase]
    y_i = (samples_i[lines] * cosine + samples_q[lines] * sine) >> 10
    y_q = (samples_q[lines] * cosine - samples_i[lines] * sine) >> 10
    return y_i, y_q


def despread_sums(y_i, y_q, signs, sf):
    t_i = signs * (y_i * CODE_I + y_q * CODE_Q)
    t_q = signs * (y_q * CODE_I - y_i * CODE_Q)
    return t_i.reshape(-1, sf).sum(axis=1), t_q.reshape(-1, sf).sum(axis=1)


def run_lane(samples_i, samples_q, slot_line, start_slot, order_at, config, end_line=None):
    """Symbols and steering of a lane started at start_slot.

    slot_line(t) is the line of the first sample of slot t and order_at(t)
    the lane's order in slot t. Processing ends with the last slot whose
    late samples lie before end_line, or at a loss of lock.
    """
    total = len(samples_i)
    if end_line is None:
        end_line = total
    zero_line = slot_line(start_slot) - 2
    result = LaneResult()
    steer_base = config.steer_base
    result.steer = [steer_base]
    result.steer_lines = [slot_line(start_slot)]
    code_acc = 0
    freq_acc = 0
    previous = None
    misses = 0
    pairs = 0
    pair_sum = 0
    single_sum = 0
    weak_windows = 0
    slot = start_slot
    while True:
        first = slot_line(slot)
        if first + SLOT_SAMPLES + 1 > end_line:
            break
        order = order_at(slot)
        chips = np.arange(SLOT_CHIPS)
        prompt = first + 2 * chips
        y_i, y_q = derotate(samples_i, samples_q, prompt, zero_line, config.carrier_freq)
        channel_values = {}
        for channel, sf, log_sf, code in order.channels:
            signs = np.tile(channel_signs(log_sf, code), SLOT_CHIPS // sf)
            sum_i, sum_q = despread_sums(y_i, y_q, signs, sf)
            shift = log_sf - 4 + config.sym_shift
            channel_values[channel] = (sum_i, sum_q, sat(sum_i >> shift, 12), sat(sum_q >> shift, 12))

        # tracker
        channel, sf, log_sf, code = order.channel(0)
        early_i, early_q = derotate(samples_i, samples_q, prompt - 1, zero_line, config.carrier_freq)
        late_i, late_q = derotate(samples_i, samples_q, prompt + 1, zero_line, config.carrier_freq)
        ones = np.ones(SLOT_CHIPS, dtype=np.int64)
        early_sum_i, early_sum_q = despread_sums(early_i, early_q, ones, sf)
        late_sum_i, late_sum_q = despread_sums(late_i, late_q, ones, sf)
        prompt_sum_i, prompt_sum_q = channel_values[0][0], channel_values[0][1]
        lost_at_chip = None
        for symbol in range(SLOT_CHIPS // sf):
            p_i = int(prompt_sum_i[symbol]) >> log_sf
            p_q = int(prompt_sum_q[symbol]) >> log_sf
            early_mag = abs(int(early_sum_i[symbol])) + abs(int(early_sum_q[symbol]))
            late_mag = abs(int(late_sum_i[symbol])) + abs(int(late_sum_q[symbol]))
            code_acc = int(wrap(code_acc + early_mag - late_mag, 32))
            coherence_lost = False
            if previous is not None:
                pair_sum += abs(previous[0] + p_i) + abs(previous[1] + p_q)
                single_sum += abs(previous[0]) + abs(previous[1]) + abs(p_i) + abs(p_q)
                pairs += 1
                if pairs == COHERENCE_WINDOW:
                    weak = COHERENCE_DEN * pair_sum < COHERENCE_NUM * single_sum
                    result.windows.append((pair_sum, single_sum, weak))
                    weak_windows = weak_windows + 1 if weak else 0
                    coherence_lost = config.lock_mode == 0 and weak_windows >= COHERENCE_WEAK
                    pairs = 0
                    pair_sum = 0
                    single_sum = 0
            if previous is not None:
                d_freq = previous[0] * p_q - previous[1] * p_i
                freq_acc = int(wrap(freq_acc + d_freq, 32))
            previous = (p_i, p_q)
            steer = int(wrap(steer_base + (code_acc >> config.code_shift)
                             + (freq_acc >> config.freq_shift), 24)) & 0xFFFFFF
            last_chip = symbol * sf + sf - 1
            line = first + 2 * last_chip + 1
            if steer != result.steer[-1]:
                result.steer.append(steer)
                result.steer_lines.append(line)
            if abs(p_i) + abs(p_q) < config.lock_threshold:
                misses += 1
            else:
                misses = 0
            if misses >= MISS_LIMIT or coherence_lost:
                lost_at_chip = last_chip
                result.lock_lost = (slot, last_chip, line)
                break

        # whole slot, or the part before the loss of lock
        values_i = np.empty(order.slot_len, dtype=np.int64)
        values_q = np.empty(order.slot_len, dtype=np.int64)
        for index, (channel, symbol) in enumerate(order.schedule):
            values_i[index] = channel_values[channel][2][symbol]
            values_q[index] = channel_values[channel][3][symbol]
        if lost_at_chip is not None:
            keep = sum(1 for last in order.last_chips if last <= lost_at_chip)
            values_i = values_i[:keep]
            values_q = values_q[:keep]
        result.symbols[slot] = (values_i, values_q)
        result.last_slot = slot
        if lost_at_chip is not None:
            if result.steer[-1] != steer_base:
                result.steer.append(steer_base)
                result.steer_lines.append(result.lock_lost[2])
            break
        slot += 1
    return result


def search_energies(samples_i, samples_q, window, carrier_freq, block_start, nnc=1, block_step=512):
    """Energies of the 256 hypotheses for nnc blocks from block_start.

    Lines stand in for sample counts; both differ by a constant that the
    window start absorbs.
    """
    energies = np.zeros(256, dtype=np.int64)
    hypotheses = np.arange(256)[:, None]
    for block in range(nnc):
        lines = block_start + block * block_step + np.arange(512)
        y_i, y_q = derotate(samples_i, samples_q, lines, 0, carrier_freq)
        chips = ((lines[None, :] - window - hypotheses) % SLOT_SAMPLES) >> 1
        sum_i = (y_i * CODE_I[chips] + y_q * CODE_Q[chips]).sum(axis=1)
        sum_q = (y_q * CODE_I[chips] - y_i * CODE_Q[chips]).sum(axis=1)
        energies += sat(sum_i >> 9, 12) ** 2 + sat(sum_q >> 9, 12) ** 2
    return energies


# top

class TopConfig:
    def __init__(self, k1, k2, out_shift):
        self.k1 = k1
        self.k2 = k2
        self.out_shift = out_shift

    def loop_word(self):
        return self.k1 | self.k2 << 4 | self.out_shift << 8


TOP_LOOP_RESET = TopConfig(k1=3, k2=7, out_shift=8)

# the phase loop's error is this many times zQ
ERROR_SCALE = 8


class BranchState:
    def __init__(self):
        self.phi = 0
        self.nu = 0
        self.history = [0] * HISTORY_LENGTH
        self.count = 0
        self.total = 0
        self.weight = 0

    # x_i and x_q may also be arrays of independent branches with the same pilot flag
    def step(self, x_i, x_q, pilot, config):
        phase = (self.phi & 0xFFFF) >> 6
        z_i = (x_i * COSINE[phase] + x_q * SINE[phase]) >> 11
        z_q = (x_q * COSINE[phase] - x_i * SINE[phase]) >> 11
        weight = self.weight
        if pilot:
            error = ERROR_SCALE * z_q
            half = 1 << (config.k2 - 1) if config.k2 > 0 else 0
            self.nu = wrap(self.nu + ((error + half) >> config.k2), 16)
            self.phi = (self.phi + (error >> config.k1) + self.nu) & 0xFFFF
            position = self.count % HISTORY_LENGTH
            old = self.history[position] if self.count >= HISTORY_LENGTH else 0
            self.history[position] = z_i
            self.count += 1
            self.total = wrap(self.total + z_i - old, 20)
            self.weight = np.clip(self.total >> 7, 0, 4095)
        return z_i, z_q, weight


def nearest_start_tag(point_tag, start_tags):
    """Start tag of the joining branch that the combining point moves to, None without one."""
    if not start_tags:
        return None
    return min(start_tags, key=lambda tag: tag_distance(tag, point_tag))


def tagged_order_check(combining, point_tag, activation, lane_tags, fill, length, new_length):
    """Whether the command parser takes a tagged top ORDER; lane_tags holds the current tags of the
    lanes with a valid tag."""
    if not combining or not tag_ahead(activation, point_tag):
        return False
    if any(not 4 <= tag_distance(activation, tag) <= 127 for tag in lane_tags):
        return False
    return (-(-fill // length) + 1) * new_length <= 1008


def tagged_order_fanout(lane_states, refusing=()):
    """Lanes written by a tagged top ORDER that passed its checks, and the status it answers.

    lane_states maps every lane out of reset to its STATUS answer: "held" or "cut" (status 2 or 4),
    "valid" for a valid tag, anything else for none. Lanes in refusing refuse the write.
    """
    written = [lane for lane in sorted(lane_states) if lane_states[lane] == "valid"]
    taken = [lane for lane in written if lane not in refusing]
    if not taken:
        return written, 3
    return written, 0 if len(taken) == len(written) else 5


def combine(symbols, membership, top_order_at, first_slot, last_slot, config, states=None):
    """Stream words for combining points from first_slot to last_slot.

    symbols[b][t] holds branch b's (I, Q) arrays of slot t. membership is a
    list of (branch, join, leave) with combining points (slot, index); a
    branch is active from join up to but not including leave (None for the
    end), and its loops are cleared at join. states, when given, receives
    each (branch, join)'s BranchState.
    """
    states = {} if states is None else states
    words = []
    points = []
    for slot in range(first_slot, last_slot + 1):
        order = top_order_at(slot)
        for index in range(order.slot_len):
            point = (slot, index)
            active = []
            for branch, join, leave in membership:
                if join <= point and (leave is None or point < leave):
                    if point == join:
                        states[(branch, join)] = BranchState()
                    active.append((branch, states[(branch, join)]))
            if not active:
                continue
            sum_i = 0
            sum_q = 0
            for branch, state in sorted(active, key=lambda item: item[0]):
                values_i, values_q = symbols[branch][slot]
                z_i, z_q, weight = state.step(int(values_i[index]), int(values_q[index]),
                                              bool(order.pilot[index]), config)
                sum_i += weight * z_i
                sum_q += weight * z_q
            out_i = int(sat(sum_i >> config.out_shift, 16))
            out_q = int(sat(sum_q >> config.out_shift, 16))
            last = index == order.slot_len - 1
            words.append((int(last), slot % 256, ((out_i & 0xFFFF) << 16) | (out_q & 0xFFFF)))
            points.append(point)
    return words, points
