import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="wires, vias and cells of two DEFs of one block, layer by layer")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--lef", nargs="+", default=[], help="technology LEF, for the layers of its vias")
parser.add_argument("--rst", help="the table in reStructuredText")
parser.add_argument("--same-from", help="this layer and those above it must not differ")
args = parser.parse_args()

ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def fail(message):
    print("layers FAIL: %s" % message)
    sys.exit(1)


def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name, vias[words[1]] = words[1], set()
            elif name and words[:1] == ["LAYER"] and len(words) >= 2:
                vias[name].add(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        fail("unterminated statement: %s" % " ".join(text)[:80])


class Layout:
    def __init__(self, path, vias):
        self.path = path
        self.vias = dict(vias)
        self.shapes = collections.Counter()      # (layer, key)
        self.cells = {}
        self.read()

    def read(self):
        section = None
        body = []
        try:
            handle = open(self.path)
        except OSError as error:
            fail(str(error))
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section, body = words[0], []
                continue
            if section and words[:2] == ["END", section]:
                getattr(self, "read_" + section.lower())(body)
                section = None
                continue
            if section:
                body.append(line.strip())
        if not self.cells:
            fail("%s holds no components" % self.path)

    def read_vias(self, body):
        for statement in statements(body):
            name = statement.split()[1]
            layers = set(re.findall(r"\+ RECT (\S+)", statement))
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if match:
                layers |= set(match.groups())
            self.vias[name] = layers

    def read_components(self, body):
        for statement in statements(body):
            words = statement.split()
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.cells[words[1]] = (words[2],) + (placed.groups() if placed else ())

    def read_nets(self, body):
        self.wires(body, special=False)

    def read_specialnets(self, body):
        self.wires(body, special=True)

    def wires(self, body, special):
        for statement in statements(body):
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
                part = re.split(r"\s\+ (?!SHAPE|MASK)", part)[0].rstrip(" ;")
                self.segment(part.split(), special)

    def segment(self, words, special):
        layer = words[0]
        points, last, rest = [], None, []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if last is not None:
                    values = [last[i] if v == "*" and i < 2 else v for i, v in enumerate(values)]
                points.append(tuple(values))
                last = values
                index = end + 1
            else:
                rest.append(word)
                index += 1
        key = (special, tuple(points), tuple(rest), tuple(words[1:2]) if special else ())
        via = [word for word in rest if word in self.vias]
        if via:
            for via_layer in self.vias[via[0]]:
                self.shapes[(via_layer, key)] += 1
        if layer in ORDER:
            self.shapes[(layer, key)] += 1
        elif not via:
            fail("%s: wire on unknown layer %s" % (self.path, layer))


vias = lef_vias(args.lef)
before = Layout(args.before, vias)
after = Layout(args.after, vias)

rows = []
for layer in ORDER:
    old = collections.Counter({k: v for k, v in before.shapes.items() if k[0] == layer})
    new = collections.Counter({k: v for k, v in after.shapes.items() if k[0] == layer})
    removed = sum((old - new).values())
    added = sum((new - old).values())
    rows.append((layer, sum(old.values()), removed, added, "differs" if removed or added else "same"))

moved = [name for name, place in before.cells.items() if after.cells.get(name) != place]
added_cells = [name for name in after.cells if name not in before.cells]
rows.append(("cells", len(before.cells), len(moved), len(added_cells),
             "differs" if moved or added_cells else "same"))

header = ("layer", "shapes in base", "removed", "added", "mask")
print("%-6s %14s %8s %8s  %s" % header)
for row in rows:
    print("%-6s %14d %8d %8d  %s" % row)
changed = [row[0] for row in rows if row[4] == "differs"]
print("layers that differ: %s" % (" ".join(changed) if changed else "none"))
held = ORDER[ORDER.index(args.same_from):] if args.same_from else []

if args.rst:
    with open(args.rst, "w") as out:
        out.write(".. Generated by scripts/compare_layers.py.\n\n")
        widths = [8, 16, 9, 9, 9]
        rule = " ".join("=" * w for w in widths)
        out.write(rule + "\n")
        out.write(" ".join(h.ljust(w) for h, w in zip(("Layer", "Shapes in 1.4", "Removed", "Added", "Mask"), widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write(" ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")

if held:
    moved_up = [layer for layer in changed if layer in held]
    if moved_up:
        fail("%s differ, and %s and above must not" % (" ".join(moved_up), args.same_from))
    print("layers PASS: %s to %s as in the base" % (held[0], held[-1]))
