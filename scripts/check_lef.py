#!/usr/bin/env python3
"""Check a block's abstract LEF against the block's outline, the DIEAREA of its DEF.

A LEF statement that the parser does not know makes the input unreadable (exit 2), so that
nothing is skipped unchecked.
"""

import argparse
import re
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation
from fractions import Fraction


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

def statements(path):
    """(line number, words) per statement; block lines such as PIN or END have no ';'."""
    words, start = [], 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                if not words:
                    start = number
                if word == ";":
                    yield start, words
                    words = []
                else:
                    words.append(word)
            if words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END"):
                yield start, words
                words = []
    if words:
        raise Unreadable(f"{path}:{start}: statement not closed by ';'")


def read_lef(path):
    lef = {"db": None, "size": None, "pins": [], "obs": defaultdict(list), "polygons": defaultdict(list)}
    state, layer, pin, seen = "top", None, None, set()
    rect_words = re.compile(r"RECT( -?[\d.]+){4}")
    for number, words in statements(path):
        where = f"{path}:{number}"
        key = words[0]
        line = " ".join(words)
        if key in ("RECT", "POLYGON", "SIZE", "ORIGIN") and lef["db"] is None:
            raise Unreadable(f"{where}: coordinates before DATABASE MICRONS")
        if state == "top" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            pass
        elif state == "top" and words == ["UNITS"]:
            state = "units"
        elif state == "units" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            lef["db"] = int(words[2])
        elif state == "units" and words == ["END", "UNITS"]:
            state = "top"
        elif state == "top" and key == "MACRO" and len(words) == 2 and "MACRO" not in seen:
            state, macro = "macro", words[1]
        elif state == "top" and words == ["END", "LIBRARY"]:
            state = "done"
        elif state == "macro" and key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            pass
        elif state == "macro" and key == "SIZE" and len(words) == 4 and words[2] == "BY":
            lef["size"] = (to_dbu(words[1], lef["db"], where), to_dbu(words[3], lef["db"], where))
        elif state == "macro" and key == "ORIGIN" and len(words) == 3:
            if any(to_dbu(w, lef["db"], where) for w in words[1:]):
                raise Unreadable(f"{where}: ORIGIN is not 0 0, which this check assumes")
        elif state == "macro" and key == "PIN" and len(words) == 2:
            state, pin = "pin", {"name": words[1], "use": "SIGNAL", "shapes": []}
            lef["pins"].append(pin)
        elif state == "macro" and words == ["OBS"]:
            state, layer = "obs", None
        elif state == "macro" and words == ["END", macro]:
            state = "top"
        elif state == "pin" and (key in ("DIRECTION", "SHAPE") or key.startswith("ANTENNA")):
            pass
        elif state == "pin" and key == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif state == "pin" and words == ["PORT"]:
            state, layer = "port", None
        elif state == "pin" and words == ["END", pin["name"]]:
            state = "macro"
        elif state in ("port", "obs") and key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif state in ("port", "obs") and layer and rect_words.fullmatch(line):
            x1, y1, x2, y2 = (to_dbu(w, lef["db"], where) for w in words[1:])
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if state == "port":
                pin["shapes"].append((layer, rect, number))
            else:
                lef["obs"][layer].append((rect, number))
        elif state == "obs" and layer == "OVERLAP" and key == "POLYGON" and len(words) % 2 and len(words) > 6:
            values = [to_dbu(w, lef["db"], where) for w in words[1:]]
            lef["polygons"][layer].append(list(zip(values[0::2], values[1::2])))
        elif state in ("port", "obs") and words == ["END"]:
            state = "pin" if state == "port" else "macro"
        else:
            raise Unreadable(f"{where}: cannot parse '{line}' here (in {state})")
        seen.add(key)
    for what, missing in (("DATABASE MICRONS", lef["db"] is None), ("MACRO", "MACRO" not in seen),
                          ("SIZE", lef["size"] is None), ("PIN", not lef["pins"]),
                          ("OBS section", "OBS" not in seen), ("END LIBRARY", state != "done")):
        if missing:
            raise Unreadable(f"{path} has no {what}")
    return lef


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
                while ";" not in text and line:
                    line = stream.readline()
                    text += line
                break
    if text is None or def_db is None:
        raise Unreadable(f"{path} has no {'DIEAREA' if text is None else 'UNITS DISTANCE MICRONS'}")
    if not re.fullmatch(r"\s*DIEAREA\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*)+;\s*", text):
        raise Unreadable(f"{path}: cannot read {text.strip()}")
    points = [(Fraction(int(x) * db, def_db), Fraction(int(y) * db, def_db))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    if any(v.denominator != 1 for p in points for v in p):
        raise Unreadable(f"{path}: DIEAREA is off the LEF grid")
    points = [(int(x), int(y)) for x, y in points]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4 or any(p[0] != q[0] and p[1] != q[1] for p, q in pairs(points)):
        raise Unreadable(f"{path}: DIEAREA is not a rectilinear polygon")
    if min(x for x, _ in points) != 0 or min(y for _, y in points) != 0:
        raise Unreadable(f"{path}: DIEAREA does not start at 0 0, which the LEF assumes")
    return points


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
                spacing[layer] = max(spacing.get(layer, 0), to_dbu(value, db, f"{path}:{number}"))
    return spacing, names


# geometry in database units

def pairs(points):
    return zip(points, points[1:] + points[:1])


def clipped_area(polygon, rect):
    """Exact area of polygon ∩ rect (Sutherland-Hodgman)."""
    x1, y1, x2, y2 = rect
    for axis, bound, sign in ((0, x1, 1), (0, x2, -1), (1, y1, 1), (1, y2, -1)):
        inside = lambda p: sign * (p[axis] - bound) >= 0
        def cut(p, q):
            t = Fraction(bound - p[axis], q[axis] - p[axis])
            return tuple(p[i] + t * (q[i] - p[i]) for i in (0, 1))
        out = []
        for p, q in pairs(polygon):
            if inside(q) != inside(p):
                out.append(cut(p, q))
            if inside(q):
                out.append(q)
        polygon = out
        if not polygon:
            return 0
    return abs(Fraction(sum(p[0] * q[1] - q[0] * p[1] for p, q in pairs(polygon)), 2))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def canonical(points):
    """A rectilinear polygon's corners, counter-clockwise from the lowest-left one."""
    points = list(points)
    changed = True
    while changed and len(points) > 2:
        changed = False
        for i, p in enumerate(points):
            prev, nxt = points[i - 1], points[(i + 1) % len(points)]
            if p == prev or prev[0] == p[0] == nxt[0] or prev[1] == p[1] == nxt[1]:
                del points[i]
                changed = True
                break
    if sum(p[0] * q[1] - q[0] * p[1] for p, q in pairs(points)) < 0:
        points.reverse()
    first = points.index(min(points))
    return points[first:] + points[:first]


def touches_boundary(rect, outline):
    """A side of the rect runs along an outline edge for a positive length."""
    x1, y1, x2, y2 = rect
    for p, q in pairs(outline):
        if p[0] == q[0] and p[0] in (x1, x2):
            lo, hi = sorted((p[1], q[1]))
            if min(hi, y2) > max(lo, y1):
                return True
        if p[1] == q[1] and p[1] in (y1, y2):
            lo, hi = sorted((p[0], q[0]))
            if min(hi, x2) > max(lo, x1):
                return True
    return False


def merged(intervals):
    out = []
    for lo, hi in sorted(intervals):
        if out and lo <= out[-1][1]:
            out[-1] = (out[-1][0], max(out[-1][1], hi))
        else:
            out.append((lo, hi))
    return out


def uncovered(outline, rects):
    """Area of the outline outside every rect, and the lowest-left corner of the first gap."""
    edges = [(min(p[0], q[0]), max(p[0], q[0]), p[1]) for p, q in pairs(outline) if p[1] == q[1]]
    xs = sorted({x for x, _ in outline} | {v for r in rects for v in (r[0], r[2])})
    total, first = 0, None
    for xa, xb in zip(xs, xs[1:]):
        ys = sorted(y for x1, x2, y in edges if x1 <= xa and xb <= x2)
        covered = merged([(r[1], r[3]) for r in rects if r[0] <= xa and xb <= r[2]])
        for lo, hi in zip(ys[0::2], ys[1::2]):
            gaps = []
            for cut_lo, cut_hi in covered:
                if cut_hi <= lo:
                    continue
                if cut_lo >= hi:
                    break
                if cut_lo > lo:
                    gaps.append((lo, cut_lo))
                lo = cut_hi
            if lo < hi:
                gaps.append((lo, hi))
            for gap_lo, gap_hi in gaps:
                total += (xb - xa) * (gap_hi - gap_lo)
                first = first or (xa, gap_lo)
    return total, first


# the check

def check(lef, outline, spacing, tech_path, free_layers=(), cover_layers=()):
    db, faults = lef["db"], []
    box = (0, 0, max(x for x, _ in outline), max(y for _, y in outline))
    fmt = lambda rect: " ".join(um(v, db) for v in rect)

    # size and OVERLAP
    if lef["size"] != box[2:]:
        faults.append(f"SIZE {um(lef['size'][0], db)} BY {um(lef['size'][1], db)} is not the outline's"
                      f" bounding box {um(box[2], db)} BY {um(box[3], db)}")

    overlap = lef["polygons"].get("OVERLAP", []) + [[(r[0], r[1]), (r[0], r[3]), (r[2], r[3]), (r[2], r[1])]
                                                    for r, _ in lef["obs"].get("OVERLAP", [])]
    if not overlap:
        faults.append("OVERLAP outline is missing")
    elif len(overlap) > 1:
        faults.append(f"OVERLAP outline has {len(overlap)} shapes, expected one POLYGON")
    elif canonical(overlap[0]) != canonical(outline):
        faults.append("OVERLAP outline is not the outline: "
                      + " ".join(f"({um(x, db)} {um(y, db)})" for x, y in canonical(overlap[0])))

    # notch and bounding box
    for layer, shapes in lef["obs"].items():
        if layer == "OVERLAP":
            continue
        measured = [(r, n, area(box_clip(r, box)), clipped_area(outline, r)) for r, n in shapes]
        entering = [(r, n, in_box - in_outline) for r, n, in_box, in_outline in measured if in_box > in_outline]
        outside = [(r, n) for r, n, in_box, _ in measured if area(r) > in_box]
        if entering:
            r, n, _ = entering[0]
            total = sum(x for _, _, x in entering) / Fraction(db * db)
            faults.append(f"obstruction on {layer} enters the notch: {len(entering)} RECT(s), "
                          f"{float(total):.2f} um2 outside the outline (first: RECT {fmt(r)}, line {n})")
        if outside:
            r, n = outside[0]
            faults.append(f"obstruction on {layer} lies outside the bounding box: {len(outside)} RECT(s)"
                          f" (first: RECT {fmt(r)}, line {n})")

    # layers left to the chip
    for layer in free_layers:
        shapes = lef["obs"].get(layer)
        if shapes:
            r, n = shapes[0]
            faults.append(f"obstruction on {layer}, a layer the block leaves to the chip: {len(shapes)} RECT(s)"
                          f" (first: RECT {fmt(r)}, line {n})")

    # coverage
    for layer in cover_layers:
        shapes = lef["obs"].get(layer)
        pin_rects = [rect for pin in lef["pins"] for on, rect, _ in pin["shapes"] if on == layer]
        if not shapes:
            faults.append(f"{layer}: not in the OBS, so no part of the outline is obstructed")
            continue
        if pin_rects and layer not in spacing:
            faults.append(f"{layer}: coverage not checked, {tech_path} gives no spacing for its pins")
            continue
        gap = spacing.get(layer, 0)
        clearances = [(r[0] - gap, r[1] - gap, r[2] + gap, r[3] + gap) for r in pin_rects]
        missing, first = uncovered(outline, [r for r, _ in shapes] + clearances)
        if missing:
            faults.append(f"{layer}: {Decimal(missing) / (db * db)} um2 of the outline is neither obstructed"
                          f" nor a pin clearance (first at {um(first[0], db)} {um(first[1], db)})")

    # pins
    for pin in lef["pins"]:
        power = pin["use"] in ("POWER", "GROUND")
        if not pin["shapes"]:
            faults.append(f"pin {pin['name']} has no shapes")
        for layer, rect, number in pin["shapes"]:
            name = f"{'power ' if power else ''}pin {pin['name']} {layer} RECT {fmt(rect)} (line {number})"
            if layer in free_layers:
                faults.append(f"{name} is on {layer}, a layer the block leaves to the chip")
            if clipped_area(outline, rect) != area(rect):
                faults.append(f"{name} is not inside the outline")
            elif not power and not touches_boundary(rect, outline):
                faults.append(f"{name} is off its edge: it does not touch the outline's boundary")
            if not lef["obs"].get(layer):
                continue
            if layer not in spacing:
                faults.append(f"{name}: {tech_path} gives no spacing for {layer}")
                continue
            gap = spacing[layer]
            for obs, obs_number in lef["obs"][layer]:
                dx = max(0, obs[0] - rect[2], rect[0] - obs[2])
                dy = max(0, obs[1] - rect[3], rect[1] - obs[3])
                if dx * dx + dy * dy < gap * gap:
                    how = "overlaps it" if area(box_clip(obs, rect)) else f"comes within {um(gap, db)} um of it"
                    faults.append(f"{name} is not reachable: obstruction RECT {fmt(obs)} (line {obs_number}) {how}")
                    break
    return faults


def box_clip(rect, box):
    x1, y1, x2, y2 = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else (0, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lef", required=True, help="abstract LEF to check")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--tech", required=True, help="technology LEF, for each layer's spacing")
    parser.add_argument("--free-layer", action="append", default=[], metavar="NAME",
                        help="layer left to the chip, on which any obstruction is a fault (repeatable)")
    parser.add_argument("--cover-layer", action="append", default=[], metavar="NAME",
                        help="layer to be obstructed over the whole outline except pin clearances (repeatable)")
    args = parser.parse_args()
    both = sorted(set(args.free_layer) & set(args.cover_layer))
    if both:
        parser.error(f"{', '.join(both)} given as both free and cover layer")
    try:
        lef = read_lef(args.lef)
        outline = read_outline(args.def_path, lef["db"])
        spacing, tech_layers = read_spacing(args.tech, lef["db"])
        unknown = [layer for layer in args.free_layer + args.cover_layer if layer not in tech_layers]
        if unknown:
            raise Unreadable(f"{args.tech} has no layer {', '.join(unknown)}")
    except (OSError, ValueError, Unreadable) as error:
        print(f"check_lef: {error}", file=sys.stderr)
        return 2
    faults = check(lef, outline, spacing, args.tech, args.free_layer, args.cover_layer)
    for fault in faults:
        print(f"check_lef: FAULT: {fault}")
    if faults:
        print(f"check_lef: {args.lef}: {len(faults)} fault(s)")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"])
    per_layer = ", ".join(f"{layer} {len(rects)}" for layer, rects in lef["obs"].items() if layer != "OVERLAP")
    extra = "".join(f"; {what}: {', '.join(layers)}" for what, layers in
                    (("covered", args.cover_layer), ("left free", args.free_layer)) if layers)
    print(f"check_lef: {args.lef} OK: {len(lef['pins'])} pins ({shapes} shapes) checked;"
          f" obstruction RECTs: {per_layer}; OVERLAP polygon is the outline{extra}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
