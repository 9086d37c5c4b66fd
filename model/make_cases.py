#!/usr/bin/env python3
"""Generate the testbench cases of teesta_fpf from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fpf_model as model  # noqa: E402

DEFAULT_COS2 = 1976
DEFAULT_TAU = 64
DEFAULT_MIN_SUPPORT = 2

# Scene camera, depths in mm
CAMERA_FOCAL = 460
CAMERA_CENTRE = (320, 240)

# The geometry case uses a wide lens centred on its 64 x 16 frame. Neighbouring
# points then lie far apart, and the fitted normals are accurate enough to place
# pixels on either side of the grazing limit.
GEOMETRY_FOCAL = 64
GEOMETRY_CENTRE = (32, 8)
GEOMETRY_WIDTH = 64
GEOMETRY_HEIGHT = 16


# Vectors

def dot3(a, b):
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]


def scale3(a, factor):
    return (a[0] * factor, a[1] * factor, a[2] * factor)


def add3(a, b):
    return (a[0] + b[0], a[1] + b[1], a[2] + b[2])


def unit3(a):
    return scale3(a, 1.0 / math.sqrt(dot3(a, a)))


def round_half_up(value):
    return int(math.floor(value + 0.5))


# Calibration grid

def pinhole_grid(focal, centre_x, centre_y):
    """Unit rays in Q1.14 of an ideal pinhole camera at the 33 x 25 grid points."""
    grid = []
    for gy in range(model.GRID_ROWS):
        for gx in range(model.GRID_COLUMNS):
            direction = unit3(((32 * gx - centre_x) / focal, (32 * gy - centre_y) / focal, 1.0))
            grid.append(tuple(round_half_up(16384 * c) for c in direction))
    return grid


# Scene

class Scene:
    """Surfaces seen by a pinhole camera at the origin, x right, y down, z forward."""

    def __init__(self, focal=CAMERA_FOCAL, centre=CAMERA_CENTRE):
        self.focal = focal
        self.centre = centre
        self.surfaces = []

    def add_plane(self, normal, offset, returns=True):
        normal = unit3(normal)

        def hit(direction):
            facing = dot3(normal, direction)
            if facing <= 0.0:
                return None
            return offset / facing
        self.surfaces.append((hit, returns))

    def add_box(self, low, high, returns=True):
        def hit(direction):
            near = 0.0
            far = math.inf
            for axis in range(3):
                d = direction[axis]
                if d == 0.0:
                    if not (low[axis] <= 0.0 <= high[axis]):
                        return None
                    continue
                t1 = low[axis] / d
                t2 = high[axis] / d
                if t1 > t2:
                    t1, t2 = t2, t1
                near = max(near, t1)
                far = min(far, t2)
            if near <= 0.0 or near > far:
                return None
            return near
        self.surfaces.append((hit, returns))

    def add_pixel_box(self, x0, y0, x1, y1, z_front, z_back, returns=True):
        """Box whose front face covers pixel columns x0..x1 and rows y0..y1."""
        cx, cy = self.centre
        low = ((x0 - 0.5 - cx) / self.focal * z_front, (y0 - 0.5 - cy) / self.focal * z_front, z_front)
        high = ((x1 + 0.5 - cx) / self.focal * z_front, (y1 + 0.5 - cy) / self.focal * z_front, z_back)
        self.add_box(low, high, returns)

    def add_pole(self, x, z, radius, y_top, y_bottom):
        def hit(direction):
            dx, dy, dz = direction
            a = dx * dx + dz * dz
            b = dx * x + dz * z
            c = x * x + z * z - radius * radius
            disc = b * b - a * c
            if a == 0.0 or disc < 0.0:
                return None
            t = (b - math.sqrt(disc)) / a
            if t <= 0.0 or not (y_top <= t * dy <= y_bottom):
                return None
            return t
        self.surfaces.append((hit, True))

    def cast(self, u, v):
        """Range along the ray through (u, v) and the surface index; range 0 is no return."""
        cx, cy = self.centre
        direction = ((u - cx) / self.focal, (v - cy) / self.focal, 1.0)
        best = math.inf
        best_index = -1
        for index, (hit, _) in enumerate(self.surfaces):
            t = hit(direction)
            if t is not None and t < best:
                best = t
                best_index = index
        if best_index < 0 or not self.surfaces[best_index][1]:
            return 0.0, best_index
        return best * math.sqrt(dot3(direction, direction)), best_index

    def render(self, width, height, rng, noise=0.0005, dropout=0.004):
        """Depth rows with mixed pixels at surface edges, noise and dropouts."""
        ranges = []
        surfaces = []
        for y in range(height):
            row_ranges = []
            row_surfaces = []
            for x in range(width):
                distance, index = self.cast(x, y)
                row_ranges.append(distance)
                row_surfaces.append(index)
            ranges.append(row_ranges)
            surfaces.append(row_surfaces)

        # Mixed pixels
        # A pixel near an edge sees both surfaces through the lens blur, which we
        # take as a 1.5-pixel footprint. Its range is the mean over the samples
        # that return light, which is how flying pixels form in an iToF sensor.
        # Where fewer than half of the samples return light there is no return.
        offsets = (-0.5625, -0.1875, 0.1875, 0.5625)
        for y in range(height):
            for x in range(width):
                index = surfaces[y][x]
                edge = False
                for j in (-1, 0, 1):
                    for i in (-1, 0, 1):
                        if 0 <= y + j < height and 0 <= x + i < width and surfaces[y + j][x + i] != index:
                            edge = True
                if not edge:
                    continue
                total = 0.0
                hits = 0
                for dv in offsets:
                    for du in offsets:
                        distance, _ = self.cast(x + du, y + dv)
                        if distance > 0.0:
                            total += distance
                            hits += 1
                ranges[y][x] = total / hits if hits >= 8 else 0.0

        # Noise and dropouts
        depths = []
        for row in ranges:
            out_row = []
            for distance in row:
                spread = rng.random() + rng.random() + rng.random() - 1.5
                lost = rng.random() < dropout
                depth = round_half_up(distance * (1.0 + 2.0 * noise * spread))
                if distance == 0.0 or lost or depth < 1 or depth > 65535:
                    depth = 0
                out_row.append(depth)
            depths.append(out_row)
        return depths


def room_scene():
    scene = Scene()
    scene.add_plane((0, 1, 0), 1400)
    scene.add_plane((0, -1, 0), 1600)
    scene.add_plane((0, 0, 1), 6000)
    scene.add_plane((-1, 0, 0), 3000)
    scene.add_plane((1, 0, 0), 3200)
    scene.add_box((-1600, 600, 2600), (-300, 1400, 3400))
    scene.add_pole(900, 2000, 70, -1600, 1400)
    scene.add_box((500, -1000, 5990), (1800, -200, 6000), returns=False)
    # Two small objects near the top-left corner, so that the small frames,
    # which are crops of that corner, see depth edges too.
    scene.add_pixel_box(4, 1, 13, 5, 1800, 2300)
    scene.add_pixel_box(20, 2, 27, 40, 2500, 2700)
    return scene


# Streams

def frame_beats(depths):
    """Input beats of a frame, line by line, as lists of (tuser, tlast, tdata)."""
    lines = []
    for y, row in enumerate(depths):
        groups = len(row) // 4
        beats = []
        for group in range(groups):
            tuser = int(y == 0 and group == 0)
            data = model.pack_samples(row[4 * group:4 * group + 4])
            beats.append((tuser, int(group == groups - 1), data))
        lines.append(beats)
    return lines


def stray_beats(rng, count, last_tlast=False):
    beats = []
    for index in range(count):
        data = model.pack_samples([rng.randrange(1, 65536) for _ in range(4)])
        beats.append((0, int(last_tlast and index == count - 1), data))
    return beats


def config(width, height, cos2=DEFAULT_COS2, tau=DEFAULT_TAU, min_support=DEFAULT_MIN_SUPPORT):
    return (width, height, cos2, tau, min_support)


def plain_stream(frames):
    """Stream and configurations of error-free frames given as (depths, config)."""
    beats = []
    configs = []
    for depths, values in frames:
        for line in frame_beats(depths):
            beats.extend(line)
        configs.append(values)
    return beats, configs


# Geometry case

def unit_ray(rays, x, y):
    return unit3(rays.row(y)[x])


def plane_depth(ray, normal, offset):
    """Depth that puts the point of an integer ray on the plane normal . P = offset."""
    facing = dot3(normal, ray)
    if facing <= 0.0:
        return 0
    depth = round_half_up(offset * 32768.0 / facing)
    return depth if 0 < depth <= 65535 else 0


def tilted_normal(ray_unit, toward, cos_angle):
    """Unit normal at the given angle from a unit ray, tilted toward a direction."""
    side = add3(toward, scale3(ray_unit, -dot3(toward, ray_unit)))
    side = unit3(side)
    sin_angle = math.sqrt(1.0 - cos_angle * cos_angle)
    return add3(scale3(ray_unit, cos_angle), scale3(side, sin_angle))


def empty_frame(width=GEOMETRY_WIDTH, height=GEOMETRY_HEIGHT):
    return [[0] * width for _ in range(height)]


def window_slots():
    """Centres of the 64 isolated 3x3 windows of a geometry frame, 4-pixel pitch."""
    return [(2 + 4 * i, 2 + 4 * j) for j in range(4) for i in range(16)]


def put_window(frame, centre, depths):
    cx, cy = centre
    for k, depth in enumerate(depths):
        frame[cy + k // 3 - 1][cx + k % 3 - 1] = depth


def plane_window(rays, centre, normal, offset):
    cx, cy = centre
    return [plane_depth(rays.row(cy + k // 3 - 1)[cx + k % 3 - 1], normal, offset) for k in range(9)]


def grazing_walls(rays):
    """Four walls whose angle to the rays sweeps across 80 degrees within each."""
    # cos of 80, 80, 78 and 83 degrees
    walls = [
        (0, (1.0, 0.0, 0.0), 0.173648),
        (16, (0.0, 1.0, 0.0), 0.173648),
        (32, (1.0, 1.0, 0.0), 0.207912),
        (48, (-1.0, 0.0, 0.0), 0.121869),
    ]
    frame = empty_frame()
    for x0, toward, cos_angle in walls:
        centre_ray = unit_ray(rays, x0 + 8, 8)
        normal = tilted_normal(centre_ray, toward, cos_angle)
        offset = dot3(normal, scale3(centre_ray, 3000 / 2))
        for y in range(GEOMETRY_HEIGHT):
            for x in range(x0, x0 + 16):
                frame[y][x] = plane_depth(rays.row(y)[x], normal, offset)
    return frame


def residual_patches(rays):
    """Planar patches with the centre pushed off the plane, at 9 and at 6 valid points."""
    frame = empty_frame()
    # rows of slots: (toward, bump sign, neighbours dropped)
    layouts = [
        ((1.0, 0.0, 0.0), 1, ()),
        ((1.0, 0.0, 0.0), 1, (0, 1, 2)),
        ((0.0, 1.0, 0.0), -1, ()),
        ((0.0, 1.0, 0.0), -1, (0, 2, 6)),
    ]
    for slot, centre in enumerate(window_slots()):
        toward, sign, dropped = layouts[slot // 16]
        bump = sign * (30 + 4 * (slot % 16))
        centre_ray = unit_ray(rays, *centre)
        normal = tilted_normal(centre_ray, toward, 0.866025)
        offset = dot3(normal, scale3(centre_ray, 8000 / 2))
        depths = plane_window(rays, centre, normal, offset)
        depths[model.CENTRE] += bump
        for k in dropped:
            depths[k] = 0
        put_window(frame, centre, depths)
    return frame


def collinear_window(rays, centre, first, second, start_depth):
    """Centre and two opposite neighbours whose points are exactly collinear.

    The offsets of the two neighbours are exact negatives of each other. They
    are searched for by depth, because rounding in the back-projection rarely
    gives an exact line.
    """
    cx, cy = centre
    centre_ray = rays.row(cy)[cx]
    first_ray = rays.row(cy + first // 3 - 1)[cx + first % 3 - 1]
    second_ray = rays.row(cy + second // 3 - 1)[cx + second % 3 - 1]
    for centre_depth in range(start_depth, start_depth + 2000):
        pc = model.back_project(centre_depth, centre_ray)
        for first_depth in range(centre_depth - 60, centre_depth + 61):
            p1 = model.back_project(first_depth, first_ray)
            target = tuple(2 * a - b for a, b in zip(pc, p1))
            guess = round_half_up(target[2] * 32768.0 / second_ray[2])
            for second_depth in range(guess - 2, guess + 3):
                if model.back_project(second_depth, second_ray) == target:
                    depths = [0] * 9
                    depths[model.CENTRE] = centre_depth
                    depths[first] = first_depth
                    depths[second] = second_depth
                    return depths
    raise RuntimeError("no collinear window found near %s" % (centre,))


def offset_window(rays, centre, target):
    """Three points on a steep plane, one neighbour at a z offset of exactly target."""
    cx, cy = centre
    centre_depth = 50000
    depths = [0] * 9
    depths[model.CENTRE] = centre_depth
    depths[6] = centre_depth
    pc = model.back_project(centre_depth, rays.row(cy)[cx])
    far_ray = rays.row(cy + 1)[cx + 1]
    guess = round_half_up((pc[2] + target) * 32768.0 / far_ray[2])
    for depth in range(guess - 200, guess + 200):
        offset = [a - b for a, b in zip(model.back_project(depth, far_ray), pc)]
        inside = [value for value in offset[:2] if -2048 <= value <= 2047]
        if offset[2] == target and len(inside) == 2:
            depths[8] = depth
            return depths
    raise RuntimeError("no window with offset %d" % target)


def special_windows(rays, rng):
    """Windows for the cluster rules, degenerate fits and offset limits."""
    slots = window_slots()
    windows = [
        # cluster ties and splits
        [1500, 1502, 1498, 8500, 5000, 8510, 8490, 0, 0],
        [1000, 9000, 9002, 8998, 5000, 9000, 9000, 0, 0],
        [1000, 1001, 0, 3001, 2001, 3001, 3000, 0, 0],
        [2000, 2004, 1996, 2000, 3000, 6000, 6010, 5990, 6000],
        [4000, 4002, 3998, 4000, 8000, 4001, 3999, 4000, 9000],
        [1200, 1210, 7000, 7010, 1500, 6990, 7000, 7005, 6995],
        [1200, 1210, 1190, 7010, 6500, 6990, 7000, 7005, 6995],
        [1200, 1210, 1190, 1205, 6500, 1195, 1200, 7005, 6995],
        [1200, 1210, 1190, 1205, 1500, 1195, 7000, 7005, 0],
        [0, 2000, 0, 0, 7000, 0, 0, 12000, 0],
        [0, 2000, 0, 2010, 7000, 0, 0, 12000, 0],
        [0, 2000, 0, 0, 7000, 12010, 0, 12000, 0],
        [2000, 0, 2010, 0, 6000, 0, 11990, 12000, 12010],
        # one far centre, extreme depths, a neighbour exactly at mid
        [3000, 3000, 3000, 3000, 9000, 3000, 3000, 3000, 3000],
        [1, 65535, 1, 65535, 30000, 1, 65535, 1, 65535],
        [65535] * 4 + [100] + [65535] * 4,
        [1000, 2000, 3000, 1000, 2500, 3000, 2000, 3000, 1000],
        [1000, 2000, 3001, 1000, 2400, 3001, 2000, 3001, 1000],
        # too few points
        [0, 0, 0, 0, 5000, 0, 0, 0, 0],
        [3000, 3000, 3000, 3000, 0, 3000, 3000, 3000, 3000],
        [0, 0, 0, 0, 4000, 4010, 0, 0, 0],
        [0, 0, 0, 0, 4000, 0, 0, 0, 14000],
    ]

    # perfect and tilted planes
    for cos_angle in (1.0, 0.5):
        centre = slots[len(windows)]
        centre_ray = unit_ray(rays, *centre)
        normal = tilted_normal(centre_ray, (0.0, 1.0, 0.0), cos_angle)
        offset = dot3(normal, scale3(centre_ray, 4000 / 2))
        windows.append(plane_window(rays, centre, normal, offset))

    # collinear points, exact and rounded
    for first, second in ((3, 5), (1, 7), (0, 8), (2, 6)):
        windows.append(collinear_window(rays, slots[len(windows)], first, second, 4000))
    centre = slots[len(windows)]
    centre_ray = unit_ray(rays, *centre)
    normal = tilted_normal(centre_ray, (0.3, 1.0, 0.0), 0.7)
    near_line = plane_window(rays, centre, normal, dot3(normal, scale3(centre_ray, 4000 / 2)))
    windows.append([depth if k in (3, 4, 5) else 0 for k, depth in enumerate(near_line)])

    # offsets at the 12-bit limits
    for target in (2047, 2048, -2048, -2049):
        windows.append(offset_window(rays, slots[len(windows)], target))

    # random foreground and background mixtures
    while len(windows) < len(slots):
        near = rng.randrange(800, 20000)
        far = near + rng.randrange(0, 9000)
        depths = []
        for k in range(9):
            pick = rng.random()
            if pick < 0.15 and k != model.CENTRE:
                depths.append(0)
            elif pick < 0.55:
                depths.append(near + rng.randrange(-20, 21))
            else:
                depths.append(far + rng.randrange(-20, 21))
        windows.append(depths)

    frame = empty_frame()
    for centre, depths in zip(slots, windows):
        put_window(frame, centre, depths)
    return frame


def window_trace(rays, centre, depths, settings):
    cx, cy = centre
    points = [model.back_project(depth, rays.row(cy + k // 3 - 1)[cx + k % 3 - 1])
              for k, depth in enumerate(depths)]
    return model.inspect_window(depths, points, settings)


def grazing_one_bit_coarser(trace):
    """Grazing decision with |n.P| cut one bit shorter than the model cuts it."""
    shift = max(0, trace["dot"].bit_length() - 16) + 1
    mantissa = trace["dot"] >> shift
    return (mantissa * mantissa << (2 * shift)) < (trace["rhs"] << (trace["sn"] + trace["sp"]))


def limit_window(rays, centre, bits, rng, settings):
    """Planar window kept by less than the rounding of one more bit of |n.P|.

    |n.P| has the given bit length. The tilt is bisected to the grazing limit,
    then two neighbours are moved by a few mm until the pixel is kept but
    would be flagged if |n.P| lost one more bit when cut to 16 bits.
    """
    centre_ray = unit_ray(rays, *centre)
    for _ in range(2000):
        # |n| is near 2^14.5 and |P| is half the depth, so this puts |n.P| near 2^bits
        depth = 2.0 ** rng.uniform(bits - 12.2, bits - 10.6)
        angle = rng.uniform(0.0, 2.0 * math.pi)
        toward = (math.cos(angle), math.sin(angle), 0.0)
        low, high = 0.10, 0.30
        depths = None
        for _ in range(30):
            normal = tilted_normal(centre_ray, toward, (low + high) / 2)
            depths = plane_window(rays, centre, normal, dot3(normal, scale3(centre_ray, depth / 2)))
            if 0 in depths:
                break
            if window_trace(rays, centre, depths, settings)["grazing"]:
                low = (low + high) / 2
            else:
                high = (low + high) / 2
        if 0 in depths:
            continue
        normal = tilted_normal(centre_ray, toward, high)
        depths = plane_window(rays, centre, normal, dot3(normal, scale3(centre_ray, depth / 2)))
        trace = window_trace(rays, centre, depths, settings)
        if trace["dot"].bit_length() != bits or trace["flagged"]:
            continue
        for _ in range(300):
            moved = list(depths)
            for k in rng.sample(model.NEIGHBOURS, 2):
                moved[k] += rng.randint(-3, 3)
            trace = window_trace(rays, centre, moved, settings)
            if (trace["dot"].bit_length() == bits and not trace["flagged"]
                    and grazing_one_bit_coarser(trace)):
                return moved
    raise RuntimeError("no window at the grazing limit with |n.P| of %d bits" % bits)


def limit_windows(rays, rng, settings):
    """Eight windows at the grazing limit for each |n.P| length from 19 to 26 bits."""
    frame = empty_frame()
    for slot, centre in enumerate(window_slots()):
        put_window(frame, centre, limit_window(rays, centre, 19 + slot % 8, rng, settings))
    return frame


def jitter(depths, rng):
    return [min(max(depth + rng.randint(-2, 2), 1), 65535) for depth in depths]


def grazing_with(trace, settings):
    """Grazing decision of a trace whose |n|^2 may have been changed."""
    norm_n_m, norm_n_shift = model.reduce16(trace["nn"])
    rhs = ((settings.cos2 * trace["pm"]) >> 16) * norm_n_m
    return (trace["lhs"] << (2 * trace["sd"])) < (rhs << (norm_n_shift + trace["sp"]))


def flagged_without_grazing(trace):
    return trace["few_points"] or trace["overflow"] or trace["degenerate"] or trace["residual"]


def small_normal_window(rays, centre, rng, settings):
    """Centre and two close neighbours whose class changes if |n|^2 is off by 32.

    At depths below 200 mm the neighbours lie a few mm from the centre, the
    adjugate is not shifted and |n|^2 keeps its low bits in the mantissa.
    """
    for _ in range(5000):
        depth = rng.randrange(20, 200)
        depths = [0] * 9
        depths[model.CENTRE] = depth
        for k in rng.sample(model.NEIGHBOURS, 2):
            depths[k] = depth + rng.randint(-5, 5)
        trace = window_trace(rays, centre, depths, settings)
        moved = dict(trace, nn=trace["nn"] ^ 32)
        if grazing_with(moved, settings) != trace["grazing"] and not flagged_without_grazing(trace):
            return depths
    raise RuntimeError("no window with a small normal near %s" % (centre,))


def facing_window(rays, centre, rng, settings):
    """Planar window facing the camera, flagged as grazing at COS2 65535.

    Twice the shift of |n.P| exceeds the shifts of |n|^2 and |P|^2, so the
    left side of the compare is shifted up, and one more bit of that shift
    keeps the pixel.
    """
    centre_ray = unit_ray(rays, *centre)
    for _ in range(5000):
        depth = 2.0 ** rng.uniform(8, 15.9)
        angle = rng.uniform(0.0, 2.0 * math.pi)
        toward = (math.cos(angle), math.sin(angle), 0.0)
        normal = tilted_normal(centre_ray, toward, rng.uniform(0.5, 1.0))
        depths = plane_window(rays, centre, normal, dot3(normal, scale3(centre_ray, depth / 2)))
        if 0 in depths:
            continue
        depths = jitter(depths, rng)
        trace = window_trace(rays, centre, depths, settings)
        difference = trace["sn"] + trace["sp"] - 2 * trace["sd"]
        if difference >= 0 or not trace["grazing"] or flagged_without_grazing(trace):
            continue
        if trace["lhs"] << (1 - difference) >= trace["rhs"]:
            return depths
    raise RuntimeError("no facing window near %s" % (centre,))


def residual_zero_window(rays, centre, count, rng, settings):
    """Planar window of count points flagged only by the residual test at TAU 0.

    D 2^e1 lies in (0, T], so a TAU N^2 of 1 or more would keep the pixel.
    """
    centre_ray = unit_ray(rays, *centre)
    for _ in range(5000):
        depth = 2.0 ** rng.uniform(8, 14)
        angle = rng.uniform(0.0, 2.0 * math.pi)
        toward = (math.cos(angle), math.sin(angle), 0.0)
        normal = tilted_normal(centre_ray, toward, rng.uniform(0.3, 1.0))
        depths = plane_window(rays, centre, normal, dot3(normal, scale3(centre_ray, depth / 2)))
        if 0 in depths:
            continue
        depths = jitter(depths, rng)
        for k in rng.sample(model.NEIGHBOURS, 9 - count):
            depths[k] = 0
        trace = window_trace(rays, centre, depths, settings)
        scaled = trace["D"] << trace["e1"]
        if (trace["N"] == count and 0 < scaled <= trace["T"] and not trace["grazing"]
                and not trace["few_points"] and not trace["overflow"] and not trace["degenerate"]):
            return depths
    raise RuntimeError("no window at the residual limit with %d points" % count)


def decision_frames(rays, rng):
    """Frames of windows placed right at the grazing and residual decisions."""
    small_settings = config(64, 16, cos2=20000)
    facing_settings = config(64, 16, cos2=65535)
    residual_settings = config(64, 16, tau=0)
    frames = []
    for _ in range(2):
        small = empty_frame()
        facing = empty_frame()
        residual = empty_frame()
        for slot, centre in enumerate(window_slots()):
            put_window(small, centre, small_normal_window(
                rays, centre, rng, model.clamp_config(*small_settings)))
            put_window(facing, centre, facing_window(
                rays, centre, rng, model.clamp_config(*facing_settings)))
            put_window(residual, centre, residual_zero_window(
                rays, centre, 4 + slot % 6, rng, model.clamp_config(*residual_settings)))
        frames += [(small, small_settings), (facing, facing_settings),
                   (residual, residual_settings)]
    return frames


def geometry_case(rng):
    grid = pinhole_grid(GEOMETRY_FOCAL, *GEOMETRY_CENTRE)
    rays = model.RayTable(grid)
    walls = grazing_walls(rays)
    patches = residual_patches(rays)
    special = special_windows(rays, rng)
    limit_settings = config(64, 16)
    limit = limit_windows(rays, rng, model.clamp_config(*limit_settings))
    frames = [
        (walls, config(64, 16)),
        (walls, config(64, 16, cos2=1100)),
        (patches, config(64, 16)),
        (patches, config(64, 16, tau=100)),
    ]
    for min_support in (2, 0, 1, 3, 9):
        frames.append((special, config(64, 16, min_support=min_support)))
    frames.append((limit, limit_settings))
    frames += decision_frames(rays, rng)
    beats, configs = plain_stream(frames)
    return grid, beats, configs


# Framing case

def framing_case(rng):
    grid = pinhole_grid(CAMERA_FOCAL, *CAMERA_CENTRE)
    scene = room_scene()
    beats = []
    configs = []

    def frame(width, height):
        configs.append(config(width, height))
        return frame_beats(scene.render(width, height, rng))

    # beats before any frame
    beats += stray_beats(rng, 3, last_tlast=True)

    # short line, long line, trailing beats
    lines = frame(16, 6)
    lines[1] = lines[1][:1] + [(0, 1, lines[1][1][2])]
    lines[3] = lines[3][:3] + [(0, 0, lines[3][3][2])] + stray_beats(rng, 2, last_tlast=True)
    for line in lines:
        beats += line
    beats += stray_beats(rng, 2)

    # short line on the start of frame, long line, frame cut inside a line
    lines = frame(8, 5)
    lines[0] = [(1, 1, lines[0][0][2])]
    lines[2] = [lines[2][0], (0, 0, lines[2][1][2])] + stray_beats(rng, 3, last_tlast=True)
    lines[3] = lines[3][:1]
    for line in lines[:4]:
        beats += line

    # frame cut at a line boundary
    lines = frame(32, 4)
    for line in lines[:2]:
        beats += line

    # long last line, then trailing beats
    lines = frame(24, 5)
    lines[4] = lines[4][:5] + [(0, 0, lines[4][5][2])] + stray_beats(rng, 2, last_tlast=True)
    for line in lines:
        beats += line
    beats += stray_beats(rng, 3, last_tlast=True)

    # start of frame while a long line is dropped
    lines = frame(12, 4)
    lines[1] = lines[1][:2] + [(0, 0, lines[1][2][2])] + stray_beats(rng, 1)
    for line in lines[:2]:
        beats += line

    # short last line
    lines = frame(20, 3)
    lines[2] = lines[2][:1] + [(0, 1, lines[2][1][2])]
    for line in lines:
        beats += line

    lines = frame(28, 3)
    for line in lines:
        beats += line

    expected = dict(short_line=3, long_line=4, short_frame=3, long_frame=3)
    return grid, beats, configs, expected


# Other cases

def workload_case(rng):
    grid = pinhole_grid(CAMERA_FOCAL, *CAMERA_CENTRE)
    depths = room_scene().render(640, 480, rng)
    beats, configs = plain_stream([(depths, config(640, 480))])
    return grid, beats, configs


def flag_only_case(rng):
    grid = pinhole_grid(GEOMETRY_FOCAL, *GEOMETRY_CENTRE)
    rays = model.RayTable(grid)
    walls = grazing_walls(rays)
    patches = residual_patches(rays)
    special = special_windows(rays, rng)
    frames = []
    for min_support in (15, 14, 15, 7, 11, 13, 8, 9, 1, 0, 15):
        frames.append((special, config(64, 16, min_support=min_support)))
    frames += [
        (walls, config(64, 16, min_support=15)),
        (walls, config(64, 16, cos2=1100, min_support=14)),
        (patches, config(64, 16, tau=100, min_support=15)),
        (patches, config(64, 16, tau=100, min_support=0xFFFF)),
    ]
    beats, configs = plain_stream(frames)
    return grid, beats, configs


def small_case(rng):
    grid = pinhole_grid(CAMERA_FOCAL, *CAMERA_CENTRE)
    depths = room_scene().render(16, 8, rng)
    beats, configs = plain_stream([(depths, config(16, 8))])
    return grid, beats, configs


def b2b_case(rng):
    grid = pinhole_grid(CAMERA_FOCAL, *CAMERA_CENTRE)
    scene = room_scene()
    settings = [
        config(8, 3),
        config(8, 4, tau=100),
        config(8, 5, cos2=3000),
        config(1024, 3),
        config(1024, 4, cos2=1000, tau=32),
        config(1024, 5, cos2=5000, tau=200, min_support=1),
        config(8, 3, min_support=3),
        config(8, 766),
        config(8, 767, cos2=0, tau=16),
        config(8, 768, cos2=65535, tau=65535),
        config(12, 4, min_support=9),
    ]
    frames = [(scene.render(values[0], values[1], rng), values) for values in settings]
    beats, configs = plain_stream(frames)
    return grid, beats, configs


def limits_case(rng):
    grid = pinhole_grid(CAMERA_FOCAL, *CAMERA_CENTRE)
    scene = room_scene()
    settings = [config(8, 3), config(1024, 768), config(1031, 1), config(7, 0)]
    frames = []
    for values in settings:
        size = model.clamp_config(*values)
        frames.append((scene.render(size.width, size.height, rng), values))
    beats, configs = plain_stream(frames)
    return grid, beats, configs


# Backward case

def backward_grid():
    """Rays that turn from forward to backward across grid columns 0 to 2.

    Grid column 0 looks forward (rz 0.8) and column 1 backward (rz -0.8), so Z
    turns negative at pixel column 17. Column 2 onward holds rz -2.0 with rx
    0.2, far off a unit ray but accepted by the register port, so that Z of the
    deep frame saturates low from pixel column 42.
    """
    grid = []
    for gy in range(model.GRID_ROWS):
        ry = -0.2 if gy == 0 else 0.2
        for gx in range(model.GRID_COLUMNS):
            if gx == 0:
                rx, rz = 0.6, 0.8
            elif gx == 1:
                rx, rz = 0.6, -0.8
            else:
                rx, rz = 0.2, -2.0
            grid.append(tuple(round_half_up(16384 * c) for c in (rx, ry, rz)))
    return grid


def backward_frames(rays, rng):
    """A wall across the turn of rz, and a deep plane whose Z saturates low."""
    wall = empty_frame()
    deep = empty_frame()
    for y in range(GEOMETRY_HEIGHT):
        for x in range(GEOMETRY_WIDTH):
            wall[y][x] = plane_depth(rays.row(y)[x], (1.0, 0.0, 0.0), 2400)
            deep[y][x] = 60000 - 80 * x + 40 * y + rng.randrange(-3, 4)
    return wall, deep


def backward_case(rng):
    grid = backward_grid()
    rays = model.RayTable(grid)
    wall, deep = backward_frames(rays, rng)
    frames = [
        (wall, config(64, 16)),
        (deep, config(64, 16)),
        (wall, config(64, 16, cos2=8000, tau=16)),
    ]
    beats, configs = plain_stream(frames)
    return grid, beats, configs


# Files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(folder, grid, beats, configs, result):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "count.hex"),
                ["%08x" % len(beats), "%08x" % len(result.outputs), "%08x" % len(configs)])
    write_lines(os.path.join(folder, "grid.hex"),
                ["%04x%04x%04x" % (rz & 0xFFFF, ry & 0xFFFF, rx & 0xFFFF) for rx, ry, rz in grid])
    write_lines(os.path.join(folder, "cfg.hex"),
                ["%04x%04x%04x%04x%04x" % values for values in configs])
    write_lines(os.path.join(folder, "in.hex"),
                ["%017x" % ((tuser << 65) | (tlast << 64) | data) for tuser, tlast, data in beats])
    write_lines(os.path.join(folder, "out.hex"),
                ["%019x" % ((tuser << 65) | (tlast << 64) | data) for tuser, tlast, data in result.outputs])
    write_lines(os.path.join(folder, "status.hex"),
                ["%04x%04x%04x%04x" % tuple(result.errors[kind] for kind in model.ERROR_KINDS)])


README_HEAD = """\
=====================
Teesta-FPF test cases
=====================

The case folders in the table below are generated by ``model/make_cases.py``
from the reference model, and their files must not be edited by hand. Run
``make cases`` to regenerate them and ``make model`` to check them.

Each case folder holds ``count.hex`` (input beats, output beats, frames),
``grid.hex`` (825 rays as rz, ry, rx), ``cfg.hex`` (WIDTH, HEIGHT, COS2, TAU
and MIN_SUPPORT written before each frame), ``in.hex`` (tuser, tlast, tdata of
each input beat), ``out.hex`` (tuser, tlast, tdata of each expected output
beat) and ``status.hex`` (short lines, long lines, short frames and long frames
counted over the whole stream), one value a line, for ``$readmemh``.

=========== =====================================================================
Case        Contents
=========== =====================================================================
"""

README_TAIL = """
The other files here are bad inputs that the project's own checks must
reject, written by hand: ``barred_cell.v`` holds a cell outside the approved
list, ``slvt_heavy.v`` more SLVT cells than the specification's share, and
``bad_floorplan.def`` with ``bad_floorplan.v`` a layout that breaks the
floorplan rules. ``bad_spares.def`` with ``bad_spares.v`` and
``bad_spares_chains.txt`` is one spare cluster cut from a placed trial of the
1.45 GHz grade, with its pins and a load inverter, that breaks six spare-cell
rules: an SLVT flop that is also in a chain, an open input, a flop on
``hclk``, an output with a load, and a grid cell without spares.

``portrait_change/change_list.txt`` is a metal-only change written by hand
for the 1.6 layout: it adds one ``hclk`` register that loads bit 0 of the AHB
write data on every register write, on a spare flop behind the opened
``hclk`` spare gate. ``make signoff`` applies it to a copy of the 1.6 final
database and proves the result against the netlist that the list gives. Its
net names are those of the 1.6 final layout, so a new 1.6 layout needs the
list renewed.
"""

CASES = [
    ("workload", workload_case,
     "one 640 x 480 frame of a room with a floor, walls, a box, a pole and a dark "
     "window, seen through a 70 x 55 degree lens, with flying pixels at the depth "
     "edges, dropouts and mild noise"),
    ("geometry", geometry_case,
     "sixteen 64 x 16 frames: grazing walls at two COS2 values, planar patches with "
     "9 and 6 valid points at two TAU values, cluster, degenerate and offset "
     "windows at MIN_SUPPORT 2, 0, 1, 3 and 9, planar windows at the grazing "
     "limit, with ``|n.P|`` from 2^18 to 2^26, that one more bit cut from ``|n.P|`` "
     "would flag, then twice three frames of windows at a decision: three-point "
     "windows at COS2 20000 whose class changes if ``|n|^2`` is off by 32, windows "
     "facing the camera at COS2 65535 whose grazing compare shifts the ``|n.P|`` "
     "side up, and windows of 4 to 9 points at TAU 0 with ``D 2^e1`` from 1 to T"),
    ("framing", framing_case,
     "seven frames 8 to 32 wide with short and long lines, short and long frames "
     "and beats before the first frame"),
    ("b2b", b2b_case,
     "eleven frames back to back: heights 3, 4 and 5 at widths 8 and 1024, an "
     "8 x 3 frame right after a 1024-wide one and heights 766 to 768 at width 8, "
     "with WIDTH, COS2, TAU and MIN_SUPPORT changed between frames"),
    ("limits", limits_case,
     "8 x 3, 1024 x 768, then FRAME_SIZE writes of 1031 x 1 and 7 x 0 that are "
     "clamped to 1024 x 3 and 8 x 3"),
    ("flag_only", flag_only_case,
     "fifteen 64 x 16 frames for the flag-only setting (release 1.5): the cluster, "
     "degenerate, offset and few-point windows at MIN_SUPPORT 15, 14, 15, 7, 11, "
     "13, 8, 9, 1, 0 and 15 in turn, grazing walls at 15 and at 14, and planar "
     "patches flagged on their residual at 15 and after a write of 0xFFFF, whose "
     "bits 3:0 select flag only too"),
    ("small", small_case, "one 16 x 8 frame of the room's top-left corner with a depth edge, "
     "for quick runs"),
    ("backward", backward_case,
     "three 64 x 16 frames on a grid whose rays turn from forward to backward, "
     "so that Z turns negative at column 17 and, in the deep frame, saturates low "
     "from column 42: a wall x = 2400 at two COS2 and TAU settings, and a deep "
     "plane around depth 58000"),
]

SEEDS = dict(workload=11, geometry=12, framing=13, b2b=14, limits=15, small=16, flag_only=17,
             backward=18)


def error_summary(errors):
    return ", ".join("%s %d" % (kind.replace("_", " "), errors[kind]) for kind in model.ERROR_KINDS)


def error_sentence(errors):
    parts = ["%d %ss" % (errors[kind], kind.replace("_", " ")) for kind in model.ERROR_KINDS]
    return ", ".join(parts[:-1]) + " and " + parts[-1]


def make_case(name, builder, folder):
    rng = random.Random(SEEDS[name])
    built = builder(rng)
    grid, beats, configs = built[:3]
    result = model.run_stream(beats, configs, grid)
    if result.frames_started != len(result.frames):
        raise RuntimeError("%s: a frame is still open at the end of the stream" % name)
    if len(built) > 3 and built[3] != result.errors:
        raise RuntimeError("%s: framing errors %s, expected %s" % (name, result.errors, built[3]))
    write_case(os.path.join(folder, name), grid, beats, configs, result)
    return result, len(beats)


def class_counts(outputs):
    counts = [0, 0, 0, 0]
    for tuser, _, _ in outputs:
        for k in range(4):
            counts[(tuser >> (2 * k + 1)) & 3] += 1
    return counts


def wrap_row(name, text):
    words = text.split()
    lines = [""]
    for word in words:
        if lines[-1] and len(lines[-1]) + 1 + len(word) > 69:
            lines.append(word)
        else:
            lines[-1] = (lines[-1] + " " + word).strip()
    out = "%-11s %s\n" % (name, lines[0])
    for line in lines[1:]:
        out += " " * 12 + line + "\n"
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="tests/cases")
    parser.add_argument("--only", action="append", help="case name, may be repeated")
    parser.add_argument("--quiet", action="store_true")
    options = parser.parse_args()

    os.makedirs(options.folder, exist_ok=True)
    rows = []
    for name, builder, text in CASES:
        if options.only and name not in options.only:
            continue
        result, inputs = make_case(name, builder, options.folder)
        if name == "framing":
            text += ", which the model counts as " + error_sentence(result.errors)
        rows.append((name, text))
        if not options.quiet:
            counts = class_counts(result.outputs)
            print("%-9s in %6d  out %6d  frames %2d  classes %s  %s"
                  % (name, inputs, len(result.outputs), len(result.frames),
                     " ".join(str(c) for c in counts), error_summary(result.errors)))

    if not options.only:
        table_end = "=" * 11 + " " + "=" * 69 + "\n"
        lines = [README_HEAD]
        for name, text in rows:
            lines.append(wrap_row(name, text))
        lines.append(table_end)
        lines.append(README_TAIL)
        with open(os.path.join(options.folder, "README.rst"), "w") as handle:
            handle.write("".join(lines))


if __name__ == "__main__":
    main()
