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
     - ``flow/global_place.tcl``, ``flow/repair.tcl``, ``flow/detail_place.tcl``,
       ``flow/report.tcl``
     - ``3_1_global_place.odb``, ``3_2_repair.odb``, ``3_3_place.odb`` and
       ``build/cdlr/reports/``
   * - ``checks``
     - ``scripts/check_flow_log.py``, ``scripts/check_targets.py``
     - pass or fail
   * - ``early``
     - ``signoff run --early`` on ``3_3_place.odb``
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
  0.8% more area,
* undriven bits are listed in ``undriven.rpt`` for the RTL's owners and then
  tied low,
* every flop maps to DFFHQNx1, whose scan twin is SDFHx1. DFFHQx4, DFFLQx4,
  the larger DFFHQN sizes, DFFASRHQNx1 and every latch are barred, and
  synthesis stops on a latch,
* clock gates are the explicit ``cdlr_icg`` instances of the RTL, and no
  clock-gate inference runs,
* flops are named after the register that they load, with the suffix
  ``_reg`` (``u_seq.g_lane[0].u_lane/u_wiener.s02_horizontal[5]_reg``), so the
  stage numbers and the ``prm_*`` names survive into the netlist.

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

The first synthesis of the whole block (LANES = 2) gives these figures:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells, macros included
     - 306,240 (38,462 of them BUFx2 from ABC)
   * - flops
     - 32,631
   * - clock gates
     - 12
   * - cell area at the scan size
     - 39,095 um2 + 32,631 x 0.0729 um2 = 41,468 um2
   * - macro area (LEF outlines)
     - 4 x 1,404.5 + 3 x 702.2 + 361.2 = 8,086 um2
   * - core area at 53%
     - 49,554 / 0.53 = 93,498 um2
   * - core height
     - sqrt(93,498 / 1.6) = 241.7 um, rounded to 895 rows = 241.65 um
   * - core width
     - 1.6 x 241.65 = 386.64 um
   * - die
     - 393.552 x 245.97 um

The core is therefore 93,432 um2, and the start utilization is 53.0%. This
is three times the plan's 31,000 um2, because the synthesized block has about
six times the planned 50,000 cells.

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
it. Every macro top lies on the north core edge, and stacked macros abut. The
row therefore spans 12 + 6 x 16.72 + 6 x 10.04 = 172.6 um.

Keep-outs:

* rows are cut 1.08 um (four rows) around every macro,
* each channel carries a soft blockage at 50% density, so global placement
  fills at most half of it and legalization and repair may use the rest,
* a soft blockage of 4.32 um (16 rows) under each column's south end keeps
  global placement away from the macro pins.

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
drives the test enable of every clock gate. SI stays open until the chains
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
     - 5.4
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

Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and
M9 0.114 um, because pdngen's default arrays break the layout rules there.
The platform gives M8 and M9 no resistance, so the flow sets 8.4e-3 and
8.9e-3 ohm per square for them. Signals are routed on M2 to M7 and the clock
on M4 to M7, so nothing but supply straps uses M8 and M9.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.60, with the functional SDC. Setup is timed at SS and hold at FF, and the
SDC applies the 5% OCV derates (10% on the fakerams, whose Liberty is typical
only). Repair then buffers every switching port, splits the tie cells and
fixes slew, capacitance and fanout with 20% margin. New cells are joined to
the supply nets after each stage that adds them. Detailed placement legalizes,
mirrors cells to shorten wires and checks the result.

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

The CI checks fail on a constraint that matches nothing, an unconstrained
endpoint other than an open scan input, an unconnected supply pin or a
broken grid, and on any miss of the floorplan and scan targets: start
utilization, aspect ratio, macro masters, orientation, row, order, channels
and keep-outs, pin sides, pin and supply layers, scan flops and the 16 chain
ports.
