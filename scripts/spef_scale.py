#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor, for an RC corner.

The kit's extraction rules are nominal only. Sign-off takes the maximum and minimum RC
corners as their capacitance times 1.12 and 0.88 ("corners" note of the sign-off run),
with resistance as extracted, so the hand-off's corner SPEF files do the same. Net totals
and every ground and coupling capacitance are scaled; C_UNIT stays 1 PF, so that any
reader sees the corner's values.
"""
import argparse
import sys


def scale_value(text, factor):
    return f"{float(text) * factor:.6g}"


def scale(source, target, factor):
    section = None
    nets = caps = 0
    for number, line in enumerate(source, 1):
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*C_UNIT" and line.strip() != "*C_UNIT 1 PF":
                raise ValueError(f"line {number}: expected '*C_UNIT 1 PF', found '{line.strip()}'")
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise ValueError(f"line {number}: unparsed net header '{line.strip()}'")
                fields[2] = scale_value(fields[2], factor)
                line = " ".join(fields) + "\n"
                nets += 1
            section = keyword if keyword in ("*CONN", "*CAP", "*RES", "*END") else section
        elif section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                raise ValueError(f"line {number}: unparsed capacitance '{line.strip()}'")
            fields[-1] = scale_value(fields[-1], factor)
            line = " ".join(fields) + "\n"
            caps += 1
        target.write(line)
    if not nets or not caps:
        raise ValueError("no net or no capacitance found")
    return nets, caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="SPEF at nominal RC, with C_UNIT 1 PF")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--corner", required=True, help="RC corner name for the header line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.spef) as source, open(args.out, "w") as target:
            header = source.readline()
            if not header.startswith("*SPEF"):
                raise ValueError(f"{args.spef}: not a SPEF file")
            target.write(header)
            target.write(f"// {args.corner} RC: capacitance x {args.factor:g} by scripts/spef_scale.py\n")
            nets, caps = scale(source, target, args.factor)
    except (OSError, ValueError) as error:
        print(f"spef_scale: {error}", file=sys.stderr)
        return 1
    print(f"{args.out}: {nets} nets, {caps} capacitances scaled by {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
