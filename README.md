# Natore-CDLR

`cdlr` finishes the tile-edge bands of the AV1 streams of a data-center
transcoder. The tile cores leave an eight-sample band on each side of a tile
edge without CDEF and an eleven-sample band without loop restoration. The
block takes those bands over the border link, waits for the tiles on both
sides, runs CDEF and then Wiener or self-guided restoration, and writes the
finished samples to the frame buffer over AXI4. It is one flat ASAP7 hard
macro at 1.0 GHz with eight SRAM macros, four streams, 8-bit and 10-bit 4:2:0
content, and vertical tile edges inside one tile row. Horizontal edges and
tile-grid crossings are specified but not built.

The specification, interface, unit notes, verification plan, flow and review
table are in `doc/` (reStructuredText, start at `doc/index.rst`). Flow runs
are recorded in `runs/`.

![Routed layout of run P7g (commit 3e93d1a, scripts of 9689707)](runs/P7_route.png)

The design is **not signed off**. Run P7 took the placed database of
commit `3e93d1a` through the clock-tree stage of `9689707`, which
flattens and splits the clock gates, and through global routing. Its
detailed routing (P7g) ran one pass and left 72,755 violations, and the
final stage took that database to a GDS, netlist, SPEF, abstract LEF and
SS and FF Liberty views (`runs/P7_backend.rst`). Routed SS setup is
-79.6 ps, on SRAM write-data paths that carry the fakerams' hold buffers
(estimates). The whole sign-off in both modes ran on it at commit
`5a4f507`, whose RTL differs from P7's only in simulation assertions; its
results stand in the table below and in `signoff/pending`.

Run P8 starts from commit `a344e64`, with synthesis that keeps the RTL's
register names, the `scan_en` repairs and the corrected latency monitor.
It reached global routing in two hours with no overflow but -159.8 ps of
setup, and was not detail-routed (`runs/P7_backend.rst`).

The build folders of P7g and P8 did not survive a change of machine, so
P7g's GDS and views no longer exist; their figures stand as recorded. Run
P9 rebuilt the flow from an empty folder at `a244e38` to global routing:
no overflow, setup +1.7 ps after repair there and -104.6 ps after the hold
repair that followed it, which put 16 hold buffers behind the convergence
point of an SRAM address path (`runs/P9_backend.rst`). Keeping 80 ps of
setup slack in both hold repairs (P9b, `4825f81`) left setup at -104.6 ps
and hold at -36.9 ps, and was reverted. No layout from commits after
`9689707` is detail-routed yet.

RTL freeze is declared at commit `4c9ce86`, the last change to `rtl/`.
Its synthesized cells take 27,259.2 um2 with every flop counted at the
scan flop's size, and 35,345 um2 with the macros' 8,085.8, as the
floorplan stage counts them; 53% utilization gives a core of 326.592 x
204.120 um (756 rows) in a die of 333.504 x 208.440 um (run P6). An RTL
change from here on names the report, review finding or failing test that
calls for it. Three have landed: `5a4f507` holds the RTL's assertions off
until reset (simulation only, for gatesim from random starts), `a344e64`
corrects the lane's latency monitor after a second arm (a failing bench
check), and `95e8b19` loads the commit's stream number only under the
synchronized request (sign-off's crossings). The floorplan now holds the
freeze outline, and synthesis that keeps every register's name gives
27,363.6 um2 of cells in it, 53.18% utilization.

## Targets and measured results

Each figure names the run that made it and its commit. Runs are recorded in
`runs/runs.rst`. Figures of paths through a fakeram rest on its
typical-only Liberty and are estimates.

| target (specification) | measured | run, commit | status |
|---|---|---|---|
| AV1 CDEF and loop restoration, bit-exact, 8-bit and 10-bit 4:2:0, four streams | 15 of 15 bench items pass; datapath harness 12,992 lines bit-exact; 89 model tests pass; gatesim passes on both netlists of P7g from random starts | `make test` on `9c0befd`, `make unit` on the RTL of `3e93d1a`, sign-off on P7g at `5a4f507` | met on RTL and P7g's netlists |
| lanes 1 to 4, set from the trial synthesis | LANES = 1 (220,146 cells; 257,788 at LANES = 2) | S1, `f9b91a4` | set |
| one output sample a lane a clock (lane efficiency at least 0.95) | 0.980 (48,384 samples in 49,390 cycles) | bench `workload`, RTL of `3e93d1a` | met |
| latency at most 28 cycles, equal for the three unit types | 24, 24, 24, also after a second arm in mid-traffic | bench `latency`, `basic8`, `basic10` at `9c0befd` | met |
| about 50,000 cells (sign-off ceiling 150,000, buffers and ties aside) | 1.6022e+05 by sign-off's count (160,264 synthesized, 521 clock gates; 199,271 at P5) | `signoff run --only size` on P6's netlist, `3e93d1a` | **missed**, `cdlr:size` |
| coverage 90% of lines and branches | 100% lines (3,366), 99.41% branches (1,010 of 1,016) | `make test` on `9c0befd` | met |
| mutants 85% of all, 70% in control | 29 of 30, 18 of 20; the 3 survivors answered by a unit test and two proofs in `make unit` | `make test` on `9c0befd` and `555389b`; `make unit` at `70298b0` | met |
| 1.0 GHz at SS with 5% OCV, placed WNS no worse than -50 ps | worst slack -12.1 ps, TNS -159.7 ps after setup repair and detailed placement (P5 at `bc255fb`: +5.5 ps) | P6, `3e93d1a` | met |
| 1.0 GHz at SS after routing | -79.6 ps on 72 of 75,768 endpoints, SRAM write-data paths through the fakerams' hold buffers (estimates; sign-off's slack check, both modes; `make routed-reports` gives TNS -1,278.3 ps; P6f: -52.8 ps) | P7g, `3e93d1a` with scripts of `9689707` | **missed** |
| stage balance within 150 ps of the block's worst SS path | from routed SS timing, lane stages s00 and s13 lie within 150 ps of the block's worst path (-79.6 ps) and the other stages 241 to 742 ps from it | `make routed-reports` on P7g, `3e93d1a` with scripts of `9689707` | **missed** (stages too short) |
| outline 1.6:1, start utilization 53% | core 326.592 x 204.120 um, 53.0% | P6 floorplan, `3e93d1a` | met |
| pins: link west, AXI4 east, tile-done and APB south, `clk` at the southwest corner | as specified, every macro signal pin on an M4 track | `make checks` on P6's global placement, `3e93d1a` | met |
| SLVT at most 28% of cells | 1,972 of 203,419 cells (0.97%) on the final database | `make check-slvt` on P7g, `3e93d1a` with scripts of `9689707` | met |
| power on M8 and M9, signals M1 to M7 | grid from the M1 and M2 rails to the M8 and M9 mesh, pins on M9; signals routed globally on M2 to M7 without overflow (1,774,241 um) | P7, `3e93d1a` with scripts of `9689707` | grid and global routing only |
| clock insertion 350 ps, skew 80 ps | `clk` 591.0 ps (at an SRAM clock pin) and 111.0 ps, `pclk` 276.8 ps and 25.6 ps, after the tree and its repairs (P7: 576.3 ps and 87.5 ps; P6b: 844.2 ps and 213.6 ps) | `make check-clock` on P9, `a244e38` | **missed** (`pclk` met) |
| register cloning (requirement 6) | no `prm_*` register starts one of the 100 worst paths (974 registers, largest fanout 3, worst slack +624.9 ps), so none was cloned | P6b, `3e93d1a` | met |
| hold at every corner | routed P7g: -9.3 ps at SS (10 endpoints), -9.0 ps at TT (27), -10.8 ps at FF (73), on scan inputs (P6f: -72.9, -54.0 and -45.2 ps) | sign-off on P7g at `5a4f507` | **missed** |
| slew, capacitance, fanout | 596 pins over the slew limit at SS, led by clock-gate test enables (`cg_copy_483/SE` 4.812 ns against 0.32) on `scan_en` leaves that the gate copies shared; fanout and capacitance pass; the repair of `3a32249` and `b8cb2cc` leaves no SE pin over the limit on P8's globally routed database (placement parasitics) | sign-off on P7g at `5a4f507`; P8 at `a344e64` | **missed** |
| routing | all nets routed, 72,755 violations left after one pass of the detailed router, no antenna violation | P7g, `3e93d1a` with scripts of `9689707` and the routing of `1dda24e` | **missed** (cleaning stage not run) |
| scan, four-state run, cloning, outline | scan shift through 16 chains (36,966 flops) of the final netlist, `make xcheck`, `make check-cloning` and `make check-outline` (final utilization 60.43%) pass | P7g, `3e93d1a` with scripts of `9689707`; scan shift with the script of `f84177d` | met |
| IR drop 2% a rail, port budgets after the tree | the whole sign-off run on P7g had not reported these checks when this was written (power passes) | sign-off on P7g at `5a4f507` | open |
| sign-off | whole run on P7g in both modes; when this was written lock, design, structure (with the listed constant outputs and unread inputs), bench, coverage, equiv, mutants, placement, parasitics, corners and grid had passed, and gatesim and power failed only on their pending rows, which are now removed; size, crossings (one item), rtl, electrical, slack, drc (16 rules in 143 sampled windows) and lvs (2,687 shorts) had failed with pending rows; ir, macros, routing, clocks, sdc, constrained and exceptions had not reported | `signoff run signoff/cdlr.toml --record` on P7g, at `5a4f507` | **not signed off** |

## Open items

Every miss of a sign-off check stands in `signoff/pending`, and the misses
of the project's own checks stand there under keys without a colon.

* **Size.** At LANES = 1 the block has more than three times the
  specified 50,000 cells (`cdlr:size`): 1.6022e+05 by sign-off's count in
  run P6, against sign-off's ceiling of 150,000. Three cuts landed together for P6. Synthesis infers a
  clock gate for every set of at least four flops with a shared enable,
  because no ASAP7 flop has an enable pin and each such flop otherwise
  carries a hold multiplexer (199,313 to 165,088 cells on `bc255fb`'s RTL,
  run S3). The line buffer holds the output window and shifts it instead of
  selecting from eleven offsets (-7,282 by sign-off's count, run A1), and
  the box front's second unit shares one pipeline for both passes (-3,594,
  run A2). LANES = 1 is already the smallest build. Of the 14,202
  inverters left, 4,364 sit between one flop's QN and the next flop's D,
  because SDFHx1 has only QN; storing every other stage of a delay line
  inverted would remove most of them (`runs/P6_backend.rst`). Shared Wiener
  horizontal passes and fewer, fuller lane stages would cut further. None
  of these is tried.
* **Detailed routing not finished.** The router keeps each batch of workers
  in memory until the batch ends. On gcells twice the global router's its
  first pass peaked at 41.1 GB in run F2, where run F1 had grown past the
  machine's 47 GB (`runs/D1_route_memory.rst`). F2 was lost with its
  machine during its third pass (`runs/F2_backend.rst`). Detailed routing
  is split into a first stage that saves its database after one pass and a
  cleaning stage (`make route-clean`) that goes on from it. P6f's first
  stage was given a bound of 1, which the router reads as its last pass
  counted from 0, so it ran a second pass after the first (92 minutes,
  72,463 violations, 36.0 GB at peak); the bound is now 0, and antenna
  repair has moved to the cleaning stage. With that bound P7g's first stage
  ran one pass (2 h 39 min, 72,755 violations, 34.2 GB at peak). The
  cleaning stage has never run, so DRC and LVS stand on one or two passes.
* **Clock tree.** The clock-tree stage now moves every gate behind
  another gate onto the free clock with both enables ANDed, splits each
  gate by location into copies of at most 48 registers (ICGx4 from 24),
  and clusters the gates' clock pins by eight within 40 um (probe C2,
  `runs/C2_clock_gates.rst`). On P6's placed database (run P7) `clk` then
  has 576.3 ps of insertion and 87.5 ps of skew after the tree and its
  repairs (P6b: 844.2 and 213.6), against 350 and 80. The port-to-root
  wire (about 157 ps) and the builder's delay buffers (up to 190 ps on a
  branch) are the largest parts left; a built trunk from the port is not
  tried. Sign-off's equivalence check passes on P7g's final netlist with
  these edits.
* **Stage balance** (requirement 5). From routed SS timing of P6f, the
  lane's stages s00 and s13 lie within 150 ps of the block's worst path
  (-52.8 ps) and the other stages 255 to 501 ps from it, so they are too
  short rather than too long. Fewer, fuller lane stages would close the gap
  and cut flops, which we have not tried.
* **RTL against the final netlist.** Sign-off's rtl check pairs registers
  by name. On P6f and P7g 1,755 of 38,345 registers and 20 SRAM inputs fail
  it, because synthesis widened the direction search's arrays, merged equal
  flops and recoded four state machines. Synthesis now keeps every
  register's name and encoding (`c205c0d`). A probe of the check on the
  unplaced netlist of that script found 1,159 failing registers, none of
  them differing, all through registers without a partner: flops that
  Yosys takes as constant from an undefined power-up value
  (`u_sb.grid_mask[s][0]`, bits of `u_out.desc_fifo`) and sign-copy bits
  that `wreduce` removes. P8 is the first run with this synthesis.
* **Mutants.** Three of 50 survive sign-off's draw, which counts only the
  top-level bench, and each now has an answer in `make unit`. The control
  bench reads `LATENCY` with every monitor bit inverted, which kills the
  mutant of bit 18 of `u_cdc.word_latency` (a correct block gives 24 in
  every field, so no top-level run can). `make unit-proof-drain` shows by
  register correspondence that the drain term of `beat_ready` stuck at 1
  changes no register or port of the reset control, output unit and AXI
  master, and `make unit-proof-param` shows by k-induction that the
  inverted reset value of `prm_word_valid` leaves every parameter of a
  running slot as in the RTL. Each proof also runs a variant that must fail
  and does. Their cuts are listed in `doc/verification.rst`.
* **Gate-level simulation from random starts** passes on P7g's netlists
  (22 of 23 items; the 23rd asked for the pending row to go). On P6 the
  bench's AXI slave had taken the master's random power-up handshakes in
  the first cycles, before the reset had passed the synchronizers, and the
  RTL's assertions had fired before reset. The slave now waits for the
  power-up reset and the assertions for their unit's first reset. No RTL
  state was found unreset.
* **Back-end scripts not yet run to the end.** The cleaning stage of
  detailed routing (`make route-clean`, with antenna repair) and `make
  signoff` have never run. `make final`, `make views` and `make
  routed-reports` ran on P6f and P7g, with the first routed database.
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
* **RTL frozen with misses.** RTL freeze stands at `4c9ce86` with the
  size and stage balance open. The clock-tree
  findings were met in the flow without an RTL change.
* **Function not built.** Horizontal-edge segments and tile-grid crossings
  are specified (plan, Horizontal edges and crossings) but not built, and
  the design review's R5, R6 and R12 stay planned.
* **Throughput at the plan's two lanes** would be 0.852 (run S1), because
  direction search and link fill do not keep up between segments.
* **Test time.** The bench runs took 41 s together at `95e8b19` on a
  loaded machine (`signoff run --only bench`; 67 s in P7g's sign-off run)
  against the 40 s aimed at, and CI took 53 minutes (3,181 s) at the last
  landing, against the aim of 20. Synthesis that keeps every register's
  name takes 18 minutes in place of 7.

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
tree, global routing and the first pass of detailed routing, `make
route-clean` the cleaning stage of detailed routing, and `make final` the
final stage, the GDS and the routed picture (`FINISH_FROM=first` takes the
first routed database instead of the cleaned one). `make views` writes the
Liberty views, and `make signoff` runs the whole sign-off on the result
followed by the project's own scripts. Each flow stage writes its own
database and runs again only when the content of its inputs changes.

`runs/signoff.csv` holds the figures that `signoff run --record` wrote.
So far that is one run of the checks that need no layout (lock, design,
bench, coverage, mutants and size) on the frozen RTL, from the build of
run P6.

The project's own checks beyond sign-off are `make check-outline`,
`make check-slvt`, `make check-scan` (scan shift simulation),
`make check-cloning`, `make check-clock`, `make routed-reports` (routed
timing and stage balance) and `make xcheck` (four-state run in Icarus).

Tools the project needs, all used where they are installed:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with `read_slang`, ABC | synthesis |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, timing |
| Verilator 5 | the bench, unit tests, datapath harness, scan shift simulation |
| Icarus Verilog 13 | the four-state run |
| KLayout with its Python module | layout picture and GDS stream |
| Python 3 with NumPy and pytest | the reference model and its tests |
| the ASAP7 platform of OpenROAD-flow-scripts | cells and fakeram views |

The design is flat, so sign-off has one level and the project has no
flat-timing script.
