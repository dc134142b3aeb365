Verification plan
=================

The reference model (``model/``) runs CDEF and loop restoration on whole
frames as the AV1 specification defines them, cuts the segments out of each
frame, and writes the testbench's vectors into ``tests/cases/``. The
self-checking top-level testbench (``tb/``) drives the ports of ``cdlr`` from
those vectors and compares every byte that the block writes over AXI4 with
the model's expected bytes. The bench is written from the interface
specification alone. It sees the design only at its ports and reads ``LANES``
from ``cdlr_pkg``.

Vector files
------------

Each case is a folder ``tests/cases/NAME/`` with these files, read by
``$readmemh``. Frames follow each other in the order of ``meta.hex``, and each
file holds the frames' entries one after the other. A ``//`` comment line may
open a file.

.. list-table::
   :header-rows: 1

   * - file
     - one line holds
   * - ``meta.hex``
     - 32-bit words: the frame count ``F``, then for each frame its APB write count, flit count, tile-done count, expected-line count and stream
   * - ``apb.hex``
     - 44 bits: {address[11:0], data[31:0]}, the context register writes of one frame, without the COMMIT write
   * - ``flit.hex``
     - 192 bits: one flit, segments in the order the tile cores would send them
   * - ``tdn.hex``
     - 8 bits: one tile-done event
   * - ``exp.hex``
     - 184 bits: {address[39:0], data[127:0], mask[15:0]}, one 16-byte-aligned line of the frame buffer and the bytes that the block must write there

In ``exp.hex`` the byte at ``address + b`` is ``data[8b+7:8b]`` and is
expected when ``mask[b]`` is set, as on the AXI4 write data lanes. No two
frames that can run at the same time expect the same line.

Every byte that a frame's bursts write must lie under a mask bit of that
frame's expected lines and carry the expected value, and every masked byte
must be written exactly once before the frame completes.

The bench holds at most 64 frames, 4,095 APB writes, 262,143 flits, 4,095
tile-done events and 131,071 expected lines in one case. Each file must end
exactly where ``meta.hex`` says, and a case that breaks this fails at load.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/cdlr_tb.sv``
     - clocks and resets, the link and tile-done drivers, the frame scheduler, the runs
   * - ``tb/tb_apb_master.sv``
     - APB3 master, one transfer at a time, waits on ``apb_pready`` for at most 64 cycles
   * - ``tb/tb_axi_slave.sv``
     - AXI4 write slave with set ``awready`` and ``wready`` rates and B latency, and the expected-line table
   * - ``tb/tb_axi_monitor.sv``
     - AXI4 write protocol checker

``clk`` runs at the period given by ``+period_ns`` and ``pclk`` at 10 ns,
with its edges 3.37 ns after those of a 1 ns ``clk`` so that the two never
meet. Every input changes a quarter ``clk`` period after the rising edge (APB
inputs 1 ns after the ``pclk`` edge), and every output is sampled at the edge.
Driving inputs with non-blocking assignments at the edge is avoided because
Verilator then lets the design see them at that same edge.

At power-up both resets are held low for 20 ``pclk`` cycles. The bench then
polls ``STATUS`` until bit 0 clears, checks ``ID`` and writes ``IRQ_ENABLE``
with ``0x70F``.

Registers can start at any value, and the reset reaches them through the
synchronizers a few ``clk`` cycles after the pins fall, so the outputs mean
nothing before then. The AXI slave holds ``axi_awready`` and ``axi_wready``
low, and the protocol monitor is off, until the tenth ``pclk`` cycle of the
power-up reset. The RTL's assertions wait for their unit's first reset.

Frame sequence
--------------

A frame runs as follows in every run:

#. The frame's context writes from ``apb.hex``. For a stream whose previous
   frame is still running, they are made while it runs.
#. ``FRAME_COUNT`` is read, and the frame's expected lines are armed in the
   slave.
#. ``COMMIT`` with the stream, which must not get PSLVERR. Within 10
   ``STATUS`` reads, bit 8 must be clear and bit ``4+s`` set.
#. Only then are the frame's flits offered on the link and its events on the
   tile-done port. Segments of different streams are interleaved at segment
   boundaries (after a flit with ``last``), round robin.
#. ``IRQ_STATUS`` is polled. When ``DONE[s]`` is set, ``irq`` must be high one
   ``pclk`` cycle later, every flit and event of the frame must have been
   taken, ``DONE[s]`` is cleared, ``FRAME_COUNT`` for the stream must have
   grown by exactly one and ``STATUS[4+s]`` must be clear.
#. Every masked byte of the frame must have been written, and the lines are
   disarmed.

Frames of one stream run in the order of ``meta.hex``. Frames of different
streams run side by side.

Checks on every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - AW and W handshake
     - valid held until ready, payload stable while valid and not ready
   * - burst shape
     - ``axi_wlast`` on beat ``awlen+1`` of each burst and on no other, counted in address order even when data leads the address
   * - 4 KB
     - no burst crosses a 4 KB boundary
   * - burst shape
     - each burst is exactly one line of a vertical segment or one tile row of
       a horizontal piece, cut at 4 KB, with strobes exactly on its bytes (below)
   * - release
     - no address of a segment is accepted before the last done event of the
       two or four tiles that it reads, and each of them was taken
   * - outstanding bursts
     - at most 16 (address accepted, response not yet taken)
   * - fixed fields
     - ``axi_awcache`` is ``0011`` and ``axi_awprot`` is ``000`` on every address
   * - written bytes
     - strobes only on masked bytes of armed lines, each byte once, with the expected value
   * - frame completion
     - when the bench sees ``DONE[s]``, or ``STATUS[4+s]`` fall in ``rst_apb``, every masked byte of the frame is written and every burst that carried one of its addresses has had its response taken; when ``irq`` rose for ``DONE[s]`` alone, the frame's last response was taken before that rise
   * - link flow
     - while fewer than two segments other than the one on the link are held, ``lnk_ready`` is not low for 64 cycles in a row (not in ``errors`` and ``rst_core``, whose traffic the bench breaks up)
   * - end of run
     - every address has its data burst and its response, no frame is left running
   * - interrupts
     - no ``FLIT_ERR`` or ``TDN_ERR`` on good traffic, ``AXI_ERR`` only where a response was SLVERR
   * - watchdog
     - a run fails after 20,000 ``clk`` cycles without a transfer on any port, or after 3,000,000 cycles

A failure is reported with ``$error`` and the run ends with ``BENCH FAIL``.
Verilator stops at the first ``$error``. A run that passes ends with
``BENCH PASS``.

For the link flow check, a segment counts as held from its first flit taken
until the slave has seen every masked byte of it written. The slot is freed
earlier, when the sequencer has read it for the last time, so the count is
never below the slots taken and the check cannot fire on a correct block.
In our runs the longest stall with a slot free is 8 cycles, in ``streams``
and ``axi_bp``.

The bench gives every masked byte of the expected lines to the segment that
owns it, from the frame's context registers and the band rules of the
interface. A byte in the 22-sample (chroma 14) band of a tile-column edge
belongs to the vertical or crossing segment of its stripe, ``(y + 8) / 64``
in luma rows. Otherwise a byte in the band of a tile-row edge belongs to the
piece of its superblock column. A line can then hold bytes of two segments,
the end of a vertical band and the start of the piece beside it, and the
slave keeps a second key and its byte mask for such lines. A byte in no
band, or a line with three owners, fails the case at load. The rules live in
the AXI monitor, which uses them for the burst shape check:

* A burst with strobes is placed by its first strobed byte. Its owner's span
  in that row is the band line (vertical) or the piece's columns inside one
  16-column tile (horizontal).
* The burst must start at the first beat of that span and cover its beats
  (a horizontal row burst covers its tile's beats whole, so a 10-bit row
  whose piece covers only half of the tile has one beat without strobes),
  cut at the 4 KB boundary, with ``axi_wstrb`` set on exactly the span's
  bytes in each beat.
* A burst without strobes must be the half of a 10-bit tile row that a 4 KB
  split leaves without the piece's bytes. Bursts that a core reset drains are
  not placed.

The release check reads the acceptance cycle of every tile's first done
event in its frame. At the frame's completion every segment of the frame
must have had all its tiles taken (two, or four for a crossing), and the
slave's first accepted address of a burst carrying its bytes must come later
than the last of them.

The immediate assertions of the RTL are live in the bench's RTL runs too,
because Verilator 5.046 enables them without ``--assert`` and stops at the
first that fails. One of them, ``a_out_window``, checks every output window
against the window rule of the line buffer (Datapath, Output front). The
datapath testbench checks the same rule with the sequencer driven directly
and ``line_ready`` drawn at random. Netlist runs carry no assertions, so
there a break of the rule shows only as wrong bytes.

Runs
----

The bench has eleven runs, selected by ``+test=NAME``. ``+case=NAME`` and
``+seed=N`` override a run's case and random seed, for debugging only. The
AXI slave answers each burst after a B latency drawn from the stated range,
counted from the later of its address and its last data beat. Responses are
returned in address order, so a held response also holds those behind it.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - link
     - tile-done events
     - AXI slave (ready rates, B latency)
   * - ``workload``
     - workload
     - next flit always offered
     - all at commit
     - 100%, 100%, 24 cycles
   * - ``basic8``
     - basic8
     - 10% gaps of 1 to 4 cycles
     - random gaps up to 300 cycles
     - 80%, 80%, 10 to 60
   * - ``basic10``
     - basic10
     - as basic8
     - as basic8
     - as basic8
   * - ``streams``
     - streams
     - next flit always offered
     - random gaps up to 200 cycles
     - 90%, 90%, 20 to 40
   * - ``latency``
     - latency
     - next flit always offered
     - after the last flit and 1,500 more cycles
     - 100%, 100%, 24
   * - ``late_tdn``
     - basic8
     - next flit always offered
     - held until the link has stalled for 200 cycles
     - 100%, 100%, 24
   * - ``errors``
     - errors
     - injected flits, then the frame
     - injected events, then all at commit
     - 100%, 100%, 24
   * - ``rst_core``
     - basic8
     - next flit always offered
     - all at commit
     - 70%, 60% (0% through part of the second reset), 80 to 120
   * - ``rst_apb``
     - basic10
     - next flit always offered
     - all at commit
     - 100%, 100%, 24
   * - ``axi_bp``
     - streams
     - 20% gaps of 1 to 8 cycles
     - random gaps up to 100 cycles
     - 30%, 40%, 100 to 250, the eighth burst SLVERR, 2,000 more for the burst that writes a frame's last byte
   * - ``gaps``
     - basic10
     - 50% gaps of 1 to 12 cycles
     - events in a random order, random gaps up to 2,500 cycles
     - 100%, 100%, 1 to 4

Tile-done events never wait on the link in any run, as the sender contract
requires.

workload
^^^^^^^^

The sustained workload measures throughput and gives the activity for power.
It prints these figures after the frames have been checked:

* ``FIGURE lanes N``, ``LANES`` as built,
* ``FIGURE out_pixels N``, the masked bytes of the workload divided by the
  bytes per sample (1 for 8-bit, 2 for 10-bit),
* ``FIGURE busy_cycles N``, the ``clk`` cycles from the first W beat to the
  last, both included.

latency
^^^^^^^

The latency case holds exactly three frames of the same geometry, each of one
unit type on both sides of its edge and in every plane, in this order:
CDEF-only, Wiener, self-guided. Their segments must fit the two slots, so that
every flit is taken before any event is sent. The bench writes
``LATENCY_ARM``, runs the frames one at a time, then reads ``LATENCY`` and
prints ``FIGURE latency_cdef``, ``latency_wiener`` and ``latency_sgr`` from
its fields. A missing valid bit fails the run.

The wait of 1,500 cycles after the last flit lets direction search finish on
both slots, so the second event of a frame releases both segments in one
cycle and the sequencer picks the older one. At the ports, release is the cycle after the later of the
last tile-done event and the last flit taken. The time from release to the
first cycle with ``axi_wvalid`` high must be equal for the three frames.

basic8 and basic10
^^^^^^^^^^^^^^^^^^

Once 256 W beats have been written, the bench writes ``LATENCY_ARM`` twice
while the lanes are busy. The second write starts in the ``pclk`` cycle after
the first ends, so the two arms reach the lanes 20 ``clk`` cycles apart.
After the last frame ``LATENCY`` must show all three valid bits and ``D``
(16) in every field. With ``D`` = 16 a window tagged by the first arm has
left the lane when the second arrives, so this run no longer reaches the
monitor's skip of such windows (two lines of ``cdlr_lane`` uncovered). The
datapath testbench arms again 5 clocks after the first tag and fails
unless the skip happens. A tag that marks a window other than
the first of its type after the last arm, or a figure taken from a window of
the first arm, gives a shorter count for that type.

late_tdn
^^^^^^^^

Each frame's events are held until ``lnk_valid`` has been high with
``lnk_ready`` low for 200 cycles, that is until both slots hold segments that
wait for their tiles (design review R1). If the link never stalls, the events
go 200 cycles after the frame's last flit. The run fails unless at least one
frame was held by a stall, and every frame must complete.

errors
^^^^^^

The case holds good frames only. One is a 1x1 grid frame that has no flits
and one event. Another has columns of zero and full scale with a period of
three samples, Wiener taps of (10, -23, -17), and self-guided units of sets
7, 14 and 15 with ``LrSgrXqd`` of (-96, 95). It drives the Wiener
intermediate below its clip, the self-guided projection below zero and the
CDEF variance into its top class. The bench injects the errors itself into
the first frame with link data (stream ``s``, and ``o = s+1`` a stream that
is not active). After each injection ``IRQ_STATUS`` must show the expected
error bit and no other, ``irq`` must be high, and the bit must clear on a
write of one.

#. A flit of stream ``o``, then an event of stream ``o``, before any commit.
#. ``COMMIT`` of stream ``o`` with a frame 8,256 samples wide, which must
   get PSLVERR and leave ``STATUS`` unchanged (a two-row grid until
   multi-row grids were accepted). ``FRAME_SIZE`` is then written back.
#. Reads at the unaligned addresses ``0x002`` and ``FRAME_SIZE+1`` of stream
   ``o``, which must return 0 without PSLVERR, after a write of all ones to
   the second. ``FRAME_SIZE`` of stream ``o`` must still read its value.
#. The frame's commit, then a second ``COMMIT`` of stream ``s``, which must
   get PSLVERR and leave the stream active.
#. With no segment open: flits of kind 6 and 7, a horizontal-edge flit, a
   flit at the last tile column's edge and a flit beyond the last stripe.
#. The frame's events, then a duplicate of the first and an event outside the
   grid.
#. The first flit of the first segment, a flit of another stripe of the same
   stream, then the rest of that segment.
#. The rest of the frame as good traffic, which must complete bit-exact,
   then the other frames of the case, the 1x1 grid frame among them.

rst_core
^^^^^^^^

The first frame runs until at least two bursts are outstanding and a burst
has sent some of its beats. ``rst_n`` then falls, alone, for about 390
cycles, and the bench stops the frame's traffic. We check:

* from 4 cycles after ``rst_n`` falls, a W beat carries strobes only if it
  was already offered then, and a new address is offered only for a data
  burst that has already started,
* ``lnk_ready`` and ``tdn_ready`` are low from 4 cycles after ``rst_n`` falls
  until 60 cycles after it rises, and rise together 64 to 80 cycles after it
  rises,
* in the middle of the reset ``STATUS[0]`` is set, ``COMMIT`` of any stream
  gets PSLVERR, and every address has its data and its response,
* a flit and an event offered through the reset are taken in the first cycle
  after it and both set their error bits, because no stream is active,
* the context registers kept their values, so the frame is committed again
  without rewriting them.

The recommitted frame runs to the same point, and the reset is repeated with
a drain that outlasts it. From the cycle that finds a burst half sent, the
slave holds ``axi_wready`` low. ``rst_n`` is low for 13 cycles only, and W
stays stopped until at least 120 cycles after ``rst_n`` rises, so the drain
runs past the 64-cycle stretch. The checks of the first reset apply, with
these differences:

* a W beat is still owed when ``rst_n`` rises, otherwise the run fails,
* ``STATUS[0]`` and the refused commits are checked 8 ``pclk`` cycles after
  ``rst_n`` falls, while W is still stopped, because ``STATUS`` follows the
  core one status word late,
* every address must have its data and its response within 1,000 cycles of
  W being released, which marks the end of the drain,
* ``lnk_ready`` and ``tdn_ready`` stay low until the drain has ended and at
  least 60 cycles after ``rst_n`` rises, and rise together no earlier than
  64 cycles after ``rst_n`` rises and no later than 80 cycles after the later
  of that rise and the end of the drain.

The interface notes count the 64-cycle stretch from the end of a drain that
outlasts ``rst_n``. The bench also accepts a count from ``rst_n`` rising, and
the RTL's ready ports rise about 69 cycles after the drain. The frame is then
committed a third time and must complete bit-exact.

rst_transpose
^^^^^^^^^^^^^

A run of ``make bench-extra``, outside sign-off's bench, which takes at
most 12 runs and has 12. It makes the first reset of ``rst_core`` alone
(the AXI slave's rates and latencies of ``rst_core``), in the first frame
of ``grid2x2_8``,
which has a horizontal edge. ``rst_n`` falls 0.3 cycles after the clock that
takes the address of a burst writing one row of a horizontal band's
16-column tile in the band's first line (one beat at 8 bits, two at 10).
The output transposes such a tile and writes it row by row, so the tile's
other rows are still to come when the reset falls. The checks of the first
reset of ``rst_core`` apply, and the frame, committed again, must then
complete bit-exact. An output unit that still takes itself for draining a
tile after the reset holds the link and fails the run on the bench's
watchdog.

rst_apb
^^^^^^^

Once the first frame has written 8 beats, ``presetn`` falls alone for 9
``pclk`` cycles. From the third cycle on, ``apb_pready`` and ``irq`` must be
low. ``presetn`` rises 1 ns after a ``pclk`` edge and a read of
``IRQ_ENABLE`` starts in that same cycle, with wait states allowed. We check:

* ``IRQ_ENABLE`` and every context register of the stream read 0,
* ``STATUS`` shows no commit in flight and no other stream active,
* the core finishes the frame bit-exact, and ``FRAME_COUNT`` grows by one
  for that stream only,
* 60 ``pclk`` cycles later no stream is active and no frame was counted,
  which rules out a commit that nobody made,
* a new frame, with its context written again, completes as usual.

axi_bp
^^^^^^

The run holds the write response of the burst that writes the last masked
byte of each frame for 2,000 cycles beyond its drawn latency. For that long
the frame has all its data written and a response missing, which is the case
of design review S6. A block that reported completion from its last burst
would show ``DONE`` in about 60 polls of ``IRQ_STATUS`` within that window,
and the frame completion check fails at the first of them. In the other runs
the responses come back before a completion crosses to ``pclk``, so only
this run exposes such a block.

In every run the bench prints ``completions dated by irq: N``, the number of
frames whose completion it dated to the clk cycle from the rise of ``irq``.

Four-state check
----------------

``tests/xcheck/run.sh`` builds the bench with Icarus from the file lists of
``design.json`` and the simulation models in ``sim/``, and runs it with
``+xcheck``. From the release of both resets on, ``lnk_ready``,
``tdn_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` must be
known at every ``clk`` edge, and ``apb_pready``, ``apb_pslverr`` and ``irq``
at every ``pclk`` edge. The run reads ``STATUS``, commits a 1x1 grid frame on
stream 0, sends its event and expects ``DONE[0]`` with ``irq`` high. The
script fails on a missing tool or file, a build error, an error line, a
time-out of 300 s, or a last line other than ``BENCH PASS``.

Icarus 13 takes a variable index only as the last select of a packed
array, and takes no function output argument, associative array, unpacked
subroutine port or enumeration value from a conditional operator. Its vvp
also crashes at start-up on ``size()`` of a queue in an automatic task. The
RTL and the bench are written within these limits, mostly with whole-row
local variables. ``make xcheck`` on ``a6248eb`` passes in 2.2 s, with
``BENCH PASS`` at 1,222.5 ns of simulated time. With the reset of
``axi_awvalid`` removed, the same run reports 68 unknown-output errors and
the script fails.

Coverage intent
---------------

The runs together aim at these cases, beyond the lines and branches that
sign-off counts:

* 8-bit and 10-bit content, all three unit types on either side of an edge,
  and the first, middle and last stripe of a frame,
* one to seven edges in a grid, and a 1x1 grid,
* two to four streams in flight, and back-to-back frames on one stream,
* both slots full with the link stalled, with events before, among and
  after the segment data,
* AXI4 back-pressure on AW and W, 16 bursts outstanding, data ahead of its
  address, a SLVERR response, a B latency from 1 to 250 cycles, and a
  response held 2,000 cycles with a frame otherwise complete,
* every flit and event error that the interface names, and every refused
  commit,
* each reset alone in mid-traffic, and an access in the first cycle after it,
* both slots released in one cycle, and the latency monitor armed and
  re-armed with the lanes busy,
* samples that reach the clips of the Wiener intermediate and the
  self-guided projection, and the top CDEF variance class.

Horizontal edges and crossings
------------------------------

The runs of this section check horizontal-edge pieces and crossing segments
at the ports, by the rules H1 to H10 of the interface (section Horizontal
edges and crossings). They were written while the RTL refused a commit of
more than one tile row. ``grid2x2_10`` has joined the bench of
``design.json``, which sign-off and CI run, and the others run under their
own target, because together they take minutes:

.. code-block:: none

   make bench-grid

The target first writes the large cases with ``make model-cases`` (about
20 s). ``tests/bench/run_bench.sh`` then builds the bench with Verilator as
sign-off's bench check does (``--binary --timing``, the file lists of
``design.json`` and the models of ``sim/``) and runs each run on 2 jobs,
under ``build/bench_grid``. A run passes when its last line is ``BENCH
PASS`` and it printed no error. A time-out of 900 s, a build error or a
missing tool fails the target. The runs move into ``design.json`` once they
pass there. All thirteen do not fit its twelve runs and 40 s, so the long
ones will need a bench of their own.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - traffic
     - rules
   * - ``grid2x2_8``, ``grid2x2_10``
     - 2x2 grid (256x128), then a 2x3 grid (192x136) on the same stream, an
       8x1 grid (64x512) and a 1x1 frame
     - as ``basic8``
     - H1, H6, H8
   * - ``grid3x5_8``, ``grid3x5_10``
     - 3x5 grid (640x360) twice, and a 1x8 grid
     - as ``basic8``
     - H1, H8
   * - ``grid8x8_8``, ``grid8x8_10``
     - 8x8 grid (1920x1080)
     - as ``basic8``
     - H1
   * - ``grid_reverse``
     - ``grid3x5_8``
     - events of each frame in reverse order, random gaps up to 2,500 cycles
     - H2
   * - ``grid_shuffle``
     - ``grid3x5_10``
     - events in a random order, random gaps up to 2,500 cycles
     - H2
   * - ``grid_late``
     - ``grid2x2_10``
     - events held until the link has stalled with both slots full
     - H2
   * - ``crossing_orders``
     - 24 frames of a 2x2 grid (128x128) on four streams, each with its four
       events in another of the 24 orders
     - random gaps up to 2,500 cycles
     - H10, H2
   * - ``workload_grid``
     - one 512x256 frame on each of the four streams, tile columns every 64,
       tile rows at 0 and 128
     - as ``workload``, but every context is written before the four frames
       are committed one after another; ``LATENCY_ARM`` before the first
       commit
     - H3, H5, figures
   * - ``errors_grid``
     - ``grid2x2_8`` with injected errors
     - as ``errors``
     - H7, R4
   * - ``latency_grid``
     - three 64x128 frames of one tile column and two rows, each one F F
       piece, units none, Wiener and self-guided
     - as ``latency``
     - H4

The cases ``grid3x5``, ``grid8x8``, ``crossing_orders`` and
``workload_grid`` are written at test time and not committed (3 to 13 MB
each). ``grid2x2`` and ``latency_grid`` are committed.

Every check of the vertical runs applies, the burst shape and release checks
included. The rules are covered as follows:

* **H1, H8.** The slave checks every byte of every kind against the model on
  the grids 1x1, 8x1, 1x8, 2x2, 3x5 and 8x8. The cases carry different
  parameters on the two sides of every edge and stripe, and the pieces'
  self-guided sets, which the bench takes as given.
* **H2.** Each order is checked against the same expected bytes. The release
  check holds every segment's first address after its last tile's event.
* **H3.** In ``workload_grid`` the segments are ordered by the W beat that
  writes their last byte (``L``). For each but the first, ``L - L_before - N``
  with ``N`` its samples (divided by ``LANES``) must be at most 64 clocks for
  a vertical segment, 244 for a crossing and 192 for a piece. The bench also
  requires each segment to have been full, and its tiles done, before the
  segment ahead of it wrote its last byte, and fails the run otherwise. The
  four frames start together so that the run can meet that condition
  (Readings of the specification).
* **H4.** ``latency_grid`` arms the monitor before three isolated pieces, so
  every tagged window is a horizontal one. ``LATENCY`` must hold three
  valid fields, equal and at most 28, and release to the first W beat must
  take the same clocks for the three frames.
* **H5.** ``FIGURE out_pixels`` over ``FIGURE busy_cycles`` times ``LANES``
  must be at least 0.95. The run prints every figure of the measured
  figures table and checks ``LATENCY`` as H4 does.
* **H6.** The frame completion check of every run, and the grid change of
  stream 0 in ``grid2x2``.
* **H7.** ``errors_grid`` commits a 1x1 grid on an idle stream as 8256x64
  and 64x8192, which must get PSLVERR, then as 8192x8184, which must be
  accepted and complete on its one event. On the first frame it sends
  openings at the last tile row, beyond the last piece, at the last tile
  column, beyond the last stripe and of kind 6, then every event, a
  duplicate and events beyond the last row and column, and a horizontal-edge
  flit inside the open first segment. The frame and the others of the case
  must then complete bit-exact.
* **H9.** The address-range assertion is the RTL's, and stops any run that
  breaks it. The bench cannot see the memory ports.
* **H10.** ``crossing_orders`` with the release check, each byte written
  once and every frame complete. It fails unless at least one crossing was
  full 1,500 cycles before its fourth event, so that it waited for that event
  alone.

Readings of the specification
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bench marks each of these with a comment where it applies.

* H3 asks for a run in which every segment is full, with its tiles done,
  before the segment ahead of it writes its last byte. That makes the held
  segments a property of the run, that is, of the stimulus. The sender
  contract leaves the order of segments free, so the bench chooses one that
  holds them: ``workload_grid`` writes the four stream contexts first and
  commits the four frames one after another, within the link time of one
  segment, and the link takes one segment of each stream in turn.
* H3 holds every vertical segment to 64 clocks, while the throughput section
  of the block specification says that a segment of an 8-row last stripe
  loses at least 36 clocks more than the 48 of the built block. The two
  figures count different things. The 48 includes a segment's start, and
  the H3 excess of a full-stripe segment is 28 clocks, so 36 more is 64. The
  bench keeps 64 as stated. ``workload_grid`` run on the vertical
  ``workload`` case gave 68 clocks for six of the seven segments of the
  8-row last stripe on ``51e7df2`` and gives 58 since ``c744fe5``.
* Lane efficiency is taken as samples over busy clocks times ``LANES``,
  which is the stated ratio at ``LANES`` = 1.
* ``workload`` and ``workload_grid`` both print ``lanes``, ``out_pixels`` and
  ``busy_cycles``. Once both are in the sign-off bench, only the run that
  sign-off takes as the workload gives the locked figures.

Grid runs with multi-row grids allowed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We ran the 13 runs of ``make bench-grid`` on ``51e7df2``, the RTL with
``MULTI_ROW`` = 1 in ``cdlr_pkg`` and no other change, and again on
``c744fe5``, which loads the top boundary row ``j`` = 0 of a job one line
earlier (:doc:`datapath`, Restoration line buffer). Both times the cases
were written by ``make model-cases`` and ``tests/bench/run_bench.sh`` ran
with ``BENCH_JOBS=4`` in place of the target's 2, so each time below
includes the runs beside it. The build took 107 s and the whole target
about 4 minutes. Twelve runs pass on both commits, and ``workload_grid``
fails on both. We ran ``make bench-grid`` as it stands (``BENCH_JOBS=2``)
again on ``422a64d``, which has a twelfth line-buffer row and starts the
four frames of ``workload_grid`` together, and all 13 runs pass:

.. list-table::
   :header-rows: 1

   * - run
     - ``51e7df2``
     - ``c744fe5``
     - ``422a64d``
   * - ``grid2x2_8``
     - pass, 8 s
     - pass, 7 s
     - pass, 8 s
   * - ``grid2x2_10``
     - pass, 8 s
     - pass, 7 s
     - pass, 8 s
   * - ``grid3x5_8``
     - pass, 34 s
     - pass, 32 s
     - pass, 34 s
   * - ``grid3x5_10``
     - pass, 35 s
     - pass, 34 s
     - pass, 34 s
   * - ``grid8x8_8``
     - pass, 126 s
     - pass, 127 s
     - pass, 121 s
   * - ``grid8x8_10``
     - pass, 125 s
     - pass, 129 s
     - pass, 121 s
   * - ``grid_reverse``
     - pass, 36 s
     - pass, 34 s
     - pass, 35 s
   * - ``grid_shuffle``
     - pass, 36 s
     - pass, 34 s
     - pass, 35 s
   * - ``grid_late``
     - pass, 7 s
     - pass, 7 s
     - pass, 8 s
   * - ``crossing_orders``
     - pass, 34 s
     - pass, 38 s
     - pass, 35 s
   * - ``workload_grid``
     - fail, 52 s
     - fail, 58 s
     - pass, 52 s
   * - ``errors_grid``
     - pass, 8 s
     - pass, 10 s
     - pass, 8 s
   * - ``latency_grid``
     - pass, 1 s
     - pass, 1 s
     - pass, 1 s

Every frame of every run completes bit-exact, ``workload_grid`` included.
On ``c744fe5`` ``workload_grid`` fails on rule H3 and meets H5:

.. code-block:: none

   lane efficiency 0.9527
     segment 1025 of frame 0 (horizontal): 210 clocks over its 1428 samples, bound 192
     segment 771 of frame 1 ready at cycle 307534, after the segment before it ended at 307456
     segment 771 of frame 1 (  vertical): 1204 clocks over its 2304 samples, bound 64
   stall excess: vertical 111 segments, worst 1204; crossing 28, worst 203; horizontal 32, worst 210
   [325194000] %Error: cdlr_tb.sv:303: Assertion failed in cdlr_tb.fail: 1 segments were not held
   in the block before the segment ahead of them ended, so the stall bound does not apply

.. list-table:: ``workload_grid`` figures
   :header-rows: 1

   * - line
     - ``51e7df2``
     - ``c744fe5``
     - ``248ad20``
     - ``422a64d``
   * - ``FIGURE lanes``
     - 1
     - 1
     - 1
     - 1
   * - ``FIGURE out_pixels``
     - 307,248
     - 307,248
     - 307,248
     - 307,248
   * - ``FIGURE busy_cycles``
     - 322,782
     - 322,518
     - 320,697
     - 319,525
   * - ``FIGURE latency_cdef``, ``latency_wiener``, ``latency_sgr``
     - 16, 16, 16
     - 16, 16, 16
     - 16, 16, 16
     - 16, 16, 16
   * - lane efficiency (H5, at least 0.95)
     - 0.9519
     - 0.9527
     - 0.9581
     - 0.9616
   * - worst excess, vertical (bound 64)
     - 1,200
     - 1,204
     - 1,191
     - 58
   * - worst excess, crossing (bound 244)
     - 203
     - 203
     - 177
     - 157
   * - worst excess, piece (bound 192)
     - 210
     - 210
     - 183
     - 155
   * - segments over their bound
     - 28
     - 2
     - 1
     - 0
   * - segments not held before the one ahead ended
     - 1
     - 1
     - 1
     - 0
   * - result
     - fail
     - fail
     - fail
     - pass

The run stops at the line on segments not held, before the count of
segments over their bound, and prints at most eight of them. The counts of
the table come from a copy of the bench outside the tree that prints every
segment. On ``51e7df2`` the 28 were 26 segments of the 8-row last stripe at
68 clocks, segment 771 of frame 1 and segment 1025 of frame 0. On
``248ad20`` the one was segment 771 of frame 1 (1,191 clocks). The
``248ad20`` and ``422a64d`` columns were also run on the bench with a
monitor bound into ``cdlr_seq`` outside the tree, which prints the waits of
the output front at every job change and alters nothing.

* **Segment not held.** On the link, frame 0 runs one segment ahead of the
  other three, because the bench commits the frames one after another and
  frame 0's second segment is on the link before frame 1 is committed (it
  is full at cycle 1,890, frame 1's first segment at 4,786). At the change
  to the 8-row stripe a 288-sample segment of frame 0 therefore lies between
  two 2,304-sample segments. The slot of segment 771 of frame 1 is freed once
  the CDEF front has read the segment two ahead of it, and the link has
  filled it at cycle 307,534, 78 clocks after the short segment's last beat.
  The direction search of its 24 blocks at ``DIR_II`` = 58 (1,392 clocks on
  one core) and the slot start then leave the lane idle for about 1,200
  clocks (its first address 1,134 clocks after its last flit). The
  throughput count of the block specification refills a slot about 100
  clocks before the other slot's output ends, which holds only when that
  output is 2,304 clocks long. Two slots cannot hold a full segment in time
  behind a short one, and the block frees and fills its slots as the
  specification states, so the fault lies in the stimulus. H3 bounds only a
  run in which every segment is held, and the order of segments is the
  sender's choice. Since ``422a64d`` the bench writes every context first
  and commits the four frames one after another. Frame 1's first segment
  then follows frame 0's on the link, the frames stay in step, a short
  segment follows a full one only at the change to the last stripe, and all
  172 segments are held. The held check failed on the earlier order at
  ``c744fe5`` and ``248ad20``, which shows it live.
* **Piece after a crossing.** Segment 1025 of frame 0 is a piece with V
  ends, and it was held in time. Its 210 clocks are its own job changes and
  drain, so H3 applies to it (next bullet).
* **Waits of the piece.** Segment 1025 of frame 0 follows the crossing
  at edge 6 of frame 3. The output front waits 52 clocks between the
  crossing's last V line and the piece's first luma line, and 44 at each of
  the piece's two chroma changes, 140 clocks in all. The rest, about 70
  clocks, is the drain of the piece's last tile, whose row bursts leave after
  its last column line, where the crossing's last burst left 22 clocks after
  its last line. A piece after a piece shows 94 + 44 + 44 = 182 clocks, as
  the drains cancel. The 44 clocks come from the line buffer's 11 rows. The
  CDEF front stays at most 7 rows ahead of the output's row 3, and a piece's
  three trailing and three leading context lines take six of them, so when
  a job's last output line ends the CDEF front holds only the next job's
  context lines and its line 0. It then completes lines 1 to 4, and the box
  front lines -1 and 0, before the first output line can start. The
  specification's count, 0 and 22 clocks at these changes, left the line
  buffer's depth out. Since ``248ad20`` the line buffer has 12 rows
  (:doc:`datapath`, Restoration line buffer). The CDEF front then also holds
  the next job's line 1, the monitor shows waits of 39, 33 and 33 clocks for
  this piece against 53, 45 and 45, and the piece takes 183 clocks. In the
  order of ``422a64d`` a crossing is followed by a piece with an F end, so
  this case no longer occurs in the run, but the sender may choose it. The
  RTL of ``10fefd9`` (11 rows) with the bench of ``422a64d``, run in a copy
  outside the tree, passes at a lane efficiency of 0.9562 with the worst
  piece at 182 clocks and the worst crossing at 185. The twelfth row is kept
  for the order that the run no longer makes.
* **8-row last stripe** (``51e7df2`` only). Such a segment issues 288
  samples while its box front has 324 clocks of work. The output front
  waited 20 clocks for box line 1 of the V job and 34 for that of the next
  luma job, because a chroma job's box front waited for its two top boundary
  rows, whose eight or ten ``u_bnd`` reads began only once the output left
  line 2 of the job before. Since ``c744fe5`` row ``j`` = 0 loads once the
  output leaves line 1, and these segments take 58 clocks.

The copy also counted the clocks in which the output front issued nothing,
from the first W beat to the end of the run on ``c744fe5``, by the kind of
the output front's job and the first condition that held it:

.. list-table::
   :header-rows: 1

   * - output front
     - vertical jobs
     - piece jobs
   * - issuing
     - 258,004
     - 49,200
   * - no slot running
     - 1,351
     - 0
   * - job change and readiness settling
     - 1,258
     - 288
   * - context lines of a piece being stepped past
     - 183
     - 4,475
   * - CDEF rows
     - 4,247
     - 1
   * - box line not started
     - 3,643
     - 107
   * - ``line_ready`` low
     - 0
     - 0

The CDEF rows are mostly the crossings' (28 crossings, about 152 clocks
each against the 151 of the crossing count), the context steps are the
pieces' job changes above, and no clock was lost to output back-pressure.
On ``51e7df2`` the box front held the output 4,018 clocks. A copy with a
twelfth line-buffer row (``ROWS`` = 12 in ``cdlr_seq``) gave 320,697 busy
cycles (0.9581), a worst piece of 183 clocks and a worst crossing of 177,
every frame bit-exact, and the same segment not held. Only
``workload_grid`` was run on it. Mapped alone with the script of ``make
cells-datapath`` it adds 2,183 cells and 370 flops to the sequencer's
115,020 cells. ``248ad20`` gives the same figures with the row in the tree.
The box tap's offset copies have since grown with its source rows, so the
row now adds 409 flops by the RTL's count and an estimated 2,300 cells. It
has not been synthesized.

Of the passing runs, ``grid2x2_8``, ``grid_late``, ``errors_grid`` and
``latency_grid`` take 1 to 10 s and could join the bench of ``design.json``
within its time note. The others take 32 to 129 s.

Runs while multi-row grids were refused
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make bench-grid`` was run at ``8800ac1``, ``63b7ce4`` and ``ad83ceb``, on
RTL that accepted one tile row only. Every run failed in its first APB
transfers, as that revision specified:

.. list-table::
   :header-rows: 1

   * - runs
     - result
   * - all but ``errors_grid``
     - the first ``COMMIT`` of a frame with two or more tile rows gets
       PSLVERR (``PSLVERR on the write of 00000000 to 010``)
   * - ``errors_grid``
     - ``COMMIT`` of an 8256x64 frame is accepted (``no PSLVERR on the write
       of 00000003 to 010``), because that revision had no frame size limit

The control RTL of ``1c529c3`` (scoreboard, commit limits and link checks
for every grid, with multi-row grids still refused behind ``MULTI_ROW``) was
also tried, with this bench, in a copy in ``/tmp``. As it stands,
``errors_grid`` passes the frame size steps and stops at the 2x2 commit.
With ``MULTI_ROW`` set in the copy, every injection of ``errors_grid`` is
dropped and flagged as H7 asks, and ``errors_grid``, ``grid2x2_8``,
``crossing_orders`` and ``latency_grid`` stop at the first wrong byte of a
piece (``byte 100000a7f5: wrote 00, expected 67``), since the horizontal
datapath is not built there.

Runs on copies with multi-row grids set
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Once the sequencer drove ``orient`` and the 96-bit CDEF words, we ran the 13
grid runs on copies of the tree outside it, with ``MULTI_ROW`` set to 1 in
``cdlr_pkg`` and nothing else changed, after ``make model-cases``. The bench
was built as ``tests/bench/run_bench.sh`` builds it, and each run was
started from that binary with ``+verilator+error+limit`` raised, so that it
went on past the first wrong byte. A short script outside the tree gave
every wrong byte its segment, plane and restoration unit from the model.

On ``40a675d``, whose sequencer left ``orient`` undriven, the CDEF-only
piece of ``latency_grid`` already failed (``byte 1000008721: wrote 66,
expected 64``, luma row 53 column 1), because its columns went out as frame
rows. On ``2cd8fae``, ``grid3x5_8``, ``grid3x5_10``, ``grid_reverse``,
``grid_shuffle`` and ``crossing_orders`` stopped on the watchdog with both
slots running and ``lnk_ready`` low. The output front had passed the three
leading context lines of a piece whose slot started after the output had
drained the slot before, and the CDEF front waited for good. ``f4e68f7``
fixes that. Its results:

.. list-table::
   :header-rows: 1

   * - runs
     - result
   * - all 13
     - every frame completes and every byte is written once; every wrong
       byte lies in a piece, in a Wiener or self-guided unit
   * - ``latency_grid``
     - the CDEF-only piece is bit-exact, ``LATENCY`` reads 24 for all three
       types and each piece takes 510 clocks from release to its first W
       beat
   * - a CDEF-only case of the copy (2x2 at 8 bits, 3x5 at 10 bits and 8x1,
       58 segments, every unit off), run as ``grid2x2_8``
     - ``BENCH PASS``, 210,900 bytes checked
   * - ``workload_grid``
     - lane efficiency 0.9499 against 0.95 (H5); 50 segments over their
       stall bound (H3), the pieces at 197 to 231 clocks against 192, and
       one vertical segment not held before the one ahead of it ended

The first wrong byte of every run is a luma sample of a Wiener unit of a
piece (11 runs) or of a self-guided one (``grid8x8_8`` and
``grid8x8_10``), for example ``byte 120000d870: wrote 28, expected 2c`` in
``grid2x2_8`` (the 64x512 frame, row 56, column 0). A second copy also
transposed each piece's restoration window in ``cdlr_seq`` before the lane,
which stands in for the lane's ``s00`` transposition. With it every Wiener
unit of ``latency_grid``, ``grid2x2_8``, ``grid2x2_10``, ``grid3x5_8``,
``crossing_orders`` and ``workload_grid`` came out bit-exact, and the wrong
bytes lay in self-guided units of pieces only (first ``byte 120000f437:
wrote 4b, expected 4c`` in ``latency_grid``). Those wait for the box front
of a piece and the lane's pass-0 transposition. The H3 and H5 figures of
``workload_grid`` were the same in all three copies. A copy that read seven
words at the slot start, as before, gave 323,463 busy cycles against
323,465 and the same 197 clocks for the pieces, so the eighth read is not
their cause. We have not traced them further.

The grid runs took 1 to 50 s each, and 120 to 150 s for the 1920x1080
runs, with every wrong byte reported.

Band rules against the model
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Since no RTL writes a piece yet, the monitor's band rules and burst shapes
and the slave's byte owners were checked against the model itself, outside
the tree. A harness in ``/tmp`` placed ``tb_axi_slave`` and
``tb_axi_monitor`` alone, loaded each case's ``exp.hex`` and geometry, gave
the bytes their owners as the bench does, and drove every burst of the
model's ``segment_bursts`` in order. Every case passed with every burst
placed and no error:

.. list-table::
   :header-rows: 1

   * - case
     - bursts
   * - ``grid2x2_8``, ``grid2x2_10``
     - 2,828 and 2,843
   * - ``grid3x5_8``, ``grid3x5_10`` (with the 1x8 frame)
     - 12,480 and 12,512
   * - ``grid8x8_8``, ``grid8x8_10``
     - 45,479 and 46,005
   * - ``crossing_orders``, ``workload_grid``, ``latency_grid``
     - 13,158, 19,039 and 432
   * - ``workload``, ``basic10``, ``streams``
     - 2,698, 785 and 1,915

Bad inputs
^^^^^^^^^^

Each new check was seen to fail. The bad inputs were built in ``/tmp``: the
harness above with one burst of the model changed, or a copy of the tree
with one change.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - burst shape
     - ``grid3x5_10``: a 10-bit row burst without its beat that carries no
       strobes
     - fails, ``burst at 100002a7c0 with 1 beats, expected 100002a7b0 with 2
       beats for frame 0 horizontal edge 0 piece 2, plane 0 row 117``
   * - burst shape
     - ``workload``: a vertical line sent as two one-beat bursts
     - fails, ``burst at 1000003200 with 1 beats, expected 1000003200 with 2
       beats for frame 0 vertical edge 0 stripe 0``
   * - 4 KB
     - ``grid2x2_10``: a 10-bit row not split at 4 KB
     - fails, ``burst at 4000080ff0, awlen 1 crosses a 4 KB boundary``
   * - written bytes
     - ``grid2x2_8``: one more strobe on a piece's burst
     - fails, ``bytes 8000 at 100000a4f0 written twice``
   * - release
     - RTL copy whose scoreboard releases a segment on the left tile alone,
       ``grid_shuffle`` with ``+case=basic8``
     - fails, ``frame 0: segment 0 has a burst address accepted at cycle
       2419, its last tile-done event at 4363``
   * - stall excess
     - the RTL of ``51e7df2``, ``workload_grid`` with ``+case=workload``
     - fails, ``6 segments exceed the stall bound of their kind`` (68 clocks
       against 64, see above), and passes since ``c744fe5`` (58 clocks)
   * - lane efficiency
     - bench copy whose AXI slave takes 3% of the addresses, the same run
     - fails, ``lane efficiency 0.5316 below 0.95``
   * - frame size refusal
     - the RTL of ``ad83ceb``, ``errors_grid``
     - fails, ``no PSLVERR on the write of 00000003 to 010``

The same scoreboard copy passes ``basic8``, ``late_tdn``, ``streams`` and
``grid_reverse`` with ``+case=basic8``. In those runs the events
come in row order or too close together, so no segment is full and searched
while its right tile is still open. The vertical runs of CI therefore
missed a scoreboard that ignored the right tile until ``gaps`` took the
events of each frame in a random order with gaps up to 2,500 cycles (it
had row order and gaps up to 1,500). The same copy now fails ``gaps``
(``frame 0: segment 0 has a burst address accepted at cycle 4168, its last
tile-done event at ...``), and the correct RTL passes it in 2 s.

The check that a segment was held before the one ahead of it ended failed
``workload_grid`` itself while the bench committed the frames a context
apart (Grid runs with multi-row grids allowed). The
``LATENCY`` bound of 28 has not been seen to fail.

Status
------

The bench builds with Verilator 5.046 and Icarus 13. All eleven runs pass on
the RTL of ``b8aff16`` at ``LANES`` = 1 under ``signoff run --only
lock,design,bench,coverage,mutants``. The runs took 68 s together on 4 jobs,
against the 40 s aimed at. No run has been made on a netlist yet.

At ``ad83ceb``, with the burst shape and release checks in every run, ``signoff
run --only lock,design,bench`` passed all eleven runs in 88 s on 2 jobs, with
the figures of ``workload`` and ``latency`` unchanged (49,390 busy cycles, D
of 24). Coverage and mutants were not run on that commit.

The same command was run again at ``555389b``, whose RTL and top-level
bench are newer than ``b8aff16``, with two of the answers to the surviving
mutants (below) in place. Every check passed, with 3,367 of 3,367 lines and
1,012 of 1,018 branches covered, the mutant figures of the table, and the
same three survivors. It took 148 s for the bench, 187 s for coverage and
634 s for mutants on 4 jobs.

At ``28164cf``, with the re-staged lane, coverage and mutants were run again
(``--only coverage,mutants``): 3,218 of 3,220 lines and 1,026 of 1,033
branches, the two lines and one branch left being the monitor's skip above,
and 29 of 30 mutants caught (1 proved equivalent), 18 of 20 in the control
logic (3 proved equivalent), with the same three survivors. They took 172 s
and 672 s on 4 jobs. The bench's 15 runs passed on the same RTL in 68 s.

At ``12746fa``, with the box front and lane of horizontal-edge pieces,
``signoff run --only coverage,mutants`` fails both checks, because the
top-level bench cannot send a piece while ``MULTI_ROW`` is 0:

* Branches: 1,156 of 1,285 (89.96%, bar 90%). About 18 of the 129 branches
  left are the piece arms added with this work in ``cdlr_seq_box``,
  ``cdlr_seq`` and ``cdlr_lane`` (``uncovered.txt`` of the run). Lines
  passed. It took 264 s on 3 jobs.
* Mutants: 25 of 30 caught (83.3%, bar 85%), one proved equivalent and one
  set aside, in 1,195 s on 3 jobs. The draw is new, since the design
  changed. Survivors 0 (``entry == edge_entry + 1`` inverted in the box
  front's ``next_column``) and 7 (one bit of the lane's transposed window
  inverted) lie in piece-only logic. Copies of the RTL with each of them,
  built outside the tree, fail the piece case of ``make unit-front``
  (731 and 1,039 of 5,076 lines, ``FAILLINE frame 0 plane 1 row 25 col 33
  wrong 2`` and ``FAILLINE frame 0 plane 2 row 25 col 0 wrong 3``).
  Survivor 16 is the ``word_latency[18]`` mutant answered below. Survivors
  18 (``cdlr_seq_geom``, ``first_out``) and 21 (``cdlr_seq_stripe``, the
  ``D1`` term) also lie in piece-only logic of earlier work, and no copy
  with them was run here.

The same mutant check on an export of ``fa4811e``, the commit before this
work, passes with 27 of 30 caught (90%) and the survivors 16, 18 and 19
(the ``word_latency[18]``, ``cdlr_seq_stripe`` and ``cdlr_seq_geom``
mutants), so the two new survivors take the check below its bar. Both
checks need the pieces at the ports, which waits for the control units'
horizontal-edge work.

.. list-table:: Coverage and mutants, all runs together, at ``b8aff16``
   :header-rows: 1

   * - figure
     - result
     - bar
   * - lines
     - 3,302 of 3,302 (100%)
     - 90%
   * - branches
     - 985 of 990 (99.5%)
     - 90%
   * - mutants, all modules
     - 29 of 30 caught, 1 more proved equivalent
     - 85%
   * - mutants, control logic
     - 18 of 20 caught, 3 more proved equivalent
     - 70%

Three of the branches left are the else arms of ``cdlr_apb_regs`` (the
context write) and ``cdlr_cdc`` (the commit buffer and the context bank).
Each block runs on a clock gated by its own condition, so the else arm is
reached only when ``scan_en`` holds the gate open. The other two are the
10-bit arms of the Wiener filter's intermediate clip (``-8192`` and
``24575``), which no window of the bench reaches. The unit vectors do not
move the 8-bit bounds by one either (see the lane notes).

The draw leaves three survivors, and no top-level run can catch any of
them. The first needs a latency that the lanes never give, and the other two
are equivalent at the block's ports. Each is answered by a check in ``make
unit`` instead. The draw counts only the top-level bench, so it still lists
all three.

At ``fa4811e``, with the control units and the datapath front of horizontal
edges and crossings merged, the draw (``--only coverage,mutants``, 966 s on
4 jobs) caught 27 of 30 and 18 of 20 in control logic and left five
survivors: the three below and two in logic that only horizontal and
crossing jobs reach, which no top-level run drives while ``COMMIT`` refuses
multi-row grids. Both fail ``make unit-front`` in copies of the RTL built
under ``/tmp``: bit 1 of side sample 1 inverted in ``cdlr_seq_stripe``
(``FAIL cdlr_seq_stripe 240 of 920 windows wrong``), and bit 3 of
``first_out`` inverted in ``cdlr_seq_geom`` (``FAIL cdlr_seq_geom 19752 of
30171 vectors wrong``). They stay in the draw's list until the grid runs
join the bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no top-level run catches it
     - answer
   * - ``cdlr_cdc``, bit 18 of the status word's latency
       (``word_latency[18]``) stuck at 0
     - Bit 18 is bit 2 of the self-guided ``LATENCY`` field, and ``D`` is 16
       (10000 in binary) for every unit type, so bits 0 to 3 of every field
       read 0 at the top level. The monitor skips the outputs of windows
       tagged before the last ``LATENCY_ARM``, so the field reads only 0 or
       16.
     - ``tb_ctrl`` (``make unit-control``) drives the crossing's latency
       input itself. It now also reads ``LATENCY`` with every monitor bit
       inverted (``0xFCFDFE``, valid bits 000), so each of the 24 bits is
       read at 0 and at 1, and the mutant fails the bench.
   * - ``cdlr_seq``, reset value of ``prm_word_valid`` inverted
     - One stray word is loaded into the parameter registers after each
       reset. It lands in a slot that is idle or has not yet loaded that
       word, and every slot loads all seven of its words before it runs.
     - ``make unit-proof-param`` proves that every parameter of a running
       slot is the same in the RTL and in the mutant (see Mutant proofs).
   * - ``cdlr_axi_wr``, the drain term of ``beat_ready`` stuck at 1
     - The reset control sets the drain request and the core reset from the
       same state, so the output unit is in reset in every cycle of a drain
       and clears a beat taken then on the same edge.
     - ``make unit-proof-drain`` proves every register and port of the reset
       control, the output unit and the AXI master the same in the RTL and
       in the mutant (see Mutant proofs).

At ``bc255fb`` a fourth mutant survived: one carry bit of the box front's
``a * n`` row (``s04_scaled``, unit 1, pass 0) stuck at 0, which moves p by
32. The ``errors`` run then gained a frame whose pass-0 boxes all sit at
p = 3,744, the largest p that still gives z = 0 for set 0, so an error of
+32 moves A from 1 to 128. A copy of the RTL with that bit forced to 0
fails the run (``AXI slave: byte 1300006157: wrote 84, expected 83``), and
the draw at ``b8aff16`` catches the mutant.

At ``11f4d23`` mutant 90 survives: ``mark_take[1]`` inverted in the
scoreboard's term ``mark_take[s] && mark_tile_hot[t]`` for tile 37 only, so
stream 1 sets the done bit of tile (4, 5) in every cycle in which the marking
stage holds that tile and takes no event of stream 1. No top-level run gives
stream 1 a grid of five tile rows and six columns, and a done bit outside the
committed grid is read by neither the release, the completion nor the event
check. The draw's own mutated design with ``+signoff_mutant=90`` passes
``grid_late``, ``grid2x2_8``, ``errors_grid`` and ``latency_grid``. The
answer is in ``tb_ctrl``, where all four streams run an 8x8 grid and each in
turn sees the tile-done data walk through every value with valid low and
then all 64 events of the other three streams before its own. Its map must
stay empty, its own events must raise no error, and its segments at tile
(4, 5) must wait for that tile. A copy of the RTL with the term inverted
fails ``make unit-control`` (``ERROR scoreboard: stream 1: done map
0000002000000000 after the other streams' events``, then ``released 01
after its own event for tile 36, expected 00``), while the bench as it was
before passes on the same copy. The draw still lists the mutant, because it
counts only the top-level bench.

Each check added with the runs above, and each answer to a surviving
mutant, was seen to fail on a bad input. The bad inputs were built outside
the tree, and the two proofs build theirs under ``build/proof`` in every run:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - frame completion, at the poll
     - RTL copy whose scoreboard completes a frame without waiting for its responses, ``axi_bp``
     - fails at the first frame, ``DONE[0]`` with 8 bursts awaiting their response
   * - frame completion, dated by ``irq``
     - the same RTL copy, ``basic8`` with 40 more cycles of response latency on the frame's last burst
     - fails, ``DONE[0]`` from cycle 16,573 and the last response at 16,578
   * - link flow
     - mutant of ``cdlr_link_rx`` that finds a free slot only when slot 1 is free
     - ``workload``, ``basic8``, ``streams``, ``late_tdn``, ``axi_bp`` and ``gaps`` fail
   * - ``LATENCY`` armed in mid-traffic
     - mutant with the Wiener tag stuck at 1 from lane stage 9
     - ``basic8`` and ``basic10`` fail, Wiener 1 against 16
   * - ``LATENCY`` re-armed in mid-traffic
     - RTL copy whose monitor takes its figure from a window tagged before the last arm
     - ``basic8`` fails with Wiener 5 and self-guided 3, ``basic10`` with self-guided 5
   * - unaligned APB addresses
     - RTL copy that drops ``apb_paddr[1:0]``
     - ``errors`` fails, ``0x002`` reads the ID
   * - expected line outside every output band
     - ``errors`` case with one expected line moved 64 bytes
     - fails at load
   * - ``LATENCY`` with every monitor bit inverted, ``tb_ctrl``
     - copy of ``cdlr_cdc.sv`` in ``/tmp`` with ``word_latency[18]`` forced to
       0, built with the bench as ``control.mk`` builds it
     - fails, ``ERROR LATENCY shows the inverted monitor, 00f8fdfe``; the
       bench as it was before passes on the same copy
   * - ``rst_transpose``
     - copy of ``cdlr_out.sv`` in ``/var/cache`` whose reset leaves
       ``drain_active`` as it was, built as ``tests/bench/run_bench.sh``
       builds the bench
     - fails, the RTL's assertion ``a_row_overrun``; with that assertion
       also taken out of the copy, the bench's watchdog (no port transfer for
       20,000 cycles, ``lnk_ready`` 0 with 1,978 of 3,078 flits taken);
       ``rst_core`` passes on both copies
   * - ``make unit-proof-drain``
     - the same proof with the drain request taken from a free input
       (``FREE_DRAIN``) instead of the reset control
     - fails, ``ERROR: Found 7 unproven $equiv cells in 'equiv_status
       -assert'`` (``issue_accept``, ``issue_open``, ``beat_index``,
       ``beats_sent``)
   * - ``make unit-proof-param``
     - the same harness with idle slots compared too (task ``idle``)
     - fails, ``DONE (FAIL, rc=2)``, with the stray word in
       ``prm_cdef_blocks`` of slot 1 at step 7

The reference model's checks for horizontal pieces and crossings were seen
to fail in the same way. Each bad input is a copy of ``model/`` and
``tests/model/`` from ``842013e`` in ``/tmp`` with one line changed by
``sed``, run with ``pytest -x`` on the test named:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - segment model against the whole frame, ``grid2x2_8``
     - side 0 takes ``D3`` instead of ``D2`` at line-buffer column 6
     - fails, ``AssertionError: ('horizontal', 0, 1, 0)``
   * - the same, ``grid2x2_10``
     - far words of the crossing one column to the left on the right side
     - fails, ``AssertionError: ('crossing', 0, 1, 2)``
   * - the same, ``grid2x2_8``
     - pass 0 of a piece combined with the inverted row parity
     - fails, ``AssertionError: ('horizontal', 0, 1, 0)``
   * - the same, ``grid2x2_8``
     - side samples of a line beyond a frame edge taken from the nearest band line, not the clamped one
     - fails, ``AssertionError: ('horizontal', 0, 0, 0)``
   * - word counts and addresses
     - wing words one address higher
     - fails, ``assert 536 == 535`` (two words at one address)
   * - piece and grid tables
     - a V end at the left with ``c0`` one column later
     - fails, ``assert (53, 55, 7) == (53, 56, 7)``
   * - AXI bursts, ``grid2x2_10``
     - no burst split at 4 KB
     - fails on a burst of 4 beats across a 4 KB boundary
   * - two sides differ (R2), ``grid2x2_8``
     - alternate unit types by row only
     - fails, ``assert (0 & 3) != (0 & 3)``
   * - sender contract
     - a segment sent once two of its tiles are done
     - fails, ``segment crossing 0/1 sent before tiles [(1, 0), (1, 1)]``
   * - crossing release in 24 orders
     - release on the first two of the four tiles
     - fails, released at arrival 2 instead of 4
   * - two-chain tie rule
     - chain a replaces its best on every tie
     - fails, ``assert 7 == 0`` on costs ``[3, 1, 1, 3, 1, 3, ...]``
   * - transposed tie order needed
     - the model's pieces scanned in the plain order
     - fails, ``assert (3 == 4)``: one of four pieces wrong

The scoreboard's release rule for horizontal and crossing segments is
checked by assertions of ``tb_ctrl`` in every cycle, against tiles worked
out from pixel rows and columns. No formal property covers it yet. The
top-level bench cannot reach the output transposer while ``MULTI_ROW`` is
0, so mutants drawn in it can only be caught by the unit testbenches until
the sequencer runs horizontal jobs.

The unit-level checks of the control and output units for horizontal
edges and crossings (control notes, section Unit tests) were seen to fail
in the same way. Each bad input is a copy of one RTL file in ``/tmp`` with
one line changed by ``sed``, built with the testbench and the file list of
``control.mk`` and run with the vectors of ``control-vectors``; the first
error line is quoted.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - release rule in every cycle, ``tb_ctrl``
     - scoreboard releases without the done bit of tile ``(rb, cb)``
     - fails, ``ERROR slot 0 released before it is full and its tiles
       '{'h3, 'h4, 'hb, 'hc} are done``
   * - segment target, ``tb_ctrl``
     - target without the ``(R-1)*W/64`` term
     - fails, ``ERROR scoreboard: grid 2x1: target 0, expected 1``
   * - frame size refusal, ``tb_ctrl``
     - height limit 8192 instead of 8184
     - fails, ``ERROR commit of a frame 8192 high is refused``
   * - multi-row commit where allowed, ``tb_ctrl``
     - ``MULTI_ROW_GRIDS`` ignored
     - fails, ``ERROR commit of an 8x8 grid is accepted where rows are
       allowed``
   * - segment table check, ``tb_ingress``
     - a piece compared with the stripe count (3) instead of ``W/64`` (4)
     - fails, ``ERROR segment 5 not full in slot 1 with its identity``
   * - parameter words in ``addr[3:0]``, ``tb_ingress``
     - parameter address ``{slot, addr[6:0]}``
     - fails, ``ERROR memory 6 word 7 read 0..0, expected
       0..0123456789abcdef0``
   * - ``u_prm`` order, ``tb_ingress``
     - the link's write wins over the transposer
     - fails, ``ERROR u_prm grant to the transposer``
   * - address ranges of each kind, ``tb_ingress``
     - U and V words stored at ``addr`` without the slot bit
     - fails, first on the older read-back check, and 248 times with
       ``ERROR write of memory 2 at 0 outside the range of a kind 1 segment
       in slot 1``
   * - block fields of word 7, ``tb_param``
     - bits 95:64 from ``word[63:32]``
     - fails, ``ERROR slot 0: 96 block bits from words 0 and 7``
   * - model bursts, ``tb_out_axi``
     - the piece's last luma line at a V end taken as ``X-11``
     - fails, ``FAIL tb_out_axi time-out``: the last luma group of piece 1
       never ends, so the line store stays full
   * - the same
     - the row pointer of the transposer moves on without the port
     - fails, ``ERROR burst at 1000011c60 not expected``
   * - the same
     - the next tile's row words written before the drain has read them
     - fails, ``ERROR burst at 70000d01e0 not expected``
   * - transposer words of ``u_prm``, ``tb_out_axi``
     - second base at 152
     - fails, ``ERROR transposer access of u_prm word 232``
   * - lanes never wait for a line, ``tb_out_axi``
     - the unchanged RTL paced with ``+lane_delay=28``
     - fails, ``ERROR lanes waited 110 clocks for a line at D = 28``; it
       passes at 25 (the default), 26 and 27

Mutant proofs
-------------

Both proofs patch their mutant into a copy of the RTL under ``build/proof``
with ``sed`` at run time, and fail when the patch does not apply. Each also
runs a second case that must fail, which shows that the proof rests on the
condition named below. A missing tool, a time-out, an undecided proof, or a
second case that passes fails the target. The two targets are included in
``make unit`` from ``tests/formal/formal.mk``.

``make unit-proof-drain`` reads ``cdlr_rst_ctrl``, ``cdlr_out`` and
``cdlr_axi_wr``, wired as in ``cdlr`` by ``tests/formal/drain_top.sv``, once
with the RTL and once with the mutant. Yosys then proves register
correspondence (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq
2``, ``equiv_status -assert``). Only ``beat_ready`` and the output unit's
``take_beat`` and ``beats_after`` are left out of the match, and all 10,398
equivalences are proven (8,662 before the output transposer). The
transposer's ``u_prm`` grant and read data come from free inputs. They cover every named signal, register and output
port of the three units apart from those three. Register correspondence
needs a single clock, so ``tests/formal/icg_open.sv`` holds each clock gate
open and keeps its enable in the comparison. A gated register loads its next
state only while that enable is high, and both are proven equal, so the
result holds with the gates in place. The second case drives the drain
request from a free input. The target took 36 s before the transposer, and
about 100 s with it on a loaded machine, with both cases run at once, so
each case now has 300 s before it counts as failed.

``make unit-proof-param`` runs ``tests/formal/param.sby`` (SymbiYosys with
yices, ``multiclock on``, the behavioural clock-gate model of ``sim/``).
``tests/formal/param_top.sv`` places ``cdlr_seq`` and its mutant side by
side on the same inputs, in functional mode (``scan_en`` at 0), from a zero
start of every register. The script cuts the fronts' completion flags
(``reads_cdef``, ``reads_bnd``, ``out_done``) free, equal in both copies, so
a slot may end at any time, and it replaces the lanes and the fronts by free
black boxes. The asserted signal says that every parameter of a slot in
``SLOT_RUN`` is the same in both copies: ``prm_cdef_str``, ``prm_damping``,
``prm_bd10``, ``prm_cdef_blocks`` and the six unit sets. Lemmas make it
inductive:

* the slot control, the load registers and the frame parameters agree in
  both copies,
* a slot is in ``SLOT_LOAD`` exactly while it loads, and word k of a load is
  valid in the sequencer at ``load_step`` k + 1 and in the parameter
  registers at k + 2,
* the copies' ``prm_word_valid`` and ``word_valid_q`` differ only while no
  slot runs and no word of a load is due,
* a parameter differs only in an idle slot, or in the loading slot before
  its word arrives. Bits 95:64 of ``prm_cdef_blocks`` come from word 7,
  which arrives in the clock the slot starts to run, so a stray word 7 may
  leave them apart for the whole load.

k-induction at depth 4 proves it. The second task (``idle``) also compares
idle slots, and its bounded check must find the stray word. The target takes
23 s, with both tasks run at once.

What the proofs leave open:

* The parameter proof ends at the parameter registers. That the fronts and
  lanes use only a running slot's parameters rests on reading the RTL. The
  sequencer's assertions ``a_band_owner`` and ``a_intr_owner`` support it,
  since they check in the datapath harness (built with ``--assert``) that the
  CDEF front reads memory only for a running slot. No proof covers this
  step, so the mutant is shown harmless at the block's ports only with it.
* Both proofs compare copies that start in the same state: any shared state
  for the drain proof, all zeros for the parameter proof.
* The drain proof holds the clock gates open and relies on the argument
  above for the gated case. The parameter proof models the gates.
* The latency answer is a unit test. The top-level bench still cannot see
  bit 18, because the lanes give 24 in every field.

Front units for horizontal edges and crossings
----------------------------------------------

Horizontal-edge and crossing segments cannot reach the datapath through the
ports yet, so the parts of the front that are built for them are tested at
unit level in ``make unit``. The vectors are written at run time from the
specification's tables and the reference model.

* ``make unit-arith`` runs the direction core on 4,000 blocks. The first
  2,000 are the frame blocks as before. The other 2,000 are transposed, as a
  horizontal segment presents them, and half of them are built to tie:
  blocks symmetric about the diagonal, grids of lines and line patterns. The
  expected direction is ``(8-d) mod 8`` of the frame block's ``d``, with its
  variance. On 345 of them the frame tie order gives another direction.
* ``make unit-arith`` runs the box leaf on its 2,000 vectors with a 5x5
  window for each unit, cut from the vector's 5x7 window at the unit's
  centre, at three units, two units and two units with the shared pass.
* ``tests/unit/tb_cdlr_dir_tie.sv`` forces the cost compare of the core with
  every one of the 255 sets of directions that can share the largest cost,
  in both orientations, and checks the direction and variance (510
  patterns). Forcing the compare makes Verilator report those registers as
  flopped both ways, so this bench alone is built without that warning.
* ``make unit-front`` checks ``cdlr_seq_geom`` on every segment and plane of
  66 frames (the 2x2, 3x5 and 8x8 grids, a 512x256 grid with tile columns
  every 64, an 8192x8184 frame, a 64x128 frame and 60 random grids), 30,171
  vectors. It also runs ``cdlr_dir_search`` on the luma band images of every
  segment of two frames (512x256 and 256x256, two tile rows, piece ends of
  every type, a crossing on each vertical edge) at 8 and 10 bits: 74
  segments and 1,104 blocks, against the reference model's direction of each
  frame block, mapped for the transposed search of a piece.
* The same target runs ``cdlr_seq_cdef`` with the lanes' CDEF filters on the
  three jobs of every segment of the same two frames, 74 segments and 8,052
  CDEF lines, with memory images laid out as the interface gives them. The
  bench keeps every line-buffer write by its stream index and checks each
  line, once the front counts it complete, against the reference model's
  CDEF output of the whole frame: all 28 (chroma 20) samples, interior and
  context words included, and the side samples ``D0`` to ``D3`` of a piece's
  line (204,736 samples). It also fails on a sample written twice and on a
  window count that differs from the results.
* ``make unit-front`` also runs the datapath testbench on every segment of
  two frames (512x256 and 256x256, tile columns at 128, 192 and 320 or 64
  and 192, tile rows at 0 and 128), 8-bit and 10-bit, in the sender's order:
  40 vertical segments, 10 crossings and 24 pieces of every end type, 7,692
  lines. Every restoration unit is off, so each output sample is the CDEF
  output of its position, which the reference model gives for the frame.
  The case runs as the cases of ``make unit-datapath`` do, once with the
  output always ready and once with ``line_ready`` high 60% of the time and
  release delayed by 300 clocks, and a copy with one expected sample
  changed must fail. A third run releases every slot 5,000 clocks after it
  is loaded, so that a slot mostly starts after the output front has
  drained the slot before. On the commit before the shift-only steps waited
  for the CDEF front, that run stopped with ``FAIL: frame 0 timed out with
  1232 of its lines``, the first piece with an S or V left end that started
  on an idle output front. Blocks 16 to 23 of pieces and crossings take their
  CDEF word from word 7. In a copy outside the tree whose sequencer fed the
  CDEF front zero in bits 95:64, as before the 96-bit parameters were
  wired, 181 of the 7,692 lines failed in each run, the first with
  ``FAILLINE frame 0 plane 1 row 64 col 57 wrong 1``.
* The same target runs the vertical segments of two frames with tile rows
  (512x256 with rows at 0 and 128, and 256x320 with rows at 0, 128 and 192,
  whose two crossing stripes are neighbours), 8-bit and 10-bit, with the
  reference model's mixed restoration units: 54 segments, 14 of them
  crossings, 5,632 lines, in both runs. The words are the model's words of a
  vertical segment with the wing and far words of a crossing, and without
  the interior words of its crossing rows, which the testbench then fills
  with random data, and CDEF word 7 of each crossing. The same copy failed
  410 of the 5,632 lines in each run, the first with ``FAILLINE frame 0
  plane 0 row 120 col 117 wrong 2``.
* The same target runs every segment of six frames with tile rows, in the
  sender's order: 256x192 (tile columns at 0 and 128, rows at 0 and 64),
  320x256 (columns at 0, 64 and 192, rows at 0 and 128) and 64x192 (one
  tile column, rows at 0 and 64, so its pieces are F F), each at 8 and 10
  bits with 64-sample luma units and 32-sample chroma units. The units are
  mixed and self-guided (8 and 10 bits) in the 256x192 frames, Wiener and
  mixed in the 320x256 frames, and self-guided and Wiener in the 64x192
  frames. That gives 22 vertical segments, 6 crossings and 20 pieces of every end type,
  5,076 lines, in both runs, and a copy with the last expected line (an F F
  piece) changed must fail. Of the pieces' 40,824 output samples, 17,860
  come from Wiener units and 13,573 from self-guided units, 9,387 of those
  with a pass-0 radius, so the pass-0 pairs, their read and the row parity
  are exercised. The generator prints these counts. Pieces change with
  vertical jobs in both directions, so the pass-0 pair count and the
  boundary rows meet both kinds of job change.
* ``cdlr_seq_stripe`` gets 880 windows of pieces, 40 at each output
  position 0 to 21, 8-bit and 10-bit, and 40 windows of vertical jobs, which
  must pass unchanged. The expected window follows ``get_source_sample`` on
  the frame rows of each window column: CDEF rows inside the output's
  stripe, and the two deblocked rows beyond the boundary, clamped.
* ``make unit-front`` first parses ``cdlr_dir_search`` and ``cdlr_seq``
  with their units as the synthesis script does (``read_slang
  --keep-hierarchy --ignore-assertions``). Slang refuses a name used before
  its declaration, which Verilator accepts. The search of the commit that
  first built it (``73e81e9``, and ``8707b67`` after it) declared
  ``two_reads`` after its first use, and both commits passed ``make unit``
  and the top-level bench. Synthesis was not run at those commits.

Each of these checks was seen to fail on a bad input, built outside the
tree:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - slang parse of the front
     - ``cdlr_dir_search`` of ``8707b67``
     - ``error: identifier 'two_reads' used before its declaration``
   * - direction core vectors
     - the core of the commit before, with an orientation input that it does
       not use
     - ``FAIL cdlr_dir_core 345 of 4000 blocks wrong``
   * - tie order
     - the same core
     - ``MISMATCH pattern 00000110 transposed 1: got dir 1 var 1/2, expected
       dir 2 var 1/1``, and further patterns
   * - segment geometry
     - the geometry with the first CDEF line of a superblock end at 2 before
       the piece instead of 3
     - ``FAIL cdlr_seq_geom 16275 of 30171 vectors wrong``
   * - direction search, crossing blocks
     - the search with the right wing block taking wing samples 5 to 10
       instead of 6 to 11
     - ``MISMATCH case 7 (orient 0 edge 1 index 2, 8 bit) block 21: got be,
       expected 02``
   * - direction search, transposed blocks
     - the search with the core of the commit before
     - ``MISMATCH case 15 (orient 1 edge 0 index 0, 8 bit) block 14: got 02,
       expected 06``
   * - CDEF front, crossing rows
     - the front with its staging row taken as full after the second band
       word of a crossing row, before the wing word (a fault of its first
       draft)
     - ``FAIL cdlr_seq_cdef 14445 of 204736 samples wrong``
   * - CDEF front, block map of a piece
     - the front without the fetch base in the block map
     - ``MISMATCH case 16 plane 0 line 3 column 15: got 255 (written 1),
       expected 252``, 1,278 samples wrong
   * - stripe substitution
     - the substitution taking ``D1`` at column 4 of side 1 instead of
       column 5
     - ``FAIL cdlr_seq_stripe 120 of 920 windows wrong``
   * - CDEF front, job fields
     - the front of ``1781303``, with the bench giving a job's fields in the
       clock in which it becomes valid, as the sequencer does (a fault found
       by the segment case, whose pieces with a leading context lost their
       fetch base)
     - ``FAIL cdlr_seq_cdef 16313 of 204736 samples wrong``
   * - crossings with restoration
     - a copy of the RTL whose geometry gives no crossing rows
     - 513 of 5,632 lines fail, ``FAIL: line plane 0 row 120 col 117, 6
       samples differ``
   * - segments through the datapath
     - the sequencer before the pass-0 line count took odd line counts
     - ``FAIL: frame 0 timed out with 206 of its lines``, the box front
       waiting for a pass-0 array that the output front never freed
   * - CDEF front, side samples
     - the front writing ``D0`` to ``D3`` from window row 1 instead of 2
     - ``MISMATCH case 15 plane 0 line 0 side 0: got 0 (written 1), expected
       74``, 8,515 samples wrong
   * - pieces with restoration units
     - the first draft of the box front and lane for pieces, whose output
       front passed a piece's leading context lines without waiting for box
       lines -1 and 0
     - 24 of 5,076 lines fail, ``FAILLINE frame 0 plane 1 row 25 col 32
       wrong 2``, the first two lines of pieces with an S or V left end
   * - ``a_tap_reach``
     - the same output front, with the check added
     - ``Assertion failed in tb_datapath.u_seq.u_box_front.unnamedblk14.a_tap_reach``
   * - pieces, row parity (design review, H-R4)
     - the sequencer giving a piece's row parity as ``o[0]``
     - 670 of 5,076 lines fail, ``FAILLINE frame 0 plane 1 row 25 col 2
       wrong 2``
   * - pieces, window transposition
     - the lane loading a piece's window untransposed
     - 1,090 of 5,076 lines fail, ``FAILLINE frame 0 plane 2 row 25 col 0
       wrong 2``
   * - pieces, pass-0 transposition
     - the lane loading pass 0 of a piece untransposed
     - 618 of 5,076 lines fail, ``FAILLINE frame 0 plane 1 row 25 col 2
       wrong 1``
   * - pieces, box windows by side
     - the box front passing every unit's window unsubstituted
     - 337 of 5,076 lines fail, ``FAILLINE frame 0 plane 0 row 53 col 78
       wrong 1``
   * - ``a_pairs_lanes``
     - the piece case on a copy of the RTL with ``LANES`` = 2
     - ``Assertion failed in tb_datapath.u_seq.u_box_front.a_pairs_lanes``
   * - box unit bench with a window for each unit
     - the box leaf summing the 3x3 box over columns 0 to 2 of a unit's
       window instead of 1 to 3
     - ``FAIL cdlr_sgr_box 5021 of 20972 results wrong``

Scan shift simulation
---------------------

``make check-scan`` runs ``scripts/scan_shift.py`` on the database written by
the clock tree stage (``build/cdlr/cts/4_3_cts.odb``), which orders the
stitched chains again by tap and clock gate, or on any database
or gate-level netlist given as ``SCAN_NETLIST``, such as
``build/cdlr/final/cdlr.v``. OpenROAD writes a database out as Verilog first.

The script traces every chain before it simulates. From ``scan_in[N]`` it
follows buffers and inverters to an SI pin, then from that flop's QN to the
next SI pin, until it reaches ``scan_out[N]``. SDFHx1 has only QN, so every
flop inverts, and an inverter on the way inverts once more. A flop that takes
a chain's bit beside a chain member and passes it to no SI pin is a register
clone. Clones are counted but not observed. The trace fails on:

* ``scan_in`` or ``scan_out`` with other than 16 bits,
* a net with two drivers,
* a chain that stops, forks, meets itself or ends at another chain's
  ``scan_out``,
* a scan flop on no chain, or a flop or latch without scan,
* a chain with a flop on the wrong clock. Chains 0 to 13 must shift on
  ``clk`` and chains 14 and 15 on ``pclk``, as both SDC files time their
  ports.

Verilator then simulates the netlist with the cell models that Yosys writes
from the kit's LVT and SLVT Liberty at SS, the clock-gate and macro models
of ``sim/``, and ``tests/scan/tb_scan_shift.sv``. The bench clocks ``clk``
and ``pclk`` at 10 ns, holds ``scan_en`` at 1 and both resets inactive, and
leaves the functional inputs open. At each falling edge it records
``scan_out`` and then applies the next pseudo-random bit to every
``scan_in``. The run lasts twice the longest chain plus 64 cycles, so every
chain is filled with the pattern and then emptied. The bit applied at
falling edge k must appear at ``scan_out[N]`` at falling edge k + L, where L
is the length of chain N, inverted once for each inverting stage.

Only the shift cone is simulated. A flop whose SE is reached from
``scan_en`` through buffers takes SI while ``scan_en`` is 1, and a clock
gate whose SE is reached that way is open. The script therefore ties off
their D and ENA pins and leaves out the logic that reaches nothing else. A
flop or gate whose SE comes from anywhere else keeps its whole cone. We cut
the netlist because the whole of it did not fit the time. After 10
minutes Verilator had compiled 3 of the 166 C++ files of the whole netlist,
and Icarus ran for 8 minutes without reaching half of the shift cycles.

The simulation has zero delay and two states. It checks the order,
inversions and clocking of the chains but not shift timing, which sign-off
times in the shift mode. A missing tool or file, a netlist line that cannot
be read, a build error, a time-out and any mismatch fail the check.

.. list-table:: Scan shift runs
   :header-rows: 1

   * - database
     - chains 0 to 13 (clk)
     - chains 14 and 15 (pclk)
     - instances simulated
     - time
   * - stitch stage on a trial placement without timing repair
     - 1,890 or 1,891 flops
     - 1,031 and 1,032 flops
     - 28,570 of 232,094
     - 119 s
   * - the same database after a trial clock tree
     - 1,890 or 1,891 flops
     - 1,031 and 1,032 flops
     - 31,687 of 237,487
     - 142 s

Both runs pass on all 16 chains, with 28,527 flops in all. No run has been
made yet on the databases of ``make cts`` or ``make final``.

The check was seen to fail on these bad inputs, built outside the tree from
a small netlist of the APB registers, the crossing and the reset control
with 3,884 flops in 16 chains:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - SE of one flop in chain 5 tied low
     - chain 5 fails from cycle 128, 1,049 of 2,081 bits wrong
   * - SE of the APB clock gate tied low
     - chains 14 and 15 fail, 567 and 589 bits wrong
   * - SI of flop 101 in chain 7 left open
     - trace fails, chain 7 stops at flop 100 and 26 flops are on no chain
   * - chain 15 not stitched
     - trace fails, ``scan_in[15]`` reaches no scan input
   * - chains 0 and 14 swapped between the domains
     - trace fails, chain 0 on ``pclk`` and chain 14 on ``clk``
   * - ``scan_in`` and ``scan_out`` declared with 15 bits
     - fails, 16 chains expected
   * - the full netlist with each ``scan_out`` driven twice
     - fails, 16 nets with more than one driver
   * - a Verilator build limit of 5 s
     - fails on the time-out

At full size, a test stitch of ``2_3_pdn.odb`` with SE of one flop in chain 5
tied low failed with 1,009 of 1,957 bits wrong in that chain, in 181 s.

Hand-off view check
-------------------

``make check-views`` runs ``scripts/check_views.py`` on the hand-off folder
and the final DEF, as the Hand-off views section of :doc:`flow` describes.
It reads the abstract, the DEF's outline and pins, the two netlists' port
declarations and each Liberty view with parsers of its own, and a line or
statement that they cannot read, a missing file or a short file fails it.

On P10b's final database, with the views written by ``make handoff``, all
17 items pass: 533 pins in the abstract and the DEF agree in name,
direction, use, layer and rectangle, the outline is 333.504 x 208.440 um in
both, and the 36 ports of the netlist agree with each of the three Liberty
views in name, direction and range. Read back by hand in OpenROAD
(``read_lef`` after the technology LEF, ``read_liberty`` of each view), the
abstract gave one cell of 533 pins and eight obstructions and each view one
cell, without a warning.

The check was seen to fail on these bad inputs, built under ``/tmp`` from
the hand-off folder of P10b. Each was run as ``make check-views`` runs it,
with the one file replaced:

.. list-table::
   :header-rows: 1

   * - bad input
     - failing line
   * - abstract with ``lnk_data[17]`` removed
     - ``FAIL lef/pins: 532 in the LEF, 533 in the DEF; not in the LEF: lnk_data[17]``
   * - abstract with ``tdn_valid`` moved two tracks east
     - ``FAIL lef/shapes: differ in layer or rectangle (DEF units): tdn_valid (LEF M5 (161856, 0, 161880, 84); DEF M5 (161664, 0, 161688, 84))``
   * - SS view with the ``irq`` pin removed
     - ``FAIL liberty/irq_missing.lib: not in the Liberty: irq``
   * - SS view with ``apb_paddr`` declared 11 bits wide
     - ``FAIL liberty/paddr_11.lib: range differs: apb_paddr ((10, 0) against (11, 0))``
   * - abstract with a ``PROPERTY`` line
     - ``FAIL cannot read /tmp/hx/bad/property.lef:7: PROPERTY LEF58_CLASS "CLASS BLOCK BLACKBOX ;" ;``
   * - DEF cut off before its pins
     - ``FAIL cannot read /tmp/hx/bad/cut.def: no complete PINS section``

Each run ended with ``FAIL check_views`` and exit status 1. The abstract and
SS view that ``make views`` wrote for P10b before the hand-off stage
existed fail it too, on real faults: ``FAIL lef/obstructions`` (the
obstructions stop 0.571 um short of the north edge), ``FAIL
lef/supply_access: obstructed supply pins: VDD on M9, VSS on M9``, and
``FAIL liberty/cdlr_ss.lib: not in the netlist: VDD, VSS``, since that view
listed the supply pins as signal inputs.

The check compares names, directions, ranges and pin geometry. It does not
compare timing values between the views or against sign-off, and it does
not read the GDS, the SPEF or the SDC files.

Register cloning check
----------------------

``make check-cloning`` runs the clone stage on the stitched database and
then ``scripts/check_cloning.py`` on its ``cloning.rpt``. The rules are in
the implementation flow notes (Register cloning). In run C3 the check passes
at placement with 9 registers cloned into 27 clones. It was seen to fail on
these bad inputs, each written outside the tree:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - C3's stitched database before cloning, reported as it stands
       (``CLONE_REPORT_ONLY=1 REPORT_DIR=<folder> IN_DB=build/cdlr/cts/4_1_scan.odb
       OUT_DB=none openroad -exit -no_init flow/clone.tcl``, then the script
       on that report)
     - ``FAIL cloning: 4 steering registers or clones start one of the 100
       worst SS paths: u_seq.u_box_front.line_end_reg (box_front, fanout 59,
       20 paths), u_seq.front_plane[1]_reg (slot_select, fanout 58, 15
       paths), ...``
   * - C3's first cloning, with every clone at drive strength 1
     - ``FAIL cloning: 3 steering registers or clones start one of the 100
       worst SS paths: u_seq.u_box_front.line_moved_reg_clone1 (box_front,
       fanout 20, 13 paths), u_seq.front_plane[0]_reg_clone2 (slot_select,
       fanout 20, 8 paths), ...``
   * - a copy of C3's passing report in ``/tmp`` whose worst slack after
       cloning is set to -241.6 ps, the figure of an unbounded cloning trial
       on P10
     - ``FAIL cloning: the worst SS slack fell from -9.0 to -241.6 ps in
       cloning``

A missing report or a line that the script cannot read fails as well. The
report is judged at placement with ideal clocks. No routed database with
the copies and clones has been timed yet.

CI run time
-----------

``.ci/run`` installs what the machine lacks and runs ``make ci``, which has
three parts: ``make test`` (sign-off's lock, design, bench, coverage and
mutant checks), ``make unit`` (``tests/*/*.mk``) and the flow through global
placement with ``make checks`` and ``make early``. CI aims at 20 minutes, and
a clean clone of ``0ee7d24`` took 1,902 s.

We timed every target alone, one after the other, on a clean clone of
``d4a5b05`` with 4 sign-off jobs, on the shared machine:

.. list-table::
   :header-rows: 1

   * - target
     - seconds
   * - ``test`` (bench 100, coverage 155 and mutants 569, side by side)
     - 571
   * - ``unit-arith``
     - 507
   * - ``unit-datapath``
     - 86
   * - ``unit-proof-drain``, ``unit-proof-param``
     - 29, 14
   * - ``unit-control``, ``unit-model``
     - 18, 6
   * - synthesis
     - 375
   * - floorplan, scan swap, power grid
     - 12, 11, 147
   * - global placement, its reports, ``checks``
     - 112, 68, 4
   * - ``early``
     - 182
   * - all, one after the other
     - 2,141

The three parts share no file, so ``.ci/run`` now makes ``ci`` with ``-k -j``
on every core and ``--output-sync=target``. A part that fails still lets
the others finish, and make then exits with an error. ``unit-arith`` spent
most of its time compiling the self-guided box bench (226 C++ files one at
a time, 6 min 52 s), so its Verilator builds now compile on every core
(``-j 0``), although under the load of the run below it still took 710 s.
The flow from synthesis to the early run (910 s alone) is the longest part,
and synthesis is its largest step.

No bench run was shortened. The eleven runs take 31 s of simulation
together (``workload`` 6.2 s, ``axi_bp`` 5.1 s and ``streams`` 4.6 s the
longest), and the ``latency`` run, which takes 1.0 s, catches 37 of the 47
mutants that the draw catches. In the parallel run below the bench part
ended 500 s before the flow part, so shorter runs would not shorten CI.

A full ``.ci/run`` on a clean clone of ``94ccd05`` (``HOME`` empty,
limited to 6 cores with ``taskset``) passed
in 1,474 s. Other jobs held the machine's load average between 20 and 30
on its 15 cores, and synthesis took 972 s of wall time for 433 s of CPU
time. The parts ended at these times from the start:

.. list-table::
   :header-rows: 1

   * - part
     - ended at s
   * - ``unit-control``, both proofs
     - 84 to 89
   * - ``unit-datapath``
     - 424
   * - ``unit-arith``
     - 710
   * - ``test`` (mutants 966 s)
     - 963
   * - synthesis, floorplan, scan swap
     - 1,021, 1,036, 1,049
   * - power grid, global placement, its reports
     - 1,175, 1,270, 1,374
   * - ``early``, the end of the run
     - 1,469

The parallel run was seen to fail on a bad input, built outside the tree: a
copy of the repository whose skip test gives CDEF no skipped block, so the
frame that the test expects unchanged is filtered. ``make -k -j 4
--output-sync=target unit-model unit-proof-param`` reported ``1 failed, 88
passed`` and ``make: *** [tests/model/model.mk:5: unit-model] Error 1``,
the proof beside it still ran to ``PASS parameter proof``, and make exited
with status 2.

Lane latency and clip checks
----------------------------

The datapath testbench requires ``D`` = 16 in every valid field of the
lane-0 latency monitor, and the CDEF unit vectors end with cases A and B and
16 clip-bound windows (Lane arithmetic, Verification). Each was seen to fail
on a bad input built outside the tree:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - datapath testbench expecting 15 (``make unit-datapath DATAPATH_CASES=latency``)
     - ``FAIL: latency field 0 reads 16, expected 15``, and the same for fields 1 and 2; 381 passed, 3 failed in each run
   * - CDEF filter whose high clip test is one short
     - ``FAIL cdlr_cdef_filter 2 of 2018 vectors wrong``, both clip-bound windows
   * - CDEF filter that ignores the sign of ``sum + 7``
     - ``FAIL cdlr_cdef_filter 26 of 2018 vectors wrong``
   * - lane whose monitor never skips a window of an earlier arm (``basic8``)
     - ``FAIL: latency field 0 reads 12, expected 16``; 767 passed, 1 failed in each run
