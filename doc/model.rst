Reference model
===============

The reference model in ``model/`` runs CDEF and loop restoration on whole
4:2:0 frames of 8-bit and 10-bit content, exactly as the AV1 Bitstream and
Decoding Process Specification defines them, and writes the testbench vectors
from the result. The whole-frame output is the truth. Segments, flits and
expected frame-buffer bytes are cut from it, never computed on their own.
The model uses only Python 3 and numpy.

Arithmetic
----------

Each process exists twice: as a plain function of one sample or one block,
which the lane engineers call for their unit tests, and as a vectorized
whole-frame version. The tests compare the two at random positions of random
frames.

.. list-table::
   :header-rows: 1

   * - function
     - computes
     - AV1 specification
   * - ``av1_cdef.cdef_direction(block, bitdepth)``
     - ``(yDir, var)`` of one 8x8 deblocked luma block, ``[row][column]``
     - 7.15.2 CDEF direction process
   * - ``av1_cdef.cdef_block_params(entry, plane, var, y_dir, damping, bitdepth)``
     - ``(priStr, secStr, damping, dir)`` as ``cdef_block`` passes them to the filter: bit-depth shift, secondary code 3 as 4, variance adjustment of the luma primary strength, ``Cdef_Uv_Dir`` for chroma, chroma damping one less
     - 7.15.1 CDEF block process
   * - ``av1_cdef.cdef_filter_sample(window, avail, pri, sec, damping, dir, bitdepth)``
     - filtered centre of a 5x5 window of deblocked samples; ``avail`` is ``CdefAvailable`` of each position
     - 7.15.3 CDEF filter process
   * - ``av1_cdef.cdef_frame(planes, bitdepth, skip, cdef_idx, strengths, damping)``
     - CDEF of a frame, with direction and variance of every 8x8 block
     - 7.15 CDEF process
   * - ``av1_restoration.wiener_sample(window, hcoef, vcoef, bitdepth)``
     - Wiener output for the centre of a 7x7 window of restoration source samples
     - 7.17.4 Wiener filter process, 7.11.3.2 rounding variables
   * - ``av1_restoration.sgr_box(window, r, set, bitdepth)``
     - ``(A, B)`` of one box position; ``r`` = 2 selects pass 0, ``r`` = 1 pass 1
     - 7.17.3 box filter process
   * - ``av1_restoration.sgr_sample(centre, box0, box1, odd_row, set, xqd, bitdepth)``
     - self-guided output from the 3x3 ``A`` and ``B`` of both passes
     - 7.17.2 self guided filter process
   * - ``av1_restoration.get_source_sample``, ``stripe_bounds``, ``unit_row_col``
     - the stripe rule, ``StripeStartY`` and ``StripeEndY``, ``unitRow`` and ``unitCol``
     - 7.17.6, 7.17.1 loop restore block process
   * - ``av1_restoration.lr_frame(cdef_planes, deblocked_planes, units, bitdepth)``
     - loop restoration of a frame, stripe by stripe and unit by unit
     - 7.17 loop restoration process

Two details of the self-guided filter matter for the hardware:

* Pass 0 uses ``A`` and ``B`` of odd plane rows only. An even output row
  takes the rows above and below with weights 5, 6, 5 each and a final shift
  of 9. An odd row takes its own row with weights 5, 6, 5 and a shift of 8.
  Pass 1 takes the full 3x3 with weights 4 (centre row and column) and 3
  (corners) and a shift of 9. The spec counts the parity from the top of a
  restoration block, which always starts on an even row, so it is the parity
  of the plane row.
* ``A`` and ``B`` use the ``eps`` of the output sample's unit, so the box
  positions next to the edge have one value for each side.

Segment model
-------------

``model/segment_model.py`` rebuilds the restoration band of one segment from
its link words alone, together with the committed frame size, bit depth,
strength table and damping. It runs the direction search on the band, CDEF
with ``CdefAvailable`` limited to the frame rows, and restoration with each
side's unit word. For every segment of every case the result equals the band
cut from the whole-frame output, which shows that the words defined in the
interface carry everything the band needs. It is also the place to look at
intermediate values (directions, the CDEF band, the restoration input) when a
lane disagrees.

Vectors
-------

``python3 model/gen_cases.py --out tests/cases`` writes every case in about
three seconds, and ``--case NAME`` writes one. The output depends only on the
seeds in ``gen_cases.py``, so a second run gives identical files. The format
of the files is given in the verification plan. Beyond it:

* ``exp.hex`` data holds the byte at ``address + i`` in bits ``[8i+7:8i]``,
  and mask bit ``i`` marks it. Unmasked bytes are zero. Lines appear in band
  order (segment, plane, row). A line never holds bytes of two bands.
* ``flit.hex`` sends the segments of a frame stripe by stripe from the top,
  and the edges of a stripe from the left. A segment sends its parameter
  words (CDEF word, then the unit words), the luma, U and V band words, the
  interior words and the boundary words, each in address order. The last
  boundary word carries ``last``.
* ``tdn.hex`` holds one event for each tile of the frame, row-major.
* ``apb.hex`` writes every context register of the frame's stream once, in
  address order, without COMMIT.

Frames
------

``model/frames.py`` makes each frame from its seed. The deblocked planes are
built from 16x16 patches over a random gradient. A patch is flat, holds
stripes at one of eight angles (multiples of 22.5 degrees) with a period of 3
to 10 samples, holds a step edge at such an angle, or is left as gradient.
Gaussian noise lies over the whole plane, and 10-bit planes get random low
bits. The filtered CDEF blocks beside the edges of ``basic8``, ``basic10``,
``streams`` and ``workload`` each meet all eight directions, which a test
checks.

The parameters are drawn within the ranges of the specification's coding:

* strength table of ``2^cdef_bits`` entries, ``cdef_bits`` 0 to 3, primary
  strengths 0 to 15, secondary codes 0 to 3; ``CdefDamping`` 3 to 6;
* skip for 20% of the 8x8 blocks, ``cdef_idx`` of each 64x64 block from the
  table or -1 for 12% of them;
* luma unit size 64, 128 or 256, chroma unit size the luma size or half of it;
* unit type none, Wiener or self-guided for each unit;
* Wiener taps in -5 to 10, -23 to 8 and -17 to 46, both limits drawn more
  often; chroma tap 0 is zero because it is not coded;
* self-guided set 0 to 15, ``LrSgrXqd[0]`` in -96 to 31 and ``LrSgrXqd[1]``
  in -32 to 95. A pass of radius 0 gets the value that ``lr_unit`` derives:
  ``LrSgrXqd[0]`` = 0, or ``LrSgrXqd[1]`` = Clip3(-32, 95, 128 - ``LrSgrXqd[0]``).

Decisions
---------

The specifications leave these points open. The model takes them as follows.

* One skip flag is drawn for each 8x8 block. It stands for the spec's
  condition that all four of its 4x4 blocks are skipped.
* Unit types are drawn for each unit as with ``RESTORE_SWITCHABLE``, and no
  plane is switched off at frame level.
* The ``idx`` field of a CDEF word is 0 when ``cdef_idx`` is -1. Its
  ``apply`` bit is 0 then.
* Table entries beyond ``2^cdef_bits`` are written as zero.
* Unused fields of a unit word are zero. A unit of type none sends an
  all-zero word.
* Frame-buffer bases have nonzero bits 39:32, a different region for every
  frame and plane, and strides of the line length rounded up to 16 bytes
  plus 0 to 48 bytes. The luma base is placed so that the first luma output
  line of the frame crosses a 4 KB boundary.
* The frame width is a multiple of 64 and the height a multiple of 8, so the
  spec's ``MiCols`` and ``MiRows`` cover exactly the frame, and CDEF
  availability is the frame itself.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - frames (stream, size, bit depth, tile starts)
     - segments
     - flits
     - ``exp`` lines
     - output samples
   * - ``basic8``
     - 0: 256x128, 8-bit, 0/64/128/192, luma units 64, chroma 32
     - 9
     - 3,363
     - 1,536
     - 13,824
   * - ``basic10``
     - 0: 256x128, 10-bit, 0/64/128/192, units 64
     - 9
     - 3,363
     - 2,304
     - 13,824
   * - ``streams``
     - 0: 128x96, 8-bit, 0/64; 1: 256x64, 10-bit, 0/64/192; 2: 256x136, 8-bit, 0/64/128/192; 3: 320x72, 10-bit, 0/192; 0: 192x120, 10-bit, 0/64/128, units 256 and 128
     - 21
     - 8,183
     - 4,656
     - 33,984
   * - ``latency``
     - 0, 1, 2: 128x64, 8-bit, 0/64, all units none, all Wiener, all self-guided
     - 6
     - 1,794
     - 768
     - 6,912
   * - ``errors``
     - 0: 64x64, 8-bit, one tile; 1: 128x64, 10-bit, 0/64
     - 2
     - 598
     - 384
     - 2,304
   * - ``workload``
     - 0: 512x192, 8-bit, eight tiles of 64, units 64 and 32
     - 28
     - 11,508
     - 5,376
     - 48,384

In ``streams`` the four streams have damping 3, 4, 5 and 6 and tables of 8,
2, 4 and 4 entries. Heights of 64, 72, 96, 120 and 136 give last stripes of
8 to 64 rows. The ``errors`` frames are correct; the testbench adds the
faults. ``workload`` gives ``FIGURE out_pixels`` = 48,384.

Tests
-----

``python3 -m pytest tests/model`` runs the model's own tests in about
12 seconds:

* identities: zero strengths, skip and ``cdef_idx`` -1 keep the deblocked
  sample; Wiener taps of zero and type none keep the source and CDEF sample;
  a flat window passes every self-guided set unchanged;
* known answers worked by hand from the spec's formulas, for the direction
  search, one primary tap with both roundings, the strength adjustment, the
  box filter, the Wiener filter, stripe bounds and unit indices;
* the vectorized frame functions against the sample functions;
* for every case: the expected lines cover every band byte exactly once, the
  stripes partition the frame, the word addresses and counts of each segment
  follow the interface, and the segment model reproduces the band;
* the generator is deterministic, the committed vectors equal a fresh run,
  the parameters lie in the coded ranges, and the cases reach all eight
  directions, all three unit types and edges with different types on the two
  sides.

Each test was seen to fail once with a deliberate fault in the model, the
generator or a committed vector.
