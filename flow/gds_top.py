#!/usr/bin/env python3
# =============================================================================
# gds_top.py               Pin metal and fill in the GDS top cell
# =============================================================================
"""Finishes the streamed GDS of the block in place.

The stream-out writes the block's pins on the pin purpose (datatype 16) alone,
so a wire that ends on a pin can stop short of the metal under it: the top
cell's pin shapes are copied to the drawing purpose (datatype 20). It also
puts the metal fill into a cell of its own below the top, which the database
does not have: that cell is flattened into the top cell. Shapes of the
standard cells and macros are left as they are.
"""

import argparse
import os
import sys

import klayout.db as kdb

METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20
FILL_CELL_SUFFIX = "_DEF_FILL"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: expected one top cell, found {len(tops)}")
    top = tops[0]

    # Pins drawn as metal
    copied = 0
    for number in METALS.values():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        for shape in top.shapes(pin_layer).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing_layer).insert(shape)
                copied += 1
    if copied == 0:
        sys.exit(f"{args.gds}: no pin shapes in the top cell")

    # Fill into the top cell
    fill_cells = set()
    for instance in list(top.each_inst()):
        cell = layout.cell(instance.cell_index)
        if cell.name.endswith(FILL_CELL_SUFFIX):
            fill_cells.add(instance.cell_index)
            instance.flatten()
    for index in fill_cells:
        if layout.cell(index).parent_cells() == 0:
            layout.delete_cell(index)

    temporary = args.gds[: -len(".gds")] + ".top.gds" if args.gds.endswith(".gds") else args.gds + ".top.gds"
    layout.write(temporary)
    os.replace(temporary, args.gds)
    print(f"{args.gds}: {copied} pin shapes copied from datatype {PIN} to {DRAWING}, "
          f"{len(fill_cells)} fill cell flattened into the top cell")


if __name__ == "__main__":
    main()
