#!/usr/bin/env python3
"""The kit update, made from the installed views: cell Liberty without the banned cells,
and extraction rules and layer RC with Metal2 to Metal5 capacitance raised."""

import argparse
import os
import re
import sys

BANNED = [
    "sg13g2_mux4_1",
    "sg13g2_a21oi_1",
    "sg13g2_a221oi_1",
    "sg13g2_a22oi_1",
    "sg13g2_o21ai_1",
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
]
RAISED_LAYERS = (2, 3, 4, 5)
CAP_SCALE = 1.08
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    position = text.index("{", start)
    for match in re.compile(r'"(?:\\.|[^"\\])*"|[{}]').finditer(text, position):
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise ValueError("unbalanced braces")


def strip_cells(text, names):
    removed = []
    for name in names:
        match = re.search(r'^[ \t]*cell\s*\(\s*"?%s"?\s*\)' % re.escape(name), text, re.M)
        if not match:
            continue
        end = group_end(text, match.end())
        if end < len(text) and text[end] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
        removed.append(name)
    return text, removed


def scale_rules(text):
    """Scale the coupling and fringe columns of every capacitance table of a raised layer.

    A table opens with 'Metal N KIND ...' and a 'DIST count' line, and its rows are
    distance, coupling, fringe and resistance. RESOVER tables hold resistance only."""
    lines = text.split("\n")
    layer = None
    kind = None
    in_table = False
    scaled = 0
    for index, line in enumerate(lines):
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            layer = int(header.group(1))
            kind = header.group(2)
            in_table = False
            continue
        if line.startswith("DIST count"):
            in_table = True
            continue
        if line.startswith("END DIST"):
            in_table = False
            continue
        if not in_table or layer not in RAISED_LAYERS or kind == "RESOVER":
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"rules line {index + 1}: expected four columns, found '{line}'")
        distance, coupling, fringe, resistance = fields
        lines[index] = " ".join([distance, f"{float(coupling) * CAP_SCALE:g}",
                                 f"{float(fringe) * CAP_SCALE:g}", resistance])
        scaled += 1
    return "\n".join(lines), scaled


def scale_layer_rc(text):
    """The flow's estimate: set_layer_rc capacitance of the raised layers, and the averaged
    signal and clock wire capacitance, which those layers carry."""
    out = []
    scaled = 0
    for line in text.split("\n"):
        match = re.match(r"^(set_layer_rc -layer Metal(\d+) .*-capacitance )(\S+)(.*)$", line)
        wire = re.match(r"^(set_wire_rc -(?:signal|clock) .*-capacitance )(\S+)(.*)$", line)
        if match and int(match.group(2)) in RAISED_LAYERS:
            line = f"{match.group(1)}{float(match.group(3)) * CAP_SCALE:.6E}{match.group(4)}"
            scaled += 1
        elif wire:
            line = f"{wire.group(1)}{float(wire.group(2)) * CAP_SCALE:.6E}{wire.group(3)}"
            scaled += 1
        out.append(line)
    return "\n".join(out), scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the flow's platform folder of the kit")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = "Made by scripts/kit_update.py from {}: {}\n"
    os.makedirs(os.path.join(args.out, "lib"), exist_ok=True)
    os.makedirs(os.path.join(args.out, "rcx"), exist_ok=True)

    # Liberty
    for corner in CORNERS:
        source = os.path.join(args.views, "lib", f"sg13g2_stdcell_{corner}.lib")
        with open(source) as stream:
            text = stream.read()
        text, removed = strip_cells(text, BANNED)
        missing = sorted(set(BANNED) - set(removed))
        if missing:
            sys.exit(f"FAIL: {source} has no {', '.join(missing)}")
        for name in BANNED:
            if re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(name), text):
                sys.exit(f"FAIL: {name} is still in the copy of {source}")
        target = os.path.join(args.out, "lib", f"sg13g2_stdcell_{corner}.lib")
        with open(target, "w") as stream:
            stream.write("/* " + header.format(source, "banned cells removed").strip() + " */\n")
            stream.write(text)
        print(f"{target}: {len(removed)} cells removed")

    # extraction rules, under the kit's file name
    with open(args.rules) as stream:
        text = stream.read()
    text, scaled = scale_rules(text)
    if scaled == 0:
        sys.exit(f"FAIL: no capacitance row of Metal2 to Metal5 found in {args.rules}")
    target = os.path.join(args.out, "rcx", os.path.basename(args.rules))
    with open(target, "w") as stream:
        stream.write(text)
    print(f"{target}: {scaled} rows of Metal2 to Metal5 scaled by {CAP_SCALE}")

    # layer RC for the flow's estimates
    source = os.path.join(args.views, "setRC.tcl")
    with open(source) as stream:
        text = stream.read()
    text, scaled = scale_layer_rc(text)
    if scaled != len(RAISED_LAYERS) + 2:
        sys.exit(f"FAIL: {scaled} capacitance values scaled in {source}, {len(RAISED_LAYERS) + 2} expected")
    target = os.path.join(args.out, "setRC.tcl")
    with open(target, "w") as stream:
        stream.write("# " + header.format(source, f"Metal2 to Metal5 capacitance times {CAP_SCALE}"))
        stream.write(text)
    print(f"{target}: {scaled} values scaled")

    with open(os.path.join(args.out, "banned_cells.txt"), "w") as stream:
        stream.write("\n".join(BANNED) + "\n")


if __name__ == "__main__":
    main()
