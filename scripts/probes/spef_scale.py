#!/usr/bin/env python3
import argparse
import os
import re
import sys


def spef_name(name):
    return re.sub(r"([.\[\]/$])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("net", help="the net's name in the netlist")
    parser.add_argument("factor", type=float, help="applied to every resistance of the net")
    args = parser.parse_args()

    wanted = spef_name(args.net)
    index = None
    in_net = False
    changed = 0
    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    with open(args.source) as source, open(args.target, "w") as target:
        section = ""
        for line in source:
            if line.startswith("*"):
                word = line.split()[0]
                if word in ("*NAME_MAP", "*CONN", "*CAP", "*RES", "*END") or word == "*D_NET":
                    section = word
            if section == "*NAME_MAP" and index is None:
                fields = line.split()
                if len(fields) == 2 and fields[1] in (wanted, args.net):
                    index = fields[0]
            if section == "*D_NET":
                fields = line.split()
                in_net = fields[1] in (index, wanted, args.net)
            elif section == "*END":
                in_net = False
            elif section == "*RES" and in_net and not line.startswith("*"):
                fields = line.split()
                if len(fields) == 4:
                    fields[3] = f"{float(fields[3]) * args.factor:g}"
                    line = " ".join(fields) + "\n"
                    changed += 1
            target.write(line)
    if changed == 0:
        sys.exit(f"{args.source}: no resistance of net {args.net}")
    print(f"{args.target}: {changed} resistances of {args.net} scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
