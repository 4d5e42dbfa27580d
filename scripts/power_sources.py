#!/usr/bin/env python3
"""Feed points of the block's supplies where the chip's TopMetal2 straps cross its TopMetal1.

The chip runs horizontal TopMetal2 straps over the block, VDD and VSS alternating, each
net at the given pitch, and joins them to every vertical TopMetal1 strap of the same net
that they cross. Each crossing becomes one source point (TopMetal1, x, y) in the [power]
table of the sign-off configuration, whose other lines are kept as they are.
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
BEGIN = "# feed points, written by scripts/power_sources.py"
END = "# end of feed points"


def straps(def_path, layer):
    """{net: [(x, y_low, y_high)]} of the vertical straps on layer, in microns."""
    with open(def_path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path} has no SPECIALNETS")
    found = {net: [] for net in NETS}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in NETS:
            continue
        pattern = rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
        for x0, y0, x1, y1 in re.findall(pattern, entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            found[name.group(1)].append((int(x0) / units, low / units, high / units))
    return found


def die_height(def_path):
    with open(def_path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    points = re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))
    return max(int(y) for _, y in points) / units


def feed_points(vertical, height, pitch, offset):
    """{net: [(x, y)]}: VDD straps at offset + k * pitch, VSS half a pitch above."""
    points = {}
    for index, net in enumerate(NETS):
        rows = []
        y = offset + index * pitch / 2
        while y < height:
            rows.append(y)
            y += pitch
        points[net] = sorted({(round(x, 3), round(y, 3)) for x, low, high in vertical[net]
                              for y in rows if low <= y <= high})
    return points


def write_config(path, points, pitch):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if "[power]" not in lines:
        raise ValueError(f"{path} has no [power] table")
    # drop an earlier block of feed points
    if BEGIN in lines:
        first = lines.index(BEGIN)
        last = lines.index(END, first)
        del lines[first:last + 1]
    start = lines.index("[power]") + 1
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("[")), len(lines))
    while end > start and not lines[end - 1].strip():
        end -= 1
    block = [BEGIN, f"# TopMetal2 straps every {pitch:g} um for each net, VDD and VSS alternating"]
    for net in NETS:
        entries = [f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        block.append(f"sources.{net} = [")
        block += ["    " + ", ".join(entries[i:i + 4]) + "," for i in range(0, len(entries), 4)]
        block.append("]")
    block.append(END)
    lines[end:end] = block
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of each net's TopMetal2 straps, um")
    parser.add_argument("--offset", type=float, help="height of the first VDD strap, um (default a quarter pitch)")
    args = parser.parse_args()

    try:
        vertical = straps(args.def_file, "TopMetal1")
        height = die_height(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"power_sources: cannot read {args.def_file}: {error}", file=sys.stderr)
        return 2
    for net in NETS:
        if not vertical[net]:
            print(f"power_sources: {net} has no vertical TopMetal1 straps", file=sys.stderr)
            return 1
    offset = args.pitch / 4 if args.offset is None else args.offset
    points = feed_points(vertical, height, args.pitch, offset)
    for net in NETS:
        if not points[net]:
            print(f"power_sources: no TopMetal2 strap crosses a TopMetal1 strap of {net}", file=sys.stderr)
            return 1
    write_config(args.config, points, args.pitch)
    print("power_sources: " + ", ".join(f"{net} {len(points[net])} points on {len(vertical[net])} straps"
                                        for net in NETS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
