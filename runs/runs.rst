Runs
====

Every flow run that reached a stage, with the commit it ran on. Slack is SS
setup with ideal clocks up to placement, in ps. Area is the standard-cell
area in um², macros aside. A run that decided something has a record of its
own.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1a
     - ``f9b91a4``, LANES = 2
     - synthesis
     -
     -
     -
     -
     -
     - 33,334
     - :doc:`S1_lanes`
   * - S1b
     - ``f9b91a4``
     - synthesis
     -
     -
     -
     -
     -
     - 28,423
     - :doc:`S1_lanes`
   * - P1a
     - ``f9b91a4``
     - timing-driven global placement, stopped after 80 minutes
     -
     -
     -
     - 0.633
     -
     -
     - :doc:`P1_place`
   * - P1b
     - ``f9b91a4``, routability-driven placement and the ``scan_en`` tree of ``488b66c``
     - electrical repair; setup repair stopped
     - -1,815
     - -3,560,790
     -
     - 0.210
     -
     - 34,212 before repair
     - :doc:`P1_place`
   * - P2
     - ``bae4a29``, without the ``repair_timing`` line
     - detailed placement
     - -939
     - -1,345,722
     -
     - 0.06% of tiles at global placement
     -
     - 32,765 (40,676 with macros)
     - :doc:`P2_place`
   * - T1
     - netlist of ``7b8e357``, back-end scripts as committed in ``aa25147``
     - trial of scan stitching, cloning and the clock tree on a global placement without any repair
     - -1,970 after the tree
     - -5,650,000
     - -121
     -
     -
     -
     - ``doc/flow.rst``, Back end
   * - P2f
     - P2's global placement with ``set_max_fanout 24`` (in the SDC from the next commit)
     - electrical repair and timing report only
     - -750
     - -630,155
     -
     -
     -
     -
     - :doc:`P2_place`
   * - N1
     - ``25a5c8b`` with ABC buffering left out (adopted in ``268efe4``)
     - electrical repair; setup repair stopped at its first pass
     - -1,946
     - -3,920,026
     -
     -
     -
     -
     - :doc:`P2_place`
   * - P2a
     - ``268efe4``
     - global placement; stopped in electrical repair when the box front changes landed
     -
     -
     -
     -
     -
     -
     - :doc:`P2_place`
   * - P2b
     - ``bae4a29`` with setup repair
     - stopped in electrical repair after 22 minutes, beside P2, to free the machine
     -
     -
     -
     -
     -
     -
     - :doc:`P2_place`
   * - R1
     - P2's placed database with setup repair on the worst endpoint of each pass
     - setup repair probe, not legalized
     - -181
     - -263,754
     -
     -
     -
     - 40,738 with macros
     - :doc:`P2_place`
   * - F1
     - P2's placed database, back-end scripts of ``b7c985a``
     - global routing; detailed routing stopped by memory
     - -1,078 at global route
     - -3,708,190
     - +4.8 at global route
     - 0
     -
     -
     - :doc:`F1_backend`
   * - P3
     - ``faa4338``, flow of ``564462b``
     - detailed placement with setup repair
     - -44.5
     - -1,298.5
     -
     - 0.02% of tiles at global placement
     -
     - 34,422 (42,508 with macros)
     - :doc:`P3_place`
   * - P3b
     - P3's placed database, back-end scripts of ``564462b``
     - global routing with setup and hold repair
     - -3.7 at global route
     - -10.0
     - +5.0 at global route
     - 0
     -
     -
     - :doc:`P3_place`
   * - P5b
     - P5's placed database
     - clock tree with setup and hold repair
     - +0.1
     - 0
     - -52.5
     -
     -
     -
     - :doc:`P5_place`
   * - P4
     - ``5f8b50d``
     - synthesis; stopped when ``bc255fb`` landed, so that P5 could take its place
     -
     -
     -
     -
     -
     -
     -
   * - P5
     - ``bc255fb``
     - detailed placement with setup repair
     - 0 (worst slack +5.5)
     - 0
     -
     - 0.01% of tiles at global placement
     -
     - 38,087 (46,173 with macros)
     - :doc:`P5_place`
   * - D1
     - P3b's globally routed database, first pass of detailed routing alone at three gcell sizes
     - memory probe, stopped at 10 to 20% of the first pass
     -
     -
     -
     -
     -
     -
     - :doc:`D1_route_memory`
   * - F2
     - P5b's clock-tree database, back-end scripts of ``b86ae85``; macros moved onto the M4 tracks by ``runs/F2_macro_tracks.tcl`` (``e5a0067``) after global routing
     - detailed routing, lost with its machine during the third pass
     - -23.9 at global route after repair; -4.1 after the macro move
     - -68.9; -8.1
     - +4.3; -1.3
     - 0
     - 83,871 after the first pass, 11,721 after the second
     -
     - :doc:`F2_backend`
   * - A1
     - ``b86ae85`` with the held output window of the line buffer (``b4b106b``, landed as ``b7cdd6e``)
     - synthesis
     -
     -
     -
     -
     -
     - 191,997 cells by sign-off's count
     - README, Open items
   * - A2
     - ``b86ae85`` with the box-front changes alone (stacked on A1 in ``1ccb0a6``, landed as ``4c9ce86``; synthesized together first in P6)
     - synthesis
     -
     -
     -
     -
     -
     - 37,637 (195,685 cells by sign-off's count)
     - README, Open items
   * - S2
     - RTL of ``bc255fb`` with synthesis removing the buffers that drive nothing (``6ad3a9f``)
     - synthesis
     -
     -
     -
     -
     -
     - 36,411 (199,313 cells, 31 BUFx2)
     - README, Open items
   * - S3
     - S2 with Yosys ``clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4`` ahead of ``dfflibmap``, a trial not committed
     - synthesis
     -
     -
     -
     -
     -
     - 33,212 (165,088 cells, 829 inferred clock gates)
     - README, Open items
   * - P6
     - ``3e93d1a``, clock gates inferred in synthesis, with the area cuts of A1 and A2
     - detailed placement
     - -12.1
     - -159.7
     -
     - 0.05% of tiles at global placement
     -
     - 29,271 (37,357 with macros)
     - :doc:`P6_backend`
   * - P6b
     - P6's placed database, scripts of ``271c1fa``
     - clock tree with setup and hold repair
     - -9.5
     - -30.6
     - -174.5
     -
     -
     -
     - :doc:`P6_backend`
   * - P6c
     - P6b's database, scripts of ``271c1fa``
     - global routing; stopped in hold repair after 66 minutes
     - +0.6 after setup repair (-40.3 before)
     - -4,208 before repair
     - -181.0
     - 0
     -
     -
     - :doc:`P6_backend`
   * - P6d
     - P6b's database, scripts of ``2282856`` (hold repair from placement estimates)
     - global routing with repair
     - -74.5
     - -2,048
     - -91.8
     - 0
     -
     -
     - :doc:`P6_backend`
   * - P6e
     - P6d's database, scripts of ``4c6efad`` (first pass only)
     - detailed routing, at 70% of its pass after 60 minutes when recorded
     -
     -
     -
     -
     - 25,117 at 70% of the first pass
     -
     - :doc:`P6_backend`
   * - P6f
     - P6d's database, scripts of ``2282856``, run again
     - detailed routing (two passes), final stage, GDS and views
     - -52.8 (SPEF)
     - -589.9
     -
     -
     - 11,674 from the router; about 490 in sign-off's sampled DRC windows
     -
     - :doc:`P6_backend`
   * - C1
     - P6's cloned database, five tree settings (stock, larger clusters, larger buffers, ICGx4 gates twice), measured without SRAM pins or repair
     - clock tree probe
     -
     -
     -
     -
     -
     -
     - :doc:`P6_backend`
   * - C2
     - P6's cloned database, scripts of ``9689707``: clock gates flattened and split, six tree settings, measured without SRAM pins or repair
     - clock tree probe
     - -121.8 (G3, the one trial with the enables buffered)
     -
     - -60.2 (G6)
     -
     -
     -
     - :doc:`C2_clock_gates`
   * - P7
     - P6's cloned database, scripts of ``9689707`` (clock gates flattened and split)
     - global routing with repair
     - -93.1
     - -4,121
     - -12.7
     - 0
     -
     -
     - :doc:`P7_backend`
   * - P7f
     - P7's database, scripts of ``9689707`` with the detailed routing of ``1dda24e``
     - first pass of detailed routing, stopped at 60% (24,743 violations) to keep memory for P6f's sign-off run
     -
     -
     -
     -
     -
     -
     - :doc:`P7_backend`
   * - P7g
     - P7's database, scripts of ``9689707`` with the detailed routing of ``1dda24e``, run again; sign-off at ``5a4f507``
     - detailed routing (one pass), final stage, GDS and views
     - -79.6 (SPEF)
     - -1,278.3
     - -10.8 (sign-off, FF)
     -
     - 72,755 from the router (39,578 markers in its report)
     - 32,196 (final, taps and fill aside)
     - :doc:`P7_backend`
   * - P8
     - ``a344e64``: names kept in synthesis, the outline held, ``scan_en`` repaired through the case analysis, gate test enables from their own registers, and the lane latency monitor fixed
     - global routing with repair, from an empty build folder in 2 hours; not detail-routed, since setup at global routing read -159.8 ps
     - -159.8
     - -13,874
     - -19.0
     - 0
     -
     - 27,380.5 synthesized at scan size
     - :doc:`P7_backend`
   * - P9
     - ``a244e38``: P8's flow with the frozen row count and the crossing's load enable of ``95e8b19``, from an empty build folder on a new machine
     - global routing with repair; not detail-routed, since setup at global routing read -104.6 ps after hold repair
     - -104.6
     - -4,834.9
     - -16.9
     - 0
     -
     - 27,370.1 synthesized at scan size
     - :doc:`P9_backend`
   * - P9b
     - ``4825f81``: hold repairs keep 80 ps of setup slack, from P9's placed database
     - global routing with repair; the margin did not help, and the change is reverted
     - -104.6
     - -2,727.7
     - -36.9
     - 0
     -
     - 27,370.1 synthesized at scan size
     - :doc:`P9_backend`
   * - P10
     - ``53cfd40``: SRAM clocks 40 ps ahead of the registers' mean, from an empty build folder
     - one pass of detailed routing, 48 min; global routing with no overflow
     - -32.4 at global routing
     - -335.1
     - -12.6
     - 0
     - 39,717
     - 27,285.1 synthesized at scan size
     - :doc:`P10_backend`
   * - P10b
     - ``53cfd40``: P10's first routed database to the hand-off views
     - final, views, routed reports and the whole sign-off in both modes
     - -34.9
     - -239.6
     - -15.3
     - 0
     - 39,717
     - 32,310.2 by sign-off's count
     - :doc:`P10_backend`
   * - P10c
     - ``4ac7cdb``: ECO on P10's first routed database (747 hold buffers at endpoint pins, threshold-voltage swaps, one pass of detailed routing)
     - final, views, routed reports, and sign-off's slack and electrical checks
     - -3.9
     - -6.2
     - -6.4
     - 0
     - 39,791
     - 32,363.5 without taps and fill
     - :doc:`P10_backend`
   * - C3
     - ``b437df4`` placed from an empty build folder, cloned at ``faba067``: sequencer selects copied in the RTL, every class of steering register cloned
     - register cloning; the check passes
     - -2.3 at placement, -9.0 at cloning
     - -4.4 at placement
     -
     - 0.05% of tiles at global placement
     -
     - 27,608.6 synthesized at scan size
     - :doc:`C3_cloning`
   * - S4a
     - RTL of ``53cfd40``, synthesis with ``-keepdc`` and every constant flop with an enable kept, a trial not committed
     - synthesis
     -
     -
     -
     -
     -
     - 33,010 (162,867 cells)
     - :doc:`S4_rtl_check`
   * - S4b
     - RTL of ``53cfd40``, synthesis with ``-keepdc``, constant flops kept only with an enable and no reset
     - synthesis
     -
     -
     -
     -
     -
     - 32,728 (161,486 cells)
     - :doc:`S4_rtl_check`
   * - S4c
     - RTL of ``53cfd40``, synthesis with ``-keepdc`` from the technology map on, a trial not committed
     - synthesis
     -
     -
     -
     -
     -
     - 32,670 (161,239 cells)
     - :doc:`S4_rtl_check`
   * - A3a
     - ``d115cbd``: lane re-staged, ``D`` = 16
     - detailed placement
     - 0 (worst +2.6)
     - 0
     -
     - 0.06% of tiles at global placement
     -
     - 36,171
     - :doc:`A3_lane_restage`
   * - A3b
     - ``28164cf``: A3a with the CDEF filter's ``Min`` in s03
     - detailed placement
     - 0 (worst +6.6)
     - 0
     -
     - 0.07% of tiles at global placement
     -
     - 36,162
     - :doc:`A3_lane_restage`
   * - C4
     - P10's cloned database, ``5145109``: clock trunk, tap tree and split clock gates; 17 trials and a whole stage (C4f)
     - clock tree with repair; clk 366.4 ps insertion, 77.7 ps skew
     - +0.1 after the tree
     - 0.0
     - +9.7 (9,463 hold buffers)
     -
     -
     - 31,288.0 after the stage
     - :doc:`C4_clock_trunk`
   * - D2
     - ``ad263f6``: the ECO routing session as the cleaning stage, on P10c's ECO edit database, 8 threads
     - detailed routing: the session's first pass (76 min, 33.5 GB) and 60% of the first repair pass, stopped for time; no database written
     -
     -
     -
     -
     - 78,926 after the first pass, 40,339 at 60% of the repair pass
     - 32,363.5 without taps and fill (P10c's cells)
     - :doc:`D2_route_clean`
   * - P11
     - ``6320805`` from an empty build folder, in the freeze outline (57.8%)
     - clock tree
     - -107.6 at placement, -200.4 after the tree before repair
     - -20,311.9 at placement
     - +9.5 after the tree's hold repair (10,622 buffers)
     - 0.06% of tiles at global placement
     -
     - 30,443.9 synthesized (187,194 cells)
     - :doc:`P11_new_rtl`
   * - P12
     - ``d0e7e10`` from an empty build folder, core from the netlist (52.95%)
     - global routing
     - -95.9 at placement, -180.9 after the tree before repair, -204.3 at global routing
     - -19,243.4 at placement
     - -16.0 at global routing, after 9,973 hold buffers in the tree's stage
     - none at global routing
     -
     - 32,536.2 synthesized (206,891 cells)
     - :doc:`P12_place`
   * - P13
     - ``355043f`` from an empty build folder, density 0.70
     - global routing (its repair stopped)
     - -2.9 at placement, -66.2 after the tree, -97.1 at global routing before its repair
     - -5.5 at placement
     - +9.9 after the tree (9,998 buffers)
     - none at global routing
     -
     - 32,258.2 synthesized (201,555 cells)
     - :doc:`P13_place`
   * - P14
     - ``82757d5`` from an empty build folder, density 0.70
     - global routing
     - +2.1 at placement, -0.04 after the tree, -103.4 at global routing after its repair
     - 0 at placement, -2,489.9 at global routing
     - +3.5 at global routing (10,543 buffers in the tree's stage)
     - none at global routing
     -
     - 31,895.3 synthesized (197,497 cells)
     - :doc:`P13_place`
   * - P15
     - P14's databases to the tree (``82757d5``), global routing, detailed routing, ECO and final stage of ``8ffdb85``
     - final database and GDS; sign-off's layout, deck and timing checks
     - -93.9 at global routing before its repair, -2.4 after it, -74.1 routed, +0.1 after the ECO's swaps (same SPEF)
     - -5.1 at global routing, -3,163.1 routed
     - +1.8 at global routing (10 buffers), FF +5.0 after the ECO (274 buffers)
     - none at global routing
     - 2 router violations after 17 passes (84,646 after the first)
     - as P14
     - :doc:`P15_route`
   * - P16
     - ``c56e5e8`` from an empty build folder (twelve line-buffer rows, 256-tap clock tree, stacked macros apart, placement converged)
     - clock tree; global routing had not ended when the session's records were written
     - +5.7 at placement, -0.37 after the tree
     - 0 at placement
     - -5.4 after the tree (12,856 buffers)
     -
     -
     - 32,353.3 synthesized (200,623 cells)
     - :doc:`P15_route`
   * - H1
     - P16's cloned database, clock tree stage of ``46a5679`` (scan chains ordered by tap and clock gate)
     - clock tree
     - -1.16 after the tree
     -
     - +9.58 after the tree (3,200 buffers, against P16's 12,856)
     -
     -
     - as P16
     - :doc:`H1_hold_buffers`
   * - P17
     - ``a948c70`` from an empty build folder by ``make signoff`` (the frozen RTL of ``581d96a``), ECO script of ``2c45a80``
     - clock tree; global routing stopped after 87 minutes without converging
     - +3.4 at placement, -29.2 at cloning, +0.01 after the tree
     - 0 at placement
     - -3.5 after the tree (11,880 buffers)
     - not converged (GRT-0273 a round)
     -
     - 32,572.2 synthesized (197,536 cells)
     - :doc:`P17_frozen`
   * - P18
     - P17's cloned database, clock tree stage of ``d425d2a`` (scan order by tap)
     - clock tree; global routing stopped
     - +0.04 after the tree
     -
     - +10.0 after the tree (2,628 buffers)
     - not converged (GRT-0273 a round)
     -
     - as P17
     - :doc:`P17_frozen`
   * - P19
     - P17's cloned database through the stages of ``4d11547`` (no rule on the tree's nets)
     - detailed routing (running when the records were written)
     - -57.3 at global routing before its repair, -0.46 after it
     - -3,616.7 before, -0.46 after
     - -12.1 at global routing (2,628 buffers in the tree's stage)
     - none at global routing (4 iterations)
     -
     - as P17
     - :doc:`P17_frozen`
   * - P20
     - ``3c196ef`` from an empty build folder by ``make signoff`` (started on ``b876526``; the ECO files changed before their stage)
     - sign-off's whole run on the final database (SIGNOFF FAIL: equiv, gatesim from the scan reorder defect); detailed routing, no violation after 4 passes in 76.4 minutes; ECO (third attempt) and its routing session, no violation after 4 passes (84.4 minutes)
     - +3.4 at placement, -29.2 at cloning, +0.02 after the tree, -57.3 at global routing before its repair, -0.46 after it, -19.6 extracted after routing, +10.4 in the ECO's edit session, +5.0 by sign-off on the final database
     - 0 at placement, -0.46 after global routing's repair, -217.3 extracted after routing, 0 on the final database
     - +9.83 after the tree (2,628 buffers), -12.1 at global routing, FF -38.9 extracted after routing, FF +0.8 in the ECO's edit session (2,803 pin buffers), FF +3.1 by sign-off on the final database
     - none at global routing (3 iterations)
     - 0 after 4 passes (83,144 after the first)
     - 32,572.2 synthesized (197,536 cells)
     - :doc:`P20_signoff`
   * - P21
     - ``c333d66`` (scan reorder fix) from P20's cloned database
     - detailed routing, no violation after 4 passes in 96.4 minutes; ECO edit session (setup SS +10.1, FF hold +0.9, 2,837 pin buffers); its routing session stopped on DRT-1231 in its second repair pass
     - +0.02 after the tree, -57.3 at global routing before its repair, -0.46 after it
     - -0.46 after global routing's repair
     - +9.83 after the tree (2,628 buffers), -12.1 at global routing
     - none at global routing
     - 0 after 4 passes (82,431 after the first)
     - as P20
     - :doc:`P21_scan_fix`
   * - P22
     - ``6b8f423`` (the RTL with the port mends, outline of ``6bf65f7``), from synthesis; ECO routing from ``5e1082b``; mend stage ``391937a``
     - detailed routing, no violation after 4 passes (75.6 minutes); ECO edit session (4,842 pin buffers) and its routing session, no violation after 5 passes (55.4 minutes, no DRT-1231); sign-off's first whole run: one open clock net, SS setup -5.6 ps, VSS drop 2.11%; mend: the net routed again, 4 swaps, 0 violations; sign-off's second whole run ended by the end of a machine session after 20 passing checks, without ir, routing, clocks and six others
     - +6.2 placed; +0.02 after global routing's repair (-40.99 before it); -29.5 extracted after routing; +10.3 in the ECO's edit session; -5.6 by sign-off on the first final database; +10.0 in the mend (extracted)
     - 0 placed; -160.3 extracted after routing; -5.6 by sign-off on the first final database; 0 in the mend
     - -12.95 at global routing; FF -57.1 extracted after routing; FF +9.8 in the ECO's edit session; FF +5.3 extracted after the ECO's routing
     - none at global routing (2,128,796 um)
     - 0 after 4 passes (85,906 after the first); ECO routing 0 after 5 passes; mend 0 after 1 pass
     - 34,194.9 synthesized (210,186 cells)
     - :doc:`P22_port_mends`
   * - P23
     - ``7228ceb`` (RTL of ``a2d54b6``: the transposer's yield after six lost clocks, a registered chroma flag; M5 straps at 2.7 um, clock-tree repeaters, ECO swaps to 30 ps), from synthesis; ECO from ``215f5e8``
     - final database; detailed routing, no violation after 7 passes (about 81 minutes); ECO edit session (2,990 pin buffers), its routing session no violation after 4 passes; mend: no open net, 11 swaps; the machine was replaced before sign-off, the views and the routed clock report ended
     - +2.8 placed (+10.24 at the end of setup repair); -28.5 at cloning; +0.04 after the tree; -48.79 at global routing before its repair, -3.48 after it; -24.4 extracted after routing; -1.4 in the ECO's edit session; +6.4 extracted after the ECO's routing
     - 0 placed; -4.01 after global routing's repair; -159.4 extracted after routing
     - +9.37 after the tree (3,210 buffers); -20.57 at global routing after its repair; FF -39.7 extracted after routing; FF +10.0 in the ECO's edit session; FF +5.2 extracted after the ECO's routing
     - none at global routing (2 iterations, 2,142,136 um)
     - 0 after 7 passes (93,252 after the first); ECO routing 0 after 4 passes
     - 34,226.7 synthesized (210,627 cells)
     - :doc:`P23_yield_grid`
   * - P24
     - ``8eb760f`` (P23's RTL and flow at 14 threads), from synthesis; ECO and mend at ``c3a554e`` (sizing after the swaps)
     - mend stopped on DRT-1231; no final database; detailed routing, no violation after 7 passes (57 minutes); ECO routing no violation after 5 passes; routed clock 438.6 ps insertion, 114.8 ps skew (first routed database)
     - as P23 to the first routed database (-24.4 extracted); +28.5 in the ECO's edit session with the sizing; -43.9 extracted after the ECO's routing
     - -159.4 extracted after routing
     - as P23; FF +5.0 extracted after the ECO's routing
     - none at global routing (2,142,136 um)
     - 0 after 7 passes (93,252 after the first); ECO routing 0 after 5 passes; mend stopped in its third pass (488 after the second)
     - 34,226.7 synthesized (210,627 cells)
     - :doc:`P24_sized_eco`
   * - P24b
     - ``86f8b93`` (ECO without the sizing) from P24's first routed database and ECO plan
     - mend's plan; mend, final database and views lost with the machine
     - as P23: -1.4 in the ECO's edit session; +6.4 extracted after the ECO's routing
     - as P23
     - as P23: FF +10.0 in the ECO's edit session; FF +5.2 extracted after the ECO's routing
     - as P24
     - ECO routing 0 after 4 passes (51,187 after the first)
     - as P24
     - :doc:`P24_sized_eco`
   * - P25
     - ``dcac655`` from synthesis; ``d20eeb1`` (the mend routes every net without wires, the final stage's open-net check) from the clock tree on
     - first routed database (detailed routing, no violation after 7 passes, 120 minutes with CI beside it); ECO edit session (2,990 pin buffers, as P23); the build folder was lost with its machine during the ECO's routing
     - as P23 to the tree stage
     - as P23
     - as P23 (3,210 tree hold buffers)
     - none at global routing (2,142,136 um)
     - 0 after 7 passes (93,252 after the first)
     - as P23 (210,627 cells)
     - :doc:`P25_open_nets`
   * - P26
     - ``9bbafa1`` (P25's flow at ``d20eeb1`` and later comments) from synthesis
     - first routed database (no violation after 7 passes, 88 minutes); ECO edit session (2,990 pin buffers); ECO routing no violation after 4 passes; mend routed the 40 nets its 11 swaps left without wires; final database; sign-off's lvs, parasitics and ir pass (VSS 1.24%), routing, slack, clocks and electrical under way, the rest not run
     - as P23 to the first routed database (-24.4 extracted); +6.4 extracted after the ECO's routing
     - as P23
     - as P23 (3,210 tree hold buffers); FF +5.2 extracted after the ECO's routing
     - none at global routing (2,142,136 um)
     - 0 after 7 passes (93,252 after the first); ECO routing 0 after 4 passes (51,187 after the first)
     - as P23 (210,627 cells)
     - :doc:`P26_signoff`
