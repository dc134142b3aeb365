P1: first placement of the full block
=====================================

The first placement ran the netlist of run S1b (LANES = 1, commit
``f9b91a4``) through floorplan, scan swap, power grid and global placement
at 1.0 GHz with 8 threads. It decided three things: global placement is
routability-driven only, ``scan_en`` gets its own buffer tree before repair,
and the RTL has to be cut into shorter stages before placement can close.

Floorplan
---------

The floorplan stage gave a core of 341.280 x 213.300 um (1.6:1) from
30,502 um² of cells at their scan size and 8,086 um² of macros at 53%:

::

   cells 30502.2 um2, macros 8085.8 um2, core 341.280 x 213.300 um
   scan flops: 28527

``signoff run --early`` on the power-grid database passed its placement (tap)
item, sdc (23 items), constrained (19) and exceptions (3).

Global placement
----------------

Timing-driven global placement (``-timing_driven -routability_driven``)
reached its first timing checkpoint at an overflow of 0.633 and then
rebuffered the whole design::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 285, overflow: 0.633, keep resizer changes at: 1, HPWL: 1509192021
      157600 |     +3.1% |   12484 |    25386 |     39991

It had handled 157,600 of 197,591 pins after 80 minutes, with a second
checkpoint still to come, and we stopped it. Routability-driven placement of
the same database took 8 minutes. It reverted once on a divergence and ended
at an overflow of 0.210, with 0.30% of the routing tiles overflowed and the
top 0.5% of tiles at 1.03 of capacity::

   [WARNING GPL-0999] Revert to iter: 1313 overflow: 0.210 HPWL: 1687953592
   [INFO GPL-1014] Final placement area: 34211.80 (+0.85%)

``global_place.tcl`` now runs without ``-timing_driven``, and timing is
repaired in the next stage.

Electrical repair
-----------------

``repair_design`` had not finished after 40 minutes. A stack sample showed it
in the Steiner tree builder on every repair. ``scan_en`` has 28,538 pins,
and the next largest signal net, the core reset behind ``axi_drain_done``,
has 2,023. ``repair.tcl`` now gives ``scan_en`` a two-level tree by location
before ``repair_design``, and the step then took 10 minutes::

   scan_en tree: 1024 leaf and 64 trunk buffers
       final |     +2.1% |     627 |    4228 |          1886 |         0

Timing
------

After electrical repair, setup at SS with ideal clocks was far from the
period:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - worst slack (ps)
     - endpoints
   * - ``u_seq.u_box_front.s00_window``
     - -1,815
     - 350
   * - ``u_seq.g_lane[0].u_lane/count`` (latency monitor)
     - -1,249
     - 24
   * - ``u_dir.u_dir_core.chain_a``
     - -1,228
     - 494
   * - ``u_dir.u_dir_core.chain_b``
     - -1,067
     - 495
   * - ``u_out.line_ready`` and ``desc_fifo``
     - -976
     - 113
   * - ``u_seq.g_lane[0].u_lane/s00_window``
     - -865
     - 490

WNS was -1,814.6 ps and TNS -3,560,790 ps over 8,116 endpoints. The worst
path runs from ``u_seq.slot_state`` through the slot decode, the box front's
address arithmetic, its select decode and a buffered select tree into the
window multiplexer, 45 cells deep. No sizing closes that, so we stopped
``repair_timing`` at its first pass. The long paths are being cut in the RTL,
unit by unit, before the next placement.

Not done
--------

This run has no detailed placement, so it gives no stage-balance report, no
placed picture and no SLVT share. ``make checks`` passed on its global
placement database in 2 minutes 53 seconds.
