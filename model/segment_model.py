import numpy as np

import av1_cdef
import av1_restoration as lr
import segments as seg


def _unpack(payload, count):
    return [(payload >> (10 * i)) & 0x3FF for i in range(count)]


def _signed8(value):
    return value - 256 if value & 0x80 else value


def decode_unit(word):
    """(type, hcoef, vcoef, set, xqd) of a restoration-unit parameter word."""
    fields = [_signed8((word >> (8 + 8 * i)) & 0xFF) for i in range(6)]
    unit_type = word & 3
    if unit_type == 3:
        unit_type = lr.RESTORE_NONE
    return unit_type, fields[0:3], fields[3:6], (word >> 4) & 0xF, (fields[1], fields[2])


class SegmentModel:
    """Band output of one vertical-edge segment, computed from its link words alone.

    It needs only what the block holds: the words, the committed frame size,
    bit depth, strength table and damping. The whole-frame model is the truth,
    and this model shows that the words carry everything the band needs.
    """

    def __init__(self, words, edge_x, stripe, width, height, bitdepth, strengths, damping):
        self.x = edge_x
        self.stripe = stripe
        self.width = width
        self.height = height
        self.bitdepth = bitdepth
        self.strengths = strengths
        self.damping = damping
        self.ys = max(0, 64 * stripe - 8)
        self.ye = min(64 * stripe + 56, height)
        memories = {kind: {} for kind in range(6)}
        for kind, addr, payload in words:
            if addr in memories[kind]:
                raise ValueError(f"word kind {kind} addr {addr} sent twice")
            memories[kind][addr] = payload
        self.memories = memories

    # INPUT ASSEMBLY
    def _band(self, plane):
        """Deblocked band rows from -2 to +1 around the stripe rows, as a 2-D array."""
        memory = self.memories[plane]
        if plane == 0:
            rows = self.ye - self.ys + 4
            return np.array([_unpack(memory[2 * r], 12) + _unpack(memory[2 * r + 1], 8)
                             for r in range(rows)], dtype=np.int64)
        rows = (self.ye - self.ys) // 2 + 4
        return np.array([_unpack(memory[r], 12) for r in range(rows)], dtype=np.int64)

    def _interior(self, plane, i):
        memory = self.memories[seg.KIND_INTR]
        base = (0, 128, 192)[plane]
        return _unpack(memory[base + 2 * i], 6), _unpack(memory[base + 2 * i + 1], 6)

    def _boundary(self, plane, j):
        memory = self.memories[seg.KIND_BND]
        base, step, count = ((0, 5, 28), (20, 4, 20), (36, 4, 20))[plane]
        samples = []
        for w in range(step):
            samples += _unpack(memory[base + step * j + w], 6)
        return samples[:count]

    # CDEF
    def directions(self):
        """(yDir, var) of the luma 8x8 blocks b = 2*br + bc."""
        luma = self._band(0)
        result = []
        for block_row in range((self.ye - self.ys) // 8):
            for block_col in range(2):
                rows = slice(2 + 8 * block_row, 10 + 8 * block_row)
                cols = slice(2 + 8 * block_col, 10 + 8 * block_col)
                result.append(av1_cdef.cdef_direction(luma[rows, cols], self.bitdepth))
        return result

    def cdef_band(self, plane):
        """CDEF output of the band columns (luma 16, chroma 8) for the stripe rows."""
        band = self._band(plane)
        cdef_word = self.memories[seg.KIND_PRM][0]
        sub = 1 if plane else 0
        block = 8 >> sub
        ys = self.ys >> sub
        rows = (self.ye - self.ys) >> sub
        plane_height = self.height >> sub
        first_column = 2                                # band column of X-8, or Xc-4 for chroma
        directions = self.directions()
        out = np.zeros((rows, 2 * block), dtype=np.int64)
        for i in range(rows):
            for j in range(2 * block):
                b = 2 * (i // block) + j // block
                field = (cdef_word >> (4 * b)) & 0xF
                centre_row = i + 2
                centre_col = first_column + j
                if not field >> 3:
                    out[i, j] = band[centre_row, centre_col]
                    continue
                y_dir, var = directions[b]
                params = av1_cdef.cdef_block_params(self.strengths[field & 7], plane, var, y_dir,
                                                    self.damping, self.bitdepth)
                window = band[centre_row - 2:centre_row + 3, centre_col - 2:centre_col + 3]
                avail = [[0 <= ys + i + di - 2 < plane_height] * 5 for di in range(5)]
                out[i, j] = av1_cdef.cdef_filter_sample(window, avail, *params, self.bitdepth)
        return out

    # RESTORATION
    def restoration_input(self, plane):
        """get_source_sample for rows -4 to +3 around the stripe rows, columns -4 to +3 around
        the restoration input; the outermost row and column are never read and stay zero."""
        sub = 1 if plane else 0
        ys = self.ys >> sub
        rows = (self.ye - self.ys) >> sub
        plane_height = self.height >> sub
        stripe_start = (64 * self.stripe - 8) >> sub
        stripe_end = stripe_start + (64 >> sub) - 1
        cdef = self.cdef_band(plane)
        width = 28 if plane == 0 else 20
        lines = []
        for i in range(rows):
            left, right = self._interior(plane, i)
            lines.append(left + list(cdef[i]) + right)
        source = np.zeros((rows + 8, width + 2), dtype=np.int64)
        for r in range(1, rows + 7):
            y = max(0, min(plane_height - 1, ys - 4 + r))
            if y < stripe_start:
                line = self._boundary(plane, 0 if max(stripe_start - 2, y) == stripe_start - 2 else 1)
            elif y > stripe_end:
                line = self._boundary(plane, 2 if min(stripe_end + 2, y) == stripe_end + 1 else 3)
            else:
                line = lines[y - ys]
            source[r, 1:width + 1] = line
        return source

    def band_output(self, plane):
        """Restoration output of the band: luma columns X-11 to X+10, chroma Xc-7 to Xc+6."""
        sub = 1 if plane else 0
        source = self.restoration_input(plane)
        ys = self.ys >> sub
        half = 11 if plane == 0 else 7
        centre = source[4:-4, 4:-4]
        result = np.zeros(centre.shape, dtype=np.int64)
        for side in range(2):
            unit_type, hcoef, vcoef, sgr_set, xqd = decode_unit(self.memories[seg.KIND_PRM][1 + 2 * plane + side])
            if unit_type == lr.RESTORE_WIENER:
                filtered = lr._wiener_region(source, hcoef, vcoef, self.bitdepth)
            elif unit_type == lr.RESTORE_SGRPROJ:
                filtered = lr._sgr_region(source, ys, sgr_set, xqd, self.bitdepth)
            else:
                filtered = centre
            columns = slice(0, half) if side == 0 else slice(half, 2 * half)
            result[:, columns] = filtered[:, columns]
        return result


def model_segment(segment):
    frame = segment.frame
    words = seg.segment_words(segment)
    entries = frame.strengths
    return SegmentModel(words, segment.x, segment.stripe, frame.width, frame.height,
                        frame.bitdepth, entries, frame.damping)
