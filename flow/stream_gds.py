#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stream_gds.py  Routed DEF merged with the cell layouts into GDS
# -----------------------------------------------------------------------------
"""Streams a routed DEF to GDS with the platform's layer map and the kit's cell
layouts, the cells kept as instances.

Exits 1 when a placed cell has no layout and is not allowed to be empty.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings from the platform. The LEF paths are given
    # in full, since those of the technology file count from the DEF's folder
    # and the vias would go missing without a warning.
    tech = db.Technology.technology_from_xml(open(args.tech).read())
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Cells come from their own layouts, not from the LEF abstracts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = tech.dbu
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Every placed cell needs a layout unless the pattern allows it empty
    known = {cell.name for library in libraries for cell in library.each_cell()}
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing, empty = [], []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in known or cell.name.startswith("VIA") or cell.name.startswith("via"):
            continue
        if not cell.is_empty() and not cell.is_ghost_cell():
            continue
        (empty if allowed and allowed.fullmatch(cell.name) else missing).append(cell.name)
    for name in sorted(empty):
        print(f"{name}: no layout in the kit, kept as an empty cell")
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    instances = sum(1 for _ in top.each_inst())
    # No dates in the library and cell headers, so that the same database
    # always streams to the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: top {args.top}, {instances} instances, {layout.cells()} cells, dbu {layout.dbu} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
