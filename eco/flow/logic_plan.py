#!/usr/bin/env python3
"""Plan of the logic ECO: the endpoints whose fan-in changes between the
released layout and the new synthesis, and the cells that carry them."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import Netlist  # noqa: E402

# Cell kinds that bound a fan-in cone
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# Pins that end a cone on the capturing side
ENDPOINT_PINS = {"D", "ENA"}


def database_name(name):
    """A Verilog name as the layout database spells it."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def register_key(name):
    """A register's name without synthesis's cell-kind suffix."""
    return SUFFIX.sub("", name.lstrip("\\").strip())


class Design:
    """A netlist with its loads and the cone of every endpoint."""

    def __init__(self, path):
        self.netlist = Netlist(path)
        self.loads = {}
        for name, pins in self.netlist.pins.items():
            for pin, net in pins.items():
                if pin not in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") and not pin.startswith("rd_out"):
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, cell in self.netlist.cells.items():
            if SEQUENTIAL.match(cell) and not cell.startswith("fakeram"):
                self.registers[register_key(name)] = name

    def cell(self, name):
        return self.netlist.cells[name]

    def cone(self, net):
        """Combinational cells and boundary nets behind a net."""
        cells = set()
        boundary = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if driver is None:
                boundary.add(current)
                continue
            inst, _ = driver
            cell = self.cell(inst)
            if SEQUENTIAL.match(cell):
                boundary.add(current)
                continue
            cells.add(inst)
            for pin, input_net in self.netlist.pins[inst].items():
                if pin in ("Y", "CON", "SN", "H", "L"):
                    continue
                stack.append(input_net)
        return cells, boundary

    def endpoints(self):
        """Every capturing pin and output port, with the net that it reads."""
        points = {}
        for name, cell in self.netlist.cells.items():
            if cell.startswith("fakeram"):
                for pin, net in self.netlist.pins[name].items():
                    if pin != "clk" and not pin.startswith("rd_out"):
                        points[(name.lstrip("\\").strip(), pin)] = net
                continue
            if not SEQUENTIAL.match(cell):
                continue
            for pin in ENDPOINT_PINS:
                if pin in self.netlist.pins[name]:
                    points[(register_key(name), pin)] = self.netlist.pins[name][pin]
        for port, (direction, width) in self.netlist.ports.items():
            if direction != "output":
                continue
            bits = [port] if width == 0 else [f"{port}[{bit}]" for bit in range(width)]
            for bit in bits:
                points[(bit, "port")] = bit
        return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--synthesis", required=True, help="netlist of the new synthesis")
    parser.add_argument("--inputs", required=True, help="input ports whose readers move, comma separated")
    parser.add_argument("--unit", required=True, help="instance prefix of the new unit")
    parser.add_argument("--out", required=True, help="plan in JSON")
    parser.add_argument("--tcl", required=True, help="the same plan as Tcl lists for the layout step")
    args = parser.parse_args()

    old = Design(args.layout)
    new = Design(args.synthesis)
    moved_inputs = {port for port in args.inputs.split(",")}

    def is_moved_input(net):
        return net.split("[")[0] in moved_inputs

    # Endpoints that change: those that read a moved input in the layout,
    # those that read the new unit or a moved input in the new netlist, and
    # those that the layout lacks.
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = set()
    for key, net in old_points.items():
        _, boundary = old.cone(net)
        if any(is_moved_input(b) for b in boundary):
            changed.add(key)
    for key, net in new_points.items():
        register = key[0]
        if key not in old_points:
            changed.add(key)
            continue
        _, boundary = new.cone(net)
        for b in boundary:
            driver = new.netlist.drivers.get(b)
            if is_moved_input(b) or (driver and register_key(driver[0]).startswith(args.unit + ".")):
                changed.add(key)
                break
    for key in changed:
        if key not in new_points:
            sys.exit(f"error: endpoint {key} of the layout has no counterpart in the new netlist")

    # Cells of the new cones
    new_cells = set()
    new_boundary = set()
    for key in sorted(changed):
        cells, boundary = new.cone(new_points[key])
        new_cells |= cells
        new_boundary |= boundary

    # Registers and gates that only the new netlist has
    new_registers = sorted(name for key, name in new.registers.items() if key not in old.registers)

    # Boundary nets of the new cones, in the layout's names
    def layout_net(net):
        driver = new.netlist.drivers.get(net)
        if driver is None:
            if net not in old.netlist.ports and net.split("[")[0] not in old.netlist.ports:
                raise ValueError(f"boundary net {net} is neither a port nor driven")
            # An input port buffered in the layout is read behind its buffer.
            loads = old.loads.get(net, [])
            if len(loads) == 1 and old.cell(loads[0][0]).startswith("BUF"):
                return "old", old.netlist.pins[loads[0][0]]["Y"]
            return "old", net
        inst, pin = driver
        key = register_key(inst)
        if key in old.registers:
            old_inst = old.registers[key]
            old_pin = pin if pin in old.netlist.pins[old_inst] else None
            if old_pin is None:
                raise ValueError(f"register {key} has no pin {pin} in the layout")
            return "old", old.netlist.pins[old_inst][old_pin]
        if inst in old.netlist.cells and old.cell(inst).startswith("fakeram"):
            return "old", old.netlist.pins[inst][pin]
        return "new", "eco_" + net.lstrip("\\").strip().replace("[", "_").replace("]", "_")

    boundary_map = {}
    for net in sorted(new_boundary):
        boundary_map[net] = layout_net(net)

    # Cells to add: the new cones and the new registers, with their nets
    # Cells and nets from the new netlist get a prefix, since synthesis
    # numbers them afresh and the layout already holds such names.
    def net_ref(net):
        if net in boundary_map:
            return list(boundary_map[net])
        return ["new", "eco_" + net.lstrip("\\").strip().replace("[", "_").replace("]", "_")]

    adds = []
    new_register_set = set(new_registers)
    for name in sorted(new_cells) + new_registers:
        pins = {}
        for pin, net in new.netlist.pins[name].items():
            driver = new.netlist.drivers.get(net)
            if name in new_register_set and pin == "CLK" and (driver is None or driver[0] not in new_register_set):
                # The layout's clock step finds a leaf; a netlist takes the
                # driving gate's net as it stands.
                old_gate = old.registers.get(register_key(driver[0])) if driver else None
                pins[pin] = ["clock", old.netlist.pins[old_gate][driver[1]] if old_gate else ""]
            elif name in new_register_set and pin == "SE":
                pins[pin] = ["scan", net]
            else:
                pins[pin] = net_ref(net)
        plain = name.lstrip("\\").strip()
        adds.append({"name": name if name in new_register_set else "eco_" + plain.replace("[", "_").replace("]", "_"),
                     "master": new.cell(name),
                     "pins": pins, "register": name in new_registers})

    # Endpoint pins of kept registers and ports take the new cones' nets
    reconnects = []
    for key in sorted(changed):
        register, pin = key
        net = new_points[key]
        if pin == "port":
            reconnects.append({"port": register, "net": net_ref(net)})
        elif register in old.registers:
            reconnects.append({"inst": old.registers[register].lstrip("\\").strip(), "pin": pin,
                               "net": net_ref(net)})

    # Cells of the layout that only the changed cones use
    old_used = {}
    for key, net in old_points.items():
        cells, _ = old.cone(net)
        for cell in cells:
            old_used.setdefault(cell, set()).add(key)
    # Scan wiring also reads register outputs, so cells on a chain's path stay.
    on_chains = set()
    for name, pins in old.netlist.pins.items():
        if "SI" in pins:
            cells, _ = old.cone(pins["SI"])
            on_chains |= cells
    # Port buffers stay as they were placed, at their pins.
    port_buffers = {cell for cell, pins in old.netlist.pins.items()
                    if any(net in old.netlist.ports or net.split("[")[0] in old.netlist.ports
                           for pin, net in pins.items() if pin == "A") and old.cell(cell).startswith("BUF")}
    removes = sorted(cell.lstrip("\\").strip() for cell, users in old_used.items()
                     if users <= changed and cell not in on_chains and cell not in port_buffers)

    plan = {
        "changed_endpoints": [list(key) for key in sorted(changed)],
        "new_registers": [name.lstrip("\\").strip() for name in new_registers],
        "add": adds,
        "reconnect": reconnects,
        "remove": removes,
    }
    Path(args.out).write_text(json.dumps(plan, indent=1))

    # Tcl: one list a kind, names braced as they stand in the database
    def brace(text):
        return "{" + database_name(text) + "}"
    lines = ["# Written by eco/flow/logic_plan.py from the released layout and the new synthesis"]
    lines.append("set plan_remove {")
    lines += ["    " + brace(name) for name in removes]
    lines.append("}")
    lines.append("set plan_add {")
    for add in adds:
        pins = " ".join(f"{pin} {brace(kind)} {brace(net)}" for pin, (kind, net) in sorted(add["pins"].items()))
        lines.append(f"    {{{brace(add['name'])} {add['master']} {int(add['register'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set plan_reconnect {")
    for item in reconnects:
        kind, net = item["net"]
        if "port" in item:
            lines.append(f"    {{port {brace(item['port'])} {brace(kind)} {brace(net)}}}")
        else:
            lines.append(f"    {{{brace(item['inst'])} {item['pin']} {brace(kind)} {brace(net)}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    kinds = {}
    for add in adds:
        kinds[add["master"]] = kinds.get(add["master"], 0) + 1
    print(f"changed endpoints {len(changed)}, new registers {len(new_registers)}, "
          f"cells added {len(adds)}, cells removed {len(removes)}, pins reconnected {len(reconnects)}")


if __name__ == "__main__":
    main()
