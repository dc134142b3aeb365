// Self-guided box front: A and B of both passes, one box line at a time, into the A/B line arrays.
module cdlr_seq_box
  import cdlr_pkg::*;
#(
  parameter int ROWS = 12
) (
  input  logic                         clk,
  input  logic                         rst,

  // JOB
  input  logic                         job_valid,
  input  logic                         job_chroma,
  input  logic [6:0]                   job_lines,
  input  logic                         job_first_stripe,
  input  logic                         job_last_stripe,
  input  logic [5:0]                   job_stream,      // line buffer stream index of the job's output line 0
  input  logic                         job_context,     // a piece: context lines, split 5, pass-0 pairs
  input  logic [1:0][3:0]              job_set,         // left, right
  input  logic                         job_bd10,
  input  logic                         job_top_ready,
  input  logic                         job_bottom_ready,
  output logic                         job_next,

  // PROGRESS OF THE OTHER FRONTS
  input  logic [5:0]                   rows_done,       // stream index of the first incomplete CDEF row
  input  logic [5:0]                   out_stream,      // stream index of line buffer row 3
  input  logic [7:0]                   free_line,       // oldest pass-1 line the output still needs
  input  logic [7:0]                   free_odd,        // oldest pass-0 line the output still needs
  output logic [7:0]                   started_line,    // pass-1 lines below this index have started

  // WINDOW TAP
  output logic [12:0]                  box_offset,
  output logic [4:0][ROWS+1:0]         box_source,
  input  logic [4:0][6:0][SAMPLE_W-1:0] box_window,
  input  logic [4:0][3:0][SAMPLE_W-1:0] box_side,       // D0 to D3 of each window row's source row

  // A/B READ FOR THE LANES
  input  logic [7:0][11:0]             rd_base_copy,    // one-hot, base entry 2k; [array], pass-1 arrays then pass-0
  input  logic                         rd_edge,
  input  logic [2:0][4:0]              rd_line1,        // one-hot pass-1 array of rows 0..2
  input  logic [2:0][2:0]              rd_line0,        // one-hot pass-0 array of rows 0..2
  input  logic                         rd_pairs,        // pass 0 of a piece, a pair of lines an array
  input  logic [2:0]                   rd_pair_half,    // row 0..2 is the even line of its pair
  output logic [LANES-1:0][8:0][8:0]   rd_a0,
  output logic [LANES-1:0][8:0][17:0]  rd_b0,
  output logic [LANES-1:0][8:0][8:0]   rd_a1,
  output logic [LANES-1:0][8:0][17:0]  rd_b1
);

  localparam int UNITS = BOX_UNITS;
  localparam int GROUP = 3;                                 // entries a tap offset covers
  localparam int PHASES = (GROUP + UNITS - 1) / UNITS;      // clocks a group takes
  localparam bit SHARED = PHASES == 2 && UNITS + 1 == GROUP;  // last unit idle in a group's second clock
  localparam int ENTRIES = 26;
  localparam int TAG_LAT = BOX_LAT + 1;
  localparam int OFFSETS = 13;
  localparam logic [5*OFFSETS-1:0] BOX_OFFSETS = {5'd22, 5'd19, 5'd16, 5'd13, 5'd11, 5'd10, 5'd9, 5'd8, 5'd7, 5'd6,
                                                  5'd4, 5'd3, 5'd0};   // offset k at [5*k +: 5]

  // POSITION MAP
  // Entry order runs left to right with the two edge positions repeated for the right unit:
  // entry s-1 is column s on the right, entry s+1 column s+1 on the right (s = 13 luma, 9 chroma,
  // 5 for both planes of a piece).
  logic [4:0] split;

  assign split = job_context ? 5'd5 : job_chroma ? 5'd9 : 5'd13;

  function automatic logic [4:0] entry_col(input logic [4:0] entry, input logic [4:0] edge_entry);
    if (entry <= edge_entry - 5'd2) begin
      entry_col = entry + 5'd2;
    end else if (entry == edge_entry - 5'd1) begin
      entry_col = edge_entry;
    end else if (entry == edge_entry) begin
      entry_col = edge_entry + 5'd1;
    end else if (entry == edge_entry + 5'd1) begin
      entry_col = edge_entry + 5'd1;
    end else begin
      entry_col = entry;
    end
  endfunction

  function automatic logic entry_right(input logic [4:0] entry, input logic [4:0] edge_entry);
    entry_right = (entry == edge_entry - 5'd1) || (entry >= edge_entry + 5'd1);
  endfunction

  // LINE CONTROL
  logic        busy;
  logic signed [7:0] line;           // box line -1 .. H
  logic [4:0]  step;                 // issue step, zero between lines
  logic [4:0]  next_step;
  logic [4:0]  steps;
  logic [4:0]  entries;
  logic [7:0]  line_index;           // pass-1 line counter across jobs
  logic [7:0]  odd_index;            // pass-0 line counter across jobs
  logic [2:0]  line_array;
  logic [1:0]  odd_array;
  logic        line_odd;
  logic        line_end;             // last issue step of a line
  logic        line_moved;           // line advanced at the last clock edge
  logic        continuing;
  logic        start;
  logic        start_ready;
  logic        job_held;             // same valid job in the clock before
  logic signed [7:0] lines_signed;

  assign entries = job_chroma ? 5'd18 : 5'd26;
  assign steps = job_chroma ? 5'(6 * PHASES) : 5'(9 * PHASES);
  assign lines_signed = {1'b0, job_lines};
  assign line_odd = line[0];
  assign continuing = busy && !line_end;
  assign start = job_valid && !busy && !job_next && start_ready;
  assign next_step = continuing ? step + 5'd1 : {4'd0, start};
  assign started_line = line_index + {7'd0, busy | start};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      line <= -8'sd1;
      step <= 5'd0;
      line_index <= 8'd0;
      odd_index <= 8'd0;
      line_array <= 3'd0;
      odd_array <= 2'd0;
      line_end <= 1'b0;
      line_moved <= 1'b0;
      job_held <= 1'b0;
      job_next <= 1'b0;
    end else begin
      job_next <= 1'b0;
      step <= next_step;
      line_end <= continuing && step == steps - 5'd2;
      line_moved <= line_end;
      job_held <= job_valid && !job_next;
      if (start) begin
        busy <= 1'b1;
      end
      if (line_end) begin
        busy <= 1'b0;
        line_index <= line_index + 8'd1;
        line_array <= (line_array == 3'd4) ? 3'd0 : line_array + 3'd1;
        if (line_odd) begin
          odd_index <= odd_index + 8'd1;
          odd_array <= (odd_array == 2'd2) ? 2'd0 : odd_array + 2'd1;
        end
        if (line == lines_signed) begin
          line <= -8'sd1;
          job_next <= 1'b1;
        end else begin
          line <= line + 8'sd1;
        end
      end
    end
  end

  // ROW REGISTERS
  // Rows of a box line are its get_source_sample rows: CDEF rows inside the stripe, boundary rows or the clamped edge row outside.
  // Rows line-2 to line+3 are registered from the line of the clock before. In a line's last clock
  // and in the clock after it, entries 1 to 5 hold the rows of the new line.
  logic [5:0][5:0] row_stream;       // line buffer stream index, clamped to the stripe
  logic [5:0][3:0] row_boundary;     // boundary source, zero for a CDEF row
  logic            rows_ahead;

  // The row limits are compared against the line register itself, and the clamped stream
  // indices are formed beside the compares.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      logic above;
      logic below;
      logic [5:0] unclamped;
      logic [5:0] bottom;
      logic [3:0] boundary;
      above = line < $signed(8'(2 - i));
      below = line >= lines_signed - $signed(8'(i - 2));
      unclamped = 6'(job_stream + line[5:0] + 6'(i - 2));
      bottom = 6'(job_stream + job_lines[5:0] - 6'd1);
      boundary = '0;
      if (above && !job_first_stripe && !job_context) begin
        boundary[(line == $signed(8'(1 - i))) ? 1 : 0] = 1'b1;
      end else if (below && !job_last_stripe && !job_context) begin
        boundary[(line == lines_signed - $signed(8'(i - 2))) ? 2 : 3] = 1'b1;
      end
      // A piece's rows beyond its output lines are its context lines, unless a frame edge clamps them.
      if (above && (job_first_stripe || !job_context)) begin
        row_stream[i] <= job_stream;
      end else if (below && (job_last_stripe || !job_context)) begin
        row_stream[i] <= bottom;
      end else begin
        row_stream[i] <= unclamped;
      end
      row_boundary[i] <= boundary;
    end
  end

  assign rows_ahead = line_end || line_moved;

  // Start readiness
  // The start conditions are registered from the clock before, for the next line in a line's last
  // clock. Rows, free arrays and boundary rows only become ready over time, so the copy can delay a
  // start but never allow an early one. A copy is taken only for a job that was also valid in the
  // clock before, so the job inputs and row registers of the clock before a start are those of the
  // started line.
  logic [1:0] rows_ready;            // this line, next line
  logic [1:0] bnd_ready;
  logic [1:0] arrays_free;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic signed [7:0] box_line;
      logic [5:0] last_stream;
      logic [7:0] index;
      logic [7:0] odd;
      box_line = line + 8'(k);
      index = line_index + 8'(k);
      odd = odd_index + ((k == 1) ? {7'd0, line_odd} : 8'd0);
      last_stream = (k == 1 || line_moved) ? row_stream[5] : row_stream[4];
      rows_ready[k] = 6'(rows_done - last_stream - 6'd1) < 6'd32;
      bnd_ready[k] = (job_first_stripe || box_line > 8'sd1 || job_top_ready)
                  && (job_last_stripe || box_line < lines_signed - 8'sd2 || job_bottom_ready);
      arrays_free[k] = (8'(index - free_line) < 8'd5) && (!box_line[0] || 8'(odd - free_odd) < 8'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ready <= 1'b0;
    end else if (line_end) begin
      start_ready <= job_valid && !job_next && job_held && rows_ready[1] && bnd_ready[1] && arrays_free[1];
    end else begin
      start_ready <= job_valid && !job_next && job_held && rows_ready[0] && bnd_ready[0] && arrays_free[0];
    end
  end

  // ISSUE DECODE
  // A group of three entries shares one tap offset and takes PHASES clocks. The entry fields of
  // each issue step are a table over the step, registered for the next clock.
  // With SHARED the last unit computes pass 1 of its entry in the group's first clock and pass 0
  // of the same entry in the second, when it would otherwise idle. Both clocks read the window at
  // the same tap offset, so it takes the same centre and side again.
  // The window pick of a unit column is one-hot over the tap columns at the unit's centre and the
  // side samples D0 to D3 of the stripe rule. It is a table over the step and the three splits, so
  // the window registers see only a registered AND-OR select. Every step lies in the table
  // (a_step_table), since a step with no entry would pick nothing and clear the window.
  localparam int PICKS = 7;                         // centre 0 to 2, then D0 to D3
  localparam int PICK_COPIES = 3;                   // one for each pair of window rows
  localparam logic [14:0] SPLITS = {5'd5, 5'd9, 5'd13};   // luma, chroma, piece at [5*p +: 5]
  localparam int STRIPE_SPLIT = 5;                  // stripe boundary between columns 5 and 6

  logic [2:0]                                 split_hot;     // luma, chroma, piece
  logic [4:0]                                 next_entry;
  logic [UNITS-1:0]                           next_right;
  logic [UNITS-1:0]                           next_used;
  logic                                       next_late;     // last unit on pass 0 of the entry before
  logic [UNITS-1:0][4:0][PICKS-1:0]           next_pick;     // [unit][window column]
  logic [4:0]                                 issue_entry;
  logic [UNITS-1:0]                           issue_right;
  logic [UNITS-1:0]                           issue_used;
  logic                                       issue_late;
  logic [UNITS-1:0][PICK_COPIES-1:0][4:0][PICKS-1:0] issue_pick;   // [unit][row pair]

  assign split_hot = {job_context, !job_context && job_chroma, !job_context && !job_chroma};

  function automatic logic [PICKS-1:0] window_pick(input logic [1:0] centre, input logic [4:0] first_col,
                                                   input logic horizontal, input logic side, input logic [2:0] j);
    logic [5:0] column;
    logic [3:0] take;
    column = 6'(first_col) + 6'(j);
    take = '0;
    if (horizontal) begin
      if (side) begin
        take[0] = column < 6'(STRIPE_SPLIT);
        take[1] = column == 6'(STRIPE_SPLIT);
      end else begin
        take[2] = column == 6'(STRIPE_SPLIT + 1);
        take[3] = column > 6'(STRIPE_SPLIT + 1);
      end
    end
    window_pick = {take, 3'(take == 4'd0) << centre};
  endfunction

  always_comb begin
    next_entry = '0;
    next_right = '0;
    next_used = '0;
    next_late = 1'b0;
    next_pick = '0;
    box_offset = '0;
    for (int v = 0; v < 9 * PHASES; v++) begin
      logic [4:0] base;
      logic [4:0] col;
      logic [4:0] entry;
      logic       hit;
      hit = (next_step == 5'(v));
      base = 5'(GROUP * (v / PHASES));
      col = entry_col(base, split);
      for (int k = 0; k < OFFSETS; k++) begin
        box_offset[k] = box_offset[k] | (hit && BOX_OFFSETS[5*k +: 5] == col - 5'd2);
      end
      entry = base + 5'(UNITS * (v % PHASES));
      next_entry = next_entry | (hit ? entry : 5'd0);
      for (int u = 0; u < UNITS; u++) begin
        logic [4:0] unit_entry;
        unit_entry = entry + 5'(u);
        if (SHARED && u == UNITS - 1 && v % PHASES == 1) begin
          unit_entry = base + 5'(u);
        end
        next_right[u] = next_right[u] | (hit && entry_right(unit_entry, split));
        next_used[u] = next_used[u] | (hit && UNITS * (v % PHASES) + u < GROUP && entry + 5'(u) < entries);
        for (int p = 0; p < 3; p++) begin
          logic [4:0] edge_entry;
          logic [4:0] split_col;
          logic [4:0] unit_col;
          logic [4:0][PICKS-1:0] pick;
          edge_entry = SPLITS[5*p +: 5];
          split_col = entry_col(base, edge_entry);
          unit_col = entry_col(unit_entry, edge_entry);
          pick = next_pick[u];
          for (int j = 0; j < 5; j++) begin
            pick[j] = pick[j] | ({PICKS{hit && split_hot[p]}}
                    & window_pick(2'(unit_col - split_col), unit_col - 5'd2, p == 2, entry_right(unit_entry, edge_entry), 3'(j)));
          end
          next_pick[u] = pick;
        end
      end
      next_late = next_late | (hit && SHARED && v % PHASES == 1 && base + 5'(UNITS - 1) < entries);
    end
  end

  always_ff @(posedge clk) begin
    issue_entry <= next_entry;
    issue_right <= next_right;
    issue_used <= next_used;
    issue_late <= next_late;
  end

  // Each pick bit steers ten bits in each window row, so it has one copy for each pair of rows.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      issue_pick[u] <= {PICK_COPIES{next_pick[u]}};
    end
  end

  // TAP SELECTS
  // The selects go out one clock ahead of the read, for the issue step and box line of the next
  // clock, and the line buffer registers them. Rows are placed against the line buffer of this
  // clock, and the line buffer moves them with a shift in this clock. After a job's last line the
  // rows are not those of the next job, but no start follows before they have been formed again.
  logic [ROWS-3:0][5:0] buffer_stream;    // stream index of line buffer row s+2
  logic [4:0]           named_row2;       // window rows named against line buffer row 2

  always_comb begin
    for (int s = 0; s < ROWS - 2; s++) begin
      buffer_stream[s] = 6'(out_stream + 6'(s) - 6'd1);
    end
    for (int r = 0; r < 5; r++) begin
      logic [5:0] stream;
      logic [3:0] boundary;
      logic [ROWS+1:0] source;
      stream = rows_ahead ? row_stream[r + 1] : row_stream[r];
      boundary = rows_ahead ? row_boundary[r + 1] : row_boundary[r];
      source = '0;
      source[ROWS+1:ROWS-2] = boundary;
      for (int s = 0; s < ROWS - 2; s++) begin
        if (boundary == 4'd0 && stream == buffer_stream[s]) begin
          source[s] = 1'b1;
        end
      end
      box_source[r] = source;
      named_row2[r] = source[0];
    end
  end

  // The checks wait for the first reset, because a random start of the
  // registers would trip them before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Tap checks
  // A row named against line buffer row 2 has left the buffer after a shift, so it must never be read then.
  // Every row of an issue must name a source, since a row that has moved above row 2 names none
  // and the tap would read zeros.
  logic [4:0]           previous_row2;
  logic [5:0]           previous_out_stream;
  logic [4:0][ROWS+1:0] previous_source;

  always_ff @(posedge clk) begin
    previous_row2 <= named_row2;
    previous_out_stream <= out_stream;
    previous_source <= box_source;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && (start || busy)) begin
      a_tap_row: assert (previous_row2 == 5'd0 || out_stream == previous_out_stream);
      for (int r = 0; r < 5; r++) begin
        a_tap_reach: assert (previous_source[r] != '0);
      end
    end
    if (reset_seen && !rst) begin
      a_pairs_lanes: assert (!rd_pairs || LANES == 1);
      a_step_table: assert (next_step < 5'(9 * PHASES));
    end
  end

  // BOX WINDOW REGISTERS
  // Each unit takes its own 5x5 window, cut from the tap at its centre. On a piece the window is
  // substituted by the side of the unit's entry, since the entries of one clock can lie on
  // both sides of the stripe boundary.
  logic [UNITS-1:0][4:0][4:0][SAMPLE_W-1:0] unit_window;
  logic [UNITS-1:0][4:0][4:0][SAMPLE_W-1:0] s00_window;
  logic [UNITS-1:0][3:0]                    s00_set;
  logic                                     s00_bd10;
  logic                                     s00_last_pass;

  // Every window sample is one flat AND-OR of seven terms under its registered pick.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit_window
    logic [PICK_COPIES-1:0][4:0][PICKS-1:0] copies;
    logic [4:0][4:0][SAMPLE_W-1:0]          cut;

    assign copies = issue_pick[u];

    always_comb begin
      for (int r = 0; r < 5; r++) begin
        logic [4:0][PICKS-1:0] unit_pick;
        logic [6:0][SAMPLE_W-1:0] row;
        logic [4:0][SAMPLE_W-1:0] cut_row;
        unit_pick = copies[r / 2];
        row = box_window[r];
        for (int j = 0; j < 5; j++) begin
          logic [PICKS-1:0] pick;
          logic [PICKS-1:0][SAMPLE_W-1:0] sources;
          logic [PICKS*SAMPLE_W-1:0] terms;
          logic [SAMPLE_W-1:0] word;
          pick = unit_pick[j];
          sources = {box_side[r], row[j + 2], row[j + 1], row[j]};
          for (int k = 0; k < PICKS; k++) begin
            terms[SAMPLE_W*k +: SAMPLE_W] = {SAMPLE_W{pick[k]}} & sources[k];
          end
          for (int b = 0; b < SAMPLE_W; b++) begin
            logic [PICKS-1:0] bits;
            for (int k = 0; k < PICKS; k++) begin
              bits[k] = terms[SAMPLE_W*k + b];
            end
            word[b] = |bits;
          end
          cut_row[j] = word;
        end
        cut[r] = cut_row;
      end
    end

    assign unit_window[u] = cut;
  end

  always_ff @(posedge clk) begin
    s00_window <= unit_window;
    for (int u = 0; u < UNITS; u++) begin
      s00_set[u] <= job_set[issue_right[u]];
    end
    s00_bd10 <= job_bd10;
    s00_last_pass <= !issue_late;
  end

  // TAGS
  logic [TAG_LAT-1:0][UNITS-1:0] tag_valid;
  logic [TAG_LAT-1:0]            tag_late;
  logic [TAG_LAT-1:0]            tag_odd;
  logic [TAG_LAT-1:0][4:0]       tag_entry;
  logic [TAG_LAT-1:0][2:0]       tag_array;
  logic [TAG_LAT-1:0][1:0]       tag_odd_array;
  logic [TAG_LAT-1:0]            tag_pairs;
  logic [TAG_LAT-1:0]            tag_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_late <= '0;
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        tag_valid[0][u] <= (start || busy) && issue_used[u];
      end
      tag_late[0] <= (start || busy) && issue_late;
      for (int k = 1; k < TAG_LAT; k++) begin
        tag_valid[k] <= tag_valid[k - 1];
        tag_late[k] <= tag_late[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_odd[0] <= line_odd;
    tag_entry[0] <= issue_entry;
    tag_array[0] <= line_array;
    tag_odd_array[0] <= (job_context && !line_odd) ? ((odd_array == 2'd0) ? 2'd2 : odd_array - 2'd1) : odd_array;
    tag_pairs[0] <= job_context;
    tag_half[0] <= !line_odd;
    for (int k = 1; k < TAG_LAT; k++) begin
      tag_odd[k] <= tag_odd[k - 1];
      tag_entry[k] <= tag_entry[k - 1];
      tag_array[k] <= tag_array[k - 1];
      tag_odd_array[k] <= tag_odd_array[k - 1];
      tag_pairs[k] <= tag_pairs[k - 1];
      tag_half[k] <= tag_half[k - 1];
    end
  end

  // BOX UNITS
  logic [UNITS-1:0][8:0]  unit_a1;
  logic [UNITS-1:0][17:0] unit_b1;
  logic [UNITS-1:0][8:0]  unit_a0;
  logic [UNITS-1:0][17:0] unit_b0;

  cdlr_sgr_box #(
    .UNITS      (UNITS),
    .SHARED_LAST(SHARED)
  ) u_box (
    .clk      (clk),
    .window   (s00_window),
    .set      (s00_set),
    .bd10     (s00_bd10),
    .last_pass(s00_last_pass),
    .a0       (unit_a0),
    .b0       (unit_b0),
    .a1       (unit_a1),
    .b1       (unit_b1)
  );

  // A/B LINE ARRAYS
  // Five pass-1 lines cover the three that an output line reads and the two lead-in lines of the next plane.
  logic [4:0][ENTRIES-1:0][26:0] line1;
  logic [2:0][ENTRIES-1:0][26:0] line0;

  // Entry e always comes from one unit, so each entry has one data source.
  // The arrays are generated rather than looped because Icarus takes a
  // variable index only in the last packed dimension.
  for (genvar a = 0; a < 5; a++) begin : g_line1
    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        int u;
        u = (e % GROUP) % UNITS;
        if (tag_valid[TAG_LAT-1][u] && tag_entry[TAG_LAT-1] == 5'(e - u) && tag_array[TAG_LAT-1] == 3'(a)) begin
          line1[a][e] <= {unit_b1[u], unit_a1[u]};
        end
      end
    end
  end

  // The shared last unit writes pass 0 with the tags of the group's second clock, whose entry is one higher.
  function automatic logic pass0_written(input int e, input int u, input logic [UNITS-1:0] valid,
                                         input logic late, input logic [4:0] entry);
    if (SHARED && u == UNITS - 1) begin
      return late && entry == 5'(e + 1);
    end
    return valid[u] && entry == 5'(e - u);
  endfunction

  // On a piece every box line stores pass 0 of its odd-column entries, k = 0 to 12 in column order:
  // column 3, column 5 on the left, column 5 on the right, then odd columns 7 to 25. An array holds
  // the pair of an odd line (entries 2k) and the even line after it (entries 2k+1), so the
  // three rows that an output line reads span two arrays and share one read base.
  function automatic int pair_entry(input int j);
    int k;
    k = j / 2;
    return (k == 2) ? 4 : 2 * k + 1;
  endfunction

  for (genvar a = 0; a < 3; a++) begin : g_line0
    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        int u;
        int pu;
        logic line_written;
        logic pair_written;
        u = (e % GROUP) % UNITS;
        pu = (pair_entry(e) % GROUP) % UNITS;
        line_written = !tag_pairs[TAG_LAT-1] && tag_odd[TAG_LAT-1]
                    && pass0_written(e, u, tag_valid[TAG_LAT-1], tag_late[TAG_LAT-1], tag_entry[TAG_LAT-1]);
        pair_written = tag_pairs[TAG_LAT-1] && tag_half[TAG_LAT-1] == (e % 2 == 1) && pair_entry(e) < ENTRIES
                    && pass0_written(pair_entry(e), pu, tag_valid[TAG_LAT-1], tag_late[TAG_LAT-1], tag_entry[TAG_LAT-1]);
        if ((line_written || pair_written) && tag_odd_array[TAG_LAT-1] == 2'(a)) begin
          line0[a][e] <= pair_written ? {unit_b0[pu], unit_a0[pu]} : {unit_b0[u], unit_a0[u]};
        end
      end
    end
  end

  // A/B READ
  // window1 and window0 hold entries b to b+5 of each neighbourhood row.
  logic [2:0][5:0][26:0] window1;
  logic [2:0][5:0][26:0] window0;

  if (LANES == 2) begin : g_read_pair
    // Two lanes read b to b+3 and step b by 2, or by 4 after the edge clock.
    // Only b+2 and b+3 need the base multiplexer. b and b+1 were read one
    // clock earlier and are held, entries 0 and 1 of the first clock and
    // b+4 and b+5 of the edge clock lie at fixed entries.
    logic [4:0][1:0][26:0] next1;
    logic [2:0][1:0][26:0] next0;
    logic [4:0][1:0][26:0] fixed1;
    logic [2:0][1:0][26:0] fixed0;
    logic [2:0][1:0][26:0] next_row1;
    logic [2:0][1:0][26:0] next_row0;
    logic [2:0][1:0][26:0] fixed_row1;
    logic [2:0][1:0][26:0] fixed_row0;
    logic [2:0][1:0][26:0] held1;
    logic [2:0][1:0][26:0] held0;
    logic [11:0]           rd_base;

    assign rd_base = rd_base_copy[0];

    always_comb begin
      for (int e = 0; e < 2; e++) begin
        for (int a = 0; a < 5; a++) begin
          next1[a][e] = '0;
          for (int k = 0; k < 12; k++) begin
            if (rd_base[k]) begin
              next1[a][e] = next1[a][e] | line1[a][2 * k + 2 + e];
            end
          end
          fixed1[a][e] = rd_base[0] ? line1[a][e] : rd_base[5] ? line1[a][14 + e] : line1[a][10 + e];
        end
        for (int a = 0; a < 3; a++) begin
          next0[a][e] = '0;
          for (int k = 0; k < 12; k++) begin
            if (rd_base[k]) begin
              next0[a][e] = next0[a][e] | line0[a][2 * k + 2 + e];
            end
          end
          fixed0[a][e] = rd_base[0] ? line0[a][e] : rd_base[5] ? line0[a][14 + e] : line0[a][10 + e];
        end
      end
      for (int r = 0; r < 3; r++) begin
        next_row1[r] = '0;
        fixed_row1[r] = '0;
        next_row0[r] = '0;
        fixed_row0[r] = '0;
        for (int a = 0; a < 5; a++) begin
          if (rd_line1[r][a]) begin
            next_row1[r] = next_row1[r] | next1[a];
            fixed_row1[r] = fixed_row1[r] | fixed1[a];
          end
        end
        for (int a = 0; a < 3; a++) begin
          if (rd_line0[r][a]) begin
            next_row0[r] = next_row0[r] | next0[a];
            fixed_row0[r] = fixed_row0[r] | fixed0[a];
          end
        end
        window1[r] = {fixed_row1[r], next_row1[r], rd_base[0] ? fixed_row1[r] : held1[r]};
        window0[r] = {fixed_row0[r], next_row0[r], rd_base[0] ? fixed_row0[r] : held0[r]};
      end
    end

    always_ff @(posedge clk) begin
      for (int r = 0; r < 3; r++) begin
        held1[r] <= rd_edge ? fixed_row1[r] : next_row1[r];
        held0[r] <= rd_edge ? fixed_row0[r] : next_row0[r];
      end
    end

    // READ ORDER CHECK
    logic [11:0] previous_base;
    logic        previous_edge;

    always_ff @(posedge clk) begin
      previous_base <= rd_base;
      previous_edge <= rd_edge;
    end

    always_ff @(posedge clk) begin
      if (reset_seen && !rst && !rd_base[0]) begin
        a_read_order: assert (rd_base == (previous_edge ? previous_base << 2 : previous_base << 1));
      end
    end
  end else begin : g_read_direct
    // Six entries from the base are cut out of every array once, then each neighbourhood row picks its array.
    logic [4:0][5:0][26:0] column1;
    logic [2:0][5:0][26:0] column0;

    // Arrays and rows pass through whole-row variables because Icarus takes
    // a variable index only in the last packed dimension.
    always_comb begin
      for (int a = 0; a < 5; a++) begin
        logic [ENTRIES-1:0][26:0] stored;
        logic [5:0][26:0] column;
        logic [11:0] base;
        stored = line1[a];
        base = rd_base_copy[a];
        for (int e = 0; e < 6; e++) begin
          column[e] = '0;
          for (int k = 0; k < 12; k++) begin
            if (base[k] && 2 * k + e < ENTRIES) begin
              column[e] = column[e] | stored[2 * k + e];
            end
          end
        end
        column1[a] = column;
      end
      for (int a = 0; a < 3; a++) begin
        logic [ENTRIES-1:0][26:0] stored;
        logic [5:0][26:0] column;
        logic [11:0] base;
        stored = line0[a];
        base = rd_base_copy[5 + a];
        for (int e = 0; e < 6; e++) begin
          column[e] = '0;
          for (int k = 0; k < 12; k++) begin
            if (base[k] && 2 * k + e < ENTRIES) begin
              column[e] = column[e] | stored[2 * k + e];
            end
          end
        end
        column0[a] = column;
      end
      for (int r = 0; r < 3; r++) begin
        logic [4:0] pick1;
        logic [2:0] pick0;
        pick1 = rd_line1[r];
        pick0 = rd_line0[r];
        window1[r] = '0;
        window0[r] = '0;
        for (int a = 0; a < 5; a++) begin
          if (pick1[a]) begin
            window1[r] = window1[r] | column1[a];
          end
        end
        for (int a = 0; a < 3; a++) begin
          if (pick0[a]) begin
            window0[r] = window0[r] | column0[a];
          end
        end
      end
    end
  end

  // At the edge clock lane 0 takes entries 0, 1, 3 (left) and lane 1 entries 2, 4, 5 (right).
  // Pass 0 of a piece takes, for each line of the pair, slot k of the base in columns 0 and 1 and
  // slot k+1 in column 2, so that the lane finds the entries of an odd output row in column 1 and
  // those of an even row in columns 0 and 2 once it has transposed them.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_read
    always_comb begin
      for (int r = 0; r < 3; r++) begin
        logic [5:0][26:0] row1;
        logic [5:0][26:0] row0;
        row1 = window1[r];
        row0 = window0[r];
        for (int c = 0; c < 3; c++) begin
          int e;
          int pair;
          if (!rd_edge) begin
            e = l + c;
          end else if (l == 0) begin
            e = (c == 2) ? 3 : c;
          end else begin
            e = (c == 0) ? 2 : c + 3;
          end
          pair = (c == 2) ? 2 : 0;
          {rd_b1[l][3 * r + c], rd_a1[l][3 * r + c]} = row1[e];
          if (rd_pairs) begin
            {rd_b0[l][3 * r + c], rd_a0[l][3 * r + c]} = rd_pair_half[r] ? row0[pair + 1] : row0[pair];
          end else begin
            {rd_b0[l][3 * r + c], rd_a0[l][3 * r + c]} = row0[e];
          end
        end
      end
    end
  end

endmodule
