import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("line %d: cannot read %r" % (line, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Netlist:
    """One flat module: ports, bus widths, instances and assigns, bit by bit."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.directions = {}      # port bit -> input, output or inout
        self.ranges = {}          # bus name -> (msb, lsb)
        self.instances = {}       # name -> (cell, {pin: [bit nets, msb first]})
        self.assigns = []         # (left bit, right bit)
        self._read(open(path).read())

    # PARSING
    def _read(self, text):
        self.stream = list(tokens(text))
        self.index = 0
        while self.index < len(self.stream):
            word = self._next()
            if word == "module":
                if self.module is not None:
                    raise NetlistError("%s holds more than one module" % self.path)
                self.module = self._next()
                self._skip_to(";")
            elif word in DECLARATIONS:
                self._declaration(word)
            elif word == "assign":
                self._assign()
            elif word == "endmodule":
                continue
            elif self.module is not None and self.stream[self.index - 1][0] in ("name", "escaped"):
                self._instance(word)
            else:
                raise NetlistError("%s: unexpected %r" % (self.path, word))
        if self.module is None:
            raise NetlistError("%s holds no module" % self.path)
        del self.stream

    def _peek(self):
        if self.index >= len(self.stream):
            raise NetlistError("%s ends inside a statement" % self.path)
        return self.stream[self.index][1]

    def _next(self):
        value = self._peek()
        self.index += 1
        return value

    def _expect(self, value):
        got = self._next()
        if got != value:
            raise NetlistError("%s: expected %r, got %r" % (self.path, value, got))

    def _skip_to(self, value):
        while self._next() != value:
            pass

    def _range(self):
        self._expect("[")
        msb = int(self._next())
        self._expect(":")
        lsb = int(self._next())
        self._expect("]")
        return msb, lsb

    def _declaration(self, kind):
        bits = None
        if self._peek() == "[":
            bits = self._range()
        while True:
            name = self._next()
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in self.expand(name):
                    self.directions[bit] = kind
            if self._next() == ";":
                return

    def _reference(self):
        """A net expression as a list of bit names, msb first."""
        if self._peek() == "{":
            self._next()
            bits = []
            while True:
                bits += self._reference()
                if self._next() == "}":
                    return bits
        kind, value = self.stream[self.index]
        self.index += 1
        if kind == "number":
            return self._constant(value)
        if self._peek() == "[":
            self._next()
            first = int(self._next())
            if self._peek() == ":":
                self._next()
                last = int(self._next())
                self._expect("]")
                step = -1 if first >= last else 1
                return ["%s[%d]" % (value, i) for i in range(first, last + step, step)]
            self._expect("]")
            return ["%s[%d]" % (value, first)]
        return self.expand(value)

    @staticmethod
    def _constant(value):
        if "'" not in value:
            raise NetlistError("unsized constant %s" % value)
        width, digits = value.split("'")
        base = digits[0].lower()
        digits = digits[1:].replace("_", "")
        if base != "b":
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        digits = digits.zfill(int(width))[-int(width):]
        return ["1'b" + digit for digit in digits]

    def _assign(self):
        left = self._reference()
        self._expect("=")
        right = self._reference()
        self._expect(";")
        if len(left) != len(right):
            raise NetlistError("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
        self.assigns += list(zip(left, right))

    def _instance(self, cell):
        name = self._next()
        if name in self.instances:
            raise NetlistError("%s: instance %s twice" % (self.path, name))
        self._expect("(")
        pins = {}
        if self._peek() != ")":
            while True:
                self._expect(".")
                pin = self._next()
                self._expect("(")
                pins[pin] = self._reference() if self._peek() != ")" else []
                self._expect(")")
                if self._next() == ")":
                    break
        else:
            self._next()
        self._expect(";")
        self.instances[name] = (cell, pins)

    def root_of(self):
        """A function that follows the assigns from a net bit to the one that stands for it."""
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in self.assigns:
            alias[root(left)] = root(right)
        return root

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


def read_lef_directions(paths):
    """Pin directions of every cell in the LEF files, {cell: {pin or bus: direction}}."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                base = pin.split("[")[0]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][base] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


def table_lines(title, header, rows, rst):
    """A titled table of the rows, in text or in reStructuredText; integers are right-aligned with commas."""
    text = [header] + [tuple("{:,}".format(value) if isinstance(value, int) else value for value in row)
                       for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    numeric = [isinstance(value, int) for value in rows[0]]

    def line(row):
        return "  ".join(value.rjust(width) if right and row is not text[0] else value.ljust(width)
                         for value, width, right in zip(row, widths, numeric)).rstrip()

    rule = "  ".join(("=" if rst else "-") * width for width in widths)
    if rst:
        body = [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule]
        return [".. table:: %s" % title, ""] + ["   " + row for row in body] + [""]
    return [title, "", line(text[0]), rule] + [line(row) for row in text[1:]] + [""]
