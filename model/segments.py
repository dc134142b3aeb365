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

# CROSSING WORDS
WING_Y = 136
FAR_Y = 156
WING_C = 36
CROSSING_ROWS = 16


def tile_column(grid, x):
    return max(c for c, start in enumerate(grid.tile_starts) if start <= x)


def tile_row(grid, y):
    return max(r for r, start in enumerate(grid.tile_row_starts) if start <= y)


def stripe_count(height):
    return (height + 8 + 63) // 64


class Segment:
    """Vertical-edge segment of stripe k at luma column X, a crossing when a tile row starts at 64k.

    grid is anything with width, height, tile_starts and tile_row_starts: a
    frame, or the committed context of the segment model.
    """

    orient = 0

    def __init__(self, grid, edge, stripe):
        self.frame = grid
        self.edge = edge
        self.stripe = stripe
        self.x = grid.tile_starts[edge + 1]
        self.ys = max(0, 64 * stripe - 8)
        self.ye = min(64 * stripe + 56, grid.height)
        self.hs = self.ye - self.ys
        self.xc = self.x // 2
        self.ysc = self.ys // 2
        self.hsc = self.hs // 2
        self.crossing = stripe > 0 and 64 * stripe in grid.tile_row_starts[1:]
        self.kind = "crossing" if self.crossing else "vertical"
        self.field = stripe

    @property
    def tiles(self):
        """Tiles whose pixels the segment reads, as (row, column)."""
        rows = {tile_row(self.frame, max(self.ys - 2, 0)), tile_row(self.frame, min(self.ye + 1, self.frame.height - 1))}
        return sorted((r, c) for r in rows for c in (self.edge, self.edge + 1))

    def output_region(self, plane):
        """(first row, end row, first column, end column) of the restoration output in the plane."""
        if plane == 0:
            return self.ys, self.ye, self.x + LUMA_OUT[0], self.x + LUMA_OUT[1] + 1
        return self.ysc, self.ysc + self.hsc, self.xc + CHROMA_OUT[0], self.xc + CHROMA_OUT[1] + 1


# PIECE ENDS (F frame edge, V vertical tile edge, S superblock boundary)
def _end_type(grid, x):
    if x == 0 or x == grid.width:
        return "F"
    return "V" if x in grid.tile_starts[1:] else "S"


def _piece_columns(left, right, start, size, width, band):
    """x0, c0, x1 and c1 of a piece in one plane; band is 11 (luma) or 7 (chroma)."""
    if left == "F":
        x0, c0 = 0, 0
    elif left == "V":
        x0, c0 = start + band, start + band - 3
    else:
        x0, c0 = start, start - 3
    end = start + size
    if right == "F":
        x1, c1 = width, width - 1
    elif right == "V":
        x1, c1 = end - band, end - band + 2
    else:
        x1, c1 = end, end + 2
    return x0, c0, x1, c1


class HorizontalSegment:
    """Piece p of the horizontal band around the tile-row edge e at luma row Y."""

    orient = 1
    kind = "horizontal"
    crossing = False

    def __init__(self, grid, edge, piece):
        self.frame = grid
        self.edge = edge
        self.piece = piece
        self.field = piece
        self.y = grid.tile_row_starts[edge + 1]
        self.yc = self.y // 2
        self.ends = (_end_type(grid, 64 * piece), _end_type(grid, 64 * piece + 64))
        self.x0, self.c0, self.x1, self.c1 = _piece_columns(*self.ends, 64 * piece, 64, grid.width, 11)
        self.x0c, self.c0c, self.x1c, self.c1c = _piece_columns(*self.ends, 32 * piece, 32, grid.width // 2, 7)
        self.bs = self.c0 & ~7
        self.be = self.c1 | 7
        self.nb = (self.be - self.bs + 1) // 8
        self.bsc = self.c0c & ~3
        if (self.c1c | 3) - self.bsc + 1 != 4 * self.nb or 2 * self.bsc != self.bs:
            raise ValueError(f"piece {piece}: luma and chroma blocks differ")
        self.context = tuple(0 if end == "F" else 3 for end in self.ends)

    @property
    def stripe(self):
        return self.piece

    @property
    def tiles(self):
        column = tile_column(self.frame, 64 * self.piece)
        return [(self.edge, column), (self.edge + 1, column)]

    def columns(self, plane):
        """x0, c0, x1, c1 and Bs of the plane."""
        if plane == 0:
            return self.x0, self.c0, self.x1, self.c1, self.bs
        return self.x0c, self.c0c, self.x1c, self.c1c, self.bsc

    def output_region(self, plane):
        if plane == 0:
            return self.y - 11, self.y + 11, self.x0, self.x1
        return self.yc - 7, self.yc + 7, self.x0c, self.x1c

    def context_lines(self, plane):
        """Frame columns of context lines q = 0 to 5, None where the end has none."""
        _, c0, _, c1, _ = self.columns(plane)
        left = [c0 + q if self.context[0] else None for q in range(3)]
        right = [c1 - 2 + q if self.context[1] else None for q in range(3)]
        return left + right


def segments(frame):
    """Segments of a frame in sending order: the vertical segments of each stripe from the
    left, and after the stripe that holds a tile-row edge, that edge's pieces from the left."""
    out = []
    for stripe in range(stripe_count(frame.height)):
        out += [Segment(frame, edge, stripe) for edge in range(len(frame.tile_starts) - 1)]
        if stripe and 64 * stripe in frame.tile_row_starts[1:]:
            edge = frame.tile_row_starts.index(64 * stripe) - 1
            out += [HorizontalSegment(frame, edge, piece) for piece in range(frame.width // 64)]
    return out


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


def _column(plane, x, y0, count):
    """count samples of plane column x from row y0; zero outside the plane."""
    if x < 0 or x >= plane.shape[1]:
        return [0] * count
    return [int(plane[y, x]) if 0 <= y < plane.shape[0] else 0 for y in range(y0, y0 + count)]


def _signed8(value):
    return int(value) & 0xFF


def _block_field(frame, y, x):
    idx = int(frame.cdef_idx[y // 64, x // 64])
    apply = idx >= 0 and not frame.skip[y // 8, x // 8]
    return (max(idx, 0) & 7) | (int(apply) << 3)


def cdef_word(segment):
    frame = segment.frame
    word = 0
    for block_row in range(segment.hs // 8):
        for block_col in range(2):
            y = segment.ys + 8 * block_row
            x = segment.x - 8 + 8 * block_col
            word |= _block_field(frame, y, x) << (4 * (2 * block_row + block_col))
    return word


def crossing_cdef_word(segment):
    """Word 7 of a crossing: blocks 16 + 2m + br at luma columns X-24, X-16, X+8 and X+16."""
    word = 0
    for m, offset in enumerate((-24, -16, 8, 16)):
        for block_row in range(2):
            field = _block_field(segment.frame, segment.ys + 8 * block_row, segment.x + offset)
            word |= field << (4 * (2 * m + block_row))
    return word


def horizontal_cdef_words(segment):
    """Words 0 and 7 of a piece: block b = 2j + br from Bs, br 0 above Y."""
    fields = 0
    for j in range(segment.nb):
        for block_row in range(2):
            field = _block_field(segment.frame, segment.y - 8 + 8 * block_row, segment.bs + 8 * j)
            fields |= field << (4 * (2 * j + block_row))
    return fields & (2 ** 64 - 1), fields >> 64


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


def _vertical_words(segment):
    frame = segment.frame
    deblocked = frame.deblocked
    cdef = frame.cdef
    x, xc = segment.x, segment.xc
    crossing_rows = (CROSSING_ROWS, CROSSING_ROWS // 2) if segment.crossing else (0, 0)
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
    if segment.crossing:
        words.append((KIND_PRM, 7, crossing_cdef_word(segment)))

    # BAND
    for r in range(segment.hs + 4):
        y = segment.ys - 2 + r
        words.append((KIND_Y, 2 * r, pack_samples(_row(deblocked[0], y, x - 10, 12))))
        words.append((KIND_Y, 2 * r + 1, pack_samples(_row(deblocked[0], y, x + 2, 8))))
    if segment.crossing:
        for r in range(CROSSING_ROWS + 4):
            y = segment.ys - 2 + r
            words.append((KIND_Y, WING_Y + r, pack_samples(_row(deblocked[0], y, x - 16, 6)
                                                           + _row(deblocked[0], y, x + 10, 6))))
        for r in range(CROSSING_ROWS):
            y = segment.ys + r
            words.append((KIND_Y, FAR_Y + 2 * r, pack_samples(_row(deblocked[0], y, x - 24, 8))))
            words.append((KIND_Y, FAR_Y + 2 * r + 1, pack_samples(_row(deblocked[0], y, x + 16, 8))))
    for kind, plane in ((KIND_U, 1), (KIND_V, 2)):
        for r in range(segment.hsc + 4):
            y = segment.ysc - 2 + r
            words.append((kind, r, pack_samples(_row(deblocked[plane], y, xc - 6, 12))))
        if segment.crossing:
            for r in range(CROSSING_ROWS // 2 + 4):
                y = segment.ysc - 2 + r
                words.append((kind, WING_C + r, pack_samples(_row(deblocked[plane], y, xc - 12, 6)
                                                             + _row(deblocked[plane], y, xc + 6, 6))))

    # INTERIOR
    for i in range(crossing_rows[0], segment.hs):
        y = segment.ys + i
        words.append((KIND_INTR, 2 * i, pack_samples(_row(cdef[0], y, x - 14, 6))))
        words.append((KIND_INTR, 2 * i + 1, pack_samples(_row(cdef[0], y, x + 8, 6))))
    for plane, base in ((1, 128), (2, 192)):
        for i in range(crossing_rows[1], segment.hsc):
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


def _horizontal_words(segment):
    frame = segment.frame
    y, yc = segment.y, segment.yc
    words = []

    # PARAMETERS
    low, high = horizontal_cdef_words(segment)
    words.append((KIND_PRM, 0, low))
    for plane in range(3):
        x0 = segment.columns(plane)[0]
        rows = (y - 9, y - 8) if plane == 0 else (yc - 5, yc - 4)
        for side in range(2):
            words.append((KIND_PRM, 1 + 2 * plane + side, unit_word(frame, plane, x0, rows[side])))
    words.append((KIND_PRM, 7, high))

    # BAND
    for r in range(8 * segment.nb + 4):
        x = segment.bs - 2 + r
        words.append((KIND_Y, 2 * r, pack_samples(_column(frame.deblocked[0], x, y - 10, 12))))
        words.append((KIND_Y, 2 * r + 1, pack_samples(_column(frame.deblocked[0], x, y + 2, 8))))
    for kind, plane in ((KIND_U, 1), (KIND_V, 2)):
        for r in range(4 * segment.nb + 4):
            x = segment.bsc - 2 + r
            words.append((kind, r, pack_samples(_column(frame.deblocked[plane], x, yc - 6, 12))))

    # INTERIOR OF THE OUTPUT LINES
    for plane, base in ((0, 0), (1, 128), (2, 192)):
        x0, _, x1, _, _ = segment.columns(plane)
        top, bottom = (y - 14, y + 8) if plane == 0 else (yc - 10, yc + 4)
        for i in range(x1 - x0):
            words.append((KIND_INTR, base + 2 * i, pack_samples(_column(frame.cdef[plane], x0 + i, top, 6))))
            words.append((KIND_INTR, base + 2 * i + 1, pack_samples(_column(frame.cdef[plane], x0 + i, bottom, 6))))

    # INTERIOR OF THE CONTEXT LINES
    for plane, base in ((0, 0), (1, 12), (2, 24)):
        top, bottom = (y - 14, y + 8) if plane == 0 else (yc - 10, yc + 4)
        for q, x in enumerate(segment.context_lines(plane)):
            if x is None:
                continue
            words.append((KIND_BND, base + 2 * q, pack_samples(_column(frame.cdef[plane], x, top, 6))))
            words.append((KIND_BND, base + 2 * q + 1, pack_samples(_column(frame.cdef[plane], x, bottom, 6))))
    return words


def segment_words(segment):
    """(kind, addr, payload) of every word of the segment, in sending order."""
    if segment.orient:
        return _horizontal_words(segment)
    return _vertical_words(segment)


def flit_header(kind, stream, segment, last, addr):
    return ((kind << 29) | (stream << 27) | (segment.orient << 26) | (segment.edge << 23)
            | (segment.field << 16) | (last << 15) | addr)


def segment_flits(segment, arrange=None):
    """The segment's flits. arrange, if given, returns the words in another
    sending order; the last of them carries last, as the sender contract
    allows any order of a segment's words."""
    words = segment_words(segment)
    if arrange is not None:
        words = arrange(words)
    flits = []
    for n, (kind, addr, payload) in enumerate(words):
        last = 1 if n == len(words) - 1 else 0
        flits.append((flit_header(kind, segment.frame.stream, segment, last, addr) << 160) | payload)
    return flits


# AXI BURSTS
class Burst:
    """One INCR burst: the address of its first beat and (data, strobe) of each beat."""

    def __init__(self, address, beats):
        self.address = address
        self.beats = beats

    @property
    def length(self):
        return len(self.beats)

    def bytes(self):
        for n, (data, strobe) in enumerate(self.beats):
            for i in range(16):
                if strobe >> i & 1:
                    yield self.address + 16 * n + i, data >> (8 * i) & 0xFF


def _bursts_of_span(frame, plane, y, first, end, block_start=None):
    """Bursts of plane row y, columns first to end-1.

    Without block_start the span is one line burst over the beats it touches.
    With it the span lies in the 16-column tile starting at block_start and
    the burst covers that tile's beats whole.
    """
    bps = frame.bps
    stride = frame.strides[1 if plane else 0]
    line = frame.bases[plane] + y * stride
    values = {}
    for x in range(first, end):
        value = int(frame.lr[plane][y, x])
        values[line + x * bps] = value & 0xFF
        if bps == 2:
            values[line + x * bps + 1] = value >> 8
    if block_start is None:
        low, high = min(values) & ~15, max(values) & ~15
    else:
        low = line + block_start * bps
        high = low + 16 * bps - 16
    beats = []
    for address in range(low, high + 16, 16):
        data = 0
        strobe = 0
        for i in range(16):
            if address + i in values:
                data |= values[address + i] << (8 * i)
                strobe |= 1 << i
        beats.append((address, data, strobe))

    # no burst crosses 4 KB
    bursts = []
    for address, data, strobe in beats:
        if bursts and address >> 12 == bursts[-1].address >> 12:
            bursts[-1].beats.append((data, strobe))
        else:
            bursts.append(Burst(address, [(data, strobe)]))
    return bursts


def segment_bursts(segment):
    """AXI bursts of the segment: vertical lines, or horizontal tile rows, plane by plane."""
    frame = segment.frame
    bursts = []
    for plane in range(3):
        top, bottom, first, end = segment.output_region(plane)
        if not segment.orient:
            for y in range(top, bottom):
                bursts += _bursts_of_span(frame, plane, y, first, end)
            continue
        for tile in range(first >> 4, ((end - 1) >> 4) + 1):
            low, high = max(first, 16 * tile), min(end, 16 * tile + 16)
            for y in range(top, bottom):
                bursts += _bursts_of_span(frame, plane, y, low, high, 16 * tile)
    return bursts


# EXPECTED FRAME-BUFFER BYTES
def band_bytes(segment):
    """(address, byte) of every byte that the segment's restoration band writes."""
    return [pair for burst in segment_bursts(segment) for pair in burst.bytes()]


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
