// CDEF front and lane CDEF filters on whole segments of every kind, against the model's CDEF output.
module tb_cdlr_seq_cdef;
  import cdlr_pkg::*;

  localparam int WIDTH = 517;
  localparam int MAX_CASES = 100;
  localparam int MAX_LINES = 70;
  localparam int ROWS = 12;
  localparam int LINE_STREAMS = 64;

  logic [WIDTH-1:0] cases [MAX_CASES];
  logic [127:0] mem_y [MAX_CASES * 256];
  logic [127:0] mem_u [MAX_CASES * 128];
  logic [127:0] mem_v [MAX_CASES * 128];
  logic [63:0] mem_intr [MAX_CASES * 256];
  logic [63:0] mem_bnd [MAX_CASES * 64];
  logic [323:0] lines [MAX_CASES * 3 * MAX_LINES];

  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // FRONT
  logic rst;
  logic job_valid;
  logic [1:0] job_plane;
  logic [6:0] job_lines;
  logic [6:0] job_out_lines;
  logic [1:0] job_context_begin;
  logic [2:0] job_fetch_base;
  logic [4:0] job_crossing_rows;
  logic job_orient;
  logic [1:0] job_avail_begin;
  logic [14:0] job_avail_end;
  logic job_bd10;
  logic [1:0] job_damping_m3;
  logic [7:0][11:0] job_cdef_str;
  logic [95:0] job_cdef_blocks;
  logic [23:0][7:0] job_dir;
  logic job_next;
  logic [5:0] out_stream;
  logic [5:0] rows_done;
  logic band_rd_en;
  logic [2:0] band_rd_mem;
  logic [7:0] band_rd_addr;
  logic [127:0] band_rdata;
  logic intr_rd_en;
  logic [7:0] intr_rd_addr;
  logic [63:0] intr_rdata;
  logic bnd_rd_en;
  logic [6:0] bnd_rd_addr;
  logic [63:0] bnd_rdata;
  logic cdef_load;
  logic [LANES-1:0][24:0][SAMPLE_W-1:0] cdef_window;
  logic [24:0] cdef_avail;
  logic [LANES-1:0] cdef_apply;
  logic cdef_luma;
  logic cdef_bd10;
  logic [1:0] cdef_damping_m3;
  logic [LANES-1:0][3:0] cdef_pri_raw;
  logic [LANES-1:0][1:0] cdef_sec_raw;
  logic [LANES-1:0][2:0] cdef_dir;
  logic [LANES-1:0] cdef_var_nonzero;
  logic [LANES-1:0][3:0] cdef_var_log;
  logic [LANES-1:0][SAMPLE_W-1:0] cdef_sample;
  logic [LANES-1:0] wr_cdef_we_next;
  logic [3:0] wr_cdef_row_next;
  logic [LANES-1:0][4:0] wr_cdef_col_next;
  logic [LANES-1:0][SAMPLE_W-1:0] wr_cdef_data;
  logic wr_intr_we_next;
  logic [3:0] wr_intr_row_next;
  logic [4:0] wr_intr_col_next;
  logic [5:0][SAMPLE_W-1:0] wr_intr_data;
  logic wr_side_we_next;
  logic [3:0][SAMPLE_W-1:0] wr_side_data;

  cdlr_seq_cdef #(.ROWS(ROWS)) dut (
    .clk              (clk),
    .rst              (rst),
    .job_valid        (job_valid),
    .job_slot         (1'b0),
    .job_plane        (job_plane),
    .job_chroma       (job_plane != 2'd0),
    .job_lines        (job_lines),
    .job_out_lines    (job_out_lines),
    .job_context_begin(job_context_begin),
    .job_fetch_base   (job_fetch_base),
    .job_crossing_rows(job_crossing_rows),
    .job_orient       (job_orient),
    .job_avail_begin  (job_avail_begin),
    .job_avail_end    (job_avail_end),
    .job_bd10         (job_bd10),
    .job_damping_m3   (job_damping_m3),
    .job_cdef_str     (job_cdef_str),
    .job_cdef_blocks  (job_cdef_blocks),
    .job_dir          (job_dir),
    .job_next         (job_next),
    .out_stream       (out_stream),
    .rows_done        (rows_done),
    .band_rd_en       (band_rd_en),
    .band_rd_mem      (band_rd_mem),
    .band_rd_addr     (band_rd_addr),
    .band_rdata       (band_rdata),
    .intr_rd_en       (intr_rd_en),
    .intr_rd_addr     (intr_rd_addr),
    .intr_rdata       (intr_rdata),
    .bnd_rd_en        (bnd_rd_en),
    .bnd_rd_addr      (bnd_rd_addr),
    .bnd_rdata        (bnd_rdata),
    .cdef_load        (cdef_load),
    .cdef_window      (cdef_window),
    .cdef_avail       (cdef_avail),
    .cdef_apply       (cdef_apply),
    .cdef_luma        (cdef_luma),
    .cdef_bd10        (cdef_bd10),
    .cdef_damping_m3  (cdef_damping_m3),
    .cdef_pri_raw     (cdef_pri_raw),
    .cdef_sec_raw     (cdef_sec_raw),
    .cdef_dir         (cdef_dir),
    .cdef_var_nonzero (cdef_var_nonzero),
    .cdef_var_log     (cdef_var_log),
    .cdef_sample      (cdef_sample),
    .wr_cdef_we_next  (wr_cdef_we_next),
    .wr_cdef_row_next (wr_cdef_row_next),
    .wr_cdef_col_next (wr_cdef_col_next),
    .wr_cdef_data     (wr_cdef_data),
    .wr_intr_we_next  (wr_intr_we_next),
    .wr_intr_row_next (wr_intr_row_next),
    .wr_intr_col_next (wr_intr_col_next),
    .wr_intr_data     (wr_intr_data),
    .wr_side_we_next  (wr_side_we_next),
    .wr_side_data     (wr_side_data)
  );

  // LANE CDEF PARTS
  // As in the lane: the inputs are registered and the filter follows them.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [24:0][SAMPLE_W-1:0] s00_window;
    logic [24:0] s00_avail;
    logic s00_apply;
    logic s00_luma;
    logic s00_bd10;
    logic [1:0] s00_damping_m3;
    logic [3:0] s00_pri_raw;
    logic [1:0] s00_sec_raw;
    logic [2:0] s00_dir;
    logic s00_var_nonzero;
    logic [3:0] s00_var_log;

    always_ff @(posedge clk) begin
      s00_window <= cdef_window[l];
      s00_avail <= cdef_avail;
      s00_apply <= cdef_apply[l];
      s00_luma <= cdef_luma;
      s00_bd10 <= cdef_bd10;
      s00_damping_m3 <= cdef_damping_m3;
      s00_pri_raw <= cdef_pri_raw[l];
      s00_sec_raw <= cdef_sec_raw[l];
      s00_dir <= cdef_dir[l];
      s00_var_nonzero <= cdef_var_nonzero[l];
      s00_var_log <= cdef_var_log[l];
    end

    cdlr_cdef_filter u_cdef (
      .clk        (clk),
      .window     (s00_window),
      .avail      (s00_avail),
      .apply      (s00_apply),
      .luma       (s00_luma),
      .bd10       (s00_bd10),
      .damping_m3 (s00_damping_m3),
      .pri_raw    (s00_pri_raw),
      .sec_raw    (s00_sec_raw),
      .dir_hot    ({12{cdef_dir_hot(s00_pri_raw, s00_dir)}}),
      .var_nonzero(s00_var_nonzero),
      .var_log    (s00_var_log),
      .sample     (cdef_sample[l])
    );
  end

  // MEMORIES
  // Read data are valid in the clock after the read only.
  int current;

  always_ff @(posedge clk) begin
    band_rdata <= 'x;
    intr_rdata <= 'x;
    bnd_rdata <= 'x;
    if (band_rd_en) begin
      case (band_rd_mem)
        3'(MEM_Y0): band_rdata <= mem_y[256 * current + int'(band_rd_addr)];
        3'(MEM_U): band_rdata <= mem_u[128 * current + int'(band_rd_addr[6:0])];
        3'(MEM_V): band_rdata <= mem_v[128 * current + int'(band_rd_addr[6:0])];
        default: $fatal(1, "FAIL band read of memory %0d", band_rd_mem);
      endcase
    end
    if (intr_rd_en) begin
      intr_rdata <= mem_intr[256 * current + int'(intr_rd_addr)];
    end
    if (bnd_rd_en) begin
      bnd_rdata <= mem_bnd[64 * current + int'(bnd_rd_addr[5:0])];
      if (bnd_rd_addr[6]) begin
        $fatal(1, "FAIL context word read from the other slot's half");
      end
    end

    if (intr_rd_en && bnd_rd_en) begin
      $fatal(1, "FAIL interior words read from both memories in one clock");
    end
  end

  // LINE BUFFER
  // Every write is kept by its stream index, found from its row as the buffer stands in the
  // clock of its selects. The output front is taken to follow the CDEF front closely.
  logic [LINE_STREAMS-1:0][27:0][SAMPLE_W-1:0] line_sample;
  logic [LINE_STREAMS-1:0][27:0] line_written;
  logic [LINE_STREAMS-1:0][3:0][SAMPLE_W-1:0] line_side;
  logic [LINE_STREAMS-1:0] side_written;
  logic [LANES-1:0] cdef_pending;
  logic [LANES-1:0][5:0] cdef_stream;
  logic [LANES-1:0][4:0] cdef_col;
  logic intr_pending;
  logic side_pending;
  logic [5:0] intr_stream;
  logic [4:0] intr_col;
  int double_writes;
  int loads;                         // clocks with windows for the lanes
  int results;                       // CDEF results written

  always_ff @(posedge clk) begin
    if (rst) begin
      out_stream <= 6'd0;
    end else begin
      out_stream <= rows_done;
    end
  end

  // Selects are sampled in the middle of their clock and the data in the middle of the next. The
  // write model and the row check share one process, so they use blocking assignments.
  /* verilator lint_off BLKSEQ */
  task automatic record_writes();
    for (int l = 0; l < LANES; l++) begin
      if (cdef_pending[l]) begin
        if (line_written[cdef_stream[l]][cdef_col[l]]) begin
          double_writes++;
        end
        line_sample[cdef_stream[l]][cdef_col[l]] = wr_cdef_data[l];
        line_written[cdef_stream[l]][cdef_col[l]] = 1'b1;
        results++;
      end
      cdef_pending[l] = wr_cdef_we_next[l];
      cdef_stream[l] = 6'(wr_cdef_row_next) - 6'd3 + out_stream;
      cdef_col[l] = wr_cdef_col_next[l];
    end
    if (intr_pending) begin
      for (int k = 0; k < 6; k++) begin
        if (line_written[intr_stream][int'(intr_col) + k]) begin
          double_writes++;
        end
        line_sample[intr_stream][int'(intr_col) + k] = wr_intr_data[k];
        line_written[intr_stream][int'(intr_col) + k] = 1'b1;
      end
      if (side_pending) begin
        line_side[intr_stream] = wr_side_data;
        side_written[intr_stream] = 1'b1;
      end
    end else if (side_pending) begin
      $fatal(1, "FAIL side samples written without an interior word");
    end
    intr_pending = wr_intr_we_next;
    side_pending = wr_side_we_next;
    intr_stream = 6'(wr_intr_row_next) - 6'd3 + out_stream;
    intr_col = wr_intr_col_next;
  endtask

  // FIELDS OF ONE CASE, lowest first
  logic [3:0][41:0] plane_fields;
  logic [41:0] fields;
  logic case_bd10;
  logic [1:0] case_damping;
  logic [7:0][11:0] case_str;
  logic [23:0][3:0] case_blocks;
  logic [23:0][7:0] case_dir;

  // ROW CHECK
  // Each row is checked once the front counts it complete, and its entry is then cleared for the
  // stream index 64 rows on. Rows are numbered across all jobs.
  localparam int MAX_ROWS = MAX_CASES * 3 * MAX_LINES;

  int row_case [MAX_ROWS];
  int row_plane [MAX_ROWS];
  int row_line [MAX_ROWS];
  int rows_issued;
  int rows_checked;
  int errors;
  int checked_samples;
  logic [5:0] rows_done_seen;

  always @(negedge clk) begin
    if (rst) begin
      cdef_pending = '0;
      intr_pending = 1'b0;
      side_pending = 1'b0;
    end else begin
      record_writes();
      loads += int'(cdef_load);
    end
    if (!rst && rows_done != rows_done_seen) begin
      logic [5:0] s;
      logic [323:0] expected;
      int width;
      s = 6'(rows_checked);
      expected = lines[(3 * row_case[rows_checked] + row_plane[rows_checked]) * MAX_LINES + row_line[rows_checked]];
      width = (row_plane[rows_checked] == 0) ? 28 : 20;
      if (!expected[320]) begin
        $fatal(1, "FAIL row %0d has no expected line", rows_checked);
      end
      for (int c = 0; c < width; c++) begin
        checked_samples++;
        if (!line_written[s][c] || line_sample[s][c] !== expected[10 * c +: 10]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH case %0d plane %0d line %0d column %0d: got %0d (written %0d), expected %0d",
                     row_case[rows_checked], row_plane[rows_checked], row_line[rows_checked], c, line_sample[s][c],
                     line_written[s][c], expected[10 * c +: 10]);
          end
        end
      end
      if (expected[321]) begin
        for (int k = 0; k < 4; k++) begin
          checked_samples++;
          if (!side_written[s] || line_side[s][k] !== expected[280 + 10 * k +: 10]) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH case %0d plane %0d line %0d side %0d: got %0d (written %0d), expected %0d",
                       row_case[rows_checked], row_plane[rows_checked], row_line[rows_checked], k, line_side[s][k],
                       side_written[s], expected[280 + 10 * k +: 10]);
            end
          end
        end
      end else if (side_written[s]) begin
        errors++;
        $display("MISMATCH case %0d plane %0d line %0d: side samples written on a vertical line",
                 row_case[rows_checked], row_plane[rows_checked], row_line[rows_checked]);
      end
      line_written[s] = '0;
      side_written[s] = 1'b0;
      rows_checked++;
      rows_done_seen = rows_done_seen + 6'd1;
    end
  end
  /* verilator lint_on BLKSEQ */

  int count;
  int waited;
  string path;

  // As in the sequencer, a job's fields change in the clock in which it becomes valid, after a
  // clock in which the job before is invalid but its fields stay.
  task automatic run_job(int plane);
    fields = plane_fields[plane];
    job_plane = 2'(plane);
    {job_avail_end, job_avail_begin, job_orient, job_crossing_rows, job_fetch_base, job_context_begin, job_out_lines,
     job_lines} = fields;
    for (int i = 0; i < int'(job_lines); i++) begin
      row_case[rows_issued] = count;
      row_plane[rows_issued] = plane;
      row_line[rows_issued] = i;
      rows_issued++;
    end
    job_valid = 1'b1;
    waited = 0;
    while (!job_next) begin
      @(negedge clk);
      waited++;
      if (waited > 10000) begin
        $fatal(1, "FAIL case %0d plane %0d: job not finished", count, plane);
      end
    end
    job_valid = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", path)) begin
      $fatal(1, "FAIL no +dir= folder given");
    end
    for (int i = 0; i < MAX_CASES; i++) begin
      cases[i] = '0;
    end
    $readmemh({path, "/cases.hex"}, cases);
    $readmemh({path, "/y.hex"}, mem_y);
    $readmemh({path, "/u.hex"}, mem_u);
    $readmemh({path, "/v.hex"}, mem_v);
    $readmemh({path, "/intr.hex"}, mem_intr);
    $readmemh({path, "/bnd.hex"}, mem_bnd);
    $readmemh({path, "/lines.hex"}, lines);

    rst = 1'b1;
    job_valid = 1'b0;
    job_plane = 2'd0;
    {job_lines, job_out_lines, job_context_begin, job_fetch_base, job_crossing_rows, job_orient} = '0;
    job_avail_begin = '0;
    job_avail_end = '0;
    current = 0;
    double_writes = 0;
    loads = 0;
    results = 0;
    line_written = '0;
    side_written = '0;
    rows_issued = 0;
    rows_checked = 0;
    errors = 0;
    checked_samples = 0;
    rows_done_seen = 6'd0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // The jobs of a case follow each other as the sequencer gives them, the job invalid for a
    // clock after each change. A case's memories are swapped in once its last row is done.
    count = 0;
    while (count < MAX_CASES && cases[count][WIDTH-1 -: 4] == 4'hA) begin
      {plane_fields[2], plane_fields[1], plane_fields[0], case_dir, case_blocks, case_str, case_damping, case_bd10}
          = cases[count][WIDTH-5:0];
      plane_fields[3] = '0;
      waited = 0;
      while (rows_checked != rows_issued) begin
        @(negedge clk);
        waited++;
        if (waited > 1000) begin
          $fatal(1, "FAIL case %0d: %0d rows not completed", count, rows_issued - rows_checked);
        end
      end
      current = count;
      job_bd10 = case_bd10;
      job_damping_m3 = case_damping;
      job_cdef_str = case_str;
      job_cdef_blocks = case_blocks;
      job_dir = case_dir;
      for (int plane = 0; plane < 3; plane++) begin
        run_job(plane);
      end
      count++;
    end
    waited = 0;
    while (rows_checked != rows_issued) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        $fatal(1, "FAIL %0d rows not completed at the end", rows_issued - rows_checked);
      end
    end

    if (count < 10) begin
      $fatal(1, "FAIL only %0d cases read from %s", count, path);
    end
    if (loads * LANES != results) begin
      $fatal(1, "FAIL %0d windows issued for %0d results", loads * LANES, results);
    end
    if (double_writes != 0) begin
      $fatal(1, "FAIL %0d line-buffer samples written twice", double_writes);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL cdlr_seq_cdef %0d of %0d samples wrong", errors, checked_samples);
    end
    $display("PASS cdlr_seq_cdef %0d segments, %0d lines, %0d samples", count, rows_checked, checked_samples);
    $finish;
  end

endmodule
