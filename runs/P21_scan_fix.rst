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
No final netlist with the fix has been judged yet, and the pending rows of
rtl, equiv and gatesim stay until one is.

Global routing
--------------

Global routing ended with no overflow (2,082,998 um), -57.3 ps before its
repair and -0.46 ps after it, hold -12.1 ps, as in P20. Detailed routing
started at 10:01.

What failed or went unchecked
-----------------------------

* P21 is not a run from an empty build folder: its stages up to cloning
  are P20's.
* When this record was written, detailed routing was running; the ECO,
  the final stage, the views and sign-off's whole run had not been reached.
