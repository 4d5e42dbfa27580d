#!/usr/bin/env python3
"""Copy a gate-level netlist with the reset of the register behind one output tied off."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="out_valid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = gate_netlist.Netlist(args.netlist)
    cells, sequential = gate_netlist.read_liberty(gate_netlist.kit_liberty(netlist))
    netlist.connect(cells, sequential)

    # the one register that drives the port through buffers
    sources = netlist.sources(args.port, stop_ports=("scan_mode",))
    flops = [source[1] for source in sources if source[0] == "flop"]
    if len(flops) != 1 or len(sources) != 1:
        sys.exit(f"{args.port} comes from {gate_netlist.describe(sources)}, not from one register")
    register = netlist.instances[flops[0]]
    if "RESET_B" not in register.pins:
        sys.exit(f"{register.name} ({register.master}) has no reset pin")

    text = gate_netlist.edit_pins(netlist, [(register.name, "RESET_B", "1'b1")])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(f"// Made by tests/xprop/untie_reset.py from {args.netlist}: "
                     f"RESET_B of {register.name} tied high\n")
        stream.write(text)
    print(f"{args.out}: RESET_B of {register.name} ({register.master}), "
          f"which drives {args.port}, tied high")


if __name__ == "__main__":
    main()
