#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import sys
import time

from gate_test import MONITOR_FILES, bench_sources, compare, load_design, read_bounds, read_counts, run_bench

INSTANCE = re.compile(r"\bclock_gate\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(")
ENABLE = re.compile(r"\.enable\s*\(")
MODULE = re.compile(r"\bmodule\s+(\w+)")
KINDS = {"closed": "1'b0", "open": "1'b1"}


def blank_comments(text):
    # same length as the source, so that positions found here hold there
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", spaces, text, flags=re.S)


def closing(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    return -1


def find_gates(rtl_root):
    gates = []
    problems = []
    for path in sorted(glob.glob(os.path.join(rtl_root, "**", "*.sv"), recursive=True)):
        with open(path) as handle:
            text = handle.read()
        code = blank_comments(text)
        for match in INSTANCE.finditer(code):
            ports_open = match.end() - 1
            ports_close = closing(code, ports_open)
            enable = ENABLE.search(code, ports_open, ports_close)
            if ports_close < 0 or not enable:
                line = text.count("\n", 0, match.start()) + 1
                problems.append(f"{path}:{line}: clock_gate {match.group(1)} without a readable .enable connection")
                continue
            expression_close = closing(code, enable.end() - 1)
            modules = MODULE.findall(code, 0, match.start())
            gates.append({
                "path": path,
                "module": modules[-1] if modules else "?",
                "instance": match.group(1),
                "start": enable.end(),
                "end": expression_close,
                "enable": " ".join(text[enable.end():expression_close].split()),
                "line": text.count("\n", 0, match.start()) + 1,
            })
    return gates, problems


def write_mutant(gate, kind, rtl_root, folder):
    copy = os.path.join(folder, "rtl")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    shutil.copytree(rtl_root, copy)
    relative = os.path.relpath(gate["path"], rtl_root)
    with open(gate["path"]) as handle:
        text = handle.read()
    with open(os.path.join(copy, relative), "w") as handle:
        handle.write(text[:gate["start"]] + KINDS[kind] + text[gate["end"]:])
    return folder


def names_gate(problem, gate):
    # a failure line names the hierarchical path of an instance of the gate
    return re.search(r"\." + re.escape(gate["instance"]) + r"(\[\d+\])?\b", problem) is not None


def closed_mutant(gate, args, design, models, runs):
    name = f"{gate['module']}.{gate['instance']}"
    folder = write_mutant(gate, "closed", args.rtl, os.path.join(args.out, f"{name}.closed"))
    sources = bench_sources(design, models, folder)
    start = time.monotonic()
    for run in runs:
        passed, reason, _, _ = run_bench(args.simulator, sources, design, run, os.path.join(folder, run), args.seconds)
        if not passed:
            seconds = time.monotonic() - start
            return "killed", f"{name} closed: killed by {run} ({reason}, {seconds:.1f} s)", run
    seconds = time.monotonic() - start
    return "survived", f"{name} closed: SURVIVED every run ({' '.join(runs)}; {seconds:.1f} s)", None


def open_mutant(gate, args, design, models, bounds):
    name = f"{gate['module']}.{gate['instance']}"
    folder = write_mutant(gate, "open", args.rtl, os.path.join(args.out, f"{name}.open"))
    sources = bench_sources(design, models, folder) + MONITOR_FILES
    start = time.monotonic()
    passed, reason, _, log = run_bench(args.simulator, sources, design, args.run, os.path.join(folder, args.run),
                                       args.seconds)
    seconds = time.monotonic() - start
    if not passed:
        return "bench", f"{name} open: FAILS the bench run {args.run} ({reason}, {seconds:.1f} s)", args.run
    counts, problems = read_counts(log)
    problems += compare(counts, bounds)[1]
    own = [problem for problem in problems if names_gate(problem, gate)]
    if own:
        return "killed", f"{name} open: killed by the enable test ({len(own)} instances above their bounds, " \
            f"{seconds:.1f} s)"
    if problems:
        return "killed", f"{name} open: killed by the enable test on other gates ({problems[0]}, {seconds:.1f} s)"
    return "survived", f"{name} open: SURVIVED the enable test ({seconds:.1f} s)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="FILE_LIST TOP LOG ARGUMENT_FILE")
    parser.add_argument("--models", required=True, help="cell and SRAM models, blank separated")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bounds", required=True)
    parser.add_argument("--run", required=True, help="the run of the enable test")
    parser.add_argument("--order", default="", help="runs that the closed mutants try first")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=float, default=300.0, help="time-out of each run")
    parser.add_argument("--only", help="gates whose module.instance matches this expression")
    args = parser.parse_args()

    start = time.monotonic()
    design = load_design(args.design)
    models = args.models.split()
    runs_listed = [argument.split("=", 1)[1] for argument in design["bench"]["plusargs"]
                   if argument.startswith("+test=")]
    runs = [run for run in args.order.split() if run in runs_listed]
    runs += [run for run in runs_listed if run not in runs]

    gates, problems = find_gates(args.rtl)
    if args.only:
        gates = [gate for gate in gates if re.search(args.only, f"{gate['module']}.{gate['instance']}")]
    for problem in problems:
        print(f"FAIL {problem}")
    if not gates:
        print(f"FAIL no clock_gate instance found in {args.rtl}")
        return 1
    run, bounds, table_problems = read_bounds(args.bounds)
    if table_problems or run != args.run:
        print("\n".join(table_problems) or f"FAIL {args.bounds} was made from the run {run}, not {args.run}")
        return 1

    print(f"{len(gates)} gates in {args.rtl}; closed mutants try {' '.join(runs)}; open mutants run {args.run}")
    for gate in gates:
        print(f"  {gate['module']}.{gate['instance']} ({gate['path']}:{gate['line']}): enable {gate['enable']}")

    # Every run also goes once on the RTL as it stands, since a kill by a run
    # that fails without the mutant proves nothing.
    os.makedirs(args.out, exist_ok=True)
    tally = {}
    kills = {}
    original = os.path.dirname(os.path.normpath(args.rtl)) or None
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        baseline = {}
        for run in runs:
            baseline[run] = pool.submit(run_bench, args.simulator, bench_sources(design, models, original), design,
                                        run, os.path.join(args.out, "original", run), args.seconds)
        jobs = []
        for gate in gates:
            jobs.append(pool.submit(closed_mutant, gate, args, design, models, runs))
            jobs.append(pool.submit(open_mutant, gate, args, design, models, bounds))
        for run in runs:
            passed, reason, seconds, _ = baseline[run].result()
            if not passed:
                problems.append(f"the run {run} fails on the RTL as it stands ({reason})")
            print(f"original {run}: {'passes' if passed else 'FAILS'} ({seconds:.1f} s)", flush=True)
        for job in jobs:
            verdict, line, *killer = job.result()
            if killer and killer[0] in baseline and not baseline[killer[0]].result()[0]:
                verdict = "invalid"
                line += ", INVALID as the run fails without the mutant"
            tally[verdict] = tally.get(verdict, 0) + 1
            if verdict == "killed" and killer:
                kills[killer[0]] = kills.get(killer[0], 0) + 1
            print(line, flush=True)

    if kills:
        print("closed mutants killed by run: " + ", ".join(f"{run} {kills[run]}" for run in runs if run in kills))

    failed = tally.get("survived", 0) + tally.get("bench", 0) + tally.get("invalid", 0) + len(problems)
    print(f"gate-mutants: {'FAIL' if failed else 'PASS'}, {len(jobs)} mutants of {len(gates)} gates, "
          f"{tally.get('killed', 0)} killed, {tally.get('survived', 0)} survived, "
          f"{tally.get('bench', 0)} open mutants failing the bench, {tally.get('invalid', 0)} invalid "
          f"({time.monotonic() - start:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
