#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_reach import (REGISTER, LayoutError, centre, group_centres, nearest, read_components, read_sizes,
                         spare_groups)

parser = argparse.ArgumentParser(description="copy of a DEF without the spare group whose loss is felt farthest")
parser.add_argument("source", metavar="DEF")
parser.add_argument("target", metavar="OUT.def")
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()

try:
    sizes = read_sizes(arguments.lef)
    units, _, components = read_components(arguments.source)
    groups, _ = spare_groups(components, sizes, units)
    registers = [centre(component, sizes, units) for component in components
                 if REGISTER.match(component[1]) and not component[0].startswith("spare_")]
except (OSError, LayoutError) as error:
    sys.exit(error)
if not groups or not registers:
    sys.exit("%s holds no spare group or no register" % arguments.source)

# Without a group, the registers nearest to it fall back to their second
# nearest group, and all others keep their reach.
centres = group_centres(groups)
reaches = [nearest(point, centres) + [(float("inf"), None)] for point in registers]
worst = {}
for number in centres:
    worst[number] = max(found[1][0] if found[0][1] == number else found[0][0] for found in reaches)
chosen = min(centres, key=lambda number: (-worst[number], number))
prefix = "spare_g%s_" % chosen

# COPY
removed, skipping = 0, False
with open(arguments.source) as source, open(arguments.target, "w") as target:
    section = False
    for line in source:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = True
            line = "COMPONENTS %d ;\n" % (int(words[1]) - len(groups[chosen]))
        elif words[:2] == ["END", "COMPONENTS"]:
            section = False
        elif section and (skipping or words[:1] == ["-"] and words[1:2] and words[1].startswith(prefix)):
            skipping = not line.rstrip().endswith(";")
            if not skipping:
                removed += 1
            continue
        target.write(line)
if removed != len(groups[chosen]):
    sys.exit("removed %d components of %s, expected %d" % (removed, prefix, len(groups[chosen])))
print("spare_g%s: %d cells removed, worst reach without it %.1f um, in %s"
      % (chosen, removed, worst[chosen], arguments.target))
