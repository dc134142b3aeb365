// Vector testbench of the self-guided combination against the reference model.
module tb_cdlr_sgr_combine;
  import cdlr_pkg::*;

  localparam int COUNT = 2000;
  localparam int WIDTH = 532;

  logic [WIDTH-1:0] vectors [COUNT];
  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // FIELDS OF ONE VECTOR
  logic [3:0] marker;
  logic [9:0] expected;
  logic [8:0][8:0] a0;
  logic [8:0][17:0] b0;
  logic [8:0][8:0] a1;
  logic [8:0][17:0] b1;
  logic row_odd;
  logic [9:0] centre;
  logic [3:0] set;
  logic [7:0] xqd0;
  logic [7:0] xqd1;
  logic bd10;
  logic [9:0] sample;

  cdlr_sgr_combine dut (
    .clk(clk),
    .a0(a0),
    .b0(b0),
    .a1(a1),
    .b1(b1),
    .row_odd(row_odd),
    .centre(centre),
    .set(set),
    .xqd0(xqd0),
    .xqd1(xqd1),
    .bd10(bd10),
    .sample(sample)
  );

  task automatic apply_vector(input logic [WIDTH-1:0] vector);
    logic [9:0] unused_expected;
    {marker, unused_expected, bd10, xqd1, xqd0, set, centre, row_odd, b1, a1, b0, a0} = vector;
  endtask

  int errors = 0;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL no +vectors= file given");
    end
    $readmemh(path, vectors);

    for (int step = 0; step < COUNT + COMBINE_LAT - 1; step++) begin
      if (step < COUNT) begin
        apply_vector(vectors[step]);
        if (marker != 4'hA) begin
          $fatal(1, "FAIL vector %0d missing in %s", step, path);
        end
      end
      @(posedge clk);
      @(negedge clk);
      if (step + 1 >= COMBINE_LAT) begin
        expected = vectors[step+1-COMBINE_LAT][WIDTH-5 -: 10];
        if (sample !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d: got %0d, expected %0d", step + 1 - COMBINE_LAT, sample, expected);
          end
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL cdlr_sgr_combine %0d of %0d vectors wrong", errors, COUNT);
    end
    $display("PASS cdlr_sgr_combine %0d vectors, latency %0d", COUNT, COMBINE_LAT);
    $finish;
  end

endmodule
