Implementation flow
===================

``cdlr`` is built by our own Yosys and OpenROAD scripts in ``flow/``, one
script for each stage, driven by the top-level Makefile. Each OpenROAD stage
reads the database of the stage before it and writes its own, so any stage
can be run again alone. The kit is used where it is installed
(``$FLOW_HOME/platforms/asap7``), and the compressed Liberty views are
unpacked into ``build/cdlr/lib`` at run time for Yosys and ABC.

Stages
------

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - writes
   * - ``synth``
     - ``flow/synth.tcl``
     - ``build/cdlr/synth/cdlr.v``, ``cells.rpt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/scan.tcl``, ``flow/pdn.tcl``
     - ``build/cdlr/place/2_1_floorplan.odb``, ``2_2_scan.odb``, ``2_3_pdn.odb``
   * - ``place``
     - ``flow/global_place.tcl``, ``flow/repair.tcl``, ``flow/repair_timing.tcl``,
       ``flow/detail_place.tcl``, ``flow/report.tcl``
     - ``3_1_global_place.odb``, ``3_2_repair.odb``, ``3_3_repair_timing.odb``,
       ``3_4_place.odb`` and ``build/cdlr/reports/``
   * - ``checks``
     - ``scripts/check_flow_log.py``, ``scripts/check_targets.py``
     - pass or fail
   * - ``early``
     - ``signoff run --early`` on ``3_1_global_place.odb``
     - ``build/signoff/cdlr.early``
   * - ``test``, ``unit``
     - the bench under sign-off, and the unit tests of ``tests/*/*.mk``
     - ``build/signoff/cdlr.bench``
   * - ``ci``
     - ``test``, ``unit``, ``checks`` and ``early``
     -

A stage runs again only when the content of one of its inputs changes. Each
stage has a stamp in ``build/cdlr/hash`` that holds the hash of its scripts,
settings, constraints and the database before it, and the stamp is rewritten
only when that hash changes. OpenROAD runs on 8 threads (``flow/settings.tcl``)
and sign-off with ``-j 8``, so that runs repeat exactly.

The settings of every stage are in ``flow/settings.tcl``, which the CI target
check reads together with the placed database.

Synthesis
---------

Synthesis reads the RTL file list of ``design.json`` with ``read_slang`` and
keeps ``cdlr_lane`` as a module of its own, so that lane cells keep their
names and equal registers of different lanes are never merged. Everything else
is flattened. The settings follow what worked for ASAP7 designs of this size:

* mapping against the LVT Liberty at SS, with no full-adder map (adders are
  built by the Kogge-Stone carry map and ABC),
* Yosys's own ABC step is skipped and ABC maps once, for delay, with a target
  of 800 ps. The script is ours (``build/cdlr/synth/abc.script``): it leaves
  out the fraig, scorr and dc2 passes of Yosys's default delay script, which
  took 485 s of ABC time on ``cdlr_seq`` against 303 s for ours, which gave
  0.8% more area. It also leaves out ABC's buffering, which strung BUFx2
  cells into chains of ten loads each. In run P1 such chains put up to
  1.1 ns on select nets, while placement repair builds trees by location,
* undriven bits are listed in ``undriven.rpt`` for the RTL's owners and then
  tied low,
* every flop maps to DFFHQNx1, whose scan twin is SDFHx1. DFFHQx4, DFFLQx4,
  the larger DFFHQN sizes, DFFASRHQNx1 and every latch are barred, and
  synthesis stops on a latch,
* besides the explicit ``cdlr_icg`` instances of the RTL, Yosys's
  ``clockgate`` gives every set of at least four flops that share a clock
  and an enable an ``ICGx1_ASAP7_75t_L`` ahead of flop mapping. No ASAP7
  flop has an enable pin, so each such register would otherwise carry a
  hold multiplexer on every bit. On the RTL of run S2 this removed 34,225
  of 199,313 cells (run S3), and on that of run P6 it gives 510 gates. The
  inferred gates have their test enable tied low until the scan stage,
* flops are named after the register that they load, with the suffix
  ``_reg`` (``u_seq.g_lane[0].u_lane/u_wiener.s02_horizontal[5]_reg``), so the
  stage numbers and the ``prm_*`` names survive into the netlist,
* arrays are mapped to flops one element a word before the coarse passes,
  flops carry ``keep`` until mapping so that no two are merged, and no state
  machine is recoded. Sign-off's rtl check pairs registers by name, and
  merged, widened or recoded registers made 1,755 registers of P6f fail it
  (303 of them differing),
* the coarse and fine steps of Yosys's ``synth`` script are written out, so
  that every ``opt`` pass runs with ``-keepdc`` and ``wreduce`` leaves flops
  alone. A register without reset starts undefined, and without ``-keepdc``
  Yosys takes one that loads a constant under an enable (``u_sb.grid_mask``
  bit 0, the low bit of ``u_dir.block_count``, two count bits of
  ``u_out.desc_fifo``) as that constant from power-up and removes it.
  ``wreduce`` dropped the flop of a copied sign bit (``u_dir_core.pixel``
  bit 8). The RTL keeps both kinds, and on P10b's final netlist sign-off
  found 1,159 registers and 20 SRAM inputs that read them. After the
  technology map, flops that load a constant with no enable, or only under
  reset, are still removed, since they hold that constant from the first
  clock or from reset. Synthesis gives 161,486 cells and 37,512 flops in
  352 s, against 160,537 and 37,211 in P10, and sign-off's rtl check passes
  in full on its unplaced netlist (run S4).

SLVT cells are not used in mapping. Timing repair in placement and later may
swap cells to SLVT, and the specification bounds their share at 28% of cells.

Floorplan
---------

The core is a 1.6:1 rectangle whose area holds the synthesized cells and the
macros at 53% utilization. Plain flops are counted at the size of SDFHx1
(0.365 um2), because the scan swap follows the floorplan at once. Tap and
end-cap cells are not counted. The core height is rounded to whole rows
(0.27 um), and the width is then exactly 1.6 times the height, which is a
whole number of sites (0.054 um). The die adds 2.16 um above and below the
core and 3.456 um at each side, so the die is 1.6:1 as well.

The synthesis of run P6 (commit ``3e93d1a``) gives these figures:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells, macros included
     - 160,264
   * - flops
     - 36,966
   * - clock gates
     - 521 (11 unit gates and 510 inferred)
   * - cell area at the scan size, macros aside
     - 27,259.2 um2
   * - macro area (LEF outlines)
     - 4 x 1,404.5 + 3 x 702.2 + 361.2 = 8,086 um2
   * - core area at 53%
     - 35,345 / 0.53 = 66,689 um2
   * - core
     - 326.592 x 204.120 um (756 rows)

The core is 66,664 um2 and the start utilization is 53.0%. This is 2.1
times the plan's 31,300 um2, because the synthesized block has about three
times the planned 50,000 cells.

This outline was declared at RTL freeze, and ``core_rows`` in the settings
now holds it. A later synthesis changes the start utilization only: the
netlist that keeps every register's name has 27,363.6 um2 of cells, which
gives 53.18%.

Macro row
^^^^^^^^^

The eight macros stand in one row along the north core edge in R180, which
turns their pins east and brings clock, enable and address pins to their south
ends. They are found by the name of their top-level instance and placed in six
columns from west to east:

.. list-table::
   :header-rows: 1

   * - column
     - macros, north first
     - height (um)
   * - 1
     - ``u_band_y0`` (fakeram_256x128)
     - 84.0
   * - 2
     - ``u_band_y1`` (fakeram_256x128)
     - 84.0
   * - 3
     - ``u_band_u`` (fakeram_256x128)
     - 84.0
   * - 4
     - ``u_band_v`` (fakeram_256x128)
     - 84.0
   * - 5
     - ``u_intr0`` over ``u_intr1`` (fakeram_256x64)
     - 84.0
   * - 6
     - ``u_prm`` (fakeram_256x64) over ``u_bnd`` (fakeram7_128x64)
     - 63.6

Every macro is 16.72 um wide. The first column starts 12 um (222 sites) from
the west core edge, which leaves a strip for the link's input registers. East
of each column a channel of 10 um is left for the memory interface registers
and their hold buffers, and the next column starts at the first site after
it. Every column starts at the north core edge, and stacked macros abut. The
row therefore spans 12 + 6 x 16.72 + 6 x 10.04 = 172.6 um.

The fakeram signal pins are 24 nm squares on M4 at the macro's east edge.
The detailed router reaches such a pin along M4 only when its centre lies on
an M4 track. Otherwise it must use a via to the single M5 track over the
edge, which every pin of the edge shares, and in run F2 it found eleven pins
that it could not reach that way. Each macro is therefore moved down by up
to one M4 pitch (48 nm), onto the M4 track grid, and
``scripts/check_targets.py`` checks every macro signal pin for it. At the
present rows and macro heights the move is 42 nm for every macro.

Keep-outs:

* rows are cut 1.08 um (four rows) around every macro,
* each channel carries a soft blockage at 50% density, so global placement
  fills at most half of it and legalization and repair may use the rest,
* a soft blockage of 4.32 um (16 rows) under each column's south end keeps
  global placement away from the macro pins,
* below that strip, a 10.8 um (40 rows) soft blockage at 67% density under
  each column, and a 21.6 um band at the same density east of the last
  channel from that depth to the north core edge, hold the cells where the
  macro nets leave the channels to about 35% of the area.

The global placer fills a soft blockage of density d to about 0.6 d, because
its target density is 0.60. The channels therefore hold about 30% of cells
and the bands below and east of the row about 35%. The bands come from run
P10, whose first routing pass left 88 violations per 100 um2 under the
column ends and 123 east of the row, against 46 in the rest of the core,
where the global routes of M4 to M6 were 1.6 to 3 times as dense. In a
global placement of P10's netlist the bands went from 51% to 35% of cells
and from 12.7 to 8.3 signal pins per um2 (record D2). No routed run has
used them yet.

Pins
^^^^

``clk`` is placed first, on M5 at the west end of the south edge, where the
chip's clock spine arrives. The border link is on the west edge, AXI4 on the
east edge, and tile-done, APB, ``irq``, scan, ``pclk`` and the resets on the
south edge east of ``clk``. Pins on the west and east edges are on M4 and
those on the south edge on M5. The north edge has none.

Scan
----

``flow/scan.tcl`` replaces every DFFHQNx1 by SDFHx1 under the same instance
name. D, CLK and QN keep their nets, and SE joins ``scan_en``, which also
drives the test enable of every clock gate. The gates that synthesis
inferred come with their test enable on the tie-low net, and the stage moves
each of them onto ``scan_en``. SI stays open until the chains
are stitched by location after placement. The swap rebuilds each instance,
because the two masters have different pins.

The chains are assigned by clock domain: chains 0 to 13 shift on ``clk`` and
chains 14 and 15 on ``pclk``, roughly in proportion to the flops of each
domain. Both SDC files time ``scan_in`` and ``scan_out`` on that assignment.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54 (pairs)
   * - M5
     - vertical straps
     - 0.12
     - 2.7
   * - M5 over the macros
     - straps on the fakeram M4 supply rails
     - 0.12
     - 2.16
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh
     - 1.6
     - 21.6
   * - M9
     - vertical mesh, the block's supply pins
     - 1.6
     - 21.6

The M5 straps were 5.4 um apart up to run P22. On P22's final database
sign-off's ir check read 2.11% on VSS (1.65% on VDD) against 2%, at four
BUFx16f tap buffers side by side on two rows beside a row end, whose
current runs along the 18 nm rails to the next strap. A probe outside the
tree drew that database's grid again and ran the check's script on it
once more: 1.33% on VSS and 1.25% on VDD with M5 at 2.7 um, 1.60% on VSS
at 3.6 um, and 1.25% on VSS with M6 at 2.7 um as well. The strap pairs cover
about 12% of M5 at 2.7 um.

Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and
M9 0.114 um, because pdngen's default arrays break the layout rules there.
The platform gives M8 and M9 no resistance, so the flow sets 8.4e-3 and
8.9e-3 ohm per square for them. Signals are routed on M2 to M7 and the clock
on M6 and M7, so nothing but supply straps uses M8 and M9.

Placement
---------

Global placement is routability-driven at a target density of 0.70, with
the functional SDC. At 0.60 the cells filled 0.58 of the free area and
placement diverged (P12). At 0.70 it still diverged near its end at the
placer's default density penalty growth of 1.05 a step, and fell back to an
iteration at 21.8% overflow (P13, P14). At 1.03 it converges to 10%
overflow, with 4% less wire length, on P14's database. Timing-driven placement rebuffered the whole design at
each of its checkpoints and had not finished after 80 minutes (run P1), so
timing is repaired after placement. Setup is timed at SS and hold at FF, and
the SDC applies the 5% OCV derates (10% on the fakerams, whose Liberty is
typical only).

Repair first gives ``scan_en`` (about 30,000 pins) a two-level buffer tree by
location, 1,024 leaf and 64 trunk buffers, because ``repair_design`` spent
over 40 minutes rebuilding that net's Steiner tree. The functional SDC holds
``scan_en`` at 0, and ``buffer_ports`` and ``repair_design`` pass a net under
case analysis by. In P6f the port therefore drove all 128 trunk buffers
across the die, with 3.06 ns of slew at sign-off. The stage now lifts that
case analysis before the ports are buffered. It then buffers every
switching port, splits the tie cells, fixes slew and capacitance with 20%
margin, and saves that database. Setup is repaired at SS with a 10 ps margin
in a stage of its own, on the worst endpoint of each pass. With half of the
violating endpoints in every pass, runs P1b and N1 were stopped in the first
pass, while this form took run P2's placement from -939 to -193 ps in 30
minutes (probe R1). New cells are joined to the supply nets after
each stage that adds them. Detailed placement legalizes,
mirrors cells to shorten wires and checks the result.

CI stops at global placement: ``make checks`` runs the report stage on
``3_1_global_place.odb`` with the power grid checked without the unplaced
cells and no placement check, and ``make early`` runs ``signoff run
--early`` on the same database.

Reports and checks
------------------

``flow/report.tcl`` times the placed database at SS with ideal clocks and
writes to ``build/cdlr/reports/``:

* ``timing.rpt`` with the worst setup slack and TNS at SS,
* ``worst_paths.rpt`` and ``worst_endpoints.rpt`` with the 100 worst paths,
* ``lane_endpoints.rpt``, from which ``flow/stage_balance.py`` writes
  ``stage_balance.rpt``: lane registers grouped by the stage number in their
  names, with each stage's worst SS slack and its distance from the block's
  worst (at most 150 ps is required),
* ``check_setup.rpt`` and ``flow_checks.rpt``,
* ``cdlr_place.png``, a picture of the placed layout drawn by KLayout.

``make routed-reports`` writes the same timing and stage-balance reports for
the final database into ``build/cdlr/reports/routed/``, timed with the
extracted SPEF and the built clock tree.

The CI checks fail on a constraint that matches nothing, an unconstrained
endpoint other than an open scan input, an unconnected supply pin or a
broken grid, and on any miss of the floorplan and scan targets: start
utilization, aspect ratio, macro masters, orientation, row, order, channels
and keep-outs, pin sides, pin and supply layers, scan flops and the 16 chain
ports.

Back end
--------

The back end takes the placed database through scan stitching, register
cloning, the clock tree and routing to the hand-off views. Its rules are in
``flow/backend.mk`` and follow the same content stamps as the stages before
it, so ``make final`` from a clean checkout runs synthesis and placement
first. Each stage uses the thread count of ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - writes
   * - ``cts``
     - ``flow/scan_stitch.tcl``, ``flow/clone.tcl``, ``flow/cts.tcl``, ``flow/clock_gates.tcl``, ``flow/clock_trunk.tcl``, ``flow/scan_order.tcl``
     - ``build/cdlr/cts/4_1_scan.odb``, ``4_2_clone.odb``, ``4_3_cts.odb``
   * - ``route``
     - ``flow/global_route.tcl``, ``flow/detail_route.tcl``
     - ``build/cdlr/route/5_1_grt.odb``, ``5_2_route.odb``
   * - ``eco``
     - ``flow/eco_plan.tcl``, ``flow/eco.tcl``, ``flow/eco_route.tcl``,
       ``flow/mend_plan.tcl``, ``flow/eco_mend.tcl``
     - ``build/cdlr/eco/routed.spef``, ``plan.tcl``, ``mend.spef``,
       ``mend_nets.tcl`` and ``build/cdlr/route/5_4_eco_edit.odb``,
       ``5_5_eco.odb``, ``5_6_mend.odb``
   * - ``final``
     - ``flow/finish.tcl``, ``flow/def2gds.py``
     - ``build/cdlr/final/cdlr.odb``, ``.def``, ``.v``, ``.spef`` and
       ``.gds``
   * - ``views``
     - ``flow/views.tcl``
     - ``build/cdlr/handoff/cdlr_ss.lib``, ``cdlr_tt.lib``, ``cdlr_ff.lib``
   * - ``handoff``
     - ``flow/handoff.tcl``, ``flow/handoff_sdc.tcl``, ``flow/manifest.py``
       and the views
     - every view in ``build/cdlr/handoff`` and its ``manifest.txt``
   * - ``check-views``
     - ``scripts/check_views.py``
     - pass or fail, with ``build/cdlr/views/check_views.rpt``
   * - ``clock-arrivals``
     - ``scripts/clock_arrivals.tcl``
     - ``build/cdlr/views/clock_arrivals.rpt``
   * - ``check-cloning``
     - ``scripts/check_cloning.py``
     - pass or fail on ``build/cdlr/reports/cloning.rpt``
   * - ``check-clock``
     - ``scripts/clock_report.tcl``
     - pass or fail, with ``build/cdlr/reports/clock.rpt``

Scan chains
^^^^^^^^^^^

The chains are stitched once the cells have their final places. The flops
of each clock domain are found by tracing the ``clk`` and ``pclk`` nets
through the clock gates. Chains 0 to 13 take the clk flops and chains 14 and
15 the pclk flops, as the SDC times their ports. Each domain is cut into
vertical strips with the same number of flops, one for each chain and in the
west to east order of the chains' ``scan_in`` pins. A chain runs north
through the western half of its strip and back south through the eastern
half, in bands of eight rows, so that both of its ends lie near its ports on
the south edge. Chain lengths within a domain differ by one flop at most.

* SDFHx1 has only QN, so every stage inverts. SI of each flop takes QN of
  the flop before it, ``scan_in`` drives the first SI through a port buffer,
  and the last QN drives ``scan_out`` through one.
* The RTL ties ``scan_out`` low, and the stage removes those ties.
* No chain ends on a ``sync_stage1`` flop. Where one would, the last other
  flop of the chain moves to its end.
* The SE pin of every scan flop and every ICG must be reached from
  ``scan_en`` through buffers only. A pin found elsewhere is moved onto the
  ``scan_en`` tree, and the log lists it.

The ports lie close together on the south edge, so the nets from a port to
the far end of its strip can be long. The stage therefore repairs slew and
capacitance before the final legalization. ``scan_chains.rpt`` has one line
for each chain with its clock, length and first and last flop.

The stitching order follows location only, while the clock gates are split
and the taps placed later, in the clock tree stage. In run P16 a chain
changed clock gate at 63% of its hops and tap at 26%. A scan hop is the
shortest path in the block, about 28 ps of clock to QN at FF and a micron
of wire, which leaves about 17 ps of hold before skew. The OCV of two gates
that the flops do not share takes about 7 ps of that, and hold repair keeps
a margin of 10 ps, so P16's repair put 11,330 buffers on scan inputs.

The clock tree stage therefore orders every chain again once the padding
buffers are in (``flow/scan_order.tcl``):

* A chain keeps its flops, its first flop and its ports, so lengths and
  domains stay as stitched. Register clones keep their original's scan
  input.
* Its flops are grouped by tap. A group is cut where two of its flops lie
  more than 400 places apart in the stitched order (``scan_revisit``), so
  that a tap which the chain passes on its way north and again on its way
  south is visited twice.
* The groups follow each other in the order of their mean place, with the
  groups of the first and last flops at the ends. Within a group the next
  flop is the nearest one, and a hop that leaves the current clock gate
  counts 6 um more (``scan_gate_penalty``).
* No chain ends on a synchronizer's first stage, as in stitching.

``scan_order.rpt`` gives each chain's gate and tap changes and the length of
its hops before and after. On P16's database the gate changes went from
25,004 to 7,497, the tap changes from 10,185 to 683, and the hops from 57.6
to 92.9 mm in all (run H1).

Register cloning
^^^^^^^^^^^^^^^^

Steering registers drive the selects of many lane, tap or line-buffer
inputs. Those that are wide by construction are already copied in the RTL,
once for each group of their consumers (Datapath, Select copies). The clone
stage takes the rest from placed timing. It times the stitched database at
SS with placement parasitics, counts each register's loads through the
buffers that placement repair added, and leaves scan inputs out of the
count. The steering registers are found by name, in these classes:

.. list-table::
   :header-rows: 1

   * - class
     - registers
   * - ``parameter``
     - ``prm_*`` of ``u_seq.u_param_regs``
   * - ``lane_parameter``
     - the lanes' stage copies of type, taps, set, strengths, damping and bit
       depth (``s00_type``, ``s01_sel`` to ``s22_sel``, ``u_cdef.s02_pri_strength``
       and the like)
   * - ``issue``
     - ``issue_*`` of the sequencer and of each lane
   * - ``slot_select``
     - ``front_slot``, ``front_plane`` and the slot copies
   * - ``ab_read``
     - ``rd_base``, ``rd_edge``, ``rd_line0``, ``rd_line1``
   * - ``line_buffer``
     - ``tap_source``, ``tap_offset``, the shift copies and the row and column
       takes of ``u_rlb``
   * - ``box_front``
     - ``issue_*``, ``line_end``, ``line_moved``, ``tag_*`` and ``s00_set``
       of ``u_box_front``
   * - ``cdef_front``
     - ``step_hot``, ``block_row_hot``, ``entry_*``, ``block_dir``,
       ``shift_row`` and ``issuing`` of ``u_cdef_front``

A class that matches no register stops the stage. A register is cloned when
it has more than 24 loads, its worst path lies within 150 ps of the block's
worst (or below zero), and its D pin has at least 100 ps of slack. Its loads
are split at the median of their longer extent into groups of at most 24,
and into no more than eight groups.

* A clone copies D, CLK, SE and SI of its register, so it holds the same
  value in functional and shift mode. Scan loads stay on the original.
* The group nearest the original stays with it, and every other group gets
  a clone at its centroid. Buffers left without loads are removed, the
  design is repaired for slew and capacitance, and the clones are legalized.
* A group of more than eight loads takes the register at drive strength 4
  (``SDFHx4``), the original included. At strength 1 a clone with 20 loads
  had 130 to 140 ps from clock to output, and in run C3 three of them still
  started 22 of the 100 worst paths.

Every copy adds a load to the register's D net, which is why the copies are
bounded and D needs its margin. A trial that split loads into clusters of
at most 12 within 30 um, without a bound, made 1,598 clones on P10's stitched
database, and the D net of ``rd_base`` took the worst SS slack from +2.0 to
-241.6 ps.

``cloning.rpt`` gives, for each class, the count of registers, the largest
fanout, the worst slack and how many registers start one of the 100 worst SS
paths before and after cloning. It lists each cloned register and its clones
with their fanout and SS slack before and after, and every register that
starts one of those paths before and after, with its class and fanout.
``CLONE_REPORT_ONLY=1`` writes the report for a database as it stands.
``scripts/check_cloning.py`` prints the clone table and fails when a clone
or a steering register with two loads or more starts one of the 100 worst
paths, when the worst SS slack falls by more than 5 ps in cloning, when the
fanout of a register and its clones does not add up, when fewer than 100
paths were examined, or when the report is missing or has a line that it
cannot read. A steering register with a single load that starts one of
those paths is listed but passes, since it cannot be cloned.

Clock tree
^^^^^^^^^^

The ``clk`` pin is the westmost pin of the south edge, while the registers
fill the whole core and the SRAM clock pins lie at the south ends of the
macro row. Every sink therefore pays about the distance from the pin to the
far northeast corner, some 560 um on P14's core of 347 x 217 um, and the
tree is built so that each sink pays it in the same way. ``flow/cts.tcl``
builds the ``clk`` tree by script down to the clock gates and leaves only
``pclk`` to the tree builder. The sizes are
set in the clock tree section of ``flow/settings.tcl``.

* The SRAM clock pins come off first and are hung on the finished tree.
* The clock gates are flattened and split (``flow/clock_gates.tcl``), so
  that each gate sits at the centroid of its own registers and drives them
  with no buffer between. The free registers are grouped in the same way,
  each group behind one buffer.
* A trunk runs from the pin east along the south edge and north to the
  centre of the ``clk`` sinks.
* A tap tree branches four ways a level from there to 256 taps, and each
  tap drives its share of the gates and group buffers directly.
* The tree builder runs on ``pclk`` only (``clock_tree_synthesis
  -clk_nets``).
* Branches that come out early are padded, and the SRAM pins are hung.

Clock wires
"""""""""""

The platform estimates clock wires at 51 ohm/um. The global router applies
the clock layer range (``clock_layers``, M6 and M7) to the clock nets, but
its default layer assignment does not hold every segment to it: on the
tree of P22 to P26 the trunk's last net runs about 98 of its 102 um on M5
in the global router's guides, and the detailed router follows them. The
global routing stage, the ECO and the mend therefore route with
``-resistance_aware``, which in a probe on P26's tree left no run longer
than 2.3 um on M2 to M5 on any of the tree's 97 trunk, node and repeater
nets (8 without it), with no overflow and 0.2% less wire
(``runs/P26_signoff.rst``). The stage and
``scripts/clock_report.tcl`` estimate clock wires with
``set_wire_rc -clock -layers {M6 M7}``, about 12 ohm/um and 0.16 fF/um.
Leaf nets are short and load-dominated, so their real layer matters little.
On P10's tree this estimate reads the registers' mean arrival at 513.8 ps
and the latest at 553.1 ps at SS, against 548.5 and 587.8 with the M5
estimate used before, and 493.3 and 536.0 from P10's extracted parasitics
(sign-off's own arrivals). It is still about 20 ps pessimistic.

The tree's nets carry no non-default rule. With double spacing on M6 and
M7 on all 386 of them, global routing in run P17 did not converge: four
rounds of 50 iterations each ended with the router dropping the rule on one
tap net. On P18's tree it converged in four iterations with no rule. With
the rule left on the trunk and node nets, its first round of 50 iterations
also ended by dropping the rule of a node net. Crosstalk on the clock nets is not analysed by the flow or by
sign-off.

Trunk
"""""

The trunk buffer and its spacing come from the SS Liberty tables and the
M6/M7 wire, taking each stage's delay as the buffer's delay into the wire
and the next input plus the wire's Elmore delay:

.. list-table::
   :header-rows: 1

   * - buffer (LVT)
     - best delay per 100 um
     - at spacing
     - at 140 um
   * - BUFx12
     - 40.7 ps
     - 180 um
     - 41.6 ps
   * - BUFx12f
     - 35.9 ps
     - 160 um
     - 36.1 ps
   * - BUFx16f
     - 36.2 ps
     - 160 um
     - 36.4 ps
   * - BUFx24
     - 37.7 ps
     - 180 um
     - 38.2 ps

The delay per distance is flat from 140 to 200 um, and the slew grows with
the spacing (38 ps at SS for BUFx16f at 140 um, 61 ps at 200 um), so the
trunk uses BUFx16f every 150 um or less, in equal steps. From the pin to
the centre of the sinks (about 291 um on P14's placement) that is one
buffer at the pin and one halfway. At 140 um the same trunk took three
buffers and reached the centre about 5 ps later. The clock buffers, gates and tap tree use SLVT cells, which
are about 15% faster than LVT at SS (BUFx16f at 46 fF: 32.4 against
38.4 ps). In C4's final run the stage left 4,864 SLVT cells of 188,224
(2.6%), against 1,865 after P10's, well within the specification's 28%.

Tap tree
""""""""

The sinks of the tap tree are the clock gates and the free-register
buffers, 3,387 and 86 of them on P14's placement, whose inputs take 2.2
and 2.3 fF. The tree cuts them in four by count at each level, each half
across the longer side of its box, and each quarter again. Four levels
give 256 taps of 12 or 13 sinks, about 29 fF of pins and 15 fF of wire on
each tap buffer. A node lies at the centre of its four children's box. It
holds four buffers side by side, one for each child, so that each drives
one arm (about 130 um from the centre, then 65, 32 and 16 um). The tap
buffers stand beside the last nodes and drive their gates directly. An arm
to a child node longer than ``node_repeat_span`` (80 um) has a BUFx16f
repeater halfway: in P22 the 180 um arm from the centre to the northeast
node took 78.8 ps with 238 ps of slew at its end, extracted, on the path to
the latest register (425.9 ps).

* Every trunk, node and tap buffer is BUFx16f (SLVT). On P14's tree the
  swap of the BUFx24 nodes and taps to BUFx16f brought every tap's output
  6 to 12 ps earlier, and a BUFx24 trunk made it 7 ps later. Both take
  2.3 fF at the input. At the taps BUFx12f gave the same latest arrival to
  0.3 ps and BUFx24 3.3 ps more.
* With 16 taps the tree builder built three levels below each tap, and
  four below the tap over the macro channels, one of them of fanout 2.
  Its leaf buffers drove 7 to 9 gates, some of them 59 um away. On P14's
  latest path those four levels took 114.3 ps. The latest path of the
  new tree passes six buffers from the pin to its gate, against eight,
  and every tap has the same depth.

Free registers
""""""""""""""

The 488 registers on the free clock are split like a gate's registers,
into groups of at most 16 within 20 um, and each group gets a BUFx16f at
its centre. A group buffer is about 12 ps faster than a gate, so the
padding below brings the early groups up to the mean.

After the tree the builder's branches are no longer there, and the
padding works on the gates and group buffers below each tap. Each one
whose registers' mean arrival lies a buffer delay (20 ps) or more ahead
of the mean of all of them, as measured before the padding, gets as many
BUFx16f in front of it as fit in the difference, so that no branch is
moved past the mean. On P14's placement that took 78 buffers.

Clock gates
"""""""""""

Each unit gate drives the gates that synthesis inferred inside the unit,
and the largest unit gates fed 7,000 to 10,000 registers over the whole
core. A gate behind another gate is moved onto the free clock with the AND
of both enables on its ENA. This gives every register the same gated
clock, because both latches are open while the clock is low and both test
enables come from ``scan_en``. Each gate is then split by location, across
the longer side of its registers' box, until every copy has at most 16
registers within 20 um on either side. Each copy stands at its registers'
centroid and drives them directly, so there is no buffer level below a
gate. Each gate and copy takes its test enable from the ``scan_en`` leaf of
one of its own registers. In P7 the copies kept their original's leaf,
which reached 216 pins and 500 ps of slew. The unit enables then drive
thousands of gates, so ``repair_design`` buffers them, with the case
analysis on ``scan_en`` lifted and the clock nets held, before the cells
are legalized again.

* Every gate is ICGx5 (SLVT). It has the area of ICGx4 (0.32 against
  0.31 um2) and drives better: at 23 fF its clock-to-GCLK is 40.5 ps at SS
  and its output slew 35.6 ps at TT.
* 16 registers (7.4 fF) and the wire of a 20 um group (about 60 um, 10 fF)
  keep the gate's output slew near 30 ps at TT, well inside the 60 ps that
  sign-off allows on clock pins, and below the SDC's fanout limit of 24.
* Groups of 24 within 25 um (trial T17) gave 2,550 gates in place of
  3,467, but the latest register came 22 ps later.

In P10 gates were split only by count, into copies of up to 48 registers.
Some copies kept registers spread over up to 122 x 125 um, and the
builder's leaf nets below them spanned 40 to 100 um with 10 to 16
registers each. All 150 clock pins over 60 ps at TT in sign-off sat on 16
such nets below twelve gates.

SRAM clock pins
"""""""""""""""

The tree builder would give the macros a tree of their own, so their clock
pins are taken off before the tree is built. Each macro then gets a BUFx16f
of its own beside its clock pin, fed from the buffer of the free tree
(the last node level, a tap, a group buffer or a padding buffer, never
behind a gate, within ``sram_feed_span`` um of the clock pin) whose output
arrival, with an estimate of the new wire and buffer, comes closest to the
target. A feed on the trunk or an upper node would load an arm above 16 to
256 taps, and a far feed puts its long wire on the arm above four taps:
without the span, third-level arms fed SRAM buffers up to 100 um away
(176 um of wire on one arm in P26). Each macro is then measured and
fed again from the buffer that the estimate, corrected by its last
measured error, brings closest to the target, for three rounds
(``sram_rounds``), and the feed that measured closest is kept. The target
is ``sram_advance_ps`` ahead of the registers' mean arrival at SS.

The advance comes from the fakeram's Liberty and the paths into and out of
the macros:

* A read launches at the macro's clock, with 218 ps of clock to output
  (240 ps with the 10% late derate of its typical-only view). On the tree
  of trial T5 every macro's worst read path had 352 to 687 ps of setup
  slack, so no read path asks for an early macro clock.
* A write has 50 ps of setup at the macro. Every picosecond of advance
  costs the write paths as much setup. The macros' worst write paths had
  -97 to +123 ps in T5 (the worst, to ``u_band_y1``'s address, is a long
  path that repair must shorten in any case), so the advance is kept as
  small as hold allows.
* A write also has 50 ps of hold at every corner, and 8 ps of hold
  uncertainty. The launching SDFHx1 gives 27 to 29 ps of clock to QN at FF,
  26 ps with the 5% early derate, so a write register clocked with the macro
  misses hold by up to 32 ps less its path's own delay. The advance made up
  at FF is the SS advance times the tree's FF/SS delay ratio, which is 0.74
  on this tree (294.1 against 396.9 ps latest arrival).
* On T5's tree the worst input hold slack of each macro at FF, taken back
  to an SS advance of zero, asks for at most 26 ps (``u_band_y1``, 9.8 ps
  of slack at 39.4 ps ahead), and on T3's tree at most 29 ps
  (``u_band_v``).

The advance is therefore 30 ps at SS. In C4's final run the hung macros
came 21 ps early to 5 ps late against their target, so a few input pins
may still take a hold buffer at their own pin. In P10 the advance was
40 ps, on a tree whose FF/SS ratio was 0.64.

After the tree
""""""""""""""

``clock_tree_built`` is set and the functional SDC is read again, because
the port budgets count from the registers' mean clock arrival. Setup is
then repaired when the worst slack lies within 150 ps of zero
(``setup_repair_window`` in ``flow/settings.tcl``), and hold at both
corners with a margin of 10 ps, and the design is legalized again. Farther
off, the misses are long RTL paths, and setup repair after the tree does not
end within a run at this size. Global routing applies the same window. It
repairs hold from placement estimates, because with global-route parasitics
the repair routes the design again after every buffer that it adds. Those
estimates take the clock wires on M6 and M7, as the tree stage does: with
the platform's 51 ohm/um they showed P14 7,017 hold misses that global-route
parasitics did not, and the 8,241 buffers added for them took setup from
+0.01 to -103.4 ps (run P15).

``scripts/clock_report.tcl`` measures the late arrival of the rising edge at
every register and SRAM clock pin at SS, with the same M6/M7 estimate of
the clock wires. It writes the insertion delay, the skew and every SRAM
pin's arrival to ``clock.rpt``, and fails when a clock's insertion delay
exceeds 350 ps or its skew 80 ps.

Routing
^^^^^^^

Signals are routed on M2 to M7 and the clock nets between buffers on M6 and
M7, as set in ``flow/settings.tcl``. Leaf clock nets take the signal
layers. Global routing leaves 45% of M2, 30% of M3 and 20% of
the layers above unused, to give the detailed router room at the cell pins,
and writes ``congestion.rpt``. Timing is read with global-route parasitics,
and where setup or hold fails the stage repairs it and routes the changed
nets again incrementally.

The detailed router runs on 14 threads (``route_threads``), one core short
of the machine's 15. It keeps every worker of a batch in
memory until the batch ends, and at the global router's 0.57 um gcells its
first pass grew by about 20 GB for each tenth of its work (run F1). Both
routing sessions therefore double the gcell pitch before they start (probe
D1). The router takes the access points that global routing found and kept
current from the database. The ASAP7 technology LEF has no antenna rules,
so the antenna checks are expected to find nothing and only report.

Detailed routing runs in two sessions, because a pass takes 45 to 75
minutes at this size, a session peaks at about 34 GB, and a session stopped
inside a pass writes nothing. Both drive the router pass by pass
(``detailed_route -single_step_dr`` and ``drt::step_dr``, in
``flow/route_passes.tcl``) and stop between passes:

* ``make route`` rips up and routes every net in its first pass, then runs
  the router's repair schedule from its fourth iteration on, and saves
  ``5_2_route.odb``. Its reports are ``route_passes.rpt``, ``route_drc.rpt``
  and ``route.rpt``.
* ``make eco`` (or ``make route-clean``) plans and makes the ECO on that
  database, and its routing session then routes the ECO's nets and repairs
  what is left, as described below.

The repair stops once no violation is left, once ten passes have not cut the
best count by a further 2%, or when the next pass, taken as long as the
last, would end past ``ROUTE_MINUTES`` minutes of routing. Until P15 the
first session stopped after one pass, and the ECO session's restart then
routed about 10% of the nets again between fixed wires, which left a third
more violations than the first pass (run D2).

ECO and cleaning
^^^^^^^^^^^^^^^^

The last timing misses are repaired by a scripted ECO on the first routed
database (``make eco``). ``flow/eco_plan.tcl`` extracts the parasitics,
writes ``routed.spef`` and reads it back, and lists every hold buffer on the
worst path to a failing SS endpoint in ``plan.tcl``. Extraction drops the
router's patches from the database in memory, so the edits are made by
``flow/eco.tcl`` in a second session that reads the routed database and that
SPEF.

* The listed hold buffers are removed. Hold repair puts its buffers where a
  short path leaves a long one, which on a net that feeds several SRAMs lies
  ahead of the split.
* Every endpoint whose hold slack at SS or FF is then below 5 ps gets a
  BUFx2 in front of its own pin, in up to six rounds, as long
  as its setup slack is at least 40 ps. The endpoints left are listed in the
  log.
* SS setup below ``eco_setup_margin`` (30 ps) is given to ``repair_timing``
  with threshold-voltage swaps only. An SLVT cell has the outline and pins
  of its LVT twin, but the swaps remove the wires of the swapped cells'
  nets, which the ECO's routing session then routes with the others. Up to P22 the margin was 10 ps;
  the ECO's routing then drifted -15.9 ps, and three lane stages lay 156
  to 162 ps from the block's worst path (+10.0 ps), against requirement
  5's 150 ps, on P22's final database.
* Only the new cells are legalized, the wires of every net whose pins
  changed are removed, pin access is found again, and the design is routed
  globally again with the global routing stage's layer adjustments, because
  the routed database keeps no global routes and the incremental router
  stops on a removed buffer (GRT-0703).

``flow/eco_route.tcl`` then runs the detailed router in a session without
the timing data, which in P10 took the edit session past the machine's
memory. It doubles the gcells and keeps the first routing's wires. A router
started on a design with wires begins again at its iteration 0, whose three
rip-up-all passes then leave every wired net alone and only route the nets
without wires. The session runs one such pass, which routes the ECO's nets
and finds the violations of the whole design, and goes straight on to the
repair schedule. On P10's ECO database (run D2) that first pass took 76
minutes and 33.5 GB on 8 threads and the first repair pass would have taken
about 2 h 20 min on its 78,926 violations.

In that first pass a worker stops the run with DRT-1231 (a pin without an
access point) on a pin that its wires reach while every access point of the
pin lies in the next worker. Each pin reported in P10 was an SDFHx1 ``D``
pin cut by the edge of the 7 by 7 gcell (7.98 um) workers. The database does
hold their access points, so finding pin access again does not help. The
session removes the wires of every net with a pin cut by a worker edge
(19,747 nets on P10's ECO database) before the first pass, which routes
them again from their guides.

``eco_edit.rpt`` gives the buffers removed and added, the hold endpoints
left and the nets whose wires were removed. ``eco_route_passes.rpt`` lists
each pass with its offset, rip-up mode, violation count, minutes and the
session's peak memory, and ``eco_route.rpt`` gives the stop reason and the
final violation and antenna counts. The router's last violations are in
``eco_drc.rpt``.

The mend is the last ECO round, on the database that the ECO's routing
session leaves. ``flow/mend_plan.tcl`` extracts it, reads the SPEF for each
corner and names each net whose extracted wires miss a load pin, from
OpenSTA's annotation report (a driver without loads, such as an unread SRAM
output, is left). ``flow/eco_mend.tcl`` reads that SPEF, removes those
nets' wires, routes the design globally again and makes threshold-voltage
swaps where SS setup lies within ``eco_setup_margin`` (and stops on an
outline change or on hold below zero). The swaps that ``repair_timing``
makes there remove the detailed wires of every net on a swapped cell, so
the session then lists every net with more than one pin and no wire and,
if there is one, runs the detailed router, which routes only the nets
without wires in its first pass. ``design_is_routed`` must pass at the end
either way. ``mend_plan.rpt`` and ``mend.rpt`` give the slack before and
after the swaps, the nets cleared, the nets without wires and the router's
result. The final stage reads ``5_6_mend.odb``.

Hand-off views
^^^^^^^^^^^^^^

``flow/finish.tcl`` fills every row with FILLER cells and writes
``build/cdlr/final/cdlr.odb``, the database that sign-off reads, with its
DEF, netlist (fillers and taps left out) and SPEF. Decap cells are not
used, because placed after routing they can break spacing to the wires
over them. The stage then reads its SPEF back at both corners and fails
when a loaded net misses a pin in it (``flow/open_nets.tcl``, the mend
plan's reading of OpenSTA's annotation report): the list is in
``reports/final_open_nets.rpt`` and the database is renamed to
``cdlr.odb.open``, so that make does not take it for built. ``make
unit-open-nets`` runs that reading and the mend's listing of nets without
wires on the flow scripts' gcd design, which the stock flow routes in
``build/cdlr/open_nets``: no open net on the routed database, every net of
the swapped cells without wires and named by the reading after
``repair_timing``'s swaps (the reading must fail there where none is
expected), and none once the detailed router has run.

``flow/def2gds.py`` streams the DEF with KLayout, using the platform's
``asap7.lyt`` for its layer map and the kit's cell GDS for the cell layouts.
The kit has no layout of the fakerams, so they stay empty cells, as in the
stock flow, and the script fails on any other cell without a layout.

``make handoff`` gathers every view of the final database in
``build/cdlr/handoff``. Each OpenROAD session reads the 500 MB database and
needs about 4 GB, and make runs them one after another.

.. list-table::
   :header-rows: 1

   * - file
     - written by
   * - ``cdlr.gds``, ``cdlr.v``
     - copies of the final stage's GDS and netlist
   * - ``cdlr_ss.spef``, ``cdlr_tt.spef``, ``cdlr_ff.spef``
     - copies of the final stage's SPEF. The kit has one set of extraction
       rules, so the three are one extraction, the same that sign-off makes
       for its three corners
   * - ``cdlr_ss.lib``, ``cdlr_tt.lib``, ``cdlr_ff.lib``
     - ``flow/views.tcl``, one session a corner
   * - ``cdlr.lef``, ``cdlr_pg.v``
     - ``flow/handoff.tcl``
   * - ``cdlr_func.sdc``, ``cdlr_shift.sdc``
     - ``flow/handoff_sdc.tcl``, one session a mode
   * - ``manifest.txt``
     - ``flow/manifest.py``, after ``make check-views`` passes

Each timing view is written in a session that loads only its own corner's
Liberty and reads the SPEF for that corner, because with several corners
loaded the fast view takes the slow clock-to-output delays.
``write_timing_model`` counts a port's driving cell into every arc from that
port. On P10b's database at SS the functional SDC's BUFx4 added 10 ps to the
insertion of ``clk`` and 27 ps to that of ``pclk``, and took 5 ps off the
hold time of a data input, which the chip would then time again with its
own driver. ``flow/views.tcl`` therefore reads a copy of the functional SDC
without its ``set_driving_cell`` line (``build/cdlr/views/cdlr_func_CORNER.sdc``),
and fails if the line is not there. The port delays and derates of the SDC
are set aside by the tool itself. The model lists ``VDD`` and ``VSS`` as
plain inputs, which a reader would take for signals, so the script rewrites
them as ``pg_pin`` groups with a ``voltage_map``, as the kit's cells have
them.

``flow/handoff.tcl`` writes the abstract from the database by query: the
die outline as ``SIZE``, every pin with each shape of each layer as placed,
``VDD`` and ``VSS`` as ``USE POWER`` and ``GROUND`` pins, and obstructions
over the whole outline on M1 to M8. Signals own M1 to M7, and M8 carries the
block's straps under the M9 pins, so the chip must route neither over the
block. M9 is left free so that the chip's mesh can reach the supply pins.
The script stops on a supply pin with a shape off M9. OpenROAD's
``write_abstract_lef -bloat_occupied_layers``, which the final stage used
before, obstructed M9 over the supply pins and stopped its obstructions
0.571 um short of the outline's north edge. The same script writes the
netlist with supply pins, with the fillers and taps left out as in the
final netlist.

``flow/handoff_sdc.tcl`` reads each mode's SDC with the tree built, after
the SPEF of both corners, and writes it out as plain SDC. The port delays
then name the register clock pin nearest the mean clock arrival, which is
where the budgets count from.

``make check-views`` runs ``scripts/check_views.py`` on the hand-off folder
and the final DEF. It fails when the abstract's outline, pin names,
directions, uses, layers or rectangles differ from the DEF's, when a signal
pin lies off the outline's edge, when M1 to M7 are not obstructed over the
whole outline, or when an obstruction covers a supply pin on its layer. It
also fails when the two netlists differ in anything but their supply pins,
when the netlist's port bits differ from the DEF's pins, and when a Liberty
view differs from the netlist in a port's name, direction or bus range, or
lacks the supply pins as ``pg_pin``. It reads each file with a small parser
of its own and fails on a line or statement that it cannot read.

``flow/manifest.py`` names each file with its size, the start of its
sha256, the run (``HANDOFF_RUN``), the commit (``git describe --always
--dirty`` of the checkout) and the sign-off verdict. The verdict is read
from ``build/signoff/cdlr/report.json`` (``SIGNOFF_DIR``) and counts only
when that report's hashes of ``cdlr.odb`` and ``cdlr.gds`` match the final
database and GDS. Otherwise the manifest says that the views are not signed
off, and why. ``make check-views`` removes the manifest first, so a folder
whose check failed has none.

``make clock-arrivals`` runs ``scripts/clock_arrivals.tcl`` on the final
database and its SPEF, with SS, TT and FF in one session, the SDC that the
timing views were read with (no driving cells) and no derates, so that its
arrivals count from the clock pins as the views' do. It reports, for each
clock and corner, the earliest, mean and latest arrival of the rising edge
at the register clock pins that ``all_registers`` gives, and each SRAM
clock pin's arrival and its offset from that mean. The integration notes
take the chip's clock figures from it.

``make signoff`` builds the final views, runs ``signoff run`` and then every
script of the project that covers a target the command does not measure
(SLVT share, outline, clock report, cloning report, routed timing and stage
balance, the four-state simulation and the scan shift simulation of the
final netlist). Each script runs even when the command or another script
fails, and the target fails when any of them does.

Layout checks
-------------

Two scripts hold the layout to targets of the specification that sign-off
does not measure. Each reads the OpenROAD databases named on the make
command line and fails on a miss, on a database that is missing or cannot
be read, and on a cell that it cannot classify.

* ``make check-slvt`` runs ``scripts/check_slvt.py`` on ``SLVT_DB``, the
  final database by default. It fails when SLVT cells are more than 28% of
  the standard cells, or when it finds none. Logic, buffers, flops, clock
  gates, ties and clock-tree cells are counted. Taps, end caps, fill, decap
  and the macros are not.
* ``make check-outline`` runs ``scripts/check_outline.py`` on
  ``OUTLINE_DB``, ``2_1_floorplan.odb`` by default. The core and the die
  must each lie within one row in height and one site in width of an exact
  1.6:1 rectangle that is wider east-west. The start utilization counts the
  standard cells other than taps, with plain flops at the size of SDFHx1,
  and the macros over the core, and must be 53% within 0.5 points. With
  ``OUTLINE_LATER_DB`` the script also reports that database's utilization
  and fails if its outline differs from the floorplan's.

.. list-table:: Layout check runs
   :header-rows: 1

   * - check
     - database
     - result
   * - outline
     - ``2_1_floorplan.odb``
     - core 341.280 x 213.300 um and die 348.192 x 217.620 um, both 1.6000,
       and a start utilization of 53.01%
   * - outline, later database
     - trial run after the clock tree, without timing repair
     - 54.42%, outline unchanged
   * - SLVT
     - the same trial database
     - 1,078 of 228,012 cells (0.47%)

The SLVT check has not been run on a final database yet, because none
exists. Both checks were seen to fail on bad inputs built outside the tree:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - SLVT
     - ``2_3_pdn.odb`` with 30% of its cells swapped to their SLVT twins
     - fails at 30.00%
   * - SLVT
     - a database without standard cells
     - fails, no cell counted
   * - outline
     - a floorplan 1.6 times taller than wide, sized by OpenROAD at 53%
     - fails on both aspects and both sides, and at 59.39% with flops at
       the scan size
   * - outline
     - ``2_1_floorplan.odb`` with a later database of another outline
     - fails, outline changed
   * - both
     - a missing file, and a file that is not a database
     - fail, the second with a read error from OpenROAD (exit code 134)

Status
^^^^^^

Every stage up to global routing has run on the placement of run P5, with
its repairs (runs P5b and F2). The final stage and the GDS stream have run
on a globally routed database, where the final stage stops, as it must, at
extraction. Detailed routing of F2 had passed its first pass, with 83,871
violations, but had not finished when this was written, so no routed
figures exist yet. The macro move onto the M4 tracks was made on F2's
database by a script of its own after global routing, and no run has yet
placed a design with the macros moved by the floorplan.
