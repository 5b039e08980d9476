#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# map_spares_c.py  C stepping logic on the B stepping's spares
# -----------------------------------------------------------------------------
"""Maps the C stepping's change onto the spares that the B stepping left.

The parent is the B stepping's routed netlist and DEF. A spare is free when
every input stands on its own tie net and, for a gate, its output is open.
The new logic is built gate by gate, each gate takes the nearest free spare
of its type, and the patched netlist is simulated against the C stepping's
synthesized netlist on random states.
"""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, liberty_files, read_liberty, read_placement  # noqa: E402
from map_spares import (SPARE_MASTERS, Base, Builder, Pool, Signal, Signatures, assign,  # noqa: E402
                        buffer_far_base_inputs, buffer_long_nets, centroid, check, clock_check, connections, distance)

SET_W = 7
RESPONSE_SET_LSB = 7
RESPONSE_OVERFLOW = 6
ARRAY_MASTER = "fakeram_256x64"

# =============================================================================
# Parent layout
# =============================================================================


class ParentPool(Pool):
    """Spares that the parent left: inputs on their own tie, output open"""

    def __init__(self, base):
        super().__init__(base)
        netlist = base.netlist
        for kind in list(self.free):
            kept = []
            for inst in self.free[kind]:
                cell, pins = netlist.insts[inst]
                tie = inst.rsplit("_", 1)[0] + "_low"
                inputs = [net for pin, net in pins.items()
                          if netlist.direction(cell, pin) == "input" and pin not in ("CLK", "SE", "SI")]
                open_output = kind == "flop" or "Y" not in pins
                if inputs and all(net == tie for net in inputs) and open_output:
                    kept.append(inst)
            self.free[kind] = kept


def read_parent_registers(path):
    """RTL register -> spare flip-flop of the parent's respin"""
    registers = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            inst, register = line.split()
            registers[register] = inst
    return registers


# =============================================================================
# The change
# =============================================================================


def build_log(base, builder, pool, signatures, delayed=()):
    """SET carried from F0 and held, OVERFLOW and its kept copy of VALID, and
    the eight response bits. Returns the new registers as RTL name -> gate."""
    builder.group = "parerr"
    netlist = base.netlist
    value = signatures.value
    registers = {}
    state = {}

    def nearest_net(word, polarity, near, prefix=""):
        found = [net for net in signatures.nets(word, polarity)
                 if net in netlist.driver and base.net_point(net) and net.startswith(prefix)]
        return min(found, key=lambda net: distance(base.net_point(net), near)) if found else None

    def register(name, label, data):
        if name in delayed:
            data = builder.xor2(data, None, label + "_delay")
            builder.gates[-1].function = "hold delay"
        gate = builder.flop(data, label)
        gate.state = gate.output = state[name]
        registers[name] = gate

    names = [f"u_fetch.f1_set_n_q[{k}]" for k in range(SET_W)] + \
            [f"u_fetch.f2_set_q[{k}]" for k in range(SET_W)] + \
            [f"u_config.parerr_set_n_q[{k}]" for k in range(SET_W)] + \
            ["u_config.parerr_kept_q", "u_config.parerr_overflow_q"]
    for name in names:
        label = name.split(".")[1].replace("[", "_").replace("]", "").replace("_q", "")
        state[name] = builder.placeholder(label + "_qn")

    # Set carry: each flip-flop takes the QN of the one before
    builder.function = "set carry"
    for k in range(SET_W):
        register(f"u_fetch.f1_set_n_q[{k}]", f"f1_set_n_{k}", base.qn(f"u_fetch.f0_set_q[{k}]"))
        register(f"u_fetch.f2_set_q[{k}]", f"f2_set_{k}", state[f"u_fetch.f1_set_n_q[{k}]"])

    # SET held while VALID is set: next = valid ? set_n : ~f2_set
    # VALID reaches the new readers through one buffer beside its flip-flop,
    # whose QN already drives the B stepping's capture
    builder.function = "SET capture"
    valid_flop = base.flop("u_config.parerr_valid_q")
    valid_n = builder.xor2(base.qn("u_config.parerr_valid_q"), None, "parerr_valid_n_copy")
    found = pool.nearest("xor2", base.where(valid_flop))
    builder.gates[-1].spare = found[1]
    pool.take("xor2", found[1])
    config_point = base.where(base.flop(f"u_config.rsp_data_q[{RESPONSE_SET_LSB}]"))
    valid_p = builder.inv(valid_n, "parerr_valid")
    set_p = []
    for k in range(SET_W):
        name = f"u_config.parerr_set_n_q[{k}]"
        held = builder.inv(state[name], f"parerr_set_n_{k}")
        set_p.append(state[name])
        register(name, f"parerr_set_n_{k}",
                 builder.ao22(f"parerr_set_n_{k}_next", valid_p, held, valid_n, state[f"u_fetch.f2_set_q[{k}]"]))

    # OVERFLOW: an error of the fetch that left F3 while VALID was kept
    builder.function = "OVERFLOW"
    # Random states seldom hold a clearing write, so the keep and answer nets
    # are taken by name from the parent's respin
    keep_n = nearest_net(signatures.values["eco_parerr_keep_n"], True, config_point, "eco_parerr_keep_n")
    if keep_n is None:
        raise SystemExit("map_spares_c: the parent has no PARERR keep net")
    error = value("u_fetch.f3_read_q") & value("u_fetch.f3_parity_err_q")
    late = Signal("f3_error", nearest_net(error, True, config_point), nearest_net(error, False, config_point))
    if not late.has(True) and not late.has(False):
        late = Signal("f3_error", positive=builder.nor2(base.qn("u_fetch.f3_read_q"),
                                                        base.qn("u_fetch.f3_parity_err_q"), "f3_error"))
    kept_n = state["u_config.parerr_kept_q"]
    overflow_n = state["u_config.parerr_overflow_q"]
    register("u_config.parerr_kept_q", "parerr_kept", builder.nor2(valid_n, keep_n, "parerr_kept_next"))
    late_kept = builder.nor2(builder.net(late, False), kept_n, "parerr_late_kept")
    overflow_p = builder.inv(overflow_n, "parerr_overflow")
    stays_n = builder.nor2(overflow_p, late_kept, "parerr_overflow_stays_n")
    register("u_config.parerr_overflow_q", "parerr_overflow", builder.nor2(keep_n, stays_n, "parerr_overflow_next"))

    # Response bits 6 to 13, constant in the parent: one AND at each D pin.
    # They read the answer through a buffer of their own, so that the B
    # stepping's answer buffers keep their load.
    # The buffer stands midway between the nearest copy of the answer and the
    # response registers, which lie 100 um south of the answer gate.
    builder.function = "PARERR answer"
    fields = {RESPONSE_OVERFLOW: overflow_p}
    fields.update({RESPONSE_SET_LSB + k: set_p[k] for k in range(SET_W)})
    response = centroid([base.where(base.flop(f"u_config.rsp_data_q[{bit}]")) for bit in fields])
    answer_copy = nearest_net(signatures.values["eco_parerr_answer"], True, response, "eco_parerr_answer")
    if answer_copy is None:
        raise SystemExit("map_spares_c: the parent has no PARERR answer net")
    answer_net = builder.xor2(answer_copy, None, "parerr_answer_c")
    found = pool.nearest("xor2", centroid([response, base.net_point(answer_copy)]))
    builder.gates[-1].spare = found[1]
    pool.take("xor2", found[1])
    for bit, field in sorted(fields.items()):
        flop = base.flop(f"u_config.rsp_data_q[{bit}]")
        builder.ao22(f"rsp_data_{bit}_c", answer_net, field, moves=[(flop, "D")])
    return registers


# =============================================================================
# Report
# =============================================================================


def bands(placement):
    """Named regions of the floorplan, from the arrays' rows and columns"""
    rows = defaultdict(list)
    for master, x, y in placement.values():
        if master == ARRAY_MASTER:
            rows[y].append(x)
    return rows, sorted({x for xs in rows.values() for x in xs})


def band_of(point, rows, columns, array_size):
    x, y = point
    width, height = array_size
    for row, xs in rows.items():
        if row <= y < row + height:
            if x < min(xs):
                return "pocket"
            if x >= max(xs) + width:
                return "east edge"
            return "channels"
    if y < min(rows):
        return "south edge"
    if y >= max(rows) + height:
        return "north edge"
    return "lower band" if y < sorted(rows)[1] else "upper band"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the parent")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the parent")
    parser.add_argument("--parent-registers", required=True, help="spare flip-flops of the parent's respin")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the C stepping")
    parser.add_argument("--array-size", type=float, nargs=2, required=True, help="array width and height in um")
    parser.add_argument("--out", required=True, help="connection list")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-map", required=True, help="free spares left, by type and place")
    parser.add_argument("--registers", required=True, help="spare flip-flop and the RTL register it holds")
    parser.add_argument("--delay", action="append", default=[], help="register whose D takes a spare as delay")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--limit-um", type=float, default=60.0)
    parser.add_argument("--limit-sinks", type=int, default=10)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    cells = read_liberty(liberty_files(args.liberty_dir))
    base = Base(Netlist(args.netlist, cells), read_placement(args.def_file))
    parent = read_parent_registers(args.parent_registers)
    base.registers.update(parent)
    signatures = Signatures(base, args.width, args.seed)
    pool = ParentPool(base)
    available = {kind: list(insts) for kind, insts in pool.free.items()}

    # New nets must not take a name that the parent's respin gave
    builder = Builder(base)
    builder.names.update(base.netlist.driver)
    builder.names.update(base.netlist.loads)
    flops = build_log(base, builder, pool, signatures, set(args.delay))
    assign(base, builder, pool)
    builder.bind(base.netlist)
    far_buffers, left_far = buffer_far_base_inputs(base, builder, pool, args.limit_um)
    buffers, left_long = buffer_long_nets(base, builder, pool, args.limit_um, args.limit_sinks)

    lines = connections(base, builder)
    Path(args.out).write_text("\n".join(lines) + "\n")
    parent_lines = [f"{inst} {register}" for register, inst in sorted(parent.items())]
    new_lines = [f"{gate.spare} {register}" for register, gate in sorted(flops.items())]
    Path(args.registers).write_text("\n".join(parent_lines + new_lines) + "\n")

    # Spares by type and function
    used = Counter(gate.kind for gate in builder.gates)
    report = ["C stepping on the B stepping's spares", ""]
    report.append(f"{'type':8s} {'left by B':>9s} {'used':>6s} {'left':>6s}")
    for kind in SPARE_MASTERS:
        report.append(f"{kind:8s} {len(available.get(kind, [])):9d} {used[kind]:6d} {len(pool.free[kind]):6d}")
    report.append(f"{'total':8s} {sum(len(v) for v in available.values()):9d} {sum(used.values()):6d} "
                  f"{sum(len(v) for v in pool.free.values()):6d}")
    report.append("")
    report.append(f"{'function':22s} " + " ".join(f"{kind:>6s}" for kind in SPARE_MASTERS) + "  total")
    by_function = defaultdict(Counter)
    for gate in builder.gates:
        by_function[gate.function][gate.kind] += 1
    for function, counts in by_function.items():
        report.append(f"{function:22s} " + " ".join(f"{counts[kind]:6d}" for kind in SPARE_MASTERS)
                      + f"  {sum(counts.values()):5d}")
    report.append("")
    report.append(f"buffers on far base nets: {far_buffers}, reads left far: {left_far}")
    report.append(f"buffers on long nets: {buffers}, nets left longer than {args.limit_um:.0f} um: {left_long}")

    # Spares by band
    rows, columns = bands(base.placement)
    size = (args.array_size[0] * 1000, args.array_size[1] * 1000)
    present, taken = defaultdict(Counter), defaultdict(Counter)
    for kind, insts in available.items():
        for inst in insts:
            present[band_of(base.placement[inst][1:], rows, columns, size)][kind] += 1
    for gate in builder.gates:
        taken[band_of(base.placement[gate.spare][1:], rows, columns, size)][gate.kind] += 1
    report.append("")
    report.append("used of those the B stepping left, by band")
    report.append(f"{'band':12s} " + " ".join(f"{kind:>9s}" for kind in SPARE_MASTERS))
    for band in sorted(present):
        report.append(f"{band:12s} " + " ".join(f"{taken[band][kind]:4d}/{present[band][kind]:<4d}"
                                                for kind in SPARE_MASTERS))

    spans = []
    for gate in builder.gates:
        here = base.where(gate.spare)
        for net in gate.pins.values():
            driver = next((g for g in builder.gates if g.output == net), None)
            there = base.where(driver.spare) if driver else base.net_point(net)
            if there:
                spans.append(distance(here, there) / 1000.0)
    spans.sort()
    report.append("")
    report.append(f"input spans: median {spans[len(spans) // 2]:.1f} um, 90% {spans[int(0.9 * len(spans))]:.1f} um, "
                  f"longest {spans[-1]:.1f} um")
    ungated = clock_check(base, builder)
    report.append(f"flip-flops on ungated clock leaves: {ungated} of {used['flop']}")
    everything = dict(flops)
    everything.update({register: SimpleNamespace(spare=inst) for register, inst in parent.items()})
    ok = check(base, builder, everything, args.reference, 1024, args.seed)
    report.append(f"next-state check against the C netlist: {'pass' if ok else 'FAIL'}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))

    # Spare map after the C stepping
    spare_map = ["# free spares after the C stepping: instance type band x_um y_um"]
    for kind in SPARE_MASTERS:
        for inst in sorted(pool.free[kind], key=lambda name: int(name.split("_")[1])):
            master, x, y = base.placement[inst]
            spare_map.append(f"{inst} {kind} {band_of((x, y), rows, columns, size).replace(' ', '_')} "
                             f"{x / 1000:.3f} {y / 1000:.3f}")
    Path(args.spare_map).write_text("\n".join(spare_map) + "\n")
    print(f"wrote {args.out}: {len(lines)} lines")
    return 0 if ok and ungated == used["flop"] else 1


if __name__ == "__main__":
    sys.exit(main())
