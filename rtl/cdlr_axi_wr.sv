// AXI4 write master with up to 16 outstanding bursts and a drain for core reset.
module cdlr_axi_wr (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic drain_req,
  output logic drain_done,

  // bursts and beats from the output unit
  input  logic brst_valid,
  output logic brst_ready,
  input  logic [39:0] brst_addr,
  input  logic [7:0] brst_len,          // beats - 1
  input  logic [1:0] brst_stream,
  input  logic beat_valid,
  output logic beat_ready,
  input  logic [127:0] beat_data,
  input  logic [15:0] beat_strb,

  // AXI4 write channels
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [3:0] axi_awcache,
  output logic [2:0] axi_awprot,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,

  output logic [3:0] outstanding,
  output logic axi_err
);

  localparam int MAX_OUTSTANDING = 16;

  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  // ACTIVITY
  // Handshakes with the output unit wait for the registered enable of the
  // gated data registers, so no beat is taken while they are stopped.
  logic active;
  logic gclk;
  logic [4:0] owed_bursts;
  logic aw_skid_valid;
  logic w_skid_valid;

  always_ff @(posedge clk) begin
    active <= rst || brst_valid || beat_valid || drain_req || owed_bursts != 0 || aw_skid_valid || w_skid_valid;
  end

  cdlr_icg u_icg (
    .clk    (clk),
    .en     (active),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // ADDRESS CHANNEL
  // AW and W each have an output register and a skid register, so the
  // ready inputs only steer these registers and the unit's own ready
  // signals come from flops.
  logic [4:0] open_bursts;
  logic take_burst;
  logic [39:0] aw_skid_addr;
  logic [7:0] aw_skid_len;
  logic aw_move;

  assign brst_ready = active && !rst && !drain_req && !aw_skid_valid && open_bursts < 5'(MAX_OUTSTANDING);
  assign take_burst = brst_valid && brst_ready;
  assign aw_move = !axi_awvalid || axi_awready;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (aw_move) begin
      axi_awvalid <= aw_skid_valid || take_burst;
      aw_skid_valid <= 1'b0;
    end else if (take_burst) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (aw_move) begin
      axi_awaddr <= aw_skid_valid ? aw_skid_addr : brst_addr;
      axi_awlen <= aw_skid_valid ? aw_skid_len : brst_len;
    end else if (take_burst) begin
      aw_skid_addr <= brst_addr;
      aw_skid_len <= brst_len;
    end
  end

  // BURST LENGTHS OWED ON W
  logic [15:0][7:0] length_fifo;
  logic [3:0] length_write;
  logic [3:0] length_read;
  logic [7:0] beat_index;
  logic [127:0] w_skid_data;
  logic [15:0] w_skid_strb;
  logic w_skid_last;
  logic w_move;
  logic send_beat;
  logic send_last;
  logic drain_beat;
  logic burst_sent;
  logic [4:0] owed_taken;
  logic [3:0] length_second;
  logic [7:0] length_head;            // length of the oldest burst owed

  assign beat_ready = active && !rst && !drain_req && owed_bursts != 0 && !w_skid_valid;
  assign drain_beat = drain_req && !rst && owed_bursts != 0 && !w_skid_valid;
  assign send_beat = (beat_valid && beat_ready) || drain_beat;
  assign send_last = beat_index == length_head;
  assign burst_sent = send_beat && send_last;
  assign length_second = length_read + 4'd1;

  // The owed count is formed for both outcomes of the burst's last beat,
  // which arrives late through the length FIFO.
  assign owed_taken = owed_bursts + 5'(take_burst);

  always_ff @(posedge clk) begin
    if (rst) begin
      length_write <= '0;
      length_read <= '0;
      owed_bursts <= '0;
      beat_index <= '0;
    end else begin
      if (take_burst) begin
        length_write <= length_write + 4'd1;
      end
      if (burst_sent) begin
        length_read <= length_read + 4'd1;
        beat_index <= '0;
      end else if (send_beat) begin
        beat_index <= beat_index + 8'd1;
      end
      owed_bursts <= burst_sent ? owed_taken - 5'd1 : owed_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (take_burst) begin
      length_fifo[length_write] <= brst_len;
    end
  end

  // The oldest length is kept in its own register, so the last beat is found
  // without the FIFO read multiplexer. A burst taken in this clock becomes
  // the oldest when no other is owed after it.
  always_ff @(posedge clk) begin
    if (burst_sent) begin
      length_head <= owed_bursts == 5'd1 ? brst_len : length_fifo[length_second];
    end else if (owed_bursts == 5'd0) begin
      length_head <= brst_len;
    end
  end

  // WRITE CHANNEL
  // Drain beats carry zero strobes, so the bursts that the address channel
  // already promised complete without writing memory.
  logic [127:0] send_data;
  logic [15:0] send_strb;

  assign w_move = !axi_wvalid || axi_wready;
  assign send_data = drain_req ? 128'd0 : beat_data;
  assign send_strb = drain_req ? 16'd0 : beat_strb;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else if (w_move) begin
      axi_wvalid <= w_skid_valid || send_beat;
      w_skid_valid <= 1'b0;
    end else if (send_beat) begin
      w_skid_valid <= 1'b1;
    end
  end

  // A beat that waits in the skid register has not been offered yet, so once
  // the drain has begun it leaves with zero data and strobes like every beat
  // taken after that.
  always_ff @(posedge gclk) begin
    if (w_move) begin
      axi_wdata <= w_skid_valid ? w_skid_data & {128{!drain_req}} : send_data;
      axi_wstrb <= w_skid_valid ? w_skid_strb & {16{!drain_req}} : send_strb;
      axi_wlast <= w_skid_valid ? w_skid_last : send_last;
    end else if (send_beat) begin
      w_skid_data <= send_data;
      w_skid_strb <= send_strb;
      w_skid_last <= send_last;
    end
  end

  // RESPONSES
  // The response is registered before it is counted, and the stream of the
  // oldest open burst is looked up in the same clock, so that the count of
  // each stream sees a one-hot register.
  logic [15:0][1:0] stream_fifo;
  logic [3:0] stream_write;
  logic [3:0] stream_read;
  logic [3:0][4:0] stream_count;
  logic response_valid;
  logic [1:0] response_code;
  logic take_response;
  logic [3:0] response_stream;        // one-hot
  logic [1:0] oldest_stream;
  logic [4:0] open_next;

  assign open_next = open_bursts + 5'(take_burst) - 5'(take_response);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      take_response <= 1'b0;
    end else begin
      response_valid <= axi_bvalid && axi_bready;
      take_response <= axi_bvalid && axi_bready && open_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    response_code <= axi_bresp;
  end

  // The burst taken in this clock is the oldest open one when none is open
  // after the response of this clock.
  logic [3:0] stream_second;
  logic [1:0] oldest_kept;
  logic [1:0] oldest_answered;

  assign stream_second = stream_read + 4'd1;
  assign oldest_kept = take_burst && stream_read == stream_write ? brst_stream : stream_fifo[stream_read];
  assign oldest_answered = take_burst && stream_second == stream_write ? brst_stream : stream_fifo[stream_second];
  assign oldest_stream = take_response ? oldest_answered : oldest_kept;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      response_stream[s] <= oldest_stream == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (take_burst) begin
      stream_fifo[stream_write] <= brst_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      axi_err <= 1'b0;
      stream_write <= '0;
      stream_read <= '0;
      open_bursts <= '0;
      stream_count <= '0;
      outstanding <= '0;
      drain_done <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      axi_err <= take_response && response_code != 2'b00;
      if (take_burst) begin
        stream_write <= stream_write + 4'd1;
      end
      if (take_response) begin
        stream_read <= stream_read + 4'd1;
      end
      open_bursts <= open_next;
      // Both changes of a stream's count are decoded ahead, and its
      // outstanding flag is taken from the count before the change.
      for (int s = 0; s < 4; s++) begin
        logic taken;
        logic answered;
        taken = take_burst && brst_stream == 2'(s);
        answered = take_response && response_stream[s];
        if (taken && !answered) begin
          stream_count[s] <= stream_count[s] + 5'd1;
          outstanding[s] <= 1'b1;
        end else if (answered && !taken) begin
          stream_count[s] <= stream_count[s] - 5'd1;
          outstanding[s] <= stream_count[s] != 5'd1;
        end else begin
          outstanding[s] <= stream_count[s] != 5'd0;
        end
      end
      drain_done <= drain_req && open_bursts == 0 && owed_bursts == 0 && !response_valid
                 && !axi_awvalid && !axi_wvalid && !take_burst;
    end
  end

endmodule
