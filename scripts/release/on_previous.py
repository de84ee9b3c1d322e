#!/usr/bin/env python3
"""Reads a bench check of this release's runs on the previous release's RTL.

Usage: on_previous.py [--function] OUT_DIR RUN...

Passes (exit 0) only if the bench check ran and failed every RUN, each with
a MISMATCH line that names ID or LANE_ID, and prints those lines; a run that
passed, a missing log or report, or a check that did not run is a failure.
With --function the previous RTL carries this release's identification, and
every RUN must fail with MISMATCH lines of which none names ID or LANE_ID.
"""
import glob
import json
import os
import sys


def main():
    function = sys.argv[1:2] == ["--function"]
    arguments = sys.argv[2:] if function else sys.argv[1:]
    out, runs = arguments[0], arguments[1:]
    report = os.path.join(out, "report.json")
    if not os.path.exists(report):
        print(f"on the previous release: no report {report}")
        return 1
    bench = json.load(open(report))["checks"].get("bench")
    if bench is None or str(bench.get("status")).lower() != "fail":
        print(f"on the previous release: the bench check {'did not run' if bench is None else 'gave ' + str(bench.get('status'))}")
        return 1
    status = 0
    for run in runs:
        logs = glob.glob(os.path.join(out, "bench", f"run.test={run}.log"))
        if not logs:
            print(f"on the previous release: {run}: no log")
            status = 1
            continue
        lines = open(logs[0]).read().splitlines()
        shown = [line for line in lines if line.startswith("MISMATCH") and "ID" in line]
        verdict = [line for line in lines if line.startswith("BENCH ")]
        if function:
            others = [line for line in lines if line.startswith("MISMATCH") and "ID" not in line]
            if shown or not others or verdict[-1:] != ["BENCH FAIL"]:
                print(f"on the previous release: {run}: no failure on function alone ({verdict[-1:] or 'no verdict'}, "
                      f"{len(shown)} identification and {len(others)} other MISMATCH lines)")
                status = 1
                continue
            print(f"on the previous release: {run}: BENCH FAIL, {len(others)} MISMATCH lines; the first:")
            for line in others[:3]:
                print("    " + line)
            continue
        if not shown or verdict[-1:] != ["BENCH FAIL"]:
            print(f"on the previous release: {run}: no identification mismatch and failure ({verdict[-1:] or 'no verdict'})")
            status = 1
            continue
        print(f"on the previous release: {run}: BENCH FAIL, {len(shown)} identification MISMATCH lines; the first:")
        for line in shown[:5]:
            print("    " + line)
    if status == 0:
        what = "on function" if function else "on identification"
        print(f"on the previous release: all {len(runs)} runs fail {what} on the previous release's RTL, as they must")
    return status


if __name__ == "__main__":
    sys.exit(main())
