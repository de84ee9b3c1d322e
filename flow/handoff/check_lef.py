#!/usr/bin/env python3
import argparse
import re
import sys


def read_macro(path, name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^MACRO {re.escape(name)}\s*\n(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not found:
        return None
    return found.group(1)


def parse_macro(body):
    macro = {"class": None, "size": None, "pins": {}, "obstructions": {}}
    found = re.search(r"^\s*CLASS (\w+)", body, re.M)
    if found:
        macro["class"] = found.group(1)
    found = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", body, re.M)
    if found:
        macro["size"] = (float(found.group(1)), float(found.group(2)))
    for pin in re.finditer(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.M | re.S):
        text = pin.group(2)
        use = re.search(r"^\s*USE (\w+)", text, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+)", text, re.M)
        shapes = {}
        for port in re.finditer(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", text, re.M | re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
        macro["pins"][pin.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "shapes": shapes,
        }
    found = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.M | re.S)
    if found:
        layer = None
        for line in found.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                macro["obstructions"].setdefault(layer, [])
            elif words[:1] == ["RECT"] and layer:
                macro["obstructions"][layer].append(tuple(float(word) for word in words[1:5]))
    return macro


def netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        return None
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", found.group(2), re.M):
        for name in declaration.group(5).split(","):
            name = name.strip().lstrip("\\")
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def on_edge(shape, size):
    x_low, y_low, x_high, y_high = shape
    width, height = size
    return min(x_low, y_low) <= 0.0005 or x_high >= width - 0.0005 or y_high >= height - 0.0005


def die_area(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                return ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that gives the outline")
    parser.add_argument("--netlist", required=True, help="netlist whose module ports the pins must match")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstruction-layers", required=True, help="comma-separated")
    args = parser.parse_args()

    misses = []
    body = read_macro(args.lef, args.macro)
    if body is None:
        sys.exit(f"LEF check: FAIL, {args.lef} holds no macro {args.macro}")
    macro = parse_macro(body)

    outline = die_area(args.def_file)
    print(f"macro {args.macro}, class {macro['class']}, size {macro['size']}")
    if macro["class"] != "BLOCK":
        misses.append(f"class is {macro['class']}, not BLOCK")
    if macro["size"] is None or outline is None or any(abs(a - b) > 0.001 for a, b in zip(macro["size"], outline)):
        misses.append(f"size {macro['size']} is not the layout's outline {outline}")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    layers = {}
    for name, pin in signals.items():
        if not pin["shapes"]:
            misses.append(f"signal pin {name} has no shape")
        for layer in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
        if pin["direction"] is None:
            misses.append(f"signal pin {name} has no direction")
        if macro["size"] and not any(on_edge(shape, macro["size"]) for shapes in pin["shapes"].values() for shape in shapes):
            misses.append(f"signal pin {name} does not reach the outline")
    print(f"signal pins: {len(signals)}, by layer: {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")
    ports = netlist_ports(args.netlist, args.macro)
    print(f"netlist ports: {len(ports) if ports else 0}")
    if ports is None:
        misses.append(f"{args.netlist} has no module {args.macro}")
    else:
        supplies = {"VDD", "VSS"}
        for name in sorted(ports - set(signals) - supplies):
            misses.append(f"port {name} of the netlist has no pin")
        for name in sorted(set(signals) - ports):
            misses.append(f"pin {name} is no port of the netlist")

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] != use:
            misses.append(f"no supply pin {net} with USE {use}")
            continue
        shapes = pin["shapes"].get(args.supply_layer, [])
        others = sorted(set(pin["shapes"]) - {args.supply_layer})
        print(f"supply pin {net}: {len(shapes)} shapes on {args.supply_layer}" + (f", also on {' '.join(others)}" if others else ""))
        if not shapes:
            misses.append(f"supply pin {net} has no shape on {args.supply_layer}")

    wanted = args.obstruction_layers.split(",")
    print("obstructions: " + (", ".join(f"{layer} {len(shapes)}" for layer, shapes in macro["obstructions"].items()) or "none"))
    for layer in wanted:
        if not macro["obstructions"].get(layer):
            misses.append(f"no obstruction on {layer}")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"LEF check: FAIL, {args.lef}: {len(misses)} misses")
        return 1
    print(f"LEF check: {args.lef} holds outline, pins, supply pins and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
