#!/usr/bin/env python3
"""Split the standard cells' power change between two layouts by cause, from sign-off's power by instance."""
import argparse
import csv
import fnmatch
import re
from pathlib import Path


def load(path, macro):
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
    args = parser.parse_args()

    before = load(args.before, args.macro)
    after = load(args.after, args.macro)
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


if __name__ == "__main__":
    main()
