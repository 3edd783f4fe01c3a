#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dcu_model  # noqa: E402

MAX_DEPTH = (1 << dcu_model.DEPTH_BITS[0]) - 1
MAX_AMPLITUDE = (1 << dcu_model.AMPLITUDE_BITS) - 1


# CASE TABLE

@dataclasses.dataclass(frozen=True)
class Case:
    name: str
    width: int
    height: int
    frames: int
    seed: int
    filter_register: int = dcu_model.FILTER_RESET
    amplitude_register: int = dcu_model.AMPLITUDE_RESET
    focal: float = 0.87             # fx over W
    wall: tuple = (2500.0, 5000.0)  # background depth range
    big_hole: bool = False          # one hole wider than a level-4 pixel
    far_patch: bool = False         # holes in a patch at the largest depth
    sparse_patch: bool = False      # largest depth where x & y == 0 in one 16x16 block
    far_window: bool = False        # 64x64 window at the largest depth around a 24x16 hole
    multipath_off: bool = False     # mp_near above 8, so no pixel may be flagged as multipath
    purpose: str = ""


CASES = (
    Case("workload", 224, 172, frames=2, seed=101, big_hole=True, far_patch=True, far_window=True,
         purpose="full size at reset register values, back to back"),
    Case("w176", 176, 24, frames=2, seed=176, filter_register=0x00520C18, amplitude_register=0x050,
         sparse_patch=True,
         purpose="idle cycle after each level-4 row, odd level-4 width"),
    Case("w223", 223, 20, frames=1, seed=223, filter_register=0x00630628, amplitude_register=0x030,
         purpose="odd width on the line buffers"),
    Case("w200", 200, 12, frames=1, seed=200, far_patch=True,
         purpose="idle cycle after each level-4 row, single level-4 row"),
    Case("w216", 216, 12, frames=1, seed=216, filter_register=0x00720A10, amplitude_register=0x060,
         far_patch=True,
         purpose="level-3 width 27 without idle cycles"),
    Case("small8", 8, 8, frames=3, seed=8, filter_register=0x00410410, amplitude_register=0x080,
         focal=0.375, wall=(6500.0, 8100.0),
         purpose="smallest frame, wide field of view, vertex saturation"),
    Case("small13x9", 13, 9, frames=3, seed=13, filter_register=0x00730C30, amplitude_register=0xFFF,
         purpose="odd sizes at every level"),
    Case("odd", 221, 17, frames=2, seed=221, filter_register=0x00631020, amplitude_register=0x048,
         far_patch=True, sparse_patch=True,
         purpose="odd width and height"),
    Case("filters_off", 40, 24, frames=2, seed=40, filter_register=0x00990010, amplitude_register=0x800,
         far_patch=True, sparse_patch=True, multipath_off=True,
         purpose="fly_support and mp_near above 8, thr_rel 0"),
)


# RANDOM NUMBERS

# Only random() is used, because its sequence for a given seed is the one
# that Python keeps stable across versions.
def uniform(rng, low, high):
    return low + (high - low) * rng.random()


def integer(rng, low, high):
    return min(high, low + int(rng.random() * (high - low + 1)))


def gaussian(rng):
    return (rng.random() + rng.random() + rng.random() + rng.random() - 2.0) * 1.7320508075688772


# CAMERA AND RAY TABLES

@dataclasses.dataclass(frozen=True)
class Camera:
    fx: float
    fy: float
    cx: float
    cy: float

    def at_level(self, level):
        scale = 1 << level
        return Camera(self.fx / scale, self.fy / scale,
                      (self.cx + 0.5) / scale - 0.5, (self.cy + 0.5) / scale - 0.5)


def case_camera(case):
    fx = case.focal * case.width
    return Camera(fx, fx * 1.015, (case.width - 1) / 2 + 1.25, (case.height - 1) / 2 - 0.75)


def quantize_ray(value):
    return max(-32768, min(32767, math.floor(value * 16384 + 0.5)))


def pack_table(entries):
    words = []
    for index in range(dcu_model.RAY_WORDS):
        low = entries.get(2 * index, 0) & 0xFFFF
        high = entries.get(2 * index + 1, 0) & 0xFFFF
        words.append(high << 16 | low)
    return words


def ray_tables(case, camera):
    columns = {}
    rows = {}
    sizes = dcu_model.level_sizes(case.width, case.height)
    for level, (width, height) in enumerate(sizes):
        level_camera = camera.at_level(level)
        for x in range(width):
            columns[dcu_model.COLUMN_BASE[level] + x] = quantize_ray((x - level_camera.cx) / level_camera.fx)
        for y in range(height):
            rows[dcu_model.ROW_BASE[level] + y] = quantize_ray((y - level_camera.cy) / level_camera.fy)
    return pack_table(columns), pack_table(rows)


# SCENE

@dataclasses.dataclass
class Surface:
    kind: str           # plane or sphere
    shape: tuple        # plane (a, b, c, d) with aX + bY + cZ = d, sphere (X, Y, Z, radius)
    reflectivity: float
    box: tuple = None   # image rectangle (x0, y0, x1, y1) that clips a plane


def surface_depth(surface, ray_x, ray_y, x, y):
    if surface.box is not None:
        x0, y0, x1, y1 = surface.box
        if not (x0 <= x < x1 and y0 <= y < y1):
            return None
    if surface.kind == "plane":
        a, b, c, d = surface.shape
        denominator = a * ray_x + b * ray_y + c
        if denominator <= 1e-6:
            return None
        z = d / denominator
        return z if z > 0 else None
    center_x, center_y, center_z, radius = surface.shape
    length = ray_x * ray_x + ray_y * ray_y + 1.0
    along = ray_x * center_x + ray_y * center_y + center_z
    offset = center_x * center_x + center_y * center_y + center_z * center_z - radius * radius
    discriminant = along * along - length * offset
    if discriminant < 0:
        return None
    z = (along - math.sqrt(discriminant)) / length
    return z if z > 0 else None


def random_scene(case, camera, rng):
    left = -camera.cx / camera.fx
    right = (case.width - 1 - camera.cx) / camera.fx
    top = -camera.cy / camera.fy
    bottom = (case.height - 1 - camera.cy) / camera.fy

    # Back wall and floor
    surfaces = [Surface("plane", (uniform(rng, -0.35, 0.35), uniform(rng, -0.35, 0.35), 1.0,
                                  uniform(rng, *case.wall)), uniform(rng, 0.4, 1.0))]
    surfaces.append(Surface("plane", (0.0, 1.0, uniform(rng, -0.1, 0.1), uniform(rng, 900.0, 1500.0)),
                            uniform(rng, 0.3, 0.9)))

    # Spheres
    for _ in range(integer(rng, 1, 3)):
        depth = uniform(rng, 700.0, 2600.0)
        ray_x = uniform(rng, left, right)
        ray_y = uniform(rng, top, bottom)
        radius = depth * uniform(rng, 0.05, 0.25) * (right - left) / 2
        surfaces.append(Surface("sphere", (depth * ray_x, depth * ray_y, depth, radius), uniform(rng, 0.3, 1.0)))

    # Boxes and steps, some of them sloped
    for _ in range(integer(rng, 1, 3)):
        x0 = integer(rng, -case.width // 4, case.width - 2)
        y0 = integer(rng, -case.height // 4, case.height - 2)
        x1 = x0 + integer(rng, 2, max(3, case.width // 2))
        y1 = y0 + integer(rng, 2, max(3, case.height // 2))
        shape = (uniform(rng, -0.6, 0.6), uniform(rng, -0.6, 0.6), 1.0, uniform(rng, 600.0, 3000.0))
        surfaces.append(Surface("plane", shape, uniform(rng, 0.3, 1.0), (x0, y0, x1, y1)))
    return surfaces


def render(scene, camera, width, height):
    """Nearest surface depth (0 where nothing is hit) and its reflectivity."""
    depth = [[0.0] * width for _ in range(height)]
    reflectivity = [[0.0] * width for _ in range(height)]
    for y in range(height):
        ray_y = (y - camera.cy) / camera.fy
        for x in range(width):
            ray_x = (x - camera.cx) / camera.fx
            for surface in scene:
                z = surface_depth(surface, ray_x, ray_y, x, y)
                if z is not None and (depth[y][x] == 0.0 or z < depth[y][x]):
                    depth[y][x] = z
                    reflectivity[y][x] = surface.reflectivity
    return depth, reflectivity


def sensed_amplitude(depth, reflectivity):
    if depth <= 0.0:
        return 0.0
    return reflectivity * 2.5e9 / (depth * depth)


# FRAME SYNTHESIS

def mix_flying_pixels(depth, reflectivity, rng, probability):
    """Blend pixels at depth edges between foreground and background."""
    height = len(depth)
    width = len(depth[0])
    mixed = [row[:] for row in depth]
    mixed_reflectivity = [row[:] for row in reflectivity]
    for y in range(height):
        for x in range(width):
            for column, row in ((x + 1, y), (x, y + 1)):
                if column >= width or row >= height:
                    continue
                here = depth[y][x]
                other = depth[row][column]
                if here == 0.0 or other == 0.0 or abs(here - other) < 200.0:
                    continue
                if rng.random() < probability:
                    weight = uniform(rng, 0.2, 0.8)
                    mixed[y][x] = weight * here + (1.0 - weight) * other
                    mixed_reflectivity[y][x] = 0.5 * reflectivity[y][x]
    return mixed, mixed_reflectivity


def quantize(depth, reflectivity, rng):
    height = len(depth)
    width = len(depth[0])
    depth_map = [[0] * width for _ in range(height)]
    amplitude_map = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            true_depth = depth[y][x]
            amplitude = sensed_amplitude(true_depth, reflectivity[y][x])
            amplitude = amplitude * (1.0 + 0.06 * gaussian(rng)) + 4.0 * gaussian(rng)
            amplitude_map[y][x] = max(0, min(MAX_AMPLITUDE, math.floor(amplitude + 0.5)))
            if true_depth == 0.0:
                continue
            noisy = true_depth * (1.0 + 0.002 * gaussian(rng)) + 2.0 * gaussian(rng)
            value = math.floor(noisy + 0.5)
            depth_map[y][x] = value if 1 <= value <= MAX_DEPTH else 0
    return depth_map, amplitude_map


def add_outliers(depth, amplitude, rng):
    """Isolated far returns, most with low amplitude (multipath), and a few near speckles."""
    height = len(depth)
    width = len(depth[0])
    for _ in range(max(2, round(0.003 * width * height))):
        x = integer(rng, 1, width - 2)
        y = integer(rng, 1, height - 2)
        if depth[y][x] == 0:
            continue
        depth[y][x] = min(MAX_DEPTH, depth[y][x] + integer(rng, 400, 1500))
        if rng.random() < 0.75:
            amplitude[y][x] = integer(rng, 2, 40)
    for _ in range(max(1, round(0.001 * width * height))):
        x = integer(rng, 0, width - 1)
        y = integer(rng, 0, height - 1)
        depth[y][x] = max(1, depth[y][x] * 6 // 10)


def add_far_patch(depth, amplitude, rng):
    """A patch at the largest depth on the left frame border, with small holes.

    A fill among values of the largest depth saturates at a weight sum of 12,
    which occurs along the frame border, so the patch is placed there. An
    aligned 4x4 hole on the border does the same for level 2."""
    height = len(depth)
    size = min(32, height - 1)
    y0 = 0 if rng.random() < 0.5 else height - size
    for y in range(y0, y0 + size):
        for x in range(size):
            depth[y][x] = MAX_DEPTH
            amplitude[y][x] = integer(rng, 90, 140)
    for _ in range(size * size // 8):
        x = integer(rng, 0, size - 2)
        y = integer(rng, y0, y0 + size - 2)
        hole_width = integer(rng, 1, 2)
        hole_height = integer(rng, 1, 2)
        for row in range(y, y + hole_height):
            for column in range(x, x + hole_width):
                depth[row][column] = 0
    hole_row = (y0 + size // 2) & ~3
    for y in range(hole_row, min(hole_row + 4, height)):
        for x in range(4):
            depth[y][x] = 0


def add_sparse_patch(depth, amplitude, rng):
    """One level-4 pixel at the largest depth in which every 2x2 group lacks its lower right member.

    Each level then averages three full-scale values with the rounded-up
    reciprocal of 3, which gives the largest value a push can reach."""
    height = len(depth)
    width = len(depth[0])
    x0 = 16 * integer(rng, 0, width // 16 - 1)
    y0 = 16 * integer(rng, 0, height // 16 - 1)
    for y in range(16):
        for x in range(16):
            depth[y0 + y][x0 + x] = MAX_DEPTH if x & y == 0 else 0
            amplitude[y0 + y][x0 + x] = integer(rng, 90, 140)


def add_far_window(depth, amplitude, rng):
    """A 64x64 window at the largest depth around a hole of one level-4 pixel and half its neighbor.

    The level-3 fills next to that hole miss one coarse neighbor of weight 3,
    and with a weight sum of 13 they saturate."""
    height = len(depth)
    width = len(depth[0])
    x0 = 16 * integer(rng, 0, (width - 64) // 16)
    y0 = 16 * integer(rng, 0, (height - 64) // 16)
    for y in range(y0, y0 + 64):
        for x in range(x0, x0 + 64):
            hole = x0 + 16 <= x < x0 + 40 and y0 + 16 <= y < y0 + 32
            depth[y][x] = 0 if hole else MAX_DEPTH
            amplitude[y][x] = integer(rng, 90, 140)


def add_holes(depth, rng, case):
    """Random single holes, small blobs and optionally one large blob."""
    height = len(depth)
    width = len(depth[0])
    blobs = []
    for _ in range(1 + width * height // 6000):
        blobs.append((uniform(rng, 0, width), uniform(rng, 0, height),
                      uniform(rng, 0.8, max(1.5, width / 14)), uniform(rng, 0.8, max(1.5, height / 10))))
    if case.big_hole:
        blobs.append((uniform(rng, width * 0.2, width * 0.8), uniform(rng, height * 0.2, height * 0.8),
                      uniform(rng, 28.0, 40.0), uniform(rng, 24.0, 34.0)))
    for y in range(height):
        for x in range(width):
            inside = any(((x - bx) / rx) ** 2 + ((y - by) / ry) ** 2 <= 1.0 for bx, by, rx, ry in blobs)
            if inside or rng.random() < 0.015:
                depth[y][x] = 0


def synthesize_frame(case, camera, rng):
    scene = random_scene(case, camera, rng)
    depth, reflectivity = render(scene, camera, case.width, case.height)
    depth, reflectivity = mix_flying_pixels(depth, reflectivity, rng, 0.35)
    depth_map, amplitude_map = quantize(depth, reflectivity, rng)
    add_outliers(depth_map, amplitude_map, rng)
    if case.far_patch:
        add_far_patch(depth_map, amplitude_map, rng)
    add_holes(depth_map, rng, case)
    if case.sparse_patch:
        add_sparse_patch(depth_map, amplitude_map, rng)
    if case.far_window:
        add_far_window(depth_map, amplitude_map, rng)
    return [amplitude_map[y][x] << dcu_model.DEPTH_BITS[0] | depth_map[y][x]
            for y in range(case.height) for x in range(case.width)]


# FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(case, folder, newton_steps):
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(case.seed)
    camera = case_camera(case)
    ray_col, ray_row = ray_tables(case, camera)
    schedule = dcu_model.frame_schedule(case.width, case.height, newton_steps)
    config = dcu_model.FrameConfig(case.width, case.height, ray_col, ray_row,
                                   case.filter_register, case.amplitude_register, newton_steps)

    params = [case.width, case.height, case.filter_register, case.amplitude_register, newton_steps,
              case.frames, schedule.words, schedule.coarse_cycles, schedule.drain_cycles]
    write_lines(os.path.join(folder, "params.hex"), [f"{value:08x}" for value in params + ray_col + ray_row])

    summary = collections.Counter()
    dcu_model.saturations.clear()
    for frame in range(case.frames):
        pixels = synthesize_frame(case, camera, rng)
        result = dcu_model.run_frame(pixels, config)
        write_lines(os.path.join(folder, f"frame{frame}_in.hex"), [f"{value:07x}" for value in pixels])
        write_lines(os.path.join(folder, f"frame{frame}_out.hex"), [f"{word.packed():028x}" for word in result.words])
        write_lines(os.path.join(folder, f"frame{frame}_cycle.hex"), [f"{word.cycle:08x}" for word in result.words])
        write_lines(os.path.join(folder, f"frame{frame}_counts.hex"), [f"{result.flying:04x}", f"{result.multipath:04x}"])

        summary["flying"] += result.flying
        summary["multipath"] += result.multipath
        summary["raw holes"] += sum(1 for value in pixels if value & MAX_DEPTH == 0)
        summary["filled"] += sum(word.filled for word in result.words)
        summary["holes out"] += sum(word.vertex[2] == 0 for word in result.words)
        summary["normals"] += sum(word.normal_valid for word in result.words)
    summary.update({f"saturated {step}": count for step, count in dcu_model.saturations.items()})

    if case.multipath_off:
        if summary["flying"] == 0 or summary["multipath"] != 0:
            raise SystemExit(f"case {case.name}: the filter flags {summary['flying']} flying and "
                             f"{summary['multipath']} multipath pixels, only flying may be flagged")
    elif summary["flying"] == 0 or summary["multipath"] == 0:
        raise SystemExit(f"case {case.name}: the filter flags {summary['flying']} flying and "
                         f"{summary['multipath']} multipath pixels, both must be flagged")
    return summary


README = """\
Generated by model/gen_cases.py. Do not edit any file in this folder.

Regenerate with `python3 model/gen_cases.py --out tests/cases` and verify a
checkout with `python3 model/gen_cases.py --check tests/cases`, which fails
if any file here differs from a fresh generation. Every file is readable by
$readmemh, one value per line in hex.

Each case folder contains:

- params.hex: W, H, FILTER, AMPLITUDE, NEWTON_STEPS, number of frames,
  output words per frame, coarse_cycles, drain_cycles, then the 256
  RAY_COL words and the 256 RAY_ROW words.
- frame<k>_in.hex: W*H pixels in row-major order, {{amp[11:0], depth[12:0]}}.
- frame<k>_out.hex: the 112-bit output words in output order (levels 4, 3,
  2, 1, 0, each row-major).
- frame<k>_cycle.hex: for each output word, the cycle n in which it is on
  map_data, counted from edge c0 that samples the frame's last pixel. The
  word is therefore sampled by the next stage at edge c0 + n + 1.
- frame<k>_counts.hex: FLYING and MULTIPATH after the frame's last word.

coarse_cycles and drain_cycles are the cycles of the last level-4 word and
of the last word. A frame's first-pixel-to-last-word figure is drain_cycles
+ W*H - 1 when its pixels arrive one per cycle.

Cases (NEWTON_STEPS = {newton_steps}):

{table}
"""


def readme_table():
    header = ("case", "size", "frames", "FILTER", "AMPLITUDE", "purpose")
    rows = [header]
    for case in CASES:
        rows.append((case.name, f"{case.width}x{case.height}", str(case.frames),
                     f"0x{case.filter_register:08X}", f"0x{case.amplitude_register:03X}", case.purpose))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = []
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def generate(folder, newton_steps, verbose=True):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "README"),
                README.format(newton_steps=newton_steps, table=readme_table()).rstrip("\n").split("\n"))
    for case in CASES:
        summary = write_case(case, os.path.join(folder, case.name), newton_steps)
        if verbose:
            figures = ", ".join(f"{key} {value}" for key, value in sorted(summary.items()))
            print(f"{case.name}: {figures}")


def folder_files(folder):
    """The README and every file of a case folder (one that holds params.hex).

    Other folders of tests/cases hold hand-written inputs of other checks."""
    files = set()
    for root, _, names in os.walk(folder):
        if root != folder and "params.hex" not in names:
            continue
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), folder)
            if root != folder or name == "README":
                files.add(relative)
    return files


def check(folder, newton_steps):
    if not os.path.isdir(folder):
        print(f"{folder}: no such folder")
        return 1
    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh, newton_steps, verbose=False)
        expected = folder_files(fresh)
        present = folder_files(folder)
        problems = []
        problems += [f"missing: {name}" for name in sorted(expected - present)]
        problems += [f"not generated: {name}" for name in sorted(present - expected)]
        for name in sorted(expected & present):
            if not filecmp.cmp(os.path.join(fresh, name), os.path.join(folder, name), shallow=False):
                problems.append(f"differs: {name}")
    for problem in problems:
        print(problem)
    print(f"{len(expected)} files generated, {len(problems)} problems")
    return 1 if problems else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases from the reference model")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="folder to write the cases into")
    target.add_argument("--check", help="folder to compare with a fresh generation")
    parser.add_argument("--newton-steps", type=int, choices=(1, 2, 3), default=dcu_model.NEWTON_STEPS)
    arguments = parser.parse_args(argv)

    if arguments.check:
        return check(arguments.check, arguments.newton_steps)
    generate(arguments.out, arguments.newton_steps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
