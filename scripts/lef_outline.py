#!/usr/bin/env python3
"""Rebuild the OBS section of a block's abstract LEF so that it follows the block's outline.

Pins are cut out with the largest SPACING or SPACINGTABLE value of their layer, because the
obstruction counts as a wide shape for the router.
"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class Unreadable(Exception):
    pass


def to_dbu(text, db, where):
    try:
        value = Decimal(text) * db
    except InvalidOperation:
        raise Unreadable(f"{where}: {text!r} is not a number")
    if value != value.to_integral_value():
        raise Unreadable(f"{where}: {text} is off the {db}-per-um grid")
    return int(value)


def um(dbu, db):
    return format(Decimal(dbu) / db, "f")


# inputs

def read_outline(path, db):
    """DIEAREA in LEF units; stops there, as a routed DEF is large."""
    def_db, text = None, None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                def_db = int(match.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                text = line
                while ";" not in text:
                    more = stream.readline()
                    if not more:
                        break
                    text += more
                break
    if text is None:
        raise Unreadable(f"{path} has no DIEAREA")
    if def_db is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS before its DIEAREA")
    if not re.fullmatch(r"\s*DIEAREA\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*)+;\s*", text):
        raise Unreadable(f"{path}: cannot read {text.strip()}")
    points = []
    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if int(x) * db % def_db or int(y) * db % def_db:
            raise Unreadable(f"{path}: DIEAREA point ({x} {y}) is off the LEF grid")
        points.append((int(x) * db // def_db, int(y) * db // def_db))
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4 or any(p[0] != q[0] and p[1] != q[1]
                              for p, q in zip(points, points[1:] + points[:1])):
        raise Unreadable(f"{path}: DIEAREA is not a rectilinear polygon")
    if min(x for x, _ in points) != 0 or min(y for _, y in points) != 0:
        raise Unreadable(f"{path}: DIEAREA does not start at 0 0, which the LEF assumes")
    return points


def read_lef(path):
    with open(path) as stream:
        lines = stream.readlines()
    lef = {"lines": lines, "db": None, "size": None, "pins": {}, "obs": None, "obs_layers": []}
    pin = layer = None
    for number, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        where = f"{path}:{number + 1}"
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            lef["db"] = int(words[2])
        elif words[0] in ("SIZE", "RECT", "POLYGON") and lef["db"] is None:
            raise Unreadable(f"{where}: coordinates before DATABASE MICRONS")
        elif words[0] == "SIZE":
            lef["size"] = (to_dbu(words[1], lef["db"], where), to_dbu(words[3], lef["db"], where))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            lef["obs"] = [number, None]
        elif lef["obs"] and lef["obs"][1] is None:
            if words == ["END"]:
                lef["obs"][1] = number
            elif words[0] == "LAYER" and words[1] != "OVERLAP":
                lef["obs_layers"].append(words[1])
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin and words[0] == "PORT":
            layer = None
        elif pin and words[0] == "LAYER":
            if len(words) != 3 or words[2] != ";":
                raise Unreadable(f"{where}: unsupported pin layer statement: {line.strip()}")
            layer = words[1]
        elif pin and words[0] == "RECT":
            if len(words) != 6 or words[5] != ";" or layer is None:
                raise Unreadable(f"{where}: unsupported RECT: {line.strip()}")
            x1, y1, x2, y2 = (to_dbu(w, lef["db"], where) for w in words[1:5])
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            lef["pins"].setdefault(layer, []).append(rect)
        elif pin and words[0] in ("POLYGON", "VIA", "MASK"):
            raise Unreadable(f"{where}: pin {pin} has a {words[0]} shape, which is not handled")
    for key, what in (("db", "DATABASE MICRONS"), ("size", "SIZE"), ("pins", "PIN shapes")):
        if not lef[key]:
            raise Unreadable(f"{path} has no {what}")
    if not lef["obs"] or lef["obs"][1] is None or not lef["obs_layers"]:
        raise Unreadable(f"{path} has no complete OBS section with layers")
    return lef


def read_spacing(path, db):
    """Largest SPACING or SPACINGTABLE value of each layer, and all layer names."""
    spacing, names, layer, table = {}, set(), None, False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer, table = words[1], False
                names.add(layer)
                continue
            if layer is None or not words:
                continue
            if words == ["END", layer]:
                layer = None
                continue
            values = []
            if table and words[0] == "WIDTH":
                values, table = [w for w in words[2:] if w != ";"], ";" not in words
            elif table and words[0] != "PARALLELRUNLENGTH":
                raise Unreadable(f"{path}:{number}: unsupported SPACINGTABLE form")
            elif words[0] in ("SPACING", "MINSPACING"):
                values = words[1:2]
            elif words[0] == "SPACINGTABLE":
                table = True
            for value in values:
                value = to_dbu(value, db, f"{path}:{number}")
                spacing[layer] = max(spacing.get(layer, 0), value)
    return spacing, names


# geometry in database units

def polygon_rects(points):
    edges = [(min(p[0], q[0]), max(p[0], q[0]), p[1])
             for p, q in zip(points, points[1:] + points[:1]) if p[1] == q[1]]
    xs = sorted({x for x, _ in points})
    rects = []
    for xa, xb in zip(xs, xs[1:]):
        ys = sorted(y for x1, x2, y in edges if x1 <= xa and xb <= x2)
        rects += [(xa, ys[i], xb, ys[i + 1]) for i in range(0, len(ys), 2)]
    return rects


def merged(intervals):
    out = []
    for lo, hi in sorted(intervals):
        if out and lo <= out[-1][1]:
            out[-1] = (out[-1][0], max(out[-1][1], hi))
        else:
            out.append((lo, hi))
    return out


def subtract(keep, cut):
    out = []
    for lo, hi in keep:
        for cut_lo, cut_hi in cut:
            if cut_hi <= lo or cut_lo >= hi:
                continue
            if cut_lo > lo:
                out.append((lo, cut_lo))
            lo = max(lo, cut_hi)
        if lo < hi:
            out.append((lo, hi))
    return out


def cover_x(region, holes):
    """Rects for region minus holes; equal y-runs of neighbouring x-slabs are joined."""
    xs = sorted({v for r in region + holes for v in (r[0], r[2])})
    running, rects = {}, []
    for xa, xb in zip(xs, xs[1:]):
        keep = merged([(r[1], r[3]) for r in region if r[0] <= xa and xb <= r[2]])
        cut = merged([(h[1], h[3]) for h in holes if h[0] <= xa and xb <= h[2]])
        runs = {run: running.pop(run, xa) for run in subtract(keep, cut)}
        rects += [(x1, y1, xa, y2) for (y1, y2), x1 in running.items()]
        running = runs
    rects += [(x1, y1, xs[-1], y2) for (y1, y2), x1 in running.items()]
    return rects


def cover(region, holes):
    """Sweep along x or y, whichever gives fewer rects."""
    flip = lambda rects: [(r[1], r[0], r[3], r[2]) for r in rects]
    along_x = cover_x(region, holes)
    along_y = flip(cover_x(flip(region), flip(holes)))
    return sorted(min(along_x, along_y, key=len), key=lambda r: (r[1], r[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lef", required=True, help="stock abstract LEF (not changed)")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--tech", required=True, help="technology LEF, for each layer's spacing")
    parser.add_argument("--out", required=True, help="LEF to write")
    parser.add_argument("--free-layer", action="append", default=[], metavar="NAME",
                        help="layer left to the chip, which gets no obstruction (repeatable)")
    args = parser.parse_args()
    try:
        lef = read_lef(args.lef)
        db = lef["db"]
        outline = read_outline(args.def_path, db)
        spacing, tech_layers = read_spacing(args.tech, db)
        unknown = [layer for layer in args.free_layer if layer not in tech_layers]
        if unknown:
            raise Unreadable(f"{args.tech} has no layer {', '.join(unknown)}")
        size = (max(x for x, _ in outline), max(y for _, y in outline))
        if lef["size"] != size:
            raise Unreadable(f"{args.lef}: SIZE {um(lef['size'][0], db)} BY {um(lef['size'][1], db)}"
                             f" is not the outline's bounding box {um(size[0], db)} BY {um(size[1], db)}")
        for layer in lef["obs_layers"]:
            if layer in lef["pins"] and layer not in spacing and layer not in args.free_layer:
                raise Unreadable(f"{args.tech} gives no spacing for pin layer {layer}")
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"lef_outline: {error}", file=sys.stderr)
        return 2

    # obstructions per layer
    region = polygon_rects(outline)
    body, counts = [], []
    for layer in lef["obs_layers"]:
        if layer in args.free_layer:
            continue
        gap = spacing.get(layer, 0)
        holes = [(x1 - gap, y1 - gap, x2 + gap, y2 + gap) for x1, y1, x2, y2 in lef["pins"].get(layer, [])]
        rects = cover(region, holes)
        body.append(f"    LAYER {layer} ;\n")
        body += [f"     RECT  {' '.join(um(v, db) for v in r)} ;\n" for r in rects]
        counts.append(f"{layer} {len(rects)}")
    body.append("    LAYER OVERLAP ;\n")
    body.append(f"     POLYGON  {' '.join(um(v, db) for p in outline for v in p)} ;\n")

    # splice into the stock LEF
    lines, (obs_start, obs_end) = lef["lines"], lef["obs"]
    head = 1 if lines[0].startswith("#") else 0
    note = (f"# generated by scripts/lef_outline.py from {args.lef}, the DIEAREA of {args.def_path}"
            f" and the spacings of {args.tech}\n")
    text = lines[:head] + [note] + lines[head:obs_start + 1] + body + lines[obs_end:]
    with open(args.out, "w") as stream:
        stream.writelines(text)
    free = f"; left free: {', '.join(args.free_layer)}" if args.free_layer else ""
    print(f"lef_outline: wrote {args.out}: OBS rects {', '.join(counts)}; OVERLAP 1 polygon{free}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
