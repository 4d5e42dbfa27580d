#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, read from a sign-off run's reports.

Reads RUN/timing/MODE/CORNER/setup.rpt and hold.rpt (OpenSTA path reports, as the
sign-off run writes them) and prints, for each mode, corner and check, the path with the
least slack: startpoint, endpoint, path group, slack and what bounds it (an SRAM's clock to
output or input hold, a port budget, a crossing's max delay, a reset's recovery or
removal, or plain register to register logic). With --rst it writes a reStructuredText
table and a short excerpt of each path's closing lines, for the run records.

A report that is missing, or that holds no path, is an error: the script exits 1.
"""
import argparse
import re
import sys
from pathlib import Path

NUM = r"-?\d+(?:\.\d+)?"
MACRO_HINT = "u_macro"          # the SRAM instances are u_*.u_macro in this design


class Path_:
    def __init__(self, lines):
        self.lines = lines
        text = "\n".join(lines)
        self.start = re.search(r"Startpoint: (\S+)", text).group(1)
        self.end = re.search(r"Endpoint: (\S+)", text).group(1)
        group = re.search(r"Path Group: (.+)", text)
        self.group = group.group(1).strip() if group else "?"
        slack = re.search(rf"^\s*({NUM})\s+slack", text, re.M)
        if not slack:
            raise ValueError(f"no slack line in the path {self.start} -> {self.end}")
        self.slack = float(slack.group(1))
        self.terms = {}
        for name in ("library setup time", "library hold time", "library recovery time",
                     "library removal time", "max_delay", "min_delay",
                     "output external delay", "input external delay"):
            m = re.search(rf"^\s*({NUM})\s+{NUM}\s+(?:[\^v] )?{re.escape(name)}", text, re.M)
            if m:
                self.terms[name] = float(m.group(1))
        self.start_port = "(input port" in text.split("Endpoint:")[0]
        self.end_port = "(output port" in text.split("Path Group:")[0].split("Endpoint:")[1]

    def bound(self, check):
        """What bounds the path, in words."""
        if "max_delay" in self.terms or "min_delay" in self.terms or self.group == "path delay":
            value = self.terms.get("max_delay", self.terms.get("min_delay"))
            return f"crossing bound, set_max_delay {value:g} ns" if value is not None \
                else "crossing bound (set_max_delay)"
        if self.group == "asynchronous":
            kind = "recovery" if check == "setup" else "removal"
            value = self.terms.get(f"library {kind} time")
            return f"reset {kind} at the flop ({value:+.3f} ns)" if value is not None else f"reset {kind}"
        if self.start_port:
            value = self.terms.get("input external delay")
            return f"input port budget ({value:.3f} ns outside)" if value is not None else "input port budget"
        if self.end_port:
            value = self.terms.get("output external delay")
            return f"output port budget ({value:.3f} ns outside)" if value is not None else "output port budget"
        if MACRO_HINT in self.start and MACRO_HINT not in self.end:
            return "SRAM clock to output into a register"
        if MACRO_HINT in self.end:
            value = self.terms.get(f"library {check} time")
            what = f"SRAM input {check}"
            return f"{what} ({value:.3f} ns in its Liberty)" if value is not None else what
        return "register to register logic"

    def excerpt(self):
        """The path's endpoint pin, its required-time terms and its slack."""
        keep = []
        start_pin = [l for l in self.lines if re.search(rf"[\^v] {re.escape(self.start)}[/ ]", l)]
        if start_pin:
            keep.append(start_pin[0].rstrip())
        if True:
            data_end = [l for l in self.lines if "data arrival time" in l]
            idx = self.lines.index(data_end[0]) if data_end else None
            if idx:
                keep.append(self.lines[idx - 1].rstrip())
                keep.append(self.lines[idx].rstrip())
        for l in self.lines:
            if re.search(r"(library (setup|hold|recovery|removal) time|max_delay|min_delay|"
                         r"external delay|clock uncertainty|data required time|slack)", l):
                if l.rstrip() not in keep:
                    keep.append(l.rstrip())
        return keep


def read_paths(report):
    if not report.is_file():
        raise FileNotFoundError(f"{report}: missing")
    paths, block = [], None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            if block:
                paths.append(Path_(block))
            block = [line]
        elif block is not None:
            block.append(line)
    if block:
        paths.append(Path_(block))
    if not paths:
        raise ValueError(f"{report}: no path in the report")
    return paths


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("runs", nargs="+", help="NAME=RUN_FOLDER, a sign-off run's output folder")
    ap.add_argument("--rst", help="write a reStructuredText table and excerpts here")
    args = ap.parse_args()
    rows, excerpts = [], []
    for pair in args.runs:
        name, _, folder = pair.partition("=")
        timing = Path(folder) / "timing"
        modes = sorted(p for p in timing.glob("*") if p.is_dir()) if timing.is_dir() else []
        if not modes:
            print(f"error: {timing} holds no mode", file=sys.stderr)
            return 1
        for mode in modes:
            for corner in sorted(p for p in mode.glob("*") if p.is_dir()):
                for check in ("setup", "hold"):
                    try:
                        worst = min(read_paths(corner / f"{check}.rpt"), key=lambda p: p.slack)
                    except (FileNotFoundError, ValueError, AttributeError) as err:
                        print(f"error: {err}", file=sys.stderr)
                        return 1
                    rows.append((name, mode.name, corner.name, check, worst))
                    print(f"{name} {mode.name} {corner.name} {check}: {worst.slack:+.4f} ns "
                          f"{worst.start} -> {worst.end} [{worst.group}] {worst.bound(check)}")
                    excerpts.append((name, mode.name, corner.name, check, worst.excerpt()))
    if args.rst:
        out = ["..", "   Written by scripts/worst_paths.py; do not edit by hand.", "",
               ".. list-table::", "   :header-rows: 1", "",
               "   * - Level", "     - Mode", "     - Corner", "     - Check", "     - Slack (ns)",
               "     - Startpoint", "     - Endpoint", "     - Bound"]
        for name, mode, corner, check, p in rows:
            out += [f"   * - {name}", f"     - {mode}", f"     - {corner}", f"     - {check}",
                    f"     - {p.slack:+.4f}", f"     - ``{p.start}``", f"     - ``{p.end}``",
                    f"     - {p.bound(check)}"]
        out.append("")
        for name, mode, corner, check, lines in excerpts:
            out += [f"{name}, {mode}, {corner}, {check}:", "", ".. code-block:: text", ""]
            out += ["   " + l for l in lines] + [""]
        Path(args.rst).write_text("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
