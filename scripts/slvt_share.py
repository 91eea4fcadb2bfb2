#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist, NetlistError

STANDARD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist")
parser.add_argument("netlist")
parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
parser.add_argument("--macros", nargs="*", default=["fakeram_256x64"])
arguments = parser.parse_args()

try:
    design = Netlist(arguments.netlist)
except (OSError, NetlistError) as error:
    sys.exit("slvt FAIL: %s" % error)

# Taps, fillers, decaps and macros are left out of the count.
counts = {"R": 0, "L": 0, "SL": 0}
unknown = set()
for cell, _ in design.instances.values():
    match = STANDARD.match(cell)
    if match and not PHYSICAL.match(cell):
        counts[match.group(1)] += 1
    elif not match and cell not in arguments.macros:
        unknown.add(cell)

if unknown:
    sys.exit("slvt FAIL: cells of no known flavour: %s" % " ".join(sorted(unknown)[:10]))
cells = sum(counts.values())
if cells == 0:
    sys.exit("slvt FAIL: no standard cells in %s" % arguments.netlist)

share = 100.0 * counts["SL"] / cells
verdict = "PASS" if share <= arguments.limit else "FAIL"
print("slvt %s: %d of %d cells are SLVT, %.1f%% against %.0f%% (RVT %d, LVT %d) in %s"
      % (verdict, counts["SL"], cells, share, arguments.limit, counts["R"], counts["L"], arguments.netlist))
sys.exit(0 if verdict == "PASS" else 1)
