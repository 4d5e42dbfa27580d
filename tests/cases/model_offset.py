#!/usr/bin/env python3
"""Copy a model's port timing from scripts/model_compare.tcl with one port's value moved."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="the comparison's tolerance in ns")
    parser.add_argument("--times", type=float, default=2.0, help="the move, in tolerances")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.tsv) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    moved = 0
    for row in rows:
        if len(row) == 5 and row[2] == args.port and row[3] == args.check:
            row[4] = f"{float(row[4]) + args.times * args.tolerance:.4f}"
            moved += 1
    if moved != 1:
        print(f"model_offset: {args.port} {args.check} is in {args.tsv} {moved} times, not once", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("".join("\t".join(row) + "\n" for row in rows))
    print(f"model_offset: {args.out}: {args.port} {args.check} moved by {args.times * args.tolerance:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
