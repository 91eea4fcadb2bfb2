#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import statistics
import sys
import tomllib
from collections import defaultdict

from check_floorplan import read_settings

GRID = 1e-3
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


# LEF
def read_lef(path):
    lef = {"macros": [], "size": None, "pins": {}, "problems": []}
    section, pin, layer = None, None, None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            lef["macros"].append(words[1])
            section = "macro"
        elif key == "SIZE" and section == "macro":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif section == "pin" and key == "DIRECTION":
            pin["direction"] = words[1]
        elif section == "pin" and key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif section == "pin" and key == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            x0, y0, x1, y1 = map(float, numbers[:4])
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif section == "pin" and key in ("POLYGON", "VIA"):
            lef["problems"].append("line %d: %s in pin %s is not read" % (number, key, pin["name"]))
        elif key == "END" and section == "pin" and words[1:] == [pin["name"]]:
            section = "macro"
        elif key == "END" and section == "obs" and len(words) == 1:
            section = "macro"
    return lef


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token
    if position != len(text):
        raise ValueError("Liberty cannot be read past offset %d" % position)


def read_liberty(path):
    stream = list(liberty_tokens(open(path).read()))
    index = 0

    def statement(parent):
        nonlocal index
        name = stream[index]
        index += 1
        if stream[index] == ":":
            end = stream.index(";", index)
            parent.attrs[name] = " ".join(stream[index + 1:end])
            index = end + 1
            return
        if stream[index] != "(":
            raise ValueError("%s: %r after %s" % (path, stream[index], name))
        end = stream.index(")", index)
        args = [token for token in stream[index + 1:end] if token != ","]
        index = end + 1
        if stream[index] == "{":
            index += 1
            group = Group(name, args)
            parent.groups.append(group)
            while stream[index] != "}":
                statement(group)
            index += 1
        elif stream[index] == ";":
            parent.attrs[name] = args
            index += 1
        else:
            raise ValueError("%s: %r after %s(...)" % (path, stream[index], name))

    root = Group("root", [])
    while index < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("%s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


class Model:
    """One cell of a Liberty view, with its ports and table lookup."""

    def __init__(self, path, cell_name):
        self.path = path
        library = read_liberty(path)
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        types = {group.args[0]: group for group in library.find("type")}
        cells = [group for group in library.find("cell") if group.args == [cell_name]]
        if len(cells) != 1:
            raise ValueError("%s has no single cell %s" % (path, cell_name))
        self.pins, self.ports = {}, {}
        for group in cells[0].groups:
            if group.kind == "pin":
                name = group.args[0]
                self.pins[name] = group
                self.ports[name] = (group.attrs.get("direction"), 1)
            elif group.kind == "bus":
                name = group.args[0]
                bus_type = types.get(group.attrs.get("bus_type"))
                if bus_type is None:
                    raise ValueError("%s: bus %s has no type" % (path, name))
                width = int(bus_type.attrs["bit_width"])
                low = min(int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"]))
                members = {member.args[0]: member for member in group.find("pin")}
                expected = {"%s[%d]" % (name, bit) for bit in range(low, low + width)}
                if set(members) != expected:
                    raise ValueError("%s: bus %s has bits %s" % (path, name, " ".join(sorted(members))))
                directions = {member.attrs.get("direction", group.attrs.get("direction")) for member in members.values()}
                self.ports[name] = (directions.pop() if len(directions) == 1 else "mixed", width)
                self.pins.update(members)

    def arcs(self, pin, kind):
        return [timing for timing in self.pins[pin].find("timing") if timing.attrs.get("timing_type") == kind]

    def lookup(self, table, point):
        """Table value at point, linear between and beyond the indices."""
        rows = [[float(value) for value in row.split(",")] for row in table.attrs["values"]]
        if table.args == ["scalar"]:
            return rows[0][0]
        template = self.templates.get(table.args[0] if table.args else None)
        if template is None:
            raise ValueError("%s: table template %s is missing" % (self.path, table.args))
        axes = []
        for number in (1, 2):
            variable = template.attrs.get("variable_%d" % number)
            if variable is not None:
                index = table.attrs.get("index_%d" % number, template.attrs.get("index_%d" % number))
                axes.append((point[variable], [float(value) for value in index[0].split(",")]))
        if len(axes) == 1:
            x, positions = axes[0]
            return blend(rows[0] if len(rows) == 1 else [row[0] for row in rows], positions, x)
        (x, first), (y, second) = axes
        return blend([blend(row, second, y) for row in rows], first, x)

    def worst(self, pin, kind, point, edges=("rise", "fall")):
        tables = {"cell_" + edge for edge in edges} | {edge + "_constraint" for edge in edges}
        values = [self.lookup(table, point) for timing in self.arcs(pin, kind)
                  for table in timing.groups if table.kind in tables]
        if not values:
            raise ValueError("%s has no %s arc" % (pin, kind))
        return max(values)


def blend(values, positions, x):
    if len(positions) == 1:
        return values[0]
    where = max(1, min(bisect.bisect_left(positions, x), len(positions) - 1))
    share = (x - positions[where - 1]) / (positions[where] - positions[where - 1])
    return values[where - 1] + share * (values[where] - values[where - 1])


# SIGN-OFF TIMING
def read_timing(folder):
    """Port budgets, slacks and clock arrivals of one sign-off mode and corner, in ps."""
    timing = {"input": {}, "output": {}, "load": {}, "slack_in": [], "slack_out": {}, "sinks": []}
    for line in open(folder + "/sta.tsv"):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "clock":
            timing["period"] = float(fields[2]) * 1000
            timing["clock_port"] = fields[4]
        elif kind == "reference":
            timing["reference"] = float(fields[3]) * 1000
        elif kind == "sink":
            timing["sinks"].append(float(fields[3]) * 1000)
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
            timing["uncertainty"] = float(fields[3]) * 1000
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
            side = "input" if fields[1] == "set_input_delay" else "output"
            timing[side][fields[-1].split(":", 1)[1]] = float(fields[2]) * 1000
        elif kind == "sdc" and fields[1] == "set_load":
            timing["load"][fields[-1].split(":", 1)[1]] = float(fields[-2])
        elif kind == "slack" and fields[1] == "max":
            slack, end, start = float(fields[4]) * 1000, fields[5], fields[6]
            if fields[3] == "1":
                timing["slack_out"][end] = slack
            elif "/" not in start:
                timing["slack_in"].append((start, end, slack))
    for key in ("period", "reference", "uncertainty"):
        if key not in timing:
            raise ValueError("%s/sta.tsv gives no %s" % (folder, key))
    if not timing["sinks"]:
        raise ValueError("%s/sta.tsv gives no clock arrivals" % folder)

    # The clock port's slew, as its driver gives it, from the first path of the report.
    pattern = re.compile(r"^\s*\d+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+\^\s+%s \(in\)" % re.escape(timing["clock_port"]))
    for line in open(folder + "/setup.rpt"):
        match = pattern.match(line)
        if match:
            timing["clock_slew"] = float(match.group(1)) * 1000
            break
    else:
        raise ValueError("%s/setup.rpt shows no slew at %s" % (folder, timing["clock_port"]))
    return timing


# RTL
def read_rtl_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+%s\b\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;" % module, text, re.S)
    if not match:
        raise ValueError("%s has no port list of module %s" % (path, module))
    ports, direction, width = {}, None, 1
    declaration = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|bit)\s+)?(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$")
    for item in match.group(2).split(","):
        found = declaration.match(item.strip())
        if not found:
            raise ValueError("%s: cannot read port %r" % (path, item.strip()))
        if found.group(1):
            direction = found.group(1)
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
        ports[found.group(4)] = (direction, width)
    return ports


def base(name):
    return name.split("[")[0]


class Found(dict):
    """What earlier items read, for the items after them."""

    NAMES = {"lef": "the LEF view", "die": "the outline", "slow": "the SS view", "fast": "the FF view",
             "slow_clock": "the SS clock pin", "fast_clock": "the FF clock pin"}

    def __init__(self, **names):
        super().__init__()
        self.names = dict(self.NAMES, **names)

    def __missing__(self, key):
        raise ValueError("%s could not be read" % self.names.get(key, key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, help="view at the slow corner")
    parser.add_argument("--fast-liberty", required=True, help="view at the fast corner")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for ports inserted at layout")
    parser.add_argument("--timing", required=True, help="timing folder of the sign-off run")
    parser.add_argument("--tolerance", type=float, required=True, help="percent of the clock period")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--top", default="mendon")
    args = parser.parse_args()
    results = []

    def report(name, ok, detail):
        results.append(ok)
        print("%-16s %s  %s" % (name, "PASS" if ok else "FAIL", detail))

    def item(name, check):
        try:
            check()
        except (OSError, ValueError, KeyError, IndexError, TypeError, StopIteration, tomllib.TOMLDecodeError) as error:
            report(name, False, "cannot check: %s" % error)

    settings = read_settings(args.settings)
    views = Found()

    # OUTLINE
    def outline():
        lef = views["lef"] = read_lef(args.lef)
        margin = float(settings["core_margin"])
        width = int(settings["core_sites"]) * float(settings["site_width"]) + 2 * margin
        height = int(settings["core_rows"]) * float(settings["row_height"]) + 2 * margin
        problems = list(lef["problems"])
        if lef["macros"] != [args.top]:
            problems.append("macros %s" % " ".join(lef["macros"]))
        if lef["size"] is None:
            problems.append("no SIZE")
        elif abs(lef["size"][0] - width) > GRID or abs(lef["size"][1] - height) > GRID:
            problems.append("SIZE %.3f x %.3f" % lef["size"])
        outside = [pin["name"] for pin in lef["pins"].values() for shape in pin["shapes"]
                   if shape[1] < -GRID or shape[2] < -GRID or shape[3] > width + GRID or shape[4] > height + GRID]
        if outside:
            problems.append("shapes outside the die: %s" % " ".join(sorted(set(outside))[:4]))
        report("outline", not problems, "; ".join(problems) or
               "%s is %.3f x %.3f um, as the floorplan settings give" % (args.top, width, height))
        views["die"] = (width, height)
    item("outline", outline)

    # PINS
    def pins():
        lef = views["lef"]
        width, height = views["die"]
        order = defaultdict(list)
        for line in open(args.pins):
            words = line.split()
            if len(words) == 2:
                order[words[0]].append(words[1])
            elif words:
                raise ValueError("%s: cannot read %r" % (args.pins, line.strip()))
        depth = float(settings["pin_depth"])
        problems = []
        for edge, names in order.items():
            layer = settings.get("pin_layer_" + edge)
            if layer is None:
                problems.append("no pin layer for the %s edge" % edge)
                continue
            positions = []
            for name in names:
                pin = lef["pins"].get(name)
                if pin is None or not pin["shapes"]:
                    problems.append("%s is missing" % name)
                    continue
                for shape_layer, x0, y0, x1, y1 in pin["shapes"]:
                    if shape_layer != layer:
                        problems.append("%s is on %s" % (name, shape_layer))
                    touches, reach = {"south": (abs(y0) <= GRID, y1 - y0), "north": (abs(y1 - height) <= GRID, y1 - y0),
                                      "west": (abs(x0) <= GRID, x1 - x0), "east": (abs(x1 - width) <= GRID, x1 - x0)}[edge]
                    if not touches:
                        problems.append("%s is off the %s edge" % (name, edge))
                    elif abs(reach - depth) > GRID:
                        problems.append("%s reaches %.3f um into the die" % (name, reach))
                _, x0, y0, x1, y1 = pin["shapes"][0]
                positions.append((x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2)
            if any(b <= a for a, b in zip(positions, positions[1:])):
                swapped = next(i for i, (a, b) in enumerate(zip(positions, positions[1:])) if b <= a)
                problems.append("%s pins out of order at %s" % (edge, names[swapped + 1]))
            views.setdefault("positions", {})[edge] = positions
        listed = {name for names in order.values() for name in names}
        extra = sorted(name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL" and name not in listed)
        if extra:
            problems.append("pins outside the order: %s" % " ".join(extra[:4]))
        detail = "%s in order" % ", ".join("%d %s on %s" % (len(names), edge, settings.get("pin_layer_" + edge))
                                           for edge, names in order.items())
        south = views.get("positions", {}).get("south", [])
        clock = lef["pins"].get("clk")
        if len(south) > 1 and clock and clock["shapes"]:
            pitch = statistics.median(b - a for a, b in zip(south, south[1:]))
            clock_x = (clock["shapes"][0][1] + clock["shapes"][0][3]) / 2
            if abs(clock_x - width / 2) > pitch / 2:
                problems.append("clk at x = %.3f, %.3f um from the middle" % (clock_x, clock_x - width / 2))
            detail += ", clk at x = %.3f um (middle %.3f, pitch %.3f)" % (clock_x, width / 2, pitch)
        report("pins", not problems, "; ".join(problems[:6]) or detail)
    item("pins", pins)

    # SUPPLY
    def supply():
        lef = views["lef"]
        layer = args.supply_layer
        strap = float(settings["mesh_width"])
        pitch = float(settings["%s_pitch" % layer.lower()])
        problems, counts = [], []
        for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = lef["pins"].get(name)
            if pin is None or not pin["shapes"]:
                problems.append("%s is missing" % name)
                continue
            if pin["use"] != use:
                problems.append("%s is USE %s" % (name, pin["use"]))
            layers = sorted({shape[0] for shape in pin["shapes"]})
            if layers != [layer]:
                problems.append("%s on %s" % (name, " ".join(layers)))
            widths = {round(min(x1 - x0, y1 - y0), 3) for _, x0, y0, x1, y1 in pin["shapes"]}
            if widths != {round(strap, 3)}:
                problems.append("%s straps of %s um" % (name, " ".join(map(str, sorted(widths)))))
            starts = sorted(x0 for _, x0, y0, x1, y1 in pin["shapes"])
            steps = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
            if steps - {round(pitch, 3)}:
                problems.append("%s straps %s um apart" % (name, " ".join(map(str, sorted(steps)))))
            counts.append("%d %s" % (len(pin["shapes"]), name))
        report("supply", not problems, "; ".join(problems) or
               "%s straps on %s, %.2f um wide at a %.1f um pitch" % (" and ".join(counts), layer, strap, pitch))
    item("supply", supply)

    # PORTS
    def ports():
        lef = views["lef"]
        rtl = read_rtl_ports(args.rtl, args.top)
        config = tomllib.load(open(args.config, "rb"))
        inserted = [pattern for entry in config.get("inserted", []) for pattern in entry.get("ports", [])]
        lef_ports = {}
        for name, pin in lef["pins"].items():
            if pin["use"] == "SIGNAL":
                direction, width = lef_ports.get(base(name), (pin["direction"], 0))
                lef_ports[base(name)] = (direction if direction == pin["direction"] else "mixed", width + 1)
        views["slow"] = Model(args.liberty, args.top)
        views["fast"] = Model(args.fast_liberty, args.top)
        problems = []
        for label, found in (("LEF", lef_ports), ("SS", views["slow"].ports), ("FF", views["fast"].ports)):
            for name, (direction, width) in sorted(found.items()):
                if name not in rtl:
                    if not any(fnmatch.fnmatch(name, pattern) for pattern in inserted):
                        problems.append("%s %s is not in the RTL" % (label, name))
                    continue
                if (direction or "").lower() != rtl[name][0] or width != rtl[name][1]:
                    problems.append("%s %s is %s x%d, the RTL's %s x%d" % (label, name, direction, width, *rtl[name]))
            for name in sorted(set(rtl) - set(found)):
                problems.append("%s lacks %s" % (label, name))
        marked = sorted(name for name in rtl if any(fnmatch.fnmatch(name, pattern) for pattern in inserted))
        bits = sum(width for _, width in rtl.values())
        report("ports", not problems, "; ".join(problems[:6]) or
               "LEF, SS and FF have the %d ports (%d bits) of the RTL; %s inserted at layout" % (len(rtl), bits, " ".join(marked)))
    item("ports", ports)

    # ARCS
    def arcs():
        problems = []
        for corner in ("slow", "fast"):
            model = views[corner]
            clocks = [name for name, pin in model.pins.items() if pin.attrs.get("clock") == "true"]
            if len(clocks) != 1:
                problems.append("%s view has clocks %s" % (corner, " ".join(clocks) or "none"))
                continue
            for kind in ("max_clock_tree_path", "min_clock_tree_path"):
                if not model.arcs(clocks[0], kind):
                    problems.append("%s view has no %s" % (corner, kind))
            for name, pin in model.pins.items():
                direction = pin.attrs.get("direction")
                kinds = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}.get(direction, ())
                if name in clocks:
                    continue
                for kind in kinds:
                    if not [t for t in model.arcs(name, kind) if t.attrs.get("related_pin") == clocks[0]]:
                        problems.append("%s %s has no %s arc" % (corner, name, kind))
            views[corner + "_clock"] = clocks[0]
        report("arcs", not problems, "; ".join(problems[:6]) or
               "each input has setup and hold, each output a clock-to-output arc, at SS and FF")
    item("arcs", arcs)

    # INSERTION DELAY
    timing = Found(slow="sign-off's SS timing", fast="sign-off's FF timing")
    for corner, folder in (("slow", "func/SS"), ("fast", "func/FF")):
        def insertion(corner=corner, folder=folder):
            timing[corner] = read_timing("%s/%s" % (args.timing, folder))
            model = views[corner]
            slew = timing[corner]["clock_slew"]
            point = {"input_net_transition": slew}
            view = model.worst(views[corner + "_clock"], "max_clock_tree_path", point, edges=("rise",))
            latest = max(timing[corner]["sinks"])
            difference = view - latest
            limit = args.tolerance / 100 * timing[corner]["period"]
            report("insertion/" + folder.split("/")[1], abs(difference) <= limit,
                   "view %.1f ps, sign-off's latest register %.1f ps, %+.1f ps of %.1f (clock slew %.1f ps)"
                   % (view, latest, difference, limit, slew))
        item("insertion/" + folder.split("/")[1], insertion)

    # CORNERS
    def corners():
        problems, ratios = [], []
        for name, pin in views["slow"].pins.items():
            if pin.attrs.get("direction") != "output":
                continue
            arrival = {}
            for corner in ("slow", "fast"):
                point = {"input_net_transition": timing[corner]["clock_slew"],
                         "total_output_net_capacitance": timing[corner]["load"][name]}
                arrival[corner] = views[corner].worst(name, "rising_edge", point)
            if arrival["fast"] >= arrival["slow"]:
                problems.append("%s %.1f ps at FF, %.1f at SS" % (name, arrival["fast"], arrival["slow"]))
            ratios.append((arrival["slow"] / arrival["fast"], name, arrival["slow"], arrival["fast"]))
        if not ratios:
            raise ValueError("no outputs")
        low, high = min(ratios), max(ratios)
        report("corners", not problems, "; ".join(problems[:6]) or
               "clock to output at FF below SS on all %d outputs, SS/FF %.2f to %.2f (%s %.1f/%.1f ps)"
               % (len(ratios), low[0], high[0], low[1], low[2], low[3]))
    item("corners", corners)

    # PORT TIMING
    def port_timing():
        shift = read_timing(args.timing + "/shift/SS")
        slow = timing["slow"]
        model = views["slow"]
        slew = slow["clock_slew"]
        limit = args.tolerance / 100 * slow["period"]
        # Each slack gives back the setup or clock-to-output time that sign-off
        # saw, counted from the clock port. scan_en is held in func and timed
        # in shift only, so both modes are read.
        implied = defaultdict(list)
        for mode in (slow, shift):
            base_time = mode["period"] - mode["uncertainty"]
            for start, end, slack in mode["slack_in"]:
                if start in mode["input"]:
                    implied[start].append((base_time - mode["reference"] - mode["input"][start] - slack, start))
            for port, slack in mode["slack_out"].items():
                implied[port].append((base_time + mode["reference"] - mode["output"][port] - slack, port))
        for side, kind, label in (("input", "setup_rising", "setup"), ("output", "rising_edge", "output")):
            groups = defaultdict(list)
            for port, budget in slow[side].items():
                groups[round(budget, 1)].append(port)
            for budget, members in sorted(groups.items()):
                name = "%s %g ps" % (label, budget)

                # Data inputs take the clock port's slew, since the same BUFx2 drives both.
                def compare(members=members, name=name, kind=kind):
                    view = max((model.worst(port, kind, {"related_pin_transition": slew, "constrained_pin_transition": slew,
                                                         "input_net_transition": slew,
                                                         "total_output_net_capacitance": slow["load"].get(port)}), port)
                               for port in members)
                    found = [value for port in members for value in implied.get(port, [])]
                    buses = " ".join(dict.fromkeys(base(port) for port in sorted(members, key=base)))
                    if not found:
                        report(name, False, "%s: no path in sign-off's reports" % buses)
                        return
                    signoff = max(found)
                    difference = view[0] - signoff[0]
                    report(name, abs(difference) <= limit,
                           "%s: view %.1f ps (%s), sign-off %.1f ps (%s), %+.1f ps of %.1f"
                           % (buses, view[0], view[1], signoff[0], signoff[1], difference, limit))
                item(name, compare)
    item("port timing", port_timing)

    sys.exit(0 if results and all(results) else 1)


if __name__ == "__main__":
    main()
