#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
first, second = "out_i[0]", "out_i[1]"
text = open(source).read()


def block(name):
    match = re.search(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        sys.exit("pin %s not found in %s" % (name, source))
    return match.group(0)


def shapes(pin):
    return re.findall(r"^\s*RECT .*$", pin, re.M)


one, two = block(first), block(second)
if not shapes(one) or len(shapes(one)) != len(shapes(two)):
    sys.exit("pins %s and %s have no matching shapes" % (first, second))
swapped_one = one
swapped_two = two
for a, b in zip(shapes(one), shapes(two)):
    swapped_one = swapped_one.replace(a, b)
    swapped_two = swapped_two.replace(b, a)
open(target, "w").write(text.replace(one, swapped_one).replace(two, swapped_two))
print("swapped the places of %s and %s in %s" % (first, second, target))
