#!/usr/bin/env python3
"""Planned size of an ECO, from the synthesis of release 1.0 and of the patch.

Reads the cell report of release 1.0's synthesis and of the patched RTL's
(same script and settings), takes the difference in cells of one module (the
top, for the flat netlists), and checks that the goal on cells_added in the
ECO's sign-off configuration is the given factor times that difference,
rounded down. Fails on a missing file, module or goal, a count that does not
grow, or a goal that differs. With --no-goal it prints the difference only.
"""
import argparse
import math
import re
import sys
import tomllib

SECTION = re.compile(r"^=== (\S+) ===$")
CELLS = re.compile(r"^\s*(\d+)\s+[\d.]+\s+cells$")


def unit_cells(path, unit):
    """Cells of one module in a synthesis cell report."""
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                current = match.group(1)
                continue
            match = CELLS.match(line)
            if match and current == unit:
                return int(match.group(1))
    raise SystemExit(f"eco plan FAIL: no cell count of {unit} in {path}")


def goal(path, figure):
    with open(path, "rb") as config:
        data = tomllib.load(config)
    for entry in data.get("goal", []):
        if entry.get("figure") == figure:
            return entry["max"]
    raise SystemExit(f"eco plan FAIL: no goal on {figure} in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--before", required=True, help="cell report of release 1.0")
    parser.add_argument("--after", required=True, help="cell report of the patched RTL")
    parser.add_argument("--config", help="the ECO's sign-off configuration")
    parser.add_argument("--no-goal", action="store_true", help="print the difference only")
    parser.add_argument("--factor", type=float, default=1.5)
    args = parser.parse_args()

    before = unit_cells(args.before, args.unit)
    after = unit_cells(args.after, args.unit)
    planned = after - before
    print(f"eco plan {args.unit}: {before} cells in release 1.0, {after} patched, "
          f"planned change {planned} cells")
    if planned <= 0:
        print(f"eco plan FAIL: the patched {args.unit} is not larger")
        return 1
    if args.no_goal:
        return 0
    if not args.config:
        print("eco plan FAIL: no configuration given")
        return 1
    expected = math.floor(args.factor * planned)
    found = goal(args.config, "cells_added")
    if found != expected:
        print(f"eco plan FAIL: cells_added goal {found} in {args.config}, "
              f"{args.factor} x {planned} gives {expected}")
        return 1
    print(f"eco plan PASS: cells_added goal {found} = {args.factor} x {planned}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
