P21: the tree stage onward with the scan reorder fix
====================================================

P20's final netlist failed sign-off's equiv and gatesim checks because the
clock tree stage's scan reorder handed the functional loads of a shared
buffer to another flop (``runs/P20_signoff.rst``). P21 takes ``c333d66``,
which fixes ``flow/scan_order.tcl``, through the flow from the tree stage.
Its build folder started from copies of P20's synthesis, placement, scan
and clone databases and their stamps (the files of those stages are the
same at ``c333d66`` as at P20's ``6a55aaf``), so ``make signoff`` went on from
the tree stage; the checkout moved to ``8a9e539`` (sign-off configuration
only) while the tree stage ran. It runs on 8 threads.

Tree stage
----------

The tree stage took 18 minutes and repeats P20: 2,628 hold buffers, the
same chain figures, and ``u_dir.u_dir_core.s05_cost_b[12]_reg/QN`` still
drives ``load_slew12895`` and through it the adder of ``s06_low_b``: the
input cones of ``s06_low_b[13]`` and ``[15]`` read the same as in the clone
stage's database.

``signoff run signoff/cdlr.toml --only equiv,rtl -D final=FOLDER`` on a
netlist written from the tree stage's database (``write_verilog`` without
the tap cells, beside a link to the database) passes::

   PASS  equiv        6 of 6 items passed, 140 s
   FAIL  rtl          7 of 8 items passed, 1134 s
         fail pending/*: nothing fails under the pending row cdlr:rtl: remove the row

so every register's next state and every SRAM input of the placed netlist
with its tree matches the synthesised netlist and the RTL (scan_en at 0).
Sign-off's gatesim check on the same netlist (``--only gatesim``, 2 jobs,
beside the detailed routing and a CI run) passes::

   PASS  gatesim      24 of 24 items passed, 3194 s

where P20's final netlist failed ``workload``, ``basic8`` and ``basic10``.
No final netlist with the fix has been judged yet, and the pending rows of
rtl, equiv and gatesim stay until one is.

Global routing
--------------

Global routing ended with no overflow (2,082,998 um), -57.3 ps before its
repair and -0.46 ps after it, hold -12.1 ps, as in P20.

Detailed routing
----------------

The first routing session ended with no violation after 4 passes, every
net routed and no antenna violation in the flow's check::

   pass 0 (ALL, offset 0): 82431 violations, 41.2 min, 41.2 min in all
   pass 1 (DRC, offset 0): 9757 violations, 48.6 min, 89.8 min in all
   pass 2 (DRC, offset -1): 230 violations, 6.1 min, 95.8 min in all
   pass 3 (DRC, offset -2): 0 violations, 0.6 min, 96.4 min in all

It took 20 minutes longer than P20's 76.4, beside a CI run and the gatesim
check on the same machine.

ECO
---

The plan read setup SS -22.6 ps (TNS -191.0 ps, 25 endpoints), hold SS
-12.4 ps and FF -37.9 ps. The edit session ran the two Vt-swap passes
through the one procedure of ``e571624`` for the first time::

   after repairing slew and capacitance at 49 cells: setup SS -22.6 ps, hold SS -12.4 ps, hold FF -37.9 ps
   after threshold-voltage swaps before hold repair: setup SS 10.1 ps, hold SS -12.4 ps, hold FF -37.9 ps
   hold round 1: 2105 endpoints within 10 ps, 2105 buffers
   ...
   hold round 7: 5 endpoints within 10 ps, 0 buffers
   after 2837 hold buffers at pins (5 of them taken out again): setup SS 0.6 ps, hold SS 20.5 ps, hold FF 0.9 ps
   after threshold-voltage swaps behind the hold buffers: setup SS 10.1 ps, hold SS 20.5 ps, hold FF 0.9 ps

Five endpoints keep less than the 10 ps hold margin (0.9 ps at worst, on
``u_seq.slot_lines[2]_reg/D``), the same kind as in P20.

The ECO's routing session stopped in its second repair pass::

   pass 1 (DRC, offset 0): 11162 violations, 33.0 min, 50.3 min in all
   [ERROR DRT-1231] Pin u_seq.u_box_front.line1\[3059\]_reg/D does not have access point
   Error: eco_route.tcl, 73 DRT-1231

so ``make signoff`` ended with exit status 2 and no final database. The
cause was not traced before this record was written: a hold buffer or a
legalised cell next to that flop may leave its D pin without an access
point that the router's pin access accepts.

What failed or went unchecked
-----------------------------

* P21 is not a run from an empty build folder: its stages up to cloning
  are P20's.
* The ECO's routing session stopped on DRT-1231, so P21 has no final
  database, views or sign-off run; the cause is not traced.
