F2: back end of P5 to detailed routing
======================================

F2 took run P5's clock-tree database (P5b, netlist and placement of
``bc255fb``) through global and detailed routing with the flow of
``b86ae85`` and later, to give the block its first routed database.

Global routing
--------------

Global routing found no overflow (M2 at 56.2%, M3 39.5%, M4 37.6%, M5 to M7
under 20%) and 2,165,084 um of wire. With global-route parasitics setup was
-115.8 ps and hold -63.9 ps. Repair added 517 buffers for slew, brought setup
to +0.2 ps in 563 passes, and added 1,093 hold buffers, after which the
stage ended at::

   worst slack max -23.93
   tns max -68.88
   worst slack min 4.31
   tns min 0.00

The hold buffers of the tree stage had left -52.5 ps on scan inputs
(``u_seq.u_param_regs.load_str_q[67]_reg/SI``), and this stage repaired them.

Unreachable macro pins
----------------------

Detailed routing, on the coarser gcells of probe D1, stopped at the end of
its first batch::

   [ERROR DRT-0255] Maze Route cannot find path of net u_prm.rdata[32] in worker of routeBox ( 159600 207480 ) ( 167580 215460 ).
   Error: detail_route.tcl, 30 DRT-0255

Eleven nets failed alike, among them the clock nets of two macros
(``clknet_sram_4``, ``clknet_sram_7``) and read data of ``u_prm`` and
``u_band_v``. F1 had shown the same message on 22 pins before memory
stopped it. Pin access had found no planar access point on any macro pin::

   #macroValidPlanarAp    = 0

The fakeram pins are 24 nm squares on M4 at the macro's east edge, and
every macro stood so that the pin centres lay 6 nm below an M4 track
(track origin 12 nm, pitch 48 nm). Off the track a pin can only be reached
by a via to the one M5 track over the macro's edge, which all the pins of
that edge share. Where an M6 strap of the grid crosses the edge
(``u_prm/rd_out[32]`` lies 0.29 um above one) or the edge ends, a pin finds
no free way up.

Fix
---

``flow/floorplan.tcl`` now moves each macro down onto the M4 track grid,
42 nm for every macro here, and ``scripts/check_targets.py`` checks every
macro signal pin for it (it fails on P5's floorplan, with 1,623 pins off
track). For F2 the same move was made on the globally routed database by
``runs/F2_macro_tracks.tcl``: the macros were moved, the power grid was
removed and built again from ``flow/pdn.tcl``, and pin access and global
routing ran again without repairs. Pin access then found planar access on
every macro pin::

   #macroValidPlanarAp    = 1484
   #macroValidViaAp       = 0

The new grid lost three via stacks from M2 to M5 under ``u_bnd``
(``PDN-0195``), whose rail now passes inside the macro's halo, and stayed
connected. Global routing again had no overflow (2,169,178 um), with setup
-4.1 ps (TNS -8.1 ps) and hold -1.3 ps (TNS -1.9 ps) from global-route
parasitics.

Detailed routing
----------------

Detailed routing then ran on 12 threads from the moved database. It
found every macro pin. The passes, as the router reported them:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - peak memory
   * - first (iteration 0)
     - 56 min
     - 83,871
     - 41.1 GB
   * - second (iteration 1)
     - 51 min
     - 11,721
     - 44.7 GB
   * - third (iteration 2)
     - stopped at half the pass, after about 25 min
     - 10,850 at that point
     -

The second pass came within 3 GB of the machine's 47 GB, so a 16 GB swap
file was added on the machine while it ran, outside the repository. After
the second pass most violations were end-of-line keep-outs on M2 (4,773),
then spacing and shorts on M2 to M4.

The machine that held the run was replaced during the third pass, and the
run, its databases and its logs were lost with it, so F2 left no routed
database. The figures above are the router's lines as read while it ran.
