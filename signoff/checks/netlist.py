import re
from pathlib import Path

from kit_models import CheckError

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]:;,.{}=\#])
""", re.S | re.X)


def tokens(text, path):
    position = 0
    line = 1
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            result.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "attribute"):
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


def constant_bits(text):
    text = re.sub(r"\s", "", text).replace("_", "")
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if any(c in "xz?" for c in digits):
            raise CheckError(f"unknown bits in decimal constant {text}")
        value = bin(int(digits))[2:]
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit == "x" else "z") * bits_per_digit[base]
            else:
                value += bin(int(digit, 16))[2:].zfill(bits_per_digit[base])
    width = int(width) if width else max(32, len(value))
    value = value.rjust(width, value[0] if value[0] in "xz" else "0")[-width:]
    return ["1'b" + bit for bit in value]


class Module:
    """A flat structural module: ports, nets and cell instances, one net a bit."""

    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    # nets
    def bits(self, name, index=None, low=None):
        if index is None:
            if name not in self.ranges:
                return [name]
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        if low is None:
            return [f"{name}[{index}]"]
        step = -1 if index >= low else 1
        return [f"{name}[{i}]" for i in range(index, low + step, step)]

    def find(self, net):
        while self.aliases.get(net, net) != net:
            parent = self.aliases[net]
            self.aliases[net] = self.aliases.get(parent, parent)
            net = parent
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and ports stay the representative of their group
        if second.startswith("1'b") or second.split("[")[0] in self.directions:
            first, second = second, first
        self.aliases[second] = first


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", -1)

    def take(self, value=None, kind=None):
        item = self.peek()
        if (value is not None and item[1] != value) or (kind is not None and item[0] != kind) or item[0] == "end":
            wanted = value or kind
            raise CheckError(f"{self.path}:{item[2]}: expected {wanted}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def number(self):
        return int(self.take(kind="number"))

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        item = self.peek()
        if item[1] == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if item[0] == "constant":
            self.take()
            return constant_bits(item[1])
        if item[0] == "number":
            raise CheckError(f"{self.path}:{item[2]}: unsized constant {item[1]}")
        name = self.take(kind="name")
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        low = None
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return module.bits(name, high, low)

    def declaration(self, module, keyword):
        self.take(keyword)
        if self.peek()[1] == "wire":
            self.take("wire")
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")
            if span is not None:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise CheckError(f"{self.path}:{self.peek()[2]}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                module.join(target, source)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take(kind="name")
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}:{self.peek()[2]}: parameters on cell {cell}")
        name = self.take(kind="name")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise CheckError(f"{self.path}:{self.peek()[2]}: connection by position on {name}")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = (cell, pins)

    def module(self, wanted):
        names = []
        found = None
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take(kind="name"))
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[0] != "name" or self.peek()[1] in ("input", "output", "inout"):
                        raise CheckError(f"{self.path}:{self.peek()[2]}: port list of {module.name} not read")
                    module.port_order.append(self.take(kind="name"))
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                keyword = self.peek()
                if keyword[1] in ("input", "output", "inout", "wire"):
                    self.declaration(module, keyword[1])
                elif keyword[1] == "assign":
                    self.assign(module)
                elif keyword[0] == "name":
                    self.instance(module)
                else:
                    raise CheckError(f"{self.path}:{keyword[2]}: statement not read: {keyword[1]!r}")
            self.take("endmodule")
            names.append(module.name)
            if module.name == wanted:
                found = module
        if found is None:
            raise CheckError(f"{self.path}: no module {wanted}, only {', '.join(names) or 'none'}")
        if len(names) > 1:
            raise CheckError(f"{self.path}: {len(names)} modules, only a flat netlist is read")
        return found


def read_netlist(path, top):
    path = Path(path)
    return Parser(path.read_text(), path).module(top)


def read_cell_pins(paths):
    """Pin directions and widths of every module in the given model files."""
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                           match.group(3)):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for pin in declaration.group(5).split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        pins[pin] = (declaration.group(1), width)
            cells[match.group(1)] = pins
    return cells
