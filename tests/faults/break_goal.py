#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The goal on cells_added grows by one cell.
broken, count = re.subn(r'(figure = "cells_added"\nmax = )(\d+)',
                        lambda m: m.group(1) + str(int(m.group(2)) + 1), text)
if count != 1:
    sys.exit("found %d goals on cells_added in %s" % (count, source))
open(target, "w").write(broken)
print("raised the goal on cells_added by one cell in %s" % target)
