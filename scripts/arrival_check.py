#!/usr/bin/env python3
"""Hold a layout's clock arrival and depth-input slack to a released layout's, from two closure reports."""
import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
CLOCKS = ("clk", "hclk")


def tree_figures(folder, corner):
    path = Path(folder) / f"clock_tree_{corner}.tsv"
    figures = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"FAIL: unparsed line in {path}: {line!r}")
        clock, item, key, value = fields
        if (item, key) in (("insertion", "mean"), ("port", "mean")):
            figures[(clock, item)] = float(value)
    return figures


def worst_slack(folder, corner, kind):
    path = Path(folder) / f"paths_{corner}_func.tsv"
    slacks = [float(line.split("\t")[2]) for line in path.read_text().splitlines()[1:]
              if line.split("\t")[0] == kind]
    if not slacks:
        raise SystemExit(f"FAIL: no {kind} paths in {path}")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="closure report folder of the released layout")
    parser.add_argument("--candidate", required=True, help="closure report folder of the new layout")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest shift of a mean arrival, in ps")
    parser.add_argument("--depth-setup", type=float, default=150.0, help="least depth-input setup slack at SS, in ps")
    args = parser.parse_args()

    failed = []
    shift_fast = 0.0
    print(f"{'clock':6s} {'corner':8s} {'pins':10s} {'released':>9s} {'new':>9s} {'shift':>7s}")
    for clock in CLOCKS:
        for corner in CORNERS:
            reference = tree_figures(args.reference, corner)
            candidate = tree_figures(args.candidate, corner)
            for item, label in (("insertion", "registers"), ("port", "port regs")):
                if (clock, item) not in candidate or (clock, item) not in reference:
                    failed.append(f"no {label} mean of {clock} at {corner}")
                    continue
                shift = candidate[(clock, item)] - reference[(clock, item)]
                # The port budgets count from the mean over every register,
                # so that is the figure held; the port registers' own mean
                # is printed beside it.
                if item == "port":
                    verdict = "  (not judged)"
                else:
                    verdict = "" if abs(shift) <= args.tolerance else "  FAIL"
                print(f"{clock:6s} {corner:8s} {label:10s} {reference[(clock, item)]:9.1f} "
                      f"{candidate[(clock, item)]:9.1f} {shift:+7.1f}{verdict}")
                if verdict == "  FAIL":
                    failed.append(f"{clock} {label} at {corner} moved {shift:+.1f} ps")
                if clock == "clk" and corner == "fast" and item == "insertion":
                    shift_fast = shift

    setup = worst_slack(args.candidate, "slow", "in_depth")
    hold = worst_slack(args.candidate, "fast", "in_depth")
    print(f"depth inputs: setup {setup:.1f} ps at SS (least {args.depth_setup:g}), "
          f"hold {hold:.1f} ps at FF against a later clk of {max(shift_fast, 0.0):.1f} ps")
    if setup < args.depth_setup:
        failed.append(f"depth-input setup {setup:.1f} ps under {args.depth_setup:g}")
    if hold <= max(shift_fast, 0.0):
        failed.append(f"depth-input hold {hold:.1f} ps does not cover the later clock at FF")

    for item in failed:
        print(f"FAIL: {item}")
    print("ARRIVAL CHECK FAILED" if failed else "ARRIVAL CHECK PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
