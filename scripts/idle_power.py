#!/usr/bin/env python3
"""Idle power against standard-cell power under the sustained workload."""

import argparse
import re
import sys
from pathlib import Path

IDLE_LIMIT_PCT = 15.0
IDLE_SETTLE_CYCLES = 32
IDLE_MIN_CYCLES = 200
DONE = re.compile(r"^\[([\d.]+) ns\] case workload done")


def bench_times(log):
    """Time at which the workload case ends, in ns, and the frame's length in cycles."""
    done = None
    frame_cycles = None
    verdict = None
    for line in Path(log).read_text(errors="replace").splitlines():
        match = DONE.match(line)
        if match:
            done = float(match.group(1))
        elif line.startswith("FIGURE frame_cycles"):
            frame_cycles = int(line.split()[2])
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip()
    return done, frame_cycles, verdict


def windows(args):
    done, frame_cycles, _ = bench_times(args.log)
    if done is None or frame_cycles is None:
        sys.exit(f"error: {args.log} has no end of the workload case or no frame length")

    # The frame's own length back from the end of the case never reaches the
    # grid load and register writes, which come before the first beat.
    workload_ps = round((done - frame_cycles * args.period_ns) * 1000)
    idle_ps = round((done + args.idle_offset_cycles * args.period_ns) * 1000)
    Path(args.out).write_text(f"workload_from_ps {workload_ps}\nidle_from_ps {idle_ps}\ndone_ns {done}\n")
    print(f"workload window from {workload_ps} ps, idle window from {idle_ps} ps")


def read_windows(path):
    return {key: value for key, value in (line.split() for line in Path(path).read_text().splitlines())}


def saif_duration(path):
    """DURATION of a SAIF file in ps."""
    with open(path, errors="replace") as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION\s+([\d.eE+]+)\)", head)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    if not duration or not timescale:
        sys.exit(f"error: {path} has no DURATION or TIMESCALE")
    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[timescale.group(2)] * int(timescale.group(1))
    return float(duration.group(1)) * scale


def power_groups(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        groups[words[0]] = [float(value) for value in words[1:]]
    return groups


def annotated_pct(report):
    """Share of pins with activity from the SAIF, from the annotation report."""
    counts = {}
    for line in Path(report).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "saif" not in counts:
        return None
    pins = sum(counts.values())
    return 100.0 * counts["saif"] / pins if pins else 0.0


def judge(args):
    failed = []
    expected = read_windows(args.windows)
    period_ps = args.period_ns * 1000

    # Each gate run must retrace the RTL run, or its windows are elsewhere
    for log in args.gate_log:
        done, _, verdict = bench_times(log)
        if verdict != "BENCH PASS":
            failed.append(f"{log}: the bench does not pass on the netlist ({verdict or 'no verdict'})")
        if done is None or abs(done - float(expected["done_ns"])) > 0.001:
            failed.append(f"{log}: the workload ends at {done} ns, the RTL run at {expected['done_ns']} ns")

    whole_ps = saif_duration(args.workload_saif)
    idle_ps = saif_duration(args.idle_saif)
    active_ps = whole_ps - idle_ps
    if idle_ps < IDLE_MIN_CYCLES * period_ps:
        failed.append(f"the idle window is only {idle_ps / period_ps:.0f} cycles")
    if active_ps <= idle_ps:
        failed.append("the workload window is no longer than the idle window")

    for report in (args.workload_annotation, args.idle_annotation):
        share = annotated_pct(report)
        if share is None or share < 95.0:
            failed.append(f"{report}: activity on {share if share is not None else 'an unknown share'}% of pins")

    whole = power_groups(args.workload_power)
    idle = power_groups(args.idle_power)

    # Power is linear in toggles and state time, so the workload window alone
    # is what remains of the longer window after its idle tail is taken out.
    def active(group, column):
        return (whole[group][column] * whole_ps - idle[group][column] * idle_ps) / active_ps

    total = 3
    cells_workload = active("total", total) - active("macro", total) - active("pad", total)
    idle_total = idle["total"][total]
    ratio = 100.0 * idle_total / cells_workload if cells_workload > 0 else float("inf")

    rows = [("window", f"{active_ps / 1000:.1f} ns ({active_ps / period_ps:.0f} cycles)",
             f"{idle_ps / 1000:.1f} ns ({idle_ps / period_ps:.0f} cycles)")]
    for group in ("sequential", "combinational", "clock", "macro", "total"):
        rows.append((group, f"{1000 * active(group, total):.3f} mW", f"{1000 * idle[group][total]:.3f} mW"))
    rows.append(("leakage", f"{1000 * active('total', 2):.3f} mW", f"{1000 * idle['total'][2]:.3f} mW"))
    rows.append(("root gates", f"{1000 * active('root_gates', total):.4f} mW", f"{1000 * idle['root_gates'][total]:.4f} mW"))
    print(f"{'':14s} {'workload':>24s} {'idle':>24s}")
    for name, workload_text, idle_text in rows:
        print(f"{name:14s} {workload_text:>24s} {idle_text:>24s}")
    print(f"standard-cell power under the workload {1000 * cells_workload:.3f} mW")
    print(f"idle power, every instance {1000 * idle_total:.3f} mW")
    print(f"idle / workload standard cells {ratio:.1f}% (limit {IDLE_LIMIT_PCT:g}%)")

    if ratio > IDLE_LIMIT_PCT:
        failed.append("idle power over its limit")
    for text in failed:
        print(f"FAIL: {text}")
    if failed:
        print("IDLE POWER CHECK FAILED")
        sys.exit(1)
    print("IDLE POWER CHECK PASSED")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    times = commands.add_parser("windows", help="activity windows from the RTL run's log")
    times.add_argument("--log", required=True)
    times.add_argument("--period-ns", type=float, required=True)
    times.add_argument("--out", required=True)
    times.add_argument("--idle-offset-cycles", type=int, default=IDLE_SETTLE_CYCLES,
                       help="start of the idle window after the end of the workload case")
    verdict = commands.add_parser("judge", help="compare the two windows' power")
    verdict.add_argument("--windows", required=True)
    verdict.add_argument("--period-ns", type=float, required=True)
    verdict.add_argument("--gate-log", action="append", default=[])
    verdict.add_argument("--workload-saif", required=True)
    verdict.add_argument("--idle-saif", required=True)
    verdict.add_argument("--workload-power", required=True)
    verdict.add_argument("--idle-power", required=True)
    verdict.add_argument("--workload-annotation", required=True)
    verdict.add_argument("--idle-annotation", required=True)
    args = parser.parse_args()
    if args.command == "windows":
        windows(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
