#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import os
import sys

NEWTON_STEPS = 1

# FRAME AND LEVELS
LEVELS = 5
MIN_SIZE = 8
MAX_WIDTH = 224
MAX_HEIGHT = 172
FRACTION_BITS = (0, 6, 3, 3, 3)
DEPTH_BITS = (13, 19, 16, 16, 16)
AMPLITUDE_BITS = 12
PIXEL_BITS = 25

# RAY TABLES
COLUMN_BASE = (0, 224, 336, 392, 420)
ROW_BASE = (0, 172, 258, 301, 323)
RAY_WORDS = 256

# REGISTER RESET VALUES
FILTER_RESET = 0x00620820
AMPLITUDE_RESET = 0x040

COUNT_LIMIT = 65535

RECIPROCAL = {
    1: 65536, 2: 32768, 3: 21846, 4: 16384,
    6: 10923, 7: 9363, 9: 7282, 10: 6554,
    12: 5462, 13: 5042, 15: 4370, 16: 4096,
}

SEED = {
    8: 31790, 9: 30070, 10: 28602, 11: 27330, 12: 26214, 13: 25225,
    14: 24339, 15: 23541, 16: 22817, 17: 22155, 18: 21548, 19: 20988,
    20: 20470, 21: 19988, 22: 19539, 23: 19119, 24: 18725, 25: 18354,
    26: 18004, 27: 17674, 28: 17361, 29: 17064, 30: 16782, 31: 16514,
}

# OUTPUT WORD FIELDS
VERTEX_BITS = 20
NORMAL_BITS = 14
VX_LSB, VY_LSB, VZ_LSB = 0, 20, 40
NX_LSB, NY_LSB, NZ_LSB = 60, 74, 88
LEVEL_LSB = 102
MEASURED_BIT = 105
FILLED_BIT = 106
NORMAL_VALID_BIT = 107
FIRST_BIT = 108
LAST_BIT = 109
FRAME_END_BIT = 110
ROW_START_BIT = 111
WORD_BITS = 112

# Output passes in leaving order
OUTPUT_PASSES = (("O4", 4), ("U3", 3), ("U2", 2), ("U1", 1), ("U0", 0))

# Clamps taken by the saturating steps, by step name. Case generation
# reads this to show which saturations a case reaches.
saturations = collections.Counter()


# COMMON STEPS

def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def saturate_unsigned(value, bits, step):
    top = (1 << bits) - 1
    if value > top:
        saturations[step] += 1
        return top
    return value


def saturate_signed(value, bits, step):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    if value > top:
        saturations[step] += 1
        return top
    if value < bottom:
        saturations[step] += 1
        return bottom
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_newton_steps(newton_steps):
    if newton_steps not in (1, 2, 3):
        raise ValueError(f"NEWTON_STEPS must be 1 to 3, got {newton_steps}")


def check_frame_size(width, height):
    if not (MIN_SIZE <= width <= MAX_WIDTH and MIN_SIZE <= height <= MAX_HEIGHT):
        raise ValueError(f"frame size {width}x{height} outside {MIN_SIZE}x{MIN_SIZE} to {MAX_WIDTH}x{MAX_HEIGHT}")


def check_register(name, value):
    if not 0 <= value < (1 << 32):
        raise ValueError(f"{name} value {value:#x} is not a 32-bit word")


# LEVEL SIZES

def level_sizes(width, height):
    check_frame_size(width, height)
    return [(ceil_div(width, 1 << level), ceil_div(height, 1 << level)) for level in range(LEVELS)]


def blank_map(width, height):
    return [[0] * width for _ in range(height)]


# FILTER

@dataclasses.dataclass(frozen=True)
class FilterSettings:
    thr_abs: int
    thr_rel: int
    fly_support: int
    mp_near: int
    mp_amp: int


def filter_settings(filter_register=FILTER_RESET, amplitude_register=AMPLITUDE_RESET):
    check_register("FILTER", filter_register)
    check_register("AMPLITUDE", amplitude_register)
    return FilterSettings(
        thr_abs=filter_register & 0xFF,
        thr_rel=(filter_register >> 8) & 0xFF,
        fly_support=(filter_register >> 16) & 0xF,
        mp_near=(filter_register >> 20) & 0xF,
        mp_amp=amplitude_register & 0xFFF,
    )


def classify_pixel(depth, amplitude, x, y, settings):
    """Return (flying, multipath) of pixel (x, y) from the raw depth and amplitude maps."""
    height = len(depth)
    width = len(depth[0])
    center = depth[y][x]
    threshold = settings.thr_abs + ((center * settings.thr_rel) >> 8)

    support = 0
    near = 0
    far = 0
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dx == 0 and dy == 0:
                continue
            column = x + dx
            row = y + dy
            if not (0 <= column < width and 0 <= row < height):
                continue
            neighbor = depth[row][column]
            if neighbor == 0:
                continue
            if abs(neighbor - center) <= threshold:
                support += 1
            elif center - neighbor > threshold:
                near += 1
            else:
                far += 1

    flying = support < settings.fly_support and near >= 1 and far >= 1
    multipath = near >= settings.mp_near and amplitude[y][x] < settings.mp_amp
    return flying, multipath


def filter_frame(depth, amplitude, settings):
    """Return level 0 and the frame's flying and multipath counts."""
    height = len(depth)
    width = len(depth[0])
    level0 = blank_map(width, height)
    flying_count = 0
    multipath_count = 0
    for y in range(height):
        for x in range(width):
            center = depth[y][x]
            if center == 0:
                continue
            flying, multipath = classify_pixel(depth, amplitude, x, y, settings)
            if flying:
                flying_count = min(flying_count + 1, COUNT_LIMIT)
            elif multipath:
                multipath_count = min(multipath_count + 1, COUNT_LIMIT)
            else:
                level0[y][x] = center
    return level0, flying_count, multipath_count


# PUSH

def push_level(fine, level):
    """Average level `level` into level `level` + 1."""
    fine_height = len(fine)
    fine_width = len(fine[0])
    width = ceil_div(fine_width, 2)
    height = ceil_div(fine_height, 2)
    shift = 16 + FRACTION_BITS[level] - FRACTION_BITS[level + 1]
    coarse = blank_map(width, height)
    for y in range(height):
        for x in range(width):
            values = []
            for row in (2 * y, 2 * y + 1):
                for column in (2 * x, 2 * x + 1):
                    if row < fine_height and column < fine_width and fine[row][column] != 0:
                        values.append(fine[row][column])
            if values:
                average = (sum(values) * RECIPROCAL[len(values)]) >> shift
                coarse[y][x] = saturate_unsigned(average, DEPTH_BITS[level + 1], f"push {level + 1}")
    return coarse


def build_pyramid(level0):
    pyramid = [level0]
    for level in range(LEVELS - 1):
        pyramid.append(push_level(pyramid[level], level))
    return pyramid


# PULL

def upsample_taps(position, coarse_size):
    """Coarse neighbors and weights along one axis, those outside the level left out."""
    half = position // 2
    if position % 2 == 0:
        taps = ((half - 1, 1), (half, 3))
    else:
        taps = ((half, 3), (half + 1, 1))
    return [(index, weight) for index, weight in taps if 0 <= index < coarse_size]


def pull_pixel(coarse, x, y, level):
    """Bilinear fill of hole (x, y) of level `level` from the filled level above."""
    coarse_height = len(coarse)
    coarse_width = len(coarse[0])
    weight_sum = 0
    weighted_sum = 0
    for row, row_weight in upsample_taps(y, coarse_height):
        for column, column_weight in upsample_taps(x, coarse_width):
            value = coarse[row][column]
            if value != 0:
                weight = row_weight * column_weight
                weight_sum += weight
                weighted_sum += weight * value
    if weight_sum == 0:
        return 0
    shift = 16 + FRACTION_BITS[level + 1] - FRACTION_BITS[level]
    return saturate_unsigned((weighted_sum * RECIPROCAL[weight_sum]) >> shift, DEPTH_BITS[level], f"pull {level}")


def pull_level(pushed, coarse_filled, level):
    filled = [row[:] for row in pushed]
    for y, row in enumerate(filled):
        for x, value in enumerate(row):
            if value == 0:
                row[x] = pull_pixel(coarse_filled, x, y, level)
    return filled


def fill_pyramid(pushed):
    """Level 4 as pushed, then levels 3 to 0, each from the filled level above."""
    filled = [None] * LEVELS
    filled[LEVELS - 1] = pushed[LEVELS - 1]
    for level in range(LEVELS - 2, -1, -1):
        filled[level] = pull_level(pushed[level], filled[level + 1], level)
    return filled


# BACK-PROJECTION

def ray_entries(words):
    """Unpack a ray table of 256 words into its 512 signed Q2.14 factors."""
    if len(words) != RAY_WORDS:
        raise ValueError(f"a ray table has {RAY_WORDS} words, got {len(words)}")
    entries = []
    for word in words:
        check_register("ray table", word)
        entries.append(to_signed(word, 16))
        entries.append(to_signed(word >> 16, 16))
    return entries


def back_project(depth, level, column_factor, row_factor):
    z = depth << (6 - FRACTION_BITS[level])
    vx = saturate_signed((z * column_factor) >> 14, VERTEX_BITS, "vertex")
    vy = saturate_signed((z * row_factor) >> 14, VERTEX_BITS, "vertex")
    return (vx, vy, z)


def vertex_map(depth, level, column_rays, row_rays):
    vertices = []
    for y, row in enumerate(depth):
        row_factor = row_rays[ROW_BASE[level] + y]
        vertices.append([back_project(value, level, column_rays[COLUMN_BASE[level] + x], row_factor)
                         for x, value in enumerate(row)])
    return vertices


# NORMAL

def block_scale(components):
    """Shift every component right by k = max(0, bitlength(m) - 15), m the OR of the magnitudes."""
    magnitude = 0
    for component in components:
        magnitude |= ~component if component < 0 else component
    shift = max(0, magnitude.bit_length() - 15)
    return [component >> shift for component in components]


def neighbor_differences(vertex, left, upper):
    """Return a' and b' after the joint block scaling."""
    a = [v - l for v, l in zip(vertex, left)]
    b = [v - u for v, u in zip(vertex, upper)]
    assert all(fits_signed(component, 21) for component in a + b)
    scaled = block_scale(a + b)
    assert all(fits_signed(component, 16) for component in scaled)
    return scaled[:3], scaled[3:]


def cross_product(b, a):
    n = [b[1] * a[2] - b[2] * a[1],
         b[2] * a[0] - b[0] * a[2],
         b[0] * a[1] - b[1] * a[0]]
    assert all(fits_signed(component, 32) for component in n)
    return n


def reciprocal_sqrt(q, newton_steps):
    """Return (y, s) with y / 2^15 close to 2^30 / sqrt(q << 2s) for the 32-bit q."""
    assert 1 <= q < (1 << 32)
    s = (31 - (q.bit_length() - 1)) // 2
    a = q << (2 * s)
    y = SEED[a >> 27]
    h = a >> 16
    for _ in range(newton_steps):
        t1 = (y * y) >> 15
        t2 = (h * t1) >> 14
        t3 = max(0, 98304 - t2)
        y = (y * t3) >> 16
    assert 0 <= y < (1 << 16)
    return y, s


def normalize(n, newton_steps):
    """Scale the block-scaled cross product n' to length 4096, or None if it is zero."""
    if n == [0, 0, 0]:
        return None
    q = n[0] * n[0] + n[1] * n[1] + n[2] * n[2]
    y, s = reciprocal_sqrt(q, newton_steps)
    return tuple(saturate_signed((component * y) >> (18 - s), NORMAL_BITS, "normal") for component in n)


def normal_vector(vertex, left, upper, newton_steps=None):
    """Unit normal (1.0 = 4096) from the vertex and its left and upper neighbors, or None."""
    if newton_steps is None:
        newton_steps = NEWTON_STEPS
    a, b = neighbor_differences(vertex, left, upper)
    n = block_scale(cross_product(b, a))
    return normalize(n, newton_steps)


# OUTPUT WORD

@dataclasses.dataclass
class OutputWord:
    level: int
    x: int
    y: int
    vertex: tuple
    normal: tuple
    measured: bool
    filled: bool
    normal_valid: bool
    first: bool
    last: bool
    frame_end: bool
    row_start: bool
    cycle: int

    def packed(self):
        vx, vy, vz = self.vertex
        nx, ny, nz = self.normal
        field_mask = (1 << VERTEX_BITS) - 1
        normal_mask = (1 << NORMAL_BITS) - 1
        word = (vx & field_mask) << VX_LSB
        word |= (vy & field_mask) << VY_LSB
        word |= vz << VZ_LSB
        word |= (nx & normal_mask) << NX_LSB
        word |= (ny & normal_mask) << NY_LSB
        word |= (nz & normal_mask) << NZ_LSB
        word |= self.level << LEVEL_LSB
        word |= int(self.measured) << MEASURED_BIT
        word |= int(self.filled) << FILLED_BIT
        word |= int(self.normal_valid) << NORMAL_VALID_BIT
        word |= int(self.first) << FIRST_BIT
        word |= int(self.last) << LAST_BIT
        word |= int(self.frame_end) << FRAME_END_BIT
        word |= int(self.row_start) << ROW_START_BIT
        assert 0 <= vz < (1 << VERTEX_BITS) and word < (1 << WORD_BITS)
        return word


def unpack_word(word):
    field_mask = (1 << VERTEX_BITS) - 1
    normal_mask = (1 << NORMAL_BITS) - 1
    return {
        "vx": to_signed((word >> VX_LSB) & field_mask, VERTEX_BITS),
        "vy": to_signed((word >> VY_LSB) & field_mask, VERTEX_BITS),
        "vz": (word >> VZ_LSB) & field_mask,
        "nx": to_signed((word >> NX_LSB) & normal_mask, NORMAL_BITS),
        "ny": to_signed((word >> NY_LSB) & normal_mask, NORMAL_BITS),
        "nz": to_signed((word >> NZ_LSB) & normal_mask, NORMAL_BITS),
        "level": (word >> LEVEL_LSB) & 7,
        "measured": (word >> MEASURED_BIT) & 1,
        "filled": (word >> FILLED_BIT) & 1,
        "normal": (word >> NORMAL_VALID_BIT) & 1,
        "first": (word >> FIRST_BIT) & 1,
        "last": (word >> LAST_BIT) & 1,
        "frame_end": (word >> FRAME_END_BIT) & 1,
        "row_start": (word >> ROW_START_BIT) & 1,
    }


# FRAME SCHEDULE

def output_latency(newton_steps):
    check_newton_steps(newton_steps)
    pass_to_backprojection = 8
    backprojection = 4
    normal_unit = 20 + 7 * newton_steps
    return pass_to_backprojection + backprojection + normal_unit + 1


@dataclasses.dataclass(frozen=True)
class Schedule:
    width: int
    height: int
    newton_steps: int
    pass_start: dict        # cycles after c0
    level_pixels: tuple
    output_latency: int

    def word_cycle(self, level, index):
        name = next(name for name, pass_level in OUTPUT_PASSES if pass_level == level)
        return self.pass_start[name] + index + self.output_latency

    @property
    def coarse_cycles(self):
        return self.word_cycle(4, self.level_pixels[4] - 1)

    @property
    def drain_cycles(self):
        return self.word_cycle(0, self.level_pixels[0] - 1)

    @property
    def frame_cycles(self):
        return self.drain_cycles + self.level_pixels[0] - 1

    @property
    def words(self):
        return sum(self.level_pixels)


def frame_schedule(width, height, newton_steps=None):
    if newton_steps is None:
        newton_steps = NEWTON_STEPS
    sizes = level_sizes(width, height)
    pixels = tuple(level_width * level_height for level_width, level_height in sizes)
    (w0, _), (w1, _), (_, _), (w3, _), (w4, h4) = sizes
    r4 = max(w4, 2 * ceil_div(w3, 4))

    start = {}
    start["P2"] = w0 + w1 + 48
    start["P3"] = start["P2"] + pixels[2] + 16
    start["P4"] = start["P3"] + pixels[3] + 16
    start["O4"] = start["P4"] + h4 * r4 + 16
    start["U3"] = start["O4"] + pixels[4] + 16
    start["U2"] = start["U3"] + pixels[3] + 16
    start["U1"] = start["U2"] + pixels[2] + 16
    start["U0"] = start["U1"] + pixels[1] + 16
    return Schedule(width, height, newton_steps, start, pixels, output_latency(newton_steps))


# FRAME

@dataclasses.dataclass
class FrameConfig:
    width: int
    height: int
    ray_col: list                   # 256 words
    ray_row: list                   # 256 words
    filter_register: int = FILTER_RESET
    amplitude_register: int = AMPLITUDE_RESET
    newton_steps: int = None


@dataclasses.dataclass
class FrameResult:
    words: list
    flying: int
    multipath: int
    level0: list
    pushed: list
    filled: list
    schedule: Schedule


def split_pixels(pixels, width, height):
    """Depth and amplitude maps from the row-major 25-bit {amp, depth} values."""
    if len(pixels) != width * height:
        raise ValueError(f"a {width}x{height} frame has {width * height} pixels, got {len(pixels)}")
    depth = blank_map(width, height)
    amplitude = blank_map(width, height)
    for index, value in enumerate(pixels):
        if not 0 <= value < (1 << PIXEL_BITS):
            raise ValueError(f"pixel {index} value {value:#x} is wider than {PIXEL_BITS} bits")
        y, x = divmod(index, width)
        depth[y][x] = value & ((1 << DEPTH_BITS[0]) - 1)
        amplitude[y][x] = value >> DEPTH_BITS[0]
    return depth, amplitude


def level_words(pushed, filled, level, column_rays, row_rays, schedule, newton_steps):
    vertices = vertex_map(filled, level, column_rays, row_rays)
    height = len(filled)
    width = len(filled[0])
    words = []
    for y in range(height):
        for x in range(width):
            index = y * width + x
            depth = filled[y][x]
            normal = None
            if x > 0 and y > 0 and depth != 0 and filled[y][x - 1] != 0 and filled[y - 1][x] != 0:
                normal = normal_vector(vertices[y][x], vertices[y][x - 1], vertices[y - 1][x], newton_steps)
            last = index == width * height - 1
            words.append(OutputWord(
                level=level,
                x=x,
                y=y,
                vertex=vertices[y][x],
                normal=normal if normal is not None else (0, 0, 0),
                measured=pushed[y][x] != 0,
                filled=pushed[y][x] == 0 and depth != 0,
                normal_valid=normal is not None,
                first=index == 0,
                last=last,
                frame_end=last and level == 0,
                row_start=x == 0,
                cycle=schedule.word_cycle(level, index),
            ))
    return words


def run_frame(pixels, config):
    newton_steps = NEWTON_STEPS if config.newton_steps is None else config.newton_steps
    check_newton_steps(newton_steps)
    check_frame_size(config.width, config.height)
    settings = filter_settings(config.filter_register, config.amplitude_register)
    column_rays = ray_entries(config.ray_col)
    row_rays = ray_entries(config.ray_row)
    depth, amplitude = split_pixels(pixels, config.width, config.height)
    schedule = frame_schedule(config.width, config.height, newton_steps)

    level0, flying, multipath = filter_frame(depth, amplitude, settings)
    pushed = build_pyramid(level0)
    filled = fill_pyramid(pushed)

    words = []
    for _, level in OUTPUT_PASSES:
        words.extend(level_words(pushed[level], filled[level], level, column_rays, row_rays, schedule, newton_steps))
    return FrameResult(words, flying, multipath, level0, pushed, filled, schedule)


# HEX FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex value: {text!r}") from None
    return values


def read_case_params(path):
    values = read_hex(path)
    if len(values) != 9 + 2 * RAY_WORDS:
        raise ValueError(f"{path}: expected {9 + 2 * RAY_WORDS} words, got {len(values)}")
    return {
        "width": values[0],
        "height": values[1],
        "filter_register": values[2],
        "amplitude_register": values[3],
        "newton_steps": values[4],
        "frames": values[5],
        "words": values[6],
        "coarse_cycles": values[7],
        "drain_cycles": values[8],
        "ray_col": values[9:9 + RAY_WORDS],
        "ray_row": values[9 + RAY_WORDS:],
    }


# COMMAND LINE

def print_schedule(arguments):
    for newton_steps in arguments.newton_steps or [NEWTON_STEPS]:
        schedule = frame_schedule(arguments.width, arguments.height, newton_steps)
        print(f"{arguments.width}x{arguments.height} NEWTON_STEPS={newton_steps} L_OUT={schedule.output_latency}")
        for name, _ in OUTPUT_PASSES:
            print(f"  T_{name} = c0 + {schedule.pass_start[name]}")
        print(f"  coarse_cycles {schedule.coarse_cycles}")
        print(f"  drain_cycles {schedule.drain_cycles}")
        print(f"  frame_cycles {schedule.frame_cycles}")


def print_frame(arguments):
    params = read_case_params(os.path.join(arguments.case, "params.hex"))
    newton_steps = arguments.newton_steps[0] if arguments.newton_steps else params["newton_steps"]
    config = FrameConfig(params["width"], params["height"], params["ray_col"], params["ray_row"],
                         params["filter_register"], params["amplitude_register"], newton_steps)
    pixels = read_hex(os.path.join(arguments.case, f"frame{arguments.frame}_in.hex"))
    result = run_frame(pixels, config)
    print(f"flying {result.flying} multipath {result.multipath}")
    print("index level x y cycle vx vy vz nx ny nz measured filled normal first last frame_end row_start word")
    for index, word in enumerate(result.words):
        flags = (word.measured, word.filled, word.normal_valid, word.first, word.last, word.frame_end, word.row_start)
        print(index, word.level, word.x, word.y, word.cycle, *word.vertex, *word.normal,
              *(int(flag) for flag in flags), f"{word.packed():028x}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Skiver-DCU reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    schedule_parser = commands.add_parser("schedule", help="print the output schedule figures of a frame size")
    schedule_parser.add_argument("--width", type=int, default=MAX_WIDTH)
    schedule_parser.add_argument("--height", type=int, default=MAX_HEIGHT)
    schedule_parser.add_argument("--newton-steps", type=int, nargs="+", choices=(1, 2, 3),
                                 help=f"one or more values (default {NEWTON_STEPS})")
    schedule_parser.set_defaults(handler=print_schedule)

    frame_parser = commands.add_parser("run", help="list the output words of one frame of a test case")
    frame_parser.add_argument("case", help="case folder holding params.hex and frame<k>_in.hex")
    frame_parser.add_argument("--frame", type=int, default=0)
    frame_parser.add_argument("--newton-steps", type=int, nargs=1, choices=(1, 2, 3),
                              help="override the value in params.hex")
    frame_parser.set_defaults(handler=print_frame)

    arguments = parser.parse_args(argv)
    arguments.handler(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
