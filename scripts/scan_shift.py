#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in simulation and judge what comes out."""

import argparse
import fnmatch
import json
import random
import re
import sys
from pathlib import Path

from netlist import Netlist

MACRO_MODEL = "tb/models/fakeram_256x64.v"
SHIFT_PERIOD_NS = 10.0
INVERTING = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
BUFFERING = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")


def trace(netlist, net, stop):
    """Walk back from a net through buffers and inverters to a scan flop's output or to the stop net."""
    inversions = 0
    while net != stop:
        if net not in netlist.drivers:
            return None, inversions, f"net {net} has no driver"
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return name, inversions, None
        if INVERTING.match(cell):
            inversions += 1
        elif not BUFFERING.match(cell):
            return None, inversions, f"net {net} is driven by {cell} {name}"
        net = netlist.pins[name].get("A")
        if net is None:
            return None, inversions, f"{cell} {name} has no input"
    return "", inversions, None


def trace_chain(netlist, index):
    """Flops of one chain from scan_out back to scan_in, with the inversions on the way."""
    scan_in = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        flop, step, problem = trace(netlist, net, scan_in)
        inversions += step
        if problem:
            return flops[::-1], inversions, problem
        if flop == "":
            return flops[::-1], inversions, None
        if flop in seen:
            return flops[::-1], inversions, f"loop at {flop}"
        seen.add(flop)
        flops.append(flop)
        inversions += 1
        net = netlist.pins[flop].get("SI")
        if net is None:
            return flops[::-1], inversions, f"scan input of {flop} is open"


def chain_list(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains[int(words[1])] = {"clock": words[2], "length": int(words[3])}
    return chains


def cut_chain(netlist, flops, copy):
    """Open the scan input of the chain's middle flop in a copy of the netlist."""
    victim = flops[len(flops) // 2]
    text = netlist.text
    start = text.index(f"{netlist.cells[victim]} {victim} ")
    end = text.index(";", start)
    statement = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".SI()", text[start:end])
    Path(copy).write_text(text[:start] + statement + text[end:])
    return victim


def patterns(chains, length):
    """One bit string a chain: a walking one, a walking zero, 0101.. and a random tail that differs by chain."""
    result = []
    for index in range(chains):
        draw = random.Random(index + 1)
        bits = [1] + [0] * (length - 1)
        bits += [0] + [1] * (length - 1)
        bits += [count % 2 for count in range(64)]
        bits += [draw.randint(0, 1) for _ in range(256)]
        result.append(bits)
    return result


def harness(netlist, cycles, memory):
    connections = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        if name in ("clk", "hclk", "scan_in", "scan_out"):
            value = name
        elif name in ("scan_en", "rst_n", "hresetn"):
            value = "1'b1"
        elif direction == "input":
            value = f"{max(width, 1)}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    chains = netlist.ports["scan_in"][1]
    half = SHIFT_PERIOD_NS / 2
    return f"""`timescale 1ns/1ps
module scan_shift_harness;
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];

  teesta_fpf dut (
{(',' + chr(10)).join(connections)}
  );

  always #{half} clk = ~clk;
  always #{half} hclk = ~hclk;

  initial begin
    $readmemb("{memory}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        sys.exit(f"error: {args.netlist} has no scan ports")
    chains = netlist.ports["scan_in"][1]

    # Chains as the netlist connects them
    expected = []
    on_chain = set()
    for index in range(chains):
        flops, inversions, problem = trace_chain(netlist, index)
        on_chain.update(flops)
        expected.append({"chain": index, "length": len(flops), "invert": inversions % 2, "broken": problem})
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    # Spare flops for later metal-only changes stay out of the chains by design.
    spares = {name for name in scan_flops - on_chain
              if args.spares and fnmatch.fnmatchcase(name.lstrip("\\").replace("\\", ""), args.spares)}
    unchained = sorted(scan_flops - on_chain - spares)

    netlist_path = args.netlist
    victim = None
    if args.cut is not None:
        flops, _, _ = trace_chain(netlist, args.cut)
        netlist_path = str(out / "cut.v")
        victim = cut_chain(netlist, flops, netlist_path)

    longest = max(entry["length"] for entry in expected)
    bits = patterns(chains, longest + 8)
    cycles = len(bits[0]) + longest + 8
    memory = out / "pattern.mem"
    with memory.open("w") as handle:
        for cycle in range(cycles):
            word = "".join(str(bits[index][cycle]) if cycle < len(bits[index]) else "0"
                           for index in reversed(range(chains)))
            handle.write(word + "\n")
    (out / "harness.sv").write_text(harness(netlist, cycles, memory))
    (out / "sources.f").write_text("\n".join([str(out / "harness.sv"), netlist_path, MACRO_MODEL]) + "\n")

    reference = chain_list(args.chains) if args.chains else {}
    record = {"netlist": args.netlist, "cut": victim, "cycles": cycles, "expected": expected,
              "scan_flops": len(scan_flops), "unchained": unchained[:20], "unchained_count": len(unchained),
              "spares": len(spares),
              "reference": {str(key): value for key, value in reference.items()}}
    (out / "expected.json").write_text(json.dumps(record, indent=1))
    print(f"{len(netlist.cells)} cells, {len(scan_flops)} scan flops, {chains} chains, {cycles} shift cycles")


def measured_delay(inputs, outputs, limit):
    """The delay and polarity under which scan_out repeats scan_in, if any."""
    for delay in range(1, limit):
        for invert in (0, 1):
            if all(outputs[cycle] == inputs[cycle - delay] ^ invert for cycle in range(delay, len(outputs))):
                return delay, invert
    return None


def judge(args):
    out = Path(args.out)
    record = json.loads((out / "expected.json").read_text())
    chains = len(record["expected"])
    words = [line.strip() for line in (out / "pattern.mem").read_text().splitlines()]
    sampled = {}
    finished = False
    for line in Path(args.log).read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT":
            sampled[int(fields[1])] = fields[2]
        elif fields[:2] == ["SHIFT", "END"]:
            finished = True
    if not finished or len(sampled) != record["cycles"]:
        print(f"FAIL: the simulation ended after {len(sampled)} of {record['cycles']} shift cycles")
        sys.exit(1)

    failures = 0
    if record["cut"]:
        print(f"scan input of {record['cut']} opened in a copy of the netlist")
    print(f"{'chain':>5} {'flops':>6} {'listed':>6} {'inverts':>7} {'measured':>8}  result")
    for entry in record["expected"]:
        index = entry["chain"]
        position = chains - 1 - index
        inputs = [int(words[cycle][position]) for cycle in range(record["cycles"])]
        text = [sampled[cycle][position] for cycle in range(record["cycles"])]
        length = entry["length"]
        listed = record["reference"].get(str(index), {}).get("length")
        problems = []
        if entry["broken"]:
            problems.append(f"netlist: {entry['broken']}")
        if listed is not None and listed != length:
            problems.append(f"the chain list gives {listed} flops")

        # Every sample after the chain has filled must repeat scan_in
        tail = text[length:] if length else text
        if any(value not in "01" for value in tail):
            first = next(cycle for cycle in range(length, len(text)) if text[cycle] not in "01")
            problems.append(f"scan_out is {text[first]} in cycle {first}")
            found = None
        else:
            outputs = [int(value) if value in "01" else -1 for value in text]
            found = (length, entry["invert"])
            if not all(outputs[cycle] == inputs[cycle - length] ^ entry["invert"] for cycle in range(length, len(outputs))):
                found = measured_delay(inputs, outputs, record["cycles"] - 64)
            if found is None:
                problems.append("scan_out never repeats scan_in")
            elif found != (length, entry["invert"]):
                problems.append(f"scan_out repeats scan_in after {found[0]} cycles, inverted {found[1]}")
        measured = f"{found[0]}" if found else "-"
        print(f"{index:5d} {length:6d} {listed if listed is not None else '-':>6} {entry['invert']:7d} {measured:>8}  "
              + ("pass" if not problems else "FAIL " + "; ".join(problems)))
        failures += bool(problems)

    print(f"scan flops {record['scan_flops']}, on chains {sum(entry['length'] for entry in record['expected'])}, "
          f"off every chain {record['unchained_count']}"
          + (f", spare flops left out {record['spares']}" if record.get("spares") else ""))
    if record["unchained_count"]:
        print("  off every chain: " + " ".join(record["unchained"]))
        failures += 1
    if failures:
        print("SCAN CHECK FAILED")
        sys.exit(1)
    print("SCAN CHECK PASSED")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the harness and its pattern")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--chains", help="chain list written at stitching, compared with the netlist")
    setup.add_argument("--cut", type=int, help="open one flop's scan input in this chain, in a copy")
    setup.add_argument("--spares", help="glob of spare flops that stand outside the chains")
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
