#!/usr/bin/env python3
"""Compares the pins of two LEF views of one macro: names, directions, uses,
layers and shapes. Their antenna values, which follow the routing inside,
are counted apart and fail nothing. Obstructions, the size and the rest of
the file are left out. Exit 0 when every pin is the same, 1 with a line for
each difference.

usage: lef_pins.py OLD.lef NEW.lef
"""
import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        found[name] = ([line for line in lines if not line.startswith("ANTENNA")],
                       [line for line in lines if line.startswith("ANTENNA")])
    if not found:
        sys.exit(f"lef_pins: no pin in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = pins(sys.argv[1]), pins(sys.argv[2])
    status = 0
    antenna = 0
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            print(f"pin {name}: only in {'the new' if name in new else 'the old'} view")
            status = 1
        elif old[name][0] != new[name][0]:
            print(f"pin {name}: differs")
            status = 1
        elif old[name][1] != new[name][1]:
            antenna += 1
    print(f"lef pins: {len(new)} pins in the new view, {'all' if status == 0 else 'not all'} as in the old; "
          f"antenna values differ at {antenna}")
    return status


if __name__ == "__main__":
    sys.exit(main())
