#!/usr/bin/env python3
"""Report the insertion delay and skew of each clock at each corner, and hold them to bounds.

Reads the arrival tables of scripts/clock_arrivals.tcl (one a corner). For each clock and
corner the registers' latest arrival is the insertion delay and the spread of their
arrivals the skew. Each SRAM's clock must arrive with its read data registers. Exits 1
when a bound is broken, 2 when a table cannot be read or lacks a clock or corner.

Bounds, as shares of the clock's functional period (derived in the run record of the
clock tree):
  insertion  40%: the 5% early and late derates cost up to a tenth of the latency on paths
             that share little of the tree, which must stay within 4% of the period.
  skew        4%: as much again as the setup uncertainty of 3% plus a share of it.
  SRAM        0.2 ns: the SRAM's clock pin against the mean of its read data registers.
"""

import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict

INSERTION_SHARE = 0.40
SKEW_SHARE = 0.04
SRAM_BALANCE_NS = 0.2


def read_tables(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as stream:
            reader = csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t")
            missing = {"corner", "clock", "kind", "pin", "arrival_ns"} - set(reader.fieldnames or [])
            if missing:
                raise ValueError(f"{path} lacks the columns {sorted(missing)}")
            for row in reader:
                row["arrival_ns"] = float(row["arrival_ns"])
                rows.append(row)
    return rows


def sram_prefix(pin):
    """The wrapper of an SRAM or of one of its read data registers."""
    match = re.match(r"(.*\.u_(?:data_[0-3]|desc))\.", pin)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--period", action="append", required=True, metavar="CLOCK=NS")
    parser.add_argument("--corners", default="slow,typ,fast")
    args = parser.parse_args()

    periods = {}
    for item in args.period:
        clock, _, value = item.partition("=")
        periods[clock] = float(value)
    corners = args.corners.split(",")

    try:
        rows = read_tables(args.tables)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_clocks: {error}", file=sys.stderr)
        return 2

    arrivals = defaultdict(list)
    srams = defaultdict(dict)
    read_data = defaultdict(lambda: defaultdict(list))
    for row in rows:
        key = (row["clock"], row["corner"])
        arrivals[key].append(row["arrival_ns"])
        if row["kind"] == "sram":
            srams[key][sram_prefix(row["pin"])] = row["arrival_ns"]
        elif row["kind"] == "read_data":
            read_data[key][sram_prefix(row["pin"])].append(row["arrival_ns"])

    faults = []
    unread = []
    print(f"{'clock':10} {'corner':6} {'sinks':>6} {'insertion':>10} {'bound':>7} {'skew':>7} {'bound':>7}"
          f" {'worst SRAM':>11}")
    for clock, period in periods.items():
        for corner in corners:
            times = arrivals.get((clock, corner))
            if not times:
                unread.append(f"{clock} at {corner}")
                continue
            insertion = max(times)
            skew = max(times) - min(times)
            insertion_bound = INSERTION_SHARE * period
            skew_bound = SKEW_SHARE * period
            worst = 0.0
            for prefix, at in srams.get((clock, corner), {}).items():
                registers = read_data[(clock, corner)].get(prefix)
                if not registers:
                    faults.append(f"{prefix} at {corner} has no read data registers on {clock}")
                    continue
                gap = at - statistics.mean(registers)
                worst = max(worst, abs(gap))
                if abs(gap) > SRAM_BALANCE_NS:
                    faults.append(f"{prefix}'s clock is {gap:+.3f} ns off its read data registers at {corner}")
            print(f"{clock:10} {corner:6} {len(times):6d} {insertion:9.3f}  {insertion_bound:6.3f} "
                  f"{skew:7.3f} {skew_bound:7.3f} {worst:10.3f}")
            if insertion > insertion_bound:
                faults.append(f"{clock} at {corner}: insertion {insertion:.3f} ns over {insertion_bound:.3f}")
            if skew > skew_bound:
                faults.append(f"{clock} at {corner}: skew {skew:.3f} ns over {skew_bound:.3f}")

    for item in unread:
        print(f"check_clocks: no arrivals for {item}", file=sys.stderr)
    for fault in faults:
        print(f"FAULT: {fault}")
    if unread:
        return 2
    if faults:
        return 1
    print("check_clocks: every clock within its bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
