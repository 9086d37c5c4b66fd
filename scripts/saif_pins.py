#!/usr/bin/env python3
"""Move the net activity of a gate-level SAIF onto the pins of every cell on each net."""

import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist

RECORD = re.compile(r"^\((\S+)\s+(\(T0 .*\))\)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="SAIF whose block instance holds the netlist's nets")
    parser.add_argument("--scope", required=True, help="instance path of the block, such as teesta_fpf_tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Header and the block's nets
    # Records inside the macro models are dropped, since the block's nets give the macro pins too.
    header = []
    nets = {}
    stack = []
    scope = args.scope.split("/")
    with open(args.saif, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if text == "(SAIFILE":
                continue
            if text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif not stack:
                header.append(text)
            else:
                record = RECORD.match(text)
                if record and [name for name in stack if name is not None] == scope:
                    nets[unescape(record.group(1))] = record.group(2)
    if not nets:
        sys.exit(f"error: no nets under {args.scope} in {args.saif}")

    netlist = Netlist(args.netlist)
    written = 0
    missing = set()
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for name in scope:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for net, record in nets.items():
            if net.split("[")[0] in netlist.ports:
                out.write(f"({escape(net)} {record})\n")
        out.write(")\n")
        for instance, pins in netlist.pins.items():
            lines = []
            for pin, net in pins.items():
                record = nets.get(unescape(net))
                if record is None:
                    missing.add(net)
                    continue
                lines.append(f"({escape(pin)} {record})")
            if lines:
                out.write(f"(INSTANCE {escape(unescape(instance))}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
                written += len(lines)
        out.write(")\n" * (len(scope) + 1))
    print(f"{len(nets)} nets, {written} pins written, {len(missing)} nets without activity")


if __name__ == "__main__":
    main()
