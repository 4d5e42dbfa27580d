#!/usr/bin/env python3
"""Write a model's port timing that lost the block's derates on its setup and hold arcs.

Each corner's model side is a copy of the plain block's port timing from
scripts/model_compare.tcl, relabelled as the model. Its clock-to-output figures then
equal the plain block's, as a correct model's do, and its setup and hold figures miss
sign-off's 5% derates, which the model comparison must find at every corner.
"""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plain", nargs="+", required=True, help="ports_block_plain_CORNER.tsv files")
    parser.add_argument("--out", required=True, help="folder for the ports_model_CORNER.tsv copies")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.plain:
        name = os.path.basename(path)
        if not name.startswith("ports_block_plain_"):
            print(f"model_lost_derate: {path} is not a plain block's port timing", file=sys.stderr)
            return 1
        rows = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                row = line.rstrip("\n").split("\t")
                if len(row) != 5 or row[1] != "block_plain":
                    print(f"model_lost_derate: {path}:{number}: not a plain block line", file=sys.stderr)
                    return 1
                row[1] = "model"
                rows.append(row)
        if not rows:
            print(f"model_lost_derate: {path} holds no port", file=sys.stderr)
            return 1
        out = os.path.join(args.out, name.replace("ports_block_plain_", "ports_model_"))
        with open(out, "w") as stream:
            stream.write("".join("\t".join(row) + "\n" for row in rows))
        print(f"model_lost_derate: {out}: {len(rows)} port checks without derates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
