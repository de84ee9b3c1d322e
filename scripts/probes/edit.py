#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pattern", help="regular expression, multi-line")
    parser.add_argument("replacement")
    parser.add_argument("--count", type=int, default=1, help="matches that must be found")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    pattern = re.compile(args.pattern, flags=re.M)
    found = len(pattern.findall(text))
    # A probe on an unchanged copy proves nothing, so a pattern that the
    # source no longer holds stops the probe here.
    if found != args.count:
        sys.exit(f"{args.source}: {found} matches of {args.pattern!r}, not {args.count}")
    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    with open(args.target, "w") as handle:
        handle.write(pattern.sub(args.replacement, text))
    print(f"{args.target}: {found} change{'s' if found > 1 else ''} of {args.source}")


if __name__ == "__main__":
    main()
