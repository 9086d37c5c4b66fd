#!/usr/bin/env python3
"""Move the registers behind the kit's clock gates onto the root clock with an enable."""
import re
import sys

GATE = "\\ICGx2_ASAP7_75t_R"


def read_cells(lines):
    cells = []
    number = 0
    while number < len(lines):
        match = re.match(r"  cell (\S+) (\S+)$", lines[number])
        if match:
            end = lines.index("  end", number)
            ports = {}
            for line in lines[number + 1:end]:
                port = re.match(r"    connect (\S+) (.*)$", line)
                if port:
                    ports[port.group(1)] = port.group(2)
            cells.append({"type": match.group(1), "name": match.group(2), "start": number, "end": end,
                          "ports": ports})
            number = end
        number += 1
    return cells


def main(source, target):
    lines = open(source).read().split("\n")
    cells = read_cells(lines)
    gates = {cell["ports"]["\\GCLK"]: cell for cell in cells if cell["type"] == GATE}
    if not gates:
        sys.exit("clock_enables: no clock gate found")

    # A gate latches its enable while the clock is low, so a register behind
    # it takes D at exactly those edges whose cycle has the enable high.
    for gate in gates.values():
        if gate["ports"].get("\\SE") != "1'0":
            sys.exit(f"clock_enables: {gate['name']} has a test enable that is not 0")
        if gate["ports"]["\\CLK"] in gates:
            sys.exit(f"clock_enables: {gate['name']} is behind another gate")

    replaced = {}
    for cell in cells:
        if cell["type"] == GATE:
            replaced[cell["start"]] = []
            continue
        gated = [port for port, signal in cell["ports"].items() if signal in gates]
        if not gated:
            continue
        if cell["type"] != "$dff" or gated != ["\\CLK"]:
            sys.exit(f"clock_enables: {cell['type']} {cell['name']} takes a gated clock on {', '.join(gated)}")
        gate = gates[cell["ports"]["\\CLK"]]
        body = [f"  cell $dffe {cell['name']}", "    parameter \\EN_POLARITY 1'1"]
        for line in lines[cell["start"] + 1:cell["end"]]:
            if line.startswith("    connect \\CLK "):
                line = "    connect \\CLK " + gate["ports"]["\\CLK"]
            body.append(line)
        replaced[cell["start"]] = body + ["    connect \\EN " + gate["ports"]["\\ENA"], "  end"]

    output = []
    ends = {cell["start"]: cell["end"] for cell in cells}
    number = 0
    while number < len(lines):
        if number in replaced:
            output.extend(replaced[number])
            number = ends[number] + 1
        else:
            output.append(lines[number])
            number += 1

    open(target, "w").write("\n".join(output))
    print(f"clock_enables: {len(gates)} gates removed, {len(replaced) - len(gates)} registers moved to the root clock")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
