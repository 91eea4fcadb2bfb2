#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_g(\d{3})_(nand2|nor2|inv|aoi22|oai22|xor2|buf|flop|tie)_([01])$")
GROUP = {"nand2": 2, "nor2": 2, "inv": 2, "aoi22": 1, "oai22": 1, "xor2": 1, "buf": 1, "flop": 1, "tie": 1}
MASTERS = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2",
           "buf": "BUF", "flop": ("SDFH", "DFF"), "tie": ("TIEHI", "TIELO")}
REGISTER = re.compile(r"^(SDFH|DFF)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
TURNED = ("E", "W", "FE", "FW")


class LayoutError(Exception):
    pass


def read_sizes(paths):
    """Width and height in um of every LEF macro."""
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Units, die box and (name, master, x, y, orientation) of every component, in DEF units."""
    units, die, components, statement = None, None, [], None
    with open(path) as source:
        for line in source:
            words = line.split()
            if statement is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[:1] == ["COMPONENTS"]:
                    statement = ""
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            fields, placed = statement.split(), PLACED.search(statement)
            if fields[0] != "-" or not placed:
                raise LayoutError("%s: cannot read component %r" % (path, statement.strip()[:80]))
            name = fields[1].replace("\\", "")
            components.append((name, fields[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
            statement = ""
        else:
            raise LayoutError("%s has no complete COMPONENTS section" % path)
    if not units or not die or len(die) < 4:
        raise LayoutError("%s gives no units or die area" % path)
    return units, die[:4], components


def centre(component, sizes, units):
    name, master, x, y, orientation = component
    if master not in sizes:
        raise LayoutError("no LEF size of %s (%s)" % (master, name))
    width, height = sizes[master]
    if orientation in TURNED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def spare_groups(components, sizes, units):
    """Spare cells by group number, and the problems found in their names, masters and flavours."""
    groups, problems = defaultdict(list), []
    for component in components:
        name, master = component[:2]
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            problems.append("%s is not named spare_gNNN_KIND_K" % name)
            continue
        kind = match.group(2)
        if not master.startswith(MASTERS[kind]):
            problems.append("%s is a %s" % (name, master))
        flavour = FLAVOUR.search(master)
        groups[match.group(1)].append((kind, name, master, flavour.group(1) if flavour else "none",
                                       centre(component, sizes, units)))
    for number, cells in sorted(groups.items()):
        kinds = Counter(cell[0] for cell in cells)
        if kinds != Counter(GROUP):
            missing = ", ".join("%s x%d" % (kind, GROUP[kind] - kinds[kind])
                                for kind in GROUP if kinds[kind] < GROUP[kind])
            problems.append("group g%s holds %d cells (missing %s)" % (number, len(cells), missing or "none"))
        flavours = {cell[3] for cell in cells if cell[0] != "tie"}
        if len(flavours) != 1 or not flavours <= {"L", "SL"}:
            problems.append("group g%s mixes or lacks flavours: %s" % (number, " ".join(sorted(flavours))))
        if any(cell[3] not in ("L", "SL") for cell in cells if cell[0] == "tie"):
            problems.append("group g%s has a tie cell of neither LVT nor SLVT" % number)
    return groups, problems


def group_centres(groups):
    return {number: (sum(cell[4][0] for cell in cells) / len(cells), sum(cell[4][1] for cell in cells) / len(cells))
            for number, cells in groups.items()}


def nearest(point, centres):
    """The two nearest groups as (distance, group), nearest first."""
    found = sorted((math.hypot(point[0] - x, point[1] - y), number) for number, (x, y) in centres.items())
    return found[:2]


def fail(message):
    sys.stdout.flush()
    sys.exit("reach FAIL: " + message)


def main():
    parser = argparse.ArgumentParser(description="spare groups of a placed DEF and the reach of every register")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=20.0, help="largest distance in um from a register to a group")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    # LAYOUT
    try:
        sizes = read_sizes(arguments.lef)
        units, die, components = read_components(arguments.def_file)
        groups, problems = spare_groups(components, sizes, units)
        registers = {component[0]: centre(component, sizes, units) for component in components
                     if REGISTER.match(component[1]) and not component[0].startswith("spare_")}
    except (OSError, ValueError, LayoutError) as error:
        fail("cannot read the layout: %s" % error)
    if not groups:
        fail("no spare group in %s" % arguments.def_file)
    if problems:
        fail("spare groups: %s (%d in all)" % ("; ".join(problems[:3]), len(problems)))

    # GROUPS
    cells = [cell for members in groups.values() for cell in members]
    area, flavours = Counter(), Counter()
    for members in groups.values():
        flavour = next(cell[3] for cell in members if cell[0] != "tie")
        area[flavour] += sum(sizes[cell[2]][0] * sizes[cell[2]][1] for cell in members)
        flavours[flavour] += 1
    ties = Counter(cell[3] for cell in cells if cell[0] == "tie")
    print("spare groups: %d, cells %d, area %.2f um2 in %s" % (len(groups), len(cells), sum(area.values()),
                                                              arguments.def_file))
    for flavour in sorted(flavours):
        print("  %-2s  %3d groups  %8.2f um2" % (flavour, flavours[flavour], area[flavour]))
    print("  tie cells: %s" % ", ".join("%d %s" % (count, flavour) for flavour, count in sorted(ties.items())))

    # REACH
    centres = group_centres(groups)
    reach = {name: nearest(point, centres)[0] for name, point in registers.items()}
    distances = sorted(distance for distance, _ in reach.values())
    if not distances:
        fail("no register in %s" % arguments.def_file)
    over = [name for name, (distance, _) in reach.items() if distance > arguments.limit]
    worst = sorted(reach, key=lambda name: -reach[name][0])
    percentile = distances[max(0, math.ceil(0.99 * len(distances)) - 1)]
    print("reach of %d registers: max %.1f um, 99th percentile %.1f um, mean %.1f um, %d over %.1f um"
          % (len(distances), distances[-1], percentile, sum(distances) / len(distances), len(over), arguments.limit))
    for name in worst[:arguments.worst]:
        x, y = registers[name]
        print("  %6.1f um  %s at (%.1f, %.1f) from g%s" % (reach[name][0], name, x, y, reach[name][1]))

    # REGIONS
    # The die is cut into thirds each way, south-west first.
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, rows = ("west", "centre", "east"), ("south", "middle", "north")

    def region(point):
        column = min(2, int(3 * (point[0] - die[0] / units) / width))
        row = min(2, int(3 * (point[1] - die[1] / units) / height))
        return "%s %s" % (rows[row], columns[column])

    by_region, registers_in, farthest = Counter(), Counter(), defaultdict(float)
    for point in centres.values():
        by_region[region(point)] += 1
    for name, point in registers.items():
        registers_in[region(point)] += 1
        farthest[region(point)] = max(farthest[region(point)], reach[name][0])
    print("region         groups  registers  worst reach")
    for row in rows:
        for column in columns:
            place = "%s %s" % (row, column)
            print("%-13s  %6d  %9d  %8.1f um" % (place, by_region[place], registers_in[place], farthest[place]))

    if over:
        fail("%d registers over the limit of %.1f um, worst %s at %.1f um from g%s"
             % (len(over), arguments.limit, worst[0], reach[worst[0]][0], reach[worst[0]][1]))
    print("reach PASS: %d registers within %.1f um of %d spare groups (worst %.1f um, %s)"
          % (len(distances), arguments.limit, len(groups), distances[-1], worst[0]))


if __name__ == "__main__":
    main()
