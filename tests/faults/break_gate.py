#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The data input of the parser's ready register is tied low, so pkt_in_ready
# never rises after reset. A datapath fault would stay hidden behind the fill
# for 8,320 slots, beyond any trace from reset.
pattern = re.compile(r"(\\u_control\.in_ready\$_DFF_P_\s+\([^;]*?\.D\()[^)]*(\))", re.S)
broken, count = pattern.subn(r"\g<1>1'b0\2", text)
if count != 1:
    sys.exit("the ready register of the parser was not found in %s" % source)
open(target, "w").write(broken)
print("tied the D input of u_control.in_ready low in %s" % target)
