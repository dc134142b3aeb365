// One pixel lane: CDEF filter for the CDEF front and the restoration pipeline for the output front.
module cdlr_lane
  import cdlr_pkg::*;
#(
  parameter int AB_LAT = BOX_LAT + 3,   // issue to A/B presentation
  parameter bit MONITOR = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      wake,

  // CDEF PART
  input  logic                      cdef_load,
  input  logic [24:0][SAMPLE_W-1:0] cdef_window,
  input  logic [24:0]               cdef_avail,
  input  logic                      cdef_apply,
  input  logic                      cdef_luma,
  input  logic                      cdef_bd10,
  input  logic [1:0]                cdef_damping_m3,
  input  logic [3:0]                cdef_pri_raw,
  input  logic [1:0]                cdef_sec_raw,
  input  logic [2:0]                cdef_dir,
  input  logic                      cdef_var_nonzero,
  input  logic [3:0]                cdef_var_log,
  output logic [SAMPLE_W-1:0]       cdef_sample,

  // RESTORATION PART
  input  logic                      rst_load,
  input  logic [48:0][SAMPLE_W-1:0] rst_window,
  input  logic [1:0]                rst_type,
  input  logic [2:0][7:0]           rst_hcoef,    // Wiener taps, or {xqd1, xqd0, unused} for self-guided
  input  logic [2:0][7:0]           rst_vcoef,
  input  logic [3:0]                rst_set,
  input  logic                      rst_bd10,
  input  logic                      rst_row_odd,
  input  logic [8:0][8:0]           ab_a0,        // presented AB_LAT clocks after rst_load
  input  logic [8:0][17:0]          ab_b0,
  input  logic [8:0][8:0]           ab_a1,
  input  logic [8:0][17:0]          ab_b1,
  output logic                      out_valid,
  output logic [SAMPLE_W-1:0]       out_sample,

  // LATENCY MONITOR
  input  logic                      lat_arm,
  output logic [23:0]               latency,
  output logic [2:0]                latency_valid
);

  // Stage k of the pipes below is visible k+1 clocks after the issue. The output register follows stage OUT_STAGE.
  localparam int COMBINE_STAGE = AB_LAT;
  localparam int OUT_STAGE = COMBINE_STAGE + COMBINE_LAT;
  localparam int WIENER_PAD = OUT_STAGE - WIENER_LAT;

  logic gclk;
  logic clock_en;
  logic [4:0] inflight;

  // CLOCK GATE
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 5'd0;
    end else if (cdef_load || rst_load) begin
      inflight <= 5'(OUT_STAGE + 3);
    end else if (inflight != 5'd0) begin
      inflight <= inflight - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    clock_en <= rst | wake | cdef_load | rst_load | (inflight != 5'd0);
  end

  cdlr_icg u_icg (
    .clk    (clk),
    .en     (clock_en),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // CDEF WINDOW REGISTERS
  logic [24:0][SAMPLE_W-1:0] s00_cdef_window;
  logic [24:0]               s00_cdef_avail;
  logic                      s00_cdef_apply;
  logic                      s00_cdef_luma;
  logic                      s00_cdef_bd10;
  logic [1:0]                s00_cdef_damping_m3;
  logic [3:0]                s00_cdef_pri_raw;
  logic [1:0]                s00_cdef_sec_raw;
  logic [2:0]                s00_cdef_dir;
  logic                      s00_cdef_var_nonzero;
  logic [3:0]                s00_cdef_var_log;

  always_ff @(posedge gclk) begin
    s00_cdef_window <= cdef_window;
    s00_cdef_avail <= cdef_avail;
    s00_cdef_apply <= cdef_apply;
    s00_cdef_luma <= cdef_luma;
    s00_cdef_bd10 <= cdef_bd10;
    s00_cdef_damping_m3 <= cdef_damping_m3;
    s00_cdef_pri_raw <= cdef_pri_raw;
    s00_cdef_sec_raw <= cdef_sec_raw;
    s00_cdef_dir <= cdef_dir;
    s00_cdef_var_nonzero <= cdef_var_nonzero;
    s00_cdef_var_log <= cdef_var_log;
  end

  cdlr_cdef_filter u_cdef (
    .clk        (gclk),
    .window     (s00_cdef_window),
    .avail      (s00_cdef_avail),
    .apply      (s00_cdef_apply),
    .luma       (s00_cdef_luma),
    .bd10       (s00_cdef_bd10),
    .damping_m3 (s00_cdef_damping_m3),
    .pri_raw    (s00_cdef_pri_raw),
    .sec_raw    (s00_cdef_sec_raw),
    .dir        (s00_cdef_dir),
    .var_nonzero(s00_cdef_var_nonzero),
    .var_log    (s00_cdef_var_log),
    .sample     (cdef_sample)
  );

  // RESTORATION WINDOW REGISTERS
  logic [48:0][SAMPLE_W-1:0] s00_window;
  logic                      s00_valid;
  logic [1:0]                s00_type;
  logic [2:0][7:0]           s00_hcoef;
  logic [2:0][7:0]           s00_vcoef;
  logic [3:0]                s00_set;
  logic                      s00_bd10;
  logic                      s00_row_odd;
  logic [2:0]                s00_tag;

  logic [2:0] armed;
  logic [1:0] type_class;

  assign type_class = (rst_type == RT_WIENER) ? 2'd1 : (rst_type == RT_SGR) ? 2'd2 : 2'd0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s00_valid <= 1'b0;
      s00_tag <= 3'd0;
    end else begin
      s00_valid <= rst_load;
      s00_tag <= 3'd0;
      if (MONITOR && rst_load) begin
        s00_tag[type_class] <= armed[type_class];
      end
    end
  end

  always_ff @(posedge gclk) begin
    s00_window <= rst_window;
    s00_type <= rst_type;
    s00_hcoef <= rst_hcoef;
    s00_vcoef <= rst_vcoef;
    s00_set <= rst_set;
    s00_bd10 <= rst_bd10;
    s00_row_odd <= rst_row_odd;
  end

  // WIENER
  logic [SAMPLE_W-1:0] wiener_sample;

  cdlr_wiener u_wiener (
    .clk   (gclk),
    .window(s00_window),
    .hcoef (s00_hcoef),
    .vcoef (s00_vcoef),
    .bd10  (s00_bd10),
    .sample(wiener_sample)
  );

  logic [WIENER_PAD:1][SAMPLE_W-1:0] wiener_pipe;

  always_ff @(posedge gclk) begin
    wiener_pipe[1] <= wiener_sample;
    for (int k = 2; k <= WIENER_PAD; k++) begin
      wiener_pipe[k] <= wiener_pipe[k - 1];
    end
  end

  // SELECTORS DOWN TO THE OUTPUT STAGE
  logic [OUT_STAGE:1][SAMPLE_W-1:0] centre_pipe;
  logic [OUT_STAGE:1][1:0]          type_pipe;
  logic [OUT_STAGE:1]               valid_pipe;
  logic [OUT_STAGE:1][2:0]          tag_pipe;
  logic [COMBINE_STAGE:1][3:0]      set_pipe;
  logic [COMBINE_STAGE:1][15:0]     xqd_pipe;
  logic [COMBINE_STAGE:1]           bd10_pipe;
  logic [COMBINE_STAGE:1]           row_odd_pipe;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_pipe <= '0;
      tag_pipe <= '0;
    end else begin
      valid_pipe[1] <= s00_valid;
      tag_pipe[1] <= s00_tag;
      for (int k = 2; k <= OUT_STAGE; k++) begin
        valid_pipe[k] <= valid_pipe[k - 1];
        tag_pipe[k] <= tag_pipe[k - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    centre_pipe[1] <= s00_window[24];
    type_pipe[1] <= s00_type;
    set_pipe[1] <= s00_set;
    xqd_pipe[1] <= {s00_hcoef[2], s00_hcoef[1]};
    bd10_pipe[1] <= s00_bd10;
    row_odd_pipe[1] <= s00_row_odd;
    for (int k = 2; k <= OUT_STAGE; k++) begin
      centre_pipe[k] <= centre_pipe[k - 1];
      type_pipe[k] <= type_pipe[k - 1];
    end
    for (int k = 2; k <= COMBINE_STAGE; k++) begin
      set_pipe[k] <= set_pipe[k - 1];
      xqd_pipe[k] <= xqd_pipe[k - 1];
      bd10_pipe[k] <= bd10_pipe[k - 1];
      row_odd_pipe[k] <= row_odd_pipe[k - 1];
    end
  end

  // SELF-GUIDED COMBINATION
  // The sequencer presents A and B AB_LAT clocks after the issue, one clock before the selectors reach stage COMBINE_STAGE.
  logic [8:0][8:0]  ab_a0_q;
  logic [8:0][17:0] ab_b0_q;
  logic [8:0][8:0]  ab_a1_q;
  logic [8:0][17:0] ab_b1_q;
  logic [SAMPLE_W-1:0] combine_sample;

  always_ff @(posedge gclk) begin
    ab_a0_q <= ab_a0;
    ab_b0_q <= ab_b0;
    ab_a1_q <= ab_a1;
    ab_b1_q <= ab_b1;
  end

  cdlr_sgr_combine u_combine (
    .clk    (gclk),
    .a0     (ab_a0_q),
    .b0     (ab_b0_q),
    .a1     (ab_a1_q),
    .b1     (ab_b1_q),
    .row_odd(row_odd_pipe[COMBINE_STAGE]),
    .centre (centre_pipe[COMBINE_STAGE]),
    .set    (set_pipe[COMBINE_STAGE]),
    .xqd0   (xqd_pipe[COMBINE_STAGE][7:0]),
    .xqd1   (xqd_pipe[COMBINE_STAGE][15:8]),
    .bd10   (bd10_pipe[COMBINE_STAGE]),
    .sample (combine_sample)
  );

  // OUTPUT REGISTER
  logic [2:0] out_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_tag <= 3'd0;
    end else begin
      out_valid <= valid_pipe[OUT_STAGE];
      out_tag <= tag_pipe[OUT_STAGE];
    end
  end

  always_ff @(posedge gclk) begin
    case (type_pipe[OUT_STAGE])
      RT_WIENER: out_sample <= wiener_pipe[WIENER_PAD];
      RT_SGR: out_sample <= combine_sample;
      default: out_sample <= centre_pipe[OUT_STAGE];
    endcase
  end

  // LATENCY MONITOR
  // Counts from the issue clock, the line-buffer read of the window, to the output register.
  logic [2:0]      counting;
  logic [2:0][7:0] count;

  always_ff @(posedge clk) begin
    if (rst || !MONITOR) begin
      armed <= 3'd0;
      counting <= 3'd0;
      latency_valid <= 3'd0;
      latency <= 24'd0;
    end else if (lat_arm) begin
      armed <= 3'b111;
      counting <= 3'd0;
      latency_valid <= 3'd0;
      latency <= 24'd0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (rst_load && armed[c] && type_class == 2'(c)) begin
          armed[c] <= 1'b0;
          counting[c] <= 1'b1;
          count[c] <= 8'd1;
        end else if (counting[c] && count[c] != 8'hff) begin
          count[c] <= count[c] + 8'd1;
        end
        if (out_valid && out_tag[c]) begin
          counting[c] <= 1'b0;
          latency_valid[c] <= 1'b1;
          latency[8 * c +: 8] <= count[c];
        end
      end
    end
  end

endmodule
