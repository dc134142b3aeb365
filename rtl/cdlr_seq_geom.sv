// Segment geometry of one plane of a vertical-edge, crossing or horizontal-edge segment.
module cdlr_seq_geom
  import cdlr_pkg::*;
(
  input  seg_desc_t   desc,
  input  ctx_t        ctx,
  input  logic [1:0]  plane,
  output logic [12:0] edge_col,      // edge across the band: X or Y in luma, Xc or Yc in chroma
  output logic [12:0] first_row,     // band base along the band: Ys (Ysc) or Bs
  output logic [6:0]  lines,         // output lines: Hs (Hsc) or x1 - x0
  output logic [13:0] plane_height,  // plane extent along the band: height or width (8192 at most)
  output logic        first_stripe,  // first line clamps: first stripe or a left frame-edge end
  output logic        last_stripe,   // last line clamps: last stripe or a right frame-edge end
  output logic        orient,
  output logic        crossing,
  output logic [6:0]  cdef_lines,    // CDEF lines: lines, or c1 - c0 + 1
  output logic [1:0]  context_begin, // context lines before the first output line, 0 or 3
  output logic [1:0]  context_end,
  output logic [2:0]  fetch_base,    // c0 - Bs, first band line of the CDEF fetch
  output logic [3:0]  block_cols,    // nb, 8x8 block columns of a piece
  output logic [4:0]  blocks,        // luma 8x8 blocks of the direction search
  output logic [3:0]  split,         // s, line-buffer column of the side change
  output logic [4:0]  crossing_rows  // leading rows that need CDEF in every column
);

  logic        chroma;
  logic [13:0] height;
  logic [13:0] width;

  assign chroma = (plane != 2'd0);
  assign height = ctx.height[13:0];
  assign width = ctx.width[13:0];
  assign orient = desc.orient;

  // VERTICAL SEGMENT
  logic [13:0] stripe_top;
  logic [13:0] stripe_bottom;
  logic [13:0] luma_first;
  logic [13:0] luma_end;
  logic [6:0]  luma_lines;
  logic [12:0] luma_col;
  logic [6:0][7:0] tile_col_start;
  logic [6:0][7:0] tile_row_start;

  assign stripe_top = {1'b0, desc.stripe, 6'd0};
  assign stripe_bottom = stripe_top + 14'd56;
  assign luma_first = (desc.stripe == 7'd0) ? 14'd0 : stripe_top - 14'd8;
  assign luma_end = (stripe_bottom < height) ? stripe_bottom : height;
  assign luma_lines = 7'(luma_end - luma_first);
  assign tile_col_start = ctx.tile_col_start;
  assign tile_row_start = ctx.tile_row_start;
  assign luma_col = {7'(tile_col_start[desc.edge_index]), 6'd0};

  // A tile row that starts at 64 * stripe makes the segment a crossing.
  always_comb begin
    crossing = 1'b0;
    for (int row = 0; row < 7; row++) begin
      if (3'(row) < ctx.tile_rows_m1 && tile_row_start[row] == {1'b0, desc.stripe}) begin
        crossing = !desc.orient;
      end
    end
  end

  // HORIZONTAL PIECE
  // Piece p covers luma columns 64p to 64p + 63. Each end is the frame edge,
  // a vertical tile edge or a superblock boundary.
  logic [6:0]  piece;
  logic [6:0]  pieces;
  logic        left_frame;
  logic        right_frame;
  logic        left_tile;
  logic        right_tile;
  logic [12:0] luma_row;

  assign piece = desc.stripe;
  assign pieces = 7'(width[13:6] - 8'd1);
  assign left_frame = (piece == 7'd0);
  assign right_frame = (piece == pieces);
  assign luma_row = {7'(tile_row_start[desc.edge_index]), 6'd0};

  always_comb begin
    left_tile = 1'b0;
    right_tile = 1'b0;
    for (int column = 0; column < 7; column++) begin
      if (3'(column) < ctx.tile_cols_m1) begin
        if (tile_col_start[column] == {1'b0, piece}) begin
          left_tile = 1'b1;
        end
        if (tile_col_start[column] == 8'(piece) + 8'd1) begin
          right_tile = 1'b1;
        end
      end
    end
  end

  // Offsets from the piece's first column 64p (32p in chroma): first CDEF line
  // c0, first output line x0, one past the last output line x1 and the last
  // CDEF line c1. A superblock end reaches three lines past the piece.
  logic signed [7:0] first_cdef;
  logic [6:0]        first_out;
  logic [6:0]        end_out;
  logic [6:0]        last_cdef;
  logic [6:0]        span;           // 64 or 32
  logic [6:0]        margin;         // 11 or 7 from a tile edge to the output
  logic signed [7:0] first_block;    // Bs, offset from 64p
  logic [7:0]        last_block;     // Be, offset from 64p

  assign span = chroma ? 7'd32 : 7'd64;
  assign margin = chroma ? 7'd7 : 7'd11;

  always_comb begin
    if (left_frame) begin
      first_cdef = 8'sd0;
      first_out = 7'd0;
    end else if (left_tile) begin
      first_cdef = 8'($signed({1'b0, margin})) - 8'sd3;
      first_out = margin;
    end else begin
      first_cdef = -8'sd3;
      first_out = 7'd0;
    end

    if (right_frame) begin
      end_out = span;
      last_cdef = span - 7'd1;
    end else if (right_tile) begin
      end_out = span - margin;
      last_cdef = span - margin + 7'd2;
    end else begin
      end_out = span;
      last_cdef = span + 7'd2;
    end

    first_block = chroma ? (first_cdef & ~8'sd3) : (first_cdef & ~8'sd7);
    last_block = chroma ? ({1'b0, last_cdef} | 8'd3) : ({1'b0, last_cdef} | 8'd7);
  end

  logic [7:0]  block_span;
  logic [12:0] piece_col;

  assign block_span = last_block - 8'(first_block) + 8'd1;
  assign piece_col = chroma ? {1'b0, piece, 5'd0} : {piece, 6'd0};

  // OUTPUTS
  always_comb begin
    if (desc.orient) begin
      edge_col = chroma ? {1'b0, luma_row[12:1]} : luma_row;
      first_row = piece_col + 13'($signed(first_block));
      lines = end_out - first_out;
      plane_height = chroma ? {1'b0, width[13:1]} : width;
      first_stripe = left_frame;
      last_stripe = right_frame;
      cdef_lines = 7'(8'(last_cdef) - 8'(first_cdef) + 8'd1);
      context_begin = left_frame ? 2'd0 : 2'd3;
      context_end = right_frame ? 2'd0 : 2'd3;
      fetch_base = 3'(first_cdef - first_block);
      block_cols = chroma ? 4'(block_span >> 2) : 4'(block_span >> 3);
      split = 4'd5;
      crossing_rows = 5'd0;
    end else begin
      edge_col = chroma ? {1'b0, luma_col[12:1]} : luma_col;
      first_row = chroma ? luma_first[13:1] : luma_first[12:0];
      lines = chroma ? {1'b0, luma_lines[6:1]} : luma_lines;
      plane_height = chroma ? {1'b0, height[13:1]} : height;
      first_stripe = (desc.stripe == 7'd0);
      last_stripe = (stripe_bottom >= height);
      cdef_lines = lines;
      context_begin = 2'd0;
      context_end = 2'd0;
      fetch_base = 3'd0;
      block_cols = 4'd2;
      split = chroma ? 4'd9 : 4'd13;
      crossing_rows = !crossing ? 5'd0 : chroma ? 5'd8 : 5'd16;
    end
  end

  // Luma blocks of the search: two a block row of a vertical segment, eight
  // more outside the band at a crossing, two a block column of a piece. A
  // piece has the same block columns in luma and chroma.
  always_comb begin
    if (desc.orient) begin
      blocks = {block_cols, 1'b0};
    end else begin
      blocks = {luma_lines[6:3], 1'b0} + (crossing ? 5'd8 : 5'd0);
    end
  end

endmodule
