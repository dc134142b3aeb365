// Restoration input line buffer, stripe-boundary rows and the window taps of the output and box fronts.
module cdlr_seq_rlb
  import cdlr_pkg::*;
#(
  parameter int ROWS = 12,
  parameter int OUT_COLS = LANES + 6,
  parameter int OUT_ENTRIES = 22 / LANES
) (
  input  logic                              clk,

  // ROW SHIFT, ONE PER OUTPUT LINE, A CLOCK AHEAD
  input  logic                              shift_next,

  // CDEF RESULTS AND INTERIOR WORDS
  // Enables, rows and columns come one clock before their data, with rows numbered as the
  // buffer stands in that clock before its own shift.
  input  logic [LANES-1:0]                  cdef_we_next,
  input  logic [3:0]                        cdef_row_next,
  input  logic [LANES-1:0][4:0]             cdef_col_next,
  input  logic [LANES-1:0][SAMPLE_W-1:0]    cdef_data,
  input  logic                              intr_we_next,
  input  logic [3:0]                        intr_row_next,
  input  logic [4:0]                        intr_col_next,
  input  logic [5:0][SAMPLE_W-1:0]          intr_data,
  input  logic                              side_we_next,   // side samples D0 to D3, only with an interior write
  input  logic [3:0][SAMPLE_W-1:0]          side_data,

  // BOUNDARY WORDS
  input  logic                              bnd_we,
  input  logic [1:0]                        bnd_row,
  input  logic [2:0]                        bnd_word,
  input  logic [5:0][SAMPLE_W-1:0]          bnd_data,

  // OUTPUT WINDOW: rows 0..6 from sources {rows 0..6, boundary rows 0..3}
  input  logic [6:0]                        out_first,      // first clock of a line, one copy per row
  input  logic [10:0][OUT_ENTRIES-1:0]     out_entry,      // one-hot clock t of a line, whose window ends in columns from LANES*t+6, one copy per source
  input  logic [6:0][10:0]                  out_source,     // one-hot per window row
  input  logic                              out_valid,      // issue clock, for the window check
  input  logic [4:0]                        out_position,   // position of lane 0, for the window check
  input  logic                              check_en,       // first reset seen, for the checks
  output logic [6:0][OUT_COLS-1:0][SAMPLE_W-1:0] out_window,
  output logic [6:0][3:0][SAMPLE_W-1:0]     out_side,       // side samples of each window row's source row

  // BOX WINDOW: rows 0..4 from sources {rows 2..ROWS-1, boundary rows 0..3}, selected a clock ahead
  input  logic [12:0]                       box_offset,     // one-hot over BOX_OFFSETS
  input  logic [4:0][ROWS+1:0]              box_source,
  output logic [4:0][6:0][SAMPLE_W-1:0]     box_window,
  output logic [4:0][3:0][SAMPLE_W-1:0]     box_side        // side samples of each box row's source row
);

  localparam int WIDTH = 28;
  localparam int BOX_SOURCES = ROWS + 2;
  localparam int OFFSETS = 13;
  localparam logic [5*OFFSETS-1:0] BOX_OFFSETS = {5'd22, 5'd19, 5'd16, 5'd13, 5'd11, 5'd10, 5'd9, 5'd8, 5'd7, 5'd6,
                                                  5'd4, 5'd3, 5'd0};   // offset k at [5*k +: 5]
  localparam int GROUPS = WIDTH / 2;   // column pairs, one shift copy each

  logic [ROWS-1:0][WIDTH-1:0][SAMPLE_W-1:0] line_row;
  logic [3:0][WIDTH-1:0][SAMPLE_W-1:0]      bnd_line;

  // SHIFT COPIES
  // The shift would steer all 3,360 row flops, so it is registered from its D input in one copy
  // for every column pair of every row (20 loads each), and in two more for the selects below.
  logic shift;                       // shift of this clock, for the box tap
  logic shift_row;

  (* keep *)
  always_ff @(posedge clk) begin
    shift <= shift_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    shift_row <= shift_next;
  end

  // WRITE SELECTS
  // Every column has one possible source for each kind of write, so the data need no multiplexer:
  // CDEF results of lane c mod LANES at every column (columns 0-5 and 22-27 only on crossing rows),
  // interior sample c mod 6 at columns 0-5, 14-19 and 22-27, boundary sample c mod 6 of word c/6.
  // A row select names the row that takes the write at the end of the next clock. It is decoded a
  // clock ahead, when the buffer can still move twice before the write lands (the shift of this
  // clock and that of the write clock), so the row number is compared with p plus both shifts.
  logic [WIDTH-1:0] cdef_take;       // [column]
  logic [WIDTH-1:0] intr_take;
  logic [ROWS-1:0]  cdef_row_take;   // [row], registered
  logic [ROWS-1:0]  intr_row_take;
  logic             side_take;
  logic [3:0]       row_move;

  assign row_move = 4'(shift_row) + 4'(shift_next);

  // Columns that a kind of write never reaches get no select register.
  for (genvar c = 0; c < WIDTH; c++) begin : g_column_take
    localparam int LANE = c % LANES;
    logic cdef_column_take;

    always_ff @(posedge clk) begin
      cdef_column_take <= cdef_we_next[LANE] && cdef_col_next[LANE] == 5'(c);
    end

    assign cdef_take[c] = cdef_column_take;

    if (c < 6 || (c >= 14 && c < 20) || c >= 22) begin : g_intr
      localparam logic [4:0] START = (c < 6) ? 5'd0 : (c < 20) ? 5'd14 : 5'd22;
      logic take;

      (* keep *)
      always_ff @(posedge clk) begin
        take <= intr_we_next && intr_col_next == START;
      end

      assign intr_take[c] = take;
    end else begin : g_no_intr
      assign intr_take[c] = 1'b0;
    end
  end

  for (genvar p = 0; p < ROWS; p++) begin : g_row_take
    always_ff @(posedge clk) begin
      cdef_row_take[p] <= cdef_row_next == 4'(p) + row_move;
      intr_row_take[p] <= intr_row_next == 4'(p) + row_move;
    end
  end

  always_ff @(posedge clk) begin
    side_take <= side_we_next;
  end

  // LINE ROWS
  // Rows are generated rather than looped because Icarus takes a variable index only in the last
  // packed dimension. The last row has no row behind it and keeps its samples on a shift.
  for (genvar p = 0; p < ROWS; p++) begin : g_line_row
    localparam int NEXT = (p < ROWS - 1) ? p + 1 : p;

    logic [GROUPS-1:0] shift_here;

    for (genvar g = 0; g < GROUPS; g++) begin : g_shift
      (* keep *)
      always_ff @(posedge clk) begin
        shift_here[g] <= shift_next;
      end
    end

    // The other inputs of a sample are one-hot terms of an AND-OR, which maps to fewer cells than
    // nested selects. The interior word comes straight from u_intr, so it keeps one select of its own.
    for (genvar c = 0; c < WIDTH; c++) begin : g_column
      localparam int INTR_INDEX = (c >= 22) ? c - 22 : (c >= 14 && c < 20) ? c - 14 : c % 6;

      logic cdef_write;
      logic move;
      logic hold;

      assign cdef_write = cdef_row_take[p] && cdef_take[c];
      assign move = !cdef_write && shift_here[c / 2];
      assign hold = !cdef_write && !shift_here[c / 2];

      always_ff @(posedge clk) begin
        if (intr_row_take[p] && intr_take[c]) begin
          line_row[p][c] <= intr_data[INTR_INDEX];
        end else begin
          line_row[p][c] <= ({SAMPLE_W{cdef_write}} & cdef_data[c % LANES])
                          | ({SAMPLE_W{move}} & line_row[NEXT][c])
                          | ({SAMPLE_W{hold}} & line_row[p][c]);
        end
      end
    end
  end

  // SIDE COLUMNS
  // D0 to D3 of a piece's line, the deblocked samples of its first four positions, sit beside the
  // row and shift with it, so a change between vertical and horizontal jobs never meets the
  // boundary rows. They are written with the row's first interior word.
  logic [ROWS-1:0][3:0][SAMPLE_W-1:0] line_side;

  for (genvar p = 0; p < ROWS; p++) begin : g_line_side
    localparam int NEXT = (p < ROWS - 1) ? p + 1 : p;

    logic shift_side;

    (* keep *)
    always_ff @(posedge clk) begin
      shift_side <= shift_next;
    end

    always_ff @(posedge clk) begin
      if (side_take && intr_row_take[p]) begin
        line_side[p] <= side_data;
      end else if (shift_side) begin
        line_side[p] <= line_side[NEXT];
      end
    end
  end

  // BOUNDARY ROWS
  for (genvar r = 0; r < 4; r++) begin : g_bnd_line
    always_ff @(posedge clk) begin
      for (int c = 0; c < WIDTH; c++) begin
        if (bnd_we && bnd_row == 2'(r) && bnd_word == 3'(c / 6)) begin
          bnd_line[r][c] <= bnd_data[c % 6];
        end
      end
    end
  end

  // OUTPUT WINDOW TAP
  // A window is six held columns and the LANES columns that enter it, which are picked by the clock
  // of the line. The held columns come from the fixed columns 0 to 5 of the rows in a line's first
  // clock and from the window of the clock before in the others. They stay valid because no row
  // that a line reads is shifted or written before the line's last issue clock.
  localparam int HELD = OUT_COLS - LANES;

  logic [10:0][HELD-1:0][SAMPLE_W-1:0]     start_column;   // [source]
  logic [10:0][LANES-1:0][SAMPLE_W-1:0]    entry_column;
  logic [6:0][HELD-1:0][SAMPLE_W-1:0]      held_window;

  // Rows pass through whole-row variables for the same reason.
  always_comb begin
    for (int s = 0; s < 11; s++) begin
      logic [WIDTH-1:0][SAMPLE_W-1:0] source_row;
      logic [LANES-1:0][SAMPLE_W-1:0] column;
      logic [OUT_ENTRIES-1:0] entry_select;
      source_row = (s < 7) ? line_row[s] : bnd_line[s - 7];
      entry_select = out_entry[s];
      for (int j = 0; j < LANES; j++) begin
        column[j] = '0;
        for (int t = 0; t < OUT_ENTRIES; t++) begin
          if (entry_select[t] && LANES * t + HELD + j < WIDTH) begin
            column[j] = column[j] | source_row[LANES * t + HELD + j];
          end
        end
      end
      start_column[s] = source_row[HELD-1:0];
      entry_column[s] = column;
    end
  end

  for (genvar r = 0; r < 7; r++) begin : g_out_row
    logic [HELD-1:0][SAMPLE_W-1:0]     first;
    logic [LANES-1:0][SAMPLE_W-1:0]    entry;

    always_comb begin
      first = '0;
      entry = '0;
      for (int s = 0; s < 11; s++) begin
        if (OUT_SOURCES[11*r + s] && out_source[r][s]) begin
          first = first | start_column[s];
          entry = entry | entry_column[s];
        end
      end
    end

    assign out_window[r] = {entry, out_first[r] ? first : held_window[r]};

    always_ff @(posedge clk) begin
      held_window[r] <= out_window[r][OUT_COLS-1:LANES];
    end
  end

  // The side samples of a window row come from its own source row, so a line clamped to the
  // first or last line of a piece takes that line's samples. Boundary rows have none.
  always_comb begin
    for (int r = 0; r < 7; r++) begin
      logic [10:0] source;
      source = out_source[r];
      out_side[r] = '0;
      for (int s = 0; s < 7; s++) begin
        if (OUT_SOURCES[11*r + s] && source[s]) begin
          out_side[r] = out_side[r] | line_side[s];
        end
      end
    end
  end

  // BOX WINDOW TAP
  // The box front presents its selects one clock before the read. A shift in that clock moves the
  // rows that they name up by one, so the source registers take it into account. A source select
  // steers a whole column of seven samples, so it has one copy for each pair of window columns.
  // The offset has one copy for each source row and pair of window columns (20 loads). The copies
  // are loaded from box_offset alone, because a column of a source row that no window row names is
  // never selected, and so the late source selects stay off their inputs.
  localparam int TAP_COPIES = 4;

  logic [4:0][BOX_SOURCES-1:0]                         tap_next;
  logic [TAP_COPIES-1:0][BOX_SOURCES-1:0][OFFSETS-1:0] tap_offset;   // [column pair][source]
  logic [TAP_COPIES-1:0][4:0][BOX_SOURCES-1:0]         tap_source;   // [column pair]
  logic [BOX_SOURCES-1:0][6:0][SAMPLE_W-1:0]           box_column;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [BOX_SOURCES-1:0] source;
      source = box_source[r];
      if (shift) begin
        source[ROWS-3:0] = {1'b0, source[ROWS-3:1]};
      end
      tap_next[r] = source;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tap_offset <= {(TAP_COPIES * BOX_SOURCES){box_offset}};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int g = 0; g < TAP_COPIES; g++) begin
      tap_source[g] <= tap_next;
    end
  end

  // Both selects are flat AND-OR terms, reduced bit by bit, so that each maps to a tree of a few
  // levels. An if inside the loop would build a chain of multiplexers through every term.
  for (genvar s = 0; s < BOX_SOURCES; s++) begin : g_box_column
    logic [WIDTH-1:0][SAMPLE_W-1:0] source_row;
    logic [6:0][SAMPLE_W-1:0]       column;

    if (s < ROWS - 2) begin : g_line
      assign source_row = line_row[s + 2];
    end else begin : g_boundary
      assign source_row = bnd_line[s - ROWS + 2];
    end

    always_comb begin
      for (int j = 0; j < 7; j++) begin
        logic [BOX_SOURCES-1:0][OFFSETS-1:0] copy;
        logic [OFFSETS-1:0] offset;
        logic [OFFSETS*SAMPLE_W-1:0] terms;   // offset k at [SAMPLE_W*k +: SAMPLE_W]
        logic [SAMPLE_W-1:0] word;
        copy = tap_offset[j / 2];
        offset = copy[s];
        for (int k = 0; k < OFFSETS; k++) begin
          terms[SAMPLE_W*k +: SAMPLE_W] = '0;
          if (int'(BOX_OFFSETS[5*k +: 5]) + j < WIDTH) begin
            terms[SAMPLE_W*k +: SAMPLE_W] = {SAMPLE_W{offset[k]}} & source_row[int'(BOX_OFFSETS[5*k +: 5]) + j];
          end
        end
        for (int b = 0; b < SAMPLE_W; b++) begin
          logic [OFFSETS-1:0] bits;
          for (int k = 0; k < OFFSETS; k++) begin
            bits[k] = terms[SAMPLE_W*k + b];
          end
          word[b] = |bits;
        end
        column[j] = word;
      end
    end

    assign box_column[s] = column;
  end

  for (genvar r = 0; r < 5; r++) begin : g_box_row
    logic [6:0][SAMPLE_W-1:0] window_row;

    always_comb begin
      for (int j = 0; j < 7; j++) begin
        logic [4:0][BOX_SOURCES-1:0] copy;
        logic [BOX_SOURCES-1:0] source;
        logic [BOX_SOURCES*SAMPLE_W-1:0] terms;   // source s at [SAMPLE_W*s +: SAMPLE_W]
        logic [SAMPLE_W-1:0] word;
        copy = tap_source[j / 2];
        source = copy[r];
        for (int s = 0; s < BOX_SOURCES; s++) begin
          logic [6:0][SAMPLE_W-1:0] column;
          column = box_column[s];
          terms[SAMPLE_W*s +: SAMPLE_W] = {SAMPLE_W{source[s]}} & column[j];
        end
        for (int b = 0; b < SAMPLE_W; b++) begin
          logic [BOX_SOURCES-1:0] bits;
          for (int s = 0; s < BOX_SOURCES; s++) begin
            bits[s] = terms[SAMPLE_W*s + b];
          end
          word[b] = |bits;
        end
        window_row[j] = word;
      end
    end

    assign box_window[r] = window_row;
  end

  // A box row takes the side samples of its own source row, as the output rows do. Boundary rows
  // have none. The copy of the source select that serves column 6 alone steers them.
  localparam int SIDE_W = 4 * SAMPLE_W;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [4:0][BOX_SOURCES-1:0] copy;
      logic [BOX_SOURCES-1:0] source;
      logic [(ROWS-2)*SIDE_W-1:0] terms;   // source s at [SIDE_W*s +: SIDE_W]
      logic [SIDE_W-1:0] word;
      copy = tap_source[TAP_COPIES - 1];
      source = copy[r];
      for (int s = 0; s < ROWS - 2; s++) begin
        terms[SIDE_W*s +: SIDE_W] = {SIDE_W{source[s]}} & line_side[s + 2];
      end
      for (int b = 0; b < SIDE_W; b++) begin
        logic [ROWS-3:0] bits;
        for (int s = 0; s < ROWS - 2; s++) begin
          bits[s] = terms[SIDE_W*s + b];
        end
        word[b] = |bits;
      end
      box_side[r] = word;
    end
  end

  // CHECKS
  // A window from the held register must equal its rows read at the position of the clock.
  logic [6:0][OUT_COLS-1:0][SAMPLE_W-1:0] direct_window;

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      logic [OUT_COLS-1:0][SAMPLE_W-1:0] window;
      logic [10:0] source;
      source = out_source[r];
      window = '0;
      for (int s = 0; s < 11; s++) begin
        logic [WIDTH-1:0][SAMPLE_W-1:0] source_row;
        source_row = (s < 7) ? line_row[s] : bnd_line[s - 7];
        if (OUT_SOURCES[11*r + s] && source[s]) begin
          for (int c = 0; c < OUT_COLS; c++) begin
            if (int'(out_position) + c < WIDTH) begin
              window[c] = window[c] | source_row[int'(out_position) + c];
            end
          end
        end
      end
      direct_window[r] = window;
    end
  end

  always_ff @(posedge clk) begin
    if (check_en && out_valid) begin
      a_out_window: assert (out_window == direct_window);
    end
    for (int l = 0; l < LANES; l++) begin
      if (check_en && cdef_we_next[l]) begin
        a_cdef_column: assert (cdef_col_next[l] < 5'(WIDTH));
      end
    end
  end

endmodule
