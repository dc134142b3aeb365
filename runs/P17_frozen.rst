P17: the frozen RTL from an empty build folder
==============================================

P17 runs ``make signoff`` as one command on ``a948c70`` (the RTL of
``581d96a``) from an empty build folder, on 8 threads. Before its ECO stage
started, the ECO script of ``2c45a80`` and the sign-off project file and
pending rows of ``7718a24`` were copied into its checkout; no other stage
read a changed file.

Placement and cloning
---------------------

Synthesis gave 197,536 cells (37,172.9 um² with the macros). The floorplan
took the outline that the freeze then declared: a core of
348.624 x 217.890 um (807 rows) in a die of 355.536 x 222.210 um, at 52.96%.
Placement ended at +3.4 ps with ideal clocks and no negative slack
(``flow/report.tcl`` on ``3_4_place.odb``, run beside the make)::

   setup_worst_slack_ss_ps 3.4
   setup_tns_ss_ps 0.0
   stages 24, outside 14

The stage balance puts 10 of 24 unit stages within 150 ps of the worst
path. ``P17_place.png`` is the placed layout (``flow/picture.py`` on the
report stage's DEF), with the eight macros in the northwest. The cloning stage copied 5 registers into 14 clones and read
-29.2 ps before and after cloning, with the scan chains stitched. Its
check fails on one lane register::

   FAIL cloning: 1 steering registers or clones start one of the 100 worst SS
   paths: u_seq.g_lane[0].u_lane/u_cdef.s01_damping[1]_reg (lane_parameter,
   fanout 5, 5 paths)

The worst paths at that stage start at the output unit's ``head_index``
(32 of 100) and ``write_row`` (15).

Clock tree
----------

The 256-tap tree of run C5, measured by ``scripts/clock_report.tcl`` on
``4_3_cts.odb`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion (ps)
     - skew (ps)
     - limit (ps)
   * - ``clk``
     - 37,297
     - 341.2
     - 60.5
     - 350 and 80
   * - ``pclk``
     - 2,238
     - 193.7
     - 24.0
     - 350 and 80

The SRAM clock pins arrive at 280.7 to 290.4 ps. Setup repair after the
tree ended at +0.01 ps. Hold repair inserted 11,880 buffers and left
-3.5 ps at ``u_seq.u_param_regs.prm_cdef_blocks[100]_reg/SI`` (RSZ-0064);
run H1 traced such buffers to scan hops between taps.

Global routing
--------------

Global routing did not converge. Pin access took 12 minutes, and the
router then ran four rounds of 50 extra iterations and began a fifth, each
round ending with GRT-0273 on one tap net of the tree::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_tap_3_1_3_3
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_tap_3_0_2_3
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_tap_3_1_2_3
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_tap_0_2_3_0

P15, with P14's tree of 16 taps, needed one such round. The run was
stopped after 87 minutes of global routing, so ``make signoff`` ended
there and nothing after the clock tree was built.

P18: the tree with the scan chains ordered by tap
-------------------------------------------------

P18 ran the clock tree stage of ``d425d2a`` (run H1's scan order) on P17's
cloned database, by hand, on 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - P17
     - P18
   * - hold buffers of the tree stage
     - 11,880
     - 2,628
   * - hold after repair (ps)
     - -3.5 (RSZ-0064)
     - +10.0
   * - setup after repair (ps)
     - +0.01
     - +0.04
   * - ``clk`` insertion and skew (ps)
     - 341.2 and 60.5
     - 341.3 and 60.6
   * - ``pclk`` insertion and skew (ps)
     - 193.7 and 24.0
     - 193.7 and 24.0

Its global routing repeated P17's rounds (GRT-0273 on tap nets) and was
stopped in its third round.

Global routing without the tree's non-default rule
--------------------------------------------------

Three probes ran pin access and global routing alone, with the flow's
layer adjustments and ``-allow_congestion``, on the trees above:

.. list-table::
   :header-rows: 1

   * - database
     - clock nets with the rule
     - result
   * - P17
     - all 386 (trunk, 84 nodes, 256 taps)
     - 13 rounds of 10 iterations, 35 nets' rules dropped by GRT-0273,
       stopped
   * - P18
     - trunk and nodes (130)
     - 50 iterations, then GRT-0273 on a node net, stopped
   * - P18
     - none
     - no overflow after 4 iterations, 2,082,695 um, 18 minutes

The last probe's congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1220955        628026           51.44%             0 /  0 /  0
   M3             2251644        902376           40.08%             0 /  0 /  0
   M4             1897074        717297           37.81%             0 /  0 /  0
   M5             1894586        218456           11.53%             0 /  0 /  0
   M6             1459618        332370           22.77%             0 /  0 /  0
   M7             1482644         24419            1.65%             0 /  0 /  0

``4d11547`` therefore gives the tree's nets no rule. Why the rule stalls
the router on this tree, and not on P14's 16 taps, was not traced, nor was
the trunk routed with the rule alone.

P19
---

P19 takes P17's cloned database through the flow of ``4d11547`` stage by
stage (clock tree with the scan order and no rule, global routing,
detailed routing, ECO, final stage), by hand, since the freeze's settings
change every stage's inputs for ``make``. Its tree stage gave the figures
of P18 (2,628 hold buffers, 341.3 and 60.6 ps), since the rule does not
enter placement parasitics. Global routing ended without overflow after 4
extra iterations, at 2,082,936 um (P15: 2,153,408 um)::

   Total         10206521       2823471           27.66%             0 /  0 /  0
   worst slack max -57.29     (before repair)
   tns max -3616.71
   worst slack min -12.14
   worst slack max -0.46      (after repair)
   worst slack min -12.14

Setup repair took setup from -57.3 to -0.5 ps. Hold repair works from
placement estimates, which show no miss, so it added 2 buffers and the
-12.1 ps of global-route parasitics stayed, on shift paths of the line
buffer (``u_rlb.line_row[3067]`` to ``line_row[2787]``). The ECO repairs
hold at the pins on the routed parasitics. Detailed routing's first pass
took 36.6 minutes and 21.8 GB (P15: 29.8 minutes and 22 GB)::

   pass offset mode violations minutes memory_gb
   0 0 ALL 83144 36.6 21.8

The later passes had not ended when this record was written.

What failed or went unchecked
-----------------------------

* ``make signoff`` as one command did not end: global routing was stopped,
  so no routed figure, sign-off result or project check after the tree
  comes from P17.
* P18 and P19 are hand-run stage chains on P17's databases, not ``make``
  runs from an empty build folder.
* The trunk's crosstalk without a rule is not analysed.
