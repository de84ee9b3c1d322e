#!/usr/bin/env python3
"""Nets of a routed netlist that the metal-only fix joins, found by function.

Usage: find_nets.py LEVEL NETLIST DEF FIX_TCL

For each target register of LEVEL (the two identification bits), the D
input must be an inverter of an AOI22 whose one product is the load
condition E and the read value, and whose other is the register's own Q and
the hold condition. The script evaluates every combinational net of the
netlist on random patterns, with the address bits biased towards 0, and
lists the nets equal to E and to the decode of address 0 (with the top's
state DECODE for E), with their drivers' places. It then checks the fix
table FIX_TCL: the spare AOI21's inputs must be an E net and an address-0
net, and each NAND2's A input the AOI22 output of its register. Exit 1 when
the structure is not found or the table names another net.
"""
import math
import re
import sys

import numpy as np

LIB = "/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl|slgcp|lgcp)|RM_|shc_lane")
WORDS = 256

LEVELS = {
    "shc_lane": {
        "registers": ["u_lane_cfg.cfg_rdata[4]$_SDFFE_PP0P_", "u_lane_cfg.cfg_rdata[5]$_SDFFE_PP0P_"],
        "address": [f"u_lane_cfg.held_addr[{bit}]" for bit in range(8)],
        "state": None,
    },
    "shc": {
        "registers": ["u_cmd_parser.response_data[4]$_DFFE_PP_", "u_cmd_parser.response_data[5]$_DFFE_PP_"],
        "address": [f"u_cmd_parser.header[{bit}]" for bit in range(16, 24)],
        # DECODE is state 2 of the command parser, which synthesis kept binary
        "state": ([f"u_cmd_parser.state[{bit}]" for bit in range(4)], 2),
    },
}


def liberty(path):
    cells, cell, pin = {}, None, None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            cells[cell] = {"out": {}, "in": []}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin and match.group(1) == "input":
            cells[cell]["in"].append(pin)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin:
            cells[cell]["out"][pin] = match.group(1)
    return cells


def netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(sg13g2_\w+|RM_\w+|shc_lane)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match:
            pins = {pin: net.strip().lstrip("\\").strip()
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
            instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


def places(path):
    text = open(path).read()
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text[start:end], re.M):
        found[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return found


class Evaluator:
    def __init__(self, cells, instances, biased):
        self.cells, self.instances, self.biased = cells, instances, set(biased)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            if SEQUENTIAL.match(cell) or cell not in cells:
                continue
            for pin in cells[cell]["out"]:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)
        self.random = np.random.default_rng(1)
        self.value = {}

    def free(self, net):
        draw = lambda: self.random.integers(0, 2**64, size=WORDS, dtype=np.uint64, endpoint=False)
        value = draw()
        if net in self.biased:
            value &= draw() & draw()
        return value

    def get(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.free(current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = [pins[port] for port in self.cells[cell]["in"] if port in pins]
            waiting = [item for item in inputs if item not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            expression = self.cells[cell]["out"][pin].replace("!", "~").replace("*", "&").replace("+", "|")
            if expression in ("0", "1"):
                result = np.full(WORDS, 0 if expression == "0" else ~np.uint64(0), dtype=np.uint64)
            else:
                scope = {port: self.value[pins[port]] for port in self.cells[cell]["in"] if port in pins}
                result = np.asarray(eval(expression, {}, scope), dtype=np.uint64)
            self.value[current] = result
            stack.pop()
        return self.value[net]


def fix_table(path):
    text = open(path).read()
    body = text[text.index("set fix_connections"):]
    return re.findall(r"\{(\S+)\s+(\w+)\s+(\S+)\}", body)


def main():
    level, netlist_path, def_path, fix_path = sys.argv[1:5]
    setting = LEVELS[level]
    kit = __import__("os").environ["PDK_ROOT"]
    cells = liberty(kit + LIB)
    instances = netlist(netlist_path)
    located = places(def_path)
    evaluator = Evaluator(cells, instances, setting["address"])
    status = 0

    # the D structure of each target register
    load, complement = [], {}
    for register in setting["registers"]:
        cell, pins = instances[register]
        inverter = evaluator.driver.get(pins["D"])
        if not inverter or not instances[inverter[0]][0].startswith("sg13g2_inv"):
            print(f"find nets: {register}: D is not driven by an inverter")
            return 1
        aoi_net = instances[inverter[0]][1]["A"]
        aoi = evaluator.driver.get(aoi_net)
        if not aoi or not instances[aoi[0]][0].startswith("sg13g2_a22oi"):
            print(f"find nets: {register}: the inverter's input is not an AOI22")
            return 1
        aoi_pins = instances[aoi[0]][1]
        products = [(aoi_pins["A1"], aoi_pins["A2"]), (aoi_pins["B1"], aoi_pins["B2"])]
        own = evaluator.get(pins["Q"])
        others = [pair for pair in products if not any(np.array_equal(evaluator.get(net), own) for net in pair)]
        if len(others) != 1:
            print(f"find nets: {register}: no single product without the register's own output")
            return 1
        print(f"{register}: D = ~{aoi_net} ({instances[aoi[0]][0]} {aoi[0]}), products {products}")
        complement[register] = aoi_net
        load.append(others)

    # E is the input of the read product that has the same function in both bits
    signatures = {}
    for net in list(evaluator.driver):
        signatures[net] = evaluator.get(net)
    for name in setting["address"]:
        signatures.setdefault(name, evaluator.get(name))
    ones = ~np.uint64(0)
    candidates = None
    for others in load:
        found = set()
        for net in others[0]:
            found.add(evaluator.get(net).tobytes())
        candidates = found if candidates is None else candidates & found
    address = [evaluator.get(name) for name in setting["address"]]
    zero = np.full(WORDS, ones, dtype=np.uint64)
    for value in address:
        zero &= ~value
    targets = {"address 0": zero}
    if setting["state"]:
        bits, code = setting["state"]
        state = np.full(WORDS, ones, dtype=np.uint64)
        for index, name in enumerate(bits):
            value = evaluator.get(name)
            state &= value if (code >> index) & 1 else ~value
        targets["load (state DECODE)"] = state
        load_signatures = {state.tobytes()}
    else:
        load_signatures = set()
        for signature in candidates or ():
            array = np.frombuffer(signature, dtype=np.uint64)
            if np.count_nonzero(array) and not np.array_equal(array, zero):
                load_signatures.add(signature)
        if len(load_signatures) != 1:
            print(f"find nets: {len(load_signatures)} load conditions shared by both registers, not one")
            return 1
        targets["load"] = np.frombuffer(next(iter(load_signatures)), dtype=np.uint64)
    matches = {role: [] for role in targets}
    for net, value in signatures.items():
        for role, target in targets.items():
            if np.array_equal(value, target):
                matches[role].append(net)
    for role, nets in matches.items():
        rows = []
        for net in sorted(nets):
            name = evaluator.driver.get(net, (net, ""))[0]
            x, y = located.get(name, (math.nan, math.nan))
            rows.append(f"{net} ({name} at {x:.1f}, {y:.1f})")
        print(f"{role}: " + ("; ".join(rows) or "none"))
        if not nets:
            status = 1

    # the fix table against what was found
    load_role = next(role for role in targets if role.startswith("load"))
    for inst, pin, net in fix_table(fix_path):
        if "aoi21" in inst and pin == "A1" and net not in matches[load_role]:
            print(f"find nets: {inst}/A1 takes {net}, which is not the load condition")
            status = 1
        if "aoi21" in inst and pin == "A2" and net not in matches["address 0"]:
            print(f"find nets: {inst}/A2 takes {net}, which is not the decode of address 0")
            status = 1
        if "nand2" in inst and pin == "A" and net not in complement.values():
            print(f"find nets: {inst}/A takes {net}, which is no target register's ~D")
            status = 1
    print(f"find nets: the fix table of {level} {'names the nets found' if status == 0 else 'FAILS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
