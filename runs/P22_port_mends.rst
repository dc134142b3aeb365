P22: make signoff on the RTL with the port mends
=================================================

P22 takes the RTL with the four port mends (plane extent of 14 bits, the
AXI master's skid register in the core reset's drain, the direction
search's second core and the transposer's reads one row ahead) and the
stage-balance check that fails on a miss, by ``make signoff`` in an empty
build folder of its own, 8 threads.

It started on ``17967c5``. Synthesis gave 210,497 cells (the frozen RTL of
``581d96a``: 197,536), and in the outline declared at that freeze (807
rows) the floorplan started at 55.70%, outside the specification's 53% that
``make checks`` and ``make check-outline`` hold. The run was stopped in its
power-grid stage, the outline was declared again from this netlist
(``6bf65f7``: 827 rows, die 364.176 x 227.610 um, 53.04% at the start), and
``make signoff`` went on in the same checkout and build folder from the
floorplan.

After electrical repair that placement read -742.9 ps at SS (placement
estimates, ideal clocks) on ``u_prm``'s write data, and -610 to -304 ps on
``cdlr_link_rx``'s slot and write-queue registers and ``u_prm``'s address:
the transposer's yield to a waiting ``u_prm`` write (``facf06d``) was formed
from the link's write-queue head in the same clock and ran through the
transposer's request and the ``u_prm`` grant, 1,663 ps on the worst path
with the long wires between the units (``report_checks`` on
``3_2_repair.odb`` in a session outside the flow). The run was stopped in
its setup repair, the yield was registered (``6b8f423``), and ``make
signoff`` started again at ``6b8f423`` from synthesis in the same build
folder. The checkout also carries ``6a895aa``, whose ECO routing session
finds its own access points.

Sign-off's ``rtl`` check on the synthesized netlist of ``17967c5`` (with a
link to the floorplan, ``--only rtl``) passed every item and failed only on
its pending row, which names P20's final netlist.

Stage times of the run from ``6b8f423`` (wall clock, beside CI and bench
runs on the same machine):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 11
   * - floorplan, scan flops, power grid
     - 3
   * - global placement
     - 4
   * - electrical repair
     - 10
   * - setup repair at placement
     - 28
   * - detailed placement, scan stitching, cloning
     - 5

Synthesis and placement
-----------------------

* Synthesis: 210,186 cells; floorplan 827 rows at 53.00% of that
  netlist's area.
* After electrical repair: -240.3 ps at SS, worst at
  ``u_out.line_ready_reg/D`` (from ``u_out.fill_count`` through the
  transposer's row-held test and write request), then ``u_out.head_group``,
  ``u_link.older_slot`` and ``slot_state`` (through the ``u_prm`` grant into
  the link's write-queue completion) and ``u_out.tile_stride``, all within
  -241 to -152 ps; no path through the yield is among them.
* Setup repair: +10.16 ps. ``flow/report.tcl`` on ``3_4_place.odb`` (run
  outside the make, placement estimates, ideal clocks): worst SS setup
  +6.2 ps, TNS 0.
* Stage balance at placement (``flow/stage_balance.py`` on that report):
  11 of 24 unit stages within 150 ps of the worst path, 13 outside, among
  them ``u_cdef/s03`` and ``s04``, ``u_combine/s13`` and ``s14``,
  ``u_wiener/s02``, ``s04`` and ``s05``; the script exits 1, as it now
  must (P20 placed: 10 of 24).
* Cloning: 5 registers into 14 clones; the stage's worst slack went from
  -3.8 to -12.4 ps; ``scripts/check_cloning.py`` fails on
  ``u_seq.front_plane[1]_reg`` (slot_select, fanout 22 after cloning, 16 of
  the 100 worst paths). ``u_cdef.s01_damping[1]``, the register that failed
  the check on the frozen RTL, starts none of them.

Clock tree
----------

The tree stage took 16 minutes: 521 clock gates split into 3,056 copies,
666 moved onto their upper gate's clock, a trunk of 3 buffers to the
centre of the sinks at (200.8, 106.6) um, 84 nodes and 256 taps of 14 to
15 sinks, and 3,095 hold buffers (P20: 2,628). ``scripts/clock_report.tcl``
on ``4_3_cts.odb`` (placement estimates, run outside the make) reads
``clk`` 39,995 sinks, insertion 363.3 ps at
``u_seq.u_param_regs.prm_cdef_blocks[136]_reg/CLK`` against the target of
350, skew 64.1 ps, SRAM clock pins 299.2 to 312.8 ps, and ``pclk`` 184.9
and 24.7 ps, so ``make check-clock`` fails on insertion. P20's tree in the
807-row outline read 341.3 ps; the tree was not changed for the larger
outline.

The tree stage's netlist (``write_verilog`` without the tap cells, beside a
link to ``4_3_cts.odb``) passes sign-off's ``equiv`` (6 of 7 items, 136 s)
and ``rtl`` (7 of 8 items, 1,185 s), each failing only on its pending row,
which names P20's final netlist (``--only equiv,rtl -D final=FOLDER``, 2
jobs, beside global routing). ``rtl`` notes that 105 of 130,338 compare
points, the AXI master's ``aw_skid_addr`` among them, rest on 20,000 random
cycles rather than a proof.

Global routing
--------------

Global routing ended with no overflow after 3 extra iterations, 2,128,796
um (P20: 2,082,936 um), SS setup -40.99 ps before its repair and +0.02 ps
after it (524 buffers in 263 nets, 16 more), hold -12.95 ps; it took about
35 minutes.

Sign-off's ``gatesim`` on the same tree-stage netlist (``--only gatesim``, 2
jobs, beside detailed routing) passes 24 of 24 tests in 2,659 s, failing
only on its pending row.

Detailed routing
----------------

The first routing session ended with no violation after 4 passes, every
net routed and no antenna violation in the flow's check
(``reports/route_passes.rpt``)::

   pass offset mode violations minutes memory_gb
   0 0 ALL 85906 33.6 22.8
   1 0 DRC 9207 35.6 24.1
   2 -1 DRC 205 5.9 24.5
   3 -2 DRC 0 0.5 24.5

75.6 minutes in all (P20: 76.4, 83,144 after the first pass), beside a CI
run and the gatesim check. ``runs/P22_route.png`` is ``flow/picture.py`` on
a DEF written from ``5_2_route.odb``.

ECO
---

The plan read the first routed database with its extracted parasitics at
setup SS -29.5 ps (TNS -160.3 ps), hold SS -28.6 ps and FF -57.1 ps. The
edit session (``reports/eco_edit.rpt`` and its log)::

   after repairing slew and capacitance at 26 cells: setup SS -29.5 ps, hold SS -28.6 ps, hold FF -57.1 ps
   after threshold-voltage swaps before hold repair: setup SS 10.3 ps, hold SS -28.6 ps, hold FF -57.1 ps
   hold round 1: 2659 endpoints within 10 ps, 2659 buffers
   ...
   hold round 9: 2 endpoints within 10 ps, 0 buffers
   after 4842 hold buffers at pins (2 of them taken out again): setup SS 1.7 ps, hold SS 21.4 ps, hold FF 9.8 ps
   after threshold-voltage swaps behind the hold buffers: setup SS 10.3 ps, hold SS 21.4 ps, hold FF 9.8 ps

Two endpoints keep less than the 10 ps hold margin, ``u_out.head_group[12]``
(9.8 ps) and ``u_out.issue_bytes[177]`` (9.9 ps), where a buffer would break
setup. P20's edit session put 2,803 pin buffers and P21's 2,837; the edits
are estimates from the edit session's parasitics until the ECO's routing
session and extraction judge them.

What ran and what did not
-------------------------

When this record was written the ECO's routing session (which now finds
its own access points) was running, and
the final stage, the views, sign-off's whole run and the project's own
checks had not run. The figures above of the placed database, the tree and
the tree-stage netlist come from sessions run beside the make on copies or
links of its stage databases; they alter nothing in the build. The
cloning and clock checks already fail on P22's clone report and tree
(above), and the stage-balance script exits 1 on its placed database.
