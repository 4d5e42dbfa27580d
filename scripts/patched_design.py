#!/usr/bin/env python3
"""Write the design JSON of the patched copy: the same design, with every source, bench
file, include folder, specification and model path moved under the copy's folder."""

import argparse
import json
import os
import sys


def moved(path, root):
    target = os.path.join(root, path)
    if not os.path.exists(target):
        sys.exit(f"patched_design: {target} is missing from the copy")
    return target


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True, help="the copy's folder, relative to the project")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
design["files"] = [moved(path, args.root) for path in design["files"]]
design["inc"] = [moved(path, args.root) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path, args.root) for path in bench["files"]]
bench["inc"] = [moved(path, args.root) for path in bench["inc"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key], args.root)

with open(args.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
