// Reset sequencing of the core and the AXI master, and the APB reset.
module cdlr_rst_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic axi_drain_done,
  output logic core_rst,
  output logic axi_rst,
  output logic axi_drain_req,
  output logic apb_rst
);

  localparam int STRETCH = 64;

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    HOLD
  } state_t;

  // PIN SYNCHRONIZERS
  logic core_pin_rst;
  logic apb_pin_rst;

  cdlr_reset_sync u_core_sync (
    .clk      (clk),
    .rst_n_pin(rst_n),
    .rst      (core_pin_rst)
  );

  cdlr_reset_sync u_apb_clk_sync (
    .clk      (clk),
    .rst_n_pin(presetn),
    .rst      (apb_pin_rst)
  );

  cdlr_reset_sync u_apb_sync (
    .clk      (pclk),
    .rst_n_pin(presetn),
    .rst      (apb_rst)
  );

  // SEQUENCE
  // Both pins low is the full reset and skips the drain, so it also brings the
  // sequence out of an unknown power-up state.
  state_t state;
  state_t state_next;
  logic [6:0] hold_count;
  logic [6:0] hold_count_next;
  logic full_rst;

  assign full_rst = core_pin_rst & apb_pin_rst;

  always_comb begin
    state_next = state;
    hold_count_next = hold_count;
    if (full_rst) begin
      state_next = HOLD;
      hold_count_next = 7'(STRETCH);
    end else begin
      case (state)
        RUN: begin
          if (core_pin_rst) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (axi_drain_done) begin
            state_next = HOLD;
            hold_count_next = 7'(STRETCH);
          end
        end
        default: begin
          if (core_pin_rst) begin
            hold_count_next = 7'(STRETCH);
          end else if (hold_count != 0) begin
            hold_count_next = hold_count - 7'd1;
          end else begin
            state_next = RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    hold_count <= hold_count_next;
    core_rst <= state_next != RUN;
    axi_rst <= state_next == HOLD;
    axi_drain_req <= state_next == DRAIN;
  end

endmodule
