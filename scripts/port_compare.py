#!/usr/bin/env python3
"""Largest difference in port timing between two parasitics of one layout, by corner and
check, from the block lines that scripts/model_compare.tcl writes."""

import argparse
import csv
import sys


def read(paths):
    values = {}
    for path in paths:
        with open(path) as stream:
            for number, row in enumerate(csv.reader(stream, delimiter="\t"), 1):
                if len(row) != 5:
                    raise ValueError(f"{path}:{number}: unparsed line {row}")
                corner, side, port, check, value = row
                values[(corner, port, check)] = float(value)
    if not values:
        raise ValueError(f"no port timing in {' '.join(paths)}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", nargs="+", required=True, help="port timing on sign-off's SPEF")
    parser.add_argument("--other", nargs="+", required=True, help="port timing on the other SPEF")
    args = parser.parse_args()
    try:
        reference = read(args.reference)
        other = read(args.other)
    except (OSError, ValueError) as error:
        print(f"port_compare: {error}", file=sys.stderr)
        return 1
    if set(reference) != set(other):
        print(f"port_compare: the two sides time {len(reference)} and {len(other)} port checks", file=sys.stderr)
        return 1

    worst = {}
    for key, value in reference.items():
        corner, port, check = key
        apart = other[key] - value
        if (corner, check) not in worst or abs(apart) > abs(worst[(corner, check)][0]):
            worst[(corner, check)] = (apart, port)
    for (corner, check), (apart, port) in sorted(worst.items()):
        print(f"{corner}\t{check}\t{apart:+.4f}\t{port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
