#!/usr/bin/env python3
import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
name = re.escape(port)

# Port list, declaration and the assigns that drive it
text, listed = re.subn(r"(module\s+\w+\s*\([^;]*?)\s*\b%s\b\s*,?" % name, r"\1", text, count=1, flags=re.S)
text = re.sub(r",(\s*)\)\s*;", r"\1);", text, count=1)
text, declared = re.subn(r"^\s*output\s*(\[\d+:\d+\])?\s*%s\s*;\n" % name, "", text, flags=re.M)
text, assigned = re.subn(r"^\s*assign\s+%s(\[\d+\])?\s*=[^;]*;\n" % name, "", text, flags=re.M)
if listed != 1 or declared != 1:
    sys.exit("output %s not found in %s" % (port, source))
# Cells that still drive the port's bits drive wires of their own instead.
bits = sorted(set(re.findall(r"(?<=[(\s])%s\[(\d+)\](?=[\s),])" % name, text)), key=int)
text = re.sub(r"(?<=[(\s])%s\[(\d+)\](?=[\s),])" % name, r"%s_removed_\1" % port, text)
wires = "".join(" wire %s_removed_%s;\n" % (port, bit) for bit in bits)
text = re.sub(r"(module\s+\w+\s*\([^;]*\);\n)", lambda match: match.group(1) + wires, text, count=1)
if re.search(r"[(\s]%s(\[\d+\])?[\s),;]" % name, text):
    sys.exit("%s is still used in %s" % (port, target))
open(target, "w").write(text)
print("removed %s, %d assigns and %d driven bits from %s" % (port, assigned, len(bits), target))
