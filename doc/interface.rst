Natore-CDLR interface
=====================

This document specifies what is seen at the ports and registers of ``cdlr``.
A testbench can be written from it alone. The processing itself is specified
in the block specification (``plan.rst``), which this document refers to for
the segment geometry.

Scope of this revision
----------------------

This revision of the block processes vertical-edge segments, horizontal-edge
pieces and tile-grid crossings on tile grids of 1x1 to 8x8. The section
Horizontal edges and crossings at the end of this document adds what those
segments bring to the ports and registers, and its testbench rules H1 to H10
apply with the rest of this document.

Ports
-----

Every port is synchronous to the clock named in the table. All inputs are
sampled at the rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous at the pin and synchronized on both edges; held low for at least four clk cycles with clk running
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 to 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asynchronous at the pin and synchronized on both edges; held low for at least four pclk cycles with pclk running
   * - ``lnk_valid``
     - in
     - 1
     - clk
     - border link flit valid
   * - ``lnk_ready``
     - out
     - 1
     - clk
     - border link ready
   * - ``lnk_data``
     - in
     - 192
     - clk
     - flit: header in [191:160], payload in [159:0]
   * - ``tdn_valid``
     - in
     - 1
     - clk
     - tile-done event valid
   * - ``tdn_ready``
     - out
     - 1
     - clk
     - tile-done ready
   * - ``tdn_data``
     - in
     - 8
     - clk
     - {stream[1:0], tile row[2:0], tile column[2:0]}
   * - ``axi_aw*``
     - out/in
     -
     - clk
     - ``axi_awvalid``, ``axi_awready`` (in), ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awcache[3:0]``, ``axi_awprot[2:0]``
   * - ``axi_w*``
     - out/in
     -
     - clk
     - ``axi_wvalid``, ``axi_wready`` (in), ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``
   * - ``axi_b*``
     - in/out
     -
     - clk
     - ``axi_bvalid`` (in), ``axi_bready`` (out), ``axi_bresp[1:0]`` (in)
   * - ``apb_*``
     - in/out
     -
     - pclk
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]`` (out), ``apb_pready`` (out), ``apb_pslverr`` (out)
   * - ``irq``
     - out
     - 1
     - pclk
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs, driven low by the RTL until the chains are stitched

Samples
-------

Every sample is carried as a 10-bit unsigned value. For 8-bit content the
upper two bits are zero. Samples are packed little end first: sample ``i`` of
a word occupies bits ``[10*i+9 : 10*i]``.

Border link
-----------

A flit is transferred in a cycle where ``lnk_valid`` and ``lnk_ready`` are both
high. ``lnk_ready`` depends only on state inside the block, never on
``lnk_data`` or ``lnk_valid`` of the same cycle. It is low while the core is in
reset.

Each flit writes one word of one of the segment memories.

.. list-table:: Flit header, ``lnk_data[191:160]``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:29
     - kind
     - 0 luma band word, 1 U band word, 2 V band word, 3 interior word, 4 boundary word, 5 parameter word, 6 and 7 invalid
   * - 28:27
     - stream
     - stream context 0 to 3
   * - 26
     - orient
     - 0 vertical edge, 1 horizontal edge
   * - 25:23
     - edge
     - vertical edge ``e`` lies between tile columns ``e`` and ``e+1``
   * - 22:16
     - stripe
     - restoration stripe index ``k`` (0 to 127)
   * - 15
     - last
     - last flit of the segment
   * - 14:8
     - reserved
     - sent as 0, ignored
   * - 7:0
     - addr
     - word address inside the segment's region of the memory that ``kind`` selects

Word addresses are confined to the segment's region: U and V words use
``addr[6:0]``, parameter words ``addr[3:0]``, boundary words ``addr[5:0]``.
``lnk_ready`` is low while the link is idle and rises by the second cycle of
an offer, so the sender raises ``lnk_valid`` without waiting for
``lnk_ready``.

The payload is ``lnk_data[159:0]``. A band word uses samples 0 to 11, an
interior or boundary word samples 0 to 5, and a parameter word the bits
``[63:0]``. Unused payload bits are ignored.

Segment layout in the flits
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Notation for a vertical-edge segment of stripe ``k`` at luma column ``X``
(the first column of tile column ``e+1``): ``Ys = max(0, 64k-8)``,
``Ye = min(64k+56, H)`` with ``H`` the frame height, ``Hs = Ye - Ys`` lines.
Chroma uses ``Xc = X/2``, ``Ysc = Ys/2`` and ``Hsc = Hs/2``. The frame height
must be a multiple of 8 and the frame width a multiple of 64. Tile columns
are at least 64 luma samples wide.

.. list-table:: Words of one vertical-edge segment
   :header-rows: 1

   * - kind
     - addr
     - contents
   * - luma band
     - ``2r + h``, ``r`` = 0 to ``Hs+3``, ``h`` = 0 or 1
     - deblocked row ``Ys-2+r``; word ``h=0`` holds columns ``X-10`` to ``X+1``, word ``h=1`` columns ``X+2`` to ``X+9`` in samples 0 to 7
   * - U band, V band
     - ``r`` = 0 to ``Hsc+3``
     - deblocked chroma row ``Ysc-2+r``, columns ``Xc-6`` to ``Xc+5``
   * - interior
     - luma ``2i + h``, ``i`` = 0 to ``Hs-1``; U ``128 + 2i + h``; V ``192 + 2i + h``, ``i`` = 0 to ``Hsc-1``
     - CDEF output (from the tile cores) of row ``Ys+i`` (chroma ``Ysc+i``); ``h=0``: luma columns ``X-14`` to ``X-9``, chroma ``Xc-10`` to ``Xc-5``; ``h=1``: luma ``X+8`` to ``X+13``, chroma ``Xc+4`` to ``Xc+9``
   * - boundary
     - luma ``5j + w``; U ``20 + 4j + w``; V ``36 + 4j + w``
     - deblocked stripe-boundary row ``j`` (0 and 1: the two rows above the stripe, ``StripeStartY-2`` and ``-1``; 2 and 3: the two rows below, ``StripeEndY+1`` and ``+2``); word ``w`` holds six columns starting at luma ``X-14+6w`` (``w`` = 0 to 4) or chroma ``Xc-10+6w`` (``w`` = 0 to 3)
   * - parameter
     - 0
     - CDEF word (below)
   * - parameter
     - ``1 + 2p + s``
     - restoration unit of plane ``p`` (0 Y, 1 U, 2 V) on side ``s`` (0 left of the edge, 1 right)

Rows outside the frame, boundary rows that the stripe does not use (the rows
above stripe 0, the rows below the last stripe), and unused samples are sent
as zero. The block never uses them.

.. list-table:: CDEF parameter word, 4 bits for each luma 8x8 block ``b = 2*br + bc``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``4b+2 : 4b``
     - idx
     - ``cdef_idx`` of the 64x64 filter block that holds the 8x8 block
   * - ``4b+3``
     - apply
     - 1 when the block is filtered; 0 when its skip condition holds or ``cdef_idx`` is -1

``br`` counts 8x8 block rows from ``Ys`` (0 to ``Hs/8-1``), ``bc`` is 0 for
luma columns ``X-8`` to ``X-1`` and 1 for ``X`` to ``X+7``. The chroma 4x4 block
co-located with a luma 8x8 block uses its fields.

.. list-table:: Restoration-unit parameter word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - type
     - 0 none (output is the CDEF sample), 1 Wiener, 2 self-guided, 3 none
   * - 7:4
     - set
     - self-guided parameter set ``lr_sgr_set`` (self-guided only)
   * - 15:8, 23:16, 31:24
     - h0, h1, h2
     - Wiener horizontal taps 0 to 2, signed; for self-guided, bits 23:16 and 31:24 hold ``LrSgrXqd[0]`` and ``LrSgrXqd[1]``, signed
   * - 39:32, 47:40, 55:48
     - v0, v1, v2
     - Wiener vertical taps 0 to 2, signed

Segment order and errors
^^^^^^^^^^^^^^^^^^^^^^^^

The segment identity is {stream, orient, edge, stripe}. A segment opens with
its first accepted flit and closes with the flit that has ``last`` set. Until
it closes, every flit must carry the same identity.

A flit is dropped, and sets ``FLIT_ERR`` in ``IRQ_STATUS``, when:

* its kind is 6 or 7,
* it opens a segment of a stream that is not active (no frame committed and
  not yet complete),
* it opens a segment whose ``edge`` or ``stripe`` field lies outside the
  ranges that the segment table gives for the committed grid (section
  Horizontal edges and crossings, Segments),
* it carries another identity while a segment is open (the open segment
  stays open and waits for its own flits).

The block holds two segment slots. A slot is taken when a segment opens and
is freed when the sequencer has read it for the last time. While both slots
are taken and no segment is open, ``lnk_ready`` is low: it falls a few cycles
after the flit that closes the second slot's segment is taken, and flits of a
next segment taken meanwhile, at most four, wait in the link FIFO until a slot
is freed.

Sender contract
^^^^^^^^^^^^^^^

These rules keep every buffered segment releasable without further link
traffic (design review R1 and R4).

* All flits of one segment, from every tile it reads, are sent back to back
  (no flit of another segment between them; idle cycles are allowed), and
  only after those tiles have finished decoding.
* The words of a segment may come in any order, the flit with ``last`` set
  at the end.
* Tile-done events are sent on their own port and never wait for the link. An
  event may reach the block after the data of the segments that need it.
* A stream sends no tile-done event or flit of frame N+1 before ``STATUS``
  shows that its frame N+1 commit has taken effect. The commit itself is
  refused while frame N of that stream is incomplete.
* Every word of the table above is sent once for each segment. A missing word
  leaves the output of that segment undefined; no other segment is affected.

Tile-done port
--------------

``tdn_ready`` is high whenever the core is out of reset. An event
{stream, row, column} marks that tile of the stream's current frame done. It
is dropped, and sets ``TDN_ERR``, when the stream is not active, the tile lies
outside the committed grid, or the tile is already marked done.

A segment is released once both tiles beside its edge are done. A frame is
complete when every tile of its grid is done, every segment of the frame has
been written, and the write response of every burst of the frame has been
received. A 1x1 grid has no segments and completes on its tile-done event. On
completion the stream becomes inactive, its frame counter increments and
``DONE[s]`` is set in ``IRQ_STATUS``.

AXI4 write master
-----------------

Every burst is INCR with 16-byte beats and ID 0. ``axi_awcache`` is ``4'b0011``
and ``axi_awprot`` is ``3'b000``. At most 16 bursts are outstanding (address
accepted, response not yet received). W beats follow the order of the
addresses, and ``axi_wvalid`` may be raised before the burst's address is
accepted. Every output of the master comes from a register.

Each output line is written by its own burst. For a vertical-edge segment a
line is one frame row of the restoration band: luma columns ``X-11`` to
``X+10``, chroma columns ``Xc-7`` to ``Xc+6``. The sample at ``(x, y)`` of plane
``p`` lies at ``BASE_p + y*STRIDE_p + x*bps`` with ``bps`` = 1 for 8-bit and 2 for
10-bit content (little endian, value in bits 9:0, bits 15:10 zero). A burst
covers the 16-byte beats that the line touches, with ``axi_wstrb`` set exactly
on the line's bytes. A line that crosses a 4 KB boundary is split into two
bursts there. ``axi_bresp`` other than OKAY sets ``AXI_ERR``; the frame still
completes.

Bursts of different segments and lines may be issued in any order; no two
bursts of one frame write the same byte.

APB3 registers
--------------

Transfers take no wait states; ``apb_pready`` is high whenever the APB logic is
out of reset and low while ``presetn`` holds it in reset. Reads of undefined
addresses return 0. ``apb_pslverr`` is raised only by the cases that the table
names.

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43444C52
   * - 0x004
     - STATUS
     - RO
     - [0] core in reset; [7:4] stream active (committed, frame not complete), one bit for each stream; [8] commit in flight
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - [3:0] DONE for each stream; [8] FLIT_ERR; [9] TDN_ERR; [10] AXI_ERR
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS
   * - 0x010
     - COMMIT
     - WO
     - [1:0] stream; copies that stream's context registers into the core and makes the stream active; reads 0
   * - 0x014
     - FRAME_COUNT
     - RO
     - 8-bit count of completed frames for stream ``s`` in bits ``[8s+7:8s]``
   * - 0x018
     - LATENCY
     - RO
     - [7:0] CDEF-only, [15:8] Wiener, [23:16] self-guided latency ``D`` in clk cycles, as the block specification defines it (section Lane pipeline and latency); [26:24] valid for each
   * - 0x01C
     - LATENCY_ARM
     - WO
     - any write clears LATENCY and arms the lane-0 monitor; reads 0

A write to COMMIT gets PSLVERR, and changes nothing, when the core is in
reset, a commit is in flight, the stream is active, or ``FRAME_SIZE`` holds a
width above 8192 or a height above 8184. The commit reaches the core within
one ``pclk`` cycle. ``STATUS[8]`` falls and ``STATUS[4+s]`` rises together within eight
``pclk`` cycles of the write, and software polls ``STATUS`` for that.

.. list-table:: Stream context registers, base ``0x100 + 0x80*s``
   :header-rows: 1

   * - offset
     - name
     - fields
   * - 0x00
     - FRAME_SIZE
     - [15:0] luma width, [31:16] luma height
   * - 0x04
     - FORMAT
     - [0] 10-bit; [6:4] tile columns - 1; [10:8] tile rows - 1; [13:12] ``cdef_damping_minus_3``
   * - 0x08
     - TILE_COL_A
     - start of tile columns 1 to 4 in 64-sample units, 8 bits each, column 1 in [7:0]; entries beyond the grid are ignored
   * - 0x0C
     - TILE_COL_B
     - tile columns 5 to 7; entries beyond the grid are ignored
   * - 0x10
     - TILE_ROW_A
     - start of tile rows 1 to 4; entries beyond the grid are ignored
   * - 0x14
     - TILE_ROW_B
     - tile rows 5 to 7; entries beyond the grid are ignored
   * - 0x18 to 0x24
     - CDEF_STR0 to 3
     - CDEF strength entries ``2j`` in [15:0] and ``2j+1`` in [31:16]; an entry holds [3:0] ``cdef_y_pri_strength``, [5:4] ``cdef_y_sec_strength`` as coded (3 means 4), [9:6] ``cdef_uv_pri_strength``, [11:10] ``cdef_uv_sec_strength`` as coded
   * - 0x28, 0x2C
     - Y_BASE
     - luma frame-buffer base, bits [31:0] then [39:32]
   * - 0x30, 0x34
     - U_BASE
     - U base
   * - 0x38, 0x3C
     - V_BASE
     - V base
   * - 0x40
     - STRIDE
     - [15:0] luma stride, [31:16] chroma stride, in bytes

All context registers are read/write and reset to 0. Bases and strides must
be multiples of 16. Writes to a context only reach the core at its next
commit, so software may set up frame N+1 while frame N runs. Two writes to one
register keep the second value.

Resets
------

Both resets are asserted asynchronously and act through reset synchronizers.

.. list-table::
   :header-rows: 1

   * - event
     - own domain
     - other domain and ports
   * - ``presetn`` alone
     - APB registers, IRQ_STATUS and IRQ_ENABLE return to reset values; ``apb_pready`` is low
     - the core keeps its committed contexts and finishes its frames; completions during the reset are counted in the core and seen in ``FRAME_COUNT`` afterwards, but their DONE interrupt bits are lost; the commit handshake realigns without a commit, and a commit in flight may or may not take effect (STATUS shows which); until the first status word after the reset (at most five ``pclk`` cycles after ``presetn`` rises) STATUS, FRAME_COUNT and LATENCY read 0, ``STATUS[8]`` reads 1 and a COMMIT gets PSLVERR
   * - ``rst_n`` alone
     - the AXI master first finishes the W beats that it owes (with zero strobes) and takes every outstanding B response; then the whole core resets and stays in reset for 64 clk cycles after ``rst_n`` rises; every stream becomes inactive and both slots are freed
     - ``lnk_ready`` and ``tdn_ready`` fall within four clk cycles of ``rst_n`` falling, at the start of the drain, and a transfer accepted in the first cycle of the reset is discarded; a commit in flight is dropped; ``STATUS[0]`` is 1; COMMIT gets PSLVERR; the context registers keep their values and must be committed again; a frame completed less than four ``pclk`` cycles before ``rst_n`` falls may not set DONE
   * - both
     - full reset, including the AXI master without draining, whichever pin falls first; ``presetn`` falling during an ``rst_n`` drain ends the drain, so the AXI fabric must be reset with it
     - required at power-up and whenever the AXI fabric is reset; until the reset has passed the synchronizers, about four cycles of each clock after the pins fall, the outputs follow the registers' power-up state and ``axi_awvalid`` or ``axi_wvalid`` can be high, so the AXI fabric must be in reset over that time

The core counts as in reset from the first clk edge that sees ``rst_n`` low,
through the drain, until 64 cycles after ``rst_n`` rises. A drain that lasts
past that point, because W is held back, ends first: the 64 cycles then
count from the end of the drain. During the drain an
address already offered (``axi_awvalid`` high) is held until accepted, and
every burst whose address or first W beat has been offered is completed with
zero strobes.

The 64-cycle stretch lasts 64 ns, more than three periods of the 100 MHz
``pclk``, so at least one status word carries the core reset and the commit
handshake realigns (design review, S5). A ``pclk`` slower than about 47 MHz
would need a longer stretch.

Horizontal edges and crossings
------------------------------

A commit of any grid from 1x1 to 8x8 is accepted, and the rest of this
document holds as written except where this section changes it. Segment
geometry, the
derivations and the figures are in the block specification (section
Horizontal edges and crossings).

Frame and grid
^^^^^^^^^^^^^^

Tile rows and tile columns start on multiples of 64 luma samples and are at
least 64 samples high and wide, the last row and column included. The frame
width is a multiple of 64 and the height a multiple of 8. The block does not
check these rules, and a context that breaks them gives undefined output for
that stream's frame. A stream may commit a different grid, frame size or
bit depth for every frame.

The frame is at most 8192 luma samples wide and 8184 high, because the 7-bit
``stripe`` field numbers at most 128 pieces and 128 stripes. A write to
COMMIT whose context holds a larger ``FRAME_SIZE`` gets PSLVERR and changes
nothing, as the other refusals of APB3 registers do.

Segments
^^^^^^^^

A segment is identified by {stream, orient, edge, stripe} as before.

.. list-table::
   :header-rows: 1

   * - kind
     - ``orient``
     - ``edge``
     - ``stripe`` field
     - released when done
   * - vertical
     - 0
     - tile-column edge ``e`` (0 to ``C-2``)
     - stripe ``k`` (0 to ``S-1``)
     - tiles ``(r, e)`` and ``(r, e+1)``, ``r`` the tile row of the stripe
   * - crossing
     - 0
     - ``e``
     - stripe ``k`` with ``64k`` the start of tile row ``r``
     - tiles ``(r-1, e)``, ``(r-1, e+1)``, ``(r, e)``, ``(r, e+1)``
   * - horizontal
     - 1
     - tile-row edge ``e`` (0 to ``R-2``), at luma row ``Y``, the start of tile row ``e+1``
     - piece ``p`` (0 to ``W/64-1``)
     - tiles ``(e, c)`` and ``(e+1, c)``, ``c`` the tile column holding luma column ``64p``

A frame has
``(C-1)*S + (R-1)*W/64`` segments, with ``S = ceil((H+8)/64)``.

Words of a horizontal-edge segment
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The piece's output columns ``x0`` to ``x1-1``, CDEF lines ``c0`` to ``c1``
and blocks ``Bs = c0 & ~7`` to ``Be = c1 | 7`` follow from its ends as the
block specification's table Piece ends gives them. ``nb = (Be-Bs+1)/8``.
Chroma uses the chroma columns of that table. A line is a frame column, and
sample ``i`` of a word is the ``i``-th row from the top.

.. list-table::
   :header-rows: 1

   * - kind
     - addr
     - contents
   * - luma band
     - ``2r + h``, ``r`` = 0 to ``8nb+3``
     - deblocked column ``Bs-2+r``; ``h=0`` rows ``Y-10`` to ``Y+1``, ``h=1`` rows ``Y+2`` to ``Y+9`` in samples 0 to 7
   * - U band, V band
     - ``r`` = 0 to ``4nb+3``
     - deblocked chroma column ``Bs/2-2+r``, rows ``Yc-6`` to ``Yc+5``
   * - interior
     - luma ``2i + h``, U ``128 + 2i + h``, V ``192 + 2i + h``, ``i`` = 0 to ``x1-x0-1`` (chroma columns)
     - CDEF output of the tile cores in output column ``x0+i``; ``h=0`` rows ``Y-14`` to ``Y-9`` (chroma ``Yc-10`` to ``Yc-5``), ``h=1`` rows ``Y+8`` to ``Y+13`` (``Yc+4`` to ``Yc+9``)
   * - boundary
     - luma ``2q + h``, U ``12 + 2q + h``, V ``24 + 2q + h``
     - the same rows of context column ``q``: ``q`` = 0 to 2 are ``c0`` to ``c0+2``, ``q`` = 3 to 5 are ``c1-2`` to ``c1``; an end at the frame edge has no context columns and sends none of its three
   * - parameter
     - 0, 7
     - CDEF words for blocks 0 to 15 and 16 to 23, block ``b = 2j + br``, ``j`` the block column counted from ``Bs``, ``br`` = 0 for rows ``Y-8`` to ``Y-1`` and 1 for ``Y`` to ``Y+7``
   * - parameter
     - ``1 + 2p + s``
     - restoration unit of plane ``p`` on side ``s``: 0 the stripe above (rows up to ``Y-9``, chroma ``Yc-5``), 1 the stripe below

Band columns outside the frame and unused block fields are sent as zero.

Words added to a crossing segment
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A crossing segment sends every word of a vertical segment, less the interior
words of its crossing rows (luma ``i`` = 0 to 15, chroma ``i`` = 0 to 7),
plus these words. Its first stripe row is ``Ys = Y-8``.

.. list-table::
   :header-rows: 1

   * - kind
     - addr
     - contents
   * - luma band (wing)
     - ``136 + r``, ``r`` = 0 to 19
     - deblocked row ``Ys-2+r``: samples 0 to 5 columns ``X-16`` to ``X-11``, samples 6 to 11 columns ``X+10`` to ``X+15``
   * - luma band (far)
     - ``156 + 2r + f``, ``r`` = 0 to 15
     - deblocked row ``Ys+r`` in samples 0 to 7: ``f=0`` columns ``X-24`` to ``X-17``, ``f=1`` columns ``X+16`` to ``X+23``
   * - U band, V band (wing)
     - ``36 + r``, ``r`` = 0 to 11
     - deblocked chroma row ``Ysc-2+r``: samples 0 to 5 columns ``Xc-12`` to ``Xc-7``, samples 6 to 11 columns ``Xc+6`` to ``Xc+11``
   * - parameter
     - 7
     - CDEF word for blocks 16 to 23, ``b = 16 + 2m + br`` with ``m`` = 0 to 3 for luma columns ``X-24``, ``X-16``, ``X+8``, ``X+16`` and ``br`` the block row from ``Ys``

An interior word of a crossing row that is sent anyway is stored and never
read. A full crossing segment takes 536 flits, a full horizontal piece 556.

.. list-table:: Address ranges of one slot, all kinds
   :header-rows: 1

   * - memory
     - vertical
     - crossing
     - horizontal
   * - ``u_band_y0``, ``u_band_y1``
     - 0 to 135
     - 0 to 187
     - 0 to 167
   * - ``u_band_u``, ``u_band_v`` (slot base 0 or 128)
     - 0 to 35
     - 0 to 47
     - 0 to 43
   * - ``u_intr0``, ``u_intr1``
     - 0 to 255
     - 0 to 255
     - 0 to 255
   * - ``u_prm`` (slot base 0 or 128)
     - 0 to 6
     - 0 to 7
     - 0 to 7
   * - ``u_bnd`` (slot base 0 or 64)
     - 0 to 51
     - 0 to 51
     - 0 to 35

Parameter words are confined to ``addr[3:0]``, so a parameter flit reaches
only words 0 to 15 of its slot's half of ``u_prm``. Words 16 to 103 and 144
to 231 hold the output transposition buffer.

Sender contract
^^^^^^^^^^^^^^^

The rules of the vertical contract hold for all three kinds, with "its tiles"
meaning the two or four tiles of the segment table. In particular a crossing
segment is sent only after all four tiles are done, and a horizontal piece
only after both tiles above and below it. The order of the segments is free.
``flit.hex`` sends the vertical segments of each stripe, then the horizontal
pieces of each tile-row edge from the left, after the stripe that holds the
edge.

Output of horizontal segments
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The frame-buffer address of a sample is as for vertical segments. A
horizontal piece is written in tiles of 16 frame columns aligned to multiples
of 16 (chroma columns for chroma). Every row of a tile is one burst: one
16-byte beat for 8-bit content, two beats for 10-bit content, split into two
one-beat bursts when the two beats straddle a 4 KB boundary. ``axi_wstrb`` is
set exactly on the bytes of the piece's columns in that row. A full piece
issues 144 row bursts (88 luma, 28 in each chroma plane), and one more for
each 10-bit row that is split at 4 KB. Where the piece covers only columns
0 to 7 or only columns 8 to 15 of a tile, a 10-bit row burst carries one beat
without strobes. No two bursts of one
frame write the same byte, and bursts of different segments may be issued in
any order.

Verification rules
^^^^^^^^^^^^^^^^^^

The testbench checks these at the ports, at ``LANES`` = 1, for 8-bit and
10-bit content.

* **H1.** Every byte that the reference model puts in the frame buffer for
  the bands of every kind is written exactly once with its value, on the
  grids 1x1, 1x8, 8x1, 2x2 (256x128), 3x5 (640x360) and 8x8 (1920x1080).
  The pieces at both frame edges carry Wiener and self-guided units on both
  sides of the stripe boundary.
* **H2.** Release order is free: the same frame with its tile-done events in
  row-major order, in reverse order, in a random order and all delayed behind
  the segment data gives identical frame-buffer contents, and no AW of a
  segment is accepted before the last of its two or four tile-done events has
  been accepted.
* **H3.** Stall bound. In a run where every segment is full, with its tiles
  done, before the segment ahead of it writes its last byte and the AXI slave
  is always ready, let ``L`` be the clock of a segment's last W beat and ``N``
  its output samples. For consecutive segments the excess
  ``L - L_before - N`` is at most 64 clocks for a vertical segment, 244
  (64 plus the crossing bound of 180) for a crossing segment and 192 (64
  plus 128 for its job changes of about 105 clocks and the drain of its last
  tile) for a horizontal segment.
* **H4.** Latency. ``LATENCY`` reads the same ``D`` of 28 or fewer for the
  three unit types with the monitor armed on a horizontal segment, and
  isolated horizontal segments of the three unit types take equal clocks
  from their release to their first W beat, as vertical ones do.
* **H5.** ``workload_grid`` gives a lane efficiency
  (``FIGURE out_pixels`` over ``FIGURE busy_cycles``) of at least 0.95.
* **H6.** Frame completion: ``DONE`` and the frame count follow the last
  write response of a frame of every grid above, and a stream that changes
  its grid between two frames completes both.
* **H7.** Duplicate and out-of-grid tile-done events set ``TDN_ERR`` and are
  dropped; a flit that opens a segment outside the table's ranges sets
  ``FLIT_ERR``; neither disturbs the other segments of the frame. A COMMIT
  of a frame 8256 wide or 8192 high gets PSLVERR, and one of 8192 by 8184
  is accepted.
* **H8.** A segment with different unit types, Wiener taps, self-guided sets
  and CDEF indices above and below the stripe boundary, and on the two sides
  of a crossing, is bit-exact (the checks of H1 on such a case). The
  horizontal cases include a self-guided set with both passes (``r0`` not
  0) below the boundary, so pass 0 and its row parity are checked.
* **H9.** Every memory port stays within the ranges of the table above, which
  an assertion on each port checks in every run.
* **H10.** A crossing segment whose four tiles report done in each of the 24
  orders is released exactly once, after the fourth event.
