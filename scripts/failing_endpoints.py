#!/usr/bin/env python3
"""Sort the setup endpoints that scripts/failing_endpoints.tcl listed by unit,
by register and by start pin, for the run records."""
import argparse
import collections
import re
import sys


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)[./]", name)
    return match.group(1) if match else "top"


def group_of(name):
    """A register or port name without bit indices, pin or flop suffix."""
    name = name.split("/")[0]
    name = re.sub(r"\$_[A-Z_]+_?$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--top", type=int, default=8, help="groups shown for each unit")
    args = parser.parse_args()
    header = None
    rows = []
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{args.table}:{number}: cannot read: {line!r}")
            rows.append((fields[0], fields[1], float(fields[2])))
    if header is None:
        sys.exit(f"{args.table}: no header line")
    print(header)
    print(f"endpoints under the threshold: {len(rows)}")
    if not rows:
        return
    print(f"worst {min(r[2] for r in rows):.1f} ps")
    by_unit = collections.defaultdict(list)
    for row in rows:
        by_unit[unit_of(row[0])].append(row)
    print()
    print(f"{'unit':16s} {'endpoints':>9s} {'worst ps':>9s}  registers (endpoints, worst ps)")
    for unit, unit_rows in sorted(by_unit.items(), key=lambda item: -len(item[1])):
        groups = collections.defaultdict(list)
        for row in unit_rows:
            groups[group_of(row[0])].append(row[2])
        shown = sorted(groups.items(), key=lambda item: -len(item[1]))[: args.top]
        text = ", ".join(f"{g} ({len(s)}, {min(s):.1f})" for g, s in shown)
        if len(groups) > args.top:
            text += f", {len(groups) - args.top} more"
        print(f"{unit:16s} {len(unit_rows):9d} {min(r[2] for r in unit_rows):9.1f}  {text}")
    starts = collections.defaultdict(list)
    for row in rows:
        starts[group_of(row[1])].append(row[2])
    print()
    print(f"{'start pin or register':60s} {'endpoints':>9s} {'worst ps':>9s}")
    for start, slacks in sorted(starts.items(), key=lambda item: min(item[1]))[: 4 * args.top]:
        print(f"{start:60s} {len(slacks):9d} {min(slacks):9.1f}")
    if len(starts) > 4 * args.top:
        print(f"{len(starts) - 4 * args.top} more start groups")


if __name__ == "__main__":
    main()
