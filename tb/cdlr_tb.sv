// Self-checking top-level testbench of cdlr, driven from the reference model's vectors.
`timescale 1ns/1ps

module cdlr_tb;

  // SIZES
  localparam int MAX_FRAMES = 64;
  localparam int MAX_META = 2 + 5 * MAX_FRAMES;
  localparam int MAX_APB = 4096;
  localparam int MAX_FLITS = 262144;
  localparam int MAX_TDN = 4096;
  localparam int MAX_LINES = 131072;
  localparam int MAX_KEYS = 2048 * MAX_FRAMES;   // segment keys of every frame
  localparam int IDLE_LIMIT = 20000;          // clk cycles without a transfer on any port
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int STALL_CYCLES = 200;
  localparam int RELEASE_WAIT = 1500;
  localparam int FREE_SLOT_STALL = 64;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h014;
  localparam logic [11:0] REG_LATENCY = 12'h018;
  localparam logic [11:0] REG_LATENCY_ARM = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h43444C52;
  localparam logic [31:0] IRQ_ALL = 32'h0000070F;
  localparam int BIT_FLIT_ERR = 8;
  localparam int BIT_TDN_ERR = 9;
  localparam int BIT_AXI_ERR = 10;
  localparam int CONTEXT_WORDS = 17;
  localparam int LATENCY_D = 16;             // D of every unit type, in clk cycles
  localparam int LATENCY_MAX = 28;
  localparam real EFFICIENCY_MIN = 0.95;     // output samples a lane and a clock in the sustained workload
  localparam int EXCESS_CROSSING = 244;      // stall bound of each segment kind, clocks over its samples
  localparam int EXCESS_HORIZONTAL = 192;

  // Stated for every vertical segment, although the throughput notes let a
  // segment of an 8-row last stripe lose 36 clocks more (open question)
  localparam int EXCESS_VERTICAL = 64;

  // TILE-DONE POLICIES
  localparam int TDN_START = 0;               // every event as soon as the frame is committed
  localparam int TDN_RANDOM = 1;              // random gaps, independent of the link
  localparam int TDN_HELD = 2;                // after the link has stalled with both slots full
  localparam int TDN_AFTER = 3;               // after every flit of the frame, then a fixed wait

  // TILE-DONE ORDER OF A FRAME
  localparam int TDN_AS_SENT = 0;             // as tdn.hex lists them
  localparam int TDN_REVERSED = 1;
  localparam int TDN_SHUFFLED = 2;

  // CLOCKS AND RESETS
  real  period_ns = 1.0;
  real  drive_delay = 0.25;               // inputs change this long after the clk edge
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // DUT PORTS
  logic         lnk_valid;
  logic         lnk_ready;
  logic [191:0] lnk_data;
  logic         tdn_valid;
  logic         tdn_ready;
  logic [7:0]   tdn_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;

  // RUN SETTINGS
  string test_name = "";
  string case_name = "";
  logic  xcheck = 1'b0;
  int    link_gap_pct = 0;
  int    link_gap_max = 1;
  int    tdn_mode = TDN_START;
  int    tdn_gap_max = 0;
  logic  axi_err_expected = 1'b0;
  int unsigned random_state = 32'h1F2E3D4C;

  // BENCH STATE
  int     errors = 0;
  longint cycle = 0;
  longint last_progress = 0;
  logic   checks_on = 1'b0;
  logic   xcheck_on = 1'b0;
  logic   watchdog_on = 1'b0;
  logic   drain = 1'b0;
  logic   core_reset_check = 1'b0;
  logic   link_manual = 1'b0;
  logic   tdn_manual = 1'b0;
  logic   axi_err_seen = 1'b0;
  int     stall_run = 0;
  int     stalls_seen = 0;
  int     link_turn = 0;
  int     go_serial = 0;
  int     w_watch_frame = -1;
  logic   irq_before = 1'b0;
  longint pclk_edge_cycle = 0;
  longint irq_rise_cycle = -1;
  longint irq_clear_cycle = -1;
  int     done_timed = 0;
  logic   link_first = 1'b0;
  logic   free_slot_check = 1'b1;
  int     segments_opened = 0;
  int     free_slot_stall = 0;
  int     free_slot_stall_max = 0;
  longint arm_at_beats = -1;                 // LATENCY_ARM in mid-traffic after this many W beats
  logic   armed_in_traffic = 1'b0;
  int     tdn_order = TDN_AS_SENT;
  logic   show_releases = 1'b0;
  bit     segment_full [0:MAX_KEYS-1];      // last flit of the segment taken
  longint segment_full_cycle [0:MAX_KEYS-1];
  int     segments_waiting = 0;             // full and searched before the last of their tiles' events
  int     crossings_waiting = 0;

  // VECTORS
  logic [31:0]  meta_mem [0:MAX_META-1];
  logic [43:0]  apb_mem [0:MAX_APB-1];
  logic [191:0] flit_mem [0:MAX_FLITS-1];
  logic [7:0]   tdn_mem [0:MAX_TDN-1];
  int           frame_total = 0;
  int           line_total = 0;

  // FRAMES
  int     fr_stream [0:MAX_FRAMES-1];
  int     fr_apb_base [0:MAX_FRAMES-1];
  int     fr_apb_count [0:MAX_FRAMES-1];
  int     fr_flit_base [0:MAX_FRAMES-1];
  int     fr_flit_count [0:MAX_FRAMES-1];
  int     fr_tdn_base [0:MAX_FRAMES-1];
  int     fr_tdn_count [0:MAX_FRAMES-1];
  int     fr_line_base [0:MAX_FRAMES-1];
  int     fr_line_count [0:MAX_FRAMES-1];
  logic   fr_bd10 [0:MAX_FRAMES-1];
  int     fr_tile_cols [0:MAX_FRAMES-1];
  int     fr_tile_rows [0:MAX_FRAMES-1];
  int     fr_height [0:MAX_FRAMES-1];
  int     fr_width [0:MAX_FRAMES-1];
  int     fr_column_start [0:MAX_FRAMES-1][0:7];
  int     fr_row_start [0:MAX_FRAMES-1][0:7];
  longint fr_tile_cycle [0:MAX_FRAMES-1][0:63];   // acceptance of each tile's done event
  longint fr_base [0:MAX_FRAMES-1][0:2];
  longint fr_stride [0:MAX_FRAMES-1][0:1];
  int     fr_state [0:MAX_FRAMES-1];         // 0 waiting, 1 running, 2 done
  logic   fr_context_written [0:MAX_FRAMES-1];
  logic   fr_go [0:MAX_FRAMES-1];
  logic   fr_abort [0:MAX_FRAMES-1];
  int     fr_go_order [0:MAX_FRAMES-1];
  int     fr_flit_pos [0:MAX_FRAMES-1];
  logic   fr_tdn_started [0:MAX_FRAMES-1];
  int     fr_tdn_sent [0:MAX_FRAMES-1];
  logic   fr_held_by_stall [0:MAX_FRAMES-1];
  longint fr_last_flit_cycle [0:MAX_FRAMES-1];
  longint fr_last_tdn_cycle [0:MAX_FRAMES-1];
  longint fr_first_w_cycle [0:MAX_FRAMES-1];
  logic [7:0] fr_count_before [0:MAX_FRAMES-1];
  int     stream_frame [0:3];
  longint out_bytes_8 = 0;
  longint out_bytes_10 = 0;

  // CLOCK GENERATION
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    drive_delay = period_ns / 4.0;
    u_memory.drive_delay = drive_delay;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // pclk is offset so that its edges never meet those of clk
  initial begin
    #3.37;
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  // DESIGN UNDER TEST
  cdlr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .lnk_valid   (lnk_valid),
    .lnk_ready   (lnk_ready),
    .lnk_data    (lnk_data),
    .tdn_valid   (tdn_valid),
    .tdn_ready   (tdn_ready),
    .tdn_data    (tdn_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH COMPONENTS
  tb_apb_master u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  tb_axi_slave #(.LINES(MAX_LINES)) u_memory (
    .clk     (clk),
    .enable  (checks_on),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp)
  );

  tb_axi_monitor u_monitor (
    .clk     (clk),
    .enable  (checks_on),
    .drain   (drain),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  // COMMON TASKS
  task automatic fail(input string message);
    errors = errors + 1;
    $error("%s", message);
  endtask

  function automatic int unsigned random_below(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (range == 0) ? 0 : random_state % range;
  endfunction

  function automatic int total_errors();
    return errors + u_apb.errors + u_memory.errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    int problems;
    repeat (50) @(posedge clk);
    u_monitor.check_idle(problems);
    if (!xcheck)
      $display("completions dated by irq: %0d", done_timed);
    if (free_slot_check && !xcheck)
      $display("segments opened %0d, written out %0d, longest link stall with a slot free %0d cycles",
               segments_opened, u_memory.segments_landed, free_slot_stall_max);
    if (!xcheck)
      $display("bursts checked against their line or tile row: %0d; segments full %0d cycles before their last tile-done event: %0d (%0d crossings)",
               u_monitor.shapes_checked, RELEASE_WAIT, segments_waiting, crossings_waiting);
    for (int f = 0; f < frame_total; f++)
      if (fr_state[f] == 1)
        fail($sformatf("frame %0d still running at the end", f));
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  // APB ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    u_apb.write(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("PSLVERR on the write of %h to %h", data, address));
  endtask

  task automatic reg_write_refused(input logic [11:0] address, input logic [31:0] data);
    logic error;
    u_apb.write(address, data, error);
    if (error !== 1'b1)
      fail($sformatf("no PSLVERR on the write of %h to %h", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    u_apb.read(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("PSLVERR on the read of %h", address));
  endtask

  function automatic logic [11:0] context_address(input int stream, input int offset);
    return 12'(32'h100 + 32'h80 * stream + offset);
  endfunction

  // VECTOR LOADING
  task automatic load_case();
    string folder;
    int apb_total;
    int flit_total;
    int tdn_total;
    int offset;
    logic [31:0] data;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < MAX_META; i++)
      meta_mem[i] = 32'hFFFFFFFF;
    $readmemh({folder, "meta.hex"}, meta_mem);
    if (meta_mem[0] === 32'hFFFFFFFF || meta_mem[0] > MAX_FRAMES) begin
      fail($sformatf("cannot read a frame count from %smeta.hex", folder));
      finish_run();
    end
    frame_total = meta_mem[0];
    apb_total = 0;
    flit_total = 0;
    tdn_total = 0;
    line_total = 0;
    for (int f = 0; f < frame_total; f++) begin
      for (int k = 1; k <= 5; k++)
        if (meta_mem[1 + 5 * f + k - 1] === 32'hFFFFFFFF) begin
          fail($sformatf("%smeta.hex is short at frame %0d", folder, f));
          finish_run();
        end
      fr_apb_base[f] = apb_total;
      fr_apb_count[f] = meta_mem[1 + 5 * f];
      fr_flit_base[f] = flit_total;
      fr_flit_count[f] = meta_mem[2 + 5 * f];
      fr_tdn_base[f] = tdn_total;
      fr_tdn_count[f] = meta_mem[3 + 5 * f];
      fr_line_base[f] = line_total;
      fr_line_count[f] = meta_mem[4 + 5 * f];
      fr_stream[f] = meta_mem[5 + 5 * f];
      apb_total = apb_total + fr_apb_count[f];
      flit_total = flit_total + fr_flit_count[f];
      tdn_total = tdn_total + fr_tdn_count[f];
      line_total = line_total + fr_line_count[f];
      if (fr_stream[f] > 3)
        fail($sformatf("frame %0d names stream %0d", f, fr_stream[f]));
    end
    if (meta_mem[1 + 5 * frame_total] !== 32'hFFFFFFFF)
      fail($sformatf("%smeta.hex holds more than %0d frames", folder, frame_total));
    if (apb_total >= MAX_APB || flit_total >= MAX_FLITS || tdn_total >= MAX_TDN || line_total >= MAX_LINES) begin
      fail($sformatf("case %s exceeds the bench's vector memories", case_name));
      finish_run();
    end

    // Every file must end exactly where meta.hex says
    for (int i = 0; i < MAX_APB; i++)
      apb_mem[i] = {44{1'b1}};
    for (int i = 0; i < MAX_FLITS; i++)
      flit_mem[i] = {192{1'b1}};
    for (int i = 0; i < MAX_TDN; i++)
      tdn_mem[i] = 8'hFF;
    if (apb_total > 0)
      $readmemh({folder, "apb.hex"}, apb_mem);
    if (flit_total > 0)
      $readmemh({folder, "flit.hex"}, flit_mem);
    if (tdn_total > 0)
      $readmemh({folder, "tdn.hex"}, tdn_mem);
    if ((apb_total > 0 && apb_mem[apb_total - 1] === {44{1'b1}}) || apb_mem[apb_total] !== {44{1'b1}})
      fail($sformatf("%sapb.hex does not hold %0d writes", folder, apb_total));
    if ((flit_total > 0 && flit_mem[flit_total - 1] === {192{1'b1}}) || flit_mem[flit_total] !== {192{1'b1}})
      fail($sformatf("%sflit.hex does not hold %0d flits", folder, flit_total));
    if ((tdn_total > 0 && tdn_mem[tdn_total - 1] === 8'hFF) || tdn_mem[tdn_total] !== 8'hFF)
      fail($sformatf("%stdn.hex does not hold %0d events", folder, tdn_total));
    u_memory.load({folder, "exp.hex"}, line_total, offset);
    if (offset == 0)
      finish_run();

    // Frame facts the bench needs from the context writes
    for (int f = 0; f < frame_total; f++) begin
      fr_bd10[f] = 1'b0;
      fr_tile_cols[f] = 1;
      fr_tile_rows[f] = 1;
      fr_height[f] = 0;
      fr_width[f] = 0;
      for (int c = 0; c < 8; c++) begin
        fr_column_start[f][c] = 0;
        fr_row_start[f][c] = 0;
      end
      for (int p = 0; p < 3; p++)
        fr_base[f][p] = 0;
      fr_stride[f][0] = 0;
      fr_stride[f][1] = 0;
      for (int i = fr_apb_base[f]; i < fr_apb_base[f] + fr_apb_count[f]; i++) begin
        offset = int'(apb_mem[i][43:32]) - int'(context_address(fr_stream[f], 0));
        data = apb_mem[i][31:0];
        if (offset == 'h00) begin
          fr_height[f] = data[31:16];
          fr_width[f] = data[15:0];
        end
        if (offset == 'h08)
          for (int c = 0; c < 4; c++)
            fr_column_start[f][c + 1] = 64 * data[8 * c +: 8];
        if (offset == 'h0C)
          for (int c = 0; c < 3; c++)
            fr_column_start[f][c + 5] = 64 * data[8 * c +: 8];
        if (offset == 'h10)
          for (int r = 0; r < 4; r++)
            fr_row_start[f][r + 1] = 64 * data[8 * r +: 8];
        if (offset == 'h14)
          for (int r = 0; r < 3; r++)
            fr_row_start[f][r + 5] = 64 * data[8 * r +: 8];
        for (int p = 0; p < 3; p++) begin
          if (offset == 'h28 + 8 * p)
            fr_base[f][p][31:0] = data;
          if (offset == 'h2C + 8 * p)
            fr_base[f][p][39:32] = data[7:0];
        end
        if (offset == 'h40) begin
          fr_stride[f][0] = data[15:0];
          fr_stride[f][1] = data[31:16];
        end
        if (offset == 'h04) begin
          fr_bd10[f] = data[0];
          fr_tile_cols[f] = data[6:4] + 1;
          fr_tile_rows[f] = data[10:8] + 1;
        end
        if (offset < 0 || offset > 'h40)
          fail($sformatf("frame %0d writes %h outside its stream's context", f, apb_mem[i][43:32]));
      end
      if (fr_flit_count[f] > 0 && flit_mem[fr_flit_base[f] + fr_flit_count[f] - 1][175] !== 1'b1)
        fail($sformatf("the last flit of frame %0d does not close its segment", f));
    end
    if (total_errors() != 0)
      finish_run();
    assign_segment_keys();
    if (total_errors() != 0)
      finish_run();
    for (int f = 0; f < frame_total; f++)
      reset_frame_progress(f);
    $display("case %s: %0d frames, %0d flits, %0d tile-done events, %0d expected lines",
             case_name, frame_total, flit_total, tdn_total, line_total);
  endtask

  // SEGMENT OF EACH EXPECTED LINE
  // Every masked byte is given the segment that owns it, by the frame's
  // context registers and the monitor's band rules. A line can hold the end
  // of a vertical band and the start of the horizontal piece beside it.
  function automatic int segment_key(input int f, input int orient, input int edge_index, input int field);
    return 2048 * f + 1024 * orient + 128 * edge_index + field;
  endfunction

  task automatic set_geometry(input int f);
    u_monitor.geo_bd10[f] = fr_bd10[f];
    u_monitor.geo_width[f] = fr_width[f];
    u_monitor.geo_height[f] = fr_height[f];
    u_monitor.geo_cols[f] = fr_tile_cols[f];
    u_monitor.geo_rows[f] = fr_tile_rows[f];
    for (int p = 0; p < 3; p++)
      u_monitor.geo_base[f][p] = fr_base[f][p];
    for (int k = 0; k < 2; k++)
      u_monitor.geo_stride[f][k] = fr_stride[f][k];
    for (int c = 0; c < 8; c++) begin
      u_monitor.geo_col_start[f][c] = fr_column_start[f][c];
      u_monitor.geo_row_start[f][c] = fr_row_start[f][c];
    end
  endtask

  task automatic segment_of_byte(input int f, input longint address, output int key);
    int plane;
    int row;
    int column;
    int kind;
    int edge_index;
    int field;
    int span_first;
    int span_end;
    int tile_start;
    logic found;
    u_monitor.locate(f, address, 1'b0, found, plane, row, column, kind, edge_index, field, span_first, span_end, tile_start);
    key = found ? segment_key(f, kind == u_monitor.KIND_HORIZONTAL ? 1 : 0, edge_index, field) : -1;
  endtask

  task automatic assign_segment_keys();
    logic [183:0] line;
    int key;
    for (int f = 0; f < frame_total; f++) begin
      set_geometry(f);
      for (int i = fr_line_base[f]; i < fr_line_base[f] + fr_line_count[f]; i++) begin
        line = u_memory.line_mem[i];
        for (int b = 0; b < 16; b++)
          if (line[b]) begin
            segment_of_byte(f, longint'(line[183:144]) + b, key);
            if (key < 0)
              fail($sformatf("expected byte %h of frame %0d lies in no segment's output band", longint'(line[183:144]) + b, f));
            else if (u_memory.line_key[i] < 0 || u_memory.line_key[i] == key)
              u_memory.line_key[i] = key;
            else if (u_memory.line_key_b[i] < 0 || u_memory.line_key_b[i] == key) begin
              u_memory.line_key_b[i] = key;
              u_memory.line_mask_b[i][b] = 1'b1;
            end else
              fail($sformatf("expected line %h of frame %0d holds bytes of three segments", line[183:144], f));
          end
      end
    end
  endtask

  // Tiles of a segment as row * 8 + column
  function automatic int tile_row_of(input int f, input int y);
    int r;
    r = 0;
    for (int k = 1; k < fr_tile_rows[f]; k++)
      if (fr_row_start[f][k] <= y)
        r = k;
    return r;
  endfunction

  function automatic int tile_column_of(input int f, input int x);
    int c;
    c = 0;
    for (int k = 1; k < fr_tile_cols[f]; k++)
      if (fr_column_start[f][k] <= x)
        c = k;
    return c;
  endfunction

  // The tiles are a packed array because Icarus takes no unpacked subroutine port.
  task automatic segment_tiles(input int key, output logic [3:0][31:0] tiles);
    int f;
    int edge_index;
    int field;
    int first_row;
    int end_row;
    f = key / 2048;
    edge_index = (key / 128) % 8;
    field = key % 128;
    if ((key / 1024) % 2 == 1) begin
      tiles[0] = 8 * edge_index + tile_column_of(f, 64 * field);
      tiles[1] = tiles[0] + 8;
      tiles[2] = tiles[0];
      tiles[3] = tiles[1];
    end else begin
      first_row = 64 * field - 8 - 2;
      end_row = 64 * field + 56 + 1;
      if (first_row < 0)
        first_row = 0;
      if (end_row > fr_height[f] - 1)
        end_row = fr_height[f] - 1;
      tiles[0] = 8 * tile_row_of(f, first_row) + edge_index;
      tiles[1] = tiles[0] + 1;
      tiles[2] = 8 * tile_row_of(f, end_row) + edge_index;
      tiles[3] = tiles[2] + 1;
    end
  endtask

  function automatic logic is_crossing(input int key);
    int f;
    int field;
    f = key / 2048;
    field = key % 128;
    if ((key / 1024) % 2 == 1 || field == 0)
      return 1'b0;
    for (int r = 1; r < fr_tile_rows[f]; r++)
      if (fr_row_start[f][r] == 64 * field)
        return 1'b1;
    return 1'b0;
  endfunction

  // No address of a segment may be accepted before the last of its tiles'
  // done events, which must each have been taken once.
  task automatic check_release(input int f);
    logic [3:0][31:0] tiles;
    int key;
    int checked;
    longint released;
    longint first_aw;
    bit seen [0:MAX_KEYS-1];
    checked = 0;
    for (int i = fr_line_base[f]; i < fr_line_base[f] + fr_line_count[f]; i++)
      for (int b = 0; b < 2; b++) begin
        key = u_memory.key_of(i, b);
        if (key >= 0 && !seen[key]) begin
          seen[key] = 1'b1;
          segment_tiles(key, tiles);
          released = -1;
          for (int k = 0; k < 4; k++) begin
            if (fr_tile_cycle[f][tiles[k]] < 0)
              fail($sformatf("frame %0d: segment %0d written with no done event taken for tile (%0d, %0d)",
                             f, key % 2048, tiles[k] / 8, tiles[k] % 8));
            else if (fr_tile_cycle[f][tiles[k]] > released)
              released = fr_tile_cycle[f][tiles[k]];
          end
          if (segment_full[key] && segment_full_cycle[key] + RELEASE_WAIT < released) begin
            segments_waiting = segments_waiting + 1;
            if (is_crossing(key))
              crossings_waiting = crossings_waiting + 1;
          end
          first_aw = u_memory.key_first_aw[key];
          if (first_aw >= 0 && first_aw <= released)
            fail($sformatf("frame %0d: segment %0d has a burst address accepted at cycle %0d, its last tile-done event at %0d",
                           f, key % 2048, first_aw, released));
          checked = checked + 1;
        end
      end
    if (show_releases)
      $display("frame %0d: %0d segments released after their tiles", f, checked);
  endtask

  task automatic reset_frame_progress(input int f);
    fr_state[f] = 0;
    fr_context_written[f] = 1'b0;
    fr_go[f] = 1'b0;
    fr_abort[f] = 1'b0;
    fr_go_order[f] = 0;
    fr_flit_pos[f] = fr_flit_base[f];
    fr_tdn_started[f] = 1'b0;
    fr_tdn_sent[f] = 0;
    fr_held_by_stall[f] = 1'b0;
    fr_last_flit_cycle[f] = -1;
    fr_last_tdn_cycle[f] = -1;
    fr_first_w_cycle[f] = -1;
    fr_count_before[f] = 8'h0;
    for (int k = 0; k < 64; k++)
      fr_tile_cycle[f][k] = -1;
  endtask

  // Inputs change a quarter period after the edge and outputs are sampled at it
  task automatic next_cycle();
    @(posedge clk);
    #(drive_delay);
  endtask

  // LINK DRIVER
  task automatic link_send(input logic [191:0] flit, input int f, output logic accepted);
    lnk_data = flit;
    lnk_valid = 1'b1;
    accepted = 1'b0;
    forever begin
      @(posedge clk);
      if (lnk_ready === 1'b1) begin
        accepted = 1'b1;
        break;
      end
      if (f >= 0 && fr_abort[f])
        break;
    end
    #(drive_delay);
  endtask

  initial begin : link_driver
    int pick;
    int f;
    logic accepted;
    logic [191:0] flit;
    lnk_valid = 1'b0;
    lnk_data = '0;
    next_cycle();
    forever begin
      pick = -1;
      if (!link_manual)
        for (int k = 0; k < frame_total; k++) begin
          f = (link_turn + k) % frame_total;
          if (pick < 0 && fr_go[f] && !fr_abort[f] && fr_flit_pos[f] < fr_flit_base[f] + fr_flit_count[f])
            pick = f;
        end
      if (pick < 0) begin
        if (!link_manual)
          lnk_valid = 1'b0;
        next_cycle();
      end else begin
        link_turn = pick + 1;

        // One segment, back to back
        do begin
          if (link_gap_pct > 0 && random_below(100) < link_gap_pct) begin
            lnk_valid = 1'b0;
            repeat (1 + random_below(link_gap_max)) next_cycle();
          end
          flit = flit_mem[fr_flit_pos[pick]];
          link_first = fr_flit_pos[pick] == fr_flit_base[pick] || flit_mem[fr_flit_pos[pick] - 1][175] === 1'b1;
          accepted = 1'b0;
          if (!fr_abort[pick])
            link_send(flit, pick, accepted);
          if (accepted && link_first)
            segments_opened = segments_opened + 1;
          if (accepted) begin
            fr_flit_pos[pick] = fr_flit_pos[pick] + 1;
            fr_last_flit_cycle[pick] = cycle;
            if (flit[175] === 1'b1) begin
              segment_full[segment_key(pick, flit[186], flit[185:183], flit[182:176])] = 1'b1;
              segment_full_cycle[segment_key(pick, flit[186], flit[185:183], flit[182:176])] = cycle;
            end
          end
        end while (accepted && flit[175] !== 1'b1 && fr_flit_pos[pick] < fr_flit_base[pick] + fr_flit_count[pick]);
        if (!accepted && !link_manual)
          lnk_valid = 1'b0;
      end
    end
  end

  // TILE-DONE DRIVER
  task automatic tdn_send(input logic [7:0] event_data, input int f, output logic accepted);
    tdn_data = event_data;
    tdn_valid = 1'b1;
    accepted = 1'b0;
    forever begin
      @(posedge clk);
      if (tdn_ready === 1'b1) begin
        accepted = 1'b1;
        break;
      end
      if (f >= 0 && fr_abort[f])
        break;
    end
    #(drive_delay);
  endtask

  initial begin : tdn_driver
    int pick;
    logic accepted;
    longint flits_done_at;
    int event_order [0:63];
    int swap_with;
    int swap_value;
    tdn_valid = 1'b0;
    tdn_data = '0;
    next_cycle();
    forever begin
      pick = -1;
      if (!tdn_manual)
        for (int f = 0; f < frame_total; f++)
          if (fr_go[f] && !fr_abort[f] && !fr_tdn_started[f] && (pick < 0 || fr_go_order[f] < fr_go_order[pick]))
            pick = f;
      if (pick < 0) begin
        if (!tdn_manual)
          tdn_valid = 1'b0;
        next_cycle();
      end else begin
        fr_tdn_started[pick] = 1'b1;
        tdn_valid = 1'b0;

        // Hold back as the run asks
        if (tdn_mode == TDN_HELD) begin
          flits_done_at = -1;
          while (!fr_abort[pick] && stall_run < STALL_CYCLES && (flits_done_at < 0 || cycle < flits_done_at + STALL_CYCLES)) begin
            next_cycle();
            if (flits_done_at < 0 && fr_flit_pos[pick] == fr_flit_base[pick] + fr_flit_count[pick])
              flits_done_at = cycle;
          end
          if (stall_run >= STALL_CYCLES) begin
            fr_held_by_stall[pick] = 1'b1;
            stalls_seen = stalls_seen + 1;
          end
        end
        if (tdn_mode == TDN_AFTER) begin
          while (!fr_abort[pick] && fr_flit_pos[pick] < fr_flit_base[pick] + fr_flit_count[pick] && stall_run < STALL_CYCLES)
            next_cycle();
          if (stall_run >= STALL_CYCLES) begin
            fr_held_by_stall[pick] = 1'b1;
            stalls_seen = stalls_seen + 1;
          end
          repeat (RELEASE_WAIT) next_cycle();
          w_watch_frame = pick;
        end

        for (int i = 0; i < fr_tdn_count[pick]; i++)
          event_order[i] = (tdn_order == TDN_REVERSED) ? fr_tdn_count[pick] - 1 - i : i;
        if (tdn_order == TDN_SHUFFLED)
          for (int i = fr_tdn_count[pick] - 1; i > 0; i--) begin
            swap_with = random_below(i + 1);
            swap_value = event_order[i];
            event_order[i] = event_order[swap_with];
            event_order[swap_with] = swap_value;
          end
        for (int i = 0; i < fr_tdn_count[pick]; i++) begin
          if (tdn_mode == TDN_RANDOM && tdn_gap_max > 0) begin
            tdn_valid = 1'b0;
            repeat (random_below(tdn_gap_max + 1)) next_cycle();
          end
          accepted = 1'b0;
          if (!fr_abort[pick])
            tdn_send(tdn_mem[fr_tdn_base[pick] + event_order[i]], pick, accepted);
          if (!accepted)
            break;
          fr_tdn_sent[pick] = fr_tdn_sent[pick] + 1;
          fr_last_tdn_cycle[pick] = cycle;
        end
        if (!tdn_manual)
          tdn_valid = 1'b0;
      end
    end
  end

  // PORT WATCHERS
  always @(posedge clk) begin
    if (lnk_valid === 1'b1 && lnk_ready === 1'b0)
      stall_run = stall_run + 1;
    else
      stall_run = 0;
    if (w_watch_frame >= 0 && axi_wvalid === 1'b1 && fr_first_w_cycle[w_watch_frame] < 0)
      fr_first_w_cycle[w_watch_frame] = cycle;
    if ((lnk_valid && lnk_ready) || (tdn_valid && tdn_ready) || (axi_wvalid && axi_wready) || (axi_bvalid && axi_bready))
      last_progress = cycle;

    // The first acceptance of each tile's event in its stream's running frame
    if (tdn_valid === 1'b1 && tdn_ready === 1'b1 && stream_frame[tdn_data[7:6]] >= 0
        && fr_tile_cycle[stream_frame[tdn_data[7:6]]][tdn_data[5:0]] < 0)
      fr_tile_cycle[stream_frame[tdn_data[7:6]]][tdn_data[5:0]] = cycle;

    // A segment holds its slot at most until its last byte is written. When
    // fewer than two other segments are held, a slot is free for the segment
    // on the link, and its flits must flow.
    if (free_slot_check && !link_manual && lnk_valid === 1'b1 && lnk_ready === 1'b0
        && segments_opened - u_memory.segments_landed - (link_first ? 0 : 1) < 2)
      free_slot_stall = free_slot_stall + 1;
    else
      free_slot_stall = 0;
    if (free_slot_stall > free_slot_stall_max)
      free_slot_stall_max = free_slot_stall;
    if (free_slot_stall == FREE_SLOT_STALL)
      fail($sformatf("lnk_ready low for %0d cycles with a slot free: %0d segments opened, %0d written out",
                     FREE_SLOT_STALL, segments_opened, u_memory.segments_landed));
    if (core_reset_check && (lnk_ready !== 1'b0 || tdn_ready !== 1'b0))
      fail($sformatf("lnk_ready %b, tdn_ready %b while the core is in reset", lnk_ready, tdn_ready));
  end

  // INTERRUPT EDGES
  // The design updates irq at a pclk edge that this process sees one edge
  // later, so a rise is dated by the clk count of the edge before.
  always @(posedge pclk) begin
    if (irq === 1'b1 && irq_before !== 1'b1)
      irq_rise_cycle = pclk_edge_cycle;
    irq_before = irq;
    pclk_edge_cycle = cycle;
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && (apb_paddr == REG_IRQ_STATUS || apb_paddr == REG_IRQ_ENABLE))
      irq_clear_cycle = cycle;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (watchdog_on && (cycle - last_progress > IDLE_LIMIT || cycle > CYCLE_LIMIT)) begin
      for (int f = 0; f < frame_total; f++)
        if (fr_state[f] == 1)
          $display("  frame %0d stream %0d: %0d of %0d flits, %0d of %0d events", f, fr_stream[f],
                   fr_flit_pos[f] - fr_flit_base[f], fr_flit_count[f], fr_tdn_sent[f], fr_tdn_count[f]);
      $display("  %0d bursts outstanding, %0d W beats, lnk_ready %b, tdn_ready %b", u_monitor.outstanding, u_monitor.w_beats, lnk_ready, tdn_ready);
      fail($sformatf("watchdog: no port transfer for %0d cycles or over %0d cycles in all", IDLE_LIMIT, CYCLE_LIMIT));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  always @(posedge clk)
    if (xcheck_on && ^{lnk_ready, tdn_ready, axi_awvalid, axi_wvalid, axi_bready} === 1'bx)
      fail($sformatf("unknown clk-domain control output: lnk_ready %b tdn_ready %b awvalid %b wvalid %b bready %b",
                     lnk_ready, tdn_ready, axi_awvalid, axi_wvalid, axi_bready));

  always @(posedge pclk)
    if (xcheck_on && ^{apb_pready, apb_pslverr, irq} === 1'bx)
      fail($sformatf("unknown pclk-domain control output: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, irq));

  // RESET AT POWER-UP
  task automatic power_up();
    logic [31:0] data;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);
    checks_on = 1'b1;
    repeat (10) @(posedge pclk);
    #1.3 presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
    xcheck_on = xcheck;
    last_progress = cycle;
    watchdog_on = 1'b1;
    wait_core_out_of_reset();
    reg_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h1;
    while (status[0] !== 1'b0 && polls < 100) begin
      reg_read(REG_STATUS, status);
      polls = polls + 1;
    end
    if (status[0] !== 1'b0)
      fail("STATUS[0] stays set after the core reset");
  endtask

  // FRAME CONTROL
  task automatic write_context(input int f);
    for (int i = fr_apb_base[f]; i < fr_apb_base[f] + fr_apb_count[f]; i++)
      reg_write(apb_mem[i][43:32], apb_mem[i][31:0]);
    fr_context_written[f] = 1'b1;
  endtask

  task automatic commit_frame(input int f);
    logic [31:0] data;
    int s;
    int polls;
    s = fr_stream[f];
    if (!fr_context_written[f])
      write_context(f);
    reg_read(REG_FRAME_COUNT, data);
    fr_count_before[f] = data[8 * s +: 8];
    u_memory.arm(fr_line_base[f], fr_line_count[f]);
    u_monitor.geo_active[f] = 1'b1;
    reg_write(REG_COMMIT, s);

    // The commit shows within a few pclk cycles
    polls = 0;
    data = 32'h0;
    while ((data[4 + s] !== 1'b1 || data[8] !== 1'b0) && polls < 10) begin
      reg_read(REG_STATUS, data);
      polls = polls + 1;
    end
    if (data[4 + s] !== 1'b1 || data[8] !== 1'b0)
      fail($sformatf("frame %0d: the commit of stream %0d does not show in STATUS (%h)", f, s, data));
    fr_state[f] = 1;
    stream_frame[s] = f;
    fr_go_order[f] = go_serial;
    go_serial = go_serial + 1;
    fr_go[f] = 1'b1;
  endtask

  task automatic complete_frame(input int f, input logic irq_seen);
    int s;
    s = fr_stream[f];
    if (irq_seen !== 1'b1)
      fail($sformatf("frame %0d: irq low with DONE[%0d] set and enabled", f, s));
    if (fr_flit_pos[f] != fr_flit_base[f] + fr_flit_count[f] || fr_tdn_sent[f] != fr_tdn_count[f])
      fail($sformatf("frame %0d completed before all its flits and tile-done events were taken", f));
    reg_write(REG_IRQ_STATUS, 32'h1 << s);
    check_frame_outcome(f);
  endtask

  task automatic check_frame_outcome(input int f);
    logic [31:0] data;
    int s;
    int missing;
    int masked;
    s = fr_stream[f];
    reg_read(REG_FRAME_COUNT, data);
    if (data[8 * s +: 8] !== 8'(fr_count_before[f] + 1))
      fail($sformatf("frame %0d: FRAME_COUNT[%0d] reads %0d, expected %0d", f, s, data[8 * s +: 8], fr_count_before[f] + 1));
    reg_read(REG_STATUS, data);
    if (data[4 + s] !== 1'b0)
      fail($sformatf("frame %0d: stream %0d still active after its DONE", f, s));
    u_memory.check_frame(fr_line_base[f], fr_line_count[f], missing, masked);
    check_release(f);
    u_memory.disarm(fr_line_base[f]);
    u_monitor.geo_active[f] = 1'b0;
    if (fr_bd10[f])
      out_bytes_10 = out_bytes_10 + masked;
    else
      out_bytes_8 = out_bytes_8 + masked;
    fr_state[f] = 2;
    fr_go[f] = 1'b0;
    stream_frame[s] = -1;
    $display("frame %0d (stream %0d) complete at cycle %0d: %0d bytes checked", f, s, cycle, masked);
  endtask

  // A frame may show complete only once every masked byte is written and
  // every one of its bursts has had its write response. When DONE is the only
  // bit that irq rose for, the rise dates the completion to the clk cycle.
  task automatic check_landed(input int f, input longint shown_cycle, input string seen);
    int open;
    int bytes;
    longint response;
    if (fr_line_count[f] == 0)
      return;
    open = u_memory.open_bursts(fr_line_base[f]);
    bytes = u_memory.bytes_not_landed(fr_line_base[f]);
    response = u_memory.last_response(fr_line_base[f]);
    if (open != 0 || bytes != 0)
      fail($sformatf("frame %0d: %s at cycle %0d with %0d bursts awaiting their response and %0d bytes not written",
                     f, seen, cycle, open, bytes));
    if (shown_cycle >= 0) begin
      done_timed = done_timed + 1;
      $display("frame %0d: %s from cycle %0d, last write response at cycle %0d", f, seen, shown_cycle, response);
      if (response >= shown_cycle)
        fail($sformatf("frame %0d: %s from cycle %0d, its last write response at cycle %0d", f, seen, shown_cycle, response));
    end
  endtask

  // One IRQ_STATUS poll, which completes every frame whose DONE is set
  task automatic poll_done(input logic errors_expected);
    logic [31:0] status;
    logic irq_seen;
    int f;
    reg_read(REG_IRQ_STATUS, status);
    @(posedge pclk);
    irq_seen = irq;
    if (status[BIT_AXI_ERR] === 1'b1) begin
      if (!axi_err_expected)
        fail("AXI_ERR set with every response OKAY");
      axi_err_seen = 1'b1;
      reg_write(REG_IRQ_STATUS, 32'h1 << BIT_AXI_ERR);
    end
    if (!errors_expected && (status[BIT_FLIT_ERR] !== 1'b0 || status[BIT_TDN_ERR] !== 1'b0))
      fail($sformatf("IRQ_STATUS %h shows FLIT_ERR or TDN_ERR on good traffic", status));
    for (int s = 0; s < 4; s++)
      if (status[s] === 1'b1) begin
        f = stream_frame[s];
        if (f < 0) begin
          fail($sformatf("DONE[%0d] with no frame of that stream running", s));
          reg_write(REG_IRQ_STATUS, 32'h1 << s);
        end else begin
          if ((status & IRQ_ALL) == (32'h1 << s) && irq_rise_cycle > irq_clear_cycle)
            check_landed(f, irq_rise_cycle, $sformatf("DONE[%0d]", s));
          else
            check_landed(f, -1, $sformatf("DONE[%0d]", s));
          complete_frame(f, irq_seen);
        end
      end
  endtask

  function automatic logic next_of_stream(input int f);
    for (int g = 0; g < f; g++)
      if (fr_stream[g] == fr_stream[f] && fr_state[g] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // LATENCY_ARM twice in mid-traffic
  // The second write starts in the pclk cycle after the first ends, so the two
  // arms reach the lanes 20 clk cycles apart, less than D. Every window tagged
  // by the first arm is then still in the lane when the second arrives.
  task automatic rearm_in_traffic();
    logic [31:0] unused;
    logic error;
    longint first_cycle;
    reg_write(REG_LATENCY_ARM, 32'h1);
    first_cycle = cycle;
    u_apb.transfer(1'b1, REG_LATENCY_ARM, 32'h1, 1'b1, unused, error);
    if (error !== 1'b0)
      fail("PSLVERR on the second LATENCY_ARM write");
    $display("LATENCY_ARM written at cycles %0d and %0d, after %0d W beats",
             first_cycle, cycle, u_monitor.w_beats);
  endtask

  // Frames of one stream run in order, and streams run side by side
  int   runner_first = 0;
  int   runner_last = 0;
  logic runner_request = 1'b0;

  initial begin : frame_runner
    int left;
    forever begin
      wait (runner_request === 1'b1);
      left = 1;
      while (left > 0) begin
        for (int f = runner_first; f < runner_last; f++)
          if (fr_state[f] == 0 && next_of_stream(f) && stream_frame[fr_stream[f]] < 0)
            commit_frame(f);
        for (int f = runner_first; f < runner_last; f++)
          if (fr_state[f] == 0 && next_of_stream(f) && !fr_context_written[f])
            write_context(f);
        left = 0;
        for (int f = runner_first; f < runner_last; f++)
          if (fr_state[f] != 2)
            left = left + 1;
        if (arm_at_beats >= 0 && u_monitor.w_beats >= arm_at_beats) begin
          rearm_in_traffic();
          arm_at_beats = -1;
          armed_in_traffic = 1'b1;
        end
        if (left > 0)
          poll_done(1'b0);
      end
      runner_request = 1'b0;
    end
  end

  task automatic run_frames(input int first, input int last);
    runner_first = first;
    runner_last = last;
    runner_request = 1'b1;
    wait (runner_request === 1'b0);
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint busy;
    longint pixels;
    run_frames(0, frame_total);
    busy = u_monitor.last_beat_cycle - u_monitor.first_beat_cycle + 1;
    pixels = out_bytes_8 + out_bytes_10 / 2;
    $display("FIGURE lanes %0d", cdlr_pkg::LANES);
    $display("FIGURE out_pixels %0d", pixels);
    $display("FIGURE busy_cycles %0d", busy);
    if (u_monitor.first_beat_cycle < 0 || pixels == 0)
      fail("the workload wrote nothing");
  endtask

  // LATENCY
  task automatic run_latency();
    logic [31:0] data;
    longint taken [0:2];
    longint release_cycle;
    if (frame_total != 3) begin
      fail($sformatf("the latency case holds %0d frames, expected 3", frame_total));
      finish_run();
    end
    reg_write(REG_LATENCY_ARM, 32'h1);
    for (int f = 0; f < 3; f++) begin
      run_frames(f, f + 1);
      release_cycle = fr_last_tdn_cycle[f];
      if (fr_last_flit_cycle[f] > release_cycle)
        release_cycle = fr_last_flit_cycle[f];
      release_cycle = release_cycle + 1;
      taken[f] = fr_first_w_cycle[f] - release_cycle;
      if (fr_held_by_stall[f] || fr_first_w_cycle[f] < release_cycle)
        fail($sformatf("latency frame %0d is not isolated: its segments do not fit the two slots", f));
      $display("latency frame %0d: %0d cycles from release to the first W beat", f, taken[f]);
    end
    if (taken[1] != taken[0] || taken[2] != taken[0])
      fail($sformatf("release to first W beat differs: CDEF-only %0d, Wiener %0d, self-guided %0d", taken[0], taken[1], taken[2]));
    report_latency();
  endtask

  task automatic report_latency();
    logic [31:0] data;
    reg_read(REG_LATENCY, data);
    if (data[26:24] !== 3'b111)
      fail($sformatf("LATENCY valid bits %b, expected 111", data[26:24]));
    else if (data[15:8] !== data[7:0] || data[23:16] !== data[7:0] || data[7:0] > LATENCY_MAX)
      fail($sformatf("LATENCY %h: the unit types must show one D of at most %0d", data[23:0], LATENCY_MAX));
    $display("FIGURE latency_cdef %0d", data[7:0]);
    $display("FIGURE latency_wiener %0d", data[15:8]);
    $display("FIGURE latency_sgr %0d", data[23:16]);
  endtask

  // SUSTAINED WORKLOAD WITH CROSSINGS
  // Every event goes at commit, the link always offers its next flit and the
  // AXI slave is always ready. Segments are taken in the order of their last
  // W beat, and each one's clocks beyond its own output samples are held to
  // the stall bound of its kind.
  //
  // The stall rule asks for each segment to be full, with its tiles done,
  // before the segment ahead of it writes its last byte, and a segment that
  // was not fails the run.
  //
  // The rule also asks for a run in which every segment is held in time, so
  // the streams start together: every context is written before the first
  // commit and the four commits follow one another within one segment's flits.
  // The link then carries the frames' segments in turn, and equal segments
  // follow each other. Started one context apart, frame 0 ran a segment ahead,
  // and a short segment of its last stripe came between two full ones of the
  // others, behind which two slots cannot refill in time.
  // The stall runs (figures = 0) take the same measure on a chosen link
  // order of a few frames, without the workload's figures and efficiency.
  task automatic run_workload_grid(input bit figures);
    longint busy;
    longint pixels;
    real efficiency;
    int keys [$];
    int key_count;                  // size of keys, which Icarus cannot take in an automatic task
    int key;
    int kind;
    int bound;
    int late;
    int over;
    logic [3:0][31:0] tiles;
    longint last_beat;
    longint previous_beat;
    longint samples;
    longint excess;
    longint ready;
    longint worst [0:2];
    int count [0:2];
    bit seen [0:MAX_KEYS-1];
    if (figures)
      reg_write(REG_LATENCY_ARM, 32'h1);

    // Streams in step
    for (int f = 0; f < frame_total; f++)
      if (next_of_stream(f))
        write_context(f);
    for (int f = 0; f < frame_total; f++)
      if (next_of_stream(f) && stream_frame[fr_stream[f]] < 0)
        commit_frame(f);
    run_frames(0, frame_total);

    // Figures
    busy = u_monitor.last_beat_cycle - u_monitor.first_beat_cycle + 1;
    pixels = out_bytes_8 + out_bytes_10 / 2;
    efficiency = real'(pixels) / (real'(busy) * cdlr_pkg::LANES);  // the stated ratio at LANES = 1
    if (u_monitor.first_beat_cycle < 0 || pixels == 0)
      fail("the workload wrote nothing");
    if (figures) begin
      $display("FIGURE lanes %0d", cdlr_pkg::LANES);
      $display("FIGURE out_pixels %0d", pixels);
      $display("FIGURE busy_cycles %0d", busy);
      report_latency();
      $display("lane efficiency %0.4f", efficiency);
      if (efficiency < EFFICIENCY_MIN)
        fail($sformatf("lane efficiency %0.4f below %0.2f", efficiency, EFFICIENCY_MIN));
    end

    // Segments in the order of their last beat
    key_count = 0;
    for (int f = 0; f < frame_total; f++)
      for (int i = fr_line_base[f]; i < fr_line_base[f] + fr_line_count[f]; i++)
        for (int b = 0; b < 2; b++) begin
          key = u_memory.key_of(i, b);
          if (key >= 0 && !seen[key]) begin
            seen[key] = 1'b1;
            keys.push_back(key);
            key_count = key_count + 1;
          end
        end
    for (int i = 1; i < key_count; i++)
      for (int j = i; j > 0 && u_memory.key_last_beat[keys[j]] < u_memory.key_last_beat[keys[j - 1]]; j--) begin
        key = keys[j];
        keys[j] = keys[j - 1];
        keys[j - 1] = key;
      end

    // Stall bound
    for (int k = 0; k < 3; k++) begin
      worst[k] = -1000000;
      count[k] = 0;
    end
    late = 0;
    over = 0;
    for (int i = 1; i < key_count; i++) begin
      key = keys[i];
      kind = (key / 1024) % 2 == 1 ? 2 : is_crossing(key) ? 1 : 0;
      bound = kind == 2 ? EXCESS_HORIZONTAL : kind == 1 ? EXCESS_CROSSING : EXCESS_VERTICAL;
      last_beat = u_memory.key_last_beat[key];
      previous_beat = u_memory.key_last_beat[keys[i - 1]];
      samples = u_memory.key_masked[key] / (fr_bd10[key / 2048] ? 2 : 1);
      excess = last_beat - previous_beat - samples / cdlr_pkg::LANES;

      // Held before it was needed: full, and its tiles done
      ready = segment_full[key] ? segment_full_cycle[key] : last_beat;
      segment_tiles(key, tiles);
      for (int k = 0; k < 4; k++)
        if (fr_tile_cycle[key / 2048][tiles[k]] > ready)
          ready = fr_tile_cycle[key / 2048][tiles[k]];
      if (ready >= previous_beat) begin
        late = late + 1;
        if (late <= 4)
          $display("  segment %0d of frame %0d ready at cycle %0d, after the segment before it ended at %0d",
                   key % 2048, key / 2048, ready, previous_beat);
      end
      count[kind] = count[kind] + 1;
      if (excess > worst[kind])
        worst[kind] = excess;
      if (excess > bound) begin
        over = over + 1;
        if (over <= 8)
          $display("  segment %0d of frame %0d (%s): %0d clocks over its %0d samples, bound %0d; last beat at cycle %0d, %0d after the segment before it",
                   key % 2048, key / 2048, kind == 2 ? "horizontal" : kind == 1 ? "crossing" : "vertical", excess, samples,
                   bound, last_beat, last_beat - previous_beat);
      end
    end
    $display("stall excess: vertical %0d segments, worst %0d; crossing %0d, worst %0d; horizontal %0d, worst %0d",
             count[0], worst[0], count[1], worst[1], count[2], worst[2]);
    if (late > 0)
      fail($sformatf("%0d segments were not held in the block before the segment ahead of them ended, so the stall bound does not apply", late));
    if (over > 0)
      fail($sformatf("%0d segments exceed the stall bound of their kind", over));
  endtask

  // A re-arm restarts the measurement, so the windows of the first arm that
  // are still in the lanes must not show in LATENCY.
  task automatic check_latency_in_traffic();
    logic [31:0] data;
    if (!armed_in_traffic) begin
      fail("LATENCY_ARM was never written in mid-traffic");
      return;
    end
    reg_read(REG_LATENCY, data);
    $display("LATENCY after a re-arm in mid-traffic: CDEF-only %0d, Wiener %0d, self-guided %0d, valid %b",
             data[7:0], data[15:8], data[23:16], data[26:24]);
    if (data[26:24] !== 3'b111)
      fail($sformatf("LATENCY valid bits %b after a re-arm in mid-traffic, expected 111", data[26:24]));
    else if (data[15:8] !== data[7:0] || data[23:16] !== data[7:0])
      fail($sformatf("LATENCY %h after a re-arm in mid-traffic: the three unit types differ", data[23:0]));
    else if (data[7:0] != 8'(LATENCY_D))
      fail($sformatf("LATENCY %h after a re-arm in mid-traffic: D reads %0d, expected %0d", data[23:0], data[7:0], LATENCY_D));
  endtask

  // LATE TILE-DONE EVENTS
  task automatic run_late_tdn();
    run_frames(0, frame_total);
    if (stalls_seen == 0)
      fail("the link never stalled with both slots full, so no event was held back behind it");
  endtask

  // ERROR INJECTION
  task automatic expect_error_bits(input logic [31:0] bits, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h0;
    while ((status & bits) != bits && polls < 20) begin
      reg_read(REG_IRQ_STATUS, status);
      polls = polls + 1;
    end
    @(posedge pclk);
    if ((status & bits) != bits)
      fail($sformatf("%s: IRQ_STATUS %h lacks bits %h", what, status, bits));
    else if (irq !== 1'b1)
      fail($sformatf("%s: irq low with IRQ_STATUS %h", what, status));
    if ((status & ~bits & 32'h00000700) != 32'h0)
      fail($sformatf("%s: IRQ_STATUS %h has another error bit", what, status));
    reg_write(REG_IRQ_STATUS, bits);
    reg_read(REG_IRQ_STATUS, status);
    @(posedge pclk);
    if ((status & bits) != 32'h0)
      fail($sformatf("%s: IRQ_STATUS %h does not clear on a write of ones", what, status));
    if (status[3:0] == 4'h0 && irq !== 1'b0)
      fail($sformatf("%s: irq stays high with IRQ_STATUS %h", what, status));
    $display("%s: dropped and flagged", what);
  endtask

  task automatic expect_error_bit(input int bit_index, input string what);
    expect_error_bits(32'h1 << bit_index, what);
  endtask

  task automatic send_manual_flit(input logic [191:0] flit);
    logic accepted;
    next_cycle();
    link_send(flit, -1, accepted);
    lnk_valid = 1'b0;
  endtask

  task automatic send_manual_event(input logic [7:0] event_data);
    logic accepted;
    next_cycle();
    tdn_send(event_data, -1, accepted);
    tdn_valid = 1'b0;
  endtask

  function automatic logic [191:0] with_header(input logic [191:0] flit, input int kind, input int stream,
                                               input int orient, input int edge_index, input int stripe);
    logic [191:0] result;
    result = flit;
    result[191:189] = 3'(kind);
    result[188:187] = 2'(stream);
    result[186] = 1'(orient);
    result[185:183] = 3'(edge_index);
    result[182:176] = 7'(stripe);
    result[175] = 1'b0;
    return result;
  endfunction

  task automatic run_errors();
    int f;
    int s;
    int other;
    int stripes;
    int p;
    int seg_end;
    logic [191:0] first;
    logic [31:0] data;
    logic [31:0] saved_size;

    // The first frame with link data carries the injected errors
    f = -1;
    for (int g = frame_total - 1; g >= 0; g--)
      if (fr_flit_count[g] > 0)
        f = g;
    if (f < 0) begin
      fail("the errors case has no frame with link data");
      finish_run();
    end
    s = fr_stream[f];
    other = (s + 1) % 4;
    stripes = (fr_height[f] + 8 + 63) / 64;
    first = flit_mem[fr_flit_base[f]];

    // Traffic of a stream that is not active
    link_manual = 1'b1;
    tdn_manual = 1'b1;
    repeat (2) @(posedge clk);
    send_manual_flit(with_header(first, first[191:189], other, 0, first[185:183], first[182:176]));
    expect_error_bit(BIT_FLIT_ERR, "flit of an inactive stream");
    send_manual_event({2'(other), 6'h0});
    expect_error_bit(BIT_TDN_ERR, "tile-done event of an inactive stream");

    // Refused commits, here a frame wider than the flit fields can address
    reg_read(context_address(other, 'h00), saved_size);
    reg_write(context_address(other, 'h00), {16'd64, 16'd8256});
    reg_write_refused(REG_COMMIT, other);
    reg_read(REG_STATUS, data);
    if (data[4 + other] !== 1'b0 || data[8] !== 1'b0)
      fail($sformatf("a refused commit shows in STATUS (%h)", data));
    reg_write(context_address(other, 'h00), saved_size);

    // Unaligned addresses are undefined, so they read 0 and hold nothing
    reg_read(REG_ID + 12'h2, data);
    if (data !== 32'h0)
      fail($sformatf("unaligned read at %h returns %h", REG_ID + 12'h2, data));
    reg_write(context_address(other, 'h01), 32'hFFFFFFFF);
    reg_read(context_address(other, 'h01), data);
    if (data !== 32'h0)
      fail($sformatf("unaligned read at %h returns %h", context_address(other, 'h01), data));
    reg_read(context_address(other, 'h00), data);
    if (data !== 32'h0)
      fail($sformatf("an unaligned write changed the context register at %h to %h", context_address(other, 'h00), data));
    commit_frame(f);
    fr_go[f] = 1'b0;
    reg_write_refused(REG_COMMIT, s);
    reg_read(REG_STATUS, data);
    if (data[4 + s] !== 1'b1)
      fail($sformatf("a refused commit cleared the active stream (%h)", data));

    // Flits dropped between segments
    send_manual_flit(with_header(first, 6, s, 0, first[185:183], first[182:176]));
    expect_error_bit(BIT_FLIT_ERR, "flit of kind 6");
    send_manual_flit(with_header(first, 7, s, 0, first[185:183], first[182:176]));
    expect_error_bit(BIT_FLIT_ERR, "flit of kind 7");
    send_manual_flit(with_header(first, first[191:189], s, 1, first[185:183], first[182:176]));
    expect_error_bit(BIT_FLIT_ERR, "horizontal-edge flit");
    send_manual_flit(with_header(first, first[191:189], s, 0, fr_tile_cols[f] - 1, first[182:176]));
    expect_error_bit(BIT_FLIT_ERR, "flit beyond the last tile column");
    if (stripes < 128) begin
      send_manual_flit(with_header(first, first[191:189], s, 0, first[185:183], stripes));
      expect_error_bit(BIT_FLIT_ERR, "flit beyond the last stripe");
    end

    // Tile-done events, then a duplicate and one outside the grid
    for (int i = 0; i < fr_tdn_count[f]; i++)
      send_manual_event(tdn_mem[fr_tdn_base[f] + i]);
    fr_tdn_started[f] = 1'b1;
    fr_tdn_sent[f] = fr_tdn_count[f];
    send_manual_event(tdn_mem[fr_tdn_base[f]]);
    expect_error_bit(BIT_TDN_ERR, "duplicate tile-done event");
    if (fr_tile_cols[f] < 8)
      send_manual_event({2'(s), 3'd0, 3'(fr_tile_cols[f])});
    else
      send_manual_event({2'(s), 3'd1, 3'd0});
    expect_error_bit(BIT_TDN_ERR, "tile-done event outside the grid");

    // A foreign flit inside the first segment
    send_manual_flit(first);
    p = fr_flit_base[f] + 1;
    if (first[175] !== 1'b1) begin
      if (stripes > 1)
        send_manual_flit(with_header(first, first[191:189], s, 0, first[185:183], (first[182:176] + 1) % stripes));
      else
        send_manual_flit(with_header(first, first[191:189], s, 0, (first[185:183] + 1) % 8, first[182:176]));
      seg_end = p;
      while (flit_mem[seg_end][175] !== 1'b1)
        seg_end = seg_end + 1;
      while (p <= seg_end) begin
        send_manual_flit(flit_mem[p]);
        p = p + 1;
      end
      expect_error_bit(BIT_FLIT_ERR, "flit of another segment inside an open segment");
    end

    // The rest of the frame as good traffic
    fr_flit_pos[f] = p;
    fr_last_flit_cycle[f] = cycle;
    link_manual = 1'b0;
    tdn_manual = 1'b0;
    fr_go[f] = 1'b1;
    run_frames(f, f + 1);

    // The other frames of the case, the 1x1 grid among them
    run_frames(0, frame_total);
  endtask

  // ERRORS ON A TILE GRID
  // Frame size limits on an idle stream, then flits that open segments
  // outside the ranges of the committed grid, duplicate and out-of-grid
  // events, and a foreign horizontal-edge flit inside an open segment. The
  // frame must still complete bit-exact.
  task automatic run_errors_grid();
    int f;
    int s;
    int other;
    int stripes;
    int pieces;
    int p;
    int seg_end;
    int polls;
    logic [191:0] first;
    logic [31:0] data;
    logic [31:0] count_before;
    f = -1;
    for (int g = frame_total - 1; g >= 0; g--)
      if (fr_flit_count[g] > 0 && fr_tile_rows[g] > 1)
        f = g;
    if (f < 0) begin
      fail("the case has no frame with link data and more than one tile row");
      finish_run();
    end
    s = fr_stream[f];
    other = -1;
    for (int o = 3; o >= 0; o--) begin
      other = o;
      for (int g = 0; g < frame_total; g++)
        if (fr_stream[g] == o)
          other = -1;
      if (other >= 0)
        break;
    end
    if (other < 0) begin
      fail("the case leaves no stream idle");
      finish_run();
    end
    stripes = (fr_height[f] + 8 + 63) / 64;
    pieces = fr_width[f] / 64;
    first = flit_mem[fr_flit_base[f]];
    link_manual = 1'b1;
    tdn_manual = 1'b1;

    // Frame size limits, on a 1x1 grid that completes on its one event
    reg_write(context_address(other, 'h04), 32'h0);
    reg_write(context_address(other, 'h00), {16'd64, 16'd8256});
    reg_write_refused(REG_COMMIT, other);
    reg_write(context_address(other, 'h00), {16'd8192, 16'd64});
    reg_write_refused(REG_COMMIT, other);
    reg_read(REG_STATUS, data);
    if (data[4 + other] !== 1'b0 || data[8] !== 1'b0)
      fail($sformatf("a commit refused for its frame size shows in STATUS (%h)", data));
    reg_read(REG_FRAME_COUNT, count_before);
    reg_write(context_address(other, 'h00), {16'd8184, 16'd8192});
    reg_write(REG_COMMIT, other);
    polls = 0;
    data = 32'h0;
    while (data[4 + other] !== 1'b1 && polls < 10) begin
      reg_read(REG_STATUS, data);
      polls = polls + 1;
    end
    if (data[4 + other] !== 1'b1)
      fail($sformatf("the commit of a 8192x8184 frame does not show in STATUS (%h)", data));
    send_manual_event({2'(other), 6'h0});
    polls = 0;
    data = 32'h0;
    while (data[other] !== 1'b1 && polls < 20) begin
      reg_read(REG_IRQ_STATUS, data);
      polls = polls + 1;
    end
    if (data[other] !== 1'b1)
      fail($sformatf("the 8192x8184 frame of a 1x1 grid does not complete (IRQ_STATUS %h)", data));
    reg_write(REG_IRQ_STATUS, 32'h1 << other);
    reg_read(REG_FRAME_COUNT, data);
    if (data[8 * other +: 8] !== 8'(count_before[8 * other +: 8] + 1))
      fail($sformatf("FRAME_COUNT %h after the 8192x8184 frame, before it %h", data, count_before));
    $display("frame size limits: 8256x64 and 64x8192 refused, 8192x8184 committed and complete");
    reg_write(context_address(other, 'h00), 32'h0);

    // Openings outside the grid's ranges
    commit_frame(f);
    fr_go[f] = 1'b0;
    send_manual_flit(with_header(first, first[191:189], s, 1, fr_tile_rows[f] - 1, 0));
    expect_error_bit(BIT_FLIT_ERR, "horizontal-edge flit at the last tile row");
    send_manual_flit(with_header(first, first[191:189], s, 1, 0, pieces));
    expect_error_bit(BIT_FLIT_ERR, "horizontal-edge flit beyond the last piece");
    send_manual_flit(with_header(first, first[191:189], s, 0, fr_tile_cols[f] - 1, first[182:176]));
    expect_error_bit(BIT_FLIT_ERR, "flit beyond the last tile column");
    send_manual_flit(with_header(first, first[191:189], s, 0, first[185:183], stripes));
    expect_error_bit(BIT_FLIT_ERR, "flit beyond the last stripe");
    send_manual_flit(with_header(first, 6, s, 1, 0, 0));
    expect_error_bit(BIT_FLIT_ERR, "horizontal-edge flit of kind 6");

    // Every event, then a duplicate and events beyond the last row and column
    for (int i = 0; i < fr_tdn_count[f]; i++)
      send_manual_event(tdn_mem[fr_tdn_base[f] + i]);
    fr_tdn_started[f] = 1'b1;
    fr_tdn_sent[f] = fr_tdn_count[f];
    send_manual_event(tdn_mem[fr_tdn_base[f] + fr_tdn_count[f] - 1]);
    expect_error_bit(BIT_TDN_ERR, "duplicate tile-done event");
    if (fr_tile_rows[f] < 8) begin
      send_manual_event({2'(s), 3'(fr_tile_rows[f]), 3'd0});
      expect_error_bit(BIT_TDN_ERR, "tile-done event beyond the last tile row");
    end
    if (fr_tile_cols[f] < 8) begin
      send_manual_event({2'(s), 3'd0, 3'(fr_tile_cols[f])});
      expect_error_bit(BIT_TDN_ERR, "tile-done event beyond the last tile column");
    end

    // A horizontal-edge flit of the same frame inside the first segment
    send_manual_flit(first);
    p = fr_flit_base[f] + 1;
    if (first[175] !== 1'b1) begin
      send_manual_flit(with_header(first, 0, s, 1, 0, 0));
      seg_end = p;
      while (flit_mem[seg_end][175] !== 1'b1)
        seg_end = seg_end + 1;
      while (p <= seg_end) begin
        send_manual_flit(flit_mem[p]);
        p = p + 1;
      end
      expect_error_bit(BIT_FLIT_ERR, "horizontal-edge flit inside an open segment");
    end

    // The rest of the frame, then the other frames
    fr_flit_pos[f] = p;
    fr_last_flit_cycle[f] = cycle;
    link_manual = 1'b0;
    tdn_manual = 1'b0;
    fr_go[f] = 1'b1;
    run_frames(f, f + 1);
    run_frames(0, frame_total);
  endtask

  // CORE RESET ALONE
  function automatic logic mid_burst();
    return u_monitor.outstanding >= 2 && u_monitor.beats_in_burst > 0;
  endfunction

  function automatic logic drained();
    return u_monitor.outstanding == 0 && u_monitor.aw_count == u_monitor.w_bursts && u_monitor.beats_in_burst == 0
           && axi_awvalid === 1'b0 && axi_wvalid === 1'b0;
  endfunction

  // A burst that writes one row of a horizontal band's 16-column tile (one
  // beat at 8 bits, two at 10) in the band's first line. The output's
  // transpose drains such a tile row by row, so when that row is on AW the
  // tile's other rows are still to come.
  task automatic first_band_row(input logic [39:0] address, input logic [7:0] len, output logic hit);
    int f;
    int plane;
    int row;
    int column;
    int kind;
    int edge_index;
    int field;
    int span_first;
    int span_end;
    int tile_start;
    hit = 1'b0;
    u_monitor.locate_active(longint'(address), 1'b0, f, plane, row, column, kind, edge_index, field, span_first,
                            span_end, tile_start);
    if (f < 0 || kind != u_monitor.KIND_HORIZONTAL || int'(len) != (u_monitor.geo_bd10[f] ? 1 : 0))
      return;
    hit = row == (u_monitor.geo_row_start[f][edge_index + 1] >> (plane == 0 ? 0 : 1)) - (plane == 0 ? 11 : 7);
  endtask

  // The first reset is held until the drain has ended. The second one is a
  // short pulse while W is held back, so the drain outlasts both rst_n and
  // the 64 cycles after it, and the core must stay in reset until it ends.
  // rst_transpose runs the first pass alone, in a frame with horizontal
  // edges, from the cycle that takes the address of a horizontal band's
  // first row: the reset then falls while the output transposes that tile,
  // and the whole frame after it must still be written.
  task automatic run_rst_core();
    int f;
    int s;
    int waited;
    longint reset_fall;
    longint reset_rise;
    longint drain_end;
    longint ready_rise;
    longint rise_after;
    int drain_wait;
    int w_ready_run;
    logic [31:0] data;
    bit skid;
    bit transpose;
    logic hit;
    f = 0;
    s = fr_stream[f];
    w_ready_run = u_memory.w_ready_pct;

    // rst_wskid runs the second pass alone, stopping W right after the first
    // beat of a four-beat burst, so that the second beat stays offered and the
    // third waits behind it inside the block. W returns about 300 cycles into
    // the drain, when neither of the beats behind the offered one may carry
    // strobes (the monitor's check of new beats during the core reset).
    skid = test_name == "rst_wskid";
    transpose = test_name == "rst_transpose";
    for (int pass = skid ? 1 : 0; pass < (transpose ? 1 : 2); pass++) begin
      commit_frame(f);

      // Mid-traffic: bursts outstanding and a burst half sent. On the second
      // pass W is stopped from the cycle that sees this, so the burst stays half sent.
      waited = 0;
      if (transpose) begin
        hit = 1'b0;
        while (!hit && waited < CYCLE_LIMIT) begin
          @(posedge clk);
          waited = waited + 1;
          if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
            first_band_row(axi_awaddr, axi_awlen, hit);
        end
        if (!hit) begin
          fail("rst_transpose: no burst of a horizontal band's first row");
          finish_run();
        end
        $display("rst_transpose: first band row at %h on AW at cycle %0d", axi_awaddr, cycle);
        #(period_ns * 0.3);
      end
      while (!transpose) begin
        while (!(mid_burst() && (!skid || (u_monitor.beats_in_burst == 1 && u_monitor.w_burst_beats() == 4)))
               && waited < IDLE_LIMIT) begin
          @(posedge clk);
          waited = waited + 1;
        end
        if (waited >= IDLE_LIMIT) begin
          fail("rst_core: no moment with bursts outstanding and a burst half sent");
          finish_run();
        end
        if (pass == 1)
          u_memory.w_ready_pct = 0;
        #(period_ns * 0.3);
        if (mid_burst() && (!skid || u_monitor.beats_in_burst == 1))
          break;
        u_memory.w_ready_pct = w_ready_run;
      end
      rst_n = 1'b0;
      u_monitor.core_reset = 1'b1;
      reset_fall = cycle;
      fr_abort[f] = 1'b1;
      link_manual = 1'b1;
      tdn_manual = 1'b1;
      $display("rst_core: rst_n asserted at cycle %0d with %0d bursts outstanding", cycle, u_monitor.outstanding);
      if (pass == 1)
        $display("rst_core: axi_wready held low from cycle %0d", cycle);

      // Inside the reset
      repeat (4) next_cycle();
      drain = 1'b1;
      core_reset_check = 1'b1;
      lnk_data = flit_mem[fr_flit_base[f]];
      lnk_valid = 1'b1;
      tdn_data = tdn_mem[fr_tdn_base[f]];
      tdn_valid = 1'b1;
      if (pass == 0) begin
        repeat (30) @(posedge pclk);
      end else begin
        repeat (8) next_cycle();
        @(posedge clk);
        #(period_ns * 0.3) rst_n = 1'b1;
        reset_rise = cycle;
        if (u_monitor.beats_in_burst == 0)
          fail("rst_core: no W beat owed when the short rst_n pulse ended");

        // STATUS lags the core by a status word of a few pclk cycles
        repeat (8) @(posedge pclk);
      end
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("rst_core: STATUS[0] clear during the core reset (%h)", data));
      reg_write_refused(REG_COMMIT, s);
      reg_write_refused(REG_COMMIT, (s + 1) % 4);

      // Release W well after the 64 cycles that follow rst_n
      if (pass == 1) begin
        while (cycle < reset_rise + (skid ? 292 : 120))
          next_cycle();
        u_memory.w_ready_pct = w_ready_run;
      end

      // The drain has ended once every burst has its data and response
      waited = 0;
      drain_wait = pass == 0 ? 0 : 1000;
      while (!drained() && waited < drain_wait) begin
        @(posedge clk);
        waited = waited + 1;
      end
      drain_end = cycle;
      if (!drained())
        fail($sformatf("rst_core: %0d bursts outstanding, %0d addresses for %0d data bursts after the drain",
                       u_monitor.outstanding, u_monitor.aw_count, u_monitor.w_bursts));

      // Release, with a flit and an event already offered
      if (pass == 0) begin
        @(posedge clk);
        #(period_ns * 0.3) rst_n = 1'b1;
        reset_rise = cycle;
      end
      rise_after = drain_end > reset_rise ? drain_end : reset_rise;
      while (lnk_ready !== 1'b1 && cycle < rise_after + 200) begin
        @(posedge clk);
        if (cycle >= reset_rise + 60)
          core_reset_check = 1'b0;
      end
      core_reset_check = 1'b0;
      ready_rise = cycle;
      if (tdn_ready !== 1'b1)
        fail("rst_core: tdn_ready and lnk_ready do not rise together");
      if (ready_rise < reset_rise + 64 || ready_rise > rise_after + 80)
        fail($sformatf("rst_core: lnk_ready rises %0d cycles after rst_n and %0d after the drain, expected 64 plus synchronization after the later",
                       ready_rise - reset_rise, ready_rise - drain_end));
      $display("rst_core: reset held %0d cycles, ports ready %0d cycles after release", reset_rise - reset_fall, ready_rise - reset_rise);
      if (pass == 1)
        $display("rst_core: drain over %0d cycles after release, ports ready %0d cycles after the drain",
                 drain_end - reset_rise, ready_rise - drain_end);
      #(drive_delay);
      lnk_valid = 1'b0;
      tdn_valid = 1'b0;
      drain = 1'b0;
      u_monitor.core_reset = 1'b0;

      // The probes reach a core whose streams are all inactive
      wait_core_out_of_reset();
      expect_error_bits((32'h1 << BIT_FLIT_ERR) | (32'h1 << BIT_TDN_ERR), "rst_core: flit and tile-done event in the first cycle after the reset");
      reg_read(REG_STATUS, data);
      if (data[7:4] !== 4'h0)
        fail($sformatf("rst_core: streams %b still active after the core reset", data[7:4]));

      // Commit again
      u_memory.disarm(fr_line_base[f]);
      u_monitor.geo_active[f] = 1'b0;
      stream_frame[s] = -1;
      reset_frame_progress(f);
      fr_context_written[f] = 1'b1;
      link_manual = 1'b0;
      tdn_manual = 1'b0;
    end

    // The whole frame after the second reset
    run_frames(f, f + 1);
  endtask

  // APB RESET ALONE
  task automatic run_rst_apb();
    int f;
    int s;
    int polls;
    logic [31:0] data;
    logic [31:0] count_before;
    logic error;
    f = 0;
    s = fr_stream[f];
    commit_frame(f);
    reg_read(REG_FRAME_COUNT, count_before);

    // Mid-traffic
    while (u_monitor.w_beats < 8)
      @(posedge clk);
    @(posedge pclk);
    #2.1 presetn = 1'b0;
    $display("rst_apb: presetn asserted at cycle %0d", cycle);
    repeat (3) @(posedge pclk);
    for (int i = 0; i < 5; i++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0 || irq !== 1'b0)
        fail($sformatf("rst_apb: apb_pready %b, irq %b during the APB reset", apb_pready, irq));
    end

    // An access in the first pclk cycle after the release
    @(posedge pclk);
    #1.0 presetn = 1'b1;
    u_apb.transfer(1'b0, REG_IRQ_ENABLE, 32'h0, 1'b1, data, error);
    if (error !== 1'b0 || data !== 32'h0)
      fail($sformatf("rst_apb: IRQ_ENABLE reads %h (PSLVERR %b) after the APB reset", data, error));
    for (int k = 0; k < CONTEXT_WORDS; k++) begin
      reg_read(context_address(s, 4 * k), data);
      if (data !== 32'h0)
        fail($sformatf("rst_apb: context register %h reads %h after the APB reset", context_address(s, 4 * k), data));
    end
    reg_read(REG_STATUS, data);
    if (data[8] !== 1'b0 || data[0] !== 1'b0 || (data[7:4] & ~(4'h1 << s)) != 4'h0)
      fail($sformatf("rst_apb: STATUS %h after the APB reset", data));
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);

    // The core finishes the frame on its own
    polls = 0;
    data = 32'hFFFFFFFF;
    while (data[4 + s] !== 1'b0 && polls < 4000) begin
      reg_read(REG_STATUS, data);
      polls = polls + 1;
    end
    if (data[4 + s] !== 1'b0)
      fail("rst_apb: the frame does not complete after the APB reset");
    check_landed(f, -1, $sformatf("STATUS[%0d] clear", 4 + s));
    reg_read(REG_IRQ_STATUS, data);
    if (data[s] === 1'b1)
      reg_write(REG_IRQ_STATUS, 32'h1 << s);
    check_frame_outcome(f);

    // No commit appears from the reset
    repeat (60) @(posedge pclk);
    reg_read(REG_STATUS, data);
    if (data[7:4] !== 4'h0 || data[8] !== 1'b0)
      fail($sformatf("rst_apb: STATUS %h shows a commit nobody made", data));
    reg_read(REG_FRAME_COUNT, data);
    if (data[8 * s +: 8] !== 8'(count_before[8 * s +: 8] + 1) || (data & ~(32'hFF << (8 * s))) !== (count_before & ~(32'hFF << (8 * s))))
      fail($sformatf("rst_apb: FRAME_COUNT %h, before the reset %h", data, count_before));

    // A new frame, whose context was lost with the reset
    if (frame_total > 1) begin
      run_frames(1, 2);
    end else begin
      reset_frame_progress(f);
      run_frames(0, 1);
    end
  endtask

  // FOUR-STATE CHECK
  task automatic run_xcheck();
    logic [31:0] data;
    logic irq_seen;
    link_manual = 1'b1;
    tdn_manual = 1'b1;
    repeat (200) @(posedge clk);
    reg_read(REG_STATUS, data);
    if (^data === 1'bx)
      fail($sformatf("STATUS reads %h", data));
    reg_write(context_address(0, 'h00), 32'h00400040);
    reg_write(context_address(0, 'h04), 32'h0);
    reg_write(REG_COMMIT, 32'h0);
    repeat (10) @(posedge pclk);
    send_manual_event(8'h00);
    repeat (40) @(posedge pclk);
    reg_read(REG_IRQ_STATUS, data);
    @(posedge pclk);
    irq_seen = irq;
    if (data[0] !== 1'b1 || irq_seen !== 1'b1)
      fail($sformatf("1x1 grid frame: IRQ_STATUS %h, irq %b", data, irq_seen));
    repeat (20) @(posedge clk);
  endtask

  // RUN SELECTION
  task automatic configure_run();
    int seed;
    if (test_name == "workload") begin
      case_name = "workload";
      tdn_mode = TDN_START;
      u_memory.b_latency_min = 24;
      u_memory.b_latency_max = 24;
    end else if (test_name == "basic8" || test_name == "basic10") begin
      case_name = test_name;
      tdn_mode = TDN_RANDOM;
      tdn_gap_max = 300;
      link_gap_pct = 10;
      link_gap_max = 4;
      u_memory.aw_ready_pct = 80;
      u_memory.w_ready_pct = 80;
      u_memory.b_latency_min = 10;
      u_memory.b_latency_max = 60;
      arm_at_beats = 256;
    end else if (test_name == "streams") begin
      case_name = "streams";
      tdn_mode = TDN_RANDOM;
      tdn_gap_max = 200;
      u_memory.aw_ready_pct = 90;
      u_memory.w_ready_pct = 90;
      u_memory.b_latency_min = 20;
      u_memory.b_latency_max = 40;
    end else if (test_name == "latency") begin
      case_name = "latency";
      tdn_mode = TDN_AFTER;
    end else if (test_name == "late_tdn") begin
      case_name = "basic8";
      tdn_mode = TDN_HELD;
    end else if (test_name == "errors") begin
      case_name = "errors";
      tdn_mode = TDN_START;
      free_slot_check = 1'b0;
    end else if (test_name == "rst_core" || test_name == "rst_wskid" || test_name == "rst_transpose") begin
      case_name = test_name == "rst_core" ? "basic8" : test_name == "rst_wskid" ? "basic10" : "grid2x2_8";
      tdn_mode = TDN_START;
      free_slot_check = 1'b0;
      u_memory.aw_ready_pct = 70;
      u_memory.w_ready_pct = 60;
      u_memory.b_latency_min = 80;
      u_memory.b_latency_max = 120;
    end else if (test_name == "rst_apb") begin
      case_name = "basic10";
      tdn_mode = TDN_START;
    end else if (test_name == "axi_bp") begin
      case_name = "streams";
      tdn_mode = TDN_RANDOM;
      tdn_gap_max = 100;
      link_gap_pct = 20;
      link_gap_max = 8;
      u_memory.aw_ready_pct = 30;
      u_memory.w_ready_pct = 40;
      u_memory.b_latency_min = 100;
      u_memory.b_latency_max = 250;
      u_memory.slverr_burst = 7;
      u_memory.landed_hold = 2000;
      axi_err_expected = 1'b1;
    end else if (test_name == "grid2x2_8" || test_name == "grid2x2_10" || test_name == "grid3x5_8"
                 || test_name == "grid3x5_10" || test_name == "grid8x8_8" || test_name == "grid8x8_10") begin
      case_name = test_name;
      tdn_mode = TDN_RANDOM;
      tdn_gap_max = 300;
      link_gap_pct = 10;
      link_gap_max = 4;
      u_memory.aw_ready_pct = 80;
      u_memory.w_ready_pct = 80;
      u_memory.b_latency_min = 10;
      u_memory.b_latency_max = 60;
      show_releases = 1'b1;
    end else if (test_name == "grid_reverse") begin
      case_name = "grid3x5_8";
      tdn_mode = TDN_RANDOM;
      tdn_gap_max = 2500;
      tdn_order = TDN_REVERSED;
    end else if (test_name == "grid_shuffle") begin
      case_name = "grid3x5_10";
      tdn_mode = TDN_RANDOM;
      tdn_gap_max = 2500;
      tdn_order = TDN_SHUFFLED;
    end else if (test_name == "grid_late") begin
      case_name = "grid2x2_10";
      tdn_mode = TDN_HELD;
    end else if (test_name == "crossing_orders") begin
      case_name = "crossing_orders";
      tdn_mode = TDN_RANDOM;
      tdn_gap_max = 2500;
      show_releases = 1'b1;
    end else if (test_name == "workload_grid") begin
      case_name = "workload_grid";
      tdn_mode = TDN_START;
    end else if (test_name == "errors_grid") begin
      case_name = "grid2x2_8";
      tdn_mode = TDN_START;
      free_slot_check = 1'b0;
    end else if (test_name == "latency_grid") begin
      case_name = "latency_grid";
      tdn_mode = TDN_AFTER;
    end else if (test_name == "wide8192") begin
      case_name = "wide8192";
      tdn_mode = TDN_START;
    end else if (test_name == "stall_crossing" || test_name == "stall_piece10" ||
             test_name == "stall_piece10_mid" || test_name == "stall_words10") begin
      case_name = test_name;
      tdn_mode = TDN_START;
      u_memory.b_latency_min = 20;
      u_memory.b_latency_max = 20;
    end else if (test_name == "gaps") begin
      case_name = "basic10";
      tdn_mode = TDN_RANDOM;
      tdn_gap_max = 2500;
      tdn_order = TDN_SHUFFLED;
      link_gap_pct = 50;
      link_gap_max = 12;
      u_memory.b_latency_min = 1;
      u_memory.b_latency_max = 4;
    end else begin
      if (!xcheck) begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_run();
      end
    end
    void'($value$plusargs("case=%s", case_name));
    seed = 0;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    u_memory.random_state = 32'h7F4A7C15 ^ (seed * 3);
    if (random_state == 0)
      random_state = 1;
    if (u_memory.random_state == 0)
      u_memory.random_state = 1;
  endtask

  // MAIN SEQUENCE
  initial begin : main
    for (int s = 0; s < 4; s++)
      stream_frame[s] = -1;
    for (int f = 0; f < MAX_FRAMES; f++)
      reset_frame_progress(f);
    if ($test$plusargs("xcheck"))
      xcheck = 1'b1;
    if ($value$plusargs("test=%s", test_name) == 0 && !xcheck) begin
      fail("no +test given");
      finish_run();
    end
    configure_run();
    $display("run %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);
    if (!xcheck)
      load_case();
    power_up();
    if (xcheck)
      run_xcheck();
    else if (test_name == "workload")
      run_workload();
    else if (test_name == "latency" || test_name == "latency_grid")
      run_latency();
    else if (test_name == "late_tdn" || test_name == "grid_late")
      run_late_tdn();
    else if (test_name == "errors")
      run_errors();
    else if (test_name == "errors_grid")
      run_errors_grid();
    else if (test_name == "workload_grid")
      run_workload_grid(1'b1);
    else if (test_name == "stall_crossing" || test_name == "stall_piece10" ||
             test_name == "stall_piece10_mid" || test_name == "stall_words10")
      run_workload_grid(1'b0);
    else if (test_name == "rst_core" || test_name == "rst_wskid" || test_name == "rst_transpose")
      run_rst_core();
    else if (test_name == "rst_apb")
      run_rst_apb();
    else
      run_frames(0, frame_total);
    if (test_name == "basic8" || test_name == "basic10")
      check_latency_in_traffic();
    if (axi_err_expected && !axi_err_seen)
      fail("a SLVERR response did not set AXI_ERR");
    if (test_name == "crossing_orders" && crossings_waiting == 0)
      fail("no crossing segment was full and searched before the last of its four tile-done events");
    finish_run();
  end

endmodule
