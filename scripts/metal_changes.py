#!/usr/bin/env python3
"""Changes of the metal-only ECO against the kit update ECO's layout: connections, rewired nets
and masks. Fails if any cell was added, removed, resized or moved."""

import argparse
import collections
import re
import sys

ALLOWED_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
CONNECTION_COLUMNS = ["instance", "cell", "cluster", "pin", "old_net", "new_net"]
TOKEN = re.compile(r"\(|\)|[^\s()]+")
# net attributes that carry no geometry, with the number of words after the keyword
SKIPPED = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1, "ESTCAP": 1,
           "ORIGINAL": 1, "VOLTAGE": 1, "FREQUENCY": 1, "FIXEDBUMP": 0, "SHIELDNET": 1}


class Unreadable(Exception):
    pass


def tech_layers_and_vias(path):
    """Routing and cut layers in order with their type, and the layers of each fixed via."""
    layers, vias = {}, {}
    block = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block = (keyword, words[1])
                    if keyword == "VIA":
                        vias[words[1]] = []
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = (keyword, keyword)
            elif keyword == "END" and len(words) > 1 and words[1] == block[1]:
                block = None
            elif block[0] == "LAYER" and keyword == "TYPE" and words[1].upper() in ("ROUTING", "CUT"):
                layers[block[1]] = words[1].upper()
            elif block[0] == "VIA" and keyword == "LAYER":
                vias[block[1]].append(words[1])
    if not layers:
        raise Unreadable(f"{path}: no routing or cut layers")
    return layers, vias


def sections(text, path):
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"):
        match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if match:
            found[name] = match.group(1)
    for name in ("COMPONENTS", "NETS"):
        if name not in found:
            raise Unreadable(f"{path}: no {name} section")
    return found


def statements(section):
    """Each '- name ... ;' statement as a list of words."""
    for statement in re.split(r";\s*\n", section):
        tokens = TOKEN.findall(statement)
        if tokens:
            if tokens[0] != "-":
                raise Unreadable(f"a statement does not start with '-': {' '.join(tokens[:8])}")
            yield tokens


def def_vias(section):
    vias = {}
    for tokens in statements(section or ""):
        name, layers = tokens[1], []
        for at, token in enumerate(tokens):
            if token == "LAYERS":
                layers = tokens[at + 1:at + 4]
            elif token in ("RECT", "POLYGON") and tokens[at - 1] == "+" and tokens[at + 1] not in layers:
                layers.append(tokens[at + 1])
        vias[name] = layers
    return vias


def components(section):
    places = {}
    for tokens in statements(section):
        name, master = tokens[1], tokens[2]
        place = None
        for at, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[at - 1] == "+":
                place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
        places[name] = (master, place)
    return places


def number(token, tokens):
    try:
        return int(token)
    except ValueError:
        raise Unreadable(f"expected a number, found {token!r} in: {' '.join(tokens[:12])} ...")


class Wires:
    """Shapes by layer and net, and the routed length of each net by layer."""

    def __init__(self, vias, units):
        self.vias, self.units = vias, units
        self.segments = collections.defaultdict(lambda: collections.defaultdict(list))
        self.shapes = collections.defaultdict(lambda: collections.defaultdict(set))
        self.pins = collections.defaultdict(set)

    def via(self, net, name, x, y, array=()):
        if name not in self.vias:
            raise Unreadable(f"via {name} of net {net} is defined neither in the DEF nor in the technology LEF")
        for layer in self.vias[name]:
            self.shapes[layer][net].add(("via", name, x, y) + tuple(array))

    def net(self, tokens, special):
        net = tokens[1]
        at = 2
        while at < len(tokens) and tokens[at] == "(":
            end = tokens.index(")", at)
            self.pins[net].add(tuple(tokens[at + 1:end]))
            at = end + 1
        rule = ""
        while at < len(tokens):
            token = tokens[at]
            if token != "+":
                raise Unreadable(f"net {net}: unexpected {token!r}")
            keyword = tokens[at + 1]
            at += 2
            if keyword in SKIPPED:
                if keyword == "NONDEFAULTRULE":
                    rule = tokens[at]
                at += SKIPPED[keyword]
            elif keyword == "PROPERTY":
                while at < len(tokens) and tokens[at] != "+":
                    at += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if keyword == "SHIELD":
                    at += 1
                at = self.paths(net, tokens, at, special, rule)
            elif keyword in ("RECT", "POLYGON") and special:
                layer = tokens[at]
                at += 1
                if tokens[at] == "+" and tokens[at + 1] == "MASK":
                    at += 3
                points = []
                while at < len(tokens) and tokens[at] == "(":
                    points.append((number(tokens[at + 1], tokens), number(tokens[at + 2], tokens)))
                    at += 4
                self.shapes[layer][net].add((keyword.lower(), *points))
            else:
                raise Unreadable(f"net {net}: cannot read '+ {keyword}'")

    def paths(self, net, tokens, at, special, rule):
        """Reads wire paths from at to the next '+' that does not belong to a path."""
        while True:
            layer = tokens[at]
            at += 1
            what = ["wire", rule]
            if special:
                what = ["wire", str(number(tokens[at], tokens))]
                at += 1
            point = None
            while at < len(tokens):
                token = tokens[at]
                if token == "(":
                    end = tokens.index(")", at)
                    values = tokens[at + 1:end]
                    last = point
                    point = tuple(point[k] if value == "*" else number(value, tokens)
                                  for k, value in enumerate(values[:2]))
                    if len(values) > 2:
                        what = what[:2] + [f"ext {values[2]}"]
                    if last is not None:
                        self.segments[layer][net].append((" ".join(what).strip(), last, point))
                    at = end + 1
                elif token == "RECT":
                    values = [number(value, tokens) for value in tokens[at + 2:at + 6]]
                    box = (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
                    self.shapes[layer][net].add(("patch",) + box)
                    at += 7
                elif token == "VIRTUAL":
                    point = (number(tokens[at + 2], tokens), number(tokens[at + 3], tokens))
                    at += 5
                elif token == "TAPER":
                    what[1] = "taper"
                    at += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    what[1] = f"{token.lower()} {tokens[at + 1]}"
                    at += 2
                elif token == "+" and tokens[at + 1] in ("SHAPE", "MASK"):
                    what.append(f"{tokens[at + 1].lower()} {tokens[at + 2]}")
                    at += 3
                elif token in ("NEW", "+"):
                    break
                else:
                    if point is None:
                        raise Unreadable(f"net {net}: via {token} before any point")
                    array = ()
                    at += 1
                    if at < len(tokens) and tokens[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        array += (tokens[at],)
                        at += 1
                    if at < len(tokens) and tokens[at] == "DO":
                        array += tuple(tokens[at + 1:at + 7])
                        at += 7
                    self.via(net, token, *point, array)
            if at >= len(tokens) or tokens[at] == "+":
                return at
            at += 1

    def fill(self, tokens):
        if tokens[1] == "LAYER":
            layer, at = tokens[2], 3
            while at < len(tokens):
                if tokens[at] in ("RECT", "POLYGON"):
                    points = []
                    at += 1
                    while at < len(tokens) and tokens[at] == "(":
                        points.append((number(tokens[at + 1], tokens), number(tokens[at + 2], tokens)))
                        at += 4
                    self.shapes[layer]["(fill)"].add(("fill", *points))
                elif tokens[at] == "+":
                    at += 3 if tokens[at + 1] == "MASK" else 2
                else:
                    raise Unreadable(f"fill on {layer}: unexpected {tokens[at]!r}")
        elif tokens[1] == "VIA":
            name = tokens[2]
            for at in range(3, len(tokens)):
                if tokens[at] == "(":
                    self.via("(fill)", name, number(tokens[at + 1], tokens), number(tokens[at + 2], tokens))
        else:
            raise Unreadable(f"fill: cannot read {' '.join(tokens[:6])}")

    def port(self, tokens):
        """Port shapes, as written, on each layer they name."""
        name, place = tokens[1], ()
        for at, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[at - 1] == "+":
                place = tuple(tokens[at + 1:at + 6])
        for at, token in enumerate(tokens):
            if token == "LAYER" and tokens[at - 1] == "+":
                box = tuple(value for value in tokens[at + 2:at + 12] if value not in "()")[:4]
                self.shapes[tokens[at + 1]][name].add(("port", name, box, place))
            elif token == "VIA" and tokens[at - 1] == "+":
                self.via(name, tokens[at + 1], tokens[at + 3], tokens[at + 4], place)

    def finish(self):
        """Joins the segments of one track, so that a wire split at other points is the same wire."""
        self.length = {}
        for layer, nets in self.segments.items():
            for net, segments in nets.items():
                tracks = collections.defaultdict(list)
                for what, a, b in segments:
                    if a[1] == b[1]:
                        tracks[(what, "y", a[1])].append(tuple(sorted((a[0], b[0]))))
                    elif a[0] == b[0]:
                        tracks[(what, "x", a[0])].append(tuple(sorted((a[1], b[1]))))
                    else:
                        self.shapes[layer][net].add((what, *a, *b))
                total = 0
                for (what, axis, at), spans in tracks.items():
                    spans.sort()
                    low, high = spans[0]
                    for start, end in spans[1:] + [(None, None)]:
                        if start is not None and start <= high:
                            high = max(high, end)
                            continue
                        self.shapes[layer][net].add((what, axis, at, low, high))
                        total += high - low
                        if start is not None:
                            low, high = start, end
                self.length.setdefault(net, {})[layer] = total / self.units
        del self.segments


def read_def(path, tech_vias):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    found = sections(text, path)
    del text
    vias = dict(tech_vias)
    vias.update(def_vias(found.get("VIAS")))
    wires = Wires(vias, int(units.group(1)))
    try:
        for tokens in statements(found.get("SPECIALNETS", "")):
            wires.net(tokens, special=True)
        for tokens in statements(found["NETS"]):
            wires.net(tokens, special=False)
        for tokens in statements(found.get("FILLS", "")):
            wires.fill(tokens)
        for tokens in statements(found.get("PINS", "")):
            wires.port(tokens)
        cells = components(found["COMPONENTS"])
    except (Unreadable, IndexError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    wires.finish()
    return cells, wires


def read_connections(path):
    rows, header = [], None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != CONNECTION_COLUMNS:
                    raise Unreadable(f"{path}:{number}: the header is not {' '.join(CONNECTION_COLUMNS)}")
                continue
            if len(fields) != len(CONNECTION_COLUMNS):
                raise Unreadable(f"{path}:{number}: expected {len(CONNECTION_COLUMNS)} columns")
            rows.append(dict(zip(CONNECTION_COLUMNS, fields)))
    if header is None:
        raise Unreadable(f"{path}: empty")
    return rows


def cell_faults(before, after, units):
    """Every cell that is not where it was: a multiset of master, place and orientation, since
    spare flops take their register's name."""
    def key(cell):
        master, place = cell
        return (master,) + (place or ("unplaced",))

    gone = collections.Counter(key(cell) for cell in before.values())
    new = collections.Counter(key(cell) for cell in after.values())
    gone, new = gone - new, new - gone

    def where(cell):
        if not cell[1]:
            return "unplaced"
        x, y, orient = cell[1]
        return f"{x / units:.3f} {y / units:.3f} {orient}"

    faults = []
    for name, cell in sorted(before.items()):
        if gone[key(cell)] <= 0:
            continue
        gone[key(cell)] -= 1
        other = after.get(name)
        if other is None:
            faults.append(f"removed: {name} {cell[0]} at {where(cell)}")
        elif other[0] != cell[0]:
            faults.append(f"resized: {name} from {cell[0]} to {other[0]}")
        elif other[1] != cell[1]:
            faults.append(f"moved: {name} {cell[0]} from {where(cell)} to {where(other)}")
        else:
            faults.append(f"removed: a {cell[0]} at {where(cell)}")
        if other is not None and new[key(other)] > 0:
            new[key(other)] -= 1
    for name, cell in sorted(after.items()):
        if new[key(cell)] > 0:
            new[key(cell)] -= 1
            faults.append(f"added: {name} {cell[0]} at {where(cell)}")
    return faults


def lengths(wires, net, layers):
    routed = wires.length.get(net, {})
    if not routed and not any(net in wires.shapes[layer] for layer in layers):
        return "-"
    text = ", ".join(f"{layer} {routed[layer]:.2f}" for layer in layers if routed.get(layer)) or "no wire"
    text += f" ({sum(routed.values()):.2f} um)"
    cuts = [f"{layer} {len(wires.shapes[layer][net])}" for layer, kind in layers.items()
            if kind == "CUT" and net in wires.shapes[layer]]
    return text + (", vias: " + ", ".join(cuts) if cuts else "")


def net_layers(wires, net, layers):
    return [layer for layer in layers if net in wires.shapes[layer] or wires.length.get(net, {}).get(layer)]


def list_table(title, header, rows, widths):
    if not rows:
        return ["None.", ""]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}" if str(cell) else f"   {'*' if column == 0 else ' '} -")
    return lines + [""]


def literal(text):
    return f"``{text}``" if text and text != "-" else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the kit update ECO's final DEF")
    parser.add_argument("--after", required=True, help="the metal ECO's final DEF")
    parser.add_argument("--connections", required=True, help="the metal ECO's list of changed pins")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layers and fixed vias")
    parser.add_argument("--allowed-layers", nargs="+", default=ALLOWED_LAYERS,
                        help="masks that may change without a warning")
    parser.add_argument("--out", help="the report, reStructuredText")
    args = parser.parse_args()

    try:
        layers, tech_vias = tech_layers_and_vias(args.tech_lef)
        connections = read_connections(args.connections)
        before_cells, before = read_def(args.before, tech_vias)
        after_cells, after = read_def(args.after, tech_vias)
    except (OSError, Unreadable) as error:
        print(f"metal_changes: FAIL: {error}")
        return 2
    unknown = [layer for layer in args.allowed_layers if layer not in layers]
    if unknown:
        print(f"metal_changes: FAIL: no layer {', '.join(unknown)} in {args.tech_lef}")
        return 2
    units = after.units

    # cells
    faults = cell_faults(before_cells, after_cells, units)

    # connections, under each instance's final name
    renamed = {row["old_net"]: row["new_net"] for row in connections if row["pin"] == "name"}
    warnings = []
    pins_after = {}
    for net, pins in after.pins.items():
        for pin in pins:
            pins_after[pin] = net
    for row in connections:
        if row["pin"] == "name":
            continue
        instance = renamed.get(row["instance"], row["instance"])
        if instance not in after_cells:
            warnings.append(f"{instance} of the connections is not in {args.after}")
        elif pins_after.get((instance, row["pin"])) != row["new_net"]:
            warnings.append(f"{instance} {row['pin']} is on {pins_after.get((instance, row['pin']), 'no net')} "
                            f"in {args.after}, not on {row['new_net']}")

    # rewired nets
    nets = set(before.length) | set(after.length)
    for layer in layers:
        nets |= set(before.shapes[layer]) | set(after.shapes[layer])
    nets.discard("(fill)")
    rewired = sorted(net for net in nets
                     if any(before.shapes[layer].get(net, set()) != after.shapes[layer].get(net, set()) for layer in layers)
                     or before.length.get(net) != after.length.get(net))

    # A net that took a register's name keeps one of its pins, under the instance's old name.
    was = {}
    old_name = {new: old for old, new in renamed.items()}
    gone = {pin: net for net in rewired if net in before.pins and net not in after.pins for pin in before.pins[net]}
    for net in rewired:
        if net in after.pins and net not in before.pins:
            for pin in sorted(after.pins[net]):
                if (old_name.get(pin[0], pin[0]),) + pin[1:] in gone:
                    was[net] = gone[(old_name.get(pin[0], pin[0]),) + pin[1:]]
                    break
    rewired = [net for net in rewired if net not in was.values()]

    # masks
    masks = []
    for layer in layers:
        old = set().union(*before.shapes[layer].values()) if before.shapes[layer] else set()
        new = set().union(*after.shapes[layer].values()) if after.shapes[layer] else set()
        if layer == "Cont" and not old and not new:
            continue
        masks.append((layer, len(old), len(new), len(old - new), len(new - old)))
    changed = [mask[0] for mask in masks if mask[3] or mask[4]]
    for layer in changed:
        if layer not in args.allowed_layers:
            warnings.append(f"{layer} changed, outside the allowed layers ({' '.join(args.allowed_layers)})")

    instances = sorted({renamed.get(row["instance"], row["instance"]) for row in connections if row["pin"] != "name"})
    print(f"metal_changes: {len(before_cells)} cells before, {len(after_cells)} after; "
          f"{len(instances)} instances connected anew on {sum(row['pin'] != 'name' for row in connections)} pins, "
          f"{len(renamed)} renamed")
    print(f"metal_changes: {len(rewired)} nets rewired, {len(was)} of them renamed; "
          f"masks changed: {', '.join(changed) or 'none'}")
    for warning in warnings:
        print(f"metal_changes: WARNING {warning}")
    for fault in faults[:20]:
        print(f"metal_changes: FAULT {fault}")

    if args.out:
        lines = ["Metal ECO changes", "=================", "",
                 f"Generated by scripts/metal_changes.py from ``{args.before}`` (before), ``{args.after}`` "
                 f"(after) and ``{args.connections}``.", ""]
        verdict = (f"{len(faults)} cells differ in master, place or orientation, so the change is not metal-only."
                   if faults else f"Every one of the {len(after_cells)} cells has the master, place and "
                   "orientation it had before.")
        lines += [verdict + f" {len(instances)} instances were connected anew on "
                  f"{sum(row['pin'] != 'name' for row in connections)} pins, {len(rewired)} nets were rewired, "
                  f"and the masks of {', '.join(changed) or 'no layer'} changed.", ""]
        if warnings:
            lines += ["Warnings", "--------", ""] + [f"* {warning}" for warning in warnings] + [""]
        if faults:
            lines += ["Cells", "-----", ""] + [f"* {fault}" for fault in faults] + [""]

        lines += ["Connections", "-----------", "",
                  "Each changed pin, with the net it had and the net it has. An instance that took a "
                  "register's name is listed under that name.", ""]
        rows = []
        for row in sorted(connections, key=lambda row: (row["cluster"], renamed.get(row["instance"], row["instance"]))):
            if row["pin"] == "name":
                continue
            instance = renamed.get(row["instance"], row["instance"])
            shown = literal(instance) + (f" (was {literal(row['instance'])})" if instance != row["instance"] else "")
            rows.append([shown, literal(row["cell"]), row["cluster"], row["pin"], literal(row["old_net"]),
                         literal(row["new_net"])])
        lines += list_table("Connections", ["Instance", "Cell", "Cluster", "Pin", "Old net", "New net"],
                            rows, [34, 16, 8, 8, 17, 17])

        lines += ["Rewired nets", "------------", "",
                  "Routed length by layer before and after, in um, and the number of vias on each cut "
                  "layer. A dash is a net that is not on that side.", ""]
        rows = []
        for net in rewired:
            old = was.get(net, net)
            rows.append([literal(net) + (f" (was {literal(old)})" if old != net else ""),
                         " ".join(net_layers(before, old, layers)) or "-", " ".join(net_layers(after, net, layers)) or "-",
                         lengths(before, old, layers), lengths(after, net, layers)])
        lines += list_table("Rewired nets", ["Net", "Layers before", "Layers after", "Before", "After"],
                            rows, [24, 14, 14, 24, 24])

        lines += ["Masks", "-----", "",
                  "Shapes of every net, port and fill on each routing and cut layer, wires of one track "
                  "joined.", ""]
        rows = [[layer, old, new, gone, added, "yes" if gone or added else "no",
                 "yes" if layer in args.allowed_layers else "no"] for layer, old, new, gone, added in masks]
        lines += list_table("Masks", ["Layer", "Shapes before", "Shapes after", "Gone", "New", "Changed", "Allowed"],
                            rows, [16, 14, 14, 12, 12, 12, 12])
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines))

    if faults:
        kinds = collections.Counter(fault.split(":")[0] for fault in faults)
        print(f"metal_changes: FAIL: {len(faults)} cells not as before: " +
              ", ".join(f"{kind} {kinds[kind]}" for kind in ("added", "removed", "resized", "moved")))
        return 1
    print("metal_changes: PASS: every cell as before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
