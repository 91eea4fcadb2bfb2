#!/usr/bin/env python3
import re
import sys

# The kit models only the RVT cells. The LVT and SLVT cells are the same
# logic, so each gets a wrapper around its RVT twin.
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)

target, sources = sys.argv[1], sys.argv[2:]
wrappers = []
count = 0
for source in sources:
    for match in MODULE.finditer(open(source).read()):
        name, ports, body = match.group(1), match.group(3), match.group(4)
        ports = [port.strip() for port in ports.split(",")] if ports and ports.strip() else []
        directions = {}
        for kind, names in DECLARATION.findall(body):
            for port in names.split(","):
                directions[port.strip()] = kind
        if any(port not in directions for port in ports):
            sys.exit("cannot read the ports of %s_ASAP7_75t_R in %s" % (name, source))
        for flavour in ("L", "SL"):
            lines = ["module %s_ASAP7_75t_%s (%s);" % (name, flavour, ", ".join(ports))]
            lines += ["  %s %s;" % (directions[port], port) for port in ports]
            if ports:
                connections = ", ".join(".%s(%s)" % (port, port) for port in ports)
                lines.append("  %s_ASAP7_75t_R twin (%s);" % (name, connections))
            lines.append("endmodule\n")
            wrappers.append("\n".join(lines))
        count += 1
if count < 100:
    sys.exit("only %d cells found in %s" % (count, " ".join(sources)))
open(target, "w").write("\n".join(wrappers))
print("%d cells wrapped as LVT and SLVT in %s" % (count, target))
