#!/usr/bin/env python3
"""Copy a netlist with the first instance of one cell under a hierarchy prefix swapped for another."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True, help="cell name without its threshold suffix, such as AND2x2")
    parser.add_argument("--into", required=True, help="replacement with the same pins, such as OR2x2")
    parser.add_argument("--under", required=True, help="instance name prefix, such as u_output.")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    pattern = re.compile(r"^(\s*)%s(_ASAP7_75t_\w+)(\s+\\?%s\S*)" % (re.escape(args.cell), re.escape(args.under)),
                         re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit(f"error: no {args.cell} under {args.under}")
    swapped = f"{match.group(1)}{args.into}{match.group(2)}{match.group(3)}"
    Path(args.output).write_text(text[:match.start()] + swapped + text[match.end():])
    print(f"swapped {args.cell} for {args.into} at{match.group(3)}")


if __name__ == "__main__":
    main()
