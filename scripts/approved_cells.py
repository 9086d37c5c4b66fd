#!/usr/bin/env python3
"""Derive the approved ASAP7 cell list from the installed Liberty and cell netlists."""

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import defaultdict

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\d+b?)_ASAP7_75t_")
FRACTIONAL = re.compile(r"x\d*p\d+[A-Za-z]*_ASAP7_75t_")
STACK_LIMIT = 4


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def liberty_cells(path):
    """Map each cell of a Liberty file to whether it is sequential or a clock gate."""
    cells = {}
    name = None
    depth = 0
    cell_depth = None
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match and cell_depth is None:
                name = match.group(1)
                cells[name] = {"sequential": False, "clock_gate": False}
                cell_depth = depth
            elif name is not None:
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    cells[name]["sequential"] = True
                if "clock_gating_integrated_cell" in line:
                    cells[name]["clock_gate"] = True
            depth += line.count("{") - line.count("}")
            if cell_depth is not None and depth <= cell_depth:
                name = None
                cell_depth = None
    return cells


def logical_lines(path):
    """SPICE lines with continuations joined, lower case, comments dropped."""
    current = None
    with open(path, errors="replace") as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+"):
                if current is not None:
                    current += " " + line[1:].lower()
                continue
            if current is not None:
                yield current
            current = None if line.startswith("*") or not line.strip() else line.lower()
    if current is not None:
        yield current


class Joiner:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def read_netlist(path):
    """Transistors of each cell, with nodes merged across the extracted resistor networks."""
    parasitic = {}
    cells = {}
    subckt = None
    for line in logical_lines(path):
        words = [word for word in line.split() if not word.startswith("$")]
        words = [word for word in words if "=" not in word]
        if not words:
            continue
        head = words[0]
        if head == ".subckt":
            subckt = {"name": words[1], "ports": words[2:], "resistors": [], "mos": [], "instances": []}
            continue
        if head == ".ends":
            if subckt is not None:
                if subckt["name"].startswith("pm_"):
                    parasitic[subckt["name"]] = subckt
                else:
                    cells[subckt["name"]] = subckt
            subckt = None
            continue
        if subckt is None:
            continue
        if head.startswith("r"):
            subckt["resistors"].append((words[1], words[2]))
        elif head.startswith("m"):
            drain, gate, source, _bulk, model = words[1:6]
            subckt["mos"].append((model[0], drain, gate, source))
        elif head.startswith("x"):
            subckt["instances"].append((words[1:-1], words[-1]))

    # Each parasitic network joins its own ports, so an instance of one joins the nodes it is given.
    groups = {}
    for name, network in parasitic.items():
        joiner = Joiner()
        for first, second in network["resistors"]:
            joiner.join(first, second)
        groups[name] = [joiner.find(port) for port in network["ports"]]

    result = {}
    for name, cell in cells.items():
        joiner = Joiner()
        for first, second in cell["resistors"]:
            joiner.join(first, second)
        for nodes, master in cell["instances"]:
            classes = groups.get(master)
            if classes is None:
                continue
            first_of = {}
            for node, group in zip(nodes, classes):
                if group in first_of:
                    joiner.join(node, first_of[group])
                else:
                    first_of[group] = node
        devices = [(kind, joiner.find(drain), joiner.find(gate), joiner.find(source))
                   for kind, drain, gate, source in cell["mos"]]
        rails = {joiner.find("vdd"), joiner.find("vss")}
        result[name] = (devices, rails)
    return result


def longest_stack(devices, rails):
    """Most transistors in series in either network, through nodes that only that network's diffusion touches."""
    worst = 0
    for kind in ("n", "p"):
        edges = defaultdict(set)
        for device_kind, drain, gate, source in devices:
            if device_kind == kind and drain != source:
                edges[drain].add((source, gate))
                edges[source].add((drain, gate))
        other = {node for device_kind, drain, _gate, source in devices if device_kind != kind for node in (drain, source)}
        gates = {gate for _kind, _drain, gate, _source in devices}
        internal = {node for node in edges if node not in rails and node not in other and node not in gates}
        terminals = [node for node in edges if node not in internal]

        def walk(node, seen):
            best = 0
            neighbours = {}
            for target, _gate in edges[node]:
                neighbours.setdefault(target, 1)
            for target in neighbours:
                if target in seen:
                    continue
                if target in internal:
                    best = max(best, 1 + walk(target, seen | {target}))
                else:
                    best = max(best, 1)
            return best

        for start in terminals:
            worst = max(worst, walk(start, {start}))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef"))
    parser.add_argument("--netlist-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7/netlist"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    kit = {}
    for path in sorted(glob.glob(os.path.join(args.liberty_dir, "asap7sc7p5t_*_SS_*.lib*"))):
        match = re.search(r"_(LVT|RVT|SLVT|SRAM)_SS_", os.path.basename(path))
        if not match:
            continue
        for name, kind in liberty_cells(path).items():
            kit[name] = dict(kind, flavour=match.group(1), liberty=os.path.basename(path))
    if not kit:
        sys.exit(f"error: no ASAP7 Liberty found under {args.liberty_dir}")

    for tag in FLAVOURS.values():
        for path in sorted(glob.glob(os.path.join(args.lef_dir, f"asap7sc7p5t_28_{tag}_1x_*.lef"))):
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"MACRO\s+(\S+)", line)
                    if match and PHYSICAL.match(match.group(1)):
                        kit.setdefault(match.group(1), {"sequential": False, "clock_gate": False,
                                                         "flavour": "physical", "liberty": None})

    stacks = {}
    for flavour, tag in FLAVOURS.items():
        path = os.path.join(args.netlist_dir, f"asap7sc7p5t_28_{tag}.sp")
        if not os.path.exists(path):
            sys.exit(f"error: cell netlist {path} is missing, so the stack rule cannot be judged")
        for name, (devices, rails) in read_netlist(path).items():
            stacks[name] = longest_stack(devices, rails)

    removed = defaultdict(list)
    approved = []
    table = []
    for name in sorted(kit):
        cell = kit[name]
        reasons = []
        physical = PHYSICAL.match(name) is not None
        stack = stacks.get(name.lower())
        if not physical:
            if FRACTIONAL.search(name):
                reasons.append("fractional_drive")
            if stack is None:
                reasons.append("no_netlist")
            elif stack >= STACK_LIMIT:
                reasons.append("series_stack")
            if cell["flavour"] == "SLVT" and (cell["sequential"] or cell["clock_gate"]):
                reasons.append("slvt_sequential")
        for reason in reasons:
            removed[reason].append(name)
        if not reasons:
            approved.append(name)
        table.append(f"{name}\t{cell['flavour']}\t{'-' if stack is None else stack}\t{','.join(reasons) or 'approved'}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved_cells.txt"), "w") as handle:
        handle.write("\n".join(approved) + "\n")
    barred = sorted(set(kit) - set(approved))
    # Tools read only the LVT, RVT and SLVT libraries, so the list they get names no other flavour.
    loaded = [name for name in barred if kit[name]["flavour"] in FLAVOURS]
    with open(os.path.join(args.out, "barred_cells.txt"), "w") as handle:
        handle.write("\n".join(barred) + "\n")
    with open(os.path.join(args.out, "dont_use.tcl"), "w") as handle:
        handle.write("set dont_use_cells {\n")
        for name in loaded:
            handle.write(f"  {name}\n")
        handle.write("}\n")
    with open(os.path.join(args.out, "cells.tsv"), "w") as handle:
        handle.write("cell\tflavour\tlongest_stack\tverdict\n" + "\n".join(table) + "\n")
    counts = {"kit": len(kit), "approved": len(approved), "barred": len(barred),
              "removed_by_rule": {reason: len(names) for reason, names in sorted(removed.items())},
              "series_stack_cells": sorted({re.sub(r"_ASAP7_75t_\w+$", "", name) for name in removed["series_stack"]})}
    with open(os.path.join(args.out, "approved_cells.json"), "w") as handle:
        json.dump(counts, handle, indent=2)
        handle.write("\n")

    print(f"kit cells {len(kit)}, approved {len(approved)}, barred {len(barred)}")
    for reason, names in sorted(removed.items()):
        print(f"  removed by {reason}: {len(names)}")
    print("  series stack of four or more: " + " ".join(counts["series_stack_cells"]))


if __name__ == "__main__":
    main()
