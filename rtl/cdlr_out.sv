// Output line assembly, byte packing and burst formation for the AXI master.
module cdlr_out
  import cdlr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  ctx_t [3:0] ctx,

  // lines and samples
  input  logic line_push,
  input  line_desc_t line_desc,
  output logic line_ready,
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][9:0] lane_sample,

  // bursts and beats to the AXI master
  output logic brst_valid,
  input  logic brst_ready,
  output logic [39:0] brst_addr,
  output logic [7:0] brst_len,
  output logic [1:0] brst_stream,
  output logic beat_valid,
  input  logic beat_ready,
  output logic [127:0] beat_data,
  output logic [15:0] beat_strb,

  // transposition buffer in u_prm
  output logic prm_req,
  output logic prm_we,
  output logic [7:0] prm_addr,
  output logic [63:0] prm_wdata,
  input  logic prm_grant,
  input  logic [63:0] prm_rdata,
  input  logic prm_yield,              // a link write waits for u_prm (a clock late)

  output logic seg_written,
  output logic [1:0] seg_stream
);

  localparam int LINES = 6;
  localparam int LINE_MAX = 22;

  function automatic logic [2:0] next_line(input logic [2:0] index);
    return index == 3'(LINES - 1) ? 3'd0 : index + 3'd1;
  endfunction

  function automatic logic [2:0] line_after(input logic [2:0] index, input logic [2:0] distance);
    logic [3:0] sum;
    sum = 4'(index) + 4'(distance);
    return sum >= 4'(LINES) ? 3'(sum - 4'(LINES)) : sum[2:0];
  endfunction

  function automatic logic [LINES-1:0] rotate(input logic [LINES-1:0] select, input logic [2:0] distance);
    logic [LINES-1:0] result;
    for (int i = 0; i < LINES; i++) begin
      result[line_after(3'(i), distance)] = select[i];
    end
    return result;
  endfunction

  // LINE DESCRIPTORS
  typedef struct packed {
    logic found;                          // the head line starts a closed group
    logic [2:0] size;
    logic [LINES-1:0] lines;
    logic [2:0] end_index;
    logic [2:0] next_index;               // head after the group
    logic [LINES-1:0] next_select;
    logic [3:0] fields;                   // fields of the word the group covers
    logic [3:0][LINES-1:0] field_select;  // line of each covered field
    logic [1:0] word;                     // group within its tile
    logic [4:0] last_row;
    logic tile_end;
    logic seg_last;
  } group_t;

  line_desc_t [LINES-1:0] desc_fifo;
  group_t head_group;
  logic [LINES-1:0] head_lines;               // plain copies for Icarus 13, which
  logic [3:0][LINES-1:0] head_field_select;   // indexes no struct member
  logic push_held;
  line_desc_t push_desc;
  logic [2:0] push_index;
  logic [2:0] fill_index;
  logic [LINES-1:0] take_select;  // one-hot head line
  logic [2:0] head_index;
  logic [2:0] held;
  logic take_line;
  logic group_free;               // a transposed group leaves the line store
  logic [4:0] fill_count;
  logic [5:0] fill_length;
  logic [$clog2(LANES+1)-1:0] valid_lanes;
  logic fill_done;

  always_comb begin
    valid_lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      valid_lanes = valid_lanes + $bits(valid_lanes)'(lane_valid[l]);
    end
  end

  // A line's first samples can follow its push by one cycle, before the
  // descriptor reaches the buffer, so its length is taken from the push
  // register then.
  assign fill_length = push_held && push_index == fill_index ? push_desc.count : desc_fifo[fill_index].count;
  assign fill_done = |lane_valid && 6'(fill_count) + 6'(valid_lanes) >= fill_length;

  // The push and its descriptor are registered before they reach the
  // descriptor buffer, so the sequencer's start decision drives only a few
  // flops. The line count still takes the push and the frees in their own
  // cycle: every outcome is formed ahead from registers, and line_push,
  // take_line and group_free only select one.
  logic [1:0][2:0] held_none;     // no line leaves, without and with a push
  logic [1:0][2:0] held_line;     // a vertical line leaves
  logic [1:0][2:0] held_group;    // the head group leaves
  logic [1:0][2:0] held_next;
  logic [1:0] ready_none;
  logic [1:0] ready_line;
  logic [1:0] ready_group;
  logic [1:0] ready_next;

  assign held_none = {held + 3'd1, held};
  assign held_line = {held, held - 3'd1};
  assign held_group = {held + 3'd1 - head_group.size, held - head_group.size};
  assign held_next = take_line ? held_line : group_free ? held_group : held_none;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ready_none[p] = held_none[p] < 3'(LINES);
      ready_line[p] = held_line[p] < 3'(LINES);
      ready_group[p] = held_group[p] < 3'(LINES);
    end
  end

  assign ready_next = take_line ? ready_line : group_free ? ready_group : ready_none;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_held <= 1'b0;
      push_index <= '0;
      fill_index <= '0;
      fill_count <= '0;
      held <= '0;
      line_ready <= 1'b0;
    end else begin
      push_held <= line_push;
      if (push_held) begin
        push_index <= next_line(push_index);
      end
      if (fill_done) begin
        fill_index <= next_line(fill_index);
        fill_count <= '0;
      end else if (|lane_valid) begin
        fill_count <= fill_count + 5'(valid_lanes);
      end
      held <= held_next[line_push];
      line_ready <= ready_next[line_push];
    end
  end

  always_ff @(posedge clk) begin
    push_desc <= line_desc;
    if (push_held) begin
      desc_fifo[push_index] <= push_desc;
    end
  end

  // Each transposed line carries the ends of its 4-column group and
  // 16-column tile. A group or tile also ends at the last line of a piece,
  // which at a vertical tile edge X is column X-12 (chroma X/2-8), off the
  // 4-column grid. The piece ends at frame edges and superblocks lie on it.
  logic [13:0] piece_end;
  logic push_piece_last;
  logic [LINES-1:0] line_orient;
  logic [LINES-1:0] line_group_end;
  logic [LINES-1:0] line_tile_end;
  logic [LINES-1:0] line_listed;  // descriptor in the buffer

  assign piece_end = 14'(push_desc.col) + (push_desc.plane == 2'd0 ? 14'd12 : 14'd8);

  // Tile starts pass through a whole-field variable because Icarus takes a
  // variable index only in the last packed dimension.
  always_comb begin
    logic [6:0][7:0] col_start;
    col_start = ctx[push_desc.stream].tile_col_start;
    push_piece_last = 1'b0;
    for (int j = 0; j < 7; j++) begin
      if (j < int'(ctx[push_desc.stream].tile_cols_m1)) begin
        if (push_desc.plane == 2'd0 && piece_end == {col_start[j], 6'd0}) begin
          push_piece_last = 1'b1;
        end
        if (push_desc.plane != 2'd0 && piece_end == {1'b0, col_start[j], 5'd0}) begin
          push_piece_last = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_held) begin
      line_orient[push_index] <= push_desc.orient;
      line_group_end[push_index] <= push_desc.orient && (push_desc.col[1:0] == 2'd3 || push_piece_last);
      line_tile_end[push_index] <= push_desc.orient && (push_desc.col[3:0] == 4'd15 || push_piece_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_listed <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (push_held && push_index == 3'(i)) begin
          line_listed[i] <= 1'b1;
        end else if ((take_line || group_free) && take_select[i]) begin
          line_listed[i] <= 1'b0;
        end else if (group_free && head_lines[i]) begin
          line_listed[i] <= 1'b0;
        end
      end
    end
  end

  // A line holds at most 22 samples, the luma restoration band. The check is
  // clocked and held off until the end of the first reset, so that unknown
  // or random inputs before it never trip the check.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && line_push) begin
      a_line_count: assert (line_desc.count != 0 && line_desc.count <= 6'(LINE_MAX));
    end
  end

  // ACTIVITY
  logic active;
  logic gclk;
  logic prep_busy;
  logic issue_busy;
  logic transpose_busy;

  always_ff @(posedge clk) begin
    active <= rst || line_push || |lane_valid || held != 0 || prep_busy || issue_busy || transpose_busy;
  end

  cdlr_icg u_icg (
    .clk    (clk),
    .en     (active),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // SAMPLE STORE
  logic [9:0] line_store [LINES][LINE_MAX];
  logic [LINES-1:0] line_complete;

  always_ff @(posedge gclk) begin
    for (int p = 0; p < LINE_MAX; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] && 32'(fill_count) + l == p) begin
          line_store[fill_index][p] <= lane_sample[l];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      line_complete <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (fill_done && fill_index == 3'(i)) begin
          line_complete[i] <= 1'b1;
        end else if ((take_line || group_free) && take_select[i]) begin
          line_complete[i] <= 1'b0;
        end else if (group_free && head_lines[i]) begin
          line_complete[i] <= 1'b0;
        end
      end
    end
  end

  // ADDRESS PIPELINE
  // Each line's frame-buffer address is formed while its samples arrive. The
  // fifteen terms (thirteen partial products of row and stride, the base and
  // the column offset) are reduced to three in carry-save form in one stage.
  // The last carry-save level shares the next stage with the first 10-bit
  // carry-propagate add, and three more 10-bit stages finish the sum, because
  // a 40-bit ripple add does not fit one cycle at the slow corner.
  typedef logic [1:0][39:0] pair_t;

  function automatic pair_t csa(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    pair_t result;
    result[0] = a ^ b ^ c;
    result[1] = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
    return result;
  endfunction

  logic [2:0] address_index;
  logic address_start;
  logic start_bd10;
  logic [39:0] start_base;
  logic [15:0] start_stride;
  logic [14:0][39:0] term;
  pair_t [4:0] level1;
  pair_t [3:0] level2;
  pair_t [1:0] level3;
  pair_t level4;
  pair_t level5;
  pair_t level6;

  assign address_start = address_index != push_index;

  // The address of a line always starts in the clock after its push reaches
  // the descriptor buffer, so its row, column and context select are taken
  // from the push register a clock ahead, the select as one bit for each
  // stream and plane.
  logic [11:0] start_pick;             // plane p of stream s at 3s + p
  logic [12:0] start_row;
  logic [12:0] start_col;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 3; p++) begin
        start_pick[3 * s + p] <= push_desc.stream == 2'(s) && (push_desc.plane == 2'(p) || (p == 2 && push_desc.plane == 2'd3));
      end
    end
    start_row <= push_desc.row;
    // A transposed line gets the address of its tile's first column
    start_col <= push_desc.orient ? {push_desc.col[12:4], 4'd0} : push_desc.col;
  end

  logic [3:0][39:0] stream_base;
  logic [3:0][15:0] stream_stride;
  logic [3:0]       stream_bd10;

  for (genvar s = 0; s < 4; s++) begin : g_stream_pick
    assign stream_base[s] = (ctx[s].y_base & {40{start_pick[3 * s]}}) | (ctx[s].u_base & {40{start_pick[3 * s + 1]}})
                          | (ctx[s].v_base & {40{start_pick[3 * s + 2]}});
    assign stream_stride[s] = (ctx[s].y_stride & {16{start_pick[3 * s]}})
                            | (ctx[s].uv_stride & {16{start_pick[3 * s + 1] | start_pick[3 * s + 2]}});
    assign stream_bd10[s] = ctx[s].bd10 && (|start_pick[3 * s +: 3]);
  end

  assign start_base = stream_base[0] | stream_base[1] | stream_base[2] | stream_base[3];
  assign start_stride = stream_stride[0] | stream_stride[1] | stream_stride[2] | stream_stride[3];
  assign start_bd10 = |stream_bd10;

  // Operands are registered before the tree to keep the context selection
  // out of the adder stage.
  logic select_valid;
  logic [2:0] select_index;
  logic [12:0] select_row;
  logic [15:0] select_stride;
  logic [39:0] select_base;
  logic [13:0] select_offset;

  always_ff @(posedge gclk) begin
    select_index <= address_index;
    select_row <= start_row;
    select_stride <= start_stride;
    select_base <= start_base;
    select_offset <= start_bd10 ? {start_col, 1'b0} : {1'b0, start_col};
  end

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      term[i] = select_row[i] ? 40'(select_stride) << i : 40'd0;
    end
    term[13] = select_base;
    term[14] = 40'(select_offset);
  end

  // CARRY-SAVE TREE
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      level1[i] = csa(term[3*i], term[3*i+1], term[3*i+2]);
    end
    level2[0] = csa(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = csa(level1[1][1], level1[2][0], level1[2][1]);
    level2[2] = csa(level1[3][0], level1[3][1], level1[4][0]);
    level2[3] = {40'd0, level1[4][1]};
    level3[0] = csa(level2[0][0], level2[0][1], level2[1][0]);
    level3[1] = csa(level2[1][1], level2[2][0], level2[2][1]);
    level4 = csa(level3[0][0], level3[0][1], level3[1][0]);
    level5 = csa(level4[0], level4[1], level3[1][1]);
  end

  // Carry-propagate stages
  logic [3:0] stage_valid;
  logic [2:0] stage_index [4];
  logic [3:0] stage_carry;
  logic [39:0] stage_sum [4];
  logic [39:0] stage_second [4];
  logic [39:0] stage_third;

  assign level6 = csa(stage_sum[0], stage_second[0], stage_third);

  always_ff @(posedge gclk) begin
    if (rst) begin
      address_index <= '0;
      select_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (address_start) begin
        address_index <= next_line(address_index);
      end
      select_valid <= address_start;
      stage_valid <= {stage_valid[2:0], select_valid};
    end
  end

  always_ff @(posedge gclk) begin
    stage_index[0] <= select_index;
    stage_sum[0] <= level5[0];
    stage_second[0] <= level5[1];
    stage_third <= level2[3][0];
    stage_carry[0] <= 1'b0;
    for (int k = 1; k < 4; k++) begin
      logic [39:0] sum_in;
      logic [39:0] second_in;
      logic [10:0] part;
      sum_in = k == 1 ? level6[0] : stage_sum[k-1];
      second_in = k == 1 ? level6[1] : stage_second[k-1];
      part = 11'(sum_in[10*(k-1) +: 10]) + 11'(second_in[10*(k-1) +: 10]) + 11'(stage_carry[k-1]);
      stage_index[k] <= stage_index[k-1];
      stage_sum[k] <= sum_in;
      stage_sum[k][10*(k-1) +: 10] <= part[9:0];
      stage_second[k] <= second_in;
      stage_carry[k] <= part[10];
    end
  end

  logic [39:0] line_addr [LINES];
  logic [LINES-1:0] line_bd10;
  logic [LINES-1:0] addr_ready;
  logic [9:0] top_part;

  assign top_part = stage_sum[3][39:30] + stage_second[3][39:30] + 10'(stage_carry[3]);

  always_ff @(posedge gclk) begin
    if (stage_valid[3]) begin
      line_addr[stage_index[3]] <= {top_part, stage_sum[3][29:0]};
    end
    if (address_start) begin
      line_bd10[address_index] <= start_bd10;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      addr_ready <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (stage_valid[3] && stage_index[3] == 3'(i)) begin
          addr_ready[i] <= 1'b1;
        end else if ((take_line || group_free) && take_select[i]) begin
          addr_ready[i] <= 1'b0;
        end else if (group_free && head_lines[i]) begin
          addr_ready[i] <= 1'b0;
        end
      end
    end
  end

  // BYTE PACKING
  // A vertical line leaves its buffer when its samples and its address are
  // both in and the issue registers are free.
  logic [9:0] take_samples [LINE_MAX];
  logic take_bd10;
  logic take_bd10_bytes;          // take_bd10 for the byte count alone
  logic [39:0] take_addr;
  logic [5:0] take_bytes;
  logic [63:0][7:0] line_bytes;
  logic [63:0] line_mask;
  logic issue_accept;
  logic [1:0] bursts_sent;
  logic take_burst;
  logic take_beat;
  logic [5:0] take_count;
  logic take_last;
  logic [1:0] take_stream;
  logic head_ready;               // the head line is a vertical line ready to go
  logic row_ready;                // a row of a transposed tile is held, ready to go
  logic take_row;

  // The head line is selected by a one-hot register, which keeps an index
  // decode out of the 220-bit sample multiplexer.
  always_comb begin
    take_addr = '0;
    take_count = '0;
    take_last = 1'b0;
    take_stream = '0;
    for (int p = 0; p < LINE_MAX; p++) begin
      take_samples[p] = '0;
    end
    for (int i = 0; i < LINES; i++) begin
      take_addr = take_addr | (line_addr[i] & {40{take_select[i]}});
      take_count = take_count | (desc_fifo[i].count & {6{take_select[i]}});
      take_last = take_last | (desc_fifo[i].seg_last & take_select[i]);
      take_stream = take_stream | (desc_fifo[i].stream & {2{take_select[i]}});
      for (int p = 0; p < LINE_MAX; p++) begin
        take_samples[p] = take_samples[p] | (line_store[i][p] & {10{take_select[i]}});
      end
    end
  end

  // Vertical lines go first. Tile rows wait at most one line, because the
  // lanes give one line in 14 clocks or more.
  assign take_bytes = take_bd10_bytes ? {take_count[4:0], 1'b0} : take_count;
  assign head_ready = |(take_select & line_complete & addr_ready & ~line_orient);
  assign take_line = head_ready && issue_accept;
  assign take_row = row_ready && !head_ready && issue_accept;
  assign prep_busy = |stage_valid || select_valid || address_start;

  always_ff @(posedge gclk) begin
    if (rst) begin
      take_select <= LINES'(1);
      head_index <= '0;
    end else if (take_line) begin
      take_select <= rotate(take_select, 3'd1);
      head_index <= next_line(head_index);
    end else if (group_free) begin
      take_select <= head_group.next_select;
      head_index <= head_group.next_index;
    end
  end

  // The byte offset and bit depth of the next line to take drive every byte
  // lane of the packer, so they come from their own registers, loaded from
  // the line that will be at the head in the next cycle. Both are formed for
  // each way the head can move, and take_line and group_free only pick one.
  logic [LINES-1:0] stage_hit;
  logic [LINES-1:0] start_hit;
  logic [2:0][LINES-1:0] head_choice;   // head kept, after a line, after the group
  logic [2:0][3:0] offset_choice;
  logic [2:0] bd10_choice;
  logic [1:0] head_move;
  logic [3:0] head_offset;

  assign head_choice[0] = take_select;
  assign head_choice[1] = rotate(take_select, 3'd1);
  assign head_choice[2] = head_group.next_select;
  assign head_move = take_line ? 2'd1 : group_free ? 2'd2 : 2'd0;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      stage_hit[i] = stage_valid[3] && stage_index[3] == 3'(i);
      start_hit[i] = address_start && address_index == 3'(i);
    end
    for (int c = 0; c < 3; c++) begin
      logic [LINES-1:0] choice;
      choice = head_choice[c];
      offset_choice[c] = '0;
      for (int i = 0; i < LINES; i++) begin
        offset_choice[c] = offset_choice[c] | (line_addr[i][3:0] & {4{choice[i]}});
      end
      if (|(head_choice[c] & stage_hit)) begin
        offset_choice[c] = stage_sum[3][3:0];
      end
      bd10_choice[c] = |(head_choice[c] & start_hit) ? start_bd10 : |(head_choice[c] & line_bd10);
    end
  end

  always_ff @(posedge gclk) begin
    head_offset <= offset_choice[head_move];
    take_bd10 <= bd10_choice[head_move];
  end

  // Synthesis would merge the copy without keep
  (* keep *)
  always_ff @(posedge gclk) begin
    take_bd10_bytes <= bd10_choice[head_move];
  end

  always_comb begin
    line_bytes = '0;
    for (int i = 0; i < LINE_MAX; i++) begin
      if (take_bd10) begin
        line_bytes[2*i] = take_samples[i][7:0];
        line_bytes[2*i+1] = {6'd0, take_samples[i][9:8]};
      end else begin
        line_bytes[i] = take_samples[i][7:0];
      end
    end
    for (int i = 0; i < 64; i++) begin
      line_mask[i] = 6'(i) < take_bytes;
    end
  end

  // TRANSPOSER
  // A transposed line is a frame column. Its 4-column group is complete when
  // the line that ends the group is held, and row y of the group is written
  // to u_prm as one word as soon as that line holds sample y. The write
  // pointer may lag behind the samples while the slot-start read takes the
  // port, and the group's lines are freed only after its last row word.
  localparam logic [7:0] TILE_BASE_A = 8'd16;
  localparam logic [7:0] TILE_BASE_B = 8'd144;

  logic [4:0] write_row;
  logic [LINE_MAX-1:0] write_row_hot;   // write_row, one-hot for the sample multiplexer
  logic row_held;                 // the group's last line holds sample write_row
  logic write_request;
  logic write_last_row;
  logic [1:0] tile_full;          // closed, and its drain has not started
  logic write_clear;
  logic drain_active;
  logic [4:0] read_row;           // row whose words are read
  logic reads_done;               // every word of the tile read or passed over
  logic fill_open;
  logic fill_buffer;
  logic drain_buffer;
  logic [1:0][1:0] tile_stream;
  logic [1:0] tile_bd10;
  logic [1:0][39:0] tile_addr;
  logic [1:0][15:0] tile_stride;
  logic [1:0][4:0] tile_rows;
  logic [1:0][15:0] tile_columns;
  logic [1:0] tile_last;
  logic [9:0] row_sample [LINES];
  logic [63:0] write_word;
  logic tile_opens;
  group_t [2:0] group_choice;     // head kept, after a line, after the group

  // HEAD GROUP
  // The group starts at the head line and ends at the first group end
  // within the next four held lines. Field j of its words is column 4g + j
  // of the tile, from the group's line that holds that column.
  // Line selects are built in plain variables, because Icarus 13 takes no
  // variable index into a struct member.
  function automatic group_t find_group(input logic [2:0] head, input logic [LINES-1:0] listed,
                                        input logic [LINES-1:0] orient, input logic [LINES-1:0] group_end,
                                        input logic [LINES-1:0] tile_end, input line_desc_t [LINES-1:0] desc);
    group_t result;
    logic [1:0] first_field;
    logic [LINES-1:0] lines;
    logic [LINES-1:0] next_select;
    logic [3:0][LINES-1:0] field_select;
    logic [LINES-1:0] field_line;
    logic [3:0] fields;
    result = '0;
    lines = '0;
    next_select = '0;
    field_select = '0;
    result.size = 3'd1;
    result.end_index = head;
    for (int d = 3; d >= 0; d--) begin
      logic [2:0] index;
      index = line_after(head, 3'(d));
      if (listed[index] && orient[index] && group_end[index]) begin
        result.found = 1'b1;
        result.size = 3'(d + 1);
        result.end_index = index;
      end
    end
    result.found = result.found && listed[head] && orient[head];
    for (int d = 0; d < 4; d++) begin
      if (3'(d) < result.size) begin
        lines[line_after(head, 3'(d))] = 1'b1;
      end
    end
    result.next_index = line_after(head, result.size);
    next_select[result.next_index] = 1'b1;
    first_field = desc[head].col[1:0];
    for (int j = 0; j < 4; j++) begin
      logic [2:0] offset;
      offset = 3'(j) - 3'(first_field);
      fields[j] = 2'(j) >= first_field && offset < result.size;
      field_line = '0;
      if (fields[j]) begin
        field_line[line_after(head, offset)] = 1'b1;
      end
      field_select[j] = field_line;
    end
    result.fields = fields;
    result.lines = lines;
    result.next_select = next_select;
    result.field_select = field_select;
    result.word = desc[head].col[3:2];
    result.last_row = 5'(desc[head].count - 6'd1);
    result.tile_end = tile_end[result.end_index];
    result.seg_last = desc[result.end_index].seg_last;
    return result;
  endfunction

  // The head group is a register, loaded for the head of the next cycle from
  // each way the head can move, so that the word, address and request of a
  // row write start at flops. A line that leaves in this cycle is still
  // listed, but it lies outside the next four lines or holds no group end,
  // so the search does not need it masked. A line entering the buffer
  // reaches the group one cycle after it is listed, which only delays a
  // group that closes on that line.
  always_comb begin
    group_choice[0] = find_group(head_index, line_listed, line_orient, line_group_end, line_tile_end, desc_fifo);
    group_choice[1] = find_group(next_line(head_index), line_listed, line_orient, line_group_end, line_tile_end,
                                 desc_fifo);
    group_choice[2] = find_group(head_group.next_index, line_listed, line_orient, line_group_end, line_tile_end,
                                 desc_fifo);
  end

  assign head_lines = head_group.lines;
  assign head_field_select = head_group.field_select;

  always_ff @(posedge gclk) begin
    head_group <= group_choice[head_move];
    if (rst) begin
      head_group.found <= 1'b0;
    end
  end

  assign row_held = line_complete[head_group.end_index]
                 || (fill_index == head_group.end_index && 5'(fill_count) > write_row);

  // Row word, in 16-bit fields as the frame buffer keeps 10-bit samples.
  // Each bit is an OR reduction, which synthesis builds as a tree rather
  // than a chain.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      for (int b = 0; b < 10; b++) begin
        logic [LINE_MAX-1:0] hits;
        for (int p = 0; p < LINE_MAX; p++) begin
          hits[p] = line_store[i][p][b] && write_row_hot[p];
        end
        row_sample[i][b] = |hits;
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 10; b++) begin
        logic [LINES-1:0] hits;
        logic [LINES-1:0] select;
        select = head_field_select[j];
        for (int i = 0; i < LINES; i++) begin
          hits[i] = row_sample[i][b] && select[i];
        end
        write_word[16*j+b] = |hits;
      end
      write_word[16*j+10 +: 6] = 6'd0;
    end
  end

  // A tile opens in its buffer once the drain has taken the tile before it
  // from there and the address of its first line is known. Its row words
  // then follow the drain of the old tile row by row, so that the next
  // plane's first tile need not wait for a whole drain.
  assign tile_opens = !fill_open && head_group.found && !tile_full[fill_buffer] && addr_ready[head_index];
  assign write_clear = !(drain_active && drain_buffer == fill_buffer) || read_row > write_row || reads_done;
  assign write_request = head_group.found && fill_open && row_held && write_clear;
  assign write_last_row = write_row == head_group.last_row;
  assign group_free = write_request && prm_grant && write_last_row;

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_row <= '0;
      write_row_hot <= LINE_MAX'(1);
      fill_open <= 1'b0;
      fill_buffer <= 1'b0;
    end else begin
      if (group_free) begin
        write_row <= '0;
        write_row_hot <= LINE_MAX'(1);
      end else if (write_request && prm_grant) begin
        write_row <= write_row + 5'd1;
        write_row_hot <= write_row_hot << 1;
      end
      if (tile_opens) begin
        fill_open <= 1'b1;
      end else if (group_free && head_group.tile_end) begin
        fill_open <= 1'b0;
        fill_buffer <= !fill_buffer;
      end
    end
  end

  // Tile registers, loaded as the tile opens and held until its drain starts
  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      if (tile_opens && fill_buffer == 1'(b)) begin
        tile_stream[b] <= desc_fifo[head_index].stream;
        tile_bd10[b] <= line_bd10[head_index];
        tile_addr[b] <= line_addr[head_index];
        tile_stride[b] <= desc_fifo[head_index].plane == 2'd0 ? ctx[desc_fifo[head_index].stream].y_stride
                                                              : ctx[desc_fifo[head_index].stream].uv_stride;
        tile_rows[b] <= 5'(desc_fifo[head_index].count);
        tile_columns[b] <= '0;
      end else if (group_free && fill_buffer == 1'(b)) begin
        logic [15:0] columns;
        logic [3:0] fields;
        fields = head_group.fields;
        for (int j = 0; j < 16; j++) begin
          columns[j] = fields[j % 4] && head_group.word == 2'(j / 4);
        end
        tile_columns[b] <= tile_columns[b] | columns;
        tile_last[b] <= head_group.seg_last;
      end
    end
  end

  // DRAIN
  // A full tile's registers are copied as its drain starts, and the tile is
  // read row by row into the row registers, one word for each group that
  // holds a column of the tile. The words of other groups are passed over
  // without a read, because their bytes carry no strobe, which shortens the
  // rows of a partial tile. A complete row moves to the hold registers, from
  // which the issue takes it as one burst. The reads run one row ahead of the
  // row registers: the first word of a row is read only while the hold
  // registers are empty, so the row before it has moved on by the time that
  // word lands, and a row takes four clocks of the port.
  //
  // A link write to u_prm that waits (prm_yield) takes the port in a clock in
  // which the transposer does not ask for it. A 10-bit drain leaves such a
  // clock in every row, as a row takes five clocks at the port and four
  // reads, so the write costs the drain nothing. The reads hold back for it
  // only after it has lost the port YIELD_WAIT times in a row, which bounds
  // the link's wait where the drain uses every clock (8 bits) to one row and
  // costs that drain one clock a write.
  localparam int YIELD_WAIT = 6;
  logic [2:0] yield_wait;         // clocks the waiting link write has lost the port
  logic yield_due;
  logic [1:0] read_word;
  logic read_live;
  logic read_request;
  logic read_skip;
  logic read_step;
  logic read_final;               // read_row is the tile's last row
  logic read_pending;
  logic skip_pending;
  logic [1:0] read_pending_word;
  logic [2:0] row_words;          // words of the row in the row registers
  logic [3:0][63:0] row_data;
  logic [4:0] land_row;           // row in the row registers
  logic land_final;
  logic row_move;
  logic [39:0] row_addr;
  logic [20:0] row_addr_low;
  logic row_addr_step;
  logic row_addr_ok;
  logic [31:0][7:0] row_bytes;
  logic [31:0] row_mask;
  logic row_bd10;
  logic [15:0] row_columns;
  logic drain_starts;
  logic [1:0] row_stream;
  logic [15:0] row_stride;
  logic [4:0] row_count;
  logic row_tile_last;
  logic hold_valid;
  logic [3:0][63:0] hold_data;
  logic [15:0] hold_columns;
  logic hold_bd10;
  logic [39:4] hold_addr;
  logic [1:0] hold_stream;
  logic hold_last;

  assign drain_starts = !drain_active && tile_full[drain_buffer];
  assign read_final = read_row == row_count - 5'd1;
  assign land_final = land_row == row_count - 5'd1;
  assign read_live = drain_active && !reads_done && (read_word != 2'd0 || !hold_valid);
  assign yield_due = yield_wait == 3'(YIELD_WAIT);
  assign read_request = !write_request && !(prm_yield && yield_due) && read_live && |row_columns[4 * read_word +: 4];
  assign read_skip = read_live && !(|row_columns[4 * read_word +: 4]);
  assign read_step = (read_request && prm_grant) || read_skip;
  assign row_move = row_words[2] && row_addr_ok && (!hold_valid || take_row);
  assign row_ready = hold_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      tile_full <= '0;
      drain_active <= 1'b0;
      drain_buffer <= 1'b0;
      read_row <= '0;
      read_word <= '0;
      reads_done <= 1'b0;
      read_pending <= 1'b0;
      skip_pending <= 1'b0;
      row_words <= '0;
      land_row <= '0;
      row_addr_ok <= 1'b0;
      row_addr_step <= 1'b0;
      hold_valid <= 1'b0;
      yield_wait <= '0;
    end else begin
      if (!prm_yield || !prm_req) begin
        yield_wait <= '0;
      end else if (!yield_due) begin
        yield_wait <= yield_wait + 3'd1;
      end
      read_pending <= read_request && prm_grant;
      skip_pending <= read_skip;
      row_words <= (row_move ? 3'd0 : row_words) + 3'(read_pending) + 3'(skip_pending);
      if (row_move) begin
        hold_valid <= 1'b1;
      end else if (take_row) begin
        hold_valid <= 1'b0;
      end

      for (int b = 0; b < 2; b++) begin
        if (group_free && head_group.tile_end && fill_buffer == 1'(b)) begin
          tile_full[b] <= 1'b1;
        end else if (drain_starts && drain_buffer == 1'(b)) begin
          tile_full[b] <= 1'b0;
        end
      end

      // The next row's address is the last one plus the stride, added in
      // two halves over two clocks after the row moves on.
      row_addr_step <= row_move && !land_final;
      if (drain_starts) begin
        row_addr_ok <= 1'b1;
      end else if (row_move) begin
        row_addr_ok <= 1'b0;
      end else if (row_addr_step) begin
        row_addr_ok <= 1'b1;
      end

      if (drain_starts) begin
        read_row <= '0;
        read_word <= '0;
        reads_done <= 1'b0;
        land_row <= '0;
      end else begin
        if (read_step) begin
          read_word <= read_word + 2'd1;
          if (read_word == 2'd3) begin
            if (read_final) begin
              reads_done <= 1'b1;
            end else begin
              read_row <= read_row + 5'd1;
            end
          end
        end
        if (row_move) begin
          land_row <= land_row + 5'd1;
        end
      end

      if (drain_starts) begin
        drain_active <= 1'b1;
      end else if (row_move && land_final) begin
        drain_active <= 1'b0;
        drain_buffer <= !drain_buffer;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_pending) begin
      row_data[read_pending_word] <= prm_rdata;
    end
    if (read_request && prm_grant) begin
      read_pending_word <= read_word;
    end
    if (drain_starts) begin
      row_addr <= tile_addr[drain_buffer];
      row_stream <= tile_stream[drain_buffer];
      row_stride <= tile_stride[drain_buffer];
      row_count <= tile_rows[drain_buffer];
      row_columns <= tile_columns[drain_buffer];
      row_bd10 <= tile_bd10[drain_buffer];
      row_tile_last <= tile_last[drain_buffer];
    end else if (row_move) begin
      row_addr_low <= 21'(row_addr[19:0]) + 21'(row_stride);
    end else if (row_addr_step) begin
      row_addr <= {row_addr[39:20] + 20'(row_addr_low[20]), row_addr_low[19:0]};
    end
    if (row_move) begin
      hold_data <= row_data;
      hold_columns <= row_columns;
      hold_bd10 <= row_bd10;
      hold_addr <= row_addr[39:4];
      hold_stream <= row_stream;
      hold_last <= row_tile_last && land_final;
    end
  end

  // A word of the next row lands only when the row before it moves on in the
  // same clock or has moved already.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && row_words[2] && (read_pending || skip_pending)) begin
      a_row_overrun: assert (row_move);
    end
  end

  // Row bytes of the held row, in the layout of the frame buffer
  always_comb begin
    row_bytes = '0;
    row_mask = '0;
    for (int c = 0; c < 16; c++) begin
      logic [9:0] sample;
      sample = 10'(hold_data[c / 4] >> (16 * (c % 4)));
      if (hold_bd10) begin
        row_bytes[2*c] = sample[7:0];
        row_bytes[2*c+1] = {6'd0, sample[9:8]};
        row_mask[2*c] = hold_columns[c];
        row_mask[2*c+1] = hold_columns[c];
      end else begin
        row_bytes[c] = sample[7:0];
        row_mask[c] = hold_columns[c];
      end
    end
  end

  // u_prm port: the transposer's write before its read
  always_comb begin
    prm_req = write_request || read_request;
    prm_we = write_request;
    if (write_request) begin
      prm_addr = (fill_buffer ? TILE_BASE_B : TILE_BASE_A) + {1'b0, write_row, 2'b00}
               + 8'(head_group.word);
    end else begin
      prm_addr = (drain_buffer ? TILE_BASE_B : TILE_BASE_A) + {1'b0, read_row, 2'b00} + 8'(read_word);
    end
    prm_wdata = write_word;
  end

  assign transpose_busy = |tile_full || fill_open || drain_active || read_pending || skip_pending || hold_valid;

  // ISSUE
  logic [511:0] issue_bytes;
  logic [63:0] issue_mask;
  logic [39:0] issue_addr;
  logic [2:0] issue_beats;
  logic [2:0] first_beats;
  logic [1:0] beat_index;
  logic [2:0] beats_sent;
  logic split;
  logic bursts_done;
  logic beats_done;
  logic issue_last;
  logic [1:0] issue_stream;
  logic [2:0] line_beats;
  logic [8:0] page_room;
  logic [2:0] next_beats;
  logic [39:4] next_addr;

  // A tile row is one beat at 8 bits and two at 10 bits from an aligned
  // address.
  assign line_beats = 3'((7'(take_addr[3:0]) + 7'(take_bytes) + 7'd15) >> 4);
  assign next_beats = head_ready ? line_beats : hold_bd10 ? 3'd2 : 3'd1;
  assign next_addr = head_ready ? take_addr[39:4] : hold_addr;
  assign page_room = 9'd256 - 9'(next_addr[11:4]);

  // The issue registers are free in the next cycle when the line in them
  // finishes its last burst and beat in this one. Registering that keeps the
  // handshakes with the AXI master off the enables of the issue registers.
  logic issue_open;
  logic [1:0] bursts_after;
  logic [2:0] beats_after;

  assign bursts_after = bursts_sent + 2'(take_burst);
  assign beats_after = beats_sent + 3'(take_beat);
  assign issue_accept = issue_open;

  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_open <= 1'b1;
    end else if (take_line || take_row) begin
      issue_open <= 1'b0;
    end else begin
      issue_open <= !issue_busy || (bursts_after == (split ? 2'd2 : 2'd1) && beats_after == issue_beats);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_busy <= 1'b0;
    end else if (take_line || take_row) begin
      issue_busy <= 1'b1;
    end else if (issue_busy && bursts_done && beats_done) begin
      issue_busy <= 1'b0;
    end
  end

  // The issue registers load whenever they are free, whether a line or row
  // is taken or not, which keeps the take decision off their enables.
  always_ff @(posedge gclk) begin
    if (issue_accept) begin
      if (head_ready) begin
        issue_bytes <= line_bytes << (8 * head_offset);
        issue_mask <= line_mask << head_offset;
        issue_last <= take_last;
        issue_stream <= take_stream;
      end else begin
        issue_bytes <= {256'd0, row_bytes};
        issue_mask <= {32'd0, row_mask};
        issue_last <= hold_last;
        issue_stream <= hold_stream;
      end
      issue_addr <= {next_addr, 4'd0};
      issue_beats <= next_beats;
      split <= 9'(next_beats) > page_room;
      first_beats <= 9'(next_beats) > page_room ? page_room[2:0] : next_beats;
    end
  end

  // BURSTS
  // A line or row that crosses a 4 KB page goes out as two bursts, the
  // second one starting on the page boundary.
  logic final_burst;

  assign bursts_done = bursts_sent == (split ? 2'd2 : 2'd1);
  assign final_burst = bursts_sent == (split ? 2'd1 : 2'd0);
  assign brst_valid = issue_busy && !bursts_done;
  assign brst_addr = bursts_sent[0] ? {issue_addr[39:12] + 28'd1, 12'd0} : issue_addr;
  assign brst_len = bursts_sent[0] ? {5'd0, issue_beats - first_beats - 3'd1} : {5'd0, first_beats - 3'd1};
  assign brst_stream = issue_stream;
  assign take_burst = brst_valid && brst_ready;

  always_ff @(posedge gclk) begin
    if (rst || take_line || take_row) begin
      bursts_sent <= '0;
    end else if (take_burst) begin
      bursts_sent <= bursts_sent + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_written <= 1'b0;
    end else begin
      seg_written <= take_burst && issue_last && final_burst;
    end
  end

  always_ff @(posedge clk) begin
    seg_stream <= issue_stream;
  end

  // BEATS
  assign beats_done = beats_sent == issue_beats;
  assign beat_valid = issue_busy && !beats_done;
  assign beat_data = issue_bytes[128*beat_index +: 128];
  assign beat_strb = issue_mask[16*beat_index +: 16];
  assign take_beat = beat_valid && beat_ready;

  always_ff @(posedge gclk) begin
    if (rst || take_line || take_row) begin
      beat_index <= '0;
      beats_sent <= '0;
    end else if (take_beat) begin
      beat_index <= beat_index + 2'd1;
      beats_sent <= beats_sent + 3'd1;
    end
  end

endmodule
