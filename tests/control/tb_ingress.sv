// Testbench of link ingress, the segment memories and the scoreboard.
module tb_ingress;
  import cdlr_pkg::*;

  logic clk = 0;
  logic rst = 1;
  logic scan_en = 0;
  always #500 clk = ~clk;

  // DUT
  ctx_t [3:0] ctx;
  logic [3:0] stream_active;
  logic lnk_valid = 0;
  logic lnk_ready;
  logic [191:0] lnk_data = 0;
  logic [1:0] slot_full;
  seg_desc_t [1:0] slot_desc;
  logic older_slot;
  logic [1:0] slot_free = 0;
  logic flit_err;
  logic [MEMS-1:0] seq_rd_en = 0;
  logic [MEMS-1:0][7:0] seq_rd_addr = 0;
  logic [1:0] dir_rd_en = 0;
  logic [7:0] dir_rd_addr = 0;
  logic out_prm_req = 0;
  logic out_prm_we = 0;
  logic [7:0] out_prm_addr = 0;
  logic [63:0] out_prm_wdata = 0;
  logic out_prm_grant;
  logic out_prm_yield;
  logic [MEMS-1:0] mem_ce, mem_we;
  logic [MEMS-1:0][7:0] mem_addr;
  logic [3:0][127:0] mem_wdata_wide;
  logic [3:0][63:0] mem_wdata_narrow;
  logic [127:0] rdata [MEMS];
  logic commit_pulse = 0;
  logic [1:0] commit_stream = 0;
  logic tdn_valid = 0;
  logic tdn_ready;
  logic [7:0] tdn_data = 0;
  logic [1:0] slot_released;
  logic seg_written = 0;
  logic [1:0] seg_stream = 0;
  logic [3:0] outstanding = 0;
  logic frame_done;
  logic [1:0] frame_stream;
  logic tdn_err;

  cdlr_link_rx u_link (.*);
  cdlr_scoreboard u_score (.*);

  // MEMORIES
  for (genvar m = 0; m < 4; m++) begin : g_wide
    cdlr_sram_256x128 u_ram (.clk, .ce(mem_ce[m]), .we(mem_we[m]), .addr(mem_addr[m]),
                             .wdata(mem_wdata_wide[m]), .rdata(rdata[m]));
  end
  for (genvar m = 4; m < 7; m++) begin : g_narrow
    cdlr_sram_256x64 u_ram (.clk, .ce(mem_ce[m]), .we(mem_we[m]), .addr(mem_addr[m]),
                            .wdata(mem_wdata_narrow[m-4]), .rdata(rdata[m][63:0]));
    assign rdata[m][127:64] = '0;
  end
  cdlr_sram_128x64 u_bnd (.clk, .ce(mem_ce[7]), .we(mem_we[7]), .addr(mem_addr[7][6:0]),
                          .wdata(mem_wdata_narrow[3]), .rdata(rdata[7][63:0]));
  assign rdata[7][127:64] = '0;

  // CHECKS
  int errors = 0;
  logic rst_before = 1;
  int flit_errs = 0;
  int tdn_errs = 0;
  int frames [4];
  int read_checks = 0;
  int write_waits = 0;
  logic [127:0] model [MEMS][256];       // what the segments should leave
  logic written [MEMS][256];
  logic [127:0] pin_model [MEMS][256];   // what the memory pins wrote
  logic pin_written [MEMS][256];

  task automatic fail(input string what);
    $display("ERROR %s at %0t", what, $time);
    errors++;
  endtask

  always @(posedge clk) begin
    if (flit_err) flit_errs++;
    if (tdn_err) tdn_errs++;
    if (frame_done) frames[frame_stream]++;
    if (rst && rst_before && (lnk_ready || tdn_ready)) fail("port ready in reset");
    rst_before <= rst;
    for (int m = 0; m < MEMS; m++) begin
      if (seq_rd_en[m] && (!mem_ce[m] || mem_we[m])) fail($sformatf("read of memory %0d lost", m));
      if (u_link.write_valid && u_link.write_mem == 3'(m) && seq_rd_en[m]) write_waits++;
    end
  end

  // Random reads, checked one cycle later against the written model
  logic random_reads = 0;
  logic random_transposer = 0;
  int transposer_writes = 0;
  logic checking = 0;
  logic [MEMS-1:0] read_q = 0;
  logic [MEMS-1:0][7:0] read_addr_q;

  always @(posedge clk) begin
    for (int m = 0; m < MEMS; m++) begin
      if (read_q[m] && (pin_written[m][read_addr_q[m]] || checking)) begin
        logic [127:0] got;
        logic [127:0] want;
        got = m >= 4 ? {64'd0, rdata[m][63:0]} : rdata[m];
        want = checking ? model[m][read_addr_q[m]] : pin_model[m][read_addr_q[m]];
        read_checks++;
        if (got != want) fail($sformatf("memory %0d word %0d read %h, expected %h", m, read_addr_q[m], got, want));
      end
    end
    for (int m = 0; m < MEMS; m++) begin
      if (mem_ce[m] && mem_we[m]) begin
        pin_model[m][mem_addr[m]] = m >= 4 ? {64'd0, mem_wdata_narrow[m-4]} : mem_wdata_wide[m];
        pin_written[m][mem_addr[m]] = 1;
      end
    end
    // The transposer takes u_prm when the sequencer does not read it, and
    // its words lie outside the link's reach
    if (out_prm_req && (out_prm_grant == seq_rd_en[MEM_PRM])) fail("u_prm grant to the transposer");
    if (out_prm_grant && (!mem_ce[MEM_PRM] || mem_we[MEM_PRM] != out_prm_we || mem_addr[MEM_PRM] != out_prm_addr
                          || (out_prm_we && mem_wdata_narrow[MEM_PRM - 4] != out_prm_wdata)))
      fail("transposer access not at the u_prm pins");
    if (out_prm_grant && out_prm_we) begin
      model[MEM_PRM][out_prm_addr] = {64'd0, out_prm_wdata};
      written[MEM_PRM][out_prm_addr] = 1;
      transposer_writes++;
    end
    read_q <= seq_rd_en;
    read_addr_q <= seq_rd_addr;
    #1;
    if (random_transposer) begin
      out_prm_req = $urandom_range(99) < 30;
      out_prm_we = $urandom_range(1) == 1;
      out_prm_addr = 8'(128 * $urandom_range(1) + 16 + $urandom_range(87));
      out_prm_wdata = {$urandom, $urandom};
    end else begin
      out_prm_req = 0;
    end
    if (random_reads) begin
      for (int m = 0; m < MEMS; m++) begin
        // The chroma memories are read most of the time
        seq_rd_en[m] = $urandom_range(99) < (m == MEM_U || m == MEM_V ? 70 : 20);
        // Addresses near the words that the segments write
        case (m)
          MEM_INTR0, MEM_INTR1: seq_rd_addr[m] = 8'(248 + $urandom_range(7));
          MEM_BND: seq_rd_addr[m] = 8'(60 + 64 * $urandom_range(1) + $urandom_range(3));
          default: seq_rd_addr[m] = 8'(128 * $urandom_range(1) + $urandom_range(7));
        endcase
      end
    end
  end

  // FLIT DRIVER
  function automatic logic [191:0] flit(input int kind, input int stream, input int orient, input int edge_index,
                                        input int stripe, input int last, input int addr, input logic [159:0] payload);
    return {3'(kind), 2'(stream), 1'(orient), 3'(edge_index), 7'(stripe), 1'(last), 7'd0, 8'(addr), payload};
  endfunction

  task automatic send(input logic [191:0] data);
    // Ready is sampled at the falling edge, where it is stable for the next
    // rising edge.
    #1;
    lnk_valid = 1;
    lnk_data = data;
    @(negedge clk);
    while (!lnk_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    lnk_valid = 0;
  endtask

  // One segment of a few words of every kind; the model follows the slot the
  // segment will take.
  task automatic send_segment(input int stream, input int edge_index, input int stripe, input int slot,
                              input int intrude_at = -1);
    int kinds [6] = '{0, 1, 2, 3, 4, 5};
    for (int k = 0; k < 6; k++) begin
      for (int w = 0; w < 3; w++) begin
        int addr;
        int mem;
        int maddr;
        logic [159:0] payload;
        logic [127:0] stored;
        addr = kinds[k] == KIND_INTR ? 250 + w : kinds[k] == KIND_BND ? 60 + w : 2 * w + 1;
        payload = {$urandom, $urandom, $urandom, $urandom, $urandom};
        case (kinds[k])
          0: begin mem = slot ? MEM_Y1 : MEM_Y0; maddr = addr; stored = {8'd0, payload[119:0]}; end
          1: begin mem = MEM_U; maddr = 128 * slot + addr; stored = {8'd0, payload[119:0]}; end
          2: begin mem = MEM_V; maddr = 128 * slot + addr; stored = {8'd0, payload[119:0]}; end
          3: begin mem = slot ? MEM_INTR1 : MEM_INTR0; maddr = addr; stored = {68'd0, payload[59:0]}; end
          4: begin mem = MEM_BND; maddr = 64 * slot + addr; stored = {68'd0, payload[59:0]}; end
          default: begin mem = MEM_PRM; maddr = 128 * slot + addr; stored = {64'd0, payload[63:0]}; end
        endcase
        model[mem][maddr] = stored;
        written[mem][maddr] = 1;
        send(flit(kinds[k], stream, 0, edge_index, stripe, k == 5 && w == 2, addr, payload));
        if (3 * k + w == intrude_at) begin
          send(flit(kinds[k], stream, 0, edge_index, stripe + 1, 0, addr, ~payload));
        end
      end
    end
  endtask

  task automatic tile_done(input int stream, input int row, input int col);
    #1;
    tdn_valid = 1;
    tdn_data = {2'(stream), 3'(row), 3'(col)};
    @(negedge clk);
    while (!tdn_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    tdn_valid = 0;
  endtask

  task automatic pulse_segment(input int stream);
    seg_written = 1;
    seg_stream = 2'(stream);
    @(posedge clk);
    #1;
    seg_written = 0;
  endtask

  task automatic free_slot(input int slot);
    slot_free[slot] = 1;
    @(posedge clk);
    #1;
    slot_free = 0;
  endtask

  task automatic commit(input int stream);
    commit_pulse = 1;
    commit_stream = 2'(stream);
    @(posedge clk);
    #1;
    commit_pulse = 0;
    repeat (2) @(posedge clk);
    #1;
  endtask

  task automatic check_memories();
    random_reads = 0;
    @(posedge clk);
    #1;
    seq_rd_en = 0;
    checking = 1;
    for (int m = 0; m < MEMS; m++) begin
      for (int a = 0; a < 256; a++) begin
        if (written[m][a]) begin
          seq_rd_en = 0;
          seq_rd_en[m] = 1;
          seq_rd_addr[m] = 8'(a);
          @(posedge clk);
          #1;
          seq_rd_en = 0;
          @(posedge clk);
          #1;
        end
      end
    end
    checking = 0;
  endtask

  task automatic expect_count(input int got, input int want, input string what);
    if (got != want) fail($sformatf("%s: %0d, expected %0d", what, got, want));
  endtask

  // MODEL SEGMENTS
  // The flits of every segment of a 2x2 frame (256x128), from the reference
  // model, with the memory and word that each must reach. Every link write
  // is held to the address range of its segment kind in the interface.
  string vectors;
  int segment_kind = -1;
  int segment_slot = 0;
  int range_checks = 0;

  function automatic int range_end(input int kind, input int m);
    case (m)
      MEM_Y0, MEM_Y1: return kind == 0 ? 135 : kind == 1 ? 187 : 167;
      MEM_U, MEM_V: return kind == 0 ? 35 : kind == 1 ? 47 : 43;
      MEM_PRM: return kind == 0 ? 6 : 7;
      MEM_BND: return kind == 2 ? 35 : 51;
      default: return 255;
    endcase
  endfunction

  always @(posedge clk) begin
    if (segment_kind >= 0) begin
      for (int m = 0; m < MEMS; m++) begin
        if (mem_ce[m] && mem_we[m] && !(m == MEM_PRM && out_prm_grant)) begin
          int base;
          base = m == MEM_U || m == MEM_V || m == MEM_PRM ? 128 * segment_slot : m == MEM_BND ? 64 * segment_slot : 0;
          range_checks++;
          if (int'(mem_addr[m]) < base || int'(mem_addr[m]) > base + range_end(segment_kind, m)
              || (m == MEM_Y0 + 1 - segment_slot) || (m == MEM_INTR0 + 1 - segment_slot))
            fail($sformatf("write of memory %0d at %0d outside the range of a kind %0d segment in slot %0d", m,
                           mem_addr[m], segment_kind, segment_slot));
        end
      end
    end
  end

  task automatic model_segments();
    int fd;
    int count;
    int stream;
    int width;
    int height;
    int cols_m1;
    int rows_m1;
    int starts [14];
    int tile_events [4][2] = '{'{0, 0}, '{0, 1}, '{1, 0}, '{1, 1}};
    int events_sent = 0;
    int errs_before;
    string tag;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      fail("no +vectors folder");
      return;
    end
    fd = $fopen({vectors, "/ingress.txt"}, "r");
    if (fd == 0) begin
      fail("cannot open ingress.txt");
      return;
    end
    count = $fscanf(fd, "%s %d %d %d %d %d", tag, stream, width, height, cols_m1, rows_m1);
    for (int j = 0; j < 14; j++) count = $fscanf(fd, "%d", starts[j]);
    ctx[stream] = '0;
    ctx[stream].width = 16'(width);
    ctx[stream].height = 16'(height);
    ctx[stream].tile_cols_m1 = 3'(cols_m1);
    ctx[stream].tile_rows_m1 = 3'(rows_m1);
    for (int j = 0; j < 7; j++) begin
      ctx[stream].tile_col_start[j] = 8'(starts[j]);
      ctx[stream].tile_row_start[j] = 8'(starts[7 + j]);
    end
    commit(stream);

    // Openings outside the segment table of a 2x2 grid: horizontal edge 1,
    // piece 4, vertical edge 1 and stripe 3
    errs_before = flit_errs;
    send(flit(0, stream, 1, 1, 0, 0, 0, 0));
    send(flit(0, stream, 1, 0, 4, 0, 0, 0));
    send(flit(0, stream, 0, 1, 0, 0, 0, 0));
    send(flit(0, stream, 0, 0, 3, 0, 0, 0));
    repeat (5) @(posedge clk);
    #1;
    expect_count(flit_errs - errs_before, 4, "flit errors of openings outside the 2x2 grid");

    random_reads = 1;
    random_transposer = 1;
    for (int n = 0; n < 7; n++) begin
      int orient;
      int edge_index;
      int field;
      int kind;
      int flits;
      count = $fscanf(fd, "%s %d %d %d %d %d", tag, orient, edge_index, field, kind, flits);
      if (count != 6 || tag != "seg") begin
        fail("unreadable segment line in ingress.txt");
        break;
      end
      if (n >= 2) free_slot(n % 2);
      segment_slot = n % 2;
      segment_kind = kind;
      for (int f = 0; f < flits; f++) begin
        logic [191:0] data;
        int flit_kind;
        int addr;
        int mem;
        int maddr;
        count = $fscanf(fd, "%h %d %d", data, flit_kind, addr);
        case (flit_kind)
          0: begin mem = segment_slot ? MEM_Y1 : MEM_Y0; maddr = addr; end
          1: begin mem = MEM_U; maddr = 128 * segment_slot + addr; end
          2: begin mem = MEM_V; maddr = 128 * segment_slot + addr; end
          3: begin mem = segment_slot ? MEM_INTR1 : MEM_INTR0; maddr = addr; end
          4: begin mem = MEM_BND; maddr = 64 * segment_slot + addr; end
          default: begin mem = MEM_PRM; maddr = 128 * segment_slot + addr; end
        endcase
        model[mem][maddr] = flit_kind <= 2 ? {8'd0, data[119:0]} : flit_kind <= 4 ? {68'd0, data[59:0]}
                                                                                  : {64'd0, data[63:0]};
        written[mem][maddr] = 1;
        send(data);
      end
      repeat (10) @(posedge clk);
      #1;
      if (!slot_full[segment_slot] || slot_desc[segment_slot].orient != 1'(orient)
          || slot_desc[segment_slot].edge_index != 3'(edge_index) || slot_desc[segment_slot].stripe != 7'(field))
        fail($sformatf("segment %0d not full in slot %0d with its identity", n, segment_slot));

      // The first segment takes tiles (0,0) and (0,1), the crossing after it
      // all four; later ones find their tiles done.
      if (n < 2) begin
        if (slot_released[segment_slot]) fail($sformatf("segment %0d released before its tiles", n));
        while (events_sent < 2 * (n + 1)) begin
          if (events_sent == 2 * n + 1) begin
            repeat (6) @(posedge clk);
            #1;
            if (slot_released[segment_slot]) fail($sformatf("segment %0d released after one of its events", n));
          end
          tile_done(stream, tile_events[events_sent][0], tile_events[events_sent][1]);
          events_sent++;
        end
      end
      repeat (6) @(posedge clk);
      #1;
      if (!slot_released[segment_slot]) fail($sformatf("segment %0d of kind %0d not released", n, kind));
      check_memories();
      random_reads = 1;
    end
    segment_kind = -1;
    random_transposer = 0;
    check_memories();

    // A parameter word beyond address 15 stays in words 0 to 15 of its half
    free_slot(0);
    model[MEM_PRM][7] = {64'd0, 64'h1234_5678_9ABC_DEF0};
    written[MEM_PRM][7] = 1;
    send(flit(5, stream, 1, 0, 1, 1, 8'h17, 160'h1234_5678_9ABC_DEF0));
    repeat (10) @(posedge clk);
    #1;
    check_memories();
    if (transposer_writes < 100) fail($sformatf("only %0d transposer writes", transposer_writes));

    // The frame completes with its seven segments written
    free_slot(0);
    free_slot(1);
    for (int n = 0; n < 7; n++) pulse_segment(stream);
    repeat (5) @(posedge clk);
    #1;
    if (stream_active[stream]) fail("2x2 frame not complete after its seven segments");
    $fclose(fd);
  endtask

  int accepted;

  initial begin
    for (int s = 0; s < 4; s++) begin
      ctx[s] = '0;
    end
    ctx[0].height = 16'd128;          // three stripes
    ctx[0].tile_cols_m1 = 3'd2;       // edges 0 and 1
    ctx[1].height = 16'd64;           // 1x1 grid
    for (int m = 0; m < MEMS; m++) begin
      for (int a = 0; a < 256; a++) begin
        written[m][a] = 0;
        pin_written[m][a] = 0;
      end
    end
    repeat (5) @(posedge clk);
    #1;
    rst = 0;
    repeat (3) @(posedge clk);
    #1;
    commit(0);
    commit(1);

    // Without readers the link takes a flit in every cycle
    begin
      longint start;
      start = $time;
      send_segment(0, 0, 0, 0);
      if (($time - start) / 1000 > 18 + 3) fail($sformatf("segment of 18 flits took %0d cycles", ($time - start) / 1000));
    end

    // A second segment fills the other slot under heavy reads
    random_reads = 1;

    // Error flits: none of them writes or opens a segment. They are sent
    // while a slot is free, because the link stops when both are taken.
    send(flit(6, 0, 0, 0, 1, 0, 1, 0));
    send(flit(0, 2, 0, 0, 1, 0, 1, 0));
    send(flit(0, 0, 1, 0, 1, 0, 1, 0));
    send(flit(0, 0, 0, 2, 1, 0, 1, 0));
    send(flit(0, 0, 0, 0, 3, 1, 1, 0));
    repeat (5) @(posedge clk);
    #1;
    expect_count(flit_errs, 5, "flit errors on open");

    send_segment(0, 1, 0, 1);
    repeat (10) @(posedge clk);
    #1;
    if (slot_full != 2'b11) fail("both slots full");
    if (older_slot != 0) fail("slot 0 is the older one");
    if (slot_desc[1].edge_index != 1) fail("slot 1 descriptor");
    if (write_waits == 0) fail("no write waited for a reader");

    // A third segment waits for a slot with the link stopped
    fork
      send_segment(0, 0, 1, 0);
    join_none
    repeat (30) @(posedge clk);
    #1;
    if (lnk_ready) fail("link ready with both slots taken and no segment open");
    accepted = u_link.fifo_count;
    if (accepted != 0) fail($sformatf("%0d flits wait in the FIFO", accepted));

    // Release needs both tiles beside the edge
    tile_done(0, 0, 0);
    repeat (5) @(posedge clk);
    if (slot_released != 2'b00) fail("released before both tiles are done");
    tile_done(0, 0, 1);
    repeat (5) @(posedge clk);
    if (slot_released != 2'b01) fail("slot 0 released after tiles 0 and 1");
    tile_done(0, 0, 1);
    tile_done(0, 0, 3);
    tile_done(0, 1, 0);
    tile_done(2, 0, 0);
    repeat (5) @(posedge clk);
    #1;
    expect_count(tdn_errs, 4, "tile-done errors");

    // Free slot 0, the waiting segment opens there; an intruder is dropped
    free_slot(0);
    wait fork;
    repeat (10) @(posedge clk);
    #1;
    if (older_slot != 1) fail("slot 1 is the older one after slot 0 refilled");
    free_slot(1);
    send_segment(0, 1, 1, 1, 4);
    repeat (5) @(posedge clk);
    #1;
    expect_count(flit_errs, 6, "flit errors with an intruder");
    check_memories();
    if (read_checks < 100) fail($sformatf("only %0d reads checked", read_checks));

    // Frame completion: all tiles, all six segments, no outstanding burst
    // The last tile arrives twice back to back; the second is a duplicate
    #1;
    tdn_valid = 1;
    tdn_data = {2'd0, 3'd0, 3'd2};
    @(negedge clk);
    while (!tdn_ready) begin
      @(negedge clk);
    end
    repeat (2) @(posedge clk);
    #1;
    tdn_valid = 0;
    repeat (5) @(posedge clk);
    #1;
    expect_count(tdn_errs, 5, "tile-done errors after a back-to-back duplicate");
    for (int n = 0; n < 5; n++) begin
      pulse_segment(0);
    end
    repeat (5) @(posedge clk);
    #1;
    expect_count(frames[0], 0, "frame done after five segments");
    outstanding[0] = 1;
    pulse_segment(0);
    repeat (5) @(posedge clk);
    #1;
    expect_count(frames[0], 0, "frame done with a burst outstanding");
    outstanding[0] = 0;
    repeat (5) @(posedge clk);
    #1;
    expect_count(frames[0], 1, "frames of stream 0");
    if (stream_active[0]) fail("stream 0 inactive after completion");

    // A 1x1 grid completes on its tile-done event
    tile_done(1, 0, 0);
    repeat (5) @(posedge clk);
    #1;
    expect_count(frames[1], 1, "frames of stream 1");

    // With no stream active the gated clock stops behind a bad event, which
    // must still give exactly one error pulse
    tile_done(3, 0, 0);
    repeat (30) @(posedge clk);
    #1;
    expect_count(tdn_errs, 6, "tile-done errors with every stream inactive");

    // Reset in mid-segment, then a flit in the first cycles after it
    free_slot(0);
    free_slot(1);
    commit(0);
    fork
      send_segment(0, 0, 2, 0);
    join_none
    repeat (6) @(posedge clk);
    #1;
    disable fork;
    lnk_valid = 0;
    rst = 1;
    repeat (4) @(posedge clk);
    #1;
    if (slot_full != 0 || stream_active != 0) fail("reset frees slots and streams");
    rst = 0;
    commit(0);
    for (int m = 0; m < MEMS; m++) begin
      for (int a = 0; a < 256; a++) begin
        written[m][a] = 0;
      end
    end
    random_reads = 1;
    send_segment(0, 1, 2, 0);
    repeat (10) @(posedge clk);
    #1;
    if (slot_full != 2'b01) fail("segment after reset lands in slot 0");
    check_memories();

    // Horizontal and crossing segments on a fresh core
    rst = 1;
    repeat (4) @(posedge clk);
    #1;
    rst = 0;
    for (int m = 0; m < MEMS; m++) begin
      for (int a = 0; a < 256; a++) begin
        written[m][a] = 0;
      end
    end
    repeat (3) @(posedge clk);
    #1;
    model_segments();

    if (errors == 0) begin
      $display("PASS tb_ingress reads=%0d write_waits=%0d flit_errs=%0d tdn_errs=%0d range_checks=%0d transposer_writes=%0d",
               read_checks, write_waits, flit_errs, tdn_errs, range_checks, transposer_writes);
    end else begin
      $display("FAIL tb_ingress errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_ingress time-out");
    $finish;
  end

endmodule
