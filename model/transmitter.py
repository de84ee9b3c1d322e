import numpy as np

from shc_model import CODE_I, CODE_Q, SLOT_CHIPS, SLOT_SAMPLES, channel_signs

SAMPLE_LIMIT = 511


class Transmitter:
    """Chips of every slot, the same for all branches.

    The order of slot t is order_at(t). Data symbols are QPSK, drawn from a
    generator seeded by the run seed, the slot tag and the channel, so a
    symbol is the same on every branch that receives the slot.
    """

    def __init__(self, seed, order_at, pilot_gain=64.0, data_gain=45.0):
        self.seed = seed
        self.order_at = order_at
        self.pilot_gain = pilot_gain
        self.data_gain = data_gain
        self.cache = {}

    def data(self, tag, channel, count):
        generator = np.random.default_rng([self.seed, tag, channel])
        bits = generator.integers(0, 2, size=(2, count))
        return (1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])

    def slot_chips(self, slot):
        if slot in self.cache:
            return self.cache[slot]
        order = self.order_at(slot)
        chips = np.zeros(SLOT_CHIPS, dtype=complex)
        for channel, sf, log_sf, code in order.channels:
            signs = np.tile(channel_signs(log_sf, code), SLOT_CHIPS // sf)
            if channel == 0:
                symbols = np.full(SLOT_CHIPS // sf, self.pilot_gain, dtype=complex)
            else:
                symbols = self.data_gain * self.data(slot % 256, channel, SLOT_CHIPS // sf)
            chips += signs * np.repeat(symbols, sf)
        chips *= CODE_I + 1j * CODE_Q
        self.cache[slot] = chips
        return chips

    def data_symbol(self, slot, channel, symbol):
        order = self.order_at(slot)
        _, sf, _, _ = order.channel(channel)
        if channel == 0:
            return 1 + 0j
        return self.data(slot % 256, channel, SLOT_CHIPS // sf)[symbol]


class Branch:
    """One receive path: delay, gain, carrier offset, noise and fade.

    Slot t begins at line offset + 4096 * t. The carrier rotates by
    frequency cycles a sample and has phase radians at phase_line.
    timing is the sampling offset in chips (0 puts the even samples on the
    chip centres and the odd ones halfway between two chips). factors maps a
    slot to one complex factor for each of its symbols, by which that
    symbol's chips are scaled and turned.
    """

    def __init__(self, offset, gain, frequency, phase, phase_line, noise, seed,
                 timing=0.0, fade_slot=None, factors=None):
        self.offset = offset
        self.gain = gain
        self.frequency = frequency
        self.phase = phase
        self.phase_line = phase_line
        self.noise = noise
        self.seed = seed
        self.timing = timing
        self.fade_slot = fade_slot
        self.factors = factors or {}

    def slot_line(self, slot):
        return self.offset + SLOT_SAMPLES * slot

    def samples(self, transmitter, lines):
        line = np.arange(lines)
        position = (line - self.offset) / 2.0 + self.timing
        chip_index = np.floor(position).astype(np.int64)
        fraction = position - chip_index
        first_slot = int(chip_index.min() // SLOT_CHIPS)
        last_slot = int((chip_index.max() + 1) // SLOT_CHIPS)
        pieces = []
        for slot in range(first_slot, last_slot + 1):
            chips = transmitter.slot_chips(slot)
            if self.fade_slot is not None and slot >= self.fade_slot:
                chips = np.zeros_like(chips)
            if slot in self.factors:
                factors = self.factors[slot]
                chips = chips * np.repeat(factors, SLOT_CHIPS // len(factors))
            pieces.append(chips)
        chips = np.concatenate(pieces)
        local = chip_index - first_slot * SLOT_CHIPS
        value = (1.0 - fraction) * chips[local] + fraction * chips[local + 1]
        angle = 2 * np.pi * self.frequency * (line - self.phase_line) + self.phase
        value = self.gain * value * np.exp(1j * angle)
        generator = np.random.default_rng(self.seed)
        value = value + self.noise * (generator.standard_normal(lines)
                                      + 1j * generator.standard_normal(lines))
        sample_i = np.clip(np.round(value.real), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
        sample_q = np.clip(np.round(value.imag), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
        return sample_i, sample_q
