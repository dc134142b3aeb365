// Self-guided 3x3 combination and projection of one restoration sample.
module cdlr_sgr_combine
  import cdlr_pkg::*;
(
  input  logic clk,
  input  logic [8:0][8:0] a0,             // pass 0 A, 3x3 row-major, centre 4
  input  logic [8:0][17:0] b0,
  input  logic [8:0][8:0] a1,             // pass 1 A
  input  logic [8:0][17:0] b1,
  input  logic row_odd,                   // output row is odd in the plane
  input  logic [SAMPLE_W-1:0] centre,
  input  logic [3:0] set,
  input  logic [7:0] xqd0,                // signed LrSgrXqd[0]
  input  logic [7:0] xqd1,
  input  logic bd10,
  output logic [SAMPLE_W-1:0] sample
);

  // Radii r0 and r1 of Sgr_Params, AV1 specification section 7.17.3
  localparam logic [15:0] PASS0_USED = 16'b1100_0011_1111_1111;
  localparam logic [15:0] PASS1_USED = 16'b0011_1111_1111_1111;

  // STAGE 1: 6/5 AND 4/3 WEIGHTED SUMS
  // Pass 0 has A and B on odd rows only. An odd output row takes its own row
  // with weights 5, 6, 5; an even row takes the rows above and below.
  logic [13:0] weighted_a0;
  logic [22:0] weighted_b0;
  logic [13:0] weighted_a1;
  logic [22:0] weighted_b1;

  always_comb begin
    if (row_odd) begin
      weighted_a0 = 14'd5 * (14'(a0[3]) + 14'(a0[5])) + 14'd6 * (14'(a0[4]));
      weighted_b0 = 23'd5 * (23'(b0[3]) + 23'(b0[5])) + 23'd6 * (23'(b0[4]));
    end else begin
      weighted_a0 = 14'd5 * (14'(a0[0]) + 14'(a0[2]) + 14'(a0[6]) + 14'(a0[8])) + 14'd6 * (14'(a0[1]) + 14'(a0[7]));
      weighted_b0 = 23'd5 * (23'(b0[0]) + 23'(b0[2]) + 23'(b0[6]) + 23'(b0[8])) + 23'd6 * (23'(b0[1]) + 23'(b0[7]));
    end
    weighted_a1 = 14'd3 * (14'(a1[0]) + 14'(a1[2]) + 14'(a1[6]) + 14'(a1[8])) + 14'd4 * (14'(a1[1]) + 14'(a1[3]) + 14'(a1[4]) + 14'(a1[5]) + 14'(a1[7]));
    weighted_b1 = 23'd3 * (23'(b1[0]) + 23'(b1[2]) + 23'(b1[6]) + 23'(b1[8])) + 23'd4 * (23'(b1[1]) + 23'(b1[3]) + 23'(b1[4]) + 23'(b1[5]) + 23'(b1[7]));
  end

  logic [13:0] s01_weighted_a0;
  logic [22:0] s01_weighted_b0;
  logic [13:0] s01_weighted_a1;
  logic [22:0] s01_weighted_b1;
  logic s01_row_odd;
  logic s01_pass0_used;
  logic s01_pass1_used;
  logic [SAMPLE_W-1:0] s01_centre;
  logic signed [7:0] s01_w0;
  logic signed [7:0] s01_w1;
  logic signed [9:0] s01_w2;
  logic s01_bd10;

  always_ff @(posedge clk) begin
    s01_weighted_a0 <= weighted_a0;
    s01_weighted_b0 <= weighted_b0;
    s01_weighted_a1 <= weighted_a1;
    s01_weighted_b1 <= weighted_b1;
    s01_row_odd <= row_odd;
    s01_pass0_used <= PASS0_USED[set];
    s01_pass1_used <= PASS1_USED[set];
    s01_centre <= centre;
    s01_w0 <= $signed(xqd0);
    s01_w1 <= $signed(xqd1);
    s01_w2 <= 10'sd128 - 10'($signed(xqd0)) - 10'($signed(xqd1));
    s01_bd10 <= bd10;
  end

  // STAGE 2: FILTER OUTPUTS F OF BOTH PASSES
  // Round2 by SGRPROJ_SGR_BITS + shift - SGRPROJ_RST_BITS, that is 8 or 9.
  logic [24:0] value0;
  logic [24:0] value1;
  logic [16:0] filter0;
  logic [16:0] filter1;
  logic [16:0] centre_scaled;

  assign value0 = 25'(s01_weighted_a0 * s01_centre) + 25'(s01_weighted_b0);
  assign value1 = 25'(s01_weighted_a1 * s01_centre) + 25'(s01_weighted_b1);
  assign centre_scaled = {3'b000, s01_centre, 4'b0000};

  always_comb begin
    if (!s01_pass0_used) begin
      filter0 = centre_scaled;
    end else if (s01_row_odd) begin
      filter0 = 17'((value0 + 25'd128) >> 8);
    end else begin
      filter0 = 17'((value0 + 25'd256) >> 9);
    end
    if (!s01_pass1_used) begin
      filter1 = centre_scaled;
    end else begin
      filter1 = 17'((value1 + 25'd256) >> 9);
    end
  end

  logic [16:0] s02_filter0;
  logic [16:0] s02_filter1;
  logic [SAMPLE_W-1:0] s02_centre;
  logic signed [7:0] s02_w0;
  logic signed [7:0] s02_w1;
  logic signed [9:0] s02_w2;
  logic s02_bd10;

  always_ff @(posedge clk) begin
    s02_filter0 <= filter0;
    s02_filter1 <= filter1;
    s02_centre <= s01_centre;
    s02_w0 <= s01_w0;
    s02_w1 <= s01_w1;
    s02_w2 <= s01_w2;
    s02_bd10 <= s01_bd10;
  end

  // STAGE 3: PROJECTION PRODUCTS
  logic signed [25:0] product0;
  logic signed [22:0] product1;
  logic signed [27:0] product2;

  assign product0 = s02_w0 * $signed({1'b0, s02_filter0});
  assign product1 = 23'(s02_w1 * $signed({1'b0, s02_centre})) <<< 4;
  assign product2 = s02_w2 * $signed({1'b0, s02_filter1});

  logic signed [25:0] s03_product0;
  logic signed [22:0] s03_product1;
  logic signed [27:0] s03_product2;
  logic s03_bd10;

  always_ff @(posedge clk) begin
    s03_product0 <= product0;
    s03_product1 <= product1;
    s03_product2 <= product2;
    s03_bd10 <= s02_bd10;
  end

  // STAGE 4: ROUND BY SGRPROJ_RST_BITS + SGRPROJ_PRJ_BITS AND Clip1
  logic signed [28:0] projection;
  logic signed [17:0] result;
  logic [SAMPLE_W-1:0] max_sample;
  logic [SAMPLE_W-1:0] clipped;

  assign projection = 29'(s03_product0) + 29'(s03_product1) + 29'(s03_product2) + 29'sd1024;
  assign result = 18'(projection >>> 11);
  assign max_sample = s03_bd10 ? 10'd1023 : 10'd255;

  always_comb begin
    if (result < 0) begin
      clipped = '0;
    end else if (result > $signed({8'd0, max_sample})) begin
      clipped = max_sample;
    end else begin
      clipped = result[SAMPLE_W-1:0];
    end
  end

  logic [SAMPLE_W-1:0] s04_sample;

  always_ff @(posedge clk) begin
    s04_sample <= clipped;
  end

  assign sample = s04_sample;

endmodule
