#!/usr/bin/env python3
"""Placement picture of a DEF with its units, spare cells and chosen nets in colours."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in drawing order, each with its colour
UNITS = [
    ("line buffer", ("u_line_buffer",), 0x4a90d9),
    ("ray interpolator", ("u_ray_interp",), 0x7bb661),
    ("back-projection and input", ("u_backproject", "u_input"), 0xe0a030),
    ("lane: covariance", ("g_lane[0].u_lane.u_covariance",), 0xb07cc6),
    ("lane: plane fit", ("g_lane[0].u_lane.u_plane_fit",), 0xd95f5f),
    ("lane: classifier", ("g_lane[0].u_lane.u_classifier",), 0x5fc7c7),
    ("lane: cluster and snap", ("g_lane[0].u_lane.u_cluster_snap",), 0xc7a95f),
    ("output stage", ("u_output",), 0x9a9a5f),
    ("register port", ("u_regs",), 0xf07ad0),
]
OTHER = 0xd0d0d0
MACRO = 0x808080
SPARE = 0x000000
USED = 0xff0000
NET = 0x0000ff


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1300, help="picture width in pixels")
    parser.add_argument("--spares", default="spare_", help="name prefix of spare cells")
    parser.add_argument("--used", help="change list whose spare gates are drawn apart")
    parser.add_argument("--nets", help="name prefix of nets whose wires are drawn")
    parser.add_argument("--area", help="x0,y0,x1,y1 in um to show, the whole die by default")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    used = set()
    if args.used:
        used = {line.split()[2] for line in open(args.used) if line.split()[:1] == ["gate"]}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    names = [name for name, _, _ in UNITS] + ["other", "SRAM", "spare", "used spare", "new wire"]
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}

    # Cells
    text = open(args.def_file, errors="replace").read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000 / units
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    placed = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) * scale, int(y) * scale
        box = db.Box(x0, y0, x0 + width * 1000, y0 + height * 1000)
        if name in used:
            layer = "used spare"
        elif name.startswith(args.spares):
            layer = "spare"
        elif master.startswith("fakeram"):
            layer = "SRAM"
        else:
            layer = next((unit for unit, prefixes, _ in UNITS if name.startswith(prefixes)), "other")
        # Spares are drawn larger, so that their clusters show at the die's scale.
        if layer == "used spare":
            box = box.enlarged(600, 600)
        elif layer == "spare":
            box = box.enlarged(250, 250)
        top.shapes(layers[layer]).insert(box)
        placed += 1
    if not placed:
        sys.exit(f"error: no placed cells in {args.def_file}")

    # Wires of the chosen nets, as boxes along each segment
    if args.nets:
        nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
        for block in re.split(r"\n\s*- ", nets):
            if not block.startswith(args.nets):
                continue
            for segment in re.finditer(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
                _, x0, y0, x1, y1 = segment.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                box = db.Box(min(x0, x1) * scale, min(y0, y1) * scale, max(x0, x1) * scale, max(y0, y1) * scale)
                top.shapes(layers["new wire"]).insert(box.enlarged(150, 150))

    # Picture
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    colours = {name: colour for name, _, colour in UNITS}
    colours.update({"other": OTHER, "SRAM": MACRO, "spare": SPARE, "used spare": USED, "new wire": NET})
    view.clear_layers()
    for name in names:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{names.index(name) + 1}/0@1"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.width = 2 if name in ("used spare", "new wire") else 0
        view.insert_layer(view.end_layers(), properties)
    if args.area:
        x0, y0, x1, y1 = (float(value) for value in args.area.split(","))
    else:
        x0, y0, x1, y1 = (int(value) * scale / 1000 for value in die.groups())
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {placed} cells, {args.width} x {height}")


if __name__ == "__main__":
    main()
