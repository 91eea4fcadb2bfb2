#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import Netlist, NetlistError, read_lef_directions, table_lines

PASSING = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
HOLD_CELL = re.compile(r"^HB[1-4]xp67_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SPARE_FLOP = re.compile(r"^spare_g\d{3}_flop_[01]$")
KINDS = ("same leaf", "same gate", "across gates")

parser = argparse.ArgumentParser(description="links between neighbouring flops of the scan chains, by clock kind")
parser.add_argument("netlist")
parser.add_argument("--order", required=True, help="chain order written by scan_chains.py --order")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--rst", help="the same tables in reStructuredText")
arguments = parser.parse_args()


def fail(message):
    sys.exit("scan links FAIL: %s" % message)


# CHAIN ORDER
chains = defaultdict(list)
try:
    for number, line in enumerate(open(arguments.order), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            fail("%s line %d is not 'chain index flop': %r" % (arguments.order, number, line.strip()))
        chain, index = int(words[0]), int(words[1])
        if index != len(chains[chain]):
            fail("%s line %d: flop %d of chain %d follows flop %d" % (arguments.order, number, index, chain,
                                                                      len(chains[chain]) - 1))
        chains[chain].append(words[2])
except OSError as error:
    fail(error)
flops = [flop for chain in chains.values() for flop in chain]
if not flops:
    fail("%s lists no flops" % arguments.order)
if len(set(flops)) != len(flops):
    twice = [flop for flop, count in Counter(flops).items() if count > 1]
    fail("%s lists %d flops more than once, first %s" % (arguments.order, len(twice), twice[0]))

# NETLIST
try:
    design = Netlist(arguments.netlist)
except (OSError, NetlistError) as error:
    fail(error)
try:
    directions = read_lef_directions(arguments.lef)
except OSError as error:
    fail(error)
for chain in sorted(chains):
    for port in ("scan_in[%d]" % chain, "scan_out[%d]" % chain):
        if port not in design.directions:
            fail("chain %d: the netlist has no port %s" % (chain, port))
for flop in flops:
    if flop not in design.instances:
        fail("%s of the order is not in the netlist" % flop)
    if not SCAN_FLOP.match(design.instances[flop][0]):
        fail("%s of the order is a %s, not a scan flop" % (flop, design.instances[flop][0]))

root = design.root_of()
loads, outputs, driver = defaultdict(list), {}, {}
for name, (cell, pins) in design.instances.items():
    if cell not in directions:
        fail("no LEF view of %s (%s)" % (cell, name))
    for pin, bits in pins.items():
        direction = directions[cell].get(pin)
        for bit in bits:
            if direction == "input":
                loads[root(bit)].append((name, pin))
            elif direction == "output":
                outputs[name] = root(bit)
                driver[root(bit)] = name
ports = defaultdict(set)
for bit, direction in design.directions.items():
    ports[root(bit)].add(bit)
clock = root(arguments.clock)
if arguments.clock not in design.directions:
    fail("the netlist has no port %s" % arguments.clock)

# CLOCK GATES
# A gate is the nearest ICG upstream through the tree's buffers and
# inverters; an empty name stands for the free-running clock.
gates = {}


def gate_of(net, flop):
    path = []
    while net not in gates:
        if net == clock:
            gates[net] = ""
            break
        name = driver.get(net)
        cell, pins = design.instances[name] if name else (None, {})
        if cell and CLOCK_GATE.match(cell):
            gates[net] = name
        elif cell and PASSING.match(cell) and pins.get("A") and len(path) < 100:
            path.append(net)
            net = root(pins["A"][0])
        else:
            fail("clock of %s cannot be traced past net %s (driver %s)" % (flop, net, name or "none"))
    for step in path:
        gates[step] = gates[net]
    return gates[net]


def leaf(flop):
    pins = design.instances[flop][1]
    if not pins.get("CLK"):
        fail("%s has no clock net" % flop)
    return root(pins["CLK"][0])


# LINKS
def hold_cells_to(start, flop=None, port=None):
    """HB cells on the path from a net to the SI of flop or to port, through buffers and inverters."""
    pending, seen = [(start, 0)], set()
    while pending:
        net, hold = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if port in ports.get(net, ()) or (flop, "SI") in loads.get(net, ()):
            return hold
        for name, pin in loads.get(net, ()):
            cell = design.instances[name][0]
            if PASSING.match(cell) and name in outputs:
                pending.append((outputs[name], hold + bool(HOLD_CELL.match(cell))))
    fail("no scan path from net %s to %s" % (start, flop or port))


leaves = {flop: leaf(flop) for flop in flops}
gate = {flop: gate_of(leaves[flop], flop) for flop in flops}
links, held, with_hold = Counter(), Counter(), Counter()
rows, ends = [], 0
for chain in sorted(chains):
    order = chains[chain]
    counts, chain_hold = Counter(), 0
    for previous, flop in zip(order, order[1:]):
        if leaves[previous] == leaves[flop]:
            kind = "same leaf"
        elif gate[previous] == gate[flop]:
            kind = "same gate"
        else:
            kind = "across gates"
        hold = hold_cells_to(outputs[previous], flop=flop)
        counts[kind] += 1
        held[kind] += hold
        with_hold[kind] += hold > 0
        chain_hold += hold
    ends += hold_cells_to(root("scan_in[%d]" % chain), flop=order[0])
    ends += hold_cells_to(outputs[order[-1]], port="scan_out[%d]" % chain)
    links.update(counts)
    spares = sum(1 for flop in order if SPARE_FLOP.match(flop))
    rows.append((str(chain), len(order), spares) + tuple(counts[kind] for kind in KINDS) + (chain_hold,))

# TABLES
total = sum(links.values())
kind_rows = [(kind, links[kind], "%.1f%%" % (100.0 * links[kind] / max(total, 1)), with_hold[kind], held[kind])
             for kind in KINDS]
kind_rows.append(("all", total, "100.0%", sum(with_hold.values()), sum(held.values())))
rows.append(("all",) + tuple(sum(row[column] for row in rows) for column in range(1, 7)))
tables = [
    ("Scan links of %s by clock" % arguments.netlist, ("Link", "Links", "Share", "Links with HB", "HB cells"),
     kind_rows),
    ("Scan links by chain", ("Chain", "Flops", "Spare flops") + tuple(kind.capitalize() for kind in KINDS)
     + ("HB cells",), rows),
]


summary = "{:,} flops on {} chains, {} leaf nets under {} gates or the free-running clock".format(
    len(flops), len(chains), len(set(leaves.values())), len(set(gate.values()) - {""}))
summary += ", {} HB cells between the scan ports and the chains' ends".format(ends)
print("\n".join([summary, ""] + sum((table_lines(*table, rst=False) for table in tables), [])))
if arguments.rst:
    with open(arguments.rst, "w") as out:
        header = [".. Generated by scripts/scan_links.py from %s. Do not edit." % arguments.netlist, ""]
        out.write("\n".join(header + [summary + ".", ""] + sum((table_lines(*table, rst=True) for table in tables), [])))
