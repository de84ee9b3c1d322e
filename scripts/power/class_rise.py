#!/usr/bin/env python3
"""Each power class of a sign-off run against release 1.3's, every rise with its reason.

usage: class_rise.py LEVEL OUT BASE.classes.tsv REASONS.tsv

Reads the run's own class figures from OUT/report.json and release 1.3's
from the run_figure_mw column of BASE (runs/power/1.3_LEVEL.classes.tsv).
REASONS has rows LEVEL, class, reason. The check fails where a class rose
without a reason row, where a reason row names a class that did not rise,
or where a figure is missing.
"""
import csv
import json
import os
import sys

CLASSES = {"clock": "clock_power_mw", "registers": "sequential_power_mw", "logic": "combinational_power_mw"}


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    level, out, base_file, reasons_file = sys.argv[1:]
    figures = json.load(open(os.path.join(out, "report.json")))["figures"]
    base = {}
    with open(base_file) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            base[row["class"]] = float(row["run_figure_mw"])
    reasons = {}
    with open(reasons_file) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row and not row[0].startswith("#"):
                if len(row) != 3:
                    sys.exit(f"class rise: unread row {row}")
                if row[0] == level:
                    reasons[row[1]] = row[2]
    status = 0
    for name, figure in CLASSES.items():
        if name not in base or figure not in figures:
            print(f"class rise: {level} {name}: no figure")
            status = 1
            continue
        before, now = base[name], figures[figure]
        rose = now > before
        verdict = "lower" if not rose else ("rose, " + reasons[name] if name in reasons else "ROSE WITHOUT A REASON")
        print(f"class rise: {level} {name:9} {before:7.3f} -> {now:7.3f} mW  {verdict}")
        if rose and name not in reasons:
            status = 1
        if not rose and name in reasons:
            print(f"class rise: {level} {name}: a reason is given, but the class did not rise")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
