#!/usr/bin/env python3
"""Write a level's pin table, as a DEF that holds the die, the macros and
the pins of a released layout.

The table fixes every pin of a level where a released LEF put it: the
floorplan places each signal pin from it (flow/lib/floorplan.tcl,
place_pins_from_table), checks the result against it, and sign-off's frozen
check compares the final layout's pins and their order with it, as its start.
The frozen check wants a start that holds cells, so the table also holds the
released layout's macros (SRAMs and lanes) where its DEF placed them; it
holds no standard cell, net or row.

    pin_def.py LEF DEF MACRO OUT.def --source "TEXT"

The pins come from the LEF, which chip integration reads; every signal pin of
the DEF must have the same one shape, or nothing is written.

Every shape of a pin in the LEF becomes a LAYER of the pin's one PORT, placed
at the shape's centre for a pin of one shape, and at the origin with the
shapes absolute for a pin of several (the supply straps). Coordinates are in
database units of 1/1000 um, as the layouts' DEF are. The output is sorted by
pin name, so that the same LEF always gives the same file.
"""
import argparse
import hashlib
import re
import sys

DBU = 1000


def dbu(value):
    scaled = round(float(value) * DBU)
    if abs(scaled - float(value) * DBU) > 1e-6:
        raise ValueError(f"{value} is off the {1.0 / DBU} um grid")
    return scaled


def read_lef(path, macro):
    size = None
    pins = {}
    in_macro = False
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if key == "SIZE":
            size = (dbu(words[1]), dbu(words[3]))
        elif key == "PIN":
            pin = words[1]
            if pin in pins:
                raise ValueError(f"{path}:{number}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif key == "OBS":
            pin = None
        elif pin is None:
            if key == "END" and len(words) > 1 and words[1] == macro:
                in_macro = False
        elif key == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif key == "USE":
            pins[pin]["use"] = words[1]
        elif key == "PORT":
            in_port = True
        elif key == "LAYER" and in_port:
            layer = words[1]
        elif key == "RECT" and in_port:
            if layer is None:
                raise ValueError(f"{path}:{number}: RECT before LAYER")
            x0, y0, x1, y1 = (dbu(value) for value in words[1:5])
            pins[pin]["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key == "END":
            if in_port:
                in_port = False
                layer = None
            elif len(words) > 1 and words[1] == pin:
                pin = None
        elif in_port:
            raise ValueError(f"{path}:{number}: unread line in a PORT: {line.strip()}")
    if size is None:
        raise ValueError(f"{path}: no macro {macro} with a SIZE")
    for name, pin in pins.items():
        if not pin["shapes"] or pin["direction"] is None or pin["use"] is None:
            raise ValueError(f"{path}: pin {name} lacks shapes, direction or use")
    return size, pins


def read_def_parts(path):
    """The macros of COMPONENTS (every master not of the standard cells) and
    each signal pin's shape, absolute, from a routed DEF."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or int(units.group(1)) != DBU:
        raise ValueError(f"{path}: units are not {DBU} a micron")
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS")
    macros = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unread component {entry.strip()[:80]}")
        if words[2].startswith("sg13g2_"):
            continue
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise ValueError(f"{path}: macro {words[1]} is not placed")
        macros.append((words[1], words[2], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS")
    shapes = {}
    for entry in section.group(1).split(";"):
        if "USE POWER" in entry or "USE GROUND" in entry or not entry.strip():
            continue
        name = re.match(r"\s*- (\S+) ", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", entry)
        if not name or len(layers) != 1 or len(place) != 1:
            raise ValueError(f"{path}: pin entry not of one shape placed N: {entry.strip()[:80]}")
        layer, x0, y0, x1, y1 = layers[0]
        cx, cy = (int(value) for value in place[0])
        shapes[name.group(1)] = (layer, int(x0) + cx, int(y0) + cy, int(x1) + cx, int(y1) + cy)
    return sorted(macros), shapes


def write_def(out, macro, size, pins, macros, source, digest):
    lines = [
        f"# Pin table of {macro}, generated by flow/lib/pin_def.py; do not edit.",
        f"# Source: {source}",
        f"# LEF and DEF sha256 {digest}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {macro} ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {size[0]} {size[1]} ) ;",
        f"COMPONENTS {len(macros)} ;",
    ]
    for name, master, status, x, y, orient in macros:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name in sorted(pins):
        pin = pins[name]
        supply = pin["use"] in ("POWER", "GROUND")
        head = f"    - {name} + NET {name}"
        if supply:
            head += " + SPECIAL"
        lines.append(f"{head} + DIRECTION {pin['direction']} + USE {pin['use']}")
        lines.append("      + PORT")
        if len(pin["shapes"]) == 1:
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
            if (x0 + x1) % 2 or (y0 + y1) % 2:
                raise ValueError(f"pin {name} has no centre on the grid")
            lines.append(f"        + LAYER {layer} ( {x0 - cx} {y0 - cy} ) ( {x1 - cx} {y1 - cy} )")
            lines.append(f"        + PLACED ( {cx} {cy} ) N ;")
        else:
            for layer, x0, y0, x1, y1 in sorted(pin["shapes"]):
                lines.append(f"        + LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} )")
            lines.append("        + PLACED ( 0 0 ) N ;")
    lines += ["END PINS", "END DESIGN", ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("macro")
    parser.add_argument("out")
    parser.add_argument("--source", required=True, help="where the LEF came from, for the header")
    args = parser.parse_args()
    digest = " ".join(hashlib.sha256(open(path, "rb").read()).hexdigest() for path in (args.lef, args.def_file))
    size, pins = read_lef(args.lef, args.macro)
    macros, def_shapes = read_def_parts(args.def_file)
    lef_shapes = {name: pin["shapes"][0] for name, pin in pins.items()
                  if pin["use"] not in ("POWER", "GROUND") and len(pin["shapes"]) == 1}
    signal = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(lef_shapes) != signal:
        raise ValueError("a signal pin of the LEF has several shapes")
    if def_shapes != lef_shapes:
        differ = sorted(set(def_shapes) ^ set(lef_shapes) | {name for name in set(def_shapes) & set(lef_shapes)
                                                              if def_shapes[name] != lef_shapes[name]})
        raise ValueError(f"the DEF's pins differ from the LEF's: {differ[:5]}")
    write_def(args.out, args.macro, size, pins, macros, args.source, digest)
    signal = len(signal)
    print(f"{args.out}: {len(pins)} pins ({signal} signal), {len(macros)} macros, die {size[0] / DBU} x {size[1] / DBU} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
