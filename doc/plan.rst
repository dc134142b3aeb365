Natore-CDLR block specification
===============================

Natore-CDLR finishes the tile-edge bands of every AV1 stream that the
transcoder decodes. The tile cores deblock their tiles and run CDEF and loop
restoration inside them, but leave an eight-sample band on each side of a tile
edge without CDEF and an eleven-sample band without restoration. This block
receives those bands over the border link, waits for the tiles on both sides
to finish, runs CDEF and then Wiener or self-guided restoration, and writes
the final samples to the frame buffer over AXI4. It is one flat ASAP7 hard
macro, ``cdlr``, closed at 1.0 GHz. Ports and registers are specified in
``interface.rst``.

Arithmetic
----------

All arithmetic is the integer arithmetic of the AV1 Bitstream and Decoding
Process Specification, for 8-bit and 10-bit 4:2:0 content:

* CDEF direction search and filtering, section 7.15 (CDEF process), with the
  strength adjustment by variance for luma and the luma direction for chroma.
* Loop restoration, section 7.17 (loop restoration process): the Wiener
  filter process, the self-guided filter and box filter processes, and the
  stripe rule of ``get_source_sample``, which takes deblocked stripe-boundary
  rows in place of CDEF output above and below each 64-row stripe.

The result of the block is bit-exact to a decoder that runs those processes on
the whole frame. The reference model (``model/``) does exactly that on a
whole frame and then cuts the bands out of it.

Segments
--------

A segment is 64 luma rows of one vertical tile edge, aligned to the
restoration stripes, with the co-located 32 rows of each chroma plane. Stripe
``k`` covers luma rows ``Ys = max(0, 64k-8)`` to ``Ye-1`` with
``Ye = min(64k+56, H)``. The first stripe has 56 rows.

.. list-table:: Columns of a vertical-edge segment at luma column ``X``
   :header-rows: 1

   * -
     - luma
     - chroma
   * - restoration output
     - ``X-11`` to ``X+10`` (22)
     - ``Xc-7`` to ``Xc+6`` (14)
   * - restoration input
     - ``X-14`` to ``X+13`` (28)
     - ``Xc-10`` to ``Xc+9`` (20)
   * - CDEF output computed here
     - ``X-8`` to ``X+7`` (16)
     - ``Xc-4`` to ``Xc+3`` (8)
   * - deblocked input for CDEF
     - ``X-10`` to ``X+9`` (20), rows ``Ys-2`` to ``Ye+1``
     - ``Xc-6`` to ``Xc+5`` (12)
   * - CDEF output from the tile cores (interior)
     - ``X-14`` to ``X-9``, ``X+8`` to ``X+13``
     - ``Xc-10`` to ``Xc-5``, ``Xc+4`` to ``Xc+9``

Deblocked samples outside the frame are unavailable to CDEF
(``CdefAvailable`` is 0). Restoration takes its input rows through
``get_source_sample``: a row is first clamped to the plane, then taken from
the boundary rows when it lies outside the stripe, else from CDEF output.

Left of the edge the restoration unit of tile column ``e`` applies, right of
it that of tile column ``e+1`` (the sender resolves the unit index and sends
each side's parameters). A stripe lies in one restoration-unit row, because
unit rows are offset by 8 luma rows like the stripes.

Processing order
----------------

A segment is processed plane by plane (Y, U, V), line by line from the top,
and each line from the left. A line is one frame row of the band. The lanes
take ``LANES`` consecutive output positions of a line in each clock and
continue into the next line, plane and segment without a gap when its inputs
are ready.

Three fronts run ahead of the output:

* The CDEF front filters the band samples of one line at a time, ``LANES`` a
  clock, and writes the line with its interior samples into the restoration
  input line buffer. It runs up to five lines ahead of the output line and
  continues into the next plane or segment while the output drains the
  current one.
* The box front computes the self-guided box results A and B, for both
  passes, of the line below the output line, ``BOX_UNITS`` (``LANES+1``)
  positions a clock. Positions ``-1`` and ``0`` beside the edge are computed
  once with each side's parameters, because the 3x3 combination of an output
  uses its own unit's A and B (second review, case 2). A luma line needs 26
  box positions, a chroma line 18.
* The output front hands each lane its restoration window, its box results
  and its selectors.

Every window position carries its own selectors down the pipeline: slot,
plane, side, unit type and the CDEF block's fields. The parameter registers
hold one context for each slot, so two segments of different streams can be
in the lanes at once (second review, case 1).

Lane pipeline and latency
-------------------------

The output register of a lane is loaded exactly ``D`` clocks after the
restoration window register of that output is loaded, for CDEF-only, Wiener
and self-guided units alike. The output tag travels in a plain ``D``-stage
delay line. ``D`` is at most 28. Lane pipeline registers carry their stage
number (``s01`` to ``sNN``) counted from the window registers.

Each arithmetic stage holds about 730 ps of logic at the slow corner: 1,000 ps
less flip-flop clock-to-output and setup (about 110 ps), 30 ps of
uncertainty, the 5% late derate (about 45 ps) and 80 ps of skew.

Unit interfaces
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``slot_full[1:0]``, ``slot_desc[1:0]``, ``older_slot``
     - link_rx
     - seq, dir_search, scoreboard
     - segment closed in slot, its identity, which full slot closed first
   * - ``slot_free[1:0]``
     - seq
     - link_rx, dir_search
     - one-cycle pulse after the last memory read of the slot
   * - ``dir_done[1:0]``, ``dir_result``
     - dir_search
     - seq
     - direction and variance class of the 16 luma blocks of each slot
   * - ``slot_released[1:0]``
     - scoreboard
     - seq
     - the tiles beside the slot's edge are done
   * - ``seq_rd_en``, ``seq_rd_addr``; ``dir_rd_en``, ``dir_rd_addr``
     - seq, dir_search
     - link_rx
     - memory reads; readers always win and get data one cycle later
   * - ``ctx[3:0]``
     - cdc
     - param_regs, seq, out, scoreboard
     - committed contexts, stable while the stream is active
   * - ``line_push``, ``line_desc``, ``line_credit``
     - seq, out
     - out, seq
     - a line is announced before its first window; out has room for it
   * - ``lane_valid``, ``lane_sample``
     - lanes
     - out
     - output samples in line order
   * - ``seg_written``, ``seg_stream``
     - out
     - scoreboard
     - the last burst of a segment is handed to the AXI master
   * - ``outstanding[3:0]``
     - axi_wr
     - scoreboard
     - the stream has bursts without a response
