P25: the mend's swaps and the nets they leave without wires
===========================================================

A clean build of ``dcac655`` (P23's RTL and flow at 14 threads, the ECO
without sizing) elsewhere failed sign-off's routing, lvs and parasitics
checks on 40 open nets that ``signoff/pending`` does not list, among them
``net8780`` (``_269579_/A1`` on M1 does not reach ``_166420_/A``),
``_012459_`` (``_269579_/A2``), ``u_seq.g_ab_single.next_source[3]``
(``_198667_/Y``) and ``u_seq.cdef_bnd_rd_en``: both inputs of one cell and
the output of another among them. No database of that build was read
here.

Cause
-----

The mend session swaps threshold voltages with ``repair_timing -sequence
vt_swap`` in a session that has routed globally, and ran the detailed
router only when its plan had cleared an open net. A probe outside the
tree on the flow scripts' gcd design, routed by the stock flow at its RVT
cells, repeated the session's steps: after 367 swaps to SLVT only the 2 of
its 441 nets that no swapped cell touches kept their wires, and the
extracted database read 442 drivers without parasitics; odb's
``swapMaster`` alone, on 30 cells, removed no wire. With no open net in
its plan (P23's mend: 11 swaps and no routing) the mend therefore left
the nets of the swapped cells without wires, which is read here as the
cause of the 40 open nets; whether those nets are exactly the swapped
cells' was not checked, since neither that build nor P23's database is
here.

``79716eb`` changes the mend to list every net with more than one pin and
no wire after the swaps and to route them when there is one, and
``design_is_routed`` now runs either way. The final stage reads its SPEF
back at both corners and fails when a loaded net misses a pin
(``flow/open_nets.tcl``, the mend plan's reading of the annotation
report), writing ``reports/final_open_nets.rpt``. ``make
unit-open-nets`` (``9555980``, ``9bd44c0``) runs the reading and the
listing on gcd in CI: 0 open nets routed, the swapped cells' 429 nets
without wires and named by the reading after the swaps (and the reading
fails there where none is expected), 0 once the detailed router has run.

The run
-------

P25 runs ``make signoff SIGNOFF_JOBS=14`` from 18:04 in an empty build
folder at ``dcac655``. The checkout moved to ``d20eeb1`` during the clock
tree stage, before any stage whose inputs that commit changes (the ECO's
comments in ``flow/eco.tcl``, the mend plan, the mend, the final stage and
``flow/open_nets.tcl``); the running make kept ``dcac655``'s rules, whose
stamps of the mend plan, the mend and the final stage do not hash
``flow/open_nets.tcl``. CI ran beside it from the clock tree on (on 5 of
the 15 cores).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis (started 18:04)
     - 18:17
     - 13
   * - floorplan, scan flops, power grid
     - 18:23
     - 6
   * - global placement
     - 18:30
     - 7
   * - electrical repair
     - 18:49
     - 19
   * - setup repair, detailed placement
     - 19:32
     - 43
   * - scan stitching, cloning
     - 19:39
     - 7
   * - clock tree (CI beside it)
     - 20:13
     - 34
   * - global routing (CI beside it)
     - 21:03
     - 50
   * - detailed routing (CI beside it to 22:29)
     - 23:03
     - 120

Up to the first routed database P25 repeats P23 and P24: the cloning
report (worst -28.5 ps before and after), 3,210 hold buffers in the tree
stage, global routing without overflow at 2,142,136 um, and detailed
routing with no violation after 7 passes and P24's counts
(``reports/route_passes.rpt``), in 120 minutes against P24's 57 with CI
on 5 of the cores::

   pass offset mode violations minutes memory_gb
   0 0 ALL 93252 57.7 25.4
   1 0 DRC 11581 51.3 27.5
   2 -1 DRC 207 7.5 27.5
   3 -2 DRC 9 0.8 27.5
   4 -3 DRC 1 0.2 27.5
   5 -4 DRC 1 0.0 27.5
   6 -5 DRC 0 0.5 27.5

The ECO's edit session (ended 23:45) repeats P23's: 2,990 hold buffers at
pins, 45 cells repaired for slew and capacitance, 2,132 nets rerouted
(``reports/eco_edit.rpt``). The machine that held the build folder was
replaced during the ECO's routing, so P25 has no final database; run P26
(``runs/P26_signoff.rst``) takes the same flow from an empty build folder.
