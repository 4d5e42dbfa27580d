#!/usr/bin/env python3
"""Short summary of a sign-off run for the hand-off: verdict lines, then the DRC, LVS and
IR-drop results as the run's report gives them."""

import argparse
import json
import sys

SECTIONS = ("drc", "lvs", "ir")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the run's output folder (holds report.json)")
    parser.add_argument("--log", required=True, help="the run's log, which holds its verdict lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(f"{args.run}/report.json") as stream:
            report = json.load(stream)
        with open(args.log) as stream:
            log = stream.read().splitlines()
        verdicts = [line for line in log if line.startswith("SIGNOFF ")]
        if len(verdicts) != 1:
            raise ValueError(f"{args.log}: expected one SIGNOFF line, found {len(verdicts)}")
        lines = [f"Sign-off run {args.run} ({report['name']}, release: {report['release']})", ""] + log + [""]
        for name in SECTIONS:
            section = report["checks"][name]
            lines.append(f"{name}: {section['status']}, {section['seconds']:.0f} s")
            lines += [f"  {item['status']:5} {item['name']}: {item['text']}" for item in section["items"]]
            lines += [f"  note: {note}" for note in section.get("notes", [])]
            lines.append("")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"signoff_summary: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{args.out}: {verdicts[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
