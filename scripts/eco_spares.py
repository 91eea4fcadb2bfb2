import argparse
import collections
import math
import re
import sys
import tomllib

from netlist import Netlist, NetlistError

parser = argparse.ArgumentParser(description="spare cells and nets that an edit list takes, against its budget")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base layout")
parser.add_argument("--netlist", required=True, help="routed netlist of the base layout")
parser.add_argument("--edits", required=True)
parser.add_argument("--registers", required=True, help="pattern of the registers that the edit serves")
parser.add_argument("--reach", type=float, required=True, help="um from those registers to a group's centre")
parser.add_argument("--budget", type=int, help="most spare logic gates")
parser.add_argument("--config", nargs="*", default=[], help="sign-off configurations whose nets_rerouted goal must be the count")
parser.add_argument("--rst", help="the tables in reStructuredText")
args = parser.parse_args()

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print("eco spares FAIL: %s" % message)
    sys.exit(1)


# BASE LAYOUT
cells = {}
try:
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000.0,
                                                            int(match.group(4)) / 1000.0)
    base = Netlist(args.netlist)
except (OSError, NetlistError) as error:
    fail(str(error))
if not cells:
    fail("%s holds no components" % args.def_file)

targets = [place for name, place in cells.items() if re.search(args.registers, name)]
if not targets:
    fail("no register matches %s" % args.registers)
left = min(p[1] for p in targets)
right = max(p[1] for p in targets)
bottom = min(p[2] for p in targets)
top = max(p[2] for p in targets)

groups = collections.defaultdict(dict)
for name, (master, x, y) in cells.items():
    match = SPARE.match(name)
    if match:
        groups[int(match.group(1))][name] = (match.group(2), master, x, y)


def centre(members):
    return (sum(m[2] for m in members.values()) / len(members), sum(m[3] for m in members.values()) / len(members))


def distance(point):
    dx = max(left - point[0], 0.0, point[0] - right)
    dy = max(bottom - point[1], 0.0, point[1] - top)
    return math.hypot(dx, dy)


def flavour(master):
    return FLAVOURS.get(master.rsplit("_", 1)[-1], master.rsplit("_", 1)[-1])


# EDIT LIST
used = {}
nets = set()
created = set()
known_nets = set()
for cell, pins in base.instances.values():
    for bits in pins.values():
        known_nets.update(bits)
for number, line in enumerate(open(args.edits), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    words = line.split()
    if len(words) != 3:
        fail("%s:%d: cannot read %r" % (args.edits, number, line))
    name, pin, net = words
    if name not in base.instances:
        fail("%s:%d: no instance %s" % (args.edits, number, name))
    old = base.instances[name][1].get(pin, [])
    if old:
        nets.add(old[0])
    nets.add(net)
    if net not in known_nets:
        created.add(net)
    match = SPARE.match(name)
    if match:
        if match.group(2) in ("flop", "tie"):
            fail("%s is not a spare logic gate" % name)
        used[name] = int(match.group(1))

problems = []
by_group = collections.defaultdict(list)
for name, group in used.items():
    kind, master, x, y = groups[group][name]
    by_group[group].append((kind, flavour(master)))
for group in by_group:
    reach = distance(centre(groups[group]))
    if reach > args.reach:
        problems.append("group %03d lies %.1f um from the registers, over %.0f um" % (group, reach, args.reach))
if args.budget is not None and len(used) > args.budget:
    problems.append("%d spare logic gates used, over the budget of %d" % (len(used), args.budget))
for path in args.config:
    try:
        config = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))
    goals = [g.get("max") for g in config.get("goal", []) if g.get("figure") == "nets_rerouted"]
    if goals != [len(nets)]:
        problems.append("%s: nets_rerouted goal %s, the edit list changes %d nets" % (path, goals, len(nets)))

# TABLES
print("spare cells used by group (registers at x %.1f to %.1f um, y %.1f to %.1f um)" % (left, right, bottom, top))
rows = []
for group in sorted(by_group):
    x, y = centre(groups[group])
    kinds = collections.Counter(kind for kind, _ in by_group[group])
    rows.append(("%03d" % group, "%.1f, %.1f" % (x, y), "%.1f" % distance((x, y)), by_group[group][0][1],
                 " ".join("%s %d" % item for item in sorted(kinds.items())), str(len(by_group[group]))))
for row in rows:
    print("  group %s at (%s) um, %s um away, %s: %s (%s)" % row)
totals = collections.Counter((kind, vt) for group in by_group.values() for kind, vt in group)
print("by kind and threshold voltage: " + ", ".join("%s %s %d" % (k, v, n) for (k, v), n in sorted(totals.items())))

print("spare logic gates left in the groups within %.0f um:" % args.reach)
near_left = collections.Counter()
near_groups = 0
for group, members in sorted(groups.items()):
    if distance(centre(members)) > args.reach:
        continue
    near_groups += 1
    for name, (kind, master, x, y) in members.items():
        if kind not in ("flop", "tie") and name not in used:
            near_left[(kind, flavour(master))] += 1
print("  %d groups, %d gates: %s" % (near_groups, sum(near_left.values()),
                                     ", ".join("%s %s %d" % (k, v, n) for (k, v), n in sorted(near_left.items()))))
print("nets changed: %d (%d new, %d of the base)" % (len(nets), len(created), len(nets) - len(created)))
print("  of the base: " + " ".join(sorted(nets - created)))

if args.rst:
    with open(args.rst, "w") as out:
        out.write(".. Generated by scripts/eco_spares.py.\n\n")
        widths = [6, 14, 10, 6, 40, 5]
        rule = " ".join("=" * w for w in widths)
        out.write(rule + "\n")
        out.write(" ".join(h.ljust(w) for h, w in zip(("Group", "Centre (um)", "Away (um)", "Vt", "Cells used", "Count"), widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write(" ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")

for problem in problems:
    print("eco spares FAIL: %s" % problem)
if problems:
    sys.exit(1)
print("eco spares PASS: %d spare logic gates from %d groups%s, %d nets changed"
      % (len(used), len(by_group), "" if args.budget is None else " against %d" % args.budget, len(nets)))
