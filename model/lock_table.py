#!/usr/bin/env python3
import argparse
import math
import statistics
import sys
import textwrap
import time
from multiprocessing import Pool

import numpy as np

from gen_cases import CARRIER_WORDS, GAINS, LANE_CONFIG, NOISE, RESIDUAL_WORDS, check_codes
from shc_model import (COHERENCE_DEN, COHERENCE_NUM, COHERENCE_WEAK, COHERENCE_WINDOW, SLOT_CHIPS, SLOT_SAMPLES, LaneConfig, Order,
                       run_lane)
from transmitter import Branch, Transmitter

CHANNELS = [1, 2, 3, 4]
SPREADING_FACTORS = [16, 64, 256]
GAIN_RANGE = [min(GAINS), max(GAINS)]
OFFSETS = [0.0, 0.25, 0.5, 1.0, 2.0, 5.0, 11.0]
OFF_CODE = [offset for offset in OFFSETS if offset >= 1.0]
BOUND = 192
# every whole-chip offset of the search window, pilot alone and loaded, with and without noise
SWEEP_PILOTS = 256
SWEEP_OFFSETS = [offset for offset in range(-128, 129) if offset]
SWEEP_CASES = [(channels, sf, noise) for channels in (1, 4) for sf in SPREADING_FACTORS for noise in (0.0, NOISE)]
THRESHOLD = LANE_CONFIG["lock_threshold"]

# noise and data gain of the bench's runs
SETTINGS = {"bench": (NOISE, 45.0), "acquire": (24.0, 24.0)}

# the detector as release 1.1 with the threshold test out of the way, as release 1.1, and as release 1.0
TESTS = {"coherence": (0, 0), "both": (THRESHOLD, 0), "threshold": (THRESHOLD, 1)}

# pilots a run lasts unless lock is lost first
HELD_PILOTS = 2048
LOST_PILOTS = 512

CARRIER_DEGREES = [0, 20, 30, 40, 45, 50, 55, 60, 70]
CARRIER_CASE = dict(channels=4, gain=min(GAINS), offset=0.25)
NOISE_LEVELS = [48.0, 56.0, 64.0, 72.0, 80.0, 96.0]
JUMP_CASES = [(4, 16), (1, 256)]

# carrier word and residual of the bench's lane 3, the one at the weakest gain
LANE = 3
FIRST_LINE = 700
START_SLOT = 1


def lane_order(channels, sf):
    order = Order(Order.pack({channel: sf for channel in range(channels)}),
                  Order.pack_codes({channel: channel for channel in range(1, channels)}))
    check_codes(order)
    return order


def pilot_count(result, sf):
    if result.lock_lost is None:
        return None
    slot, last_chip, _ = result.lock_lost
    return (slot - START_SLOT) * (SLOT_CHIPS // sf) + last_chip // sf + 1


def outcome(result, sf, lock_mode):
    lost = pilot_count(result, sf)
    windows = result.windows
    coherence = (lost is not None and lock_mode == 0 and len(windows) >= COHERENCE_WEAK
                 and 1 + COHERENCE_WINDOW * len(windows) == lost
                 and all(window[2] for window in windows[-COHERENCE_WEAK:]))
    return dict(lost=lost, coherence=coherence, windows=len(windows),
                weak=sum(1 for window in windows if window[2]),
                ratios=[pair / single for pair, single, _ in windows if single])


def lane_samples(task, pilots, timing):
    order = lane_order(task["channels"], task["sf"])
    noise, data_gain = SETTINGS[task["setting"]]
    noise = task.get("noise", noise)
    transmitter = Transmitter(task["seed"], lambda slot: order, data_gain=data_gain)
    phase = np.random.default_rng([task["seed"], 7]).uniform(0.0, 2 * math.pi)
    residual = RESIDUAL_WORDS[LANE] / float(1 << 24) + task.get("degrees", 0) / 360.0 / (2 * task["sf"])
    frequency = CARRIER_WORDS[LANE] / float(1 << 24) + residual
    first = FIRST_LINE + SLOT_SAMPLES * START_SLOT
    slots = -(-pilots * task["sf"] // SLOT_CHIPS)
    lines = first + SLOT_SAMPLES * slots + 2
    pieces = []
    for offset in timing:
        branch = Branch(offset=FIRST_LINE, gain=task["gain"], frequency=frequency, phase=phase,
                        phase_line=first - 2, noise=noise, seed=[task["seed"], 8], timing=offset)
        pieces.append(branch.samples(transmitter, lines))
    return order, pieces, branch.slot_line


def run_tests(samples, slot_line, order, sf, tests):
    results = {}
    for name in tests:
        threshold, lock_mode = TESTS[name]
        config = LaneConfig(CARRIER_WORDS[LANE], **dict(LANE_CONFIG, lock_threshold=threshold, lock_mode=lock_mode))
        result = run_lane(samples[0], samples[1], slot_line, START_SLOT, lambda slot: order, config)
        results[name] = outcome(result, sf, lock_mode)
    return results


def offset_task(task):
    pilots = task.get("pilots", HELD_PILOTS if abs(task["offset"]) < 1.0 else LOST_PILOTS)
    order, pieces, slot_line = lane_samples(task, pilots, [task["offset"]])
    return task, run_tests(pieces[0], slot_line, order, task["sf"], task["tests"])


def jump_task(task):
    # the lane tracks on the code for a few windows, then the branch jumps by the offset at a random line
    sf = task["sf"]
    on_pilots = 4 * COHERENCE_WINDOW
    order, pieces, slot_line = lane_samples(task, on_pilots + LOST_PILOTS, [0.0, task["offset"]])
    generator = np.random.default_rng([task["seed"], 9])
    start_line = slot_line(START_SLOT)
    jump_line = start_line + 2 * sf * on_pilots + int(generator.integers(0, 2 * sf * COHERENCE_WINDOW))
    samples = [np.concatenate([on[:jump_line], off[jump_line:]]) for on, off in zip(*pieces)]
    results = run_tests(samples, slot_line, order, sf, ["coherence", "both"])

    # count from the first pilot whose prompt samples all follow the jump
    first_off = -(-(jump_line - start_line) // (2 * sf)) + 1
    for result in results.values():
        if result["lost"] is not None:
            result["lost"] -= first_off - 1
    return task, results


def run_all(tasks, processes):
    done = []
    begin = time.time()
    with Pool(processes) as pool:
        for count, item in enumerate(pool.imap_unordered(dispatch, tasks, chunksize=4), 1):
            done.append(item)
            if count % 500 == 0 or count == len(tasks):
                print(f"{count}/{len(tasks)} runs, {time.time() - begin:.0f} s", file=sys.stderr, flush=True)
    return done


def dispatch(task):
    return jump_task(task) if task["kind"] == "jump" else offset_task(task)


def build_tasks(seeds):
    tasks = []
    for setting in SETTINGS:
        for gain in GAIN_RANGE:
            for channels in CHANNELS:
                for sf in SPREADING_FACTORS:
                    for offset in OFFSETS:
                        tests = list(TESTS) if offset >= 1.0 else ["coherence", "both"]
                        for seed in range(seeds):
                            tasks.append(dict(kind="table", setting=setting, gain=gain, channels=channels,
                                              sf=sf, offset=offset, seed=seed, tests=tests))
    for sf in SPREADING_FACTORS:
        for degrees in CARRIER_DEGREES:
            for seed in range(seeds):
                tasks.append(dict(CARRIER_CASE, kind="carrier", setting="bench", sf=sf, degrees=degrees,
                                  seed=seed, tests=["coherence"]))
    for sf in [16, 256]:
        for noise in NOISE_LEVELS:
            for seed in range(seeds):
                tasks.append(dict(CARRIER_CASE, kind="noise", setting="bench", sf=sf, noise=noise,
                                  seed=seed, tests=["coherence"]))
    for channels, sf, noise in SWEEP_CASES:
        for offset in SWEEP_OFFSETS:
            tasks.append(dict(kind="sweep", setting="bench", gain=max(GAINS), channels=channels, sf=sf,
                              noise=noise, offset=float(offset), seed=0, pilots=SWEEP_PILOTS,
                              tests=["coherence", "both"]))
    for channels, sf in JUMP_CASES:
        for gain in GAIN_RANGE:
            for offset in OFF_CODE:
                for seed in range(seeds):
                    tasks.append(dict(kind="jump", setting="bench", gain=gain, channels=channels, sf=sf,
                                      offset=offset, seed=seed))

    # long runs first, so that the pool ends together
    tasks.sort(key=lambda task: -task["sf"] * (1 if abs(task.get("offset", 0)) >= 1.0 else 4))
    return tasks


def group(done, kind, keys):
    cells = {}
    for task, results in done:
        if task["kind"] == kind:
            cells.setdefault(tuple(task[key] for key in keys), []).append(results)
    return cells


def paragraph(text):
    return textwrap.fill(text, 100)


def mean_ratio(runs, test):
    ratios = [ratio for run in runs for ratio in run[test]["ratios"]]
    return f"{statistics.mean(ratios):.3f}" if ratios else "none"


def number(value):
    return f"{value:g}"


def losses(runs, test):
    return sorted(run[test]["lost"] for run in runs if run[test]["lost"] is not None)


def loss_text(runs, test, mark=False):
    lost = losses(runs, test)
    if not lost:
        return "held"
    text = f"{statistics.median(lost):g} / {lost[-1]}"
    if len(lost) < len(runs):
        text += f" ({len(lost)} of {len(runs)})"
    if mark:
        fired = {"c" if run[test]["coherence"] else "t" for run in runs if run[test]["lost"] is not None}
        text += " " + "".join(sorted(fired))
    return text


def weak_text(runs, test):
    weak = sum(run[test]["weak"] for run in runs)
    windows = sum(run[test]["windows"] for run in runs)
    lost = len(losses(runs, test))
    return f"{lost}, {weak} of {windows}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def row_keys():
    for setting in SETTINGS:
        for gain in GAIN_RANGE:
            for channels in CHANNELS:
                for sf in SPREADING_FACTORS:
                    yield setting, gain, channels, sf


def key_cells(setting, gain, channels, sf):
    return [number(SETTINGS[setting][0]), number(gain), str(channels), str(sf)]


def render(done, command, seeds):
    cells = group(done, "table", ["setting", "gain", "channels", "sf", "offset"])
    key_header = ["noise", "gain", "channels", "SF"]
    out = []
    out.append(f".. generated by model/lock_table.py, do not edit: {command}")
    out.append("")
    out.append("Lock detector figures")
    out.append("=====================")
    out.append("")
    out.append(paragraph(
        f"The figures come from the reference model's lane (``run_lane``) driven by the bench's transmitter "
        f"and branch model. Every channel of a run is at the same spreading factor, and channel k has code k. "
        f"The pilot gain is 64. The bench setting has noise {number(NOISE)} and data gain 45, and the acquire "
        f"setting has noise 24 and data gain 24. The lane uses the bench's loop settings and the carrier word "
        f"and residual of its lane {LANE} ({RESIDUAL_WORDS[LANE]} LSB). The branch's code offset is its "
        f"sampling offset in chips, and the steering word does not move the branch, so an offset holds for the "
        f"whole run. Each cell has {seeds} seeds, which change the noise, the data and the carrier phase."))
    out.append("")
    out.append(paragraph(
        f"Pilots are counted from the first pilot after the start, which is 1. A run off the code ends at the "
        f"loss of lock or after {LOST_PILOTS} pilots, and a run within half a chip lasts {HELD_PILOTS} pilots "
        f"unless lock is lost. A loss cell gives the median and the largest pilot count over the seeds, with "
        f"the number of seeds that lost lock where some did not, and ``held`` where none did. The coherence "
        f"test alone is run with ``lock_threshold`` 0, and the lane loses lock at the end of the "
        f"{COHERENCE_WEAK}rd weak window in a row (ratio ``A / B`` below {COHERENCE_NUM}/{COHERENCE_DEN}). With the bench's ``lock_threshold`` of {THRESHOLD} the "
        f"cell is marked ``c`` where the coherence test ended a run and ``t`` where the threshold test did."))
    out.append("")

    # off the code
    out.append("Off the code")
    out.append("------------")
    out.append("")
    header = key_header + [f"{number(offset)} chip" for offset in OFF_CODE] + ["ratio"]
    for test, title in [("coherence", "Coherence test alone"),
                        ("both", f"Both tests, ``lock_threshold`` {THRESHOLD}"),
                        ("threshold", f"Threshold test alone (``lock_mode`` 1), ``lock_threshold`` {THRESHOLD}")]:
        rows = []
        for key in row_keys():
            runs = [run for offset in OFF_CODE for run in cells[key + (offset,)]]
            rows.append(key_cells(*key) + [loss_text(cells[key + (offset,)], test, mark=test == "both")
                                           for offset in OFF_CODE] + [mean_ratio(runs, test)])
        out.append(paragraph(f"{title}. Pilots until loss of lock, median / largest, and the mean window "
                             f"ratio ``A / B`` over every offset."))
        out.append("")
        out.append(table(header, rows))
        out.append("")

    # on the code
    out.append("Near the code")
    out.append("-------------")
    out.append("")
    out.append(paragraph(
        f"Each cell gives the number of seeds that lost lock and the number of weak windows of all windows "
        f"seen, with the coherence test alone and with both tests. The half-chip column gives pilots until "
        f"loss of lock with the coherence test alone."))
    out.append("")
    header = key_header + ["0 chip", "0.25 chip", "0.5 chip", f"0 chip at {THRESHOLD}", f"0.25 chip at {THRESHOLD}"]
    rows = []
    for key in row_keys():
        rows.append(key_cells(*key) + [weak_text(cells[key + (0.0,)], "coherence"),
                                       weak_text(cells[key + (0.25,)], "coherence"),
                                       loss_text(cells[key + (0.5,)], "coherence"),
                                       weak_text(cells[key + (0.0,)], "both"),
                                       weak_text(cells[key + (0.25,)], "both")])
    out.append(table(header, rows))
    out.append("")

    # jump while tracking
    jumps = group(done, "jump", ["channels", "sf", "gain", "offset"])
    out.append("Jump while tracking")
    out.append("-------------------")
    out.append("")
    out.append(paragraph(
        f"The branch is on the code for the first {4 * COHERENCE_WINDOW} pilots and then jumps by the offset at "
        f"a random line within the next window. Pilots are counted from the first pilot whose prompt samples "
        f"all follow the jump, which is 1. Bench setting, with the coherence test alone and with both tests at "
        f"``lock_threshold`` {THRESHOLD}."))
    out.append("")
    header = ["channels", "SF", "gain", "tests"] + [f"{number(offset)} chip" for offset in OFF_CODE]
    rows = []
    for channels, sf in JUMP_CASES:
        for gain in GAIN_RANGE:
            for test in ["coherence", "both"]:
                rows.append([str(channels), str(sf), number(gain), test]
                            + [loss_text(jumps[(channels, sf, gain, offset)], test, mark=test == "both")
                               for offset in OFF_CODE])
    out.append(table(header, rows))
    out.append("")

    # residual carrier
    carriers = group(done, "carrier", ["sf", "degrees"])
    out.append("Residual carrier")
    out.append("----------------")
    out.append("")
    out.append(paragraph(
        f"The carrier left after the derotator turns by the given angle a pilot symbol, in addition to the "
        f"lane's residual. Bench setting, "
        f"{CARRIER_CASE['channels']} channels, gain {number(CARRIER_CASE['gain'])}, "
        f"{number(CARRIER_CASE['offset'])} chip off the code, coherence test alone. The window ratio is "
        f"``A / B``, which the test compares with {COHERENCE_NUM}/{COHERENCE_DEN}."))
    out.append("")
    header = ["SF", "degrees", "cos(theta/2)", "mean ratio", "lowest ratio", "weak windows", "lost", "pilots"]
    rows = []
    for sf in SPREADING_FACTORS:
        for degrees in CARRIER_DEGREES:
            runs = carriers[(sf, degrees)]
            ratios = [ratio for run in runs for ratio in run["coherence"]["ratios"]]
            lost = losses(runs, "coherence")
            rows.append([str(sf), str(degrees), f"{math.cos(math.radians(degrees / 2)):.3f}",
                         f"{statistics.mean(ratios):.3f}", f"{min(ratios):.3f}",
                         f"{sum(run['coherence']['weak'] for run in runs)} of "
                         f"{sum(run['coherence']['windows'] for run in runs)}",
                         f"{len(lost)} of {len(runs)}", loss_text(runs, "coherence") if lost else "held"])
    out.append(table(header, rows))
    out.append("")

    # noise margin
    noises = group(done, "noise", ["sf", "noise"])
    out.append("Noise margin")
    out.append("------------")
    out.append("")
    out.append(paragraph(
        f"The same case on the code with more noise than the bench's {number(NOISE)}, coherence test alone."))
    out.append("")
    header = ["SF", "noise", "mean ratio", "lowest ratio", "weak windows", "lost", "pilots"]
    rows = []
    for sf in [16, 256]:
        for noise in NOISE_LEVELS:
            runs = noises[(sf, noise)]
            ratios = [ratio for run in runs for ratio in run["coherence"]["ratios"]]
            lost = losses(runs, "coherence")
            rows.append([str(sf), number(noise), f"{statistics.mean(ratios):.3f}", f"{min(ratios):.3f}",
                         f"{sum(run['coherence']['weak'] for run in runs)} of "
                         f"{sum(run['coherence']['windows'] for run in runs)}",
                         f"{len(lost)} of {len(runs)}", loss_text(runs, "coherence")])
    out.append(table(header, rows))
    out.append("")

    # every offset of the search window
    sweeps = group(done, "sweep", ["channels", "sf", "noise"])
    out.append("Every offset")
    out.append("------------")
    out.append("")
    out.append(paragraph(
        f"A side peak can lie anywhere in the search window. Each whole-chip offset from -128 to 128 chips, "
        f"gain {number(max(GAINS))}, one seed, the pilot alone or four channels, without noise and with the "
        f"bench's. A run ends at the loss of lock or after {SWEEP_PILOTS} pilots. ``held`` counts the offsets "
        f"at which the lane kept lock, with the coherence test alone and with both tests at "
        f"``lock_threshold`` {THRESHOLD}."))
    out.append("")
    header = ["channels", "SF", "noise", "offsets", "held, coherence", "largest", "held, both", "largest, both",
              "offsets held by the coherence test alone"]
    rows = []
    for channels, sf, noise in SWEEP_CASES:
        runs = sweeps[(channels, sf, noise)]
        row = [str(channels), str(sf), number(noise), str(len(runs))]
        for test in ["coherence", "both"]:
            lost = losses(runs, test)
            row += [str(len(runs) - len(lost)), str(lost[-1]) if lost else "none"]
        row.append(", ".join(str(offset) for offset in sweep_held(done, channels, sf, noise)) or "none")
        rows.append(row)
    out.append(table(header, rows))
    out.append("")

    # bound
    out.append("Bound")
    out.append("-----")
    out.append("")
    out.extend(bound_text(cells, jumps))
    return "\n".join(out) + "\n"


def sweep_held(done, channels, sf, noise):
    return sorted(int(task["offset"]) for task, results in done
                  if task["kind"] == "sweep" and (task["channels"], task["sf"], task["noise"]) == (channels, sf, noise)
                  and results["coherence"]["lost"] is None)


def bound_text(cells, jumps):
    lines = []
    worst = 0
    over = []
    held = []
    for key, runs in list(cells.items()) + [((None,) + key, runs) for key, runs in jumps.items()]:
        if key[-1] < 1.0:
            continue
        for test in ["coherence", "both"]:
            for run in runs:
                lost = run[test]["lost"]
                if lost is None:
                    held.append((key, test))
                else:
                    worst = max(worst, lost)
                    if lost > BOUND:
                        over.append((key, test, lost))
    near_lost = []
    for key, runs in sorted(cells.items()):
        if key[-1] > 0.25:
            continue
        for test in ["coherence", "both"]:
            lost = losses(runs, test)
            if lost:
                near_lost.append((key, test, lost, len(runs)))
    lines.append(paragraph(
        f"The bench asserts that a lane a chip or more off the code loses lock within {BOUND} pilots of the "
        f"first pilot off the code, and that a lane within 0.25 chip of it does not lose lock. In these runs "
        f"with the coherence test on, the latest loss of lock off the code came at pilot {worst}."))
    if over or held:
        lines.append("")
        lines.append("Runs that miss the bound:")
        lines.append("")
        for key, test, lost in sorted(set(over), key=str):
            lines.append(f"- {cell_name(key)}, {test}: pilot {lost}")
        for key, test in sorted(set(held), key=str):
            lines.append(f"- {cell_name(key)}, {test}: lock held")
    if near_lost:
        lines.append("")
        lines.append("Cells within 0.25 chip that lost lock:")
        lines.append("")
        for key, test, lost, count in near_lost:
            pilots = ", ".join(str(pilot) for pilot in lost)
            lines.append(f"- {cell_name(key)}, {test}: {len(lost)} of {count} seeds, at pilot {pilots}")
    else:
        lines.append("")
        lines.append("No run within 0.25 chip of the code lost lock.")
    return lines


def cell_name(key):
    if key[0] is None:
        _, channels, sf, gain, offset = key
        return f"jump of {number(offset)} chip, {channels} channels, SF {sf}, gain {number(gain)}"
    setting, gain, channels, sf, offset = key
    return f"{setting}, gain {number(gain)}, {channels} channels, SF {sf}, {number(offset)} chip"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--processes", type=int, default=4, choices=[1, 2, 3, 4])
    parser.add_argument("--output")
    arguments = parser.parse_args()
    command = " ".join(["python3", "model/lock_table.py"] + sys.argv[1:])

    begin = time.time()
    tasks = build_tasks(arguments.seeds)
    done = run_all(tasks, arguments.processes)
    text = render(done, command, arguments.seeds)
    print(f"{len(tasks)} runs in {time.time() - begin:.0f} s", file=sys.stderr)

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
