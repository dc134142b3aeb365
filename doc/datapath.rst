Datapath
========

The datapath turns a released segment slot into restored output lines. It is
made of the direction search (``cdlr_dir_search``), the sequencer
(``cdlr_seq``) with its parameter registers (``cdlr_param_regs``), and
``LANES`` pixel lanes (``cdlr_lane``, instances ``u_seq/g_lane[*].u_lane``).
The sequencer runs three fronts, each on its own clock-by-clock schedule:

* The CDEF front reads the deblocked band and the interior words, issues
  CDEF windows to the lanes' CDEF parts, and writes the CDEF rows into the
  restoration line buffer.
* The box front reads five rows of that buffer at a time and computes the
  self-guided A and B of one box line for both passes into the A/B line
  arrays.
* The output front reads seven rows of the buffer for the lanes' restoration
  windows and hands each lane its A/B neighbourhood ``AB_LAT`` clocks later.

A job is one plane of a running slot. Every front walks the jobs in slot
start order (Y, U, V of a segment, then the next segment) and keeps its own
position, so the CDEF and box fronts run ahead into the next plane and the
next segment while the output front drains the current one.

The geometry of each slot's planes is registered while the slot loads. Each
front registers its slot and the geometry of its job, and its job is valid
from the second clock after the job changes, so that no front works on the
geometry of the job before. The output front registers its readiness as well
and starts the first line of a job no earlier than the fifth clock after the
last clock of the job before.

The datapath supports ``LANES`` = 1 and 2, with ``BOX_UNITS`` = ``LANES`` + 1
box units. At two lanes every box unit has a pipeline for each pass. At one
lane the second unit has a single pipeline that computes the two passes of its
entry one after the other. Lines of 22 and 14 samples do not divide by 3 or 4
lanes, so an assertion in ``cdlr_seq`` fails at those values. At either value
a lane produces one output sample a clock and ``D`` is the same.

Slots and jobs
--------------

A slot starts when ``slot_full``, ``dir_done`` and ``slot_released`` are all
high and the sequencer holds nothing of that slot. If both slots qualify,
``older_slot`` goes first. At the start the sequencer copies the slot's
descriptor into its own register, because ``slot_desc`` changes as soon as
the link refills a freed slot, and loads the parameter context (below). The
slot then runs.

``slot_free`` is a one-cycle pulse once the CDEF front and the boundary-row
loader have finished all three planes of the slot. These two are the only
readers of a running slot's memories. The slot returns to idle, and may start
again, only after the output front has issued the last line of its V plane,
because the lanes read the slot's parameter context until then.

Direction search
----------------

For a full slot that has not been searched, ``cdlr_dir_search`` reads the
luma 8x8 blocks of band rows 2 to ``Hs+1`` and band columns 2 to 17 from the
slot's luma memory, block ``b = 2*br + bc`` in order, and runs one of its two
``cdlr_dir_core`` instances on each: even blocks on ``u_dir_core``, odd blocks
on ``u_dir_core_b``, each with its own block registers. A block with ``bc`` =
0 takes 8 reads (word ``h`` = 0), one with ``bc`` = 1 takes 16. It stores
``{var_log, var_nonzero, dir}`` for each block in ``dir_result[slot][b]`` and
raises ``dir_done[slot]`` after the last block of both cores. ``slot_free``
clears it. The older full slot is searched first.

A core registers block row ``r`` in the ``r``-th clock from ``start`` (row
0 in the clock of ``start``), so the reads of a block overlap the runs of
both cores, and only its launch waits for its core to be free. A slot's
blocks then take about ``DIR_II`` / 2 clocks each: in a probe of the bench
run ``stall_crossing`` a crossing's 24 blocks took 748 clocks from the start
of the search to ``dir_done`` and 16 blocks 388, against the 1,392 and 928
of one core. That lets a crossing held behind a V V piece, whose slot is
full only about 1,200 clocks before the piece ends, start before the piece
ends (interface, rule H3). The bit depth is registered from the slot's context, which cannot
change while the stream is active.

Parameter registers
-------------------

``cdlr_param_regs`` holds one context for each slot, loaded at the slot
start. The stream's strength table, damping and bit depth come from ``ctx``.
The two CDEF words and the six restoration-unit words are read from ``u_prm``
at ``128*slot + w``, ``w`` = 0 to 7, one a clock. The slot runs 10 clocks
after the start. Word 7 reaches ``prm_cdef_blocks`` in the first clock of the
run, one clock before any front can take a job of the slot, so the eighth
read does not delay the run. A vertical segment that is not a crossing sends
no word 7, and its blocks 16 to 23 are never selected.

.. list-table::
   :header-rows: 1

   * - register
     - bits a slot
     - contents
   * - ``prm_cdef_str``
     - 8 x 12
     - strength table entries as coded
   * - ``prm_damping``, ``prm_bd10``
     - 2, 1
     - ``cdef_damping_minus_3``, 10-bit content
   * - ``prm_cdef_blocks``
     - 96
     - CDEF words 0 and 7 (apply and index of each luma 8x8 block, blocks 16 to 23 in bits 95:64)
   * - ``prm_unit_type``
     - 3 x 2 x 2
     - unit type of each plane and side
   * - ``prm_sgr_set``
     - 3 x 2 x 4
     - self-guided set of each plane and side
   * - ``prm_wiener_h``, ``prm_wiener_v``
     - 3 x 2 x 24 each
     - Wiener taps; ``prm_wiener_h`` bits 15:8 and 23:16 carry ``LrSgrXqd[0]`` and ``LrSgrXqd[1]``

Every ``prm_*`` register is a plain flop, written only at its slot's start.

CDEF front
----------

The front keeps five deblocked band rows and one staging row that the next
band row is fetched into (two reads for luma, one for chroma). A row holds 32
samples: the band words fill columns 6 to 25 (chroma 6 to 17), and the
columns outside them serve the crossing rows of a crossing segment (section
Horizontal edges and crossings). At the start of a job it fetches and pushes
band rows 0 to 4. Then, for each CDEF row ``i`` of the job, it issues
``LANES`` windows a clock, ``16/LANES`` clocks for luma and ``8/LANES`` for
chroma, and pushes the next band row when the line ends. Lane ``l`` in clock
``p`` filters window column ``LANES*p+l+8``, which is band sample
``LANES*p+l+2``.

* A window row is unavailable when its frame row lies outside the plane. All
  columns are available, because tile columns are at least 64 wide.
* Each position takes the fields of its own 8x8 block (4x4 in chroma): apply
  and index from the CDEF word, the strength entry, and direction and
  variance from ``dir_result``. The front keeps its own copy of the job's
  strength entries, CDEF word and block directions, because the slot's
  registers lie far across the block, and one clock later the fields of all
  24 blocks. The fields of each lane's window are registered from the step
  and line of the next issue, so every CDEF input of a lane comes from a
  register. An assertion checks that the copies equal the job's registers
  while the job is valid.
* The five band rows shift one clock after the push, each row from its own
  enable register, to avoid one push signal steering 1,600 flops.
* The two interior words of row ``i`` are read in the first two clocks of its
  line and written to columns 0 to 5 and 22 to 27 (chroma 14 to 19) of the
  row in the line buffer.
* A CDEF result is written to the line buffer ``CDEF_LAT+1`` clocks after its
  issue, at column ``LANES*p+l+6``. The row counts as complete when its last
  result is written.

A row may start only if it lands in line buffer row 11 or lower. A line takes
9 clocks for luma and 5 for chroma at ``LANES`` = 2, and 17 and 9 at
``LANES`` = 1, including the start clock.

Restoration line buffer
-----------------------

The line buffer holds 12 rows of 28 samples (chroma uses 20). Every CDEF row
of every job gets a stream index, counted across jobs. Row 3 of the buffer
holds the output front's current line, and the whole buffer shifts up by one
row when an output line ends, so a CDEF row with stream index ``s`` sits in
row ``s - out_stream + 3``.

Rows 0 to 6 hold the output line's window, and the rows below it let the CDEF
front run ahead. The depth is set by the job changes of a piece. When a job's
last output line ends, the rows below it hold the job's ``t`` trailing context
lines and the first lines of the next job, whose first output line needs its
``c`` leading context lines and its lines 0 to 3. The CDEF front can issue the
rest only once the output front has stepped past the trailing lines, so
``c + t + 8 - ROWS`` lines are left at the change. Besides its steps, the
output front then waits for those lines at the pace of the next job's plane,
and for ``CDEF_LAT+1`` and readiness after the last of them.

* Between two jobs of a piece with V ends (``c = t = 3``), 11 rows left three
  lines. In ``workload_grid`` the output front then waited 45 clocks from a
  job's last line to the first line of a chroma job and 95 to that of a luma
  job, and a piece after a crossing, which waited 53, 45 and 45 clocks, took
  210 clocks against the stall bound of 192 (rule H3 of :doc:`interface`).
* 12 rows leave two lines, and the waits fall to 33 and 81 clocks, 39, 33
  and 33 for a piece after a crossing (verification plan, Grid runs with
  multi-row grids allowed).
* After a vertical job (``t`` = 0) no line is left, and the change is set by
  the CDEF front's pace. No line would be left at 14 rows. Each row costs 280
  sample flops, 40 flops of side columns and its selects.

The shift and the write selects reach the buffer one clock before the clock
in which they act (``shift_next`` and the ``_next`` write ports), and the
buffer registers them itself, so every control of a row flop comes from a
register. An interior sample comes straight from ``u_intr`` and keeps a select
of its own in front of the flop. Otherwise the flop's input is an AND-OR of
three one-hot terms: the CDEF result (write), the same column of the row
behind (shift) and its own value (hold). A CDEF write clears the shift and
hold terms.

* The shift would steer all 3,360 row flops. Rows 0 to 10 take it from 154
  copies, one for each column pair (20 loads each). The last row keeps its
  samples on a shift. Two more copies serve the row selects and the box tap.
* A write names its row as the buffer stands in the clock of its selects.
  The buffer can still shift twice before the write lands, in that clock and
  in the write clock, so the registered select of row ``p`` compares the row
  number with ``p`` plus both shifts. At the row flop either kind of write
  then takes priority over the shift.
* The CDEF front gives a result's selects from its tag stage ``TAG_LAT-2``
  (8), one clock before the result, so the result still lands ``CDEF_LAT+1``
  clocks after its issue. The selects of an interior word come in the clock
  of its ``u_intr`` read, and the word is written as it arrives in the next
  clock.
* Each column has one source for each kind of write, so the data need no
  multiplexer. The per-column write selects are registered only where a kind
  of write can reach: CDEF results at columns 6 to 21 (the 16 band samples of
  a line, 8 for chroma), interior samples at columns 0 to 5, 14 to 19 and 22
  to 27. An assertion (``a_cdef_column``) checks the column of every CDEF
  write.

Four boundary registers of 28 samples hold the top pair (``j`` = 0, 1) and
the bottom pair (``j`` = 2, 3) of stripe-boundary rows, five ``u_bnd`` words
a row for luma and four for chroma.

* The top pair of a job is loaded once the output front has reached that job.
  Before that, row ``j`` = 0 is loaded once the output front has passed line 1
  of the job before it, and row ``j`` = 1 once it has passed line 2, since
  line 2 still reads row ``j`` = 1. A short job (the chroma of an 8-row last
  stripe) then waits one row of words less for its top pair.
* The bottom pair of a job is loaded once the output front has reached that
  job.
* The first stripe has no top pair and the last no bottom pair. Those rows
  come from the clamped CDEF row instead.

Both read taps apply the rules of ``get_source_sample``. Window row ``k`` of
output line ``y`` is plane row ``v = y - 3 + k``. A row inside the stripe
comes from the line buffer. Above the stripe, ``v = -1`` takes ``j`` = 1 and
``v <= -2`` takes ``j`` = 0, or the first stripe takes CDEF row 0. Below it,
``v = H`` takes ``j`` = 2 and ``v > H`` takes ``j`` = 3, or the last stripe takes
CDEF row ``H-1``.

Box front
---------

The box front computes box lines ``-1`` to ``H`` of every job (``H+2`` lines),
pass 1 for every line and pass 0 for odd lines. A line has 26 entries for
luma and 18 for chroma in groups of three that share one tap offset. With
three units a pass (``LANES`` = 2) a group takes one clock, so a line takes 9
or 6 clocks. With two units (``LANES`` = 1) a group takes two clocks and a
line 18 or 12, against an output line of 22 or 14 clocks.

.. list-table:: Box entries of a line (``s`` = 13 for luma, 9 for chroma)
   :header-rows: 1

   * - entry ``e``
     - restoration input column
     - side
   * - 0 to ``s-2``
     - ``e+2``
     - left
   * - ``s-1``
     - ``s`` (the column left of the edge)
     - right
   * - ``s``
     - ``s+1`` (the column right of the edge)
     - left
   * - ``s+1``
     - ``s+1``
     - right
   * - ``s+2`` to end
     - ``e``
     - right

At ``LANES`` = 2, box unit ``u`` computes both passes of entry ``3g+u`` in
clock ``g`` of the line. At ``LANES`` = 1 group ``g`` takes clocks ``2g`` and
``2g+1`` at one tap offset:

* unit 0 computes both passes of entry ``3g`` in the first clock and of entry
  ``3g+2`` in the second,
* unit 1 computes pass 1 of entry ``3g+1`` in the first clock and pass 0 of
  the same entry in the second, in which it would otherwise idle. Both clocks
  read the same window, so it takes the same centre and side again.

A unit's window is read from the line buffer through the box tap, with the
rows of ``get_source_sample``, and its set is that of the entry's side.
Results are written ``BOX_LAT+1`` = 11 clocks after the issue. The pass-0
result of unit 1 at one lane is written with the tags of the group's second
clock, whose entry field is one higher than its own entry.

A/B arrays: pass 1 has five line arrays and pass 0 three, each of 26 entries
of ``{B[17:0], A[8:0]}``. Box line ``g`` (counted across jobs) goes to pass-1
array ``g mod 5``, odd line ``o`` to pass-0 array ``o mod 3``. Five lines cover
the three that an output line reads and the next job's lines ``-1`` and ``0``,
which must be ready before that job's first output line.

A box line starts when:

* its rows up to ``min(b+2, H-1)`` are complete,
* its boundary rows are loaded,
* its pass-1 array, and for an odd line its pass-0 array, is no longer read
  by the output front. The output front still reads pass-1 lines from
  ``y-1`` of its next line, and pass-0 lines from the odd line at or above
  it.

The start is decided from these conditions registered in the clock before,
which in the last clock of a line are those of the next line. The conditions
are only registered for a job that was also valid in the clock before, so a
job's first line starts no earlier than the third clock in which the job is
valid.

The box front forms the tap selects and entry fields of a clock in the clock
before, from its step and from registers that hold the source rows of the
line. The line buffer registers the selects, with one copy of the offset for
each source row and pair of window columns. A line buffer shift in the clock of the selects moves the
rows that they name up by one, and the source registers apply it. The window
is still read in the issue clock, so the box results keep their latency.

The offset and source selects of the tap are flat AND-OR selects, each
reduced bit by bit to a tree of three or four cell levels. In the same clock
before, the box front also forms each unit's window pick: for every window
column a one-hot choice of seven terms, the three tap columns at the unit's
centre and the side samples ``D0`` to ``D3`` of the stripe rule. The pick is
a table over the issue step and the three splits (luma, chroma, piece), and
it is registered in three copies, one for each pair of window rows
(``issue_pick``, 20 loads a bit, 10 in the last copy). A window register then sees the tap and
one AND-OR of seven terms, with no decode of the centre, column or side in
the issue clock.

The box units take 7 stages (Lane arithmetic, Stage plan). Results are
written ``BOX_LAT+1`` = 8 clocks after their issue, the tag line holds 8
entries, and ``AB_LAT`` is 10 with a 10-entry A/B request line. A CDEF
result reaches the line buffer ``CDEF_LAT + 1`` = 5 clocks after its issue,
and the CDEF front's tag line holds 5 entries.

Output front
------------

An output line ``y`` of a job starts when rows up to ``min(y+3, H-1)`` are
complete, its boundary rows are loaded, box line ``y+1`` has started, and
``line_ready`` is high. The start is decided from readiness registered in the
clock before, which in the last clock of a line is that of the next line, so
lines follow each other without a gap. The decision loads the issue
registers, which in the next clock read window 0 through the tap and assert
``line_push`` with ``line_desc``. The line buffer shift and ``out_stream``
follow the issue registers, so the tap reads the rows on which the start was
decided. A luma line takes ``22/LANES`` clocks and a chroma line
``14/LANES``. In clock ``t`` lane ``l`` takes output position
``o = LANES*t + l``, which lies on the right of the edge from ``o`` = 11
(chroma 7). Its restoration window is
columns ``o`` to ``o+6`` of the seven window rows, and its unit type, taps,
set and bit depth are those of its side.

The unit sets of both sides are static for a job, so the sequencer registers
them for the output front's job (``out_unit_type``, ``out_sgr_set``,
``out_wiener_h``, ``out_wiener_v``) one clock after the job changes, and each
lane only picks its side at the issue. The first issue of a job comes no
earlier than the fifth clock after the job before, so the registers already
hold the job's sets, and an assertion checks at every issue that they equal
the sets selected directly from the ``prm_*`` registers.

The output tap holds the window of the clock before and moves it on by
``LANES`` columns, so only the entering columns are selected from the rows.
A window row has ``LANES+6`` columns (7 at one lane, 8 at two), and lane
``l`` takes its columns ``l`` to ``l+6``:

* The six left columns are held columns. In the first clock of a line they
  are columns 0 to 5 of the row's source. In every later clock they are the
  six right columns of the window of the clock before, which a register of
  7 x 6 samples (``held_window``) keeps.
* The ``LANES`` right columns enter in the clock. In clock ``t`` they are
  columns ``LANES*t+6`` onwards of the row's source, picked by a one-hot
  clock select of ``22/LANES`` terms that is registered with the issue
  registers (``issue_entry``).
* The first-clock select steers the 60 held bits of its window row, so the
  issue registers keep a copy of it for each row (``issue_first``).

The held columns are correct only while the rows that a line reads stay as
they were in the line's first issue clock. This is a rule of the line buffer
and the fronts that write it, and every change to them must keep it:

* The issue clocks of a line follow each other without a gap. A line starts
  only when all its inputs are ready, and ``line_ready`` is sampled at a
  line start only.
* The buffer shifts only after a line's last issue clock. ``shift_next``
  follows ``out_last_clock``, so the shifted rows are first seen in the clock
  after the last issue clock.
* While a line issues, no CDEF result, interior sample or boundary word is
  written to a line-buffer row or boundary register that its window reads.
  A line starts only after the rows that it reads are complete, so CDEF and
  interior writes in its clocks go to rows below its window, or, in the last
  lines of a job, to rows of the next job that the window replaces by
  boundary or clamped rows. The load points of the boundary pairs (under
  Restoration line buffer) keep boundary writes away from the lines that
  read them.

If the rule is broken, the held columns keep the samples from before the
shift or write while the entering columns come from the rows after it. The
lanes then filter windows that mix two rows, and the output is wrong in
those lines with no stall or error flag in the design. The assertion
``a_out_window`` in ``cdlr_seq_rlb`` compares every issued window with the
same columns read straight from the rows at the position of the clock.

The A/B neighbourhood is read ``AB_LAT`` = ``BOX_LAT+3`` = 13 clocks after the
issue. By then the box result of every entry that the output needs has been
written, because box line ``y+1`` started no later than the output line and
the box front writes entries at least as fast as the output reads them.
At ``LANES`` = 2, lane 0 reads entries ``b``, ``b+1``, ``b+2`` and lane 1
entries ``b+1`` to ``b+3``, with ``b = 2t`` before the edge clock and
``2t+2`` after it. In the edge clock (``t`` = 5 for luma, 3 for chroma) lane
0 reads ``b``, ``b+1``, ``b+3`` and lane 1 ``b+2``, ``b+4``, ``b+5``.

At ``LANES`` = 1 the box front presents only its lane-0 read (entries ``b``
to ``b+2`` from an even base, or ``b``, ``b+1``, ``b+3`` with ``rd_edge``).
The sequencer keeps the read of the clock before (``p0`` to ``p2``, 486
flops) and builds the neighbourhood from the two reads. ``E`` is the edge
position (10 for luma, 6 for chroma) and ``c0`` to ``c2`` the read of the
clock.

.. list-table:: A/B reads at ``LANES`` = 1
   :header-rows: 1

   * - position ``o``
     - entries needed
     - read
     - columns
   * - even, ``o < E``
     - ``o`` to ``o+2``
     - base ``o``
     - ``c0 c1 c2``
   * - odd, ``o < E``
     - ``o`` to ``o+2``
     - base ``o+1``
     - ``p1 c0 c1``
   * - ``E``
     - ``E``, ``E+1``, ``E+3``
     - base ``E+2``
     - ``p0 p1 c1``
   * - ``E+1``
     - ``E+2``, ``E+4``, ``E+5``
     - base ``E+4``
     - ``p0 c0 c1``
   * - even, ``o > E+1``
     - ``o+2`` to ``o+4``
     - base ``o+2``
     - ``c0 c1 c2``
   * - odd, ``E+1 < o <`` last
     - ``o+2`` to ``o+4``
     - base ``o+3``
     - ``p1 c0 c1``
   * - last (21 luma, 13 chroma)
     - ``o+2`` to ``o+4``
     - base ``o+1`` with ``rd_edge``
     - ``c1 p2 c2``

The last position cannot use base ``o+3``, because ``rd_base`` ends at base 22.

Lane and latency
----------------

.. list-table:: Lane timing, clock 0 is the line-buffer read (issue)
   :header-rows: 1

   * - clock
     - event
   * - 0
     - restoration window read and issued
   * - 1
     - window registers (``s00_*``) hold it
   * - 6
     - Wiener sample (``WIENER_LAT`` = 5), then padded
   * - 10
     - A/B neighbourhood presented by the sequencer (``AB_LAT`` = 10)
   * - 11
     - A/B registers (``s10_*``)
   * - 15
     - last combination registers (``COMBINE_LAT`` = 4)
   * - 16
     - output register ``s15_out`` and ``lane_valid``

``D`` is 16 for CDEF-only, Wiener and self-guided units
(``D = AB_LAT + COMBINE_LAT + 2 = BOX_LAT + COMBINE_LAT + 5``) at both lane
counts. A CDEF-only unit passes the window centre.

Every register of the restoration pipeline carries its stage number, counted
from the window registers (``s00_*``). Arithmetic registers are named
``sNN_`` and plain delay registers ``dNN_``: ``d01_flag_n`` to ``d14_flag``
(valid and monitor tag), ``d01_sel_n`` to ``d14_sel`` (centre, unit type,
and up to stage 10 the set, ``LrSgrXqd``, bit depth, row parity and
orientation),
``d06_wiener`` to ``d14_wiener`` (the padded Wiener sample), ``s10_a0`` to
``s10_b1`` (the A/B neighbourhood) and ``u_combine.s11_*`` to ``s14_*``.
The output register ``s15_out`` holds the sample, valid bit and tag, and its
sample input is the combination's last adder and Clip1 beside the unit-type
select. Odd delay stages hold the inverted value (``_n``), and every stage
that is read is even, except the orientation bit of ``d09_sel_n``, which
steers the pass-0 transposition into ``s10``. The names are written out, so an assertion in
``cdlr_lane`` (``AB_LAT`` = 10, ``OUT_STAGE`` = 14, ``WIENER_LAT`` = 5)
fails if a latency of the package no longer matches them.

The valid bits of the flag line are reset by ``flag_reset``, a register in
the lane that follows the core reset one clock later, because the core reset
reaches the lanes through a long buffer tree. They reset to 1 in the
inverted stages and to 0 in the true ones. The tags are not reset, since a
tag is read only with its valid bit. The valid bits of the window registers
and of the output register take the core reset directly.

The CDEF part of the lane is independent of the restoration pipeline. Its
window registers hold a window at clock 1 and its sample follows at clock
``1 + CDEF_LAT`` (5).

After ``lat_arm``, lane 0 tags the first issued window of each unit type and
captures the clocks from its issue to its output register. The datapath
testbench requires 16 in every field that is valid, at ``LANES`` = 1.

Each lane and each unit has its own ICG. The lane's gate is open while any
slot runs and for ``OUT_STAGE + 3`` = 17 clocks after its last issue. The
sequencer's gate stays open for ``AB_LAT+BOX_LAT+4`` = 21 clocks after its
last slot goes idle, so the last A/B reads and box results drain.

Stalls and throughput
---------------------

The output front is the only front whose idle clocks cost throughput. It
waits for CDEF rows, boundary rows, a started box line, ``line_ready``, or a
running job. Back-pressure stops the output front at a line boundary only.
The CDEF front (9 or 5 clocks a line against 11 or 7) and the box front (9 or
6 clocks a box line) run ahead on their spare clocks. The box front has only
one spare clock on a chroma line, so the next segment's luma lead-in may cost
a few output clocks.

.. list-table:: Measured in the datapath testbench (segments released at once, output always ready)
   :header-rows: 1

   * - case
     - output clocks
     - clocks from first to last output
     - share
   * - basic8
     - 6,912
     - 7,263
     - 95.2%
   * - workload
     - 24,192
     - 25,306
     - 95.6%
   * - basic8, ``LANES`` = 1
     - 13,824
     - 14,158
     - 97.6%
   * - workload, ``LANES`` = 1
     - 48,384
     - 49,346
     - 98.1%
   * - segments of ``make unit-front``, ``LANES`` = 1
     - 138,696
     - 148,438
     - 93.4%
   * - pieces of ``make unit-front``, ``LANES`` = 1
     - 91,512
     - 101,062
     - 90.6%

The segments case holds 24 pieces and 10 crossings among 74 segments with
CDEF-only units (section Horizontal edges and crossings, Build status). Its
output front waited 4,825 clocks for CDEF rows, 1,768 for the box front and
3,000 for a running job, so it shows the job changes of the pieces and the
crossing rows together with short segments. It took 148,929 clocks before
the pieces' box front and pass-0 pairs were built. The pieces case holds 20
pieces and 6 crossings among 48 segments with restoration units, and its
output front waited 3,419 clocks for CDEF rows, 1,040 for the box front and
5,004 for a running job. Neither is the sustained workload of rule H5.

The table was measured with ``D`` = 24 and equals the figures with ``D`` =
21 at both lane counts. The ``LANES`` = 1 figures are also those of ``D`` =
16. At two lanes basic8 took 30 clocks more than with ``D`` = 16 and
workload 105 more, and the wait of workload for CDEF rows grew by the same
105 clocks, as a CDEF result reaches the line buffer ``CDEF_LAT + 1`` = 10
clocks after its issue. The ``LANES`` = 1 rows were measured again once top
row ``j`` = 0 loaded a line earlier. Before that, workload took 49,410 clocks,
segments 148,514 and pieces 101,098, and the box front waits were 701, 1,850
and 1,078 clocks. The ``LANES`` = 2 rows were not measured again.

The top-level testbench's ``workload`` run gave 48,384 output samples in
49,390 busy clocks at ``LANES`` = 1, a lane efficiency of 0.980, with the
re-staged lane (``D`` = 16, ``CDEF_LAT`` = 4, ``BOX_LAT`` = 7), the same as
with ``D`` = 24 at commit ``bc255fb``. The earlier load of top row ``j`` = 0
brought it to 49,326 (0.981). At ``LANES`` = 2 it
took 28,626 clocks (0.845), measured with ``D`` = 16 only. At two lanes the direction
search of the next segment (16 blocks at ``DIR_II`` = 58 clocks) and the link
fill take longer than a segment's output, which stays open.

On ``workload`` at ``LANES`` = 2 and ``D`` = 24 the output front waited 544
clocks for CDEF rows, 427 for the box front, 12 for boundary rows and 106 for
a running job.
The rows figure includes the clocks in which a new job's readiness settles.
These figures leave out the link, the scoreboard and the output unit.

Select copies
-------------

A select that steers many multiplexer inputs by construction is registered
once for each group of its consumers, so that no placed buffer tree stands
between the register and its loads. Every copy loads the same value in the
same clock as the register that it replaces, and carries ``keep`` so that
synthesis merges none of them. The copies keep RTL names, which sign-off's
comparison with the RTL pairs by name. A one-bit copy is a register of its
own in a generate loop, because synthesis narrows a vector whose bits share
one input to a single flop.

Loads are counted through placement's buffers on the stitched database of
run C3 and, for the single register before, on that of run P10.

.. list-table::
   :header-rows: 1

   * - register
     - module
     - copies
     - loads of one copy
     - loads before
   * - ``rd_base``
     - ``cdlr_seq``, read in ``cdlr_seq_box``
     - 8, one for each A/B line array (pass-1 arrays 0 to 4, then pass-0
       arrays 0 to 2)
     - 108
     - 864
   * - ``issue_entry``
     - ``cdlr_seq``, read in ``cdlr_seq_rlb``
     - 11, one for each source row of the output tap
     - 10 or 11
     - 110
   * - ``tap_source``
     - ``cdlr_seq_rlb``
     - 4, one for each pair of box window columns (the last pair is column
       6 alone)
     - 10 or 20
     - 69 or 70
   * - ``cdef_slot_copy``
     - ``cdlr_seq``
     - 3: block directions, parameter set, interior words
     - 256, 165, 61
     - 313 (``front_slot[0]``)
   * - ``out_slot_copy``
     - ``cdlr_seq``
     - 3, one for each plane of the unit sets
     - 109
     - 331 (``front_slot[2]``)

``front_slot`` itself still serves the memory reads, the descriptors and the
slot bookkeeping. At ``LANES`` = 2 the A/B read uses ``rd_base`` copy 0 for
every array. The earlier copies (``issue_first`` for each window row,
``tap_offset`` for each source row and column pair, the shift copies of the line buffer) are
described with their units above. What placement leaves high in fanout is
cloned by the flow (Implementation flow, Register cloning).


.. list-table::
   :header-rows: 1

   * - structure
     - size
     - flops
   * - deblocked window and staging row
     - 6 x 32 samples
     - 1,920
   * - restoration line buffer
     - 12 x 28 samples
     - 3,360
   * - side columns ``D0`` to ``D3`` of the line buffer
     - 12 x 4 samples
     - 480
   * - boundary registers
     - 4 x 28 samples
     - 1,120
   * - A/B arrays
     - 8 x 26 x 27 bits
     - 5,616
   * - held output window
     - 7 x 6 samples
     - 420
   * - box window registers
     - 5 x 7 samples
     - 350
   * - previous A/B read (``LANES`` = 1 only)
     - 2 passes x 3 x 3 x 27 bits
     - 486
   * - direction search block and results
     - 64 samples, 2 x 24 x 8 bits
     - 1,024
   * - parameter registers
     - 2 slots
     - 1,062
   * - CDEF front copy of the job's strengths, CDEF word and block fields
     - 8 x 6 + 96 + 24 x 15 + 4 bits
     - 508
   * - output front's unit sets of the job
     - 2 sides x (2 + 4 + 24 + 24) bits
     - 108
   * - select copies beyond the first (``rd_base``, ``issue_entry``,
       ``tap_source``, slot copies)
     - 84 + 220 + 210 + 6 bits
     - 520

Cell count
----------

``make -f tests/datapath/datapath.mk cells-datapath`` maps the units to the
ASAP7 LVT cells at the slow corner, as synthesis does, with the arithmetic
leaves (CDEF filter, Wiener, box, combination, direction core) left as black
boxes. The leaves are counted in their own reports. The figures below are
from the RTL with ``D`` = 24 and the registered line-buffer selects, before
the output tap held its window and before the box front shared a unit between
the passes. The line buffer, the box front and the rest of the sequencer have
not been counted since, so their rows and the total are left out.
``LANES`` = 2 was counted with a copy of ``cdlr_pkg`` in which only ``LANES``
differs. The clock gates of the lanes and of the parameter registers are
counted with those of the sequencer. Lane 0 carries the latency monitor, so
it is larger than lane 1.

.. list-table::
   :header-rows: 1

   * - unit
     - ``LANES`` = 1
     - ``LANES`` = 2
   * - lanes without their leaves
     - 4,538 (1)
     - 8,665 (2)
   * - CDEF front (``cdlr_seq_cdef``)
     - 9,174
     - 8,238
   * - parameter registers
     - 4,429
     - 4,429
   * - geometry and clock gates of the sequencer
     - 751
     - 752
   * - direction search without its core
     - 6,487
     - 6,491

The front for horizontal edges and crossings was counted the same way, at
``LANES`` = 1, on the RTL before it (``6ba914d``) and with it (``fd85a3b``):

.. list-table:: Cells (flops) of ``make -f tests/datapath/datapath.mk cells-datapath``
   :header-rows: 1

   * - unit
     - before
     - with the front
   * - CDEF front (``cdlr_seq_cdef``)
     - 9,195 (1,811)
     - 15,619 (2,790)
   * - line buffer and taps (``cdlr_seq_rlb``)
     - 31,192 (5,040)
     - 33,503 (5,503)
   * - stripe substitution (``cdlr_seq_stripe``)
     - none
     - 1,238 (0)
   * - geometry, four instances in the sequencer
     - 748
     - 2,840
   * - rest of the sequencer
     - 14,928 (2,297)
     - 15,783 (2,417)
   * - box front
     - 28,380 (6,248)
     - 28,453 (6,248)
   * - ``cdlr_seq`` in all, leaves left out
     - 93,474
     - 106,467
   * - ``cdlr_dir_search`` with its geometry, core left out
     - 6,473 (929)
     - 9,773 (1,065)

The front adds about 16,300 cells and 1,700 flops, four times the
specification's estimate of 4,000 cells for the multiplexers. The largest
parts are the CDEF front's start select over 28 columns for five window
rows, its wider rows and block copy, the search's six ways of assembling a
block, and the geometry, which every instance computes for both
orientations. The geometry could be shared between the planes of a slot.
The lanes, ``cdlr_out`` and the control units are not counted here.

Each output window row takes only the sources that ``get_source_sample`` can
give it (``OUT_SOURCES`` in ``cdlr_pkg``, checked by an assertion in
``cdlr_seq``). At ``LANES`` = 1 the sequencer grows by the previous A/B read
and the CDEF front by its 16-way window select, while one lane is saved here.
The box leaf, which this count leaves out, then has three pass pipelines in
place of six.

Memory reads
------------

.. list-table::
   :header-rows: 1

   * - memory
     - reader
     - address
   * - ``u_band_y0``, ``u_band_y1``
     - direction search, then CDEF front
     - ``2r + h``, ``r`` up to ``Hs+3``
   * - ``u_band_u``, ``u_band_v``
     - CDEF front
     - ``128*slot + r``, ``r`` up to ``Hsc+3``
   * - ``u_intr0``, ``u_intr1``
     - CDEF front
     - luma ``2i + h``, U ``128 + 2i + h``, V ``192 + 2i + h``
   * - ``u_prm``
     - slot start
     - ``128*slot + w``, ``w`` = 0 to 6
   * - ``u_bnd``
     - boundary-row loader
     - ``64*slot`` plus ``5j + w`` (luma), ``20 + 4j + w`` (U) or ``36 + 4j + w`` (V)

Immediate assertions check that every read stays in these ranges and that
only a slot's owner reads it: the direction search a full, unsearched slot,
the sequencer a running slot that has not been freed.

Verification
------------

The datapath testbench decodes a case's flits into per-segment memory
images, drives ``cdlr_seq`` and ``cdlr_dir_search`` through the slot
signals with memories that return read data for one cycle only, and compares
every output line with the samples that the case's ``exp.hex`` puts in the
frame buffer. ``make unit-datapath`` runs every case twice, once with the
output always ready and once with ``line_ready`` high 60% of the time and
release delayed by 300 clocks. A last run changes one expected sample and
must fail. When a lane disagrees, ``make debug-datapath CASE=name`` dumps
every restoration window and A/B neighbourhood that the lanes receive and
compares them with the segment model, which tells a window fault from a box
fault. The testbench builds with Verilator ``--assert``. A failed immediate
assertion of the datapath units, such as ``a_out_window``, stops the case,
which then fails for lack of a result line.

Every case below passes in both runs at ``LANES`` = 1 and at ``LANES`` = 2
with the re-staged lane (``D`` = 16), and the changed sample fails. All
fifteen runs of the top-level testbench pass on the same RTL.

.. list-table:: Results
   :header-rows: 1

   * - case
     - lines
     - bit-exact
   * - basic8
     - 768
     - all
   * - basic10
     - 768
     - all
   * - streams
     - 1,888
     - all
   * - latency
     - 384
     - all
   * - workload
     - 2,688
     - all

Decisions
---------

* ``cdlr_param_regs`` is instantiated inside ``cdlr_seq``
  (``u_seq/u_param_regs``), which loads it at the slot start.
* ``line_push`` is asserted in the clock that issues the line's first
  window, ``D`` = 16 clocks before its first sample.
* The sequencer holds each slot's descriptor from its start to the end of
  its output, and a slot starts again only after its output front is done.
* A younger released slot may start while the older one waits for its
  tiles, so that one slow segment does not hold up the other.
* Pass-0 box results are computed for odd box lines only.

Horizontal edges and crossings
------------------------------

This section lists what each datapath unit changes for horizontal-edge and
crossing segments, whose geometry and derivations are in the block
specification (section Horizontal edges and crossings). A horizontal job is
a vertical job on transposed data, so most units only take new job fields.
Every unit change of this section is built (Build status, at the end of
this section).

Job fields
^^^^^^^^^^

``cdlr_seq_geom`` gives each plane's job fields. For a piece the first
four outputs keep their role across the band and along it: ``edge_col`` is
the edge row ``Y`` (``Yc``), ``first_row`` the band base ``Bs``, ``lines``
the output line count ``x1-x0`` and ``plane_height`` the plane width.

.. list-table::
   :header-rows: 1

   * - output
     - vertical or crossing
     - horizontal
   * - ``orient``, ``crossing``
     - 0, 1 when a tile row starts at ``64*stripe``
     - 1, 0
   * - ``cdef_lines``
     - ``lines``
     - ``c1-c0+1``
   * - ``context_begin``, ``context_end``
     - 0, 0
     - 3 at every end that is not a frame edge, else 0
   * - ``fetch_base``
     - 0
     - ``c0-Bs``
   * - ``block_cols``, ``blocks``
     - 2, luma blocks (14, 16 or 24 with a crossing)
     - ``nb``, ``2*nb``
   * - ``split``
     - 13 luma, 9 chroma
     - 5
   * - ``crossing_rows``
     - 16 luma, 8 chroma on a crossing, else 0
     - 0
   * - ``first_stripe``, ``last_stripe``
     - first and last stripe
     - left and right end at the frame edge

A piece at the frame's left edge sets ``first_stripe`` and one at the right
edge sets ``last_stripe``, because the clamp to the first or last line is
the same source as the clamp to the first or last row. A horizontal job sets
neither boundary pair.

Direction search
^^^^^^^^^^^^^^^^

* ``cdlr_dir_search`` covers up to 24 blocks a slot, and ``dir_result`` has
  24 entries of 8 bits a slot. A horizontal block ``b = 2j + br`` reads the 8
  band lines ``8j+2`` to ``8j+9`` with the reads of a vertical block of
  column ``bc = br`` (``br`` = 0 samples 2 to 9 of word ``h=0``, 8 reads;
  ``br`` = 1 samples 10 and 11 of ``h=0`` and 0 to 5 of ``h=1``, 16 reads).
  Each line goes in as a block row, so the core sees the block transposed.
* ``cdlr_dir_core`` takes an orientation input (``transposed``). For a transposed block it
  keeps the first maximum in the order 0, 7, 6, 5, 4, 3, 2, 1: within chain a
  (directions 0 to 3) a later index replaces the best on a tie unless the
  best is 0, within chain b (4 to 7) a later index replaces on a tie, and
  chain b wins a tie against chain a unless chain a holds 0. The direction
  it returns is the transposed one, which the CDEF front uses as it is.
* A crossing slot adds blocks 16 to 23: ``X-16`` from the wing word (samples
  0 to 5) and word ``h=0`` (samples 0 and 1), ``X+8`` from word ``h=1``
  (samples 6 and 7) and the wing word (samples 6 to 11), both 16 reads a
  block, and ``X-24`` and ``X+16`` from the far words, 8 reads a block.

CDEF front
^^^^^^^^^^

* The fetch starts at band line ``c0-Bs`` and runs to ``c1-Bs+4``. A
  horizontal line's block column is ``(line + c0 - Bs) >> 3`` and its block
  row is chosen by the position (column 10 and up is ``br`` = 1), so the
  front's block copy grows from 16 to 24 entries and its line-to-block map
  takes the offset. A window line is unavailable when its frame column lies
  outside the plane.
* Interior words of a context line are read from ``u_bnd`` at
  ``64*slot + 2q+h`` (U ``+12``, V ``+24``), those of an output line from
  ``u_intr`` at the vertical addresses with ``i = line - context lines``.
  The front's interior input takes a 2:1 select of the two read data.
* With each line's interior write it writes ``D0`` to ``D3``, the deblocked
  samples 0 to 3 of the line (window row 2), into the side columns 28 to 31
  of the line's row in the line buffer.
* On crossing rows the window rows are 32 samples wide (chroma 24): the
  wing word fills columns 0 to 5 and 26 to 31 (chroma 0 to 5 and 18 to 23)
  and the normal words columns 6 to 25. The front issues positions 2 to 29
  (chroma 2 to 21), writes results to line-buffer columns ``position-2``,
  and reads no interior words. Band rows 0 to 19 (chroma 0 to 11) take one
  more read each, the wing word. Crossing block columns are ``X-16``,
  ``X-8``, ``X`` and ``X+8`` for luma and the six from ``X-24`` to ``X+16``
  for chroma, so a crossing position's block comes from a 4-way or 6-way
  column choice and the block row.

Restoration line buffer and taps
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* CDEF write selects are registered for all 28 columns, since crossing rows
  write columns 0 to 5 and 22 to 27. Those columns then take two kinds of
  write, and the CDEF term steers the lane's result bus onto them.
* Every row has four side columns (28 to 31) for ``D0`` to ``D3``. They are
  written with the row's interior samples, shift with the row and take no
  CDEF write. A horizontal job never loads or reads the boundary registers,
  so a change between vertical and horizontal jobs leaves both intact.
* Window and box lines of a horizontal job all come from the line buffer
  (block specification, Context lines and job changes). ``first_stripe``
  clamps a line ``v < 0`` to line 0 and ``last_stripe`` a line ``v >= n`` to
  line ``n-1``, and the boundary-pair terms are never selected.
  ``a_out_window`` compares against the substituted window.
* Output tap: window columns 4 to 6 of outputs 0 to 2 and columns 0 to 2 of
  outputs 3 to 5 take ``D`` samples by the block specification's table. Each
  window row takes them from the side columns of its own source row
  (``out_side`` of ``cdlr_seq_rlb``), so a clamped line gets the ``D``
  samples of the line it is clamped to. ``cdlr_seq_stripe`` applies the
  substitution to each lane's window in the issue clock, after the held
  columns, because the held columns of output 2 are on the other side of the
  stripe boundary. A lane's side changes at output 3 of a piece.
* Box tap: the offsets 4 and 7 join ``BOX_OFFSETS``, and ``entry_col`` and
  ``entry_right`` take ``s`` from the job. Each box unit has its own 5x5
  window, because at ``LANES`` = 1 the first clock of group 1 holds entry 3
  (column 5, side 0) and entry 4 (column 5, side 1), whose windows differ in
  every column that the stripe rule touches. The box front cuts each unit's
  window from the tap's 5x7 window at the unit's centre and substitutes it
  by the side of the unit's entry, with the rule of ``cdlr_seq_stripe``
  folded into the registered window pick (Box front). The ``D`` samples
  come from each box row's own source row (``box_side`` of
  ``cdlr_seq_rlb``). For a vertical job the pick never names a ``D``
  sample. The window registers grow from one 5x7
  window to ``BOX_UNITS`` windows of 5x5 (150 flops more at ``LANES`` = 1),
  and the box leaf sums each unit's columns itself in place of sharing the
  column sums of one window (Lane arithmetic, Self-guided box front).
  We chose this over ordering a piece's entries by side, which takes a
  chroma box line from 6 groups to 7 (14 clocks against 14 output clocks),
  and over splitting group 1 of a piece across its two clocks, which works
  at ``LANES`` = 1 only and gives two A/B entries a second source.
* Box tap reach: the tap reads line-buffer rows 2 to 11, and box lines -1
  and 0 of a piece with leading context lines read lines -3 and -2. The
  output front's shift-only step that brings line ``m`` of the job into row
  3 therefore waits until box line ``m+1`` has started, so that box line
  ``m`` has read all its rows. Steps to lines -3 and -2 never wait.
* Output front: a context line is passed by a shift-only step of one clock.
  A leading context line of the job waits until the CDEF front has
  completed it, because the CDEF front writes a line only into the rows
  below the output line and stops for good once the output has passed a
  line that it has not issued. This happens when a slot starts after the
  output front has drained the slot before.
  ``E = s-3`` steers the A/B reads at ``LANES`` = 1, and ``E`` = 2 keeps the
  parity pattern of the vertical jobs (``E`` even). The A/B reads need only
  ``E`` = 2 for a piece, as the table of reads holds for any ``E = s-3``.

A/B arrays
^^^^^^^^^^

Pass 1 of a horizontal job is stored as for vertical jobs. Pass 0 is needed
at the odd-column entries only, ``k`` = 0 to 12 in column order: column 3,
column 5 on side 0, column 5 on side 1, then the odd columns 7 to 25 (entry
``2k+1``, and entry 4 for ``k`` = 2). Chroma has ``k`` = 0 to 8. Every box
line of a piece stores them, in pairs:

* A pass-0 array holds an odd box line ``2m-1`` in its entries ``2k`` and
  the even line ``2m`` after it in its entries ``2k+1``. Box line -1 is odd,
  so pair ``m`` takes the array of the odd line counter, which counts pairs
  across jobs exactly as it counts odd lines, ``(H+1)/2 + 1`` a job.
* Output line ``y`` reads pass 0 of lines ``y-1`` to ``y+1``, which lie in
  the pairs of lines ``y-1`` and ``y+1``. ``free_odd`` is the pair of line
  ``y-1``, ``odd_base + y/2`` (vertical jobs keep ``odd_base + y/2 +
  y[0]``), and it advances after an odd output line. After a job's last line
  it moves two pairs on.
* All three rows share the read base ``2k``, with ``k = o/2 + (o >= 3)``
  (``o/2`` rounded down) for output position ``o``. Each row takes slot
  ``k`` into columns 0 and 1 and slot ``k+1`` into column 2, from the even
  or odd entries of its line (``rd_pair_half``). Once the lane transposes
  the neighbourhood, an odd frame row (``o`` even) finds slot ``k`` of
  column ``o+3`` in its middle row, and an even frame row finds columns
  ``o+2`` and ``o+4`` in its outer rows. The combination reads no other
  entries.
* The read takes the whole neighbourhood in one clock, so the sequencer's
  pass-0 column select stays direct for a piece (``source0``).

A pass-0 array entry of a piece has a second source, the box unit of entry
``2k+1`` (or 4), where that differs from the unit of the entry's own index.
These reads are built for ``LANES`` = 1 only, and ``a_pairs_lanes`` fails at
two lanes. With a copy of ``cdlr_pkg`` at ``LANES`` = 2 (outside the tree),
basic8, basic10, workload and the crossings case of ``make unit-front``
still pass with ``D`` = 16 for all three unit types, and the piece case
stops at ``a_pairs_lanes``.

Lane
^^^^

* ``s00`` loads the transposed restoration window when ``rst_orient`` is set
  (42 off-diagonal samples). The sequencer drives it from ``issue_orient``,
  which comes with the window in its issue clock. The window that the lane
  receives is already substituted for the stripe boundary.
* The orientation bit travels in ``d01_sel_n`` to ``d10_sel``. The pass-0
  neighbourhood is transposed into the combination input registers
  (``s10_a0``, ``s10_b0``, 162 bits of 2:1 select). The select reads stage
  9 (``d09_sel_n``, inverted), because stage 10 is loaded in the same clock
  as ``s10``, and stage 10 carries the bit unread. The row parity is that of the frame row. For a horizontal line output
  ``o`` is frame row ``Y-11+o`` with ``Y`` even, so the sequencer gives the
  parity ``~o[0]`` (output 0 is an odd row) on ``rst_row_odd`` (design
  review, H-R4).
* ``D`` does not change, and the CDEF part of the lane is unchanged.

Parameter registers
^^^^^^^^^^^^^^^^^^^

``prm_cdef_blocks`` is 96 bits a slot, loaded from words 0 and 7. The
sequencer instantiates ``cdlr_param_regs`` with ``BLOCK_BITS`` = 96 (control
notes, section Horizontal edges and crossings) and hands all 96 bits to the
CDEF front. The run still starts 10 clocks after the slot start (Parameter
registers, above). Unit side 0 and 1 mean above and below the stripe
boundary for a horizontal slot.

Added memory reads
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - memory
     - reader
     - address
   * - ``u_band_y0``, ``u_band_y1``
     - direction search, CDEF front
     - horizontal ``2r+h`` up to 167; crossing wing ``136+r`` and far ``156+2r+f`` up to 187
   * - ``u_band_u``, ``u_band_v``
     - CDEF front
     - ``128*slot`` plus horizontal ``r`` up to 43, or crossing wing ``36+r``
   * - ``u_bnd``
     - CDEF front
     - ``64*slot`` plus ``2q+h``, ``12+2q+h`` or ``24+2q+h``, up to 35
   * - ``u_prm``
     - slot start
     - ``128*slot + w``, ``w`` = 0 to 7

Build status
^^^^^^^^^^^^

Every segment kind runs through the whole datapath testbench (``make
unit-front``) at ``LANES`` = 1, bit-exact in luma and chroma at 8 and 10
bits: crossing segments with restoration units, pieces of every end type
with CDEF-only units, and whole frames with tile rows whose vertical
segments, crossings and pieces of every end type (F F included) carry
Wiener, self-guided and mixed units. This covers the direction search, the
geometry, the CDEF front with its context words, the box front of a piece
(split, offsets 4 and 7, a window for each unit substituted by its side,
pass-0 pairs), the output front with its shift-only steps and line
descriptors, the A/B reads with ``E`` = 2 and the lane's transposition of
the window and of pass 0 with the row parity ``~o[0]``. The testbench
compares the output lines that the lanes deliver, which the line
descriptor places by ``row`` and ``col`` as the case gives them. It does
not read the descriptor's orientation (below).

Built and tested at unit level (:doc:`verification`, section Front units
for horizontal edges and crossings):

* ``cdlr_seq_geom``, every output of the job field table.
* ``cdlr_dir_core`` with ``transposed`` and the tie order 0, 7, 6, ..., 1.
* ``cdlr_dir_search`` with 24 results a slot, the block count from the
  geometry, the reads of a piece's blocks and the wing and far words of a
  crossing's blocks 16 to 23. It reads ``u_band_y0`` and ``u_band_y1`` up to
  word 131 for a vertical slot, 167 for a piece and 187 for a crossing, which
  ``a_range`` checks. Its geometry reads registered copies of the slot's
  descriptor and context, so the block count is ready three clocks into the
  slot (the first launch comes at least eight clocks in), and the rows,
  columns and word samples of the block capture are decoded in the clock of
  the read, so that ``block`` loads from flops (run P12's worst paths ran
  from ``capture_half`` and the slot select).
* ``cdlr_seq_cdef``: the fetch from ``c0-Bs`` over ``c1-c0+1`` CDEF lines,
  availability by band line, the 24-entry block copy with the block map
  ``(line + c0 - Bs) >> 3`` (``>> 2`` in chroma), interior words of context
  lines from ``u_bnd``, the ``D`` writes, and crossing rows with their wing
  words, 32-sample window rows, 28 (chroma 20) positions and the 4-way (6-way)
  block column choice. The fetch counts from zero and adds the base, because
  the job fields reach the front only in the clock in which the job becomes
  valid.
* ``cdlr_seq_stripe``, the stripe substitution of a piece's window at every
  output position and both sides.
* ``cdlr_seq`` with pieces of CDEF-only units (above): the job fields in the
  slot and front registers, the 96-bit ``prm_cdef_blocks`` from words 0 and 7
  (blocks 16 to 23 of pieces and crossings are filtered in both datapath
  cases), the ``u_bnd`` port (a context read of the CDEF
  front goes ahead of the boundary-row loader for one clock), the boundary
  loader skipping both pairs of a piece, and the output front's part. The
  output front counts a job's CDEF lines in its stream, keeps the offset of
  line-buffer row 3 from the job's first CDEF line (``out_offset``) and
  passes the trailing context lines of the job before and the leading ones of
  the job with shift-only steps of one clock before the first line, a
  leading one once the CDEF front has completed it. A line
  waits for CDEF lines up to ``context_begin + y + 3``, and the last lines
  of a piece for its trailing context lines. Box lines -1 to ``H`` hold
  ``(H + 1) / 2 + 1`` odd lines, which the pass-0 line count of the output
  front now takes for the odd ``H`` of a piece. The box front reads a
  piece's rows beyond its output lines from the line buffer.
* ``cdlr_seq`` with pieces of restoration units (above): the shift-only
  steps of the leading context wait for the box front (Box tap reach), the
  pass-0 pairs set ``free_odd`` and the read of each row, the A/B read
  decode takes ``E`` = 2, and each lane gets ``rst_orient`` and the row
  parity ``~o[0]``.
* ``cdlr_seq_box``: the split from the job (13, 9 or 5), ``BOX_OFFSETS``
  with 4 and 7, each unit's 5x5 window substituted by its entry's side, the
  pass-0 pairs with their second write source, and the pass-0 read of a
  piece. ``a_tap_reach`` fails when a box row names no source row.
* ``cdlr_seq_rlb``: ``box_side``, the side samples of each box row's source
  row, the CDEF write selects at all 28 columns and the side columns 28 to
  31 of every row with ``out_side``.
* ``cdlr_sgr_box`` with a 5x5 window for each unit, in the unit bench
  (``make unit-arith``) against the same vectors as before, each position's
  window cut from the vector's 5x7 window at its centre.
* ``cdlr_lane``: the window transposition at ``s00``, the orientation in
  the delay stages and the pass-0 transposition into ``s10_a0`` and
  ``s10_b0``.

Checked at the top level only:

* ``cdlr_seq``: ``orient`` of every line descriptor, from the output
  front's job. The datapath testbench does not compare it; the top-level
  bench's monitor checks every burst of a piece as a tile row
  (``grid2x2_10`` in the bench and the runs of ``make bench-grid``).

``a_band_range`` of ``cdlr_seq`` is checked on every segment of the cases
above and has not been seen to fail.

Mapped alone with Yosys to the ASAP7 LVT cells at the slow corner, with the
steps of ``tests/datapath/cells.tcl`` but flattened and with the arithmetic
leaves included, against the RTL of ``fa4811e`` (a run outside the tree,
``LANES`` = 1):

.. list-table::
   :header-rows: 1

   * - module
     - cells before
     - cells now
     - flops before
     - flops now
   * - ``cdlr_lane``
     - 33,192
     - 34,307
     - 4,170
     - 4,180
   * - ``cdlr_seq_box`` with ``cdlr_sgr_box``
     - 58,381
     - 65,493
     - 8,646
     - 8,891

The lane gains the window and pass-0 transposition selects and ten
orientation flops. The box front gains 150 window flops, the box units'
own column registers (about 85 more than the shared ones, once synthesis
has dropped the shared registers that no centre read), the issue columns
and two tag bits, and in cells the column trees of a window for each unit,
the window cut and substitution and the second write source of the pass-0
arrays.

Not built: the pass-0 read of a piece in ``cdlr_seq_box`` at ``LANES`` = 2,
whose held read (``g_read_pair``) takes no pairs; ``a_pairs_lanes`` fails
there. The block is built at ``LANES`` = 1.
