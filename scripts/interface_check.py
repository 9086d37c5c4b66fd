#!/usr/bin/env python3
"""The interface of a new layout as a chip balanced to a released one sees it:
each port class's worst slack corrected by its clock's mean arrival shift,
from two closure reports on the same timer and extraction."""
import argparse
import sys
from pathlib import Path

from arrival_check import tree_figures

# Port classes of the closure report, and whether the port launches or captures
CLASSES = {"in_depth": "input", "in_reg": "input", "reg_out": "output"}


def class_slacks(folder, corner):
    """Worst slack of each port class, and the clocks of its listed paths."""
    path = Path(folder) / f"paths_{corner}_func.tsv"
    worst = {}
    clocks = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 10:
            raise SystemExit(f"FAIL: unparsed line in {path}: {line!r}")
        kind, slack, launch, capture = fields[0], float(fields[2]), fields[6], fields[7]
        if kind not in CLASSES:
            continue
        worst[kind] = min(worst.get(kind, slack), slack)
        clocks.setdefault(kind, set()).add(capture if CLASSES[kind] == "input" else launch)
    return worst, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="closure report folder of the released layout")
    parser.add_argument("--candidate", required=True, help="closure report folder of the new layout")
    parser.add_argument("--output-hold-loss", type=float, default=5.0,
                        help="largest loss of corrected register-to-output hold at FF, in ps")
    parser.add_argument("--budget-only", action="store_true",
                        help="judge each class on its budget alone, with no bound on the output hold's loss")
    args = parser.parse_args()

    # A later clock in the block takes from input hold and output setup, and
    # gives to input setup and output hold. Each class takes the shift of
    # whichever of its clocks is worse for it, so that a path not listed in
    # the report is covered too.
    shifts = {}
    for corner in ("slow", "fast"):
        reference = tree_figures(args.reference, corner)
        candidate = tree_figures(args.candidate, corner)
        for clock in ("clk", "hclk"):
            if (clock, "insertion") not in candidate or (clock, "insertion") not in reference:
                raise SystemExit(f"FAIL: no register mean of {clock} at {corner}")
            shifts[(clock, corner)] = candidate[(clock, "insertion")] - reference[(clock, "insertion")]

    failed = []
    print(f"{'class':9s} {'check':6s} {'released':>9s} {'new':>8s} {'shift':>7s} {'corrected':>10s}")
    output_hold = {}
    for kind, side in CLASSES.items():
        for check, corner in (("setup", "slow"), ("hold", "fast")):
            reference, _ = class_slacks(args.reference, corner)
            candidate, clocks = class_slacks(args.candidate, corner)
            if kind not in candidate or kind not in reference:
                failed.append(f"no {kind} paths at {corner}")
                continue
            # Sign of the shift's effect on this class and check
            sign = 1.0 if (side == "input") == (check == "setup") else -1.0
            adverse = min(sign * shifts[(clock, corner)] for clock in clocks[kind])
            reference_clocks = class_slacks(args.reference, corner)[1][kind]
            corrected = candidate[kind] + adverse
            print(f"{kind:9s} {check:6s} {reference[kind]:9.1f} {candidate[kind]:8.1f} {adverse:+7.1f} "
                  f"{corrected:10.1f}   ({', '.join(sorted(clocks[kind] | reference_clocks))})")
            if corrected < 0:
                failed.append(f"{kind} {check} corrected to {corrected:.1f} ps")
            if kind == "reg_out" and check == "hold":
                output_hold = {"reference": reference[kind], "corrected": corrected}
    if output_hold and not args.budget_only:
        floor = output_hold["reference"] - args.output_hold_loss
        print(f"register to output hold at FF: {output_hold['corrected']:.1f} ps corrected, "
              f"at least {floor:.1f} (released {output_hold['reference']:.1f} less {args.output_hold_loss:g})")
        if output_hold["corrected"] < floor:
            failed.append(f"register-to-output hold {output_hold['corrected']:.1f} ps under {floor:.1f}")

    for item in failed:
        print(f"FAIL: {item}")
    print("INTERFACE CHECK FAILED" if failed else "INTERFACE CHECK PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
