#!/usr/bin/env python3
"""Split the standard cells' power change between two layouts by cause, from sign-off's power by instance."""
import argparse
import csv
import fnmatch
import re
from pathlib import Path


def load(path, macro, units=()):
    """Internal, switching and leakage power in mW by group of instances."""
    groups = {}
    with open(path) as file:
        rows = csv.DictReader(file, delimiter="\t")
        if rows.fieldnames[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"FAIL: unexpected columns in {path}: {rows.fieldnames}")
        for row in rows:
            if row["cell"] == macro:
                continue
            name = row["instance"].replace("\\", "")
            if fnmatch.fnmatchcase(name, "spare_*"):
                group = "spare"
            elif any(fnmatch.fnmatchcase(name, unit) for unit in units):
                group = "units"
            elif re.match(r"(clkbuf|clkinv|clkload)", name) or row["cell"].startswith("ICG"):
                group = "clock"
            else:
                group = "logic"
            figures = groups.setdefault(group, [0.0, 0.0, 0.0])
            for index, key in enumerate(("internal_w", "switching_w", "leakage_w")):
                figures[index] += float(row[key]) * 1e3
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="power by instance of the earlier layout")
    parser.add_argument("--after", required=True, help="power by instance of the new layout")
    parser.add_argument("--period-before", type=float, required=True, help="core clock period, ns")
    parser.add_argument("--period-after", type=float, required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--units", nargs="*", default=[],
                        help="instance patterns of the units whose RTL changed, counted apart; the rest of the "
                             "logic is then split into its switching (wire and pins) and its internal and leakage "
                             "power (sizing)")
    args = parser.parse_args()

    before = load(args.before, args.macro, args.units)
    after = load(args.after, args.macro, args.units)
    if args.units:
        split_by_cause(before, after, args.period_before / args.period_after)
        return
    scale = args.period_before / args.period_after

    def dynamic(groups, names):
        return sum(groups.get(name, [0, 0, 0])[0] + groups.get(name, [0, 0, 0])[1] for name in names)

    def leakage(groups, names):
        return sum(groups.get(name, [0, 0, 0])[2] for name in names)

    design = ("clock", "logic")
    total_before = dynamic(before, design) + leakage(before, design)
    total_after = dynamic(after, design + ("spare",)) + leakage(after, design + ("spare",))
    frequency = dynamic(before, design) * (scale - 1.0)
    vt = leakage(after, design) - leakage(before, design)
    spares = dynamic(after, ("spare",)) + leakage(after, ("spare",))
    clock = dynamic(after, ("clock",)) - dynamic(before, ("clock",)) * scale
    sizing = dynamic(after, ("logic",)) - dynamic(before, ("logic",)) * scale

    print(f"standard cells before {total_before:.3f} mW, after {total_after:.3f} mW, "
          f"change {total_after - total_before:+.3f} mW")
    for label, value in (("clock frequency", frequency), ("Vt mix (leakage)", vt),
                         ("clock tree, gates and spare flops' tree", clock),
                         ("sizing and logic, at the new frequency", sizing), ("spare cells", spares)):
        print(f"{label:42s} {value:+8.3f} mW")
    check = frequency + vt + spares + clock + sizing
    if abs(check - (total_after - total_before)) > 0.01:
        raise SystemExit(f"FAIL: the parts add up to {check:.3f} mW, not {total_after - total_before:.3f}")


def split_by_cause(before, after, scale):
    """Change by cause: frequency, wire, sizing, clock tree, spares and the changed units."""
    def part(groups, name, index):
        return groups.get(name, [0.0, 0.0, 0.0])[index]

    def whole(groups, name):
        return sum(groups.get(name, [0.0, 0.0, 0.0]))

    total_before = sum(whole(before, name) for name in ("clock", "logic", "units"))
    total_after = sum(whole(after, name) for name in ("clock", "logic", "units", "spare"))
    dynamic_before = sum(part(before, name, 0) + part(before, name, 1) for name in ("clock", "logic", "units"))
    frequency = dynamic_before * (scale - 1.0)
    wire = part(after, "logic", 1) - part(before, "logic", 1) * scale
    sizing = (part(after, "logic", 0) - part(before, "logic", 0) * scale) + (part(after, "logic", 2) - part(before, "logic", 2))
    clock = (part(after, "clock", 0) + part(after, "clock", 1) - (part(before, "clock", 0) + part(before, "clock", 1)) * scale
             + part(after, "clock", 2) - part(before, "clock", 2))
    units = (part(after, "units", 0) + part(after, "units", 1) - (part(before, "units", 0) + part(before, "units", 1)) * scale
             + part(after, "units", 2) - part(before, "units", 2))
    spares = whole(after, "spare")

    print(f"standard cells before {total_before:.3f} mW, after {total_after:.3f} mW, "
          f"change {total_after - total_before:+.3f} mW")
    for label, value in (("clock frequency", frequency), ("wire and pins: switching of the other logic", wire),
                         ("sizing: internal and leakage of the other logic", sizing),
                         ("clock tree and gates", clock), ("spare cells", spares),
                         ("units whose RTL changed", units)):
        print(f"{label:50s} {value:+8.3f} mW")
    for name, label in (("logic", "other logic"), ("units", "units whose RTL changed"), ("clock", "clock tree"),
                        ("spare", "spare cells")):
        print(f"{label:50s} before {whole(before, name):8.3f} mW, after {whole(after, name):8.3f} mW")
    check = frequency + wire + sizing + clock + spares + units
    if abs(check - (total_after - total_before)) > 0.01:
        raise SystemExit(f"FAIL: the parts add up to {check:.3f} mW, not {total_after - total_before:.3f}")


if __name__ == "__main__":
    main()
