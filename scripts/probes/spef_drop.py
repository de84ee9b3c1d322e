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
    args = parser.parse_args()

    wanted = spef_name(args.net)
    index = None
    in_net = False
    dropped = 0
    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    with open(args.source) as source, open(args.target, "w") as target:
        section = ""
        for line in source:
            if line.startswith("*"):
                word = line.split()[0]
                if word in ("*NAME_MAP", "*D_NET"):
                    section = word
            if section == "*NAME_MAP" and index is None:
                fields = line.split()
                if len(fields) == 2 and fields[1] in (wanted, args.net):
                    index = fields[0]
            if section == "*D_NET" and line.startswith("*D_NET"):
                in_net = line.split()[1] in (index, wanted, args.net)
                if in_net:
                    dropped += 1
            if in_net:
                if line.startswith("*END"):
                    in_net = False
                    section = ""
                continue
            target.write(line)
    if dropped != 1:
        sys.exit(f"{args.source}: {dropped} nets named {args.net}, not 1")
    print(f"{args.target}: net {args.net} left out")


if __name__ == "__main__":
    main()
