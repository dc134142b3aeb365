H1: hold buffers of the 256-tap tree
====================================

Run P16's clock tree stage (``c56e5e8``) found 9,939 endpoints under its
10 ps hold margin, worst -51.6 ps, and inserted 12,856 hold buffers, against
about 10,500 on the trees before C5. It still left -5.4 ps at
``u_seq.u_box_front.line0[1815]_reg/SI``::

   [INFO RSZ-0046] Found 9939 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12856 hold buffers.

H1 traced the misses on P16's own databases, copied into this build
folder, and ran the clock tree stage again on P16's cloned database
(``4_2_clone.odb``) with the scan order below, on 4 threads.

Cause
-----

The state before hold repair was rebuilt from P16's ``4_3_cts.odb`` by
removing its 12,849 ``hold*`` buffers with ``remove_buffers`` and timing it
at SS and FF as the stage does, with placement parasitics and the M6/M7
clock wire estimate. That left 9,922 endpoints under 10 ps, worst -41.6 ps.
The repair's own count before it started was 9,939 and -51.6 ps, and the
difference has not been traced. Every hold buffer was followed to the
endpoint it serves (424 reach none of the 9,922). Skew is the late capture
arrival less the early launch arrival and the reconvergence credit, at the
corner of the worst path, which is FF for all but 31 endpoints. Data is
the path from the launch clock pin.

.. list-table::
   :header-rows: 1

   * - endpoint
     - launch and capture
     - endpoints
     - buffers
     - worst (ps)
     - skew (ps)
     - data (ps)
     - hold and uncertainty (ps)
   * - SI
     - other tap
     - 6,702
     - 8,858
     - -35.5
     - 14.3
     - 31.6
     - 14.1
   * - SI
     - same tap, other gate
     - 2,472
     - 2,472
     - -0.6
     - 7.3
     - 30.1
     - 14.3
   * - D from an input port
     - port
     - 153
     - 880
     - -41.6
     -
     -
     - 13.6
   * - D
     - other tap
     - 551
     - 171
     - -18.3
     - 27.6
     - 45.4
     - 13.9
   * - D
     - same tap, other gate
     - 29
     - 22
     - 0.7
     - 9.2
     - 30.0
     - 13.2
   * - SI from ``scan_in``
     - port
     - 3
     - 15
     - -35.2
     -
     -
     - 14.0
   * - SRAM input
     - other tap
     - 12
     - 7
     - -4.8
     - 11.8
     - 70.3
     - 58.0

Skew and data are medians. No endpoint under the margin is launched from a
flop under its own clock gate. Scan inputs took 11,330 of the 12,849
buffers (88%), and 8,858 of them (69%) went to hops between flops on
different taps.

A scan hop is about 28 ps of clock to QN at FF and a micron of wire. After
the SI hold time and the 8 ps of uncertainty it keeps about 17 ps before
skew, and the repair asks for 10 ps of it, so every hop with more than
about 7 ps of skew takes a buffer. Two flops under the same tap but
different gates already see about 6 ps from the OCV of the two gates.
Between taps the tap outputs differ by up to 28 ps at FF (165 to 194 ps,
early), and flops either side of a top-level branch share only the trunk.
The worst hop is of that kind: ``u_seq.u_box_front.line0[1977]_reg``
under ``clkbuf_tap_2_1_0_0`` launches at 191.8 ps and
``line0[1815]_reg`` beside it, under ``clkbuf_tap_0_3_2_2``, captures at
252.8 ps, both at x = 202 um.

The chains are stitched by location before the tree stage splits the
gates and places the taps. Of P16's 39,404 scan hops, 25,004 changed clock
gate and 10,185 changed tap. The skew model rebuilt from the arrivals of
every tree buffer reproduces the paths' skew to 0.02 ps, and with it:

* zero skew on every flop-to-flop path would have cleared the endpoints
  of 11,530 buffers (90%),
* equal tap outputs alone would have cleared 5,586 of the 9,036 buffers on
  paths between taps (43% of all).

The other candidates explain little. Functional D paths, line-buffer shift
chains included, took 193 buffers. The SRAM inputs took 7. 98% of the
scan misses run from one clock gate to another, with free-register group
buffers at 200 of them. The link's input registers took 880 buffers
because their tap clocks them about 50 ps (OCV included, at SS) after the
register that the input delays refer to, which stays open.

Fix
---

The clock tree stage orders every chain again after the padding buffers
are in (``flow/scan_order.tcl``, called from ``flow/cts.tcl``). A chain
keeps its flops, its first flop and its ports, and its clones keep their
original's scan input. Its flops are grouped by tap, a group is cut where
two of its flops lie more than 400 places apart in the stitched order, and
the groups follow each other by their mean place. Inside a group the next
flop is the nearest, with 6 um added to a hop that leaves the clock gate.
Both values are in ``flow/settings.tcl``. A trial of the ordering on the
stripped database brought the scan inputs under 10 ps from 9,177 to 1,288.

Before and after
----------------

H1 is ``flow/cts.tcl`` with the new order, run whole on P16's
``4_2_clone.odb`` on 4 threads (22 minutes, 4.7 GB). Up to the padding its
log is P16's line for line, and after the new order the SRAM feeds, their
arrivals and the latencies are P16's as well.

.. list-table::
   :header-rows: 1

   * - figure
     - P16 (``c56e5e8``)
     - H1
   * - scan hops changing clock gate
     - 25,004
     - 7,497
   * - scan hops changing tap
     - 10,185
     - 683
   * - scan hop length in all
     - 57.6 mm
     - 92.9 mm
   * - HPWL after the stage
     - 1,396,449 um
     - 1,417,781 um
   * - setup before repair (SS)
     - -57.7 ps (TNS -3,552.1)
     - -57.1 ps (TNS -3,644.2)
   * - endpoints under the 10 ps hold margin
     - 9,939, TNS -22,623.7 ps
     - 2,004, TNS -8,570.6 ps
   * - hold buffers
     - 12,856 (area +2.1%)
     - 3,200 (area +0.5%)
   * - hold buffers by endpoint (SI, D, other logic, SRAM)
     - 11,402, 1,059, 381, 7
     - 1,473, 1,188, 515, 8
   * - after repair
     - setup -0.37 ps, hold -5.44 ps (TNS -22.9)
     - setup -1.16 ps, hold +9.58 ps
   * - ``clk`` insertion and skew, clock report
     - 343.9 and 64.0 ps
     - 343.9 and 64.0 ps
   * - ``pclk`` insertion and skew
     - 205.0 and 33.0 ps
     - 205.0 and 33.0 ps

The stage's last lines::

   [INFO RSZ-0046] Found 2004 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3200 hold buffers.
   worst slack max -1.16
   worst slack min 9.58

The clock report is unchanged because the order moves no clock cell::

   clk insertion_ps 343.9 limit 350.0 at u_seq.u_cdef_front.staged[287]_reg/CLK
   clk skew_ps 64.0 limit 80.0

``scripts/scan_shift.py`` on H1's ``4_3_cts.odb`` shifted 5,376 cycles
through all 16 chains with no wrong bit (``PASS scan shift, 16 chains``).
The chains are 2,655 or 2,656 flops on ``clk`` and 1,119 on ``pclk``, as
stitched, and 19 clones sit beside a member.

What was not checked
--------------------

* P16's stage ran on 8 threads and H1's on 4. The baseline was not run
  again on 4 threads, but H1's log matches P16's up to the new order.
* The new order was measured on P16's database only. On a later RTL the
  figures will differ, and ``scan_revisit`` and ``scan_gate_penalty`` were
  chosen on a model of P16's hops (0 to 20 um tried), not by whole runs.
* The table above rests on P16's tree with its hold buffers removed, which
  times 17 endpoints fewer and 10 ps better at worst than the repair saw.
* The longer scan hops add 35 mm of hop length and 21 mm of HPWL. Global
  and detailed routing did not run on H1, so their cost in congestion and
  the hold figures on routed wires are not known.
* Setup after the stage is -1.16 ps against P16's -0.37 ps, and the D and
  logic endpoints took 263 buffers more than in P16. Neither was traced.
* The shift-mode SDC was not timed. The scan hops' hold in shift mode
  rests on the same tree and the functional repair.
* The 880 buffers at the link's input registers remain. Their clock
  against the port reference is a budget question for the tree, not of the
  scan order.
