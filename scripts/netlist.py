# -----------------------------------------------------------------------------
# netlist.py  Reader for flat gate-level Verilog
# -----------------------------------------------------------------------------

import gzip
import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    nets: set = field(default_factory=set)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits.extend(self.expand(port, None))
        return bits

    def expand(self, name, select):
        """Bits of a reference, most significant first."""
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist at: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
        yield kind, value


def constant_bits(literal):
    """Bits of a sized constant as '1'b0' strings, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        value = int(literal)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if base == 10:
        bits = format(int(digits), f"0{width}b")
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = "".join(d * per_digit if d in "xz?" else format(int(d, base), f"0{per_digit}b") for d in digits)
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise ValueError("netlist ends early")
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def select(self):
        """An optional [high:low] or [bit] after a name."""
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def reference(self, module):
        """Bits of an expression in a connection or assign."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.reference(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        return module.expand(name, self.select())

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != "," and value not in DECLARATIONS:
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.reference(module)
                self.take("=")
                right = self.reference(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(module)
            else:
                self.skip_statement()

    def declaration(self, module):
        direction = self.take()
        span = self.select()
        while True:
            name = self.take()
            module.nets.add(name)
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if span is not None:
                module.ranges[name] = span
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            raise ValueError(f"parameterised instance of {cell} is not supported")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek()[1] != ")":
            if self.take() != ".":
                continue
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.reference(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse(text, top=None, path="netlist"):
    modules = Parser(text).parse()
    if top is None:
        if len(modules) != 1:
            raise ValueError(f"{path} holds {len(modules)} modules; name the top")
        return next(iter(modules.values()))
    return modules[top]


def read(path, top=None):
    return parse(read_text(path), top, path)
