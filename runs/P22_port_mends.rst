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
