import argparse
import gzip
import re
import sys

from netlist import Netlist, NetlistError

parser = argparse.ArgumentParser(description="next state of the three counts of COUNTS, before and after the clear")
parser.add_argument("before", help="netlist of the base layout")
parser.add_argument("--edits", help="pin connections applied to the base netlist")
parser.add_argument("--after", help="netlist of the patched layout, in place of --edits")
parser.add_argument("--lib", nargs="+", required=True)
args = parser.parse_args()

COUNTS = {
    "malformed": "u_control.malformed_count[%d]$_DFFE_PP_",
    "refused": "u_control.refused_count[%d]$_DFFE_PP_",
    "dropped": "u_control.dropped_count[%d]$_DFFE_PP_",
}
# Cut points of the clear, each low when true: push, and the decode of a
# response word at 0x02. The register of the internal reset is the third.
PUSH_N = "_066260_"
SELECT_N = "_055205_"
RESET_REGISTER = "u_ingress.g_region[11].rst_leaf$_DFF_P_"
STOPS = ("SDFH", "DFF", "fakeram", "ICG", "TIE")


def fail(message):
    print("clear cones FAIL: %s" % message)
    sys.exit(1)


# CELL FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        for index in range(1, len(parts), 2):
            pins = {}
            for match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", parts[index + 1], re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", match.group(2))
                if function:
                    pins[match.group(1)] = function.group(1)
            if pins:
                functions[parts[index]] = pins
    return functions


# NETLIST GRAPH
class Graph:
    def __init__(self, netlist, functions):
        self.cells = {}
        self.pins = {}
        for name, (cell, pins) in netlist.instances.items():
            self.cells[name] = cell
            self.pins[name] = {pin: nets[0] for pin, nets in pins.items() if nets}
        self.functions = functions
        self.index()

    def outputs(self, name):
        cell = self.cells[name]
        known = self.functions.get(cell, {})
        return [pin for pin in self.pins[name] if pin in known or pin in ("QN", "Q", "H", "L")]

    def index(self):
        self.driver = {}
        for name in self.pins:
            for pin in self.outputs(name):
                net = self.pins[name][pin]
                if net in self.driver:
                    fail("net %s has two drivers" % net)
                self.driver[net] = (name, pin)

    def apply(self, path):
        count = 0
        for number, line in enumerate(open(path), 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 3:
                fail("%s:%d: cannot read %r" % (path, number, line))
            name, pin, net = words
            if name not in self.cells:
                fail("%s:%d: no instance %s" % (path, number, name))
            self.pins[name][pin] = net
            count += 1
        self.index()
        return count


def evaluate(graph, net, env, memo, full):
    if net in memo:
        return memo[net]
    if net in env:
        return env[net]
    if net in ("1'b0", "1'b1"):
        return full if net == "1'b1" else 0
    if net not in graph.driver:
        fail("net %s has no driver" % net)
    name, pin = graph.driver[net]
    cell = graph.cells[name]
    if cell.startswith(STOPS):
        fail("cone of the counts reaches %s (%s) outside the cut" % (name, cell))
    inputs = {p: evaluate(graph, n, env, memo, full) for p, n in graph.pins[name].items()
              if p not in graph.outputs(name)}
    expression = graph.functions[cell][pin].replace("!", "~").replace("*", "&").replace("+", "|")
    value = eval(expression, {}, inputs) & full
    memo[net] = value
    return value


def leaves(graph, nets, cut):
    found, seen, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in cut:
            found.add(net)
            continue
        if net not in graph.driver:
            fail("net %s has no driver" % net)
        name, pin = graph.driver[net]
        if graph.cells[name].startswith(STOPS):
            found.add(net)
            continue
        stack += [n for p, n in graph.pins[name].items() if p not in graph.outputs(name)]
    return found


# CHECK
try:
    functions = read_functions(args.lib)
    before = Graph(Netlist(args.before), functions)
    if args.after:
        after = Graph(Netlist(args.after), functions)
    elif args.edits:
        after = Graph(Netlist(args.before), functions)
        print("clear cones: %d pin connections applied" % after.apply(args.edits))
    else:
        fail("give --edits or --after")
except (OSError, NetlistError) as error:
    fail(str(error))

reset_net = before.pins[RESET_REGISTER]["QN"]
cut = {PUSH_N, SELECT_N, reset_net}
for kind, pattern in COUNTS.items():
    registers = [pattern % bit for bit in range(8)]
    for name in registers:
        if name not in before.cells or name not in after.cells:
            fail("register %s is missing" % name)
    old_d = [before.pins[name]["D"] for name in registers]
    new_d = [after.pins[name]["D"] for name in registers]
    variables = sorted(leaves(before, old_d, cut) | leaves(after, new_d, cut))
    if len(variables) > 20:
        fail("%s: %d cone inputs, too many to enumerate" % (kind, len(variables)))
    size = 1 << len(variables)
    full = (1 << size) - 1
    env = {}
    for position, net in enumerate(variables):
        env[net] = sum(1 << row for row in range(size) if (row >> position) & 1)
    for net in cut:
        if net not in env:
            fail("%s: cut net %s is not in the cone" % (kind, net))
    push_n, select_n, not_reset = env[PUSH_N], env[SELECT_N], env[reset_net]
    clear = ~push_n & ~select_n & not_reset & full
    old_memo, new_memo = {}, {}
    q0 = ~env[before.pins[registers[0]]["QN"]] & full
    mismatches = 0
    for bit in range(8):
        old = evaluate(before, old_d[bit], env, old_memo, full)
        new = evaluate(after, new_d[bit], env, new_memo, full)
        cleared = (old ^ q0) if bit == 0 else 0
        expected = (clear & cleared) | (~clear & old & full)
        if new != expected:
            rows = bin(new ^ expected).count("1")
            print("clear cones: %s bit %d differs in %d of %d input rows" % (kind, bit, rows, size))
            mismatches += 1
    if mismatches:
        fail("%s: %d bits do not follow the clear" % (kind, mismatches))
    print("clear cones: %s, 8 bits over %d inputs (%d rows) follow the clear" % (kind, len(variables), size))

print("clear cones PASS")
