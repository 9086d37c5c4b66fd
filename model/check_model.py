#!/usr/bin/env python3
"""Check the reference model on worked examples and the committed test cases."""

import argparse
import filecmp
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fpf_model as model  # noqa: E402
import make_cases  # noqa: E402

CASE_FILES = ("count.hex", "grid.hex", "cfg.hex", "in.hex", "out.hex", "status.hex")
DIGITS = {"count.hex": 8, "grid.hex": 12, "cfg.hex": 20, "in.hex": 17, "out.hex": 19, "status.hex": 16}

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print("FAIL  " + text)


# Worked examples

def standard_rays():
    return model.RayTable(make_cases.pinhole_grid(make_cases.CAMERA_FOCAL, *make_cases.CAMERA_CENTRE))


def window_at(rays, x, y, depths):
    return [model.back_project(depth, rays.row(y + k // 3 - 1)[x + k % 3 - 1])
            for k, depth in enumerate(depths)]


def plane_at(rays, x, y, cos_angle, range_mm):
    centre_ray = make_cases.unit_ray(rays, x, y)
    normal = make_cases.tilted_normal(centre_ray, (1.0, 0.0, 0.0), cos_angle)
    offset = make_cases.dot3(normal, make_cases.scale3(centre_ray, range_mm / 2))
    return make_cases.plane_window(rays, (x, y), normal, offset)


def check_examples():
    rays = standard_rays()
    config = model.Config(640, 480, 1976, 64, 2)

    # registers
    check(model.clamp_config(1031, 1, 0, 0, 0)[:2] == (1024, 3), "clamp 1031 x 1")
    check(model.clamp_config(7, 0, 0, 0, 0)[:2] == (8, 3), "clamp 7 x 0")
    check(model.clamp_config(642, 480, 0, 0, 0)[:2] == (640, 480), "clamp 642 x 480")
    check(model.clamp_config(2047, 1023, 0, 0, 0)[:2] == (1024, 768), "clamp 2047 x 1023")

    # rays and points
    grid = rays.grid
    check(model.interpolate_ray(grid, 64, 96) == grid[3 * 33 + 2], "ray at a grid point")
    left, right = grid[33 + 4], grid[33 + 5]
    middle = model.interpolate_ray(grid, 144, 32)
    check(middle == tuple((a * 512 + b * 512 + 512) >> 10 for a, b in zip(left, right)),
          "ray half way between grid points")
    check(model.back_project(1000, (0, 0, 16384)) == (0, 0, 500), "back-projection of a forward ray")
    check(model.back_project(65535, (32767, -32768, 0)) == (32767, -32768, 0), "back-projection saturates")

    # block floating point
    check([model.block_exponent([v]) for v in (32767, 32768, -32768, -32769)] == [0, 1, 0, 1],
          "shared exponent at the 16-bit limits")

    # cluster example of the plan, tie to the foreground
    depths = [1500, 1502, 1498, 8500, 5000, 8510, 8490, 0, 0]
    trace = model.inspect_window(depths, window_at(rays, 320, 240, depths), config)
    check(trace["flagged"], "cluster example is flagged")
    check((trace["lo"], trace["hi"], trace["mid"]) == (1498, 8510, 5004), "cluster example lo, hi, mid")
    check((trace["foreground"]["mean"], trace["background"]["mean"]) == (1500, 8500),
          "cluster example means")
    check(trace["foreground"]["distance"] == trace["background"]["distance"] == 3500,
          "cluster example distances")
    check((trace["depth"], trace["cls"]) == (1500, model.SNAPPED), "cluster example snaps to 1500")

    # perfect plane, with 9 and with 6 valid points
    depths = plane_at(rays, 320, 240, 1.0, 3000)
    trace = model.inspect_window(depths, window_at(rays, 320, 240, depths), config)
    check(trace["N"] == 9 and trace["cls"] == model.KEPT, "frontal plane is kept")
    depths[0:3] = [0, 0, 0]
    trace = model.inspect_window(depths, window_at(rays, 320, 240, depths), config)
    check(trace["N"] == 6 and trace["cls"] == model.KEPT, "frontal plane with 6 points is kept")

    # isolated return
    depths = [0, 0, 0, 0, 5000, 0, 0, 0, 0]
    trace = model.inspect_window(depths, window_at(rays, 320, 240, depths), config)
    check(trace["N"] == 1 and trace["flagged"], "isolated return is flagged")
    check((trace["depth"], trace["cls"]) == (0, model.INVALIDATED), "isolated return is invalidated")
    flag_only = config._replace(min_support=model.FLAG_ONLY)
    trace = model.inspect_window(depths, window_at(rays, 320, 240, depths), flag_only)
    check((trace["depth"], trace["cls"]) == (5000, model.INVALIDATED), "isolated return keeps its depth in flag-only mode")

    # grazing plane, 85 and 60 degrees from the ray
    depths = plane_at(rays, 320, 240, 0.087156, 3000)
    trace = model.inspect_window(depths, window_at(rays, 320, 240, depths), config)
    check(trace["grazing"] and not trace["residual"], "plane at 85 degrees fails the grazing test only")
    check(trace["cls"] == model.SNAPPED, "plane at 85 degrees is snapped")
    trace = model.inspect_window(depths, window_at(rays, 320, 240, depths), flag_only)
    check((trace["depth"], trace["cls"]) == (depths[model.CENTRE], model.INVALIDATED),
          "plane at 85 degrees keeps its depth in flag-only mode")
    depths = plane_at(rays, 320, 240, 0.5, 3000)
    trace = model.inspect_window(depths, window_at(rays, 320, 240, depths), config)
    check(not trace["flagged"], "plane at 60 degrees is kept")

    # framing rules on 8 x 3 frames
    rows = [[100 * y + x + 1 for x in range(8)] for y in range(3)]
    lines = make_cases.frame_beats(rows)
    beats = [(0, 0, 7)]
    beats += lines[0]
    beats += [lines[1][0], (0, 0, lines[1][1][2]), (0, 1, 9)]
    beats += [(0, 1, lines[2][0][2])]
    beats += [(0, 0, 5)]
    beats += [lines[0][0], lines[0][0]]
    sizes = [model.Config(8, 3, 1976, 64, 2)] * 3
    result = model.split_frames(beats, sizes)
    check(result.errors == dict(short_line=1, long_line=1, short_frame=1, long_frame=2),
          "framing counts %s" % result.errors)
    frames = [depths for _, depths in result.frames]
    check(frames[:1] == [[rows[0], rows[1], rows[2][:4] + [0] * 4]], "short line padded, long line cut")
    check(frames[1:] == [[rows[0][:4] + [0] * 4, [0] * 8, [0] * 8]], "short frame padded")
    check(result.frames_started == 3 and len(frames) == 2, "last frame left open")


# Generated cases

def compare_cases(reference, work):
    for name, _, _ in make_cases.CASES:
        for file_name in CASE_FILES:
            expected = os.path.join(work, name, file_name)
            committed = os.path.join(reference, name, file_name)
            if not os.path.exists(committed):
                check(False, "%s is missing" % committed)
                continue
            if filecmp.cmp(expected, committed, shallow=False):
                continue
            with open(expected) as handle:
                expected_lines = handle.read().splitlines()
            with open(committed) as handle:
                committed_lines = handle.read().splitlines()
            line = next((i for i, (a, b) in enumerate(zip(expected_lines, committed_lines)) if a != b),
                        min(len(expected_lines), len(committed_lines)))
            check(False, "%s differs from the model at line %d" % (committed, line + 1))
    readme = os.path.join(reference, "README.rst")
    check(os.path.exists(readme) and filecmp.cmp(os.path.join(work, "README.rst"), readme, shallow=False),
          "%s differs from the generated one" % readme)


def check_format(reference):
    for name, _, _ in make_cases.CASES:
        folder = os.path.join(reference, name)
        lines = {}
        for file_name in CASE_FILES:
            path = os.path.join(folder, file_name)
            if not os.path.exists(path):
                continue
            with open(path) as handle:
                lines[file_name] = handle.read().splitlines()
            bad = [i for i, text in enumerate(lines[file_name])
                   if len(text) != DIGITS[file_name] or text.strip("0123456789abcdef")]
            check(not bad, "%s line %d is not %d hex digits" % (path, (bad or [0])[0] + 1, DIGITS[file_name]))
        if len(lines) != len(CASE_FILES):
            continue
        counts = [int(text, 16) for text in lines["count.hex"]]
        check(counts == [len(lines["in.hex"]), len(lines["out.hex"]), len(lines["cfg.hex"])],
              "%s: count.hex does not match the files" % folder)
        check(len(lines["grid.hex"]) == model.GRID_COLUMNS * model.GRID_ROWS,
              "%s: grid.hex must have 825 lines" % folder)


def check_replay(reference, limit=20000):
    """Run the model on the case files as the testbench reads them."""
    for name, _, _ in make_cases.CASES:
        folder = os.path.join(reference, name)
        check(os.path.exists(os.path.join(folder, "in.hex")), "%s: case missing" % folder)
        if not os.path.exists(os.path.join(folder, "in.hex")):
            continue
        grid, configs, beats, outputs = model.read_case(folder)
        if len(beats) > limit:
            continue
        result = model.run_stream(beats, configs, grid)
        check(result.outputs == outputs, "%s: out.hex does not follow from in.hex, cfg.hex and grid.hex" % folder)
        status = int(open(os.path.join(folder, "status.hex")).read().split()[0], 16)
        counts = tuple((status >> (48 - 16 * index)) & 0xFFFF for index in range(4))
        check(counts == tuple(result.errors[kind] for kind in model.ERROR_KINDS),
              "%s: status.hex does not follow from in.hex" % folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="tests/cases", help="committed case folder")
    parser.add_argument("--work", default="build/model/cases", help="folder for the regenerated cases")
    parser.add_argument("--examples-only", action="store_true")
    options = parser.parse_args()

    check_examples()
    print("worked examples: %s" % ("fail" if failures else "pass"))
    if options.examples_only:
        return 1 if failures else 0

    if os.path.realpath(options.work) == os.path.realpath(options.reference):
        print("model check: the work folder must not be the reference folder")
        return 2
    if os.path.isdir(options.work):
        shutil.rmtree(options.work)
    generator = os.path.join(os.path.dirname(os.path.abspath(__file__)), "make_cases.py")
    status = subprocess.call([sys.executable, generator, options.work])
    check(status == 0, "case generation exited with %d" % status)
    if status == 0:
        check_format(options.reference)
        check_replay(options.reference)
        compare_cases(options.reference, options.work)

    if failures:
        print("model check: FAIL (%d)" % len(failures))
        return 1
    print("model check: PASS, %s matches the model" % options.reference)
    return 0


if __name__ == "__main__":
    sys.exit(main())
