.PHONY: bench-grid bench-extra

# Top-level runs of horizontal edges and crossings. They stay out of the
# bench that sign-off and CI run until the RTL builds those segments, and
# the large cases are written by the model first.
GRID_RUNS := +test=grid2x2_8 +test=grid2x2_10 +test=grid3x5_8 +test=grid3x5_10 +test=grid8x8_8 +test=grid8x8_10 \
	+test=grid_reverse +test=grid_shuffle +test=grid_late +test=crossing_orders +test=workload_grid \
	+test=errors_grid +test=latency_grid

bench-grid: model-cases
	BENCH_OUT=build/bench_grid BENCH_JOBS=2 tests/bench/run_bench.sh $(GRID_RUNS)

# Top-level runs at the limits that sign-off's bench leaves out, each written
# to fail on a defect found after the grid runs: a frame 8192 wide
# (wide8192), a W beat that waits inside the block when the core reset
# begins (rst_wskid), and the stall bound H3 of a crossing behind a V V
# piece (stall_crossing) and of 10-bit pieces behind full vertical segments
# (stall_piece10), the latter also with each segment's parameter words sent
# after its first 80 other words (stall_piece10_mid) and with its words in a
# drawn order (stall_words10), and a core reset while the output transposes
# a horizontal band's tile (rst_transpose), which sign-off's bench, at its
# limit of 12 runs, cannot take. CI runs them beside sign-off's bench.
EXTRA_RUNS := +test=wide8192 +test=rst_wskid +test=stall_crossing +test=stall_piece10 +test=stall_piece10_mid \
	+test=stall_words10 +test=rst_transpose

bench-extra: model-cases
	BENCH_OUT=build/bench_extra BENCH_JOBS=4 tests/bench/run_bench.sh $(EXTRA_RUNS)
