"""Bit-exact reference model of teesta_fpf."""

import argparse
import os
import sys
from collections import namedtuple

GRID_COLUMNS = 33
GRID_ROWS = 25
GRID_PITCH_SHIFT = 5

MAX_WIDTH = 1024
MAX_HEIGHT = 768

KEPT = 0
SNAPPED = 1
INVALIDATED = 2

# MIN_SUPPORT value that turns the repair off (release 1.5)
FLAG_ONLY = 15
NOT_CLASSIFIED = 3

OFFSET_MIN = -2048
OFFSET_MAX = 2047

RECIPROCAL = (0, 65536, 32768, 21845, 16384, 13107, 10922, 9362, 8192)

# Window positions in raster order, centre at 4
CENTRE = 4
NEIGHBOURS = (0, 1, 2, 3, 5, 6, 7, 8)

Config = namedtuple("Config", "width height cos2 tau min_support")

ERROR_KINDS = ("short_line", "long_line", "short_frame", "long_frame")


# Registers

def clamp_config(width, height, cos2, tau, min_support):
    """Configuration as the register port stores it, fields masked and clamped."""
    width &= 0x7FF
    height &= 0x3FF
    width = min(max(width & ~3, 8), MAX_WIDTH)
    height = min(max(height, 3), MAX_HEIGHT)
    return Config(width, height, cos2 & 0xFFFF, tau & 0xFFFF, min_support & 0xF)


# Rays

def interpolate_ray(grid, x, y):
    gx = x >> GRID_PITCH_SHIFT
    fx = x & 31
    gy = y >> GRID_PITCH_SHIFT
    fy = y & 31
    top_left = grid[gy * GRID_COLUMNS + gx]
    top_right = grid[gy * GRID_COLUMNS + gx + 1]
    bottom_left = grid[(gy + 1) * GRID_COLUMNS + gx]
    bottom_right = grid[(gy + 1) * GRID_COLUMNS + gx + 1]
    ray = []
    for axis in range(3):
        left = top_left[axis] * (32 - fy) + bottom_left[axis] * fy
        right = top_right[axis] * (32 - fy) + bottom_right[axis] * fy
        ray.append((left * (32 - fx) + right * fx + 512) >> 10)
    return tuple(ray)


class RayTable:
    """Rays of whole rows, kept for every frame that uses the same grid."""

    def __init__(self, grid):
        if len(grid) != GRID_COLUMNS * GRID_ROWS:
            raise ValueError("grid must hold %d points" % (GRID_COLUMNS * GRID_ROWS))
        self.grid = [tuple(point) for point in grid]
        self.rows = {}

    def row(self, y):
        if y not in self.rows:
            self.rows[y] = [interpolate_ray(self.grid, x, y) for x in range(MAX_WIDTH)]
        return self.rows[y]


# Back-projection

def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def back_project(depth, ray):
    return (sat16((depth * ray[0] + 16384) >> 15),
            sat16((depth * ray[1] + 16384) >> 15),
            sat16((depth * ray[2] + 16384) >> 15))


# Plane fit helpers

def block_exponent(values):
    """Smallest right shift that brings every value into 16 signed bits."""
    bits = 0
    for value in values:
        bits |= ~value if value < 0 else value
    return max(0, bits.bit_length() - 15)


def reduce16(value):
    """Right shift of an unsigned value to 16 bits, returning (mantissa, shift)."""
    shift = max(0, value.bit_length() - 16)
    return value >> shift, shift


def wrap12(value):
    return ((value + 2048) & 0xFFF) - 2048


# Pixel

def evaluate_window(depths, points, config, trace=None):
    """Depth and class of an interior pixel whose centre depth is above 0.

    depths and points hold the nine window pixels in raster order. When trace
    is a dict it receives every intermediate value of the pixel.
    """
    px, py, pz = points[CENTRE]

    # Offsets and sums
    count = 1
    overflow = False
    sx = sy = sz = 0
    sxx = sxy = sxz = syy = syz = szz = 0
    offsets = []
    for k in NEIGHBOURS:
        if depths[k] == 0:
            continue
        qx, qy, qz = points[k]
        ox = qx - px
        oy = qy - py
        oz = qz - pz
        # An offset outside 12 bits keeps its low 12 bits as a signed value, as the
        # 12-bit datapath would. The pixel is flagged anyway, so only the trace
        # sees the difference.
        if (ox < OFFSET_MIN or ox > OFFSET_MAX or oy < OFFSET_MIN or oy > OFFSET_MAX
                or oz < OFFSET_MIN or oz > OFFSET_MAX):
            overflow = True
            ox = wrap12(ox)
            oy = wrap12(oy)
            oz = wrap12(oz)
        if trace is not None:
            offsets.append((k, ox, oy, oz))
        count += 1
        sx += ox
        sy += oy
        sz += oz
        sxx += ox * ox
        sxy += ox * oy
        sxz += ox * oz
        syy += oy * oy
        syz += oy * oz
        szz += oz * oz

    # Covariance
    cov_xx = count * sxx - sx * sx
    cov_xy = count * sxy - sx * sy
    cov_xz = count * sxz - sx * sz
    cov_yy = count * syy - sy * sy
    cov_yz = count * syz - sy * sz
    cov_zz = count * szz - sz * sz

    # Adjugate of the normalised covariance
    e1 = block_exponent((cov_xx, cov_xy, cov_xz, cov_yy, cov_yz, cov_zz))
    c_xx = cov_xx >> e1
    c_xy = cov_xy >> e1
    c_xz = cov_xz >> e1
    c_yy = cov_yy >> e1
    c_yz = cov_yz >> e1
    c_zz = cov_zz >> e1
    adj_xx = c_yy * c_zz - c_yz * c_yz
    adj_yy = c_xx * c_zz - c_xz * c_xz
    adj_zz = c_xx * c_yy - c_xy * c_xy
    adj_xy = c_xz * c_yz - c_xy * c_zz
    adj_xz = c_xy * c_yz - c_xz * c_yy
    adj_yz = c_xy * c_xz - c_xx * c_yz

    # Determinant and trace
    e2 = block_exponent((adj_xx, adj_xy, adj_xz, adj_yy, adj_yz, adj_zz))
    a_xx = adj_xx >> e2
    a_xy = adj_xy >> e2
    a_xz = adj_xz >> e2
    a_yy = adj_yy >> e2
    a_yz = adj_yz >> e2
    a_zz = adj_zz >> e2
    det = c_xx * a_xx + c_xy * a_xy + c_xz * a_xz
    trace_adj = a_xx + a_yy + a_zz

    # Normal
    axis = 0
    largest = a_xx
    if a_yy > largest:
        axis = 1
        largest = a_yy
    if a_zz > largest:
        axis = 2
        largest = a_zz
    if axis == 0:
        nx, ny, nz = a_xx, a_xy, a_xz
    elif axis == 1:
        nx, ny, nz = a_xy, a_yy, a_yz
    else:
        nx, ny, nz = a_xz, a_yz, a_zz
    degenerate = largest <= 0

    # Grazing test
    dot = abs(nx * px + ny * py + nz * pz)
    norm_n = nx * nx + ny * ny + nz * nz
    norm_p = px * px + py * py + pz * pz
    dot_m, dot_shift = reduce16(dot)
    norm_n_m, norm_n_shift = reduce16(norm_n)
    norm_p_m, norm_p_shift = reduce16(norm_p)
    lhs = dot_m * dot_m
    scaled_p = (config.cos2 * norm_p_m) >> 16
    rhs = scaled_p * norm_n_m
    grazing = (lhs << (2 * dot_shift)) < (rhs << (norm_n_shift + norm_p_shift))

    # Residual test
    residual = (det << e1) > config.tau * count * count * trace_adj

    few_points = count < 3
    flagged = few_points or overflow or degenerate or grazing or residual

    # Clusters
    neighbour_depths = [depths[k] for k in NEIGHBOURS if depths[k]]
    if neighbour_depths:
        low = min(neighbour_depths)
        high = max(neighbour_depths)
    else:
        low = high = 0
    mid = (low + high) >> 1
    fore_count = fore_sum = back_count = back_sum = 0
    for depth in neighbour_depths:
        if depth <= mid:
            fore_count += 1
            fore_sum += depth
        else:
            back_count += 1
            back_sum += depth
    fore_mean = (fore_sum * RECIPROCAL[fore_count] + 32768) >> 16
    back_mean = (back_sum * RECIPROCAL[back_count] + 32768) >> 16
    centre_depth = depths[CENTRE]
    fore_distance = abs(centre_depth - fore_mean)
    back_distance = abs(centre_depth - back_mean)
    support = max(1, config.min_support)
    fore_supported = fore_count >= support
    back_supported = back_count >= support

    # Decision
    if not flagged:
        result = (centre_depth, KEPT)
    elif fore_supported and (not back_supported or fore_distance <= back_distance):
        result = (fore_mean, SNAPPED)
    elif back_supported:
        result = (back_mean, SNAPPED)
    elif config.min_support == FLAG_ONLY:
        result = (centre_depth, INVALIDATED)
    else:
        result = (0, INVALIDATED)

    if trace is not None:
        trace.update(
            centre_point=(px, py, pz),
            offsets=offsets,
            N=count,
            overflow=overflow,
            s=(sx, sy, sz),
            S=dict(xx=sxx, xy=sxy, xz=sxz, yy=syy, yz=syz, zz=szz),
            C=dict(xx=cov_xx, xy=cov_xy, xz=cov_xz, yy=cov_yy, yz=cov_yz, zz=cov_zz),
            e1=e1,
            c=dict(xx=c_xx, xy=c_xy, xz=c_xz, yy=c_yy, yz=c_yz, zz=c_zz),
            A=dict(xx=adj_xx, xy=adj_xy, xz=adj_xz, yy=adj_yy, yz=adj_yz, zz=adj_zz),
            e2=e2,
            a=dict(xx=a_xx, xy=a_xy, xz=a_xz, yy=a_yy, yz=a_yz, zz=a_zz),
            D=det,
            T=trace_adj,
            normal_axis="xyz"[axis],
            normal=(nx, ny, nz),
            degenerate=degenerate,
            dot=dot, nn=norm_n, pp=norm_p,
            sd=dot_shift, sn=norm_n_shift, sp=norm_p_shift,
            dm=dot_m, nm=norm_n_m, pm=norm_p_m,
            lhs=lhs, t=scaled_p, rhs=rhs,
            grazing=grazing,
            residual=residual,
            few_points=few_points,
            flagged=flagged,
            lo=low, hi=high, mid=mid,
            foreground=dict(n=fore_count, s=fore_sum, mean=fore_mean,
                            distance=fore_distance, supported=fore_supported),
            background=dict(n=back_count, s=back_sum, mean=back_mean,
                            distance=back_distance, supported=back_supported),
            depth=result[0],
            cls=result[1],
        )
    return result


def inspect_window(depths, points, config):
    trace = {}
    evaluate_window(depths, points, config, trace)
    return trace


# Frame

def frame_points(depths, rays):
    points = []
    for y, row in enumerate(depths):
        ray_row = rays.row(y)
        points.append([back_project(depth, ray_row[x]) for x, depth in enumerate(row)])
    return points


def correct_frame(depths, config, rays):
    """Output depths and classes of one frame given as rows of input depths."""
    height = len(depths)
    width = len(depths[0])
    points = frame_points(depths, rays)
    out_depths = [list(row) for row in depths]
    classes = [[NOT_CLASSIFIED] * width for _ in range(height)]

    for y in range(1, height - 1):
        above, row, below = depths[y - 1], depths[y], depths[y + 1]
        points_above, points_row, points_below = points[y - 1], points[y], points[y + 1]
        out_row = out_depths[y]
        class_row = classes[y]
        for x in range(1, width - 1):
            if row[x] == 0:
                continue
            window_depths = above[x - 1:x + 2] + row[x - 1:x + 2] + below[x - 1:x + 2]
            window_points = (points_above[x - 1:x + 2] + points_row[x - 1:x + 2]
                             + points_below[x - 1:x + 2])
            out_row[x], class_row[x] = evaluate_window(window_depths, window_points, config)
    return out_depths, classes


def inspect_pixel(depths, x, y, config, rays):
    """Every intermediate value of pixel (x, y) in a frame, for unit-level comparison."""
    height = len(depths)
    width = len(depths[0])
    if not (1 <= x <= width - 2 and 1 <= y <= height - 2):
        return dict(border=True, depth=depths[y][x], cls=NOT_CLASSIFIED)
    if depths[y][x] == 0:
        return dict(border=False, depth=0, cls=NOT_CLASSIFIED)
    window_depths = []
    window_rays = []
    window_points = []
    for j in (-1, 0, 1):
        ray_row = rays.row(y + j)
        for i in (-1, 0, 1):
            depth = depths[y + j][x + i]
            window_depths.append(depth)
            window_rays.append(ray_row[x + i])
            window_points.append(back_project(depth, ray_row[x + i]))
    trace = inspect_window(window_depths, window_points, config)
    trace.update(border=False, window_depths=window_depths, window_rays=window_rays,
                 window_points=window_points)
    return trace


# Stream

def unpack_samples(data):
    return [(data >> (16 * k)) & 0xFFFF for k in range(4)]


def pack_samples(samples):
    data = 0
    for k, sample in enumerate(samples):
        data |= (sample & 0xFFFF) << (16 * k)
    return data


class StreamResult:
    def __init__(self):
        self.frames = []
        self.outputs = []
        self.errors = {kind: 0 for kind in ERROR_KINDS}
        self.frames_started = 0


def split_frames(beats, configs):
    """Apply the framing rules to input beats (tuser, tlast, tdata).

    Returns a StreamResult whose frames are (config, rows of depths), in the
    geometry of each frame's snapshot. The k-th start of frame takes
    configs[k], already clamped. A frame still open at the end of the stream
    is not in the result.
    """
    result = StreamResult()
    config = None
    lines = None
    line = None
    dropping = False
    long_frame_seen = False

    def finish_frame():
        result.frames.append((config, lines))

    for tuser, tlast, data in beats:

        # start of frame, closing a short frame
        if tuser:
            if lines is not None and len(lines) < config.height:
                result.errors["short_frame"] += 1
                if line:
                    lines.append(line + [0] * (config.width - len(line)))
                while len(lines) < config.height:
                    lines.append([0] * config.width)
                finish_frame()
            if result.frames_started >= len(configs):
                raise ValueError("more starts of frame than configurations")
            config = configs[result.frames_started]
            result.frames_started += 1
            lines = []
            line = []
            dropping = False
            long_frame_seen = False

        # Beats after a long last line, up to its tlast, still belong to that
        # line and are not counted as a long frame.
        elif dropping:
            if tlast:
                dropping = False
            continue

        # beats after the last line or before any frame
        elif lines is None or len(lines) == config.height:
            if not long_frame_seen:
                result.errors["long_frame"] += 1
                long_frame_seen = True
            continue

        # line end
        line.extend(unpack_samples(data))
        if tlast:
            if len(line) < config.width:
                result.errors["short_line"] += 1
                line.extend([0] * (config.width - len(line)))
        elif len(line) == config.width:
            result.errors["long_line"] += 1
            dropping = True
        else:
            continue
        lines.append(line)
        line = []
        if len(lines) == config.height:
            finish_frame()

    return result


def output_beats(out_depths, classes):
    """Output beats (tuser, tlast, tdata) of one corrected frame."""
    beats = []
    width = len(out_depths[0])
    last_group = width // 4 - 1
    for y, (row, class_row) in enumerate(zip(out_depths, classes)):
        for group in range(width // 4):
            x = 4 * group
            tuser = 1 if (y == 0 and group == 0) else 0
            for k in range(4):
                tuser |= class_row[x + k] << (2 * k + 1)
            beats.append((tuser, int(group == last_group), pack_samples(row[x:x + 4])))
    return beats


def run_stream(beats, configs, grid, rays=None):
    """Output beats and error counts for an input stream.

    configs holds the register values written before each frame; they are
    clamped here as the register port would store them.
    """
    clamped = [clamp_config(*values) for values in configs]
    result = split_frames(beats, clamped)
    if rays is None:
        rays = RayTable(grid)
    for config, depths in result.frames:
        out_depths, classes = correct_frame(depths, config, rays)
        result.outputs.extend(output_beats(out_depths, classes))
    return result


# Case files

DATA_MASK = (1 << 64) - 1


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def read_case(folder):
    """Grid, configurations, input beats and expected output beats of a case folder."""
    def path(name):
        return os.path.join(folder, name)

    grid = [(signed16(v), signed16(v >> 16), signed16(v >> 32)) for v in read_hex(path("grid.hex"))]
    configs = [tuple((v >> shift) & 0xFFFF for shift in (64, 48, 32, 16, 0))
               for v in read_hex(path("cfg.hex"))]
    beats = [((v >> 65) & 1, (v >> 64) & 1, v & DATA_MASK) for v in read_hex(path("in.hex"))]
    outputs = [((v >> 65) & 0x1FF, (v >> 64) & 1, v & DATA_MASK) for v in read_hex(path("out.hex"))]
    return grid, configs, beats, outputs


def main(arguments):
    parser = argparse.ArgumentParser(
        description="Print every intermediate value of one pixel of a test case.")
    parser.add_argument("case", help="case folder, for example tests/cases/geometry")
    parser.add_argument("frame", type=int)
    parser.add_argument("x", type=int)
    parser.add_argument("y", type=int)
    options = parser.parse_args(arguments)

    grid, configs, beats, _ = read_case(options.case)
    frames = split_frames(beats, [clamp_config(*values) for values in configs]).frames
    config, depths = frames[options.frame]
    trace = inspect_pixel(depths, options.x, options.y, config, RayTable(grid))
    print("config %s" % (config,))
    for name, value in trace.items():
        print("%-14s %s" % (name, value))


if __name__ == "__main__":
    main(sys.argv[1:])
