#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


parser = argparse.ArgumentParser(description="SVG of a DEF with the registers, spare groups and revision ID ties")
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
arguments = parser.parse_args()

# SIZES
sizes = {}
for path in arguments.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

# COMPONENTS
text = open(arguments.def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(n) / dbu for n in re.findall(r"-?\d+", re.search(r"DIEAREA\s+(.*?);", text).group(1))]
width, height = max(die[0::2]), max(die[1::2])
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
shapes = defaultdict(list)
for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
    name, cell, x, y, orient = match.groups()
    if cell not in sizes:
        sys.exit("spare_picture: no LEF size of %s" % cell)
    w, h = sizes[cell]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    box = (float(x) / dbu, float(y) / dbu, w, h)
    group = re.match(r"spare_g\d+_", name)
    if cell.startswith("fakeram"):
        shapes["macro"].append(box)
    elif group:
        shapes["spare_slvt" if cell.endswith("_SL") else "spare_lvt"].append(box)
    elif name.startswith("u_control.u_revision_id"):
        shapes["revision"].append(box)
    elif re.match(r"(SDFH|DFF)", cell):
        shapes["register"].append(box)
if not shapes["spare_lvt"] and not shapes["spare_slvt"]:
    sys.exit("spare_picture: no spare cells in %s" % arguments.def_file)

# DRAWING
# Spare cells are drawn larger than they are, so that a group shows at this
# scale. y grows downwards in SVG.
style = {"macro": ("#555555", 0), "register": ("#9a9a9a", 0), "spare_lvt": ("#1f9e3a", 1.0),
         "spare_slvt": ("#e07b00", 1.0), "revision": ("#d0021b", 1.5)}
scale = arguments.scale
out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width * scale, height * scale),
       '<rect width="100%" height="100%" fill="white" stroke="black"/>']
for kind in ("macro", "register", "spare_lvt", "spare_slvt", "revision"):
    colour, grow = style[kind]
    for x, y, w, h in shapes[kind]:
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>'
                   % ((x - grow) * scale, (height - y - h - grow) * scale, (w + 2 * grow) * scale,
                      (h + 2 * grow) * scale, colour))
out.append("</svg>")
with open(arguments.out, "w") as stream:
    stream.write("\n".join(out) + "\n")
print("spare picture: %d registers, %d LVT and %d SLVT spare cells, %d revision ID ties in %s"
      % (len(shapes["register"]), len(shapes["spare_lvt"]), len(shapes["spare_slvt"]), len(shapes["revision"]),
         arguments.out))
