S1: lane count from the first synthesis
=======================================

We synthesized the whole block with ``flow/synth.tcl`` at both lane counts
that the datapath supports, from commit ``f9b91a4``. The LANES = 2 run
changed only ``LANES`` in ``rtl/cdlr_pkg.sv``, in a separate checkout. Each
count includes the scan-twin flops (plain DFFHQNx1 until the scan swap), the
clock gates and the macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cells without buffers, ties and macros
     - flops
     - clock gates
     - area um² (macros included)
     - cells of one ``cdlr_lane``
   * - 1
     - 220,146
     - 197,132
     - 28,527
     - 11
     - 36,334
     - 33,287
   * - 2
     - 257,788
     - 232,355
     - 32,020
     - 12
     - 41,246
     - 33,239 and 34,216

ABC added 23,004 BUFx2 at LANES = 1 and 25,422 at LANES = 2. The datapath
does not run at 3 or 4 lanes, because lines of 22 and 14 samples do not
divide among them (an assertion in ``cdlr_seq`` stops the simulation).

Decision
--------

LANES = 1 lies nearest the planned 50,000 cells, so ``cdlr_pkg`` sets it.
The block is still far from the plan. Sign-off's size check counts 196,780
cells at LANES = 1, buffers and ties aside, against its bar of 150,000
(1.5 times the specification's 100,000), so ``cdlr:size`` stays open in
``signoff/pending``. A second lane costs only 37,642 cells, because most of
the block is shared between the lanes:

* the restoration line buffers and the box front of ``cdlr_seq`` (7,674 and
  4,200 flops at LANES = 1, with their read multiplexers),
* six self-guided box units and their box-result storage,
* the control units and the 28,527 flops in all.

The bench's workload run gives the throughput of both choices on the same
RTL:

.. list-table::
   :header-rows: 1

   * - LANES
     - out_pixels
     - busy_cycles
     - lane efficiency
   * - 1
     - 48,384
     - 48,912
     - 0.989
   * - 2
     - 48,384
     - 28,385
     - 0.852

At LANES = 2 the lanes wait for direction search and link fill between
segments, which is why the specification's 0.95 is met only at one lane.

Not done
--------

We did not place the LANES = 2 netlist. The area refactors that would bring
the block toward 50,000 cells (sharing the Wiener horizontal pass, sharing box
columns between box units, shift taps in the line buffers) are not made.
