#!/usr/bin/env python3
"""Verdict of a read window run: PASS only when the solver passed to the full depth, every
assertion of the sources was in the checked model, and the cover run reached its case
within that depth."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=pathlib.Path, help="the run's work folder")
    parser.add_argument("--assertions", required=True, type=pathlib.Path,
                        help="the ASSERTION lines of the source rewrite")
    parser.add_argument("--cover", required=True, type=pathlib.Path, help="the cover run's work folder")
    args = parser.parse_args()

    problems = []
    expected = []
    if args.assertions.exists():
        expected = re.findall(r"^ASSERTION \S+ (\w+) ", args.assertions.read_text(), re.M)
    if not expected:
        problems.append(f"no assertions listed in {args.assertions}")

    # assertions in the model
    model = args.run / "model" / "design.il"
    checks = {}
    if model.exists():
        for name, flavor in re.findall(r'cell \$check \\(\S+)\n(?:\s+parameter .*\n)*?\s+parameter \\FLAVOR "(\w+)"',
                                       model.read_text()):
            checks[name] = flavor
    else:
        problems.append(f"no model in {model}")
    for name in expected:
        found = [check for check, flavor in checks.items()
                 if flavor == "assert" and (check == name or check.endswith("." + name))]
        print(f"assertion {name}: {'in the model as ' + found[0] if found else 'MISSING from the model'}")
        if not found:
            problems.append(f"assertion {name} is not in the model")
    for name, flavor in sorted(checks.items()):
        if flavor == "assume":
            print(f"assumption {name}")

    # solver result
    log = args.run / "logfile.txt"
    text = log.read_text() if log.exists() else ""
    for line in re.findall(r"summary: .*", text):
        print(line)
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    if not done:
        problems.append(f"no result in {log}")
    elif done.group(1) != "PASS":
        problems.append(f"the solver returned {done.group(1)}")

    # the cover case must lie within the depth of the proof
    depth = re.search(r"^\s*depth\s+(\d+)", (args.run / "config.sby").read_text(), re.M) \
        if (args.run / "config.sby").exists() else None
    cover_log = args.cover / "logfile.txt"
    cover_text = cover_log.read_text() if cover_log.exists() else ""
    reached = re.findall(r"(?<!un)reached cover statement (\S+) .* step (\d+)", cover_text)
    unreached = re.findall(r"unreached cover statement (\S+)", cover_text)
    for name, step in reached:
        print(f"cover {name} reached at step {step}")
    if not depth:
        problems.append("no depth in the proof's configuration")
    else:
        print(f"depth of the proof: {depth.group(1)} steps")
        for name, step in reached:
            if int(step) >= int(depth.group(1)):
                problems.append(f"cover {name} lies beyond the depth")
    if unreached or not reached:
        problems.append(f"cover not reached in {cover_log}")

    for problem in problems:
        print(f"FAIL {problem}")
    print("WINDOW PROOF " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
