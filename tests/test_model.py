import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import dcu_model as model  # noqa: E402
import gen_cases  # noqa: E402

ZERO_TABLE = [0] * model.RAY_WORDS


# TABLES

def test_reciprocal_table():
    for weight, value in model.RECIPROCAL.items():
        assert value == -(-65536 // weight)
    assert model.RECIPROCAL[3] == 21846
    assert model.RECIPROCAL[7] == 9363
    assert model.RECIPROCAL[15] == 4370
    # weight sums of the push (1 to 4) and of the pull (subsets of 1, 3, 3, 9)
    pull_sums = {sum(subset) for subset in ([1], [3], [9], [1, 3], [3, 3], [1, 9], [3, 9], [1, 3, 3],
                                             [1, 3, 9], [3, 3, 9], [1, 3, 3, 9])}
    assert set(model.RECIPROCAL) == {1, 2, 3, 4} | pull_sums


def test_seed_table():
    for index, value in model.SEED.items():
        assert value == math.floor(32768 / math.sqrt((index + 0.5) / 8) + 0.5)
    assert model.SEED[8] == 31790
    assert model.SEED[31] == 16514


# FILTER

def test_filter_register_fields():
    settings = model.filter_settings(0x00620820, 0x040)
    assert settings == model.FilterSettings(thr_abs=32, thr_rel=8, fly_support=2, mp_near=6, mp_amp=64)


def test_flying_pixel_window():
    # t = 32 + (1000 * 8 >> 8) = 63: one neighbor within t, three nearer, three farther
    depth = [[600, 600, 600],
             [0, 1000, 1030],
             [1400, 1400, 1400]]
    amplitude = [[1000] * 3 for _ in range(3)]
    settings = model.filter_settings()
    assert model.classify_pixel(depth, amplitude, 1, 1, settings) == (True, False)

    depth[1][0] = 1063  # exactly t away counts as support, so support = 2
    assert model.classify_pixel(depth, amplitude, 1, 1, settings) == (False, False)


def test_multipath_window():
    # t = 32 + (3000 * 8 >> 8) = 125, all eight neighbors nearer by more than t
    depth = [[2000] * 3 for _ in range(3)]
    depth[1][1] = 3000
    amplitude = [[500] * 3 for _ in range(3)]
    settings = model.filter_settings()

    amplitude[1][1] = 63
    assert model.classify_pixel(depth, amplitude, 1, 1, settings) == (False, True)
    amplitude[1][1] = 64
    assert model.classify_pixel(depth, amplitude, 1, 1, settings) == (False, False)

    amplitude[1][1] = 20
    depth[0][0] = depth[0][1] = depth[0][2] = 0  # five near neighbors left, mp_near is 6
    assert model.classify_pixel(depth, amplitude, 1, 1, settings) == (False, False)


def test_filter_corner_has_three_neighbors():
    depth = [[5000, 1000], [1000, 1000]]
    amplitude = [[10, 10], [10, 10]]
    settings = model.filter_settings(0x00320820, 0x040)  # mp_near 3
    assert model.classify_pixel(depth, amplitude, 0, 0, settings) == (False, True)


# PUSH

def test_push_two_by_two_with_one_hole():
    # n = 3, s = 3004, 3004 * 21846 = 65,625,384, >> 10 = 64087
    assert model.push_level([[1000, 0], [1001, 1003]], 0) == [[64087]]


def test_push_level1_to_level2():
    # 4 * 64000 * 16384 >> 19 = 8000, that is 1000.0 in 13.3
    assert model.push_level([[64000, 64000], [64000, 64000]], 1) == [[8000]]


def test_push_odd_size_and_empty_group():
    fine = [[8, 16, 24],
            [8, 16, 0],
            [40, 0, 0]]
    coarse = model.push_level(fine, 2)
    # (8 + 16 + 8 + 16) * 16384 >> 16 = 12, lone 24, lone 40, nothing at (1, 1)
    assert coarse == [[12, 24], [40, 0]]


# PULL

def test_upsample_taps():
    assert model.upsample_taps(0, 4) == [(0, 3)]
    assert model.upsample_taps(1, 4) == [(0, 3), (1, 1)]
    assert model.upsample_taps(2, 4) == [(0, 1), (1, 3)]
    assert model.upsample_taps(7, 4) == [(3, 3)]
    assert model.upsample_taps(6, 4) == [(2, 1), (3, 3)]


def test_pull_at_corner():
    # one coarse pixel of weight 9: 9 * 64000 * 7282 = 4,194,432,000, >> 22 = 1000
    assert model.pull_pixel([[64000, 70000], [70000, 70000]], 0, 0, 0) == 1000


def test_pull_at_border():
    # (0, 1): coarse (0, 0) weight 9 and (0, 1) weight 3, w = 12
    # (576000 + 193920) * 5462 = 4,205,303,040, >> 22 = 1002
    coarse = [[64000, 0], [64640, 0]]
    assert model.pull_pixel(coarse, 0, 1, 0) == 1002
    coarse[1][0] = 0
    assert model.pull_pixel(coarse, 0, 1, 0) == 1000


def test_pull_keeps_measured_and_leaves_isolated_holes():
    pushed = [[5, 0], [0, 0]]
    coarse = [[0]]
    assert model.pull_level(pushed, coarse, 3) == [[5, 0], [0, 0]]


def test_pull_saturates_to_level_field():
    # w = 12 from the left border, 8191 * 64 + 15 per coarse pixel gives 8192
    coarse = [[524239, 0], [524239, 0]]
    model.saturations.clear()
    assert model.pull_pixel(coarse, 0, 1, 0) == 8191
    assert model.saturations["pull 0"] == 1


def test_fill_order_uses_filled_coarser_level():
    # a 4x4 hole reaches level 2, which is filled from level 3, and level 0 from the filled level 1
    width = height = 16
    level0 = [[1000] * width for _ in range(height)]
    for y in range(4, 8):
        for x in range(4, 8):
            level0[y][x] = 0
    pushed = model.build_pyramid(level0)
    assert pushed[2][1][1] == 0
    filled = model.fill_pyramid(pushed)
    assert filled[2][1][1] == 8000
    assert filled[0][5][5] == 1000
    assert filled[4] == pushed[4]


# BACK-PROJECTION

def test_ray_entry_packing():
    words = [0] * model.RAY_WORDS
    words[170] = 0x1000F000  # entries 340 (bits 15:0) and 341 (bits 31:16)
    entries = model.ray_entries(words)
    assert entries[340] == -4096
    assert entries[341] == 4096
    assert model.COLUMN_BASE[2] + 5 == 341


def test_back_projection_level2():
    # d = 8000 in 13.3, z = 8000 << 3 = 64000, a factor of 0.25 gives 16000
    assert model.back_project(8000, 2, 4096, -4096) == (16000, -16000, 64000)
    assert model.back_project(64000, 1, 16384, 0) == (64000, 0, 64000)
    assert model.back_project(1000, 0, 0, 0) == (0, 0, 64000)
    assert model.back_project(0, 0, 16384, 16384) == (0, 0, 0)


def test_back_projection_saturation():
    # 524224 * 32767 >> 14 = 1,048,432, beyond the 20-bit field
    assert model.back_project(524224, 1, 32767, -32768) == (524287, -524288, 524224)


# NORMAL

def test_reciprocal_sqrt_of_one():
    # q = 2^30, s = 0, a >> 27 = 8, y0 = 31790, h = 16384
    # step 1: t1 = 30841, t2 = 30841, t3 = 67463, y = 2,144,648,770 >> 16 = 32724
    # step 2: t1 = 32680, t2 = 32680, t3 = 65624, y = 2,147,479,776 >> 16 = 32767
    assert model.reciprocal_sqrt(1 << 30, 1) == (32724, 0)
    assert model.reciprocal_sqrt(1 << 30, 2) == (32767, 0)
    assert model.reciprocal_sqrt(1, 2) == (32767, 15)


def test_normal_of_fronto_parallel_plane():
    vertex = (1000, 2000, 64000)
    left = (672, 2000, 64000)
    upper = (1000, 1672, 64000)
    for steps in (2, 3):
        nx, ny, nz = model.normal_vector(vertex, left, upper, steps)
        assert (nx, ny) == (0, 0)
        assert abs(nz + 4096) <= 2
    # n' = (0, 0, -26896), s = 1, and the floor of the last shift gives -4097
    assert model.normal_vector(vertex, left, upper, 2) == (0, 0, -4097)


def test_normal_step_by_step():
    # a = (300, 20, 150), b = (-10, 280, 90), k1 = 0
    # n = (40200, 28500, -84200), k2 = 2, n' = (10050, 7125, -21050)
    # q = 594,870,625, msb 29, s = 1, a = 2,379,482,500, SEED[17] = 22155, h = 36308
    # step 1: t1 = 14979, t2 = 33194, t3 = 65110, y = 22010
    # step 2: t1 = 14783, t2 = 32760, t3 = 65544, y = 22012
    # N = n' * y >> 17
    vertex = (1000, 2000, 30000)
    left = (700, 1980, 29850)
    upper = (1010, 1720, 29910)
    a, b = model.neighbor_differences(vertex, left, upper)
    assert (a, b) == ([300, 20, 150], [-10, 280, 90])
    n = model.cross_product(b, a)
    assert n == [40200, 28500, -84200]
    assert model.block_scale(n) == [10050, 7125, -21050]
    assert model.reciprocal_sqrt(594870625, 1) == (22010, 1)
    assert model.reciprocal_sqrt(594870625, 2) == (22012, 1)
    assert model.normal_vector(vertex, left, upper, 1) == (1687, 1196, -3535)
    assert model.normal_vector(vertex, left, upper, 2) == (1687, 1196, -3536)


def test_normal_of_plane_at_45_degrees():
    # a = (100, 0, 100), b = (0, 100, 0), n = (10000, 0, -10000), 4096 / sqrt(2) = 2896.3
    nx, ny, nz = model.normal_vector((100, 0, 100), (0, 0, 0), (100, -100, 100), 2)
    assert abs(nx - 2896) <= 2 and ny == 0 and abs(nz + 2896) <= 2


def test_block_scaling():
    # m1 = 40000 needs 16 bits, so k1 = 1, and n_z = -4e8 needs 29 bits, so k2 = 14
    assert model.block_scale([40000, 0, 0, 0, -40000, 0]) == [20000, 0, 0, 0, -20000, 0]
    assert model.block_scale([-(1 << 15), 32767]) == [-(1 << 15), 32767]
    assert model.block_scale([-(1 << 15) - 1, 0]) == [-16385, 0]
    assert model.block_scale([0, 7, -400000000]) == [0, 0, -24415]
    nx, ny, nz = model.normal_vector((40000, 0, 0), (0, 0, 0), (40000, -40000, 0), 2)
    assert (nx, ny) == (0, 0) and abs(nz + 4096) <= 2


def test_normal_of_collinear_differences_is_invalid():
    assert model.normal_vector((30, 0, 0), (20, 0, 0), (10, 0, 0), 2) is None


# OUTPUT WORD

def test_output_word_fields():
    word = model.OutputWord(level=3, x=0, y=0, vertex=(-1, 2, 0xFFFFF), normal=(-4096, 1, -1),
                            measured=True, filled=False, normal_valid=True, first=True,
                            last=False, frame_end=False, row_start=True, cycle=0).packed()
    assert word & 0xFFFFF == 0xFFFFF
    assert (word >> 20) & 0xFFFFF == 2
    assert (word >> 40) & 0xFFFFF == 0xFFFFF
    assert (word >> 60) & 0x3FFF == 0x3000
    assert (word >> 74) & 0x3FFF == 1
    assert (word >> 88) & 0x3FFF == 0x3FFF
    assert (word >> 102) & 7 == 3
    assert (word >> 105) & 0x7F == 0b1001101
    assert word < (1 << 112)
    assert model.unpack_word(word)["nx"] == -4096


# SCHEDULE

@pytest.mark.parametrize("steps, coarse, drain, frame", [
    (1, 3803, 55051, 93578),
    (2, 3810, 55058, 93585),
    (3, 3817, 55065, 93592),
])
def test_schedule_full_frame(steps, coarse, drain, frame):
    schedule = model.frame_schedule(224, 172, steps)
    assert schedule.output_latency == 33 + 7 * steps
    assert (schedule.coarse_cycles, schedule.drain_cycles, schedule.frame_cycles) == (coarse, drain, frame)
    assert schedule.words == 38528 + 9632 + 2408 + 616 + 154


def test_schedule_idle_cycle_after_level4_rows():
    # W = 176: W_3 = 22, so 2 * ceil(22 / 4) = 12 cycles for each 11-pixel level-4 row
    schedule = model.frame_schedule(176, 24, 2)
    assert schedule.pass_start["O4"] - schedule.pass_start["P4"] == 2 * 12 + 16
    schedule = model.frame_schedule(216, 12, 2)
    assert schedule.pass_start["O4"] - schedule.pass_start["P4"] == 1 * 14 + 16


def test_bounds_hold_at_every_size():
    for width in range(8, 225):
        for height in range(8, 173):
            schedule = model.frame_schedule(width, height, 3)
            assert schedule.coarse_cycles <= 14000
            assert schedule.drain_cycles <= 66000
            assert schedule.frame_cycles <= 105000


# FRAME

def step_frame():
    # left columns 0 to 3 at 1000, the rest at 2000, and a flying pixel at (3, 3)
    depth = [[1000 if x < 4 else 2000 for x in range(8)] for _ in range(8)]
    depth[3][3] = 1500
    return [1000 << 13 | value for row in depth for value in row]


def test_flying_pixel_frame():
    config = model.FrameConfig(8, 8, ZERO_TABLE, ZERO_TABLE)
    result = model.run_frame(step_frame(), config)
    assert (result.flying, result.multipath) == (1, 0)
    assert result.level0[3][3] == 0
    assert result.pushed[1][1][1] == 64001  # 3000 * 21846 >> 10

    # S = 9 * 64001 + 3 * 128000 + 3 * 64000 + 128000 = 1,280,009, w = 16, >> 10 = 1250
    word = next(word for word in result.words if (word.level, word.x, word.y) == (0, 3, 3))
    assert word.vertex == (0, 0, 1250 << 6)
    assert (word.measured, word.filled, word.normal_valid) == (False, True, False)
    assert [word.level for word in result.words] == [4] + [3] + [2] * 4 + [1] * 16 + [0] * 64
    assert result.words[-1].frame_end and result.words[-1].last
    assert sum(word.frame_end for word in result.words) == 1
    assert sum(word.first for word in result.words) == 5
    assert sum(word.row_start for word in result.words) == 1 + 1 + 2 + 4 + 8


def test_word_cycles_follow_schedule():
    config = model.FrameConfig(8, 8, ZERO_TABLE, ZERO_TABLE, newton_steps=2)
    result = model.run_frame(step_frame(), config)
    cycles = [word.cycle for word in result.words]
    assert cycles == sorted(set(cycles))
    schedule = model.frame_schedule(8, 8, 2)
    assert cycles[0] == schedule.pass_start["O4"] + 47
    assert cycles[-1] == schedule.drain_cycles


def test_valid_depth_never_lost():
    case = next(case for case in gen_cases.CASES if case.name == "small13x9")
    rng = random.Random(1)
    camera = gen_cases.case_camera(case)
    ray_col, ray_row = gen_cases.ray_tables(case, camera)
    config = model.FrameConfig(case.width, case.height, ray_col, ray_row)
    for _ in range(4):
        result = model.run_frame(gen_cases.synthesize_frame(case, camera, rng), config)
        smallest = (1, 64, 8, 8, 8)
        for level in range(1, model.LEVELS):
            fine = result.pushed[level - 1]
            for y, row in enumerate(result.pushed[level]):
                for x, value in enumerate(row):
                    children = [fine[j][i] for j in (2 * y, 2 * y + 1) for i in (2 * x, 2 * x + 1)
                                if j < len(fine) and i < len(fine[0])]
                    assert (value != 0) == any(children)
        for level in range(model.LEVELS):
            assert all(value >= smallest[level] for row in result.filled[level] for value in row if value)


# REJECTED INPUT

def test_rejects_bad_input():
    config = model.FrameConfig(7, 8, ZERO_TABLE, ZERO_TABLE)
    with pytest.raises(ValueError, match="frame size"):
        model.run_frame([0] * 56, config)

    config = model.FrameConfig(8, 8, ZERO_TABLE, ZERO_TABLE)
    with pytest.raises(ValueError, match="wider than 25 bits"):
        model.run_frame([1 << 25] + [0] * 63, config)
    with pytest.raises(ValueError, match="pixels"):
        model.run_frame([0] * 63, config)

    config = model.FrameConfig(8, 8, ZERO_TABLE, ZERO_TABLE, newton_steps=4)
    with pytest.raises(ValueError, match="NEWTON_STEPS"):
        model.run_frame([0] * 64, config)

    config = model.FrameConfig(8, 8, ZERO_TABLE[:-1], ZERO_TABLE)
    with pytest.raises(ValueError, match="256 words"):
        model.run_frame([0] * 64, config)
