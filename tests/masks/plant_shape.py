#!/usr/bin/env python3
# Deliberate test fault: adds one rectangle on one GDS layer, so that the mask comparison has a
# change to find. Never run it on a file that is handed off.
"""Copies a GDS with one rectangle added to one of its cells."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="GDS layer/datatype, such as 10/0")
    parser.add_argument("--box", nargs=4, type=float, default=[1400.0, 1400.0, 1402.0, 1402.0],
                        metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"), help="rectangle in um")
    parser.add_argument("--cell", help="cell to draw in, in its own coordinates (default: the top cell)")
    args = parser.parse_args()

    layer, datatype = (int(number) for number in args.layer.split("/"))
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.cell) if args.cell else layout.top_cell()
    if top is None:
        print(f"no cell {args.cell} in {args.input}", file=sys.stderr)
        return 1
    index = layout.layer(layer, datatype)
    box = db.DBox(*args.box).to_itype(layout.dbu)

    # how much of the rectangle the layer did not cover in that cell, which is what a comparison
    # should find in each placement of it
    before = db.Region(layout.begin_shapes_touching(top.cell_index(), index, box))
    new = db.Region(box) - before
    top.shapes(index).insert(box)
    layout.write(args.output)
    print(f"added {args.layer} {args.box} um to {top.name}, {new.area() * layout.dbu ** 2:.6f} um2 of it new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
