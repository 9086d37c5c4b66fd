"""Reader for the flat structural Verilog that layout writes."""

import re
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


class Netlist:
    """Ports, cells and pin connections of one flat module."""

    def __init__(self, path):
        self.text = Path(path).read_text(errors="replace")
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        body = re.sub(r"//[^\n]*", "", self.text)
        for statement in body.split(";"):
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                width = int(high) - int(low) + 1 if high else 0
                self.ports[name] = (direction, width)
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in ("module", "assign", "wire"):
                continue
            cell, name, connections = instance.groups()
            name = name.strip()
            self.cells[name] = cell
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if not net:
                    continue
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
            self.pins[name] = pins
