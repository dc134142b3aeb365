Natore-CDLR block specification
===============================

Natore-CDLR finishes the tile-edge bands of every AV1 stream that the
transcoder decodes. The tile cores deblock their tiles and run CDEF and loop
restoration inside them, but leave an eight-sample band on each side of a tile
edge without CDEF and an eleven-sample band without restoration. This block
receives those bands over the border link, waits for the tiles on both sides
to finish, runs CDEF and then Wiener or self-guided restoration, and writes
the final samples to the frame buffer over AXI4. It is one flat ASAP7 hard
macro, ``cdlr``, closed at 1.0 GHz, with about 50,000 cells and eight SRAM
macros. Ports and registers are specified in :doc:`interface`.

This revision builds vertical-edge segments inside one tile row. Horizontal-edge
segments and tile-grid crossings are specified in the section Horizontal edges
and crossings at the end of this document, and are not built yet.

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
the whole frame. The reference model (``model/``) runs them on a whole frame
and then cuts the bands out of it.

Segments
--------

A segment is 64 luma rows of one vertical tile edge, aligned to the
restoration stripes, with the co-located 32 rows of each chroma plane. Stripe
``k`` covers luma rows ``Ys = max(0, 64k-8)`` to ``Ye-1`` with
``Ye = min(64k+56, H)``. The first stripe has 56 rows.

In chroma the CDEF block is 4x4, so a chroma band is 4 samples without CDEF
and 7 without restoration on each side of the edge.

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
it that of tile column ``e+1``. The sender resolves the unit index and sends
each side's parameters. Unit columns start at multiples of 64 luma samples (32
chroma), so inside a band the unit can change only at the edge itself. A
stripe lies in one restoration-unit row, because unit rows are offset by 8
luma rows like the stripes.

The scoreboard releases a segment once both tiles beside its edge are done.
Release also orders the block's frame-buffer writes after the tile cores'
writes of those tiles.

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
  positions a clock for each pass. Positions ``-1`` and ``0`` beside the edge
  are computed once with each side's parameters, because the 3x3 combination
  of an output uses the A and B of its unit (design review, S2). A luma line
  needs 26 box positions, a chroma line 18.
* The output front hands each lane its restoration window, its box results
  and its selectors.

Each window position carries its selectors down the pipeline: slot,
plane, side, unit type and the CDEF block's fields (strength index, skip,
direction and variance). The parameter registers hold one context for each
slot, so two segments of different streams can be in the lanes at once
(design review, S1). The spare clocks of each front, derived under Sizes and
margins, fill the next plane's lead-in lines while the current plane drains,
so a plane change costs no output clock.

When both slots hold released segments, the older one (``older_slot``) runs
first.

Lane pipeline and latency
-------------------------

A lane takes one output position a clock and produces its sample through
one of three unit types: CDEF-only (the CDEF sample of the output position),
Wiener, or self-guided (the 3x3 combination of the box results and the
projection with ``LrSgrXqd``). The three take the same number of clocks ``D``,
at most 28, so the output tag travels in a plain ``D``-stage delay line.

``D`` counts from the line-buffer read of the last sample of an output's
window, which is the lane's last input. If that read is issued in cycle 0,
the lane's output register holds the result in cycle ``D``. The CDEF
directions of a segment are known before any of its windows is read, because
direction search finishes before the sequencer starts the slot. The lane-0
latency monitor measures ``D`` for each unit type on this definition and
reports it in the LATENCY register.

Lane pipeline registers carry their stage number in their names (``s01`` to
``sNN``) counted from the window registers, so the stage-balance report can
group paths by stage.

Each arithmetic stage holds about 730 ps of logic at the slow corner (derived
under Sizes and margins). Each stage between the window registers and the
output register must come within 150 ps of the block's worst path, so stages
are filled evenly rather than padded with slack. LVT is the base flavour, and
SLVT is held to at most 28% of cells.

The ``prm_*`` registers that steer the lanes (filter strengths, Wiener
taps, self-guided set, restoration type) fan out to all their taps. The flow
clones them after placement, by location and from placed timing, and
reports each clone's fanout and slack before and after. No clone may start
one of the 100 worst paths at SS.

The CDEF taps can use the absolute-difference adder that forms the sum and
the sum plus one in one prefix tree (Design and Implementation of a Sub-word
Absolute Value Unit Supporting Media Processing, section 3.2).

Unit interfaces
---------------

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - job
   * - APB registers
     - ``cdlr_apb_regs``
     - frame parameters for 4 stream contexts, control, status, interrupt, in the pclk domain
   * - parameter crossing
     - ``cdlr_cdc``
     - commit handshake of a stream's parameters into clk, status back to pclk
   * - link ingress
     - ``cdlr_link_rx``
     - decodes flits, writes all eight memories, tracks segment assembly and the slots, back-pressure
   * - scoreboard
     - ``cdlr_scoreboard``
     - 8x8 tile-done map for each stream, segment release, frame completion
   * - direction search
     - ``cdlr_dir_search``
     - CDEF direction and variance of the luma 8x8 blocks of a full slot, before it runs
   * - sequencer
     - ``cdlr_seq``
     - scan order, memory reads, line buffers, window loading, output addresses
   * - parameter registers
     - ``cdlr_param_regs``
     - one parameter context for each slot (CDEF strength table, damping, CDEF block fields, restoration-unit sets for both sides of each plane), named ``prm_*``
   * - lane (x ``LANES``)
     - ``cdlr_lane``
     - CDEF primary and secondary filter, Wiener, self-guided, bypass, output register
   * - output
     - ``cdlr_out``
     - line assembly, byte packing for 8 and 10 bits, burst forming
   * - AXI4 master
     - ``cdlr_axi_wr``
     - INCR bursts, strobes, 4 KB splits, up to 16 bursts outstanding, drain before a core reset
   * - wrappers
     - ``cdlr_sram_*``, ``cdlr_icg``, ``cdlr_sync``, ``cdlr_reset_sync``
     - SRAM macros, ICG cells, synchronizers

.. list-table:: Signals between units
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
     - direction and variance class of the luma blocks of each slot (16, or 14 in the first stripe)
   * - ``slot_released[1:0]``
     - scoreboard
     - seq
     - the tiles beside the slot's edge are done
   * - ``seq_rd_en``, ``seq_rd_addr``, ``dir_rd_en``, ``dir_rd_addr``
     - seq, dir_search
     - link_rx
     - memory reads, which always win over link writes and return data one cycle later
   * - ``ctx[3:0]``
     - cdc
     - param_regs, seq, out, scoreboard
     - committed contexts, stable while the stream is active
   * - ``line_push``, ``line_desc``, ``line_credit``
     - seq, out
     - out, seq
     - a line is announced before its first window, and out has room for it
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
     - the stream has bursts handed to the master whose write response has not arrived
   * - ``frame_done``, ``frame_stream``, ``stream_active[3:0]``
     - scoreboard
     - cdc
     - frame completion and the active streams, for STATUS, FRAME_COUNT and DONE
   * - ``flit_err``, ``tdn_err``, ``axi_err``
     - link_rx, scoreboard, axi_wr
     - cdc
     - one-cycle error events for IRQ_STATUS
   * - ``lat_arm``, ``latency``, ``latency_valid``
     - cdc, lane 0
     - lane 0, cdc
     - arming and result of the latency monitor

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_band_y0``, ``u_band_y1``
     - fakeram_256x128
     - luma deblocked band of slot 0 and slot 1
   * - ``u_band_u``, ``u_band_v``
     - fakeram_256x128
     - one chroma plane's deblocked band, both slots in halves of the address space
   * - ``u_intr0``, ``u_intr1``
     - fakeram_256x64
     - interior CDEF columns of all planes, slot 0 and slot 1
   * - ``u_prm``
     - fakeram_256x64
     - CDEF word and restoration-unit parameters, both slots
   * - ``u_bnd``
     - fakeram7_128x64
     - stripe-boundary rows of vertical-edge segments, both slots

Each flit writes one word. The word address is the flit's ``addr`` plus the
slot's base. Band words hold 12 samples in bits ``[119:0]``, interior and
boundary words 6 samples in bits ``[59:0]``, and a parameter word the flit's
bits ``[63:0]``. Bits above those are not read. The table gives the ranges
of a full segment (``Hs`` = 64); a first-stripe segment uses fewer words from
the same base.

.. list-table:: Address ranges of one slot
   :header-rows: 1

   * - memory
     - slot 0
     - slot 1
     - words of one segment
   * - ``u_band_y0``, ``u_band_y1``
     - 0 to 135 in ``u_band_y0``
     - 0 to 135 in ``u_band_y1``
     - ``2r+h`` for ``Hs+4`` rows
   * - ``u_band_u``, ``u_band_v``
     - 0 to 35
     - 128 to 163
     - ``r`` for ``Hsc+4`` rows
   * - ``u_intr0``, ``u_intr1``
     - 0 to 255 in ``u_intr0``
     - 0 to 255 in ``u_intr1``
     - luma 0 to 127, U 128 to 191, V 192 to 255
   * - ``u_prm``
     - 0 to 6
     - 128 to 134
     - CDEF word, then six unit words
   * - ``u_bnd``
     - 0 to 51
     - 64 to 115
     - luma 0 to 19, U 20 to 35, V 36 to 51

Each memory port keeps to these ranges, and an assertion on each port can
check it.

Slots
^^^^^

A slot is the set of memory words that holds one segment. There are two, and
each is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves on
   * - FREE
     - no segment
     - the first accepted flit of a segment, to FILLING
   * - FILLING
     - the link writes the segment
     - the flit with ``last`` set, to FULL (``slot_full``)
   * - FULL
     - direction search reads the luma band, the scoreboard waits for the tiles
     - ``dir_done`` and ``slot_released`` with the sequencer free, to RUNNING
   * - RUNNING
     - the sequencer reads the slot
     - ``slot_free`` after the last read, to FREE

A slot is freed when the fronts leave it, while its last lines may still be
in the lanes. Its parameter context stays in use until those lines drain,
which happens long before the slot can run again, because refilling it takes
at least 467 flits (a first-stripe segment).

Port sharing
^^^^^^^^^^^^

Each macro has one read-or-write port. ``u_band_y*`` and ``u_intr*`` belong
to one slot, and a slot is written only while FILLING and read only while
FULL or RUNNING, so each of their ports has one user at a time. Direction search reads
only ``u_band_y*`` of a FULL slot and the sequencer only a RUNNING slot, so
the two readers do not meet on one macro.

``u_band_u``, ``u_band_v``, ``u_prm`` and ``u_bnd`` hold both slots, so link
writes to one slot meet sequencer reads of the other on the same port. The
read always wins and the write waits in the ingress buffer. The link is held
off only when that buffer is full. The sequencer reads these macros rarely
(one chroma band word every 7 clocks at most), so the link loses little.

fakeram7_128x64 ships no simulation model, so the project supplies one.
Timing figures that rest on the fakerams' typical-only Liberty are estimates
and carry a 10% derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to clk
     - 10 ns

* Resets are ``rst_n`` (clk domain) and ``presetn`` (pclk domain),
  asynchronous at the pins. Each pin is synchronized on both edges and then
  acts as a synchronous reset, because no ASAP7 scan flop has an asynchronous
  reset. A reset therefore needs its clock running.
* The two modes are ``func`` and ``shift``. Shift holds ``scan_en`` at 1 and
  clocks both domains at 100 MHz. Scan is full, with 16 chains, each inside
  one clock domain. Each lane and each unit has an ICG (the ASAP7 ICG cell
  behind ``cdlr_icg``) with its test enable on ``scan_en``, so all registers
  shift.
* What each reset does alone, and to the other domain and the ports, is given
  in the Resets section of :doc:`interface`. No port accepts a transfer while
  the logic behind it is in reset.

Only three things cross between the domains: the commit, the status and the
reset state.

* **Commit.** A COMMIT write copies the stream's context into a buffer in the
  pclk domain and flips a request toggle. The core synchronizes the toggle,
  loads the buffer into ``ctx[s]`` and acknowledges. The buffer is held from
  the toggle until the acknowledge, so the context registers can be written
  for the next frame meanwhile.
* **Status.** The core captures a status word (core reset, active streams,
  frame counts, done and error events, latency fields and the commit
  acknowledge) and flips a second toggle. The pclk side copies the word and
  answers. Events collect in the core until a word takes them. The commit
  acknowledge travels in this word, so ``STATUS[8]`` falls in the same word
  that raises the stream's active bit.
* **Reset state.** The APB reset reaches the core through a synchronizer,
  followed by four guard cycles, because the request toggle can change at the
  edge where that reset ends. While the APB side or the core is in reset, the
  core's acknowledge follows the request without a commit, so the two sides
  are aligned when the reset ends and a commit caught by a core reset is
  dropped. The core's reset state reaches pclk in the status word, which is
  why the core reset is held 64 clk cycles after ``rst_n`` rises. That is more
  than three pclk periods, enough for one status word to carry it
  (design review, S5).

The held context and the status word cross as buses qualified by their
toggles. They get ``set_max_delay`` of 1.0 ns without clock latency, and no
hold check, so they settle before the synchronized toggle is used. All
other crossings go through ``cdlr_sync``.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider east-west, whose core comes from 53%
utilization of synthesized cells plus macros. Until the first synthesis that
was about 31,300 um², or 223 x 140 um (derived under Sizes and margins).
The synthesized block is about four times the planned size, and the latest
placement (run P2) has a core of 337.392 x 210.870 um. The outline is fixed
at RTL freeze.

The block is one flat level. ``cdlr_lane`` is kept as a module in synthesis,
so that its cells keep their names for the stage-balance report.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
   * - west
     - border link (``lnk_*``)
     - 194
   * - east
     - AXI4 (``axi_*``)
     - 208
   * - south
     - tile-done, APB, ``irq``, scan, clocks and resets
     - 129
   * - north
     - none
     - 0

``clk`` is the westmost pin of the south edge, where the chip's clock spine
arrives.

Macros
^^^^^^

The north edge carries no pins, so all eight macros stand in one row along
it, from west to east: ``u_band_y0``, ``u_band_y1``, ``u_band_u``,
``u_band_v``, then ``u_intr0`` stacked on ``u_intr1``, then ``u_prm`` stacked
on ``u_bnd``.

* The macros are placed in R180 only. The fakeram LEFs put the signal pins on
  the west face with clock, enable and address at the north end, and R180
  turns them east with those pins at the south end, beside the sequencer.
* The row starts about 12 um from the west edge, which leaves a strip for the
  link's input registers.
* Macro pins face east into channels of about 10 um, which hold the memory
  interface registers and their hold buffers. With six macro columns the row
  ends about 172 um from the west edge and leaves about 50 um for the output
  and AXI registers east of it.
* The channels and the macros' south ends get soft blockages against filler
  logic.

Units
^^^^^

* Link ingress sits in the west strip and the southwest.
* Direction search sits under ``u_band_y0`` and ``u_band_y1``, the only
  macros it reads.
* The sequencer and its line buffers sit right under the macro row.
* The lanes sit below and east of the sequencer, each lane a horizontal band
  so that its data runs west to east. The parameter registers sit among the
  lanes, and their clones are placed by location.
* Output assembly and the AXI registers sit on the east edge.
* The scoreboard, the APB registers and the crossing sit along the south edge
  near their pins.

Clock tree
^^^^^^^^^^

The clock enters at the southwest corner. The tree runs a trunk east along
the south edge and north into the macro row. The SRAM clock pins (25 fF each)
are balanced sinks of the same tree, not added after it. The targets are
350 ps insertion and 80 ps skew at SS, measured by a project script
over registers and SRAM clock pins.

Power grid
^^^^^^^^^^

* M1 and M2 followpin rails for the standard cells.
* Straps over the SRAMs down to their M4 power pins.
* An M8/M9 mesh, with the block's power pins on M9.
* Signals stay on M1 to M7.

The static drop is at most 2% on each rail. For IR the specification assumes
3 mW per fakeram_256x128 and 2 mW per other macro, 20 mW for the eight.

Sizes and margins
-----------------

Stage budget
^^^^^^^^^^^^

At SS, 0.63 V and 100 C a stage has about 730 ps of logic:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1,000
   * - scan flop clock-to-output and setup
     - about 110
   * - setup uncertainty
     - 30
   * - 5% late derate on the path
     - about 45
   * - skew
     - 80
   * - logic
     - about 735

We round the result down to 730 ps. The 80 ps is the block-wide skew
target. Stages of one lane are neighbours with most of their clock path in
common, so the derate on the uncommon part fits in that allowance.

A macro read path starts with 218 ps of access time in the typical-only
Liberty, 240 ps with the 10% derate. Read data are therefore registered in
the channel beside the macro before any logic.

Lane count
^^^^^^^^^^

``LANES`` was planned at 2 and set to 1 after the first synthesis, because
LANES = 1 comes nearest the planned 50,000 cells (run S1 in ``runs/``):

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - lane efficiency in the workload run
   * - 1
     - 220,146
     - 0.989
   * - 2
     - 257,788
     - 0.852

Both counts are far above the plan. Most of the block is shared between the
lanes (line buffers, box front, box units, control), so one lane saves only
15% of the cells. At one lane the output takes 22 clocks for a luma line and
14 for a chroma line, the CDEF front 17 and 9, and the box front 18 and 12,
so both fronts keep ahead of the output. The stages added after the first
placement start a new job a few clocks later, and the workload then gives
48,384 samples in 49,390 cycles (0.980). The throughput figures below are
those of the plan at LANES = 2.

Throughput
^^^^^^^^^^

At ``LANES`` = 2 the output takes 11 clocks for a luma line and 7 for a
chroma line. Both fronts must finish a line in that time.

.. list-table:: Clocks per line at LANES = 2
   :header-rows: 1

   * - front
     - luma positions
     - luma clocks
     - chroma positions
     - chroma clocks
   * - output
     - 22
     - 11
     - 14
     - 7
   * - CDEF front (``LANES`` a clock)
     - 16
     - 8
     - 8
     - 4
   * - box front (``LANES+1`` a clock)
     - 26
     - 9
     - 18
     - 6

* The CDEF front needs four lines of the next plane before that plane's first
  output line, which is 32 clocks for luma and 16 for chroma. It has 3 spare
  clocks on each line, 96 over a chroma plane.
* The box front needs two lines of lead-in, 18 clocks for luma and 12 for
  chroma. Its tightest case is the V plane followed by luma: 192 clocks for
  the V lines and 18 for its lead-in, 210 of the plane's 224.
* The box front has only one spare clock on a chroma line, so the luma box
  lead-in spans about the last 18 lines of the V plane. The three CDEF lines
  that it reads take about 8 lines before that, at 3 spare clocks a line. The
  next segment must therefore be released and direction-searched about 26
  lines before the V plane ends, or the lanes wait.
* With only ``LANES`` box units a luma line would take 13 clocks, more than
  its 11 (design review, S2).

Direction search has to fit between a slot's last flit and the start of its
lead-in. The slot is refilled only after the fronts leave it, and its 523
flits take 523 clocks at the link's full rate, so with a lead-in starting
about 26 V lines (182 clocks) before the current segment ends, about 450 of
the segment's 1,152 clocks remain. The 16 luma blocks then need one result
every 28 clocks. At one block every ``DIR_II`` clocks (58 in the package),
one direction core takes 928 clocks, so ``cdlr_dir_search`` needs at least
three cores working on different blocks, or the lanes wait for directions.
The sustained workload measures this.

At 3 or 4 lanes, lines of 22 and 14 samples no longer divide evenly, and the
scan must continue across lines. The box front then needs more than
``LANES+1`` units. At 3 lanes a chroma line takes 4.7 clocks, and 18 box
positions on 4 units take 5 clocks unless the box front also continues
across lines. At 4 lanes a chroma line takes 3.5 clocks and 5 units need 3.6
even then. ``BOX_UNITS`` = ``LANES+2`` covers both cases.

Link and AXI traffic
^^^^^^^^^^^^^^^^^^^^

A full 64-row vertical segment arrives in 523 flits, counted from the word
table of :doc:`interface`:

.. list-table::
   :header-rows: 1

   * - words
     - luma
     - U
     - V
     - total
   * - band
     - 136
     - 36
     - 36
     - 208
   * - interior
     - 128
     - 64
     - 64
     - 256
   * - boundary
     - 20
     - 16
     - 16
     - 52
   * - parameter
     -
     -
     -
     - 7
   * - total
     -
     -
     -
     - 523

The same segment leaves in 64 x 11 + 2 x 32 x 7 = 1,152 output clocks at two
lanes. The link therefore needs 45% of its peak rate to keep the lanes busy,
and the next slot fills well before the current one drains. At four lanes the
segment takes 576 clocks and the link needs 91%.

On AXI a segment is 96 bursts, one for each line. A 10-bit luma line touches
4 beats and a chroma line 2, so W is at most a third busy. Chroma lines issue
a burst every 7 clocks, so 16 outstanding bursts sustain the throughput while
write responses return within about 110 clocks.

Core area
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - count
     - um²
   * - scan flops (SDFHx1, 0.36 um²)
     - about 15,000
     - 5,470
   * - other cells, about a NAND2x1 (0.087 um²) on average
     - about 35,000
     - 3,050
   * - fakeram_256x128, 16.72 x 84.0 um
     - 4
     - 5,618
   * - fakeram_256x64, 16.72 x 42.0 um
     - 3
     - 2,107
   * - fakeram7_128x64, 16.72 x 21.6 um
     - 1
     - 361
   * - total
     -
     - 16,610

At 53% the core is 16,610 / 0.53 = 31,300 um², about 223 x 140 um at 1.6:1. The
macro sizes are those of the kit's LEFs. Outside the macros and their
channels about 18,100 um² remain for 8,500 um² of cells (47%), which leaves
room for the clock tree, hold buffers and clones that synthesis does not
count. The cell figures are estimates until the first synthesis replaces
them.

Scan
^^^^

The pclk domain holds the four context register sets (401 bits each in
``ctx_t``), the commit buffer and the status copy, about 2,200 flops. Two of
the 16 chains are in pclk and fourteen in clk, about 1,100 and 920 flops a
chain. A load takes about 11 us at 100 MHz.

Clock and IR budgets
^^^^^^^^^^^^^^^^^^^^

* Insertion is 350 ps and skew 80 ps. The farthest sinks are the AXI
  registers on the east edge and the SRAM clock pins, whose 200 fF together
  are balanced in the tree. An SRAM pin hung on the tree after it is built
  shifts its leaf by about 33 ps.
* Port budgets count from the mean clock arrival at the registers, so the
  insertion delay does not reduce them. The registers at the ports must stay
  near that mean.
* IR is judged at the typical corner, where 2% of 0.7 V is 14 mV on each of
  VDD and VSS. We give half of it to the M8/M9 mesh and the via stacks down
  to M2, and half to the rails and the straps over the macros.
* The macros draw 20 mW, about 29 mA. The logic's power comes from the
  sustained workload's activity, which has not been run yet.

Horizontal edges and crossings
------------------------------

This section is specified but not built. In this revision a commit of a grid
with more than one tile row is refused, and a flit of a horizontal-edge
segment is dropped.

* A horizontal-edge segment owns the horizontal band outside the vertical
  bands, in 64-column pieces on the superblock grid. Its lines are columns,
  and the output unit transposes them into frame rows before packing.
* It carries context columns at both ends. Two interior words a column over
  70 luma and 2 x 38 chroma columns would need 292 words, more than
  ``u_intr`` holds, so the context columns' interior words go to the
  segment's half of ``u_bnd`` (design review, R5). A horizontal band already
  holds its stripe-boundary rows as deblocked input and needs no boundary
  words from the link.
* Vertical-edge segments own the restoration output of the whole 22-sample
  vertical band, including the 22x22 square around a tile-grid crossing.
  That segment releases once all four tiles at the crossing are done.
* At a crossing the chroma CDEF blocks reach further from the edge than the
  luma window, so the crossing segment also receives and direction-searches
  the luma blocks co-located with them, luma columns out to 26 samples from
  the vertical edge on the crossing rows (design review, R6).
* Crossing rows need CDEF at all positions of the line, so their luma line
  buffer holds 36 samples instead of 28, and a crossing segment may stall for
  a bounded number of clocks (design review, R12). That bound is to be
  derived with the crossing scan and stated here before crossings are built.
* Near a crossing some blocks are CDEF-filtered twice, once for each segment,
  which we accept in place of sharing results between segments.
