// AXI4 write-channel protocol checker for the bench.
`timescale 1ns/1ps
module tb_axi_monitor (
  input logic         clk,
  input logic         enable,
  input logic         drain,          // core reset seen inside, new data beats must carry no strobes
  input logic         awvalid,
  input logic         awready,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [3:0]   awcache,
  input logic [2:0]   awprot,
  input logic         wvalid,
  input logic         wready,
  input logic [127:0] wdata,
  input logic [15:0]  wstrb,
  input logic         wlast,
  input logic         bvalid,
  input logic         bready
);

  localparam int MAX_OUTSTANDING = 16;
  localparam int RING = 256;

  int errors = 0;
  longint cycle = 0;

  // COUNTERS READ BY THE BENCH
  int aw_count = 0;
  int b_count = 0;
  int outstanding = 0;
  int w_bursts = 0;
  int beats_in_burst = 0;
  longint w_beats = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  int max_outstanding_seen = 0;

  // PREVIOUS CYCLE
  logic        aw_waiting = 1'b0;
  logic [39:0] aw_addr_held = '0;
  logic [7:0]  aw_len_held = '0;
  logic [3:0]  aw_cache_held = '0;
  logic [2:0]  aw_prot_held = '0;
  logic        w_waiting = 1'b0;
  logic [127:0] w_data_held = '0;
  logic [15:0] w_strb_held = '0;
  logic        w_last_held = 1'b0;

  // BURST LENGTHS IN ISSUE ORDER
  int aw_len_ring [0:RING-1];
  int w_len_ring [0:RING-1];
  int aw_ring_head = 0;
  int aw_ring_tail = 0;
  int w_ring_head = 0;
  int w_ring_tail = 0;

  // DRAIN TRACKING
  logic w_offer_before_drain = 1'b0;
  logic w_offering = 1'b0;
  logic aw_offering = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("AXI monitor: %s (cycle %0d)", message, cycle);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (enable) begin

      // VALID HELD AND PAYLOAD STABLE
      if (aw_waiting) begin
        if (!awvalid)
          fail("axi_awvalid withdrawn before axi_awready");
        else if (awaddr !== aw_addr_held || awlen !== aw_len_held || awcache !== aw_cache_held || awprot !== aw_prot_held)
          fail("AW payload changed while waiting for axi_awready");
      end
      if (w_waiting) begin
        if (!wvalid)
          fail("axi_wvalid withdrawn before axi_wready");
        else if (wdata !== w_data_held || wstrb !== w_strb_held || wlast !== w_last_held)
          fail("W payload changed while waiting for axi_wready");
      end

      // NEW OFFERS DURING A CORE RESET
      if (drain && awvalid && !aw_offering && w_bursts + (beats_in_burst > 0 ? 1 : 0) <= aw_count)
        fail("new burst address offered during the core reset");
      if (wvalid && !w_offering)
        w_offer_before_drain = !drain;

      // ADDRESS CHANNEL
      if (awvalid && awready) begin
        if (awcache !== 4'b0011)
          fail($sformatf("axi_awcache %b, expected 0011", awcache));
        if (awprot !== 3'b000)
          fail($sformatf("axi_awprot %b, expected 000", awprot));
        if ({4'b0, awaddr[11:4]} + {4'b0, awlen} + 12'd1 > 12'd256)
          fail($sformatf("burst at %h, awlen %0d crosses a 4 KB boundary", awaddr, awlen));
        aw_len_ring[aw_ring_tail % RING] = awlen + 1;
        aw_ring_tail = aw_ring_tail + 1;
        aw_count = aw_count + 1;
        outstanding = outstanding + 1;
      end

      // DATA CHANNEL
      if (wvalid && wready) begin
        if (drain && !w_offer_before_drain && wstrb != 16'h0)
          fail($sformatf("W beat with strobes %h during the core reset", wstrb));
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        w_beats = w_beats + 1;
        beats_in_burst = beats_in_burst + 1;
        if (aw_ring_tail - aw_ring_head > w_ring_tail - w_ring_head) begin
          if (!wlast && beats_in_burst >= aw_len_ring[(aw_ring_head + w_ring_tail - w_ring_head) % RING])
            fail("axi_wlast missing on the last beat of a burst");
        end
        if (wlast) begin
          w_len_ring[w_ring_tail % RING] = beats_in_burst;
          w_ring_tail = w_ring_tail + 1;
          w_bursts = w_bursts + 1;
          beats_in_burst = 0;
        end
      end

      // RESPONSE CHANNEL
      if (bvalid && bready) begin
        b_count = b_count + 1;
        if (outstanding == 0)
          fail("write response taken with no burst outstanding");
        else
          outstanding = outstanding - 1;
      end
      if (outstanding > MAX_OUTSTANDING)
        fail($sformatf("%0d bursts outstanding", outstanding));
      if (outstanding > max_outstanding_seen)
        max_outstanding_seen = outstanding;

      // BURST LENGTH AGAINST AWLEN
      while (aw_ring_head != aw_ring_tail && w_ring_head != w_ring_tail) begin
        if (aw_len_ring[aw_ring_head % RING] != w_len_ring[w_ring_head % RING])
          fail($sformatf("burst %0d has %0d beats, awlen gives %0d", w_ring_head, w_len_ring[w_ring_head % RING], aw_len_ring[aw_ring_head % RING]));
        aw_ring_head = aw_ring_head + 1;
        w_ring_head = w_ring_head + 1;
      end
      if (aw_ring_tail - aw_ring_head >= RING || w_ring_tail - w_ring_head >= RING)
        fail("more than 256 bursts between address and data");
    end

    aw_waiting <= awvalid && !awready;
    aw_addr_held <= awaddr;
    aw_len_held <= awlen;
    aw_cache_held <= awcache;
    aw_prot_held <= awprot;
    aw_offering <= awvalid && !awready;
    w_waiting <= wvalid && !wready;
    w_data_held <= wdata;
    w_strb_held <= wstrb;
    w_last_held <= wlast;
    w_offering <= wvalid && !wready;
  end

  // Every address has its data and every burst its response
  task automatic check_idle(output int problems);
    problems = 0;
    if (outstanding != 0) begin
      fail($sformatf("%0d bursts without a write response at the end", outstanding));
      problems = problems + 1;
    end
    if (aw_count != w_bursts || beats_in_burst != 0) begin
      fail($sformatf("%0d burst addresses against %0d data bursts (%0d beats open) at the end", aw_count, w_bursts, beats_in_burst));
      problems = problems + 1;
    end
  endtask

endmodule
