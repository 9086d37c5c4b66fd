#!/usr/bin/env python3
"""Count the instances of a netlist or DEF that lie outside the approved cell list, and the SLVT share."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "timescale"}
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\d+b?)_ASAP7_75t_")


def verilog_instances(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        cell = words[0]
        name = words[1]
        if "(" in cell or not re.match(r"^[A-Za-z_\\][\w$\\\[\].]*$", cell):
            continue
        yield name, cell


def def_instances(path):
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural Verilog netlist or DEF")
    parser.add_argument("--approved", default="build/kit/approved_cells.txt")
    parser.add_argument("--macro", action="append", default=[], help="macro master that the design may hold")
    parser.add_argument("--slvt-max", type=float, default=28.0, help="largest SLVT share of standard cells, in percent")
    parser.add_argument("--units", action="store_true", help="also count cells by top-level instance")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="count instances whose names match this glob apart, as spare cells")
    parser.add_argument("--used", metavar="CHANGE_LIST",
                        help="change list whose spare gates count as design cells")
    args = parser.parse_args()
    used = set()
    if args.used:
        try:
            with open(args.used) as handle:
                used = {line.split()[2] for line in handle if line.split()[:1] == ["gate"]}
        except (OSError, IndexError) as error:
            sys.exit(f"error: change list not readable: {error}")
        if not used:
            sys.exit(f"error: no spare gates in {args.used}")
    is_def = args.design.endswith(".def")

    try:
        with open(args.approved) as handle:
            approved = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"error: approved list not readable: {error}")
    if not approved:
        sys.exit("error: approved list is empty")

    if is_def:
        instances = list(def_instances(args.design))
    else:
        instances = list(verilog_instances(args.design))
    if not instances:
        sys.exit(f"error: no instances found in {args.design}")

    modules = set()
    if not is_def:
        with open(args.design, errors="replace") as handle:
            modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", handle.read(), flags=re.M))

    outside = Counter()
    units = Counter()
    spares = Counter()
    found_used = set(used)
    spare_slvt = 0
    standard = 0
    slvt = 0
    for name, cell in instances:
        if cell in modules:
            continue
        if cell in args.macro:
            continue
        if cell not in approved:
            outside[cell] += 1
        if PHYSICAL.match(cell):
            continue
        plain = name.lstrip("\\").replace("\\", "")
        if args.spares and fnmatch.fnmatchcase(plain, args.spares) and plain not in used:
            spares[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
            spare_slvt += cell.endswith("_ASAP7_75t_SL")
            continue
        standard += 1
        found_used.discard(plain)
        if cell.endswith("_ASAP7_75t_SL"):
            slvt += 1
        units[plain.split(".")[0] if "." in plain else "(top)"] += 1

    share = 100.0 * slvt / standard if standard else 0.0
    print(f"instances {len(instances)}, standard cells {standard}, outside the approved list {sum(outside.values())}")
    for cell, count in sorted(outside.items()):
        print(f"  outside: {cell} {count}")
    print(f"SLVT {slvt} of {standard} standard cells ({share:.1f}%, limit {args.slvt_max:g}%)")
    if args.spares:
        # Spares are shown with their share of the whole, and only the design
        # cells are judged against the SLVT limit.
        total = standard + sum(spares.values())
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(spares.items()))
        spare_share = 100.0 * sum(spares.values()) / total if total else 0.0
        whole_slvt = 100.0 * (slvt + spare_slvt) / total if total else 0.0
        if used:
            print(f"spares used by the change list, counted as design cells: {len(used)}")
        print(f"spares {sum(spares.values())} ({kinds or 'none'}), {spare_share:.2f}% of {total} standard cells "
              f"with them, SLVT {whole_slvt:.1f}% with them")
    if args.units:
        print("cells by top-level instance:")
        for unit, count in sorted(units.items(), key=lambda item: -item[1]):
            print(f"  {unit:32s} {count:7d}")

    failed = False
    if found_used:
        print(f"FAIL: spares of the change list not in the design: {', '.join(sorted(found_used))}")
        failed = True
    if outside:
        print("FAIL: instances outside the approved cell list")
        failed = True
    if share > args.slvt_max:
        print("FAIL: SLVT share over its limit")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
