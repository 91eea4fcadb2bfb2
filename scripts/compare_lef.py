#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", re.S | re.M)


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit("lef FAIL: no MACRO in %s" % path)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit("lef FAIL: no SIZE in %s" % path)
    pins = {name: [line.strip() for line in block.splitlines() if line.strip()]
            for name, block in PIN.findall(body)}
    if not pins:
        sys.exit("lef FAIL: no PIN in %s" % path)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", body, re.S | re.M)
    shapes = [line.strip() for line in obstruction.group(1).splitlines()] if obstruction else []
    return macro.group(1), size.groups(), pins, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF of the release whose pins and outline must be kept")
    parser.add_argument("lef", help="LEF to compare")
    parser.add_argument("--obstructions", action="store_true", help="the obstructions must equal the reference's too")
    args = parser.parse_args()

    name_a, size_a, pins_a, shapes_a = read(args.reference)
    name_b, size_b, pins_b, shapes_b = read(args.lef)
    failures = []
    if name_a != name_b:
        failures.append("macro %s against %s" % (name_b, name_a))
    if size_a != size_b:
        failures.append("outline %s x %s um against %s x %s um" % (size_b + size_a))
    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    changed = sorted(pin for pin in set(pins_a) & set(pins_b) if pins_a[pin] != pins_b[pin])
    for label, names in (("missing", missing), ("new", extra), ("changed", changed)):
        if names:
            failures.append("%d pins %s (%s)" % (len(names), label, ", ".join(names[:5])))
    print("outline %s %s x %s um, %d pins compared" % ("FAIL" if size_a != size_b else "PASS", size_b[0], size_b[1],
                                                        len(pins_a)))
    # The obstructions follow the routing near the die edge and may differ.
    common = len(set(shapes_a) & set(shapes_b))
    print("obstructions: %d shapes, %d in the reference, %d shared" % (len(shapes_b), len(shapes_a), common))
    if args.obstructions and shapes_a != shapes_b:
        failures.append("obstructions differ from the reference")
    if failures:
        print("pins FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("pins PASS: every pin's layers and shapes equal the reference")


if __name__ == "__main__":
    main()
