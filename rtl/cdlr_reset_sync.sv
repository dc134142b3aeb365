// Reset synchronizer that turns an active-low reset pin into a synchronous active-high reset.
module cdlr_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  // Both edges of the pin are synchronized, because no ASAP7 scan flop has an
  // asynchronous reset. The reset therefore needs a running clock.
  cdlr_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (~rst_n_pin),
    .q  (rst)
  );

endmodule
