#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
NEVER_LEF = 2


def read_def(layout, technology, def_file, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config

    # Every LEF is named with its full path. The technology file would look
    # for them beside the DEF, and a missing one only costs the vias.
    config.lef_files = lefs
    config.read_lef_with_def = False

    # Blockages and regions would land on layers that the kit does not have.
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Cells come from the kit's GDS, so LEF geometry is never drawn for them.
    config.macro_resolution_mode = NEVER_LEF
    options.lefdef_config = config
    layout.read(def_file, options)


def copy_pins(top, layout):
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, DRAWING_DATATYPE)
        for shape in top.shapes(index).each(db.Shapes.SRegions):
            top.shapes(target).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    read_def(layout, args.technology, args.def_file, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")

    # CELL LAYOUTS
    for gds in args.gds:
        layout.read(gds)

    # Library cells that the design does not use came in with the GDS.
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    layout.delete_cells(unused)

    # EMPTY CELLS
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            empty.append(cell.name)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # PINS
    # The design's pins are drawn on the pin datatype only. A copy on the
    # drawing datatype lets the wires of the level above end on them.
    copied = copy_pins(top, layout)

    layout.write(args.out)
    print(f"{args.out}: {len(used)} cells, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
