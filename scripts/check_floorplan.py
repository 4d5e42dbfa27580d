#!/usr/bin/env python3
"""Check a placed Waitara-SPS layout against its floorplan rules.

Reads the DEF of a placed stage, the flow's settings and pin order, and the kit's LEF
views. Exits 1 when any rule is broken, or 2 when an input cannot be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

SRAM_MASTERS = ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CLOCK_PORTS = ("clk_core", "clk_rx_a", "clk_rx_b")


class Unreadable(Exception):
    pass


# inputs

def read_settings(path):
    """The flow's 'set name value' lines, as strings."""
    values = {}
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"^set\s+(\w+(?:\([\w,]+\))?)\s+(\{[^}]*\}|\S+)", text, re.M):
        values[match.group(1)] = match.group(2).strip("{}").strip()
    for name in ("utilization", "aspect_ratio", "macro_halo", "min_channel", "signal_layers",
                 "scan_domains", "core_margin_x", "core_margin_y"):
        if name not in values:
            raise Unreadable(f"{path} sets no {name}")
    return values


def read_pin_order(path):
    edges = {}
    edge = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"\[(\w+)\]", line)
            if match:
                edge = match.group(1)
                edges[edge] = []
                continue
            if edge is None:
                raise Unreadable(f"{path}: {line} stands before any edge")
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
            if match:
                base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                edges[edge] += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
            else:
                edges[edge].append(line)
    return edges


def read_lef(paths):
    """Size and pin directions of each macro."""
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = ((direction.group(1) if direction else "INPUT"),
                                      (use.group(1) if use else "SIGNAL"))
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                             "pins": pins}
    return masters


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match and name != "SPECIALNETS":
            raise Unreadable(f"the DEF has no {name} section")
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    sections = def_sections(text)

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    pins = {}
    for entry in sections["PINS"].split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.group(1), match.group(3)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if layer and place:
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            x0, y0, x1, y1 = (int(value) / scale for value in layer.groups()[1:])
            pins[name] = {"layer": layer.group(1), "rect": (x + x0, y + y0, x + x1, y + y1)}
        else:
            pins[name] = {"layer": None, "rect": None}
        pins[name]["direction"] = direction.group(1) if direction else "INPUT"

    nets = {}
    for entry in sections["NETS"].split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+")[0]
        nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body)]

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", sections["SPECIALNETS"]))
    return {"die": points, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def unescape(name):
    return name.replace("\\", "")


# geometry

def rect_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


class Checker:
    def __init__(self, layout, masters, settings, pin_order):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.pin_order = pin_order
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    # outline: an L, a 1.6:1 box less its upper right quarter
    def outline(self):
        points = self.layout["die"]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.width, self.height = max(xs) - min(xs), max(ys) - min(ys)
        self.notch = (self.width / 2, self.height / 2)
        if len(points) != 6:
            self.fault(f"die has {len(points)} corners, not the six of an L")
            return False
        ratio = float(self.settings["aspect_ratio"])
        if abs(self.width / self.height - ratio) > 0.01:
            self.fault(f"die is {self.width:.2f} x {self.height:.2f}, not {ratio}:1")
        if not any(near(x, self.notch[0], 1.0) and near(y, self.notch[1], 1.0) for x, y in points):
            self.fault(f"die has no inner corner at ({self.notch[0]:.2f}, {self.notch[1]:.2f})")
        mx, my = float(self.settings["core_margin_x"]), float(self.settings["core_margin_y"])
        self.core_lower = (mx, my, self.width - mx, self.notch[1] - my)
        self.core_left = (mx, my, self.notch[0] - mx, self.height - my)
        self.core_area = ((self.core_lower[2] - mx) * (self.core_lower[3] - my)
                          + (self.core_left[2] - mx) * (self.core_left[3] - self.core_lower[3]))
        return True

    def inside_core(self, rect):
        def within(outer):
            return (rect[0] >= outer[0] - 1e-6 and rect[1] >= outer[1] - 1e-6
                    and rect[2] <= outer[2] + 1e-6 and rect[3] <= outer[3] + 1e-6)
        return within(self.core_lower) or within(self.core_left)

    def utilization(self, floorplan_layout):
        cells = 0.0
        for component in floorplan_layout["components"].values():
            if component["master"] not in self.masters:
                self.fault(f"no LEF view of {component['master']}")
                continue
            width, height = self.masters[component["master"]]["size"]
            cells += width * height
        value = cells / self.core_area
        target = float(self.settings["utilization"])
        self.notes.append(f"utilization over the L core {value:.4f} (target {target})")
        if abs(value - target) > 0.005:
            self.fault(f"utilization over the L core is {value:.4f}, not {target}")

    # SRAMs: inside the core, apart, with keep-outs, in the planned orientation
    def macros(self):
        components = self.layout["components"]
        halo = float(self.settings["macro_halo"])
        srams = {name: c for name, c in components.items() if c["master"] in SRAM_MASTERS}
        if len(srams) != 10:
            self.fault(f"{len(srams)} SRAMs, not ten")
        rects = {}
        for name, sram in srams.items():
            if sram["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fault(f"{name} is {sram['status']}, not fixed")
                continue
            rects[name] = rect_of(sram, self.masters)
            if not self.inside_core(rects[name]):
                self.fault(f"{name} lies outside the L core")
            if not sram["halo"] or min(sram["halo"]) < halo - 1e-6:
                self.fault(f"{name} has a halo of {sram['halo']}, under {halo} um")
        names = sorted(rects)
        for i, a in enumerate(names):
            for b in names[i + 1:]:
                if overlaps(rects[a], rects[b]):
                    self.fault(f"{a} overlaps {b}")

        keepouts = [(name, (r[0] - halo, r[1] - halo, r[2] + halo, r[3] + halo)) for name, r in rects.items()]
        for name, component in components.items():
            if component["master"] in SRAM_MASTERS or component["origin"] is None:
                continue
            if component["master"] not in self.masters:
                self.fault(f"no LEF view of {component['master']}")
                continue
            cell = rect_of(component, self.masters)
            for sram, keepout in keepouts:
                if overlaps(cell, keepout):
                    self.fault(f"{name} stands in the keep-out of {sram}")

        # blocks of data SRAMs: rows face each other, bottom row MX (DEF FS), top row R0 (N)
        for path, quarter in (("a", "lower_right"), ("b", "upper_left")):
            block = {n: r for n, r in rects.items()
                     if re.search(rf"u_dline_{path}[./]u_data_[0-3][./]", n)}
            if len(block) != 4:
                self.fault(f"path {path.upper()} has {len(block)} data SRAMs, not four")
                continue
            bottom = min(r[1] for r in block.values())
            top = max(r[1] for r in block.values())
            for name, rect in block.items():
                orient = srams[name]["orient"]
                want = "FS" if near(rect[1], bottom) else "N"
                if orient != want:
                    self.fault(f"{name} is {orient}, the {'bottom' if want == 'FS' else 'top'} row wants {want}")
            rows_bottom = [r for r in block.values() if near(r[1], bottom)]
            channel = top - max(r[3] for r in rows_bottom)
            self.notes.append(f"path {path.upper()} data channel {channel:.2f} um")
            if channel < float(self.settings["min_channel"]) - 1e-6:
                self.fault(f"path {path.upper()} channel is {channel:.2f} um")
            x0 = min(r[0] for r in block.values())
            x1 = max(r[2] for r in block.values())
            y0 = bottom
            y1 = max(r[3] for r in block.values())
            if quarter == "lower_right":
                flush = (near(x1, self.core_lower[2]) and near(y0, self.core_lower[1])
                         and near(y1, self.core_lower[3]) and x0 >= self.notch[0])
            else:
                flush = (near(x0, self.core_left[0]) and near(y1, self.core_left[3])
                         and y0 >= self.notch[1] and x1 <= self.notch[0])
            if not flush:
                self.fault(f"path {path.upper()} data block is not flush in its quarter")

        for name, sram in srams.items():
            if "u_desc" in name:
                rect = rects.get(name)
                if sram["orient"] != "FS":
                    self.fault(f"{name} is {sram['orient']}, not MX (FS)")
                if rect and not (near(rect[1], self.core_lower[1]) and rect[2] <= self.notch[0]):
                    self.fault(f"{name} is not on the bottom edge of the lower left quarter")
        self.srams = rects

    # pins on their edges, in the order of the pin file
    def pin_sides(self):
        pins = self.layout["pins"]
        desc_left = min((r[0] for n, r in self.srams.items() if "u_desc" in n), default=self.notch[0])
        tolerance = 0.01
        rules = {
            "notch_bottom": (lambda r: near(r[3], self.notch[1], tolerance) and r[0] > self.notch[0], lambda r: r[0]),
            "notch_side": (lambda r: near(r[2], self.notch[0], tolerance) and r[1] > self.notch[1], lambda r: r[1]),
            "left": (lambda r: near(r[0], 0.0, tolerance) and r[3] < self.notch[1], lambda r: -r[1]),
            "bottom": (lambda r: near(r[1], 0.0, tolerance) and r[2] < desc_left, lambda r: r[0]),
        }
        named = set()
        for edge, order in self.pin_order.items():
            if edge not in rules:
                self.fault(f"pin order names an unknown edge {edge}")
                continue
            on_edge, along = rules[edge]
            positions = []
            for name in order:
                named.add(name)
                pin = pins.get(name)
                if not pin or not pin["rect"]:
                    self.fault(f"pin {name} is not placed")
                    continue
                if not on_edge(pin["rect"]):
                    self.fault(f"pin {name} is not on the {edge} edge")
                positions.append(along(pin["rect"]))
            if positions != sorted(positions):
                self.fault(f"pins on the {edge} edge are out of order")
        for name, pin in pins.items():
            if name not in named and name not in ("VDD", "VSS"):
                self.fault(f"pin {name} is in no edge of the pin order")

    # routing layers: signals on Metal1 to Metal5, nothing of the block on TopMetal2
    def layers(self):
        low, high = self.settings["signal_layers"].split()
        if low not in LAYER_ORDER[:5] or high != "Metal5":
            self.fault(f"signal layers {low} to {high}, not within Metal1 to Metal5")
        if "TopMetal2" in self.layout["special_layers"]:
            self.fault("the power grid uses TopMetal2")
        for name, pin in self.layout["pins"].items():
            if pin["layer"] and name not in ("VDD", "VSS") and pin["layer"] not in LAYER_ORDER[:5]:
                self.fault(f"signal pin {name} is on {pin['layer']}")
            if pin["layer"] == "TopMetal2":
                self.fault(f"pin {name} is on TopMetal2")

    # scan chains
    def build_netlist(self):
        self.pin_net = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for net, connections in self.layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.pin_net[pin] = net
                    if self.layout["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                component = self.layout["components"].get(inst)
                if component is None or component["master"] not in self.masters:
                    continue
                direction, _ = self.masters[component["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))
                self.pin_net[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout["components"][inst]["master"]

    def is_scan_flop(self, inst):
        return inst in self.layout["components"] and "SCD" in self.masters.get(self.master(inst), {"pins": {}})["pins"]

    def clock_of(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1] if driver[1] in CLOCK_PORTS else None
            master = self.master(driver[0])
            if re.match(r"sg13g2_(buf|inv)_\d+$", master):
                net = self.pin_net.get((driver[0], "A"))
            elif "slgcp" in master or "lgcp" in master:
                net = self.pin_net.get((driver[0], "CLK"))
            else:
                return None
        return None

    def first_stage(self, inst, clocks):
        """A synchronizer's first stage: D from a constant or from a flop of another clock."""
        net = self.pin_net.get((inst, "D"))
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return True
            if driver[0] == "PIN":
                return False
            master = self.master(driver[0])
            if master.startswith("sg13g2_tie"):
                return True
            if re.match(r"sg13g2_buf_\d+$", master):
                net = self.pin_net.get((driver[0], "A"))
                continue
            if self.is_scan_flop(driver[0]):
                return clocks.get(driver[0]) != clocks.get(inst)
            return False
        return False

    def scan_mode_nets(self):
        """Nets that carry scan_mode itself, through buffers and pairs of inverters."""
        nets = set()
        seen = set()
        queue = [(self.pin_net.get("scan_mode"), 0)]
        while queue:
            net, inverted = queue.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            if not inverted:
                nets.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    continue
                if re.match(r"sg13g2_buf_\d+$", self.master(inst)):
                    queue.append((self.pin_net.get((inst, "X")), inverted))
                elif re.match(r"sg13g2_inv_\d+$", self.master(inst)):
                    queue.append((self.pin_net.get((inst, "Y")), 1 - inverted))
        return nets

    def follow(self, net):
        """Scan inputs and ports that a net reaches through buffers, inverters, delay cells
        and the AND gates that scan_mode opens. An inverted arrival counts as a fault."""
        found = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            net, inverted = queue.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inverted))
                    continue
                if self.is_scan_flop(inst):
                    if pin == "SCD":
                        found.append((inst, pin, inverted))
                    continue
                master = self.master(inst)
                if re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master):
                    queue.append((self.pin_net.get((inst, "X")), inverted))
                elif re.match(r"sg13g2_inv_\d+$", master):
                    queue.append((self.pin_net.get((inst, "Y")), 1 - inverted))
                elif re.match(r"sg13g2_and2_\d+$", master):
                    other = "B" if pin == "A" else "A"
                    if self.pin_net.get((inst, other)) in self.mode_nets:
                        queue.append((self.pin_net.get((inst, "X")), inverted))
        return found

    def scan_chains(self):
        self.build_netlist()
        self.mode_nets = self.scan_mode_nets()
        flops = [name for name in self.layout["components"] if self.is_scan_flop(name)]
        clocks = {flop: self.clock_of(flop) for flop in flops}
        for flop, clock in clocks.items():
            if clock is None:
                self.fault(f"scan flop {flop} has no clock port behind it")
        domains = self.settings["scan_domains"].split()
        expected = []
        for clock, count in zip(domains[0::2], domains[1::2]):
            expected += [clock] * int(count)
        if len(expected) != 8:
            self.fault(f"settings plan {len(expected)} chains, not eight")
        in_chain = {}
        for index, clock in enumerate(expected):
            net = self.pin_net.get(f"scan_in[{index}]")
            if net is None:
                self.fault(f"scan_in[{index}] drives nothing")
                continue
            members = []
            reached = self.follow(net)
            while True:
                if any(load[2] for load in reached if load[1] == "SCD" or load[1].startswith("scan_out")):
                    self.fault(f"chain {index} inverts after {len(members)} flops")
                    break
                scd = [load for load in reached if load[1] == "SCD"]
                ports = [load[1] for load in reached if load[0] == "PIN" and load[1].startswith("scan_out")]
                if not scd and ports:
                    if ports != [f"scan_out[{index}]"]:
                        self.fault(f"chain {index} ends at {ports}, not scan_out[{index}]")
                    break
                if len(scd) != 1 or ports:
                    self.fault(f"chain {index} branches or stops after {len(members)} flops")
                    break
                flop = scd[0][0]
                if flop in in_chain:
                    self.fault(f"{flop} is in chains {in_chain[flop]} and {index}")
                    break
                in_chain[flop] = index
                members.append(flop)
                reached = self.follow(self.pin_net.get((flop, "Q")))
            if not members:
                continue
            wrong = [m for m in members if clocks.get(m) != clock]
            if wrong:
                self.fault(f"chain {index} holds {len(wrong)} flops not on {clock}, such as {wrong[0]}")
            if self.first_stage(members[-1], clocks):
                self.fault(f"chain {index} ends on a synchronizer's first stage, {members[-1]}")
            self.notes.append(f"chain {index} on {clock}: {len(members)} flops, last {members[-1]}")
        missing = [flop for flop in flops if flop not in in_chain]
        if missing:
            self.fault(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the scan netlist at the floorplan, for utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--rules", default="outline,macros,pins,layers,chains",
                        help="rules to check, of outline, macros, pins, layers and chains")
    parser.add_argument("--expect-fault", metavar="TEXT",
                        help="pass only if a fault that holds this text is found")
    args = parser.parse_args()

    views = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(views, "sg13g2_stdcell.lef")] + [os.path.join(views, f"{master}.lef") for master in SRAM_MASTERS]
    try:
        masters = read_lef(lefs)
        settings = read_settings(args.settings)
        pin_order = read_pin_order(args.pins)
        layout = read_def(args.layout)
        floorplan = read_def(args.floorplan) if args.floorplan else None
    except (OSError, Unreadable) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    rules = set(args.rules.split(","))
    unknown = rules - {"outline", "macros", "pins", "layers", "chains"}
    if unknown:
        print(f"check_floorplan: unknown rules {sorted(unknown)}")
        return 2
    checker = Checker(layout, masters, settings, pin_order)
    if checker.outline():
        if "outline" in rules:
            if floorplan:
                checker.utilization(floorplan)
            else:
                checker.notes.append("utilization not checked: no floorplan DEF given")
        if "macros" in rules or "pins" in rules:
            checker.macros()
        if "pins" in rules:
            checker.pin_sides()
    if "layers" in rules:
        checker.layers()
    if "chains" in rules:
        checker.scan_chains()
    skipped = {"outline", "macros", "pins", "layers", "chains"} - rules
    if skipped:
        checker.notes.append(f"rules not checked: {', '.join(sorted(skipped))}")

    for note in checker.notes:
        print(f"note: {note}")
    for fault in checker.faults[:50]:
        print(f"FAULT: {fault}")
    if len(checker.faults) > 50:
        print(f"FAULT: and {len(checker.faults) - 50} more")
    if args.expect_fault:
        if any(args.expect_fault in fault for fault in checker.faults):
            print(f"check_floorplan: refused, as expected ({args.expect_fault})")
            return 0
        print(f"check_floorplan: no fault holds '{args.expect_fault}'")
        return 1
    print(f"check_floorplan: {'FAIL' if checker.faults else 'PASS'} ({len(checker.faults)} faults)")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
