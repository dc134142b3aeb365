// Vector testbench of the segment geometry for every segment of a set of frames.
module tb_cdlr_seq_geom;
  import cdlr_pkg::*;

  localparam int WIDTH = 246;
  localparam int MAX_VECTORS = 100000;

  logic [WIDTH-1:0] vectors [MAX_VECTORS];

  // INPUTS
  seg_desc_t desc;
  ctx_t ctx;
  logic [1:0] plane;

  // OUTPUTS
  logic [12:0] edge_col;
  logic [12:0] first_row;
  logic [6:0] lines;
  logic [13:0] plane_height;
  logic first_stripe;
  logic last_stripe;
  logic orient;
  logic crossing;
  logic [6:0] cdef_lines;
  logic [1:0] context_begin;
  logic [1:0] context_end;
  logic [2:0] fetch_base;
  logic [3:0] block_cols;
  logic [4:0] blocks;
  logic [3:0] split;
  logic [4:0] crossing_rows;

  cdlr_seq_geom dut (
    .desc         (desc),
    .ctx          (ctx),
    .plane        (plane),
    .edge_col     (edge_col),
    .first_row    (first_row),
    .lines        (lines),
    .plane_height (plane_height),
    .first_stripe (first_stripe),
    .last_stripe  (last_stripe),
    .orient       (orient),
    .crossing     (crossing),
    .cdef_lines   (cdef_lines),
    .context_begin(context_begin),
    .context_end  (context_end),
    .fetch_base   (fetch_base),
    .block_cols   (block_cols),
    .blocks       (blocks),
    .split        (split),
    .crossing_rows(crossing_rows)
  );

  // FIELDS OF ONE VECTOR, highest first
  logic [3:0] marker;
  logic [13:0] width;
  logic [13:0] height;
  logic [2:0] cols_m1;
  logic [2:0] rows_m1;
  logic [6:0][7:0] col_start;
  logic [6:0][7:0] row_start;
  logic vector_orient;
  logic [2:0] vector_edge;
  logic [6:0] vector_index;
  logic [82:0] expected;
  logic [82:0] got;

  int count;
  int errors = 0;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL no +vectors= file given");
    end
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);

    count = 0;
    while (count < MAX_VECTORS && vectors[count][WIDTH-1 -: 4] == 4'hA) begin
      {marker, expected, plane, vector_index, vector_edge, vector_orient, row_start, col_start, rows_m1, cols_m1,
       height, width} = vectors[count];
      ctx = '0;
      ctx.width = 16'(width);
      ctx.height = 16'(height);
      ctx.tile_cols_m1 = cols_m1;
      ctx.tile_rows_m1 = rows_m1;
      ctx.tile_col_start = col_start;
      ctx.tile_row_start = row_start;
      desc = '0;
      desc.orient = vector_orient;
      desc.edge_index = vector_edge;
      desc.stripe = vector_index;
      #1;
      got = {crossing_rows, split, blocks, block_cols, fetch_base, context_end, context_begin, cdef_lines, crossing,
             orient, last_stripe, first_stripe, plane_height, lines, first_row, edge_col};
      if (got !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH vector %0d: orient %0d edge %0d index %0d plane %0d of %0dx%0d", count, vector_orient,
                   vector_edge, vector_index, plane, width, height);
          $display("  got      rows %0d split %0d blocks %0d cols %0d base %0d ctx %0d/%0d cdef %0d x %0d o %0d f %0d/%0d ext %0d lines %0d first %0d edge %0d",
                   crossing_rows, split, blocks, block_cols, fetch_base, context_begin, context_end, cdef_lines,
                   crossing, orient, first_stripe, last_stripe, plane_height, lines, first_row, edge_col);
          $display("  expected %h, got %h", expected, got);
        end
      end
      if (marker != 4'hA) begin
        $fatal(1, "FAIL vector %0d has no marker", count);
      end
      count++;
    end

    if (count < 1000) begin
      $fatal(1, "FAIL only %0d vectors read from %s", count, path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL cdlr_seq_geom %0d of %0d vectors wrong", errors, count);
    end
    $display("PASS cdlr_seq_geom %0d vectors", count);
    $finish;
  end

endmodule
