import av1_restoration as lr

# FLIT KINDS
KIND_Y = 0
KIND_U = 1
KIND_V = 2
KIND_INTR = 3
KIND_BND = 4
KIND_PRM = 5

# BAND COLUMNS, relative to the edge column of the plane
LUMA_OUT = (-11, 10)
CHROMA_OUT = (-7, 6)


class Segment:
    """Vertical-edge segment of stripe k at luma column X."""

    def __init__(self, frame, edge, stripe):
        self.frame = frame
        self.edge = edge
        self.stripe = stripe
        self.x = frame.tile_starts[edge + 1]
        self.ys = max(0, 64 * stripe - 8)
        self.ye = min(64 * stripe + 56, frame.height)
        self.hs = self.ye - self.ys
        self.xc = self.x // 2
        self.ysc = self.ys // 2
        self.hsc = self.hs // 2


def segments(frame):
    """Segments of a frame in sending order: stripes from the top, edges from the left."""
    return [Segment(frame, edge, stripe)
            for stripe in range(frame.stripe_count)
            for edge in range(len(frame.edges))]


def pack_samples(samples):
    word = 0
    for i, value in enumerate(samples):
        word |= (int(value) & 0x3FF) << (10 * i)
    return word


def _row(plane, y, x0, count):
    """count samples of plane row y from column x0; zero outside the plane."""
    if y < 0 or y >= plane.shape[0]:
        return [0] * count
    return [int(plane[y, x]) if 0 <= x < plane.shape[1] else 0 for x in range(x0, x0 + count)]


def _signed8(value):
    return int(value) & 0xFF


def cdef_word(segment):
    frame = segment.frame
    word = 0
    for block_row in range(segment.hs // 8):
        for block_col in range(2):
            y = segment.ys + 8 * block_row
            x = segment.x - 8 + 8 * block_col
            idx = int(frame.cdef_idx[y // 64, x // 64])
            apply = idx >= 0 and not frame.skip[y // 8, x // 8]
            block = 2 * block_row + block_col
            word |= ((max(idx, 0) & 7) | (int(apply) << 3)) << (4 * block)
    return word


def unit_word(frame, plane, x, y):
    units = frame.units[plane]
    unit_row, unit_col = lr.unit_row_col(plane, x, y, units.size, frame.width, frame.height)
    unit_type = int(units.types[unit_row, unit_col])
    if unit_type == lr.RESTORE_WIENER:
        vertical, horizontal = units.wiener[unit_row, unit_col]
        word = unit_type
        for i in range(3):
            word |= _signed8(horizontal[i]) << (8 + 8 * i)
            word |= _signed8(vertical[i]) << (32 + 8 * i)
        return word
    if unit_type == lr.RESTORE_SGRPROJ:
        xqd = units.xqd[unit_row, unit_col]
        return (unit_type | (int(units.sgr_set[unit_row, unit_col]) << 4)
                | (_signed8(xqd[0]) << 16) | (_signed8(xqd[1]) << 24))
    return lr.RESTORE_NONE


def segment_words(segment):
    """(kind, addr, payload) of every word of the segment, in sending order."""
    frame = segment.frame
    deblocked = frame.deblocked
    cdef = frame.cdef
    x, xc = segment.x, segment.xc
    words = []

    # PARAMETERS
    words.append((KIND_PRM, 0, cdef_word(segment)))
    for plane in range(3):
        for side in range(2):
            if plane == 0:
                column, row = x - 1 + side, segment.ys
            else:
                column, row = xc - 1 + side, segment.ysc
            words.append((KIND_PRM, 1 + 2 * plane + side, unit_word(frame, plane, column, row)))

    # BAND
    for r in range(segment.hs + 4):
        y = segment.ys - 2 + r
        words.append((KIND_Y, 2 * r, pack_samples(_row(deblocked[0], y, x - 10, 12))))
        words.append((KIND_Y, 2 * r + 1, pack_samples(_row(deblocked[0], y, x + 2, 8))))
    for kind, plane in ((KIND_U, 1), (KIND_V, 2)):
        for r in range(segment.hsc + 4):
            y = segment.ysc - 2 + r
            words.append((kind, r, pack_samples(_row(deblocked[plane], y, xc - 6, 12))))

    # INTERIOR
    for i in range(segment.hs):
        y = segment.ys + i
        words.append((KIND_INTR, 2 * i, pack_samples(_row(cdef[0], y, x - 14, 6))))
        words.append((KIND_INTR, 2 * i + 1, pack_samples(_row(cdef[0], y, x + 8, 6))))
    for plane, base in ((1, 128), (2, 192)):
        for i in range(segment.hsc):
            y = segment.ysc + i
            words.append((KIND_INTR, base + 2 * i, pack_samples(_row(cdef[plane], y, xc - 10, 6))))
            words.append((KIND_INTR, base + 2 * i + 1, pack_samples(_row(cdef[plane], y, xc + 4, 6))))

    # BOUNDARY ROWS
    for plane, base, first, step, used in ((0, 0, x - 14, 5, x + 14), (1, 20, xc - 10, 4, xc + 10),
                                           (2, 36, xc - 10, 4, xc + 10)):
        sub = 1 if plane else 0
        stripe_start = (64 * segment.stripe - 8) >> sub
        stripe_end = stripe_start + (64 >> sub) - 1
        rows = (stripe_start - 2, stripe_start - 1, stripe_end + 1, stripe_end + 2)
        for j, y in enumerate(rows):
            for w in range(step):
                left = first + 6 * w
                samples = _row(deblocked[plane], y, left, 6)
                samples = [s if left + i < used else 0 for i, s in enumerate(samples)]
                words.append((KIND_BND, base + step * j + w, pack_samples(samples)))
    return words


def segment_flits(segment):
    frame = segment.frame
    words = segment_words(segment)
    flits = []
    for n, (kind, addr, payload) in enumerate(words):
        last = 1 if n == len(words) - 1 else 0
        header = ((kind << 29) | (frame.stream << 27) | (segment.edge << 23)
                  | (segment.stripe << 16) | (last << 15) | addr)
        flits.append((header << 160) | payload)
    return flits


# EXPECTED FRAME-BUFFER BYTES
def band_bytes(segment):
    """(address, byte) of every byte that the segment's restoration band writes."""
    frame = segment.frame
    out = []
    for plane in range(3):
        if plane == 0:
            rows = range(segment.ys, segment.ye)
            first, last = segment.x + LUMA_OUT[0], segment.x + LUMA_OUT[1]
            stride = frame.strides[0]
        else:
            rows = range(segment.ysc, segment.ysc + segment.hsc)
            first, last = segment.xc + CHROMA_OUT[0], segment.xc + CHROMA_OUT[1]
            stride = frame.strides[1]
        base = frame.bases[plane]
        for y in rows:
            for x in range(first, last + 1):
                value = int(frame.lr[plane][y, x])
                address = base + y * stride + x * frame.bps
                out.append((address, value & 0xFF))
                if frame.bps == 2:
                    out.append((address + 1, value >> 8))
    return out


def expected_lines(frame):
    """16-byte lines of the frame buffer: list of (address, data, mask), in band order."""
    lines = {}
    for segment in segments(frame):
        for address, value in band_bytes(segment):
            line = address & ~15
            offset = address & 15
            data, mask = lines.get(line, (0, 0))
            if mask >> offset & 1:
                raise ValueError(f"byte {address:#x} written twice")
            lines[line] = (data | (value << (8 * offset)), mask | (1 << offset))
    return [(address, data, mask) for address, (data, mask) in lines.items()]
