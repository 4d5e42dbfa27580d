#!/usr/bin/env python3
"""Apply the kit update's cell replacements to a gate-level netlist.

The rules are read from flow/eco_settings.tcl, the same ones that the ECO applies to the
closed database, so the result is the ECO's reference for equivalence."""

import argparse
import re
import sys


def tcl_list(text):
    """Words of a Tcl list, with braced words kept as text."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError("unbalanced braces")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            match = re.compile(r"\S+").match(text, position)
            words.append(match.group())
            position = match.end()
    return words


def tcl_variable(settings, name):
    text = re.sub(r"(?m)^\s*#.*$", "", settings)
    match = re.search(r"^set %s \{" % re.escape(name), text, re.M)
    if not match:
        raise ValueError(f"no 'set {name} {{' in the settings")
    return tcl_list(text[match.end() - 1:])[0]


def read_rules(path):
    with open(path) as stream:
        settings = stream.read()
    replace = {}
    words = tcl_list(tcl_variable(settings, "replace_rules"))
    for master, rule in zip(words[::2], words[1::2]):
        first_master, first_pins, first_out, out_master, out_pins = tcl_list(rule)
        replace[master] = (first_master, tcl_list(first_pins), first_out, out_master, tcl_list(out_pins))
    words = tcl_list(tcl_variable(settings, "resize_rules"))
    resize = dict(zip(words[::2], words[1::2]))
    banned = tcl_list(tcl_variable(settings, "banned_cells"))
    return replace, resize, banned


INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\n\s*\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def net_name(name):
    plain = re.fullmatch(r"[A-Za-z_][\w$]*", name)
    return name if plain else "\\" + name + " "


def instance_text(indent, master, name, pins):
    lines = [f"{indent}{master} {net_name(name)} ("]
    lines.append(",\n".join(f"{indent}  .{pin}({net})" for pin, net in pins))
    lines.append(f"{indent});")
    return "\n".join(lines)


def rewrite(text, replace, resize):
    counts = {}

    def edit(match):
        indent, master, name, body = match.groups()
        if master not in replace and master not in resize:
            return match.group(0)
        counts[master] = counts.get(master, 0) + 1
        if master in resize:
            return match.group(0).replace(master, resize[master], 1)
        # an escaped name keeps the space that ends it
        pins = {pin: net.strip() + (" " if net.strip().startswith("\\") else "") for pin, net in PIN.findall(body)}
        bare = name[1:].strip() if name.startswith("\\") else name
        first_master, first_pins, first_out, out_master, out_pins = replace[master]
        middle = net_name(bare + "_kit_net")
        first = [(pin, pins[old]) for pin, old in zip(first_pins[::2], first_pins[1::2]) if old in pins]
        first.append((first_out, middle))
        out = [(pin, middle if old == "-" else pins[old])
               for pin, old in zip(out_pins[::2], out_pins[1::2]) if old == "-" or old in pins]
        return "\n".join([f"{indent}wire {middle};",
                          instance_text(indent, first_master, bare + "_kit", first),
                          instance_text(indent, out_master, bare, out)])

    return INSTANCE.sub(edit, text), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/eco_settings.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        replace, resize, banned = read_rules(args.settings)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {args.settings}: {error}")
    with open(args.netlist) as stream:
        text = stream.read()
    text, counts = rewrite(text, replace, resize)

    left = {}
    for match in INSTANCE.finditer(text):
        if match.group(2) in banned:
            left[match.group(2)] = left.get(match.group(2), 0) + 1
    if left:
        sys.exit(f"FAIL: banned cells without a rule left in the netlist: {left}")
    with open(args.out, "w") as stream:
        stream.write(f"// Made by scripts/eco_netlist.py from {args.netlist} with the rules of {args.settings}\n")
        stream.write(text)
    print(f"{args.out}: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
