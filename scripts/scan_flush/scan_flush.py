#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.alias = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position, module):
    """Return the bits of the expression at tokens[position], MSB first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if "'" in token or token.isdigit():
        width = int(token.split("'")[0]) if "'" in token else 32
        return [None] * width, position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        inside = "".join(tokens[position + 1:close])
        position = close + 1
        if ":" in inside:
            msb, lsb = (int(value) for value in inside.split(":"))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
        return [f"{name}[{inside}]"], position
    return module.bits(name), position


def parse_statement(tokens, module):
    head = tokens[0]
    if head in ("input", "output", "inout", "wire", "reg", "tri"):
        position = 1
        bus = None
        if tokens[position] == "[":
            close = tokens.index("]", position)
            msb, lsb = "".join(tokens[position + 1:close]).split(":")
            bus = (int(msb), int(lsb))
            position = close + 1
        for token in tokens[position:]:
            if token == ",":
                continue
            name = name_of(token)
            if bus:
                module.ranges[name] = bus
            if head in ("input", "output", "inout"):
                module.ports[name] = head
        return
    if head == "assign":
        equals = tokens.index("=")
        left, _ = parse_expression(tokens, 1, module)
        right, _ = parse_expression(tokens, equals + 1, module)
        for first, second in zip(left, right):
            if first and second:
                module.join(first, second)
        return
    if head in KEYWORDS or len(tokens) < 3:
        return
    cell = head
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    instance = name_of(tokens[position])
    position += 2
    pins = {}
    while position < len(tokens) and tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise ValueError(f"{module.name}: connections by order in {instance} are not read")
        pin = name_of(tokens[position + 1])
        position += 3
        if tokens[position] == ")":
            bits = []
        else:
            bits, position = parse_expression(tokens, position, module)
        pins[pin] = bits
        position += 1
    module.instances.append((cell, instance, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(name_of(match.group(1)))
            body = match.group(2)
            header_end = body.index(";")
            for statement in body[header_end + 1:].split(";"):
                tokens = TOKEN.findall(statement)
                if tokens:
                    parse_statement(tokens, module)
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.block_chains = {}
        self.spare_flops = {}

    def connections(self, module):
        """The input pins on each net, and the net on each output pin."""
        loads = {}
        drivers = {}
        for cell, instance, pins in module.instances:
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child:
                    direction = child.ports.get(pin)
                    pin_bits = child.bits(pin)
                else:
                    direction = "output" if pin in OUTPUT_PINS or pin.endswith("DOUT") else "input"
                    pin_bits = [pin] * len(bits)
                for bit, net in zip(pin_bits, bits):
                    if net is None:
                        continue
                    net = module.find(net)
                    if direction == "input":
                        loads.setdefault(net, []).append((cell, instance, pin, bit))
                    else:
                        drivers.setdefault((instance, bit), net)
        return loads, drivers

    def chains(self, name):
        if name in self.block_chains:
            return self.block_chains[name]
        module = self.modules[name]
        loads, drivers = self.connections(module)
        out_ports = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in module.bits(port):
                    out_ports.setdefault(module.find(bit), []).append(bit)
        scan_ins = [bit for port, direction in module.ports.items() if direction == "input" and "scan_in" in port
                    for bit in module.bits(port)]
        scan_flops = {instance for cell, instance, pins in module.instances if "SCD" in pins}
        # Spare flops are held in reset with SCE on a tie cell, so they never
        # shift and are on no chain. They are counted apart.
        tied_low = {module.find(pins["L_LO"][0]) for cell, instance, pins in module.instances
                    if cell == "sg13g2_tielo" and pins.get("L_LO") and pins["L_LO"][0] is not None}
        spares = {instance for cell, instance, pins in module.instances
                  if instance in scan_flops and re.match(r"spare_g\d+_", instance)
                  and pins.get("SCE") and pins["SCE"][0] is not None and module.find(pins["SCE"][0]) in tied_low}
        scan_flops -= spares
        self.spare_flops[name] = len(spares)
        result = {}
        reached = set()
        for start in sorted(scan_ins, key=natural_key):
            result[start] = self.follow(name, module, loads, drivers, out_ports, start, reached)
        missing = scan_flops - reached
        self.block_chains[name] = (result, missing, len(scan_flops))
        return self.block_chains[name]

    # From each net the chain goes on through buffers and inverters alone, to
    # exactly one scan input, lockup latch, block scan input or scan output.
    def follow(self, name, module, loads, drivers, out_ports, start, reached):
        net = module.find(start)
        length = 0
        lockups = 0
        inverted = 0
        blocks = []
        visited = set()
        while True:
            targets = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for port in out_ports.get(current, []):
                    if "scan_out" in port:
                        targets.append(("port", port, None, parity))
                for cell, instance, pin, bit in loads.get(current, []):
                    if pin == "SCD":
                        targets.append(("flop", instance, None, parity))
                    elif cell.startswith("sg13g2_dll") and pin == "D":
                        targets.append(("latch", instance, None, parity))
                    elif cell in self.modules and "scan_in" in bit:
                        targets.append(("block", instance, (cell, bit), parity))
                    elif re.match(r"sg13g2_(buf|inv|dlygate|clkbuf)", cell) and pin == "A":
                        flip = 1 if "_inv_" in cell else 0
                        for output in ("X", "Y"):
                            if (instance, output) in drivers:
                                frontier.append((drivers[(instance, output)], parity ^ flip))
            if len(targets) != 1:
                found = ", ".join(f"{kind} {where}" for kind, where, _, _ in targets) or "nothing"
                raise ValueError(f"{name}: chain from {start} forks or stops after {length} flops at net {net}: {found}")
            kind, where, extra, parity = targets[0]
            inverted ^= parity
            if kind == "port":
                return {"out": where, "length": length, "lockups": lockups, "inverted": inverted, "blocks": blocks}
            if where in visited:
                raise ValueError(f"{name}: chain from {start} loops at {where}")
            visited.add(where)
            if kind == "flop":
                length += 1
                reached.add(where)
                net = drivers.get((where, "Q")) or drivers.get((where, "Q_N"))
                if drivers.get((where, "Q")) is None:
                    inverted ^= 1
            elif kind == "latch":
                lockups += 1
                net = drivers.get((where, "Q"))
            else:
                cell, bit = extra
                inner, _, _ = self.chains(cell)
                if bit not in inner:
                    raise ValueError(f"{name}: {where} has no scan chain from {bit}")
                chain = inner[bit]
                length += chain["length"]
                lockups += chain["lockups"]
                inverted ^= chain["inverted"]
                blocks.append(f"{where}:{bit}")
                net = drivers.get((where, chain["out"]))
            if net is None:
                raise ValueError(f"{name}: chain from {start} stops at {where}, whose output has no net")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# chain order of each bench's chain vector, least significant first
BENCHES = {
    "shc_lane": ("shc_lane_scan_tb", [f"scan_in[{k}]" for k in range(4)]),
    "shc": ("shc_scan_tb", [f"scan_in[{k}]" for k in range(4)]
            + [f"lane{lane}_scan_in[{k}]" for lane in range(4) for k in range(4)]),
}


def trace(netlists, top, order, plusargs, say):
    tracer = Tracer(read_netlists(netlists))
    if top not in tracer.modules:
        say(f"no module {top} in {' '.join(netlists)}")
        return False
    try:
        chains, missing, flop_count = tracer.chains(top)
        for cell, instance, pins in tracer.modules[top].instances:
            if cell in tracer.modules:
                _, inner_missing, inner_count = tracer.chains(cell)
                missing |= {f"{instance}/{flop}" for flop in inner_missing}
                flop_count += inner_count
    except ValueError as error:
        say(f"scan chains: {error}")
        return False

    passed = True
    lines = []
    for index, start in enumerate(order):
        if start not in chains:
            say(f"chain {index}: no scan input {start}")
            passed = False
            continue
        chain = chains[start]
        expected = start.replace("scan_in", "scan_out")
        through = " through " + " ".join(chain["blocks"]) if chain["blocks"] else ""
        say(f"chain {index}: {start} to {chain['out']}, {chain['length']} flops, "
            f"{chain['lockups']} lockup latches{through}")
        if chain["out"] != expected:
            say(f"chain {index}: ends on {chain['out']}, not {expected}")
            passed = False
        if chain["length"] == 0:
            say(f"chain {index}: holds no flop")
            passed = False
        lines += [f"+length{index}={chain['length']}", f"+inverted{index}={chain['inverted']}"]
    chained = sum(chain["length"] for chain in chains.values())
    spares = tracer.spare_flops[top] + sum(tracer.spare_flops.get(cell, 0) for cell, _, _ in tracer.modules[top].instances)
    say(f"scan flops: {flop_count}, on chains: {chained}, off every chain: {len(missing)}, "
        f"spare flops held in reset: {spares}")
    for flop in sorted(missing)[:20]:
        say(f"  off chain: {flop}")
    if missing or chained != flop_count:
        passed = False
    with open(plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="FILE_LIST TOP LOG ARGUMENT_FILE")
    parser.add_argument("--models", required=True, help="cell and SRAM models, blank separated")
    parser.add_argument("netlists", nargs="+", help="the level's stitched netlist first, then its blocks'")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = open(os.path.join(args.out, "scan_flush.rpt"), "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    say(f"scan flush of {args.level} on {' '.join(args.netlists)}")
    missing = [path for path in args.netlists if not os.path.exists(path)]
    if missing:
        say(f"FAIL: no stitched netlist {' '.join(missing)}")
        return 1

    # chains from the netlist
    top, order = BENCHES[args.level]
    plusargs = os.path.join(args.out, "chains.args")
    if not trace(args.netlists, args.level, order, plusargs, say):
        say("FAIL: the chains do not run from every scan input to its scan output")
        return 1

    # shift through every chain
    here = os.path.dirname(os.path.abspath(__file__))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in args.models.split() + args.netlists:
            handle.write(path + "\n")
        for name in ("chain_flusher.sv", f"{top}.sv"):
            handle.write(os.path.relpath(os.path.join(here, name)) + "\n")
    log = os.path.join(args.out, "sim.log")
    status = subprocess.call(args.simulator.split() + [file_list, top, log, plusargs])
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith(("flush chain", "scan flush")):
            say(line)
    if status != 0 or not re.search(r"^scan flush: all \d+ chains passed", text, flags=re.M):
        say(f"FAIL: scan flush of {args.level}, see {log}")
        return 1
    say(f"PASS: scan flush of {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
