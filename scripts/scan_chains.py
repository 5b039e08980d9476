#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Trace scan chains through a gate-level netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

import netlist

# Cells a chain may pass through between two flops, with their polarity
REPEATERS = [(re.compile(r"^(BUF|HB)"), False), (re.compile(r"^INV"), True)]


def repeater_polarity(cell):
    for pattern, inverts in REPEATERS:
        if pattern.match(cell):
            return inverts
    return None


class Connectivity:
    def __init__(self, module):
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.loads = defaultdict(list)
        self.scan_flops = []
        for instance in module.instances:
            if "SI" in instance.pins:
                self.scan_flops.append(instance)
            for pin, bits in instance.pins.items():
                for bit in bits:
                    self.loads[self.resolve(bit)].append((instance, pin))
        self.port_of = defaultdict(list)
        for port in module.port_bits("output"):
            self.port_of[self.resolve(port)].append(port)

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def next_stage(self, net):
        """Follow a net through repeaters to the scan inputs and output ports it reaches."""
        reached = []
        pending = [(self.resolve(net), 0, 0)]
        visited = set()
        while pending:
            net, inversions, repeaters = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.port_of.get(net, []):
                reached.append(("port", port, inversions, repeaters))
            for instance, pin in self.loads.get(net, []):
                if pin == "SI":
                    reached.append(("flop", instance, inversions, repeaters))
                elif pin == "A" and repeater_polarity(instance.cell) is not None:
                    output = instance.pins.get("Y", [])
                    if output:
                        step = 1 if repeater_polarity(instance.cell) else 0
                        pending.append((self.resolve(output[0]), inversions + step, repeaters + 1))
        return reached


def trace(connectivity, chain):
    """Flops of one chain in shift order, its inversions and repeaters, and any fault."""
    flops = []
    seen = set()
    inversions = 0
    repeaters = 0
    net = f"scan_in[{chain}]"
    while True:
        reached = [item for item in connectivity.next_stage(net)
                   if item[0] == "flop" or item[1].startswith("scan_out")]
        if len(reached) != 1:
            names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in reached) or "nothing"
            return flops, inversions, repeaters, f"after {len(flops)} flops the chain reaches {names}"
        kind, target, steps, passed = reached[0]
        inversions += steps
        repeaters += passed
        if kind == "port":
            if target != f"scan_out[{chain}]":
                return flops, inversions, repeaters, f"chain ends on {target}"
            return flops, inversions, repeaters, None
        if target.name in seen:
            return flops, inversions, repeaters, f"the chain loops back to {target.name}"
        seen.add(target.name)
        flops.append(target)
        if not target.pins.get("QN") and not target.pins.get("Q"):
            return flops, inversions, repeaters, f"{target.name} has no output net"
        if target.pins.get("QN"):
            inversions += 1
            net = target.pins["QN"][0]
        else:
            net = target.pins["Q"][0]


def write_simulation_copy(module, text, target):
    """Copy of the netlist with every instance that shares a net's name renamed.

    Verilog keeps instances and nets in one name space, and Verilator refuses a
    netlist that reuses a name. The instance name carries no function.
    """
    clashes = {instance.name for instance in module.instances if instance.name in module.nets}
    statement = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)(\S+)(\s*\()")
    with open(target, "w") as copy:
        for line in text.splitlines(keepends=True):
            match = statement.match(line)
            if match and match.group(2) in clashes:
                line = f"{match.group(1)}{match.group(2)}_cell{match.group(3)}{line[match.end():]}"
            copy.write(line)
    return len(clashes)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--header", help="SystemVerilog include with the chain lengths and polarities")
    parser.add_argument("--simulation-copy", help="netlist copy for simulation, instance names made unique")
    args = parser.parse_args()

    text = netlist.read_text(args.netlist)
    module = netlist.parse(text, args.top, args.netlist)
    connectivity = Connectivity(module)
    chains = len([bit for bit in module.port_bits("input") if bit.startswith("scan_in[")])
    if chains == 0:
        print("FAIL: the netlist has no scan_in port")
        return 1

    faults = []
    lengths = []
    polarities = []
    owner = {}
    print(f"{'chain':>5}  {'length':>6}  {'repeaters':>9}  {'inverts':>7}  first flop -> last flop")
    for chain in range(chains):
        flops, inversions, repeaters, fault = trace(connectivity, chain)
        for flop in flops:
            if flop.name in owner:
                faults.append(f"{flop.name} lies on chains {owner[flop.name]} and {chain}")
            owner[flop.name] = chain
        lengths.append(len(flops))
        polarities.append(inversions % 2)
        ends = f"{flops[0].name} -> {flops[-1].name}" if flops else "-"
        print(f"{chain:>5}  {len(flops):>6}  {repeaters:>9}  {'yes' if inversions % 2 else 'no':>7}  {ends}")
        if fault:
            faults.append(f"chain {chain}: {fault}")

    outside = [flop.name for flop in connectivity.scan_flops if flop.name not in owner]
    if outside:
        faults.append(f"{len(outside)} scan flops lie on no chain, e.g. {outside[0]}")
    print(f"chains {chains}, scan flops {len(connectivity.scan_flops)}, on chains {len(owner)}, "
          f"length {min(lengths)} to {max(lengths)}")

    if args.header:
        with open(args.header, "w") as header:
            header.write(f"localparam int CHAINS = {chains};\n")
            header.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
            header.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
            header.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, polarities)) + "};\n")

    if args.simulation_copy:
        renamed = write_simulation_copy(module, text, args.simulation_copy)
        if renamed:
            print(f"warning: {renamed} instances share a name with a net, renamed in the simulation copy")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print("PASS: every scan flop lies on exactly one chain from scan_in[i] to scan_out[i]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
