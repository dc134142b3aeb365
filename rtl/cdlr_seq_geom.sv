// Segment geometry of one plane of a vertical-edge segment.
module cdlr_seq_geom
  import cdlr_pkg::*;
(
  input  seg_desc_t   desc,
  input  ctx_t        ctx,
  input  logic [1:0]  plane,
  output logic [12:0] edge_col,      // X in luma, Xc in chroma
  output logic [12:0] first_row,     // Ys in luma, Ysc in chroma
  output logic [6:0]  lines,         // Hs or Hsc
  output logic [12:0] plane_height,
  output logic        first_stripe,
  output logic        last_stripe
);

  logic [13:0] stripe_top;
  logic [13:0] stripe_bottom;
  logic [13:0] height;
  logic [13:0] luma_first;
  logic [13:0] luma_end;
  logic [6:0]  luma_lines;
  logic [12:0] luma_col;
  logic [6:0][7:0] tile_col_start;
  logic        chroma;

  assign chroma = (plane != 2'd0);
  assign height = ctx.height[13:0];
  assign stripe_top = {1'b0, desc.stripe, 6'd0};
  assign stripe_bottom = stripe_top + 14'd56;
  assign luma_first = (desc.stripe == 7'd0) ? 14'd0 : stripe_top - 14'd8;
  assign luma_end = (stripe_bottom < height) ? stripe_bottom : height;
  assign luma_lines = 7'(luma_end - luma_first);
  assign tile_col_start = ctx.tile_col_start;
  assign luma_col = {7'(tile_col_start[desc.edge_index]), 6'd0};

  assign first_stripe = (desc.stripe == 7'd0);
  assign last_stripe = (stripe_bottom >= height);
  assign edge_col = chroma ? {1'b0, luma_col[12:1]} : luma_col;
  assign first_row = chroma ? luma_first[13:1] : luma_first[12:0];
  assign lines = chroma ? {1'b0, luma_lines[6:1]} : luma_lines;
  assign plane_height = chroma ? height[13:1] : height[12:0];

endmodule
