#!/usr/bin/env python3
"""Reads an equivalence job that must find a difference.

Usage: eq_differs.py JOB_DIR EXIT_FILE PATTERN...

Passes (exit 0) only if the job ended with exit 1 (not equivalent) and every
difference that it lists (a job lists its first) is at a point that one of
the PATTERNs matches (golden names; * stands for any text, and brackets are
taken as written). The diagnosis's count of points that differ is printed,
not judged: it pairs registers within a time budget, and the same job gave
4 points in one run and 809 in another on a loaded machine. That nothing
else differs is shown by the equivalent job with the identification made
equal. Whether the witness was completed and the
diagnosis's count of differing points are printed. Equivalence, no answer,
a refused job or a missing report fails.
"""
import fnmatch
import json
import os
import sys


def main():
    folder, exit_file = sys.argv[1], sys.argv[2]
    patterns = sys.argv[3:]
    code = open(exit_file).read().strip() if os.path.exists(exit_file) else "missing"
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        print(f"eq differs: no report in {folder} (exit {code})")
        return 1
    report = json.load(open(report_path))
    if code != "1" or report.get("verdict") != "NOT-EQUIVALENT":
        print(f"eq differs: exit {code}, verdict {report.get('verdict')}: {report.get('why')}")
        return 1
    differences = report.get("comparison", {}).get("differences", [])
    if not differences:
        print("eq differs: not equivalent, but no difference listed")
        return 1
    status = 0
    for difference in differences:
        name = difference.get("golden", "")
        known = any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)
        complete = difference.get("witness_complete")
        print(f"eq differs: {name} in frame {difference.get('frames')}, witness "
              f"{'complete' if complete else 'incomplete'}, {'expected' if known else 'NOT EXPECTED'}")
        if not known:
            status = 1
    log = ""
    job = os.path.join(folder, "job.yaml")
    for line in open(job) if os.path.exists(job) else []:
        if line.startswith("log_file:"):
            log = os.path.join(folder, line.split(":", 1)[1].strip().strip("'\""))
    for line in open(log) if log and os.path.exists(log) else []:
        if "points that differ" in line:
            print("eq differs: " + line.split("diagnosis: ", 1)[-1].strip())
    print(f"eq differs: {report.get('why')}")
    return status


if __name__ == "__main__":
    sys.exit(main())
