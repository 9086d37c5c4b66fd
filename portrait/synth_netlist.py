#!/usr/bin/env python3
"""Add the function of a metal-only change list to a synthesis netlist."""

import argparse
import re
import sys
from pathlib import Path

INVERTER = "INVx1_ASAP7_75t_R"
AND = "AND2x2_ASAP7_75t_R"
OR = "OR2x2_ASAP7_75t_R"
SELECT = "AO22x1_ASAP7_75t_R"
REGISTER = "DFFHQNx1_ASAP7_75t_R"


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = []
        self.wires = []
        self.count = 0

    def statement(self, name):
        """Start and end of the instance statement of a cell."""
        match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", self.text, re.M)
        if not match:
            return None
        return match.start(), self.text.index(");", match.end()) + 2

    def registers(self, name):
        """Cells of a register or of each bit of a register bus, by bit."""
        found = {}
        pattern = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+\\?(" + re.escape(name) + r")(\[(\d+)\])?\$\S*\s*\(", re.M)
        for match in pattern.finditer(self.text):
            bit = int(match.group(4)) if match.group(4) is not None else None
            cell = match.group(0).split()[1]
            if bit in found:
                sys.exit(f"error: register {name} bit {bit} is in two cells")
            found[bit] = cell
        if not found:
            sys.exit(f"error: no register {name} in the netlist")
        return found

    def pin(self, cell, pin):
        start, end = self.statement(cell)
        match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", self.text[start:end])
        if not match:
            sys.exit(f"error: {cell} has no pin {pin}")
        return match.group(1).strip()

    def input_bit(self, name):
        """Whether a name is an input port or a bit of an input bus."""
        match = re.fullmatch(r"(\w+)(\[(\d+)\])?", name)
        if not match:
            return False
        header = self.text[:self.text.index("endmodule")]
        declared = re.search(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?" + re.escape(match.group(1)) + r"\s*;", header, re.M)
        if not declared:
            return False
        if match.group(3) is None:
            return declared.group(1) is None
        if declared.group(1) is None:
            return False
        low, high = sorted((int(declared.group(2)), int(declared.group(3))))
        return low <= int(match.group(3)) <= high

    def has_cell(self, name):
        return self.statement(name) is not None or any(f" {name} (" in line for line in self.cells)

    def drivers(self, net):
        """Cell and pin of each output on a net."""
        found = []
        for match in re.finditer(r"\.(Y|Q|QN)\(" + re.escape(net) + r"\)", self.text):
            start = self.text.rindex(";", 0, match.start()) + 1
            found.append((self.text[start:match.start()].split()[1], match.group(1)))
        return found

    def reconnect(self, cell, pin, net):
        start, end = self.statement(cell)
        wire = f"{net} " if net.startswith("\\") else net
        body, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", lambda match: f".{pin}({wire})",
                              self.text[start:end])
        if count != 1:
            sys.exit(f"error: {cell} has no pin {pin}")
        self.text = self.text[:start] + body + self.text[end:]

    def new_net(self, stem):
        self.count += 1
        name = f"metal_{stem}_{self.count}"
        self.wires.append(name)
        return name

    def add(self, master, pins):
        name = self.new_net("cell")
        self.wires.remove(name)
        # An escaped name ends at white space.
        connections = ", ".join(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
                                for pin, net in pins.items())
        self.cells.append(f"  {master} {name} ({connections});")

    def invert(self, net):
        out = self.new_net("inverted")
        self.add(INVERTER, {"A": net, "Y": out})
        return out

    def finish(self, header):
        # New wires go ahead of every use, right after the module header.
        start = self.text.index(");", self.text.index("module ")) + 2
        end = self.text.rindex("endmodule")
        wires = "".join(f"  wire {name};\n" for name in self.wires)
        cells = "".join(line + "\n" for line in self.cells)
        return header + self.text[:start] + "\n" + wires + self.text[start:end] + cells + self.text[end:]


def register_bits(netlist, name):
    """The QN net of each bit of a register, by bit."""
    return {bit: netlist.pin(cell, "QN") for bit, cell in netlist.registers(name).items()}


def term(netlist, signals, text):
    """Net that is 1 when the term holds."""
    text = text.strip()
    if text in signals:
        return signals[text]
    compare = re.fullmatch(r"(\S+)\s*==\s*(\d+)", text)
    if compare:
        name, value = compare.group(1), int(compare.group(2))
        bits = register_bits(netlist, name)
        if None in bits or value >> len(bits):
            sys.exit(f"error: {text} does not fit register {name}")
        literals = [netlist.invert(bits[bit]) if value >> bit & 1 else bits[bit] for bit in sorted(bits)]
        return conjunction(netlist, literals)
    negated = text.startswith("!")
    bits = register_bits(netlist, text.lstrip("!"))
    if list(bits) != [None]:
        sys.exit(f"error: {text} is not a single-bit register")
    return bits[None] if negated else netlist.invert(bits[None])


def conjunction(netlist, nets):
    while len(nets) > 1:
        out = netlist.new_net("and")
        netlist.add(AND, {"A": nets[0], "B": nets[1], "Y": out})
        nets = nets[2:] + [out]
    return nets[0]


class Middle:
    """A word-level netlist of a synthesis stage, whose registers are named by assigns to q$NAME."""

    def __init__(self, text):
        self.text = text
        self.wires = []
        self.assigns = []
        self.count = 0
        self.names = dict(re.findall(r"^\s*assign \\q\$(\S+)\s+= (.+?);$", text, re.M))

    def bit(self, name):
        if name not in self.names:
            sys.exit(f"error: no register {name} in a stage netlist")
        return self.names[name]

    def bits(self, name):
        """The Q wire of each bit of a register or bus, by bit."""
        found = {}
        for key, wire in self.names.items():
            match = re.fullmatch(re.escape(name) + r"(\[(\d+)\])?", key)
            if match:
                found[int(match.group(2)) if match.group(2) else None] = wire
        if not found:
            sys.exit(f"error: no register {name} in a stage netlist")
        return found

    def new_net(self, stem, expression):
        self.count += 1
        name = f"metal_{stem}_{self.count}"
        self.wires.append(name)
        self.assigns.append(f"  assign {name} = {expression};")
        return name

    def term(self, signals, text):
        text = text.strip()
        if text in signals:
            return signals[text]
        compare = re.fullmatch(r"(\S+)\s*==\s*(\d+)", text)
        if compare:
            bits = self.bits(compare.group(1))
            value = int(compare.group(2))
            return " & ".join(f"{'' if value >> bit & 1 else '~'}{bits[bit]} " for bit in sorted(bits))
        negated = text.startswith("!")
        wire = self.bit(text.lstrip("!"))
        return f"~{wire} " if negated else f"{wire} "

    def load(self, target, source, select):
        targets, sources = self.bits(target), self.bits(source)
        for bit, wire in sorted(targets.items()):
            pattern = re.compile(r"(\\\$dff\s+#\([^;]*?\.D\()([^;]*?)(\),\.Q\(" + re.escape(wire.strip()) + r"\s*\)\);)")
            matches = pattern.findall(self.text)
            if len(matches) != 1:
                sys.exit(f"error: {target} bit {bit} has {len(matches)} plain flip-flops in a stage netlist")
            head, old, tail = matches[0]
            new = self.new_net("load", f"{select} ? {sources[bit]} : {old}")
            self.text = self.text.replace(head + old + tail, head + new + tail, 1)

    def set(self, ports, select):
        buses = {}
        for port in ports:
            name, bit = re.fullmatch(r"(\w+)\[(\d+)\]", port).groups()
            buses[name] = buses.get(name, 0) | 1 << int(bit)
        for name, mask in buses.items():
            match = re.search(r"^\s*assign " + re.escape(name) + r" = (.+?);$", self.text, re.M)
            width = re.search(r"^\s*output \[(\d+):0\] " + re.escape(name) + ";", self.text, re.M)
            if not match or not width:
                sys.exit(f"error: no assign of port {name} in a stage netlist")
            size = int(width.group(1)) + 1
            old = self.new_net("port", match.group(1))
            self.wires[-1] = f"[{size - 1}:0] {old}"
            self.text = self.text.replace(match.group(0), "", 1)
            self.assigns.append(f"  assign {name} = {old} | ({{{size}{{{select}}}}} & {size}'h{mask:x});")

    def finish(self, header):
        start = self.text.index(");", self.text.index("module ")) + 2
        end = self.text.rindex("endmodule")
        wires = "".join(f"  wire {name};\n" for name in self.wires)
        assigns = "".join(line + "\n" for line in self.assigns)
        return header + self.text[:start] + "\n" + wires + self.text[start:end] + assigns + self.text[end:]


def edit_stage(path, changes, out):
    """Apply the change list's function to one stage netlist of the synthesis."""
    middle = Middle(Path(path).read_text())
    signals = {}
    for line in Path(changes).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("gate", "move"):
            continue
        if words[0] == "signal":
            terms = [f"({middle.term(signals, part)})" for part in " ".join(words[2:]).split("&")]
            signals[words[1]] = middle.new_net("signal", " & ".join(terms))
        elif words[0] == "load":
            middle.load(words[1], words[3], signals[words[5]])
        elif words[0] == "set":
            middle.set(words[1:-2], signals[words[-1]])
        elif words[0] == "register":
            sys.exit(f"error: {changes}: register lines are not carried into the stage netlists of --hints")
    Path(out).write_text(middle.finish(f"// Written by portrait/synth_netlist.py from {path} and {changes}\n"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesis netlist of the released layout")
    parser.add_argument("--changes", required=True, help="change list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hints", help="folder of the synthesis's stage netlists, whose named middle stages "
                                        "take the change too, in the folder of --out")
    args = parser.parse_args()
    if args.hints:
        hints = Path(args.hints)
        folder = Path(args.out).parent / "hints"
        folder.mkdir(parents=True, exist_ok=True)
        guide = (hints / "hints.lec").read_text()
        (folder / "hints.lec").write_text(guide)
        stages = re.findall(r"^middle \S+ (\S+) ", guide, re.M)
        if not stages:
            sys.exit(f"error: {hints / 'hints.lec'} names no middle stage")
        for stage in stages:
            edit_stage(hints / stage, args.changes, folder / stage)
            print(f"{folder / stage}: stage netlist with the change")

    netlist = Netlist(Path(args.netlist).read_text())
    lines = Path(args.changes).read_text().splitlines()
    spares = {}
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "gate":
            spares.setdefault(words[1], []).append(words[2])
    signals = {}
    edits = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("gate", "move"):
            continue
        if words[0] == "signal" and len(words) >= 3:
            signals[words[1]] = conjunction(netlist, [term(netlist, signals, part)
                                                      for part in " ".join(words[2:]).split("&")])
        elif words[0] == "load" and len(words) == 6 and words[2] == "from" and words[4] == "when":
            select = signals[words[5]]
            keep = netlist.invert(select)
            targets = netlist.registers(words[1])
            sources = register_bits(netlist, words[3])
            if set(targets) != set(sources):
                sys.exit(f"line {number}: {words[1]} and {words[3]} differ in width")
            for bit, cell in sorted(targets.items()):
                old = netlist.pin(cell, "D")
                new = netlist.new_net("load")
                netlist.add(SELECT, {"A1": select, "A2": netlist.invert(sources[bit]), "B1": keep, "B2": old, "Y": new})
                netlist.reconnect(cell, "D", new)
                edits += 1
        elif words[0] == "set" and len(words) >= 4 and words[-2] == "when":
            select = signals[words[-1]]
            for port in words[1:-2]:
                drivers = netlist.drivers(port)
                if len(drivers) != 1:
                    sys.exit(f"line {number}: port {port} has {len(drivers)} drivers")
                cell, pin = drivers[0]
                old = netlist.new_net("port")
                netlist.reconnect(cell, pin, old)
                netlist.add(OR, {"A": old, "B": select, "Y": port})
                edits += 1
        elif (words[0] == "register" and len(words) == 8 and words[2] == "clock" and words[4] == "from"
              and words[6] == "when"):
            name, clock, source, select = words[1], words[3], words[5], signals[words[7]]
            # The proof pairs registers by name and leaves out one that has no
            # partner and that nothing reads, so the new flop takes the name
            # of the spare that holds it in the layout.
            cells = spares.get(name, [])
            if len(cells) != 1 or not re.fullmatch(r"spare_c\d+_\d+_sdfh_\d+", cells[0]):
                sys.exit(f"line {number}: register {name} needs one gate line of that name on a spare flop")
            cell = cells[0]
            if netlist.has_cell(cell):
                sys.exit(f"line {number}: {cell} is already in the netlist")
            if not netlist.input_bit(clock):
                sys.exit(f"line {number}: clock {clock} is not an input port")
            if netlist.input_bit(source):
                data = source
            else:
                bits = register_bits(netlist, source)
                if list(bits) != [None]:
                    sys.exit(f"line {number}: {source} is neither an input port nor a single-bit register")
                data = netlist.invert(bits[None])
            state_n = netlist.new_net("register")
            new = netlist.new_net("load")
            netlist.add(SELECT, {"A1": select, "A2": data, "B1": netlist.invert(select),
                                 "B2": netlist.invert(state_n), "Y": new})
            netlist.cells.append(f"  {REGISTER} {cell} (.CLK({clock}), .D({new}), .QN({state_n}));")
            edits += 1
        else:
            sys.exit(f"line {number}: cannot read '{line}'")
    if not edits:
        sys.exit("error: the change list changes no register or port")

    header = f"// Written by portrait/synth_netlist.py from {args.netlist} and {args.changes}\n"
    Path(args.out).write_text(netlist.finish(header))
    print(f"{args.out}: {edits} registers and ports changed, {len(netlist.cells)} cells added")


if __name__ == "__main__":
    main()
