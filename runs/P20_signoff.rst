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
* No final database of P20 had been written when this record was made, so
  no DRC, LVS, slack, electrical, parasitics, rtl, equiv or gatesim result
  and no whole sign-off run stand on it, nor the project's routed stage
  balance, SLVT and outline reports of the final database.
* Five endpoints keep less than the 10 ps hold margin at FF after the ECO
  (0.8 ps at worst in its edit session).
* Sign-off's skew figure on the first routed database is 80.2 ps, above the
  80 ps that the clock target asks, while ``scripts/clock_report.tcl`` has
  measured only the tree stage's database.
* The ECO's ``repair_design`` warns EST-0027 (wire-load models for the nets
  that it changes); its 10% slew margin has not been compared with
  sign-off's reading on P20.
* ``flow/eco.tcl`` after ``d87afcc`` calls the two Vt-swap passes through
  one procedure; that form was run only against stand-in commands in
  ``tclsh``, not in an ECO session, which ran ``6a55aaf``.
