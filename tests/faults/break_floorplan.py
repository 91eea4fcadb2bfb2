#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
top = int(die.group(4))


def move(match):
    statement = match.group(0)
    return re.sub(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\w+",
                  lambda m: "%s ( %s %d ) S" % (m.group(1), m.group(2), top - 300), statement)


broken, count = re.subn(r"- out_valid \+ NET .*?;", move, text, flags=re.S)
if count != 1:
    sys.exit("out_valid not found in %s" % source)
open(target, "w").write(broken)
print("moved out_valid to the north edge in %s" % target)
