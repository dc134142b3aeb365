Verification plan
=================

The reference model (``model/``) runs CDEF and loop restoration on whole
frames as the AV1 specification defines them, cuts the segments out of each
frame, and writes the testbench's vectors into ``tests/cases/``. The
self-checking top-level testbench (``tb/``) drives the ports of ``cdlr`` from
those vectors and compares the frame buffer that its AXI4 slave builds with
the model's expected bytes.

Vector files
------------

Each case is a folder ``tests/cases/NAME/`` with these files, read by
``$readmemh``. Frames follow each other in the order of ``meta.hex``, and each
file holds the frames' entries one after the other.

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

Every byte that a frame's bursts write must lie under a mask bit of that
frame's expected lines and carry the expected value, and every masked byte
must be written exactly once before the frame completes.

Runs
----

The bench has at most twelve runs, together under 40 seconds.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - sustained throughput: the link always offers data, the AXI slave answers every burst after a fixed B latency; prints ``FIGURE lanes``, ``FIGURE out_pixels`` and ``FIGURE busy_cycles``
   * - ``basic8``, ``basic10``
     - bit-exact output for 8-bit and 10-bit frames with all three unit types and random CDEF strengths
   * - ``streams``
     - four streams with different parameters interleaved segment by segment, and back-to-back frames on one stream
   * - ``latency``
     - isolated segments of each unit type; prints ``FIGURE latency_cdef``, ``latency_wiener`` and ``latency_sgr`` from the LATENCY register, and checks that the three take equal time from release to their first W beat
   * - ``late_tdn``
     - tile-done events held back until both slots are full (design review R1)
   * - ``errors``
     - dropped flits and events, refused commits, and a 1x1 grid
   * - ``rst_core``, ``rst_apb``
     - each reset alone in mid-traffic, with an access in the first cycle after the reset ends
