#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from netlist import Netlist, NetlistError, read_lef_directions, table_lines

STAGES = ("place", "cts", "route", "final")
LOG_NAMES = ("place/place.log", "cts/cts.log", "route/route.log", "final/eco.log")
HOLD_CELL = re.compile(r"^HB[1-4]xp67_ASAP7_75t_(R|L|SL)$")
PASSING = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDFH|DFF)\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram")
INSERTED = re.compile(r"^\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$")
CLASSES = ("scan input", "scan enable", "D", "macro", "other logic")
SCAN_LOADS = {"scan input", "scan enable"}

# A log counts as complete only with a line of this kind: the placement
# summary, a hold repair in the tree and routing stages, and in the final
# stage either a hold repair or the line of a skipped ECO round.
COMPLETE = {"place": r"^worst slack max ", "cts": r"RSZ-003[23]\]", "route": r"RSZ-003[23]\]",
            "final": r"RSZ-003[23]\]|^eco round skipped"}

parser = argparse.ArgumentParser(description="hold-buffer cells of a final netlist by final load and by flow step")
parser.add_argument("flow", nargs="?", help="flow folder with the place, cts, route and final stages")
parser.add_argument("--netlists", nargs=4, metavar="V", help="netlists of place, cts, route and final")
parser.add_argument("--logs", nargs=4, metavar="LOG", help="logs of place, cts, route and final")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--rst", help="the same tables in reStructuredText")
parser.add_argument("--scan-limit", type=int, metavar="CELLS",
                    help="fail when more HB cells than this lie on scan paths")
arguments = parser.parse_args()


def fail(message):
    sys.exit("hold buffers FAIL: %s" % message)


if not arguments.flow and not (arguments.netlists and arguments.logs):
    parser.error("give a flow folder or both --netlists and --logs")
netlists = arguments.netlists or [os.path.join(arguments.flow, stage, stage + ".v") for stage in STAGES]
logs = arguments.logs or [os.path.join(arguments.flow, name) for name in LOG_NAMES]

# RESIZER LOGS
logged = {}
for stage, path in zip(STAGES, logs):
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except OSError as error:
        fail(error)
    logged[stage] = 0
    for number, line in enumerate(lines, 1):
        if "RSZ-0032" in line or "hold buffers" in line:
            match = INSERTED.match(line)
            if not match:
                fail("%s line %d: cannot read %r" % (path, number, line))
            logged[stage] += int(match.group(1))
    if not any(re.search(COMPLETE[stage], line) for line in lines):
        fail("%s holds no line matching %r, so it is not a complete %s log" % (path, COMPLETE[stage], stage))

# STAGE NETLISTS
masters = {}
try:
    for stage, path in zip(STAGES[:-1], netlists[:-1]):
        masters[stage] = {name: cell for name, (cell, _) in Netlist(path).instances.items()}
    design = Netlist(netlists[-1])
except (OSError, NetlistError) as error:
    fail(error)
masters["final"] = {name: cell for name, (cell, _) in design.instances.items()}
try:
    directions = read_lef_directions(arguments.lef)
except OSError as error:
    fail(error)

# FINAL CONNECTIONS
root = design.root_of()
loads, outputs = defaultdict(list), {}
for name, (cell, pins) in design.instances.items():
    if cell not in directions:
        fail("no LEF view of %s (%s)" % (cell, name))
    for pin, bits in pins.items():
        direction = directions[cell].get(pin)
        for bit in bits:
            if direction == "input":
                loads[root(bit)].append((name, pin))
            elif direction == "output":
                outputs[name] = root(bit)
port_nets = {root(bit) for bit, direction in design.directions.items() if direction == "output"}


def load_class(cell, pin):
    if SCAN_FLOP.match(cell) and pin in ("SI", "SE"):
        return "scan input" if pin == "SI" else "scan enable"
    if FLOP.match(cell) and pin == "D":
        return "D"
    return "macro" if MACRO.match(cell) else "other logic"


def final_loads(start):
    """Classes of the pins reached through buffers, inverters and HB cells, and the cells passed."""
    classes, passed, seen = set(), {start}, set()
    pending = [outputs.get(start)]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in port_nets:
            classes.add("other logic")
        for name, pin in loads.get(net, ()):
            cell = design.instances[name][0]
            if PASSING.match(cell):
                passed.add(name)
                pending.append(outputs.get(name))
            else:
                classes.add(load_class(cell, pin))
    return classes, passed


def family(cell):
    match = re.match(r"^(HB[1-4]|BUF|INV)", cell)
    return match.group(1) if match else cell.split("_")[0]


def prefix(name):
    match = re.match(r"^([a-z][a-z_]*?)_?\d+$", name)
    return match.group(1) if match else "synthesis"


# CLASSIFICATION
hold_cells = sorted(name for name, (cell, _) in design.instances.items() if HOLD_CELL.match(cell))
by_class, on_paths, mixes = Counter(), defaultdict(set), Counter()
steps, first_seen, hold_named, hold_any = Counter(), Counter(), Counter(), Counter()
unsorted, on_scan = [], 0
for name in hold_cells:
    classes, passed = final_loads(name)
    stage = next((stage for stage in STAGES if name in masters[stage]), None)
    if not classes or stage is None:
        unsorted.append(name)
        continue
    on_scan += bool(classes & SCAN_LOADS)
    kind = classes.pop() if len(classes) == 1 else "mixed"
    by_class[kind] += 1
    on_paths[kind] |= passed
    if kind == "mixed":
        mixes[" + ".join(item for item in CLASSES if item in classes)] += 1
    steps[stage, prefix(name), family(masters[stage][name]), family(masters["final"][name])] += 1
    first_seen[stage] += 1
    hold_named[stage] += prefix(name) == "hold"
for name in masters["final"]:
    if prefix(name) == "hold":
        hold_any[next(stage for stage in STAGES if name in masters[stage])] += 1
if unsorted:
    fail("%d HB cells fall in no row, first %s" % (len(unsorted), " ".join(unsorted[:5])))

# TABLES
total = len(hold_cells)
load_rows = [(kind, by_class[kind], "%.1f%%" % (100.0 * by_class[kind] / total), len(on_paths[kind]))
             for kind in CLASSES + ("mixed",)] + [("all", total, "100.0%", len(set().union(*on_paths.values())))]
mix_rows = [(mix, count) for mix, count in mixes.most_common()] or [("none", 0)]
step_rows = [(stage, name, first, final, count) for (stage, name, first, final), count
             in sorted(steps.items(), key=lambda item: (STAGES.index(item[0][0]), -item[1]))]
log_rows = [(stage, first_seen[stage], hold_named[stage], hold_any[stage], logged[stage],
             first_seen[stage] - logged[stage]) for stage in STAGES]
log_rows.append(("all",) + tuple(sum(row[column] for row in log_rows) for column in range(1, 6)))
tables = [
    ("HB cells of %s by final load" % netlists[-1], ("Final load", "HB cells", "Share", "Cells on the paths"),
     load_rows),
    ("HB cells with mixed loads", ("Loads", "HB cells"), mix_rows),
    ("HB cells by step", ("First stage", "Name", "First master", "Final master", "HB cells"), step_rows),
    ("HB cells against the resizer's count of inserted hold buffers",
     ("Stage", "HB first seen", "HB named hold", "Any named hold", "Logged", "HB minus logged"), log_rows),
]


print("\n".join(sum((table_lines(*table, rst=False) for table in tables), [])))
if arguments.rst:
    with open(arguments.rst, "w") as out:
        header = [".. Generated by scripts/hold_buffers.py from %s. Do not edit." % netlists[-1], ""]
        out.write("\n".join(header + sum((table_lines(*table, rst=True) for table in tables), [])))

# SCAN PATHS
# A mixed cell counts as soon as one of its loads is SI or SE, as in the
# accounting of release 1.3 that the limit comes from.
if arguments.scan_limit is None:
    print("%d HB cells on scan paths" % on_scan)
elif on_scan > arguments.scan_limit:
    sys.stdout.flush()
    fail("%d HB cells on scan paths, over the limit of %d" % (on_scan, arguments.scan_limit))
else:
    print("hold buffers PASS: %d HB cells on scan paths, limit %d" % (on_scan, arguments.scan_limit))
