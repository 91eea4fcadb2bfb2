#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Every RVT cell becomes its SLVT twin.
broken, count = re.subn(r"^(\s*\w+_ASAP7_75t_)R(\s+\S+\s*\()", r"\1SL\2", text, flags=re.M)
if count < 1000:
    sys.exit("only %d RVT cells found in %s" % (count, source))
open(target, "w").write(broken)
print("turned %d RVT cells into SLVT in %s" % (count, target))
