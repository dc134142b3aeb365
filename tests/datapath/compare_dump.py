#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import av1_restoration as lr  # noqa: E402
import segment_model as sm  # noqa: E402


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def case_segments(case):
    """Segment models of a case, keyed by frame, with the geometry needed to place a dumped line."""
    meta = read_hex(case / "meta.hex")
    flits = read_hex(case / "flit.hex")
    apb = read_hex(case / "apb.hex")
    segments = []
    flit_at = apb_at = 0
    for frame in range(meta[0]):
        apb_count, flit_count, _tdn_count, _exp_count, stream = meta[1 + 5 * frame: 6 + 5 * frame]
        regs = {}
        for word in apb[apb_at:apb_at + apb_count]:
            regs[(word >> 32) - 0x100 - 0x80 * stream] = word & 0xFFFFFFFF
        width, height = regs[0] & 0xFFFF, regs[0] >> 16
        bitdepth = 10 if regs[4] & 1 else 8
        damping = ((regs[4] >> 12) & 3) + 3
        columns = [(regs[8] >> (8 * k)) & 255 for k in range(4)] + [(regs[12] >> (8 * k)) & 255 for k in range(3)]
        strengths = []
        for j in range(4):
            for entry in (regs.get(0x18 + 4 * j, 0) & 0xFFF, (regs.get(0x18 + 4 * j, 0) >> 16) & 0xFFF):
                strengths.append((entry & 15, (entry >> 4) & 3, (entry >> 6) & 15, (entry >> 10) & 3))
        words = []
        for flit in flits[flit_at:flit_at + flit_count]:
            header = flit >> 160
            words.append((header >> 29, header & 255, flit & ((1 << 160) - 1)))
            if (header >> 15) & 1:
                edge, stripe = (header >> 23) & 7, (header >> 16) & 127
                model = sm.SegmentModel(words, columns[edge] * 64, stripe, width, height, bitdepth, strengths, damping)
                segments.append((frame, edge, stripe, model))
                words = []
        flit_at += flit_count
        apb_at += apb_count
    return segments


def locate(segments, frame, plane, row, col):
    sub = 1 if plane else 0
    for entry in segments:
        seg_frame, _edge, _stripe, model = entry
        first, end = model.ys >> sub, model.ye >> sub
        if seg_frame == frame and (model.x >> sub) - (7 if plane else 11) == col and first <= row < end:
            return entry, row - first
    return None, None


def unit_word(model, plane, side):
    return model.memories[5].get(1 + 2 * plane + side, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("dump", type=pathlib.Path)
    args = parser.parse_args()
    segments = case_segments(args.case)
    sources = {}
    wrong = collections.Counter()
    checked = collections.Counter()
    for line in args.dump.read_text().splitlines():
        fields = line.split()
        frame, plane, row, col, clock = map(int, fields[1:6])
        values = list(map(int, fields[6:]))
        entry, y = locate(segments, frame, plane, row, col)
        if entry is None:
            raise SystemExit(f"dumped line {fields[1:5]} belongs to no segment")
        seg_frame, edge, stripe, model = entry
        key = (seg_frame, edge, stripe, plane)
        if key not in sources:
            sources[key] = model.restoration_input(plane)
        source = sources[key]
        half = 7 if plane else 11
        for lane in range(2):
            o = 2 * clock + lane
            if fields[0] == "W":
                window = values[49 * lane:49 * lane + 49]
                expected = [int(source[y + 1 + r, o + 1 + c]) for r in range(7) for c in range(7)]
                checked["window"] += 1
                if window != expected:
                    wrong[("window",) + key + (y,)] += 1
                continue
            word = unit_word(model, plane, 1 if o >= half else 0)
            if word & 3 != lr.RESTORE_SGRPROJ:
                continue
            sgr_set = (word >> 4) & 15
            params = lr.SGR_PARAMS[sgr_set]
            first_row = model.ys >> (1 if plane else 0)
            for k in range(9):
                dy, dx = k // 3 - 1, k % 3 - 1
                centre_row, centre_col = y + dy + 4, o + dx + 4
                box = [[int(source[centre_row + i, centre_col + j]) for j in range(-2, 3)] for i in range(-2, 3)]
                a0, b0, a1, b1 = values[36 * lane + 4 * k: 36 * lane + 4 * k + 4]
                checked["a/b"] += 1
                good = not params[2] or (a1, b1) == tuple(lr.sgr_box(box, 1, sgr_set, model.bitdepth))
                row_odd = (first_row + y) & 1
                if params[0] and (first_row + y + dy) & 1 and (dy == 0) == bool(row_odd):
                    good = good and (a0, b0) == tuple(lr.sgr_box(box, 2, sgr_set, model.bitdepth))
                if not good:
                    wrong[("a/b",) + key + (y,)] += 1
    print(f"checked {checked['window']} windows and {checked['a/b']} A/B entries")
    for item, count in sorted(wrong.items()):
        print(f"{item[0]} frame {item[1]} edge {item[2]} stripe {item[3]} plane {item[4]} line {item[5]}: {count} wrong")
    return 1 if wrong or not checked else 0


if __name__ == "__main__":
    sys.exit(main())
