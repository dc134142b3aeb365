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

  // Length of the burst that W is sending, 0 before its address is taken
  function automatic int w_burst_beats();
    if (aw_ring_tail - aw_ring_head > w_ring_tail - w_ring_head)
      return aw_len_ring[(aw_ring_head + w_ring_tail - w_ring_head) % RING];
    return 0;
  endfunction

  // DRAIN TRACKING
  logic w_offer_before_drain = 1'b0;
  logic w_offering = 1'b0;
  logic aw_offering = 1'b0;

  // BURST SHAPES
  localparam int STROBE_RING = 4096;
  logic [39:0] aw_addr_ring [0:RING-1];
  logic        aw_drain_ring [0:RING-1];
  longint      w_start_ring [0:RING-1];
  logic        w_drain_ring [0:RING-1];
  logic [15:0] strobe_ring [0:STROBE_RING-1];
  logic        burst_in_drain = 1'b0;
  logic        core_reset = 1'b0;         // set by the bench from the fall of rst_n to the end of the drain
  int          shapes_checked = 0;

  // FRAME GEOMETRY, SET BY THE BENCH
  localparam int FRAMES = 64;
  localparam int KIND_VERTICAL = 0;
  localparam int KIND_CROSSING = 1;
  localparam int KIND_HORIZONTAL = 2;
  logic   geo_active [0:FRAMES-1];
  logic   geo_bd10 [0:FRAMES-1];
  int     geo_width [0:FRAMES-1];
  int     geo_height [0:FRAMES-1];
  longint geo_base [0:FRAMES-1][0:2];
  longint geo_stride [0:FRAMES-1][0:1];
  int     geo_cols [0:FRAMES-1];
  int     geo_col_start [0:FRAMES-1][0:7];
  int     geo_rows [0:FRAMES-1];
  int     geo_row_start [0:FRAMES-1][0:7];

  initial
    for (int f = 0; f < FRAMES; f++)
      geo_active[f] = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("AXI monitor: %s (cycle %0d)", message, cycle);
  endtask

  // OWNER OF A FRAME-BUFFER BYTE
  // A byte belongs to the vertical band of a tile-column edge (crossing rows
  // included), else to the horizontal band of a tile-row edge. The span is
  // what one burst of the owner writes in that row: the whole band line for a
  // vertical segment, the piece's columns inside one 16-column tile for a
  // horizontal one. With by_tile set, a horizontal band byte is given the
  // piece whose tile holds its column even when it lies in a vertical band,
  // which places a 10-bit row burst's beat that carries no strobes.
  function automatic logic piece_end_is(input int f, input int luma_column, input int end_kind);
    logic is_edge;
    is_edge = 1'b0;
    for (int c = 1; c < geo_cols[f]; c++)
      if (geo_col_start[f][c] == luma_column)
        is_edge = 1'b1;
    if (luma_column == 0 || luma_column == geo_width[f])
      return end_kind == 0;
    return is_edge ? end_kind == 1 : end_kind == 2;
  endfunction

  // Locating is done by tasks because Icarus takes no function output argument.
  task automatic locate(input int f, input longint address, input logic by_tile, output logic found,
                        output int plane, output int row, output int column,
                        output int kind, output int edge_index, output int field,
                        output int span_first, output int span_end, output int tile_start);
    longint offset;
    longint stride;
    int bps;
    int sub;
    int width;
    int height;
    int band;
    int start;
    int piece;
    int piece_low;
    int piece_high;
    bps = geo_bd10[f] ? 2 : 1;
    found = 1'b0;
    plane = -1;
    row = -1;
    column = -1;
    kind = -1;
    edge_index = -1;
    field = -1;
    span_first = 0;
    span_end = 0;
    tile_start = -1;
    for (int p = 0; p < 3; p++) begin
      sub = (p == 0) ? 0 : 1;
      width = geo_width[f] >> sub;
      height = geo_height[f] >> sub;
      stride = geo_stride[f][sub];
      band = (p == 0) ? 11 : 7;
      if (stride > 0 && address >= geo_base[f][p]) begin
        offset = address - geo_base[f][p];
        if (offset / stride < height && (offset % stride) / bps < width) begin
          plane = p;
          row = int'(offset / stride);
          column = int'((offset % stride) / bps);

          // Vertical bands
          if (!by_tile)
            for (int e = 0; e + 1 < geo_cols[f]; e++) begin
              start = geo_col_start[f][e + 1] >> sub;
              if (column >= start - band && column < start + band) begin
                edge_index = e;
                field = ((row << sub) + 8) / 64;
                kind = KIND_VERTICAL;
                for (int r = 1; r < geo_rows[f]; r++)
                  if (field > 0 && geo_row_start[f][r] == 64 * field)
                    kind = KIND_CROSSING;
                span_first = start - band;
                span_end = start + band;
                found = 1'b1;
                return;
              end
            end

          // Horizontal bands, in 16-column tiles of one piece
          for (int e = 0; e + 1 < geo_rows[f]; e++) begin
            start = geo_row_start[f][e + 1] >> sub;
            if (row >= start - band && row < start + band) begin
              piece = (column << sub) / 64;
              piece_low = (64 * piece) >> sub;
              piece_high = (64 * piece + 64) >> sub;
              span_first = piece_end_is(f, 64 * piece, 0) ? 0 : piece_end_is(f, 64 * piece, 1) ? piece_low + band : piece_low;
              span_end = piece_end_is(f, 64 * piece + 64, 0) ? width : piece_end_is(f, 64 * piece + 64, 1) ? piece_high - band : piece_high;
              tile_start = column & ~15;
              if (span_first < tile_start)
                span_first = tile_start;
              if (span_end > tile_start + 16)
                span_end = tile_start + 16;
              edge_index = e;
              field = piece;
              kind = KIND_HORIZONTAL;
              if (by_tile ? span_first < span_end : column >= span_first && column < span_end) begin
                found = 1'b1;
                return;
              end
              kind = -1;
              return;
            end
          end
          return;
        end
      end
    end
  endtask

  task automatic locate_active(input longint address, input logic by_tile, output int owner, output int plane,
                               output int row, output int column, output int kind, output int edge_index,
                               output int field, output int span_first, output int span_end, output int tile_start);
    logic found;
    owner = -1;
    for (int f = 0; f < FRAMES && owner < 0; f++)
      if (geo_active[f]) begin
        locate(f, address, by_tile, found, plane, row, column, kind, edge_index, field, span_first, span_end,
               tile_start);
        if (found)
          owner = f;
      end
  endtask

  // One burst against the shape of its owner's line or tile row: the beats
  // that the span touches (a horizontal tile row takes its tile's beats
  // whole), cut at 4 KB, with strobes exactly on the span's bytes.
  task automatic check_shape(input logic [39:0] address, input int beats, input longint first_beat);
    longint first_byte;
    longint line;
    longint low;
    longint high;
    longint page;
    longint span_low;
    longint span_high;
    longint beat_address;
    logic [15:0] expected;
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
    int bps;
    string owner;
    first_byte = -1;
    for (int i = 0; i < beats && first_byte < 0; i++)
      for (int b = 0; b < 16 && first_byte < 0; b++)
        if (strobe_ring[(first_beat + i) % STROBE_RING][b])
          first_byte = longint'(address) + 16 * i + b;
    if (first_byte >= 0)
      locate_active(first_byte, 1'b0, f, plane, row, column, kind, edge_index, field, span_first, span_end, tile_start);
    else
      locate_active(longint'(address), 1'b1, f, plane, row, column, kind, edge_index, field, span_first, span_end, tile_start);
    if (f < 0) begin
      fail($sformatf("burst at %h, %0d beats, %s", address, beats,
                     first_byte >= 0 ? "writes a byte in no output band of a running frame" : "carries no strobes and lies in no horizontal tile row"));
      return;
    end
    owner = $sformatf("frame %0d %s edge %0d %s %0d, plane %0d row %0d columns %0d to %0d", f,
                      kind == KIND_HORIZONTAL ? "horizontal" : kind == KIND_CROSSING ? "crossing" : "vertical",
                      edge_index, kind == KIND_HORIZONTAL ? "piece" : "stripe", field, plane, row, span_first, span_end - 1);
    bps = geo_bd10[f] ? 2 : 1;
    line = geo_base[f][plane] + longint'(row) * geo_stride[f][plane == 0 ? 0 : 1];
    span_low = line + span_first * bps;
    span_high = line + span_end * bps - 1;
    if (kind == KIND_HORIZONTAL) begin
      low = line + tile_start * bps;
      high = low + 16 * bps - 16;
    end else begin
      low = span_low & ~longint'(15);
      high = span_high & ~longint'(15);
    end
    page = (first_byte >= 0 ? first_byte : longint'(address)) & ~longint'(4095);
    if (low < page)
      low = page;
    if (high > page + 4096 - 16)
      high = page + 4096 - 16;
    if (longint'(address) != low || beats != (high - low) / 16 + 1) begin
      fail($sformatf("burst at %h with %0d beats, expected %h with %0d beats for %s",
                     address, beats, low, (high - low) / 16 + 1, owner));
      return;
    end
    for (int i = 0; i < beats; i++) begin
      beat_address = low + 16 * i;
      for (int b = 0; b < 16; b++)
        expected[b] = beat_address + b >= span_low && beat_address + b <= span_high;
      if (strobe_ring[(first_beat + i) % STROBE_RING] !== expected)
        fail($sformatf("beat %0d of the burst at %h: strobes %h, expected %h for %s",
                       i, address, strobe_ring[(first_beat + i) % STROBE_RING], expected, owner));
    end
    shapes_checked = shapes_checked + 1;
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
        aw_addr_ring[aw_ring_tail % RING] = awaddr;
        aw_drain_ring[aw_ring_tail % RING] = drain | core_reset;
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
        if (beats_in_burst == 0) begin
          w_start_ring[w_ring_tail % RING] = w_beats;
          burst_in_drain = 1'b0;
        end
        strobe_ring[w_beats % STROBE_RING] = wstrb;
        burst_in_drain = burst_in_drain | drain | core_reset;
        w_beats = w_beats + 1;
        beats_in_burst = beats_in_burst + 1;
        if (aw_ring_tail - aw_ring_head > w_ring_tail - w_ring_head) begin
          if (!wlast && beats_in_burst >= aw_len_ring[(aw_ring_head + w_ring_tail - w_ring_head) % RING])
            fail("axi_wlast missing on the last beat of a burst");
        end
        if (wlast) begin
          w_len_ring[w_ring_tail % RING] = beats_in_burst;
          w_drain_ring[w_ring_tail % RING] = burst_in_drain;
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

        // Bursts that the core reset drains carry no strobes and no shape
        else if (!aw_drain_ring[aw_ring_head % RING] && !w_drain_ring[w_ring_head % RING])
          check_shape(aw_addr_ring[aw_ring_head % RING], w_len_ring[w_ring_head % RING], w_start_ring[w_ring_head % RING]);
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
