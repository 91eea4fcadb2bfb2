#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import Netlist, NetlistError

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
HOLD_MASTER = "HB1xp67_ASAP7_75t_R"
INSTANCE = re.compile(r"^ (\S+) (\S+) +\(")

parser = argparse.ArgumentParser(description="copy of a netlist with an HB cell put before the SI pin of some scan flops")
parser.add_argument("source", metavar="NETLIST")
parser.add_argument("target", metavar="OUT.v")
parser.add_argument("--cells", type=int, required=True)
arguments = parser.parse_args()

try:
    design = Netlist(arguments.source)
except (OSError, NetlistError) as error:
    sys.exit(error)

# FLOPS ON SCAN LINKS
# Flops fed from a scan_in port are left alone, so that every new cell sits
# between two flops of a chain.
root = design.root_of()
ports = {root(bit) for bit in design.directions}
links = sorted(name for name, (cell, pins) in design.instances.items()
               if SCAN_FLOP.match(cell) and len(pins.get("SI", ())) == 1 and root(pins["SI"][0]) not in ports)
if arguments.cells < 1 or arguments.cells > len(links):
    sys.exit("%d cells asked for, and %s has %d scan flops fed by another flop" % (arguments.cells, arguments.source,
                                                                                  len(links)))
step = len(links) // arguments.cells
chosen = {name: number for number, name in enumerate(links[::step][:arguments.cells])}

# COPY
# The netlist writes one instance to a block of lines, with each pin on a
# line of its own, so the SI line of a chosen flop is rewritten in place.
# The new wires are declared ahead of the first instance.
new_cells, rewired, current = [], 0, None
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        match = INSTANCE.match(line)
        if match and current is None:
            target.write("".join(" wire fault_scan_hold_net_%d;\n" % number for number in range(len(chosen))))
        if match:
            current = match.group(2).lstrip("\\")
        if line.startswith("endmodule"):
            target.write("".join(new_cells))
        elif current in chosen and ".SI(" in line:
            number = chosen[current]
            pin = re.search(r"\.SI\(([^()]*)\)", line)
            net = "fault_scan_hold_net_%d" % number
            new_cells.append(" %s fault_scan_hold_%d (.A(%s),\n    .Y(%s));\n" % (HOLD_MASTER, number, pin.group(1), net))
            line = line[:pin.start(1)] + net + line[pin.end(1):]
            rewired += 1
        target.write(line)
if rewired != len(chosen):
    sys.exit("rewired the SI pin of %d flops, expected %d" % (rewired, len(chosen)))
print("%d %s cells put before the SI pin of scan flops fed by another flop, in %s"
      % (rewired, HOLD_MASTER, arguments.target))
