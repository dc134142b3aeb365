// CDEF direction search of the luma 8x8 blocks of each assembled segment, on
// two direction cores: even blocks go to core 0 and odd blocks to core 1.
module cdlr_dir_search
  import cdlr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [1:0]              slot_full,
  input  seg_desc_t [1:0]         slot_desc,
  input  logic                    older_slot,
  input  ctx_t [3:0]              ctx,
  input  logic [1:0]              slot_free,
  output logic [1:0]              dir_rd_en,
  output logic [7:0]              dir_rd_addr,
  input  logic [3:0][127:0]       mem_rdata_wide,
  output logic [1:0]              dir_done,
  output logic [1:0][23:0][7:0]   dir_result     // {var_log, var_nonzero, dir}
);

  typedef enum logic [1:0] {IDLE, READ, LAUNCH, DRAIN} state_t;
  typedef enum logic [2:0] {BAND_NEAR, BAND_FAR, OUTER_LEFT, WING_LEFT, WING_RIGHT, OUTER_RIGHT} block_kind_t;

  state_t            state;
  logic              slot;
  logic              capture_slot;      // copy of slot for the read data select
  logic [4:0]        block_index;
  logic [4:0]        slot_blocks;
  logic [4:0]        block_count;
  logic [2:0]        read_row;
  logic              read_half;
  logic              capture_valid;
  logic [7:0]        capture_rows;      // one-hot row of the captured word, zero without a capture
  logic [7:0]        capture_columns;   // block columns that the word fills
  logic [7:0][11:0]  capture_source;    // one-hot word sample of each block column
  logic [7:0][9:0]   column_data;
  logic              capture_core;      // core whose block registers take the captured word
  logic [1:0][63:0][9:0] block;
  logic [1:0]        core_start;
  logic [1:0]        core_busy;
  logic [1:0]        core_free;
  logic [1:0][4:0]   core_block;
  logic [1:0]        core_done;
  logic [1:0][2:0]   core_dir;
  logic [1:0]        core_var_nonzero;
  logic [1:0][3:0]   core_var_log;
  logic              target;            // core of the block being read, block_index[0]
  logic [1:0]        candidate;
  logic              pick;
  logic              bd10;
  logic              transposed;
  logic              slot_crossing;
  logic [127:0]      rdata;
  logic              gclk;
  logic              clock_en;
  block_kind_t       kind;
  logic              two_reads;
  logic [3:0]        cross_row;         // row from Ys of a crossing block

  // SLOT CHOICE
  assign candidate = slot_full & ~dir_done;
  assign pick = (candidate == 2'b11) ? older_slot : candidate[1];

  logic [12:0] unused_col;
  logic [12:0] unused_row;
  logic [6:0]  unused_lines;
  logic [13:0] unused_height;
  logic        unused_first;
  logic        unused_last;
  logic        unused_orient;
  logic [6:0]  unused_cdef_lines;
  logic [1:0]  unused_context_begin;
  logic [1:0]  unused_context_end;
  logic [2:0]  unused_fetch_base;
  logic [3:0]  unused_block_cols;
  logic [3:0]  unused_split;
  logic [4:0]  unused_crossing_rows;
  logic        crossing;
  logic [4:0]  blocks;
  seg_desc_t   geom_desc;
  ctx_t        geom_ctx;

  // GEOMETRY
  // The slot's descriptor and context are registered ahead of the geometry,
  // so that the slot and stream selects stay off the block count. Neither
  // changes while the slot is full and unsearched.
  always_ff @(posedge gclk) begin
    geom_desc <= slot_desc[slot];
    geom_ctx <= ctx[slot_desc[slot].stream];
  end

  cdlr_seq_geom u_geom (
    .desc         (geom_desc),
    .ctx          (geom_ctx),
    .plane        (2'd0),
    .edge_col     (unused_col),
    .first_row    (unused_row),
    .lines        (unused_lines),
    .plane_height (unused_height),
    .first_stripe (unused_first),
    .last_stripe  (unused_last),
    .orient       (unused_orient),
    .crossing     (crossing),
    .cdef_lines   (unused_cdef_lines),
    .context_begin(unused_context_begin),
    .context_end  (unused_context_end),
    .fetch_base   (unused_fetch_base),
    .block_cols   (unused_block_cols),
    .blocks       (blocks),
    .split        (unused_split),
    .crossing_rows(unused_crossing_rows)
  );

  // BIT DEPTH
  // Registered off the context select, which the core would otherwise see in
  // its row fetch. A stream's context cannot change while it is active.
  always_ff @(posedge gclk) begin
    bd10 <= ctx[slot_desc[slot].stream].bd10;
    transposed <= slot_desc[slot].orient;
  end

  // CLOCK GATE
  always_ff @(posedge clk) begin
    clock_en <= rst | (state != IDLE) | (|candidate) | (|core_busy) | capture_valid;
  end

  cdlr_icg u_icg (
    .clk    (clk),
    .en     (clock_en),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // DONE FLAGS
  // Kept on the free-running clock so that a slot_free pulse is never lost while the unit sleeps.
  always_ff @(posedge clk) begin
    if (rst) begin
      dir_done <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_free[s]) begin
          dir_done[s] <= 1'b0;
        end
      end
      if (state == DRAIN && core_free == 2'b11) begin
        dir_done[slot] <= 1'b1;
      end
    end
  end

  // READ SEQUENCE
  // A core registers block row r in the r-th clock from its start, so the
  // reads of its next block may overlap its run, as they overlap the other
  // core's; only the launch waits for the core to be free.
  assign core_free = ~core_busy & ~core_start;
  assign target = block_index[0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      capture_valid <= 1'b0;
      core_start <= 2'b00;
    end else begin
      core_start <= 2'b00;
      capture_valid <= (state == READ);
      capture_slot <= slot;
      case (state)
        IDLE: begin
          if (|candidate) begin
            state <= READ;
            slot <= pick;
            block_index <= 5'd0;
            read_row <= 3'd0;
            read_half <= 1'b0;
          end
        end
        READ: begin
          // The block count takes three clocks off the slot's descriptor.
          // The first launch is at least eight clocks into READ.
          slot_blocks <= blocks;
          slot_crossing <= crossing;
          block_count <= slot_blocks - 5'd1;
          if (two_reads && !read_half) begin
            read_half <= 1'b1;
          end else begin
            read_half <= 1'b0;
            read_row <= read_row + 3'd1;
            if (read_row == 3'd7) begin
              state <= LAUNCH;
            end
          end
        end
        LAUNCH: begin
          if (core_free[target] && !capture_valid) begin
            core_start[target] <= 1'b1;
            core_block[target] <= block_index;
            if (block_index == block_count) begin
              state <= DRAIN;
            end else begin
              block_index <= block_index + 5'd1;
              state <= READ;
            end
          end
        end
        DRAIN: begin
          if (core_free == 2'b11) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // BLOCK KINDS
  // Blocks 0 to 15 (19 for a piece) lie in the band. A piece's block
  // b = 2j + br reads the lines of column block j as a vertical segment reads
  // block row j, with br in place of the block column, so the core sees it
  // transposed. Blocks 16 to 23 of a crossing lie outside the band, at luma
  // X-24, X-16, X+8 and X+16 for m = 0 to 3, two block rows each.
  always_comb begin
    if (slot_crossing && block_index[4]) begin
      case (block_index[2:1])
        2'd0: kind = OUTER_LEFT;
        2'd1: kind = WING_LEFT;
        2'd2: kind = WING_RIGHT;
        default: kind = OUTER_RIGHT;
      endcase
    end else if (block_index[0]) begin
      kind = BAND_FAR;
    end else begin
      kind = BAND_NEAR;
    end
  end

  assign two_reads = (kind == BAND_FAR) || (kind == WING_LEFT) || (kind == WING_RIGHT);
  assign cross_row = {block_index[0], read_row};

  // Band rows 2r + h from row 0 at Ys - 2, wing words at 136 + r, far words at 156 + 2r + f
  always_comb begin
    dir_rd_en = 2'b00;
    dir_rd_en[slot] = (state == READ);
    case (kind)
      OUTER_LEFT: dir_rd_addr = 8'd156 + {3'd0, cross_row, 1'b0};
      OUTER_RIGHT: dir_rd_addr = 8'd157 + {3'd0, cross_row, 1'b0};
      WING_LEFT: dir_rd_addr = read_half ? {3'd0, cross_row, 1'b0} + 8'd4 : 8'd138 + {4'd0, cross_row};
      WING_RIGHT: dir_rd_addr = read_half ? 8'd138 + {4'd0, cross_row} : {3'd0, cross_row, 1'b0} + 8'd5;
      default: dir_rd_addr = {block_index[4:1], read_row, 1'b0} + 8'd4 + {7'd0, read_half};
    endcase
  end

  // BLOCK ASSEMBLY
  // A near band block takes samples 2 to 9 of word h = 0. A far one takes
  // samples 10 and 11 of h = 0 and 0 to 5 of h = 1. A left wing block takes
  // wing samples 0 to 5 and band samples 0 and 1, a right one band samples 6
  // and 7 of h = 1 and wing samples 6 to 11. Outer blocks take a far word.
  function automatic logic [11:0] column_source(block_kind_t word_kind, logic half, int column);
    logic [11:0] source;
    source = '0;
    case (word_kind)
      BAND_NEAR: source[column + 2] = 1'b1;
      BAND_FAR: begin
        if (!half && column < 2) begin
          source[column + 10] = 1'b1;
        end else if (half && column >= 2) begin
          source[column - 2] = 1'b1;
        end
      end
      WING_LEFT: begin
        if (!half && column < 6) begin
          source[column] = 1'b1;
        end else if (half && column >= 6) begin
          source[column - 6] = 1'b1;
        end
      end
      WING_RIGHT: begin
        if (!half && column < 2) begin
          source[column + 6] = 1'b1;
        end else if (half && column >= 2) begin
          source[column + 4] = 1'b1;
        end
      end
      default: source[column] = 1'b1;
    endcase
    return source;
  endfunction

  // Row, columns and sample selects are decoded in the clock of the read,
  // which leaves only an AND-OR of the read word ahead of the block
  // registers. The block kind is the same in the clock of the capture,
  // because READ never moves block_index and slot_crossing is steady from the
  // third clock of a slot, long before block 16.
  always_ff @(posedge gclk) begin
    capture_rows <= (state == READ) ? 8'd1 << read_row : 8'd0;
    capture_core <= target;
    for (int j = 0; j < 8; j++) begin
      capture_source[j] <= column_source(kind, read_half, j);
      capture_columns[j] <= |column_source(kind, read_half, j);
    end
  end

  assign rdata = mem_rdata_wide[{1'b0, capture_slot}];

  // A whole row of capture_source first, since Icarus 13 takes no second
  // select after a variable index
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [11:0] source;
      source = capture_source[j];
      column_data[j] = '0;
      for (int s = 0; s < 12; s++) begin
        column_data[j] = column_data[j] | ({10{source[s]}} & rdata[10 * s +: 10]);
      end
    end
  end

  // The two block register sets are written apart, because Icarus takes a
  // variable index only in the last packed dimension.
  always_ff @(posedge gclk) begin
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 8; j++) begin
        if (!capture_core && capture_rows[r] && capture_columns[j]) begin
          block[0][8 * r + j] <= column_data[j];
        end
        if (capture_core && capture_rows[r] && capture_columns[j]) begin
          block[1][8 * r + j] <= column_data[j];
        end
      end
    end
  end

  // DIRECTION CORES
  // The slot does not change until both cores are done, so it selects the
  // results of either.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        core_busy[k] <= 1'b0;
      end else if (core_start[k]) begin
        core_busy[k] <= 1'b1;
      end else if (core_done[k]) begin
        core_busy[k] <= 1'b0;
      end
    end
  end

  cdlr_dir_core u_dir_core (
    .clk        (gclk),
    .rst        (rst),
    .start      (core_start[0]),
    .block      (block[0]),
    .bd10       (bd10),
    .transposed (transposed),
    .done       (core_done[0]),
    .dir        (core_dir[0]),
    .var_nonzero(core_var_nonzero[0]),
    .var_log    (core_var_log[0])
  );

  cdlr_dir_core u_dir_core_b (
    .clk        (gclk),
    .rst        (rst),
    .start      (core_start[1]),
    .block      (block[1]),
    .bd10       (bd10),
    .transposed (transposed),
    .done       (core_done[1]),
    .dir        (core_dir[1]),
    .var_nonzero(core_var_nonzero[1]),
    .var_log    (core_var_log[1])
  );

  // The slot is decoded by a case because Icarus takes a variable index only
  // in the last packed dimension. Core 0 finishes even blocks and core 1 odd
  // ones, so the two never write one entry.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      if (core_done[k]) begin
        case (slot)
          1'b0: dir_result[0][core_block[k]] <= {core_var_log[k], core_var_nonzero[k], core_dir[k]};
          1'b1: dir_result[1][core_block[k]] <= {core_var_log[k], core_var_nonzero[k], core_dir[k]};
        endcase
      end
    end
  end

  // CHECKS
  // The checks wait for the first reset, because a random start of the
  // registers would trip them before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && state == READ) begin
      a_owner: assert (slot_full[slot] && !dir_done[slot]);
      a_range: assert (dir_rd_addr <= (slot_crossing ? 8'd187 : transposed ? 8'd167 : 8'd131));
    end
  end

endmodule
