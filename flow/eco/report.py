#!/usr/bin/env python3
import argparse
import re
import sys

FILL = re.compile(r"sg13g2_(fill|decap)_")


def sections(path):
    """Components and nets of a DEF, each statement as one string."""
    components = {}
    nets = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS"):
                current = word
                continue
            if word == "END" and current:
                current = None
                continue
            if current is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                parts = text.split()
                if len(parts) < 2 or parts[0] != "-":
                    continue
                if current == "COMPONENTS":
                    components[parts[1]] = text
                else:
                    nets[parts[1]] = text
    return components, nets


def placement(text):
    parts = text.split()
    master = parts[2]
    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    place = match.groups()[1:] if match else None
    return master, place


def routing(text):
    index = text.find("+ ROUTED")
    if index < 0:
        index = text.find("+ FIXED")
    return text[index:] if index >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("changes", help="clock and scan record of the netlist step")
    parser.add_argument("report")
    args = parser.parse_args()

    start_cells, start_nets = sections(args.start)
    final_cells, final_nets = sections(args.final)

    def logic(cells):
        result = {}
        for name, text in cells.items():
            master, place = placement(text)
            if not FILL.match(master):
                result[name] = (master, place)
        return result

    before = logic(start_cells)
    after = logic(final_cells)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1] != after[name][1])

    rerouted = sorted(name for name in set(start_nets) & set(final_nets)
                      if routing(start_nets[name]) != routing(final_nets[name]))
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))

    masters = {}
    for name in added:
        masters[after[name][0]] = masters.get(after[name][0], 0) + 1

    clocks = []
    splices = []
    with open(args.changes) as handle:
        for line in handle:
            kind, _, rest = line.strip().partition(" ")
            if kind == "clock":
                clocks.append(rest)
            elif kind == "scan":
                splices.append(rest)

    lines = [
        f"released layout: {args.start}",
        f"after the ECO:   {args.final}",
        "",
        "cells (fill left out)",
        f"  released          {len(before)}",
        f"  after the ECO     {len(after)}",
        f"  added             {len(added)}",
        f"  removed           {len(removed)}",
        f"  resized           {len(resized)}",
        f"  moved             {len(moved)}",
        "",
        "nets",
        f"  rerouted          {len(rerouted)}",
        f"  new               {len(new_nets)}",
        f"  removed           {len(gone_nets)}",
        "",
        "added cells by master",
    ]
    lines += [f"  {master:24s} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])]
    lines += ["", "new flops: flop, clock, leaf net, distance to the leaf's centre (um)"]
    lines += [f"  {entry}" for entry in clocks]
    lines += ["", "scan: chain, flop before, flop after, new flops in shift order"]
    lines += [f"  {entry}" for entry in splices]
    lines += ["", "removed cells"] + [f"  {name} {before[name][0]}" for name in removed]
    lines += ["", "resized cells"] + [f"  {name} {before[name][0]} -> {after[name][0]}" for name in resized]
    lines += ["", "moved cells"] + [f"  {name} {before[name][1]} -> {after[name][1]}" for name in moved]
    lines += ["", "rerouted nets"] + [f"  {name}" for name in rerouted]

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:16]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
