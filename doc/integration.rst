Integration notes
=================

``cdlr`` is a flat ASAP7 hard macro that finishes the tile-edge bands of the
transcoder's AV1 streams. It takes band data from the tile cores over the
border link and tile-done events on a port of their own, takes frame
parameters over APB3, and writes finished samples to the frame buffer
through a 128-bit AXI4 write master. It runs at 1.0 GHz on ``clk`` and holds
eight SRAM macros in one row along its north edge. Ports and registers are
specified in :doc:`interface`, and the floorplan in :doc:`plan`.

The figures below come from run P10b, the first routed database of the
frozen RTL (commit ``53cfd40``) taken to its final database, unless a row
names another run. The views and the clock figures were written from that
database by ``make handoff`` and ``make clock-arrivals`` at commit
``093200f``. **The block is not signed off**: sign-off on P10b ended
``SIGNOFF FAIL``, and its open items are listed at the end. Figures of paths
through a fakeram rest on the macro's typical-only Liberty and are
estimates.

Views
-----

``make handoff`` writes every view into ``build/cdlr/handoff`` and checks
them against each other (Hand-off views in :doc:`flow`). Its
``manifest.txt`` names each file with its run, commit and sign-off verdict.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cdlr.gds``
     - layout with the kit's cells merged, as sign-off's DRC and LVS read it.
       The fakerams are empty cells, because the kit ships no layout of
       them, and must be replaced by the memory layouts on the chip
   * - ``cdlr.lef``
     - abstract: the 333.504 x 208.440 um outline, every signal pin with its
       layer and rectangle as placed, ``VDD`` and ``VSS`` on M9, and
       obstructions over the whole outline on M1 to M8
   * - ``cdlr_ss.lib``, ``cdlr_tt.lib``, ``cdlr_ff.lib``
     - timing models in functional mode at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C): setup and hold of each input and
       clock-to-output of each output against ``clk`` or ``pclk``, the
       insertion delay of both clock pins and the routed pin capacitances.
       ``VDD`` and ``VSS`` are ``pg_pin`` groups
   * - ``cdlr.v``, ``cdlr_pg.v``
     - final netlist without and with supply pins, fillers and taps left out
   * - ``cdlr_ss.spef``, ``cdlr_tt.spef``, ``cdlr_ff.spef``
     - extracted parasitics. ASAP7 has one set of extraction rules, so the
       three files hold one extraction, the same that sign-off made for its
       three corners
   * - ``cdlr_func.sdc``, ``cdlr_shift.sdc``
     - the block's constraints of each mode at its ports, written as plain
       SDC. The port delays name the register clock pin nearest the mean
       clock arrival, which the budgets below count from

The models were written without the SDC's driving cells, so no arc holds
the delay of a driver that the chip times itself. Ports that the logic does
not use have no arcs: the 47 unread link bits ``lnk_data[159:120]`` and
``[174:168]``, the constant AXI fields ``axi_awaddr[3:0]``,
``axi_awlen[7:3]``, ``axi_awcache`` and ``axi_awprot``, and ``scan_en``,
which the functional mode holds at 0. ``scan_in`` and ``scan_out`` keep
the arcs of the scan flops' SI pins and outputs. ``rst_n`` and ``presetn``
have setup arcs of their 1.0 ns bound and no hold arc.

Pins
----

Every signal pin lies on the outline's edge as a minimum-width shape on M4
(west and east, 0.084 x 0.024 um) or M5 (south, 0.024 x 0.084 um). The
north edge has no pins. Positions are the pin centres along their edge, in
um from the southwest corner, read from P10b's DEF.

.. list-table:: West edge, M4
   :header-rows: 1

   * - port
     - direction
     - bits
     - position (y)
   * - ``lnk_data``
     - in
     - 192
     - 97.260 to 207.660
   * - ``lnk_ready``
     - out
     - 1
     - 97.836
   * - ``lnk_valid``
     - in
     - 1
     - 100.716

.. list-table:: East edge, M4
   :header-rows: 1

   * - port
     - direction
     - bits
     - position (y)
   * - ``axi_wstrb``
     - out
     - 16
     - 96.012 to 115.884
   * - ``axi_wvalid``
     - out
     - 1
     - 96.108
   * - ``axi_awaddr``
     - out
     - 40
     - 96.780 to 100.524
   * - ``axi_awcache``, ``axi_awlen``, ``axi_awprot``
     - out
     - 4, 8, 3
     - 100.620 to 101.964
   * - ``axi_awready``, ``axi_awvalid``, ``axi_bready``, ``axi_bresp``, ``axi_bvalid``
     - in, out, out, in, in
     - 1, 1, 1, 2, 1
     - 102.060 to 102.540
   * - ``axi_wdata``
     - out
     - 128
     - 102.636 to 114.828
   * - ``axi_wlast``, ``axi_wready``
     - out, in
     - 1, 1
     - 114.924, 115.020

.. list-table:: South edge, M5
   :header-rows: 1

   * - port
     - direction
     - bits
     - position (x)
   * - ``clk``
     - in
     - 1
     - 3.660 (0.024 x 0.288 um)
   * - ``scan_in``
     - in
     - 16
     - 5.676 to 7.116
   * - ``apb_paddr``, ``apb_pwdata``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 12, 32, 1, 1, 1
     - 161.388 to 171.852
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - out
     - 32, 1, 1, 1
     - 163.788 to 172.044
   * - ``tdn_data``, ``tdn_valid``
     - in
     - 8, 1
     - 161.484 to 169.356
   * - ``tdn_ready``
     - out
     - 1
     - 170.892
   * - ``pclk``, ``rst_n``, ``presetn``
     - in
     - 1 each
     - 162.252, 161.868, 161.964
   * - ``scan_en``
     - in
     - 1
     - 168.780
   * - ``scan_out``
     - out
     - 16
     - 161.580 to 171.468

``clk`` is the westmost pin of the south edge, 3.66 um from the southwest
corner where the chip's clock spine arrives. The scan inputs sit beside it,
and the APB, tile-done, reset and scan output pins share a 10.7 um stretch
near the middle of the south edge.

Clocking
--------

Both clocks enter on the south edge: ``clk`` 3.66 um from the southwest
corner and ``pclk`` at 162.252 um. The chip's clock spine must treat each
pin as a sink whose registers lie at the insertion delays below, so that
the registers on both sides of a port see the same edge. The figures count
from the pin, with no driver and no derate, for the rising edge. The
earliest and latest are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the timing views, and the mean and skew
come from ``make clock-arrivals`` (the spread of the registers' arrivals).
Both rest on P10b at commit ``093200f``.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - mean
     - latest
     - skew
   * - ``clk``
     - SS
     - 411.9
     - 491.8
     - 535.1
     - 114.5
   * - ``clk``
     - TT
     - 316.7
     - 379.5
     - 419.4
     - 96.0
   * - ``clk``
     - FF
     - 263.6
     - 315.5
     - 354.3
     - 85.1
   * - ``pclk``
     - SS
     - 183.6
     - 203.4
     - 215.7
     - 25.2
   * - ``pclk``
     - TT
     - 141.5
     - 156.1
     - 165.3
     - 18.7
   * - ``pclk``
     - FF
     - 117.0
     - 128.5
     - 137.1
     - 16.3

The specification's targets are 350 ps of insertion and 80 ps of skew at
SS. ``clk`` misses both and ``pclk`` meets both. The clock pins load the
spine with 3.7 fF (``clk``) and 15.2 fF (``pclk``) at SS, as the views give
them. ``pclk`` is asynchronous to ``clk``.

The eight SRAM clock pins were hung on the ``clk`` tree 40 ps ahead of the
registers' mean at SS on purpose, because the fakerams' write data needs
about 50 ps of hold. On the routed database they lie here against the
registers' mean (ps):

.. list-table:: SRAM clock offset from the registers' mean (estimates)
   :header-rows: 1

   * - macro
     - SS
     - TT
     - FF
   * - ``u_band_y0``
     - -42.7
     - -31.5
     - -25.3
   * - ``u_band_y1``
     - -40.9
     - -29.8
     - -23.4
   * - ``u_band_u``
     - -36.0
     - -28.5
     - -24.8
   * - ``u_band_v``
     - -22.4
     - -5.3
     - +3.3
   * - ``u_intr0``
     - -59.2
     - -40.2
     - -29.6
   * - ``u_intr1``
     - +7.4
     - +21.6
     - +28.4
   * - ``u_prm``
     - +3.1
     - +17.6
     - +24.6
   * - ``u_bnd``
     - -52.8
     - -33.7
     - -23.5

``u_intr1`` and ``u_prm`` come late where two macros share a feed. These
offsets rest on the fakerams' pin capacitance and typical-only timing, so
they are estimates. They are internal to the block and need nothing from
the chip.

Port budgets
------------

A budget is the part of the period that belongs to the logic outside the
block. It counts from the mean clock arrival at the block's registers, not
from the clock pin: an input must arrive at its pin within the budget after
that edge, and an output is given the budget before the next edge. Each
input is assumed to be driven by a BUFx4_ASAP7_75t_L and each output to
drive 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in func
     - budget in shift
   * - ``lnk_*``
     - ``clk``
     - 450 ps
     - 4 ns
   * - ``tdn_*``
     - ``clk``
     - 350 ps
     - 4 ns
   * - ``axi_*``
     - ``clk``
     - 500 ps
     - 4 ns
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 4.5 ns
     - 4 ns
   * - ``scan_*``
     - both
     - 400 ps on chains 0 to 13, 4 ns on chains 14 and 15
     - 4 ns
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``pclk``
     - timed at 4.5 ns, unused
     - 4 ns
   * - ``rst_n``, ``presetn``
     - asynchronous
     - 1.0 ns to the synchronizers
     - 1.0 ns

The scan ports carry no data in functional mode, where ``scan_en`` is 0.
The functional SDC still times them, at the share of the period that shift
gives them, so that no endpoint is unconstrained.

The budgets assume that each input is driven by a BUFx4_ASAP7_75t_L and
that each output drives 4 fF. A longer route on the chip needs a register
or a repeater near the pin.

Sign-off's clock check on P10b measured the mean that the budgets count
from, midway between early and late arrival, with the SDC's 5% derates and
input drivers (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 493.3
     - 380.0
     - 315.3
   * - ``pclk``
     - 224.7
     - 167.7
     - 135.6

Counted from the pin without driver or derate, as the timing views count,
the means are those of the clocking table above. The registers at the
ports lie close to the mean: sign-off's clock check on P10b found them
within 20.1 ps of it for ``clk`` and 14.8 ps for ``pclk`` at SS, against 50
and 500 ps allowed. In the hand-off SDC each
port delay names the register clock pin nearest the mean as its
``-reference_pin``:

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` ports
     - ``pclk`` ports
   * - func
     - ``u_seq.u_box_front.line0[487]_reg/CLK``
     - ``u_apb.ctx_reg[0][321]_reg/CLK``
   * - shift
     - ``u_axi.owed_bursts[0]_reg/CLK``
     - ``u_apb.irq_enable[0]_reg/CLK``

Against a timing view, the chip does not need the mean: the setup, hold and
clock-to-output arcs already hold the block's own clock insertion.

Resets
------

Both reset pins are asserted asynchronously and act through synchronizers,
so each reset needs its clock running. The full behaviour is in the Resets
section of :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - reset
     - in its own domain
     - elsewhere
   * - ``presetn`` alone
     - APB registers, ``IRQ_STATUS`` and ``IRQ_ENABLE`` return to reset
       values, and ``apb_pready`` is low
     - the core keeps its contexts and finishes its frames. DONE bits of
       completions during the reset are lost, but ``FRAME_COUNT`` counts
       them. For about three ``pclk`` cycles after the reset, ``STATUS``,
       ``FRAME_COUNT`` and ``LATENCY`` read 0 and a ``COMMIT`` gets PSLVERR
   * - ``rst_n`` alone
     - the AXI master first sends the W beats it owes with zero strobes and
       takes every outstanding B response, then the core resets
     - ``lnk_ready`` and ``tdn_ready`` fall within four ``clk`` cycles of the
       pin falling. A commit in flight is dropped, ``STATUS[0]`` reads 1 and
       ``COMMIT`` gets PSLVERR. The contexts keep their values and must be
       committed again
   * - both
     - full reset, the AXI master without a drain
     - required at power-up and whenever the AXI fabric is reset

Power-up:

1. Start ``clk`` and ``pclk``, and hold the AXI fabric in reset.
2. Hold ``rst_n`` and ``presetn`` low together for at least four ``pclk``
   cycles. Until the reset has passed the synchronizers, about four cycles
   of each clock, the outputs follow the registers' power-up state, and
   ``axi_awvalid`` or ``axi_wvalid`` can be high.
3. Release both. The core stays in reset for the stretch below, and
   software waits for ``STATUS[0]`` to fall.

After ``rst_n`` rises, the core stays in reset for 64 ``clk`` cycles, and
its reset falls 66 to 68 cycles after the pin (synchronizer, stretch and
output register). The stretch lasts more than three periods of the
100 MHz ``pclk``, so at least one status word carries the core reset across
to the APB side. A ``pclk`` slower than about 47 MHz would need a longer
stretch. A core reset alone waits for the fabric to take the owed W beats
and return every B response, so the fabric must keep running through it.

Power
-----

The supply pins are the block's M9 straps, 15 for each net, 1.6 um wide at
a pitch of 21.6 um, running from y = 2.151 to 206.289 um. Each ``VSS``
strap lies 2.0 um west of a ``VDD`` strap.

.. list-table:: Supply pins (P10b's DEF)
   :header-rows: 1

   * - net
     - layer
     - straps
     - centres (x)
   * - ``VDD``
     - M9
     - 15
     - 9.456 to 311.856 um
   * - ``VSS``
     - M9
     - 15
     - 7.456 to 309.856 um

.. list-table:: Grid (``flow/pdn.tcl``)
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - M1, M2
     - followpin rails of the standard-cell rows
     - 0.018 um
     - row
   * - M5
     - straps over the core; over each SRAM, straps down to its M4 supply rails
     - 0.12 um
     - 5.4 um; 2.16 um over the SRAMs
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
   * - M7
     - straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh; the M9 straps are the pins
     - 1.6 um
     - 21.6 um

Sign-off's static IR check on P10b (``53cfd40``) held every point of the M9
pins at the supply and loaded the grid with the instance powers of the
sustained workload at TT (0.7 V):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of the 2% limit (14 mV)
     - left for the chip
   * - ``VDD``
     - 7.72 mV (1.10%), at ``u_bnd.u_macro``
     - 55%
     - 6.28 mV (0.90%)
   * - ``VSS``
     - 7.36 mV (1.05%), at ``u_bnd.u_macro``
     - 53%
     - 6.64 mV (0.95%)

The block's drop and the chip's drop to the M9 pins add, so the chip's grid
must keep its own share within the remainder. The figure assumes that the
chip holds the whole length of every M9 strap at the supply. Bumps that
feed the straps at a few points raise the drop inside the block too, which
has not been analysed.

Power on the sustained workload (sign-off's power check on P10b, functional
mode, activity from the bench's ``workload`` run without cell delays, so
glitch power is left out):

.. list-table::
   :header-rows: 1

   * - corner
     - total
     - internal
     - switching
     - leakage
   * - TT (0.7 V, 25 C)
     - 116.9 mW
     - 72.7 mW
     - 22.8 mW
     - 1.4 mW
   * - SS, FF
     - not run
     -
     -
     -

The four columns add up to 96.9 mW. The rest of the total is the 20 mW that
the specification assumes for the eight SRAMs, which sign-off adds to the
fakerams' own Liberty power (42.6 mW in the macros in all). The fakerams'
views are not real memories, so every power and IR figure that includes
them is an estimate.

APB programming
---------------

For each frame of a stream ``s``:

1. Write the stream's context registers at ``0x100 + 0x80*s``: frame size,
   format and tile grid, CDEF strengths, the three plane bases and the
   strides. Bases and strides must be multiples of 16.
2. Write ``s`` to ``COMMIT`` (``0x010``). PSLVERR means that the core is in
   reset, a commit is in flight, the stream is still active or the frame is
   larger than 8192 by 8184, and nothing has changed.
3. Poll ``STATUS`` (``0x004``) until bit 8 is 0 and bit ``4+s`` is 1, within
   eight ``pclk`` cycles of the write. Only then may the tile cores send the
   frame's tile-done events and link flits.
4. Wait for ``DONE[s]`` in ``IRQ_STATUS`` (``0x008``, with ``irq`` if enabled
   in ``IRQ_ENABLE``), clear it by writing 1, and read ``FRAME_COUNT``. The
   stream is then inactive.

The context of frame N+1 may be written while frame N runs, since it
reaches the core only at the next commit. ``FLIT_ERR``, ``TDN_ERR`` and
``AXI_ERR`` are sticky bits of ``IRQ_STATUS`` for a dropped flit, a dropped
tile-done event and an error response.

Border link
-----------

The tile cores must keep to the sender contract of :doc:`interface`, or
segments can deadlock in the block's two slots:

* all flits of one segment are sent back to back (no flit of another
  segment between them; idle cycles are allowed), and only after the tiles
  that the segment reads have finished,
* the words of a segment may come in any order, the flit with ``last`` set
  at the end,
* tile-done events never wait for the link,
* a stream sends no event or flit of a new frame before ``STATUS`` shows
  that frame's commit,
* every word of a segment is sent once.

A full 64-row vertical segment is 523 flits. ``lnk_ready`` depends only on
state inside the block. It is low while the link is idle and rises by the
second cycle of an offer, so the sender raises ``lnk_valid`` without waiting
for ``lnk_ready``.

AXI fabric
----------

* Every burst is INCR with 16-byte beats and ID 0, ``axi_awcache`` 0011 and
  ``axi_awprot`` 000. There are no ID, size or burst ports.
* At most 16 bursts are outstanding, W beats follow the address order, and
  ``axi_wvalid`` can rise before its address is accepted.
* Each output line is one burst of at most 44 bytes, split at 4 KB
  boundaries, and no two bursts of a frame write the same byte.
* A response other than OKAY sets ``AXI_ERR``, and the frame still
  completes.
* At the plan's two lanes the fabric must return write responses within
  about 110 clocks to sustain one sample a lane a clock (Link and AXI
  traffic in :doc:`plan`). The block as built has one lane, so it issues
  bursts at half that rate.

Scan
----

Scan is full, with 16 chains from ``scan_in[N]`` to ``scan_out[N]``, each
inside one clock domain. Shift holds ``scan_en`` at 1 and clocks ``clk``
and ``pclk`` at 100 MHz. ``scan_en`` is also the test enable of every clock
gate, so every register shifts. The SRAM macros are not in the chains.
SDFHx1 has only an inverted output, so every flop inverts the shifted bit.

.. list-table:: Chains of P10 (``53cfd40``)
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 13
     - ``clk``
     - 2,510 or 2,511
   * - 14 and 15
     - ``pclk``
     - 1,031 or 1,032

A load of the longest chain takes 2,511 shift cycles, 25.1 us at 100 MHz.
``make check-scan`` shifted a pattern through all 16 chains of P10c's final
netlist (37,211 flops, commit ``4ac7cdb``) and passed.

Limitations and open items
--------------------------

The whole sign-off on P10b ended ``SIGNOFF FAIL``. Fourteen checks passed,
among them equivalence, gate-level simulation, the bench, coverage,
mutants, placement, the grid and power. Nine stay open, each in
``signoff/pending`` with its figure. Those that matter at the chip:

* **Routing, DRC and LVS.** P10b carries one pass of detailed routing, which
  left 39,717 violations by the router's count (46,182 in sign-off's router
  check). DRC fails 14 of 17 items (M4.S.2 774, M4.AUX.3 404, M4.S.1 302 and
  more), and LVS finds 2,783 shorts, among them ``VDD`` to ``VSS``. The
  cleaning stage of detailed routing stopped on DRT-1231. The GDS is
  therefore a placement and pin reference, not a layout for tape-out.
* **Timing.** Sign-off on P10b reads SS setup -34.9 ps (19 of 76,268
  endpoints) and hold -8.7, -9.5 and -15.3 ps at SS, TT and FF (21, 39 and
  105 endpoints, on scan inputs), in both modes. The ECO of run P10c
  (``4ac7cdb``) on the same database reached -3.9 ps of SS setup and
  -6.4 ps of hold at FF in sign-off's slack check, but no views have been
  written from it.
* **Clock tree.** ``clk`` has 587.8 ps of insertion and 115.8 ps of skew
  against 350 and 80 (``make check-clock`` on P10, ``53cfd40``), and clock
  pin slew at TT reaches 140.5 ps against 60 on 150 of 37,211 pins
  (sign-off on P10b). ``pclk`` meets both targets.
* **Electrical.** 27 pins exceed the slew limit at SS on P10b, worst
  ``u_seq.u_cdef_front.staged[145]_reg/D`` at 340 ps against 320.
* **Constraints.** The functional SDC gives the scan ports delays that no
  functional budget covers (sign-off's sdc check). They are unused while
  ``scan_en`` is 0.
* **Size.** 160,529 cells by sign-off's count against its ceiling of
  150,000, at LANES = 1, the smallest build. The specification planned
  about 50,000.
* **RTL against the final netlist.** Sign-off's register-by-name check
  finds 1,159 of 39,067 registers and 20 of 855 SRAM inputs different, all
  traced to registers that synthesis removed or re-encoded. The equivalence
  check between the synthesized and the final netlist passes.
* **Stage balance** (requirement 5) is missed: from routed SS timing of
  P10b, lane stages s00 and s13 lie within 150 ps of the block's worst path
  and the others 284 to 711 ps from it.

Limitations of this revision:

* The block has one lane. It writes one sample a clock, with a lane
  efficiency of 0.980 on the sustained workload (48,384 samples in 49,390
  cycles, sign-off on P10b).
* The fakerams are stand-ins: timing, power and IR figures through them are
  estimates, and their layouts are empty cells in the GDS.
* The Liberty views model the functional mode only. No view models scan
  shift, whose ports the functional SDC holds off.
* ``make check-views`` compares the views' names, directions, ranges and
  pin geometry. It does not compare timing between the views and
  sign-off.
