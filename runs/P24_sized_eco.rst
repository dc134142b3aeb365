P24: P23 again at 14 threads, with sizing in the ECO and the mend
================================================================

P24 takes the RTL and flow of P23 (``runs/P23_yield_grid.rst``) again,
because the machine that held P23's build folder was replaced before its
sign-off ended. It runs ``make signoff SIGNOFF_JOBS=14`` at ``8eb760f``
(14 threads for the flow and the router, from 8) in an empty build folder
of its own. The checkout moved to ``c3a554e`` during the clock-tree stage;
among the stage inputs only the ECO's edit session, the mend session and
the new ``flow/size_up.tcl`` changed: where threshold-voltage swaps leave
SS setup below the 30 ps margin, cells on the failing paths are sized up,
released for legalization with every other cell locked, and the nets on
them routed again. A probe outside the tree on P24's placed database
(placement estimates, margin 20 ps) sized 59 cells, moved none more than
3.1 um, and took SS setup from +2.8 to +17.6 ps.

Stage times (wall clock, from the databases' times; CI ran beside the
setup repair):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis (started 21:53)
     - 22:05
     - 12
   * - floorplan, scan flops, power grid
     - 22:08
     - 3
   * - global placement
     - 22:12
     - 4
   * - electrical repair
     - 22:24
     - 12
   * - setup repair, detailed placement
     - 22:59
     - 35
   * - scan stitching, cloning
     - 23:05
     - 6
   * - clock tree
     - 23:25
     - 20

Up to the clock tree P24 repeats P23 to the figure: 53.04% at the
floorplan, -472.9 ps after electrical repair, +10.24 ps at the end of
setup repair, the cloning report (worst -28.5 ps before and after, 2
registers into 9 clones), and the tree stage's 3,210 hold buffers with
setup +0.04 ps and hold +9.37 ps after its repairs. The 14 threads did not
shorten these stages, which run mostly on one thread.

Global and detailed routing
---------------------------

Global routing ended at 23:53 (28 minutes; P23 took about 50 with CI
beside it) with P23's figures: no overflow, 2,142,136 um, SS setup -48.79
ps before its repair and -3.48 ps (TNS -4.01 ps) after it, hold -20.57 ps.
Detailed routing ended at 00:53 with no violation after 7 passes and no
antenna violation, the same violation counts as P23 in 57 minutes against
81 (``reports/route_passes.rpt``)::

   pass offset mode violations minutes memory_gb
   0 0 ALL 93252 24.3 24.7
   1 0 DRC 11581 27.1 28.6
   2 -1 DRC 207 4.9 28.6
   3 -2 DRC 9 0.5 28.6
   4 -3 DRC 1 0.1 28.6
   5 -4 DRC 1 0.0 28.6
   6 -5 DRC 0 0.3 28.6

The ECO's plan read the first routed database with its extracted
parasitics at setup SS -24.4 ps (TNS -159.4 ps, 19 failing endpoints),
hold SS -11.0 ps and FF -39.7 ps, as in P23.

Routed clock tree
-----------------

``scripts/clock_report.tcl`` on the first routed database with the plan's
SPEF (outside the make): ``clk`` insertion 438.6 ps at
``u_seq.u_rlb.tap_offset[265]_reg/CLK``, skew 114.8 ps, SRAM clock pins
323.8 to 358.9 ps; ``pclk`` 177.5 and 23.5 ps. This is P23's tree and
routing (P23 had no routed figure), so the repeaters on arms over 80 um
did not bring the routed tree below P22's 425.9 and 117.9 ps, nor to
P20's 375.5 and 102.3 ps. Probes outside the tree on the path to that
register (capture edge, SS):

* Every stage is a BUFx16f but the gate: pin, three trunk buffers (91
  ps to the centre), the centre node, a repeater, a second-level node, a
  repeater, a third-level node, the tap and the gate (54.0 ps), 369.9 ps
  on the capture edge extracted. At ``u_link.write_entry[250]_reg``, one
  of the same depth, the capture edge reads 318.6 ps with the tree stage's
  placement estimate, 350.8 ps with global-route parasitics and 343.7 ps
  extracted.
* The upper clock nets run on M6 and M7 for the most part, but not all:
  the third trunk net has 95.2 of its 102.2 um on M5, the first-level
  repeater net 26.9 of 88.3 um, and 10 of the 97 upper nets more than 10
  um on M5 or M4. Three level-3 arms (by the nets' names) are 121.6 to
  197.2 um long, where the plan gives about 32 um.
* The path from the southwest clock pin to the farthest register is about
  580 um of wire whatever the tree, so the target of 350 ps needs faster
  stages over that length, not a shorter tree; this was not tried.

ECO with sizing
---------------

The edit session (``reports/eco_edit.rpt`` and its log)::

   routed: setup SS -24.4 ps, hold SS -11.0 ps, hold FF -39.7 ps
   after repairing slew and capacitance at 45 cells: setup SS -24.4 ps, hold SS -11.0 ps, hold FF -39.7 ps
   after threshold-voltage swaps before hold repair: setup SS -1.4 ps, hold SS -11.0 ps, hold FF -39.7 ps
   after sizing 26 cells up: setup SS 28.5 ps, hold SS -11.0 ps, hold FF -39.7 ps
   after 2990 hold buffers at pins (0 of them taken out again): setup SS 19.3 ps, hold SS 25.1 ps, hold FF 10.0 ps
   after threshold-voltage swaps behind the hold buffers: setup SS 28.5 ps, hold SS 25.1 ps, hold FF 10.0 ps

The 26 sized cells (28 with two flops that ``repair_design`` resized)
were mostly wire buffers on the u_prm path (BUFx4f to BUFx6f, BUFx10 to
BUFx12f); legalization moved none more than 1.8 um (a probe outside the
tree that compared the two databases). The ECO's routing session ended
with no violation after 5 passes (``reports/eco_route_passes.rpt``)::

   pass offset mode violations minutes memory_gb
   0 0 INCR 51690 13.6 27.9
   1 0 DRC 13143 27.3 29.6
   2 -1 DRC 250 5.1 29.6
   3 -2 DRC 3 0.5 29.6
   4 -3 DRC 3 0.0 29.6
   5 -4 DRC 0 0.2 29.6

The mend's plan then extracted it at SS setup -43.9 ps, hold SS +25.0 ps
and FF +5.0 ps, with one open net (``_084353_``). The worst path runs from
``u_out.write_row[0]_reg`` through the transposer's row compare and write
request, the u_prm grant and nine wire and fanout buffers into
``u_prm.u_macro/addr_in[7]`` (an estimate through a fakeram); its last gate,
an AO221x2 on 19.6 fF, takes 109 ps. The edit session's +28.5 ps was read
with the first routing's parasitics on the nets of the sized cells, and it
did not hold once those nets were routed again: P23, without the sizing,
read +6.4 ps at the same point. ``86f8b93`` takes the sizing out of the
flow again.

The mend session (at ``c3a554e``, with its own sizing) swapped 59 cells
(-43.6 ps), then sized 137 cells up to an estimate of -26.5 ps, moving none
more than 5.3 um, and routed their nets with the open net: 1,240
violations after its first pass and 488 after the second, and the third
stopped on DRT-1231 (``u_seq.u_rlb.bnd_line[982]_reg/SE`` without an
access point), which ended ``make signoff`` with no final database. P24
has no final database, view or sign-off figure.

Run P24b repeats the ECO without the sizing (``86f8b93``) from P24's first
routed database and ECO plan, copied into a build folder of its own.

P24b: the ECO without the sizing
--------------------------------

P24b runs ``make final views`` at ``86f8b93`` in a build folder that holds
copies of P24's databases up to the first routed one and its ECO plan,
without the stamps of the ECO's stages, which therefore ran again. Its
edit session repeats P23's lines (-1.4 ps after the swaps, 2,990 pin
buffers, hold SS +25.1 ps and FF +10.0 ps, 2,132 nets rerouted), and its
routing session ended with no violation after 4 passes, P23's counts, in
45.6 minutes::

   pass 0 (INCR, offset 0): 51187 violations, 12.8 min
   pass 1 (DRC, offset 0): 12825 violations, 27.3 min
   pass 2 (DRC, offset -1): 199 violations, 5.1 min
   pass 3 (DRC, offset -2): 0 violations, 0.5 min

The mend's plan extracted it at SS setup +6.4 ps, hold SS +25.0 ps and FF
+5.2 ps, with no open net, as in P23. The mend, the final database and
the views were under way when the machine session ended; the machine was
replaced before the next one, and P24b's build folder was lost with it.
Sign-off never ran on P24b. P23's mend, from the same plan figures, made
11 threshold-voltage swaps and, with no open net in its plan, did not
route; a clean build of ``dcac655`` (P23's mend, P24b's ECO) elsewhere then
failed sign-off's routing, lvs and parasitics checks on 40 open nets, whose
cause run P25 gives (``runs/P25_open_nets.rst``).
