import argparse
import re
import sys

parser = argparse.ArgumentParser(description="route only the new connections of a metal ECO, beside the wiring of the base")
sub = parser.add_subparsers(dest="mode", required=True)
scratch = sub.add_parser("scratch", help="a DEF to route: the new connections as nets, all other wiring as blockages")
scratch.add_argument("--base", required=True, help="netlist connections of the base, as its routed DEF")
scratch.add_argument("--edited", required=True, help="DEF after the edit, with the base's wires")
scratch.add_argument("--lef", nargs="+", required=True)
scratch.add_argument("--margin", type=float, default=15.0, help="um around the new pins in which wires are read")
scratch.add_argument("--out", required=True)
scratch.add_argument("--cuts", required=True, help="the wires taken off pins that changed nets, one a line")
splice = sub.add_parser("splice", help="the edited DEF with the routes of the scratch DEF added")
splice.add_argument("--edited", required=True)
splice.add_argument("--routed", required=True, help="the scratch DEF after routing")
splice.add_argument("--cuts", required=True)
splice.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print("hold wiring FAIL: %s" % message)
    sys.exit(1)


# DEF
class Def:
    """A DEF as text before, inside and after its NETS section, with each net's header and routes."""

    def __init__(self, path):
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            fail(str(error))
        start = next((i for i, l in enumerate(lines) if l.startswith("NETS ")), None)
        end = next((i for i, l in enumerate(lines) if l.startswith("END NETS")), None)
        if start is None or end is None:
            fail("%s has no NETS section" % path)
        self.head, self.tail = lines[:start], lines[end + 1:]
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.head)).group(1))
        self.nets = {}
        self.order = []
        for statement in self.statements(lines[start + 1:end]):
            name = statement.split()[1]
            routed = statement.find("+ ROUTED")
            header = statement if routed < 0 else statement[:routed]
            routes = [] if routed < 0 else [r.strip() for r in re.split(r"\bNEW\b", statement[routed + 8:])]
            routes = [r.rstrip(" ;").strip() for r in routes if r.rstrip(" ;").strip()]
            header = header.rstrip(" ;").rstrip()
            pins = re.findall(r"\( (\S+) (\S+) \)", header)
            self.nets[name] = {"header": header, "routes": routes, "pins": pins,
                               "ndr": "NONDEFAULTRULE" in header}
            self.order.append(name)
        self.components = {}
        section = False
        for line in self.head:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section:
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    self.components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                       match.group(5))

    @staticmethod
    def statements(lines):
        text = []
        for line in lines:
            if line.strip().startswith("- ") and text:
                yield " ".join(text)
                text = []
            text.append(line.strip())
        if text:
            yield " ".join(text)

    def write(self, path, names=None, blockages=()):
        names = self.order if names is None else names
        with open(path, "w") as out:
            head = self.head
            if blockages:
                index = next(i for i, l in enumerate(head) if l.startswith("END COMPONENTS")) + 1
                body = ["BLOCKAGES %d ;" % len(blockages)]
                body += ["    - LAYER %s RECT ( %d %d ) ( %d %d ) ;" % b for b in blockages]
                body += ["END BLOCKAGES"]
                head = head[:index] + body + head[index:]
            out.write("\n".join(head) + "\n")
            out.write("NETS %d ;\n" % len(names))
            for name in names:
                net = self.nets[name]
                out.write("    " + net["header"])
                if net["routes"]:
                    out.write("\n      + ROUTED " + "\n      NEW ".join(net["routes"]))
                out.write(" ;\n")
            out.write("END NETS\n")
            out.write("\n".join(self.tail))


def read_cuts(path):
    cuts = {}
    for line in open(path):
        if line.strip():
            net, route = line.rstrip("\n").split("\t")
            cuts.setdefault(net, []).append(route)
    return cuts


# SPLICE
if args.mode == "splice":
    edited = Def(args.edited)
    routed = Def(args.routed)
    cuts = read_cuts(args.cuts)
    for name, routes in cuts.items():
        kept = edited.nets[name]["routes"]
        for route in routes:
            if route not in kept:
                fail("cut %s of %s is not in the edited DEF" % (route, name))
            kept.remove(route)
    added, took = 0, 0
    for name, net in routed.nets.items():
        if name not in edited.nets:
            fail("routed net %s is not in the edited DEF" % name)
        if len(net["pins"]) > 1 and not net["routes"]:
            fail("net %s was not routed" % name)
        edited.nets[name]["routes"] += net["routes"]
        added += len(net["routes"])
        took += bool(net["routes"])
    edited.write(args.out)
    print("hold wiring: %d nets took %d new wires and vias, %d wires and vias cut from %d nets"
          % (took, added, sum(len(r) for r in cuts.values()), len(cuts)))
    sys.exit(0)


# LEF
def read_lefs(paths, units):
    widths, vias, macros = {}, {}, {}
    for path in paths:
        block, name, layer, pin = None, None, None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and block is None and len(words) == 2:
                block, name = "layer", words[1]
            elif words[0] == "VIA" and block is None:
                block, name, vias[words[1]] = "via", words[1], []
            elif words[0] == "MACRO":
                block, name = "macro", words[1]
                macros[name] = {"size": (0, 0), "pins": {}}
            elif block == "layer" and words[0] == "WIDTH":
                widths[name] = round(float(words[1]) * units)
            elif block == "via" and words[0] == "LAYER":
                layer = words[1]
            elif block == "via" and words[0] == "RECT":
                vias[name].append((layer,) + tuple(round(float(v) * units) for v in words[1:5]))
            elif block == "macro" and words[0] == "SIZE":
                macros[name]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif block == "macro" and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif block == "macro" and words[0] == "LAYER" and pin:
                layer = words[1]
            elif block == "macro" and words[0] == "RECT" and pin:
                macros[name]["pins"][pin].append((layer,) + tuple(round(float(v) * units) for v in words[1:5]))
            elif block == "macro" and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                block, name = None, None
    return widths, vias, macros


def pin_rects(design, macros, instance, pin):
    instance = instance.replace("\\", "")
    master, x, y, orient = design.components[instance]
    width, height = macros[master]["size"]
    rects = []
    for layer, x1, y1, x2, y2 in macros[master]["pins"].get(pin, []):
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        else:
            fail("orientation %s of %s" % (orient, instance))
        rects.append((layer,) + box)
    if not rects:
        fail("no shapes for %s/%s" % (instance, pin))
    return rects


def shapes(route, ndr, widths, vias, ndr_widths):
    """The rectangles of one wire, via or patch, as (layer, x1, y1, x2, y2)."""
    words = route.split()
    layer = words[0]
    points = [tuple(p.split()) for p in re.findall(r"\( ([^()]*) \)", route)]
    taper = "TAPER" in words
    if "RECT" in words:
        x, y = int(points[0][0]), int(points[0][1])
        dx1, dy1, dx2, dy2 = (int(v) for v in points[1])
        return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]
    if len(points) == 1:
        via = words[-1]
        if via not in vias:
            fail("unknown via %s" % via)
        x, y = int(points[0][0]), int(points[0][1])
        return [(l, x + x1, y + y1, x + x2, y + y2) for l, x1, y1, x2, y2 in vias[via]]
    (x1, y1), (x2, y2) = points[0][:2], points[1][:2]
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    width = ndr_widths.get(layer, widths[layer]) if ndr and not taper else widths[layer]
    half = width // 2
    return [(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]


def overlaps(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


# SCRATCH
base = Def(args.base)
edited = Def(args.edited)
units = edited.units
widths, vias, macros = read_lefs(args.lef, units)
ndr_widths = {m.group(1): int(m.group(2)) for m in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", "\n".join(edited.head))}

old_net = {}
for name, net in base.nets.items():
    for instance, pin in net["pins"]:
        old_net[(instance, pin)] = name
new_net = {}
for name, net in edited.nets.items():
    for instance, pin in net["pins"]:
        new_net[(instance, pin)] = name

moved = [key for key, net in new_net.items() if old_net.get(key) != net]
created = {n for n in edited.nets if n not in base.nets}
gained, lost = {}, {}
for key in moved:
    gained.setdefault(new_net[key], []).append(key)
    if key in old_net:
        lost.setdefault(old_net[key], []).append(key)

# A changed net of the base that has no wire above M5 is routed again
# whole. One with wires above M5 keeps them: its wires are cut where they
# touch a pin that it lost, and a pin that it gained is joined to its
# nearest old pin.
HIGH_LAYERS = {"V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"}
changed_base = [n for n in set(gained) | set(lost) if n in edited.nets and n not in created]


def high(name):
    net = edited.nets[name]
    return any(r[0] in HIGH_LAYERS for route in net["routes"]
               for r in shapes(route, net["ndr"], widths, vias, ndr_widths))


kept = {n for n in changed_base if high(n)}
rerouted = set(changed_base) - kept
cuts = {name: list(edited.nets[name]["routes"]) for name in rerouted if edited.nets[name]["routes"]}
for name, keys in lost.items():
    if name not in kept:
        continue
    for key in keys:
        for pin in pin_rects(edited, macros, *key):
            for route in edited.nets[name]["routes"]:
                if any(overlaps(pin, s) for s in shapes(route, edited.nets[name]["ndr"], widths, vias, ndr_widths)):
                    cuts.setdefault(name, [])
                    if route not in cuts[name]:
                        cuts[name].append(route)
# What hangs on a cut and leads to no pin is taken off too, so that it walls
# in no pin, but nothing above M5 and nothing that touches a wire above M5,
# and a patch goes only with every wire that it touched. A via is taken off
# when one of its two metals touches nothing, so no bare landing is left.
LOW = {"M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"}


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


for name, removed in cuts.items():
    if name not in kept:
        continue
    net = edited.nets[name]
    elements = {route: shapes(route, net["ndr"], widths, vias, ndr_widths) for route in net["routes"]}
    pins = [r for key in net["pins"] if key[0] != "PIN" for r in pin_rects(edited, macros, *key)]
    alive = set(elements) - set(removed)
    patches = {route for route in elements if "RECT" in route.split()}
    protected = {route for route, rects in elements.items() if route in alive and (
        not all(r[0] in LOW for r in rects)
        or any(touch(a, b) for other, others in elements.items() if other in alive
               and not all(r[0] in LOW for r in others) for a in rects for b in others))}

    def linked(route, layer):
        rects = [r for r in elements[route] if r[0] == layer]
        if any(touch(r, p) for r in rects for p in pins):
            return True
        return any(touch(a, b) for other in alive if other != route and other not in patches
                   for a in rects for b in elements[other])

    pruned = True
    while pruned:
        pruned = False
        for route in list(alive):
            if route in protected or route in patches:
                continue
            metals = sorted({r[0] for r in elements[route] if r[0].startswith("M")})
            if len(metals) == 2:
                loose = not all(linked(route, metal) for metal in metals)
            else:
                ends = sum(1 for other in alive if other != route and other not in patches
                           and any(touch(a, b) for a in elements[route] for b in elements[other]))
                loose = ends <= 1 and not any(touch(r, p) for r in elements[route] for p in pins)
            if loose:
                alive.discard(route)
                removed.append(route)
                pruned = True
    for route in patches & alive:
        if not any(touch(a, b) for other in alive - patches for a in elements[route] for b in elements[other]):
            alive.discard(route)
            removed.append(route)

with open(args.cuts, "w") as out:
    for name, routes in sorted(cuts.items()):
        for route in routes:
            out.write("%s\t%s\n" % (name, route))


def location(key):
    master, x, y, orient = edited.components[key[0].replace("\\", "")]
    return x, y


# A net of the base that gained pins is routed from them to its nearest old pin.
to_route = []
scratch_nets = {}
for name in sorted(set(gained) | rerouted):
    net = edited.nets[name]
    if len(net["pins"]) < 2:
        continue
    if name in created or name in rerouted:
        pins = net["pins"]
    else:
        new_pins = gained[name]
        old_pins = [p for p in net["pins"] if p not in new_pins]
        if not old_pins:
            fail("net %s keeps none of its pins" % name)
        cx = sum(location(p)[0] for p in new_pins) / len(new_pins)
        cy = sum(location(p)[1] for p in new_pins) / len(new_pins)
        anchor = min(old_pins, key=lambda p: abs(location(p)[0] - cx) + abs(location(p)[1] - cy))
        pins = new_pins + [anchor]
    header = "- %s %s + USE SIGNAL" % (name, " ".join("( %s %s )" % p for p in pins))
    scratch_nets[name] = {"header": header, "routes": [], "pins": pins, "ndr": False}
    to_route.append(name)

xs = [location(p)[0] for n in to_route for p in scratch_nets[n]["pins"]]
ys = [location(p)[1] for n in to_route for p in scratch_nets[n]["pins"]]
margin = round(args.margin * units)
window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
die = tuple(int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(edited.head)).groups())

edge = round(2.16 * units)
core = (die[0] + edge, die[1] + edge, die[2] - edge, die[3] - edge)
blockages = []
for name, net in edited.nets.items():
    for route in net["routes"]:
        if route in cuts.get(name, []):
            continue
        for shape in shapes(route, net["ndr"], widths, vias, ndr_widths):
            layer, x1, y1, x2, y2 = shape
            if not (x2 > window[0] and x1 < window[2] and y2 > window[1] and y1 < window[3]):
                continue
            if not (x1 >= core[0] and x2 <= core[2] and y1 >= core[1] and y2 <= core[3]):
                continue
            blockages.append(shape)

# Fences keep the routes inside the window, and stop short of the ports.
for layer in sorted(widths):
    for box in ((core[0], core[1], window[0], core[3]), (window[2], core[1], core[2], core[3]),
                (window[0], core[1], window[2], window[1]), (window[0], window[3], window[2], core[3])):
        if box[2] > box[0] and box[3] > box[1]:
            blockages.append((layer,) + box)

edited.nets = scratch_nets
edited.order = to_route
edited.write(args.out, blockages=blockages)
print("hold wiring: %d nets to route (%d new, %d of the base again whole, %d of the base kept: %s), %d pins moved, "
      "%d wires and vias cut from %d nets, %d blockages in a window of %.1f x %.1f um"
      % (len(to_route), len(created & set(to_route)), len(rerouted), len(kept), " ".join(sorted(kept)), len(moved),
         sum(len(r) for r in cuts.values()), len(cuts),
         len(blockages), (window[2] - window[0]) / units, (window[3] - window[1]) / units))
