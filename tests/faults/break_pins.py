#!/usr/bin/env python3
import os
import re
import sys

source, folder = sys.argv[1], sys.argv[2]

# HEADER AND PINS
# Components and everything after the pins are left out to keep the files small.
header, pins = [], []
section = None
with open(source) as text:
    for line in text:
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("PINS "):
            section = "pins"
        if section == "pins":
            pins.append(line)
        elif section is None:
            header.append(line)
        if line.startswith("END COMPONENTS"):
            section = None
        elif line.startswith("END PINS"):
            break
if not pins:
    sys.exit("no PINS section in %s" % source)


def write(name, lines):
    with open(os.path.join(folder, name), "w") as out:
        out.writelines(lines + ["END DESIGN\n"])


write("pins_only.def", header + pins)
write("no_pins.def", header)

# One pin loses the y of its placement.
broken = "".join(pins)
broken, count = re.subn(r"(- out_q\[3\] \+ NET .*?\+ FIXED \( -?\d+) -?\d+ \)", r"\1 )", broken, flags=re.S)
if count != 1:
    sys.exit("out_q[3] not found in %s" % source)
write("bad_pin.def", header + [broken])
print("wrote pins_only.def, no_pins.def and bad_pin.def in %s" % folder)
