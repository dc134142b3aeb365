#!/usr/bin/env python3
import argparse
import pathlib
import sys

MEM_Y0, MEM_U, MEM_V, MEM_INTR0, MEM_PRM, MEM_BND = 0, 2, 3, 4, 6, 7
CTX_W = 401


def read_hex(path, width):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        if value >> width:
            raise ValueError(f"{path}: value wider than {width} bits: {line}")
        values.append(value)
    return values


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def context(writes, stream):
    base = 0x100 + 0x80 * stream
    regs = {}
    for word in writes:
        address, data = word >> 32, word & 0xFFFFFFFF
        if base <= address < base + 0x80:
            regs[address - base] = data
    get = lambda offset: regs.get(offset, 0)
    tile_cols = [field(get(0x08), 8 * k + 7, 8 * k) for k in range(4)]
    tile_cols += [field(get(0x0C), 8 * k + 7, 8 * k) for k in range(3)]
    tile_rows = [field(get(0x10), 8 * k + 7, 8 * k) for k in range(4)]
    tile_rows += [field(get(0x14), 8 * k + 7, 8 * k) for k in range(3)]
    strengths = []
    for j in range(4):
        strengths += [field(get(0x18 + 4 * j), 11, 0), field(get(0x18 + 4 * j), 27, 16)]
    ctx = {
        "width": field(get(0x00), 15, 0), "height": field(get(0x00), 31, 16),
        "bd10": field(get(0x04), 0, 0), "tile_cols_m1": field(get(0x04), 6, 4),
        "tile_rows_m1": field(get(0x04), 10, 8), "damping_m3": field(get(0x04), 13, 12),
        "tile_col_start": tile_cols, "tile_row_start": tile_rows, "cdef_str": strengths,
        "y_base": get(0x28) | field(get(0x2C), 7, 0) << 32,
        "u_base": get(0x30) | field(get(0x34), 7, 0) << 32,
        "v_base": get(0x38) | field(get(0x3C), 7, 0) << 32,
        "y_stride": field(get(0x40), 15, 0), "uv_stride": field(get(0x40), 31, 16),
    }
    packed = 0
    def put(value, width):
        nonlocal packed
        packed = (packed << width) | (value & ((1 << width) - 1))
    put(ctx["width"], 16)
    put(ctx["height"], 16)
    put(ctx["bd10"], 1)
    put(ctx["tile_cols_m1"], 3)
    put(ctx["tile_rows_m1"], 3)
    put(ctx["damping_m3"], 2)
    for value in reversed(tile_cols):
        put(value, 8)
    for value in reversed(tile_rows):
        put(value, 8)
    for value in reversed(strengths):
        put(value, 12)
    for name in ("y_base", "u_base", "v_base"):
        put(ctx[name], 40)
    put(ctx["y_stride"], 16)
    put(ctx["uv_stride"], 16)
    return ctx, packed


def segment_words(flits):
    """Group flits into segments; return (identity, {(mem, addr): data})."""
    segments = []
    current = None
    for flit in flits:
        header = flit >> 160
        payload = flit & ((1 << 160) - 1)
        kind = field(header, 31, 29)
        identity = (field(header, 28, 27), field(header, 26, 26), field(header, 25, 23), field(header, 22, 16))
        if kind > 5:
            raise ValueError(f"flit of kind {kind} in a case")
        if current is None:
            current = (identity, {})
        elif current[0] != identity:
            raise ValueError("segment identity changes without a last flit")
        address = field(header, 7, 0)
        if kind == 0:
            key, data = (MEM_Y0, address), payload & ((1 << 120) - 1)
        elif kind in (1, 2):
            key, data = (MEM_U + kind - 1, address), payload & ((1 << 120) - 1)
        elif kind == 3:
            key, data = (MEM_INTR0, address), payload & ((1 << 60) - 1)
        elif kind == 4:
            key, data = (MEM_BND, address), payload & ((1 << 60) - 1)
        else:
            key, data = (MEM_PRM, address), payload & ((1 << 64) - 1)
        current[1][key] = data
        if field(header, 15, 15):
            segments.append(current)
            current = None
    if current is not None:
        raise ValueError("flits end inside a segment")
    return segments


def expected_lines(identity, ctx, frame_bytes):
    stream, orient, edge, stripe = identity
    if orient:
        raise ValueError("horizontal-edge segment in a case")
    x = ctx["tile_col_start"][edge] * 64
    height = ctx["height"]
    first = max(0, 64 * stripe - 8)
    end = min(64 * stripe + 56, height)
    bps = 2 if ctx["bd10"] else 1
    lines = []
    for plane in range(3):
        sub = 0 if plane == 0 else 1
        base = (ctx["y_base"], ctx["u_base"], ctx["v_base"])[plane]
        stride = ctx["y_stride"] if plane == 0 else ctx["uv_stride"]
        half = 11 if plane == 0 else 7
        col = (x >> sub) - half
        count = 2 * half
        for row in range(first >> sub, end >> sub):
            samples = []
            for k in range(count):
                address = base + row * stride + (col + k) * bps
                value = 0
                for b in range(bps):
                    if address + b not in frame_bytes:
                        raise ValueError(f"sample ({plane}, {row}, {col + k}) missing from exp.hex")
                    value |= frame_bytes[address + b] << (8 * b)
                samples.append(value)
            lines.append((plane, row, col, count, samples))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    case, out = args.case, args.out
    out.mkdir(parents=True, exist_ok=True)

    meta = read_hex(case / "meta.hex", 32)
    apb = read_hex(case / "apb.hex", 44)
    flits = read_hex(case / "flit.hex", 192)
    exp = read_hex(case / "exp.hex", 184)
    frames = meta[0]
    if len(meta) != 1 + 5 * frames:
        raise ValueError("meta.hex does not match its frame count")

    ctx_lines, seg_lines, word_lines, line_lines, frame_lines = [], [], [], [], []
    apb_at = flit_at = exp_at = 0
    for f in range(frames):
        apb_count, flit_count, _tdn_count, exp_count, stream = meta[1 + 5 * f: 6 + 5 * f]
        ctx, packed = context(apb[apb_at:apb_at + apb_count], stream)
        ctx_lines.append(f"{packed:0{(CTX_W + 3) // 4}x}")
        frame_bytes = {}
        for word in exp[exp_at:exp_at + exp_count]:
            address, data, mask = word >> 144, (word >> 16) & ((1 << 128) - 1), word & 0xFFFF
            for i in range(16):
                if mask >> i & 1:
                    frame_bytes[address + i] = (data >> (8 * i)) & 0xFF
        segments = segment_words(flits[flit_at:flit_at + flit_count])
        first_segment, first_line = len(seg_lines), len(line_lines)
        for identity, words in segments:
            if identity[0] != stream:
                raise ValueError("segment of another stream inside a frame")
            desc = identity[0] << 11 | identity[1] << 10 | identity[2] << 7 | identity[3]
            lines = expected_lines(identity, ctx, frame_bytes)
            seg_lines.append(f"{desc:04x}{len(word_lines):06x}{len(words):04x}{len(line_lines):06x}{len(lines):04x}")
            for (mem, address), data in sorted(words.items()):
                word_lines.append(f"{mem:01x}{address:02x}{data:032x}")
            for plane, row, col, count, samples in lines:
                packed_samples = 0
                for k, value in enumerate(samples):
                    packed_samples |= value << (10 * k)
                line_lines.append(f"{plane:01x}{row:04x}{col:04x}{count:02x}{packed_samples:056x}")
        frame_lines.append(f"{first_segment:04x}{len(segments):04x}{stream:01x}")
        apb_at += apb_count
        flit_at += flit_count
        exp_at += exp_count

    header = f"// generated by tests/datapath/prepare.py from {case.name}"
    for name, rows in (("ctx", ctx_lines), ("seg", seg_lines), ("word", word_lines),
                       ("line", line_lines), ("frame", frame_lines)):
        (out / f"{name}.hex").write_text("\n".join([header] + rows) + "\n")
    (out / "sizes.txt").write_text(f"{len(frame_lines)} {len(seg_lines)} {len(word_lines)} {len(line_lines)}\n")
    print(f"{case.name}: {len(frame_lines)} frames, {len(seg_lines)} segments, {len(line_lines)} lines")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        print(f"prepare: {error}", file=sys.stderr)
        sys.exit(1)
