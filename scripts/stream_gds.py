#!/usr/bin/env python3
# GDS of a routed layout

import argparse
import os
import sys

import klayout.db as db

# Layers whose pins the top is joined at
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with its cells' layouts into one GDS.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, in order")
    parser.add_argument("--cells", action="append", default=[], help="GDS with the cells' layouts")
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.cells]:
        if not os.path.isfile(path):
            print(f"stream_gds: {path} is missing", file=sys.stderr)
            return 1

    # Read the DEF with the cells' own layouts
    # The technology's LEF list counts from the DEF's folder, so the LEF
    # files are named here, and every macro is taken from the cell GDS.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    config.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"stream_gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"stream_gds: expected one top cell, found {len(top)}", file=sys.stderr)
        return 1
    top = top[0]

    # Check every cell has a layout
    children = [layout.cell(index) for index in top.each_child_cell()]
    empty = [cell.name for cell in children if cell.is_empty()]
    if empty:
        print(f"stream_gds: {len(empty)} cells have no layout, first {empty[:5]}", file=sys.stderr)
        return 1

    # Copy the top's pin shapes onto the drawing layers
    # The router's wires can stop at a port's pin shape, which the DEF reader
    # puts on the pin datatype alone.
    copied = 0
    for number in PIN_LAYERS:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"stream_gds: copied {copied} pin shapes to datatype {DRAWING_DATATYPE}", flush=True)

    # Write the top and the cells below it
    layout.write(args.gds_file)
    print(f"stream_gds: wrote {args.gds_file}, {layout.cells()} cells", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
