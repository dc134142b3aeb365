P15: detailed routing of P14 with the corrected global-route repair
===================================================================

P15 took P14's databases up to the clock tree (``82757d5``, 197,497
synthesized cells) through the global routing, detailed routing and ECO
stages of main at ``8ffdb85``, on 8 threads. The only change ahead of
global routing is the clock-wire estimate that global routing's hold
repair uses (``10fefd9``), and detailed routing now runs its repair passes
in the first session (``bfc46f5``).

Global routing
--------------

P14's global-route repair ran hold repair on placement estimates with the
platform's 51 ohm/um clock wires, although the tree had been built and
repaired with M6 and M7 estimates. It found hold misses that global-route
parasitics did not show, and its buffers cost the setup that the setup
repair had just won::

   P14  worst slack min 1.84              (global-route parasitics)
   P14  Found 7017 endpoints with hold violations.   WNS -86.746
   P14  [INFO RSZ-0032] Inserted 8241 hold buffers.
   P14  worst slack max -103.37
   P15  Found 6 endpoints with hold violations.      WNS -21.115
   P15  [INFO RSZ-0032] Inserted 10 hold buffers.
   P15  worst slack max -2.40

Before its repair, global routing read -93.9 ps in both runs. All 20 worst
paths end at the box front's window registers (``s00_window``), from the
line buffer's rows and tap offsets through a linear chain of ten or eleven
OA21 cells and from ``issue_piece`` and ``issue_column`` through fanout
buffers, each ending in an AO21x1 that drives a long wire (22 fF, 210 to
300 ps of slew).

Detailed routing
----------------

The first session ripped up and routed every net in its first pass and then
ran the router's repair schedule. It stopped after ten passes without a
further 2% cut::

   pass offset mode violations minutes memory_gb
   0 0 ALL 84646 29.8 22.1
   1 0 DRC 9930 31.2 24.6
   2 -1 DRC 225 6.1 24.6
   3 -2 DRC 26 0.8 24.6
   4 -3 DRC 18 0.0 24.6
   6 -5 DRC 2 0.9 24.6
   16 0 DRC 2 0.0 24.6

The two violations left are M4 spacing between the top read-data pin of a
lower macro of a stacked pair (``u_intr1`` and ``u_bnd``, ``rd_out[0]``, 48
nm below the macro's top edge) and the obstruction of the macro abutted
above it. ``08f2754`` keeps a stacked pair 1.08 um apart for later runs.

P10's first pass had left 39,717 violations in the router's report after
48 minutes, and the cleaning of run D2 needed over two hours a pass. The
first pass here took 30 minutes and 22 GB, and the first repair pass took
the count to 9,930.

ECO
---

Extracted timing of the first routed database read::

   routed: setup SS -74.1 ps (TNS -3163.1), hold SS 9.8 ps, hold FF -6.9 ps

The setup loss from global routing (-2.4 ps) lies again on the paths into
``s00_window``. The ECO's edit session gave 274 endpoints a hold buffer at
the pin (hold FF +5.0 ps) and swapped 330 cells to SLVT (setup SS +0.1 ps on
the same SPEF). Its routing session removed the wires of 22,469 nets with a
pin on a worker edge and routed them again::

   pass offset mode violations minutes memory_gb
   0 0 INCR 44984 16.0 23.7
   1 0 DRC 11163 36.6 24.9
   2 -1 DRC 126 6.3 24.9
   3 -2 DRC 9 0.8 24.9
   6 -5 DRC 2 0.6 24.9
   16 0 DRC 2 0.0 24.9

It ended with the same two macro-pin violations, every net routed and no
antenna violation (the ASAP7 technology LEF has no antenna rules). The
final stage placed 1,049,779 fillers, extracted 229,698 nets and wrote the
GDS and ``P15_route.png``.

Sign-off on the final database
------------------------------

Three ``signoff run --only`` runs on 2 jobs each read P15's final database
beside each other: layout (routing, antenna, placement, macros, grid),
decks (drc, lvs) and timing (slack, clocks, electrical, parasitics)::

   PASS  placement    4 of 4 items passed, 240 s
   PASS  grid         7 of 7 items passed, 517 s
   PASS  macros       15 of 15 items passed, 1405 s
   N/A   antenna      the kit has no antenna rules
   OPEN  routing      5 of 6 items passed, 3506 s
         fail rules/Metal_Spacing/M4: 2 ... inst:u_intr0.u_macro and u_intr1.rdata[0]
              at 139.072 177.216 um, inst:u_prm.u_macro and u_bnd.rdata[0] at 165.802 177.216 um
   FAIL  lvs          7 of 8 items passed, 391 s
         fail pending/*: nothing fails under the pending row cdlr:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 3677 s
         fail pending/*: nothing fails under the pending row cdlr:drc: remove the row
   OPEN  slack        33 of 36 items passed, 2614 s
         fail setup/func/SS: -0.001874 ns (at least 0), u_seq.u_rlb.tap_offset[88]_reg/QN
              to u_seq.u_box_front.s00_window[212]_reg/D; 6 of 82015 endpoints miss
         fail hold/func/FF: -0.002114 ns (at least 0), u_seq.u_box_front.line0[1743]_reg/QN
              to u_seq.u_box_front.line0[1041]_reg/SI; 2 of 80337 endpoints miss
   OPEN  electrical   14 of 16 items passed, 2593 s
         fail slew/func/SS: 11 pins over; worst _202119_/A2 0.3321 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 2610 s
         fail SS: 37 of 229606 loaded nets have no or partial parasitics

LVS finds every pin on its net, so its pending row is removed. DRC ran
the deck's 258 rules on 166 of the die's 828 windows (the sample that the
command draws) and found no judged violation, with 123,352 markers in 18
rules that stock blocks break too (the largest are via enclosure rules
V4.M5.AUX.2 to V7.M8.AUX.2, M1.S.2, LIG.S.4-5 and M4.S.5), so the DRC
pending row is removed as well. The routing
check finds only the router's two macro-pin violations. The 37 nets
without whole parasitics are the clones' output nets, which the cloning
stage named as their drivers: the SPEF's internal nodes of such a net read
as pins of the clone (the flow's own extraction warned of it with
STA-1652). ``4fcfff3`` names the nets apart. The setup misses lie on the
window paths that ``581d96a`` restructures.

What failed or went unchecked
-----------------------------

* The clocks check did not finish and wrote no report, so it still stands
  on P10b. DRC finished after this record was first written (61 minutes on
  2 jobs) and judged a sample of 166 of 828 windows, not the whole die. No
  whole sign-off run and no ``--record`` ran on P15.
* P15 is P14's RTL (``82757d5``). The twelve line-buffer rows, the 256-tap
  tree, the separated macro pairs and the box front's window pick are not
  in it.
* The routed stage-balance report (``make routed-reports``) and the
  project's own checks (scan shift, outline, SLVT) did not run on P15.

P16: the next RTL through the tree
----------------------------------

P16 built ``c56e5e8`` from an empty build folder on 8 threads: the twelve
line-buffer rows, the 256-tap clock tree of run C5, the stacked macro pairs
1.08 um apart, and placement at a penalty growth of 1.03. The box front's
window pick of ``581d96a`` came later and is not in it.

.. list-table::
   :header-rows: 1

   * - figure
     - P14 (``82757d5``)
     - P16 (``c56e5e8``)
   * - synthesized cells
     - 197,497
     - 200,623
   * - core, start utilization
     - 347.3 x 217.1 um, 53.03%
     - 349.5 x 218.4 um, 52.97%
   * - global placement
     - diverged at iteration 430, fell back to 398 at 21.8% overflow
     - converged at iteration 778
   * - placed SS worst slack, TNS (ps)
     - +2.1, 0
     - +5.7, 0
   * - stage balance at placement
     - 15 of 24 within 150 ps
     - 13 of 24 within 150 ps
   * - cloning stage, worst slack before and after (ps)
     - -11.7 and -32.6
     - -0.4 and -0.4
   * - cloning check
     - fails (``issue_piece``, ``issue_column[2]``)
     - fails (``issue_column[2]``, fanout 2, 13 paths, and ``u_cdef.s01_damping[0]``, fanout 4, 7 paths)
   * - ``clk`` insertion and skew (ps)
     - 376.0 and 70.5
     - 343.9 and 64.0
   * - ``pclk`` insertion and skew (ps)
     - 194.1 and 25.9
     - 205.0 and 33.0
   * - setup and hold after the tree and its repair (ps)
     - -0.04, +9.5 (10,543 hold buffers)
     - -0.37, -5.44 (12,856 hold buffers, RSZ-0064)

The 256-tap tree meets the specification's insertion and skew with
placement parasitics, and takes 2,300 more hold buffers than P14's, as in
run C5. Its hold repair stopped with endpoints left inside the margin
(RSZ-0064), which global routing repairs again. ``issue_column`` is gone
in ``581d96a``.
