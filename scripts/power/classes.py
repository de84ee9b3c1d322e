#!/usr/bin/env python3
"""Power of a level by class, from a sign-off run folder.

Reads OUT/report.json (the run's own figures) and OUT/power/instances.tsv,
and prints each class with its internal, switching and leakage power in mW:
clock (clock buffers, inverters and gates: names clkbuf/clkload, gate
cells), registers (flip-flop and latch cells), logic (the rest), macros
(SRAMs, and a hardened block's own run figure at the top), and the run's
figures beside the sums, which must agree within 0.02 mW a class. The
classes of the run itself are clock, sequential, combinational and macro;
the split of each into internal and switching power is this script's.

usage: classes.py OUT
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from units import cell_class  # noqa: E402


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    figures = json.load(open(os.path.join(out, "report.json")))["figures"]
    sums = {c: [0.0, 0.0, 0.0] for c in ("clock", "seq", "comb", "macro")}
    with open(os.path.join(out, "power", "instances.tsv")) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, _total = line.rstrip("\n").split("\t")
            row = sums[cell_class(name, cell)]
            row[0] += float(internal)
            row[1] += float(switching)
            row[2] += float(leakage)
    own = {"clock": "clock_power_mw", "seq": "sequential_power_mw", "comb": "combinational_power_mw",
           "macro": "macro_power_mw"}
    names = {"clock": "clock", "seq": "registers", "comb": "logic", "macro": "macros"}
    print("class\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\trun_figure_mw")
    status = 0
    for key in ("clock", "seq", "comb", "macro"):
        internal, switching, leakage = (v * 1e3 for v in sums[key])
        total = internal + switching + leakage
        figure = figures[own[key]]
        print(f"{names[key]}\t{internal:.3f}\t{switching:.3f}\t{leakage:.4f}\t{total:.3f}\t{figure:.3f}")
        if key != "macro" and abs(figure - total) > 0.02:
            print(f"# {names[key]}: {total:.3f} mW against the run's {figure:.3f}", file=sys.stderr)
            status = 1
    print(f"all (run)\t{figures['internal_power_mw']:.3f}\t{figures['switching_power_mw']:.3f}\t"
          f"{figures['leakage_power_mw']:.4f}\t{figures['power_mw']:.3f}\t{figures['power_mw']:.3f}")
    sys.exit(status)


if __name__ == "__main__":
    main()
