#!/usr/bin/env python3
"""List every instance that the ECO changed, and refuse a final database with a banned cell
or a moved SRAM."""

import argparse
import sys

FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
MACRO_PREFIX = "RM_IHPSG13_"


def read_cells(path):
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected name, master, x, y")
            name, master, x, y = fields
            if master.startswith(FILL_PREFIXES):
                continue
            cells[name] = (master, int(x), int(y))
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="cells of the closed database (name, master, x, y)")
    parser.add_argument("--final", required=True, help="cells of the ECO database")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    parser.add_argument("--out", help="the list of changes, tab-separated")
    args = parser.parse_args()

    try:
        start = read_cells(args.start)
        final = read_cells(args.final)
        with open(args.banned) as stream:
            banned = {line.strip() for line in stream if line.strip()}
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2
    if not banned:
        print(f"FAIL: no banned cells in {args.banned}")
        return 2

    rows = []
    for name in sorted(set(start) | set(final)):
        old = start.get(name)
        new = final.get(name)
        if old is None:
            change = "added"
        elif new is None:
            change = "removed"
        elif old[0] != new[0]:
            change = "replaced" if old[0] in banned else "resized"
        elif old[1:] != new[1:]:
            change = "moved"
        else:
            continue
        rows.append((name, old[0] if old else "-", new[0] if new else "-", change))

    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    print(f"changed instances: {len(rows)} " +
          " ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)))
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("# made by scripts/eco_changes.py: instance, old cell, new cell, change\n")
            for row in rows:
                stream.write("\t".join(row) + "\n")

    faults = [f"{name} is a banned {cell[0]}" for name, cell in sorted(final.items()) if cell[0] in banned]
    faults += [f"SRAM {row[0]} is {row[3]}" for row in rows
               if row[1].startswith(MACRO_PREFIX) or row[2].startswith(MACRO_PREFIX)]
    if not any(cell[0].startswith(MACRO_PREFIX) for cell in start.values()):
        faults.append("no SRAM in the start list")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL: {len(faults)} faults in the ECO database")
        return 1
    print("PASS: no banned instance, and every SRAM where it was")
    return 0


if __name__ == "__main__":
    sys.exit(main())
