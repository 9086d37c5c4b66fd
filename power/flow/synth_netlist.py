#!/usr/bin/env python3
"""Writes the synthesis netlist of release 1.3: the 1.1 synthesis netlist
with the cones that read or load the moved registers taken from the
synthesis of the patched RTL, and the registers that the patch retires
removed with the logic that only they used."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "eco" / "flow"))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from logic_plan import Design, register_key  # noqa: E402
from synth_netlist import verilog_name  # noqa: E402


# Names of the new cells and nets. The 1.1 netlist already holds names
# with the prefix of its own ECO.
PREFIX = "power_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="1.1 synthesis netlist")
    parser.add_argument("--synthesis", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = Design(args.released)
    new = Design(args.synthesis)
    if PREFIX in old.netlist.text:
        sys.exit(f"error: {args.released} already holds names that begin with {PREFIX}")
    retired = {key for key in old.registers if key not in new.registers}
    added = {key for key in new.registers if key not in old.registers}
    added_nets = {net for key in added for pin, net in new.netlist.pins[new.registers[key]].items()
                  if pin in ("Q", "QN", "GCLK")}
    retired_nets = {net for key in retired for pin, net in old.netlist.pins[old.registers[key]].items()
                    if pin in ("Q", "QN", "GCLK")}

    # Endpoints that change: every endpoint of an added register, and every
    # endpoint that reads an added register in the new netlist or a retired
    # one in the released netlist.
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = set()
    for key, net in new_points.items():
        if key[0] in added or key not in old_points:
            changed.add(key)
        elif new.cone(net)[1] & added_nets:
            changed.add(key)
    for key, net in old_points.items():
        if key[0] not in retired and old.cone(net)[1] & retired_nets:
            if key not in new_points:
                sys.exit(f"error: endpoint {key} reads a retired register and has no counterpart")
            changed.add(key)
    gone = {key for key in old_points if key[0] in retired}

    # Boundary nets of the new cones, named as the released netlist names them
    def old_net(net):
        driver = new.netlist.drivers.get(net)
        if driver is None:
            if net.split("[")[0] not in old.netlist.ports:
                sys.exit(f"error: boundary net {net} is neither a port nor driven")
            return net
        inst, pin = driver
        key = register_key(inst)
        if key in old.registers:
            return old.netlist.pins[old.registers[key]][pin]
        if inst in old.netlist.cells and old.cell(inst).startswith("fakeram"):
            return old.netlist.pins[inst][pin]
        sys.exit(f"error: boundary net {net} comes from {inst}, which the released netlist lacks")

    new_cells = set()
    boundary = set()
    for key in changed:
        cells, edge = new.cone(new_points[key])
        new_cells |= cells
        boundary |= edge

    # Nets that the new cells drive take a prefix, since synthesis numbers
    # them afresh. Every other net is the released netlist's.
    added_names = {new.registers[key] for key in added}

    def net_ref(net):
        driver = new.netlist.drivers.get(net)
        if driver and (driver[0] in new_cells or driver[0] in added_names):
            return PREFIX + net.lstrip("\\").strip().replace("[", "_").replace("]", "_")
        return old_net(net)

    additions = []
    for name in sorted(new_cells) + sorted(new.registers[key] for key in added):
        pins = {pin: net_ref(net) for pin, net in new.netlist.pins[name].items()}
        plain = name.lstrip("\\").strip()
        is_register = register_key(name) in added
        additions.append((new.cell(name), name if is_register else PREFIX + plain.replace("[", "_").replace("]", "_"),
                          pins))

    # Released cells that only the changed and retired endpoints use
    users = {}
    for key, net in old_points.items():
        for cell in old.cone(net)[0]:
            users.setdefault(cell, set()).add(key)
    removed = {cell for cell, keys in users.items() if keys <= changed | gone}
    removed |= {old.registers[key] for key in retired}

    # Kept registers that the new netlist clocks from a new gate
    reconnect = {}
    for key in old.registers.keys() & new.registers.keys():
        clock = new.netlist.pins[new.registers[key]].get("CLK")
        driver = new.netlist.drivers.get(clock) if clock else None
        if driver and register_key(driver[0]) in added:
            reconnect.setdefault(old.registers[key], {})["CLK"] = net_ref(clock)
    for key in changed:
        register, pin = key
        if pin == "port":
            sys.exit(f"error: output {register} changes, which this netlist edit does not handle")
        if register in old.registers:
            reconnect.setdefault(old.registers[register], {})[pin] = net_ref(new_points[key])

    # Released statements stay as written but for removed cells and
    # reconnected pins.
    text = Path(args.released).read_text()
    body_start = text.index("\n  wire ")
    instances_start = re.search(r"^  [A-Za-z]\S* (\\\S+ |\S+) \(\n", text[body_start:], re.M).start() + body_start
    declarations = text[:instances_start]
    declarations = re.sub(r"^// Generated by .*\n(// .*\n)*", "", declarations)
    statements = re.findall(r"^  \S+ (?:\\\S+ |\S+) \(.*?\n  \);\n", text[instances_start:], re.S | re.M)
    kept = []
    found = 0
    for statement in statements:
        name = re.match(r"^  \S+ (\\\S+ |\S+) \(", statement).group(1).strip()
        if name in removed:
            found += 1
            continue
        for pin, net in reconnect.get(name, {}).items():
            statement, count = re.subn(r"\.%s\((?:\\\S+ |[^()\s]*)\)" % re.escape(pin),
                                       lambda _: f".{pin}({verilog_name(net)})", statement)
            if count != 1:
                sys.exit(f"error: pin {pin} of {name} is not connected once")
        kept.append(statement)
    if found != len(removed):
        sys.exit(f"error: {len(removed) - found} removed cells were not found as statements")

    known = set(re.findall(r"^  wire (?:\[\d+:\d+\] )?(\\\S+|\S+?) ?;", declarations, re.M))
    new_wires = set()
    written = []
    for master, name, pins in additions:
        for net in pins.values():
            if net.split("[")[0] not in old.netlist.ports and net.strip() not in known:
                new_wires.add(net.strip())
        body = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        written.append(f"  {master} {verilog_name(name)} (\n{body}\n  );\n")

    lines = ["// Generated by power/flow/synth_netlist.py from the 1.1 synthesis netlist and the\n",
             "// synthesis of the 1.3 RTL; do not edit.\n", declarations]
    lines += [f"  wire {verilog_name(net)};\n" for net in sorted(new_wires)]
    lines += kept + written + ["endmodule\n"]
    Path(args.out).write_text("".join(lines))
    clocks = sum("CLK" in pins for pins in reconnect.values())
    print(f"{args.out}: {len(kept) + len(written)} cells; registers retired {len(retired)}, added {len(added)}; "
          f"endpoints changed {len(changed)}; cells removed {len(removed)}, added {len(written)}; "
          f"registers moved to a new clock gate {clocks}")


if __name__ == "__main__":
    main()
