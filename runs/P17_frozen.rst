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
path. The cloning stage copied 5 registers into 14 clones and read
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
