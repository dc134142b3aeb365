#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from frames import Frame  # noqa: E402
import av1_cdef  # noqa: E402
import av1_restoration as lr  # noqa: E402
import segments  # noqa: E402
import sender  # noqa: E402

GENERATOR = "model/gen_cases.py"

# GRIDS
# Every grid case opens with the grid of its name, units of 64 (32 in
# chroma) and neighbouring superblocks and units of different CDEF index and
# type. grid2x2 then changes the grid of stream 0 and runs the grids 8x1 and
# 1x1; grid3x5 repeats its grid with drawn parameters and runs the grid 1x8.
def _grid2x2(bitdepth):
    return [
        dict(stream=0, width=256, height=128, bitdepth=bitdepth, tile_starts=[0, 128], tile_row_starts=[0, 64],
             luma_unit_size=64, chroma_shift=1, cdef_bits=3, alternate=True),
        dict(stream=0, width=192, height=136, bitdepth=bitdepth, tile_starts=[0, 64, 128], tile_row_starts=[0, 64]),
        dict(stream=2, width=64, height=512, bitdepth=bitdepth, tile_starts=[0],
             tile_row_starts=[64 * i for i in range(8)], luma_unit_size=64, chroma_shift=1, alternate=True),
        dict(stream=1, width=64, height=64, bitdepth=bitdepth, tile_starts=[0]),
    ]


def _grid3x5(bitdepth):
    grid = dict(width=640, height=360, bitdepth=bitdepth, tile_starts=[0, 128, 256, 384, 512],
                tile_row_starts=[0, 128, 256])
    return [dict(stream=0, luma_unit_size=64, chroma_shift=1, cdef_bits=3, alternate=True, **grid),
            dict(stream=1, **grid),
            dict(stream=2, width=512, height=64, bitdepth=bitdepth, tile_starts=[64 * i for i in range(8)])]


def _grid8x8(bitdepth):
    return [dict(stream=0, width=1920, height=1080, bitdepth=bitdepth,
                 tile_starts=[0, 256, 512, 768, 1024, 1280, 1536, 1728],
                 tile_row_starts=[0, 192, 320, 448, 576, 704, 832, 960],
                 luma_unit_size=64, chroma_shift=1, cdef_bits=3, alternate=True)]


# LINK ORDERS OF THE STALL RUNS
# A segment is named ("v", edge, stripe) or ("h", edge, piece). The link
# takes one segment of each running frame in turn, so these per-frame orders
# put segments of given kinds behind one another on the link. The segments
# that an order leaves out follow in the model's order.
def _crossing_piece_orders():
    # 192x192, tile columns at 0, 64 and 128, a tile row at 128: the crossings
    # of stripe 2 alternate with the V V piece 1 of the next stream, and the
    # F V and V F pieces, the full vertical segments and the 8-row last
    # stripe follow.
    crossing = [("v", 0, 2), ("v", 1, 2)]
    piece = ("h", 0, 1)
    rest = [("h", 0, 0), ("h", 0, 2), ("v", 0, 1), ("v", 1, 1), ("v", 0, 0), ("v", 1, 0), ("v", 0, 3), ("v", 1, 3)]
    return [[crossing[0], piece, crossing[1]] + rest,
            [piece, crossing[0], crossing[1]] + rest,
            [crossing[0], piece, crossing[1]] + rest]


def _vertical_piece_orders():
    # 256x192, tile columns at 0 and 128, a tile row at 128: full vertical
    # segments of one stream alternate with pieces of the other whose right
    # end is a superblock boundary (V S piece 2, F S piece 0).
    return [[("v", 0, 1), ("h", 0, 2), ("v", 0, 0), ("h", 0, 0)],
            [("h", 0, 2), ("v", 0, 1), ("h", 0, 0), ("v", 0, 0)]]


# WORD ORDERS INSIDE A SEGMENT
# The model sends a segment's words in the order of the interface's word
# tables, parameter words first. A frame's word_order changes that:
# ("params_after", n) sends the parameter words together after the first n
# other words, and ("shuffle", seed) sends the words in an order drawn from
# the seed and the segment's place on the link.
def arranged_words(word_order, index):
    if word_order is None:
        return None
    kind, value = word_order
    if kind == "params_after":
        def arrange(words):
            params = [word for word in words if word[0] == segments.KIND_PRM]
            rest = [word for word in words if word[0] != segments.KIND_PRM]
            return rest[:value] + params + rest[value:]
        return arrange
    if kind == "shuffle":
        def arrange(words):
            order = np.random.default_rng([value, index]).permutation(len(words))
            return [words[n] for n in order]
        return arrange
    raise ValueError(f"unknown word order {word_order!r}")


def frame_flits(frame):
    """Every flit of the frame, in its link order and word order."""
    word_order = getattr(frame, "word_order", None)
    return [flit for index, segment in enumerate(ordered_segments(frame))
            for flit in segments.segment_flits(segment, arranged_words(word_order, index))]


def _alternating_piece_orders():
    # 256x192 as above: the link alternates a full vertical segment of one
    # stream and a piece of the other (stream 0's verticals with stream 1's
    # pieces, then the reverse), so each piece follows a vertical segment.
    return [[("v", 0, 1), ("v", 0, 0), ("h", 0, 2), ("h", 0, 0)],
            [("h", 0, 2), ("h", 0, 0), ("v", 0, 1), ("v", 0, 0)]]


def segment_name(segment):
    return ("h", segment.edge, segment.piece) if segment.orient else ("v", segment.edge, segment.stripe)


def ordered_segments(frame):
    """The frame's segments in its link order."""
    model_order = segments.segments(frame)
    order = getattr(frame, "segment_order", None) or []
    rank = {name: n for n, name in enumerate(order)}
    missing = set(order) - {segment_name(segment) for segment in model_order}
    if missing:
        raise ValueError(f"the link order names segments that the frame does not have: {sorted(missing)}")
    return sorted(model_order, key=lambda segment: rank.get(segment_name(segment), len(order)))


# CASES
# A case is a seed and its frames. A unit size, chroma shift, cdef_bits or
# damping left out is drawn from the frame's seed. A frame marked extreme
# gets the content and unit parameters of apply_extremes.
CASES = {
    "basic8": (0xB8, [
        dict(stream=0, width=256, height=128, bitdepth=8, tile_starts=[0, 64, 128, 192],
             luma_unit_size=64, chroma_shift=1, cdef_bits=3),
    ]),
    "basic10": (0xB10, [
        dict(stream=0, width=256, height=128, bitdepth=10, tile_starts=[0, 64, 128, 192],
             luma_unit_size=64, chroma_shift=0, cdef_bits=2),
    ]),
    "streams": (0x5743, [
        dict(stream=0, width=128, height=96, bitdepth=8, tile_starts=[0, 64],
             luma_unit_size=64, chroma_shift=1, cdef_bits=3, damping=3),
        dict(stream=1, width=256, height=64, bitdepth=10, tile_starts=[0, 64, 192],
             luma_unit_size=128, chroma_shift=1, cdef_bits=1, damping=4),
        dict(stream=2, width=256, height=136, bitdepth=8, tile_starts=[0, 64, 128, 192],
             cdef_bits=2, damping=5),
        dict(stream=3, width=320, height=72, bitdepth=10, tile_starts=[0, 192],
             luma_unit_size=64, chroma_shift=0, cdef_bits=2, damping=6),
        dict(stream=0, width=192, height=120, bitdepth=10, tile_starts=[0, 64, 128],
             luma_unit_size=256, chroma_shift=1),
    ]),
    "latency": (0x1A7, [
        dict(stream=0, width=128, height=64, bitdepth=8, tile_starts=[0, 64], units_mode="none",
             luma_unit_size=64, chroma_shift=1),
        dict(stream=1, width=128, height=64, bitdepth=8, tile_starts=[0, 64], units_mode="wiener",
             luma_unit_size=64, chroma_shift=1),
        dict(stream=2, width=128, height=64, bitdepth=8, tile_starts=[0, 64], units_mode="sgr",
             luma_unit_size=64, chroma_shift=1),
    ]),
    "errors": (0xE44, [
        dict(stream=0, width=64, height=64, bitdepth=8, tile_starts=[0]),
        dict(stream=1, width=128, height=64, bitdepth=10, tile_starts=[0, 64],
             luma_unit_size=64, chroma_shift=1),
        dict(stream=3, width=128, height=64, bitdepth=8, tile_starts=[0, 64],
             luma_unit_size=64, chroma_shift=1, cdef_bits=1, extreme=True),
        dict(stream=2, width=128, height=64, bitdepth=8, tile_starts=[0, 64],
             luma_unit_size=64, chroma_shift=1, cdef_bits=0, variance_edge=True),
    ]),
    "workload": (0x3011, [
        dict(stream=0, width=512, height=192, bitdepth=8, tile_starts=[64 * i for i in range(8)],
             luma_unit_size=64, chroma_shift=1, cdef_bits=3),
    ]),
    "latency_grid": (0x1A8, [
        dict(stream=stream, width=64, height=128, bitdepth=8, tile_starts=[0], tile_row_starts=[0, 64],
             units_mode=mode, luma_unit_size=64, chroma_shift=1)
        for stream, mode in enumerate(("none", "wiener", "sgr"))
    ]),
    "grid2x2_8": (0x2208, _grid2x2(8)),
    "grid2x2_10": (0x2210, _grid2x2(10)),
    "grid3x5_8": (0x3508, _grid3x5(8)),
    "grid3x5_10": (0x3510, _grid3x5(10)),
    "grid8x8_8": (0x8808, _grid8x8(8)),
    "grid8x8_10": (0x8810, _grid8x8(10)),
    "crossing_orders": (0xC24, [
        dict(stream=n % 4, width=128, height=128, bitdepth=8 if n < 12 else 10, tile_starts=[0, 64],
             tile_row_starts=[0, 64], luma_unit_size=64, chroma_shift=1, cdef_bits=2, alternate=True,
             order=order)
        for n, order in enumerate(sender.crossing_orders())
    ]),
    "wide8192": (0x8192, [
        dict(stream=0, width=8192, height=128, bitdepth=10, tile_starts=[0], tile_row_starts=[0, 64],
             units_mode="none", luma_unit_size=64, chroma_shift=1, cdef_bits=3),
    ]),
    "stall_crossing": (0x5C3, [
        dict(stream=stream, width=192, height=192, bitdepth=8, tile_starts=[0, 64, 128], tile_row_starts=[0, 128],
             luma_unit_size=64, chroma_shift=1, cdef_bits=3, segment_order=order)
        for stream, order in enumerate(_crossing_piece_orders())
    ]),
    "stall_piece10": (0x5C10, [
        dict(stream=stream, width=256, height=192, bitdepth=10, tile_starts=[0, 128], tile_row_starts=[0, 128],
             luma_unit_size=64, chroma_shift=1, cdef_bits=3, segment_order=order)
        for stream, order in enumerate(_vertical_piece_orders())
    ]),
    "stall_piece10_mid": (0x5C11, [
        dict(stream=stream, width=256, height=192, bitdepth=10, tile_starts=[0, 128], tile_row_starts=[0, 128],
             luma_unit_size=64, chroma_shift=1, cdef_bits=3, segment_order=order, word_order=("params_after", 80))
        for stream, order in enumerate(_alternating_piece_orders())
    ]),
    "stall_words10": (0x5C12, [
        dict(stream=stream, width=256, height=192, bitdepth=10, tile_starts=[0, 128], tile_row_starts=[0, 128],
             luma_unit_size=64, chroma_shift=1, cdef_bits=3, segment_order=order,
             word_order=("shuffle", 0x5C12 + stream))
        for stream, order in enumerate(_alternating_piece_orders())
    ]),
    "workload_grid": (0x3012, [
        dict(stream=stream, width=512, height=256, bitdepth=8, tile_starts=[64 * i for i in range(8)],
             tile_row_starts=[0, 128], luma_unit_size=64, chroma_shift=1, cdef_bits=3)
        for stream in range(4)
    ]),
}

# These cases are too large to keep in the repository, so the model's make
# target writes them before a run.
GENERATED = ("grid3x5_8", "grid3x5_10", "grid8x8_8", "grid8x8_10", "crossing_orders", "workload_grid", "wide8192",
             "stall_crossing", "stall_piece10", "stall_piece10_mid", "stall_words10")

# CONTEXT REGISTERS
FRAME_SIZE = 0x00
FORMAT = 0x04
TILE_COL_A = 0x08
TILE_COL_B = 0x0C
TILE_ROW_A = 0x10
TILE_ROW_B = 0x14
CDEF_STR0 = 0x18
Y_BASE = 0x28
U_BASE = 0x30
V_BASE = 0x38
STRIDE = 0x40


# EXTREME CONTENT
# Columns of zero and full scale with a period of three samples, and unit
# parameters at the ends of their ranges. A zero sample then has full-scale
# neighbours at distances 1 and 2 and a zero at 3, which drives the Wiener
# intermediate below its clip and the self-guided projection below zero. The
# 8x8 blocks reach the top variance class. CDEF leaves the columns unchanged,
# because a full-scale difference is beyond every strength.
EXTREME_WIENER = (10, -23, -17)
EXTREME_XQD = (-96, 95)
EXTREME_UNITS = (
    (("wiener", None), ("sgr", 14)),
    (("sgr", 7), ("wiener", None)),
    (("sgr", 15), ("wiener", None)),
)


def apply_extremes(frame, cdef_bits):
    top = (1 << frame.bitdepth) - 1
    planes = []
    for plane in frame.deblocked:
        row = np.where(np.arange(plane.shape[1]) % 3 == 0, 0, top)
        planes.append(np.tile(row, (plane.shape[0], 1)).astype(np.int32))
    frame.deblocked = tuple(planes)

    for plane, choices in enumerate(EXTREME_UNITS):
        units = frame.units[plane]
        for column, (kind, sgr_set) in enumerate(choices):
            units.types[:, column] = lr.RESTORE_WIENER if kind == "wiener" else lr.RESTORE_SGRPROJ
            if kind == "wiener":
                taps = (0,) + EXTREME_WIENER[1:] if plane else EXTREME_WIENER
                units.wiener[:, column, :, :] = taps
            else:
                units.sgr_set[:, column] = sgr_set
                units.xqd[:, column] = EXTREME_XQD

    entries = 1 << cdef_bits
    frame.cdef, frame.y_dir, frame.var = av1_cdef.cdef_frame(
        frame.deblocked, frame.bitdepth, frame.skip, frame.cdef_idx, frame.strengths[:entries], frame.damping)
    frame.lr = lr.lr_frame(frame.cdef, frame.deblocked, frame.units, frame.bitdepth)


# VARIANCE EDGE CONTENT
# One 5x5 tile repeated over every plane, so every pass-0 box holds the same
# samples and p = 25 a - b * b is 3744 everywhere. That is the largest p for
# which set 0 gives z = 0, so an error of a few units in p moves A from 1 to
# 128. CDEF is off to keep the tile intact.
EDGE_TILE = (
    (139, 136, 132, 139, 132),
    (138, 137, 134, 135, 137),
    (132, 135, 134, 132, 132),
    (135, 139, 137, 132, 139),
    (134, 136, 135, 138, 135),
)


def apply_variance_edge(frame, cdef_bits):
    tile = np.array(EDGE_TILE, dtype=np.int32)
    planes = []
    for plane in frame.deblocked:
        rows, cols = plane.shape
        planes.append(np.tile(tile, (rows // 5 + 1, cols // 5 + 1))[:rows, :cols].copy())
    frame.deblocked = tuple(planes)
    frame.cdef_idx[:] = -1

    for units in frame.units:
        units.types[:] = lr.RESTORE_SGRPROJ
        units.sgr_set[:] = 0
        units.xqd[:] = EXTREME_XQD

    entries = 1 << cdef_bits
    frame.cdef, frame.y_dir, frame.var = av1_cdef.cdef_frame(
        frame.deblocked, frame.bitdepth, frame.skip, frame.cdef_idx, frame.strengths[:entries], frame.damping)
    frame.lr = lr.lr_frame(frame.cdef, frame.deblocked, frame.units, frame.bitdepth)


def _start_words(starts):
    units = [start // 64 for start in starts[1:]] + [0] * 7
    return sum(units[i] << (8 * i) for i in range(4)), sum(units[4 + i] << (8 * i) for i in range(3))


def context_writes(frame):
    base = 0x100 + 0x80 * frame.stream
    col_a, col_b = _start_words(frame.tile_starts)
    row_a, row_b = _start_words(frame.tile_row_starts)
    fmt = (int(frame.bitdepth == 10) | ((len(frame.tile_starts) - 1) << 4)
           | ((len(frame.tile_row_starts) - 1) << 8) | ((frame.damping - 3) << 12))
    entries = [y_pri | (y_sec << 4) | (uv_pri << 6) | (uv_sec << 10)
               for y_pri, y_sec, uv_pri, uv_sec in frame.strengths]
    writes = [
        (FRAME_SIZE, frame.width | (frame.height << 16)),
        (FORMAT, fmt),
        (TILE_COL_A, col_a),
        (TILE_COL_B, col_b),
        (TILE_ROW_A, row_a),
        (TILE_ROW_B, row_b),
    ]
    for j in range(4):
        writes.append((CDEF_STR0 + 4 * j, entries[2 * j] | (entries[2 * j + 1] << 16)))
    for offset, address in ((Y_BASE, frame.bases[0]), (U_BASE, frame.bases[1]), (V_BASE, frame.bases[2])):
        writes.append((offset, address & 0xFFFFFFFF))
        writes.append((offset + 4, address >> 32))
    writes.append((STRIDE, frame.strides[0] | (frame.strides[1] << 16)))
    return [(base + offset, data) for offset, data in writes]


def tile_events(frame, order=None):
    return [event for kind, event in sender.frame_schedule(frame, order) if kind == "tdn"]


def build_case(name):
    seed, frame_specs = CASES[name]
    frames = []
    for n, spec in enumerate(frame_specs):
        spec = dict(spec)
        order = spec.pop("order", None)
        extreme = spec.pop("extreme", False)
        variance_edge = spec.pop("variance_edge", False)
        segment_order = spec.pop("segment_order", None)
        word_order = spec.pop("word_order", None)
        frame = Frame(seed + n, serial=n, **spec)
        frame.segment_order = segment_order
        frame.word_order = word_order
        if extreme:
            apply_extremes(frame, spec["cdef_bits"])
        if variance_edge:
            apply_variance_edge(frame, spec["cdef_bits"])
        frame.order = order
        frames.append(frame)
    return seed, frames


def write_case(out_dir, name):
    seed, frames = build_case(name)
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    files = {key: [] for key in ("meta", "apb", "flit", "tdn", "exp")}
    files["meta"].append(f"{len(frames):08x}")
    for frame in frames:
        apb = [f"{address:03x}{data:08x}" for address, data in context_writes(frame)]
        flits = [f"{flit:048x}" for flit in frame_flits(frame)]
        tdn = [f"{event:02x}" for event in tile_events(frame, frame.order)]
        exp = [f"{address:010x}{data:032x}{mask:04x}" for address, data, mask in segments.expected_lines(frame)]
        files["meta"] += [f"{len(apb):08x}", f"{len(flits):08x}", f"{len(tdn):08x}",
                          f"{len(exp):08x}", f"{frame.stream:08x}"]
        files["apb"] += apb
        files["flit"] += flits
        files["tdn"] += tdn
        files["exp"] += exp

    for key, lines in files.items():
        first = f"// generated by {GENERATOR}, case {name}"
        if key == "meta":
            first += f", seed {seed:#x}"
        with open(os.path.join(folder, f"{key}.hex"), "w") as handle:
            handle.write("\n".join([first] + lines) + "\n")
    return frames


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every case.")
    parser.add_argument("--out", required=True, help="folder of the cases, normally tests/cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="only this case")
    parser.add_argument("--generated", action="store_true", help="only the cases that are not committed")
    args = parser.parse_args()
    names = args.case or [name for name in CASES if (name in GENERATED) == args.generated]
    for name in names:
        start = time.time()
        frames = write_case(args.out, name)
        segment_count = sum(len(segments.segments(frame)) for frame in frames)
        print(f"{name}: {len(frames)} frames, {segment_count} segments, {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
