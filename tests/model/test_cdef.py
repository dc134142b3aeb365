import numpy as np
import pytest

import av1_cdef as cdef


def random_frame(seed, height, width, bitdepth):
    rng = np.random.default_rng(seed)
    top = 1 << bitdepth
    ramp = np.add.outer(np.arange(height), 2 * np.arange(width)) << (bitdepth - 8)
    planes = [(rng.integers(0, top, (height, width)) // 4 + ramp) % top]
    planes += [rng.integers(0, top, (height // 2, width // 2)) for _ in range(2)]
    return planes, rng


def window_at(plane, y, x):
    height, width = plane.shape
    inside = [[0 <= y + i - 2 < height and 0 <= x + j - 2 < width for j in range(5)] for i in range(5)]
    window = [[int(plane[y + i - 2, x + j - 2]) if inside[i][j] else 0 for j in range(5)] for i in range(5)]
    return window, inside


# IDENTITIES
@pytest.mark.parametrize("bitdepth", [8, 10])
def test_zero_strengths_give_deblocked_sample(bitdepth):
    rng = np.random.default_rng(1)
    for _ in range(200):
        window = rng.integers(0, 1 << bitdepth, (5, 5)).tolist()
        avail = (rng.random((5, 5)) < 0.8).tolist()
        damping = int(rng.integers(3, 7)) + bitdepth - 8
        direction = int(rng.integers(0, 8))
        assert cdef.cdef_filter_sample(window, avail, 0, 0, damping, direction, bitdepth) == window[2][2]


def test_skip_and_idx_off_give_deblocked_frame():
    planes, rng = random_frame(2, 64, 128, 8)
    strengths = [(15, 3, 15, 3)]
    out, _, _ = cdef.cdef_frame(planes, 8, np.ones((8, 16), bool), np.zeros((1, 2), int), strengths, 6)
    for plane, result in zip(planes, out):
        assert np.array_equal(plane, result)
    out, _, _ = cdef.cdef_frame(planes, 8, np.zeros((8, 16), bool), -np.ones((1, 2), int), strengths, 6)
    for plane, result in zip(planes, out):
        assert np.array_equal(plane, result)


# KNOWN ANSWERS
def test_direction_of_vertical_edge():
    # Columns 0-3 at 138 and 4-7 at 118 give x = +10 and -10. Column sums of
    # direction 6 are +-80, so cost[6] = 8 * 80^2 * 105 = 5376000; row sums of
    # direction 2 are 0, so var = 5376000 >> 10 = 5250.
    block = [[138] * 4 + [118] * 4 for _ in range(8)]
    assert cdef.cdef_direction(block, 8) == (6, 5250)
    block10 = [[value << 2 for value in row] for row in block]
    assert cdef.cdef_direction(block10, 10) == (6, 5250)


def test_direction_of_flat_block():
    assert cdef.cdef_direction([[128] * 8] * 8, 8) == (0, 0)


def test_filter_single_primary_tap():
    # Direction 2 puts the first primary tap at (0, +1). constrain(4, 4, 3):
    # dampingAdj = 3 - 2 = 1, so min(4, 4 - 2) = 2; tap 4 gives sum 8 and
    # 100 + ((8 + 8) >> 4) = 101.
    avail = [[True] * 5 for _ in range(5)]
    window = [[100] * 5 for _ in range(5)]
    window[2][3] = 104
    assert cdef.cdef_filter_sample(window, avail, 4, 0, 3, 2, 8) == 101
    # A negative sum rounds with the -1 term: (8 - 8 - 1) >> 4 = -1.
    window[2][3] = 96
    assert cdef.cdef_filter_sample(window, avail, 4, 0, 3, 2, 8) == 99
    # The same tap outside the frame is ignored.
    avail[2][3] = False
    assert cdef.cdef_filter_sample(window, avail, 4, 0, 3, 2, 8) == 100


def test_constrain():
    assert cdef.constrain(10, 4, 3) == 0
    assert cdef.constrain(-4, 4, 3) == -2
    assert cdef.constrain(3, 16, 6) == 3
    assert cdef.constrain(5, 0, 6) == 0


def test_block_params():
    # 10-bit: pri 8 << 2 = 32, var >> 6 = 82 so varStr = 6 and
    # (32 * 10 + 8) >> 4 = 20; secondary code 3 means 4, 4 << 2 = 16.
    assert cdef.cdef_block_params((8, 3, 5, 2), 0, 5250, 6, 4, 10) == (20, 16, 6, 6)
    assert cdef.cdef_block_params((8, 3, 5, 2), 1, 5250, 6, 4, 10) == (20, 8, 5, 6)
    # var 0 removes the primary strength but keeps the direction
    assert cdef.cdef_block_params((8, 3, 5, 2), 0, 0, 6, 4, 10) == (0, 16, 6, 6)
    # no primary strength, direction 0
    assert cdef.cdef_block_params((0, 1, 0, 1), 2, 5250, 6, 3, 8) == (0, 1, 2, 0)


# FRAME AGAINST SAMPLE FUNCTIONS
@pytest.mark.parametrize("bitdepth", [8, 10])
def test_frame_matches_sample_functions(bitdepth):
    planes, rng = random_frame(3 + bitdepth, 72, 128, bitdepth)
    skip = rng.random((9, 16)) < 0.2
    idx = rng.integers(-1, 4, (2, 2))
    strengths = [tuple(int(v) for v in rng.integers(0, (16, 4, 16, 4))) for _ in range(4)]
    damping = int(rng.integers(3, 7))
    out, y_dir, var = cdef.cdef_frame(planes, bitdepth, skip, idx, strengths, damping)
    for br in range(9):
        for bc in range(16):
            block = planes[0][8 * br:8 * br + 8, 8 * bc:8 * bc + 8]
            assert cdef.cdef_direction(block, bitdepth) == (y_dir[br, bc], var[br, bc])
    for _ in range(1500):
        plane_index = int(rng.integers(0, 3))
        plane = planes[plane_index]
        y, x = int(rng.integers(0, plane.shape[0])), int(rng.integers(0, plane.shape[1]))
        size = 8 if plane_index == 0 else 4
        br, bc = y // size, x // size
        entry = idx[br // 8, bc // 8]
        expected = plane[y, x]
        if entry >= 0 and not skip[br, bc]:
            params = cdef.cdef_block_params(strengths[entry], plane_index, int(var[br, bc]),
                                            int(y_dir[br, bc]), damping, bitdepth)
            window, avail = window_at(plane, y, x)
            expected = cdef.cdef_filter_sample(window, avail, *params, bitdepth)
        assert out[plane_index][y, x] == expected, (plane_index, y, x)
