#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

RUN = "ppm_delay"
RESULT_LINE = re.compile(rf"^run {RUN}: (\d+) stream words, (\d+) whole slots matched, (\d+) failures, "
                         r"(\d+) notes, ([\d.]+) us", re.M)
SPREAD_LINE = re.compile(r"^largest difference of buffer fills: (\d+) words", re.M)
OVERFLOW_LINE = re.compile(r"^lane (\d) overflow bit at the end: (\d), expected (\d)", re.M)
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL)", re.M)
KNOWN_LINE = re.compile(r"^known outputs: (\d+) core cycles, (\d+) with axis_tvalid, (\d+) with rsp_valid, "
                        r"(\d+) unknown", re.M)
SHOWN_LINE = re.compile(r"^(MISMATCH|UNKNOWN|BENCH FAIL)")
WATCHER = os.path.join(os.path.relpath(os.path.dirname(os.path.abspath(__file__))), "known_outputs.sv")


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


def simulate(command, timeout):
    """Run one view. The simulator runs in its own process group, so that a
    time-out ends the simulator and not only the wrapper that started it."""
    start = time.monotonic()
    process = subprocess.Popen(command, start_new_session=True)
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = None
    return status, time.monotonic() - start


def figures(text):
    result = RESULT_LINE.search(text)
    spread = SPREAD_LINE.search(text)
    overflow = {int(lane): (int(seen), int(expected)) for lane, seen, expected in OVERFLOW_LINE.findall(text)}
    verdict = VERDICT_LINE.findall(text)
    known = KNOWN_LINE.search(text)
    return {
        "words": int(result.group(1)) if result else None,
        "slots": int(result.group(2)) if result else None,
        "failures": int(result.group(3)) if result else None,
        "simulated_us": float(result.group(5)) if result else None,
        "spread": int(spread.group(1)) if spread else None,
        "overflow": overflow,
        "verdict": verdict[-1] if verdict else None,
        "stream_cycles": int(known.group(2)) if known else None,
        "unknown": int(known.group(4)) if known else None,
    }


def overflow_text(overflow):
    if sorted(overflow) != [0, 1, 2, 3]:
        return "not read"
    return "".join(str(overflow[lane][0]) for lane in range(4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="FILE_LIST TOP LOG ARGUMENT_FILE")
    parser.add_argument("--models", required=True, help="cell and SRAM models, blank separated")
    parser.add_argument("--design", default="design.json", help="the bench's files and top")
    parser.add_argument("--timeout", type=float, default=900, help="wall clock seconds a view")
    parser.add_argument("views", nargs="+", help="NAME=FILE[,FILE]: the RTL's file list or the netlists")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = open(os.path.join(args.out, "ppm_netlist.rpt"), "w")

    def say(text):
        print(text, flush=True)
        report.write(text + "\n")

    # the bench as the sign-off command builds it
    with open(args.design) as handle:
        bench = json.load(handle)["bench"]
    if f"+test={RUN}" not in bench["plusargs"]:
        say(f"FAIL: {args.design} has no run {RUN}")
        return 1
    arguments = os.path.join(args.out, "run.args")
    with open(arguments, "w") as handle:
        handle.write(f"+test={RUN}\n")

    results = []
    for view in args.views:
        name, _, paths = view.partition("=")
        paths = [path for path in paths.split(",") if path]
        missing = [path for path in paths if not os.path.exists(path)]
        row = {"name": name, "paths": " ".join(paths), "seconds": None, "figures": figures("")}
        results.append(row)
        if not paths or missing:
            row["verdict"] = f"FAIL, no file {' '.join(missing)}"
            continue

        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as handle:
            for path in args.models.split() + [file for path in paths for file in sources(path)] + bench["files"] + [WATCHER]:
                handle.write(path + "\n")
        log = os.path.join(folder, "sim.log")
        if os.path.exists(log):
            os.remove(log)
        say(f"{name}: {RUN} on {row['paths']}")
        status, seconds = simulate(args.simulator.split() + [file_list, bench["top"], log, arguments], args.timeout)
        row["seconds"] = seconds
        text = open(log).read() if os.path.exists(log) else ""
        row["figures"] = found = figures(text)

        complete = None not in (found["words"], found["spread"]) and overflow_text(found["overflow"]) != "not read"
        if status is None:
            row["verdict"] = f"FAIL, timed out after {args.timeout:.0f} s, see {log}"
        elif status != 0 or found["verdict"] != "PASS":
            row["verdict"] = f"FAIL, exit {status}, bench {found['verdict'] or 'gave no verdict'}, see {log}"
        elif not complete:
            row["verdict"] = f"FAIL, the bench's end-of-run lines are incomplete, see {log}"
        elif found["unknown"] is None:
            row["verdict"] = f"FAIL, no count of unknown outputs, see {log}"
        elif found["unknown"] != 0 or found["stream_cycles"] < found["words"]:
            row["verdict"] = (f"FAIL, {found['unknown']} core cycles with an unknown output, "
                              f"{found['stream_cycles']} with axis_tvalid, see {log}")
        else:
            row["verdict"] = "pass"
        if row["verdict"] != "pass":
            shown = [line for line in text.splitlines() if SHOWN_LINE.match(line.strip())]
            for line in (shown or text.splitlines()[-8:])[:8]:
                say(f"  {name}: {line.strip()}")

    # every view must give the RTL's figures
    reference = next((row for row in results if row["name"] == "rtl" and row["verdict"] == "pass"), None)
    keys = ("words", "slots", "spread")
    for row in results:
        if reference is None or row is reference or row["verdict"] != "pass":
            continue
        differ = [key for key in keys if row["figures"][key] != reference["figures"][key]]
        if row["figures"]["overflow"] != reference["figures"]["overflow"]:
            differ.append("overflow")
        if differ:
            row["verdict"] = f"FAIL, {', '.join(differ)} differ from the RTL's"

    say(f"{RUN} run of shc")
    say(f"{'view':8} {'result':6} {'words':>6} {'slots':>5} {'spread':>6} {'overflow':>8} "
        f"{'unknown':>7} {'simulated':>10} {'wall':>7}  files")
    for row in results:
        found = row["figures"]
        words = found["words"] if found["words"] is not None else "-"
        slots = found["slots"] if found["slots"] is not None else "-"
        spread = found["spread"] if found["spread"] is not None else "-"
        unknown = found["unknown"] if found["unknown"] is not None else "-"
        simulated = f"{found['simulated_us']:.1f} us" if found["simulated_us"] is not None else "-"
        wall = f"{row['seconds']:.1f} s" if row["seconds"] is not None else "-"
        result = "pass" if row["verdict"] == "pass" else "FAIL"
        say(f"{row['name']:8} {result:6} {words:>6} {slots:>5} {spread:>6} {overflow_text(found['overflow']):>8} "
            f"{unknown:>7} {simulated:>10} {wall:>7}  {row['paths']}")
    say("words: stream words seen, slots: whole slots matched, spread: largest difference of buffer fills "
        "in words, overflow: overflow bits of lanes 0 to 3 at the end, "
        "unknown: core cycles with an output bit unknown at the falling edge")
    for row in results:
        if row["verdict"] != "pass":
            say(f"{row['name']}: {row['verdict']}")

    failed = [row["name"] for row in results if row["verdict"] != "pass"]
    if reference is None:
        say(f"FAIL: {RUN} run of shc, the RTL was not run or did not pass")
        return 1
    if failed:
        say(f"FAIL: {RUN} run of shc on {', '.join(failed)}")
        return 1
    say(f"PASS: {RUN} run of shc on {', '.join(row['name'] for row in results)}, the same figures on every view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
