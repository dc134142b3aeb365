P26: the mended flow's layout to sign-off, and the routed clock tree's causes
=============================================================================

P26 runs ``make signoff SIGNOFF_JOBS=14`` from 02:12 in an empty build
folder of its own at ``9bbafa1``: P25's RTL and flow, with the mend that
routes every net left without wires and the final stage's open-net check
(``79716eb``, ``9555980``). Nothing else ran beside it but the probes
below, which read its databases from folders of their own. ``5965874``,
committed after the start, changes two comments only (the chroma flag in
``rtl/cdlr_seq.sv`` and the mend's swaps in ``flow/eco_mend.tcl``); the
run keeps ``9bbafa1``'s files.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis (started 02:12)
     - 02:20
     - 8
   * - floorplan, scan flops, power grid
     - 02:24
     - 4
   * - global placement
     - 02:27
     - 3
   * - electrical repair
     - 02:40
     - 13
   * - setup repair, detailed placement
     - 03:13
     - 33
   * - scan stitching, cloning
     - 03:20
     - 7
   * - clock tree
     - 03:41
     - 21
   * - global routing
     - 04:11
     - 30
   * - detailed routing
     - 05:39
     - 88

Up to the first routed database P26 repeats P23, P24 and P25 to the
figure: 53.04% at the floorplan, the cloning report (worst -28.5 ps before
and after), 3,210 hold buffers in the tree stage, global routing with no
overflow at 2,142,136 um and -48.79 ps before its repair, and detailed
routing with no violation after 7 passes at P25's counts
(``reports/route_passes.rpt``)::

   pass offset mode violations minutes memory_gb
   0 0 ALL 93252 41.9 25.1
   1 0 DRC 11581 36.9 28.2
   2 -1 DRC 207 6.0 28.2
   3 -2 DRC 9 0.8 28.2
   4 -3 DRC 1 0.1 28.2
   5 -4 DRC 1 0.0 28.2
   6 -5 DRC 0 0.5 28.2

Routed clock tree
-----------------

Probes outside the tree read P26's databases for the SS arrival at every
``clk`` register and SRAM clock pin (the project's measure counts both):

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - latest
     - earliest
     - mean
     - spread
   * - tree stage, placement estimate
     - 375.3
     - 312.0
     - 345.6
     - 63.3
   * - global routing stage, global-route parasitics
     - 429.5
     - 336.2
     - 376.4
     - 93.3
   * - first routed database, extracted (``eco/routed.spef``)
     - 438.6
     - 323.8
     - 371.1
     - 114.8

The latest sink is ``u_seq.u_rlb.tap_offset[265]_reg`` after routing, as
in P24. Global-route parasitics already carry most of the routed increase,
so the causes can be read at global routing:

* **Tree nets off M6 and M7.** The flow gives the clock nets M6 and M7
  (``set_routing_layers -clock``), but the global router's layer
  assignment treats that range loosely: 8 of the tree's 97 trunk, node and
  repeater nets have guide runs longer than 2.3 um on M2 to M5, 306 of
  their 4,376 um, and 34 of the 256 tap nets. The third trunk net, which
  feeds the four centre buffers and so every sink, has 98.6 of its 102.4
  um on M5, and the arrivals behind it are 16.6 ps later than the estimate
  at every centre buffer, against 2.0 ps at the end of the trunk. The same
  routing in a session of its own, with and without pin access first,
  repeats it (11 nets without pin access); moving the trunk's last buffer
  and the centre buffers 0.9 to 4.3 um east puts the trunk net on M7.
  With ``global_route -resistance_aware`` on the same database, no tree
  net has such a run on M2 to M5, the tap nets' runs there fall from 998
  to 298 um, the router ends with no overflow at 2,138,479 um in 8.8
  minutes (1.6 without), and the global-route parasitics read 389.0 ps
  latest, 320.6 earliest, 356.6 mean (spread 68.4 ps), against 429.5,
  336.2, 376.4 and 93.3.
* **Long third-level arms.** The three arms of 122 to 197 um that P24's
  record counted are not placement moves: no tree buffer moved between the
  tree stage and global routing, and the planned node points that lie on
  macros (``u_bnd``, ``u_prm``, ``u_band_u``) are at most 5.9 um from the
  nearest point clear of them. They are the SRAM clock feeds:
  ``clknet_node_0_1_0`` (176.3 um) drives its four taps and the buffers of
  three SRAM clock pins 80 to 100 um north, ``clknet_node_0_1_3`` (121.1 um)
  and ``clknet_node_1_1_3`` (118.9 um) one and two. The feed rule picks the
  buffer whose arrival plus an estimate of the wire comes closest to the
  SRAM target, which favours an early buffer far away.

Probes of the two mends
-----------------------

Each probe runs the flow's tree stage or global routing stage outside the
tree on P26's databases, from folders of their own:

.. list-table::
   :header-rows: 1

   * - probe
     - latest
     - earliest
     - mean
     - spread
     - SS setup after the stage's repair
   * - P26's global routing stage (default router, feeds at any distance)
     - 429.5
     - 336.2
     - 376.4
     - 93.3
     - -3.48
   * - feeds within 40 um, default router (x1)
     - 418.9
     - 332.2
     - 361.6
     - 86.7
     - -0.44
   * - P26's tree, ``-resistance_aware``, first routing only
     - 389.0
     - 320.6
     - 356.6
     - 68.4
     -
   * - feeds within 40 um, ``-resistance_aware`` (x2)
     - 393.6
     - 326.4
     - 356.3
     - 67.2
     - -0.22
   * - feeds within 50 um, ``-resistance_aware`` (x3, the flow now)
     - 389.4
     - 328.6
     - 356.3
     - 60.8
     - -0.44

All figures are SS arrivals in ps with global-route parasitics. The
resistance-aware router also left less to repair: x2 read -31.68 ps before
the stage's repair, where P26 read -48.79, and hold +0.30 ps before it and
-0.38 after, where P26 read -20.57 after. With it, the upper tree's
arrivals lie within 6 ps of the placement estimate down to the second
node level and within 16 ps at the taps (x2 against its tree stage), so
the estimate of 375.3 ps itself is now most of the insertion. With feeds
within 40 um, ``u_intr0``'s clock came 45 ps after the SRAM target (360.7
ps at the tree stage, no buffer of the right arrival within 40 um); the
span is therefore 50 um, which reaches the second-level node buffers 44 to
46 um from its pin: in x3 the eight SRAM clock pins read 328.6 to 339.9 ps
with global-route parasitics, the tree stage put 3,177 hold buffers (P26:
3,210), and global routing ended with no overflow at 2,140,203 um, hold
-3.01 ps after its repair.

No probe took a mend through detailed routing: the extracted figures of a
layout with them are not known, and the routed increase over global-route
parasitics on P26 (+9.1 ps latest, +21.5 ps spread) is the only guide.

ECO, mend and final stage
-------------------------

The ECO's edit session (ended 06:16) repeats P23's: 2,990 hold buffers at
pins, 45 cells repaired for slew and capacitance, 2,132 nets rerouted
(``reports/eco_edit.rpt``). Its routing session ended at 07:37 with no
violation after 4 passes, P23's counts (``reports/eco_route_passes.rpt``)::

   pass offset mode violations minutes memory_gb
   0 0 INCR 51187 17.9 27.5
   1 0 DRC 12825 43.0 29.3
   2 -1 DRC 199 5.6 29.3
   3 -2 DRC 0 0.5 29.3

The mend's plan read P23's figures on the extracted ECO database: setup SS
+6.4 ps, hold SS +25.0 ps and FF +5.2 ps, no open net
(``reports/mend_plan.rpt``).

The mend session made P23's 11 threshold-voltage swaps (setup SS stays at
+6.4 ps) and then listed 40 nets without wires: the nets of the 11 swapped
cells, by a probe that compares the masters of the ECO and mend databases.
They are the count of the open nets in the clean build of ``dcac655``
elsewhere, and they include every net that report names (``net8780``,
``_012459_``, ``_012460_``, ``_012194_``, ``_052613_``, ``_052786_``,
``u_seq.g_ab_single.next_source[3]``, ``u_seq.cdef_bnd_rd_en``). The mend
routed them with no violation after 4 passes, every net routed, no antenna
violation in the flow's check (``reports/mend.rpt``)::

   vt_swaps 11
   open_nets_cleared 0
   nets_without_wires 40
   all_nets_routed 1
   repair_passes 4
   stop_reason {no violation left}
   router_violations 0

The final stage wrote ``final/cdlr.odb`` at 08:08, its SPEF at 08:11 and
the GDS at 08:14 (``runs/P26_final.png`` is its picture). Its reading of
its own SPEF at SS and FF found no loaded net that misses a pin
(``reports/final_open_nets.rpt``: ``open_nets 0``; 107 drivers without a
load carry no parasitics, as in the mend's plan).

Sign-off
--------

The whole sign-off of ``make signoff`` takes longer than this session had
left (P20's ended after 8,165 s), so ``make signoff`` was stopped at the
start of the views, and these ran on the final database, each with an
output folder of its own, from 08:16:

* ``signoff run signoff/cdlr.toml --only routing,lvs,parasitics,antenna
  --out build/signoff/opens -j 8``
* ``signoff run signoff/cdlr.toml --only ir --out build/signoff/ir -j 2``
* ``make check-clock-routed``, then ``make routed-reports``

The project's own checks on the final database with its SPEF:

* ``make check-clock-routed`` fails: ``clk`` insertion 438.1 ps at
  ``u_seq.u_rlb.tap_offset[265]_reg/CLK`` and skew 120.0 ps (earliest
  ``u_intr1``'s clock pin at 318.1 ps; SRAM clock pins 318.1 to 354.0 ps),
  against 350 and 80, and against P20's 375.5 and 102.3; ``pclk`` 177.0
  and 22.5 ps.
* ``make routed-reports`` fails on stage balance: SS setup +6.4 ps, TNS 0,
  14 of 24 unit stages within 150 ps of the worst path, P23's list and
  figures (``lane/s15`` 203.6, ``u_box_front/s02`` 244.2 and ``s06``
  181.8, ``u_cdef/s03`` 155.7 and ``s04`` 197.5, ``u_combine/s13`` 170.0
  and ``s14`` 370.2, ``u_wiener/s02`` 170.7, ``s04`` 226.5 and ``s05``
  238.0 ps from it), against P20's 17 of 24.
* ``make check-cloning`` on P26's cloning report fails on
  ``u_seq.front_plane[4]_reg`` (fanout 4), which starts 3 of the 100 worst
  SS paths, as in P23 (P20: 5 of the 100).

Sign-off's checks on the final database::

   FAIL  ir           2 of 3 items passed, 2649 s
         fail pending/*: nothing fails under the pending row cdlr:ir: remove the row
         note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 3094 s
   PASS  parasitics   3 of 3 items passed, 3759 s

The ir check's own logs read a worst static drop of 7.22 mV (1.03%) on VDD
and 8.67 mV (1.24%) on VSS against 2%: the first sign-off figure of the M5
straps every 2.7 um. Every ir item passes and only its pending row fails,
so the row is removed. The power figures behind it rest on the fakerams'
typical-only views and are estimates. lvs and parasitics pass every item:
no open net is left. The routing check and ``--only slack,clocks,electrical``
were still running when this record was last committed; the other checks
of the whole run (bench, equiv, gatesim, rtl, drc, grid, macros and the
rest) did not run on P26, and no hand-off view was written from it.

