#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    sizes, classes, layers = {}, {}, []
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layers.append(words[1])
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, layers


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    points = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    numbers = [float(n) / dbu for n in re.findall(r"-?\d+", points)]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y = float(match.group(1)) / dbu, float(match.group(2)) / dbu
        count_x, step_x = int(match.group(4)), float(match.group(6)) / dbu
        rows.append((x, y, x + count_x * step_x))
    design["rows"] = rows

    components = []
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if place:
            components.append((name, master, float(place.group(2)) / dbu,
                               float(place.group(3)) / dbu, place.group(4)))
        else:
            components.append((name, master, None, None, None))
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        name = words[1].replace("\\", "")
        layer = re.search(r"LAYER\s+(\S+)", statement)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"USE\s+(\w+)", statement)
        pins.setdefault(name, []).append((
            layer.group(1) if layer else None,
            float(place.group(2)) / dbu if place else None,
            float(place.group(3)) / dbu if place else None,
            use.group(1) if use else "SIGNAL"))
    design["pins"] = pins

    wire_layers = set()
    for statement in statements(text, "NETS"):
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            wire_layers.add(match.group(1))
    design["wire_layers"] = wire_layers
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout whose cells stand where they were placed: utilization is printed, not judged")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, classes, layers = read_lefs(args.lef)
    design = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    results = []

    def report(name, ok, detail):
        results.append(ok)
        print("%-12s %s  %s" % (name, "PASS" if ok else "FAIL", detail))

    placed = [c for c in design["components"] if c[2] is not None]
    unplaced = len(design["components"]) - len(placed)

    def box(component):
        name, master, x, y, orient = component
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    macro_master = settings["macro_master"]
    tap_master = settings["tap_master"]
    macros = [c for c in placed if c[1] == macro_master]
    taps = [c for c in placed if c[1] == tap_master]
    fill = [c for c in placed if re.match(r"(FILLER|DECAP)", c[1])]
    cells = [c for c in placed if c[1] != macro_master and not re.match(r"(FILLER|DECAP)", c[1])]

    # UTILIZATION
    margin = float(settings["core_margin"])
    core_x0, core_y0, core_x1, core_y1 = die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells + macros)
    util = 100.0 * used / core_area
    target = float(settings["target_util"])
    tolerance = float(settings["util_tolerance"])
    if args.routed:
        report("utilization", unplaced == 0,
               "%.1f%% of %.0f um2 after the tree and repairs, judged at placement only, %d unplaced"
               % (util, core_area, unplaced))
    else:
        report("utilization", abs(util - target) <= tolerance and unplaced == 0,
               "%.1f%% of %.0f um2 (target %.1f +- %.1f), %d unplaced"
               % (util, core_area, target, tolerance, unplaced))

    # SPARES
    spares = [c for c in cells if re.match(r"spare_g\d+_", c[0])]
    spare_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in spares)
    groups = {re.match(r"spare_g(\d+)_", c[0]).group(1) for c in spares}
    report("spares", len(spares) > 0 and len(spares) == 12 * len(groups),
           "%d cells in %d groups, %.1f um2, %.2f points of the utilization"
           % (len(spares), len(groups), spare_area, 100.0 * spare_area / core_area))

    # MACROS
    problems = []
    if len(macros) != 16:
        problems.append("%d macros" % len(macros))
    middle = (die_x0 + die_x1) / 2
    height = sizes[macro_master][1]
    clusters = {"a": [], "b": []}
    for macro in macros:
        orient = ORIENT_NAMES.get(macro[4], macro[4])
        if orient not in ("R0", "MY"):
            problems.append("%s is %s" % (macro[0], orient))
        beam = re.search(r"buffer_?([ab])", macro[0], re.I)
        if not beam:
            problems.append("%s has no beam" % macro[0])
            continue
        clusters[beam.group(1).lower()].append(macro)
    for beam, members in clusters.items():
        if not members:
            continue
        west = all(box(m)[2] <= middle for m in members)
        east = all(box(m)[0] >= middle for m in members)
        if (beam == "a" and not west) or (beam == "b" and not east):
            problems.append("beam %s cluster is not in the %s half" % (beam, "west" if beam == "a" else "east"))
        tops = sorted({round(box(m)[3], 3) for m in members})
        if len(tops) != 2 or len(members) != 8:
            problems.append("beam %s has %d macros in %d rows" % (beam, len(members), len(tops)))
            continue
        if core_y1 - tops[1] > float(settings["macro_grid_y"]):
            problems.append("beam %s is %.2f um off the north edge" % (beam, core_y1 - tops[1]))
        if tops[1] - height - tops[0] > float(settings["macro_grid_y"]):
            problems.append("beam %s rows stand apart" % beam)
        for top in tops:
            row = sorted((m for m in members if round(box(m)[3], 3) == top), key=lambda m: m[2])
            pattern = [ORIENT_NAMES.get(m[4], m[4]) for m in row]
            if pattern != ["MY", "R0", "MY", "R0"]:
                problems.append("beam %s row at %.2f faces %s" % (beam, top, "/".join(pattern)))
            for left, right in ((row[0], row[1]), (row[2], row[3])):
                channel = box(right)[0] - box(left)[2]
                if not 8.0 <= channel <= 12.0:
                    problems.append("channel of %.2f um beside %s" % (channel, left[0]))
    report("macros", not problems, "; ".join(problems[:6]) or
           "16 macros, R0/MY in facing pairs, two clusters on the north edge")

    # PINS
    problems = []
    order = defaultdict(list)
    for line in open(args.pins):
        words = line.split()
        if len(words) == 2:
            order[words[0]].append(words[1])
    tolerance = 1.0
    for edge, names in order.items():
        positions = []
        for name in names:
            if name not in design["pins"] or design["pins"][name][0][1] is None:
                problems.append("%s not placed" % name)
                continue
            layer, x, y, use = design["pins"][name][0]
            on_edge = {"south": abs(y - die_y0) <= tolerance, "west": abs(x - die_x0) <= tolerance,
                       "north": abs(y - die_y1) <= tolerance, "east": abs(x - die_x1) <= tolerance}[edge]
            if not on_edge:
                problems.append("%s is off the %s edge" % (name, edge))
            positions.append(x if edge in ("south", "north") else y)
        if any(b <= a for a, b in zip(positions, positions[1:])):
            problems.append("%s pins out of order" % edge)
    if "clk" in design["pins"]:
        clock_x = design["pins"]["clk"][0][1]
        if clock_x is not None and abs(clock_x - middle) > 2.0:
            problems.append("clk %.2f um from the middle" % (clock_x - middle))
    listed = {name for names in order.values() for name in names}
    extra = [n for n, p in design["pins"].items() if p[0][3] == "SIGNAL" and n not in listed]
    if extra:
        problems.append("pins outside the order: %s" % " ".join(sorted(extra)[:4]))
    report("pins", not problems, "; ".join(problems[:6]) or
           "%s in order" % ", ".join("%d %s" % (len(v), k) for k, v in order.items()))

    # LAYERS
    problems = []
    top = settings["top_signal_layer"]
    routing = [l for l in layers if re.match(r"M\d+$", l)]
    allowed = set(routing[:routing.index(top) + 1])
    for name, shapes in design["pins"].items():
        for layer, x, y, use in shapes:
            if use == "SIGNAL" and layer not in allowed:
                problems.append("pin %s on %s" % (name, layer))
    for layer in design["wire_layers"]:
        if layer.startswith("M") and layer not in allowed:
            problems.append("signal wire on %s" % layer)
    low, high = settings["signal_layers"].split("-")
    if high != top or routing.index(low) > routing.index(top):
        problems.append("router allowed %s" % settings["signal_layers"])
    report("layers", not problems, "; ".join(problems[:6]) or
           "signal pins and wires on %s..%s, router on %s" % (routing[0], top, settings["signal_layers"]))

    # HALOS
    halo_x = float(settings["macro_halo_x"]) - 1e-3
    halo_y = float(settings["macro_halo_y"]) - 1e-3
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in map(box, macros)]
    intruders = []
    for cell in cells:
        x0, y0, x1, y1 = box(cell)
        for k in keepouts:
            if x0 < k[2] and x1 > k[0] and y0 < k[3] and y1 > k[1]:
                intruders.append(cell[0])
                break
    report("halos", not intruders, "%d cells inside the %.2f x %.2f um macro halos%s"
           % (len(intruders), halo_x, halo_y, (": " + " ".join(intruders[:3])) if intruders else ""))

    # TAPS
    reach = float(settings["tap_reach"])
    short = 2 * float(settings["tap_distance"])
    by_row = defaultdict(list)
    for tap in taps:
        by_row[round(tap[3], 3)].append(tap[2] + sizes[tap_master][0] / 2)
    for key in by_row:
        by_row[key].sort()
    worst, bare, open_ends = 0.0, 0, 0
    tap_width = sizes[tap_master][0]
    for x0, y, x1 in design["rows"]:
        centres = [t for t in by_row.get(round(y, 3), []) if x0 - 1e-3 <= t <= x1 + 1e-3]
        if not centres:
            bare += 1
            continue
        gap = max([centres[0] - x0, x1 - centres[-1]] +
                  [(b - a) / 2 for a, b in zip(centres, centres[1:])])
        worst = max(worst, gap)
        if x1 - x0 < short and (centres[0] - x0 > tap_width or x1 - centres[-1] > tap_width):
            open_ends += 1
    far = 0
    for cell in cells:
        if cell[1] == tap_master:
            continue
        x0, y0, x1, y1 = box(cell)
        centre = (x0 + x1) / 2
        row = by_row.get(round(y0, 3), [])
        index = bisect.bisect_left(row, centre)
        near = [abs(row[i] - centre) for i in (index - 1, index) if 0 <= i < len(row)]
        if not near or min(near) > reach:
            far += 1
    report("taps", bare == 0 and open_ends == 0 and far == 0 and worst <= reach,
           "%d rows, %d without a tap, %d short rows without taps at both ends, worst gap %.1f um, "
           "%d cells beyond %.0f um" % (len(design["rows"]), bare, open_ends, worst, far, reach))

    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
