import numpy as np
import pytest

import gen_cases
import segment_model
import segments as seg

CASES = {name: gen_cases.build_case(name)[1] for name in gen_cases.CASES}


def frames():
    return [(name, n, frame) for name, case in CASES.items() for n, frame in enumerate(case)]


def band_addresses(frame):
    """Every byte of the restoration bands of the frame, from the frame geometry alone."""
    addresses = []
    for x in frame.edges:
        for plane in range(3):
            sub = 1 if plane else 0
            half = 11 if plane == 0 else 7
            stride = frame.strides[sub]
            for y in range(frame.height >> sub):
                for column in range((x >> sub) - half, (x >> sub) + half):
                    for byte in range(frame.bps):
                        addresses.append(frame.bases[plane] + y * stride + column * frame.bps + byte)
    return addresses


@pytest.mark.parametrize("name,n,frame", frames())
def test_expected_lines_cover_every_band_byte_once(name, n, frame):
    wanted = band_addresses(frame)
    assert len(wanted) == len(set(wanted))
    covered = []
    for address, _, mask in seg.expected_lines(frame):
        assert address % 16 == 0
        covered += [address + i for i in range(16) if mask >> i & 1]
    assert len(covered) == len(set(covered))
    assert sorted(covered) == sorted(wanted)


@pytest.mark.parametrize("name,n,frame", frames())
def test_stripes_partition_the_frame(name, n, frame):
    rows = []
    for stripe in range(frame.stripe_count):
        segment = seg.Segment(frame, 0, stripe) if frame.edges else None
        if segment is None:
            return
        assert segment.hs % 8 == 0 and segment.hs > 0
        rows += list(range(segment.ys, segment.ye))
    assert rows == list(range(frame.height))


@pytest.mark.parametrize("name,n,frame", frames())
def test_word_addresses(name, n, frame):
    for segment in seg.segments(frame):
        words = seg.segment_words(segment)
        keys = [(kind, addr) for kind, addr, _ in words]
        assert len(keys) == len(set(keys))
        assert all(0 <= addr < 256 for _, addr in keys)
        count = {kind: sum(1 for k, _ in keys if k == kind) for kind in range(6)}
        hs, hsc = segment.hs, segment.hsc
        assert count == {0: 2 * (hs + 4), 1: hsc + 4, 2: hsc + 4, 3: 2 * hs + 4 * hsc, 4: 52, 5: 7}
        flits = seg.segment_flits(segment)
        lasts = [flit >> 175 & 1 for flit in flits]
        assert lasts == [0] * (len(flits) - 1) + [1]
        for flit in flits:
            header = flit >> 160
            assert header >> 27 & 3 == frame.stream
            assert header >> 26 & 1 == 0
            assert header >> 23 & 7 == segment.edge
            assert header >> 16 & 0x7F == segment.stripe
            assert header >> 8 & 0x7F == 0


def test_word_packing():
    assert seg.pack_samples([1, 2, 0x3FF]) == 1 | (2 << 10) | (0x3FF << 20)
    # Wiener taps are signed bytes: h0 = -5 in bits 15:8, v2 = 46 in bits 55:48
    frame = CASES["latency"][1]
    word = seg.unit_word(frame, 0, 0, 0)
    assert word & 3 == 1
    vertical, horizontal = frame.units[0].wiener[0, 0]
    assert segment_model.decode_unit(word)[1:3] == (list(horizontal), list(vertical))


@pytest.mark.parametrize("name,n,frame", frames())
def test_segment_words_reproduce_the_band(name, n, frame):
    for segment in seg.segments(frame):
        model = segment_model.model_segment(segment)
        for plane in range(3):
            sub = 1 if plane else 0
            x = segment.x >> sub
            half = 11 if plane == 0 else 7
            truth = frame.lr[plane][segment.ys >> sub:segment.ye >> sub, x - half:x + half]
            assert np.array_equal(model.band_output(plane), truth), (segment.edge, segment.stripe, plane)
