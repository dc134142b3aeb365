// Testbench of the output unit and the AXI master against an AXI4 slave model.
module tb_out_axi;
  import cdlr_pkg::*;

  logic clk = 0;
  logic rst = 1;
  logic scan_en = 0;
  always #500 clk = ~clk;

  // DUT
  ctx_t [3:0] ctx;
  logic line_push = 0;
  line_desc_t line_desc;
  logic line_ready;
  logic [LANES-1:0] lane_valid = 0;
  logic [LANES-1:0][9:0] lane_sample;
  logic brst_valid, brst_ready, beat_valid, beat_ready;
  logic [39:0] brst_addr;
  logic [7:0] brst_len;
  logic [1:0] brst_stream;
  logic [127:0] beat_data;
  logic [15:0] beat_strb;
  logic seg_written;
  logic [1:0] seg_stream;
  logic drain_req = 0;
  logic drain_done;
  logic axi_awvalid, axi_awready = 0, axi_wvalid, axi_wready = 0, axi_wlast;
  logic axi_bvalid = 0, axi_bready;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic [1:0] axi_bresp = 0;
  logic [3:0] outstanding;
  logic axi_err;
  logic out_rst = 1;

  cdlr_out u_out (.rst(out_rst), .*);
  cdlr_axi_wr u_axi (.*);

  // SLAVE MODEL
  int errors = 0;
  int aw_ready_pct = 70;
  int w_ready_pct = 70;
  int b_latency = 20;
  int error_pct = 0;
  logic [7:0] written [logic [39:0]];
  logic [7:0] expected [logic [39:0]];
  logic [39:0] aw_addr_q [$];
  logic [7:0] aw_len_q [$];
  longint b_due_q [$];
  logic [1:0] b_resp_q [$];
  logic [127:0] w_data_q [$];
  logic [15:0] w_strb_q [$];
  logic w_last_q [$];
  longint cycle = 0;
  int open_count = 0;
  int open_max = 0;
  int beat_in_burst = 0;
  int bursts_seen = 0;
  int splits_seen = 0;
  int errors_sent = 0;
  int errors_seen = 0;
  int seg_count = 0;
  logic aw_hold = 0;
  logic w_hold = 0;
  logic [39:0] aw_prev_addr;
  logic [127:0] w_prev_data;

  task automatic fail(input string what);
    $display("ERROR %s", what);
    errors++;
  endtask

  // Beats loaded by the drain carry zero strobes. Data beats that were in
  // the output and skid registers when the drain began may still follow.
  logic draining = 0;
  int data_beats_left = 0;

  always @(posedge clk) begin
    if (draining && axi_wvalid && axi_wready) begin
      if (data_beats_left > 0) begin
        data_beats_left--;
      end else if (axi_wstrb != 0) begin
        fail("drain beat with strobes");
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (axi_err) errors_seen++;
    if (seg_written) begin
      seg_count++;
      if (!outstanding[seg_stream]) fail("segment written without an outstanding burst");
    end

    // Valid held until ready, payload stable
    if (aw_hold && (!axi_awvalid || axi_awaddr != aw_prev_addr)) fail("AW changed before ready");
    if (w_hold && (!axi_wvalid || axi_wdata != w_prev_data)) fail("W changed before ready");
    aw_hold <= axi_awvalid && !axi_awready && !rst;
    w_hold <= axi_wvalid && !axi_wready && !rst;
    aw_prev_addr <= axi_awaddr;
    w_prev_data <= axi_wdata;
    if (axi_awcache != 4'b0011 || axi_awprot != 3'b000) fail("AWCACHE or AWPROT");

    if (axi_awvalid && axi_awready) begin
      if (axi_awaddr[3:0] != 0) fail("unaligned burst");
      if ((axi_awaddr[11:0] + 16 * (axi_awlen + 1)) > 4096) fail("burst crosses 4 KB");
      if (axi_awaddr[11:0] == 0) splits_seen++;
      aw_addr_q.push_back(axi_awaddr);
      aw_len_q.push_back(axi_awlen);
      open_count++;
      bursts_seen++;
      if (open_count > open_max) open_max = open_count;
      if (open_count > 16) fail("more than 16 outstanding");
    end
    // W may lead AW, so beats wait in a queue until their address is known
    if (axi_wvalid && axi_wready) begin
      w_data_q.push_back(axi_wdata);
      w_strb_q.push_back(axi_wstrb);
      w_last_q.push_back(axi_wlast);
    end
    while (aw_addr_q.size() != 0 && w_data_q.size() != 0) begin
      logic [39:0] base;
      logic [127:0] data;
      logic [15:0] strb;
      logic last;
      data = w_data_q.pop_front();
      strb = w_strb_q.pop_front();
      last = w_last_q.pop_front();
      base = aw_addr_q[0] + 40'(16 * beat_in_burst);
      for (int j = 0; j < 16; j++) begin
        if (strb[j]) begin
          if (written.exists(base + j)) fail($sformatf("byte %h written twice", base + j));
          written[base + j] = data[8*j +: 8];
        end
      end
      if (last != (beat_in_burst == int'(aw_len_q[0]))) fail("WLAST position");
      if (last) begin
        void'(aw_addr_q.pop_front());
        void'(aw_len_q.pop_front());
        beat_in_burst = 0;
        b_due_q.push_back(cycle + longint'(b_latency));
        b_resp_q.push_back($urandom_range(99) < error_pct ? 2'b10 : 2'b00);
      end else begin
        beat_in_burst++;
      end
    end
    if (axi_bvalid && axi_bready) begin
      void'(b_due_q.pop_front());
      void'(b_resp_q.pop_front());
      open_count--;
    end
  end

  always @(posedge clk) begin
    #1;
    axi_awready = $urandom_range(99) < aw_ready_pct;
    axi_wready = $urandom_range(99) < w_ready_pct;
    if (!axi_bvalid || axi_bready) begin
      axi_bvalid = b_due_q.size() != 0 && b_due_q[0] <= cycle;
      axi_bresp = axi_bvalid ? b_resp_q[0] : 2'b00;
      if (axi_bvalid && axi_bresp != 0) errors_sent++;
    end
  end

  // LINE DRIVER
  int stall_cycles = 0;
  int gap_pct = 0;

  task automatic send_line(input logic [1:0] stream, input logic [1:0] plane, input int row,
                           input int col, input int count, input logic last);
    logic [9:0] samples [22];
    int bps;
    logic [39:0] addr;
    while (!line_ready) begin
      stall_cycles++;
      @(posedge clk);
      #1;
    end
    line_desc.stream = stream;
    line_desc.plane = plane;
    line_desc.row = 13'(row);
    line_desc.col = 13'(col);
    line_desc.count = 6'(count);
    line_desc.seg_last = last;
    line_push = 1;
    @(posedge clk);
    #1;
    line_push = 0;
    bps = ctx[stream].bd10 ? 2 : 1;
    addr = (plane == 0 ? ctx[stream].y_base : plane == 1 ? ctx[stream].u_base : ctx[stream].v_base)
         + 40'(row) * 40'(plane == 0 ? ctx[stream].y_stride : ctx[stream].uv_stride)
         + 40'(col * bps);
    for (int i = 0; i < count; i++) begin
      samples[i] = ctx[stream].bd10 ? 10'($urandom) : {2'b00, 8'($urandom)};
      expected[addr + 40'(bps * i)] = samples[i][7:0];
      if (bps == 2) expected[addr + 40'(2 * i + 1)] = {6'd0, samples[i][9:8]};
    end
    for (int i = 0; i < count; i += LANES) begin
      while ($urandom_range(99) < gap_pct) begin
        @(posedge clk);
        #1;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] = i + l < count;
        lane_sample[l] = samples[i + l];
      end
      @(posedge clk);
      #1;
      lane_valid = 0;
    end
  endtask

  task automatic check_memory(input string phase);
    foreach (expected[a]) begin
      if (!written.exists(a)) begin
        fail($sformatf("%s: byte %h not written", phase, a));
        break;
      end else if (written[a] != expected[a]) begin
        fail($sformatf("%s: byte %h is %h, expected %h", phase, a, written[a], expected[a]));
        break;
      end
    end
    foreach (written[a]) begin
      if (!expected.exists(a)) begin
        fail($sformatf("%s: byte %h written outside the lines", phase, a));
        break;
      end
    end
  endtask

  task automatic wait_idle();
    int n = 0;
    while ((outstanding != 0 || open_count != 0 || u_out.held != 0 || u_out.prep_busy
            || u_out.issue_busy) && n < 20000) begin
      @(posedge clk);
      n++;
    end
    repeat (5) @(posedge clk);
    #1;
  endtask

  int lines_sent;
  int seg_expected;

  initial begin
    for (int s = 0; s < 4; s++) begin
      ctx[s] = '0;
      ctx[s].bd10 = s[0];
      ctx[s].y_base = 40'h10_0000_0000 + 40'(s) * 40'h1_0000_0000;
      ctx[s].u_base = ctx[s].y_base + 40'h4000_0000;
      ctx[s].v_base = ctx[s].y_base + 40'h8000_0000;
      ctx[s].y_stride = 16'h1010 + 16'(16 * s);
      ctx[s].uv_stride = 16'h0810;
    end
    repeat (4) @(posedge clk);
    #1;
    rst = 0;
    out_rst = 0;
    repeat (4) @(posedge clk);
    #1;

    // Random lines with back-pressure and 4 KB crossings
    seg_expected = 0;
    for (int n = 0; n < 600; n++) begin
      logic [1:0] stream;
      logic [1:0] plane;
      int count;
      int col;
      logic last;
      stream = 2'($urandom_range(3));
      plane = 2'($urandom_range(2));
      count = plane == 0 ? 22 : 14;
      if ($urandom_range(3) == 0) count = 2 * $urandom_range(1, 11);
      // Columns stay inside one stride so that no two lines share a byte
      col = $urandom_range(0, 1000);
      last = $urandom_range(7) == 0;
      seg_expected += last;
      gap_pct = 30;
      send_line(stream, plane, n, col, count, last);
    end
    wait_idle();
    check_memory("random");
    if (seg_count != seg_expected) fail($sformatf("seg_written %0d, expected %0d", seg_count, seg_expected));
    if (splits_seen == 0) fail("no 4 KB split was exercised");
    $display("random lines: bursts %0d, splits %0d, max outstanding %0d", bursts_seen, splits_seen, open_max);

    // Sixteen outstanding under a slow B channel
    // One lane issues a luma line every 22 clocks, so the B latency must exceed 16 of them.
    b_latency = 1000;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    open_max = 0;
    for (int n = 0; n < 40; n++) begin
      send_line(2'd0, 2'd0, 1000 + n, 64, 22, 1'b0);
    end
    wait_idle();
    if (open_max != 16) fail($sformatf("max outstanding %0d, expected 16", open_max));
    check_memory("outstanding");

    // Throughput at normal B latency: the lanes never wait for a line slot
    b_latency = 30;
    stall_cycles = 0;
    gap_pct = 0;
    for (int n = 0; n < 200; n++) begin
      send_line(2'(n % 4), 2'(n % 3), 2000 + n, 128 + 8 * (n % 5), n % 3 == 0 ? 22 : 14, 1'b0);
    end
    wait_idle();
    if (stall_cycles != 0) fail($sformatf("lanes waited %0d cycles for a line slot", stall_cycles));
    check_memory("throughput");

    // Error responses
    error_pct = 20;
    errors_sent = 0;
    errors_seen = 0;
    for (int n = 0; n < 40; n++) begin
      send_line(2'd1, 2'd1, 3000 + n, 96, 14, 1'b0);
    end
    wait_idle();
    error_pct = 0;
    if (errors_seen != errors_sent || errors_sent == 0)
      fail($sformatf("axi_err pulses %0d, error responses %0d", errors_seen, errors_sent));

    // Drain in mid-burst: the core resets, owed beats go out with zero strobes
    b_latency = 60;
    aw_ready_pct = 100;
    w_ready_pct = 10;
    for (int n = 0; n < 6; n++) begin
      send_line(2'd3, 2'd0, 4000 + n, 200, 22, 1'b0);
    end
    fork
      send_line(2'd3, 2'd0, 4100, 200, 22, 1'b0);
    join_none
    repeat (5) @(posedge clk);
    #1;
    disable fork;
    lane_valid = 0;
    out_rst = 1;
    drain_req = 1;
    draining = 1;
    data_beats_left = int'(axi_wvalid) + int'(u_axi.w_skid_valid);
    @(posedge clk);
    #1;
    $display("drain starts with %0d bursts owing W beats, %0d open", u_axi.owed_bursts, open_count);
    if (u_axi.owed_bursts == 0) fail("drain test has no owed beats");
    begin
      int n = 0;
      while (!drain_done && n < 5000) begin
        @(posedge clk);
        #1;
        n++;
      end
    end
    if (!drain_done) fail("drain never finished");
    if (open_count != 0 || aw_addr_q.size() != 0 || w_data_q.size() != 0) fail("drain finished with bursts open");
    if (axi_wvalid || axi_awvalid) fail("valid high after drain");
    rst = 1;
    drain_req = 0;
    draining = 0;
    repeat (4) @(posedge clk);
    #1;
    rst = 0;
    out_rst = 0;
    @(posedge clk);
    #1;

    // Traffic in the first cycles after the reset
    written.delete();
    expected.delete();
    aw_ready_pct = 70;
    w_ready_pct = 70;
    for (int n = 0; n < 20; n++) begin
      send_line(2'd2, 2'd2, 5000 + n, 300, 14, 1'b1);
    end
    wait_idle();
    check_memory("after drain");

    if (errors == 0) begin
      $display("PASS tb_out_axi bursts=%0d splits=%0d", bursts_seen, splits_seen);
    end else begin
      $display("FAIL tb_out_axi errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_out_axi time-out");
    $finish;
  end

endmodule
