#!/usr/bin/env python3
"""Judge four-state bench runs: no control output may be unknown once the first reset has ended, and no
assertion of the RTL may fail."""

import argparse
import re
import sys
from pathlib import Path

UNKNOWN = re.compile(r"^\[([\d.]+) ns\] ERROR (unknown (stream control|register port) output.*)$")
ASSERTION = re.compile(r"assertion failed", re.I)
COUNT = re.compile(r"^(stream control|register port) outputs were unknown in (\d+) (clk|hclk) cycles")


def judge(log):
    name = Path(log).stem
    lines = Path(log).read_text(errors="replace").splitlines()
    verdict = next((line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")), None)
    first = next((UNKNOWN.match(line) for line in lines if UNKNOWN.match(line)), None)
    assertions = [line.strip() for line in lines if ASSERTION.search(line)]
    counts = {match.group(1): int(match.group(2)) for match in map(COUNT.match, lines) if match}

    problems = []
    if verdict is None:
        problems.append("the run did not reach its end")
    if first:
        problems.append(f"first at {first.group(1)} ns: {first.group(2)}")
    if assertions:
        problems.append(f"{len(assertions)} failed assertions, first: {assertions[0]}")
    for kind, cycles in counts.items():
        problems.append(f"{kind} outputs unknown in {cycles} cycles")
    print(f"{name:12s} {counts.get('stream control', 0):8d} {counts.get('register port', 0):8d}  "
          f"{verdict or '-':10s} {'pass' if not problems else 'FAIL'}")
    for text in problems:
        print(f"  {text}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    print(f"{'run':12s} {'stream':>8s} {'port':>8s}  {'bench':10s} result")
    results = [judge(log) for log in args.logs]
    if not all(results):
        print("X CHECK FAILED")
        sys.exit(1)
    print("X CHECK PASSED")


if __name__ == "__main__":
    main()
