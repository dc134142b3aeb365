P22: make signoff on the RTL with the port mends
=================================================

P22 takes the RTL with the four port mends (plane extent of 14 bits, the
AXI master's skid register in the core reset's drain, the direction
search's second core and the transposer's reads one row ahead) and the
stage-balance check that fails on a miss, by ``make signoff`` in an empty
build folder of its own, 8 threads.

It started on ``17967c5``. Synthesis gave 210,497 cells (the frozen RTL of
``581d96a``: 197,536), and in the outline declared at that freeze (807
rows) the floorplan started at 55.70%, outside the specification's 53% that
``make checks`` and ``make check-outline`` hold. The run was stopped in its
power-grid stage, the outline was declared again from this netlist
(``6bf65f7``: 827 rows, die 364.176 x 227.610 um, 53.04% at the start), and
``make signoff`` went on in the same checkout and build folder from the
floorplan.

After electrical repair that placement read -742.9 ps at SS (placement
estimates, ideal clocks) on ``u_prm``'s write data, and -610 to -304 ps on
``cdlr_link_rx``'s slot and write-queue registers and ``u_prm``'s address:
the transposer's yield to a waiting ``u_prm`` write (``facf06d``) was formed
from the link's write-queue head in the same clock and ran through the
transposer's request and the ``u_prm`` grant, 1,663 ps on the worst path
with the long wires between the units (``report_checks`` on
``3_2_repair.odb`` in a session outside the flow). The run was stopped in
its setup repair, the yield was registered (``6b8f423``), and ``make
signoff`` started again at ``6b8f423`` from synthesis in the same build
folder. The checkout also carries ``6a895aa``, whose ECO routing session
finds its own access points.

Sign-off's ``rtl`` check on the synthesized netlist of ``17967c5`` (with a
link to the floorplan, ``--only rtl``) passed every item and failed only on
its pending row, which names P20's final netlist.

Stage times of the run from ``6b8f423`` (wall clock, beside CI and bench
runs on the same machine):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 11
   * - floorplan, scan flops, power grid
     - 3
   * - global placement
     - 4
   * - electrical repair
     - 10
   * - setup repair at placement
     - 28
   * - detailed placement, scan stitching, cloning
     - 5

Synthesis and placement
-----------------------

* Synthesis: 210,186 cells; floorplan 827 rows at 53.00% of that
  netlist's area.
* After electrical repair: -240.3 ps at SS, worst at
  ``u_out.line_ready_reg/D`` (from ``u_out.fill_count`` through the
  transposer's row-held test and write request), then ``u_out.head_group``,
  ``u_link.older_slot`` and ``slot_state`` (through the ``u_prm`` grant into
  the link's write-queue completion) and ``u_out.tile_stride``, all within
  -241 to -152 ps; no path through the yield is among them.
* Setup repair: +10.16 ps. ``flow/report.tcl`` on ``3_4_place.odb`` (run
  outside the make, placement estimates, ideal clocks): worst SS setup
  +6.2 ps, TNS 0.
* Stage balance at placement (``flow/stage_balance.py`` on that report):
  11 of 24 unit stages within 150 ps of the worst path, 13 outside, among
  them ``u_cdef/s03`` and ``s04``, ``u_combine/s13`` and ``s14``,
  ``u_wiener/s02``, ``s04`` and ``s05``; the script exits 1, as it now
  must (P20 placed: 10 of 24).
* Cloning: 5 registers into 14 clones; the stage's worst slack went from
  -3.8 to -12.4 ps; ``scripts/check_cloning.py`` fails on
  ``u_seq.front_plane[1]_reg`` (slot_select, fanout 22 after cloning, 16 of
  the 100 worst paths). ``u_cdef.s01_damping[1]``, the register that failed
  the check on the frozen RTL, starts none of them.

Clock tree
----------

The tree stage took 16 minutes: 521 clock gates split into 3,056 copies,
666 moved onto their upper gate's clock, a trunk of 3 buffers to the
centre of the sinks at (200.8, 106.6) um, 84 nodes and 256 taps of 14 to
15 sinks, and 3,095 hold buffers (P20: 2,628). ``scripts/clock_report.tcl``
on ``4_3_cts.odb`` (placement estimates, run outside the make) reads
``clk`` 39,995 sinks, insertion 363.3 ps at
``u_seq.u_param_regs.prm_cdef_blocks[136]_reg/CLK`` against the target of
350, skew 64.1 ps, SRAM clock pins 299.2 to 312.8 ps, and ``pclk`` 184.9
and 24.7 ps, so ``make check-clock`` fails on insertion. P20's tree in the
807-row outline read 341.3 ps; the tree was not changed for the larger
outline.

The tree stage's netlist (``write_verilog`` without the tap cells, beside a
link to ``4_3_cts.odb``) passes sign-off's ``equiv`` (6 of 7 items, 136 s)
and ``rtl`` (7 of 8 items, 1,185 s), each failing only on its pending row,
which names P20's final netlist (``--only equiv,rtl -D final=FOLDER``, 2
jobs, beside global routing). ``rtl`` notes that 105 of 130,338 compare
points, the AXI master's ``aw_skid_addr`` among them, rest on 20,000 random
cycles rather than a proof.

Global routing
--------------

Global routing ended with no overflow after 3 extra iterations, 2,128,796
um (P20: 2,082,936 um), SS setup -40.99 ps before its repair and +0.02 ps
after it (524 buffers in 263 nets, 16 more), hold -12.95 ps; it took about
35 minutes.

Sign-off's ``gatesim`` on the same tree-stage netlist (``--only gatesim``, 2
jobs, beside detailed routing) passes 24 of 24 tests in 2,659 s, failing
only on its pending row.

Detailed routing
----------------

The first routing session ended with no violation after 4 passes, every
net routed and no antenna violation in the flow's check
(``reports/route_passes.rpt``)::

   pass offset mode violations minutes memory_gb
   0 0 ALL 85906 33.6 22.8
   1 0 DRC 9207 35.6 24.1
   2 -1 DRC 205 5.9 24.5
   3 -2 DRC 0 0.5 24.5

75.6 minutes in all (P20: 76.4, 83,144 after the first pass), beside a CI
run and the gatesim check. ``runs/P22_route.png`` is ``flow/picture.py`` on
a DEF written from ``5_2_route.odb``.

ECO
---

The plan read the first routed database with its extracted parasitics at
setup SS -29.5 ps (TNS -160.3 ps), hold SS -28.6 ps and FF -57.1 ps. The
edit session (``reports/eco_edit.rpt`` and its log)::

   after repairing slew and capacitance at 26 cells: setup SS -29.5 ps, hold SS -28.6 ps, hold FF -57.1 ps
   after threshold-voltage swaps before hold repair: setup SS 10.3 ps, hold SS -28.6 ps, hold FF -57.1 ps
   hold round 1: 2659 endpoints within 10 ps, 2659 buffers
   ...
   hold round 9: 2 endpoints within 10 ps, 0 buffers
   after 4842 hold buffers at pins (2 of them taken out again): setup SS 1.7 ps, hold SS 21.4 ps, hold FF 9.8 ps
   after threshold-voltage swaps behind the hold buffers: setup SS 10.3 ps, hold SS 21.4 ps, hold FF 9.8 ps

Two endpoints keep less than the 10 ps hold margin, ``u_out.head_group[12]``
(9.8 ps) and ``u_out.issue_bytes[177]`` (9.9 ps), where a buffer would break
setup. P20's edit session put 2,803 pin buffers and P21's 2,837; the edits
are estimates from the edit session's parasitics until the ECO's routing
session and extraction judge them.

ECO routing
-----------

The ECO's routing session was the first run of ``6a895aa`` (the router
finds its own access points). The machine session in which it started
ended during it; ``make signoff`` was started again in the same checkout,
moved to ``5e1082b`` (only documents and ``signoff/pending`` changed), and
went on from that session. It removed the wires of the 22,743 nets with a
pin on a worker edge and ended with no violation after 5 passes, every net
routed and no antenna violation in the flow's check
(``reports/eco_route_passes.rpt``)::

   pass offset mode violations minutes memory_gb
   0 0 INCR 49441 14.6 25.2
   1 0 DRC 11913 33.7 26.5
   2 -1 DRC 156 6.6 26.5
   3 -2 DRC 1 0.5 26.5
   4 -3 DRC 0 0.0 26.5

55.4 minutes in all. No DRT-1231 showed, where P21's session with the
stored access points stopped on it; one run does not show that the stored
access points were its cause.

Sign-off's first whole run
--------------------------

The final stage (4 minutes), the GDS, the picture and the views of the
three corners (9 minutes) followed, and ``signoff run signoff/cdlr.toml -j
8`` ran on that final database (its lock check found no locked limits
beside that checkout, so the limits were not compared). It was stopped after 2 hours 34 minutes,
during its routing check, once the mend below was written; the checks that
had ended::

   PASS  size, structure, design, placement, bench (16 of 16), coverage,
         mutants, crossings, grid, electrical (16 of 16), corners, drc
         (171 of 851 windows), exceptions, constrained, clocks (16 of 16),
         sdc, macros
   FAIL  equiv, gatesim (24 of 24 tests), rtl, power: only on their pending
         rows, which named P20's scan reorder defect
   FAIL  parasitics: cg_gclk_2637 has partial parasitics at SS, TT and FF
   FAIL  lvs: cg_gclk_2637 open, u_seq.u_rlb.line_row[1704]_reg/CLK on M1
         at (196.371, 129.990) um does not reach cg_copy_2637/GCLK
   FAIL  slack: setup func SS -5.6 ps, u_out.head_index[0]_reg/QN to
         u_out.head_group[12]_reg/D, 1 of 88,746 endpoints
   OPEN  ir: VSS 2.11% (14.8 mV) against 2%, VDD 1.65%

Two faults of the layout and one miss of the grid:

* The open clock net. The ECO's slew repair (``repair_design`` in
  ``flow/eco.tcl``) resized ``u_seq.u_rlb.line_row[1704]_reg`` from SDFHx1
  to SDFHx2. The edit session removes the wires of the nets of resized
  cells, but only of signal nets, so the leaf clock net ``cg_gclk_2637``
  kept its wires, which no longer reach the new cell's CLK pin. The flow's
  own checks after routing (``design_is_routed``, the router's violations)
  do not see an open pin on a net that has wires.
* The setup miss. The path ends in three hold buffers of the edit session
  (``u_out.head_group[12]`` kept 9.8 ps of FF hold there), and the edit
  session read the endpoint at +10.3 ps on its estimates for the new
  wires.
* The drop on VSS lies at four clock tap buffers (``clkbuf_tap_1_3_0_0`` to
  ``_3``, BUFx16f) placed together at (167.6, 172.3) um in a channel
  between SRAMs, where the row-edge cells beside them read the same drop.
  The grid was not changed for the larger netlist (M5 and M6 straps every
  5.4 um, M7 every 10.8 um, the M8 and M9 mesh every 21.6 um, the M9
  straps as pins).

Mend
----

``391937a`` adds a mend stage on the ECO's routed database, ahead of the
final stage (``flow/mend_plan.tcl``, ``flow/eco_mend.tcl``), and ``make
eco`` ran it in a second checkout at that commit with the same build
folder. The plan extracts the database and names each net whose extracted
wires miss a load pin (OpenSTA's annotation report); on P22's database it
named ``cg_gclk_2637`` alone (106 drivers without parasitics have no
load: unread SRAM outputs and unread ports) and read setup SS -5.6 ps, hold
SS +21.1 ps and FF +5.3 ps, as sign-off did. The mend session
(``reports/mend.rpt``)::

   routed: setup SS -5.6 ps, hold SS 21.1 ps, hold FF 5.3 ps
   after global routing: setup SS -5.6 ps, hold SS 21.1 ps, hold FF 5.3 ps
   after 4 threshold-voltage swaps: setup SS 10.0 ps, hold SS 21.1 ps, hold FF 5.3 ps
   open_nets_cleared 1
   pass 0 INCR: 0 violations, 7.7 minutes, 29.4 GB

It took 35 minutes (plan 6). Its first two attempts stopped on faults of
the new scripts, each mended before the next: ``get_ports -of_objects`` on
a net (STA-0100) in the plan, and in the mend session the swaps without a
global routing in the session (signal 11 in the global router's
``addDirtyNet``, called by ``swapMaster``, as in P20's ECO) and a
``findMaster`` call on the block instead of the database. The defect in
``flow/eco.tcl`` that left the net open is not mended, so that ``make``
rebuilds this layout; the mend stage finds such nets in any run.

Sign-off's second whole run and the own checks
----------------------------------------------

``make final views`` then wrote the final database from ``5_6_mend.odb``
(in the second checkout, moved to ``1f5a182``, whose ``signoff/pending``
no longer holds the rows of P20's scan reorder defect), and
``signoff run signoff/cdlr.toml -j 12 --record`` started at 12:02 beside
the project's own checks. The machine session ended during the run, after
its corners check, and ended the run with it. The checks that had ended
(elapsed seconds)::

   PASS  lock 0, size 48, design 82, structure 104, bench 182 (16 of 16),
         coverage 403, equiv 435 (6 of 6), mutants 898, gatesim 1430
         (24 of 24), rtl 1791 (7 of 7), drc 1810 (171 of 851 windows),
         lvs 3050 (7 of 7), grid 3163, power 3852, placement 4025,
         crossings 4026, electrical 4371 (16 of 16), parasitics 4385
         (3 of 3), slack 4393 (36 of 36), corners 4393

Worst slacks in sign-off's timing reports: setup +10.0 ps at SS
(``u_seq.u_box_front.u_box.s01_middle_square[61]_reg/D``), hold +5.3 ps at
FF (``u_seq.u_rlb.line_row[2889]_reg/SI``), in both modes. The lvs and
parasitics checks pass every item, so the mend closed the open net, and
the slack check passes, so it closed the setup miss. The exceptions,
constrained, clocks, sdc, ir, macros, routing, goals and record checks
never ran; in the first whole run exceptions, constrained, clocks, sdc
and macros passed and ir failed on VSS (2.11%), and the mend does not
change the grid. The run has no verdict, and ``runs/signoff.csv`` was not
renewed. The next layout (P23) takes the RTL and flow changes that
followed, so this run was not started again.

The own checks (``make -k check-slvt check-outline check-clock
check-clock-routed check-cloning routed-reports xcheck check-scan`` on the
mended final database; exit 2):

* ``check-slvt``: 6,070 of 238,858 cells SLVT (2.54%), PASS.
* ``check-outline``: 53.00% at the start, 58.09% on the final database,
  PASS.
* ``check-clock`` (tree stage, placement estimates): ``clk`` 363.3 ps and
  64.1 ps, FAIL on insertion.
* ``check-clock-routed`` (extracted): ``clk`` 425.9 ps insertion at
  ``u_seq.g_lane[0].u_lane/s00_cdef_window[132]_reg/CLK`` and 117.9 ps
  skew, SRAM clock pins 308.0 to 357.0 ps; ``pclk`` 184.9 and 32.7 ps;
  FAIL on both (P20's final database: 375.5 and 102.3 ps).
* ``check-cloning``: FAIL on ``u_seq.front_plane[1]_reg``, as above.
* ``routed-reports``: worst SS setup +10.0 ps, TNS 0; stage balance 16 of
  24 unit stages within 150 ps, outside ``lane/s15`` (157.8 ps from the
  worst), ``u_box_front/s02`` (232.9) and ``s06`` (162.2), ``u_cdef/s04``
  (156.1), ``u_combine/s13`` (170.5) and ``s14`` (381.5), ``u_wiener/s04``
  (232.5) and ``s05`` (223.6); FAIL.
* ``xcheck``: PASS. ``check-scan``: 42,211 flops on 16 chains shift, PASS
  (336 s).

``runs/P22_final.png`` is ``flow/picture.py`` on the mended final DEF
(fillers over the whole core); ``runs/P22_route.png`` shows the wires.
