#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

MONITOR_FILES = ["tb/gates/gate_monitor.sv", "tb/gates/gate_bind.sv"]
COUNT_LINE = re.compile(r"^GATE (\S+)\.u_gate_monitor edges (\d+) open (\d+)$")
HEADER_RUN = re.compile(r"^# written by .* from the bench run \+test=(\w+)\b")
SCALE = 1.25
MARGIN = 0.01


def load_design(path):
    with open(path) as handle:
        return json.load(handle)


def bench_sources(design, models, rtl_root=None):
    rtl = list(design["files"])
    if rtl_root:
        rtl = [os.path.join(rtl_root, path) for path in rtl]
    return models + rtl + list(design["bench"]["files"])


def run_bench(simulator, sources, design, run, folder, seconds):
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        return False, f"missing {' '.join(missing)}", 0.0, log

    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    argument_file = os.path.join(folder, "arguments.f")
    period = design["clocks"][0]["period_ns"]
    with open(argument_file, "w") as handle:
        handle.write(f"+test={run}\n+period_ns={period}\n")

    # own process group, so that a time-out ends the simulator as well
    start = time.monotonic()
    process = subprocess.Popen(simulator.split() + [file_list, design["bench"]["top"], log, argument_file],
                               start_new_session=True)
    try:
        status = process.wait(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.wait()
        return False, f"time-out after {seconds:.0f} s", time.monotonic() - start, log
    elapsed = time.monotonic() - start

    verdict = last_bench_line(log)
    if status != 0 or verdict != "BENCH PASS":
        return False, f"exit {status}, {first_miss(log) or verdict!r}", elapsed, log
    return True, "BENCH PASS", elapsed, log


def first_miss(log):
    if not os.path.exists(log):
        return ""
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith(("MISMATCH", "BENCH FAIL")):
                return line.strip()[:100]
    return ""


def last_bench_line(log):
    # the monitors print at the end of the run, after the verdict
    last = ""
    if os.path.exists(log):
        with open(log, errors="replace") as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.strip() and not line.startswith("GATE "):
                    last = line.strip()
    return last


def read_counts(log):
    counts = {}
    problems = []
    with open(log, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("GATE"):
                continue
            match = COUNT_LINE.match(line)
            if not match:
                problems.append(f"FAIL line {number} of {log} cannot be parsed: {line[:120]!r}")
                continue
            gate, edges, opened = match.group(1), int(match.group(2)), int(match.group(3))
            if gate in counts:
                problems.append(f"FAIL gate {gate} counted twice (line {number})")
            if opened > edges:
                problems.append(f"FAIL gate {gate} opens on more edges than its clock has (line {number})")
            counts[gate] = (edges, opened)
    return counts, problems


def read_bounds(path):
    bounds = {}
    problems = []
    run = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER_RUN.match(line)
            if header:
                run = header.group(1)
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                gate, bound = fields[0], float(fields[-1])
                if len(fields) != 5 or not 0.0 <= bound <= 1.0:
                    raise ValueError
            except (IndexError, ValueError):
                problems.append(f"FAIL line {number} of {path} cannot be parsed: {line[:120]!r}")
                continue
            if gate in bounds:
                problems.append(f"FAIL gate {gate} has two rows in {path} (line {number})")
            bounds[gate] = bound
    if run is None:
        problems.append(f"FAIL {path} names no bench run in its header")
    return run, bounds, problems


def compare(counts, bounds):
    lines = []
    problems = []
    for gate in sorted(set(counts) | set(bounds)):
        if gate not in counts:
            problems.append(f"FAIL row {gate} names no gate of the design")
            continue
        edges, opened = counts[gate]
        share = opened / edges if edges else 0.0
        if gate not in bounds:
            problems.append(f"FAIL gate {gate} has no row (open on {opened} of {edges} edges)")
            continue
        bound = bounds[gate]
        verdict = "ok"
        if opened == 0:
            verdict = "FAIL"
            problems.append(f"FAIL gate {gate} never opens ({edges} edges)")
        elif share > bound:
            verdict = "FAIL"
            problems.append(f"FAIL gate {gate} opens on {share:.4f} of its edges, above its bound {bound:.4f}")
        lines.append(f"{gate:60s} {edges:9d} {opened:9d} {share:8.4f} {bound:8.4f}  {verdict}")
    return lines, problems


def write_bounds(path, run, counts):
    rows = []
    for gate in sorted(counts):
        edges, opened = counts[gate]
        share = opened / edges if edges else 0.0
        bound = min(1.0, share * SCALE + MARGIN)
        rows.append(f"{gate}\t{edges}\t{opened}\t{share:.4f}\t{bound:.4f}")
    with open(path, "w") as handle:
        handle.write(f"# written by make gate-bounds (scripts/gates/gate_test.py) from the bench run +test={run}\n")
        handle.write(f"# bound = share x {SCALE} + {MARGIN}, at most 1.0\n")
        handle.write("# gate\tedges\topen\tshare\tbound\n")
        handle.write("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", help="FILE_LIST TOP LOG ARGUMENT_FILE")
    parser.add_argument("--models", default="", help="cell and SRAM models, blank separated")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", help="folder whose rtl/ replaces the checkout's")
    parser.add_argument("--run", required=True)
    parser.add_argument("--seconds", type=float, default=300.0, help="time-out of the run")
    parser.add_argument("--log", help="judge this log and run nothing")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--bounds", help="table to compare with")
    action.add_argument("--write-bounds", help="table to write")
    args = parser.parse_args()

    start = time.monotonic()
    design = load_design(args.design)
    if args.log:
        log = args.log
        passed = last_bench_line(log) == "BENCH PASS"
        reason = f"last line {last_bench_line(log)!r}"
    else:
        sources = bench_sources(design, args.models.split(), args.rtl_root) + MONITOR_FILES
        passed, reason, _, log = run_bench(args.simulator, sources, design, args.run, args.out, args.seconds)

    problems = []
    if not passed:
        problems.append(f"FAIL the run {args.run} did not end with BENCH PASS ({reason}, log {log})")
    counts, parse_problems = read_counts(log) if os.path.exists(log) else ({}, [])
    problems += parse_problems
    if not counts:
        problems.append(f"FAIL no gate counts in {log}")

    if args.write_bounds:
        if problems:
            print("\n".join(problems))
            print(f"gate-bounds: FAIL, {args.write_bounds} not written")
            return 1
        write_bounds(args.write_bounds, args.run, counts)
        quiet = sorted(gate for gate, (edges, opened) in counts.items() if opened == 0)
        for gate in quiet:
            print(f"FAIL gate {gate} never opens in the run {args.run}")
        print(f"gate-bounds: {len(counts)} gates from the run {args.run} written to {args.write_bounds} "
              f"({time.monotonic() - start:.1f} s)")
        return 1 if quiet else 0

    run, bounds, table_problems = read_bounds(args.bounds)
    problems += table_problems
    if run is not None and run != args.run:
        problems.append(f"FAIL {args.bounds} was made from the run {run}, not {args.run}")
    lines, compare_problems = compare(counts, bounds)
    problems += compare_problems

    print(f"{'gate':60s} {'edges':>9s} {'open':>9s} {'share':>8s} {'bound':>8s}")
    print("\n".join(lines))
    for problem in problems:
        print(problem)
    verdict = "FAIL" if problems else "PASS"
    print(f"gate-test: {verdict}, {len(counts)} gates, run {args.run}, "
          f"{len(problems)} failures ({time.monotonic() - start:.1f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
