#!/usr/bin/env python3
"""Which masks differ between two GDS files of one top cell, with library cells held in place."""
import argparse
import multiprocessing
import os
import re
import sys
import threading
import time
import xml.etree.ElementTree as ET
from array import array
from collections import Counter, defaultdict

import klayout.db as db

VIA_PREFIX = "VIA_"                       # cells the KLayout DEF reader makes for vias
METAL_VIA = re.compile(r"^[MV]\d+$")      # routing and cut masks; every other layer is a base layer
PURPOSE = {"": "drawing", "PIN": "pin", "LABEL": "label", "NET": "net", "BLOCKAGE": "blockage"}
OFF = 1 << 31                             # klayout coordinates are 32-bit signed
KINDS = {"P": "path", "G": "polygon", "T": "text", "E": "edge", "F": "edge pair", "Q": "point"}
SHOW = 3                                  # differences shown per kind
SIDES = {}                                # "before"/"after" -> Side, shared with the forked workers


class CheckError(Exception):
    pass


def tech_layers(lyt):
    """(layer, datatype) -> name such as M6, M6.PIN, M6.LABEL, from the .lyt and its .lyp."""
    try:
        root = ET.parse(lyt).getroot()
    except (OSError, ET.ParseError) as err:
        raise CheckError(f"cannot read technology file {lyt}: {err}")
    names, symbols = {}, {}
    for lefdef in root.iter("lefdef"):
        for lmap in lefdef.iter("layer-map"):
            for name, lay, dt in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", lmap.text or ""):
                names.setdefault((int(lay), int(dt)), name)
    for sym in root.iter("symbols"):
        m = re.match(r"^\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*$", sym.text or "")
        if m:
            symbols.setdefault((int(m.group(2)), int(m.group(3))), m.group(1))
    lyp_name = (root.findtext("layer-properties_file") or "").strip()
    if lyp_name:
        lyp = os.path.join(os.path.dirname(os.path.abspath(lyt)), lyp_name)
        try:
            props = ET.parse(lyp).getroot()
        except (OSError, ET.ParseError) as err:
            raise CheckError(f"cannot read layer properties {lyp}: {err}")
        for prop in props.iter("properties"):
            m = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*?)\s*$", prop.findtext("name") or "")
            if not m:
                continue
            purpose = m.group(4).upper().replace(" ", "_")
            name = m.group(3) if purpose in ("", "DRAWING") else f"{m.group(3)}.{purpose}"
            names.setdefault((int(m.group(1)), int(m.group(2))), name)
    for key, name in symbols.items():
        names.setdefault(key, name)
    if not names:
        raise CheckError(f"technology file {lyt} names no layer")
    return names


def purpose_of(name):
    suffix = name.split(".", 1)[1] if "." in name else ""
    return PURPOSE.get(suffix, suffix.lower())


def stack_order(name, lp):
    base = name.split(".")[0]
    if METAL_VIA.match(base):
        return (0, 2 * int(base[1:]) + (base[0] == "V"), lp)
    return (1, 0, lp)


def is_held(name, held):
    return name in held or name.split(".")[0] in held


def shape_obj(sh):
    if sh.is_box():
        return "B", sh.box
    if sh.is_path():
        return "P", sh.path
    if sh.is_polygon() or sh.is_simple_polygon():
        return "G", sh.polygon
    if sh.is_text():
        return "T", sh.text
    if sh.is_edge():
        return "E", sh.edge
    if sh.is_edge_pair():
        return "F", sh.edge_pair
    if sh.is_point():
        return "Q", sh.point
    raise CheckError(f"unsupported shape {sh}")


def box_key(l, b, r, t):
    """A box's four corners (32-bit dbu each) packed into one integer; a shift adds to it field by field."""
    return ((l + OFF) << 96) | ((b + OFF) << 64) | ((r + OFF) << 32) | (t + OFF)


def shift_key(dx, dy):
    return (dx << 96) + (dy << 64) + (dx << 32) + dy


def obj_key(kind, obj):
    """Exact key of one shape: a box by its packed corners, other kinds by their full text in dbu."""
    if kind == "B":
        return box_key(obj.left, obj.bottom, obj.right, obj.top)
    if kind == "T":
        return f"T{obj} s={obj.size} f={obj.font} h={obj.halign.to_i()} v={obj.valign.to_i()}"
    return kind + str(obj)


def moved(kind, obj, tr):
    return tr * obj if kind == "Q" else obj.transformed(tr)


def obj_area(kind, obj):
    return obj.area() if kind in "BPG" else 0


def inst_key(name, t):
    return (name, t.is_mirror(), t.angle, t.mag, t.disp.x, t.disp.y)


class Side:
    """One GDS file: its layout, the top cell's via cells checked, and the layers in play."""

    def __init__(self, path, top_name, names):
        self.path, self.top_name, self.names = path, top_name, names
        self.ly, self.error = db.Layout(), None

    def read(self):
        if not os.path.isfile(self.path):
            self.error = f"{self.path}: no such file"
            return
        try:
            self.ly.read(self.path)
        except Exception as err:                           # klayout raises RuntimeError for bad streams
            self.error = f"cannot read {self.path}: {err}"

    def check(self):
        if self.error:
            raise CheckError(self.error)
        ly = self.ly
        self.top = ly.cell(self.top_name)
        if self.top is None:
            raise CheckError(f"{self.path}: no cell {self.top_name} (top cells: "
                             f"{', '.join(c.name for c in ly.top_cells()) or 'none'})")
        self.dbu, self.ncells = ly.dbu, ly.cells()
        self.lp = {li: (ly.get_info(li).layer, ly.get_info(li).datatype) for li in ly.layer_indexes()}
        self.li = {lp: li for li, lp in self.lp.items()}
        self.unnamed = sorted({lp for li, lp in self.lp.items() if lp not in self.names
                               and any(not c.shapes(li).is_empty() for c in ly.each_cell())})
        self.used = {lp for li, lp in self.lp.items() if not self.top.shapes(li).is_empty()}
        self.vias = set()
        for ci in self.top.each_child_cell():
            cell = ly.cell(ci)
            if not cell.name.startswith(VIA_PREFIX):
                continue
            if cell.child_cells():
                raise CheckError(f"{self.path}: via cell {cell.name} has child cells")
            for li, lp in self.lp.items():
                if cell.shapes(li).is_empty():
                    continue
                name = self.names.get(lp, "?")
                if not METAL_VIA.match(name.split(".")[0]):
                    raise CheckError(f"{self.path}: via cell {cell.name} has shapes on {name} {lp[0]}/{lp[1]}")
                self.used.add(lp)
            self.vias.add(ci)


def scan_instances(side):
    """Library-cell placements, their definitions, and the via offsets, in forms that pickle fast."""
    S = SIDES[side]
    ly, top, vias = S.ly, S.top, S.vias
    names = {ci: ly.cell(ci).name for ci in top.each_child_cell()}
    placed, odd, simple, general = defaultdict(list), Counter(), defaultdict(lambda: array("i")), []
    for inst in top.each_inst():
        ci = inst.cell_index
        if inst.is_regular_array() or inst.is_complex():
            if ci in vias:
                general.extend((ci, inst_key("", t)[1:]) for t in inst.cell_inst.each_cplx_trans())
            else:
                for t in inst.cell_inst.each_cplx_trans():
                    odd[inst_key(names[ci], t)] += 1
            continue
        t = inst.trans
        rot, d = t.rot, t.disp
        if ci not in vias:
            placed[names[ci]].append(((d.x + OFF) << 35) | ((d.y + OFF) << 3) | rot)
        elif rot == 0:
            simple[ci].extend((d.x, d.y))
        else:
            general.append((ci, (rot >= 4, (rot % 4) * 90.0, 1.0, d.x, d.y)))
    defs = {}
    for ci in top.each_child_cell():
        if ci in vias:
            continue
        cell = ly.cell(ci)
        keys = []
        for li, lp in S.lp.items():
            it = cell.begin_shapes_rec(li)
            while not it.at_end():
                kind, obj = shape_obj(it.shape())
                keys.append((lp, obj_key(kind, moved(kind, obj, it.trans()))))
                it.next()
        defs[cell.name] = sorted(keys, key=repr)
    return {name: sorted(v) for name, v in placed.items()}, odd, dict(simple), general, defs


def unpack_inst(name, packed):
    rot = packed & 7
    x, y = ((packed >> 35) & 0xFFFFFFFF) - OFF, ((packed >> 3) & 0xFFFFFFFF) - OFF
    return (name, rot >= 4, (rot % 4) * 90.0, 1.0, x, y)


def placement_diff(before, after):
    """Library-cell placements only before (gone) and only after (new), as counters of inst keys."""
    gone, new = before.odd - after.odd, after.odd - before.odd
    for name in set(before.placed) | set(after.placed):
        pb, pa = before.placed.get(name, []), after.placed.get(name, [])
        if pb != pa:
            cb, ca = Counter(pb), Counter(pa)
            gone.update({unpack_inst(name, k): n for k, n in (cb - ca).items()})
            new.update({unpack_inst(name, k): n for k, n in (ca - cb).items()})
    return gone, new


def layer_shapes(side, lp):
    """Key set, shape count and summed area (dbu2) of one layer: top-cell shapes and expanded vias."""
    S = SIDES[side]
    ks, count, area = set(), 0, 0
    li = S.li.get(lp)
    if li is None:
        return ks, count, area
    shapes = S.top.shapes(li)
    for sh in shapes.each():
        if sh.is_box():
            b = sh.box
            ks.add(box_key(b.left, b.bottom, b.right, b.top))
            area += b.area()
        else:
            kind, obj = shape_obj(sh)
            ks.add(obj_key(kind, obj))
            area += obj_area(kind, obj)
    count += shapes.size()
    objs_of = {}
    for ci in S.vias:
        cs = S.ly.cell(ci).shapes(li)
        if not cs.is_empty():
            objs_of[ci] = [shape_obj(sh) for sh in cs.each()]
    for ci, flat in S.simple.items():
        objs = objs_of.get(ci)
        if not objs:
            continue
        offsets = list(zip(flat[0::2], flat[1::2]))
        if all(kind == "B" for kind, _ in objs):
            shifts = [shift_key(dx, dy) for dx, dy in offsets]
            for kind, obj in objs:
                key = obj_key(kind, obj)
                ks.update([key + shift for shift in shifts])
        else:
            for dx, dy in offsets:
                tr = db.ICplxTrans(dx, dy)
                ks.update(obj_key(kind, moved(kind, obj, tr)) for kind, obj in objs)
        count += len(offsets) * len(objs)
        area += len(offsets) * sum(obj_area(kind, obj) for kind, obj in objs)
    for ci, (mirror, angle, mag, dx, dy) in S.general:
        tr = db.ICplxTrans(mag, angle, mirror, dx, dy)
        for kind, obj in objs_of.get(ci, []):
            there = moved(kind, obj, tr)
            ks.add(obj_key(kind, there))
            area += obj_area(kind, there)
            count += 1
    return ks, count, area


def show_key(key, dbu):
    if isinstance(key, int):
        corners = [((key >> shift) & 0xFFFFFFFF) - OFF for shift in (96, 64, 32, 0)]
        return "box ({:.4f},{:.4f};{:.4f},{:.4f}) um".format(*(v * dbu for v in corners))
    text = f"{KINDS[key[0]]} {key[1:]}"
    return (text if len(text) < 160 else text[:157] + "...") + f" [dbu of {dbu:g} um]"


def show_inst(key, dbu):
    name, mirror, angle, mag, x, y = key
    orient = f"{'m' if mirror else 'r'}{angle:g}" + (f" *{mag:g}" if mag != 1 else "")
    return f"{name} {orient} at ({x * dbu:.4f}, {y * dbu:.4f}) um"


def compare_layer(lp):
    kb, nb, ab = layer_shapes("before", lp)
    ka, na, aa = layer_shapes("after", lp)
    removed, added = (set(), set()) if kb == ka else (kb - ka, ka - kb)
    dbu = SIDES["before"].dbu
    return {"lp": lp, "count": (nb, na), "unique": (len(kb), len(ka)), "area": (ab, aa),
            "removed": len(removed), "added": len(added),
            "samples": [("removed", show_key(k, dbu)) for k in sorted(removed, key=str)[:SHOW]]
            + [("added", show_key(k, dbu)) for k in sorted(added, key=str)[:SHOW]]}


def mask_difference(lp):
    """Polygons and area of the XOR of one layer's two masks, flattened through every cell and merged."""
    masks = []
    stores = [db.DeepShapeStore(), db.DeepShapeStore()]     # held here: a region outliving its store fails
    for side, store in zip((SIDES["before"], SIDES["after"]), stores):
        li = side.li.get(lp)
        if li is None:
            masks.append(db.Region())
        else:
            masks.append(db.Region(side.top.begin_shapes_rec(li), store))
    difference = masks[0] ^ masks[1]
    return lp, difference.count(), difference.area()


def run_tasks(func, items, jobs):
    """func over items, in forked workers that share SIDES."""
    if jobs <= 1 or len(items) <= 1 or "fork" not in multiprocessing.get_all_start_methods():
        return [func(item) for item in items]
    with multiprocessing.get_context("fork").Pool(min(jobs, len(items))) as pool:
        return pool.map(func, items, chunksize=1)


def write_table(path, header, rows):
    if path.endswith(".tsv"):
        text = "\n".join("\t".join(r) for r in [header] + rows) + "\n"
    else:
        widths = [max(len(r[i]) for r in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        line = lambda r: "  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip()
        text = "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule]) + "\n"
    with open(path, "w") as out:
        out.write(text)


def compare(args):
    t0 = time.time()
    names = tech_layers(args.tech)
    held = [h.strip() for h in args.hold.split(",") if h.strip()]
    unknown = [h for h in held if h not in names.values() and h not in {n.split(".")[0] for n in names.values()}]
    if unknown:
        raise CheckError(f"held layer(s) not named by {args.tech}: {', '.join(unknown)}")

    before, after = sides = [Side(path, args.top, names) for path in (args.before, args.after)]
    readers = [threading.Thread(target=side.read) for side in sides]
    for thread in readers:
        thread.start()
    for thread in readers:
        thread.join()
    SIDES.update(before=before, after=after)
    for label, side in zip(("before", "after"), sides):
        side.check()
        print(f"{label}: {side.path}  {side.ncells} cells, {os.path.getsize(side.path) / 1e6:.0f} MB")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CheckError(f"database units differ: {before.dbu} um before, {after.dbu} um after")
    dbu = before.dbu
    failures = []
    for side in sides:
        if side.unnamed:
            failures.append(f"{side.path}: layer(s) not named by the technology file: "
                            + ", ".join(f"{l}/{d}" for l, d in side.unnamed))
    t1 = time.time()

    # 1. base layers: library cells, each in its place, with the same definition
    for side, scanned in zip(sides, run_tasks(scan_instances, ["before", "after"], args.jobs)):
        side.placed, side.odd, side.simple, side.general, side.defs = scanned
        side.nvia = sum(len(v) // 2 for v in side.simple.values()) + len(side.general)
    gone, new = placement_diff(before, after)
    nb, na = (sum(len(v) for v in s.placed.values()) + sum(s.odd.values()) for s in sides)
    print(f"base layers: {nb} library-cell instances before, {na} after, {sum(gone.values())} removed, "
          f"{sum(new.values())} added ({before.nvia} and {after.nvia} via instances expanded)")
    for label, diff in (("removed", gone), ("added", new)):
        for key in sorted(diff)[:SHOW]:
            print(f"  {label}: {show_inst(key, dbu)}")
    common = set(before.defs) & set(after.defs)
    redefined = sorted(n for n in common if before.defs[n] != after.defs[n])
    print(f"library cells: {len(common)} definitions compared, {len(redefined)} differ"
          + (": " + ", ".join(redefined[:SHOW]) + (" ..." if len(redefined) > SHOW else "") if redefined else ""))
    for label, n in (("before", nb), ("after", na)):
        if n == 0:
            failures.append(f"no library-cell instance {label}")
    if gone or new:
        failures.append(f"base layers changed ({sum(gone.values())} instances removed, {sum(new.values())} added)")
    if redefined:
        failures.append(f"base layers changed ({len(redefined)} library cell definitions differ)")
    t2 = time.time()

    # 2. routing shapes, layer by layer and datatype by datatype
    layers = sorted(before.used | after.used, key=lambda lp: stack_order(names.get(lp, "?"), lp))

    def load(lp):                         # shapes to hash, to hand out the largest layers first
        return sum(s.top.shapes(s.li[lp]).size()
                   + sum(len(s.simple.get(ci, ())) // 2 * s.ly.cell(ci).shapes(s.li[lp]).size() for ci in s.vias)
                   for s in sides if lp in s.li)
    results = {r["lp"]: r for r in run_tasks(compare_layer, sorted(layers, key=load, reverse=True), args.jobs)}
    t3 = time.time()

    # 3. masks: where shapes differ on a drawn layer, the two masks themselves,
    # flattened and merged. A via's pad that lies inside a cell's pin changes
    # a shape of the top cell and no mask.
    differing = [lp for lp in layers if (results[lp]["removed"] or results[lp]["added"])
                 and purpose_of(names.get(lp, "?")) == "drawing"]
    masks = {lp: (count, area) for lp, count, area in run_tasks(mask_difference, differing, args.jobs)}
    t4 = time.time()
    header = ["layer", "gds", "purpose", "before", "after", "removed", "added",
              "area before um2", "area after um2", "mask XOR um2", "state"]
    rows, changed, dups = [], [], []
    for lp in layers:
        r = results[lp]
        name = names.get(lp, f"?{lp[0]}/{lp[1]}")
        state = "same"
        mask = "0.000"
        if r["removed"] or r["added"]:
            count, area = masks.get(lp, (None, None))
            mask = "-" if count is None else f"{area * dbu * dbu:.3f}"
            if count == 0:
                state = "shapes moved, mask same"
            else:
                changed.append(name)
                state = "CHANGED, held" if is_held(name, held) else "changed"
            for label, text in r["samples"]:
                print(f"  {name} {label}: {text}")
        for label, n, u in zip(("before", "after"), r["count"], r["unique"]):
            if n != u:
                dups.append(f"{name} {label} {n - u}")
        rows.append([name, f"{lp[0]}/{lp[1]}", purpose_of(name), str(r["count"][0]), str(r["count"][1]),
                     str(r["removed"]), str(r["added"]), f"{r['area'][0] * dbu * dbu:.3f}",
                     f"{r['area'][1] * dbu * dbu:.3f}", mask, state])
    widths = [max(len(r[i]) for r in [header] + rows) for i in range(len(header))]
    for r in [header] + rows:
        print("  ".join(c.rjust(w) if 3 <= i <= 9 else c.ljust(w)
                        for i, (c, w) in enumerate(zip(r, widths))).rstrip())
    if dups:
        print("identical duplicate shapes (sets are compared, so these are no change): " + "; ".join(dups))
    if args.table:
        write_table(args.table, header, rows)
        print(f"table written to {args.table}")

    for i, side in enumerate(sides):
        if sum(r["count"][i] for r in results.values()) == 0:
            failures.append(f"no shape to compare in {side.path}")
    held_changed = [n for n in changed if is_held(n, held)]
    base_changed = [n for n in changed if not METAL_VIA.match(n.split(".")[0])]
    if held_changed:
        failures.insert(0, "held layers changed: " + ", ".join(held_changed))
    if base_changed:
        failures.append("base layers changed in the top cell: " + ", ".join(base_changed))
    print(f"held: {', '.join(held) or 'none'}")
    print(f"changed layers: {', '.join(changed) or 'none'}")
    print(f"time: read {t1 - t0:.1f} s, instances {t2 - t1:.1f} s, layers {t3 - t2:.1f} s, masks {t4 - t3:.1f} s "
          f"({args.jobs} jobs), total {time.time() - t0:.1f} s")
    return failures, changed


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--before", required=True, help="GDS before the change")
    ap.add_argument("--after", required=True, help="GDS after the change")
    ap.add_argument("--top", required=True, help="top cell name")
    ap.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    ap.add_argument("--hold", default="", help="comma-separated layer names that must not change "
                    "(M6 holds every datatype of M6, M6.PIN only its pins)")
    ap.add_argument("--table", help="write the table to this .rst or .tsv file")
    ap.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1),
                    help="worker processes (default %(default)s)")
    args = ap.parse_args()
    if args.table and not args.table.endswith((".rst", ".tsv")):
        ap.error("--table must end in .rst or .tsv")
    try:
        failures, changed = compare(args)
    except CheckError as err:
        failures, changed = [str(err)], []
    sys.stdout.flush()
    if failures:
        print("GDS LAYER CHECK FAILED: " + "; ".join(failures), flush=True)
        os._exit(1)                       # skip freeing two large layouts
    print(f"GDS LAYER CHECK PASSED: changed layers: {', '.join(changed) or 'none'}", flush=True)
    os._exit(0)


if __name__ == "__main__":
    main()
