"""Reader for the flat gate-level netlists of the layout flow, and the scan chains in them."""

import os
import re

LIBERTY_ITEM = re.compile(
    r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)'
    r'|\b(?:pin|bus)\s*\(\s*"?([\w$\[\]:]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)"?'
    r'|\b(ff|latch|statetable|memory|clock_gating_integrated_cell)\b')

TOKEN = re.compile(
    r"(//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(\S)", re.S)


class NetlistError(Exception):
    pass


def kit_root():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise NetlistError("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.ref")
    if not os.path.isdir(path):
        raise NetlistError(f"no IHP SG13G2 kit in {path}")
    return path


def kit_liberty(netlist=None, corner="typ_1p20V_25C"):
    """The kit's cell Liberty, and that of each SRAM the netlist places."""
    root = kit_root()
    paths = [os.path.join(root, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")]
    for master in sram_masters(netlist) if netlist else []:
        paths.append(os.path.join(root, "sg13g2_sram", "lib", f"{master}_{corner}.lib"))
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing Liberty {path}")
    return paths


def sram_masters(netlist):
    return sorted({instance.master for instance in netlist.instances.values()
                   if instance.master.startswith("RM_IHPSG13_")})


def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    cells = {}
    sequential = set()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            name, pin_name, direction, state = match.groups()
            if name:
                cell = name
                cells.setdefault(cell, {})
                pin = None
            elif pin_name and cell:
                pin = re.sub(r"\[.*", "", pin_name)
            elif direction and cell and pin and direction in ("input", "output", "inout"):
                cells[cell].setdefault(pin, direction)
            elif state and cell:
                sequential.add(cell)
    if not cells:
        raise NetlistError(f"no cells in {', '.join(paths)}")
    return cells, sequential


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    """One flat module: ports, instances with their pin nets, and plain assigns."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._parse()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            comment, escaped, plain, constant, number, other = match.groups()
            if comment:
                continue
            if escaped is not None:
                yield ("name", escaped, match.start(), match.end())
            elif plain is not None:
                yield ("name", plain, match.start(), match.end())
            elif constant is not None:
                yield ("const", constant, match.start(), match.end())
            elif number is not None:
                yield ("number", number, match.start(), match.end())
            else:
                yield ("punct", other, match.start(), match.end())

    def _parse(self):
        tokens = list(self._tokens())
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise NetlistError(f"{self.path}: unexpected end of file")
            token = tokens[position]
            if expected is not None and token[1] != expected:
                raise NetlistError(f"{self.path}: expected '{expected}' at offset {token[2]}, found '{token[1]}'")
            position += 1
            return token

        def peek():
            return tokens[position][1] if position < len(tokens) else None

        def statement_end():
            while take()[1] != ";":
                pass

        def range_of():
            if peek() != "[":
                return None
            take("[")
            high = int(take()[1])
            take(":")
            low = int(take()[1])
            take("]")
            return (high, low)

        def bits_of(name, declared):
            if declared is None:
                return [name]
            high, low = declared
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]

        def expression():
            """A connection's bits, most significant first."""
            if peek() == "{":
                take("{")
                bits = []
                while True:
                    bits += expression()
                    separator = take()[1]
                    if separator == "}":
                        return bits
                    if separator != ",":
                        raise NetlistError(f"{self.path}: unexpected '{separator}' in a concatenation")
            kind, value, _, _ = take()
            if kind == "const":
                width, digits = value.split("'")
                base, digits = digits[0].lower(), digits[1:].replace("_", "")
                if base != "b" or len(digits) != int(width):
                    number = int(digits, {"d": 10, "h": 16, "o": 8, "b": 2}[base])
                    digits = format(number, f"0{int(width)}b")
                return [f"1'b{bit}" for bit in digits]
            if kind != "name":
                raise NetlistError(f"{self.path}: cannot read '{value}' as a net")
            if peek() == "[":
                take("[")
                index = take()[1]
                if peek() == ":":
                    raise NetlistError(f"{self.path}: part-select of {value} is not supported")
                take("]")
                return [f"{value}[{index}]"]
            return bits_of(value, self.ranges.get(value))

        take("module")
        self.module = take()[1]
        statement_end()
        while True:
            kind, word, start, _ = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                declared = range_of()
                while True:
                    name = take()[1]
                    self.ranges[name] = declared
                    if word != "wire":
                        for bit in bits_of(name, declared):
                            self.ports[bit] = word
                    if take()[1] == ";":
                        break
                continue
            if word == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths at offset {start}")
                self.assigns += list(zip(left, right))
                continue
            if kind != "name":
                raise NetlistError(f"{self.path}: unexpected '{word}' at offset {start}")
            if peek() == "#":
                raise NetlistError(f"{self.path}: parameterized instance of {word} is not supported")
            instance = Instance(word, take()[1])
            take("(")
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                open_at = tokens[position - 1][3]
                instance.pins[pin] = expression() if peek() != ")" else []
                close = take(")")
                instance.spans[pin] = (open_at, close[2])
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if instance.name in self.instances:
                raise NetlistError(f"{self.path}: instance {instance.name} appears twice")
            self.instances[instance.name] = instance

    # connectivity
    def connect(self, cells, sequential):
        """Driver and readers of every net; fails on a cell without a Liberty view."""
        self.cells = cells
        self.sequential = sequential
        self.driver = {}
        self.readers = {}
        missing = sorted({instance.master for instance in self.instances.values()} - set(cells))
        if missing:
            raise NetlistError(f"no Liberty view of {', '.join(missing)}")

        def drive(net, source):
            if net.startswith("1'b"):
                return
            if net in self.driver:
                raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {source}")
            self.driver[net] = source

        for port, direction in self.ports.items():
            if direction == "input":
                drive(port, ("port", port))
        for left, right in self.assigns:
            drive(left, ("assign", right))
            self.readers.setdefault(right, []).append(("assign", left))
        for instance in self.instances.values():
            pins = cells[instance.master]
            for pin, nets in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
                for net in nets:
                    if pins[pin] == "output":
                        drive(net, ("cell", instance.name, pin))
                    else:
                        self.readers.setdefault(net, []).append(("cell", instance.name, pin))

    def inputs_of(self, instance):
        pins = self.cells[instance.master]
        return [net for pin, nets in instance.pins.items() if pins[pin] == "input" for net in nets]

    def is_scan_flop(self, instance):
        return "SCD" in instance.pins and "SCE" in instance.pins

    def sources(self, net, stop_ports=(), limit=200):
        """What a net is computed from: scan flops, ports, constants and other state,
        looking through combinational cells."""
        found = set()
        stack = [net]
        seen = set()
        cells = 0
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                found.add(("const", net))
                continue
            source = self.driver.get(net)
            if source is None:
                found.add(("open", net))
                continue
            if source[0] == "port":
                if source[1] not in stop_ports:
                    found.add(source)
                continue
            if source[0] == "assign":
                stack.append(source[1])
                continue
            instance = self.instances[source[1]]
            if self.is_scan_flop(instance):
                found.add(("flop", instance.name, source[2]))
                continue
            if instance.master in self.sequential:
                found.add(("state", instance.name, source[2]))
                continue
            inputs = self.inputs_of(instance)
            if not inputs:
                found.add(("const", instance.master))
                continue
            cells += 1
            if cells > limit:
                found.add(("cone", net))
                break
            stack += inputs
        return found

    def clock_of(self, instance):
        """The clock port behind a flop's clock pin, through buffers, inverters and gates."""
        net = instance.pins["CLK"][0]
        for _ in range(1000):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            if source[0] == "assign":
                net = source[1]
                continue
            driver = self.instances[source[1]]
            if "CLK" in driver.pins and "GCLK" in self.cells[driver.master]:
                net = driver.pins["CLK"][0]
                continue
            inputs = self.inputs_of(driver)
            if len(inputs) != 1 or driver.master in self.sequential:
                return None
            net = inputs[0]
        return None


def scan_chains(netlist, chain_count, scan_in="scan_in", scan_out="scan_out", scan_mode="scan_mode"):
    """Follow each chain from its scan input to its scan output.

    Returns one entry a chain: the flops in shift order, whether it reached its scan
    output, and the faults met on the way. A link may pass through any combinational
    cells but must come from exactly one flop or scan input, besides scan_mode.
    """
    stop = (scan_mode,)
    follower = {}
    faults = []
    flops = [instance for instance in netlist.instances.values() if netlist.is_scan_flop(instance)]
    for flop in flops:
        scd = flop.pins["SCD"]
        sources = netlist.sources(scd[0], stop) if scd else {("open", f"{flop.name}/SCD")}
        if len(sources) != 1:
            faults.append(f"{flop.name}/SCD comes from {describe(sources)}")
            continue
        source = next(iter(sources))
        if source[0] == "flop":
            key = source[1]
        elif source[0] == "port" and source[1].startswith(scan_in + "["):
            key = source[1]
        else:
            faults.append(f"{flop.name}/SCD comes from {describe(sources)}")
            continue
        follower.setdefault(key, []).append(flop.name)

    ends = {}
    for index in range(chain_count):
        port = f"{scan_out}[{index}]"
        sources = netlist.sources(port, stop)
        flop_sources = [source for source in sources if source[0] == "flop"]
        if len(sources) == 1 and flop_sources:
            ends[flop_sources[0][1]] = index
        else:
            faults.append(f"{port} comes from {describe(sources)}")

    chains = []
    for index in range(chain_count):
        members = []
        problems = []
        key = f"{scan_in}[{index}]"
        visited = set()
        reached = False
        while True:
            next_flops = follower.get(key, [])
            if len(next_flops) != 1:
                what = "no flop" if not next_flops else f"{len(next_flops)} flops ({', '.join(next_flops[:3])})"
                problems.append(f"{key} feeds {what}")
                break
            key = next_flops[0]
            if key in visited:
                problems.append(f"loop at {key}")
                break
            visited.add(key)
            members.append(key)
            if ends.get(key) == index:
                reached = True
                break
            if key in ends:
                problems.append(f"{key} drives {scan_out}[{ends[key]}]")
                break
        chains.append({"members": members, "complete": reached, "problems": problems})

    placed = set()
    for chain in chains:
        placed.update(chain["members"])
    loose = [flop.name for flop in flops if flop.name not in placed]
    return chains, faults, loose


def describe(sources):
    if not sources:
        return "nothing"
    words = []
    for source in sorted(sources):
        if source[0] == "flop":
            words.append(f"flop {source[1]}")
        elif source[0] == "state":
            words.append(f"{source[1]}/{source[2]}")
        else:
            words.append(f"{source[0]} {source[1]}")
    return ", ".join(words[:4]) + (f" and {len(words) - 4} more" if len(words) > 4 else "")


def net_text(netlist, net):
    """A net as the netlist writes it, escaped where it must be."""
    if net.startswith("1'b"):
        return net
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", net)
    if match and netlist.ranges.get(match.group(1)):
        return net
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return "\\" + net + " "


def edit_pins(netlist, edits):
    """The netlist's text with some pins connected anew: (instance, pin, net) each."""
    text = netlist.text
    spans = []
    for instance_name, pin, net in edits:
        start, end = netlist.instances[instance_name].spans[pin]
        spans.append((start, end, net_text(netlist, net)))
    for start, end, new_text in sorted(spans, reverse=True):
        text = text[:start] + new_text + text[end:]
    return text
