// Vector testbench of the Wiener filter against the reference model.
module tb_cdlr_wiener;
  import cdlr_pkg::*;

  localparam int COUNT = 2000;
  localparam int WIDTH = 553;

  logic [WIDTH-1:0] vectors [COUNT];
  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // FIELDS OF ONE VECTOR
  logic [3:0] marker;
  logic [9:0] expected;
  logic [48:0][9:0] window;
  logic [2:0][7:0] hcoef;
  logic [2:0][7:0] vcoef;
  logic bd10;
  logic [9:0] sample;

  cdlr_wiener dut (
    .clk(clk),
    .window(window),
    .hcoef(hcoef),
    .vcoef(vcoef),
    .bd10(bd10),
    .sample(sample)
  );

  task automatic apply_vector(input logic [WIDTH-1:0] vector);
    logic [9:0] unused_expected;
    {marker, unused_expected, bd10, vcoef, hcoef, window} = vector;
  endtask

  int errors = 0;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL no +vectors= file given");
    end
    $readmemh(path, vectors);

    for (int step = 0; step < COUNT + WIENER_LAT - 1; step++) begin
      if (step < COUNT) begin
        apply_vector(vectors[step]);
        if (marker != 4'hA) begin
          $fatal(1, "FAIL vector %0d missing in %s", step, path);
        end
      end
      @(posedge clk);
      @(negedge clk);
      if (step + 1 >= WIENER_LAT) begin
        expected = vectors[step+1-WIENER_LAT][WIDTH-5 -: 10];
        if (sample !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d: got %0d, expected %0d", step + 1 - WIENER_LAT, sample, expected);
          end
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL cdlr_wiener %0d of %0d vectors wrong", errors, COUNT);
    end
    $display("PASS cdlr_wiener %0d vectors, latency %0d", COUNT, WIENER_LAT);
    $finish;
  end

endmodule
