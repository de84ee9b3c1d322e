#!/usr/bin/env python3
"""Release 1.0's bench and cases on the ECO's patched RTL with lock_mode 1.

Usage: lock_mode_1.py OUT_DIR SIMULATOR MODELS PATCHED_RTL_LIST [--no-force] [--jobs N] [RUN...]

Runs every run of release 1.0's sign-off benches (design.json and
designs/shc_lane.json of the checkout, which stay at release 1.0), or the
RUNs given, from the project's root, so that the bench reads release 1.0's
cases in tests/cases. The design is the patched RTL of PATCHED_RTL_LIST
(one file a line), and eco/lock_mode_force.sv holds lock_mode at 1 in every
lane unless --no-force is given. A run passes only when the simulator exits
0 and the last verdict line of its log is BENCH PASS; a missing log, a crash
or a time-out is a failure. Exit 0 only when every run passed.
"""
import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

BENCH_FILES = ["tb/case_params.sv", "tb/lane_source.sv", "tb/stream_monitor.sv", "tb/shc_tb.sv"]
FORCE_FILE = "eco/lock_mode_force.sv"
PERIOD = "+period_ns=8.695"
SECONDS = 600


def release_runs():
    runs = []
    for path in ("design.json", "designs/shc_lane.json"):
        for plusarg in json.load(open(path))["bench"]["plusargs"]:
            if not plusarg.startswith("+test="):
                raise SystemExit(f"lock_mode 1: {path}: plusarg {plusarg} is not a +test run")
            if plusarg[6:] not in runs:
                runs.append(plusarg[6:])
    return runs


def run_one(out, simulator, file_list, run):
    arguments = os.path.join(out, f"{run}.args")
    log = os.path.join(out, f"{run}.log")
    with open(arguments, "w") as handle:
        handle.write(f"+test={run}\n{PERIOD}\n")
    try:
        status = subprocess.run([simulator, file_list, "shc_tb", log, arguments], timeout=SECONDS).returncode
    except subprocess.TimeoutExpired:
        return run, f"time-out after {SECONDS} s"
    if not os.path.exists(log):
        return run, "no log"
    lines = open(log, errors="replace").read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    if status != 0 or verdicts[-1:] != ["BENCH PASS"]:
        first = mismatches[0] if mismatches else (lines[-1] if lines else "empty log")
        return run, f"{verdicts[-1] if verdicts else 'no verdict'} (exit {status}): {first[:160]}"
    summary = [line for line in lines if line.startswith(f"run {run}:")]
    return run, "PASS" + (f" ({summary[-1]})" if summary else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("simulator")
    parser.add_argument("models")
    parser.add_argument("patched")
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--no-force", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_intermixed_args()

    os.makedirs(args.out, exist_ok=True)
    rtl = [line.strip() for line in open(args.patched) if line.strip()]
    if not rtl:
        raise SystemExit(f"lock_mode 1: {args.patched} names no file")
    files = args.models.split() + rtl + BENCH_FILES + ([] if args.no_force else [FORCE_FILE])
    for path in files:
        if not os.path.exists(path):
            raise SystemExit(f"lock_mode 1: missing {path}")
    file_list = os.path.join(args.out, "bench.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    runs = args.runs or release_runs()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(args.out, args.simulator, file_list, run), runs))
    failed = 0
    mode = "without the force" if args.no_force else "lock_mode 1"
    for run, text in results:
        print(f"{mode}: {run}: {text}")
        failed += text.split()[0] != "PASS"
    print(f"{mode}: {len(runs) - failed} of {len(runs)} runs of release 1.0's bench pass on the patched RTL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
