#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="FILE_LIST TOP LOG ARGUMENT_FILE")
    parser.add_argument("--models", required=True, help="cell and SRAM models, blank separated")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--seconds", type=float, required=True, help="time-out of each run")
    parser.add_argument("--lines", type=int, required=True, help="lines a lane file may hold")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    sources = args.models.split() + list(design["files"]) + list(bench["files"])
    missing = [path for path in sources if not os.path.exists(path)]

    os.makedirs(args.out, exist_ok=True)
    report = open(os.path.join(args.out, "bench_long.rpt"), "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    results = []
    for run in args.runs:
        folder = os.path.join(args.out, run)
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, "sim.log")
        if os.path.exists(log):
            os.remove(log)
        if missing:
            results.append((run, f"FAIL, missing {' '.join(missing)}", "", ""))
            continue

        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(sources) + "\n")
        argument_file = os.path.join(folder, "arguments.f")
        with open(argument_file, "w") as handle:
            handle.write(f"+define+LANE_FILE_LINES={args.lines}\n+test={run}\n+period_ns={period}\n")

        # the simulator runs in its own process group, so that a time-out ends all of it
        start = time.monotonic()
        process = subprocess.Popen(args.simulator.split() + [file_list, bench["top"], log, argument_file],
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.seconds)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
            timed_out = True
        wall = f"{time.monotonic() - start:.1f} s"

        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        finished = re.findall(rf"^run {re.escape(run)}: .*, ([\d.]+) us$", text, flags=re.M)
        simulated = f"{float(finished[-1]):,.1f} us" if finished else ""
        verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, flags=re.M)
        if timed_out:
            verdict = f"FAIL, time-out after {args.seconds:.0f} s"
        elif not text:
            verdict = f"FAIL, no log (exit {status})"
        elif status == 0 and verdicts == ["PASS"]:
            verdict = "pass"
        elif "FAIL" in verdicts:
            verdict = f"FAIL, BENCH FAIL (exit {status})"
        else:
            verdict = f"FAIL, no verdict (exit {status})"
        results.append((run, verdict, simulated, wall))
        if verdict != "pass":
            for line in [line for line in text.splitlines() if line.startswith("MISMATCH")][:8]:
                say(f"  {run}: {line}")
            for line in text.splitlines()[-12:]:
                say(f"  {run}: {line}")

    say("long bench runs, outside the sign-off bench")
    for run, verdict, simulated, wall in results:
        say(f"{run}: {verdict}" + (f", {simulated} simulated" if simulated else "") + (f", {wall} wall" if wall else ""))
    failed = [run for run, verdict, _, _ in results if verdict != "pass"]
    say(f"{'FAIL' if failed else 'PASS'}: long bench runs {', '.join(args.runs)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
