// Sequencer: slot start, the CDEF, box and output fronts, boundary rows and the pixel lanes.
module cdlr_seq
  import cdlr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // MEMORY READS
  output logic [MEMS-1:0]                 seq_rd_en,
  output logic [MEMS-1:0][7:0]            seq_rd_addr,
  input  logic [3:0][127:0]               mem_rdata_wide,
  input  logic [3:0][63:0]                mem_rdata_narrow,

  // SLOTS
  input  logic [1:0]                      slot_full,
  input  seg_desc_t [1:0]                 slot_desc,
  input  logic                            older_slot,
  input  logic [1:0]                      slot_released,
  input  logic [1:0]                      dir_done,
  input  logic [1:0][23:0][7:0]           dir_result,
  output logic [1:0]                      slot_free,
  input  ctx_t [3:0]                      ctx,

  // OUTPUT UNIT
  output logic                            line_push,
  output line_desc_t                      line_desc,
  input  logic                            line_ready,
  output logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0][SAMPLE_W-1:0]  lane_sample,

  // LATENCY MONITOR
  input  logic                            lat_arm,
  output logic [23:0]                     latency,
  output logic [2:0]                      latency_valid
);

  localparam int ROWS = 12;
  localparam int AB_LAT = BOX_LAT + 3;
  localparam int OUT_COLS = LANES + 6;
  localparam int OUT_ENTRIES = 22 / LANES;                   // clocks of a luma line
  localparam int CDEF_F = 0;
  localparam int BOX_F = 1;
  localparam int OUT_F = 2;
  localparam int BND_F = 3;

  typedef enum logic [1:0] {SLOT_IDLE, SLOT_LOAD, SLOT_RUN} slot_state_t;

  logic gclk;
  logic clock_en;

  // SLOT START
  slot_state_t [1:0] slot_state;
  logic [1:0][1:0]   slot_order;         // start order number
  logic [1:0]        order_next;
  logic [1:0]        eligible;
  logic              pick;
  logic              loading;
  logic              load_slot;
  logic [3:0]        load_step;
  logic [1:0]        reads_cdef;
  logic [1:0]        reads_bnd;
  logic [1:0]        freed;
  logic [1:0]        out_done;
  logic              param_load;
  seg_desc_t [1:0]   run_desc;           // slot_desc changes when the link refills a freed slot

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      eligible[s] = slot_state[s] == SLOT_IDLE && slot_full[s] && dir_done[s] && slot_released[s];
    end
  end

  assign pick = (eligible == 2'b11) ? older_slot : eligible[1];
  assign param_load = !loading && (|eligible);

  // The gate stays open until the A/B requests and box results of the last line have drained.
  logic [5:0] drain;

  always_ff @(posedge clk) begin
    if (rst || loading || slot_state[0] != SLOT_IDLE || slot_state[1] != SLOT_IDLE) begin
      drain <= 6'(AB_LAT + BOX_LAT + 4);
    end else if (drain != 6'd0) begin
      drain <= drain - 6'd1;
    end
    clock_en <= rst | (|eligible) | loading | (slot_state[0] != SLOT_IDLE) | (slot_state[1] != SLOT_IDLE) | (drain != 6'd0);
  end

  cdlr_icg u_icg (
    .clk    (clk),
    .en     (clock_en),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // The checks wait for the first reset, because a random start of the
  // registers would trip them before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      slot_state <= {SLOT_IDLE, SLOT_IDLE};
      order_next <= 2'd0;
      loading <= 1'b0;
      load_step <= 4'd0;
      freed <= 2'b00;
      slot_free <= 2'b00;
    end else begin
      slot_free <= 2'b00;
      if (param_load) begin
        loading <= 1'b1;
        load_slot <= pick;
        load_step <= 4'd0;
        slot_state[pick] <= SLOT_LOAD;
        slot_order[pick] <= order_next;
        run_desc[pick] <= slot_desc[pick];
        order_next <= order_next + 2'd1;
      end else if (loading) begin
        load_step <= load_step + 4'd1;
        if (load_step == 4'd9) begin
          loading <= 1'b0;
          slot_state[load_slot] <= SLOT_RUN;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_state[s] == SLOT_RUN && reads_cdef[s] && reads_bnd[s] && !freed[s]) begin
          slot_free[s] <= 1'b1;
          freed[s] <= 1'b1;
        end
        if (slot_state[s] == SLOT_RUN && out_done[s] && freed[s]) begin
          slot_state[s] <= SLOT_IDLE;
          freed[s] <= 1'b0;
        end
      end
    end
  end

  // PARAMETER REGISTERS
  logic [1:0][7:0][11:0]      prm_cdef_str;
  logic [1:0][1:0]            prm_damping;
  logic [1:0]                 prm_bd10;
  logic [1:0][95:0]           prm_cdef_blocks;
  logic [1:0][2:0][1:0][1:0]  prm_unit_type;
  logic [1:0][2:0][1:0][3:0]  prm_sgr_set;
  logic [1:0][2:0][1:0][23:0] prm_wiener_h;
  logic [1:0][2:0][1:0][23:0] prm_wiener_v;
  logic                       prm_word_valid;
  logic [2:0]                 prm_word_index;
  logic                       prm_read;

  assign prm_read = loading && load_step < 4'd8;

  always_ff @(posedge gclk) begin
    if (rst) begin
      prm_word_valid <= 1'b0;
    end else begin
      prm_word_valid <= prm_read;
    end
    prm_word_index <= load_step[2:0];
  end

  cdlr_param_regs #(.BLOCK_BITS(96)) u_param_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load           (param_load),
    .load_slot      (pick),
    .load_ctx       (ctx[slot_desc[pick].stream]),
    .word_valid     (prm_word_valid),
    .word_index     (prm_word_index),
    .word           (mem_rdata_narrow[MEM_PRM - 4]),
    .prm_cdef_str   (prm_cdef_str),
    .prm_damping    (prm_damping),
    .prm_bd10       (prm_bd10),
    .prm_cdef_blocks(prm_cdef_blocks),
    .prm_unit_type  (prm_unit_type),
    .prm_sgr_set    (prm_sgr_set),
    .prm_wiener_h   (prm_wiener_h),
    .prm_wiener_v   (prm_wiener_v)
  );

  // SLOT GEOMETRY
  // Computed from the held descriptor over three register stages while the slot loads (eleven
  // clocks), so that a front only selects it. Entry {slot, chroma}: U and V share one geometry.
  ctx_t [1:0]       slot_ctx;
  logic [3:0][12:0] slot_edge_col;
  logic [3:0][12:0] slot_first_row;
  logic [3:0][6:0]  slot_lines;
  logic [3:0][13:0] slot_plane_height;
  logic [3:0]       slot_first_stripe;
  logic [3:0]       slot_last_stripe;
  logic [3:0][1:0]  slot_avail_begin;   // CDEF window rows line+r in [begin, end) lie in the plane, lines counted from the fetch base
  logic [3:0][14:0] slot_avail_end;
  logic [3:0]       slot_orient;
  logic [3:0][6:0]  slot_cdef_lines;
  logic [3:0][1:0]  slot_context_begin;
  logic [3:0][2:0]  slot_fetch_base;
  logic [3:0][4:0]  slot_crossing_rows;

  always_ff @(posedge gclk) begin
    for (int s = 0; s < 2; s++) begin
      slot_ctx[s] <= ctx[run_desc[s].stream];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_slot_geom
    logic [12:0] edge_col;
    logic [12:0] first_row;
    logic [6:0]  lines;
    logic [13:0] plane_height;
    logic        first_stripe;
    logic        last_stripe;
    logic        orient;
    logic        unused_crossing;
    logic [6:0]  cdef_lines;
    logic [1:0]  context_begin;
    logic [1:0]  unused_context_end;
    logic [2:0]  fetch_base;
    logic [3:0]  unused_block_cols;
    logic [4:0]  unused_blocks;
    logic [3:0]  unused_split;
    logic [4:0]  crossing_rows;

    cdlr_seq_geom u_geom (
      .desc         (run_desc[g / 2]),
      .ctx          (slot_ctx[g / 2]),
      .plane        (2'(g % 2)),
      .edge_col     (edge_col),
      .first_row    (first_row),
      .lines        (lines),
      .plane_height (plane_height),
      .first_stripe (first_stripe),
      .last_stripe  (last_stripe),
      .orient       (orient),
      .crossing     (unused_crossing),
      .cdef_lines   (cdef_lines),
      .context_begin(context_begin),
      .context_end  (unused_context_end),
      .fetch_base   (fetch_base),
      .block_cols   (unused_block_cols),
      .blocks       (unused_blocks),
      .split        (unused_split),
      .crossing_rows(crossing_rows)
    );

    always_ff @(posedge gclk) begin
      slot_edge_col[g] <= edge_col;
      slot_first_row[g] <= first_row;
      slot_lines[g] <= lines;
      slot_plane_height[g] <= plane_height;
      slot_first_stripe[g] <= first_stripe;
      slot_last_stripe[g] <= last_stripe;
      slot_orient[g] <= orient;
      slot_cdef_lines[g] <= cdef_lines;
      slot_context_begin[g] <= context_begin;
      slot_fetch_base[g] <= fetch_base;
      slot_crossing_rows[g] <= crossing_rows;
      slot_avail_begin[g] <= ({1'b0, slot_first_row[g]} + 14'(slot_fetch_base[g]) >= 14'd2) ? 2'd0
                           : 2'(14'd2 - {1'b0, slot_first_row[g]} - 14'(slot_fetch_base[g]));
      slot_avail_end[g] <= {1'b0, slot_plane_height[g]} + 15'd2 - {2'b00, slot_first_row[g]} - 15'(slot_fetch_base[g]);
    end

    always_ff @(posedge clk) begin
      if (reset_seen && !rst && slot_state[g / 2] == SLOT_RUN) begin
        a_slot_geometry: assert (slot_lines[g] == lines && slot_first_row[g] == first_row && slot_edge_col[g] == edge_col
                                 && slot_avail_end[g] == {1'b0, plane_height} + 15'd2 - {2'b00, first_row} - 15'(fetch_base));
      end
    end
  end

  // JOBS
  // A job is one plane of a running slot. Each front walks the jobs in start order on its own.
  // The slot match and the job geometry are registered, so front_valid stays low for one clock
  // after every change of the front's job.
  logic [3:0][1:0]  front_order;
  logic [3:0][1:0]  front_plane;
  logic [3:0]       front_chroma;     // front_plane != 0, kept in a register of its own
  logic [3:0][2:0]  front_job;
  logic [3:0]       front_match;
  logic [3:0]       front_match_slot;
  logic [3:0]       front_valid;
  logic [3:0]       front_slot;
  logic [3:0]       front_next;
  logic [3:0][12:0] front_edge_col;
  logic [3:0][12:0] front_first_row;
  logic [3:0][6:0]  front_lines;
  logic [3:0][1:0]  front_avail_begin;
  logic [3:0][14:0] front_avail_end;
  logic [3:0]       front_first_stripe;
  logic [3:0]       front_last_stripe;
  logic [3:0]       front_orient;
  logic [3:0][6:0]  front_cdef_lines;
  logic [3:0][1:0]  front_context_begin;
  logic [3:0][2:0]  front_fetch_base;
  logic [3:0][4:0]  front_crossing_rows;

  for (genvar f = 0; f < 4; f++) begin : g_front
    logic [1:0] geometry;

    always_comb begin
      front_match[f] = 1'b0;
      front_match_slot[f] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (slot_state[s] == SLOT_RUN && slot_order[s] == front_order[f]) begin
          front_match[f] = 1'b1;
          front_match_slot[f] = 1'(s);
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        front_order[f] <= 2'd0;
        front_plane[f] <= 2'd0;
        front_chroma[f] <= 1'b0;
        front_job[f] <= 3'd0;
      end else if (front_next[f]) begin
        front_job[f] <= front_job[f] + 3'd1;
        if (front_plane[f] == 2'd2) begin
          front_plane[f] <= 2'd0;
          front_chroma[f] <= 1'b0;
          front_order[f] <= front_order[f] + 2'd1;
        end else begin
          front_plane[f] <= front_plane[f] + 2'd1;
          front_chroma[f] <= 1'b1;
        end
      end
    end

    // The chroma flag is a register of its own, so the CDEF front's plane
    // geometry reads one flop rather than a decode of front_plane; it always
    // equals that decode.
    always_ff @(posedge clk) begin
      if (reset_seen && !rst) begin
        a_front_chroma: assert (front_chroma[f] == (front_plane[f] != 2'd0));
      end
    end

    // Job registers
    assign geometry = {front_match_slot[f], front_chroma[f]};

    always_ff @(posedge gclk) begin
      if (rst) begin
        front_valid[f] <= 1'b0;
      end else begin
        front_valid[f] <= front_match[f] && !front_next[f];
      end
      front_slot[f] <= front_match_slot[f];
      front_edge_col[f] <= slot_edge_col[geometry];
      front_first_row[f] <= slot_first_row[geometry];
      front_lines[f] <= slot_lines[geometry];
      front_avail_begin[f] <= slot_avail_begin[geometry];
      front_avail_end[f] <= slot_avail_end[geometry];
      front_first_stripe[f] <= slot_first_stripe[geometry];
      front_last_stripe[f] <= slot_last_stripe[geometry];
      front_orient[f] <= slot_orient[geometry];
      front_cdef_lines[f] <= slot_cdef_lines[geometry];
      front_context_begin[f] <= slot_context_begin[geometry];
      front_fetch_base[f] <= slot_fetch_base[geometry];
      front_crossing_rows[f] <= slot_crossing_rows[geometry];
    end
  end

  // SLOT SELECT COPIES
  // The slot selects of the CDEF and output fronts steer every bit of a parameter set, the
  // directions and the interior words, over 300 loads each. Each consumer group gets its own copy,
  // loaded exactly as front_slot. The copies are single-bit registers, because synthesis narrows a
  // vector whose bits share one input.
  logic [2:0] cdef_slot_copy;   // directions, parameters, interior words
  logic [2:0] out_slot_copy;    // [plane] of the unit sets

  for (genvar c = 0; c < 3; c++) begin : g_slot_copy
    (* keep *)
    always_ff @(posedge gclk) begin
      cdef_slot_copy[c] <= front_match_slot[CDEF_F];
      out_slot_copy[c] <= front_match_slot[OUT_F];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      reads_cdef <= 2'b00;
      reads_bnd <= 2'b00;
      out_done <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (param_load && pick == 1'(s)) begin
          reads_cdef[s] <= 1'b0;
          reads_bnd[s] <= 1'b0;
          out_done[s] <= 1'b0;
        end
      end
      if (front_next[CDEF_F] && front_plane[CDEF_F] == 2'd2) begin
        reads_cdef[front_slot[CDEF_F]] <= 1'b1;
      end
      if (front_next[BND_F] && front_plane[BND_F] == 2'd2) begin
        reads_bnd[front_slot[BND_F]] <= 1'b1;
      end
      if (front_next[OUT_F] && front_plane[OUT_F] == 2'd2) begin
        out_done[front_slot[OUT_F]] <= 1'b1;
      end
    end
  end

  // LINE BUFFER
  logic                           rlb_shift_next;
  logic [5:0]                     out_stream;
  logic [5:0]                     rows_done;
  logic [LANES-1:0]               wr_cdef_we_next;
  logic [3:0]                     wr_cdef_row_next;
  logic [LANES-1:0][4:0]          wr_cdef_col_next;
  logic [LANES-1:0][SAMPLE_W-1:0] wr_cdef_data;
  logic                           wr_intr_we_next;
  logic [3:0]                     wr_intr_row_next;
  logic [4:0]                     wr_intr_col_next;
  logic [5:0][SAMPLE_W-1:0]       wr_intr_data;
  logic                           wr_side_we_next;
  logic [3:0][SAMPLE_W-1:0]       wr_side_data;
  logic                           bnd_we;
  logic [1:0]                     bnd_row;
  logic [2:0]                     bnd_word;
  logic [5:0][SAMPLE_W-1:0]       bnd_data;
  logic                           issue_valid;
  logic [6:0]                     issue_first;
  logic [10:0][OUT_ENTRIES-1:0]   issue_entry;      // [source row]
  logic [6:0][10:0]               issue_source;
  logic [AB_LAT-1:0][4:0]         req_position;     // output position of the issue clock, then delayed for the A/B read
  logic [6:0][OUT_COLS-1:0][SAMPLE_W-1:0] out_window;
  logic [6:0][3:0][SAMPLE_W-1:0]  out_side;
  logic [12:0]                    box_offset;
  logic [4:0][ROWS+1:0]           box_source;
  logic [4:0][6:0][SAMPLE_W-1:0]  box_window;
  logic [4:0][3:0][SAMPLE_W-1:0]  box_side;

  cdlr_seq_rlb #(.ROWS(ROWS), .OUT_COLS(OUT_COLS), .OUT_ENTRIES(OUT_ENTRIES)) u_rlb (
    .clk          (gclk),
    .shift_next   (rlb_shift_next),
    .cdef_we_next (wr_cdef_we_next),
    .cdef_row_next(wr_cdef_row_next),
    .cdef_col_next(wr_cdef_col_next),
    .cdef_data    (wr_cdef_data),
    .intr_we_next (wr_intr_we_next),
    .intr_row_next(wr_intr_row_next),
    .intr_col_next(wr_intr_col_next),
    .intr_data    (wr_intr_data),
    .side_we_next (wr_side_we_next),
    .side_data    (wr_side_data),
    .bnd_we       (bnd_we),
    .bnd_row      (bnd_row),
    .bnd_word     (bnd_word),
    .bnd_data     (bnd_data),
    .out_first    (issue_first),
    .out_entry    (issue_entry),
    .out_source   (issue_source),
    .out_valid    (issue_valid),
    .out_position (req_position[0]),
    .check_en     (reset_seen),
    .out_window   (out_window),
    .out_side     (out_side),
    .box_offset   (box_offset),
    .box_source   (box_source),
    .box_window   (box_window),
    .box_side     (box_side)
  );

  // CDEF FRONT
  logic                                band_rd_en;
  logic [2:0]                          band_rd_mem;
  logic [7:0]                          band_rd_addr;
  logic [1:0]                          band_mem_q;
  logic                                intr_rd_en;
  logic [7:0]                          intr_rd_addr;
  logic                                cdef_bnd_rd_en;
  logic [6:0]                          cdef_bnd_rd_addr;
  logic                                cdef_load;
  logic [LANES-1:0][24:0][SAMPLE_W-1:0] cdef_window;
  logic [24:0]                         cdef_avail;
  logic [LANES-1:0]                    cdef_apply;
  logic                                cdef_luma;
  logic                                cdef_bd10;
  logic [1:0]                          cdef_damping_m3;
  logic [LANES-1:0][3:0]               cdef_pri_raw;
  logic [LANES-1:0][1:0]               cdef_sec_raw;
  logic [LANES-1:0][2:0]               cdef_dir;
  logic [LANES-1:0]                    cdef_var_nonzero;
  logic [LANES-1:0][3:0]               cdef_var_log;
  logic [LANES-1:0][SAMPLE_W-1:0]      cdef_sample;
  logic                                cdef_slot;

  assign cdef_slot = front_slot[CDEF_F];

  always_ff @(posedge gclk) begin
    band_mem_q <= band_rd_mem[1:0];
  end

  cdlr_seq_cdef #(.ROWS(ROWS)) u_cdef_front (
    .clk             (gclk),
    .rst             (rst),
    .job_valid       (front_valid[CDEF_F]),
    .job_slot        (cdef_slot),
    .job_plane       (front_plane[CDEF_F]),
    .job_chroma      (front_chroma[CDEF_F]),
    .job_lines       (front_cdef_lines[CDEF_F]),
    .job_out_lines   (front_lines[CDEF_F]),
    .job_context_begin(front_context_begin[CDEF_F]),
    .job_fetch_base  (front_fetch_base[CDEF_F]),
    .job_crossing_rows(front_crossing_rows[CDEF_F]),
    .job_orient      (front_orient[CDEF_F]),
    .job_avail_begin (front_avail_begin[CDEF_F]),
    .job_avail_end   (front_avail_end[CDEF_F]),
    .job_bd10        (prm_bd10[cdef_slot_copy[1]]),
    .job_damping_m3  (prm_damping[cdef_slot_copy[1]]),
    .job_cdef_str    (prm_cdef_str[cdef_slot_copy[1]]),
    .job_cdef_blocks (prm_cdef_blocks[cdef_slot_copy[1]]),
    .job_dir         (dir_result[cdef_slot_copy[0]]),
    .job_next        (front_next[CDEF_F]),
    .out_stream      (out_stream),
    .rows_done       (rows_done),
    .band_rd_en      (band_rd_en),
    .band_rd_mem     (band_rd_mem),
    .band_rd_addr    (band_rd_addr),
    .band_rdata      (mem_rdata_wide[band_mem_q]),
    .intr_rd_en      (intr_rd_en),
    .intr_rd_addr    (intr_rd_addr),
    .intr_rdata      (mem_rdata_narrow[cdef_slot_copy[2]]),
    .bnd_rd_en       (cdef_bnd_rd_en),
    .bnd_rd_addr     (cdef_bnd_rd_addr),
    .bnd_rdata       (mem_rdata_narrow[MEM_BND - 4]),
    .cdef_load       (cdef_load),
    .cdef_window     (cdef_window),
    .cdef_avail      (cdef_avail),
    .cdef_apply      (cdef_apply),
    .cdef_luma       (cdef_luma),
    .cdef_bd10       (cdef_bd10),
    .cdef_damping_m3 (cdef_damping_m3),
    .cdef_pri_raw    (cdef_pri_raw),
    .cdef_sec_raw    (cdef_sec_raw),
    .cdef_dir        (cdef_dir),
    .cdef_var_nonzero(cdef_var_nonzero),
    .cdef_var_log    (cdef_var_log),
    .cdef_sample     (cdef_sample),
    .wr_cdef_we_next (wr_cdef_we_next),
    .wr_cdef_row_next(wr_cdef_row_next),
    .wr_cdef_col_next(wr_cdef_col_next),
    .wr_cdef_data    (wr_cdef_data),
    .wr_intr_we_next (wr_intr_we_next),
    .wr_intr_row_next(wr_intr_row_next),
    .wr_intr_col_next(wr_intr_col_next),
    .wr_intr_data    (wr_intr_data),
    .wr_side_we_next (wr_side_we_next),
    .wr_side_data    (wr_side_data)
  );

  // BOUNDARY ROW LOADER
  // Top row -2 of a job loads once the output has left the first two lines of the job before, and
  // row -1 once it has left the first three. Bottom rows load once the output has reached the job
  // itself.
  typedef enum logic [1:0] {BND_TOP, BND_BOTTOM, BND_NEXT} bnd_state_t;

  bnd_state_t bnd_state;
  logic       bnd_active;
  logic [3:0] bnd_count;
  logic [2:0] bnd_words;
  logic       bnd_reading;
  logic [2:0] top_job;
  logic       top_valid;
  logic [2:0] bottom_job;
  logic       bottom_valid;
  logic [6:0] out_line;
  logic       top_first_free;
  logic       top_free;
  logic       bottom_free;
  logic       bnd_wait;
  logic       bnd_row_index;
  logic [2:0] bnd_word_index;
  logic [5:0] bnd_base;
  logic [7:0] bnd_addr;

  assign bnd_words = (front_plane[BND_F] == 2'd0) ? 3'd5 : 3'd4;
  assign top_first_free = (front_job[OUT_F] == front_job[BND_F])
                       || (front_job[OUT_F] + 3'd1 == front_job[BND_F] && out_line >= 7'd2);
  assign top_free = (front_job[OUT_F] == front_job[BND_F])
                 || (front_job[OUT_F] + 3'd1 == front_job[BND_F] && out_line >= 7'd3);
  assign bottom_free = (front_job[OUT_F] == front_job[BND_F]) && front_valid[OUT_F];
  assign bnd_row_index = (bnd_count >= {1'b0, bnd_words});
  assign bnd_word_index = bnd_row_index ? bnd_count[2:0] - bnd_words : bnd_count[2:0];
  assign bnd_base = (front_plane[BND_F] == 2'd0) ? 6'd0 : (front_plane[BND_F] == 2'd1) ? 6'd20 : 6'd36;
  assign bnd_addr = {1'b0, front_slot[BND_F], bnd_base}
                  + ((bnd_state == BND_BOTTOM) ? {4'd0, bnd_words, 1'b0} : 8'd0)
                  + (bnd_row_index ? {5'd0, bnd_words} : 8'd0) + {5'd0, bnd_word_index};
  assign bnd_wait = bnd_state == BND_TOP && bnd_row_index && !top_free;
  // The CDEF front reads context words of a piece from u_bnd in the first two clocks of a line and
  // cannot wait, so a boundary read in that clock is held for a clock.
  assign bnd_reading = bnd_active && bnd_state != BND_NEXT && !cdef_bnd_rd_en && !bnd_wait;

  always_ff @(posedge gclk) begin
    if (rst) begin
      bnd_state <= BND_TOP;
      bnd_active <= 1'b0;
      bnd_count <= 4'd0;
      top_valid <= 1'b0;
      bottom_valid <= 1'b0;
      front_next[BND_F] <= 1'b0;
    end else begin
      front_next[BND_F] <= 1'b0;
      if (!front_valid[BND_F] || front_next[BND_F]) begin
        bnd_active <= 1'b0;
      end else if (!bnd_active) begin
        case (bnd_state)
          BND_TOP: begin
            if (front_first_stripe[BND_F] || front_orient[BND_F]) begin
              bnd_state <= BND_BOTTOM;
            end else if (top_first_free) begin
              bnd_active <= 1'b1;
              bnd_count <= 4'd0;
            end
          end
          BND_BOTTOM: begin
            if (front_last_stripe[BND_F] || front_orient[BND_F]) begin
              bnd_state <= BND_NEXT;
            end else if (bottom_free) begin
              bnd_active <= 1'b1;
              bnd_count <= 4'd0;
              bottom_valid <= 1'b0;
            end
          end
          default: begin
            bnd_state <= BND_TOP;
            front_next[BND_F] <= 1'b1;
          end
        endcase
      end else if (!cdef_bnd_rd_en && !bnd_wait) begin
        bnd_count <= bnd_count + 4'd1;
        // Line 2 of the job before still reads row -1, so its readiness holds until now.
        if (bnd_state == BND_TOP && bnd_count == {1'b0, bnd_words}) begin
          top_valid <= 1'b0;
        end
        if (bnd_count == {bnd_words, 1'b0} - 4'd1) begin
          bnd_active <= 1'b0;
          if (bnd_state == BND_TOP) begin
            top_valid <= 1'b1;
            top_job <= front_job[BND_F];
            bnd_state <= BND_BOTTOM;
          end else begin
            bottom_valid <= 1'b1;
            bottom_job <= front_job[BND_F];
            bnd_state <= BND_NEXT;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      bnd_we <= 1'b0;
    end else begin
      bnd_we <= bnd_reading;
    end
    bnd_row <= {bnd_state == BND_BOTTOM, bnd_row_index};
    bnd_word <= bnd_word_index;
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      bnd_data[k] = mem_rdata_narrow[MEM_BND - 4][10 * k +: 10];
    end
  end

  // BOX FRONT
  logic [7:0]  free_line;
  logic [7:0]  free_odd;
  logic [7:0]  started_line;
  logic [7:0][11:0] rd_base;   // [array], pass-1 arrays 0..4 then pass-0 arrays 0..2
  logic        rd_edge;
  logic [2:0][4:0] rd_line1;
  logic [2:0][2:0] rd_line0;
  logic        rd_pairs;
  logic [2:0]  rd_pair_half;
  logic [LANES-1:0][8:0][8:0]  rd_a0;
  logic [LANES-1:0][8:0][17:0] rd_b0;
  logic [LANES-1:0][8:0][8:0]  rd_a1;
  logic [LANES-1:0][8:0][17:0] rd_b1;
  logic [5:0]  box_stream;
  logic        box_slot;
  logic [1:0]  box_plane;

  assign box_slot = front_slot[BOX_F];
  assign box_plane = front_plane[BOX_F];

  always_ff @(posedge gclk) begin
    if (rst) begin
      box_stream <= 6'd0;
    end else if (front_next[BOX_F]) begin
      box_stream <= box_stream + 6'(front_cdef_lines[BOX_F]);
    end
  end

  // Parameter words are selected one index at a time here and at the lanes
  // because Icarus takes a variable index only in the last packed dimension.
  logic [1:0][3:0] box_sgr_set;     // [side]

  always_comb begin
    logic [2:0][1:0][3:0] slot_sgr_set;
    slot_sgr_set = prm_sgr_set[box_slot];
    box_sgr_set = slot_sgr_set[box_plane];
  end

  cdlr_seq_box #(.ROWS(ROWS)) u_box_front (
    .clk             (gclk),
    .rst             (rst),
    .job_valid       (front_valid[BOX_F]),
    .job_chroma      (box_plane != 2'd0),
    .job_lines       (front_lines[BOX_F]),
    .job_first_stripe(front_first_stripe[BOX_F]),
    .job_last_stripe (front_last_stripe[BOX_F]),
    .job_stream      (box_stream + 6'(front_context_begin[BOX_F])),
    .job_context     (front_orient[BOX_F]),
    .job_set         (box_sgr_set),
    .job_bd10        (prm_bd10[box_slot]),
    .job_top_ready   (front_orient[BOX_F] || (top_valid && top_job == front_job[BOX_F])),
    .job_bottom_ready(front_orient[BOX_F] || (bottom_valid && bottom_job == front_job[BOX_F])),
    .job_next        (front_next[BOX_F]),
    .rows_done       (rows_done),
    .out_stream      (out_stream),
    .free_line       (free_line),
    .free_odd        (free_odd),
    .started_line    (started_line),
    .box_offset      (box_offset),
    .box_source      (box_source),
    .box_window      (box_window),
    .box_side        (box_side),
    .rd_base_copy    (rd_base),
    .rd_edge         (rd_edge),
    .rd_line1        (rd_line1),
    .rd_line0        (rd_line0),
    .rd_pairs        (rd_pairs),
    .rd_pair_half    (rd_pair_half),
    .rd_a0           (rd_a0),
    .rd_b0           (rd_b0),
    .rd_a1           (rd_a1),
    .rd_b1           (rd_b1)
  );

  // OUTPUT FRONT
  // A line start is decided from readiness registered one clock earlier, and the issue registers
  // drive the window tap, the lanes and line_push in the clock after the decision. The line buffer
  // shift and out_stream follow the issue registers, so the tap reads the rows seen by the decision.
  logic        out_busy;            // in a line, past its first clock
  logic        out_issue;
  logic [4:0]  out_clock;
  logic [4:0]  out_clocks;
  logic [4:0]  out_position;        // output position of lane 0
  logic        out_chroma;
  logic        out_slot;
  logic [1:0]  out_plane;
  logic [6:0]  out_lines;
  logic [5:0]  out_job_stream;      // stream index of the job's CDEF line 0
  logic signed [3:0] out_offset;     // stream of line buffer row 3 less out_job_stream, before out_line
  logic [1:0]  out_context_begin;
  logic [6:0]  out_context_end;
  logic        out_shift_step;      // a shift-only step past a context line
  logic [7:0]  line_base;           // pass-1 line index of box line -1 of the job
  logic [7:0]  odd_base;
  logic [2:0]  line_array;          // array of box line out_line-1
  logic [1:0]  odd_array;           // array of pass-0 line free_odd
  logic        out_start;
  logic        out_last_clock;      // registered from the clock before
  logic        out_last_line;       // registered, valid from the second clock of a line
  logic [OUT_ENTRIES-1:0] out_entry;
  logic [6:0][10:0] out_source;
  line_desc_t  out_desc;
  logic        issue_orient;        // the issued windows belong to a piece

  assign out_slot = front_slot[OUT_F];
  assign out_plane = front_plane[OUT_F];
  assign out_chroma = (out_plane != 2'd0);
  assign out_lines = front_lines[OUT_F];
  assign out_context_begin = front_context_begin[OUT_F];
  assign out_context_end = front_cdef_lines[OUT_F] - out_lines - 7'(out_context_begin);
  assign out_clocks = out_chroma ? 5'(14 / LANES) : 5'(22 / LANES);
  assign out_position = 5'(LANES * int'(out_clock));

  // Start readiness
  // Readiness is computed for the current line and the one after it, then picked for the line
  // that the next start would issue: the next one in a line's last clock and in the clock after
  // it. Rows and box lines come from registered copies of rows_done and started_line, which only
  // grow, so an older copy can delay a start but never allow an early one. job_settled waits
  // until every register of the chain holds values of the current job.
  logic [5:0]  rows_avail;          // CDEF rows complete from the job's row 0
  logic [5:0]  rows_base;           // rows_avail - 4
  logic [7:0]  box_started;
  logic [7:0]  box_avail;           // box lines started beyond those that output line 0 needs
  logic [1:0]  line_rows;           // line out_line, line out_line+1
  logic [1:0]  line_bnd;
  logic [1:0]  line_box;
  logic        line_moved;          // out_line advanced at the end of the clock before
  logic        job_held;            // front_valid[OUT_F] of the clock before
  logic        job_settled;
  logic        out_rows_ready;
  logic        out_bnd_ready;
  logic        out_box_ready;

  always_ff @(posedge gclk) begin
    rows_avail <= rows_done - out_job_stream;
    rows_base <= rows_done - out_job_stream - 6'd4 - 6'(out_context_begin);
    box_started <= started_line;
    box_avail <= box_started - line_base - 8'd3;
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      logic [6:0] line;
      logic       window_in_job;
      logic       rows_window;
      logic       rows_all;
      line = out_line + 7'(k);
      window_in_job = line + 7'd3 < out_lines + out_context_end;
      rows_window = 6'(rows_base - 6'(line)) < 6'd32;
      rows_all = 6'(rows_avail - 6'(front_cdef_lines[OUT_F])) < 6'd32;
      line_rows[k] <= window_in_job ? rows_window : rows_all;
      line_bnd[k] <= front_orient[OUT_F]
                  || ((front_first_stripe[OUT_F] || line > 7'd2 || (top_valid && top_job == front_job[OUT_F]))
                      && (front_last_stripe[OUT_F] || window_in_job || (bottom_valid && bottom_job == front_job[OUT_F])));
      line_box[k] <= 8'(box_avail - {1'b0, line}) < 8'd128;
    end
  end

  assign job_settled = front_valid[OUT_F] && job_held && !front_next[OUT_F];

  always_ff @(posedge gclk) begin
    if (rst) begin
      line_moved <= 1'b0;
      job_held <= 1'b0;
      out_rows_ready <= 1'b0;
      out_bnd_ready <= 1'b0;
      out_box_ready <= 1'b0;
    end else begin
      line_moved <= out_last_clock;
      job_held <= front_valid[OUT_F];
      out_rows_ready <= job_settled && ((out_last_clock || line_moved) ? line_rows[1] : line_rows[0]);
      out_bnd_ready <= job_settled && ((out_last_clock || line_moved) ? line_bnd[1] : line_bnd[0]);
      out_box_ready <= job_settled && ((out_last_clock || line_moved) ? line_box[1] : line_box[0]);
    end
  end

  // A piece's context lines are passed by shift-only steps of one clock between lines: the
  // trailing ones of the job before and the leading ones of the job, before its first line.
  // A leading line waits until the CDEF front has completed it. A slot that starts after the
  // output front has drained the one before would otherwise be shifted past lines that the
  // CDEF front has not issued, and the front, which never runs behind the output, would stop.
  // Box lines -1 and 0 read leading context lines -3 and -2, which the box tap reaches only down
  // to line buffer row 2. A step that brings line m to row 3 therefore also waits until box line
  // m+1 has started, so that box line m has read all its rows.
  logic signed [4:0] step_line;        // output line in row 3 after the step
  logic              step_box_ready;

  assign step_line = {out_offset[3], out_offset} + 5'sd1 - $signed({3'b000, out_context_begin});
  assign step_box_ready = step_line < -5'sd1 || $signed(box_avail) >= $signed({{3{step_line[4]}}, step_line});
  assign out_shift_step = job_settled && !out_busy && out_offset < $signed({2'b00, out_context_begin})
                       && (out_offset < 0 || rows_avail > 6'(out_offset)) && step_box_ready;
  assign out_start = front_valid[OUT_F] && !front_next[OUT_F] && !out_busy && out_rows_ready && out_bnd_ready && out_box_ready && line_ready
                  && out_offset == $signed({2'b00, out_context_begin});
  assign out_issue = out_start || out_busy;

  // Line counters
  always_ff @(posedge gclk) begin
    out_last_line <= (out_line == out_lines - 7'd1);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_last_clock <= 1'b0;
    end else if (out_start) begin
      out_last_clock <= (out_clocks == 5'd2);
    end else if (out_last_clock) begin
      out_last_clock <= 1'b0;
    end else if (out_busy) begin
      out_last_clock <= (out_clock == out_clocks - 5'd2);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_busy <= 1'b0;
      out_clock <= 5'd0;
      out_line <= 7'd0;
      out_job_stream <= 6'd0;
      out_offset <= 4'sd0;
      line_base <= 8'd0;
      odd_base <= 8'd0;
      line_array <= 3'd0;
      odd_array <= 2'd0;
      front_next[OUT_F] <= 1'b0;
    end else begin
      front_next[OUT_F] <= 1'b0;
      if (out_start) begin
        out_busy <= 1'b1;
        out_clock <= 5'd1;
      end else if (out_last_clock) begin
        out_busy <= 1'b0;
        out_clock <= 5'd0;
        if (out_last_line) begin
          out_line <= 7'd0;
          out_job_stream <= out_job_stream + 6'(front_cdef_lines[OUT_F]);
          out_offset <= -$signed({1'b0, out_context_end[2:0]});
          line_base <= line_base + 8'(out_lines) + 8'd2;
          // Box lines -1 to H hold (H + 1) / 2 + 1 odd lines, and a piece can have an odd H.
          odd_base <= odd_base + 8'((out_lines + 7'd1) >> 1) + 8'd1;
          line_array <= (line_array >= 3'd2) ? line_array - 3'd2 : line_array + 3'd3;
          // A piece's output line y reads from the pair of line y-1 on, which is two pairs before the next job's.
          if (out_lines[0] || front_orient[OUT_F]) begin
            odd_array <= (odd_array == 2'd0) ? 2'd2 : odd_array - 2'd1;
          end else begin
            odd_array <= (odd_array == 2'd2) ? 2'd0 : odd_array + 2'd1;
          end
          front_next[OUT_F] <= 1'b1;
        end else begin
          out_line <= out_line + 7'd1;
          line_array <= (line_array == 3'd4) ? 3'd0 : line_array + 3'd1;
          if (out_line[0] == front_orient[OUT_F]) begin
            odd_array <= (odd_array == 2'd2) ? 2'd0 : odd_array + 2'd1;
          end
        end
      end else if (out_busy) begin
        out_clock <= out_clock + 5'd1;
      end
      if (out_shift_step) begin
        out_offset <= out_offset + 4'sd1;
      end
    end
  end

  always_comb begin
    out_desc.orient = front_orient[OUT_F];
    out_desc.stream = run_desc[out_slot].stream;
    out_desc.plane = out_plane;
    if (front_orient[OUT_F]) begin
      out_desc.row = front_edge_col[OUT_F] - (out_chroma ? 13'd7 : 13'd11);
      out_desc.col = front_first_row[OUT_F] + 13'(front_fetch_base[OUT_F]) + 13'(out_context_begin) + {6'd0, out_line};
    end else begin
      out_desc.row = front_first_row[OUT_F] + {6'd0, out_line};
      out_desc.col = front_edge_col[OUT_F] - (out_chroma ? 13'd7 : 13'd11);
    end
    out_desc.count = out_chroma ? 6'd14 : 6'd22;
    out_desc.seg_last = (out_plane == 2'd2) && (out_line == out_lines - 7'd1);
  end

  // Window rows follow get_source_sample: line buffer rows inside the stripe, boundary rows or the clamped edge row outside it.
  // A piece's lines beyond its output lines are context lines in the line buffer, or clamped at a frame edge.
  always_comb begin
    for (int t = 0; t < OUT_ENTRIES; t++) begin
      out_entry[t] = (out_clock == 5'(t));
    end
    for (int r = 0; r < 7; r++) begin
      logic signed [8:0] row;
      logic [10:0] source;
      row = $signed({2'b00, out_line}) - 9'sd3 + 9'(r);
      source = '0;
      if (row < 0) begin
        if (front_first_stripe[OUT_F]) begin
          source[3 - out_line] = 1'b1;
        end else if (front_orient[OUT_F]) begin
          source[r] = 1'b1;
        end else begin
          source[(row == -9'sd1) ? 8 : 7] = 1'b1;
        end
      end else if (row >= $signed({2'b00, out_lines})) begin
        if (front_last_stripe[OUT_F]) begin
          source[3 + out_lines - 1 - out_line] = 1'b1;
        end else if (front_orient[OUT_F]) begin
          source[r] = 1'b1;
        end else begin
          source[(row == $signed({2'b00, out_lines})) ? 9 : 10] = 1'b1;
        end
      end else begin
        source[r] = 1'b1;
      end
      out_source[r] = source;
    end
  end

  // ISSUE REGISTERS
  // The line buffer hands each window to the lanes in its issue clock, from which the lane latency counts.
  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      line_push <= 1'b0;
      out_stream <= 6'd0;
      free_line <= 8'd0;
      free_odd <= 8'd0;
    end else begin
      issue_valid <= out_issue;
      line_push <= out_start;
      out_stream <= out_job_stream + 6'(out_offset) + 6'(out_line);
      free_line <= line_base + {1'b0, out_line};
      free_odd <= odd_base + {2'b00, out_line[6:1]} + {7'd0, out_line[0] && !front_orient[OUT_F]};
    end
    issue_source <= out_source;
    issue_orient <= front_orient[OUT_F];
    line_desc <= out_desc;
  end

  // The clock select steers the entering columns of all eleven source rows, so each source row
  // gets its own copy.
  (* keep *)
  always_ff @(posedge gclk) begin
    for (int s = 0; s < 11; s++) begin
      issue_entry[s] <= out_entry;
    end
  end

  // The first-window select steers the 60 held bits of every window row, so each row gets its own copy.
  for (genvar r = 0; r < 7; r++) begin : g_issue_first
    (* keep *)
    always_ff @(posedge gclk) begin
      issue_first[r] <= out_start;
    end
  end

  // The buffer shifts in the clock after a line's last issue clock and registers its own copies
  // of the shift from this input.
  assign rlb_shift_next = (out_last_clock || out_shift_step) && !rst;

  // A/B READ REQUEST, DELAYED TO THE COMBINE STAGE
  // Entry 0 is the request of the issue clock, which also steers the lanes.
  logic [AB_LAT-1:0]      req_chroma;
  logic [AB_LAT-1:0][2:0] req_line_array;
  logic [AB_LAT-1:0][1:0] req_odd_array;
  logic [AB_LAT-1:0]      req_row_odd;
  logic [AB_LAT-1:0]      req_orient;

  always_ff @(posedge gclk) begin
    req_position[0] <= out_position;
    req_chroma[0] <= out_chroma;
    req_line_array[0] <= line_array;
    req_odd_array[0] <= odd_array;
    req_row_odd[0] <= out_line[0];
    req_orient[0] <= front_orient[OUT_F];
    for (int k = 1; k < AB_LAT; k++) begin
      req_position[k] <= req_position[k - 1];
      req_chroma[k] <= req_chroma[k - 1];
      req_line_array[k] <= req_line_array[k - 1];
      req_odd_array[k] <= req_odd_array[k - 1];
      req_row_odd[k] <= req_row_odd[k - 1];
      req_orient[k] <= req_orient[k - 1];
    end
  end

  // One lane sees only the box front's lane-0 read, so odd and edge positions combine it with the read of the clock before.
  typedef enum logic [2:0] {AB_DIRECT, AB_ODD, AB_EDGE_LEFT, AB_EDGE_RIGHT, AB_LAST} ab_pick_t;

  logic [11:0]     next_base;
  logic [11:0]     next_pair_base;     // pass 0 of a piece
  logic            next_edge;
  logic [2:0][4:0] next_line1;
  logic [2:0][2:0] next_line0;
  logic [2:0]      next_pair_half;
  ab_pick_t        next_pick;

  // Read decode
  // The request is decoded from the delay line's last entry and registered, so the read
  // selects reach the A/B arrays from flops in the clock of the read.
  always_comb begin
    logic [4:0] position;
    logic [4:0] edge_position;
    logic [4:0] base;
    logic [2:0] array;
    logic [1:0] odd;
    position = req_position[AB_LAT-1];
    edge_position = req_orient[AB_LAT-1] ? 5'd2 : req_chroma[AB_LAT-1] ? 5'd6 : 5'd10;
    next_pick = AB_DIRECT;
    if (LANES == 1) begin
      next_edge = 1'b0;
      if (position == edge_position) begin
        base = position + 5'd2;
        next_pick = AB_EDGE_LEFT;
      end else if (position == edge_position + 5'd1) begin
        base = position + 5'd3;
        next_pick = AB_EDGE_RIGHT;
      end else if (position == (req_chroma[AB_LAT-1] ? 5'd13 : 5'd21)) begin
        base = position + 5'd1;
        next_edge = 1'b1;
        next_pick = AB_LAST;
      end else begin
        base = {position[4:1], 1'b0} + ((position > edge_position) ? 5'd2 : 5'd0) + (position[0] ? 5'd2 : 5'd0);
        if (position[0]) begin
          next_pick = AB_ODD;
        end
      end
    end else begin
      base = position + ((position > edge_position) ? 5'd2 : 5'd0);
      next_edge = (position == edge_position);
    end
    next_base = '0;
    next_pair_base = '0;
    for (int k = 0; k < 12; k++) begin
      next_base[k] = (base == 5'(2 * k));
      next_pair_base[k] = ({1'b0, position[4:1]} + {4'd0, position >= 5'd3}) == 5'(k);
    end
    for (int r = 0; r < 3; r++) begin
      array = req_line_array[AB_LAT-1] + 3'(r);
      if (array >= 3'd5) begin
        array = array - 3'd5;
      end
      next_line1[r] = 5'b00001 << array;
    end
    odd = req_odd_array[AB_LAT-1];
    next_line0 = '0;
    next_pair_half = '0;
    if (req_orient[AB_LAT-1]) begin
      // Rows y-1 to y+1 of a piece lie in the pairs of y-1 and y+1, the even lines in entries 2k+1.
      next_line0[0] = 3'b001 << odd;
      next_line0[1] = 3'b001 << ((req_row_odd[AB_LAT-1] && odd == 2'd2) ? 2'd0 : req_row_odd[AB_LAT-1] ? odd + 2'd1 : odd);
      next_line0[2] = 3'b001 << ((odd == 2'd2) ? 2'd0 : odd + 2'd1);
      next_pair_half = req_row_odd[AB_LAT-1] ? 3'b101 : 3'b010;
    end else if (req_row_odd[AB_LAT-1]) begin
      next_line0[1] = 3'b001 << odd;
    end else begin
      next_line0[0] = 3'b001 << odd;
      next_line0[2] = 3'b001 << ((odd == 2'd2) ? 2'd0 : odd + 2'd1);
    end
  end

  // The base steers six entries of every array, 864 loads in all, so each array gets its own copy.
  (* keep *)
  always_ff @(posedge gclk) begin
    for (int a = 0; a < 8; a++) begin
      rd_base[a] <= (a >= 5 && req_orient[AB_LAT-1]) ? next_pair_base : next_base;
    end
  end

  always_ff @(posedge gclk) begin
    rd_edge <= next_edge;
    rd_line1 <= next_line1;
    rd_line0 <= next_line0;
    rd_pairs <= req_orient[AB_LAT-1];
    rd_pair_half <= next_pair_half;
  end

  // A/B NEIGHBOURHOOD OF EACH LANE
  logic [LANES-1:0][8:0][8:0]  lane_a0;
  logic [LANES-1:0][8:0][17:0] lane_b0;
  logic [LANES-1:0][8:0][8:0]  lane_a1;
  logic [LANES-1:0][8:0][17:0] lane_b1;

  if (LANES == 1) begin : g_ab_single
    logic [2:0][2:0][26:0] prev0;        // [row][column] {B, A} of the previous read
    logic [2:0][2:0][26:0] prev1;
    logic [2:0][2:0][26:0] read0;
    logic [2:0][2:0][26:0] read1;

    // Rows pass through whole-row variables because Icarus takes a variable
    // index only in the last packed dimension.
    always_comb begin
      for (int r = 0; r < 3; r++) begin
        logic [2:0][26:0] read_row0;
        logic [2:0][26:0] read_row1;
        for (int c = 0; c < 3; c++) begin
          read_row0[c] = {rd_b0[0][3 * r + c], rd_a0[0][3 * r + c]};
          read_row1[c] = {rd_b1[0][3 * r + c], rd_a1[0][3 * r + c]};
        end
        read0[r] = read_row0;
        read1[r] = read_row1;
      end
    end

    always_ff @(posedge gclk) begin
      prev0 <= read0;
      prev1 <= read1;
    end

    // Column sources, from the read of this clock (c) or the clock before (p)
    // direct c0 c1 c2, odd p1 c0 c1, edge left p0 p1 c1, edge right p0 c0 c1, last c1 p2 c2
    // Each column draws on at most four sources, numbered here
    // column 0: c0 p1 p0 c1, column 1: c1 c0 p1 p2, column 2: c2 c1.
    logic [2:0][3:0] next_source;

    always_comb begin
      case (next_pick)
        AB_ODD:        next_source = {4'b0010, 4'b0010, 4'b0010};
        AB_EDGE_LEFT:  next_source = {4'b0010, 4'b0100, 4'b0100};
        AB_EDGE_RIGHT: next_source = {4'b0010, 4'b0010, 4'b0100};
        AB_LAST:       next_source = {4'b0001, 4'b1000, 4'b1000};
        default:       next_source = {4'b0001, 4'b0001, 4'b0001};
      endcase
    end

    // The column selects reach 486 multiplexer bits, so every row and column
    // of both passes gets its own one-hot copy, each driving 27 bits.
    logic [2:0][2:0][3:0] source0;   // [row][column], pass 0
    logic [2:0][2:0][3:0] source1;

    for (genvar r = 0; r < 3; r++) begin : g_source
      (* keep *)
      // A piece's pass-0 read holds the whole neighbourhood.
      always_ff @(posedge gclk) begin
        source0[r] <= req_orient[AB_LAT-1] ? {4'b0001, 4'b0001, 4'b0001} : next_source;
        source1[r] <= next_source;
      end
    end

    function automatic logic [2:0][26:0] pick_row(input logic [2:0][3:0] select,
                                                  input logic [2:0][26:0] read_row,
                                                  input logic [2:0][26:0] prev_row);
      pick_row[0] = ({27{select[0][0]}} & read_row[0])
                  | ({27{select[0][1]}} & prev_row[1])
                  | ({27{select[0][2]}} & prev_row[0])
                  | ({27{select[0][3]}} & read_row[1]);
      pick_row[1] = ({27{select[1][0]}} & read_row[1])
                  | ({27{select[1][1]}} & read_row[0])
                  | ({27{select[1][2]}} & prev_row[1])
                  | ({27{select[1][3]}} & prev_row[2]);
      pick_row[2] = ({27{select[2][0]}} & read_row[2])
                  | ({27{select[2][1]}} & read_row[1]);
    endfunction

    always_comb begin
      for (int r = 0; r < 3; r++) begin
        logic [2:0][26:0] pick0;
        logic [2:0][26:0] pick1;
        pick0 = pick_row(source0[r], read0[r], prev0[r]);
        pick1 = pick_row(source1[r], read1[r], prev1[r]);
        for (int c = 0; c < 3; c++) begin
          {lane_b0[0][3 * r + c], lane_a0[0][3 * r + c]} = pick0[c];
          {lane_b1[0][3 * r + c], lane_a1[0][3 * r + c]} = pick1[c];
        end
      end
    end
  end else begin : g_ab_direct
    assign lane_a0 = rd_a0;
    assign lane_b0 = rd_b0;
    assign lane_a1 = rd_a1;
    assign lane_b1 = rd_b1;
  end

  // LANES
  logic [LANES-1:0][23:0] lane_latency;
  logic [LANES-1:0][2:0]  lane_latency_valid;
  logic                   lane_wake;

  always_ff @(posedge clk) begin
    lane_wake <= (slot_state[0] == SLOT_RUN) || (slot_state[1] == SLOT_RUN);
  end

  // The unit sets of the output front's job are static for the job, so they are registered a clock
  // after the job changes, well before its first issue, and only the side is picked per lane. The
  // plane select would otherwise steer the 108 set bits of both sides on the way to every lane.
  logic [1:0][1:0]  plane_unit_type;   // [side]
  logic [1:0][3:0]  plane_sgr_set;
  logic [1:0][23:0] plane_wiener_h;
  logic [1:0][23:0] plane_wiener_v;
  logic [1:0][1:0]  out_unit_type;     // [side], registered
  logic [1:0][3:0]  out_sgr_set;
  logic [1:0][23:0] out_wiener_h;
  logic [1:0][23:0] out_wiener_v;

  always_comb begin
    logic [2:0][1:0][1:0]  slot_unit_type;
    logic [2:0][1:0][3:0]  slot_sgr_set;
    logic [2:0][1:0][23:0] slot_wiener_h;
    logic [2:0][1:0][23:0] slot_wiener_v;
    for (int p = 0; p < 3; p++) begin
      logic [2:0][1:0][1:0]  copy_unit_type;
      logic [2:0][1:0][3:0]  copy_sgr_set;
      logic [2:0][1:0][23:0] copy_wiener_h;
      logic [2:0][1:0][23:0] copy_wiener_v;
      copy_unit_type = prm_unit_type[out_slot_copy[p]];
      copy_sgr_set = prm_sgr_set[out_slot_copy[p]];
      copy_wiener_h = prm_wiener_h[out_slot_copy[p]];
      copy_wiener_v = prm_wiener_v[out_slot_copy[p]];
      slot_unit_type[p] = copy_unit_type[p];
      slot_sgr_set[p] = copy_sgr_set[p];
      slot_wiener_h[p] = copy_wiener_h[p];
      slot_wiener_v[p] = copy_wiener_v[p];
    end
    plane_unit_type = slot_unit_type[out_plane];
    plane_sgr_set = slot_sgr_set[out_plane];
    plane_wiener_h = slot_wiener_h[out_plane];
    plane_wiener_v = slot_wiener_v[out_plane];
  end

  always_ff @(posedge gclk) begin
    out_unit_type <= plane_unit_type;
    out_sgr_set <= plane_sgr_set;
    out_wiener_h <= plane_wiener_h;
    out_wiener_v <= plane_wiener_v;
  end

  logic issue_bd10;

  always_ff @(posedge gclk) begin
    issue_bd10 <= prm_bd10[out_slot];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [4:0]  position;
    logic        side;
    logic [1:0]  issue_type;
    logic [23:0] issue_hcoef;
    logic [23:0] issue_vcoef;
    logic [3:0]  issue_set;
    logic [6:0][6:0][SAMPLE_W-1:0] window;
    logic [6:0][6:0][SAMPLE_W-1:0] lane_window;
    logic [4:0]  issue_position;

    // The side changes at output 3 of a piece (s = 5), 11 of a vertical luma job and 7 of chroma.
    assign position = out_position + 5'(l);
    assign side = position >= (front_orient[OUT_F] ? 5'd3 : out_chroma ? 5'd7 : 5'd11);
    assign issue_position = req_position[0] + 5'(l);

    always_ff @(posedge gclk) begin
      issue_type <= out_unit_type[side];
      issue_hcoef <= out_wiener_h[side];
      issue_vcoef <= out_wiener_v[side];
      issue_set <= out_sgr_set[side];
    end

    // Rows are built whole because Icarus takes a variable index only in the last packed dimension.
    always_comb begin
      for (int r = 0; r < 7; r++) begin
        logic [OUT_COLS-1:0][SAMPLE_W-1:0] window_row;
        logic [6:0][SAMPLE_W-1:0]          lane_row;
        window_row = out_window[r];
        for (int c = 0; c < 7; c++) begin
          lane_row[c] = window_row[l + c];
        end
        window[r] = lane_row;
      end
    end

    // A piece's window is substituted after the held columns, because the held columns of
    // output 2 lie on the other side of the stripe boundary.
    cdlr_seq_stripe u_stripe (
      .horizontal  (issue_orient),
      .first_col   (issue_position),
      .side        (issue_position >= 5'd3),
      .window      (window),
      .side_samples(out_side),
      .window_out  (lane_window)
    );

    // Output o of a piece is frame row Y-11+o with Y even, so its row parity is ~o[0].
    cdlr_lane #(.AB_LAT(AB_LAT), .MONITOR(l == 0)) u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .wake            (lane_wake),
      .cdef_load       (cdef_load),
      .cdef_window     (cdef_window[l]),
      .cdef_avail      (cdef_avail),
      .cdef_apply      (cdef_apply[l]),
      .cdef_luma       (cdef_luma),
      .cdef_bd10       (cdef_bd10),
      .cdef_damping_m3 (cdef_damping_m3),
      .cdef_pri_raw    (cdef_pri_raw[l]),
      .cdef_sec_raw    (cdef_sec_raw[l]),
      .cdef_dir        (cdef_dir[l]),
      .cdef_var_nonzero(cdef_var_nonzero[l]),
      .cdef_var_log    (cdef_var_log[l]),
      .cdef_sample     (cdef_sample[l]),
      .rst_load        (issue_valid),
      .rst_window      (lane_window),
      .rst_orient      (issue_orient),
      .rst_type        (issue_type),
      .rst_hcoef       (issue_hcoef),
      .rst_vcoef       (issue_vcoef),
      .rst_set         (issue_set),
      .rst_bd10        (issue_bd10),
      .rst_row_odd     (issue_orient ? !issue_position[0] : req_row_odd[0]),
      .ab_a0           (lane_a0[l]),
      .ab_b0           (lane_b0[l]),
      .ab_a1           (lane_a1[l]),
      .ab_b1           (lane_b1[l]),
      .out_valid       (lane_valid[l]),
      .out_sample      (lane_sample[l]),
      .lat_arm         (lat_arm),
      .latency         (lane_latency[l]),
      .latency_valid   (lane_latency_valid[l])
    );
  end

  assign latency = lane_latency[0];
  assign latency_valid = lane_latency_valid[0];

  // MEMORY READ PORTS
  always_comb begin
    seq_rd_en = '0;
    seq_rd_addr = '0;
    seq_rd_en[band_rd_mem] = band_rd_en;
    seq_rd_addr[band_rd_mem] = band_rd_addr;
    seq_rd_en[MEM_INTR0 + int'(cdef_slot)] = intr_rd_en;
    seq_rd_addr[MEM_INTR0 + int'(cdef_slot)] = intr_rd_addr;
    seq_rd_en[MEM_PRM] = prm_read;
    seq_rd_addr[MEM_PRM] = {load_slot, 4'd0, load_step[2:0]};
    seq_rd_en[MEM_BND] = bnd_reading || cdef_bnd_rd_en;
    seq_rd_addr[MEM_BND] = cdef_bnd_rd_en ? {1'b0, cdef_bnd_rd_addr} : bnd_addr;
  end

  // CHECKS
  // Band words of a vertical segment, a crossing with its wing words, and a piece
  logic [7:0] luma_limit;
  logic [6:0] chroma_limit;

  assign luma_limit = front_orient[CDEF_F] ? 8'd167 : (front_crossing_rows[CDEF_F] != 5'd0) ? 8'd155 : 8'd135;
  assign chroma_limit = front_orient[CDEF_F] ? 7'd43 : (front_crossing_rows[CDEF_F] != 5'd0) ? 7'd47 : 7'd35;

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      if (band_rd_en) begin
        a_band_owner: assert (front_valid[CDEF_F] && slot_state[cdef_slot] == SLOT_RUN && !freed[cdef_slot]);
        a_band_range: assert (band_rd_mem <= 3'(MEM_V)
                              && (band_rd_mem >= 3'(MEM_U) ? band_rd_addr[6:0] <= chroma_limit : band_rd_addr <= luma_limit));
      end
      if (intr_rd_en) begin
        a_intr_owner: assert (slot_state[cdef_slot] == SLOT_RUN && !freed[cdef_slot]);
      end
      if (cdef_bnd_rd_en) begin
        a_context_owner: assert (front_orient[CDEF_F] && slot_state[cdef_slot] == SLOT_RUN && !freed[cdef_slot]);
        a_context_range: assert (cdef_bnd_rd_addr[5:0] <= 6'd35 && cdef_bnd_rd_addr[6] == cdef_slot);
      end
      if (prm_read) begin
        a_prm_owner: assert (slot_state[load_slot] == SLOT_LOAD);
      end
      if (bnd_reading) begin
        a_bnd_owner: assert (front_valid[BND_F] && !freed[front_slot[BND_F]]);
        a_bnd_range: assert (bnd_addr[5:0] <= 6'd51 && bnd_addr[7:6] == {1'b0, front_slot[BND_F]});
      end
      if (out_busy || out_last_clock) begin
        a_last_clock: assert (out_last_clock == (out_busy && out_clock == out_clocks - 5'd1));
      end
      if (out_last_clock) begin
        a_last_line: assert (out_last_line == (out_line == out_lines - 7'd1));
      end
      if (out_issue) begin
        a_out_sets: assert (out_unit_type == plane_unit_type && out_sgr_set == plane_sgr_set
                            && out_wiener_h == plane_wiener_h && out_wiener_v == plane_wiener_v);
        for (int r = 0; r < 7; r++) begin
          a_out_source: assert ((out_source[r] & ~OUT_SOURCES[11*r +: 11]) == 11'd0);
        end
      end
      a_lanes: assert (LANES == 1 || LANES == 2);
    end
  end

endmodule
