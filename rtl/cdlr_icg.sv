// Integrated clock gate for one unit, mapped to the ASAP7 ICG cell.
module cdlr_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .ENA (en),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
