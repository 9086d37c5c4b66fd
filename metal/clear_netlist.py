#!/usr/bin/env python3
"""Copy of a netlist in which a register reads as 0 wherever a condition holds."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from synth_netlist import OR, Netlist, conjunction, term  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clear", action="append", nargs=2, metavar=("REGISTER", "CONDITION"), required=True,
                        help="register, and the condition (terms joined by &) on the registers as they stand")
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())

    # Each cleared register drives a net of its own, and its loads take that
    # net ORed with the condition: the register reads 0 while it holds. The
    # conditions read the registers' own outputs.
    loads = {}
    for register, condition in args.clear:
        for cell in netlist.registers(register).values():
            own = netlist.new_net("register")
            loads[own] = netlist.pin(cell, "QN")
            netlist.reconnect(cell, "QN", own)
    for register, condition in args.clear:
        holds = conjunction(netlist, [term(netlist, {}, part) for part in condition.split("&")])
        for cell in netlist.registers(register).values():
            own = netlist.pin(cell, "QN")
            netlist.add(OR, {"A": own, "B": holds, "Y": loads[own]})
    header = f"// Written by metal/clear_netlist.py from {args.netlist}\n"
    Path(args.out).write_text(netlist.finish(header))
    print(f"{args.out}: {len(args.clear)} registers cleared under their conditions")


if __name__ == "__main__":
    main()
