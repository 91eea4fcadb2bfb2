#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from netlist import Netlist, NetlistError, read_lef_directions

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser(description="scan chains of a netlist, traced from scan_in to scan_out")
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--out", required=True, help="chain, length and inversion, one chain a line")
parser.add_argument("--order", help="flops of each chain in shift order")
arguments = parser.parse_args()


def fail(message):
    sys.exit("scan FAIL: %s" % message)


try:
    design = Netlist(arguments.netlist)
except (OSError, NetlistError) as error:
    fail(error)
directions = read_lef_directions(arguments.lef)

# NET ALIASES
alias = {}


def root(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


for left, right in design.assigns:
    alias[root(left)] = root(right)

# LOADS
# Each net maps to the input pins it feeds, and each instance to its output net.
loads = defaultdict(list)
outputs = {}
for name, (cell, pins) in design.instances.items():
    if cell not in directions:
        fail("no LEF view of %s (%s)" % (cell, name))
    for pin, bits in pins.items():
        direction = directions[cell].get(pin)
        if direction is None:
            fail("%s has no pin %s (%s)" % (cell, pin, name))
        for bit in bits:
            if direction == "input":
                loads[root(bit)].append((name, pin))
            elif direction == "output" and pin in ("Y", "QN"):
                outputs[name] = root(bit)
ports_out = defaultdict(list)
for bit, direction in design.directions.items():
    if direction == "output":
        ports_out[root(bit)].append(bit)


def next_stage(net):
    """Scan inputs and scan_out ports reached from net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        found += [("port", bit, inverted) for bit in ports_out.get(net, []) if bit.startswith("scan_out[")]
        for name, pin in loads.get(net, []):
            cell = design.instances[name][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inverted))
            elif BUFFER.match(cell) and name in outputs:
                pending.append((outputs[name], inverted))
            elif INVERTER.match(cell) and name in outputs:
                pending.append((outputs[name], inverted ^ 1))
    return found


# CHAINS
lines, order_lines = [], []
used = set()
for chain in range(arguments.chains):
    net = root("scan_in[%d]" % chain)
    inverted = 0
    flops = []
    while True:
        found = next_stage(net)
        if len(found) != 1:
            where = flops[-1] if flops else "scan_in[%d]" % chain
            fail("chain %d: %d scan loads after %s (%s)" % (chain, len(found), where,
                 ", ".join(item[1] for item in found[:4]) or "none"))
        kind, target, path_inverted = found[0]
        inverted ^= path_inverted
        if kind == "port":
            if target != "scan_out[%d]" % chain:
                fail("chain %d ends at %s" % (chain, target))
            break
        if target in used:
            fail("chain %d: %s is on a chain twice" % (chain, target))
        used.add(target)
        flops.append(target)
        inverted ^= 1            # the flop drives QN
        if target not in outputs:
            fail("chain %d: %s drives no QN net" % (chain, target))
        net = outputs[target]
    lines.append("%d %d %d" % (chain, len(flops), inverted))
    order_lines += ["%d %d %s" % (chain, index, flop) for index, flop in enumerate(flops)]

scan_flops = sum(1 for cell, _ in design.instances.values() if SCAN_FLOP.match(cell))
if len(used) != scan_flops:
    fail("%d scan flops, %d of them on chains" % (scan_flops, len(used)))

with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
if arguments.order:
    with open(arguments.order, "w") as out:
        out.write("\n".join(order_lines) + "\n")
lengths = [int(line.split()[1]) for line in lines]
print("scan: %d flops in %d chains of %d to %d, %d chains inverting"
      % (len(used), arguments.chains, min(lengths), max(lengths), sum(int(line[-1]) for line in lines)))
