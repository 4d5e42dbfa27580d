#!/usr/bin/env python3
"""Check each Liberty model's port timing against the block's, port by port and corner by corner."""

import argparse
import csv
import sys

GROUPS = (
    ("rx_a_*", lambda port: port.startswith("rx_a_")),
    ("rx_b_*", lambda port: port.startswith("rx_b_")),
    ("out_ready", lambda port: port == "out_ready"),
    ("out_* outputs", lambda port: port.startswith("out_") and port != "out_ready"),
)
CHECKS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")
CORNERS = ("slow", "typ", "fast")
RC = {"slow": "max", "typ": "nominal", "fast": "min"}


def optimism(check, block, model):
    """How much looser the model is than the block, in ns (negative: tighter)."""
    if check in ("setup", "hold"):
        return model - block
    if check == "clock_to_output_max":
        return block - model
    return model - block


def read(paths):
    values = {}
    for path in paths:
        with open(path) as stream:
            for number, row in enumerate(csv.reader(stream, delimiter="\t"), 1):
                if len(row) != 5 or row[3] not in CHECKS:
                    raise ValueError(f"{path}:{number}: unparsed line {row}")
                corner, side, port, check, value = row
                values[(corner, side, port, check)] = float(value)
    return values


def reference(check):
    """The block figure that a model check must follow: derated for the checks, plain for delays."""
    return "block" if check in ("setup", "hold") else "block_plain"


def chip_derated(check, model):
    """A clock-to-output figure with the chip's own 5% cell derate on the instance."""
    return model * (1.05 if check == "clock_to_output_max" else 0.95)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", nargs="+", help="lines of scripts/model_compare.tcl")
    parser.add_argument("--set", required=True, help="name of the hand-off set, for the table title")
    parser.add_argument("--rst", help="write the table here")
    parser.add_argument("--tolerance", type=float, default=0.015,
                        help="largest difference in ns between the model and the block at any port (default 0.06)")
    args = parser.parse_args()

    try:
        values = read(args.tsv)
    except (OSError, ValueError) as error:
        print(f"model_compare: {error}", file=sys.stderr)
        return 1

    rows, missing, faults = [], [], []
    checked = 0
    for corner in CORNERS:
        ports = sorted({key[2] for key in values if key[0] == corner and key[1] == "block"})
        if not ports:
            missing.append(f"{corner}: no block timing")
            continue
        for group, member in GROUPS:
            for check in CHECKS:
                found = []
                for port in filter(member, ports):
                    if (corner, "block", port, check) not in values:
                        continue
                    sides = [values.get((corner, side, port, check)) for side in ("block", "block_plain", "model")]
                    if None in sides:
                        missing.append(f"{corner}: {port} {check} lacks a value")
                        continue
                    found.append((port, *sides))
                if not found:
                    continue
                against = 1 if reference(check) == "block" else 2
                for entry in found:
                    checked += 1
                    apart = entry[3] - entry[against]
                    if abs(apart) > args.tolerance:
                        faults.append(f"{corner}: {entry[0]} {check}: model {entry[3]:.3f}, "
                                      f"{'derated' if against == 1 else 'plain'} block {entry[against]:.3f}, "
                                      f"{apart:+.3f} ns apart")
                worst = min if check != "clock_to_output_max" else max
                block = worst(entry[1] for entry in found)
                plain = worst(entry[2] for entry in found)
                model = worst(entry[3] for entry in found)
                farthest = max(found, key=lambda entry: abs(entry[3] - entry[against]))
                loosest = max(found, key=lambda entry: optimism(check, entry[1], entry[3]))
                if against == 2:
                    derated = max(abs(chip_derated(check, entry[3]) - entry[1]) for entry in found)
                    derated = f"{derated:.3f}"
                else:
                    derated = ""
                rows.append([f"{corner} ({RC[corner]})", group, check.replace("_", " "), str(len(found)),
                             f"{block:.3f}", f"{plain:.3f}", f"{model:.3f}",
                             "derated" if against == 1 else "plain",
                             f"{farthest[3] - farthest[against]:+.3f}", farthest[0],
                             f"{optimism(check, loosest[1], loosest[3]):+.3f}", derated])
    if missing:
        print("\n".join(f"model_compare: {line}" for line in missing), file=sys.stderr)
        return 1

    header = ["Corner (RC)", "Ports", "Check", "Count", "Block, derated (ns)", "Block, plain (ns)",
              "Model (ns)", "Model follows block", "Model less block, largest (ns)", "At port",
              "Model looser than derated block by at most (ns)",
              "Model with a 5% instance derate against derated block, largest (ns)"]
    for line in rows:
        print("  ".join(line))
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(f".. generated by scripts/model_compare.py from the {args.set} set's port timing\n\n")
            stream.write(".. list-table::\n   :header-rows: 1\n\n")
            for line in [header] + rows:
                stream.write("   * - " + "\n     - ".join(line) + "\n")
    for fault in faults:
        print(f"model_compare: FAULT: {fault} (tolerance {args.tolerance:.3f})")
    if faults:
        print(f"model_compare: {args.set}: {len(faults)} of {checked} port checks beyond {args.tolerance:.3f} ns")
        return 1
    print(f"model_compare: {args.set} OK: {checked} port checks within {args.tolerance:.3f} ns of the block "
          f"(setup and hold derated, clock to output plain)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
