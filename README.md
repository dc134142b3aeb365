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

![Placed layout of run P14 (commit 82757d5)](runs/P14_place.png)

![Routed layout of run P10c (commit 4ac7cdb)](runs/P10_route.png)

The design is **not signed off**. The first picture is run P14's
placement of the present RTL. The routed layout is run P10c of
the earlier, vertical-only RTL (`53cfd40` with the ECO of `4ac7cdb`):
sign-off's slack check reads -3.9 ps of SS setup and -6.4 ps of FF hold
there, and DRC and LVS stand on one pass of detailed routing. The whole
sign-off ran on P10b (`runs/signoff.csv`), and the hand-off views were
written from it by `make handoff`.

Since then the RTL has changed, so the RTL freeze of `4c9ce86` no longer
holds and the next freeze is open:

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
and -103.4 ps at global routing, with no overflow. Detailed routing has not
run on the present RTL.

## Targets and measured results

Each figure names the run that made it and its commit. Runs are recorded in
`runs/runs.rst`. Figures of paths through a fakeram rest on its
typical-only Liberty and are estimates.

| target (specification) | measured | run, commit | status |
|---|---|---|---|
| AV1 CDEF and loop restoration, bit-exact, 8-bit and 10-bit 4:2:0, four streams, vertical and horizontal edges and crossings, grids up to 8x8 | 16 of 16 bench items pass, `grid2x2_10` among them (2x2, 2x3, 8x1 and 1x1 grids); 13 of the 13 runs of `make bench-grid` pass bit-exact (2x2, 3x5 and 8x8 grids at 8 and 10 bits, 1x8 and 8x1, reversed and shuffled events, all 24 orders at a crossing, errors, `workload_grid`); datapath harness 12,992 lines bit-exact, front cases of every segment kind bit-exact; gatesim not run on the new RTL (22 of 22 on P10b's netlists) | CI run of `82757d5`; `make bench-grid` at `422a64d`; `make unit` at `82757d5`; sign-off on P10b at `53cfd40` | met on RTL |
| lanes 1 to 4, set from the trial synthesis | LANES = 1 (220,146 cells; 257,788 at LANES = 2) | S1, `f9b91a4` | set |
| one output sample a lane a clock (lane efficiency at least 0.95), stall bound H3 | vertical workload 0.9809 (48,384 samples in 49,326 cycles); grid workload `workload_grid` 0.9616 (307,248 samples in 319,525 cycles), rule H5 met; rule H3 met with every segment held, worst excess 58, 157 and 155 clocks for vertical, crossing and piece against 64, 244 and 192, with twelve line-buffer rows (a piece after a crossing took 210 clocks at eleven) | CI run of `82757d5`; `workload` and `make bench-grid` at `422a64d` | met |
| latency at most 28 cycles, equal for the three unit types | 16, 16, 16 on the re-staged lane, also after a second arm in mid-traffic; P10b's netlists (24) were equal under gatesim, the re-staged netlists are not simulated yet | bench at `28164cf`; sign-off on P10b, `53cfd40` | met on RTL |
| about 160,000 cells (locked ceiling 320,000, which sign-off takes 1.5 times, 480,000, buffers and ties aside) | 197,497 synthesized at `82757d5` (P14), 206,891 at `d0e7e10` (P12); the twelfth line-buffer row of `248ad20` adds 409 flops and an estimated 2,300 cells, not synthesized; sign-off's count not run on them; P10b: 1.605e+05 by sign-off's count | P14, P12; `signoff run --only size` on P10b's synthesized netlist, `53cfd40` | within the ceiling |
| coverage 90% of lines and branches | 99.95% lines, 99.46% branches | `make test` in the CI run of `82757d5` | met |
| mutants 85% of all, 70% in control | 96.7% (29 of 30), 85% in control (17 of 20); the four survivors are answered outside the bench: the control bench reads `LATENCY` with every monitor bit inverted, `tb_ctrl` checks that other streams' tile events mark nothing in a stream's map (mutant 90, tile 37 of stream 1), and two proofs in `make unit` | `make test` in the CI run of `82757d5`; `make unit` at `982af3c` | met |
| 1.0 GHz at SS with 5% OCV, placed WNS no worse than -50 ps | +2.1 ps (TNS 0) with the output unit's registered head group; P13 without it -2.9 ps; P12 before the density fix and the bounded repair pass -95.9 ps | P14 at `82757d5`; P13 at `355043f`; P12 at `d0e7e10` | met |
| 1.0 GHz at SS after routing | P14 after the tree -0.04 ps with placement parasitics, and -103.4 ps at global routing after its repair; sign-off on P10c of the earlier RTL (after its ECO): -3.9 ps on 2 of 76,268 endpoints; paths through fakerams are estimates | P14 at `82757d5`; `signoff run --only slack,electrical` on P10c at `4ac7cdb` | **missed** |
| stage balance within 150 ps of the block's worst SS path | placed, ideal clocks: 15 of 24 unit stages within 150 ps of the worst path (+2.1 ps) in P14, 14 of 24 in P13; outside lie the short stages CDEF s03 and s04, Wiener s04 and s05, box front s02, s06 and s07, combination s13 and s14 and the output register | P14 at `82757d5`; P13 at `355043f` | **missed** |
| outline 1.6:1, start utilization 53% | the core follows the netlist until the next freeze: 347.3 x 217.1 um at 53.03% for P14's netlist, 0.530 at global placement in CI; P10c: 53.19% at the start, 60.68% on the final database | P14 at `82757d5`; CI run of `82757d5`; `make check-outline` on P10c, `4ac7cdb` | met at the start; outline to be declared at the next freeze |
| pins: link west, AXI4 east, tile-done and APB south, `clk` at the southwest corner | as specified, every macro signal pin on an M4 track | `make checks` on P6's global placement, `3e93d1a` | met |
| SLVT at most 28% of cells | 1,929 of 203,968 cells (0.95%) on the final database | `make check-slvt` on P10c, `4ac7cdb` | met |
| power on M8 and M9, signals M1 to M7 | grid from the M1 and M2 rails to the M8 and M9 mesh, pins on M9; signals routed on M2 to M7, every net routed (1,783,291 um globally); sign-off's grid check passes | P10 and sign-off on P10b, `53cfd40` | met |
| clock insertion 350 ps, skew 80 ps | designed trunk and tap tree with placement parasitics: `clk` 376.0 ps and 70.5 ps, `pclk` 194.1 and 25.9 ps (P13: 379.6 and 71.9 ps; P12 at the diverged placement: 400.6 and 80.4 ps); P10 with the earlier tree, routed: 587.8 and 115.8 ps, sign-off's TT clock-pin slew 140.5 ps | `make check-clock` on P14 at `82757d5`, P13, P12; P10 and P10b at `53cfd40` | **missed** by 26 ps (skew met); not routed |
| register cloning (requirement 6) | steering registers cloned from placed timing and select copies in the RTL; in P14 two box-front registers of fanout 7 and 2 (`issue_piece`, `issue_column[2]`) start 5 of the 100 worst SS paths, which now all lie within a few ps, and the check fails; the cloning stage lowered the worst slack by 21 ps | `make check-cloning` on P14 at `82757d5`; C3 at `faba067` passed | **missed** |
| hold at every corner | sign-off on P10c: met at SS, -2.1 ps at TT and -6.4 ps at FF on one endpoint (`u_seq.g_lane[0].u_lane/s13_a1[65]_reg/D`, which the ECO left for want of setup slack); P10b before the ECO: -8.7, -9.5 and -15.3 ps on 21, 39 and 105 endpoints | P10c at `4ac7cdb`, P10b at `53cfd40` | **missed** |
| slew, capacitance, fanout | 17 pins over the slew limit at SS on P10c, worst `u_seq.u_cdef_front.staged[145]_reg/D` 0.3422 ns against 0.32 (P10b: 27); capacitance and fanout pass | sign-off on P10c at `4ac7cdb` and P10b at `53cfd40` | **missed** |
| routing | global routing of P14 with no overflow on any layer (M2 at 50%, 2,153,408 um); on the earlier RTL one pass of the detailed router left 39,717 violations (P10b) and D2's cleaning session took them from 78,926 to 40,339 at 60% of its first repair pass before it was stopped for time; detailed routing has not run on the present RTL | P14 at `82757d5`; P10b at `53cfd40`, D2 at `ad263f6` | **missed** |
| scan, four-state run, cloning, outline | scan shift through 16 chains (37,211 flops) of the final netlist passes on P10c (110 s); `make xcheck` passes on the merged RTL (BENCH PASS, 2.2 s); `make check-outline` passes on P10c | P10b at `53cfd40`, P10c at `4ac7cdb`; xcheck at `82757d5` | met where run |
| IR drop 2% a rail, port budgets after the tree | ir passes (static, ideal supplies on the M9 pins); registers on port paths pass the clocks check; sign-off's sdc check passes in both modes, with the scan ports timed in functional mode at the shift mode's share of the period (40%) | sign-off on P10b, `53cfd40`; sdc alone on P10b's files with the SDC of this change | met |
| hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes) | written from P10b's final database by `make handoff`; `make check-views` passes (17 items); the manifest names sign-off's FAIL on P10b; `doc/integration.rst` gives pins, clocks, power and open items | `make handoff HANDOFF_RUN=P10b` at `093200f` | delivered from an unsigned run |
| sign-off | whole run on P10b in both modes: 14 checks pass (equiv, gatesim, bench, coverage, mutants, placement, grid, parasitics, corners, power and more); crossings, macros, ir, constrained and exceptions failed only on stale pending rows, now removed; size, rtl, routing, drc, lvs, slack, clocks, electrical and sdc are open in `signoff/pending` | `signoff run signoff/cdlr.toml --record` on P10b, `53cfd40` | **not signed off** |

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
* **Detailed routing not finished.** The router keeps each batch of workers
  in memory until the batch ends, so it runs on gcells twice the global
  router's (`runs/D1_route_memory.rst`). `make route` saves the database
  after the first pass (P10: 48 minutes on 12 threads, 34.1 GB at peak,
  39,717 violations with every net routed), and the ECO's routing session
  (`make eco`, also `make route-clean`) keeps those wires and repairs them
  pass by pass. P10's cleaning stop (DRT-1231) came from pins cut by the
  router's worker edges, not from missing access points, and the session
  now reroutes the nets of such pins (run record D2, cleaning of detailed
  routing). In D2 the session's first pass on P10's ECO database ran with
  no DRT-1231 (76 minutes, 33.5 GB on 8 threads), and its first repair
  pass, which would have taken about 2 h 20 min, took the violations from
  78,926 to 40,339 by 60% of its work and was then stopped for time. No
  database was written, so no layout of the frozen RTL has been cleaned,
  and DRC, LVS and sign-off's routing check stand on one pass. A whole
  cleaning needs several hours with about 34 GB throughout.
* **ECO stage.** `make eco` removes the hold buffers on the worst paths to
  failing SS endpoints, puts a hold buffer in front of each endpoint pin
  that then misses hold, swaps setup-critical cells to SLVT, routes the
  design globally again and runs the detailed router in a session of its
  own. On P10's first routed database (P10c) it took sign-off's SS setup
  from -34.9 to -3.9 ps and its worst hold from -15.3 to -6.4 ps. Only the
  slack and electrical checks ran on P10c, and on a cleaned database the
  stage has not run at all.
* **Clock tree.** The clock-tree stage now flattens the clock gates and
  splits them into copies of at most 16 registers within 20 um, each at
  its registers' centroid with no buffer below it, builds a trunk from the
  `clk` pin to the centre of the sinks and a four-way tap tree to 16 taps,
  runs the tree builder only below the taps, and hangs the SRAM clock pins
  30 ps ahead of the registers' mean (`runs/C4_clock_trunk.rst`). On P10's
  placed design (run C4, `5145109`) `clk` has 366.4 ps of insertion and
  77.7 ps of skew after the stage, against 350 and 80, and clock-pin slew
  at TT reads 36.4 ps with placement parasitics. On the present RTL (run
  P14, `82757d5`) it gives 376.0 ps and 70.5 ps. That tree has not been
  routed. P10 itself, routed with the earlier stage, has 587.8 ps and
  115.8 ps, and sign-off finds clock-pin slew at TT up to 140.5 ps there.
* **Stage balance** (requirement 5). At P14's placement 15 of the 24 unit
  stages lie within 150 ps of the worst path. The Wiener's s04 and s05, the
  combination's s13, s14 and output register, the CDEF filter's s03 and s04
  and the box front's s02, s06 and s07 are short by design. The re-staged
  lane has not been routed.
* **RTL against the final netlist.** Sign-off's rtl check pairs registers
  by name. On P10b's final netlist 1,159 of 39,067 registers and 20 of 855
  SRAM inputs (`u_band_y1` address and enables) fail it, because synthesis
  removed registers without reset that load a constant under an enable and
  the flops of copied sign bits. Synthesis now keeps them (run S4), and on
  its unplaced netlist the check passes in full; no layout of that
  synthesis has been built yet. Sign-off's equiv check, which compares the
  synthesized netlist with the final one, passes on P10b.
* **Mutants.** In the CI run of `82757d5` the draw caught 29 of 30 and 17
  of 20 in control logic. Each of the four survivors has an answer outside
  the bench: the control bench reads `LATENCY` with every monitor bit
  inverted (bit 18 of `u_cdc.word_latency`), `tb_ctrl` checks that other
  streams' tile events mark nothing in a stream's done map (mutant 90,
  which inverts the mark of tile 37 of stream 1, a tile that no bench case
  gives stream 1), and `make unit-proof-drain` and `make unit-proof-param`
  prove the other two equivalent at the ports.
* **Gate-level simulation from random starts** passes on P10b's netlists
  (22 of 22 items). The bench's AXI slave waits for the power-up reset and
  the RTL's assertions for their unit's first reset. No RTL state was found
  unreset.
* **Back-end scripts not yet run to the end.** `make signoff` has not run
  as one command. P10 ran its stages, `signoff run --record` and the
  project's scripts one after another, and the cleaning of detailed routing
  now sits in the ECO's routing session, which has not run to its end. The
  ECO stage repeats the global routing stage's layer adjustments and the
  first routing stage's gcell doubling instead of sharing them.
* **Repeated arithmetic helpers.** The 3:2 compressor and Booth-digit
  functions are written once in each arithmetic unit (Wiener filter,
  self-guided combination, CDEF filter, direction search, box front, output
  unit) at that unit's width. One package function at the widest width,
  truncated where it is used, would serve all of them; the change would
  need the unit, datapath and bench runs again.
* **Repeated check enable.** The simulation-only flag that holds the
  assertions off until the first reset is written out in six units
  (`cdlr_dir_search`, `cdlr_link_rx`, `cdlr_out`, `cdlr_seq`,
  `cdlr_seq_box`, `cdlr_seq_cdef`); one small module would serve them all.
* **RTL freeze open.** The freeze of `4c9ce86` was lifted for horizontal
  edges and crossings, the re-staged lane and the select copies. The next
  freeze follows when the bench, coverage and mutants pass on the finished
  function and its outline is recomputed at 53%.
* **Horizontal edges and crossings.** Built in every unit, with grids of up
  to eight tile rows accepted. All 13 runs of `make bench-grid` pass
  bit-exact at `422a64d`, `workload_grid` with rules H3 and H5. The runs
  are not yet in sign-off's bench.
* **Throughput at the plan's two lanes** would be 0.852 (run S1), because
  direction search and link fill do not keep up between segments.
* **Test time.** `.ci/run` passed on clean clones of `cb5faa4` in 1,137 s
  and of `82757d5` in 1,076 s, beside flow runs, within the aim of 20
  minutes. The bench runs take 46 s in sign-off's bench check against the
  40 s that it notes.
* **Stall bound H3.** `workload_grid` now commits the four frames together,
  so that every segment is held as H3 asks, and the line buffer has twelve
  rows, which brought a piece after a crossing from 210 to 183 clocks. That
  order no longer occurs in the run (a crossing is followed by a piece with
  a frame-edge end). The 183 clocks come from `248ad20`, whose run still
  failed on the segment that was not held, so no passing run covers a piece
  after a crossing (verification plan, Grid runs with multi-row grids
  allowed).
* **Global placement** still diverges near its end at 0.70 and falls back
  to an iteration at 21.8% overflow; the cause has not been traced.
* **Setup at global routing.** P14 meets setup after the tree with
  placement parasitics and reads -103.4 ps at global routing; the cloning
  stage also costs about 21 ps. Both come before any detailed routing of
  the present RTL.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
the machine lacks. It runs:

* `make test`: `signoff run signoff/cdlr.toml --only lock,design,bench,coverage,mutants`,
* `make unit`: the model's tests, the arithmetic unit tests, the datapath
  harness, the control-unit benches and the proofs of two mutants that are
  equivalent at the ports (`tests/*/*.mk`),
* `make checks`: synthesis, floorplan, scan swap, power grid and global
  placement, then `scripts/check_flow_log.py` (no unconstrained endpoint,
  no SDC name that matches nothing, every supply pin on a net, both grids in
  one piece) and `scripts/check_targets.py` (utilization, outline, keep-outs,
  pin sides, macro orientation, scan flops, routing layers and SLVT share
  against `flow/settings.tcl`),
* `make early`: `signoff run --early` on the globally placed database.

At about 200,000 cells CI took 58 minutes at the landing before P6, far
more than the 20 minutes that CI aims at; at P6's 160,264 cells synthesis
takes 8 minutes and global placement 3. `make place` continues through
electrical repair, setup repair and detailed placement (42 minutes from an
empty build in P6). `make route` runs the scan stitch, cloning, the clock
tree, global routing and the first pass of detailed routing, `make eco`
(also `make route-clean`) the ECO on that database, whose routing session
goes on to repair the first pass's violations, and `make final` the final
stage, the GDS and the routed picture. `make views` writes the Liberty
views at SS, TT and FF, `make handoff` gathers every hand-off view of the
final database in `build/cdlr/handoff` behind `make check-views`, with a
manifest of run, commit and sign-off verdict, and `make signoff` runs the
whole sign-off on the result
followed by the project's own scripts. Each flow stage writes its own
database and runs again only when the content of its inputs changes.

`runs/signoff.csv` holds the figures that `signoff run --record` wrote in
the whole run on P10b (commit `53cfd40`).

The project's own checks beyond sign-off are `make check-outline`,
`make check-slvt`, `make check-scan` (scan shift simulation),
`make check-cloning`, `make check-clock`, `make routed-reports` (routed
timing and stage balance), `make xcheck` (four-state run in Icarus) and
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
| the ASAP7 platform of OpenROAD-flow-scripts | cells and fakeram views |

The design is flat, so sign-off has one level and the project has no
flat-timing script.
