# Natore-CDLR

`cdlr` finishes the tile-edge bands of the AV1 streams of a data-center
transcoder. The tile cores leave an eight-sample band on each side of a tile
edge without CDEF and an eleven-sample band without loop restoration. The
block takes those bands over the border link, waits for the tiles on every
side, runs CDEF and then Wiener or self-guided restoration, and writes the
finished samples to the frame buffer over AXI4. It is one flat ASAP7 hard
macro at 1.0 GHz with eight SRAM macros, four streams, 8-bit and 10-bit 4:2:0
content, and tile grids up to 8x8: vertical-edge segments, horizontal-edge
pieces whose lines are frame columns, and crossing segments that wait for
all four tiles.

The specification, interface, unit notes, verification plan, flow and review
table are in `doc/` (reStructuredText, start at `doc/index.rst`). Flow runs
are recorded in `runs/`.

![Final database of run P26 (make signoff at 9bbafa1)](runs/P26_final.png)

The design is **not signed off**. The picture is run P26's final database
(`reports/cdlr_route.png` of its final stage); run P23's first routed
database is `runs/P23_route.png`, P22's final database `runs/P22_final.png`.

Status at this commit:

* RTL: the frozen RTL of `581d96a` with the four port mends (plane extent
  of 14 bits for frames 8192 wide, the AXI master's skid register in the
  core reset's drain, a second direction-search core, the transposer's
  reads a row ahead), the transposer's yield to a waiting `u_prm` link
  write only after six lost clocks (`29fe5ca`), and a registered chroma
  flag per sequencer front (`a2d54b6`). Each mend has a bench run that
  fails on the RTL before it (`make bench-extra`, below), and the
  stage-balance script fails while a stage lies outside 150 ps.
* Layout: run P23 (`runs/P23_yield_grid.rst`) took that RTL with the flow
  of `7228ceb` (M5 supply straps every 2.7 um for the IR drop, repeaters on
  clock-tree arms longer than 80 um, threshold-voltage swaps to 30 ps of SS
  setup in the ECO and the mend) to a final database reading SS setup +6.4
  ps, hold +25.0 ps at SS and +5.2 ps at FF extracted, and 14 of 24 stages
  within 150 ps; the machine that held it was replaced before its sign-off
  ended. Run P24 (`runs/P24_sized_eco.rst`, 14 threads from `8eb760f`)
  repeated it to the figure up to the first routed database, where the
  routed tree reads 438.6 ps of insertion and 114.8 ps of skew. Its ECO
  also sized cells up where the swaps left SS setup below the margin; that
  read +28.5 ps in the edit session and -43.9 ps after the ECO's routing,
  so `86f8b93` takes it out again, and P24's mend stopped on DRT-1231.
  Run P24b repeated the ECO without the sizing from P24's first routed
  database: its ECO routing ended with no violation after 4 passes and the
  mend's plan read SS setup +6.4 ps, hold +25.0 ps at SS and +5.2 ps at
  FF with no open net, P23's figures; its build folder was lost with the
  machine before its mend ended, and sign-off never ran on it.
* Open nets: a clean build of `dcac655` (this flow before the mend's
  change below) elsewhere failed sign-off's routing, lvs and parasitics
  checks on 40 open nets. The mend's threshold-voltage swaps remove the
  wires of every net on a swapped cell, and the mend routed only when its
  plan had cleared an open net (`runs/P25_open_nets.rst`). The mend now
  routes every net left without wires, and the final stage fails when a
  loaded net of its extraction misses a pin; `make unit-open-nets` shows
  both on the flow scripts' gcd design in CI. Run P25 lost its build
  folder with its machine in the ECO's routing. Run P26
  (`runs/P26_signoff.rst`, `9bbafa1` from an empty build folder) repeats
  P23 to P25 to the figure through its ECO routing (no violation after 4
  passes) and the mend's plan (SS setup +6.4 ps, hold +25.0 ps at SS and
  +5.2 ps at FF extracted, no open net). Its mend routed the 40 nets that
  its 11 swaps left without wires (the nets of the open-net report), its
  final stage read no open net, and on its final database sign-off's lvs
  and parasitics checks pass every item and its ir check passes every
  item (VDD 1.03%, VSS 1.24%; its pending row is removed). Its routing,
  slack, clocks and electrical checks were still running, and the rest of
  the whole sign-off did not run, when this was written.
* Clock tree: on P26 the routed tree's extra delay comes from the global
  router, which ran 8 of the tree's 97 upper nets partly on M4 and M5
  (the trunk's last net 98.6 of 102.4 um on M5), and from SRAM clock feeds
  hung on third-level arms 80 to 100 um away. `b8a325c` routes globally
  with `-resistance_aware` and keeps feeds within 50 um; probes of the
  tree and global routing stages on P26's databases read 389.4 ps latest
  and a 60.8 ps spread with global-route parasitics, against P26's 429.5
  and 93.3 (438.6 and 114.8 extracted after its first routing). No layout
  carries those two changes yet.
* The last layout with a final database judged by sign-off is P22
  (`runs/P22_port_mends.rst`), the RTL with the port mends before
  `29fe5ca` and `a2d54b6`. On its mended final database sign-off's second
  whole run passed 20 checks (slack, lvs, drc, equiv, gatesim and 15 more)
  before a machine session ended it; its first whole run had failed ir on
  VSS (2.11%), where the same database with its grid drawn again at the
  new pitch read 1.33% (a probe outside the tree). The project's own
  clock, cloning and stage-balance checks fail on P22.
* The whole sign-off last ran to its end, with `--record`, on P10b of the
  vertical-only RTL (`runs/signoff.csv`), where it failed; the hand-off
  views were written from that run.

Earlier layouts (P15 to P21, with the frozen RTL and before it) are in
`runs/runs.rst` and their records.

The RTL was frozen at `581d96a` before those mends (below). The changes
since the freeze of `4c9ce86`:

* Horizontal edges and crossings were specified, reviewed (findings H-R1 to
  H-R8 in `doc/design_review.rst`), modelled bit-exact against the
  whole-frame model on 2x2, 3x5 and 8x8 grids, and built in every unit.
  `COMMIT` accepts grids of up to eight tile rows. The bench's `grid2x2_10`
  run passes at the top level, and so do all 13 runs of `make bench-grid`
  (2x2, 3x5 and 8x8 grids at 8 and 10 bits, every event order at a
  crossing, errors, and `workload_grid` with the stall bound H3 and the
  lane efficiency).
* The lane was re-staged after its own review (L1 to L11): CDEF 4 stages,
  Wiener 5, box front 7, combination 4 and the output register, `D` from 24
  to 16, and 3,813 flops fewer (run A3b).
* Select registers are copied per consumer group in the RTL and every class
  of steering register is cloned from placed timing (run C3).
* Synthesis keeps the registers that the RTL keeps, so sign-off's rtl check
  passes on a fresh synthesis (run S4).
* The paths that run P12's placement showed to be built by the RTL were
  restructured: the lane's CDEF direction is decoded ahead of its s00
  register with one copy for each tap, the direction search decodes its
  block capture in the clock of the read and times its geometry from
  registered copies, the line buffer's tap offsets stand in 52 copies of at
  most 20 loads, the CDEF front's plane bounds count from the fetch base,
  and the output unit's head group and row write start at registers.
* The RTL and the bench build in Icarus 13 again, and the four-state run
  passes.

The flow gained a designed clock trunk and tap tree (run C4: 366.4 ps
insertion and 77.7 ps skew on P10's placement, from 587.8 and 115.8), a
cleaning of detailed routing inside the ECO's routing session (run D2,
stopped for time), soft blockages at the macro row's mouths, and the
hand-off stage. Run P11 took the merged RTL of `6320805` through the clock
tree in the old outline (`runs/P11_new_rtl.rst`). The floorplan now takes
its core from the netlist at 53% until the next freeze declares the
outline. Run P12 (`runs/P12_place.rst`) showed that global placement had
not converged at the platform's target density of 0.60, two points above
the cells' share of the free area. With a density of 0.70, a bounded repair
pass over every violating endpoint and the RTL above, run P13
(`runs/P13_place.rst`) placed at -2.9 ps against P12's -95.9 ps, and P14,
with the output unit's change, at +2.1 ps, -0.04 ps after the clock tree
and -103.4 ps at global routing, with no overflow. That loss came from hold
repair at global routing, which estimated the built clock tree's wires at
the platform's 51 ohm/um and added 8,241 buffers for hold misses that
global-route parasitics did not show. With the tree's M6 and M7 estimate,
P15 read -2.4 ps after global routing's repair and routed clean but for
two macro pins in 17 passes of one session. P16 took the next RTL
(`c56e5e8`) through the clock tree. P17 ran `make signoff` on the frozen
RTL from an empty build folder and placed it at +3.4 ps, but its global
routing did not converge with the tree's non-default rule and was stopped
(`runs/P17_frozen.rst`, placed layout in `runs/P17_place.png`). Run H1 found that 88% of the tree stage's hold
buffers sat on scan hops between taps, and the tree stage now orders the
chains by tap and clock gate (P18: 2,628 hold buffers against P17's
11,880).

## Targets and measured results

Each figure names the run that made it and its commit. Runs are recorded in
`runs/runs.rst`. Figures of paths through a fakeram rest on its
typical-only Liberty and are estimates.

| target (specification) | measured | run, commit | status |
|---|---|---|---|
| AV1 CDEF and loop restoration, bit-exact, 8-bit and 10-bit 4:2:0, four streams, vertical and horizontal edges and crossings, grids up to 8x8 | RTL with the port mends: sign-off's bench 16 of 16 items, `grid2x2_10` among them; `make bench-extra` 6 of 6 at `a2d54b6` (`wide8192` bit-exact on a frame 8192 wide, `rst_wskid`, `stall_crossing`, `stall_piece10`, `stall_piece10_mid`, `stall_words10`; each but `stall_words10` failed on the RTL before its mend), 7 of 7 with `rst_transpose` (a core reset while the output transposes a horizontal band's tile) in the CI run of `9bd44c0`; 13 of the 13 runs of `make bench-grid` bit-exact (2x2, 3x5 and 8x8 grids at 8 and 10 bits, 1x8 and 8x1, reversed and shuffled events, all 24 orders at a crossing, errors, `workload_grid`); `make unit` passes (datapath harness 12,992 lines bit-exact, front cases of every segment kind, geometry 30,171 vectors with the 8192x8184 grid); sign-off's gatesim passes 24 of 24 items on P22's mended final netlist, and equiv and rtl pass every item there; on P20's final netlist of the frozen RTL gatesim failed `workload`, `basic8` and `basic10` from the scan reorder defect that `c333d66` fixes | CI runs of `6bf65f7` (1,446 s) and `ebca2b9` (1,469 s, with `6b8f423`'s registered yield); `make bench-grid` at `6bf65f7` and `46a6f5c` (same figures); sign-off's second whole run on P22 (`391937a`'s flow) | met on RTL and on P22's final netlist |
| lanes 1 to 4, set from the trial synthesis | LANES = 1 (220,146 cells; 257,788 at LANES = 2) | S1, `f9b91a4` | set |
| one output sample a lane a clock (lane efficiency at least 0.95), stall bound H3 | vertical workload 0.9809 (48,384 samples in 49,326 cycles); grid workload `workload_grid` 0.9616 (307,248 samples in 319,525 cycles), rule H5 met; rule H3 met with every segment held: `workload_grid` worst excess 58, 157 and 144 clocks for vertical, crossing and piece against 64, 244 and 192; `stall_crossing` (crossings behind V V pieces) 58, 157 and 161, `stall_piece10` (10-bit pieces behind full vertical segments) 58, 157 and 175, and `stall_piece10_mid` (parameter words in the middle of each segment) 58, 157 and 191, where the RTL before the mends gave 556 for those crossings and 209 and 208 for those pieces; `workload_grid` and the stall runs give the same figures at `a2d54b6` (the 30 bench, extra and grid runs, outside CI) | CI runs of `6bf65f7` and `ebca2b9` (sign-off's bench and `make bench-extra`, same figures); `make bench-grid` at `6bf65f7` and `46a6f5c` (same figures) | met |
| latency at most 28 cycles, equal for the three unit types | 16, 16, 16 on the re-staged lane, also after a second arm in mid-traffic; P10b's netlists (24) were equal under gatesim, the re-staged netlists are not simulated yet | bench at `28164cf`; sign-off on P10b, `53cfd40` | met on RTL |
| about 160,000 cells (locked ceiling 320,000, which sign-off takes 1.5 times, 480,000, buffers and ties aside) | 210,186 synthesized, the RTL with the port mends (P22 at `6b8f423`; 210,497 at `17967c5`, the second direction core adding most of the 12,961 over the frozen RTL); sign-off's size check passes at `17967c5` (2.1049e+05 by its count); 197,536 synthesized on the frozen RTL, where sign-off's size check passes with 197,503 logic cells by its count; P10b: 1.605e+05 by sign-off's count | P22 at `6b8f423` and `17967c5` (synthesis, `--only size`); P20 at `3c196ef` (synthesis, and `signoff run --only design,bench,coverage,mutants,size` on it); P10b at `53cfd40` | within the ceiling |
| coverage 90% of lines and branches | 100% lines, 99.54% branches on the RTL with the port mends (sign-off's coverage check passes); 99.95% and 99.46% on the frozen RTL | CI runs of `6bf65f7` and `ebca2b9`; P20 at `3c196ef` | met |
| mutants 85% of all, 70% in control | 96.7% (29 of 30), 85% in control (17 of 20), sign-off's mutants check passes on the RTL with the port mends (CI runs of `6bf65f7` and `ebca2b9`, survivors 17, 90, 95 and 96 as before) and on the frozen RTL (P20 at `3c196ef`); the four survivors of `82757d5` are answered outside the bench: the control bench reads `LATENCY` with every monitor bit inverted, `tb_ctrl` checks that other streams' tile events mark nothing in a stream's map (mutant 90, tile 37 of stream 1), and two proofs in `make unit` | `make test` in the CI run of `82757d5`; `make unit` at `982af3c` | met |
| 1.0 GHz at SS with 5% OCV, placed WNS no worse than -50 ps | +6.2 ps (TNS 0) in P22, the RTL with the port mends (`flow/report.tcl` on its placed database; +10.16 ps at the end of setup repair); +3.4 ps (TNS 0) in P20 and P17, the frozen RTL; P16 +5.7 ps; P14 +2.1 ps; P12 before the density fix and the bounded repair pass -95.9 ps | P22 at `6b8f423`; P20 at `3c196ef`; P17 at `a948c70`; P16 at `c56e5e8`; P14 at `82757d5`; P12 at `d0e7e10` | met |
| 1.0 GHz at SS after routing | P22 (the RTL with the port mends): sign-off's slack check passes all 36 items on the mended final database, setup +10.0 ps at SS (`u_seq.u_box_front.u_box.s01_middle_square[61]_reg/D`) in both modes; on the first final database it failed at -5.6 ps (`u_out.head_group[12]_reg/D`), which four threshold-voltage swaps of the mend stage recovered; -29.5 ps extracted after the first routing session, +10.3 ps in the ECO's edit session; P20 (the frozen RTL): +5.0 ps on its final database; paths through fakerams are estimates | P22, sign-off's second whole run (`391937a`'s flow); P20, `6a55aaf`'s flow | met on P22's mended final database; that run ended with a machine session before its verdict; P23's final database reads +6.4 ps extracted (`flow/report.tcl` by hand, at `7228ceb`), never judged by sign-off (its machine was replaced); P24's ECO with sizing (`c3a554e`) read -43.9 ps after its routing and has no final database |
| stage balance within 150 ps of the block's worst SS path | `flow/stage_balance.py` exits 1 while a stage lies outside, so `make routed-reports` and `make signoff` fail on the miss (`8683d6f`; `make unit-stage-balance` shows it on written reports); P26 (`9bbafa1`), final database, extracted, `make routed-reports`: 14 of 24, P23's list and figures (+6.4 ps worst); P23 (RTL of `a2d54b6`, flow of `7228ceb`), routed, extracted, by the routed-reports commands run by hand: 14 of 24 unit stages within 150 ps of the worst path (+6.4 ps), worse than P22 and P20 below; the mended RTL, routed, extracted (P22's mended final database, `make routed-reports`): 16 of 24 unit stages within 150 ps of the worst path (+10.0 ps), outside lie `lane/s15`, `u_box_front/s02` and `s06`, `u_cdef/s04`, `u_combine/s13` and `s14`, `u_wiener/s04` and `s05` (156.1 to 381.5 ps from it); placed with ideal clocks: 11 of 24 unit stages within 150 ps of the worst path (+6.2 ps), P22; routed, extracted on the frozen RTL: 17 of 24 unit stages within 150 ps of the worst path (+5.0 ps) on P20's final database (`make routed-reports`), outside lie `lane/s15`, `u_box_front/s02`, `s06`, `s07`, `u_combine/s14`, `u_wiener/s04` and `s05` (155.0 to 323.2 ps from it); placed, ideal clocks: 10 of 24 unit stages within 150 ps of the worst path (+3.4 ps) in P20 and P17, the frozen RTL, 13 of 24 in P16 and 15 of 24 in P14; outside lie short stages of the CDEF filter, Wiener filter, box front and combination and the output register | P23 at `7228ceb` (final database, `runs/P23_yield_grid.rst`); P22 at `6b8f423` (placed) and `391937a`'s flow (routed); P20 at `6a55aaf`'s flow (routed) and `3c196ef` (placed); P17 at `a948c70`; P16 at `c56e5e8`; P14 at `82757d5` | **missed** |
| outline 1.6:1, start utilization 53% | declared again for the mended RTL at `6bf65f7`: core 357.264 x 223.290 um (827 rows), die 364.176 x 227.610 um (82,890.1 um2), 53.04% of that netlist's area at the start, 53.00% with the netlist of `6b8f423` (P22 floorplans), 58.09% on P22's mended final database (`make check-outline` passes both items); the outline of the freeze at `581d96a` (807 rows, die 79,003.7 um2) would start the mended RTL at 55.70%; P20: 52.96% at the start, 57.86% on its final database | P22 floorplan at `6bf65f7`; P20 at `3c196ef` and `6a55aaf`'s flow | met at the start; declared |
| pins: link west, AXI4 east, tile-done and APB south, `clk` at the southwest corner | as specified, every macro signal pin on an M4 track | `make checks` on P6's global placement, `3e93d1a` | met |
| SLVT at most 28% of cells | 6,070 of 238,858 cells (2.54%) on P22's mended final database; 5,873 of 222,806 cells (2.64%) on P20's final database; P10c 1,929 of 203,968 (0.95%) | `make check-slvt` on P22 (`391937a`'s flow) and P20 (`6a55aaf`'s flow); P10c, `4ac7cdb` | met |
| power on M8 and M9, signals M1 to M7 | grid from the M1 and M2 rails to the M8 and M9 mesh, pins on M9; signals routed on M2 to M7, every net routed (1,783,291 um globally); sign-off's grid check passes | P10 and sign-off on P10b, `53cfd40` | met |
| clock insertion 350 ps, skew 80 ps | P26 (P23's tree and flow), final database, extracted (`make check-clock-routed`, FAIL): `clk` 438.1 ps insertion and 120.0 ps skew, SRAM clock pins 318.1 to 354.0 ps, `pclk` 177.0 and 22.5 ps; its first routed database 438.6 and 114.8 ps (a probe outside the tree, P24's figures); the flow of `b8a325c` (global routing with `-resistance_aware`, SRAM feeds within 50 um), not yet laid out, reads 389.4 and 60.8 ps with global-route parasitics in a probe of its tree and global routing stages on P26's cloned database (P26's own global routing: 429.5 and 93.3); P24 (P23's tree, repeaters on tree arms over 80 um), first routed database, extracted: `clk` 438.6 ps insertion and 114.8 ps skew, SRAM clock pins 323.8 to 358.9 ps, `pclk` 177.5 and 23.5 ps (`scripts/clock_report.tcl` by hand), worse than P20 below; the same tree in its tree stage with placement estimates (P23 and P24): `clk` 375.3 ps insertion and 63.2 ps skew, SRAM clock pins 312.0 to 327.7 ps, `pclk` 181.3 and 19.2 ps; the mended RTL in its larger outline, routed, extracted (P22's mended final database, `make check-clock-routed`): `clk` 425.9 ps insertion and 117.9 ps skew, SRAM clock pins 308.0 to 357.0 ps, `pclk` 184.9 and 32.7 ps; sign-off's clocks check passed every item on P22's first final database; the same tree with placement estimates (P22, tree stage): `clk` 363.3 ps insertion and 64.1 ps skew over 39,995 sinks, SRAM clock pins 299.2 to 312.8 ps, `pclk` 184.9 and 24.7 ps, 3,095 hold buffers in the tree stage; frozen RTL, routed, extracted: `clk` 375.5 ps insertion and 102.3 ps skew (`pclk` 186.5 and 27.7 ps) on P20's final database by `make check-clock-routed` (`64c93c7`), against 341.3 and 60.6 ps from placement estimates of the same tree; sign-off's clocks check passes every item on P20's final database and on its first routed database (clock-pin slew 47.4 ps at TT against 60, port registers within 26.0 ps of the mean; its own skew figure 80.2 ps, mean `clk` arrival 297.7 ps at SS); 256-tap tree with placement parasitics on the frozen RTL: `clk` 341.3 ps and 60.6 ps, `pclk` 193.7 and 24.0 ps in P20 (`make signoff` from an empty build; P17 341.2 and 60.5 ps before the scan order), with 11,880 hold buffers in the tree stage, 2,628 with the scan chains ordered by tap (P18, run H1); P16 343.9 and 64.0 ps; C5 on P14's placement 345.9 and 66.6 ps; P14's 16-tap tree 376.0 and 70.5 ps; sign-off's clocks check on P15 (16-tap tree, routed): did not finish | probes of P26 (`9bbafa1`) and of `b8a325c`'s stages on P26's databases (`runs/P26_signoff.rst`); `scripts/clock_report.tcl` on P24's first routed database (`8eb760f`) and P23's tree (`7228ceb`); `make check-clock-routed` on P22 (`391937a`'s flow); `scripts/clock_report.tcl` on P22's tree (`6b8f423`) and on P20's tree (`3c196ef`), P17's and P18's (`a948c70`, `d425d2a`); `make check-clock` on P16 at `c56e5e8`; C5 at `d0ade80`; P14, P15 | **missed**: on the mended RTL, routed (P24) and with placement estimates, and on the frozen RTL's routed database (sign-off's clocks check passed there) |
| register cloning (requirement 6) | steering registers cloned from placed timing and select copies in the RTL; P23 and P24 and P26, which repeat it (registered chroma flag, `a2d54b6`): the check fails on `u_seq.front_plane[4]` (fanout 4), which starts 3 of the 100 worst SS paths at the clone stage (-28.5 ps before and after cloning), and no path starts at `front_plane[1]`; on the mended RTL (P22) the check fails on `u_seq.front_plane[1]` (slot_select, fanout 22 after cloning), which starts 16 of the 100 worst SS paths, and the cloning stage took the worst slack from -3.8 to -12.4 ps, while `u_cdef.s01_damping[1]` starts none; the cloning stage no longer costs slack (P16: -0.4 ps before and after, P14: -11.7 to -32.6 ps); on the frozen RTL (P20 and P17) the check fails on `u_cdef.s01_damping[1]` (fanout 5), which starts 5 of the 100 worst SS paths at the clone stage (-29.2 ps before and after cloning; the worst start at the output unit's `head_index` and `write_row`); in P16 `issue_column[2]` and `u_cdef.s01_damping[0]` started 20 | `scripts/check_cloning.py` on P23's cloning report, `7228ceb`, on P22's, `6b8f423`, and on P20's cloning report, `3c196ef`, and P17's, `a948c70`; P16 at `c56e5e8`; C3 at `faba067` passed | **missed** |
| hold at every corner | P22: sign-off's slack check passes every hold item on the mended final database, worst +5.3 ps at FF (`u_seq.u_rlb.line_row[2889]_reg/SI`); FF -57.1 ps after the first routing session, before the ECO's 4,842 hold buffers at the pins; P20: +3.1 ps at FF on its final database | P22, sign-off's second whole run (`391937a`'s flow); P20, `6a55aaf`'s flow | met on P22's mended final database |
| slew, capacitance, fanout | sign-off's electrical check passes all 16 items on P22's mended final database and on P20's (the ECO repairs at a 10% margin; neither Liberty nor the SDC limits fanout); P15: 11 pins over the slew limit | P22, sign-off's second whole run (`391937a`'s flow); P20, `6a55aaf`'s flow | met on P22's mended final database |
| routing | P22, the RTL with the port mends in its 827-row outline: global routing with no overflow (2,128,796 um), and the first detailed-routing session with no violation after 4 passes in 75.6 minutes at 24.5 GB (85,906 after the first pass), every net routed, no antenna violation in the flow's check; the ECO's routing session with no violation after 5 passes (55.4 minutes), the mend's with none after 1; on the mended final database sign-off's drc (171 of 851 windows), lvs and parasitics checks pass every item (lvs found the open clock net on the first final database); its routing check never ran (the run ended with a machine session); P23: global routing with no overflow (2,142,136 um), first session no violation after 7 passes, ECO routing no violation after 4, never judged by sign-off; P24 repeats P23's first routing at 14 threads in 57 minutes against 81, its ECO routing (with the sizing) no violation after 5 passes, and its mend's routing stopped on DRT-1231 (a scan-enable pin without an access point); P20, the frozen RTL by `make signoff` from an empty build: global routing with no overflow after 3 iterations (2,082,936 um), and the first detailed-routing session with no violation after 4 passes in 76.4 minutes at 24.4 GB (83,144 after the first pass), every net routed, no antenna violation in the flow's check; sign-off's routing check passes every item on that database; the ECO's routing session also ended with no violation after 4 passes; on the final database sign-off's routing, DRC (its sampled windows) and LVS checks pass every item; P17 and P18 (the tree with a non-default rule on its 386 nets): global routing did not converge, so `4d11547` drops the rule; P15: 2 M4 spacing violations at the top read-data pin of a lower stacked macro, which the floorplan of `08f2754` removes, as P20 shows; sign-off on P15: routing 5 of 6 items (those 2), LVS passes, DRC finds no judged violation in the 166 of 828 windows that it samples (123,352 markers in 18 rules that stock blocks break too); a clean build of `dcac655` elsewhere: sign-off's routing, lvs and parasitics checks failed on 40 open nets, left without wires by the mend's threshold-voltage swaps, which the mend now routes (`d20eeb1`, `runs/P25_open_nets.rst`), not yet on a layout | P22 at `6b8f423` (first routing session), `5e1082b` (ECO routing) and `391937a` (mend, second whole sign-off run); P20 at `3c196ef` and `6a55aaf`'s flow (final database); P17, P18 at `a948c70`, `d425d2a`; P15 (`82757d5` placed, `8ffdb85` routed) | met on P20's final database, not signed off |
| scan, four-state run, cloning, outline | scan shift through 16 chains (42,211 flops) passes on P22's mended final netlist (336 s), and `make xcheck` passes in the same own checks; scan shift through 16 chains (39,513 flops) passes on P20's final netlist (225 s) and its tree stage's database (159 s), on P10c's final netlist (37,211 flops, 110 s); `make xcheck` passes on the merged RTL (BENCH PASS, 2.2 s); `scripts/check_outline.py` passes on P20's floorplan (807 rows, 52.96%) and its final database (57.86%); `make xcheck` passes again in P20's `make signoff` | P22 at `391937a`'s flow; P20 at `3c196ef` and `6a55aaf`'s flow; P10c at `4ac7cdb`; xcheck at `82757d5` | met where run |
| IR drop 2% a rail, port budgets after the tree | P26 (`9bbafa1`, M5 straps every 2.7 um), final database: sign-off's ir check passes every item, worst static drop 1.03% (7.22 mV) on VDD and 1.24% (8.67 mV) on VSS, power from the fakerams' typical-only views (estimate); a probe outside the tree that drew P22's final database's grid again at that pitch read 1.33% on VSS and 1.25% on VDD; P22's first final database: static drop 2.11% (14.8 mV) on VSS and 1.65% on VDD (sign-off's ir check, ideal supplies on the M9 pins), worst at four BUFx16f clock taps together in a channel between SRAMs; on P20's final database the ir and power checks could not run (scan reorder defect); on P10b ir passes; registers on port paths pass the clocks check; sign-off's sdc check passes in both modes, with the scan ports timed in functional mode at the shift mode's share of the period (40%) | `signoff run --only ir` on P26's final database (`9bbafa1`); sign-off's first whole run on P22 (`5e1082b`'s flow); P10b, `53cfd40` | met on P26 (missed on VSS on P22) |
| hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes) | written from P10b's final database by `make handoff`; `make check-views` passes (17 items); the manifest names sign-off's FAIL on P10b; `doc/integration.rst` gives pins, clocks, power and open items | `make handoff HANDOFF_RUN=P10b` at `093200f` | delivered from an unsigned run |
| sign-off | P26 (`9bbafa1`), final database, checks run alone with `--only`: lvs (7 of 7), parasitics (3 of 3) and ir (3 items; only its stale pending row failed, now removed) pass; routing, slack, clocks and electrical had not ended at `18cc56f`, and the other checks of the whole run did not run on P26; P22, second whole run on the mended final database (`signoff run signoff/cdlr.toml -j 12 --record`, `1f5a182`'s files): 20 checks pass (lock, size, design, structure, bench, coverage, equiv, mutants, gatesim, rtl, drc, lvs, grid, power, placement, crossings, electrical, parasitics, slack, corners); exceptions, constrained, clocks, sdc, ir, macros, routing, goals and record never ran, as a machine session ended the run; P22's first whole run, on the final database before the mend, failed lvs and parasitics (one open clock net), slack (-5.6 ps) and ir (VSS 2.11%), and passed exceptions, constrained, clocks, sdc and macros; P20's final netlist failed equiv and gatesim (scan reorder defect); P23: `make signoff` had started sign-off's whole run on the final database when its machine was replaced, so it has no verdict; P24 has no final database; P24b's build folder was lost with its machine before its mend ended; a clean build of `dcac655` elsewhere failed sign-off's routing, lvs and parasitics checks on 40 open nets that the mend's swaps left (`runs/P25_open_nets.rst`); P25, with the mend that routes them, was in the ECO's routing when this was written | P22 (`runs/P22_port_mends.rst`); P20 (`runs/P20_signoff.rst`); P23 (`runs/P23_yield_grid.rst`); P24 (`runs/P24_sized_eco.rst`); `signoff run signoff/cdlr.toml --record` last on P10b, `53cfd40` | **not signed off**: ir failed on VSS in P22's first run, P22's second run ended without a verdict, P23 and P24 never judged |

## Open items

Every miss of a sign-off check stands in `signoff/pending`, and the misses
of the project's own checks stand there under keys without a colon.

* **Size.** The locked ceiling now stands on the corrected estimate of
  160,000 cells at LANES = 1 (320,000, which sign-off takes 1.5 times).
  P10b's 1.605e+05 passes it. The merged RTL synthesizes to 187,194 cells
  (P11, before the box front of pieces and the lane's transposition), as
  horizontal edges and crossings added about 16,300 cells to the
  sequencer and direction search, the clone copies 613 flops and the kept
  registers 301, against 3,813 flops and 5,100 cells that the re-staged lane
  and its inverted delay stages removed. The shared Wiener horizontal pass
  was assessed and not built (lane notes, Stage plan).
* **Detailed routing.** The router keeps each batch of workers in memory
  until the batch ends, so it runs on gcells twice the global router's
  (`runs/D1_route_memory.rst`). Both routing sessions drive it pass by pass
  and stop between passes, once no violation is left, ten passes stall or
  `ROUTE_MINUTES` runs out. On P15 the first session took 84,646
  violations after its first pass to 2 in 17 passes and 70 minutes, at
  24.6 GB. The ECO's session removes the wires of every net with a pin on
  a worker edge (22,469 nets), since such pins stopped P10's cleaning with
  DRT-1231, and routed them again to the same 2 violations in 17 passes.
  The two are M4 spacing at the top read-data pin of a lower macro of a
  stacked pair; the floorplan of `08f2754` keeps the pairs 1.08 um apart,
  and no run has routed it yet.
* **DRT-1231 in the ECO's routing session.** P21's ECO routing stopped on
  a flop's D pin without an access point; its database is gone and the
  cause was not traced. `6a895aa` lets that session's router find its own
  access points instead of reading the edit session's; P22's ECO routing
  session, the first with it, ended with no violation after 5 passes and no
  DRT-1231. One run does not show that the stored access points were the
  cause.
* **ECO stage.** `make eco` removes the hold buffers on the worst paths to
  failing SS endpoints, puts a hold buffer in front of each endpoint pin
  that then misses hold, swaps setup-critical cells to SLVT, routes the
  design globally again and runs the detailed router in a session of its
  own. On P15 it took SS setup from -74.1 to +0.1 ps and FF hold from
  -6.9 to +5.0 ps on the first routed SPEF (274 pin buffers, 330 swaps);
  sign-off's reading of the result is in the table. On P20 three faults
  of the stage showed: the SPEF read under a name of its own reached no
  scene, `repair_timing` with nothing to repair left `insert_buffer` to
  crash, and endpoints below the setup reserve kept their hold misses
  (`runs/P20_signoff.rst`); after the fixes its edit session reached setup
  SS +10.4 ps and FF hold +0.8 ps with 2,803 pin buffers, and its routing
  session ended with no violation after 4 passes (84.4 minutes), and
  sign-off's slack and electrical checks pass every item on the final
  database (setup +5.0 ps, hold +3.1 ps at FF). On P22 the edit session's
  slew repair resized a flop on the leaf clock net `cg_gclk_2637` (SDFHx1
  to SDFHx2) and kept that net's wires, because it removes the wires of
  signal nets only, so the new CLK pin was left open; sign-off's lvs and
  parasitics checks found it, which the flow's own routing checks do not.
  The edit session now removes the wires of the clock nets of resized
  cells as well; P22 ran the ECO before that change, at `5e1082b`'s flow.
  The mend stage (`391937a`, `make eco`) extracts the ECO's routed
  database, routes every net whose extracted wires miss a pin again and
  swaps threshold voltages where SS setup lies within its margin (10 ps
  then, 30 ps now): on P22 it routed that net again and took SS setup from
  -5.6 ps (the edit session had read +10.3 ps) to +10.0 ps with four swaps,
  hold unchanged. The swaps that `repair_timing` makes remove the wires of
  every net on a swapped cell; the ECO's routing session routes them with
  the other nets without wires, and the mend session routes every net
  without wires that its swaps and its plan leave, and checks that every
  net is routed. The final stage then reads its own SPEF back and fails
  when a loaded net misses a pin (`reports/final_open_nets.rpt`).
* **Static IR drop** (requirement: 2% a rail). On P22's final database
  sign-off's ir check reads 2.11% (14.8 mV) on VSS and 1.65% on VDD, so the
  check fails and stands in `signoff/pending`. The worst points are four
  clock tap buffers (BUFx16f) placed together at (167.6, 172.3) um in a
  channel between SRAMs, where the current runs along the 18 nm rails to
  the next M5 strap. The flow now draws the M5 straps every 2.7 um
  (`7228ceb`); no run with that grid has reached sign-off yet (P23's and
  P24b's machines were replaced, P24 stopped in its mend, P25 was under
  way when this was written).
* **Clock tree.** The clock-tree stage flattens the clock gates and splits
  them into copies of at most 16 registers within 20 um, builds a trunk from
  the `clk` pin to the centre of the sinks and a four-way tap tree to 256
  taps that drive the gates and the groups of free registers directly, and
  hangs the SRAM clock pins 30 ps ahead of the registers' mean
  (`runs/C5_clock_insertion.rst`). On P16 it gave 343.9 ps of insertion
  and 64.0 ps of skew with placement parasitics and 12,856 hold buffers,
  which run H1 traced to scan hops between taps; with the chains ordered
  by tap, P20 gives 341.3 and 60.6 ps with 2,628 hold buffers, and
  sign-off's clocks check passes every item on P20's routed tree (its skew
  figure 80.2 ps on the first routed database). From extracted parasitics
  the same tree reads 375.5 and 102.3 ps (`make check-clock-routed` on P20's
  final database): the upper branch nets of one region read more
  resistance than the M6 and M7 estimate gives, so the tree's balancing,
  done on estimates, does not see it (`runs/P20_signoff.rst`). On the
  mended RTL in its 827-row outline (P22) the tree reads 363.3 and 64.1 ps
  with estimates and 425.9 and 117.9 ps extracted on the mended final
  database, against 350 and 80 ps, while sign-off's clocks check passed
  every item on P22's first final database; its longest arm, 180 um from
  the centre on M5 and M6, took 78.8 ps. The tree now puts a repeater
  halfway on arms longer than 80 um (`7228ceb`); that tree reads 375.3
  and 63.2 ps with estimates (P23, P24) and 438.6 and 114.8 ps extracted
  on P24's first routed database: the repeaters did not help. There, 10 of the 97 trunk,
  node and repeater nets carry more than 10 um on M4 or M5 (the third
  trunk net 95 of its 102 um), and three third-level arms (by the nets'
  names) run 122 to 197 um where the plan gives about 32 (`runs/P24_sized_eco.rst`).
  P26 repeats those figures; the global router put those runs on M4 and
  M5, and the long arms carry SRAM clock feeds. The flow now routes
  globally with `-resistance_aware` and keeps the feeds within 50 um of
  the SRAM clock pins (`b8a325c`, probes in `runs/P26_signoff.rst`), not
  yet laid out.
* **Scan reorder.** The tree stage's reorder of the scan chains moved the
  input of the first buffer behind a chain's old last flop to its new last
  flop; in P20 that buffer, put in by repair, also drove an adder input of
  `u_dir_core`, so the final netlist changed two registers' next states,
  which sign-off's equiv, rtl and gatesim checks found and the project's
  scan-shift check, which sees only the chains, did not. `c333d66` moves
  only the part of the path that serves `scan_out` alone.
* **Stage balance** (requirement 5). At the frozen RTL's placement (P20,
  as P17) 10 of the 24 unit stages lie within 150 ps of the worst path,
  13 at P16's; on P20's final database, with extracted parasitics, 17 of
  24, on P22's 16 and on P23's 14. The others are short by design. P23's
  ECO and mend swap threshold voltages to 30 ps of SS setup so that the
  block's worst path comes nearer the lane stages, but the swaps stopped
  at +6.4 ps on `u_prm`'s write data (from the transposer's write request
  through the `u_prm` grant), and the short stages read more slack than in
  P22. P24 sized cells up in the ECO where the swaps left setup below
  the margin: +28.5 ps in the edit session on the first routing's
  parasitics, -43.9 ps after the ECO's routing, so `86f8b93` takes the
  sizing out again. The miss needs RTL restaging of the short stages or a
  faster path from the transposer's write request to `u_prm`'s address and
  write data, neither done.
* **RTL against the final netlist.** Sign-off's rtl check pairs registers
  by name. On P10b's final netlist 1,159 of 39,067 registers and 20 of 855
  SRAM inputs (`u_band_y1` address and enables) fail it, because synthesis
  removed registers without reset that load a constant under an enable and
  the flops of copied sign bits. Synthesis now keeps them (run S4), and on
  its unplaced netlist the check passes in full. On P20's final netlist
  only the two registers that the scan reorder changed fail it, and on
  P21's tree-stage netlist with the reorder fixed it passes every item,
  as does the equiv check, which compares the synthesized netlist with the
  later one.
* **Mutants.** In the CI run of `82757d5` the draw caught 29 of 30 and 17
  of 20 in control logic. Each of the four survivors has an answer outside
  the bench: the control bench reads `LATENCY` with every monitor bit
  inverted (bit 18 of `u_cdc.word_latency`), `tb_ctrl` checks that other
  streams' tile events mark nothing in a stream's done map (mutant 90,
  which inverts the mark of tile 37 of stream 1, a tile that no bench case
  gives stream 1), and `make unit-proof-drain` and `make unit-proof-param`
  prove the other two equivalent at the ports. A reset of the output unit
  that leaves `drain_active` set passes every run of sign-off's bench,
  none of which resets the core while the output transposes a horizontal
  band's tile; `rst_transpose` in `make bench-extra` does, and fails on a
  copy of the RTL with that fault (on the RTL's `a_row_overrun` assertion,
  and without it on the bench's watchdog). Sign-off's bench takes at most
  12 runs and has 12, so its mutant draw does not run `rst_transpose`.
* **Gate-level simulation from random starts** passes on P10b's netlists
  (22 of 22 items). The bench's AXI slave waits for the power-up reset and
  the RTL's assertions for their unit's first reset. No RTL state was found
  unreset. On P20's final netlist gatesim passes 13 of 24 items; its
  `workload`, `basic8` and `basic10` tests write wrong samples from every
  start, from the scan reorder defect above.
* **Back-end scripts not yet run to the end.** `make signoff` has not run
  to its end as one command. P22 ran it from synthesis on the RTL with the
  port mends (stopped twice before its tree stage, for the outline and the
  yield path, and ended once by a machine session during the ECO's
  routing) to the end of its first whole sign-off run, which failed; the
  mend stage was then written and run by `make eco`, and the final
  stage, the views and sign-off's second whole run were started by hand
  (`make final views`, then `signoff run ... --record` beside the own
  checks). P20 ran it from an empty build folder through
  the first routing session; its ECO stopped (signal 11 in the global
  router, and a parasitics reading that no scene took), and after the fix
  the same command went on from the ECO's planning stage in the same build
  folder, and once more from the views after a machine session ended. P20 took 3 hours 14 minutes on 8 threads from an empty
  folder to the end of its first routing session (9 minutes of synthesis,
  52 of floorplan and placement, 4 of scan stitching and cloning, 18 of the tree, 33 of global and
  78 of detailed routing); the ECO, its routing session, the final stage,
  the views and sign-off's run come on top, so a machine session of eight
  hours holds about one run from empty. P15 ran global routing, routing, ECO and final stage by
  make on P14's databases, and sign-off's layout, deck and timing groups
  with `--only`. The ECO stage repeats the global routing stage's layer
  adjustments and the first routing stage's gcell doubling instead of
  sharing them, and the mend stage repeats both and the opening lines of
  the ECO's planning and edit sessions (the duplicates tool lists them);
  sharing them would change the stamps of the stages that P22 ran.
* **Repeated arithmetic helpers.** The 3:2 compressor and Booth-digit
  functions are written once in each arithmetic unit (Wiener filter,
  self-guided combination, CDEF filter, direction search, box front, output
  unit) at that unit's width. One package function at the widest width,
  truncated where it is used, would serve all of them; the change would
  need the unit, datapath and bench runs again.
* **Repeated blocks of this session.** The duplicates tool lists the
  stripe rule's side-sample pick written twice (`cdlr_seq_stripe` and the
  box front's `window_pick` function), the bit-by-bit AND-OR reduction
  written in three select trees of the line buffer and the box front, and
  rows of the router's repair schedule, and the duplicates tool marks as
  boilerplate the two direction-core instances of `cdlr_dir_search`, which
  a generate loop would serve at the cost of the name `u_dir_core`. A
  package function for the stripe
  pick and one for the reduction would serve both places; the change would
  need the unit, datapath and bench runs again.
* **Repeated check enable.** The simulation-only flag that holds the
  assertions off until the first reset is written out in six units
  (`cdlr_dir_search`, `cdlr_link_rx`, `cdlr_out`, `cdlr_seq`,
  `cdlr_seq_box`, `cdlr_seq_cdef`); one small module would serve them all.
* **RTL frozen at `581d96a` with two Part-1 targets missed.** The bench,
  coverage and mutants pass there (CI run), and P17 placed it at +3.4 ps.
  The outline is declared in `flow/settings.tcl` (`core_rows`) and as a
  `die_area_um2` goal in `signoff/cdlr.toml`. Stage balance (10 of 24 stages
  within 150 ps at P17's placement) and the cloning check
  (`u_cdef.s01_damping[1]`) are missed on the frozen RTL. Later RTL changes
  name the report, review finding or failing test that calls for them.
* **Horizontal edges and crossings.** Built in every unit, with grids of up
  to eight tile rows accepted. All 13 runs of `make bench-grid` pass
  bit-exact at `422a64d`, `workload_grid` with rules H3 and H5. The runs
  are not yet in sign-off's bench.
* **Throughput at the plan's two lanes** would be 0.852 (run S1), because
  direction search and link fill do not keep up between segments.
* **Test time.** `.ci/run` passed on clean clones of `82757d5` in 1,076 s
  and of `581d96a` in 1,171 s, beside flow runs, within the aim of 20
  minutes. On `89af9e4` it passed in 1,559 s beside a detailed-routing run
  on 8 threads, over that aim, on `b876526` in 1,269 s on a new
  machine beside P20's placement, and on `e74f04b` in 1,710 s beside P20's
  ECO routing session and sign-off's layout checks. On `a730f6e` it passed in about 1,160 s (wall clock from its start to its end) beside sign-off's second whole run on P22, on `7228ceb` in 1,344 s beside P23's placement, on `b42b100` in 1,358 s beside P23's ECO on `8eb760f` in 1,492 s beside P24's setup repair and on `783b906` in 1,907 s beside P24b's final stages; on `9bd44c0` it passed in 3,929 s held to 5 of the 15 cores (`taskset`) beside P25's tree stage, global routing and detailed routing, with `make unit-open-nets` and `rst_transpose` in it. The bench runs took 89 s in sign-off's bench check of the
  latter.
* **Stall bound H3.** `workload_grid` commits the four frames together, so
  that every segment is held as H3 asks. The runs `stall_crossing` (crossings
  behind V V pieces) and `stall_piece10` (10-bit pieces ending in a full tile
  behind full vertical segments) hold the orders that broke H3 before the
  direction search's second core and the transposer's early reads: crossings
  at 157 clocks (556 before), pieces at 161 and 175 (209 before).
  `stall_piece10_mid` sends each segment's parameter words after its first
  80 other words, on a link that alternates vertical segments of one stream
  and pieces of the other; its pieces end 191 clocks after the segment
  ahead, against 208 before the transposer gave a waiting `u_prm` write
  only the drain's free clock (`29fe5ca`). `stall_words10` draws each
  segment's word order (191 before and after). At 10 bits the drain of a
  piece's last tile leaves one clock of the bound of 192; probes outside the
  tree with the parameter words after 40, 100 and 120 words and with four
  other drawn orders gave 191 each, and 8-bit pieces with the parameter
  words after 80 words 180. A piece
  right after a crossing does not occur in these runs; the 183 clocks of
  `248ad20` are the last figure of that order, from a run that failed on a
  segment that was not held.
* **Global routing with the 256-tap tree.** The non-default rule on the
  tree's nets kept global routing from converging on P17 and P18, and
  `4d11547` leaves the tree without it (a probe on P18's tree then routed
  with no overflow in four iterations). Why the rule stalls the router on
  this tree but not on P14's was not traced. P19 and P20, with the
  change, routed globally with no overflow (2,082,936 um, setup -0.46 ps
  and hold -12.1 ps after its repair), and P20's detailed routing ended
  with no violation after four passes (83,144 after the first).
* **Global placement** converges since `bfc46f5` (density penalty growth
  1.03): P16 ended at iteration 778 at 10% overflow.
* **Setup after routing.** P15 lost 72 ps from global routing to the
  extracted routed design, all on paths into the box front's window
  registers, which the ECO's SLVT swaps recovered. `581d96a` decodes the
  window pick a clock ahead and flattens the line buffer's box-tap selects
  (synthesized worst arrival into the window 544.5 ps); no layout of it has
  been built.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
the machine lacks. It runs:

* `make test`: `signoff run signoff/cdlr.toml --only lock,design,bench,coverage,mutants`,
* `make unit`: the model's tests, the arithmetic unit tests, the datapath
  harness, the control-unit benches, the proofs of two mutants that are
  equivalent at the ports, the stage-balance script on written reports and
  the open-net reading of the mend and the final stage on the flow
  scripts' gcd design, routed by the stock flow, with and without the
  threshold-voltage swaps' missing wires (`make unit-open-nets`) (`tests/*/*.mk`),
* `make checks`: synthesis, floorplan, scan swap, power grid and global
  placement, then `scripts/check_flow_log.py` (no unconstrained endpoint,
  no SDC name that matches nothing, every supply pin on a net, both grids in
  one piece) and `scripts/check_targets.py` (utilization, outline, keep-outs,
  pin sides, macro orientation, scan flops, routing layers and SLVT share
  against `flow/settings.tcl`),
* `make early`: `signoff run --early` on the globally placed database,
* `make bench-extra`: the bench runs `wide8192`, `rst_wskid`,
  `stall_crossing`, `stall_piece10`, `stall_piece10_mid`, `stall_words10`
  and `rst_transpose`, which sign-off's bench, at its limit of 12 runs,
  leaves out.

At about 200,000 cells CI took 58 minutes at the landing before P6, far
more than the 20 minutes that CI aims at; at P6's 160,264 cells synthesis
takes 8 minutes and global placement 3. `make place` continues through
electrical repair, setup repair and detailed placement (42 minutes from an
empty build in P6). `make route` runs the scan stitch, cloning, the clock
tree, global routing and detailed routing, pass by pass until no violation is
left, the passes stall or `ROUTE_MINUTES` runs out, `make eco` (also
`make route-clean`) the ECO on that database with a routing session of its
own, and `make final` the final
stage, the GDS and the routed picture. `make views` writes the Liberty
views at SS, TT and FF, `make handoff` gathers every hand-off view of the
final database in `build/cdlr/handoff` behind `make check-views`, with a
manifest of run, commit and sign-off verdict, and `make signoff` runs the
whole sign-off on the result
followed by the project's own scripts. Each flow stage writes its own
database and runs again only when the content of its inputs changes.

`runs/F2_macro_tracks.tcl` is run F2's move of the macros onto the M4
tracks on a globally routed database, which the floorplan now makes itself;
it stays outside the build and CI and runs at `e5a0067`. No other ECO or
metal-change script of an earlier layout is in the tree.

`runs/signoff.csv` holds the figures that `signoff run --record` wrote in
the whole run on P10b (commit `53cfd40`).

The project's own checks beyond sign-off are `make check-outline`,
`make check-slvt`, `make check-scan` (scan shift simulation),
`make check-cloning`, `make check-clock`, `make routed-reports` (routed
timing, and the stage balance, which fails while a stage lies outside),
`make xcheck` (four-state run in Icarus) and
`make check-views` (the hand-off abstract against the final DEF, and each
Liberty view against the netlists' ports).

Tools the project needs, all used where they are installed:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with `read_slang`, ABC | synthesis, and the register-correspondence proof of a mutant in `make unit` |
| SymbiYosys (`sby`) with Yices | the k-induction proof of a mutant in `make unit` |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, timing |
| Verilator 5 | the bench, unit tests, datapath harness, scan shift simulation |
| Icarus Verilog 13 | the four-state run |
| KLayout with its Python module | layout picture and GDS stream |
| Python 3 with NumPy and pytest | the reference model and its tests |
| the ASAP7 platform of OpenROAD-flow-scripts | cells and fakeram views; its gcd design and flow for `make unit-open-nets` |

The design is flat, so sign-off has one level and the project has no
flat-timing script.
