P20: make signoff from an empty build folder, frozen RTL
========================================================

P20 runs ``make signoff`` as one command from an empty build folder on a
new machine, 8 threads. It started on ``b876526``; before any stage that
reads them had begun, the checkout was moved to ``3c196ef``, whose only
change is the ECO stages' reading of the routed SPEF once for each corner
(``flow/eco_plan.tcl``, ``flow/eco.tcl``). Every stage up to the first
routing session therefore ran the files of ``3c196ef``: the RTL of
``581d96a``, the scan order of run H1 and a tree without a non-default
rule (``4d11547``). The ECO stage failed or was stopped three times, and
after each fix ``make signoff`` was started again in the same checkout and
build folder, so the stages from the ECO on ran the files of ``6a55aaf``
(below). P20 is thus not one uninterrupted command.

Stage times (wall clock):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 9
   * - floorplan, scan flops, power grid
     - 4
   * - global placement
     - 3
   * - electrical repair
     - 14
   * - setup repair at placement
     - 31
   * - detailed placement, scan stitching, cloning
     - 4
   * - clock tree with its repairs
     - 18
   * - global routing (12 of them pin access) with its repairs
     - 33
   * - detailed routing, first session
     - 78

Placement, cloning and the tree
-------------------------------

The stages up to global routing repeat P17 to P19 figure for figure, as
they should with the same files at a pinned thread count:

* synthesis 197,536 cells; core 807 rows, 52.96% at the start
  (``scripts/check_outline.py`` passes both items);
* placed SS worst slack +3.4 ps, TNS 0 (``flow/report.tcl`` on
  ``3_4_place.odb``, run beside the make); stage balance 10 of 24 unit
  stages within 150 ps, 14 outside;
* cloning stage: 5 registers into 14 clones, -29.2 ps before and after;
  ``scripts/check_cloning.py`` fails on
  ``u_seq.g_lane[0].u_lane/u_cdef.s01_damping[1]_reg`` (lane_parameter,
  fanout 5, 5 paths);
* tree stage: 2,628 hold buffers, setup +0.02 ps and hold +9.83 ps after
  its repairs; ``scripts/clock_report.tcl`` on ``4_3_cts.odb``: ``clk``
  37,297 sinks, insertion 341.3 ps, skew 60.6 ps, SRAM clock pins 280.7 to
  290.4 ps; ``pclk`` 2,238 sinks, 193.7 and 24.0 ps;
* scan shift (``scripts/scan_shift.py`` on ``4_3_cts.odb``): 39,513 flops
  on 16 chains, PASS in 159 s;
* global routing: no overflow after 3 extra iterations, 2,082,936 um;
  setup -57.29 ps before its repair and -0.46 ps after, hold -12.14 ps
  (TNS -250.2 ps), which the ECO repairs at the pins.

Sign-off's function and size checks
-----------------------------------

``signoff run signoff/cdlr.toml --only design,bench,coverage,mutants,size,goals``
on P20's synthesized netlist, 4 jobs, beside the make::

   PASS  design       14 of 14 items passed, 12 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        16 of 16 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 809 s
   ERROR goals        8 of 9 items passed, 0 s
         error die_area_um2: this run measured no figure die_area_um2

Sign-off counts 197,503 logic cells and 39,513 registers; lines 99.95%,
branches 99.46%, mutants 96.7% of all and 85.0% in control; lane
efficiency 0.9809, latency 16 for each unit type. The goals error is the
run's: the die area is measured only from a layout, which an ``--only``
run of these groups does not read.

Detailed routing
----------------

The first routing session ended with no violation after 4 passes and
76.4 minutes, at 24.4 GB at most (``reports/route_passes.rpt`` and
``reports/route.rpt``)::

   pass offset mode violations minutes memory_gb
   0 0 ALL 83144 33.9 21.5
   1 0 DRC 9001 35.5 24.4
   2 -1 DRC 154 6.5 24.4
   3 -2 DRC 0 0.5 24.4

   all_nets_routed 1
   stop_reason {no violation left}
   router_violations 0
   drc_violations 0
   antenna_violations 0

``P20_route.png`` is this database (``flow/picture.py`` on a DEF written
from ``5_2_route.odb`` by ``write_def``, beside the make). This is the
first routed layout of the project without a router violation: P15's two M4 spacing violations at the top read-data pin of a
lower stacked macro do not recur with the pairs 1.08 um apart
(``08f2754``).

ECO: two faults of the first attempt
------------------------------------

The first ECO attempt (files of ``3c196ef``) stopped ``make signoff``
8 minutes into its edit session, at 04:04, with signal 11 in
``grt::GlobalRouter::addDirtyNet``, called by the first
``insert_buffer`` of the hold repair at the pins. Two faults lay behind
it, each found by a probe session on P20's first routed database:

* ``3c196ef`` read the routed SPEF once for each corner under a name of
  its own (``read_spef -name routed_ss -corner ss``). No scene then took
  those parasitics: SS setup read +78.3 ps, with a clock network delay of
  157.6 ps at a launch pin where it is 330.3 ps with the wires, and a
  session that read the SPEF for FF alone read the same +78.3 ps at SS.
  Read for each corner under the default name, the database reads::

     reading                      setup SS   hold SS   hold FF  (ps)
     once, both corners defined      -19.6     -11.6     -35.8
     once for each corner            -19.6     -11.6     -38.9
     once for each, -name            +78.3     -26.3     -23.9

  The reading for each corner puts FF hold 3.1 ps below the single
  reading, the direction of P15's gap to sign-off (ECO +5.0 ps, sign-off
  -2.1 ps). ``90f4d17`` reads it so, without ``-name``.
* With nothing to repair at the margin (RSZ-0098), the Vt-swap call of
  ``repair_timing`` left the session in a state in which
  ``insert_buffer`` crashes. Probes with the same database and no SPEF:
  ``repair_design`` then ``insert_buffer`` ran, ``insert_buffer`` alone
  ran, and ``repair_timing`` then ``insert_buffer`` crashed, with or
  without ``repair_design`` first. ``90f4d17`` calls the swaps only when
  SS setup lies below the 10 ps margin.

``make signoff`` was then started again in the same checkout and build
folder at ``90f4d17``; the stamps of the stages before the ECO matched, so
it went on from the ECO's planning stage. The plan found 28 failing SS
endpoints (-19.6 ps, TNS -217.3 ps) and no hold buffer on their worst
paths to remove. The edit session read::

   routed: setup SS -19.6 ps, hold SS -11.6 ps, hold FF -38.9 ps
   after repairing slew and capacitance at 57 cells: setup SS -19.6 ps, ...
   after threshold-voltage swaps: setup SS 10.4 ps, hold SS -11.6 ps, hold FF -38.9 ps
   hold round 1: 2083 endpoints within 10 ps, 2076 buffers
   ...
   hold round 6: 13 endpoints within 10 ps, 2 buffers
   after 2792 hold buffers at pins: setup SS 10.4 ps, hold SS 20.6 ps, hold FF -8.6 ps

Eleven endpoints were left without a buffer because their setup slack (21
to 38 ps) lay below the 40 ps reserve, and FF hold stayed at -8.6 ps. The
session was stopped before its routing, and ``4d6dd51`` gives such
endpoints their buffer on trial: it is taken out again only when the
endpoint's SS setup slack then falls below the 10 ps margin, the loop runs
up to 10 rounds, and the Vt swaps run again after it where setup needs
them. A probe showed why the trial buffer is found by its load and taken
out in the database: ``insert_buffer -buffer_name eco_hold_7`` named the
cell ``eco_hold_716355``, and ``remove_buffers eco_hold_7`` then removed
all 18,629 buffers of the design. ``make signoff`` went on from the edit
session at ``4d6dd51``.

The rule of ``4d6dd51`` took a buffer out below the 10 ps margin and left
FF hold at -0.7 ps on ``u_seq.slot_lines[0]_reg/D``, whose buffer gave 8.9
ps of setup slack; that session too was stopped before its routing, and
``6a55aaf`` takes a trial buffer out only when the endpoint's setup turns
negative. Its edit session, from which ``make signoff`` went on::

   after threshold-voltage swaps: setup SS 10.4 ps, hold SS -11.6 ps, hold FF -38.9 ps
   hold round 1: 2083 endpoints within 10 ps, 2083 buffers
   hold round 2: 418 endpoints within 10 ps, 414 buffers
   hold round 3: 189 endpoints within 10 ps, 185 buffers
   hold round 4: 96 endpoints within 10 ps, 92 buffers
   hold round 5: 31 endpoints within 10 ps, 27 buffers
   hold round 6: 7 endpoints within 10 ps, 2 buffers
   hold round 7: 5 endpoints within 10 ps, 0 buffers
   after 2808 hold buffers at pins (5 of them taken out again): setup SS 4.4 ps, hold SS 20.6 ps, hold FF 0.8 ps
   after threshold-voltage swaps behind the hold buffers: setup SS 10.4 ps, hold SS 20.6 ps, hold FF 0.8 ps

It keeps 2,803 hold buffers (57 cells were repaired for slew and
capacitance before them). Five endpoints keep less than the 10 ps hold
margin, since a buffer there would take their setup slack negative: the
worst, ``u_seq.slot_lines[2]_reg/D``, has 0.8 ps at FF. The ECO's routing
can move FF hold by a few ps either way (P15: -7.1 ps to sign-off, with
the SPEF read once), so these five are the likeliest hold misses of the
final database.

The ECO's routing session started at 05:35. It removed the wires of 21,604
nets with a pin on a worker edge, besides the 2,034 nets that the edits
touched, and its first pass, which routes the nets without wires, left
46,836 violations in 22.6 minutes at 23.6 GB::

   pass offset mode violations minutes memory_gb
   0 0 INCR 46836 22.6 23.6

The session then ended with no violation after 4 passes::

   pass offset mode violations minutes memory_gb
   0 0 INCR 46836 22.6 23.6
   1 0 DRC 11389 53.4 24.7
   2 -1 DRC 139 7.8 24.7
   3 -2 DRC 0 0.6 24.7

The final stage, the GDS, the views and sign-off's whole run on the final
database go on in the same build folder past this record and are not in
it.

The final database and sign-off's whole run
--------------------------------------------

The session that ran the ECO's routing ended while the views were being
written. ``make signoff`` was started again in the same checkout (at
``6a55aaf``'s files) and build folder on 2026-12-24; its stamps matched up
to the final stage, so it wrote the three timing views (one corner a
session), ran ``signoff run signoff/cdlr.toml -j 8`` and then the project's
own checks. That sign-off run read the pending rows of ``6a55aaf``::

   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 105 s
   FAIL  structure    6 of 7 items passed, 136 s
         fail listed: 9 [[allow]] names that match no finding: constant_output axi_awaddr[0], ...
   PASS  bench        16 of 16 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 496 s
   FAIL  equiv        5 of 6 items passed, 1088 s
         fail registers: 2 of 39736 registers' next states differ from the synthesised netlist:
              u_dir.u_dir_core.s06_low_b[13]_reg, u_dir.u_dir_core.s06_low_b[15]_reg
   FAIL  gatesim      13 of 24 items passed, 1196 s
         fail final/test=workload: ... AXI slave: byte 1000008301: wrote 58, expected 59 (cycle 7376)
         fail final/test=basic8, final/test=basic10: alike
   PASS  mutants      2 of 2 items passed, 1397 s
   OPEN  rtl          5 of 6 items passed, 1799 s
         fail registers: 2 of 41661 registers' next states differ from the RTL (the same two)
   ERROR power        0 of 1 items passed, 3703 s
         error run: the workload test=workload fails on the final netlist
   ERROR ir           0 of 1 items passed, 3703 s   (the same)
   FAIL  electrical   16 of 17 items passed, 3441 s
         fail pending/*: nothing fails under the pending row cdlr:electrical: remove the row
   FAIL  parasitics   3 of 4 items passed, 3445 s
         fail pending/*: nothing fails under the pending row cdlr:parasitics: remove the row
   FAIL  slack        36 of 37 items passed, 3453 s
         fail pending/*: nothing fails under the pending row cdlr:slack: remove the row
   PASS  corners      11 of 11 items passed, 3453 s
   PASS  drc          3 of 3 items passed, 3771 s
   PASS  exceptions   3 of 3 items passed, 6154 s
   PASS  constrained  19 of 19 items passed, 6156 s
   FAIL  clocks       16 of 17 items passed, 6156 s
         fail pending/*: nothing fails under the pending row cdlr:clocks: remove the row
   PASS  sdc          23 of 23 items passed, 6156 s
   PASS  placement    4 of 4 items passed, 6167 s
   PASS  crossings    6 of 6 items passed, 6354 s
   PASS  grid         7 of 7 items passed, 6480 s
   PASS  lvs          7 of 7 items passed, 6833 s
   PASS  macros       15 of 15 items passed, 6947 s
   FAIL  routing      6 of 7 items passed, 8165 s
         fail pending/*: nothing fails under the pending row cdlr:routing: remove the row
   PASS  goals        9 of 9 items passed, 0 s
   FAIL  record       11 of 23 items passed, 0 s   (figures against P10b's record)
   SIGNOFF FAIL cdlr (not signed off): 16 passed; failed: gatesim, equiv, structure, routing,
         power, ir, parasitics, slack, clocks, electrical, record; open: rtl
   figures: setup_slack_ns=0.004995 hold_slack_ns=0.003051 timed_endpoints=1.6671e+05
         cell_area_um2=35864 wire_length_um=1.6722e+06 die_area_um2=79004

Slack, electrical, parasitics, routing and clocks pass every item on the
final database; they fail only on their pending rows (the routing and
clocks rows were already removed on main). Setup at SS is +5.0 ps and the
worst hold +3.1 ps (at FF), paths through the fakerams being estimates. A
probe session on the same database with the SPEF read for each corner read
the same: setup SS +5.0 ps on ``u_seq.u_box_front.u_box.s01_middle_square[63]_reg/D``,
hold SS +22.0 ps, hold FF +3.1 ps on ``u_seq.slot_lines[2]_reg/D``, one of the
five endpoints that the ECO left below its 10 ps margin. Its 107
unannotated drivers are SRAM read-data outputs without a load. DRC judges
its sample and finds no violation, LVS passes every item.

The final netlist is not the synthesised function. Walking the input cone
of ``u_dir.u_dir_core.s06_low_b[13]_reg`` and ``[15]_reg`` in the saved
database of every stage showed the change in the clock tree stage: in
``4_2_clone.odb`` the buffer ``load_slew12895`` (put in by repair) is driven
by ``u_dir.u_dir_core.s05_cost_b[12]_reg/QN`` and drives the adder's
``MAJx2`` as well as the way to ``scan_out``; in ``4_3_cts.odb`` its input is
``u_dir.u_dir_core.s03_square_a[11]_reg/QN``. The scan reorder of
``flow/scan_order.tcl`` moved the input of the first buffer behind the old
last flop of a chain to the new last flop, and with it the buffer's
functional loads. Nothing of the layout's stages reads the function, and
the project's scan-shift check passes, since the chains themselves are
whole. ``c333d66`` moves only the part of the scan_out path that serves
scan_out alone; run P21 takes it through the flow (``runs/P21_scan_fix.rst``).
The equiv, rtl and gatesim failures and the power and ir errors stand on
this defect.

The structure check failed because since ``8273b44`` synthesis keeps the
registers without reset that load zero, so ``axi_awaddr[3:0]`` and
``axi_awlen[7:3]`` are flops and no longer constant outputs;
``8a9e539`` lists only ``axi_awcache`` and ``axi_awprot``, and ``signoff run
--only structure`` on P20's final folder then passes 7 of 7 items. The
record check compares with ``runs/signoff.csv``, which still holds P10b; no
``--record`` ran on P20, whose netlist fails gatesim.

The project's own checks after it::

   PASS SLVT 5873 of 222806 cells, 2.64% against at most 28%
   all outline checks passed (57.86% on the final database, +4.90 points)
   check-clock on the tree stage's database: passes (341.3 and 60.6 ps, placement estimates)
   FAIL cloning: u_seq.g_lane[0].u_lane/u_cdef.s01_damping[1]_reg (lane_parameter, fanout 5, 5 paths)
   routed stage balance: block worst SS +5.0 ps, 17 of 24 stages within 150 ps
   XCHECK PASS
   PASS scan shift, 16 chains (39,513 flops, final netlist, 225 s)

On the routed database the stage balance reads 17 of 24 stages within 150
ps of the worst path (10 of 24 at placement); outside lie ``lane/s15``
(197.8 ps from it), ``u_box_front/s02`` (234.6), ``s06`` (221.5), ``s07``
(155.0), ``u_combine/s14`` (323.2) and ``u_wiener/s04`` (223.0) and ``s05``
(187.0).

``P20_final.png`` is the final stage's picture of the final database
(written by ``flow/picture.py`` in that stage, with the fill cells; the
README keeps the first routed database's picture, where the wires show).

Clock tree on the routed database
"""""""""""""""""""""""""""""""""

``scripts/clock_report.tcl`` reads extracted parasitics since ``64c93c7``
(``make check-clock-routed``). On P20's final database it reads ``clk``
insertion 375.5 ps at ``u_seq.front_cdef_lines[15]_reg/CLK`` and skew 102.3 ps,
the earliest pin being the SRAM ``u_band_y1.u_macro/clk`` at 273.2 ps (the
SRAMs are fed 30 ps ahead of the registers' mean); ``pclk`` 186.5 and 27.7
ps. With placement estimates the same database reads 341.3 and 60.6 ps. Per
sink the extracted arrival is 11.2 ps later on average (-13.7 to +52.4 ps);
the late sinks lie under the gates of one region (``cg_copy_2323`` to
``cg_copy_2410``), which share their upper branch. On the latest path the
extracted delay exceeds the estimate by 22.3 ps at ``clkbuf_node_1_3``, whose
input net ``clknet_node_1`` runs 172.9 um on M6 and M7 with 54 vias; its
SPEF segments sum 2,858 ohm, where the estimate's M6 and M7 values give
about 2,100 ohm for that length. The clock gate's stage adds 12.4 ps more
than estimated. This was read from two probe sessions on the final
database, not corrected in the flow. Sign-off's
clocks check, with its own measure, passes every item on this database.

Sign-off's layout and clock checks on the first routed database
---------------------------------------------------------------

While the ECO ran, ``signoff run signoff/cdlr.toml -D final=FOLDER --only
placement,macros,grid,routing,antenna,clocks -j 4`` judged the first
routed database (``5_2_route.odb``, before the ECO) from a folder of its
own::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 121 s
   PASS  grid         7 of 7 items passed, 214 s
   PASS  macros       15 of 15 items passed, 894 s
   FAIL  clocks       16 of 17 items passed, 2685 s
         fail pending/*: nothing fails under the pending row cdlr:clocks: remove the row
   FAIL  routing      6 of 7 items passed, 4157 s
         fail pending/*: nothing fails under the pending row cdlr:routing: remove the row
   figures: die_area_um2=79004 core_area_um2=75962 cell_area_um2=35656 wire_length_um=1.67e+06

Every item of the routing and clocks checks passes; only their pending
rows fail, so both rows are removed. The clocks check finished for the
first time since P10b: clock-pin slew 47.4 ps at TT (limit 60), mean
``clk`` arrival 297.7 ps at SS, 253.5 ps at TT and 233.1 ps at FF, port
registers within 26.0 ps of the mean, and a skew figure of 80.2 ps in
sign-off's own measure. The ECO changes no clock net, but its routing
session routes again the nets that it touched, so the two checks still
have to run on the final database.

What failed or went unchecked
-----------------------------

* ``make signoff`` did not run as one uninterrupted command: its ECO stage
  failed or was stopped three times and was started again after each fix
  in the same build folder.
* P20's final netlist does not keep the synthesised function (the scan
  reorder defect above), so it cannot be signed off whatever its timing;
  no ``--record`` ran on it.
* Five endpoints keep less than the 10 ps hold margin at FF after the ECO
  (3.1 ps at worst on the final database).
* The routed tree misses the clock target: 375.5 ps insertion and 102.3 ps
  skew from extracted parasitics (sign-off's own skew figure on the first
  routed database: 80.2 ps).
* The ECO's ``repair_design`` warns EST-0027 (wire-load models for the nets
  that it changes); its 10% slew margin has not been compared with
  sign-off's reading on P20.
* ``flow/eco.tcl`` after ``d87afcc`` calls the two Vt-swap passes through
  one procedure; that form was run only against stand-in commands in
  ``tclsh``, not in an ECO session, which ran ``6a55aaf``.
