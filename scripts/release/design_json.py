#!/usr/bin/env python3
"""Design description of a copy of the sources, from the copy's own.

Usage: design_json.py COPY_JSON PREFIX OUT [RUN...]

Every source, bench, include, data and model path of COPY_JSON (a design
description of the copy, whose paths count from the copy's root) is
given PREFIX, the copy's folder from the project's root, so that sign-off,
which reads paths from the project's root, finds the copied files. The
specification stays the project's own. OUT is generated: it is not committed.
With RUNs, the bench's runs are those alone (+test=RUN), which must be runs
of COPY_JSON or sub-cases that the bench runs alone.
"""
import json
import os
import sys


def prefixed(prefix, path):
    return os.path.join(prefix, path)


def main():
    source, prefix, out = sys.argv[1:4]
    runs = sys.argv[4:]
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [prefixed(prefix, path) for path in design["files"]]
    design["inc"] = [prefixed(prefix, path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(prefix, path) for path in bench.get(key, [])]
    design["model"] = prefixed(prefix, design["model"])
    if runs:
        bench["plusargs"] = [f"+test={run}" for run in runs]
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit(f"design_json: {path} does not exist")
    with open(out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(out + ".new", out)


if __name__ == "__main__":
    main()
