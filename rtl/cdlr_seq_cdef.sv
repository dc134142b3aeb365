// CDEF front: deblocked line buffer, CDEF windows for the lanes and write-back into the restoration line buffer.
module cdlr_seq_cdef
  import cdlr_pkg::*;
#(
  parameter int ROWS = 12
) (
  input  logic                               clk,
  input  logic                               rst,

  // JOB
  input  logic                               job_valid,
  input  logic                               job_slot,
  input  logic [1:0]                         job_plane,
  input  logic                               job_chroma,       // job_plane != 0, from a register
  input  logic [6:0]                         job_lines,        // CDEF lines, context lines included
  input  logic [6:0]                         job_out_lines,
  input  logic [1:0]                         job_context_begin,
  input  logic [2:0]                         job_fetch_base,   // band line of the first window row
  input  logic [4:0]                         job_crossing_rows,
  input  logic                               job_orient,
  input  logic [1:0]                         job_avail_begin,  // window rows on lines in [begin, end) from the fetch base lie in the plane
  input  logic [14:0]                        job_avail_end,
  input  logic                               job_bd10,
  input  logic [1:0]                         job_damping_m3,
  input  logic [7:0][11:0]                   job_cdef_str,
  input  logic [95:0]                        job_cdef_blocks,
  input  logic [23:0][7:0]                   job_dir,          // {var_log, var_nonzero, dir}
  output logic                               job_next,

  // LINE BUFFER STATE
  input  logic [5:0]                         out_stream,
  output logic [5:0]                         rows_done,

  // MEMORY READS
  output logic                               band_rd_en,
  output logic [2:0]                         band_rd_mem,      // MEM_Y0 .. MEM_V
  output logic [7:0]                         band_rd_addr,
  input  logic [127:0]                       band_rdata,
  output logic                               intr_rd_en,
  output logic [7:0]                         intr_rd_addr,
  input  logic [63:0]                        intr_rdata,
  output logic                               bnd_rd_en,        // interior words of context lines
  output logic [6:0]                         bnd_rd_addr,
  input  logic [63:0]                        bnd_rdata,

  // LANE CDEF PARTS
  output logic                               cdef_load,
  output logic [LANES-1:0][24:0][SAMPLE_W-1:0] cdef_window,
  output logic [24:0]                        cdef_avail,
  output logic [LANES-1:0]                   cdef_apply,
  output logic                               cdef_luma,
  output logic                               cdef_bd10,
  output logic [1:0]                         cdef_damping_m3,
  output logic [LANES-1:0][3:0]              cdef_pri_raw,
  output logic [LANES-1:0][1:0]              cdef_sec_raw,
  output logic [LANES-1:0][2:0]              cdef_dir,
  output logic [LANES-1:0]                   cdef_var_nonzero,
  output logic [LANES-1:0][3:0]              cdef_var_log,
  input  logic [LANES-1:0][SAMPLE_W-1:0]     cdef_sample,

  // LINE BUFFER WRITES, SELECTS A CLOCK BEFORE THE DATA
  output logic [LANES-1:0]                   wr_cdef_we_next,
  output logic [3:0]                         wr_cdef_row_next,
  output logic [LANES-1:0][4:0]              wr_cdef_col_next,
  output logic [LANES-1:0][SAMPLE_W-1:0]     wr_cdef_data,
  output logic                               wr_intr_we_next,
  output logic [3:0]                         wr_intr_row_next,
  output logic [4:0]                         wr_intr_col_next,
  output logic [5:0][SAMPLE_W-1:0]           wr_intr_data,
  output logic                               wr_side_we_next,  // with an interior write, into its row
  output logic [3:0][SAMPLE_W-1:0]           wr_side_data
);

  localparam int TAG_LAT = CDEF_LAT + 1;
  localparam int WIDE = 32;           // window row, crossing rows included
  localparam int STARTS = 28;         // first window columns of a line's issues

  logic       chroma;
  logic [4:0] steps;                  // LANES-wide positions in the current CDEF line
  logic       cross_line;             // the current line is a crossing row
  logic [4:0] base;                   // window column of position 0: 0 on crossing rows, else 6

  assign chroma = job_chroma;

  // BAND ROW FETCH
  // A band row is fetched into the staging row and pushed into the five-row window when the line
  // before it ends. Window rows are 32 samples: the band words fill columns 6 to 25 (chroma 6 to
  // 17) and, on the band rows of crossing rows, the wing word fills columns 0 to 5 and 26 to 31
  // (chroma 18 to 23).
  logic [WIDE-1:0][SAMPLE_W-1:0] staged;
  logic                      staged_full;
  logic [6:0]                fetch_row;        // next band row to fetch, counted from the fetch base
  logic [6:0]                fetch_line;       // band line of that row
  logic [1:0]                fetch_part;       // word of the row: band h = 0, h = 1, then the wing
  logic [1:0]                fetch_parts;
  logic                      fetch_wing;
  logic                      fetch_active;
  logic                      capture;
  logic [1:0]                capture_part;
  logic                      capture_wing;
  logic                      capture_last;
  logic                      push;
  logic [2:0]                pushed;           // rows pushed for the job, up to 5
  logic [4:0][WIDE-1:0][SAMPLE_W-1:0] band;

  // The fetch counts from zero and adds the base, because a job's fields reach the front only in
  // the clock in which the job becomes valid.
  assign fetch_line = fetch_row + 7'(job_fetch_base);
  assign fetch_wing = (job_crossing_rows != 5'd0) && fetch_row < 7'(job_crossing_rows) + 7'd4;
  assign fetch_parts = (chroma ? 2'd1 : 2'd2) + 2'(fetch_wing);

  always_ff @(posedge clk) begin
    if (rst || !job_valid) begin
      fetch_row <= 7'd0;
      fetch_part <= 2'd0;
      fetch_active <= 1'b0;
      capture <= 1'b0;
      staged_full <= 1'b0;
    end else begin
      capture <= band_rd_en;
      capture_part <= fetch_part;
      capture_last <= fetch_part == fetch_parts - 2'd1;
      capture_wing <= fetch_wing && fetch_part == fetch_parts - 2'd1;
      if (!fetch_active && !capture && (!staged_full || push)
          && fetch_row <= job_lines + 7'd3 && !job_next) begin
        fetch_active <= 1'b1;
      end else if (fetch_active) begin
        if (fetch_part != fetch_parts - 2'd1) begin
          fetch_part <= fetch_part + 2'd1;
        end else begin
          fetch_part <= 2'd0;
          fetch_active <= 1'b0;
          fetch_row <= fetch_row + 7'd1;
        end
      end
      if (capture && capture_last) begin
        staged_full <= 1'b1;
      end else if (push) begin
        staged_full <= 1'b0;
      end
      if (job_next) begin
        fetch_row <= 7'd0;
      end
    end
  end

  // Luma words 2r + h and wing words 136 + r, chroma words r and wing words 36 + r of the slot's half
  logic band_wing_read;

  assign band_wing_read = fetch_wing && fetch_part == fetch_parts - 2'd1;
  assign band_rd_en = fetch_active;
  assign band_rd_mem = chroma ? 3'(MEM_U + int'(job_plane) - 1) : 3'(MEM_Y0 + int'(job_slot));

  always_comb begin
    if (chroma) begin
      band_rd_addr = {job_slot, band_wing_read ? fetch_row + 7'd36 : fetch_line};
    end else begin
      band_rd_addr = band_wing_read ? 8'd136 + {1'b0, fetch_row} : {fetch_line, fetch_part[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      if (capture_wing) begin
        for (int k = 0; k < 6; k++) begin
          staged[k] <= band_rdata[10 * k +: 10];
          staged[(chroma ? 18 : 26) + k] <= band_rdata[10 * (k + 6) +: 10];
        end
      end else if (capture_part == 2'd0) begin
        for (int k = 0; k < 12; k++) begin
          staged[6 + k] <= band_rdata[10 * k +: 10];
        end
      end else begin
        for (int k = 0; k < 8; k++) begin
          staged[18 + k] <= band_rdata[10 * k +: 10];
        end
      end
    end
  end

  // Band rows shift one clock after the push, from registers, because push itself would steer
  // 1,600 flops. The staged row is not refilled before that clock. Row r shifts only once the
  // job has pushed 4 - r rows, which keeps the five enables apart in synthesis.
  logic [4:0] shift_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_row <= '0;
    end else begin
      for (int r = 0; r < 5; r++) begin
        shift_row[r] <= push && pushed >= 3'(4 - r);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (shift_row[r]) begin
        band[r] <= band[r + 1];
      end
    end
    if (shift_row[4]) begin
      band[4] <= staged;
    end
  end

  // LINE ISSUE
  logic       issuing;
  logic [4:0] step;
  logic [6:0] line;                  // CDEF line of the job
  logic [6:0] next_line;
  logic [5:0] stream;                // line buffer stream index of that line
  logic [5:0] ahead;
  logic       line_start;
  logic       line_end;

  assign cross_line = line < 7'(job_crossing_rows);
  assign base = cross_line ? 5'd0 : 5'd6;
  assign steps = cross_line ? (chroma ? 5'(20 / LANES) : 5'(28 / LANES)) : (chroma ? 5'(8 / LANES) : 5'(16 / LANES));

  assign ahead = stream - out_stream;
  assign line_start = job_valid && !issuing && pushed == 3'd5 && !job_next && ahead < 6'(ROWS - 3);
  assign line_end = issuing && step == steps - 5'd1;
  assign push = staged_full && (pushed != 3'd5 || line_end);
  assign next_line = !line_end ? line : (line == job_lines - 7'd1) ? 7'd0 : line + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      step <= 5'd0;
      line <= 7'd0;
      stream <= 6'd0;
      pushed <= 3'd0;
      job_next <= 1'b0;
    end else begin
      job_next <= 1'b0;
      if (push && pushed != 3'd5) begin
        pushed <= pushed + 3'd1;
      end
      if (line_start) begin
        issuing <= 1'b1;
        step <= 5'd0;
      end else if (line_end) begin
        issuing <= 1'b0;
        stream <= stream + 6'd1;
        line <= next_line;
        if (line == job_lines - 7'd1) begin
          pushed <= 3'd0;
          job_next <= 1'b1;
        end
      end else if (issuing) begin
        step <= step + 5'd1;
      end
    end
  end

  // JOB PARAMETERS
  // The job's strengths, block words and directions come from the slot's registers across the
  // block. They are static for the job, so they are registered here, and the block table one
  // clock later, well before the first issue, which waits for five band rows.
  logic [7:0][5:0]  plane_strength;
  logic [7:0][5:0]  entry_strength;      // {sec, pri} of each table entry for the job's plane
  logic [95:0]      entry_blocks;
  logic [23:0][7:0] block_dir;
  logic [23:0]      block_apply;
  logic [23:0][3:0] block_pri;
  logic [23:0][1:0] block_sec;
  logic [5:0][14:0] line_entry;          // {direction word, sec, pri, apply} of the line's block columns

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [11:0] coded;
      coded = job_cdef_str[e];
      plane_strength[e] = chroma ? coded[11:6] : coded[5:0];
    end
  end

  always_ff @(posedge clk) begin
    entry_strength <= plane_strength;
    entry_blocks <= job_cdef_blocks;
    block_dir <= job_dir;
    cdef_luma <= !chroma;
    cdef_bd10 <= job_bd10;
    cdef_damping_m3 <= job_damping_m3;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 24; b++) begin
      logic [3:0] nibble;
      logic [5:0] strength;
      nibble = entry_blocks[4 * b +: 4];
      strength = entry_strength[nibble[2:0]];
      block_apply[b] <= nibble[3];
      block_pri[b] <= strength[3:0];
      block_sec[b] <= strength[5:4];
    end
  end

  // CDEF WINDOWS
  logic [4:0][LANES+3:0][SAMPLE_W-1:0] slab;
  logic [4:0] row_avail;
  logic [4:0][STARTS-1:0] start_hot;     // one-hot first window column of the issue, for each window row
  logic [4:0] next_step;
  logic [7:0] next_line_block;
  logic [9:0] line_block_hot;            // one-hot block of the line along the band

  // Issue selects
  // The row availability, the start column decode and each lane's block fields are registered from
  // the step and line of the next issue. A line starts at the earliest one clock after the last
  // issue of the line before, so the line is final when they are loaded. The block of the line is
  // registered one clock earlier still, from the line of the next clock.
  //
  // Blocks along the band are the 8x8 block rows of a vertical job (4x4 in chroma) and the block
  // columns of a piece, counted from Bs, so a piece's line takes the fetch base. Across the band a
  // line crosses column groups of 8 (chroma 4) window columns. The band's two groups take block
  // 2k and 2k + 1 of block k along the band. On crossing rows the outer groups take blocks
  // 16 + 2m + k for m = 0 to 3, luma X-24, X-16, X+8 and X+16 and the chroma blocks co-located.
  assign next_step = issuing ? step + 5'd1 : 5'd0;
  assign next_line_block = chroma ? 8'((9'(next_line) + 9'(job_fetch_base)) >> 2)
                                  : 8'((9'(next_line) + 9'(job_fetch_base)) >> 3);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 10; k++) begin
      line_block_hot[k] <= (next_line_block == 8'(k));
    end
  end

  always_comb begin
    line_entry = '0;
    for (int k = 0; k < 10; k++) begin
      if (line_block_hot[k]) begin
        for (int b = 0; b < 2; b++) begin
          line_entry[2 + b] = line_entry[2 + b] | {block_dir[2 * k + b], block_sec[2 * k + b], block_pri[2 * k + b],
                                                   block_apply[2 * k + b]};
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (line_block_hot[k]) begin
        for (int m = 0; m < 4; m++) begin
          line_entry[(m < 2) ? m : m + 2] = line_entry[(m < 2) ? m : m + 2]
              | {block_dir[16 + 2 * m + k], block_sec[16 + 2 * m + k], block_pri[16 + 2 * m + k],
                 block_apply[16 + 2 * m + k]};
        end
      end
    end
  end

  // A window row outside the plane is unavailable to the filter, so its copy of the start decode
  // is cleared. Each copy then steers one row, and the copies stay apart in synthesis.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 5; r++) begin
      logic [8:0] window_row;
      logic       in_plane;
      logic [STARTS-1:0] row_start;
      window_row = 9'(line) + 9'(r);
      in_plane = window_row >= {7'd0, job_avail_begin} && $signed({6'd0, window_row}) < $signed(job_avail_end);
      for (int k = 0; k < STARTS; k++) begin
        row_start[k] = in_plane && next_step < steps && 6'(base) + 6'(LANES * int'(next_step)) == 6'(k);
      end
      row_avail[r] <= in_plane;
      start_hot[r] <= row_start;
    end
    // The column of the next issue is compared without forming step + 1.
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] column;
      logic [2:0] group;
      logic [14:0] entry;
      column = issuing ? 6'(base) + 6'(LANES * int'(step) + LANES + l + 2) : 6'(base) + 6'(l + 2);
      group = chroma ? 3'(column >> 2) : 3'(column >> 3) + 3'd1;
      entry = line_entry[group];
      cdef_apply[l] <= entry[0];
      cdef_pri_raw[l] <= entry[4:1];
      cdef_sec_raw[l] <= entry[6:5];
      cdef_dir[l] <= entry[9:7];
      cdef_var_nonzero[l] <= entry[10];
      cdef_var_log[l] <= entry[14:11];
    end
  end

  // Rows and windows pass through whole-row variables because Icarus takes a
  // variable index only in the last packed dimension.
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [WIDE-1:0][SAMPLE_W-1:0] band_row;
      logic [LANES+3:0][SAMPLE_W-1:0] slab_row;
      logic [STARTS-1:0] row_start;
      band_row = band[r];
      row_start = start_hot[r];
      for (int j = 0; j < LANES + 4; j++) begin
        slab_row[j] = '0;
        for (int k = 0; k < STARTS; k++) begin
          if (row_start[k] && k + j < WIDE) begin
            slab_row[j] = slab_row[j] | band_row[k + j];
          end
        end
      end
      slab[r] = slab_row;
    end
  end

  assign cdef_load = issuing;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        cdef_avail[5 * r + c] = row_avail[r];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      logic [24:0][SAMPLE_W-1:0] window;
      for (int r = 0; r < 5; r++) begin
        logic [LANES+3:0][SAMPLE_W-1:0] slab_row;
        slab_row = slab[r];
        for (int c = 0; c < 5; c++) begin
          window[5 * r + c] = slab_row[l + c];
        end
      end
      cdef_window[l] = window;
    end
  end

  // INTERIOR WORDS
  // Output line i of a job reads u_intr, and a context line q of a piece reads u_bnd (0 to 2 before
  // the output lines, 3 to 5 after them). Crossing rows read none, as the front fills them. The word
  // arrives a clock after its read, and the line buffer takes the write selects in the clock of the
  // read, with the row as the buffer stands in that clock.
  logic       context_line;
  logic [6:0] out_index;
  logic [2:0] context_index;
  logic       from_bnd;

  assign out_index = line - 7'(job_context_begin);
  assign context_line = line < 7'(job_context_begin) || out_index >= job_out_lines;
  assign context_index = (line < 7'(job_context_begin)) ? 3'(line) : 3'(out_index - job_out_lines) + 3'd3;

  assign intr_rd_en = issuing && step < 5'd2 && !cross_line && !context_line;
  assign intr_rd_addr = (chroma ? {1'b1, job_plane[1], 6'd0} : 8'd0) + {out_index, 1'b0} + {7'd0, step[0]};
  assign bnd_rd_en = issuing && step < 5'd2 && context_line;
  assign bnd_rd_addr = {job_slot, (chroma ? (job_plane[1] ? 6'd24 : 6'd12) : 6'd0) + {2'd0, context_index, step[0]}};

  assign wr_intr_we_next = (intr_rd_en || bnd_rd_en) && !rst;
  assign wr_intr_row_next = 4'(stream - out_stream + 6'd3);
  assign wr_intr_col_next = step[0] ? (chroma ? 5'd14 : 5'd22) : 5'd0;

  always_ff @(posedge clk) begin
    from_bnd <= bnd_rd_en;
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      wr_intr_data[k] = from_bnd ? bnd_rdata[10 * k +: 10] : intr_rdata[10 * k +: 10];
    end
  end

  // SIDE SAMPLES
  // A piece's line writes its deblocked samples 0 to 3 (window row 2) with its first interior word.
  assign wr_side_we_next = job_orient && issuing && step == 5'd0 && !rst;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      wr_side_data[k] <= band[2][6 + k];
    end
  end

  // WRITE-BACK TAGS
  logic [TAG_LAT-1:0]       tag_valid;
  logic [TAG_LAT-1:0]       tag_last;
  logic [TAG_LAT-1:0][5:0]  tag_stream;
  logic [TAG_LAT-1:0][4:0]  tag_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_last <= '0;
      rows_done <= 6'd0;
    end else begin
      tag_valid[0] <= issuing;
      tag_last[0] <= line_end;
      for (int k = 1; k < TAG_LAT; k++) begin
        tag_valid[k] <= tag_valid[k - 1];
        tag_last[k] <= tag_last[k - 1];
      end
      if (tag_valid[TAG_LAT-1] && tag_last[TAG_LAT-1]) begin
        rows_done <= rows_done + 6'd1;
      end
    end
  end

  // A result of window column c lands in line-buffer column c - 2.
  always_ff @(posedge clk) begin
    tag_stream[0] <= stream;
    tag_col[0] <= base + 5'(LANES * int'(step));
    for (int k = 1; k < TAG_LAT; k++) begin
      tag_stream[k] <= tag_stream[k - 1];
      tag_col[k] <= tag_col[k - 1];
    end
  end

  // The line buffer takes a result's write selects from the tag stage before the last, with the
  // row as the buffer stands in that clock, and the result itself in the clock after.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wr_cdef_we_next[l] = tag_valid[TAG_LAT-2] && !rst;
      wr_cdef_col_next[l] = tag_col[TAG_LAT-2] + 5'(l);
      wr_cdef_data[l] = cdef_sample[l];
    end
  end

  assign wr_cdef_row_next = 4'(tag_stream[TAG_LAT-2] - out_stream + 6'd3);

  // CHECKS
  // The checks wait for the first reset, because a random start of the
  // registers would trip them before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic job_held;                        // job_valid in the clock before

  always_ff @(posedge clk) begin
    job_held <= !rst && job_valid;
    if (reset_seen && job_held && job_valid) begin
      a_job_static: assert (entry_strength == plane_strength && entry_blocks == job_cdef_blocks && block_dir == job_dir
                            && cdef_luma == !chroma && cdef_bd10 == job_bd10 && cdef_damping_m3 == job_damping_m3);
    end
    if (reset_seen && !rst && issuing) begin
      a_crossing_rows: assert (!cross_line || (!job_orient && line < 7'd16));
    end
  end

endmodule
