Design review
=============

The plan was reviewed before design work started, by reviewers who had no
part in writing it and who received only the requirements and the plan. They
worked concrete cases through it step by step and reported only faults that
they could show with a failing case. Rows R1 to R12 come from that review and
rows S1 to S6 from a second review of the revised plan. The block
specification carries every fix, and later changes to the architecture are
reviewed the same way before they are built.

A covering run marked planned has not been made yet. Testbench runs are those
of :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 35 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 1x2 grid whose left core finishes first and sends the left halves of
       three segments. The first two take both slots half-filled, the third
       stalls the link, and the right halves never arrive, so nothing is
       released.
     - serious
     - The sender contract requires a segment's flits back to back once its
       tiles have finished, and tile-done events never wait on the link. A flit of
       another segment while one is open is dropped with FLIT_ERR.
     - ``late_tdn``, ``errors``
   * - R2
     - Vertical edge with 64-sample restoration units. The two lanes of one
       clock take columns ``X-1`` and ``X``, which lie in different units
       (Wiener and self-guided) and different CDEF filter blocks. A single
       broadcast parameter set gives a wrong sample on every line.
     - serious
     - Each window position carries its side, unit type and CDEF block
       fields. The parameter registers hold both sides' unit sets for each
       plane, and each lane selects at the stage of use. Cloning applies to
       each set.
     - ``basic8``, ``basic10``
   * - R3
     - ``presetn`` alone in mid-frame resets the request toggle, which the
       core takes as a commit of reset values. ``rst_n`` alone during a commit
       loses the acknowledge, so APB reports parameters that the core never
       loaded.
     - serious
     - The APB reset state reaches the core, which ignores the request while
       either side is in reset and stays aligned with it. The core reset
       state reaches APB in the status word. STATUS shows the core in reset,
       and COMMIT then gets PSLVERR.
     - ``rst_apb``, ``rst_core``
   * - R4
     - 1x2 grid. Tile (0,0) of frame N+1 reports done while tile (0,1) of
       frame N is still decoding. Its bit is already set, so the event is lost
       when the map clears and frame N+1 never completes.
     - serious
     - The sender contract allows no event or flit of frame N+1 before STATUS
       shows its commit (S3). Duplicate and out-of-grid events are dropped with TDN_ERR.
     - ``streams``, ``errors``
   * - R5
     - Horizontal segment. Two interior words for each of 70 luma and 2 x 38
       chroma columns make 292 words, more than the 256 of ``u_intr``.
     - serious
     - The context columns' interior words (36 at most) go to the segment's
       half of ``u_bnd``, which a horizontal segment does not otherwise use,
       and the output columns' 256 to ``u_intr``. Specified in the block
       specification and the interface, not built.
     - the segment model on pieces of every end type and the word address
       ranges (``make unit-model``); bench vectors of horizontal pieces (rule
       H1) and the address-range assertion on every memory port (rule H9),
       not yet run
   * - R6
     - Crossing segment. Chroma restoration reads chroma CDEF blocks out to 12
       samples from the edge, whose co-located luma blocks lie 17 to 24 luma
       samples out, beyond the luma window. They have no direction, so chroma
       is not bit-exact.
     - serious
     - The crossing segment receives far words with luma ``X-24`` to
       ``X-17`` and ``X+16`` to ``X+23`` on its 16 crossing rows and
       direction-searches those blocks, 24 blocks in all. Specified, not
       built.
     - the segment model at every crossing of the 2x2, 3x5 and 8x8 grids,
       8-bit and 10-bit, with different parameters on the four sides
       (``make model-full``); the direction search's unit bench (blocks 16
       to 23 of crossings against the model) and the datapath case of 14
       crossings with restoration units, outer blocks included; bench runs
       of those cases (rules H1, H8), not yet run
   * - R7
     - A stage budget of 850 ps leaves out the 5% derate (about 45 ps) and
       the skew. Stages filled to it miss SS by 50 to 130 ps, which stage
       balance makes likely.
     - serious
     - About 730 ps of logic a stage, and the self-guided stage count redone
       at that figure.
     - placed run P1 at SS with scan, ICGs, OCV and uncertainty (``runs/``);
       the stage-balance report, planned
   * - R8
     - ``rst_n`` alone with 16 bursts outstanding and one half sent.
       ``axi_wvalid`` falls before ``axi_wlast``, and the 16 responses are
       lost or counted against new bursts.
     - moderate
     - The AXI master finishes the W beats it owes with zero strobes and
       takes every outstanding B response before it resets.
     - ``rst_core`` with the bench's AXI protocol monitor
   * - R9
     - At 0.13 um² a cell, 15,000 scan flops would take 84% of the cell area
       and leave 0.029 um² for each other cell. The 210 x 131 um outline
       would start at 60%.
     - moderate
     - Core area from the flop count, about 31,300 um² (223 x 140 um), until
       the first synthesis replaces it.
     - cell and flop counts of the first synthesis (run S1), utilization in
       the CI floorplan check
   * - R10
     - The fakeram signal pins lie on the west face with clock and control at
       the north end. R0 faces them into the link strip, and MY puts the
       clock pin 84 um further north, about 65 ps of insertion.
     - moderate
     - R180 only, so pins face east with clock and control at the south end
       beside the sequencer. The floorplan check accepts no other
       orientation.
     - CI floorplan check; the clock report, planned
   * - R11
     - SRAM clock pins (25 fF each) hung on the tree after CTS shift that leaf
       by about 33 ps and are not balanced.
     - moderate
     - SRAM clock pins are balanced sinks of the tree and are counted by the
       skew script.
     - clock report at SS with SRAM pins, planned
   * - R12
     - Crossing rows need CDEF at every position of a line 32 or more samples
       wide, so their lead-in and left context find no spare clock and the
       claim of no bubble fails there.
     - moderate
     - The CDEF front's rows are 32 luma samples on crossing rows (36 were
       planned, 32 cover every CDEF window that restoration reads), and a
       crossing segment may stall 180 clocks at ``LANES`` = 1 (151 derived,
       H-R5). The sustained workload ``workload_grid`` includes 28 crossings,
       7 in each of its four frames, and is estimated at a lane efficiency
       of 0.950 at that bound (H-R6).
       Specified, not built.
     - ``workload`` without crossings; the CDEF front's unit bench and the
       datapath case with crossing rows; the stall bound (rule H3) and
       ``workload_grid`` (rule H5), not yet run
   * - S1
     - Two consecutive segments of different streams meet in the pipeline at
       the segment change, and one CDEF strength table cannot serve both.
     - serious
     - One parameter context for each slot, and each window position carries
       its slot.
     - ``streams``
   * - S2
     - Self-guided filtering needs 26 box positions per luma line (the 24
       around the outputs and the two beside the edge once more). At two
       lanes that is 13 clocks against the line's 11.
     - serious
     - ``LANES+1`` box units per pass, with both sides' A and B beside the
       edge.
     - ``workload``, ``basic8``, ``basic10``
   * - S3
     - Tile-done events of frame N+1 arrive before its parameters are
       committed, so they are counted against frame N or lost.
     - serious
     - The sender sends a frame's events and flits only after STATUS shows its
       commit. A commit is refused while the stream's previous frame is
       incomplete, and an early event is dropped with TDN_ERR.
     - ``streams``, ``errors``
   * - S4
     - At power-up the AXI master's counters are unknown, so a drain before
       the reset can wait for responses that never come.
     - serious
     - Both resets low is a full reset that clears the AXI master without
       draining. It is required at power-up and whenever the AXI fabric is
       reset.
     - power-up of each bench run and the four-state reset simulation
   * - S5
     - A core reset shorter than the pclk side's synchronizer does not show in
       the pclk domain, and the commit handshake stays misaligned.
     - serious
     - The core reset is held 64 clk cycles after ``rst_n`` rises, more than
       three pclk periods.
     - the control-unit bench ``tb_ctrl`` with 60 short ``rst_n`` pulses, and
       ``rst_core``
   * - S6
     - A frame counted complete when its last burst is issued raises DONE
       before the write responses, so software can read the frame buffer
       before the data has landed.
     - serious
     - A frame is complete when every tile is done, every segment written and
       every burst's B response received. A 1x1 grid completes on its
       tile-done event.
     - ``axi_bp`` (no burst of the frame awaits its response at ``DONE``,
       with the last response held 2,000 cycles), ``errors`` (1x1 grid)

Horizontal edges and crossings
------------------------------

The specification of horizontal-edge segments and tile-grid crossings was
reviewed in the same way, against the requirements and the specification
only. Rows H-R1 to H-R8 are its findings, and the block specification,
the interface and the unit notes carry every fix. No horizontal or crossing
segment reaches the block's ports yet, so no rule of the interface has run
on them. Unit-level tests that cover part of a row are named in it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 35 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H-R1
     - ``cdlr_out`` frees a 4-column group only after its last column has
       delivered every row, ``D`` clocks after that line's push. With four
       held lines the next group's first line waits about 24 clocks, 775
       clocks on a full piece, and rule H3 fails on every piece.
     - serious
     - Six held lines, derived from ``(N-3)*L >= D + L + 3``, which serve up
       to ``D`` = 25 at ``LANES`` = 1 (440 flops).
     - rules H3 and H5, not yet run; at unit level ``tb_out_axi`` pushes
       lines as the sequencer does at ``D`` = 25 and the lanes never wait
   * - H-R2
     - 512x256 frame in ``flit.hex`` order. A vertical job after a piece's V
       job loads its top pair over the ``D`` samples that the V job still
       reads, and a piece after a crossing writes ``D`` samples over the
       crossing's bottom pair. Both occur in every frame with two tile rows
       and two tile columns.
     - serious
     - ``D0`` to ``D3`` move to four side columns of each line-buffer row,
       written with the row's interior samples and shifted with it (440
       flops). The boundary registers serve vertical jobs only.
     - the CDEF front's unit bench (side samples of every piece line); rule
       H1 on the 2x2, 3x5 and 8x8 grids, not yet run
   * - H-R3
     - Piece 0 of a 512x256 frame, output at row 120, column 0. Window
       column ``-3`` is clamped to column 0 and must take ``D0`` of line 0,
       but the tap read a fixed register column that held another job's
       sample. The box tap read the same way.
     - serious
     - Each window and box row takes its ``D`` samples from its own source
       row, clamped lines included. The horizontal tap rule is written out:
       every line from the line buffer, frame-edge ends clamped.
     - the stripe substitution's unit bench; the piece case of ``make
       unit-front`` (Wiener and self-guided units, F ends at both sides and
       F F); rules H1 and H8 at the ports, not yet run
   * - H-R4
     - The lane's notes gave the pass-0 row parity of a horizontal line as
       the output position's parity. Output 0 is row ``Y-11``, an odd row,
       so every pass-0 weight would fall on the wrong rows.
     - moderate
     - Parity ``~o[0]``, which the A/B read rule and the block specification
       already used.
     - the piece case of ``make unit-front``, which fails with the parity
       ``o[0]``; rule H8 at the ports, not yet run
   * - H-R5
     - A crossing job's first row can start only at output line ``last-6``
       and after the last row of the job before has issued, so the luma job
       loses 122 clocks and the V job 29, 151 in all against the bound of
       150.
     - moderate
     - Stall re-derived at 151 clocks, bound raised to 180, rule H3 to 244
       clocks for a crossing segment. With the twelfth line-buffer row of
       H-R6 the count gives 123.
     - rule H3 in ``workload_grid``: worst crossing 157 clocks at
       ``422a64d``
   * - H-R6
     - The job changes of a piece cost about 105 clocks, not 50, and the
       estimate left out the partial stripes and the start of a run. The
       efficiency of ``workload_grid`` falls from 0.964 to about 0.953.
     - moderate
     - Losses recounted for each kind of job change, the estimate restated
       (0.953, 0.950 at the crossing bound), rule H3 at 192 clocks for a
       piece, and a twelfth line-buffer row named as the recovery. The count
       left out the line buffer's depth, and a piece after a crossing took
       210 clocks against 192 at 11 rows, so the twelfth row was built and the
       count redone with the depth (121 clocks between two pieces).
     - rules H3 and H5 in ``workload_grid``: worst piece 155 clocks, lane
       efficiency 0.9616 at ``422a64d``
   * - H-R7
     - A transposer row write that loses ``u_prm`` to the slot-start read
       had nowhere to wait, and up to eight row words of a group could be
       lost.
     - minor
     - The row words are written from the held lines through a write
       pointer that may lag, and the group is freed after its last word (at
       most 7 output clocks once a segment).
     - rule H1 with a slot start during a group's last column, not yet run;
       at unit level ``tb_out_axi`` takes ``u_prm`` for 8 clocks at random
       and checks every burst against the model
   * - H-R8
     - A 16384-wide frame with two tile rows has pieces 128 to 255, which
       the 7-bit ``stripe`` field cannot address. The target counts them and
       the frame never completes.
     - minor
     - Frames of at most 8192 by 8184 luma samples; COMMIT gets PSLVERR
       above.
     - rule H7, not yet run; at unit level ``tb_ctrl`` (refusals, and the
       1,792-segment target of the largest frame)

Lane re-staging
---------------

The stage plan of the lane (Lane arithmetic, Stage plan) was reviewed the
same way, against the requirements and the specification only. Rows L1 to
L11 are its findings, and the plan carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 35 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The combination's output register holds seven carry-save rows, a
       28-bit adder, Clip1 and the unit-type select, est. 1,030 ps of logic
       and up to -250 ps of slack.
     - serious
     - A fifth combination stage: s14 reduces the projection and adds the
       low half, ``s15_out`` the high half, Clip1 and the select. ``D`` = 16.
     - ``tb_cdlr_sgr_combine`` (2,000 vectors, 36 on rounding boundaries); ``unit-datapath``, ``D`` = 16; rows ``u_combine/s14`` and ``lane/s15`` of run A3
   * - L2
     - Wiener s04 holds five carry-save layers, a 28-bit adder and Clip1,
       est. 855 ps of logic and -72 ps of slack.
     - serious
     - ``WIENER_LAT`` = 5, with the adder split between s04 and s05. s05 is
       short, which is recorded.
     - ``tb_cdlr_wiener`` (2,000 vectors, 24 on rounding boundaries); rows ``u_wiener/s04`` and ``s05`` of run A3
   * - L3
     - CDEF centre inside the carry-save rows: ``x`` = 4 with a tap at +4
       and ``x`` = 5 with a tap at -4 both give rows of 79, but results 5
       and 4. A clip compared on the row total clips 101 to 103.
     - serious
     - The rows exclude the centre. s04 takes the sign and both clip tests
       from the row pair and adds ``16 * x`` in a last 3:2 layer.
     - ``tb_cdlr_cdef_filter``, cases A and B and 16 clip-bound windows (2,018 vectors)
   * - L4
     - CDEF s03 and three box stages estimated below the window.
     - moderate
     - Rebalanced: ``Min`` and four carry-save layers in CDEF s03, the
       whole ``z`` adder in box s05, the weighted-row selects in box s06.
       The stages left short are listed in the run record.
     - stage-balance report of run A3
   * - L5
     - The data-delay window assumes one setup and clock offset. With its
       own (107.7 ps) Wiener s01 at 870 ps has -7.7 ps of slack.
     - moderate
     - Targets are slacks, converted with each endpoint group's own offset.
     - stage-balance report of run A3, slacks per unit and stage
   * - L6
     - The stage-balance report groups by stage number only, so a short
       CDEF s03 hides behind a full Wiener s03.
     - moderate
     - Grouped by unit instance and stage, with the lane's own registers and
       the box front as rows of their own.
     - ``flow/stage_balance.py`` on run A3 and on P10c's routed endpoints
   * - L7
     - The strength chain moved to the CDEF front has no stage budget, and
       16 chains for a job's blocks cost 3,200 to 4,800 cells.
     - moderate
     - The chain stays in the lane, one a lane, over s01 and s02 beside the
       tap path. The front is unchanged.
     - ``tb_cdlr_cdef_filter``; cell counts of run A3
   * - L8
     - The carry-save Wiener multiplicand costs about 1,100 cells, not the
       1,000 given for it and the combination together.
     - minor
     - Recounted in the flop and cell table.
     - cell and flop counts of run A3
   * - L9
     - ``COMBINE_LAT`` counted the output register, so the delay lines
       would give 16 and 15, and the combination's unit test would check
       no projection rounding.
     - minor
     - ``COMBINE_LAT`` counts the module's own registers. The module exports
       the last stage's result, and its unit testbench samples it.
     - ``tb_cdlr_sgr_combine`` samples the exported result; ``unit-datapath`` checks 16 in every latency field
   * - L10
     - The top-level checks expect ``D`` = 24, and the mutant note rests on
       the bit pattern of 24.
     - minor
     - The testbench takes ``D`` = 16 from the specification; the note is
       redone; every top-level case runs at the new ``D``.
     - top-level testbench, all 15 runs, latency 16 for each unit type
   * - L11
     - The shared box unit's pass select and its flag copies were not
       re-staged.
     - minor
     - The select and the copies are stated for each new stage.
     - ``tb_cdlr_sgr_box``, instance with ``SHARED_LAST``
