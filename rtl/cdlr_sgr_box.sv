// Self-guided A and B of both passes at neighbouring positions, from shared column sums.
module cdlr_sgr_box
  import cdlr_pkg::*;
#(
  parameter int CENTRES = 3,
  parameter int UNITS = 3
) (
  input  logic                                     clk,
  input  logic [4:0][CENTRES+3:0][SAMPLE_W-1:0]    window,   // 5 rows, centre c at column c+2
  input  logic [UNITS-1:0][1:0]                    centre,
  input  logic [UNITS-1:0][3:0]                    set,
  input  logic                                     bd10,
  output logic [UNITS-1:0][8:0]                    a0,
  output logic [UNITS-1:0][17:0]                   b0,
  output logic [UNITS-1:0][8:0]                    a1,
  output logic [UNITS-1:0][17:0]                   b1
);

  localparam int COLUMNS = CENTRES + 4;

  // Sgr_Params of the AV1 specification, section 7.17.3, field 0 to 3 of
  // {r0, e0, r1, e1}. It is a case table because Icarus takes no unpacked
  // array parameter.
  function automatic int sgr_param(logic [3:0] set_index, int field);
    logic [3:0][7:0] entry;
    case (set_index)
      4'd0: entry = {8'd2, 8'd12, 8'd1, 8'd4};
      4'd1: entry = {8'd2, 8'd15, 8'd1, 8'd6};
      4'd2: entry = {8'd2, 8'd18, 8'd1, 8'd8};
      4'd3: entry = {8'd2, 8'd21, 8'd1, 8'd9};
      4'd4: entry = {8'd2, 8'd24, 8'd1, 8'd10};
      4'd5: entry = {8'd2, 8'd29, 8'd1, 8'd11};
      4'd6: entry = {8'd2, 8'd36, 8'd1, 8'd12};
      4'd7: entry = {8'd2, 8'd45, 8'd1, 8'd13};
      4'd8: entry = {8'd2, 8'd56, 8'd1, 8'd14};
      4'd9: entry = {8'd2, 8'd68, 8'd1, 8'd15};
      4'd10: entry = {8'd0, 8'd0, 8'd1, 8'd5};
      4'd11: entry = {8'd0, 8'd0, 8'd1, 8'd8};
      4'd12: entry = {8'd0, 8'd0, 8'd1, 8'd11};
      4'd13: entry = {8'd0, 8'd0, 8'd1, 8'd14};
      4'd14: entry = {8'd2, 8'd30, 8'd0, 8'd0};
      default: entry = {8'd2, 8'd75, 8'd0, 8'd0};
    endcase
    return int'(entry[3-field]);
  endfunction

  // s = ((1 << SGRPROJ_MTABLE_BITS) + n2e / 2) / n2e with n2e = n * n * eps
  function automatic logic [11:0] scale_of(logic [3:0] set_index, int pass_index);
    int n;
    int n2e;
    if (sgr_param(set_index, 2*pass_index) == 0) begin
      return 12'd0;
    end
    n = (pass_index == 0) ? 25 : 9;
    n2e = n * n * sgr_param(set_index, 2*pass_index+1);
    return 12'(((1 << 20) + n2e / 2) / n2e);
  endfunction

  // a2 = ((z << SGRPROJ_SGR_BITS) + z / 2) / (z + 1), 1 for z = 0, 256 for z >= 255
  function automatic logic [8:0] ratio_of(int z);
    if (z == 0) begin
      return 9'd1;
    end
    if (z >= 255) begin
      return 9'd256;
    end
    return 9'(((z << 8) + z / 2) / (z + 1));
  endfunction

  // x * x with each cross product x[i] * x[j] formed once
  function automatic logic [19:0] square_of(logic [SAMPLE_W-1:0] x);
    logic [19:0] total;
    total = '0;
    for (int i = 0; i < SAMPLE_W; i++) begin
      total = total + (20'(x[i]) << (2 * i)) + ((x[i] ? 20'(x >> (i + 1)) : 20'd0) << (2 * i + 2));
    end
    return total;
  endfunction

  // STAGE 1: COLUMN SUMS
  // Every sample is squared once. Pass 1 takes the inner rows 1 to 3, pass 0 adds the outer rows 0 and 4.
  logic [COLUMNS-1:0][21:0] inner_square;
  logic [COLUMNS-1:0][20:0] outer_square;
  logic [COLUMNS-1:0][11:0] inner_sum;
  logic [COLUMNS-1:0][10:0] outer_sum;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      inner_square[column] = 22'(square_of(window[1][column])) + 22'(square_of(window[2][column]))
                           + 22'(square_of(window[3][column]));
      outer_square[column] = 21'(square_of(window[0][column])) + 21'(square_of(window[4][column]));
      inner_sum[column] = 12'(window[1][column]) + 12'(window[2][column]) + 12'(window[3][column]);
      outer_sum[column] = 11'(window[0][column]) + 11'(window[4][column]);
    end
  end

  logic [COLUMNS-1:0][21:0] s01_inner_square;
  logic [COLUMNS-1:0][20:0] s01_outer_square;
  logic [COLUMNS-1:0][11:0] s01_inner_sum;
  logic [COLUMNS-1:0][10:0] s01_outer_sum;
  logic [UNITS-1:0][1:0]    s01_centre;
  logic [UNITS-1:0][7:0]    s01_scale0;
  logic [UNITS-1:0][11:0]   s01_scale1;
  logic                     s01_bd10;

  always_ff @(posedge clk) begin
    s01_inner_square <= inner_square;
    s01_outer_square <= outer_square;
    s01_inner_sum <= inner_sum;
    s01_outer_sum <= outer_sum;
    s01_centre <= centre;
    for (int unit = 0; unit < UNITS; unit++) begin
      s01_scale0[unit] <= '0;
      s01_scale1[unit] <= '0;
      for (int index = 0; index < 16; index++) begin
        if (set[unit] == 4'(index)) begin
          s01_scale0[unit] <= 8'(scale_of(4'(index), 0));
          s01_scale1[unit] <= scale_of(4'(index), 1);
        end
      end
    end
    s01_bd10 <= bd10;
  end

  // STAGE 2: BOX SUMS AND BIT-DEPTH ROUNDING
  logic [CENTRES-1:0][24:0] box_square0;
  logic [CENTRES-1:0][23:0] box_square1;
  logic [CENTRES-1:0][14:0] box_sum0;
  logic [CENTRES-1:0][13:0] box_sum1;

  always_comb begin
    for (int c = 0; c < CENTRES; c++) begin
      box_square0[c] = s01_bd10 ? 25'd8 : 25'd0;
      box_square1[c] = s01_bd10 ? 24'd8 : 24'd0;
      box_sum0[c] = '0;
      box_sum1[c] = '0;
      for (int column = c; column <= c + 4; column++) begin
        box_square0[c] = box_square0[c] + 25'(s01_inner_square[column]) + 25'(s01_outer_square[column]);
        box_sum0[c] = box_sum0[c] + 15'(s01_inner_sum[column]) + 15'(s01_outer_sum[column]);
      end
      for (int column = c + 1; column <= c + 3; column++) begin
        box_square1[c] = box_square1[c] + 24'(s01_inner_square[column]);
        box_sum1[c] = box_sum1[c] + 14'(s01_inner_sum[column]);
      end
    end
  end

  logic [UNITS-1:0][20:0] s02_square0;
  logic [UNITS-1:0][12:0] s02_mean0;
  logic [UNITS-1:0][14:0] s02_sum0;
  logic [UNITS-1:0][19:0] s02_square1;
  logic [UNITS-1:0][11:0] s02_mean1;
  logic [UNITS-1:0][13:0] s02_sum1;
  logic [UNITS-1:0][7:0]  s02_scale0;
  logic [UNITS-1:0][11:0] s02_scale1;

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int c = 0; c < CENTRES; c++) begin
        if (s01_centre[unit] == 2'(c)) begin
          s02_square0[unit] <= s01_bd10 ? 21'(box_square0[c] >> 4) : 21'(box_square0[c]);
          s02_mean0[unit] <= s01_bd10 ? 13'((box_sum0[c] + 15'd2) >> 2) : 13'(box_sum0[c]);
          s02_sum0[unit] <= box_sum0[c];
          s02_square1[unit] <= s01_bd10 ? 20'(box_square1[c] >> 4) : 20'(box_square1[c]);
          s02_mean1[unit] <= s01_bd10 ? 12'((box_sum1[c] + 14'd2) >> 2) : 12'(box_sum1[c]);
          s02_sum1[unit] <= box_sum1[c];
        end
      end
    end
    s02_scale0 <= s01_scale0;
    s02_scale1 <= s01_scale1;
  end

  // STAGES 3 TO 7: A AND B OF EACH POSITION AND PASS
  // Widths are exact for the pass. The spread of a box bounds p below 2^24
  // (pass 0) and 2^21 (pass 1), so p needs no saturation.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    for (genvar pass = 0; pass < 2; pass++) begin : g_pass
      localparam int SQUARE_W = pass ? 20 : 21;
      localparam int MEAN_W = pass ? 12 : 13;
      localparam int SUM_W = pass ? 14 : 15;
      localparam int SCALE_W = pass ? 12 : 8;
      localparam int VARIANCE_W = pass ? 21 : 24;
      localparam int PRODUCT_W = VARIANCE_W + SCALE_W;

      logic [SQUARE_W-1:0] square;
      logic [MEAN_W-1:0]   mean;
      logic [SUM_W-1:0]    sum;
      logic [SCALE_W-1:0]  scale;

      assign square = pass ? SQUARE_W'(s02_square1[unit]) : SQUARE_W'(s02_square0[unit]);
      assign mean = pass ? MEAN_W'(s02_mean1[unit]) : MEAN_W'(s02_mean0[unit]);
      assign sum = pass ? SUM_W'(s02_sum1[unit]) : SUM_W'(s02_sum0[unit]);
      assign scale = pass ? SCALE_W'(s02_scale1[unit]) : SCALE_W'(s02_scale0[unit]);

      // a * n and d * d
      logic [SQUARE_W+4:0]    square_scaled;
      logic [2*MEAN_W-1:0]    mean_squared;

      always_comb begin
        if (pass == 0) begin
          square_scaled = ((SQUARE_W+5)'(square) << 4) + ((SQUARE_W+5)'(square) << 3) + (SQUARE_W+5)'(square);
        end else begin
          square_scaled = ((SQUARE_W+5)'(square) << 3) + (SQUARE_W+5)'(square);
        end
        mean_squared = '0;
        for (int i = 0; i < MEAN_W; i++) begin
          mean_squared = mean_squared + ((2*MEAN_W)'(mean[i]) << (2 * i))
                       + ((mean[i] ? (2*MEAN_W)'(mean >> (i + 1)) : (2*MEAN_W)'(0)) << (2 * i + 2));
        end
      end

      logic [SQUARE_W+4:0]    s03_square_scaled;
      logic [2*MEAN_W-1:0]    s03_mean_squared;
      logic [SUM_W-1:0]       s03_sum;
      logic [SCALE_W-1:0]     s03_scale;

      always_ff @(posedge clk) begin
        s03_square_scaled <= square_scaled;
        s03_mean_squared <= mean_squared;
        s03_sum <= sum;
        s03_scale <= scale;
      end

      // p = Max(0, a * n - d * d)
      logic [SQUARE_W+5:0]    difference;
      logic [VARIANCE_W-1:0]  s04_variance;
      logic [SUM_W-1:0]       s04_sum;
      logic [SCALE_W-1:0]     s04_scale;

      assign difference = (SQUARE_W+6)'(s03_square_scaled) - (SQUARE_W+6)'(s03_mean_squared);

      always_ff @(posedge clk) begin
        s04_variance <= difference[SQUARE_W+5] ? '0 : VARIANCE_W'(difference);
        s04_sum <= s03_sum;
        s04_scale <= s03_scale;
      end

      // z = Round2(p * s, SGRPROJ_MTABLE_BITS), saturated at 255
      logic [PRODUCT_W-1:0]   product;
      logic [PRODUCT_W-21:0]  z_full;
      logic [7:0]             s05_z;
      logic [SUM_W-1:0]       s05_sum;

      always_comb begin
        product = PRODUCT_W'(1 << 19);
        for (int i = 0; i < SCALE_W; i++) begin
          product = product + (s04_scale[i] ? PRODUCT_W'(s04_variance) << i : PRODUCT_W'(0));
        end
      end

      assign z_full = product[PRODUCT_W-1:20];

      always_ff @(posedge clk) begin
        s05_z <= (z_full >= (PRODUCT_W-20)'(255)) ? 8'd255 : z_full[7:0];
        s05_sum <= s04_sum;
      end

      // A from the x / (x + 1) table, b * oneOverN (164 for n = 25, 455 for n = 9)
      logic [8:0]             ratio;
      logic [22:0]            sum_scaled;
      logic [8:0]             s06_a;
      logic [7:0]             s06_complement;   // 256 - A
      logic [22:0]            s06_sum_scaled;

      always_comb begin
        ratio = '0;
        for (int index = 0; index < 256; index++) begin
          if (s05_z == 8'(index)) begin
            ratio = ratio_of(index);
          end
        end
        if (pass == 0) begin
          sum_scaled = (23'(s05_sum) << 7) + (23'(s05_sum) << 5) + (23'(s05_sum) << 2);
        end else begin
          sum_scaled = (23'(s05_sum) << 9) - (23'(s05_sum) << 6) + (23'(s05_sum) << 3) - 23'(s05_sum);
        end
      end

      always_ff @(posedge clk) begin
        s06_a <= ratio;
        s06_complement <= 8'(9'd256 - ratio);
        s06_sum_scaled <= sum_scaled;
      end

      // B = Round2((256 - A) * b * oneOverN, SGRPROJ_RECIP_BITS)
      logic [29:0]            weighted;
      logic [8:0]             s07_a;
      logic [17:0]            s07_b;

      always_comb begin
        weighted = 30'd2048;
        for (int i = 0; i < 8; i++) begin
          weighted = weighted + (s06_complement[i] ? 30'(s06_sum_scaled) << i : 30'd0);
        end
      end

      always_ff @(posedge clk) begin
        s07_a <= s06_a;
        s07_b <= weighted[29:12];
      end

      if (pass == 0) begin : g_out0
        assign a0[unit] = s07_a;
        assign b0[unit] = s07_b;
      end else begin : g_out1
        assign a1[unit] = s07_a;
        assign b1[unit] = s07_b;
      end
    end
  end

endmodule
