#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# CLASSES
# The clock tree is the tree builder's buffers and the clock gates. Repair
# buffers and the rest of the logic count as combinational.
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
TREE_NAME = re.compile(r"^clkbuf_")
NO_POWER = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# CHANGES OF RELEASE 1.3
# Each group holds the registers that one change adds or touches.
CHANGES = [
    ("packet ports", re.compile(r"^u_control\.(port_|skid_|queue_|in_(ready|valid|data|last|slot)[\[$]"
                                r"|out_(valid|data|last|loaded)[\[$]|done_pushed|report_pushed)")),
    ("output register", re.compile(r"^u_combiner\.out_(valid|[iq])[\[$]")),
]
CLASSES = ["macros, fixed", "macros, Liberty", "flip-flops", "clock tree", "combinational"]


def cell_class(name, cell):
    if MACRO.match(cell):
        return "macros, Liberty"
    if GATE.match(cell) or TREE_NAME.match(name):
        return "clock tree"
    if FLOP.match(cell):
        return "flip-flops"
    return "combinational"


def read_table(path, macro_mw):
    classes = dict.fromkeys(CLASSES, 0.0)
    changes = {label: 0.0 for label, _ in CHANGES}
    counts = {"macros": 0, "gates": 0, "flops": 0, "cells": 0}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit("power_split: %s" % error)
    with stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit("power_split: %s has no table header" % path)
        total_column = header.index("total_w")
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                sys.exit("power_split: %s line %d has %d fields, not %d" % (path, number, len(row), len(header)))
            name, cell = row[0].replace("\\", ""), row[1]
            try:
                power = float(row[total_column]) * 1e3
            except ValueError:
                sys.exit("power_split: %s line %d: no power figure" % (path, number))
            if NO_POWER.match(cell):
                continue
            kind = cell_class(name, cell)
            classes[kind] += power
            counts["cells"] += 1
            if kind == "macros, Liberty":
                counts["macros"] += 1
            if GATE.match(cell):
                counts["gates"] += 1
            if kind == "flip-flops":
                counts["flops"] += 1
            for label, pattern in CHANGES:
                if pattern.match(name):
                    changes[label] += power
    if counts["macros"] == 0:
        sys.exit("power_split: no macro in %s" % path)
    classes["macros, fixed"] = macro_mw * counts["macros"]
    return classes, changes, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed power of each macro, mW")
    parser.add_argument("--label", action="append", required=True, help="name of each table's column")
    parser.add_argument("tables", nargs="+", help="instance power tables (instance, cell, ..., total_w)")
    args = parser.parse_args()
    if len(args.label) != len(args.tables):
        sys.exit("power_split: one --label for each table")

    results = [read_table(path, args.macro_mw) for path in args.tables]
    width = max(10, *(len(label) for label in args.label))
    head = "%-16s" % "class" + "".join("%*s" % (width + 2, label) for label in args.label)
    if len(results) == 2:
        head += "%*s" % (width + 2, "change")
    print(head)

    def line(name, values):
        text = "%-16s" % name + "".join("%*.2f" % (width + 2, value) for value in values)
        if len(values) == 2:
            text += "%*.2f" % (width + 2, values[1] - values[0])
        print(text)

    for name in CLASSES:
        line(name, [classes[name] for classes, _, _ in results])
    line("total", [sum(classes.values()) for classes, _, _ in results])
    print()
    print("%-16s" % "registers and gates of each change")
    for label, _ in CHANGES:
        line(label, [changes[label] for _, changes, _ in results])
    print()
    for key in ("cells", "flops", "gates", "macros"):
        print("%-16s" % key + "".join("%*d" % (width + 2, counts[key]) for _, _, counts in results))


if __name__ == "__main__":
    main()
