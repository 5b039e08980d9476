#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_faulty.py  Faulty copies of design data for the checks' self-tests
# -----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"make_faulty: {message}")
    sys.exit(1)


# =============================================================================
# RTL: a control register loses its reset
# =============================================================================

def drop_reset(args):
    source = Path(args.rtl)
    target = Path(args.out)
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.sv"):
        shutil.copy(path, target / path.name)
    path = target / args.file
    text = path.read_text()
    assignment = re.compile(rf"^[ \t]*{re.escape(args.register)}\s*<=[^;]*;[ \t]*\n", re.MULTILINE)
    found = list(assignment.finditer(text))
    if len(found) < 2:
        fail(f"{args.file} does not assign {args.register} in a reset branch and after it")
    # The reset branch comes first in the block
    first = found[0]
    path.write_text(text[:first.start()] + text[first.end():])
    print(f"{path}: removed '{first.group().strip()}'")


# =============================================================================
# Netlist: one scan flop has its scan enable tied low
# =============================================================================

def tie_scan_enable(args):
    text = Path(args.netlist).read_text()
    statement = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    flops = [match for match in statement.finditer(text) if not match.group(1).startswith("spare_")]
    if not flops:
        fail(f"{args.netlist} has no scan flops")
    victim = flops[len(flops) // 2]
    body = victim.group(2)
    tied, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", body)
    if count != 1:
        fail(f"{victim.group(1)} has no SE pin")
    Path(args.out).write_text(text[:victim.start(2)] + tied + text[victim.end(2):])
    print(f"{args.out}: scan enable of {victim.group(1)} tied low")


# =============================================================================
# Netlist or DEF: RVT cells swapped to SLVT
# =============================================================================

def swap_to_slvt(args):
    text = Path(args.design).read_text()
    swapped, count = re.subn(r"(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text)
    if count == 0:
        fail(f"{args.design} has no RVT cells")
    Path(args.out).write_text(swapped)
    print(f"{args.out}: {count} RVT cell references swapped to SLVT")


# =============================================================================
# DEF: the spares of one type are removed from a square at the die centre
# =============================================================================

def remove_spares(args):
    text = Path(args.def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    if not die:
        fail(f"{args.def_file} has no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    half = args.square_um * units / 2
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    component = re.compile(rf"^\s*- (spare_\d+_{args.type}) \S+ .*?\( (-?\d+) (-?\d+) \).*?;\n",
                           re.MULTILINE)
    removed = [match for match in component.finditer(text)
               if abs(int(match.group(2)) - centre_x) < half and abs(int(match.group(3)) - centre_y) < half]
    if not removed:
        fail(f"no {args.type} spares near the centre of {args.def_file}")
    for match in reversed(removed):
        text = text[:match.start()] + text[match.end():]
    names = {match.group(1) for match in removed}
    text = re.sub(r"\( (spare_\d+_\w+) \S+ \) ?", lambda pin: "" if pin.group(1) in names else pin.group(0), text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda count: f"COMPONENTS {int(count.group(1)) - len(removed)} ;", text,
                  count=1, flags=re.MULTILINE)
    Path(args.out).write_text(text)
    print(f"{args.out}: {len(removed)} {args.type} spares removed from a {args.square_um:g} um square "
          f"at ({centre_x / units:.1f}, {centre_y / units:.1f}) um")


# =============================================================================
# DEF: one clock buffer is moved across the core
# =============================================================================

def move_clock_buffer(args):
    text = Path(args.def_file).read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    component = re.compile(r"^(\s*- (\S+) (BUF\S+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \).*?;)$", re.MULTILINE)
    buffers = [match for match in component.finditer(text) if re.match(args.pattern, match.group(2))]
    if not buffers or not die:
        fail(f"no placed buffer matches {args.pattern} in {args.def_file}")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    victim = buffers[len(buffers) // 2]
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    x, y = int(victim.group(4)), int(victim.group(5))

    # The opposite corner of the die, 5 um inside it. The timer needs no legal site.
    margin = int(5 * units)
    new_x = x1 - margin if x < (x0 + x1) // 2 else x0 + margin
    new_y = y1 - margin if y < (y0 + y1) // 2 else y0 + margin
    moved = f"{victim.group(1)}{new_x} {new_y}{victim.group(6)}"
    Path(args.out).write_text(text[:victim.start()] + moved + text[victim.end():])
    print(f"{args.out}: clock buffer {victim.group(2)} moved from ({x / units:.1f}, {y / units:.1f}) "
          f"to ({new_x / units:.1f}, {new_y / units:.1f}) um")


# =============================================================================
# Netlist: unconnected cells added to the top module
# =============================================================================

def add_cells(args):
    text = Path(args.netlist).read_text()
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"no module in {args.netlist}")
    cells = "".join(f"  {args.cell} faulty_extra_{index} ();\n" for index in range(args.count))
    Path(args.out).write_text(text[:end] + cells + text[end:])
    print(f"{args.out}: {args.count} unconnected {args.cell} added to the last module")


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of design data")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("drop-reset", help="remove the reset of one register in a copy of the RTL")
    command.add_argument("--rtl", required=True)
    command.add_argument("--file", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_reset)

    command = commands.add_parser("tie-scan-enable", help="tie the scan enable of one scan flop low")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=tie_scan_enable)

    command = commands.add_parser("swap-to-slvt", help="swap every RVT cell to SLVT")
    command.add_argument("--design", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap_to_slvt)

    command = commands.add_parser("remove-spares", help="remove the spares of one type near the die centre")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--type", default="xor2")
    command.add_argument("--square-um", type=float, default=40.0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=remove_spares)

    command = commands.add_parser("move-clock-buffer", help="move one clock tree buffer to the far corner")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--pattern", default=r"clkbuf_")
    command.add_argument("--out", required=True)
    command.set_defaults(run=move_clock_buffer)

    command = commands.add_parser("add-cells", help="add unconnected cells to the top module")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cell", default="BUFx2_ASAP7_75t_L")
    command.add_argument("--count", type=int, default=200)
    command.add_argument("--out", required=True)
    command.set_defaults(run=add_cells)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
