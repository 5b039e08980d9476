#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# array_power.py  Arrays' internal power by pin class
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

EXPECTED_ARRAYS = 16
TOLERANCE = 0.01

# Liberty tokens
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[A-Za-z0-9_.+\-!\[\]]+', re.S)

# Unit scales
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_UNITS = {"mv": 1e-3, "v": 1.0}

# set "::so::activity(PATH.PIN)" {DENSITY DUTY}
ACTIVITY = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(message):
    sys.exit(f"FAIL: {message}")


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path} line {line}: cannot read {text[position:position + 20]!r}")
        value = match.group(0)
        if not (value[0].isspace() or value.startswith(("/*", "//", "\\"))):
            tokens.append((value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = tokenize(path.read_text(), path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail(f"{path}: ends inside a group")
        value, line = tokens[index]
        if expected is not None and value != expected:
            fail(f"{path} line {line}: expected {expected!r}, found {value!r}")
        index += 1
        return value, line

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def statements(group):
        while peek() != "}":
            name, line = take()
            if peek() == ":":
                take(":")
                value, _ = take()
                if peek() == ";":
                    take(";")
                group.attributes[name] = value.strip('"')
                continue
            take("(")
            arguments = []
            while peek() != ")":
                value, _ = take()
                if value != ",":
                    arguments.append(value.strip('"'))
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, arguments, line)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.attributes[name] = arguments

    name, line = take()
    if name != "library":
        fail(f"{path} line {line}: the file does not open with a library group")
    take("(")
    library_name, _ = take()
    take(")")
    take("{")
    library = Group("library", [library_name], line)
    statements(library)
    take("}")
    if index != len(tokens):
        fail(f"{path} line {tokens[index][1]}: text after the library group")
    return library


# Energy unit of internal_power tables
# Liberty gives no unit of its own for internal power: a table value is an
# energy of capacitive_load_unit x voltage_unit squared. The voltage is the unit
# (1 V here), not nom_voltage: with 0.7 V squared sign-off's clock pin power
# would be half of what instances.tsv shows.
def energy_unit(library, path):
    load = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    if not isinstance(load, list) or len(load) != 2 or load[1].lower() not in CAPACITANCE_UNITS:
        fail(f"{path}: cannot read capacitive_load_unit {load!r}")
    match = re.fullmatch(r"([0-9.]+)\s*([A-Za-z]+)", voltage or "")
    if not match or match.group(2).lower() not in VOLTAGE_UNITS:
        fail(f"{path}: cannot read voltage_unit {voltage!r}")
    farad = float(load[0]) * CAPACITANCE_UNITS[load[1].lower()]
    volt = float(match.group(1)) * VOLTAGE_UNITS[match.group(2).lower()]
    return farad * volt * volt, f"capacitive_load_unit {load[0]} {load[1]} x voltage_unit {voltage} squared"


def bus_bits(library, bus, path):
    types = {group.arguments[0]: group for group in library.children("type")}
    name = bus.attributes.get("bus_type")
    if name not in types:
        fail(f"{path} line {bus.line}: bus {bus.arguments[0]} has no type {name!r}")
    try:
        first, last = int(types[name].attributes["bit_from"]), int(types[name].attributes["bit_to"])
    except (KeyError, ValueError):
        fail(f"{path} line {types[name].line}: cannot read the bits of type {name}")
    return [f"{bus.arguments[0]}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]


# One energy per table, in table units
def flat_energy(table, pin, path):
    values = table.attributes.get("values")
    if not isinstance(values, list) or not values:
        fail(f"{path} line {table.line}: {pin} {table.kind} has no values")
    try:
        numbers = [float(number) for row in values for number in row.split(",")]
    except ValueError:
        fail(f"{path} line {table.line}: cannot read the values of {pin} {table.kind}")
    if max(numbers) - min(numbers) > 1e-9 * max(abs(number) for number in numbers):
        fail(f"{path} line {table.line}: {pin} {table.kind} is not flat in slew: {numbers}")
    return numbers[0]


# Pins of the cell: name, direction, clock, bus or not, internal_power groups
def read_cell(library, path):
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    pins = []
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        name = group.arguments[0]
        bits = bus_bits(library, group, path) if group.kind == "bus" else [name]
        tables = []
        for power in group.children("internal_power"):
            if "related_pin" in power.attributes or "related_pg_pin" in power.attributes:
                fail(f"{path} line {power.line}: {name} internal_power with a related pin is not modelled here")
            kinds = {table.kind for table in power.groups}
            if kinds != {"rise_power", "fall_power"}:
                fail(f"{path} line {power.line}: {name} internal_power holds {sorted(kinds)}")
            rise = flat_energy(power.children("rise_power")[0], name, path)
            fall = flat_energy(power.children("fall_power")[0], name, path)
            tables.append((power.attributes.get("when"), rise, fall))
        direction = group.attributes.get("direction")
        if direction not in ("input", "output"):
            fail(f"{path} line {group.line}: {name} has direction {direction!r}")
        pins.append({
            "name": name,
            "bits": bits,
            "direction": direction,
            "clock": group.attributes.get("clock") == "true",
            "bus": group.kind == "bus",
            "tables": tables,
        })
    clocks = [pin["name"] for pin in pins if pin["clock"]]
    if len(clocks) != 1:
        fail(f"{path}: clock pins {clocks}, one expected")
    return cell.arguments[0], pins


# Duty of a when condition, with its pins taken as independent
def when_duty(expression, duties, where):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!&|()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() == "|":
            take()
            other = both()
            value = value + other - value * other
        return value

    def both():
        value = single()
        while peek() == "&":
            take()
            value *= single()
        return value

    def single():
        token = take() if peek() else None
        if token == "!":
            return 1.0 - single()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"{where}: cannot read when {expression!r}")
            return value
        if token in duties:
            return duties[token]
        fail(f"{where}: cannot read when {expression!r}")

    value = either()
    if position != len(tokens):
        fail(f"{where}: cannot read when {expression!r}")
    return value


def read_activity(path, cell_instances):
    activity = defaultdict(dict)
    port_clock = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
            name = match.group(1).replace("\\", "")
            if name == "clk":
                port_clock = (float(match.group(2)), float(match.group(3)))
            instance, _, pin = name.rpartition(".")
            if instance in cell_instances:
                try:
                    activity[instance][pin] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
    if port_clock is None:
        fail(f"{path}: no activity for the clock port clk")
    return activity, port_clock


def main():
    parser = argparse.ArgumentParser(description="Arrays' internal power by pin class from a sign-off run")
    parser.add_argument("run", type=Path, help="sign-off run folder, holding power/ and activity/")
    parser.add_argument("liberty", type=Path, help="the array's Liberty")
    parser.add_argument("--with-bus-pins", action="store_true",
                        help="compare with the addr_in and wd_in bits, which sign-off's power run leaves out")
    args = parser.parse_args()

    for path in (args.run / "power" / "instances.tsv", args.run / "activity" / "activity.tcl", args.liberty):
        if not path.is_file():
            fail(f"{path} is missing")

    library = parse_liberty(args.liberty)
    joule, unit_text = energy_unit(library, args.liberty)
    cell, pins = read_cell(library, args.liberty)

    # Arrays in sign-off's power table
    signoff_w = {}
    with open(args.run / "power" / "instances.tsv") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not {"instance", "cell", "internal_w"} <= set(reader.fieldnames or []):
            fail(f"instances.tsv has the columns {reader.fieldnames}")
        for row in reader:
            if row["cell"] == cell:
                try:
                    signoff_w[row["instance"]] = float(row["internal_w"])
                except (TypeError, ValueError):
                    fail(f"instances.tsv: cannot read the internal power of {row['instance']}")
    if len(signoff_w) != EXPECTED_ARRAYS:
        fail(f"instances.tsv holds {len(signoff_w)} instances of {cell}, {EXPECTED_ARRAYS} expected")

    activity, (port_density, port_duty) = read_activity(args.run / "activity" / "activity.tcl", signoff_w)
    if abs(port_duty - 0.5) > 0.01:
        fail(f"the clock port clk has duty {port_duty}, 0.5 expected of a clock")
    frequency = port_density / 2

    # Every pin of every array has its activity
    expected_bits = {bit for pin in pins for bit in pin["bits"]}
    for instance in sorted(signoff_w):
        missing = sorted(expected_bits - activity[instance].keys())
        unknown = sorted(activity[instance].keys() - expected_bits)
        if missing:
            fail(f"{instance}: no activity for {len(missing)} pins, first {missing[:4]}")
        if unknown:
            fail(f"{instance}: activity for pins that the Liberty does not hold: {unknown[:4]}")

    # Power of each pin class
    # As in sign-off's power run, a transition costs the mean of the rise and
    # fall energies, and a when condition weighs its table by its duty.
    classes = ["clock pin", "input pins", "output pins"]
    class_w = defaultdict(float)
    bus_w = defaultdict(float)
    clocked_cycles = 0.0
    ce_duty_sum = 0.0
    for instance in sorted(signoff_w):
        pins_activity = activity[instance]
        duties = {pin: duty for pin, (_, duty) in pins_activity.items()}
        for pin in pins:
            label = "clock pin" if pin["clock"] else f"{pin['direction']} pins"
            for bit in pin["bits"]:
                density, _ = pins_activity[bit]
                for when, rise, fall in pin["tables"]:
                    duty = when_duty(when, duties, f"{args.liberty} {bit}") if when else 1.0
                    watt = (rise + fall) / 2 * joule * duty * density
                    class_w[label] += watt
                    if pin["bus"]:
                        bus_w[label] += watt
            if pin["clock"]:
                if any(when for when, _, _ in pin["tables"]):
                    fail(f"{args.liberty}: the clock pin's internal power has a when condition")
                # A gated array pin sees fewer edges than the port, never more
                density, _ = pins_activity[pin["name"]]
                if density > port_density * (1 + TOLERANCE):
                    fail(f"{instance}.{pin['name']} toggles faster than the clock port")
                clocked_cycles += density / port_density
        if "ce_in" not in duties:
            fail(f"{instance}: no ce_in activity")
        ce_duty_sum += duties["ce_in"]
    clock_w = class_w["clock pin"]

    # One rise and one fall of each array's clock pin per cycle
    clock_cycle_j = sum(rise + fall for pin in pins if pin["clock"] for _, rise, fall in pin["tables"]) * joule

    # Table
    total_w = sum(class_w.values())
    counted_w = total_w - (0.0 if args.with_bus_pins else sum(bus_w.values()))
    signoff_total_w = sum(signoff_w.values())
    print(f"{cell}: {len(signoff_w)} arrays, energy unit {joule:g} J ({unit_text})")
    print(f"{'class':32s} {'mW':>9s}")
    for label in classes:
        print(f"{label:32s} {class_w[label] * 1e3:9.4f}")
        if bus_w[label]:
            print(f"{'  of which bus pins':32s} {bus_w[label] * 1e3:9.4f}")
    print(f"{'sum':32s} {total_w * 1e3:9.4f}")
    if not args.with_bus_pins:
        print(f"{'sum without bus pins':32s} {counted_w * 1e3:9.4f}")
    print(f"{'sign-off instances.tsv':32s} {signoff_total_w * 1e3:9.4f}")
    for pin in pins:
        if not pin["tables"]:
            print(f"{pin['name']}: no internal_power table in the Liberty, counted as 0")

    print(f"clock: {frequency / 1e6:.1f} MHz, {clock_cycle_j * 1e12:.4f} pJ per clocked array per cycle, "
          f"{clocked_cycles:.3f} of {len(signoff_w)} arrays clocked per cycle on average")
    print(f"clock share: {100 * clock_w / total_w:.2f} % of the sum, "
          f"{100 * clock_w / signoff_total_w:.2f} % of sign-off's figure")
    print(f"arrays with ce_in high: {ce_duty_sum:.3f} per cycle on average, of {len(signoff_w)}")

    # Against sign-off
    # Sign-off's power run charges clk, ce_in and we_in alone and nothing to
    # the addr_in and wd_in bits, though the Liberty has tables for them, so
    # by default the sum without the bus pins is compared.
    deviation = (counted_w - signoff_total_w) / signoff_total_w
    if abs(deviation) > TOLERANCE:
        fail(f"the pins sum to {counted_w * 1e3:.4f} mW, {100 * deviation:+.2f} % from sign-off's "
             f"{signoff_total_w * 1e3:.4f} mW (limit {100 * TOLERANCE:.0f} %)")
    print(f"PASS: the pins sum to sign-off's figure, off by {100 * deviation:+.4f} %")


if __name__ == "__main__":
    main()
