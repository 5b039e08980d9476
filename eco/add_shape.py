#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# add_shape.py  Copy of a GDS with one rectangle added
# -----------------------------------------------------------------------------
"""Writes a copy of a layout with one rectangle added to its top cell, as the
known difference that the layer XOR must report."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="corners in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.layer(number, datatype)
    top.shapes(index).insert(db.DBox(*args.box))
    layout.write(args.out)
    print(f"{args.out}: {args.gds} with a {args.box[2] - args.box[0]:.3f} x {args.box[3] - args.box[1]:.3f} um "
          f"rectangle on {args.layer} in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
