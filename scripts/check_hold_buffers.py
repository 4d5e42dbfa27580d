#!/usr/bin/env python3
"""Hold the area of hold buffers under a share of the cell area of a placed layout.

Hold buffers are the instances whose names start with "hold", the prefix that timing
repair gives them. Cell area counts every standard cell but fill, from the LEF sizes;
the SRAMs are left out. Exits 1 over the limit, 2 when an input cannot be read.
"""

import argparse
import re
import sys

HOLD_PREFIX = "hold"


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            klass = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)) * float(size.group(2)), klass.group(1) if klass else "")
    return sizes


def components(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, default=10.0)
    parser.add_argument("--fill", default="sg13g2_fill_", help="start of the fill cells' names")
    args = parser.parse_args()

    try:
        sizes = macro_sizes(args.lef)
        placed = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_hold_buffers: {error}", file=sys.stderr)
        return 2

    cells = 0.0
    hold = 0.0
    count = 0
    for name, master in placed:
        if master not in sizes:
            print(f"check_hold_buffers: no LEF size for {master}", file=sys.stderr)
            return 2
        area, klass = sizes[master]
        if klass == "BLOCK" or master.startswith(args.fill):
            continue
        cells += area
        if name.startswith(HOLD_PREFIX):
            hold += area
            count += 1
    if cells == 0.0:
        print("check_hold_buffers: the layout has no standard cells", file=sys.stderr)
        return 2
    share = 100.0 * hold / cells
    print(f"hold buffers: {count}, {hold:.0f} um2 of {cells:.0f} um2 cell area, {share:.2f}% "
          f"(limit {args.limit_pct:g}%)")
    if share >= args.limit_pct:
        print(f"FAULT: hold buffers take {share:.2f}% of the cell area")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
