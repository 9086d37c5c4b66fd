#!/usr/bin/env python3
"""Copy a GDS with one top-cell shape of one layer moved, to test gds_layers.py."""
import argparse
import os
import sys

import klayout.db as db

from gds_layers import CheckError, tech_layers


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--in", dest="src", required=True, help="GDS to copy")
    ap.add_argument("--out", required=True, help="GDS to write")
    ap.add_argument("--top", required=True, help="top cell name")
    ap.add_argument("--layer", required=True, help="layer name of the technology file (M6) or L/D (60/0)")
    ap.add_argument("--tech", help="KLayout technology file (.lyt), needed for a layer name")
    ap.add_argument("--index", type=int, default=0, help="which shape of the layer, in file order")
    ap.add_argument("--dx", type=float, default=0.0, help="offset in um")
    ap.add_argument("--dy", type=float, default=0.0, help="offset in um")
    args = ap.parse_args()
    if os.path.exists(args.out) and os.path.samefile(args.src, args.out):
        ap.error("--out must not be --in")
    if "/" in args.layer:
        lp = tuple(int(v) for v in args.layer.split("/"))
    else:
        if not args.tech:
            ap.error("a layer name needs --tech")
        try:
            by_name = {name: lp for lp, name in tech_layers(args.tech).items()}
        except CheckError as err:
            sys.exit(f"gds_move_shape: {err}")
        if args.layer not in by_name:
            sys.exit(f"gds_move_shape: {args.tech} names no layer {args.layer}")
        lp = by_name[args.layer]

    ly = db.Layout()
    ly.read(args.src)
    top = ly.cell(args.top)
    if top is None:
        sys.exit(f"gds_move_shape: {args.src} has no cell {args.top}")
    li = ly.find_layer(*lp)
    shapes = [sh for sh in top.shapes(li).each() if not sh.is_text()] if li is not None else []
    if not 0 <= args.index < len(shapes):
        sys.exit(f"gds_move_shape: {args.top} has {len(shapes)} shapes on {lp[0]}/{lp[1]}, no index {args.index}")
    shape = shapes[args.index]
    shift = db.Trans(round(args.dx / ly.dbu), round(args.dy / ly.dbu))
    was = str(shape)
    shape.transform(shift)
    print(f"moved shape {args.index} of {args.layer} ({lp[0]}/{lp[1]}) in {args.top} by "
          f"({args.dx}, {args.dy}) um: {was} -> {shape}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    ly.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
