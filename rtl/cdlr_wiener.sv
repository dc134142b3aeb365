// Separable 7-tap Wiener filter of one restoration sample.
module cdlr_wiener
  import cdlr_pkg::*;
(
  input  logic clk,
  input  logic [48:0][SAMPLE_W-1:0] window,   // 7x7, row-major, centre 24
  input  logic [2:0][7:0] hcoef,              // signed taps 0 to 2
  input  logic [2:0][7:0] vcoef,
  input  logic bd10,
  output logic [SAMPLE_W-1:0] sample
);

  // The centre tap is 128 - 2 * (c0 + c1 + c2), so every pass is computed as
  // 128 * centre + sum of c_k * (x_k + x_{6-k} - 2 * centre). This is exact
  // and removes the centre multiplier.

  // STAGE 1: HORIZONTAL PAIRS
  logic [6:0][2:0][11:0] pair;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      logic [2:0][11:0] row_pair;
      for (int k = 0; k < 3; k++) begin
        row_pair[k] = {2'b00, window[7*row+k]} + {2'b00, window[7*row+6-k]} - {1'b0, window[7*row+3], 1'b0};
      end
      pair[row] = row_pair;
    end
  end

  logic [6:0][2:0][11:0] s01_pair;
  logic [6:0][SAMPLE_W-1:0] s01_middle;
  logic [2:0][7:0] s01_hcoef;
  logic [2:0][7:0] s01_vcoef;
  logic s01_bd10;

  always_ff @(posedge clk) begin
    s01_pair <= pair;
    for (int row = 0; row < 7; row++) begin
      s01_middle[row] <= window[7*row+3];
    end
    s01_hcoef <= hcoef;
    s01_vcoef <= vcoef;
    s01_bd10 <= bd10;
  end

  // STAGE 2: HORIZONTAL TAPS
  // Row results and vertical pairs are packed arrays because Icarus cannot
  // copy an unpacked array. Row r is element 6 - r and pair k element 2 - k,
  // which keeps the bit order of the unpacked form, and elements are read
  // back with $signed.
  logic [6:0][20:0] horizontal;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      logic [2:0][11:0] row_pair;
      logic signed [20:0] sum;
      row_pair = s01_pair[row];
      sum = $signed({4'd0, s01_middle[row], 7'd0}) + 21'sd4;
      for (int k = 0; k < 3; k++) begin
        sum = sum + $signed(s01_hcoef[k]) * $signed(row_pair[k]);
      end
      horizontal[6-row] = sum;
    end
  end

  logic [6:0][20:0] s02_horizontal;
  logic [2:0][7:0] s02_vcoef;
  logic s02_bd10;

  always_ff @(posedge clk) begin
    s02_horizontal <= horizontal;
    s02_vcoef <= s01_vcoef;
    s02_bd10 <= s01_bd10;
  end

  // STAGE 3: INTERMEDIATE CLIP AND VERTICAL PAIRS
  // Round2 by InterRound0 = 3, then clip to [-offset, limit - offset].
  logic signed [17:0] rounded [7];
  logic signed [15:0] intermediate [7];
  logic signed [17:0] low_bound;
  logic signed [17:0] high_bound;

  assign low_bound = s02_bd10 ? -18'sd8192 : -18'sd2048;
  assign high_bound = s02_bd10 ? 18'sd24575 : 18'sd6143;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      rounded[row] = 18'($signed(s02_horizontal[6-row]) >>> 3);
      if (rounded[row] < low_bound) begin
        intermediate[row] = 16'(low_bound);
      end else if (rounded[row] > high_bound) begin
        intermediate[row] = 16'(high_bound);
      end else begin
        intermediate[row] = 16'(rounded[row]);
      end
    end
  end

  logic [2:0][17:0] vertical_pair;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      vertical_pair[2-k] = 18'(intermediate[k]) + 18'(intermediate[6-k]) - 18'(intermediate[3] * 2);
    end
  end

  logic [2:0][17:0] s03_vertical_pair;
  logic signed [15:0] s03_middle;
  logic [2:0][7:0] s03_vcoef;
  logic s03_bd10;

  always_ff @(posedge clk) begin
    s03_vertical_pair <= vertical_pair;
    s03_middle <= intermediate[3];
    s03_vcoef <= s02_vcoef;
    s03_bd10 <= s02_bd10;
  end

  // STAGE 4: VERTICAL TAPS
  logic signed [27:0] vertical;

  always_comb begin
    vertical = 28'(s03_middle * 128) + 28'sd1024;
    for (int k = 0; k < 3; k++) begin
      vertical = vertical + $signed(s03_vcoef[k]) * $signed(s03_vertical_pair[2-k]);
    end
  end

  logic signed [27:0] s04_vertical;
  logic s04_bd10;

  always_ff @(posedge clk) begin
    s04_vertical <= vertical;
    s04_bd10 <= s03_bd10;
  end

  // STAGE 5: ROUND BY InterRound1 = 11 AND Clip1
  logic signed [16:0] result;
  logic [SAMPLE_W-1:0] max_sample;
  logic [SAMPLE_W-1:0] clipped;

  assign result = 17'(s04_vertical >>> 11);
  assign max_sample = s04_bd10 ? 10'd1023 : 10'd255;

  always_comb begin
    if (result < 0) begin
      clipped = '0;
    end else if (result > $signed({7'd0, max_sample})) begin
      clipped = max_sample;
    end else begin
      clipped = result[SAMPLE_W-1:0];
    end
  end

  logic [SAMPLE_W-1:0] s05_sample;

  always_ff @(posedge clk) begin
    s05_sample <= clipped;
  end

  assign sample = s05_sample;

endmodule
