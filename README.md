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

![Placed layout of run P2 (commit bae4a29)](runs/P2_place.png)

The design is **not signed off**. The flow has been run through placement.
The routing stages are written but have not run on the placed design, so no
routed database, GDS or hand-off view exists.

## Targets and measured results

Each figure names the run that made it and its commit. The RTL of
`3608ec0` differs from that of the placed run P2 (`bae4a29`) only in how
the direction search's carry-save trees are written. Runs are recorded
in `runs/runs.rst`. Figures of paths through a fakeram rest on its
typical-only Liberty and are estimates.

| target (specification) | measured | run, commit | status |
|---|---|---|---|
| AV1 CDEF and loop restoration, bit-exact, 8-bit and 10-bit 4:2:0, four streams | 11 bench runs pass; datapath harness 12,992 lines bit-exact; 85 model tests pass | `make test`, `make unit`, `3608ec0` | met on RTL |
| lanes 1 to 4, set from the trial synthesis | LANES = 1 (220,146 cells; 257,788 at LANES = 2) | S1, `f9b91a4` | set |
| one output sample a lane a clock (lane efficiency at least 0.95) | 0.980 (48,384 samples in 49,390 cycles) | bench `workload`, `3608ec0` | met |
| latency at most 28 cycles, equal for the three unit types | 16, 16, 16 | bench `latency`, `3608ec0` | met |
| about 50,000 cells (sign-off ceiling 150,000, buffers and ties aside) | 200,386 synthesized, 193,750 by sign-off's count without buffers and ties | P2 synthesis, `bae4a29` | **missed**, `cdlr:size` |
| coverage 90% of lines and branches | 100% lines, 99.68% branches | `make test`, `3608ec0` | met |
| mutants 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `make test`, `3608ec0` | met |
| 1.0 GHz at SS with 5% OCV, placed WNS no worse than -50 ps | WNS -939 ps, TNS -1,345,722 ps after electrical repair; setup repair not run | P2, `bae4a29` | **missed** |
| stage balance within 150 ps of the block's worst SS path | lane stages s00 to s14 lie 324 to 1,408 ps from the block's worst path, which is outside the lane | P2, `bae4a29` | **missed** |
| outline 1.6:1, start utilization 53% | core 337.392 x 210.870 um, 53.0% | P2 floorplan, `bae4a29` | met |
| pins: link west, AXI4 east, tile-done and APB south, `clk` at the southwest corner | as specified | `make checks` on P2, `bae4a29` | met |
| SLVT at most 28% of cells | 1,442 of 220,070 cells (0.66%), before setup repair | P2, `bae4a29` | met so far |
| power on M8 and M9, signals M1 to M7 | grid from the M1 and M2 rails to the M8 and M9 mesh, pins on M9; signals not routed | P2, `bae4a29` | grid only |
| clock insertion 350 ps, skew 80 ps | 638.9 ps and 131.2 ps on a trial placement without timing repair | T1, scripts of `aa25147` | **missed**, not on the placed run |
| register cloning (requirement 6) | no `prm_*` register needed a clone on the trial placement (fanout 2 to 4 at one lane) | T1, scripts of `aa25147` | not run on the placed run |
| hold at FF, IR drop 2% a rail, DRC, LVS, port budgets after the tree | not run | | open |
| sign-off | `signoff run --early` passes on the globally placed database; no whole run | P2, `bae4a29` | **not signed off** |

## Open items

Every miss of a sign-off check stands in `signoff/pending`, and the misses
of the project's own checks stand there under keys without a colon.

* **Size.** At LANES = 1 the block has four times the planned cells
  (`cdlr:size`). LANES = 1 is already the smallest build. The area
  refactors that would close most of the gap are not made: shared Wiener
  horizontal passes, box columns shared between box units, and shift taps in
  the restoration line buffers instead of wide read multiplexers.
* **Placed timing.** P2 is 939 ps short at SS after electrical repair
  (run P2). Its worst paths are wide load enables that electrical repair
  fixes with long buffer chains, because the SDC set no fanout limit. With
  a limit of 24, now in the SDC, electrical repair on the same global
  placement reached -750 ps (probe P2f), and the worst paths moved into the
  lane's CDEF strength select, CDEF magnitude and self-guided combination
  stages. Setup repair has not run on either.
* **Stage balance** (requirement 5) is reported but not met, because the
  block's worst path lies outside the lane.
* **Back end.** Scan stitching, cloning, the clock tree, routing, the final
  views and the GDS stream are written (`flow/backend.mk`) and were tried on
  a trial placement only. There the clock tree missed 350 ps and 80 ps
  (638.9 ps and 131.2 ps), and routing did not run to the end. No routed
  database, GDS, LEF, Liberty, SPEF or final netlist exists, so most sign-off
  checks have not run.
* **Function not built.** Horizontal-edge segments and tile-grid crossings
  are specified (plan, Horizontal edges and crossings) but not built, and
  the design review's R5, R6 and R12 stay planned.
* **Throughput at the plan's two lanes** would be 0.852 (run S1), because
  direction search and link fill do not keep up between segments.
* **CI time.** `make ci` takes about 65 minutes at this size against the
  aim of 20.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
the machine lacks. It runs:

* `make test`: `signoff run signoff/cdlr.toml --only lock,design,bench,coverage,mutants`,
* `make unit`: the model's tests, the arithmetic unit tests, the datapath
  harness and the control-unit benches (`tests/*/*.mk`),
* `make checks`: synthesis, floorplan, scan swap, power grid and global
  placement, then `scripts/check_flow_log.py` (no unconstrained endpoint,
  no SDC name that matches nothing, every supply pin on a net, both grids in
  one piece) and `scripts/check_targets.py` (utilization, outline, keep-outs,
  pin sides, macro orientation, scan flops, routing layers and SLVT share
  against `flow/settings.tcl`),
* `make early`: `signoff run --early` on the globally placed database.

At about 200,000 cells the flow part takes about 45 minutes, far more than
the 20 minutes that CI aims at. `make place` continues through timing repair
and detailed placement, `make final` through the back-end stages of
`flow/backend.mk` to the GDS, and `make signoff` runs the whole sign-off on
the result. Each flow stage writes its own database and runs again only when
the content of its inputs changes.

The project's own checks beyond sign-off are `make check-outline`,
`make check-slvt`, `make check-scan` (scan shift simulation),
`make check-cloning`, `make check-clock` and `tests/xcheck/run.sh` (four-state
run in Icarus).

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
