#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_coverage.py  Spare cells by type and their reach
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
ROTATED = {"E", "W", "FE", "FW"}
NOT_LOGIC = {"CORE WELLTAP", "CORE SPACER", "ENDCAP"}


def read_lef_macros(paths):
    """Size in microns and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and fields[0] == "CLASS":
                    macros[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "SIZE":
                    macros[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    return macros


def read_def_components(path):
    """Units per micron and (name, master, x, y, orientation) of every placed component."""
    units = 1000.0
    components = []
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement.extend(line.split())
                if statement and statement[-1] == ";":
                    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
                    if statement[0] == "-" and placed:
                        components.append((statement[1], statement[2], int(placed.group(1)), int(placed.group(2)),
                                           placed.group(3)))
                    statement = []
    return units, components


def read_def_pin_nets(path, instances):
    """Net of every pin of the named instances, and the pins of each of those nets."""
    net_of = {}
    pins_of = defaultdict(list)
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    fields = text.split()
                    if not fields or fields[0] != "-":
                        continue
                    net = fields[1]
                    # Connections stand before the first option of the statement
                    head = text.split(" + ", 1)[0]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if any(inst in instances for inst, _ in pins):
                        pins_of[net] = pins
                        for inst, pin in pins:
                            if inst in instances:
                                net_of[(inst, pin)] = net
    return net_of, pins_of


def spare_types(script):
    """Spare types listed in the flow's spare insertion script, with the inputs that it ties low."""
    with open(script) as handle:
        text = handle.read()
    block = re.search(r"set spare_types \{(.*?)\n\}", text, re.DOTALL)
    if not block:
        raise ValueError(f"{script} has no spare_types list")
    types = {}
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        pins = re.search(r"\{(.*)\}", line)
        if not pins:
            raise ValueError(f"{script}: spare type without its tied inputs: {line.strip()}")
        types[line.split()[0]] = pins.group(1).split()
    return types


def is_free(name, inputs, net_of, pins_of):
    """A spare is free while every input that the flow tied low is still on a tie cell's output."""
    for pin in inputs:
        net = net_of.get((name, pin))
        if net is None:
            return False
        if not any(SPARE.match(inst) and SPARE.match(inst).group(2) == "tie" and tie_pin == "L"
                   for inst, tie_pin in pins_of[net]):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Check that spares of every type lie near every logic cell")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--types-from", required=True,
                        help="spare insertion script that lists the types expected and the inputs it ties low")
    parser.add_argument("--reach-um", type=float, default=15.0)
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    units, components = read_def_components(args.def_file)
    types = spare_types(args.types_from)
    expected = list(types)
    names = {component[0] for component in components if SPARE.match(component[0])}
    net_of, pins_of = read_def_pin_nets(args.def_file, names)

    # A spare that a respin has taken into the logic counts as a logic cell
    spares = defaultdict(list)
    masters = defaultdict(Counter)
    in_use = Counter()
    logic = []
    unknown = set()
    for name, master, x, y, orient in components:
        if master not in macros:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        center = (x / units + width / 2, y / units + height / 2)
        spare = SPARE.match(name)
        if spare and spare.group(2) != "tie" and spare.group(2) in types \
                and not is_free(name, types[spare.group(2)], net_of, pins_of):
            in_use[spare.group(2)] += 1
            logic.append(center)
        elif spare:
            if spare.group(2) != "tie":
                spares[spare.group(2)].append(center)
                masters[spare.group(2)][master] += 1
        elif macros[master]["class"].startswith("CORE") and macros[master]["class"] not in NOT_LOGIC:
            logic.append(center)

    faults = []
    if unknown:
        faults.append(f"{len(unknown)} masters are missing from the LEF files, e.g. {sorted(unknown)[0]}")
    for kind in expected:
        if kind not in spares:
            faults.append(f"no spare of type {kind}")
    if not logic:
        faults.append("no logic cells found")

    # Nearest spare of each type, straight-line between cell centres
    cells = np.array(logic) if logic else np.zeros((0, 2))
    print(f"logic cells {len(cells)}, reach {args.reach_um:g} um")
    print(f"{'type':<8} {'free':>6} {'in use':>6}  {'worst um':>8}  {'beyond':>6}  master  worst cell at")
    worst_overall = 0.0
    for kind in expected:
        if kind not in spares or len(cells) == 0:
            continue
        points = np.array(spares[kind])
        nearest = np.full(len(cells), np.inf)
        for start in range(0, len(cells), 4096):
            block = cells[start:start + 4096]
            distance = np.hypot(block[:, None, 0] - points[None, :, 0], block[:, None, 1] - points[None, :, 1])
            nearest[start:start + 4096] = distance.min(axis=1)
        worst = int(nearest.argmax())
        beyond = int((nearest > args.reach_um).sum())
        worst_overall = max(worst_overall, nearest[worst])
        master = ",".join(sorted(masters[kind]))
        print(f"{kind:<8} {len(points):>6} {in_use[kind]:>6}  {nearest[worst]:>8.2f}  {beyond:>6}  {master}  "
              f"({cells[worst][0]:.2f}, {cells[worst][1]:.2f})")
        if beyond:
            faults.append(f"{beyond} logic cells have no {kind} spare within {args.reach_um:g} um "
                          f"(worst {nearest[worst]:.2f} um)")
    print(f"spares free {sum(len(points) for points in spares.values())}, in use {sum(in_use.values())}, "
          f"worst distance {worst_overall:.2f} um")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"PASS: every logic cell has a free spare of each of the {len(expected)} types within {args.reach_um:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
