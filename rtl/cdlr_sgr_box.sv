// Self-guided box sums and the A and B coefficients of one position.
module cdlr_sgr_box
  import cdlr_pkg::*;
(
  input  logic clk,
  input  logic [24:0][SAMPLE_W-1:0] window,   // 5x5, row-major, centre 12
  input  logic pass,
  input  logic [3:0] set,
  input  logic bd10,
  output logic [8:0] a,
  output logic [17:0] b,
  output logic radius_zero
);

  // Sgr_Params of the AV1 specification, section 7.17.3, as {r0, e0, r1, e1}
  localparam int SGR_PARAMS [16][4] = '{
    '{2, 12, 1, 4}, '{2, 15, 1, 6}, '{2, 18, 1, 8}, '{2, 21, 1, 9},
    '{2, 24, 1, 10}, '{2, 29, 1, 11}, '{2, 36, 1, 12}, '{2, 45, 1, 13},
    '{2, 56, 1, 14}, '{2, 68, 1, 15}, '{0, 0, 1, 5}, '{0, 0, 1, 8},
    '{0, 0, 1, 11}, '{0, 0, 1, 14}, '{2, 30, 0, 0}, '{2, 75, 0, 0}
  };

  // s = ((1 << SGRPROJ_MTABLE_BITS) + n2e / 2) / n2e with n2e = n * n * eps
  function automatic logic [11:0] scale_of(logic [3:0] set_index, int pass_index);
    int n;
    int n2e;
    if (SGR_PARAMS[set_index][2*pass_index] == 0) begin
      return 12'd0;
    end
    n = (pass_index == 0) ? 25 : 9;
    n2e = n * n * SGR_PARAMS[set_index][2*pass_index+1];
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

  // STAGE 1: ROW SUMS
  // Radius 1 (pass 1) uses the centre 3x3, so the outer ring is masked.
  logic [4:0][22:0] square_row;
  logic [4:0][12:0] sum_row;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      square_row[row] = '0;
      sum_row[row] = '0;
      for (int column = 0; column < 5; column++) begin
        if (!pass || (row >= 1 && row <= 3 && column >= 1 && column <= 3)) begin
          square_row[row] = square_row[row] + 23'(window[5*row+column] * window[5*row+column]);
          sum_row[row] = sum_row[row] + 13'(window[5*row+column]);
        end
      end
    end
  end

  logic [11:0] scale;
  logic radius_is_zero;

  always_comb begin
    scale = '0;
    for (int index = 0; index < 16; index++) begin
      if (set == 4'(index)) begin
        scale = pass ? scale_of(4'(index), 1) : scale_of(4'(index), 0);
      end
    end
  end

  assign radius_is_zero = (scale == 12'd0);

  logic [4:0][22:0] s01_square_row;
  logic [4:0][12:0] s01_sum_row;
  logic [11:0] s01_scale;
  logic s01_radius_zero;
  logic s01_pass;
  logic s01_bd10;

  always_ff @(posedge clk) begin
    s01_square_row <= square_row;
    s01_sum_row <= sum_row;
    s01_scale <= scale;
    s01_radius_zero <= radius_is_zero;
    s01_pass <= pass;
    s01_bd10 <= bd10;
  end

  // STAGE 2: BOX SUMS AND BIT-DEPTH ROUNDING
  logic [24:0] square_total;
  logic [14:0] sum_total;
  logic [20:0] square_rounded;
  logic [12:0] sum_rounded;

  always_comb begin
    square_total = s01_bd10 ? 25'd8 : 25'd0;
    sum_total = '0;
    for (int row = 0; row < 5; row++) begin
      square_total = square_total + 25'(s01_square_row[row]);
      sum_total = sum_total + 15'(s01_sum_row[row]);
    end
  end

  assign square_rounded = s01_bd10 ? square_total[24:4] : square_total[20:0];
  assign sum_rounded = s01_bd10 ? 13'((sum_total + 15'd2) >> 2) : sum_total[12:0];

  logic [20:0] s02_square;
  logic [12:0] s02_mean;
  logic [14:0] s02_sum;
  logic [11:0] s02_scale;
  logic s02_radius_zero;
  logic s02_pass;

  always_ff @(posedge clk) begin
    s02_square <= square_rounded;
    s02_mean <= sum_rounded;
    s02_sum <= sum_total;
    s02_scale <= s01_scale;
    s02_radius_zero <= s01_radius_zero;
    s02_pass <= s01_pass;
  end

  // STAGE 3: a * n, d * d AND b * oneOverN
  // oneOverN is 164 for n = 25 and 455 for n = 9.
  logic [25:0] square_scaled;
  logic [25:0] mean_squared;
  logic [22:0] sum_scaled;

  assign square_scaled = s02_pass ? 26'(s02_square * 9) : 26'(s02_square * 25);
  assign mean_squared = 26'(s02_mean * s02_mean);
  assign sum_scaled = s02_pass ? 23'(s02_sum * 455) : 23'(s02_sum * 164);

  logic [25:0] s03_square_scaled;
  logic [25:0] s03_mean_squared;
  logic [22:0] s03_sum_scaled;
  logic [11:0] s03_scale;
  logic s03_radius_zero;

  always_ff @(posedge clk) begin
    s03_square_scaled <= square_scaled;
    s03_mean_squared <= mean_squared;
    s03_sum_scaled <= sum_scaled;
    s03_scale <= s02_scale;
    s03_radius_zero <= s02_radius_zero;
  end

  // STAGE 4: p = Max(0, a * n - d * d)
  // p is saturated to 24 bits. Every scale is at least 22, so a saturated p
  // still gives z >= 255 and the same A.
  logic [26:0] difference;
  logic [23:0] variance;

  assign difference = {1'b0, s03_square_scaled} - {1'b0, s03_mean_squared};

  always_comb begin
    if (difference[26]) begin
      variance = '0;
    end else if (difference[25:24] != 2'b00) begin
      variance = '1;
    end else begin
      variance = difference[23:0];
    end
  end

  logic [23:0] s04_variance;
  logic [22:0] s04_sum_scaled;
  logic [11:0] s04_scale;
  logic s04_radius_zero;

  always_ff @(posedge clk) begin
    s04_variance <= variance;
    s04_sum_scaled <= s03_sum_scaled;
    s04_scale <= s03_scale;
    s04_radius_zero <= s03_radius_zero;
  end

  // STAGE 5: z = Round2(p * s, SGRPROJ_MTABLE_BITS), saturated at 255
  logic [15:0] z_full;
  logic [7:0] z;

  assign z_full = 16'((36'(s04_variance * s04_scale) + 36'(1 << 19)) >> 20);
  assign z = (z_full >= 16'd255) ? 8'd255 : z_full[7:0];

  logic [7:0] s05_z;
  logic [22:0] s05_sum_scaled;
  logic s05_radius_zero;

  always_ff @(posedge clk) begin
    s05_z <= z;
    s05_sum_scaled <= s04_sum_scaled;
    s05_radius_zero <= s04_radius_zero;
  end

  // STAGE 6: A FROM THE x / (x + 1) TABLE
  logic [8:0] ratio;

  always_comb begin
    ratio = '0;
    for (int index = 0; index < 256; index++) begin
      if (s05_z == 8'(index)) begin
        ratio = ratio_of(index);
      end
    end
  end

  logic [8:0] s06_a;
  logic [7:0] s06_complement;      // 256 - A
  logic [22:0] s06_sum_scaled;
  logic s06_radius_zero;

  always_ff @(posedge clk) begin
    s06_a <= ratio;
    s06_complement <= 8'(9'd256 - ratio);
    s06_sum_scaled <= s05_sum_scaled;
    s06_radius_zero <= s05_radius_zero;
  end

  // STAGE 7: B = Round2((256 - A) * b * oneOverN, SGRPROJ_RECIP_BITS)
  logic [17:0] scaled;

  assign scaled = 18'((30'(s06_complement * s06_sum_scaled) + 30'd2048) >> 12);

  logic [8:0] s07_a;
  logic [17:0] s07_b;
  logic s07_radius_zero;

  always_ff @(posedge clk) begin
    s07_a <= s06_a;
    s07_b <= scaled;
    s07_radius_zero <= s06_radius_zero;
  end

  assign a = s07_a;
  assign b = s07_b;
  assign radius_zero = s07_radius_zero;

endmodule
