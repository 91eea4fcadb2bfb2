#!/usr/bin/env python3
import re
import sys

source, order, target = sys.argv[1], sys.argv[2], sys.argv[3]
CHAIN = 5

flops = [line.split()[2] for line in open(order) if line.split()[0] == str(CHAIN)]
if not flops:
    sys.exit("chain %d not found in %s" % (CHAIN, order))
flop = flops[len(flops) // 2]

# The flop's scan input is left open, which cuts the chain in the middle.
text = open(source).read()
name = re.escape("\\" + flop if re.search(r"[^\w$]", flop) else flop)
pattern = re.compile(r"(\s%s\s+\([^;]*?\.SI\()[^)]*(\))" % name, re.S)
broken, count = pattern.subn(r"\1\2", text)
if count != 1:
    sys.exit("scan input of %s not found in %s" % (flop, source))
open(target, "w").write(broken)
print("cut chain %d at %s in %s" % (CHAIN, flop, target))
