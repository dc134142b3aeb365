#!/usr/bin/env python3
"""Write segment geometry vectors for cdlr_seq_geom from the tables of the block specification."""
import argparse
import math
import random
from pathlib import Path

MARKER = 0xA

# (C, R, width, height, tile column starts, tile row starts), starts in luma samples
NAMED_GRIDS = [
    (2, 2, 256, 128, [0, 128], [0, 64]),
    (5, 3, 640, 360, [0, 128, 256, 384, 512], [0, 128, 256]),
    (8, 8, 1920, 1080, [0, 256, 512, 768, 1024, 1280, 1536, 1728], [0, 192, 320, 448, 576, 704, 832, 960]),
    (8, 2, 512, 256, [0, 64, 128, 192, 256, 320, 384, 448], [0, 128]),
    (2, 2, 64 * 128, 8184, [0, 64 * 64], [0, 4096]),
    (1, 2, 64, 128, [0], [0, 64]),
]


def random_starts(rng, count, extent):
    """Tile starts on multiples of 64, every tile at least 64 long."""
    units = extent // 64
    inner = sorted(rng.sample(range(1, units), count - 1)) if count > 1 else []
    return [0] + [64 * u for u in inner]


def random_grid(rng):
    cols = rng.randint(1, 8)
    rows = rng.randint(1, 8)
    width = 64 * rng.randint(cols, max(cols, 40))
    height = 8 * rng.randint(8 * rows, max(8 * rows, 200))
    return cols, rows, width, height, random_starts(rng, cols, width), random_starts(rng, rows, height - height % 64)


def piece_ends(p, width, col_starts):
    """End types of piece p, left and right: F frame edge, V tile edge, S superblock boundary."""
    left = "F" if p == 0 else ("V" if 64 * p in col_starts else "S")
    right = "F" if 64 * (p + 1) == width else ("V" if 64 * (p + 1) in col_starts else "S")
    return left, right


def piece_columns(p, left, right, chroma, width):
    """x0, x1 - 1, c0, c1 of the table Piece ends, in plane columns."""
    x = 32 * p if chroma else 64 * p
    x_end = x + (32 if chroma else 64)
    edge_margin = 7 if chroma else 11
    cdef_margin = 4 if chroma else 8
    plane_width = width // 2 if chroma else width
    if left == "F":
        x0, c0 = 0, 0
    elif left == "V":
        x0, c0 = x + edge_margin, x + cdef_margin
    else:
        x0, c0 = x, x - 3
    if right == "F":
        x_last, c1 = plane_width - 1, plane_width - 1
    elif right == "V":
        x_last, c1 = x_end - edge_margin - 1, x_end - cdef_margin - 1
    else:
        x_last, c1 = x_end - 1, x_end + 2
    return x0, x_last, c0, c1


# Luma output and CDEF lines, nb, chroma output and CDEF lines of the table Pieces by end type
PIECE_TABLE = {
    "SS": (64, 70, 10, 32, 38), "FS": (64, 67, 9, 32, 35), "SF": (64, 67, 9, 32, 35),
    "SV": (53, 59, 8, 25, 31), "VS": (53, 59, 8, 25, 31), "FV": (53, 56, 7, 25, 28),
    "VF": (53, 56, 7, 25, 28), "VV": (42, 48, 6, 18, 24), "FF": (64, 64, 8, 32, 32),
}


def horizontal(edge, p, plane, grid):
    cols, rows, width, height, col_starts, row_starts = grid
    chroma = plane != 0
    left, right = piece_ends(p, width, col_starts)
    x0, x_last, c0, c1 = piece_columns(p, left, right, chroma, width)
    step = 4 if chroma else 8
    first_block = c0 & ~(step - 1)
    last_block = c1 | (step - 1)
    nb = (last_block - first_block + 1) // step
    luma = piece_columns(p, left, right, False, width)
    nb_luma = ((luma[3] | 7) - (luma[2] & ~7) + 1) // 8
    assert nb == nb_luma, "luma and chroma block columns differ"
    expected = PIECE_TABLE[left + right]
    out_lines, cdef_lines = x_last - x0 + 1, c1 - c0 + 1
    assert (out_lines, cdef_lines) == (expected[3:5] if chroma else expected[0:2]) and nb == expected[2]
    y = row_starts[edge + 1]
    return {
        "edge_col": y // 2 if chroma else y,
        "first_row": first_block,
        "lines": out_lines,
        "plane_height": width // 2 if chroma else width,
        "first_stripe": int(left == "F"),
        "last_stripe": int(right == "F"),
        "orient": 1,
        "crossing": 0,
        "cdef_lines": cdef_lines,
        "context_begin": 0 if left == "F" else 3,
        "context_end": 0 if right == "F" else 3,
        "fetch_base": c0 - first_block,
        "block_cols": nb,
        "blocks": 2 * nb,
        "split": 5,
        "crossing_rows": 0,
    }


def vertical(edge, k, plane, grid):
    cols, rows, width, height, col_starts, row_starts = grid
    chroma = plane != 0
    first = max(0, 64 * k - 8)
    end = min(64 * k + 56, height)
    lines = end - first
    crossing = 64 * k in row_starts[1:]
    x = col_starts[edge + 1]
    if crossing:
        assert first == 64 * k - 8 and lines == 64
    return {
        "edge_col": x // 2 if chroma else x,
        "first_row": first // 2 if chroma else first,
        "lines": lines // 2 if chroma else lines,
        "plane_height": height // 2 if chroma else height,
        "first_stripe": int(k == 0),
        "last_stripe": int(64 * k + 56 >= height),
        "orient": 0,
        "crossing": int(crossing),
        "cdef_lines": lines // 2 if chroma else lines,
        "context_begin": 0,
        "context_end": 0,
        "fetch_base": 0,
        "block_cols": 2,
        "blocks": 2 * (lines // 8) + (8 if crossing else 0),
        "split": 9 if chroma else 13,
        "crossing_rows": (8 if chroma else 16) if crossing else 0,
    }


OUTPUT_WIDTHS = [("edge_col", 13), ("first_row", 13), ("lines", 7), ("plane_height", 14), ("first_stripe", 1),
                 ("last_stripe", 1), ("orient", 1), ("crossing", 1), ("cdef_lines", 7), ("context_begin", 2),
                 ("context_end", 2), ("fetch_base", 3), ("block_cols", 4), ("blocks", 5), ("split", 4),
                 ("crossing_rows", 5)]


def pack(fields):
    word, shift = 0, 0
    for value, width in fields:
        if not 0 <= value < 1 << width:
            raise ValueError(f"{value} does not fit a field of {width} bits")
        word |= value << shift
        shift += width
    return word | MARKER << shift, shift + 4


def vectors(grid):
    cols, rows, width, height, col_starts, row_starts = grid
    stripes = math.ceil((height + 8) / 64)
    tile_cols = [s // 64 for s in col_starts[1:]] + [0] * (8 - cols)
    tile_rows = [s // 64 for s in row_starts[1:]] + [0] * (8 - rows)
    inputs = [(width, 14), (height, 14), (cols - 1, 3), (rows - 1, 3)]
    inputs += [(v, 8) for v in tile_cols[:7]] + [(v, 8) for v in tile_rows[:7]]
    segments = [(0, e, k) for k in range(stripes) for e in range(cols - 1)]
    segments += [(1, e, p) for e in range(rows - 1) for p in range(width // 64)]
    for orient, edge, index in segments:
        for plane in range(3):
            build = horizontal if orient else vertical
            outputs = build(edge, index, plane, grid)
            fields = inputs + [(orient, 1), (edge, 3), (index, 7), (plane, 2)]
            fields += [(outputs[name], bits) for name, bits in OUTPUT_WIDTHS]
            yield pack(fields)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--grids", type=int, default=60)
    parser.add_argument("--seed", type=int, default=4127)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    grids = [(c, r, w, h, cs, rs) for c, r, w, h, cs, rs in NAMED_GRIDS]
    grids += [random_grid(rng) for _ in range(args.grids)]
    words = [word for grid in grids for word in vectors(grid)]
    width = words[0][1]
    with open(Path(args.out), "w") as handle:
        for word, word_width in words:
            assert word_width == width
            handle.write(f"{word:0{(width + 3) // 4}x}\n")
    print(f"{len(words)} vectors of {width} bits")


if __name__ == "__main__":
    main()
