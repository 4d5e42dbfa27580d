#!/usr/bin/env python3
"""Copy a gate-level netlist with one core-side flop of path A's receive FIFO reset by path A's reset."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_reset_domains  # noqa: E402
import gate_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = gate_netlist.Netlist(args.netlist)
    cells, sequential = gate_netlist.read_liberty(gate_netlist.kit_liberty(netlist))
    netlist.connect(cells, sequential)

    # a core-clocked flop of u_rx_a, and the reset net of path A's receive side
    victim = receive_reset = None
    for instance in sorted(netlist.instances.values(), key=lambda instance: instance.name):
        if instance.master not in sequential or "RESET_B" not in instance.pins:
            continue
        if not instance.name.startswith("u_rx_a."):
            continue
        kind, name = check_reset_domains.trace_reset(netlist, instance.pins["RESET_B"][0], "scan_mode")
        if kind != "flop":
            continue
        clock = netlist.clock_of(instance)
        if clock == "clk_core" and victim is None:
            victim = instance
        if clock == "clk_rx_a" and receive_reset is None:
            receive_reset = instance.pins["RESET_B"][0]
    if victim is None or receive_reset is None:
        sys.exit("no core-side flop of u_rx_a, or no path A reset net, in the netlist")

    text = gate_netlist.edit_pins(netlist, [(victim.name, "RESET_B", receive_reset)])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(f"// Made by tests/rdc/cross_reset.py from {args.netlist}: "
                     f"RESET_B of {victim.name} moved to {receive_reset}\n")
        stream.write(text)
    print(f"{args.out}: RESET_B of {victim.name} moved to {receive_reset}")


if __name__ == "__main__":
    main()
