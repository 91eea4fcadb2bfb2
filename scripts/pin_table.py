#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import defaultdict

BIT = re.compile(r"^(.+)\[(\d+)\]$")
NUMBER = re.compile(r"^-?\d+$")
EDGE_ORDER = ["south", "west", "east", "north", "over the core"]

# (x, y) of a shape point for each DEF orientation
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

parser = argparse.ArgumentParser(description="pin coordinates of a placed DEF as RST tables")
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--segment", action="append", default=[], metavar="NAME=FIRST:LAST",
                    help="a stretch of one edge, from pin FIRST to pin LAST")
arguments = parser.parse_args()


def fail(message):
    sys.exit("pin table FAIL: %s" % message)


# READ THE DEF UP TO THE END OF PINS
dbu = None
die = None
declared = None
pin_text = []
try:
    with open(arguments.def_file) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if NUMBER.match(word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    declared = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            else:
                pin_text.append(line)
        else:
            if declared is not None:
                fail("PINS section of %s has no end" % arguments.def_file)
except OSError as error:
    fail(error)
except (ValueError, IndexError):
    fail("cannot read the header of %s" % arguments.def_file)

if declared is None:
    fail("no PINS section in %s" % arguments.def_file)
if not declared:
    fail("the PINS section of %s is empty" % arguments.def_file)
if dbu is None or die is None:
    fail("no UNITS or DIEAREA before the PINS of %s" % arguments.def_file)


# PARSE EACH PIN
def parse_pin(statement):
    tokens = re.findall(r"[()]|[^\s()]+", statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("no pin name")
    pin = {"name": tokens[1], "direction": None, "ports": []}
    loose = {"shapes": [], "place": None}
    port = loose
    position = 2

    def take(count):
        nonlocal position
        if position + count > len(tokens):
            raise ValueError("ends early")
        words = tokens[position:position + count]
        position += count
        return words

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")" or not NUMBER.match(x) or not NUMBER.match(y):
            raise ValueError("bad point %s" % " ".join([opening, x, y, closing]))
        return int(x), int(y)

    while position < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            raise ValueError("'%s' where a + was due" % plus)
        if keyword in ("NET", "USE"):
            take(1)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0].lower()
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            layer = take(1)[0]
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            corner_a, corner_b = point(), point()
            port["shapes"].append((layer, corner_a, corner_b))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin = point()
            orient = take(1)[0]
            if orient not in ORIENTS:
                raise ValueError("unknown orientation %s" % orient)
            port["place"] = (origin, orient)
        else:
            raise ValueError("cannot handle + %s" % keyword)

    if loose["shapes"] or loose["place"]:
        pin["ports"].insert(0, loose)
    if not pin["ports"]:
        raise ValueError("no shapes")

    # shapes in die coordinates
    pin["shapes"] = []
    for port in pin["ports"]:
        if not port["shapes"]:
            raise ValueError("a port without shapes")
        if port["place"] is None:
            raise ValueError("not placed")
        (origin_x, origin_y), orient = port["place"]
        for layer, corner_a, corner_b in port["shapes"]:
            xs, ys = zip(*(ORIENTS[orient](*corner) for corner in (corner_a, corner_b)))
            pin["shapes"].append((layer, (origin_x + min(xs), origin_y + min(ys),
                                          origin_x + max(xs), origin_y + max(ys))))
    return pin


pins = {}
for statement in " ".join(pin_text).split(";"):
    if not statement.strip():
        continue
    try:
        pin = parse_pin(statement)
    except (ValueError, IndexError) as error:
        fail("cannot parse pin '%s': %s" % (" ".join(statement.split())[:80], error))
    if pin["name"] in pins:
        fail("pin %s appears twice" % pin["name"])
    pins[pin["name"]] = pin
if len(pins) != declared:
    fail("PINS declares %d pins, %d found" % (declared, len(pins)))


# EDGES AND POSITIONS
def edge_of(box):
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    if len(edges) > 1:
        return None
    return edges[0] if edges else "over the core"


# centre along the edge, or across the straps
def along(edge, box):
    in_y = edge in ("west", "east") or (edge == "over the core" and box[3] - box[1] < box[2] - box[0])
    return (box[1] + box[3]) / 2 if in_y else (box[0] + box[2]) / 2


def microns(value):
    return "%.3f" % (value / dbu)


for pin in pins.values():
    layers = sorted({layer for layer, _ in pin["shapes"]})
    edges = {edge_of(box) for _, box in pin["shapes"]}
    if len(layers) != 1 or len(edges) != 1 or None in edges:
        fail("pin %s has shapes on %s at %s" % (pin["name"], ", ".join(layers),
                                                ", ".join(str(edge) for edge in edges)))
    pin["layer"], pin["edge"] = layers[0], edges.pop()
    boxes = [box for _, box in pin["shapes"]]
    pin["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                  max(b[2] for b in boxes), max(b[3] for b in boxes))
    pin["position"] = along(pin["edge"], pin["box"])


# BUSES AND SCALARS
buses = defaultdict(dict)
for name in pins:
    match = BIT.match(name)
    if match:
        buses[match.group(1)][int(match.group(2))] = pins[name]
    else:
        buses[name] = None

rows = []
for name, bits in buses.items():
    if bits is None:
        pin = pins[name]
        boxes = sorted((box for _, box in pin["shapes"]), key=lambda box: along(pin["edge"], box))
        elements = [(along(pin["edge"], box), box) for box in boxes]
        label = name
    else:
        if sorted(bits) != list(range(len(bits))):
            fail("bus %s does not run from bit 0 without gaps" % name)
        members = [bits[index] for index in range(len(bits))]
        if len({(member["layer"], member["edge"], member["direction"]) for member in members}) != 1:
            fail("bits of bus %s differ in layer, edge or direction" % name)
        pin = members[0]
        elements = [(member["position"], member["box"]) for member in members]
        label = "%s[%d:0]" % (name, len(bits) - 1) if len(bits) > 1 else "%s[0]" % name

    sizes = {(box[2] - box[0], box[3] - box[1]) for _, box in elements}
    size = "%s x %s" % tuple(microns(value) for value in sizes.pop()) if len(sizes) == 1 else "varies"
    steps = [second[0] - first[0] for first, second in zip(elements, elements[1:])]
    if not steps:
        pitch = ""
    elif max(steps) - min(steps) <= 1:
        pitch = microns(sum(steps) / len(steps))
    else:
        pitch = "%s to %s" % (microns(min(steps)), microns(max(steps)))
    rows.append({"label": label, "count": len(elements), "direction": pin["direction"] or "",
                 "layer": pin["layer"], "edge": pin["edge"], "size": size,
                 "first": elements[0][0], "last": elements[-1][0], "pitch": pitch})

rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), min(row["first"], row["last"])))


# SEGMENTS OF AN EDGE
segments = []
for text in arguments.segment:
    match = re.match(r"^([^=]+)=([^:]+):(.+)$", text)
    if not match:
        fail("segment '%s' is not NAME=FIRST:LAST" % text)
    title, first, last = match.groups()
    for end in (first, last):
        if end not in pins:
            fail("segment %s: no pin %s" % (title, end))
    if pins[first]["edge"] != pins[last]["edge"]:
        fail("segment %s: %s and %s are on different edges" % (title, first, last))
    edge = pins[first]["edge"]
    low, high = sorted((pins[first]["position"], pins[last]["position"]))
    count = sum(1 for pin in pins.values() if pin["edge"] == edge and low <= pin["position"] <= high)
    segments.append([title, edge, "``%s`` to ``%s``" % (first, last), microns(low), microns(high), str(count)])


# RST
def table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(text + [rule])


pin_lines = [["``%s``" % row["label"], str(row["count"]), row["direction"], row["layer"], row["edge"],
              row["size"], microns(row["first"]), microns(row["last"]), row["pitch"]] for row in rows]
output = [".. Generated by scripts/pin_table.py from %s. Do not edit." % arguments.def_file, ""]
if segments:
    output += ["Edge segments, from the centre of the first pin to the centre of the last (um):", "",
               table(["Segment", "Edge", "First and last pin", "From", "To", "Pins"], segments), ""]
note = ("Pins and supply straps (um). Positions are shape centres, in x along the south and north "
        "edges and across the straps, in y along the west and east edges. First is bit 0, or the "
        "westernmost strap.")
output += textwrap.wrap(note, 79) + ["",
           table(["Pin or bus", "Bits", "Dir", "Layer", "Edge", "Shape (w x h)", "First", "Last", "Pitch"],
                 pin_lines), ""]

with open(arguments.out, "w") as out:
    out.write("\n".join(output))
print("pin table: %d pins in %d rows, %d segments, from %s to %s"
      % (len(pins), len(rows), len(segments), arguments.def_file, arguments.out))
