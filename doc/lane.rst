Lane arithmetic
===============

The lane arithmetic is the integer arithmetic of the AV1 Bitstream and
Decoding Process Specification, section 7.15 (CDEF process) and section 7.17
(loop restoration process), cut into fixed-latency pipelines. Every module
takes its inputs from the caller's window registers (stage 0) and has no
stall, no valid bit and no reset. The caller keeps the valid bits and the
output tags in its own delay lines. Pipeline registers are named by stage,
``s01_`` to ``sNN_``, and the last stage is the output register.

.. list-table:: Modules and latencies
   :header-rows: 1

   * - module
     - job
     - latency (clk)
     - package constant
   * - ``cdlr_cdef_filter``
     - CDEF primary and secondary filter of one sample
     - 4
     - ``CDEF_LAT``
   * - ``cdlr_wiener``
     - Wiener filter of one sample
     - 5
     - ``WIENER_LAT``
   * - ``cdlr_sgr_box``
     - A and B of one position and one pass
     - 7
     - ``BOX_LAT``
   * - ``cdlr_sgr_combine``
     - 3x3 combination of both passes, projection, Clip1
     - 4
     - ``COMBINE_LAT``
   * - ``cdlr_dir_core``
     - CDEF direction and variance of one 8x8 luma block
     - ``done`` 60 clocks after ``start``
     - ``DIR_II`` (64)
   * - ``cdlr_absdiff``
     - absolute difference, combinational
     - 0
     -

Samples are 10 bits wide for both bit depths (``SAMPLE_W``). With ``bd10`` at
0 the two upper bits of every input sample must be zero, and every output
sample has them at zero.

CDEF filter
-----------

``cdlr_cdef_filter`` filters the centre of a 5x5 window of deblocked samples
(row-major in frame orientation, centre 12) as the CDEF filter process does
(section 7.15.3). ``avail`` gives ``CdefAvailable`` of each position, and
``apply`` at 0 passes the centre through (skipped block or ``cdef_idx`` -1).
The block's strength and direction inputs are applied as in the CDEF block
process (section 7.15.1):

* ``priStr`` and ``secStr`` are the coded strengths (``sec_raw`` 3 means 4)
  shifted left by ``BitDepth - 8``.
* The direction is 0 when ``priStr`` is 0. This test uses the strength
  before the variance adjustment, for luma and chroma alike.
* Luma only: ``priStr = var ? (priStr * (4 + varStr) + 8) >> 4 : 0``, with
  ``var_nonzero`` standing for ``var`` and ``var_log`` for ``varStr``.
* ``damping`` is ``CdefDamping + BitDepth - 8``, one less for chroma.
* The primary taps are chosen by bit ``BitDepth - 8`` of the adjusted
  ``priStr``.

.. list-table:: CDEF filter stages
   :header-rows: 1

   * - stage
     - work
     - registers
   * - 1
     - strength adjustment, ``FloorLog2`` and ``dampingAdj``; 8:1 selection of the 12 taps by direction; ``|p - x|`` and sign of each tap in ``cdlr_absdiff``
     - 12 x (10-bit magnitude, sign, available), strengths, shifts
   * - 2
     - ``constrain()`` and tap weight of each tap; largest magnitude above and below the centre in groups of four
     - 12 x 10-bit signed terms, 3 + 3 group maxima
   * - 3
     - sum of the 12 terms; final maxima
     - 12-bit sum, maxima
   * - 4
     - ``(8 + sum - (sum < 0)) >> 4``, clip to the tap range, add the centre
     - output sample

The clip to the minimum and maximum of the used taps is done on the
difference from the centre: the largest tap above the centre bounds the
correction from above and the largest below bounds it from below. This is the
specification's ``Clip3(min, max, x + delta)`` because the centre is always
part of the range.

``cdlr_absdiff`` forms ``a + ~b`` and ``a + ~b + 1`` from one Sklansky prefix
tree of generate and not-kill signals. The carry into bit ``i`` of the sum
plus one is ``G[i-1:0] | T[i-1:0]``, so both sums differ only in their final
XOR. The unit returns ``a - b`` when the second sum carries out and
``~(a + ~b)`` otherwise, as in section 3.2 (the sum-plus-one operation) of "Sub-word absolute value
unit for media processing".

Wiener filter
-------------

``cdlr_wiener`` runs the Wiener filter process (section 7.17.4) on a 7x7
window of restoration source samples (row-major, centre 24). ``hcoef`` and
``vcoef`` are taps 0 to 2 of the horizontal and vertical filters, signed.
Because the centre tap is ``128 - 2 * (c0 + c1 + c2)``, each pass is computed
as ``128 * x3 + sum of ck * (xk + x(6-k) - 2 * x3)``, which is exact and needs
three multipliers a row instead of seven. The rounding is ``InterRound0`` = 3
and ``InterRound1`` = 11 for 8-bit and 10-bit content.

.. list-table:: Wiener stages
   :header-rows: 1

   * - stage
     - work
     - widths
   * - 1
     - pair sums of all 7 rows
     - 21 x 12-bit signed
   * - 2
     - horizontal taps of all 7 rows, plus rounding constant
     - 7 x 21-bit signed
   * - 3
     - ``>> 3``, clip to ``[-offset, limit - offset]`` (8-bit -2048 to 6143, 10-bit -8192 to 24575), vertical pair sums
     - 3 x 18-bit signed, 16-bit centre
   * - 4
     - vertical taps plus rounding constant
     - 28-bit signed
   * - 5
     - ``>> 11`` and Clip1
     - output sample

Every signed 8-bit tap value is handled, not only the coded range.

Self-guided box front
---------------------

``cdlr_sgr_box`` computes ``A`` and ``B`` of the box filter process (section
7.17.3) at one position for one pass. An instance takes one position a clock.
The box front uses ``LANES+1`` instances for each pass, and ``pass`` is tied
to a constant at each instance so that synthesis removes the logic that the
other pass needs.

.. list-table:: ``cdlr_sgr_box`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     -
   * - ``window``
     - in
     - 25 x 10
     - source samples (``get_source_sample``) of the 5x5 square centred on the position, row-major in frame orientation, index ``5*row + column``, centre 12
   * - ``pass``
     - in
     - 1
     - 0: radius ``Sgr_Params[set][0]`` (2 or 0), all 25 samples; 1: radius ``Sgr_Params[set][2]`` (1 or 0), the centre 3x3 only (indices 6 to 8, 11 to 13, 16 to 18); the outer ring is ignored
   * - ``set``
     - in
     - 4
     - ``LrSgrSet`` of the restoration unit that owns the position
   * - ``bd10``
     - in
     - 1
     - 1 for 10-bit content
   * - ``a``
     - out
     - 9
     - ``A``, 1 to 256
   * - ``b``
     - out
     - 18
     - ``B``, 0 to 261,120
   * - ``radius_zero``
     - out
     - 1
     - the pass is not used by ``set``; ``a`` and ``b`` are then meaningless

The outputs belong to the inputs applied ``BOX_LAT`` clocks earlier. ``A`` and
``B`` depend on ``set``, so a position beside a restoration-unit edge must be
computed once with each side's set when the 3x3 combinations of both units
read it.

For pass 0 the specification computes ``A`` and ``B`` only on rows whose plane
row number is odd (the restoration blocks start on even rows, so the parity of
``i`` in the box filter process is the parity of the plane row). The box front
need not compute pass-0 results for even rows, because the combination never
reads them.

Self-guided combination
-----------------------

``cdlr_sgr_combine`` forms the filter outputs of both passes from the 3x3
neighbourhoods of ``A`` and ``B`` around the output position, projects them
with ``w0``, ``w1`` and ``w2`` and clips the result (sections 7.17.2 and
7.17.3).

.. list-table:: ``cdlr_sgr_combine`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     -
   * - ``a0``, ``b0``
     - in
     - 9 x 9, 9 x 18
     - pass-0 ``A`` and ``B`` of the 3x3 neighbourhood, row-major in frame orientation, index ``3*row + column``, centre 4, row 0 the row above the output
   * - ``a1``, ``b1``
     - in
     - 9 x 9, 9 x 18
     - pass-1 ``A`` and ``B``, same layout
   * - ``row_odd``
     - in
     - 1
     - the output row number in the plane is odd
   * - ``centre``
     - in
     - 10
     - the CDEF output sample at the output position (``u`` before the shift by ``SGRPROJ_RST_BITS``)
   * - ``set``
     - in
     - 4
     - ``LrSgrSet`` of the output's restoration unit
   * - ``xqd0``, ``xqd1``
     - in
     - 8 each
     - ``LrSgrXqd[0]`` and ``LrSgrXqd[1]``, signed
   * - ``bd10``
     - in
     - 1
     - 1 for 10-bit content
   * - ``sample``
     - out
     - 10
     - restored sample, ``COMBINE_LAT`` clocks after the inputs

Pass 0 reads only the rows of its neighbourhood that carry results:

* ``row_odd`` = 1: the middle row (``a0``/``b0`` indices 3, 4, 5) with weights
  5, 6, 5 and a shift of 4. Indices 0 to 2 and 6 to 8 are ignored.
* ``row_odd`` = 0: the rows above and below (indices 0, 1, 2 and 6, 7, 8)
  with weights 5, 6, 5 each and a shift of 5. Indices 3 to 5 are ignored.

Pass 1 reads all nine entries with weights 3 on the corners and 4 elsewhere.
When a pass is unused by ``set`` (radius 0) its inputs are ignored and the
projection uses ``u`` in its place, as the specification does. Every ``A`` and
``B`` must have been computed with the ``set`` of the output's own unit.

Self-guided stages
------------------

.. list-table:: Box stages
   :header-rows: 1

   * - stage
     - work
     - widths
   * - 1
     - squares and sums of each window row (outer ring masked for pass 1); scale ``s`` from ``set`` and ``pass``
     - 5 x 23, 5 x 13
   * - 2
     - box sums, ``Round2`` by ``2 * (BitDepth - 8)`` and ``BitDepth - 8``
     - ``a`` 21, ``d`` 13, ``b`` 15
   * - 3
     - ``a * n``, ``d * d``, ``b * oneOverN`` (164 or 455)
     - 26, 26, 23
   * - 4
     - ``p = Max(0, a * n - d * d)``, saturated to 24 bits
     - 24
   * - 5
     - ``z = Round2(p * s, 20)``, saturated at 255
     - 8
   * - 6
     - ``A`` from a 256-entry table built from the specification's formula, and ``256 - A``
     - 9, 8
   * - 7
     - ``B = Round2((256 - A) * b * oneOverN, 12)``
     - 18

The saturation of ``p`` is exact: every scale ``s`` is at least 22, so any
``p`` of 2^24 or more gives ``z`` at or above 255 and ``A`` = 256 either way.

.. list-table:: Combination stages
   :header-rows: 1

   * - stage
     - work
     - widths
   * - 1
     - 6/5 and 4/3 weighted sums of ``A`` and ``B``; ``w2 = 128 - w0 - w1``
     - 14, 23
   * - 2
     - ``F = Round2(a * u + b, 8 or 9)`` for both passes, or ``u << 4`` for an unused pass
     - 17
   * - 3
     - ``w0 * F0``, ``w1 * (u << 4)``, ``w2 * F1``
     - 26, 23, 28 signed
   * - 4
     - sum, ``Round2`` by 11, Clip1
     - output sample

Direction search
----------------

``cdlr_dir_core`` runs the direction process (section 7.15.2) on one 8x8 luma
block in 58 clocks. The block and ``bd10`` must be held from ``start`` until
``done``, and a new ``start`` is taken in the clock where ``done`` is high, so
one block is finished every ``DIR_II`` = 58 clocks. ``rst`` clears the control
state and the line sums.

* Row 0 is registered from the block in the clock of ``start`` and row ``r``
  in clock ``r - 1``, by a one-hot row select that is kept once for each
  column pair. The rows enter the line sums in clocks 0 to 7. Each direction
  keeps its line sums in a shift register that moves by one line when the row
  number changes the line of a fixed column, so every pixel enters at a fixed
  entry and no multiplexer is needed. After row 7, line ``k`` of every
  direction sits at entry ``k``.
* The line sums form two chains of 45 entries: directions 0, 1, 2, 3 and
  directions 4, 5, 6, 7 (15, 11, 8 and 11 lines each). Outside rows 0 to 7
  both chains shift down by one entry a clock, which also clears them for
  the next block. The cost pipeline takes entry 5. Lines 0 to 4 of
  directions 0 and 4 are final by then and only shift down, so they are
  taken in clocks 3 to 7, and the pipeline has five more stages than a tap
  at entry 0 would leave within ``DIR_II``.
* The cost pipeline has seven stages: the magnitude ``n = x ^ sign`` of the
  line sum ``x`` (``x * x = n * n + 2 * n + 1`` when ``x`` is negative), the
  square in carry-save form, the square scaled by the power of two of the
  ``Div_Table`` weight, the product with its odd factor (105, 35, 21 or 15)
  in carry-save form, a carry-save accumulator, and the low and high halves
  of the sum. Direction ``d`` and ``d + 4`` finish in the same clock.
* Each chain keeps its best cost, replaced only by a larger one, and the cost
  of the opposite direction, which finishes in the other chain in the same
  clock. Chain B wins only with a larger cost. This gives the specification's
  choice of the lowest direction among equal costs.
* ``var = (bestCost - cost[(yDir + 4) & 7]) >> 10``, then ``var_nonzero`` and
  ``var_log`` = ``Min(FloorLog2(var >> 6), 12)``, or 0 when ``var >> 6`` is 0.

Verification
------------

Unit tests are run by ``make -f tests/unit/unit.mk unit-arith``. The vectors
in ``tests/cases/unit/`` are written by ``gen_vectors.py`` from the reference
model (``model/av1_cdef.py``, ``model/av1_restoration.py``), 2,000 for each
unit, half of them 10-bit. They mix random windows with flat, two-level,
edge, ramp and low-noise patterns, unavailable rows and columns, every
self-guided set, coded and full 8-bit Wiener taps and projection weights, and
line patterns along every direction. The target first checks that the
committed vectors equal a fresh generator run, then lints every module with
Verilator ``-Wall``, reads it with ``read_slang`` in Yosys, and runs each
Verilator testbench, which feeds one vector a clock and compares each output
after the module's latency. ``cdlr_absdiff`` is checked exhaustively at 10
bits and on 100,000 random pairs at 11 bits.

.. list-table:: Results
   :header-rows: 1

   * - module
     - vectors
     - result
     - generic gates
   * - ``cdlr_absdiff``
     - 1,148,576 pairs
     - pass
     -
   * - ``cdlr_cdef_filter``
     - 2,000
     - pass
     - 7,403
   * - ``cdlr_wiener``
     - 2,000
     - pass
     - 21,576
   * - ``cdlr_sgr_box``
     - 2,000
     - pass
     - 20,057 (``pass`` free); 18,751 with ``pass`` tied to 0, 9,799 tied to 1
   * - ``cdlr_sgr_combine``
     - 2,000
     - pass
     - 7,645
   * - ``cdlr_dir_core``
     - 2,000 blocks, back to back
     - pass
     - 13,001

Gate counts come from ``make -f tests/unit/unit.mk arith-cells`` (Yosys
``synth -flatten`` and ``abc`` to two-input gates and multiplexers). They are
relative figures, not ASAP7 cells, and no timing has been run on these
modules yet, so the stage balance above is a design estimate.

Each testbench was seen to fail once on a changed module (the CDEF rounding
term ``sum < 0``, the direction tie-break, the ``z`` saturation threshold,
the pass-0 shift of odd rows) and on a vector file cut short. A change of the
8-bit intermediate clip bound of the Wiener filter by one was not detected by
the vectors.
