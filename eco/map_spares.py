#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# map_spares.py  B stepping logic mapped onto the base spares
# -----------------------------------------------------------------------------
"""Maps the B stepping's change onto the spare cells of the routed base.

The base nets that the change reads are found by name (registers) or by their
function on random register states (positive copies, parity groups, packet
decode). The new logic is built from the spare types with polarity tracked
per signal, each gate takes the nearest free spare of its type, and the
connection list for the database script is written. The patched netlist is
then simulated against the B stepping's synthesized netlist on random states:
every register's next value and every output must agree.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, Simulator, liberty_files, read_liberty, read_placement, sparse_word  # noqa: E402

BEAT_BYTES = 32
HALF = 16
TAG_BEAT, TAG_USE_ENTRY, TAG_ENTRY_NONE, TAG_ENTRY_POS = 10, 11, 12, 13
FORCE_PREFIX = "u_mark_gen.u_mark_force."
CLUSTER_UM = 15
WORD_BEGIN, WORD_END, WORD_PREFIX, WORD_PARITY = 0, 16, 32, 48

SPARE_MASTERS = {"nand2": "NAND2x2", "nor2": "NOR2x2", "inv": "INVx3", "ao22": "AO22x2",
                 "xor2": "XOR2x2", "flop": "SDFHx1"}
SPARE_OUTPUT = {"flop": "QN"}

# =============================================================================
# Base design
# =============================================================================


class Base:
    def __init__(self, netlist, placement):
        self.netlist = netlist
        self.placement = placement
        self.registers = netlist.registers()

    def flop(self, register):
        if register not in self.registers:
            raise SystemExit(f"map_spares: the base has no register {register}")
        return self.registers[register]

    def qn(self, register):
        return self.netlist.insts[self.flop(register)][1]["QN"]

    def where(self, inst):
        master, x, y = self.placement[inst]
        return (x + 200, y + 135)

    def net_point(self, net):
        driver = self.netlist.driver.get(net)
        if driver and driver[0] in self.placement:
            return self.where(driver[0])
        loads = [self.where(inst) for inst, _ in self.netlist.loads.get(net, []) if inst in self.placement]
        return centroid(loads) if loads else None


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Signatures:
    """Function of every base net on random register states, for lookups"""

    def __init__(self, base, width, seed):
        netlist = base.netlist
        self.base = base
        self.simulator = Simulator(netlist, width, seed)
        self.ones = self.simulator.ones
        sources = self.simulator.sources()
        sources["scan_en"] = 0
        # Parity errors are rare in the fetch read register, so that the
        # group ORs of the parity check can be told apart
        generator = self.simulator.random
        for side in "eo":
            for byte in range(HALF):
                marks = [generator.getrandbits(width) for _ in range(3)]
                error = sparse_word(generator, width, 5)
                fields = marks + [marks[0] ^ marks[1] ^ marks[2] ^ error]
                for field, value in zip((WORD_BEGIN, WORD_END, WORD_PREFIX, WORD_PARITY), fields):
                    sources[base.qn(f"u_fetch.f2_word_{side}_q[{field + byte}]")] = value ^ self.ones
        self.values = self.simulator.run(sources)
        self.by_value = defaultdict(list)
        for net, value in self.values.items():
            self.by_value[value].append(net)

    def value(self, register):
        return self.values[self.base.qn(register)] ^ self.ones

    def nets(self, word, polarity=True):
        """Nets carrying the word (polarity True) or its complement"""
        return list(self.by_value.get(word if polarity else word ^ self.ones, []))


# =============================================================================
# Logic builder
# =============================================================================


class Signal:
    """A logic value and the nets that carry it in either polarity"""

    def __init__(self, label, positive=None, negative=None):
        self.label = label
        self.nets = {True: positive, False: negative}

    def has(self, polarity):
        return self.nets[polarity] is not None


class Gate:
    def __init__(self, kind, label, pins, output, group, moves=(), function=""):
        self.kind = kind
        self.label = label
        self.function = function
        self.pins = pins          # input pin -> net
        self.output = output      # new net driven by the gate
        self.group = group
        self.moves = list(moves)  # (instance, pin) loads taken over from their net
        self.spare = None


class Builder:
    def __init__(self, base):
        self.base = base
        self.gates = []
        self.names = set()
        self.group = "logic"
        self.function = ""
        self.placeholders = {}

    def new_net(self, label):
        name = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", label)
        while name in self.names:
            name += "_"
        self.names.add(name)
        return name

    def gate(self, kind, label, pins, moves=()):
        output = self.new_net(label)
        self.gates.append(Gate(kind, label, pins, output, self.group, moves, self.function))
        return output

    # Polarity
    def net(self, signal, polarity):
        if not signal.has(polarity):
            other = signal.nets[not polarity]
            signal.nets[polarity] = self.gate("inv", f"{signal.label}_{'p' if polarity else 'n'}", {"A": other})
        return signal.nets[polarity]

    def pair(self, a, b, invert_first=None):
        """A polarity at which both signals exist, inverting one if needed"""
        for polarity in (False, True):
            if a.has(polarity) and b.has(polarity):
                return polarity
        target = invert_first if invert_first is not None else a
        other = b if target is a else a
        polarity = [p for p in (False, True) if other.has(p)][0]
        self.net(target, polarity)
        return polarity

    def or2(self, a, b, label, invert_first=None):
        polarity = self.pair(a, b, invert_first)
        pins = {"A": a.nets[polarity], "B": b.nets[polarity]}
        if polarity:
            return Signal(label, negative=self.gate("nor2", label, pins))
        return Signal(label, positive=self.gate("nand2", label, pins))

    def and2(self, a, b, label, invert_first=None):
        polarity = self.pair(a, b, invert_first)
        pins = {"A": a.nets[polarity], "B": b.nets[polarity]}
        if polarity:
            return Signal(label, negative=self.gate("nand2", label, pins))
        return Signal(label, positive=self.gate("nor2", label, pins))

    def ao22(self, label, a1, a2, b1=None, b2=None, moves=()):
        pins = {"A1": a1, "A2": a2}
        if b1 is not None:
            pins.update({"B1": b1, "B2": b2})
        return self.gate("ao22", label, pins, moves)

    def xor2(self, a, b, label, moves=()):
        """XOR, or a buffer with B left on the spare's tie net when b is None"""
        pins = {"A": a} if b is None else {"A": a, "B": b}
        return self.gate("xor2", label, pins, moves)

    def nand2(self, a, b, label, moves=()):
        return self.gate("nand2", label, {"A": a, "B": b}, moves)

    def nor2(self, a, b, label, moves=()):
        return self.gate("nor2", label, {"A": a, "B": b}, moves)

    def inv(self, a, label, moves=()):
        return self.gate("inv", label, {"A": a}, moves)

    def flop(self, d, label):
        gate = Gate("flop", label, {"D": d}, None, self.group, (), self.function)
        self.gates.append(gate)
        return gate

    def placeholder(self, label):
        """A net that stands for a flip-flop's QN until the flop is placed"""
        name = "state_" + label
        self.placeholders[name] = None
        return name

    def bind(self, netlist):
        """Replace each placeholder by the QN net of its placed flip-flop"""
        for gate in self.gates:
            if gate.kind == "flop":
                self.placeholders[gate.state] = netlist.insts[gate.spare][1]["QN"]
        for gate in self.gates:
            gate.pins = {pin: self.placeholders.get(net) or net for pin, net in gate.pins.items()}


# =============================================================================
# The change
# =============================================================================


def is_repeater(netlist, inst):
    return re.match(r"(BUF|INV|HB)", netlist.insts[inst][0]) is not None


def build_resolver(base, builder, signatures):
    builder.group = "loop"
    start_n = [base.qn(f"u_resolver.p4_start_q[{j}]") for j in range(BEAT_BYTES)]
    ovf_n = [base.qn(f"u_resolver.p4_ovf_q[{j}]") for j in range(BEAT_BYTES)]

    # Overflow starts
    builder.function = "overflow starts"
    hits = [Signal(f"hit_{j}", positive=builder.nor2(start_n[j], ovf_n[j], f"hit_{j}")) for j in range(BEAT_BYTES)]

    # Lost carry: a balanced OR tree in the loop, every node with one load
    # besides the buffer that the marks take their copy from
    builder.function = "lost-carry tree"
    tree = [hits]
    for level in range(1, 5):
        below = tree[-1]
        tree.append([builder.or2(below[2 * k], below[2 * k + 1], f"lost_{level}_{k}")
                     for k in range(len(below) // 2)])
    lower, upper = tree[4]
    lost_n = builder.nor2(builder.net(lower, True), builder.net(upper, True), "lost_n")
    lost_p = builder.ao22("lost_p", lower.nets[True], lower.nets[True], upper.nets[True], upper.nets[True])
    tree.append([Signal("lost", positive=lost_p, negative=lost_n)])

    builder.function = "entry flags of the row select"
    use_n = base.qn(f"u_resolver.p3_tag_q[{TAG_USE_ENTRY}]")
    none_n = base.qn(f"u_resolver.p3_tag_q[{TAG_ENTRY_NONE}]")
    beat_n = base.qn(f"u_resolver.p3_tag_q[{TAG_BEAT}]")
    late_use_n = base.qn(f"u_resolver.p4_tag_q[{TAG_USE_ENTRY}]")
    late_none_n = base.qn(f"u_resolver.p4_tag_q[{TAG_ENTRY_NONE}]")

    # The base row select reads the entry flags of P3 wherever a copy of them
    # reaches logic; the P4 tag register reads them too and is kept apart
    use_readers = logic_readers(base, signatures, f"u_resolver.p3_tag_q[{TAG_USE_ENTRY}]")
    none_readers = logic_readers(base, signatures, f"u_resolver.p3_tag_q[{TAG_ENTRY_NONE}]")
    row_select = centroid([base.where(inst) for readers in (use_readers, none_readers)
                           for polarity in readers for inst, pin in readers[polarity]])
    use_p = nearest_copy(base, signatures, f"u_resolver.p3_tag_q[{TAG_USE_ENTRY}]", True, row_select)
    none_p = nearest_copy(base, signatures, f"u_resolver.p3_tag_q[{TAG_ENTRY_NONE}]", True, row_select)
    beat_p = (nearest_copy(base, signatures, f"u_resolver.p3_tag_q[{TAG_BEAT}]", True, row_select, beat_n)
              or builder.inv(beat_n, "beat"))

    # Neither an entry beat nor a late entry: ~use & ~late
    chain_only = builder.ao22("chain_only", use_n, late_use_n, use_n, late_none_n)

    # use' = use | lost | late, in the polarity each reader takes
    if use_readers[True]:
        builder.nand2(chain_only, lost_n, "use_entry_b", moves=use_readers[True])
    if use_readers[False]:
        builder.ao22("use_entry_b_n", chain_only, lost_n, moves=use_readers[False])

    # none' = none | (lost & beat & ~use & ~late)
    beat_chain = builder.ao22("beat_chain", beat_p, chain_only)
    if none_readers[True]:
        builder.ao22("entry_none_b", none_p, none_p, lost_p, beat_chain, moves=none_readers[True])
    if none_readers[False]:
        beat_chain_n = builder.nand2(beat_p, chain_only, "beat_chain_n")
        builder.ao22("entry_none_b_n", none_n, lost_n, none_n, beat_chain_n, moves=none_readers[False])

    # Unresolved from each byte on, for the marks: a prefix OR built on
    # buffered copies of the tree's block totals
    builder.group = "unresolved"
    builder.function = "unresolved prefix"
    copies = {}

    def copy(level, k):
        if level == 0:
            return tree[0][k]
        if (level, k) not in copies:
            node = tree[level][k]
            polarity = node.has(True)
            buffered = builder.xor2(node.nets[polarity], None, f"block_{level}_{k}")
            copies[(level, k)] = Signal(f"block_{level}_{k}", **{"positive" if polarity else "negative": buffered})
        return copies[(level, k)]

    def prefix(level, k):
        """Prefix ORs within block k of size 2**level, the last one the block total"""
        if level == 0:
            return [tree[0][k]]
        left, right = prefix(level - 1, 2 * k), prefix(level - 1, 2 * k + 1)
        total = copy(level - 1, 2 * k)
        first = (2 * k + 1) << (level - 1)
        combined = [builder.or2(total, node, f"unresolved_{first + index}", invert_first=total)
                    for index, node in enumerate(right[:-1])]
        return left + combined + [copy(level, k)]

    unresolved = prefix(5, 0)
    # Byte 0 takes a copy too, so that the tree's first leaf keeps its load
    unresolved[0] = Signal("unresolved_0", positive=builder.xor2(hits[0].nets[True], None, "unresolved_0"))
    for index, signal in enumerate(unresolved):
        signal.label = f"unresolved_{index}"
    lost_slow = builder.net(unresolved[-1], True)

    # P4 tag: use | late | (lost & ~beat), which is use | restart
    builder.group = "loop"
    builder.function = "P4 tag and byte 0"
    chain_any = builder.inv(chain_only, "chain_any")
    p4_use = base.flop(f"u_resolver.p4_tag_q[{TAG_USE_ENTRY}]")
    builder.ao22("p4_use_entry_b", chain_any, chain_any, lost_slow, beat_n, moves=[(p4_use, "D")])

    # Beat 1 with the carry lost: start and overflow forced at byte 0
    beat_1_chained = builder.nor2(beat_n, use_p, "beat_1_chained")
    for register in ("u_resolver.p4_start_q[0]", "u_resolver.p4_ovf_q[0]"):
        flop = base.flop(register)
        data = base.netlist.insts[flop][1]["D"]
        builder.ao22(register.split(".")[1].replace("[0]", "_0_b"), data, data, lost_slow, beat_1_chained,
                     moves=[(flop, "D")])
    return unresolved


def logic_readers(base, signatures, register):
    """Combinational pins that read a register through any copy of it, by the
    polarity of the copy they read"""
    netlist = base.netlist
    word = signatures.value(register)
    readers = {True: [], False: []}
    for polarity in (True, False):
        for net in signatures.nets(word, polarity):
            for inst, pin in netlist.loads.get(net, []):
                cell = netlist.insts[inst][0]
                if netlist.is_sequential(cell) or is_repeater(netlist, inst):
                    continue
                readers[polarity].append((inst, pin))
    return readers


def nearest_copy(base, signatures, register, polarity, near, otherwise=None):
    nets = [net for net in signatures.nets(signatures.value(register), polarity)
            if net in base.netlist.driver and base.net_point(net)]
    if not nets:
        if otherwise is not None:
            return None
        raise SystemExit(f"map_spares: no copy of {register} in that polarity")
    return min(nets, key=lambda net: distance(base.net_point(net), near))


class Pool:
    """Free spares by type"""

    def __init__(self, base):
        self.free = defaultdict(list)
        self.master = {}
        for inst, (master, x, y) in base.placement.items():
            match = re.match(r"spare_(\d+)_([a-z0-9]+)$", inst)
            if match and match.group(2) in SPARE_MASTERS:
                self.free[match.group(2)].append(inst)
                self.master[inst] = master
        self.base = base

    def nearest(self, kind, point, taken=()):
        best = None
        for inst in self.free[kind]:
            if inst in taken:
                continue
            d = distance(self.base.where(inst), point)
            if best is None or d < best[0]:
                best = (d, inst)
        return best

    def take(self, kind, inst):
        self.free[kind].remove(inst)


def build_marks(base, builder, pool, signatures, unresolved):
    """The stop widens the base's unresolved byte mask where the mark-force
    gates read it: each byte's mask bit ORed with the byte's stop flag.
    Returns the patches by kind."""
    builder.group = "marks"
    builder.function = "byte mask"
    netlist = base.netlist
    ones = signatures.ones
    value = signatures.value
    use = value(f"u_resolver.p4_tag_q[{TAG_USE_ENTRY}]")
    none = value(f"u_resolver.p4_tag_q[{TAG_ENTRY_NONE}]")
    position = [value(f"u_resolver.p4_tag_q[{TAG_ENTRY_POS + k}]") for k in range(5)]
    choices = Counter()
    for byte in range(BEAT_BYTES):
        # byte < entry position, bit by bit from the top
        below, equal = 0, ones
        for k in reversed(range(5)):
            if byte >> k & 1:
                equal &= position[k]
            else:
                below |= equal & position[k]
                equal &= position[k] ^ ones
        mask = use & (none | below)
        readers = {True: [], False: []}
        copies = {True: [], False: []}
        for polarity in (True, False):
            for net in signatures.nets(mask, polarity):
                # A copy made inside the force gates would close a loop
                driver = netlist.driver.get(net)
                if driver and driver[0].startswith(FORCE_PREFIX):
                    continue
                copies[polarity].append(net)
                for inst, pin in netlist.loads.get(net, []):
                    if inst.startswith(FORCE_PREFIX):
                        readers[polarity].append((inst, pin))
        if not readers[True] and not readers[False]:
            raise SystemExit(f"map_spares: no mark-force gate reads the mask of byte {byte}")
        near = centroid([base.where(inst) for polarity in readers for inst, pin in readers[polarity]])

        def nearest(nets):
            placed = [net for net in nets if net in netlist.driver and base.net_point(net)]
            return min(placed, key=lambda net: distance(base.net_point(net), near)) if placed else None

        base_mask = Signal(f"mask_{byte}", positive=nearest(copies[True]), negative=nearest(copies[False]))
        flag = unresolved[byte]
        groups = []
        for polarity in (True, False):
            rest = list(readers[polarity])
            while rest:
                seed = base.where(rest[0][0])
                members = [(inst, pin) for inst, pin in rest if distance(seed, base.where(inst)) <= CLUSTER_UM * 1000]
                groups.append((polarity, members))
                rest = [reader for reader in rest if reader not in members]
        own_mask_n = None
        for polarity, moves in groups:
            point = centroid([base.where(inst) for inst, pin in moves])
            label = f"mask_{byte}_b" + ("" if polarity else "_n") + f"_{len(builder.gates)}"
            first = len(builder.gates)
            if polarity:
                # A NAND of the complements loads the base mask with one
                # spare per byte, where an AO22 per cluster would take two
                # pins each and break its slew.
                if own_mask_n is None:
                    if base_mask.has(True):
                        own_mask_n = builder.inv(base_mask.nets[True], f"mask_{byte}_n")
                    else:
                        own_mask_n = builder.xor2(base_mask.nets[False], None, f"mask_{byte}_n")
                mask_n, flag_n = own_mask_n, builder.net(flag, False)
                first = len(builder.gates)
                builder.nand2(mask_n, flag_n, label, moves=moves)
                choices["nand"] += 1
            else:
                mask_p, flag_p = builder.net(base_mask, True), builder.net(flag, True)
                first = len(builder.gates)
                builder.nor2(mask_p, flag_p, label, moves=moves)
                choices["nor"] += 1
            # The patch gate is taken where its readers stand
            for gate in builder.gates[first:]:
                found = pool.nearest(gate.kind, point)
                gate.spare = found[1]
                pool.take(gate.kind, found[1])
    return choices


def build_parerr(base, builder, signatures):
    """PARERR in six spare flip-flops and the window half of F1 in a seventh,
    all on the ungated clock, their enables built as multiplexers. Returns
    the new registers as RTL name -> (flip-flop gate, state net)."""
    builder.group = "parerr"
    builder.function = "PARERR capture"
    netlist = base.netlist
    ones = signatures.ones
    value = signatures.value
    fetch_point = base.where(base.flop("u_fetch.f2_read_q"))
    config_point = base.where(base.flop("u_config.rsp_data_q[0]"))

    def existing(word, polarity, near, what):
        found = [net for net in signatures.nets(word, polarity) if net in netlist.driver and base.net_point(net)]
        if not found:
            raise SystemExit(f"map_spares: no base net carries {what}")
        return min(found, key=lambda net: distance(base.net_point(net), near))

    def register_positive(name, near, label):
        """A register's value: an existing copy, else an inverter on its QN"""
        found = [net for net in signatures.nets(value(name), True) if net in netlist.driver and base.net_point(net)]
        if found:
            return min(found, key=lambda net: distance(base.net_point(net), near))
        return builder.inv(base.qn(name), label)

    def hold_mux(label, data_p, hold_n, state_n):
        """next = hold ? state : data, as data ^ (hold & (data ^ state))"""
        differ_n = builder.xor2(data_p, state_n, label + "_differ_n")
        change = builder.nor2(differ_n, hold_n, label + "_change")
        return builder.xor2(data_p, change, label + "_next")

    registers = {}

    def register(name, label, next_net, state_n):
        gate = builder.flop(next_net, label)
        gate.state = state_n
        gate.output = state_n
        registers[name] = gate

    # State nets of the new flip-flops, bound to their QN once placed
    state = {name: builder.placeholder(label) for name, label in (
        ("u_config.parerr_valid_q", "parerr_valid_qn"),
        ("u_config.parerr_way_q[0]", "parerr_way_0_qn"),
        ("u_config.parerr_way_q[1]", "parerr_way_1_qn"),
        ("u_config.parerr_way_q[2]", "parerr_way_2_qn"),
        ("u_config.parerr_quarter_q[0]", "parerr_quarter_0_qn"),
        ("u_config.parerr_quarter_q[1]", "parerr_quarter_1_qn"),
        ("u_fetch.f1_offset_q[5]", "f1_half_qn"))}
    valid_n = state["u_config.parerr_valid_q"]

    # Parity error of the F2 word, as the parity register of F3 takes it
    parity_any = netlist.insts[base.flop("u_fetch.f3_parity_err_q")][1]["D"]
    read_p = register_positive("u_fetch.f2_read_q", fetch_point, "f2_read")
    error_n = builder.nand2(read_p, parity_any, "parity_error_n")

    # Error in the lower half of the window. The parity check ORs the bytes
    # in groups whose split depends on synthesis, so the fewest groups of
    # consecutive bytes that the base already carries are joined.
    word = [value(f"u_fetch.f2_word_e_q[{k}]") for k in range(64)]
    byte_error = [word[b] ^ word[16 + b] ^ word[32 + b] ^ word[48 + b] for b in range(HALF)]

    def any_of(first, last):
        result = 0
        for index in range(first, last):
            result |= byte_error[index]
        return result

    groups = {}
    for first in range(HALF):
        for last in range(first + 1, HALF + 1):
            for polarity in (True, False):
                found = [net for net in signatures.nets(any_of(first, last), polarity)
                         if net in netlist.driver and base.net_point(net)]
                if found:
                    nearest = min(found, key=lambda net: distance(base.net_point(net), fetch_point))
                    groups.setdefault((first, last), {})[polarity] = nearest
    cover = {0: []}
    for last in range(1, HALF + 1):
        options = [cover[first] + [(first, last)] for first in range(last)
                   if first in cover and (first, last) in groups]
        if options:
            cover[last] = min(options, key=len)
    if HALF not in cover:
        raise SystemExit("map_spares: no base nets cover the parity of bytes 0 to 15")
    lower = None
    for first, last in cover[HALF]:
        nets = groups[(first, last)]
        signal = Signal(f"parity_{first}_{last - 1}", nets.get(True), nets.get(False))
        lower = signal if lower is None else builder.or2(lower, signal, f"parity_0_{last - 1}")
    upper = builder.net(lower, False)

    # Window half of F1, loaded whenever F0 holds a fetch
    offset_p = register_positive("u_fetch.f0_offset_q[5]", fetch_point, "f0_half")
    f0_valid_p = register_positive("u_fetch.f0_valid_q", fetch_point, "f0_valid")
    half_n = state["u_fetch.f1_offset_q[5]"]
    register("u_fetch.f1_offset_q[5]", "f1_half", hold_mux("f1_half", offset_p, f0_valid_p, half_n), half_n)

    # Way and window half follow the fetch until valid or an error holds them
    hold_n = builder.ao22("parerr_hold_n", valid_n, error_n)
    select = [value(f"u_fetch.f1_select_q[{w}]") for w in range(8)]
    for bit in range(3):
        ways = [register_positive(f"u_fetch.f1_select_q[{w}]", fetch_point, f"f1_select_{w}")
                for w in range(8) if w >> bit & 1]
        low_n = builder.nor2(ways[0], ways[1], f"par_way_{bit}_low_n")
        high_n = builder.nor2(ways[2], ways[3], f"par_way_{bit}_high_n")
        way_p = builder.nand2(low_n, high_n, f"par_way_{bit}")
        name = f"u_config.parerr_way_q[{bit}]"
        register(name, f"parerr_way_{bit}", hold_mux(f"parerr_way_{bit}", way_p, hold_n, state[name]), state[name])
    half_p = builder.inv(half_n, "f1_half_p")
    name = "u_config.parerr_quarter_q[1]"
    register(name, "parerr_quarter_1", hold_mux("parerr_quarter_1", half_p, hold_n, state[name]), state[name])
    name = "u_config.parerr_quarter_q[0]"
    register(name, "parerr_quarter_0", hold_mux("parerr_quarter_0", upper, valid_n, state[name]), state[name])

    # Packet decode: address 3, the write strobe and bit 0 of the write data
    builder.function = "PARERR clear and answer"
    address_n = [base.qn(f"u_fill_front.p0_data_q[{4 + k}]") for k in range(4)]
    low_bits = builder.nor2(address_n[0], address_n[1], "parerr_address_low")
    high_bits = builder.ao22("parerr_address_high", address_n[2], address_n[3])
    select_n = builder.nand2(low_bits, high_bits, "parerr_select_n")
    select_p = builder.inv(select_n, "parerr_select")
    data = [value(f"u_fill_front.p0_data_q[{k}]") for k in range(20)]
    packet = packet_valid(signatures)
    write_p = existing(packet & (data[1] ^ ones) & (data[0] ^ ones), True, config_point, "the write strobe")
    reset_p = register_positive("u_reset.rst_dist_n_q", config_point, "reset")
    answer_when = existing(value("u_reset.rst_dist_n_q") & packet & (data[1] ^ ones), True, config_point,
                           "the response load of a read or write")
    wdata0_p = register_positive("u_fill_front.p0_data_q[16]", config_point, "wdata_0")
    wdata0_n = base.qn("u_fill_front.p0_data_q[16]")
    op0_n = base.qn("u_fill_front.p0_data_q[0]")

    # valid: cleared by reset and by a write of 1 to bit 0, else set by an error
    clear_data = builder.nor2(select_n, wdata0_n, "parerr_clear_data")
    clear_n = builder.nand2(write_p, clear_data, "parerr_clear_n")
    keep_n = builder.nand2(reset_p, clear_n, "parerr_keep_n")
    name = "u_config.parerr_valid_q"
    register(name, "parerr_valid", builder.nor2(hold_n, keep_n, "parerr_valid_next"), valid_n)

    # Response: a read, or a write that does not clear, answers the fields
    # while valid is set
    keeps = builder.nand2(op0_n, wdata0_p, "parerr_write_keeps")
    answer_n = builder.nand2(answer_when, select_p, "parerr_answer_n")
    answer_valid = builder.nor2(answer_n, valid_n, "parerr_answer_valid")
    answer = builder.ao22("parerr_answer", answer_valid, keeps)
    fields = [valid_n] + [state[f"u_config.parerr_way_q[{bit}]"] for bit in range(3)] + \
             [state["u_config.parerr_quarter_q[0]"], state["u_config.parerr_quarter_q[1]"]]
    for bit, field_n in enumerate(fields):
        flop = base.flop(f"u_config.rsp_data_q[{bit}]")
        data_net = netlist.insts[flop][1]["D"]
        field_p = answer if bit == 0 else builder.inv(field_n, f"parerr_field_{bit}")
        builder.ao22(f"rsp_data_{bit}_b", data_net, data_net, answer, field_p, moves=[(flop, "D")])
    return registers


def packet_valid(signatures):
    """pkt_valid: a configuration transfer leaving P0"""
    ones = signatures.ones
    value = signatures.value
    valid, cfg = value("u_fill_front.p0_valid_q"), value("u_fill_front.p0_cfg_q")
    hold, needs_next = value("u_fill_front.hold_valid_q"), value("u_fill_front.hold_needs_next_q")
    busy = value("u_config.init_wait_q") | value("u_config.init_write_q")
    window = hold & ((needs_next ^ ones) | valid)
    leave = valid & (busy ^ ones) & ((hold ^ ones) | window)
    return leave & cfg


# =============================================================================
# Placement of the logic on spares
# =============================================================================


def assign(base, builder, pool, passes=12):
    netlist = base.netlist
    gates = builder.gates
    by_output = {gate.output: gate for gate in gates}
    readers = defaultdict(list)
    for gate in gates:
        for net in gate.pins.values():
            readers[net].append(gate)

    def fixed_points(gate):
        points = []
        for net in gate.pins.values():
            if net not in by_output:
                point = base.net_point(net)
                if point:
                    points.append(point)
        for inst, pin in gate.moves:
            points.append(base.where(inst))
        return points

    position = {}
    for gate in gates:
        if gate.spare:
            position[gate] = base.where(gate.spare)
        else:
            points = fixed_points(gate)
            position[gate] = centroid(points) if points else (50000, 85000)

    def neighbours(gate):
        points = fixed_points(gate)
        for net in gate.pins.values():
            if net in by_output:
                points.append(position[by_output[net]])
        for reader in readers[gate.output]:
            points.append(position[reader])
        return points

    for _ in range(passes):
        for gate in gates:
            if not gate.spare:
                points = neighbours(gate)
                if points:
                    position[gate] = centroid(points)

    order = {"loop": 0, "parerr": 1, "marks": 2, "unresolved": 3}
    pending = sorted((gate for gate in gates if not gate.spare), key=lambda gate: order.get(gate.group, 9))
    for gate in pending:
        points = neighbours(gate)
        target = centroid(points) if points else position[gate]
        found = pool.nearest(gate.kind, target)
        if found is None:
            raise SystemExit(f"map_spares: no {gate.kind} spare left for {gate.label}")
        gate.spare = found[1]
        pool.take(gate.kind, found[1])
        position[gate] = base.where(gate.spare)

    # Pairwise swaps within a type while the summed distance to neighbours falls
    def cost(gate, point):
        return sum(distance(point, other) for other in neighbours(gate))

    for _ in range(3):
        improved = 0
        by_kind = defaultdict(list)
        for gate in gates:
            by_kind[gate.kind].append(gate)
        for kind, group in by_kind.items():
            for index, first in enumerate(group):
                for second in group[index + 1:]:
                    a, b = position[first], position[second]
                    before = cost(first, a) + cost(second, b)
                    after = cost(first, b) + cost(second, a)
                    if after < before - 1:
                        first.spare, second.spare = second.spare, first.spare
                        position[first], position[second] = b, a
                        improved += 1
        if not improved:
            break
    return position


def spanning_length(points):
    """Length of a rectilinear minimum spanning tree over the points"""
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    rest = list(points[1:])
    best = {index: distance(points[0], point) for index, point in enumerate(rest)}
    total = 0.0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        for other in best:
            best[other] = min(best[other], distance(rest[index], rest[other]))
    return total


def buffer_long_nets(base, builder, pool, limit_um, limit_sinks, protected=()):
    """Buffers on every new net that is too long or too wide for a spare's
    drive. The nearest sinks stay on the driver as long as the net fits; the
    others are gathered in clusters behind buffers at their centroids, and a
    lone far sink gets a repeater part of the way. A buffer is an XOR with B
    on its tie net. Returns the buffers added and the nets left too long."""
    limit = limit_um * 1000
    readers = defaultdict(list)
    for gate in builder.gates:
        for pin, net in gate.pins.items():
            readers[net].append((gate, pin))
    added = 0
    left_long = 0

    def sinks_of(gate):
        return [("pin", inst, pin, base.where(inst)) for inst, pin in gate.moves] + \
               [("gate", reader, pin, base.where(reader.spare)) for reader, pin in readers[gate.output]]

    def fits(here, sinks):
        return len(sinks) <= limit_sinks and spanning_length([here] + [sink[3] for sink in sinks]) <= limit

    def move(sink, source_gate, target_gate):
        kind, owner, pin, where = sink
        if kind == "pin":
            source_gate.moves.remove((owner, pin))
            target_gate.moves.append((owner, pin))
        else:
            readers[source_gate.output].remove((owner, pin))
            owner.pins[pin] = target_gate.output
            readers[target_gate.output].append((owner, pin))

    builder.function = "buffers on long nets"
    queue = [gate for gate in builder.gates if gate.kind != "flop" and gate.label not in protected]
    visits = Counter()
    depth = Counter()
    while queue:
        gate = queue.pop(0)
        here = base.where(gate.spare)
        sinks = sinks_of(gate)
        if fits(here, sinks):
            continue
        visits[gate] += 1
        if visits[gate] > 4 or not pool.free["xor2"]:
            left_long += 1
            continue
        ordered = sorted(sinks, key=lambda sink: distance(here, sink[3]))
        kept = []
        for sink in ordered:
            if fits(here, kept + [sink]):
                kept.append(sink)
        rest = [sink for sink in ordered if sink not in kept]
        clusters = []
        while rest:
            seed = rest[-1]
            members = [sink for sink in rest if distance(seed[3], sink[3]) <= limit / 2][:limit_sinks]
            clusters.append(members)
            rest = [sink for sink in rest if sink not in members]
        for members in clusters:
            target = centroid([sink[3] for sink in members])
            span = distance(here, target)
            if span > 0.7 * limit:
                share = 0.6 * limit / span
                target = (here[0] + share * (target[0] - here[0]), here[1] + share * (target[1] - here[1]))
            # A buffer that stands far from its target, or a third one in a
            # row, would only lengthen the path: the net is left long.
            choices = [(found[0], kind, found[1]) for kind in ("xor2",)
                       for found in [pool.nearest(kind, target)] if found and found[0] <= limit / 4]
            if not choices or depth[gate] >= 2:
                left_long += 1
                break
            span, kind, spare = min(choices)
            if kind == "xor2":
                output = builder.xor2(gate.output, None, f"{gate.label}_buffer_{added}")
            else:
                output = builder.ao22(f"{gate.label}_buffer_{added}", gate.output, gate.output)
            new = builder.gates[-1]
            new.group, new.spare = gate.group, spare
            depth[new] = depth[gate] + 1
            pool.take(kind, spare)
            for pin in new.pins:
                readers[gate.output].append((new, pin))
            added += 1
            for sink in members:
                move(sink, gate, new)
            queue.append(new)
        queue.append(gate)
    return added, left_long


# =============================================================================
# Connection list and check
# =============================================================================


def connections(base, builder):
    """Lines of the connection list: a new net, or a pin moved onto a net"""
    lines = [f"net {gate.output}" for gate in builder.gates if gate.kind != "flop"]
    for gate in builder.gates:
        output_pin = SPARE_OUTPUT.get(gate.kind, "Y")
        if gate.kind == "flop":
            lines.append(f"move {gate.spare} D {gate.pins['D']}")
        else:
            for pin, net in gate.pins.items():
                lines.append(f"move {gate.spare} {pin} {net}")
        if gate.kind != "flop":
            lines.append(f"move {gate.spare} {output_pin} {gate.output}")
        for inst, pin in gate.moves:
            lines.append(f"move {inst} {pin} {gate.output}")
    return lines


def patched(base, builder):
    """A copy of the base netlist with the connection list applied"""
    netlist = base.netlist
    copy = Netlist.__new__(Netlist)
    copy.cells = netlist.cells
    copy.inputs, copy.outputs, copy.assigns = netlist.inputs, netlist.outputs, netlist.assigns
    copy.insts = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.insts.items()}
    for gate in builder.gates:
        cell, pins = copy.insts[gate.spare]
        for pin, net in gate.pins.items():
            pins[pin] = net
        if gate.kind == "flop":
            continue
        pins["Y"] = gate.output
        for inst, pin in gate.moves:
            copy.insts[inst][1][pin] = gate.output
    # Flip-flop outputs keep their chain nets: the register nets of the new
    # flops are those nets
    copy.driver, copy.loads = {}, defaultdict(list)
    for name, (cell, pins) in copy.insts.items():
        for pin, net in pins.items():
            if copy.direction(cell, pin) == "output":
                copy.driver[net] = (name, pin)
            else:
                copy.loads[net].append((name, pin))
    return copy


def check(base, builder, flops, reference_path, width, seed):
    """Next values and outputs of the patched base against the reference"""
    cells = base.netlist.cells
    reference = Netlist(reference_path, cells)
    candidate = patched(base, builder)

    reference_registers = reference.registers()
    candidate_registers = candidate.registers()
    for register, gate in flops.items():
        candidate_registers[register] = gate.spare

    simulator = Simulator(reference, width, seed)
    simulator_b = Simulator(candidate, width, seed)
    ones = simulator.ones
    state = {register: simulator.random.getrandbits(width) for register in reference_registers}
    ports = {port: simulator.random.getrandbits(width) for port in reference.inputs}
    ports["scan_en"] = 0

    macro_words = {}

    def sources(netlist, registers):
        values = dict(ports)
        for name, (cell, pins) in netlist.insts.items():
            if netlist.is_sequential(cell):
                for pin, net in pins.items():
                    if netlist.direction(cell, pin) == "output":
                        values[net] = 0
        for register, inst in registers.items():
            if register in state:
                values[netlist.insts[inst][1]["QN"]] = state[register] ^ ones
        # Clock gates pass the enable, the arrays return random words
        for name, (cell, pins) in netlist.insts.items():
            if cell.startswith("fakeram"):
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        if (name, pin) not in macro_words:
                            macro_words[(name, pin)] = simulator.random.getrandbits(width)
                        values[net] = macro_words[(name, pin)]
        return values

    missing = [register for register in reference_registers if register not in candidate_registers]
    for register in missing:
        del reference_registers[register]
    reference_values = simulator.run(sources(reference, reference_registers))
    candidate_values = simulator_b.run(sources(candidate, candidate_registers))

    def enable(netlist, values, inst):
        """Load enable of a flop: the ICG in front of its clock, or always"""
        net = netlist.insts[inst][1]["CLK"]
        for _ in range(40):
            driver = netlist.driver.get(net)
            if not driver:
                return ones
            cell, pins = netlist.insts[driver[0]]
            if cell.startswith("ICG"):
                return values.get(pins["ENA"], 0) | values.get(pins.get("SE", ""), 0)
            net = pins.get("A")
            if net is None:
                return ones
        return ones

    failures = list(missing)
    for register, inst in reference_registers.items():
        other = candidate_registers[register]
        expected = reference_values.get(reference.insts[inst][1]["D"], 0)
        got = candidate_values.get(candidate.insts[other][1]["D"], 0)
        load_expected = enable(reference, reference_values, inst)
        load_got = enable(candidate, candidate_values, other)
        held = state[register]
        next_expected = (expected & load_expected) | (held & ~load_expected & ones)
        next_got = (got & load_got) | (held & ~load_got & ones)
        if next_expected != next_got:
            failures.append(register)
    outputs = [port for port in reference.outputs if not port.startswith("scan_out")]
    for port in outputs:
        if reference_values.get(port) != candidate_values.get(port):
            failures.append(port)
    # Array inputs are compared at the pins, as equivalence compares boxes
    for name, (cell, pins) in reference.insts.items():
        if not cell.startswith("fakeram") or name not in candidate.insts:
            continue
        for pin, net in pins.items():
            if pin.startswith("rd_out") or pin == "clk":
                continue
            other = candidate.insts[name][1].get(pin)
            if reference_values.get(net, 0) != candidate_values.get(other, 0):
                failures.append(f"{name}/{pin}")
    print(f"check: {len(reference_registers)} registers and {len(outputs)} outputs compared on {width} random states, "
          f"{len(failures)} differ")
    for name in (failures[:20] + [f for f in failures if "prefix_carry" in f]):
        print(f"check: differs: {name}")
    return not failures


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base DEF")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the B stepping")
    parser.add_argument("--out", required=True, help="connection list")
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True, help="spare flip-flop and the RTL register it holds")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--limit-um", type=float, default=60.0, help="longest new net a spare drives")
    parser.add_argument("--limit-sinks", type=int, default=10, help="most pins a spare drives")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    cells = read_liberty(liberty_files(args.liberty_dir))
    base = Base(Netlist(args.netlist, cells), read_placement(args.def_file))
    signatures = Signatures(base, args.width, args.seed)
    pool = Pool(base)
    available = {kind: len(insts) for kind, insts in pool.free.items()}

    builder = Builder(base)
    unresolved = build_resolver(base, builder, signatures)
    choices = build_marks(base, builder, pool, signatures, unresolved)
    flops = build_parerr(base, builder, signatures)
    assign(base, builder, pool)
    builder.bind(base.netlist)
    loop = {gate.label for gate in builder.gates if gate.group == "loop"}
    buffers, left_long = buffer_long_nets(base, builder, pool, args.limit_um, args.limit_sinks, protected=loop)

    lines = connections(base, builder)
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.registers).write_text("".join(f"{gate.spare} {register}\n" for register, gate in sorted(flops.items())))

    used = Counter(gate.kind for gate in builder.gates)
    by_group = defaultdict(Counter)
    for gate in builder.gates:
        by_group[gate.group][gate.kind] += 1
    report = ["B stepping on spares", ""]
    report.append(f"{'type':8s} {'spares':>7s} {'used':>6s} " + " ".join(f"{g:>9s}" for g in sorted(by_group)))
    for kind in SPARE_MASTERS:
        report.append(f"{kind:8s} {available.get(kind, 0):7d} {used[kind]:6d} "
                      + " ".join(f"{by_group[g][kind]:9d}" for g in sorted(by_group)))
    report.append(f"{'total':8s} {sum(available.values()):7d} {sum(used.values()):6d}")
    report.append("")
    report.append(f"{'function':34s} " + " ".join(f"{kind:>6s}" for kind in SPARE_MASTERS) + "  total")
    by_function = defaultdict(Counter)
    for gate in builder.gates:
        by_function[gate.function][gate.kind] += 1
    for function, counts in by_function.items():
        report.append(f"{function:34s} " + " ".join(f"{counts[kind]:6d}" for kind in SPARE_MASTERS)
                      + f"  {sum(counts.values()):5d}")
    report.append("")
    report.append("byte mask patches: " + ", ".join(f"{name} {count}" for name, count in sorted(choices.items())))
    report.append(f"buffers on long nets: {buffers}, nets left longer than {args.limit_um:.0f} um: {left_long}")

    # Wire estimate: distance from each gate to what it joins
    spans = []
    for gate in builder.gates:
        here = base.where(gate.spare)
        for net in gate.pins.values():
            driver = next((g for g in builder.gates if g.output == net), None)
            there = base.where(driver.spare) if driver else base.net_point(net)
            if there:
                spans.append(distance(here, there) / 1000.0)
    spans.sort()
    report.append(f"input spans: median {spans[len(spans) // 2]:.1f} um, 90% {spans[int(0.9 * len(spans))]:.1f} um, "
                  f"longest {spans[-1]:.1f} um")
    ungated = clock_check(base, builder)
    report.append(f"flip-flops on ungated clock leaves: {ungated} of {used['flop']}")
    ok = check(base, builder, flops, args.reference, 1024, args.seed) if args.reference else True
    report.append(f"next-state check against the B netlist: {'pass' if ok else 'FAIL'}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"wrote {args.out}: {len(lines)} lines")
    return 0 if ok and ungated == used["flop"] else 1


def clock_check(base, builder):
    """Flip-flops whose clock reaches the clock port through buffers alone"""
    netlist = base.netlist
    count = 0
    for gate in builder.gates:
        if gate.kind != "flop":
            continue
        net = netlist.insts[gate.spare][1]["CLK"]
        while net in netlist.driver:
            inst = netlist.driver[net][0]
            cell = netlist.insts[inst][0]
            if not cell.startswith(("BUF", "CKBUF", "HB")):
                break
            net = netlist.insts[inst][1]["A"]
        if net == "clk" or netlist.assigns.get(net) == "clk":
            count += 1
    return count


if __name__ == "__main__":
    sys.exit(main())
