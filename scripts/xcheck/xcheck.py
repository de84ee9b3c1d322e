#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

PASS_LINE = r"^four-state reset check: every control output known"


def sources(path):
    """The files of a view: a file list (.f) is read like the Makefile reads it."""
    if not path.endswith(".f"):
        return [path]
    files = []
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"(//|#).*", "", line).strip()
            if line and not line.startswith(("-", "+")):
                files.append(line)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["shc_lane", "shc"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="FILE_LIST TOP LOG")
    parser.add_argument("--models", required=True, help="cell and SRAM models, blank separated")
    parser.add_argument("views", nargs="+", help="NAME=FILE[,FILE]: the RTL's file list or the netlists")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = open(os.path.join(args.out, "xcheck.rpt"), "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    here = os.path.relpath(os.path.dirname(os.path.abspath(__file__)))
    bench = f"{args.level}_xcheck_tb"
    results = []
    for view in args.views:
        name, _, paths = view.partition("=")
        paths = [path for path in paths.split(",") if path]
        missing = [path for path in paths if not os.path.exists(path)]
        if not paths or missing:
            results.append((name, " ".join(paths), "FAIL, no such file"))
            continue

        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as handle:
            for path in args.models.split() + [file for path in paths for file in sources(path)]:
                handle.write(path + "\n")
            handle.write(os.path.join(here, f"{bench}.sv") + "\n")
        log = os.path.join(folder, "sim.log")
        status = subprocess.call(args.simulator.split() + [file_list, bench, log])
        with open(log) as handle:
            text = handle.read()
        if status == 0 and re.search(PASS_LINE, text, flags=re.M):
            results.append((name, " ".join(paths), "pass"))
            continue
        results.append((name, " ".join(paths), f"FAIL, see {log}"))
        shown = [line for line in text.splitlines() if re.match(r"\s*[\d.]+ ns: ", line)]
        for line in shown[:8]:
            say(f"  {name}: {line.strip()}")

    say(f"four-state reset check of {args.level}")
    width = max(len(paths) for _, paths, _ in results)
    for name, paths, verdict in results:
        say(f"{name:8} {paths:{width}}  {verdict}")
    failed = [name for name, _, verdict in results if verdict.startswith("FAIL")]
    run = [name for name, _, verdict in results if verdict != "FAIL, no such file"]
    if "rtl" not in run:
        say(f"FAIL: four-state reset check of {args.level}, the RTL was not simulated")
        return 1
    say(f"{'FAIL' if failed else 'PASS'}: four-state reset check of {args.level} on {', '.join(run)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
