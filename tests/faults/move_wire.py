#!/usr/bin/env python3
"""Copies a DEF with the first M6 wire of its NETS section moved by one
track pitch, 0.08 um, along its own direction."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
done = False
inside = False
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        if line.startswith("NETS "):
            inside = True
        match = re.search(r"(NEW|ROUTED) M6 \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line) if inside else None
        if match and not done:
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2, y2 = match.group(4), match.group(5)
            if y2 == "*":
                moved = "%s M6 ( %d %d ) ( %d * )" % (match.group(1), x1 + 80, y1, int(x2) + 80)
            else:
                moved = "%s M6 ( %d %d ) ( * %d )" % (match.group(1), x1, y1 + 80, int(y2) + 80)
            line = line[:match.start()] + moved + line[match.end():]
            print("moved the M6 wire at (%d, %d) by 80 nm" % (x1, y1))
            done = True
        out.write(line)
if not done:
    sys.exit("no M6 wire in %s" % source)
