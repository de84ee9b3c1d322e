#!/usr/bin/env python3
"""Compares two hand-off manifests written by flow/handoff/manifest.py.

Usage: compare_manifests.py RELEASED ECO

Prints one line a file: unchanged (same sha256), changed (with both sizes),
or present in one manifest alone, and a count of each. Exits 1 when either
manifest is missing, holds a line that is not a manifest row, or lists no
file; the comparison itself passes or fails nothing.
"""
import sys


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"manifests: {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or len(fields[1]) != 64:
            sys.exit(f"manifests: {path}:{number}: not a manifest row: {line[:80]}")
        rows[fields[2]] = (int(fields[0]), fields[1])
    if not rows:
        sys.exit(f"manifests: {path} lists no file")
    return rows, [line for line in lines if line.startswith("# written")]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    (old, old_head), (new, new_head) = read(sys.argv[1]), read(sys.argv[2])
    print(f"released: {sys.argv[1]} {' '.join(old_head)}")
    print(f"ECO:      {sys.argv[2]} {' '.join(new_head)}")
    counts = {"unchanged": 0, "changed": 0, "released only": 0, "ECO only": 0}
    for name in sorted(set(old) | set(new)):
        if name not in new:
            state = "released only"
            detail = f"{old[name][0]:,} bytes"
        elif name not in old:
            state = "ECO only"
            detail = f"{new[name][0]:,} bytes"
        elif old[name][1] == new[name][1]:
            state = "unchanged"
            detail = f"{old[name][0]:,} bytes"
        else:
            state = "changed"
            detail = f"{old[name][0]:,} -> {new[name][0]:,} bytes"
        counts[state] += 1
        print(f"{state:14} {name:32} {detail}")
    print("; ".join(f"{count} {state}" for state, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
