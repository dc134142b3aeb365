// CDEF direction search and variance of one 8x8 luma block, one row a clock.
module cdlr_dir_core
  import cdlr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [63:0][SAMPLE_W-1:0] block,   // 8x8, row-major, held until done
  input  logic bd10,
  output logic done,
  output logic [2:0] dir,
  output logic var_nonzero,
  output logic [3:0] var_log
);

  // The partial sums of the direction process are kept in two chains of 45
  // entries. Chain A holds directions 0, 1, 2, 3 and chain B directions
  // 4, 5, 6, 7, each with 15, 11, 8 and 11 lines, so direction d and d + 4
  // finish their costs in the same clock.
  localparam int CHAIN = 45;
  localparam int ROWS_END = 8;
  localparam int DRAIN_END = ROWS_END + CHAIN;
  localparam int LAST_COUNT = DRAIN_END + 3;

  // Div_Table of the AV1 specification, section 7.15.2. It is a case table
  // because Icarus takes no unpacked array parameter.
  function automatic int div_table(int index);
    case (index)
      1: return 840;
      2: return 420;
      3: return 280;
      4: return 210;
      5: return 168;
      6: return 140;
      7: return 120;
      8: return 105;
      default: return 0;
    endcase
  endfunction

  function automatic logic [9:0] weight_of(int entry);
    int line;
    int edge_distance;
    if (entry < 15) begin
      line = entry;
      edge_distance = (line < 14 - line) ? line : 14 - line;
      return 10'(div_table(edge_distance+1));
    end
    if (entry >= 26 && entry < 34) begin
      return 10'(div_table(8));
    end
    line = (entry < 26) ? entry - 15 : entry - 34;
    edge_distance = (line < 10 - line) ? line : 10 - line;
    if (edge_distance >= 3) begin
      return 10'(div_table(8));
    end
    return 10'(div_table(2*edge_distance+2));
  endfunction

  function automatic logic first_of(int entry);
    return (entry == 0) || (entry == 15) || (entry == 26) || (entry == 34);
  endfunction

  function automatic logic last_of(int entry);
    return (entry == 14) || (entry == 25) || (entry == 33) || (entry == 44);
  endfunction

  // CONTROL
  logic busy;
  logic [5:0] count;
  logic row_phase;
  logic drain_phase;

  assign row_phase = busy && (count < 6'(ROWS_END));
  assign drain_phase = busy && (count >= 6'(ROWS_END)) && (count < 6'(DRAIN_END));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
    end else if (!busy) begin
      busy <= start;
      count <= '0;
    end else if (count == 6'(LAST_COUNT)) begin
      busy <= 1'b0;
    end else begin
      count <= count + 6'd1;
    end
  end

  // ROW PIXELS, (x >> (BitDepth - 8)) - 128
  logic [2:0] row;
  logic signed [8:0] pixel [8];
  logic signed [9:0] pixel_pair [4];
  logic signed [10:0] row_sum;

  assign row = count[2:0];

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic [SAMPLE_W-1:0] value;
      value = block[8*row+column];
      if (bd10) begin
        pixel[column] = $signed({1'b0, value[9:2]}) - 9'sd128;
      end else begin
        pixel[column] = $signed({1'b0, value[7:0]}) - 9'sd128;
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      pixel_pair[pair] = 10'(pixel[2*pair]) + 10'(pixel[2*pair+1]);
    end
    row_sum = 11'(pixel_pair[0]) + 11'(pixel_pair[1]) + 11'(pixel_pair[2]) + 11'(pixel_pair[3]);
  end

  // PARTIAL SUMS
  // Each direction shifts its lines so that a pixel always enters at a
  // fixed entry. After row 7, line k of a direction sits at entry k.
  logic signed [10:0] chain_a [CHAIN];
  logic signed [10:0] chain_b [CHAIN];
  logic signed [10:0] next_a [CHAIN];
  logic signed [10:0] next_b [CHAIN];
  logic shift_odd_rows;

  assign shift_odd_rows = (row == 3'd2) || (row == 3'd4) || (row == 3'd6);

  always_comb begin
    for (int entry = 0; entry < CHAIN; entry++) begin
      next_a[entry] = chain_a[entry];
      next_b[entry] = chain_b[entry];
    end

    if (drain_phase) begin
      for (int entry = 0; entry < CHAIN - 1; entry++) begin
        next_a[entry] = chain_a[entry+1];
        next_b[entry] = chain_b[entry+1];
      end
      next_a[CHAIN-1] = '0;
      next_b[CHAIN-1] = '0;
    end else if (row_phase) begin
      // direction 0, line i + j, and direction 4, line 7 + i - j
      for (int line = 0; line < 15; line++) begin
        next_a[line] = (line < 14) ? chain_a[line+1] : 11'sd0;
        next_b[line] = (line < 14) ? chain_b[line+1] : 11'sd0;
        if (line >= 7) begin
          next_a[line] = next_a[line] + 11'(pixel[line-7]);
          next_b[line] = next_b[line] + 11'(pixel[14-line]);
        end
      end

      // direction 1, line i + j / 2, and direction 3, line 3 + i - j / 2
      for (int line = 0; line < 11; line++) begin
        next_a[15+line] = (line < 10) ? chain_a[16+line] : 11'sd0;
        next_a[34+line] = (line < 10) ? chain_a[35+line] : 11'sd0;
        if (line >= 7) begin
          next_a[15+line] = next_a[15+line] + 11'(pixel_pair[line-7]);
          next_a[34+line] = next_a[34+line] + 11'(pixel_pair[10-line]);
        end
      end

      // direction 2, line i
      for (int line = 0; line < 8; line++) begin
        next_a[26+line] = (line < 7) ? chain_a[27+line] : row_sum;
      end

      // direction 6, line j
      for (int line = 0; line < 8; line++) begin
        next_b[26+line] = chain_b[26+line] + 11'(pixel[line]);
      end

      // direction 5, line 3 - i / 2 + j, shifted up on rows 2, 4 and 6
      for (int line = 0; line < 11; line++) begin
        if (shift_odd_rows) begin
          next_b[15+line] = (line > 0) ? chain_b[14+line] : 11'sd0;
        end
        if (line < 8) begin
          next_b[15+line] = next_b[15+line] + 11'(pixel[line]);
        end
      end

      // direction 7, line i / 2 + j, shifted down on rows 2, 4 and 6
      for (int line = 0; line < 11; line++) begin
        if (shift_odd_rows) begin
          next_b[34+line] = (line < 10) ? chain_b[35+line] : 11'sd0;
        end
        if (line >= 3) begin
          next_b[34+line] = next_b[34+line] + 11'(pixel[line-3]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CHAIN; entry++) begin
      if (!busy) begin
        chain_a[entry] <= '0;
        chain_b[entry] <= '0;
      end else begin
        chain_a[entry] <= next_a[entry];
        chain_b[entry] <= next_b[entry];
      end
    end
  end

  // COST STAGE 1: SQUARES
  logic s01_valid;
  logic [5:0] s01_entry;
  logic [20:0] s01_square_a;
  logic [20:0] s01_square_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      s01_valid <= 1'b0;
    end else begin
      s01_valid <= drain_phase;
    end
    s01_entry <= count - 6'(ROWS_END);
    s01_square_a <= 21'(chain_a[0] * chain_a[0]);
    s01_square_b <= 21'(chain_b[0] * chain_b[0]);
  end

  // COST STAGE 2: Div_Table WEIGHTS
  logic [9:0] weight;

  always_comb begin
    weight = '0;
    for (int entry = 0; entry < CHAIN; entry++) begin
      if (s01_entry == 6'(entry)) begin
        weight = weight_of(entry);
      end
    end
  end

  logic s02_valid;
  logic s02_first;
  logic s02_last;
  logic [29:0] s02_product_a;
  logic [29:0] s02_product_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      s02_valid <= 1'b0;
    end else begin
      s02_valid <= s01_valid;
    end
    s02_first <= 1'b0;
    s02_last <= 1'b0;
    for (int entry = 0; entry < CHAIN; entry++) begin
      if (s01_entry == 6'(entry)) begin
        s02_first <= first_of(entry);
        s02_last <= last_of(entry);
      end
    end
    s02_product_a <= 30'(s01_square_a * weight);
    s02_product_b <= 30'(s01_square_b * weight);
  end

  // COST STAGE 3: ACCUMULATE
  logic [29:0] cost_a;
  logic [29:0] cost_b;
  logic cost_ready;
  logic [1:0] cost_index;             // direction of chain A

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_ready <= 1'b0;
      cost_index <= '0;
    end else if (!busy) begin
      cost_ready <= 1'b0;
      cost_index <= '0;
    end else begin
      cost_ready <= s02_valid && s02_last;
      if (cost_ready) begin
        cost_index <= cost_index + 2'd1;
      end
    end
    if (s02_valid) begin
      cost_a <= (s02_first ? 30'd0 : cost_a) + s02_product_a;
      cost_b <= (s02_first ? 30'd0 : cost_b) + s02_product_b;
    end
  end

  // BEST DIRECTION IN EACH CHAIN
  // Directions arrive in rising order and only a larger cost replaces the
  // best, which keeps the specification's tie-break. The cost of the
  // opposite direction finishes in the same clock in the other chain.
  logic [29:0] best_a;
  logic [29:0] best_b;
  logic [29:0] opposite_a;
  logic [29:0] opposite_b;
  logic [1:0] best_index_a;
  logic [1:0] best_index_b;

  always_ff @(posedge clk) begin
    if (cost_ready) begin
      if (cost_index == 2'd0 || cost_a > best_a) begin
        best_a <= cost_a;
        opposite_a <= cost_b;
        best_index_a <= cost_index;
      end
      if (cost_index == 2'd0 || cost_b > best_b) begin
        best_b <= cost_b;
        opposite_b <= cost_a;
        best_index_b <= cost_index;
      end
    end
  end

  // RESULT
  logic chain_b_wins;
  logic [29:0] best_cost;
  logic [29:0] opposite_cost;
  logic [19:0] variance;
  logic [13:0] variance_scaled;
  logic [3:0] variance_log;

  assign chain_b_wins = best_b > best_a;
  assign best_cost = chain_b_wins ? best_b : best_a;
  assign opposite_cost = chain_b_wins ? opposite_b : opposite_a;
  assign variance = 20'((best_cost - opposite_cost) >> 10);
  assign variance_scaled = variance[19:6];

  always_comb begin
    variance_log = 4'd0;
    for (int index = 1; index < 14; index++) begin
      if (variance_scaled[index]) begin
        variance_log = (index > 12) ? 4'd12 : 4'(index);
      end
    end
  end

  logic result_done;
  logic [2:0] result_dir;
  logic result_var_nonzero;
  logic [3:0] result_var_log;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_done <= 1'b0;
    end else begin
      result_done <= busy && (count == 6'(LAST_COUNT));
    end
    result_dir <= chain_b_wins ? {1'b1, best_index_b} : {1'b0, best_index_a};
    result_var_nonzero <= (variance != 20'd0);
    result_var_log <= variance_log;
  end

  assign done = result_done;
  assign dir = result_dir;
  assign var_nonzero = result_var_nonzero;
  assign var_log = result_var_log;

endmodule
