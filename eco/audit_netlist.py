#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# audit_netlist.py  Connections changed between base and respin
# -----------------------------------------------------------------------------
"""Compares the respun netlist with the base pin by pin. Every instance must
be kept, none added, and a pin may change its net only where the connection
list moves it. Nets are matched through the pins they join, since the
database may rename a net. Exits 1 on any other difference."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, liberty_files, read_liberty  # noqa: E402


def pin_groups(netlist):
    """Each instance pin -> the set of pins on its net (the net's identity)"""
    members = defaultdict(set)
    for name, (cell, pins) in netlist.insts.items():
        for pin, net in pins.items():
            members[net].add((name, pin))
    groups = {}
    for net, pins in members.items():
        key = frozenset(pins)
        for member in pins:
            groups[member] = key
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--respin", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--liberty-dir", required=True)
    args = parser.parse_args()

    cells = read_liberty(liberty_files(args.liberty_dir))
    base = Netlist(args.base, cells)
    respin = Netlist(args.respin, cells)
    moved = set()
    for line in Path(args.connections).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "move":
            moved.add((fields[1], fields[2]))

    problems = []
    missing = set(base.insts) - set(respin.insts)
    added = set(respin.insts) - set(base.insts)
    problems += [f"instance removed: {name}" for name in sorted(missing)]
    problems += [f"instance added: {name}" for name in sorted(added)]
    for name in set(base.insts) & set(respin.insts):
        if base.insts[name][0] != respin.insts[name][0]:
            problems.append(f"instance {name}: {base.insts[name][0]} became {respin.insts[name][0]}")

    # A pin's net is the same when the pins it joins are the same, apart from
    # pins that the list moves on or off it
    base_groups, respin_groups = pin_groups(base), pin_groups(respin)
    checked = 0
    for member, group in base_groups.items():
        if member in moved or member[0] in missing:
            continue
        other = respin_groups.get(member)
        if other is None:
            problems.append(f"pin {member[0]}/{member[1]} lost its net")
            continue
        checked += 1
        if {pin for pin in group if pin not in moved} != {pin for pin in other if pin not in moved}:
            problems.append(f"pin {member[0]}/{member[1]}: its net joins other pins")
    print(f"audit: {len(base.insts)} instances, {checked} unmoved pins checked, {len(moved)} pins moved by the list, "
          f"{len(problems)} problems")
    for problem in problems[:30]:
        print("audit: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
