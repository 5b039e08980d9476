#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_xor.py  Layer XOR of two GDS files
# -----------------------------------------------------------------------------
"""Compares two layouts layer by layer and reports the area that differs.

Layers named with --may-differ (by their names in the technology's layer map,
every datatype of their GDS layer) may change; every other layer, front end
and M1 included, must be identical. Exits 1 when any other layer differs or
when a layer is missing from one of the files.
"""

import argparse
import re
import sys
import time

import klayout.db as db


def layer_numbers(tech_path, names):
    """GDS layer numbers of the named layers, from the DEF layer map of a .lyt"""
    text = open(tech_path).read()
    mapping = {}
    for name, layer in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/\d+'", text):
        mapping.setdefault(name, int(layer))
    missing = [name for name in names if name not in mapping]
    if missing:
        sys.exit(f"layer_xor: {tech_path} maps no layer {' '.join(missing)}")
    return {mapping[name]: name for name in names}


def flat_region(layout, cell, index):
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--may-differ", nargs="+", default=[], help="layer names that may change")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", help="file for the table as well as standard output")
    args = parser.parse_args()

    allowed = layer_numbers(args.tech, args.may_differ)
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top) if args.top else layout.top_cell()
        if top is None:
            sys.exit(f"layer_xor: {path} has no top cell {args.top}")
        layouts.append((layout, top))
    if layouts[0][0].dbu != layouts[1][0].dbu:
        sys.exit("layer_xor: the two files have different database units")

    def infos(layout):
        return {(info.layer, info.datatype): index for index, info in
                ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    first, second = infos(layouts[0][0]), infos(layouts[1][0])
    lines = [f"{'layer':>9s}  {'class':11s} {'shapes':>9s} {'xor um2':>12s}  result"]
    failures = 0
    dbu = layouts[0][0].dbu
    start = time.time()
    for key in sorted(set(first) | set(second)):
        may_differ = key[0] in allowed
        kind = f"{allowed[key[0]]}" if may_differ else "fixed"
        if key not in first or key not in second:
            result = "only in " + (args.first if key in first else args.second)
            if not may_differ:
                failures += 1
                result += "  FAIL"
            lines.append(f"{key[0]:>5d}/{key[1]:<3d}  {kind:11s} {'-':>9s} {'-':>12s}  {result}")
            continue
        a = flat_region(layouts[0][0], layouts[0][1], first[key])
        b = flat_region(layouts[1][0], layouts[1][1], second[key])
        difference = a ^ b
        area = difference.area() * dbu * dbu
        count = difference.count()
        if count == 0:
            result = "identical"
        elif may_differ:
            result = "differs"
        else:
            result = "differs  FAIL"
            failures += 1
        lines.append(f"{key[0]:>5d}/{key[1]:<3d}  {kind:11s} {a.count():9d} {area:12.4f}  {result}")
        if count and not may_differ:
            # Where a fixed layer differs, and on which side
            for polygon in list(difference.each())[:5]:
                box = polygon.bbox()
                side = "first" if not (db.Region(polygon) & a).is_empty() else "second"
                lines.append(f"           at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - "
                             f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, only in the {side} file")
    lines.append(f"{failures} layer(s) that must be identical differ; {time.time() - start:.0f} s")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
