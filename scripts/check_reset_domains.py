#!/usr/bin/env python3
"""Every flop's asynchronous reset comes from the reset synchronizer of its own clock."""

import argparse
import sys

import gate_netlist

RESET_PINS = ("RESET_B", "SET_B")


def trace_reset(netlist, net, scan_mode):
    """Follow a reset net back to its source in functional mode.

    Buffers and inverters are passed, and a reset bypass mux is read with scan_mode at 0.
    Returns (kind, name): const, port, flop, or logic for anything else."""
    for _ in range(1000):
        if net.startswith("1'b"):
            return ("const", net)
        source = netlist.driver.get(net)
        if source is None:
            return ("logic", f"undriven net {net}")
        if source[0] == "port":
            return ("port", source[1])
        if source[0] == "assign":
            net = source[1]
            continue
        instance = netlist.instances[source[1]]
        if instance.master in netlist.sequential:
            return ("flop", instance.name)
        inputs = netlist.inputs_of(instance)
        if not inputs:
            return ("const", instance.master)
        if len(inputs) == 1:
            net = inputs[0]
            continue
        if instance.master.startswith("sg13g2_mux2") and is_scan_mode(netlist, instance.pins["S"][0], scan_mode):
            net = instance.pins["A0"][0]
            continue
        return ("logic", f"{instance.name} ({instance.master})")
    return ("logic", f"no end behind {net}")


def is_scan_mode(netlist, net, scan_mode):
    sources = netlist.sources(net)
    return sources == {("port", scan_mode)}


def check(netlist, scan_mode="scan_mode"):
    faults = []
    counts = {}
    flops = [instance for instance in netlist.instances.values()
             if instance.master in netlist.sequential and "CLK" in instance.pins
             and any(pin in instance.pins for pin in RESET_PINS)]
    if not flops:
        faults.append("no flop with an asynchronous reset pin: nothing was checked")

    # pass 1: where each flop's reset comes from
    origin = {}
    for flop in flops:
        pin = next(pin for pin in RESET_PINS if pin in flop.pins)
        nets = flop.pins[pin]
        origin[flop.name] = trace_reset(netlist, nets[0], scan_mode) if nets else ("logic", "open pin")

    # the synchronizers: flops that reset others, and the flop feeding each of them, also
    # through a hold buffer or delay cell that the layout put between the two stages
    synchronizer_stages = set()
    for kind, name in origin.values():
        if kind == "flop" and name not in synchronizer_stages:
            synchronizer_stages.add(name)
            data = netlist.instances[name].pins.get("D", [])
            source = netlist.driver.get(data[0]) if data else None
            for _ in range(16):
                if not source or source[0] != "cell":
                    break
                instance = netlist.instances[source[1]]
                if instance.master in netlist.sequential:
                    synchronizer_stages.add(source[1])
                    break
                inputs = netlist.inputs_of(instance)
                if len(inputs) != 1:
                    break
                source = netlist.driver.get(inputs[0])

    # pass 2: each reset against its flop's clock
    for flop in flops:
        kind, name = origin[flop.name]
        clock = netlist.clock_of(flop)
        if clock is None:
            faults.append(f"{flop.name}: no clock port found behind its clock pin")
            continue
        if kind == "const":
            counts["no reset"] = counts.get("no reset", 0) + 1
            continue
        if kind == "port":
            if flop.name in synchronizer_stages:
                counts["synchronizer stages"] = counts.get("synchronizer stages", 0) + 1
            else:
                faults.append(f"{flop.name} ({clock}) is reset straight from port {name}")
            continue
        if kind == "flop":
            source_clock = netlist.clock_of(netlist.instances[name])
            if source_clock != clock:
                faults.append(f"{flop.name} ({clock}) is reset from {name} ({source_clock})")
            else:
                key = f"reset by {name} ({clock})"
                counts[key] = counts.get(key, 0) + 1
            continue
        faults.append(f"{flop.name} ({clock}) is reset through {name}")
    return counts, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--scan-mode", default="scan_mode")
    args = parser.parse_args()

    try:
        netlist = gate_netlist.Netlist(args.netlist)
        cells, sequential = gate_netlist.read_liberty(gate_netlist.kit_liberty(netlist))
        netlist.connect(cells, sequential)
    except gate_netlist.NetlistError as error:
        print(f"FAIL: {error}")
        return 2

    counts, faults = check(netlist, args.scan_mode)
    for key in sorted(counts):
        print(f"{counts[key]:7d} flops {key}")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT ... and {len(faults) - 40} more")
    if faults:
        print(f"FAIL: {len(faults)} flops with a reset from another domain or through logic")
        return 1
    print("PASS: every reset comes from its own domain's synchronizer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
