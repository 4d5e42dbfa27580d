#!/usr/bin/env python3
"""Copy a gate-level netlist with one link of one scan chain broken."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("swap", "cut"), default="swap",
                        help="swap: two neighbours exchange their scan inputs, so the first loops on "
                             "itself and the chain is one flop short; cut: one scan input is tied low")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = gate_netlist.Netlist(args.netlist)
    cells, sequential = gate_netlist.read_liberty(gate_netlist.kit_liberty(netlist))
    netlist.connect(cells, sequential)
    chains, _, _ = gate_netlist.scan_chains(netlist, args.chains)
    chain = chains[args.chain]
    if not chain["complete"]:
        sys.exit(f"chain {args.chain} is broken already: {'; '.join(chain['problems'])}")

    # a link in the middle of the chain
    members = chain["members"]
    position = len(members) // 2
    first = netlist.instances[members[position]]
    second = netlist.instances[members[position + 1]]
    if args.mode == "swap":
        edits = [(first.name, "SCD", second.pins["SCD"][0]), (second.name, "SCD", first.pins["SCD"][0])]
        what = f"SCD of {first.name} and {second.name} (flops {position} and {position + 1}) swapped"
    else:
        edits = [(first.name, "SCD", "1'b0")]
        what = f"SCD of {first.name} (flop {position}) tied low"

    text = gate_netlist.edit_pins(netlist, edits)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(f"// Made by tests/scan/break_chain.py from {args.netlist}: chain {args.chain}, {what}\n")
        stream.write(text)
    print(f"{args.out}: chain {args.chain} of {len(members)} flops, {what}")


if __name__ == "__main__":
    main()
