#!/usr/bin/env python3
"""Share of clock edges on which each register bank loads, from a sign-off run.

Reads the line and branch counts of the workload run from a sign-off run's
coverage folder (coverage/line0/test=workload.dat: the simulator's count of
each always_ff block and of each branch inside it, per instance), the RTL that
run compiled, and the run's power/instances.tsv (for the bits and the power
of each register in the routed netlist).

For each non-blocking assignment inside an always_ff block, the count of the
innermost block or branch that holds it is the number of edges on which that
assignment ran; a register's loads are the sum over its assignments, and its
share is that sum over the count of its always_ff block (the edges of its
clock in the run). An assignment under a loop over elements (``x[k] <= ...``
inside ``for``) counts every element's pass. A register that is loaded under
two exclusive branches adds both.

usage: banks.py COVERAGE.dat RTL_DIR INSTANCES.tsv INSTANCE_PREFIX [MIN_BITS]

INSTANCE_PREFIX is the bench path of the level in the run, such as
shc_tb.dut (the top) or shc_tb.dut.u_lane0 (a lane). The table goes to
standard output, tab-separated; registers of the netlist whose assignment was
not found are listed after it, and make the exit status 1.
"""
import collections
import fnmatch
import os
import re
import sys


def read_coverage(path):
    """(file, hierarchy) -> list of (first, last, type, count, column)."""
    points = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            key, count = line[3:].rstrip("\n").rsplit("' ", 1)
            fields = {}
            for part in key.split("\x01"):
                if "\x02" in part:
                    name, value = part.split("\x02", 1)
                    fields[name] = value
            if "S" not in fields:
                continue
            spans = fields["S"].split(",")
            lines = []
            for span in spans:
                if "-" in span:
                    a, b = span.split("-")
                    lines += [int(a), int(b)]
                else:
                    lines.append(int(span))
            first, last = min(lines), max(lines)
            points[(os.path.basename(fields["f"]), fields.get("h", ""))].append(
                (first, last, fields.get("o", ""), int(count), int(fields["l"])))
    return points


ASSIGN = re.compile(r"(?:^|[;\s(]|begin)\s*([A-Za-z_]\w*)\s*(?:\[[^\]=]*\]\s*)*<=")
ALWAYS_FF = re.compile(r"\balways_ff\b")


def assignments(path):
    """register -> list of (line of the assignment, first line of its always_ff block)."""
    found = collections.defaultdict(list)
    with open(path) as handle:
        text = handle.read().split("\n")
    depth = 0
    start = None
    opened = False
    for number, raw in enumerate(text, 1):
        line = re.sub(r"//.*", "", raw)
        if start is None:
            if not ALWAYS_FF.search(line):
                continue
            start, depth, opened = number, 0, False
        begins = len(re.findall(r"\bbegin\b", line))
        ends = len(re.findall(r"\bend\b", line))
        depth += begins - ends
        opened = opened or begins > 0
        for match in ASSIGN.finditer(line):
            found[match.group(1)].append((number, start))
        if (opened and depth <= 0) or (not opened and ";" in line):
            start = None
    return found


def netlist_registers(path):
    """instance path -> register base name -> (bits, power W, enabled bits)."""
    registers = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0]))
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, _internal, _switching, _leakage, total = line.rstrip("\n").split("\t")
            if not re.search(r"sdfrb|dfrb|sdfbb|dfbb", cell) or name.startswith("spare_"):
                continue
            base = name.split("$")[0]
            base = re.sub(r"(\[\d+\])+$", "", base)
            base = re.sub(r"_reg$", "", base)
            scope, _, register = base.rpartition(".")
            entry = registers[scope][register]
            entry[0] += 1
            entry[1] += float(total)
            entry[2] += 1 if "DFFE" in name else 0
    return registers


def module_files(rtl_dir):
    files = {}
    for folder, _dirs, names in os.walk(rtl_dir):
        for name in names:
            if name.endswith(".sv"):
                files[name] = os.path.join(folder, name)
    return files


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    coverage, rtl_dir, instances, prefix = sys.argv[1:5]
    min_bits = int(sys.argv[5]) if len(sys.argv) > 5 else 8
    points = read_coverage(coverage)
    registers = netlist_registers(instances)
    files = module_files(rtl_dir)

    # The simulator merges the counts of instances of one module under a
    # pattern (shc_tb.dut.u_lane*.u_tracker sums all four lanes): a scope of
    # the netlist takes the coverage hierarchy whose pattern it fits. The
    # share is then the mean over those instances.
    hierarchies = collections.defaultdict(list)
    for (name, hierarchy) in points:
        hierarchies[hierarchy].append(name)

    def coverage_of(scope):
        """The fitting hierarchies, the most literal first, each with its files."""
        full = prefix + ("." + scope if scope else "")
        fits = [h for h in hierarchies if fnmatch.fnmatchcase(full, h)]
        fits.sort(key=lambda h: (h != full, -len(h.replace("*", ""))))
        return [(h, [n for n in hierarchies[h] if n in files]) for h in fits]

    rows = []
    missing = []
    for scope, regs in sorted(registers.items()):
        # a generate scope (g_buffer[0].u_memory) keeps its name in both
        fits = coverage_of(scope)
        if not fits:
            for register, (bits, power, enabled) in regs.items():
                missing.append(f"{scope}.{register}\t{bits}\tno coverage scope")
            continue
        parsed = {name: assignments(files[name]) for _h, names in fits for name in names}
        for register, (bits, power, enabled) in sorted(regs.items()):
            hit = None
            for hierarchy, names in fits:
                for name in names:
                    if register in parsed[name]:
                        hit = (name, parsed[name][register])
                        break
                if hit:
                    break
            if hit is None:
                missing.append(f"{scope}.{register}\t{bits}\tno assignment found")
                continue
            name, lines = hit
            entries = points[(name, hierarchy)]
            loads = 0
            edges = 0
            for number, start in lines:
                inner = [e for e in entries if e[0] <= number <= e[1]]
                if not inner:
                    continue
                innermost = min(inner, key=lambda e: (e[1] - e[0], -e[0]))
                loads += innermost[3]
                block = [e[3] for e in entries if e[2] == "block" and e[4] == start]
                if block:
                    edges = max(edges, max(block))
            if edges == 0:
                missing.append(f"{scope}.{register}\t{bits}\tno always_ff count")
                continue
            rows.append((scope, register, bits, enabled, edges, loads, power))

    print("scope\tregister\tbits\tenable_bits\tedges\tloads\tshare\tpower_uw")
    for scope, register, bits, enabled, edges, loads, power in sorted(rows, key=lambda r: -r[6]):
        if bits < min_bits:
            continue
        print(f"{scope or '(top)'}\t{register}\t{bits}\t{enabled}\t{edges}\t{loads}\t{min(loads / edges, 9.99):.4f}\t{power * 1e6:.1f}")
    if missing:
        print(f"# {len(missing)} registers of the netlist not measured:")
        for line in missing:
            print("# " + line)
        sys.exit(1)


if __name__ == "__main__":
    main()
