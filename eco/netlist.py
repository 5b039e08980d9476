# -----------------------------------------------------------------------------
# netlist.py  Flat netlist, placement and logic simulation
# -----------------------------------------------------------------------------
"""Reads a flat gate-level Verilog netlist, the placement of a DEF and the
Liberty functions of its cells, and evaluates the combinational logic on
bit-parallel random words.

Register values follow the flip-flops of the kit: a DFFHQN or SDFH stores D
and drives its complement on QN, so a register's value is the inverse of its
QN net and the next value is its D net.
"""

import glob
import gzip
import random
import re
from collections import defaultdict

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

CELL_RE = re.compile(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def read_liberty(paths):
    """Cell name -> {"pins": {pin: (direction, function)}, "sequential": bool}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.group(1), match.end()) for match in CELL_RE.finditer(text)]
        for index, (name, start) in enumerate(starts):
            end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for match in PIN_RE.finditer(body):
                head = body[match.end():match.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', head)
                function = re.search(r'function\s*:\s*"([^"]*)"', head)
                pins[match.group(1)] = (direction.group(1) if direction else None,
                                        function.group(1) if function else None)
            sequential = re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell)\s*[(:]', body) is not None
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def liberty_files(directory, corner="SS"):
    return sorted(glob.glob(f"{directory}/asap7sc7p5t_*_{corner}_*.lib*"))


# -----------------------------------------------------------------------------
# Verilog and DEF
# -----------------------------------------------------------------------------

INSTANCE_RE = re.compile(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+\s|[A-Za-z0-9_\[\]$.]+)\s*\((.*?)\);', re.S | re.M)
CONNECTION_RE = re.compile(r'\.([A-Za-z0-9_]+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)')
DECLARATION_RE = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;', re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def def_name(name):
    """A name as DEF and the database spell it"""
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """Instances, drivers and loads of a flat netlist"""

    def __init__(self, path, cells):
        self.cells = cells
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.inputs, self.outputs = [], []
        for match in DECLARATION_RE.finditer(body[:body.find(" wire ") if " wire " in body else len(body)]):
            names = [match.group(5)]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = [f"{match.group(5)}[{bit}]" for bit in range(low, high + 1)]
            (self.inputs if match.group(1) == "input" else self.outputs).extend(names)
        self.assigns = {plain(left): plain(right)
                        for left, right in re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', body)}
        self.insts = {}
        for match in INSTANCE_RE.finditer(body):
            cell, name = match.group(1), plain(match.group(2))
            if cell in ("input", "output", "wire", "assign", "inout", "module"):
                continue
            pins = {}
            for connection in CONNECTION_RE.finditer(match.group(3)):
                value = connection.group(2)
                if not value:
                    continue
                if value.startswith("{"):
                    # A bus in concatenation, most significant bit first
                    bits = [plain(bit) for bit in re.findall(r'\\\S+\s|[^\s,{}]+', value)]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{connection.group(1)}[{index}]"] = bit
                else:
                    pins[connection.group(1)] = plain(value)
            self.insts[name] = (cell, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell]["pins"].get(pin, (None, None))[0]
        # Macros without a Liberty entry: only their read data drive nets
        return "output" if pin.startswith("rd_out") else "input"

    def is_sequential(self, cell):
        return cell not in self.cells or self.cells[cell]["sequential"]

    def registers(self):
        """RTL register name -> flip-flop instance, for flops named by synthesis"""
        found = {}
        for name, (cell, pins) in self.insts.items():
            match = re.match(r'(.*?)\$_', name)
            if match and "QN" in pins and "D" in pins:
                found[match.group(1)] = name
        return found


def read_placement(path):
    """Instance name (plain) -> (master, x, y) in DEF units"""
    placement = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    placement[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                                  int(match.group(4)))
    return placement


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r'\b1\b', "ONES", text)
    text = re.sub(r'([A-Za-z0-9_\)])\s+(?=[A-Za-z_~\(])', r'\1 & ', text)
    return text.strip()


class Simulator:
    """Combinational evaluation of a netlist on words of WIDTH random bits"""

    def __init__(self, netlist, width=2048, seed=1):
        self.netlist = netlist
        self.width = width
        self.ones = (1 << width) - 1
        self.random = random.Random(seed)
        self.code = {}
        for cell in {cell for cell, _ in netlist.insts.values()}:
            if netlist.is_sequential(cell):
                continue
            outputs = {}
            for pin, (direction, function) in netlist.cells[cell]["pins"].items():
                if direction == "output" and function:
                    outputs[pin] = compile(python_expression(function), f"{cell}/{pin}", "eval")
            self.code[cell] = outputs
        self.order = self._order()

    def _order(self):
        netlist = self.netlist
        gates = [name for name, (cell, _) in netlist.insts.items() if self.code.get(cell)]
        waiting = {}
        users = defaultdict(list)
        for name in gates:
            cell, pins = netlist.insts[name]
            sources = set()
            for pin, net in pins.items():
                if netlist.direction(cell, pin) == "input" and net in netlist.driver:
                    source = netlist.driver[net][0]
                    if self.code.get(netlist.insts[source][0]):
                        sources.add(source)
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = [name for name in gates if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            raise SystemExit(f"netlist: combinational loop among {len(gates) - len(order)} cells")
        return order

    def sources(self):
        """Random words on every input port and every sequential or macro output"""
        netlist = self.netlist
        values = {port: self.random.getrandbits(self.width) for port in netlist.inputs}
        for name, (cell, pins) in netlist.insts.items():
            if not netlist.is_sequential(cell):
                continue
            for pin, net in pins.items():
                if netlist.direction(cell, pin) == "output":
                    values[net] = self.random.getrandbits(self.width)
        return values

    def run(self, sources):
        netlist = self.netlist
        values = dict(sources)
        for left, right in netlist.assigns.items():
            if right in values:
                values[left] = values[right]
        scope = {"ONES": self.ones}
        for name in self.order:
            cell, pins = netlist.insts[name]
            for pin, net in pins.items():
                if netlist.direction(cell, pin) == "input":
                    scope[pin] = values.get(net, 0)
            for pin, code in self.code[cell].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, scope) & self.ones
        for left, right in netlist.assigns.items():
            if right in values:
                values[left] = values[right]
        return values


def sparse_word(generator, width, halvings):
    """A random word whose bits are 1 with probability 2**-halvings"""
    word = (1 << width) - 1
    for _ in range(halvings):
        word &= generator.getrandbits(width)
    return word
