// Testbench of the reset control, APB registers and clock-domain crossing.

module tb_ctrl;
  import cdlr_pkg::*;

  // CLOCKS AND PINS
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic scan_en = 0;
  int pclk_half = 5170;

  always #500 clk = ~clk;
  always #(pclk_half) pclk = ~pclk;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  // DUT
  logic core_rst, axi_rst, axi_drain_req, axi_drain_done, apb_rst;
  logic commit_valid, arm_valid;
  logic [1:0] commit_stream_apb;
  ctx_t commit_ctx;
  logic view_core_rst, view_commit_busy;
  logic [3:0] view_active, evt_done;
  logic [31:0] view_frame_count;
  logic [23:0] view_latency;
  logic [2:0] view_latency_valid;
  logic evt_flit_err, evt_tdn_err, evt_axi_err;
  logic [3:0] stream_active = 0;
  logic frame_done = 0;
  logic [1:0] frame_stream = 0;
  logic flit_err = 0, tdn_err = 0, axi_err = 0;
  logic [23:0] latency = 0;
  logic [2:0] latency_valid = 0;
  ctx_t [3:0] ctx;
  logic commit_pulse, lat_arm;
  logic [1:0] commit_stream;

  cdlr_rst_ctrl u_rst (.*);

  cdlr_apb_regs u_apb (
    .commit_stream(commit_stream_apb),
    .*
  );

  cdlr_cdc u_cdc (
    .commit_stream_in(commit_stream_apb),
    .commit_ctx_in(commit_ctx),
    .*
  );

  // CORE MODEL
  int drain_cycles = 0;
  int errors = 0;
  int commits_seen = 0;
  int arms_seen = 0;
  logic [31:0] expect_width [4];

  logic core_rst_before = 0;

  always @(posedge clk) begin
    core_rst_before <= core_rst;
    axi_drain_done <= axi_drain_req && drain_cycles > 20;
    drain_cycles <= axi_drain_req ? drain_cycles + 1 : 0;
    if (core_rst) begin
      stream_active <= 0;
    end else if (commit_pulse) begin
      stream_active[commit_stream] <= 1;
    end
    if (commit_pulse) begin
      commits_seen++;
      // A commit detected just before the reset may pulse in its first cycle,
      // where the reset of the receiving unit takes priority.
      if (core_rst && core_rst_before) begin
        $display("ERROR commit pulse during core reset");
        errors++;
      end
      if (ctx[commit_stream].width != expect_width[commit_stream][15:0]) begin
        $display("ERROR stream %0d loaded width %h, expected %h", commit_stream,
                 ctx[commit_stream].width, expect_width[commit_stream][15:0]);
        errors++;
      end
    end
    if (lat_arm) begin
      arms_seen++;
    end
  end

  // Commit-to-STATUS time in pclk cycles, over every commit that is not
  // disturbed by a reset
  int commit_wait = -1;
  int commit_wait_max = 0;

  always @(posedge pclk) begin
    if (apb_rst || core_rst) begin
      commit_wait <= -1;
    end else if (commit_valid) begin
      commit_wait <= 0;
    end else if (commit_wait >= 0 && view_commit_busy) begin
      commit_wait <= commit_wait + 1;
    end else if (commit_wait >= 0) begin
      if (commit_wait + 1 > commit_wait_max) commit_wait_max = commit_wait + 1;
      commit_wait <= -1;
    end
  end

  // APB TASKS
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    rdata = apb_prdata;
    err = apb_pslverr;
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] unused;
    apb_access(1, addr, data, unused, err);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic err;
    apb_access(0, addr, 0, rdata, err);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] status;
    int n = 0;
    do begin
      apb_read(12'h004, status);
      n++;
    end while ((status & mask) != value && n < limit);
    check((status & mask) == value, $sformatf("STATUS %h, waited for %h under mask %h", status, value, mask));
  endtask

  task automatic setup_stream(input int s, input logic [31:0] size);
    logic err;
    apb_write(12'(32'h100 + 32'h80 * s), size, err);
    apb_write(12'(32'h104 + 32'h80 * s), 32'h0000_0030, err);
    expect_width[s] = size;
  endtask

  task automatic finish_frame(input int s);
    @(posedge clk);
    #1;
    frame_done = 1;
    frame_stream = 2'(s);
    stream_active[s] = 0;
    @(posedge clk);
    #1;
    frame_done = 0;
  endtask

  // TESTS
  logic [31:0] rd;
  logic err;
  int base_count;

  initial begin
    repeat (20) @(posedge pclk);
    rst_n = 1;
    presetn = 1;
    repeat (10) @(posedge pclk);

    // Registers and ID
    apb_read(12'h000, rd);
    check(rd == 32'h4344_4C52, "ID");
    apb_write(12'h140, 32'h1234_5670, err);
    apb_read(12'h140, rd);
    check(rd == 32'h1234_5670, "STRIDE readback");
    apb_write(12'h104, 32'hFFFF_FFFF, err);
    apb_read(12'h104, rd);
    check(rd == 32'h0000_3771, "FORMAT keeps only its fields");
    apb_read(12'h102, rd);
    check(rd == 0, "unaligned read is zero");
    apb_read(12'h144, rd);
    check(rd == 0, "address past the context is zero");

    // Commit and refusals
    setup_stream(1, 32'h0100_0200);
    apb_write(12'h184, 32'h0000_0130, err);
    apb_write(12'h010, 1, err);
    check(err, "commit of a two-row grid is refused");
    apb_write(12'h184, 32'h0000_0030, err);
    base_count = commits_seen;
    apb_write(12'h010, 1, err);
    check(!err, "commit accepted");
    apb_write(12'h010, 2, err);
    check(err, "commit while one is in flight is refused");
    wait_status(32'h0000_01F1, 32'h0000_0020, 12);
    check(commits_seen == base_count + 1, "one commit pulse");
    apb_write(12'h010, 1, err);
    check(err, "commit of an active stream is refused");

    // Frame completion and interrupts
    apb_write(12'h00C, 32'h0000_0402, err);
    finish_frame(1);
    wait_status(32'h0000_00F0, 32'h0000_0000, 12);
    repeat (4) @(posedge pclk);
    apb_read(12'h008, rd);
    check(rd == 32'h0000_0002, $sformatf("DONE[1] set, IRQ_STATUS %h", rd));
    check(irq, "irq raised");
    apb_read(12'h014, rd);
    check(rd == 32'h0000_0100, "FRAME_COUNT of stream 1");
    apb_write(12'h008, 32'h0000_0002, err);
    @(posedge pclk);
    check(!irq, "irq cleared");
    @(posedge clk);
    #1;
    flit_err = 1;
    tdn_err = 1;
    @(posedge clk);
    #1;
    flit_err = 0;
    tdn_err = 0;
    repeat (8) @(posedge pclk);
    apb_read(12'h008, rd);
    check(rd == 32'h0000_0300, $sformatf("FLIT_ERR and TDN_ERR set, IRQ_STATUS %h", rd));
    check(!irq, "irq stays low for disabled bits");
    apb_write(12'h008, 32'h0000_0300, err);

    // Latency arm
    latency = 24'h030201;
    latency_valid = 3'b111;
    repeat (8) @(posedge pclk);
    apb_read(12'h018, rd);
    check(rd == 32'h0703_0201, "LATENCY shows the monitor");
    // The lanes give D in every field, so only this bench moves each bit of
    // the status word's latency both ways.
    latency = ~24'h030201;
    latency_valid = 3'b000;
    repeat (8) @(posedge pclk);
    apb_read(12'h018, rd);
    check(rd == 32'h00FC_FDFE, $sformatf("LATENCY shows the inverted monitor, %h", rd));
    latency = 24'h030201;
    latency_valid = 3'b111;
    repeat (8) @(posedge pclk);
    base_count = arms_seen;
    apb_write(12'h01C, 0, err);
    apb_read(12'h018, rd);
    check(rd == 0, "LATENCY reads zero right after arm");
    repeat (8) @(posedge pclk);
    check(arms_seen == base_count + 1, "one arm pulse");

    // PRESETN ALONE IN MID-HANDSHAKE
    // The reset lands at every clk phase of the commit crossing. After it the
    // first access is a COMMIT, which must be refused or take effect once.
    for (int offset = 0; offset < 60; offset++) begin
      int expected;
      int s;
      logic [31:0] status;
      s = offset % 2 == 0 ? 2 : 3;
      setup_stream(s, 32'h0040_0000 + 32'(offset));
      base_count = commits_seen;
      apb_write(12'h010, 32'(s), err);
      check(!err, $sformatf("commit base_count presetn, offset %0d", offset));
      repeat (offset) @(posedge clk);
      #1;
      presetn = 0;
      repeat (1 + offset % 4) @(posedge pclk);
      #1;
      presetn = 1;
      wait (apb_pready);
      apb_write(12'h010, 32'(s), err);
      check(err, "commit in the first access after presetn is refused");
      repeat (40) @(posedge pclk);
      expected = stream_active[s] ? base_count + 1 : base_count;
      check(commits_seen == expected, $sformatf("commit count %0d, expected %0d, offset %0d",
                                                commits_seen, expected, offset));
      apb_read(12'h004, status);
      check(status[4+s] == stream_active[s], "STATUS agrees with the core after presetn");
      check(!status[8], "no commit in flight after presetn");
      if (stream_active[s]) begin
        finish_frame(s);
      end
      wait_status(32'h0000_01F0, 32'h0000_0000, 12);
    end

    // RST_N ALONE IN MID-HANDSHAKE
    for (int offset = 0; offset < 60; offset++) begin
      logic [31:0] status;
      setup_stream(0, 32'h0050_0000 + 32'(offset));
      base_count = commits_seen;
      apb_write(12'h010, 0, err);
      check(!err, "commit base_count rst_n");
      repeat (offset / 4) @(posedge clk);
      #1;
      rst_n = 0;
      repeat (1 + offset % 3) @(posedge clk);
      #1;
      rst_n = 1;
      check(commits_seen <= base_count + 1, "at most one commit pulse");
      wait (core_rst);
      wait (!core_rst);
      @(posedge clk);
      check(stream_active == 0, "every stream inactive after core reset");
      wait_status(32'h0000_01F1, 32'h0000_0000, 20);
      apb_write(12'h010, 0, err);
      check(!err, "commit in the first access after the core reset is seen");
      wait_status(32'h0000_01F1, 32'h0000_0010, 12);
      check(commits_seen == base_count + 1 || commits_seen == base_count + 2, "commit after core reset lands");
      finish_frame(0);
      wait_status(32'h0000_01F0, 32'h0000_0000, 12);
    end

    // Reset sequence: drain before the AXI reset, 64-cycle stretch after
    // rst_n rises, and no drain on a full reset
    begin
      int release_cycles;
      @(posedge clk);
      #1;
      rst_n = 0;
      repeat (4) @(posedge clk);
      #1;
      check(core_rst && axi_drain_req && !axi_rst, "rst_n alone starts with a drain");
      wait (axi_drain_done);
      repeat (2) @(posedge clk);
      #1;
      check(axi_rst && !axi_drain_req, "AXI reset after the drain");
      rst_n = 1;
      release_cycles = 0;
      while (core_rst) begin
        @(posedge clk);
        #1;
        release_cycles++;
      end
      check(release_cycles >= 66 && release_cycles <= 68,
            $sformatf("core reset ends %0d cycles after rst_n rises", release_cycles));
      check(!axi_rst, "AXI reset ends with the core reset");
      rst_n = 0;
      presetn = 0;
      repeat (4) @(posedge clk);
      #1;
      check(core_rst && axi_rst && !axi_drain_req, "full reset resets the AXI master at once");
      repeat (20) @(posedge pclk);
      rst_n = 1;
      presetn = 1;
      wait_status(32'h0000_0101, 32'h0000_0000, 40);
    end

    // Commit refused while the core is in reset
    rst_n = 0;
    repeat (10) @(posedge pclk);
    apb_read(12'h004, rd);
    check(rd[0], "STATUS[0] in core reset");
    apb_write(12'h010, 0, err);
    check(err, "commit refused in core reset");
    rst_n = 1;
    wait_status(32'h0000_0001, 32'h0000_0000, 20);

    if (errors == 0) begin
      $display("PASS tb_ctrl commits=%0d commit_to_status_max_pclk=%0d", commits_seen, commit_wait_max);
    end else begin
      $display("FAIL tb_ctrl errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL tb_ctrl time-out");
    $finish;
  end

endmodule
