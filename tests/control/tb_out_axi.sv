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
  logic prm_req, prm_we, prm_grant;
  logic [7:0] prm_addr;
  logic [63:0] prm_wdata, prm_rdata;
  logic prm_yield = 0;

  cdlr_out u_out (.rst(out_rst), .*);
  cdlr_axi_wr u_axi (.*);

  // TRANSPOSITION MEMORY
  // The slot-start read of the sequencer takes u_prm for eight clocks at
  // random and wins over the transposer, as it does in the block.
  logic steal = 0;
  int steal_left = 0;
  int steal_pct = 0;
  logic [7:0] steal_addr = 0;
  int prm_writes = 0;
  int prm_reads = 0;
  int prm_waits = 0;
  localparam int YIELD_READS = 7;
  logic link_wait = 0;
  logic link_next;
  int link_reads = 0;
  int link_writes = 0;

  assign prm_grant = prm_req && !steal;

  cdlr_sram_256x64 u_prm (
    .clk,
    .ce(steal || prm_req),
    .we(!steal && prm_req && prm_we),
    .addr(steal ? steal_addr : prm_addr),
    .wdata(prm_wdata),
    .rdata(prm_rdata)
  );

  always @(posedge clk) begin
    if (prm_grant) begin
      if (!(prm_addr >= 16 && prm_addr <= 103) && !(prm_addr >= 144 && prm_addr <= 231))
        fail($sformatf("transposer access of u_prm word %0d", prm_addr));
      if (prm_we) prm_writes++;
      else prm_reads++;
    end
    if (prm_req && steal) prm_waits++;
    // LINK WRITES
    // A link write to u_prm comes in about one clock of twenty and takes the
    // port in a clock that neither the transposer nor the slot-start read
    // takes. prm_yield follows it a clock late, as cdlr_link_rx registers it.
    // The transposer's reads may go ahead of a waiting write YIELD_READS
    // times at most (its YIELD_WAIT losses and the clock before the yield)
    // before the transposer leaves the port free, to the write or to a
    // slot-start read that comes first.
    link_next = link_wait;
    if (!prm_req)
      link_reads = 0;
    if (link_wait && !prm_req && !steal) begin
      link_next = 0;
      link_writes++;
    end else if (link_wait && prm_grant && !prm_we) begin
      link_reads++;
      if (link_reads > YIELD_READS)
        fail($sformatf("%0d transposer reads of u_prm went ahead of a waiting link write", link_reads));
    end
    if (!link_next && $urandom_range(19) == 0)
      link_next = 1;
    #1;
    prm_yield = link_wait;
    link_wait = link_next;
    if (steal_left > 1) begin
      steal_left--;
      steal_addr = steal_addr + 8'd1;
    end else if ($urandom_range(999) < steal_pct) begin
      steal_left = 8;
      steal_addr = 8'(128 * $urandom_range(1));
    end else begin
      steal_left = 0;
    end
    steal = steal_left > 0;
  end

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

  // Bursts expected from the reference model, by address: beat count, then
  // strobes and strobed data of every beat
  logic check_bursts = 0;
  string burst_expected [logic [39:0]][$];
  string burst_seen = "";
  int bursts_matched = 0;

  function automatic string beat_text(input logic [127:0] data, input logic [15:0] strb);
    logic [127:0] kept;
    for (int j = 0; j < 16; j++) kept[8*j +: 8] = strb[j] ? data[8*j +: 8] : 8'd0;
    return $sformatf(" %h:%h", strb, kept);
  endfunction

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
      if (beat_in_burst == 0) burst_seen = $sformatf("%0d", aw_len_q[0] + 1);
      burst_seen = {burst_seen, beat_text(data, strb)};
      for (int j = 0; j < 16; j++) begin
        if (strb[j]) begin
          if (written.exists(base + j)) fail($sformatf("byte %h written twice", base + j));
          written[base + j] = data[8*j +: 8];
        end
      end
      if (last != (beat_in_burst == int'(aw_len_q[0]))) fail("WLAST position");
      if (last && check_bursts) begin
        int found;
        found = -1;
        if (burst_expected.exists(aw_addr_q[0])) begin
          foreach (burst_expected[aw_addr_q[0]][k]) begin
            if (found < 0 && burst_expected[aw_addr_q[0]][k] == burst_seen) found = k;
          end
        end
        if (found < 0) begin
          fail($sformatf("burst at %h not expected: %s", aw_addr_q[0], burst_seen));
        end else begin
          burst_expected[aw_addr_q[0]].delete(found);
          bursts_matched++;
        end
      end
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
    line_desc.orient = 0;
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
            || u_out.issue_busy || u_out.transpose_busy) && n < 20000) begin
      @(posedge clk);
      n++;
    end
    repeat (5) @(posedge clk);
    #1;
  endtask

  // MODEL SEGMENTS
  // Output lines of every segment of a 2x2 frame in the sequencer's order,
  // vertical and transposed, against the model's bursts: row bursts of
  // 16-column tiles for horizontal pieces and line bursts otherwise.
  task automatic send_model_line(input int fd);
    int stream;
    int plane;
    int orient;
    int row;
    int col;
    int count;
    int last;
    int value;
    logic [9:0] samples [22];
    void'($fscanf(fd, "%d %d %d %d %d %d %d", stream, plane, orient, row, col, count, last));
    for (int i = 0; i < count; i++) begin
      void'($fscanf(fd, "%h", value));
      samples[i] = 10'(value);
    end
    while (!line_ready) begin
      stall_cycles++;
      @(posedge clk);
      #1;
    end
    line_desc.orient = 1'(orient);
    line_desc.stream = 2'(stream);
    line_desc.plane = 2'(plane);
    line_desc.row = 13'(row);
    line_desc.col = 13'(col);
    line_desc.count = 6'(count);
    line_desc.seg_last = 1'(last);
    line_push = 1;
    @(posedge clk);
    #1;
    line_push = 0;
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

  task automatic read_model_burst(input int fd);
    logic [39:0] addr;
    int beats;
    logic [15:0] strb;
    logic [127:0] data;
    string text;
    void'($fscanf(fd, "%h %d", addr, beats));
    text = $sformatf("%0d", beats);
    for (int n = 0; n < beats; n++) begin
      void'($fscanf(fd, "%h %h", strb, data));
      text = {text, beat_text(data, strb)};
      for (int j = 0; j < 16; j++) begin
        if (strb[j]) expected[addr + 40'(16 * n + j)] = data[8*j +: 8];
      end
    end
    burst_expected[addr].push_back(text);
  endtask

  // Lines as the sequencer pushes them: a line is pushed in the clock of
  // its first window, one line time after the line before at the earliest,
  // and its samples leave the lanes D clocks after the push, one a clock.
  // Every clock that a push waits for line_ready holds the lanes.
  typedef struct {
    line_desc_t desc;
    logic [9:0] samples [22];
  } model_line_t;

  model_line_t queued [$];
  longint push_clock [$];
  int lane_delay = 25;
  int paced_stall = 0;

  task automatic queue_model_line(input int fd);
    int orient;
    int stream;
    int plane;
    int row;
    int col;
    int count;
    int last;
    int value;
    model_line_t line;
    void'($fscanf(fd, "%d %d %d %d %d %d %d", stream, plane, orient, row, col, count, last));
    line.desc.orient = 1'(orient);
    line.desc.stream = 2'(stream);
    line.desc.plane = 2'(plane);
    line.desc.row = 13'(row);
    line.desc.col = 13'(col);
    line.desc.count = 6'(count);
    line.desc.seg_last = 1'(last);
    for (int i = 0; i < count; i++) begin
      void'($fscanf(fd, "%h", value));
      line.samples[i] = 10'(value);
    end
    queued.push_back(line);
  endtask

  task automatic send_paced();
    push_clock.delete();
    fork
      begin
        longint earliest;
        earliest = cycle;
        foreach (queued[k]) begin
          while (cycle < earliest) begin
            @(posedge clk);
            #1;
          end
          while (!line_ready) begin
            paced_stall++;
            @(posedge clk);
            #1;
          end
          line_desc = queued[k].desc;
          line_push = 1;
          push_clock.push_back(cycle);
          earliest = cycle + longint'(queued[k].desc.count) / LANES;
          @(posedge clk);
          #1;
          line_push = 0;
        end
      end
      begin
        foreach (queued[k]) begin
          while (push_clock.size() <= k || cycle < push_clock[k] + longint'(lane_delay)) begin
            @(posedge clk);
            #1;
          end
          for (int i = 0; i < int'(queued[k].desc.count); i += LANES) begin
            for (int l = 0; l < LANES; l++) begin
              lane_valid[l] = i + l < int'(queued[k].desc.count);
              lane_sample[l] = queued[k].samples[i + l];
            end
            @(posedge clk);
            #1;
          end
          lane_valid = 0;
        end
      end
    join
    queued.delete();
  endtask

  task automatic run_model(input string name, input logic paced = 0);
    string vectors;
    int fd;
    int stream;
    int bd10;
    logic [39:0] y_base;
    logic [39:0] u_base;
    logic [39:0] v_base;
    int y_stride;
    int uv_stride;
    int cols_m1;
    int start;
    string tag;
    int segments_before;
    int segments_expected;
    int left;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      fail("no +vectors folder");
      return;
    end
    fd = $fopen({vectors, "/", name}, "r");
    if (fd == 0) begin
      fail({"cannot open ", name});
      return;
    end
    void'($fscanf(fd, "%s %d %d %h %h %h %d %d %d", tag, stream, bd10, y_base, u_base, v_base, y_stride, uv_stride,
                  cols_m1));
    ctx[stream].tile_cols_m1 = 3'(cols_m1);
    for (int j = 0; j < 7; j++) begin
      void'($fscanf(fd, "%d", start));
      ctx[stream].tile_col_start[j] = 8'(start);
    end
    ctx[stream].bd10 = 1'(bd10);
    ctx[stream].y_base = y_base;
    ctx[stream].u_base = u_base;
    ctx[stream].v_base = v_base;
    ctx[stream].y_stride = 16'(y_stride);
    ctx[stream].uv_stride = 16'(uv_stride);
    written.delete();
    expected.delete();
    burst_expected.delete();
    check_bursts = 1;
    bursts_matched = 0;
    segments_before = seg_count;
    segments_expected = 0;
    // The expected bursts are read first, because the bursts of a segment
    // leave while its lines are still sent.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        $fclose(fd);
        fd = $fopen({vectors, "/", name}, "r");
        void'($fgets(tag, fd));
      end
      while (1) begin
        if ($fscanf(fd, "%s", tag) != 1) begin
          fail({"unreadable line in ", name});
          break;
        end
        if (tag == "end") break;
        if (tag == "line" && pass == 1 && paced) queue_model_line(fd);
        else if (tag == "line" && pass == 1) send_model_line(fd);
        else if (tag == "burst" && pass == 0) read_model_burst(fd);
        else void'($fgets(tag, fd));
      end
    end
    $fclose(fd);
    if (paced) send_paced();
    wait_idle();
    check_memory(name);
    left = 0;
    foreach (burst_expected[a]) left += burst_expected[a].size();
    if (left != 0) fail($sformatf("%s: %0d expected bursts never seen", name, left));
    if (seg_count - segments_before != 7) fail($sformatf("%s: %0d segments written, expected 7", name,
                                                         seg_count - segments_before));
    check_bursts = 0;
    $display("%s: %0d bursts as the model gives them, %0d u_prm writes, %0d reads, %0d waits, %0d link writes",
             name, bursts_matched, prm_writes, prm_reads, prm_waits, link_writes);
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

    // Model segments, ready and under back-pressure with slot-start reads
    aw_ready_pct = 100;
    w_ready_pct = 100;
    b_latency = 30;
    gap_pct = 0;
    steal_pct = 0;
    run_model("out_grid2x2_8.txt");

    // Six held lines keep the lanes going at the largest D they serve
    void'($value$plusargs("lane_delay=%d", lane_delay));
    paced_stall = 0;
    run_model("out_grid2x2_8.txt", 1);
    run_model("out_grid2x2_10.txt", 1);
    $display("paced lines at D = %0d: the lanes waited %0d clocks for a line", lane_delay, paced_stall);
    if (paced_stall != 0) fail($sformatf("lanes waited %0d clocks for a line at D = %0d", paced_stall, lane_delay));
    aw_ready_pct = 60;
    w_ready_pct = 60;
    gap_pct = 20;
    steal_pct = 30;
    run_model("out_grid2x2_10.txt");
    run_model("out_grid2x2_8.txt");
    steal_pct = 0;
    gap_pct = 0;
    written.delete();
    expected.delete();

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
    // Whether a burst owes beats at a given clock depends on the random W
    // ready of the runs before, so the reset waits for one that owes two.
    begin
      int n = 0;
      while ((u_axi.owed_bursts == 0 || u_axi.beat_index == u_axi.length_head) && n < 1000) begin
        @(posedge clk);
        #1;
        n++;
      end
    end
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
