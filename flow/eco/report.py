#!/usr/bin/env python3
"""Changes of a metal-only fix against the released layout.

Usage: report.py LEVEL START_DEF FINAL_DEF FIX_RECORD WIRES OUT

FIX_RECORD is the fix stage's list of moved pins and WIRES its routed
lengths before and after. OUT gets the cells added, removed, resized and
moved (all must be 0), the nets whose wiring changed, and one row for each
used spare: its pins and nets, the tie nets that it leaves and the wire
length that the fix added. Exit 1 when any cell changed.
"""
import re
import sys


def components(path):
    text = open(path).read()
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.M | re.S):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        cells[match.group(1).replace("\\", "")] = (match.group(2), place.groups()[1:] if place else None)
    return cells, text


def net_wiring(text):
    start, end = text.index("\nNETS"), text.index("\nEND NETS")
    wiring = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text[start:end], re.M | re.S):
        body = match.group(2)
        routed = body.find("+ ROUTED")
        wiring[match.group(1)] = " ".join(body[routed:].split()) if routed >= 0 else ""
    return wiring


def main():
    level, start_def, final_def, fix_record, wires_file, out = sys.argv[1:7]
    before, before_text = components(start_def)
    after, after_text = components(final_def)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    old_wiring, new_wiring = net_wiring(before_text), net_wiring(after_text)
    rerouted = sorted(name for name in set(old_wiring) | set(new_wiring)
                      if old_wiring.get(name) != new_wiring.get(name))

    lengths = {}
    for line in open(wires_file):
        name, old, new = line.split()
        lengths[name] = (float(old), float(new))
    spares = {}
    for line in open(fix_record):
        inst, pin, old, _, new = line.split()
        spares.setdefault(inst, []).append((pin, old, new))

    lines = [f"metal-only fix of {level} against release 1.2",
             f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
             f"nets with changed wiring {len(rerouted)}: {' '.join(rerouted)}", ""]
    for name in added + removed + resized + moved:
        lines.append(f"  changed cell {name}")
    header = f"{'cell':40} {'master':16} {'pin':4} {'leaves':24} {'joins':18}"
    lines += [header, "-" * len(header)]
    for inst, pins in spares.items():
        master = after.get(inst, ("?",))[0]
        for pin, old, new in pins:
            lines.append(f"{inst:40} {master:16} {pin:4} {old:24} {new:18}")
    header = f"{'net':32} {'um before':>10} {'um after':>10} {'added':>10}"
    lines += ["", header, "-" * len(header)]
    total = 0.0
    for name, (old_um, new_um) in sorted(lengths.items()):
        total += new_um - old_um
        lines.append(f"{name:32} {old_um:10.2f} {new_um:10.2f} {new_um - old_um:10.2f}")
    ties = sorted({old for pins in spares.values() for _, old, _ in pins if "tie" in old})
    lines += ["", f"tie nets left: {' '.join(ties)}",
              f"wire added over all changed nets: {total:.2f} um"]
    open(out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    return 1 if added or removed or resized or moved else 0


if __name__ == "__main__":
    sys.exit(main())
