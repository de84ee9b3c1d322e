#!/usr/bin/env python3
"""Power of each unit of a level, from a sign-off run's power/instances.tsv.

Registers, memories and kept cells carry their unit in their name
(u_tracker.code_acc_reg...). The synthesized logic between them is flat and
nameless (_12345_), so each nameless cell, clock buffers included, is given
the unit of the nearest named cell that it feeds, found backwards from the
named cells' inputs through the routed netlist, one level of cells at a time.
Where two units reach a cell at the same depth, the first in name order takes
it; a clock cell whose loads lie in more than one unit goes to '(clock_trunk)'
instead. Spare cells form a unit of their own, and cells whose output reaches no
named cell (tie cells before ports, buffers on outputs) form '(ports)'.

usage: units.py INSTANCES.tsv FINAL.v

The table goes to standard output: unit, cells, and the power in mW of its
registers, its clock cells (buffers, inverters and gates on clock nets), its
other logic and its macros, with the total. The classes follow the sign-off
run's own: clock cells are those named clkbuf/clkload or that are clock
gates; registers are the flip-flop and latch cells.
"""
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}


def cell_class(name, cell):
    if cell.startswith("RM_IHPSG13") or cell == "shc_lane":
        return "macro"
    if re.search(r"sdfrb|dfrb|sdfbb|dfbb|dll|dlh", cell):
        return "seq"
    if "slgcp" in cell or "lgcp" in cell or name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock"
    return "comb"


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    if re.fullmatch(r"u_lane\d", name):
        return name
    match = re.match(r"(u_[A-Za-z0-9_]+|g_[A-Za-z0-9_]+\[\d+\]\.u_[A-Za-z0-9_]+)\.", name)
    if match:
        return match.group(1)
    return None


def read_netlist(path):
    """instance -> (cell, {pin: net})"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    power = {}
    with open(sys.argv[1]) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(total))
    netlist = read_netlist(sys.argv[2])

    driver = {}
    inputs = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        inputs[name] = []
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS or (cell.startswith("RM_IHPSG13") and "DOUT" in pin):
                driver[net] = name
                outputs[name].append(net)
            else:
                inputs[name].append(net)
                loads[net].append(name)

    unit = {}
    frontier = []
    for name in sorted(netlist):
        found = unit_of(name)
        if found:
            unit[name] = found
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for net in inputs.get(name, []):
                source = driver.get(net)
                if source is not None and source not in unit:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    # clock cells that feed several units form the trunk
    reach = {}

    def units_below(name, depth=0):
        if name in reach:
            return reach[name]
        found = set()
        for net in outputs.get(name, []):
            for load in loads[net]:
                cell = netlist[load][0]
                if cell_class(load, cell) == "clock" and depth < 64:
                    found |= units_below(load, depth + 1)
                elif load in unit:
                    found.add(unit[load])
        reach[name] = found
        return found

    for name, (cell, _pins) in netlist.items():
        if cell_class(name, cell) == "clock" and len(units_below(name)) > 1:
            unit[name] = "(clock_trunk)"

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    missing = 0
    for name, (cell, total) in power.items():
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or "antenna" in cell:
            continue
        if name not in netlist and unit_of(name) is None:
            missing += 1
        owner = unit.get(name) or unit_of(name) or "(ports)"
        table[owner][cell_class(name, cell)] += total
        counts[owner] += 1

    classes = ["seq", "clock", "comb", "macro"]
    print("unit\tcells\tregisters_mw\tclock_mw\tlogic_mw\tmacro_mw\ttotal_mw")
    rows = sorted(table.items(), key=lambda item: -sum(item[1].values()))
    for owner, values in rows:
        print("\t".join([owner, str(counts[owner])] + [f"{values[c] * 1e3:.3f}" for c in classes]
                        + [f"{sum(values.values()) * 1e3:.3f}"]))
    grand = collections.defaultdict(float)
    for values in table.values():
        for c in classes:
            grand[c] += values[c]
    print("\t".join(["all", str(sum(counts.values()))] + [f"{grand[c] * 1e3:.3f}" for c in classes]
                    + [f"{sum(grand.values()) * 1e3:.3f}"]))
    if missing:
        print(f"# {missing} instances of the power table are not in the netlist", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
