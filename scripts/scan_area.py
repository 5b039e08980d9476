# -----------------------------------------------------------------------------
# scan_area.py  Scan netlist area by unit at the frozen outline
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# Frozen outline of release 1.1
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_SITES = 2190
CORE_ROWS = 570
ARRAY_COUNT = 16
TARGET_UTIL = 0.53

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def scan_twin(cell):
    """The mux-D scan flop that layout puts in place of a plain flop."""
    match = re.fullmatch(r"DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)", cell)
    if match:
        return f"SDFH{match.group(1)}_{match.group(2)}"
    match = re.fullmatch(r"DFFHQx4_(ASAP7_75t_[A-Z]+)", cell)
    if match:
        return f"SDFHx4_{match.group(1)}"
    if cell.startswith("DFF"):
        raise ValueError(f"flop {cell} has no scan twin")
    return cell


def unit_of(name):
    name = name.lstrip("\\")
    if re.match(r"u_length_unit\.g_calc\[", name):
        return "u_length_unit (calculators)"
    if re.match(r"u_length_unit\.g_predecode\[", name):
        return "u_length_unit (byte predecode)"
    match = re.match(r"(u_[a-z_]+)[./]", name)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--array", default="fakeram_256x64")
    parser.add_argument("--compare", help="a second netlist, whose area by unit is shown beside")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    if args.array not in sizes:
        sys.exit(f"{args.array} is not in the LEF files")

    def areas(path):
        found = {}
        cells = 0
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if not match or match.group(1) not in sizes:
                    continue
                cell = match.group(1)
                if cell == args.array:
                    continue
                twin = scan_twin(cell)
                if twin not in sizes:
                    sys.exit(f"{twin} is not in the LEF files")
                unit = unit_of(match.group(2))
                found[unit] = found.get(unit, 0.0) + sizes[twin]
                cells += 1
        if not cells:
            sys.exit(f"no standard cell found in {path}")
        return found, cells

    area, cells = areas(args.netlist)
    other = areas(args.compare)[0] if args.compare else None

    core = SITE_WIDTH * CORE_SITES * ROW_HEIGHT * CORE_ROWS
    free = core - ARRAY_COUNT * sizes[args.array]
    limit = TARGET_UTIL * free
    total = sum(area.values())

    columns = "%-32s %10s" + (" %10s %9s" if other else "")
    print(columns % (("unit", "area um2") + (("other", "change") if other else ())))
    for unit in sorted(set(area) | set(other or {})):
        row = (unit, "%.1f" % area.get(unit, 0.0))
        if other:
            row += ("%.1f" % other.get(unit, 0.0), "%+.1f" % (area.get(unit, 0.0) - other.get(unit, 0.0)))
        print(columns % row)
    print(columns % (("total", "%.1f" % total) + (("%.1f" % sum(other.values()), "%+.1f" % (total - sum(other.values()))) if other else ())))
    print()
    print(f"cells {cells}")
    print(f"free area outside the arrays {free:.1f} um2, {100 * TARGET_UTIL:.0f}% of it {limit:.1f} um2")
    print(f"scan netlist {total:.1f} um2, {100 * total / free:.2f}% ({total - limit:+.1f} um2 against the limit)")
    return 0 if total <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
