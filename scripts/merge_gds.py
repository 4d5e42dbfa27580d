#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with every cell and SRAM taken from the kit's own layout.

Exits 1 when a cell has no layout or the top cell is not the design, and 2 when an input
cannot be read.
"""

import argparse
import os
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    for path in [args.def_file, args.map, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            print(f"merge_gds: cannot read {path}", file=sys.stderr)
            return 2

    # DEF with pins, labels and wiring on the kit's layers
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_lef_pins = False
    config.produce_fills = True
    # Macros are left as empty cells, to be filled from the kit's GDS below.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None or top.name != args.top:
        print(f"merge_gds: the top cell is {top.name if top else 'missing'}, not {args.top}")
        return 1

    # cell layouts
    for path in args.gds:
        layout.read(path)

    # Every cell placed in the top must now have a layout: an empty one means a missing GDS.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout, for example {sorted(empty)[:5]}")
        return 1

    # library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, top {args.top}, {len(list(top.called_cells()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
