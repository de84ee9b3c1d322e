#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="report.json of release 1.0's whole run of the top")
    parser.add_argument("eco", help="report.json of the ECO's whole run of the top")
    parser.add_argument("files", nargs="+", help="files that both runs must have judged with the same content")
    args = parser.parse_args()

    reports = {}
    for name in ("released", "eco"):
        path = getattr(args, name)
        try:
            with open(path) as handle:
                reports[name] = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f"top after the ECO: FAIL, {path}: {error}")

    misses = []
    if reports["eco"].get("verdict") != "PASS":
        misses.append(f"the ECO's run says {reports['eco'].get('verdict')}")
    for path in args.files:
        released = reports["released"].get("inputs", {}).get(path)
        eco = reports["eco"].get("inputs", {}).get(path)
        if released is None or eco is None:
            misses.append(f"{path} is not among the inputs of both runs")
        elif released != eco:
            misses.append(f"{path} differs from the one that release 1.0's run judged")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"top after the ECO: FAIL, {len(misses)} misses")
        return 1
    print(f"top after the ECO: {', '.join(args.files)} as release 1.0's run judged them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
