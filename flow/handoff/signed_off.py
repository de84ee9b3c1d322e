#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the level's whole sign-off run")
    parser.add_argument("files", nargs="+", help="files that the run must have judged as they stand")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"sign-off record: FAIL, {args.report}: {error}")
    misses = []
    if report.get("verdict") != "PASS":
        misses.append(f"verdict is {report.get('verdict')}, not PASS")
    if report.get("not_run"):
        misses.append(f"checks not run: {report.get('not_run')}")
    inputs = report.get("inputs", {})
    for path in args.files:
        if path not in inputs:
            misses.append(f"{path} is not among the run's inputs")
        elif digest(path) != inputs[path]:
            misses.append(f"{path} changed after the run")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"sign-off record: FAIL, {report.get('name')}: {len(misses)} misses")
        return 1
    print(f"sign-off record: {report.get('name')} {report.get('verdict')} (signoff {report.get('version')}), "
          f"{', '.join(args.files)} as judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
