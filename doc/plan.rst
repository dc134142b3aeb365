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

This revision builds vertical-edge segments, horizontal-edge pieces and
tile-grid crossings on grids of up to 8x8 tiles. Pieces and crossings are
specified in the section Horizontal edges and crossings at the end of this
document, with their port behaviour in :doc:`interface` and their unit
changes in :doc:`datapath` and :doc:`control`.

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
  input line buffer. It runs up to eight lines ahead of the output line and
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
one direction core takes 928 clocks and the two cores of ``cdlr_dir_search``
about 390, so at that rate it needs at least three cores working on
different blocks, or the lanes wait for directions.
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

This section specifies the horizontal-edge pieces and crossings that the
block builds. It reuses the vertical-edge mechanisms wherever they serve.
What is seen at the ports is in :doc:`interface` (section Horizontal
edges and crossings), and the changes to each unit are in :doc:`datapath`
and :doc:`control` under the same heading.

Segment kinds
^^^^^^^^^^^^^

A tile grid of ``R`` rows and ``C`` columns gives three kinds of segment.
Tile rows and tile columns start on multiples of 64 luma samples and are at
least 64 samples high and wide, the last ones included.

.. list-table::
   :header-rows: 1

   * - kind
     - identity (``orient``, ``edge``, ``stripe`` fields)
     - restoration output
     - tiles read
     - luma 8x8 blocks
   * - vertical
     - 0, tile-column edge ``e``, stripe ``k``
     - rows of stripe ``k``, columns ``X-11`` to ``X+10``
     - 2: ``(r, e)``, ``(r, e+1)``
     - 16 (14 in the first stripe)
   * - crossing (a vertical segment whose stripe holds a tile-row start)
     - 0, ``e``, ``k`` with ``64k`` a tile-row start
     - as vertical, which includes rows ``Y-8`` to ``Y+10`` of the 22x22 square
     - 4: ``(r-1, e)``, ``(r-1, e+1)``, ``(r, e)``, ``(r, e+1)``
     - 24
   * - horizontal
     - 1, tile-row edge ``e`` (between tile rows ``e`` and ``e+1``), piece ``p``
     - rows ``Y-11`` to ``Y+10``, columns of superblock column ``p`` outside the vertical bands
     - 2: ``(e, c)``, ``(e+1, c)``, ``c`` the tile column holding ``64p``
     - up to 20

A segment of stripe ``k`` reads deblocked rows ``Ys-2`` to ``Ye+1``, which
is 68 rows at most. With tile rows at least 64 high, only a tile row that
starts at ``Y = 64k`` can fall inside that range, and then ``Y`` lies at
segment row 8. So a crossing is always the segment of the stripe that starts
8 rows above the tile-row edge. The segment of stripe ``k-1`` above it ends at
row ``Y-9`` and reads rows up to ``Y-7``, all in tile row ``r-1``, so it is an
ordinary vertical segment, and it owns rows ``Y-11`` to ``Y-9`` of the square.

A frame has ``(C-1)*S + (R-1)*W/64`` segments, with ``S = ceil((H+8)/64)``
stripes, and ``(C-1)*(R-1)`` of the vertical ones are crossings:

.. list-table::
   :header-rows: 1

   * - grid
     - frame (luma)
     - stripes
     - vertical (crossing)
     - horizontal
     - output samples
   * - 2x2, tile rows at 0/64, columns at 0/128
     - 256x128
     - 3
     - 3 (1)
     - 4
     - 12,948
   * - 3x5, rows 0/128/256, columns every 128
     - 640x360
     - 6
     - 24 (8)
     - 20
     - 90,912
   * - 8x8, rows 0/192/320/../960, columns 0/256/../1536/1728
     - 1920x1080
     - 17
     - 119 (49)
     - 210
     - 713,076

Horizontal-edge segments
^^^^^^^^^^^^^^^^^^^^^^^^

A horizontal-edge segment is one piece of the band around a tile-row edge at
luma row ``Y``, the superblock column ``p`` (luma columns ``64p`` to
``64p+63``) less the vertical bands. Each end of a piece is a frame edge
(F), a vertical tile edge (V) or another superblock boundary (S). The restoration
window of a piece reaches three columns past its output, so every end that is
not a frame edge adds three context lines.

.. list-table:: Piece ends (``X`` the vertical edge at the end, chroma ``Xc = X/2``)
   :header-rows: 1

   * - end
     - first output column ``x0``
     - first CDEF line ``c0``
     - last output column ``x1-1``
     - last CDEF line ``c1``
   * - F, luma
     - 0
     - 0
     - ``W-1``
     - ``W-1``
   * - V, luma
     - ``X+11``
     - ``X+8``
     - ``X-12``
     - ``X-9``
   * - S, luma
     - ``64p``
     - ``64p-3``
     - ``64p+63``
     - ``64p+66``
   * - F, chroma
     - 0
     - 0
     - ``W/2-1``
     - ``W/2-1``
   * - V, chroma
     - ``Xc+7``
     - ``Xc+4``
     - ``Xc-8``
     - ``Xc-5``
   * - S, chroma
     - ``32p``
     - ``32p-3``
     - ``32p+31``
     - ``32p+34``

The piece's CDEF blocks run from ``Bs = c0 & ~7`` to ``Be = c1 | 7`` (chroma
``c0 & ~3`` to ``c1 | 3``). In every case these are the same ``nb`` block
columns in luma and chroma, so a chroma block takes the direction of the luma
block with the same index. A piece never reads across a vertical tile edge: a
V end keeps its band lines at least 6 columns from the edge.

.. list-table:: Geometry of a horizontal-edge segment at luma row ``Y``
   :header-rows: 1

   * -
     - luma rows
     - chroma rows
     - columns (lines)
   * - restoration output
     - ``Y-11`` to ``Y+10`` (22)
     - ``Yc-7`` to ``Yc+6`` (14)
     - ``x0`` to ``x1-1``
   * - restoration input
     - ``Y-14`` to ``Y+13`` (28)
     - ``Yc-10`` to ``Yc+9`` (20)
     - ``c0`` to ``c1``
   * - CDEF output computed here
     - ``Y-8`` to ``Y+7`` (16)
     - ``Yc-4`` to ``Yc+3`` (8)
     - ``c0`` to ``c1``
   * - deblocked input
     - ``Y-10`` to ``Y+9`` (20)
     - ``Yc-6`` to ``Yc+5`` (12)
     - ``Bs-2`` to ``Be+2``: ``8nb+4`` band lines (chroma ``4nb+4``)
   * - interior CDEF rows from the tile cores
     - ``Y-14`` to ``Y-9``, ``Y+8`` to ``Y+13``
     - ``Yc-10`` to ``Yc-5``, ``Yc+4`` to ``Yc+9``
     - ``c0`` to ``c1``

A line of the scan runs across the band, so it is one frame column. A
horizontal line therefore has exactly the shape of a vertical one: 20
deblocked samples, 16 CDEF positions (8 in chroma), 28 restoration input
samples with the interior samples at line-buffer columns 0 to 5 and 22 to 27
(chroma 0 to 5 and 14 to 19), and 22 output positions (14). Only the number
of lines and their frame coordinates differ.

.. list-table:: Pieces by end type
   :header-rows: 1

   * - ends
     - luma output / CDEF lines
     - ``nb``
     - chroma output / CDEF lines
     - flits
     - output samples
   * - S S
     - 64 / 70
     - 10
     - 32 / 38
     - 556
     - 2,304
   * - F S, S F
     - 64 / 67
     - 9
     - 32 / 35
     - 514
     - 2,304
   * - S V, V S
     - 53 / 59
     - 8
     - 25 / 31
     - 458
     - 1,866
   * - F V, V F
     - 53 / 56
     - 7
     - 25 / 28
     - 416
     - 1,866
   * - V V
     - 42 / 48
     - 6
     - 18 / 24
     - 360
     - 1,428
   * - F F (a frame 64 wide)
     - 64 / 64
     - 8
     - 32 / 32
     - 472
     - 2,304

Band lines outside the frame (F ends) are sent as zero and are unavailable to
CDEF. Restoration clamps a line outside the frame to the first or last line,
which the output and box taps already do for the first and last stripe.

Memory layout of a horizontal segment
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Band: luma line ``r`` (column ``Bs-2+r``) in words ``2r`` (rows ``Y-10`` to
  ``Y+1``) and ``2r+1`` (``Y+2`` to ``Y+9``, samples 0 to 7), at most 168
  words. Chroma line ``r`` in word ``r`` (rows ``Yc-6`` to ``Yc+5``), at most
  44 words of the slot's half.
* Interior of the output lines: ``u_intr`` exactly as for a vertical
  segment, with the line index ``i = column - x0`` in place of the row index
  (luma ``2i+h``, U ``128+2i+h``, V ``192+2i+h``). A full piece fills all
  256 words.
* Interior of the context lines: the segment's half of ``u_bnd``, which a
  horizontal segment does not need for boundary rows because its band holds
  them as deblocked input (design review, R5). Context line ``q`` (0 to 2 the
  left lines from ``c0``, 3 to 5 the right lines ending at ``c1``) takes luma
  ``2q+h``, U ``12+2q+h`` and V ``24+2q+h``, 36 words at most of the 64. A
  full piece needs ``70*2 + 2*38*2 = 292`` interior words, and this split puts
  256 in ``u_intr`` and 36 in ``u_bnd``.
* Parameters: the CDEF word for blocks 0 to 15 at word 0, the unit words at 1
  to 6 and a second CDEF word for blocks 16 to 23 at word 7. Block
  ``b = 2j + br`` with ``j`` the block column from ``Bs`` and ``br`` 0 above
  ``Y``, 1 below. Unit side 0 is the stripe above the boundary (rows up to
  ``Y-9``), side 1 the stripe below.

Orientation and bit-exactness
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The line buffer and every front hold a horizontal segment transposed: a line
is a frame column and a position along it is a frame row. We checked each
process of the reference model (``model/av1_cdef.py``,
``model/av1_restoration.py``) on transposed inputs with a script outside the
tree, on random 8-bit and 10-bit data:

* **Direction search.** Transposing a block maps ``cost[d]`` to
  ``cost[(8-d) mod 8]``, exactly, on 7,000 blocks. The variance is unchanged.
  AV1 keeps the first maximum in the order 0 to 7, so a search on the
  transposed block must scan 0, 7, 6, 5, 4, 3, 2, 1 and then returns
  ``(8-d) mod 8`` with the same variance in every case. The plain order gives
  the wrong direction on every one of 65 symmetric blocks whose maximum ties
  between ``d`` and ``8-d``. The result is kept in transposed form, because it
  is what the CDEF filter needs.
* **CDEF filter.** Filtering the transposed 5x5 window, with transposed
  availability and direction ``(8-d) mod 8``, gives the same sample in all of
  20,000 cases. The secondary directions ``d+2`` and ``d-2`` map to
  ``(8-d)-2`` and ``(8-d)+2``, the same pair. Chroma 4:2:0 takes the luma
  direction unchanged, so it maps the same way. The CDEF front and the lane's
  CDEF filter are therefore unchanged apart from availability by line.
* **Wiener filter.** It filters rows first and rounds and clips the
  intermediate, so the transposed window with the taps swapped differed in
  381 of 20,000 cases. The lane must see the window in frame orientation.
* **Box filter.** ``sgr_box`` of the transposed window equals the original in
  every case, both radii, because the sums are square.
* **Self-guided combination.** Pass 1 weights are symmetric and may stay
  transposed. Pass 0 weights the A and B of odd frame rows only, and a
  transposed pass-0 neighbourhood gave a wrong sample in 2,172 of 5,000
  cases. With pass 0 transposed back and the frame-row parity, all 5,000
  matched.
* **Stripe rule.** ``get_source_sample`` acts on frame rows, which are
  positions along a horizontal line. The substitution table below was checked
  by restoring rows ``Y-11`` to ``Y+10`` of a 256x192 10-bit frame with
  Wiener units of 64 (32 in chroma) from line-buffer windows, substituted and
  transposed as specified, against ``lr_plane``: all 5,500 luma and 1,708
  chroma outputs matched.

The segment model of the reference model processes every horizontal piece in
this orientation, with the substitution below, and equals the whole-frame
model on every segment of the grid cases (reference model, section Segment
model).

The transposition of the restoration window is made at the input of the
lane's window registers (``s00``), steered by the window's orientation bit.
The diagonal is unchanged, so it costs a 2:1 multiplexer on 42 samples (420
bits) a lane and no flop. Pass 0 of the A/B neighbourhood is transposed at the
combination input register (6 of 9 entries, 162 bits of 2:1 multiplexer)
with the orientation carried in the lane's delay stages 1 to 10.

Stripe and unit boundary inside a horizontal band
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stripe boundary lies between rows ``Y-9`` and ``Y-8`` (chroma ``Yc-5``
and ``Yc-4``), which is between output positions 2 and 3 and between
line-buffer columns 5 and 6 in both planes. Output positions 0 to 2 are side
0 (stripe above, its own unit row) and 3 to 21 (chroma 13) side 1. Unit rows
are offset by 8 like stripes, so every unit-row boundary is a stripe
boundary, and inside a band the unit changes only there. Unit columns start
on multiples of 64 luma (32 chroma) samples, so a piece lies in one unit
column. Each side therefore has its own unit set, exactly as left and right
of a vertical edge, and the split position is a job field: ``s`` = 5 and
``E`` = 2 for both horizontal planes, against ``s`` = 13, ``E`` = 10 (luma)
and ``s`` = 9, ``E`` = 6 (chroma) for vertical jobs.

Each side also has its own restoration source. With ``D0`` to ``D3`` the
deblocked samples of a line at line-buffer columns 4 to 7 (rows ``Y-10`` to
``Y-7``, chroma ``Yc-6`` to ``Yc-3``), a window or box column at line-buffer
column ``v`` reads:

.. list-table::
   :header-rows: 1

   * - side
     - ``v`` = 4 or less
     - ``v`` = 5
     - ``v`` = 6
     - ``v`` = 7 or more
   * - 0 (above)
     - CDEF line
     - CDEF line
     - ``D2``
     - ``D3``
   * - 1 (below)
     - ``D0``
     - ``D1``
     - CDEF line
     - CDEF line

A column ``v`` of 3 or less holds interior samples of the stripe above, which
side 1 replaces by ``D0``. In an output window the substitution touches
columns 4 to 6 for outputs 0 to 2 and columns 0 to 2 for outputs 3 to 5, and
no window beyond them.

``D0`` to ``D3`` of each line-buffer row are kept in four side columns of the
row (columns 28 to 31), written with the row's interior samples and shifted
with it. A window line or box row takes its ``D`` samples from the same
source row as its CDEF samples. At a frame-edge end the missing lines are
clamped to the first or last line of the piece, and they then take that
line's ``D`` samples too, as ``get_source_sample`` clamps the column before
it substitutes the row. The side columns cost 480 flops. The boundary
registers are not used for this, although a horizontal job leaves them idle,
because the CDEF front and the boundary-row loader run a job ahead of the
output front, and at every change between a vertical and a horizontal job
one job would overwrite samples that the other still reads (design review,
H-R2 and H-R3).

The box entries follow the vertical table with ``s`` = 5: entries 0 to 3 are
columns 2 to 5 on side 0, entry 4 column 5 on side 1, entry 5 column 6 on
side 0, entry 6 column 6 on side 1, and entries 7 to 25 (chroma 17) columns 7
to 25 on side 1. The duplicated entries now differ in source as well as in
``eps``, and each entry's box window is substituted by its own side, so
every box unit takes a 5x5 window of its own. The tap offsets of the groups
add 4 and 7 to the eleven of ``BOX_OFFSETS``.

Pass 0 needs A and B at odd frame rows only. On a horizontal line those are
the odd line-buffer columns (``Y`` is even), 13 entries of the 26 luma and 9 of
the 18 chroma, but on every line rather than every other line. Each of the
three pass-0 arrays of 26 entries holds a pair of box lines, an odd line in
its even entries and the even line after it in its odd entries, so the six
halves cover the three lines an output reads, the box front's lead and the
next job's lines -1 and 0, as the five pass-1 arrays do. The pairs are
counted as the odd lines of a vertical job are. The box front computes the
same entries as for a vertical line and stores pass 0 of the odd ones, so its
clocks a line do not change.

Context lines and job changes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The CDEF front fills every CDEF line of a horizontal job into the line
buffer, context lines included, and the first output line needs lines -3 to
3. The CDEF front starts its fetch at band line ``c0-Bs`` (0 for a vertical
job) and its block column of a line is ``(line + c0 - Bs) >> 3``. The output
front passes each context line with a shift-only step of one clock, which
moves the buffer without issuing windows. A leading context line is passed
only once the CDEF front has written it into the buffer. Box lines -1 and 0 read context
lines -3 and -2, which a box window can reach only while they sit in
line-buffer row 2 or lower, so the step that brings line ``m`` into row 3
waits until box line ``m+1`` has started (datapath notes, Horizontal edges
and crossings).

Window line ``k`` of output line ``y`` is line ``v = y-3+k`` of the job,
counted from its first output line, and ``n = x1-x0`` is the job's output
line count. Every window and box line of a horizontal job comes from the
line buffer, context lines ``-3`` to ``-1`` and ``n`` to ``n+2`` included,
and no line comes from a boundary register. A piece whose end is a frame
edge has no context lines there, and its ``first_stripe`` or
``last_stripe`` flag clamps ``v < 0`` to line 0 and ``v >= n`` to line
``n-1``, with the ``D`` samples of that line.

The context lines add lead-in and drain to a job, which the throughput count
below includes.

Output transposition
^^^^^^^^^^^^^^^^^^^^

A horizontal output line is a frame column of 22 (14) samples, and writing it
as it stands would give one burst for each sample. ``cdlr_out`` turns lines
into rows in tiles of 16 frame columns, aligned to multiples of 16 columns, so
that the row of a tile is exactly one beat of 8-bit samples or two beats of
10-bit samples. The first and last tile of a piece can be partial and carry
strobes on their columns only.

* The buffer holds two tiles of 22 rows by 16 columns, 704 samples. As flops
  that would be 7,040 bits, so it lives in ``u_prm``, which is read at slot
  start and written by eight parameter flits a segment, and is otherwise idle.
  A word holds one row of four columns in 16-bit fields, as the frame buffer
  stores 10-bit samples (8-bit content uses the low bytes). A tile takes
  ``22*4`` = 88 words, in ``u_prm`` words 16 to 103 (tile A) and 144 to 231
  (tile B). Parameter words are confined to words 0 to 15 of each slot half.
* The held lines of ``cdlr_out`` take the columns of 4-column groups. A
  group ends at a column that is 3 mod 4 or at the piece's last line. Row
  ``y`` of a group is written to ``u_prm`` as one word once the group's last
  column holds sample ``y``, from the held lines, and the group's lines are
  freed after its last row word.
* ``cdlr_out`` holds six lines, two more than for vertical segments alone
  (440 flops). A group's lines are freed ``D + L + 1`` clocks after its last
  line's push, ``L`` the clocks of a line, and the lanes run without a gap
  only if the push of the line three after that one finds a free line, so
  ``N`` held lines need ``(N-3)*L >= D + L + 3``. At ``LANES`` = 1 and ``D``
  = 24 that is ``N >= 5.2`` for luma and ``N >= 5.9`` for chroma. With four
  lines every group would wait about ``D`` clocks, 775 clocks on a full
  piece (design review, H-R1). Six lines serve up to ``D`` = 25, and a
  larger ``D`` needs a seventh.
* A complete tile is read row by row, four words a row, into row registers
  and from them into hold registers, from which the existing beat packing
  takes it. The reads run one row ahead of the hold registers, so a row's
  reads take four clocks of the port; in the bench run ``stall_piece10`` the
  issue took a 10-bit row every five clocks (its burst address, then two
  beats), and the drain of a piece's last tile, 14 or 22 rows, adds that
  much a row to the piece. Each row is one burst: 1 beat at 8 bits and 2 at
  10 bits. Bases and strides are multiples of 16, so an 8-bit burst never
  crosses 4 KB, and a 10-bit burst is split into two
  one-beat bursts when it starts 16 bytes below a 4 KB boundary.
* ``u_prm`` serves, in priority order, the slot-start read, the transposer's
  write, its read and the link's write. A waiting link write takes a clock
  that the transposer leaves free: a 10-bit drain leaves one in each row, so
  the write costs it nothing. An 8-bit drain keeps the port busy in every
  clock, so the transposer holds its reads back for a link write that has
  lost the port six times in a row, which costs that drain one clock a
  write and bounds the link's wait. A row word that loses the port to
  the slot-start read (eight reads a segment) is written later from the held
  lines: the write pointer may lag the arriving rows by up to eight, and the
  group is freed only after its last word (design review, H-R7). This costs
  at most 7 output clocks once a segment, in chroma. At ``LANES`` = 1 a
  16-column luma tile takes 352 output clocks, 88 writes and 88 reads, so the
  port is half used. The other tile can be read while one fills. If reading
  lags, for example under AXI back-pressure, held lines are not freed and
  ``line_ready`` falls, which holds the lanes at a line boundary.

A full piece gives 4 luma tiles of 22 row bursts and 2 tiles of 14 row bursts
in each chroma plane, 144 bursts, against 96 line bursts for a vertical
segment. The bursts of a luma tile are spread over its 352 clocks, one every
16 clocks, so 16 outstanding bursts cover write responses within 256 clocks.

Crossing segments
^^^^^^^^^^^^^^^^^

A crossing segment is processed as a vertical segment whose first 16 luma
rows (``Ys`` to ``Ys+15``, which are ``Y-8`` to ``Y+7``) and first 8 chroma
rows are crossing rows. On a crossing row the tile cores have no CDEF output
in the restoration input columns, so the segment computes CDEF at every one
of them: luma ``X-14`` to ``X+13`` (28 positions), chroma ``Xc-10`` to
``Xc+9`` (20).

* The CDEF windows of those positions read deblocked luma ``X-16`` to
  ``X+15``, 32 samples, on band rows 0 to 19 (chroma ``Xc-12`` to ``Xc+11``,
  24 samples, on band rows 0 to 11). The sender adds one wing word a band row:
  six samples left and six right of the normal band row. The CDEF front's five
  window rows and staging row widen from 20 to 32 samples (720 flops).
* The architecture plan put the luma line at 36 samples, which would also
  filter ``X-16``, ``X-15``, ``X+14`` and ``X+15``. Restoration never reads
  those, so 32 are enough. The restoration line buffer stays at 28 samples.
  It now takes CDEF results in all 28 (chroma 20) columns on crossing rows.
* The interior words of the crossing rows are not sent, because the CDEF
  front fills those columns.
* Luma CDEF on crossing rows needs the blocks at ``X-16`` and ``X+8``.
  Chroma CDEF reaches chroma blocks ``Xc-12`` to ``Xc+11``, whose co-located
  luma blocks reach ``X-24`` to ``X+23``, 24 luma samples from the edge. The
  sender adds far words with luma ``X-24`` to ``X-17`` and ``X+16`` to
  ``X+23`` on rows ``Ys`` to ``Ys+15``, and the direction search covers the
  8 added blocks, 24 in all (design review, R6). The architecture plan's 26
  columns included no sample that the search reads.
* A crossing luma line takes 29 clocks in the CDEF front at ``LANES`` = 1
  (28 positions and the start clock), a chroma line 21, against 22 and 14
  for the output line.
* Near the crossing, blocks ``X-16`` to ``X+15`` on rows ``Y-8`` to ``Y+7``
  are CDEF-filtered here and again by the horizontal pieces next to the
  edge, each for its own restoration input. We accept that in place of
  sharing results between segments.

The crossing segment releases once all four tiles around the crossing are
done. The horizontal pieces beside it and the vertical segment of the stripe
above release on their own two tiles.

Crossing stall at LANES = 1
^^^^^^^^^^^^^^^^^^^^^^^^^^^

We count in the sustained case: segments are released and searched before
they are needed, and the output is always ready. Output line ``y`` sits in
line-buffer row 3 and a CDEF row may start only if it lands in row 11 or
lower, so the first row of a job can start with output line ``last-7`` of the
job before. It also waits until the last row of the job before has issued,
because the band rows of the new job are fetched into the front's window
rows. A front's job is valid from the second clock after it changes, a read
returns its data in the next clock, a CDEF row is complete ``CDEF_LAT+1`` =
10 clocks after its line's clocks end, and readiness reaches the output front
2 clocks after that. A job's first output line starts 5 clocks after the
last clock of the job before at the earliest.

.. list-table:: Crossing luma job, ``t0`` = start of output line 23 of the previous V job
   :header-rows: 1

   * - event
     - clock
   * - last CDEF row (31) of the previous V job issued
     - ``t0`` to ``t0 + 8``
   * - crossing luma job valid in the CDEF front
     - ``t0 + 11``
   * - band rows 0 to 4 fetched (three reads each) and pushed
     - ``t0 + 26``
   * - first crossing row starts (``S``; the row limit alone allows ``t0 + 14``)
     - ``t0 + 27``
   * - crossing row ``r`` complete (29 clocks a line)
     - ``t0 + 37 + 29(r+1)``
   * - output line ``y`` ready (rows up to ``y+3``, ``y`` up to 12)
     - ``t0 + 155 + 29y``
   * - output of the previous V job ends (9 chroma lines)
     - ``t0 + 126``
   * - output line ``y`` without the crossing
     - ``t0 + 131 + 22y``
   * - delay of line ``y``
     - ``24 + 7y``, 108 at ``y`` = 12

From row 16 the CDEF front is back to 17 clocks a line and regains its lead
(row 16 is ready at ``t0 + 520``, line 13 starts at ``t0 + 525``), so the luma
job loses 108 clocks. The U job's first row starts 30 clocks after output
line 55 of the luma job starts (the last luma row issues for 17 clocks, then
two reads a band row), so its crossing rows are ready for line ``y`` at
``t1 + 126 + 21y`` against a need at ``t1 + 203 + 14y``, and it never waits.
The V job's first row starts 22 clocks after output line 23 of the U job
starts, and line ``y`` is ready at ``t2 + 118 + 21y`` against
``t2 + 131 + 14y``, late by ``7y - 13``, 15 clocks at ``y`` = 4.

A crossing segment therefore stalls 123 clocks more than a vertical segment
in the same place. The first count, with 11 line-buffer rows, gave 151
(design review, H-R5). The specification's bound is 180 clocks. Its 57
clocks of margin cover the box front and readiness details that the count
leaves out. Prefetching the next job's first band row into the
staging row would save 3 of them and is not done. The testbench checks the
bound at the ports (rule H3 of :doc:`interface`).

For comparison, computing the outer crossing columns in a separate job
before each plane, into the free ``u_intr`` words of the crossing rows, would
save the 720 flops but stall about 270 clocks a crossing, because the luma
part (16 lines of 13 clocks) must finish before the luma lead-in.

Throughput with horizontal edges and crossings
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We count the output clocks lost at each job change at ``LANES`` = 1 with the
rules of the crossing count. A horizontal job's first output line needs 7
CDEF lines where a vertical job needs 4, because of its three leading context
lines. Its three trailing context lines keep the next job's first row out of
the line buffer until the output front reaches line ``last-4``, against
``last-7`` after a vertical job. Between two horizontal jobs the line buffer
then holds only five of the seven lines when the last output line ends, and
lines 5 and 6 start after the output front's first and second step past the
trailing lines (datapath notes, Restoration line buffer). An end at the
frame edge has no context lines and is counted as if it had.

.. list-table:: Output clocks lost at a job change (design review, H-R6)
   :header-rows: 1

   * - change
     - next job's first row starts
     - lost
   * - vertical V to horizontal luma
     - 13 clocks after V line ``last-7``
     - 27
   * - horizontal V to horizontal luma
     - 13 clocks after V line ``last-4``
     - 69
   * - horizontal luma to horizontal U
     - 8 clocks after luma line ``last-4``, lines 5 and 6 after the steps
     - 26
   * - horizontal U to horizontal V
     - 8 clocks after U line ``last-4``, lines 5 and 6 after the steps
     - 26
   * - horizontal V to vertical luma
     - 13 clocks after V line ``last-4``
     - 18
   * - crossing segment, its luma and V jobs
     - (Crossing stall)
     - 123

A piece between two pieces therefore loses about 121 clocks, and the six
held lines of ``cdlr_out`` add none. Vertical segments keep the built block's
overhead, which the top-level ``workload`` run measured as 1,006 clocks over
21 segments, 48 a segment with its start included. A segment of an 8-row
last stripe loses at least 36 clocks more, because its box front has 324
clocks of work (10 luma box lines of 18 clocks and twice 6 chroma lines of
12) against 288 output clocks.

The sustained workload with crossings, ``workload_grid``, runs one 512x256
8-bit frame on each of the four streams, with tile columns every 64 and tile
rows at 0 and 128, units 64 and 32. Each frame has 35 vertical segments (7
crossings, 7 in the 8-row last stripe) and 8 horizontal pieces (F V, six V V,
V F), 76,812 output samples (307,248 in the workload), sent in the order of
``flit.hex``: stripes 0 to 2, the pieces, stripes 3 and 4. The four frames
have the same segments, and the estimate below counts one of them. The
frames are committed together and the link takes one segment of each stream
in turn, so a segment follows one of its own kind except where the kind
changes, and every segment is held in the block before the one ahead of it
ends, as rule H3 asks. A full segment behind a short one cannot be held in
time, because its slot is freed only once the fronts leave the segment ahead
of the short one.

.. list-table:: Estimated lost clocks
   :header-rows: 1

   * - item
     - a frame of ``workload_grid``
     - 8x8 grid, 1920x1080
   * - vertical segments at 48
     - 1,680 (35)
     - 5,712 (119)
   * - crossings at 123
     - 861 (7)
     - 6,027 (49)
   * - pieces and their job changes
     - 944 (8)
     - 25,242 (210)
   * - 8-row last stripe at 36
     - 252
     - none
   * - lane efficiency
     - 0.954
     - 0.951
   * - lane efficiency with crossings at the bound of 180
     - 0.949
     - 0.947

A piece after a vertical or crossing segment loses 27 + 26 + 26 clocks, one
after a piece 121, and the vertical luma job after the last piece of an edge
18. The estimate lies within its own uncertainty of the target of 0.95, so
rule H5 decides. The first count of this section, with 11 line-buffer rows,
left out the line buffer's depth and gave 105 clocks for a piece between two
pieces. At 11 rows three of the seven lines start after the steps, the
changes into U and V lose 35 clocks each, and a piece after a crossing
missed rule H3 (210 clocks against 192 in ``workload_grid``). The twelfth
row (about 410 flops) lets the next job start one line earlier.

Direction search handles up to 24 blocks a slot with its two cores, about
750 clocks at ``DIR_II`` = 58 (1,392 on one core). At ``LANES`` = 1 the slot
refills in at most 580 link clocks after it is freed, so search and refill
take about 1,330 clocks, within the 2,187 that the other slot's 2,304-clock
output leaves and within the about 1,755 that a V V piece leaves between the
slot's release and its own last beat.

Scoreboard
^^^^^^^^^^

* When a slot becomes full, the scoreboard registers its four tile
  coordinates ``{ra, rb, ca, cb}`` from the descriptor and the committed tile
  starts. A vertical segment takes ``ca = e``, ``cb = e+1`` and the tile rows
  of rows ``max(Ys-2, 0)`` and ``min(Ye+1, H-1)``, which differ only for a
  crossing. A horizontal segment takes ``ra = e``, ``rb = e+1`` and
  ``ca = cb`` the tile column of ``64p``.
* ``slot_released`` is the AND of the four done bits. Done bits are only set
  during a frame, so release does not depend on the order of the events, and
  a segment whose data arrive after its tiles are done is released as soon as
  it is full.
* The segment target of a commit is ``(C-1)*S + (R-1)*W/64``, at most 1,792
  within the frame limits of :doc:`interface` (width 8192, height 8184), so
  target and count widen to 11 bits. The grid, tile starts and target are
  taken at each commit, so a stream may change its grid between frames.
* Duplicate and out-of-grid events are checked against the committed rows
  and columns as now (design review, R4). Completion is unchanged: every tile
  done, the target reached and no burst outstanding.

Cost
^^^^

.. list-table:: Flops added for horizontal edges and crossings at LANES = 1
   :header-rows: 1

   * - item
     - flops
   * - CDEF front rows widened to 32 samples (crossings)
     - 720
   * - CDEF front block copy, 16 to 24 entries of 15 bits
     - 120
   * - direction results, 16 to 24 entries of 8 bits, two slots
     - 128
   * - ``prm_cdef_blocks``, 64 to 96 bits, two slots
     - 64
   * - slot geometry (orientation, end types, ``c0``, ``Bs``, ``nb``), two slots
     - about 80
   * - two more held lines in ``cdlr_out`` (design review, H-R1)
     - 440
   * - side columns ``D0`` to ``D3`` of the line buffer (H-R2)
     - 440
   * - twelfth line-buffer row: 280 samples, 40 side samples, 72 box tap
       select copies, 17 shift copies and row selects (H-R6)
     - 409
   * - scoreboard tile coordinates and wider counts
     - 32
   * - transposer row and tile counters in ``cdlr_out``
     - about 40
   * - orientation bit in the lane's delay stages 1 to 10
     - 10
   * - a 5x5 window for each box unit in place of one shared 5x7 window,
       with the units' own column registers (``cdlr_seq_box`` synthesized
       alone)
     - 245
   * - total
     - about 2,700 (7% of 36,966)

The transposition buffer, the context interior words and the pass-0 halves
use memory and flops that exist. The multiplexers (window transposition,
substitution, pass-0 transposition, wider CDEF window select and the new
line-buffer write terms) add an estimated 4,000 cells, which the synthesis
of the built function will replace. The datapath front as built so far
counts about 16,300 cells more than before it (datapath notes, Cell
count).
