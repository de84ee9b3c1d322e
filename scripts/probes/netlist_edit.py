#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)[ \t]*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", required=True, help="regular expression for the cells taken")
    parser.add_argument("--pin", help="only cells with this pin")
    parser.add_argument("--index", type=int, default=0, help="which of the cells taken, in file order")
    parser.add_argument("--tie", help="connect --pin to this constant")
    parser.add_argument("--master", help="give the cell this master")
    parser.add_argument("--record", help="file that takes the name of the changed cell")
    args = parser.parse_args()
    if args.tie is not None and not args.pin:
        parser.error("--tie needs --pin")

    with open(args.source) as handle:
        text = handle.read()
    taken = []
    for match in INSTANCE.finditer(text):
        if not re.fullmatch(args.cell, match.group(1)):
            continue
        if args.pin and not re.search(r"\." + args.pin + r"\(", match.group(3)):
            continue
        taken.append(match)
    if len(taken) <= args.index:
        sys.exit(f"{args.source}: {len(taken)} cells of {args.cell}, none at index {args.index}")
    match = taken[args.index]
    master, name, pins = match.group(1), match.group(2).strip(), match.group(3)

    if args.tie is not None:
        pins, count = re.subn(r"(\." + args.pin + r"\()[^()]*(\))", r"\g<1>" + args.tie + r"\2", pins)
        if count != 1:
            sys.exit(f"{name}: pin {args.pin} found {count} times")
    if args.master:
        master = args.master
    statement = f"{master} {match.group(2)}({pins});"
    start = match.start(1)
    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    with open(args.target, "w") as handle:
        handle.write(text[:start] + statement + text[match.end():])
    if args.record:
        with open(args.record, "w") as handle:
            handle.write(name + "\n")
    change = f"{args.pin} tied to {args.tie}" if args.tie is not None else f"{match.group(1)} made {master}"
    print(f"{args.target}: {name} {change}")


if __name__ == "__main__":
    main()
