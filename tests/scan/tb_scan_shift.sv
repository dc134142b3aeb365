// Shift-mode testbench of the stitched cdlr netlist, recording scan_out every cycle.
`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  // Only the clocks, resets and scan ports are driven. Every other input
  // reaches only D pins and clock-gate enables, which shift mode ignores.
  cdlr dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT CLOCKS
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // PATTERN IN, SCAN_OUT RECORDED
  // scan_out is sampled at each falling edge, before the next bit is applied,
  // so the bit applied at falling edge k is seen at falling edge k + length.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL +pattern, +trace and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("FAIL cannot write %s", trace_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%04h", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $fdisplay(trace, "%04h", scan_out);
    $fclose(trace);
    $display("DONE %0d shift cycles", cycles);
    $finish;
  end

endmodule
