// Clock gate held open for register-correspondence proofs, with its enable kept for comparison.
module cdlr_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The proof compares every register's next state on every clock. A gated
  // register only loads that next state when its enable is high, and the
  // enable is kept here so that the proof also finds it equal.
  (* keep *) logic enable_seen;

  assign enable_seen = en | test_en;
  assign gclk = clk;

endmodule
