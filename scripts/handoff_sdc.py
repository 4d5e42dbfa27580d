#!/usr/bin/env python3
"""Write a mode's constraints for a hand-off set as one file that reads on its own."""

import argparse
import csv
import hashlib
import os
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
CORNERS = ("slow", "typ", "fast")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
SETTING = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")
ARRIVAL = re.compile(r"^\[at_mean_arrival\s+(\w+)\]$")
REFERENCE = re.compile(r"(\{\*\})?\$(\w+)")


class Fault(Exception):
    pass


def read_arrivals(paths, mode):
    """{session: {clock: {corner: (mean, pin, offset)}}} of one mode."""
    sessions = {}
    for path in paths:
        with open(path) as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
        if not rows or rows[0][:3] != ["session", "mode", "clock"]:
            raise Fault(f"{path}: no header line")
        for number, row in enumerate(rows[1:], 2):
            if len(row) != 7:
                raise Fault(f"{path}:{number}: unparsed line {row}")
            session, row_mode, clock, corner, mean, pin, offset = row
            if row_mode != mode:
                continue
            try:
                entry = (float(mean), pin, float(offset))
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed figures {row}")
            sessions.setdefault(session, {}).setdefault(clock, {})[corner] = entry
    return sessions


def reference_pins(sessions):
    """The pin of each clock from the session of all three corners."""
    joint = sessions.get(",".join(CORNERS))
    if not joint:
        raise Fault("no arrivals from a session of all three corners")
    pins = {}
    for clock, corners in joint.items():
        if set(corners) != set(CORNERS):
            raise Fault(f"{clock}: arrivals at {sorted(corners)} only")
        found = {pin for mean, pin, offset in corners.values()}
        if len(found) != 1:
            raise Fault(f"{clock}: more than one reference pin {sorted(found)}")
        pins[clock] = found.pop()
    return pins


def arrival_block(sessions, pins):
    joint = sessions[",".join(CORNERS)]
    width = max(len(pin) for pin in pins.values())
    lines = [
        "# Port budgets count from the mean clock arrival at the registers. Each clock's reference",
        "# pin is the register clock pin that the sign-off command's SDC helper finds nearest that",
        "# mean at all three corners at once, on this set's SPEF. Mean in ns, pin less mean in ps:",
        "#",
        "#   " + "  ".join([f"{'clock':<9}", f"{'reference pin':<{width}}"] +
                           [f"{corner + ' mean':>9}  offset" for corner in CORNERS]),
    ]
    for clock in sorted(pins):
        figures = [f"{joint[clock][corner][0]:9.3f}  {joint[clock][corner][2] * 1e3:+6.2f}" for corner in CORNERS]
        lines.append("#   " + "  ".join([f"{clock:<9}", f"{pins[clock]:<{width}}"] + figures))
    single = [(clock, corner, sessions[corner][clock][corner])
              for clock in sorted(pins) for corner in CORNERS
              if corner in sessions and clock in sessions[corner] and corner in sessions[corner][clock]]
    moved = [(clock, corner, entry) for clock, corner, entry in single if entry[1] != pins[clock]]
    if single:
        lines.append("#")
        if moved:
            lines.append("# Sign-off times one corner a session, where the helper takes another pin for")
            lines.append("# these clocks and corners, with its offset there in ps:")
            lines.append("#")
            pin_width = max(len(entry[1]) for clock, corner, entry in moved)
            for clock, corner, (mean, pin, offset) in moved:
                lines.append(f"#   {clock:<9}  {corner:<4}  {pin:<{pin_width}}  {offset * 1e3:+6.2f}")
        else:
            lines.append("# Sign-off times one corner a session, and the helper takes the same pins there.")
    lines += [
        "",
        "# The clock trees are built, so every clock is propagated, as in sign-off. Without it the",
        "# reference pins would read no latency.",
        "set_propagated_clock [all_clocks]",
    ]
    return lines


def expand(path, root, pins, block, values, seen, labelled=False):
    if path in seen:
        raise Fault(f"{path} is sourced twice")
    seen.add(path)
    try:
        with open(os.path.join(root, path)) as stream:
            text = stream.read()
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        if number == 1 and labelled and line.startswith("#"):
            continue
        where = f"{path}:{number}"
        if line.rstrip().endswith("\\"):
            raise Fault(f"{where}: continued lines are not expanded")
        if line.lstrip().startswith("#") or not line.strip():
            lines.append(line.rstrip())
            continue
        source = SOURCE.match(line)
        if source:
            target = source.group(1)
            if target == HELPER:
                if block is None:
                    raise Fault(f"{where}: the helper is sourced twice")
                lines += block
                block = None
            else:
                # An included file's title line is left out where the source line has a
                # label of its own.
                last = next((entry for entry in reversed(lines) if entry.strip()), "")
                inner, block = expand(target, root, pins, block, values, seen, last.startswith("#"))
                lines += inner
            continue
        setting = SETTING.match(line)
        if setting:
            name, value = setting.groups()
            arrival = ARRIVAL.match(value)
            if arrival:
                clock = arrival.group(1)
                if clock not in pins:
                    raise Fault(f"{where}: no reference pin for {clock}")
                values[name] = f"-clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]"
            else:
                values[name] = substitute(value, values, where)
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            raise Fault(f"{where}: the helper is called outside a plain setting")
        lines.append(substitute(line.rstrip(), values, where))
    return lines, block


def substitute(text, values, where):
    def value(match):
        if match.group(2) not in values:
            raise Fault(f"{where}: ${match.group(2)} is not set before it is read")
        return values[match.group(2)]
    return REFERENCE.sub(value, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, help="func or shift: reads constraints/MODE.sdc")
    parser.add_argument("--root", default=".", help="the project's root, where the SDC's paths start")
    parser.add_argument("--arrivals", nargs="+", required=True, help="lines of scripts/handoff_sdc.tcl")
    parser.add_argument("--layout", required=True, help="the set's final.def, named by its SHA-256")
    parser.add_argument("--set", required=True, help="name of the hand-off set")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sessions = read_arrivals(args.arrivals, args.mode)
        pins = reference_pins(sessions)
        with open(args.layout, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        lines, block = expand(f"constraints/{args.mode}.sdc", args.root, pins, arrival_block(sessions, pins), {}, set())
        if block is not None:
            raise Fault("the constraints never source the helper, so no port budget has a reference pin")
    except (OSError, Fault) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1

    title = lines.pop(0)
    header = [
        title,
        f"# Written by scripts/handoff_sdc.py from constraints/{args.mode}.sdc and the files it",
        f"# sources, for the {args.set} set: layout {os.path.basename(args.layout)} with SHA-256",
        f"# {digest}.",
        "# Everything is inlined, so the file needs no other. Make changes in constraints/.",
        "",
    ]
    body = []
    for line in lines:
        if line or (body and body[-1]):
            body.append(line)
    for line in body:
        if line.startswith("#"):
            continue
        plain = re.sub(r"\[get_pins \{[^}]*\}\]", "", line)
        if "$" in plain or re.match(r"\s*source\b", line):
            print(f"handoff_sdc: left unresolved: {line}", file=sys.stderr)
            return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(header + body).rstrip() + "\n")
    print(f"handoff_sdc: wrote {args.out}: " +
          ", ".join(f"{clock} at {pin}" for clock, pin in sorted(pins.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
