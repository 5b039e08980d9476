#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_share.py  Cell count by threshold-voltage flavour
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

import netlist

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Tap, fill and decap cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_cells(path):
    """Masters of the components of a DEF."""
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters.append(fields[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold-voltage flavour")
    parser.add_argument("design", help="DEF (.def) or gate-level netlist (.v)")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    if args.design.endswith(".def"):
        masters = def_cells(args.design)
    else:
        masters = [instance.cell for instance in netlist.read(args.design).instances]

    counts = Counter()
    skipped = Counter()
    for master in masters:
        match = VT_SUFFIX.search(master)
        if PHYSICAL.match(master):
            skipped["physical"] += 1
        elif match is None:
            skipped["no flavour (macros)"] += 1
        else:
            counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no standard cells found in {args.design}")
        return 1
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    for reason, count in sorted(skipped.items()):
        print(f"not counted: {count} {reason}")

    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt_pct:
        print(f"FAIL: SLVT share {share:.2f}% is above {args.max_slvt_pct:g}%")
        return 1
    print(f"PASS: SLVT share {share:.2f}% is within {args.max_slvt_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
