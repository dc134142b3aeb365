// Vector testbench of the self-guided box unit against the reference model.
module tb_cdlr_sgr_box;
  import cdlr_pkg::*;

  localparam int COUNT = 2000;
  localparam int WIDTH = 288;

  logic [WIDTH-1:0] vectors [COUNT];
  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // FIELDS OF ONE VECTOR
  logic [3:0] marker;
  logic [8:0] expected_a;
  logic [17:0] expected_b;
  logic expected_zero;
  logic [24:0][9:0] window;
  logic pass;
  logic [3:0] set;
  logic bd10;
  logic [8:0] a;
  logic [17:0] b;
  logic radius_zero;

  cdlr_sgr_box dut (
    .clk(clk),
    .window(window),
    .pass(pass),
    .set(set),
    .bd10(bd10),
    .a(a),
    .b(b),
    .radius_zero(radius_zero)
  );

  task automatic apply_vector(input logic [WIDTH-1:0] vector);
    logic [27:0] unused_expected;
    {marker, unused_expected, bd10, set, pass, window} = vector;
  endtask

  int errors = 0;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL no +vectors= file given");
    end
    $readmemh(path, vectors);

    for (int step = 0; step < COUNT + BOX_LAT - 1; step++) begin
      if (step < COUNT) begin
        apply_vector(vectors[step]);
        if (marker != 4'hA) begin
          $fatal(1, "FAIL vector %0d missing in %s", step, path);
        end
      end
      @(posedge clk);
      @(negedge clk);
      if (step + 1 >= BOX_LAT) begin
        {expected_zero, expected_b, expected_a} = vectors[step+1-BOX_LAT][WIDTH-5 -: 28];
        if (radius_zero !== expected_zero || (!expected_zero && (a !== expected_a || b !== expected_b))) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d: got A %0d B %0d zero %0d, expected A %0d B %0d zero %0d",
                     step + 1 - BOX_LAT, a, b, radius_zero, expected_a, expected_b, expected_zero);
          end
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL cdlr_sgr_box %0d of %0d vectors wrong", errors, COUNT);
    end
    $display("PASS cdlr_sgr_box %0d vectors, latency %0d", COUNT, BOX_LAT);
    $finish;
  end

endmodule
