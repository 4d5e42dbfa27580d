#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a gate-level netlist in Verilator."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
CLOCK_GATES = os.path.join(ROOT, "tests", "scan", "clock_gate_cells.v")
SEED = 1


def fail(message):
    print(f"scan shift: FAILED: {message}")
    sys.exit(1)


def scan_settings(path):
    """Chain clocks and scan port names from the layout settings."""
    with open(path) as stream:
        text = stream.read()
    values = {}
    for name in ("scan_domains", "scan_in_port", "scan_out_port", "scan_mode_port"):
        match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
        if not match:
            fail(f"{path} sets no {name}")
        values[name] = match.group(1).strip("{}").split()
    domains = values["scan_domains"]
    clocks = []
    for clock, count in zip(domains[0::2], domains[1::2]):
        clocks += [clock] * int(count)
    return clocks, values["scan_in_port"][0], values["scan_out_port"][0], values["scan_mode_port"][0]


def read_report(path):
    """Rows of the stitch report: chain, clock, flops, first and last flop."""
    rows = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        fail(f"{path} does not start with its header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\. (\S+)$", line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        index, clock, flops, first, last = match.groups()
        rows[int(index)] = (clock, int(flops), first.replace("\\", ""), last.replace("\\", ""))
    return rows


def trace(netlist_path, clocks, ports, report):
    """Lengths of the chains as the netlist wires them, and the faults found on the way."""
    scan_in, scan_out, scan_mode = ports
    netlist = gate_netlist.Netlist(netlist_path)
    cells, sequential = gate_netlist.read_liberty(gate_netlist.kit_liberty(netlist))
    netlist.connect(cells, sequential)
    chains, faults, loose = gate_netlist.scan_chains(netlist, len(clocks), scan_in, scan_out, scan_mode)

    problems = list(faults)
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, such as {', '.join(loose[:3])}")
    traced = []
    print(f"{'chain':<6} {'clock':<9} {'netlist':>8} {'report':>7}  first .. last")
    for index, chain in enumerate(chains):
        members = chain["members"]
        seen_clocks = sorted({netlist.clock_of(netlist.instances[name]) or "unknown" for name in members})
        row = report.get(index) if report is not None else None
        length = len(members) if chain["complete"] else 0
        traced.append(length)
        shown = f"{members[0]} .. {members[-1]}" if members else "-"
        print(f"{index:<6} {','.join(seen_clocks) or '-':<9} {length or 'broken':>8} "
              f"{row[1] if row else '-':>7}  {shown}")
        for problem in chain["problems"]:
            problems.append(f"chain {index}: {problem}")
        if seen_clocks != [clocks[index]] and members:
            problems.append(f"chain {index}: clocked by {', '.join(seen_clocks)}, not {clocks[index]} alone")
        if row:
            if row[0] != clocks[index]:
                problems.append(f"chain {index}: the report gives {row[0]}, the settings {clocks[index]}")
            if chain["complete"] and (row[1], row[2], row[3]) != (length, members[0], members[-1]):
                problems.append(f"chain {index}: the report gives {row[1]} flops from {row[2]} to {row[3]}")
    if report is not None and sorted(report) != list(range(len(clocks))):
        problems.append(f"the report lists chains {sorted(report)}, not 0 to {len(clocks) - 1}")
    return netlist, traced, problems


def cell_models(work):
    """Functional models of every cell with a Liberty function, written by Yosys."""
    liberty = gate_netlist.kit_liberty()[0]
    models = os.path.join(work, "cells.v")
    log = os.path.join(work, "cells.log")
    command = ["yosys", "-q", "-l", log, "-p",
               f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"]
    if subprocess.run(command, env=dict(os.environ, TMPDIR="/tmp")).returncode != 0:
        fail(f"Yosys could not write the cell models, see {log}")
    return models


def build(work, sources, threads):
    """Verilate the testbench, unless the same sources were built last time."""
    binary = os.path.join(work, "obj", "Vscan_shift_tb")
    options = ["--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "-Mdir", os.path.join(work, "obj")]
    digest = hashlib.sha256(" ".join(options).encode())
    for path in sources:
        with open(path, "rb") as stream:
            digest.update(stream.read())
    stamp = os.path.join(work, "obj", "sources.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read().strip() == digest.hexdigest():
                print(f"testbench up to date: {binary}")
                return binary

    log = os.path.join(work, "verilator.log")
    print(f"building the testbench, log in {log}")
    with open(log, "w") as stream:
        result = subprocess.run(["verilator"] + options + sources, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        fail(f"Verilator could not build the testbench, see {log}")
    with open(stamp, "w") as stream:
        stream.write(digest.hexdigest() + "\n")
    return binary


def simulate(work, binary, lengths):
    """Run the shift; the result of each chain, or None where the run did not finish."""
    log = os.path.join(work, "scan_shift.log")
    arguments = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"]
    arguments += [f"+length{index}={length}" for index, length in enumerate(lengths)]
    result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout)
    results = {}
    summary = None
    for line in result.stdout.splitlines():
        if line.startswith(("chain ", "shifted ", "scan shift:")):
            print(line)
        match = re.match(r"chain (\d+): (passed|FAILED)", line)
        if match:
            results[int(match.group(1))] = match.group(2) == "passed"
        match = re.match(r"scan shift: (\d+) passed, (\d+) failed$", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
    if summary is None or len(results) != len(lengths) or sum(results.values()) != summary[0]:
        print(f"the testbench ended without a full result (exit code {result.returncode}), see {log}")
        return None
    if (summary[1] == 0) != (result.returncode == 0):
        print(f"the testbench's exit code {result.returncode} disagrees with its summary, see {log}")
        return None
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/results/final.v")
    parser.add_argument("--chains", default="", help="stitch report of the flow; empty for none")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--work", default="build/scan-shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect-failure", type=int, metavar="CHAIN",
                        help="pass only if the shift fails on this chain and no other")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    clocks, scan_in, scan_out, scan_mode = scan_settings(args.settings)
    report = None
    if args.chains:
        if not os.path.isfile(args.chains):
            fail(f"no stitch report {args.chains}")
        report = read_report(args.chains)
    os.makedirs(args.work, exist_ok=True)

    # chains in the netlist
    print(f"netlist: {args.netlist}")
    try:
        netlist, traced, problems = trace(args.netlist, clocks, (scan_in, scan_out, scan_mode), report)
    except gate_netlist.NetlistError as error:
        fail(str(error))
    for problem in problems[:20]:
        print(f"netlist: {problem}")
    if len(problems) > 20:
        print(f"netlist: and {len(problems) - 20} more")
    lengths = [report[index][1] if report and index in report else traced[index] for index in range(len(clocks))]
    print(f"expected lengths ({'stitch report' if report else 'netlist'}): {' '.join(map(str, lengths))}")

    # testbench
    kit = gate_netlist.kit_root()
    srams = [os.path.join(kit, "sg13g2_sram", "verilog", f"{master}.v") for master in gate_netlist.sram_masters(netlist)]
    if srams:
        srams.insert(0, os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for path in srams:
        if not os.path.isfile(path):
            fail(f"missing SRAM model {path}")
    sources = [cell_models(args.work), CLOCK_GATES] + srams + [args.netlist, TESTBENCH]
    binary = build(args.work, sources, args.threads)
    results = simulate(args.work, binary, lengths)
    if results is None:
        fail("the simulation gave no result for every chain")

    failed = sorted(index for index, passed in results.items() if not passed)
    if args.expect_failure is not None:
        if failed == [args.expect_failure]:
            print(f"scan shift: refused the netlist on chain {args.expect_failure} alone, as expected")
            return
        fail(f"expected chain {args.expect_failure} alone to fail, but failed: {failed or 'none'}")
    if failed:
        fail(f"{'chains' if len(failed) > 1 else 'chain'} {', '.join(map(str, failed))} did not shift")
    if problems:
        fail("every chain shifted, but the netlist's chains do not match the settings and report")
    print(f"scan shift: passed, {len(results)} chains")


if __name__ == "__main__":
    main()
