#!/usr/bin/env python3
"""Hold the depth inputs' setup slack to its floor on a closure report, and print the clock's arrival."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from arrival_check import CLOCKS, CORNERS, tree_figures, worst_slack  # noqa: E402

PORT_CLASSES = (("in_depth", "depth input to register"), ("in_reg", "other input to register"),
                ("reg_out", "register to output"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="closure report folder of the layout")
    parser.add_argument("--depth-setup", type=float, default=150.0, help="least depth-input setup slack at SS, in ps")
    args = parser.parse_args()

    # Mean arrival, printed only
    print(f"{'clock':6s} {'corner':8s} {'registers':>10s} {'port regs':>10s}")
    for clock in CLOCKS:
        for corner in CORNERS:
            figures = tree_figures(args.report, corner)
            if (clock, "insertion") not in figures or (clock, "port") not in figures:
                raise SystemExit(f"FAIL: no mean arrival of {clock} at {corner} in {args.report}")
            print(f"{clock:6s} {corner:8s} {figures[(clock, 'insertion')]:10.1f} {figures[(clock, 'port')]:10.1f}")

    # Port classes, printed only but for the depth inputs' setup
    for kind, label in PORT_CLASSES:
        setup = worst_slack(args.report, "slow", kind)
        hold = worst_slack(args.report, "fast", kind)
        print(f"{label}: setup {setup:.1f} ps at SS, hold {hold:.1f} ps at FF")

    setup = worst_slack(args.report, "slow", "in_depth")
    if setup < args.depth_setup:
        print(f"FAIL: depth-input setup {setup:.1f} ps under {args.depth_setup:g}")
        print("DEPTH INPUT CHECK FAILED")
        return 1
    print(f"depth-input setup {setup:.1f} ps at SS, at least {args.depth_setup:g}")
    print("DEPTH INPUT CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
