import numpy as np
import pytest

import av1_restoration as lr


def random_units(rng, plane, size, height, width, forced=None):
    rows = lr.count_units_in_frame(size, height)
    cols = lr.count_units_in_frame(size, width)
    types = rng.integers(0, 3, (rows, cols)) if forced is None else np.full((rows, cols), forced)
    wiener = np.stack([rng.integers(lr.WIENER_TAPS_MIN[i], lr.WIENER_TAPS_MAX[i] + 1, (rows, cols, 2))
                       for i in range(3)], axis=-1)
    if plane:
        wiener[..., 0] = 0
    sets = rng.integers(0, 16, (rows, cols))
    xqd = np.stack([rng.integers(-96, 32, (rows, cols)), rng.integers(-32, 96, (rows, cols))], axis=-1)
    return lr.PlaneUnits(size, types, wiener, sets, xqd)


def random_planes(rng, height, width, bitdepth):
    top = 1 << bitdepth
    shapes = [(height, width), (height // 2, width // 2), (height // 2, width // 2)]
    deblocked = [rng.integers(0, top, shape) for shape in shapes]
    cdef = [np.clip(plane + rng.integers(-3, 4, plane.shape), 0, top - 1) for plane in deblocked]
    return cdef, deblocked


# IDENTITIES
@pytest.mark.parametrize("bitdepth", [8, 10])
def test_wiener_zero_taps_give_source_sample(bitdepth):
    rng = np.random.default_rng(5)
    for _ in range(200):
        window = rng.integers(0, 1 << bitdepth, (7, 7)).tolist()
        assert lr.wiener_sample(window, (0, 0, 0), (0, 0, 0), bitdepth) == window[3][3]


def test_type_none_gives_cdef_sample():
    rng = np.random.default_rng(6)
    cdef, deblocked = random_planes(rng, 80, 128, 10)
    units = [random_units(rng, p, 64 >> (p > 0), 80 >> (p > 0), 128 >> (p > 0), lr.RESTORE_NONE)
             for p in range(3)]
    out = lr.lr_frame(cdef, deblocked, units, 10)
    for plane, result in zip(cdef, out):
        assert np.array_equal(plane, result)


@pytest.mark.parametrize("bitdepth", [8, 10])
def test_flat_window_is_kept_by_self_guided(bitdepth):
    value = 100 << (bitdepth - 8)
    flat = [[value] * 5 for _ in range(5)]
    for sgr_set in range(16):
        boxes = []
        for pass_index in range(2):
            r = lr.SGR_PARAMS[sgr_set][2 * pass_index]
            box = lr.sgr_box(flat, r, sgr_set, bitdepth) if r else None
            boxes.append(None if box is None else ([[box[0]] * 3] * 3, [[box[1]] * 3] * 3))
        for odd in (0, 1):
            assert lr.sgr_sample(value, boxes[0], boxes[1], odd, sgr_set, (-20, 40), bitdepth) == value


# KNOWN ANSWERS
def test_box_known_answers():
    # Flat 100, r = 1 (set 10): p = 0, z = 0, a2 = 1; oneOverN = 4100 // 9 = 455,
    # b2 = 255 * 900 * 455 = 104422500, B = (104422500 + 2048) >> 12 = 25494.
    assert lr.sgr_box([[100] * 3] * 3, 1, 10, 8) == (1, 25494)
    # Flat 100, r = 2 (set 0): oneOverN = 4108 // 25 = 164,
    # b2 = 255 * 2500 * 164 = 104550000, B = 25525.
    assert lr.sgr_box([[100] * 5] * 5, 2, 0, 8) == (1, 25525)
    # One 9 among zeros, set 10: s = 1048778 // 405 = 2589, p = 81*9 - 81 = 648,
    # z = (648 * 2589 + 2^19) >> 20 = 2, a2 = (512 + 1) // 3 = 171,
    # B = ((256 - 171) * 9 * 455 + 2048) >> 12 = 85.
    window = [[0, 0, 0], [0, 9, 0], [0, 0, 0]]
    assert lr.sgr_box(window, 1, 10, 8) == (171, 85)
    with pytest.raises(ValueError):
        lr.sgr_box(window, 2, 10, 8)


def test_wiener_known_answer():
    # Horizontal taps (1, 0, 0) make the filter 1, 0, 0, 126, 0, 0, 1. On the
    # row 0, 8, ..., 48 it gives 0 + 126 * 24 + 48 = 3072, or 384 after
    # InterRound0 = 3. The identity vertical filter gives 384 * 128 >> 11 = 24.
    window = [[8 * t for t in range(7)] for _ in range(7)]
    assert lr.wiener_sample(window, (1, 0, 0), (0, 0, 0), 8) == 24
    assert lr.wiener_coefficients((-5, -23, 46)) == [-5, -23, 46, 92, 46, -23, -5]


def test_stripes_and_units():
    assert lr.stripe_bounds(0, 0) == (-8, 55)
    assert lr.stripe_bounds(0, 55) == (-8, 55)
    assert lr.stripe_bounds(0, 56) == (56, 119)
    assert lr.stripe_bounds(1, 27) == (-4, 27)
    assert lr.stripe_bounds(2, 28) == (28, 59)
    # 256x128, luma units of 64: two unit rows, the second from row 56 on
    assert lr.unit_row_col(0, 63, 55, 64, 256, 128) == (0, 0)
    assert lr.unit_row_col(0, 64, 56, 64, 256, 128) == (1, 1)
    assert lr.unit_row_col(0, 255, 127, 64, 256, 128) == (1, 3)
    # 320 wide, units of 256: one unit column
    assert lr.unit_row_col(0, 300, 0, 256, 320, 72) == (0, 0)
    # chroma units of 32: row 28 opens unit row 1
    assert lr.unit_row_col(1, 31, 27, 32, 256, 128) == (0, 0)
    assert lr.unit_row_col(1, 32, 28, 32, 256, 128) == (1, 1)


def test_source_sample_stripe_rule():
    cdef = np.arange(100 * 4).reshape(100, 4)
    deblocked = -cdef
    assert lr.get_source_sample(cdef, deblocked, 1, 55, 56, 119) == deblocked[55, 1]
    assert lr.get_source_sample(cdef, deblocked, 1, 50, 56, 119) == deblocked[54, 1]
    assert lr.get_source_sample(cdef, deblocked, 1, 56, 56, 119) == cdef[56, 1]
    assert lr.get_source_sample(cdef, deblocked, 9, 99, 56, 119) == cdef[99, 3]
    assert lr.get_source_sample(cdef, deblocked, -3, -3, -8, 55) == cdef[0, 0]


# FRAME AGAINST SAMPLE FUNCTIONS
@pytest.mark.parametrize("bitdepth,size", [(8, 64), (10, 128)])
def test_frame_matches_sample_functions(bitdepth, size):
    rng = np.random.default_rng(bitdepth + size)
    height, width = 136, 192
    cdef, deblocked = random_planes(rng, height, width, bitdepth)
    units = [random_units(rng, p, size >> (p > 0), height >> (p > 0), width >> (p > 0)) for p in range(3)]
    out = lr.lr_frame(cdef, deblocked, units, bitdepth)
    for _ in range(600):
        p = int(rng.integers(0, 3))
        y, x = int(rng.integers(0, cdef[p].shape[0])), int(rng.integers(0, cdef[p].shape[1]))
        unit_row, unit_col = lr.unit_row_col(p, x, y, units[p].size, width, height)
        unit = units[p]
        start, end = lr.stripe_bounds(p, y)

        def source(xx, yy):
            return lr.get_source_sample(cdef[p], deblocked[p], xx, yy, start, end)

        unit_type = unit.types[unit_row, unit_col]
        if unit_type == lr.RESTORE_NONE:
            expected = cdef[p][y, x]
        elif unit_type == lr.RESTORE_WIENER:
            window = [[source(x + j - 3, y + i - 3) for j in range(7)] for i in range(7)]
            vcoef, hcoef = unit.wiener[unit_row, unit_col]
            expected = lr.wiener_sample(window, hcoef, vcoef, bitdepth)
        else:
            sgr_set = int(unit.sgr_set[unit_row, unit_col])
            boxes = []
            for pass_index in range(2):
                r = lr.SGR_PARAMS[sgr_set][2 * pass_index]
                if not r:
                    boxes.append(None)
                    continue
                a3 = [[0] * 3 for _ in range(3)]
                b3 = [[0] * 3 for _ in range(3)]
                for dy in (-1, 0, 1):
                    for dx in (-1, 0, 1):
                        window = [[source(x + dx + j - r, y + dy + i - r) for j in range(2 * r + 1)]
                                  for i in range(2 * r + 1)]
                        a3[dy + 1][dx + 1], b3[dy + 1][dx + 1] = lr.sgr_box(window, r, sgr_set, bitdepth)
                boxes.append((a3, b3))
            expected = lr.sgr_sample(cdef[p][y, x], boxes[0], boxes[1], y & 1, sgr_set,
                                     unit.xqd[unit_row, unit_col], bitdepth)
        assert out[p][y, x] == expected, (p, y, x, unit_type)
