#!/usr/bin/env python3
import sys

import numpy as np

from shc_model import TOP_LOOP_RESET, BranchState

# a 12-bit symbol keeps |z| below 2,048 on an axis
LEVELS = [100, 141, 200, 256, 1600]
ROTATIONS = [0.0, 0.003, -0.01]
START_PHASES = 64
SEEDS = 2
NOISE = 24.0
PILOTS = 2000
HELD_FROM = 1800
HELD_FRACTION = 0.9


def held(level, rotation):
    """Start phases whose every seed holds an average zI of at least HELD_FRACTION * level."""
    phases = 2 * np.pi * np.arange(START_PHASES) / START_PHASES
    start = np.repeat(phases, SEEDS)
    generator = np.random.default_rng([level, round(rotation * 1e6) % (1 << 32), SEEDS])
    noise = NOISE * (generator.standard_normal((PILOTS, start.size))
                     + 1j * generator.standard_normal((PILOTS, start.size)))

    # every branch of the batch steps through one state of arrays
    state = BranchState()
    total = np.zeros(start.size)
    for pilot in range(PILOTS):
        x = level * np.exp(1j * (start + rotation * pilot)) + noise[pilot]
        z_i, _, _ = state.step(np.round(x.real).astype(np.int64), np.round(x.imag).astype(np.int64), True,
                               TOP_LOOP_RESET)
        if pilot >= HELD_FROM:
            total += z_i
    average = total / (PILOTS - HELD_FROM)
    return int((average >= HELD_FRACTION * level).reshape(START_PHASES, SEEDS).all(axis=1).sum())


def main():
    config = TOP_LOOP_RESET
    print(f"k1 {config.k1}, k2 {config.k2}: start phases of {START_PHASES} ({SEEDS} seeds each) holding "
          f"zI >= {HELD_FRACTION} |z| over pilots {HELD_FROM} to {PILOTS}")
    print(f"{'|z|':>6} " + " ".join(f"{rotation:+8.3f}" for rotation in ROTATIONS) + "  rad a pilot")
    failed = False
    for level in LEVELS:
        counts = [held(level, rotation) for rotation in ROTATIONS]
        failed = failed or any(count < START_PHASES for count in counts)
        print(f"{level:6d} " + " ".join(f"{count:8d}" for count in counts))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
