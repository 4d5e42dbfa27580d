#!/usr/bin/env python3
"""Write an eqcheck job that proves a netlist of waitara_sps equal to its RTL.

The job folder must be a real path (eqcheck refuses one through a symbolic link), and its
inputs go one folder below it, in in/. The reference itself is written by 'gatesyn ref'
into in/ref.v; this script copies the netlist there, takes the removed ports off the copy,
links the synthesis stages as hints, and writes job.yaml.
"""

import argparse
import os
import re
import shutil
import sys


def remove_ports(text, top, ports):
    """Turn output ports of the top module into plain wires, so that the copy lacks them
    as the reference does."""
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    header = match.group(1)
    for port in ports:
        if not re.search(rf"\b{re.escape(port)}\b", header):
            sys.exit(f"eqcheck_job: {top} has no port {port}")
        header = re.sub(rf"\s*,\s*\b{re.escape(port)}\b|\b{re.escape(port)}\b\s*,?", "", header, count=1)
    body_start = match.end()
    body = text[body_start:]
    for port in ports:
        body, count = re.subn(rf"\boutput\b(\s*(?:\[[^\]]*\])?\s*){re.escape(port)}\s*;", rf"wire\1{port};", body,
                              count=1)
        if not count:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text[:match.start(1)] + header + text[match.end(1):body_start] + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="job folder, a real path")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of synthesis stages, for hints")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, macros last")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    if os.path.realpath(work) != work:
        sys.exit(f"eqcheck_job: {work} passes through a symbolic link; give its real path")
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as stream:
        text = stream.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(text)

    hints = []
    if args.stages:
        target = os.path.join(inputs, "stages")
        if os.path.exists(target):
            shutil.rmtree(target)
        shutil.copytree(os.path.realpath(args.stages), target)
        hints.append("in/stages")

    constants = {}
    for entry in args.constant:
        name, _, value = entry.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: constant {entry} is not NAME=0 or NAME=1")
        constants[name] = int(value)

    def listing(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listing(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listing(args.clock)}",
        # several clocks: glitches and crossings are left to the crossing checks
        "control_rule: off",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        lines.append(f"hints: {listing(hints)}")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(os.path.join(work, "job.yaml"))


if __name__ == "__main__":
    main()
