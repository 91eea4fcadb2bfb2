#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="SVG of the region of a metal ECO: used spares, new and cut wires")
parser.add_argument("def_file", help="final DEF of the ECO")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--routed", required=True, help="the new wires, as the router's DEF")
parser.add_argument("--cuts", required=True)
parser.add_argument("--used", required=True, help="spare cells that the edit used, one a line")
parser.add_argument("--registers", required=True, help="pattern of the registers that the edit serves")
parser.add_argument("--margin", type=float, default=4.0)
parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit("eco picture: %s" % message)


sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(args.def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = {}
for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
    name, cell, x, y, orient = match.groups()
    if cell in sizes:
        w, h = sizes[cell]
        cells[name.replace("\\", "")] = (cell, float(x) / dbu, float(y) / dbu, w, h)
used = set(open(args.used).read().split())
if not used or not used <= set(cells):
    fail("used spares missing from %s" % args.def_file)
registers = [n for n in cells if re.search(args.registers, n)]
if not registers:
    fail("no register matches %s" % args.registers)

# WIRES
# Each wire is a segment between two points of the router's DEF; vias and
# patches are left out.
def segments(lines):
    found = []
    for line in lines:
        match = re.search(r"(M\d) (?:TAPER )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            found.append((layer, int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu))
    return found


routed = open(args.routed).read()
nets = routed[routed.index("\nNETS"):routed.index("END NETS")]
new_wires = segments(nets.split("\n"))
cut_wires = segments(line.split("\t", 1)[1] for line in open(args.cuts) if "\t" in line)
if not new_wires:
    fail("no new wires in %s" % args.routed)

points = [(cells[n][1], cells[n][2]) for n in list(used) + registers]
points += [(w[1], w[2]) for w in new_wires] + [(w[3], w[4]) for w in new_wires]
left = min(p[0] for p in points) - args.margin
bottom = min(p[1] for p in points) - args.margin
right = max(p[0] for p in points) + args.margin
top = max(p[1] for p in points) + args.margin

# DRAWING
# y grows downwards in SVG. Cells are outlined, the registers of the counts
# filled blue and the used spares red; new wires are drawn by layer, cut
# wires in dark grey.
scale = args.scale
colours = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#9467bd", "M5": "#ff7f0e"}


def box(x, y, w, h, style):
    return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>' % (
        (x - left) * scale, (top - y - h) * scale, w * scale, h * scale, style)


def line(wire, colour, width):
    layer, x1, y1, x2, y2 = wire
    x, y = (min(x1, x2) - left) * scale - width / 2, (top - max(y1, y2)) * scale - width / 2
    return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>' % (
        x, y, abs(x2 - x1) * scale + width, abs(y2 - y1) * scale + width, colour)


out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">'
       % ((right - left) * scale, (top - bottom) * scale), '<rect width="100%" height="100%" fill="white"/>']
for name, (cell, x, y, w, h) in cells.items():
    if x + w < left or x > right or y + h < bottom or y > top or cell.startswith(("FILLER", "TAP")):
        continue
    if name not in used and name not in registers:
        out.append(box(x, y, w, h, 'fill="#f0f0f0" stroke="#c8c8c8" stroke-width="0.5"'))
for wire in cut_wires:
    out.append(line(wire, "#7a7a7a", 2.0))
for wire in new_wires:
    out.append(line(wire, colours.get(wire[0], "black"), 2.5))
for name in registers:
    out.append(box(*cells[name][1:], style='fill="#4a90d9"'))
for name in used:
    cell, x, y, w, h = cells[name]
    out.append(box(x - 0.2, y - 0.2, w + 0.4, h + 0.4, 'fill="#d62728"'))
out.append("</svg>")
with open(args.out, "w") as stream:
    stream.write("\n".join(out) + "\n")
print("eco picture: region %.1f %.1f %.1f %.1f um, %d used spares, %d registers, %d new and %d cut wires in %s"
      % (left, bottom, right, top, len(used), len(registers), len(new_wires), len(cut_wires), args.out))
