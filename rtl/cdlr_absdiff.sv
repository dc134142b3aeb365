// Absolute difference of two unsigned values from a single prefix tree.
module cdlr_absdiff #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] magnitude,
  output logic sign                      // a < b
);

  localparam int LEVELS = $clog2(WIDTH);

  // BIT SIGNALS OF a + ~b
  logic [WIDTH-1:0] propagate;
  logic [LEVELS:0][WIDTH-1:0] generate_group;
  logic [LEVELS:0][WIDTH-1:0] transmit_group;   // group does not kill a carry

  assign propagate = a ^ ~b;
  assign generate_group[0] = a & ~b;
  assign transmit_group[0] = a | ~b;

  // SKLANSKY PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_node
        localparam int LOWER = ((bit_index >> level) << level) - 1;
        assign generate_group[level+1][bit_index] = generate_group[level][bit_index]
                                                    | (transmit_group[level][bit_index] & generate_group[level][LOWER]);
        assign transmit_group[level+1][bit_index] = transmit_group[level][bit_index] & transmit_group[level][LOWER];
      end else begin : g_pass
        assign generate_group[level+1][bit_index] = generate_group[level][bit_index];
        assign transmit_group[level+1][bit_index] = transmit_group[level][bit_index];
      end
    end
  end

  // CARRIES WITHOUT AND WITH THE INCREMENT
  // The carry into bit i of the sum plus one is G[i-1:0] | T[i-1:0], so both
  // sums share the tree and differ only in their final XOR.
  logic [WIDTH-1:0] carry_plain;
  logic [WIDTH:0] carry_plus_one;

  assign carry_plain = {generate_group[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_plus_one = {generate_group[LEVELS] | transmit_group[LEVELS], 1'b1};

  // SELECT a - b OR b - a
  logic [WIDTH-1:0] difference_minus_one;   // a - b - 1
  logic [WIDTH-1:0] difference;             // a - b

  assign difference_minus_one = propagate ^ carry_plain;
  assign difference = propagate ^ carry_plus_one[WIDTH-1:0];
  assign sign = ~carry_plus_one[WIDTH];
  assign magnitude = sign ? ~difference_minus_one : difference;

endmodule
