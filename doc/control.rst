Control units
=============

The control units surround the filter datapath of ``cdlr``. They take the
border link and the tile-done events in, hold the segment memories' write
side, keep the per-stream scoreboard, carry parameters and status between
``pclk`` and ``clk``, sequence the resets and write the output lines over
AXI4. This note gives the behaviour that the unit tests check and that the
top-level testbench can rely on beyond the interface specification.

Every unit has its own clock gate (``cdlr_icg``, test enable on ``scan_en``).
The enable is a register on the ungated clock, set by any request that
reaches the unit, so a unit's own ready signal is high only while its gated
clock runs. Reset logic, synchronizers, the handshakes of the crossing, and
every pulse and valid bit that leaves a unit stay on the ungated clocks, so
that none is held high when a gated clock stops.

Resets
------

``cdlr_rst_ctrl`` synchronizes ``rst_n`` and ``presetn`` into ``clk`` and
``presetn`` into ``pclk`` (``apb_rst``). Every reset in the block is
synchronous, so both clocks must run while a reset pin is low.

.. list-table::
   :header-rows: 1

   * - pins
     - sequence in ``clk``
   * - ``rst_n`` low, ``presetn`` high
     - ``core_rst`` and ``axi_drain_req`` rise within four cycles. The AXI
       master drains, raises ``axi_drain_done``, and ``axi_rst`` follows.
   * - ``rst_n`` high again
     - ``core_rst`` and ``axi_rst`` fall 66 to 68 cycles after the pin rises
       (synchronizer, 64-cycle stretch, output register).
   * - both low
     - ``core_rst`` and ``axi_rst`` rise together without a drain.

We assert ``core_rst`` at the start of the drain rather than at its end, so
``lnk_ready`` and ``tdn_ready`` fall at once and the output unit stops
feeding the master. Whatever the master still owes is sent with zero
strobes. At power-up both pins must be low together, because the sequence
state has no other reset.

A transfer on the link or tile-done port in the first cycle of ``core_rst``
is dropped with the rest of the core state, since the ready outputs are
registers and fall one cycle after the reset.

Parameter and status crossing
-----------------------------

A ``COMMIT`` write that is not refused loads the commit buffer in ``pclk``
with the stream's context and toggles the request. In ``clk`` the toggle
passes a two-flop synchronizer, ``ctx[stream]`` is loaded and
``commit_pulse`` is high for one cycle in the cycle after the load, about
five ``clk`` cycles after the write. The acknowledge toggle returns inside
the status word.

The status word is captured in ``clk`` whenever the previous word has been
taken, and a request toggle qualifies it towards ``pclk``. It carries the
core-reset state, the stream-active bits, the four frame counters, one bit
for each DONE, FLIT_ERR, TDN_ERR and AXI_ERR event since the last word, the
latency fields and the acknowledge toggles of the commit and of
``LATENCY_ARM``.

* ``STATUS[8]`` stays high until a status word shows the commit's
  acknowledge. ``STATUS[4+s]`` therefore rises in the same word, and
  ``STATUS[8]`` falls at most 7 ``pclk`` cycles after the write in the unit
  test (``pclk`` at 10.34 ns, ``clk`` at 1 ns).
* After ``LATENCY_ARM``, ``LATENCY`` reads 0 until a word shows the arm's
  acknowledge.
* After ``presetn``, ``STATUS``, ``FRAME_COUNT`` and ``LATENCY`` read 0 and
  ``STATUS[8]`` reads 1 until the first word arrives, about three ``pclk``
  cycles, so a ``COMMIT`` in that time gets PSLVERR.

Each side ignores a peer that is in reset and lines up with it again:

* While ``core_rst`` is high, or ``apb_rst`` is high as seen in ``clk`` and
  for four cycles after, the ``clk`` side copies the synchronized request
  into its acknowledge and does not commit. A commit caught by a core reset
  is dropped, and a commit caught by ``presetn`` takes effect or not.
  ``STATUS`` and the core agree in both cases once the next word arrives.
* The ``pclk`` side follows the status request without taking words while
  ``apb_rst`` is high. Events in the words it skips are lost.
* The commit request resets to 0 with ``apb_rst``. The status request resets
  only when both sides are in reset.

APB registers
-------------

``apb_prdata`` and ``apb_pslverr`` are loaded at the end of the setup phase,
and writes take effect at the end of the access phase. An unaligned address
is undefined and reads 0. Context registers store only the fields that the
interface defines, so other bits read 0. An event that arrives in the cycle
of a write-one-to-clear of its bit leaves the bit set.

Link ingress
------------

``cdlr_link_rx`` registers every flit, then queues it in a four-entry FIFO
and a head register. ``lnk_ready`` is a register that reserves room for the
flit that can arrive while it is high. It is low in reset, while both slots
are taken and no segment is open, and while the link is idle; it rises by the
second cycle of an offer, because the gated clock must start before a flit is
taken, so the sender raises ``lnk_valid`` without waiting for ``lnk_ready``.

The edge and stripe check of a flit runs as it enters the FIFO, which keeps
one more bit an entry for it, and the kind, stream and open-segment checks
run as it loads the head register. The check follows the segment table of
the interface: with ``orient`` = 0 the edge must lie below ``C-1`` and the
stripe below ``S``, with ``orient`` = 1 the edge below ``R-1`` and the piece
below ``W/64``. With one tile row every horizontal opening fails it. A flit that passes is written through a
two-entry write buffer, whose entries load whenever they are free. Its address is confined
to the segment's own part of the memory as below, so a word address out of
range cannot reach the other slot.

.. list-table::
   :header-rows: 1

   * - kind
     - memory
     - address
   * - luma band
     - ``u_band_y0`` (slot 0), ``u_band_y1`` (slot 1)
     - ``addr``
   * - U band, V band
     - ``u_band_u``, ``u_band_v``
     - ``{slot, addr[6:0]}``
   * - interior
     - ``u_intr0``, ``u_intr1``
     - ``addr``
   * - boundary
     - ``u_bnd``
     - ``{slot, addr[5:0]}``
   * - parameter
     - ``u_prm``
     - ``{slot, 3'b000, addr[3:0]}``

Readers always win. A sequencer or direction-search read of a memory in the
cycle when the oldest buffered write wants it holds that write back, and a
full write buffer holds the head. ``u_prm`` also serves the output
transposer, whose words lie outside the link's reach (16 to 103 and 144 to
231). Its port goes to the sequencer's slot-start read first, then to the
transposer's access (``out_prm_grant`` is ``out_prm_req`` without that
read), then to the link's write. Band words are stored as samples 0 to 11
(bits 119:0), interior and boundary words as samples 0 to 5 (bits 59:0),
parameter words as bits 63:0, and the rest of the word is 0.

A slot is FILLING from the first accepted flit of its segment and FULL once
the write of the ``last`` flit has reached the memory. It returns to FREE on
``slot_free``. A new segment takes slot 0 when both are free.
``older_slot`` names the full slot that closed first.

Scoreboard
----------

A tile-done event is registered, checked in the next cycle and marked in
the map in the cycle after. The check treats the event being marked as
done, so a duplicate right behind it is caught. ``tdn_ready`` is high
whenever ``core_rst`` is low.

When slot ``i`` becomes full, its descriptor is compared with the committed
tile starts of its stream in the next cycle, and the tile coordinates
``{ra, rb, ca, cb}`` are registered in the cycle after:

.. list-table::
   :header-rows: 1

   * - segment
     - ``ra``, ``rb``
     - ``ca``, ``cb``
   * - ``orient`` = 0, edge ``e``, stripe ``k``
     - tile rows starting below ``64k``, and at or below ``64k``
     - ``e``, ``e+1``
   * - ``orient`` = 1, edge ``e``, piece ``p``
     - ``e``, ``e+1``
     - tile column of ``64p``, twice

The two rows differ only at a crossing. ``slot_released[i]`` is a register
of the AND of the four done bits, with the slot still full, so it rises at
the earliest three cycles after ``slot_full``. The completion rule of the
interface is evaluated in every cycle. The segment target is
``(C-1)*S + (R-1)*W/64`` in 11 bits, formed in the two cycles after the
commit from the grid, stripe and piece counts of the new context. When two streams complete in one cycle the
lower stream number reports first and the other one a cycle later. A
commit clears the stream's done map and segment count.

Output and AXI master
---------------------

``cdlr_out`` holds six lines. ``line_ready`` is a register that is high
while fewer than six lines are held, counting a line from ``line_push``
until its bytes move to the issue registers, or for a transposed line until
its group has left for ``u_prm``. The descriptor is registered
before it enters the line buffer, and the frame-buffer address of a line is
formed in seven pipeline cycles after ``line_push``, while its samples
arrive. Every line is one burst, or two when it crosses a 4 KB
boundary, and ``seg_written`` follows the acceptance of the last burst of a
line with ``seg_last`` set.

A line with ``orient`` set is a frame column of a horizontal piece, from
``row`` down. It fills the line store as any line does, but it leaves
through the transposer rather than as a burst:

* Its group of 4 columns ends at a column that is 3 mod 4, and its tile of
  16 columns at one that is 15 mod 16. Both also end at the piece's last
  line, which at a vertical tile edge ``X`` is column ``X-12`` (chroma
  ``X/2-8``). The flags are formed from ``col`` and the committed tile
  columns as the descriptor enters the line buffer.
* Once the line that ends the head group is held, row ``y`` of the group is
  written to ``u_prm`` as soon as that line holds sample ``y``, at the tile
  base (16 or 144) plus ``4y + g``, ``g`` the group in the tile. A word holds
  the four columns in 16-bit fields, with zero in the fields of columns that
  the piece does not cover. The write waits while the slot-start read has
  the port, and the group's lines are freed after its last row word.
* The two bases alternate. A tile opens in its base, taking the address of
  its first line's tile column, and is full after the group that ends it.
  As the drain of a full tile starts, the tile's registers are copied, and
  the tile is read into the row registers one word for each group that
  holds a column of it, and a complete row moves to the hold registers.
  The first word of a row is read only while the hold registers are empty,
  so the reads run one row ahead and a row's reads take four clocks. A link
  write to ``u_prm`` at the head of the link's write queue raises
  ``prm_yield`` a clock later and takes the port in a clock that the
  transposer leaves free, as a 10-bit drain does once a row. After it has
  lost the port to the transposer six times in a row (``YIELD_WAIT``), the
  reads wait until it has written. Each row goes from
  the hold registers to the issue registers as one burst:
  one beat at 8 bits, two at 10 bits from the 16-byte aligned tile column,
  with strobes on the piece's columns only. A 10-bit row that starts 16
  bytes below a 4 KB boundary is split there as any line is. The next row's
  address is the last one plus the stride, added in two halves over two
  cycles.
* The next tile may open in a base whose drain has started, and its row
  word ``y`` is then written only once the drain has read every word of row
  ``y``. Without this, a full luma tile followed by the 5-column tile at a
  piece's right V end held the U plane's first group until the whole drain
  had ended, because the port cannot serve the 88 reads and the 44 writes
  of the short tile in its 110 clocks. The unit test saw the lanes wait 28
  clocks at ``D`` = 16 and 52 at ``D`` = 24 on each such piece, which rule
  H5 does not allow on ``workload_grid``.
* A vertical line at the head of the line store goes to the issue
  registers before a ready tile row. The transposer's write comes before its
  read. ``seg_written`` follows the last row burst of the tile that holds
  the line with ``seg_last`` set.

The head group is kept in registers (``head_group``): whether it is
closed, its lines, its end, the line of each field, its group in the tile
and its last row. We load them for the head of the next cycle from each of
the three ways the head can move (kept, past a vertical line, past the
group), so that the row word, its address and the ``u_prm`` request start
at flops and ``take_line`` and ``group_free`` only select. The line count,
the byte offset and the bit depth of the next head are formed the same way.
A line reaches the group one cycle after it enters the descriptor buffer.
Its samples follow its push by the lane latency, so that cycle shows only
in a unit test that sends samples right behind the push. The row pointer is
also kept one-hot for the sample multiplexer, and the bit depth of the head
line has a second register for the byte and beat counts.

``cdlr_axi_wr`` counts a burst as outstanding from its acceptance from the
output unit until its response has been registered, and accepts at most 16.
W beats are accepted only for accepted bursts, so ``axi_wvalid`` can lead
``axi_awvalid`` by the skid register alone. Each channel has an output
register and a skid register, and ``axi_awready`` and ``axi_wready`` steer
only these. ``axi_bready`` is high out of reset. On ``axi_drain_req`` the
master takes no new bursts, sends the remaining beats of accepted bursts
with zero data and strobes, and raises ``axi_drain_done`` once every
response is in and both channels are empty.

Unit boundary
-------------

These signals join the units beyond those of the block specification.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``core_rst``, ``axi_rst``
     - rst_ctrl
     - clk units, axi_wr
     - synchronous resets, active high
   * - ``axi_drain_req``, ``axi_drain_done``
     - rst_ctrl, axi_wr
     - axi_wr, rst_ctrl
     - drain before an ``rst_n``-only reset
   * - ``apb_rst``
     - rst_ctrl
     - apb_regs, cdc
     - ``pclk`` reset, active high
   * - ``commit_valid``, ``commit_stream``, ``commit_ctx``, ``arm_valid``
     - apb_regs
     - cdc
     - access phase of an accepted ``COMMIT`` or ``LATENCY_ARM`` write
   * - ``view_*``, ``evt_*``
     - cdc
     - apb_regs
     - status as seen in ``pclk``, event pulses for ``IRQ_STATUS``
   * - ``brst_valid``, ``brst_ready``, ``brst_addr``, ``brst_len``, ``brst_stream``
     - out
     - axi_wr
     - one burst, ``brst_len`` is beats minus one
   * - ``beat_valid``, ``beat_ready``, ``beat_data``, ``beat_strb``
     - out
     - axi_wr
     - W beats in burst order
   * - ``line_ready``
     - out
     - seq
     - room for one more line (``line_credit`` in the block specification)
   * - ``out_prm_req``, ``out_prm_we``, ``out_prm_addr``, ``out_prm_wdata``
     - out
     - link_rx
     - transposer access of ``u_prm`` in this cycle, write or read
   * - ``out_prm_grant``
     - link_rx
     - out
     - the access takes the port; read data follow on ``u_prm``'s output one cycle later

Simulation models
-----------------

``sim/`` holds models of the kit cells under their own names and with the
ports of their LEF and Liberty views. ``fakeram_256x128``, ``fakeram_256x64``
and ``fakeram7_128x64`` replace the word on a write and drive X on
``rd_out`` in every cycle that does not follow a read. The kit's models of
the first two OR a write into the old word, and the kit has no model of the
third. ``ICGx1_ASAP7_75t_L`` is a latch that is open while ``CLK`` is low
and passes ``ENA | SE``.

Unit tests
----------

``make unit-control`` lints every unit with ``verilator --lint-only -Wall``,
reads them with ``read_slang`` against the kit's Liberty views, writes the
model vectors below, and runs four self-checking testbenches on Verilator.
``control-sim4`` runs ``tb_ctrl`` and ``tb_ingress`` on Icarus, where the
memory models' X outputs are visible. It fails at present, because Icarus 13
does not accept the packed array parameter ``OUT_SOURCES`` in ``cdlr_pkg``.
The AXI testbench keeps its memory image in associative arrays, which Icarus
does not support.

``tests/control/gen_vectors.py`` writes the vectors into
``build/control/vectors`` from the reference model's first frame of the
cases ``grid2x2_8`` and ``grid2x2_10`` (256x128, tile rows at 0 and 64,
tile columns at 0 and 128): the flits of its seven segments (two vertical,
one crossing, four pieces with F, S and V ends) with the memory and word of
each, and the output lines of every segment in the sequencer's order with
the AXI bursts that the model gives for them.

.. list-table::
   :header-rows: 1

   * - testbench
     - units
     - what it checks
   * - ``tb_ctrl``
     - rst_ctrl, apb_regs, cdc, scoreboard
     - registers and refusals, frame size limits, a multi-row commit in a
       register file built with ``MULTI_ROW_GRIDS`` set, commit and status,
       interrupts, arm, ``LATENCY`` with every monitor bit at 0 and at 1; 60
       ``presetn`` and 60 ``rst_n`` pulses at every phase of a commit, each
       followed by a ``COMMIT`` in the first access; drain, stretch and full
       reset. The scoreboard on its own inputs: in every cycle a released
       slot must be full with its tiles done, and a full slot with its tiles
       done must be released within four cycles, the tiles being worked out
       from pixel rows and columns by the interface's segment table. It runs
       every grid from 1x1 to 8x8 with a vertical or crossing segment and a
       piece in the slots and the tiles done in a random order, the 24
       orders of a crossing's tiles (released once, after the fourth), a
       crossing whose tiles are done before it is full, duplicate and
       out-of-grid events, a grid change between frames of one stream, the
       target of 1,792 segments of an 8192 x 8184 frame on an 8x8 grid, and
       four streams on 8x8 grids where each in turn sees every tile-done
       value with valid low and all 64 events of the other three before its
       own, which must leave its map empty and its segments held
   * - ``tb_out_axi``
     - out, axi_wr, ``u_prm`` model
     - 907 random lines against an AXI4 slave model with random
       back-pressure: every byte written once with the right value,
       strobes, 4 KB splits, 16 outstanding, no lane stall at a 30-cycle B
       latency, error responses, a drain started once a burst owes two
       beats or more, and traffic after the reset. The model's lines of both 2x2 frames, once with a ready
       slave and twice with 60% ready, lane gaps and 8-cycle slot-start
       reads of ``u_prm`` at random: every burst equal to the model's in
       address, beat count, strobes and data, every byte once, seven
       ``seg_written``, and no transposer access outside words 16 to 103 and
       144 to 231. Once more paced as the sequencer pushes lines (a line
       time apart, samples ``D`` = 25 clocks after the push, ``+lane_delay``
       to change it), where the lanes must never wait for a line
   * - ``tb_ingress``
     - link_rx, scoreboard, SRAM wrappers and models
     - one flit a cycle without readers, every flit error, reads that win
       on all memories (U and V read in 70% of cycles) with the read data
       checked, slot states and back-pressure, release, tile-done errors,
       frame completion with bursts outstanding, a 1x1 grid, and a segment
       right after a core reset. Then the model's seven segments in
       alternating slots under random reads and transposer accesses: every
       word read back after each segment, every link write within the
       address range of its segment kind, the identity of each full slot,
       the crossing released only after its fourth tile, openings outside
       the segment table dropped, a parameter word at address 0x17 stored
       at word 7, the ``u_prm`` grant order, and the frame's completion
   * - ``tb_param``
     - param_regs at 64 and 96 block bits
     - twenty slot starts: the strength table, damping and depth, the six
       unit words of both sides, and the block fields from word 0, or from
       words 0 and 7

Each testbench prints one ``PASS`` or ``FAIL`` line, and a testbench that
stops without one fails the target.

Horizontal edges and crossings
------------------------------

The control units carry horizontal-edge and crossing segments as the block
specification gives them (section Horizontal edges and crossings).
``MULTI_ROW`` in ``cdlr_pkg`` is 1, so ``COMMIT`` accepts grids of up to
eight tile rows. Cleared, it makes ``COMMIT`` refuse a grid of more than one
tile row, as the vertical-only revision did.

* **APB registers.** ``COMMIT`` gets PSLVERR when ``FRAME_SIZE`` holds a
  width above 8192 or a height above 8184 (design review, H-R8). This holds
  whatever ``MULTI_ROW`` is. The register file takes its grid switch as the
  parameter ``MULTI_ROW_GRIDS``, which defaults to ``MULTI_ROW``. The
  crossing carries ``TILE_ROW_A`` and ``TILE_ROW_B`` in ``ctx`` as before.
* **Link ingress, scoreboard, output.** As described in their sections
  above: the segment table check, parameter words in ``addr[3:0]``, the
  ``u_prm`` order, the tile coordinates and the 11-bit target, the six-line
  store and the transposer.
* **Slots.** ``slot_desc`` keeps its fields. The sequencer and the
  scoreboard derive the kind from ``orient`` and, for a vertical segment,
  from whether a tile row starts at ``64*stripe``.

The sequencer follows these interfaces between the control units and
itself:

.. list-table::
   :header-rows: 1

   * - interface
     - control side
     - sequencer side
   * - ``line_desc_t``
     - ``orient`` is 1 for a frame column from ``row`` down, ``col`` its
       column. ``cdlr`` passes the descriptor to ``cdlr_out`` unchanged.
     - drives ``orient`` for every line from the output front's job, so it
       is 0 on every line of a vertical or crossing job
   * - ``cdlr_param_regs``
     - parameter ``BLOCK_BITS``, 64 by default; at 96 the block fields of
       word 7 fill bits 95:64 of ``prm_cdef_blocks``
     - instantiates it with 96, hands all 96 bits to the CDEF front and
       reads words 0 to 7 at the slot start. Word 7 lands in the first clock
       of the run, so the run starts 10 clocks after the slot start as before.
   * - ``u_prm``
     - the slot-start read wins over the transposer and the link; the
       transposer's read data come on the same ``mem_rdata_narrow`` as the
       sequencer's
     - takes the read data only in the clock after its own read, so it
       needs nothing new. The read of word 7 takes one more clock of the
       port, eight a slot.

Build status
^^^^^^^^^^^^

Built and tested at unit level: every unit above, with the testbenches of
Unit tests. ``cdlr_param_regs`` is built at 96 block bits in ``cdlr``, and
``cdlr`` passes ``line_desc`` to ``cdlr_out`` unchanged.

Built and run at the top level with ``MULTI_ROW`` set (verification plan,
section Grid runs with multi-row grids allowed): on ``422a64d`` all 13 grid
runs pass, with the segment table check, the scoreboard's four tiles, the
transposer and the 96-bit CDEF words in use. ``workload_grid`` meets H3 and
H5 at a lane efficiency of 0.9616, with the twelfth line-buffer row and the
four frames committed together. On ``c744fe5`` it failed H3 on a segment
that two slots cannot hold behind a short one and on a piece after a
crossing at 210 clocks against 192.

Not built: nothing of the control units' part. ``MULTI_ROW`` was set at
the merge of the box front and the lane's transposition, when
``grid2x2_8``, ``grid2x2_10`` and ``latency_grid`` passed at the top level,
and ``grid2x2_10`` joined the bench's runs (verification plan, Grid runs
with multi-row grids allowed).
