#!/usr/bin/env python3
"""Fail when the block's GDS draws on a layer that belongs to the chip.

TopMetal2 (134) and the vias up to it (TopVia2, 133) are the chip's, in every datatype,
in the top cell and in every cell below it. Exits 1 on a shape there, 2 when the GDS
cannot be read.
"""

import argparse
import sys

import klayout.db as db

CHIP_LAYERS = {134: "TopMetal2", 133: "TopVia2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check_gds_layers: cannot read {args.gds}: {error}", file=sys.stderr)
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"check_gds_layers: {args.gds} has no cell {args.top}", file=sys.stderr)
        return 2

    faults = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in CHIP_LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        first = None
        while not shapes.at_end():
            if first is None:
                first = shapes.shape().bbox().transformed(shapes.trans())
            count += 1
            shapes.next()
        if count:
            faults += 1
            print(f"FAULT: {count} shapes on {CHIP_LAYERS[info.layer]} ({info.layer}/{info.datatype}), "
                  f"first at {first} dbu")
    if faults:
        return 1
    print(f"check_gds_layers: no shape on {', '.join(CHIP_LAYERS.values())} in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
