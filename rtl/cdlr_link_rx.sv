// Border link ingress: flit checks, segment slots and the write side of the segment memories.
module cdlr_link_rx
  import cdlr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  ctx_t [3:0] ctx,
  input  logic [3:0] stream_active,

  // border link
  input  logic lnk_valid,
  output logic lnk_ready,
  input  logic [191:0] lnk_data,

  // segment slots
  output logic [1:0] slot_full,
  output seg_desc_t [1:0] slot_desc,
  output logic older_slot,
  input  logic [1:0] slot_free,
  output logic flit_err,

  // readers
  input  logic [MEMS-1:0] seq_rd_en,
  input  logic [MEMS-1:0][7:0] seq_rd_addr,
  input  logic [1:0] dir_rd_en,
  input  logic [7:0] dir_rd_addr,

  // output transposer on u_prm
  input  logic out_prm_req,
  input  logic out_prm_we,
  input  logic [7:0] out_prm_addr,
  input  logic [63:0] out_prm_wdata,
  output logic out_prm_grant,
  output logic out_prm_yield,           // registered: the head of the write queue is a u_prm write

  // memory ports
  output logic [MEMS-1:0] mem_ce,
  output logic [MEMS-1:0] mem_we,
  output logic [MEMS-1:0][7:0] mem_addr,
  output logic [3:0][127:0] mem_wdata_wide,
  output logic [3:0][63:0] mem_wdata_narrow
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL
  } slot_t;

  // ACTIVITY
  logic active;
  logic active_next;
  logic gclk;
  logic [2:0] fifo_count;
  logic input_valid;
  logic head_valid;
  logic [1:0] write_count;

  assign active_next = rst || lnk_valid || input_valid || fifo_count != 0 || head_valid || write_count != 0;

  always_ff @(posedge clk) begin
    active <= active_next;
  end

  cdlr_icg u_icg (
    .clk    (clk),
    .en     (active),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // INPUT REGISTER AND FIFO
  // A flit is registered before it reaches the FIFO, so lnk_data and
  // lnk_valid drive nothing but flops. lnk_ready is a register that counts
  // the flit that may arrive while it is high, and it is raised only with the
  // gated clock running, so no flit is taken into stopped storage. Reserved
  // header bits and unused payload samples are not stored.
  localparam int FLIT_W = 17 + 8 + 120;

  logic [FLIT_W-1:0] input_flit;
  logic [DEPTH-1:0][FLIT_W-1:0] fifo;
  logic [DEPTH-1:0] fifo_bad_geometry;
  logic [DEPTH-1:0] fifo_write;       // one-hot
  logic [DEPTH-1:0] fifo_read;        // one-hot
  logic pop;
  logic head_load;
  logic [2:0] count_next;
  logic [2:0] count_ready;            // FIFO entries and ready flit, before the head load
  logic ready_kept;
  logic ready_loaded;
  logic room_next;
  logic stall_next;

  assign count_next = head_load ? fifo_count + 3'(input_valid) - 3'd1 : fifo_count + 3'(input_valid);
  assign count_ready = fifo_count + 3'(input_valid) + 3'(lnk_ready);
  assign ready_kept = count_ready < 3'(DEPTH);
  assign ready_loaded = count_ready <= 3'(DEPTH);
  assign room_next = head_load ? ready_loaded : ready_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      fifo_write <= DEPTH'(1);
      fifo_read <= DEPTH'(1);
      fifo_count <= '0;
      lnk_ready <= 1'b0;
    end else begin
      input_valid <= lnk_valid && lnk_ready;
      if (input_valid) begin
        fifo_write <= {fifo_write[DEPTH-2:0], fifo_write[DEPTH-1]};
      end
      if (head_load) begin
        fifo_read <= {fifo_read[DEPTH-2:0], fifo_read[DEPTH-1]};
      end
      fifo_count <= count_next;
      lnk_ready <= room_next && !stall_next && active_next;
    end
  end

  // Stripe and piece counts are registered from the stable contexts to keep
  // the height adder out of the decode path.
  logic [3:0][10:0] stripe_count;
  logic [3:0][9:0] piece_count;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      stripe_count[s] <= 11'((17'(ctx[s].height) + 17'd71) >> 6);
      piece_count[s] <= ctx[s].width[15:6];
    end
  end

  // The edge and stripe limits of a segment that a flit would open are
  // checked on its way into the FIFO: a vertical edge lies below C-1 and its
  // stripe below S, a horizontal edge below R-1 and its piece below W/64. A
  // stream's context is stable from its commit until its frame completes,
  // and no flit of the stream may arrive outside that time.
  seg_desc_t input_identity;
  logic input_bad_geometry;

  assign input_identity = input_flit[141:129];
  assign input_bad_geometry = input_identity.orient
                            ? input_identity.edge_index >= ctx[input_identity.stream].tile_rows_m1
                              || 10'(input_identity.stripe) >= piece_count[input_identity.stream]
                            : input_identity.edge_index >= ctx[input_identity.stream].tile_cols_m1
                              || 11'(input_identity.stripe) >= stripe_count[input_identity.stream];

  always_ff @(posedge gclk) begin
    input_flit <= {lnk_data[191:175], lnk_data[167:160], lnk_data[119:0]};
    for (int i = 0; i < DEPTH; i++) begin
      if (input_valid && fifo_write[i]) begin
        fifo[i] <= input_flit;
        fifo_bad_geometry[i] <= input_bad_geometry;
      end
    end
  end

  // FLIT DECODE
  // The FIFO head is copied into its own registers, so the checks start from
  // flops and not from the FIFO read multiplexer. The checks of the head are
  // formed on the way in: its kind, its stream, and its identity against the
  // open segment as it will stand after this clock.
  logic [2:0] kind;
  seg_desc_t identity;
  logic last;
  logic [7:0] word;
  logic [119:0] payload;
  logic head_continues;               // valid kind and the identity of the open segment
  logic [3:0] head_opens;             // valid kind and geometry, one-hot stream

  assign head_load = fifo_count != 0 && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  logic [FLIT_W-1:0] next_head;
  seg_desc_t next_identity;
  seg_desc_t open_desc;
  logic next_kind_ok;
  logic next_bad_geometry;
  logic opening;                      // the head opens a segment in this clock

  always_comb begin
    next_head = '0;
    next_bad_geometry = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      next_head = next_head | (fifo[i] & {FLIT_W{fifo_read[i]}});
      next_bad_geometry = next_bad_geometry | (fifo_bad_geometry[i] & fifo_read[i]);
    end
  end

  assign next_identity = next_head[141:129];
  assign next_kind_ok = next_head[144:143] != 2'b11;

  always_ff @(posedge gclk) begin
    if (head_load) begin
      last <= next_head[128];
      head_continues <= next_kind_ok && (opening ? next_identity == identity : next_identity == open_desc);
      for (int s = 0; s < 4; s++) begin
        head_opens[s] <= next_kind_ok && !next_bad_geometry && next_identity.stream == 2'(s);
      end
    end
  end

  // The rest of the head alternates between two registers. The one that
  // the head does not hold loads the FIFO head in every clock, and a head
  // load only flips the pointer, so the load decision reaches few flops.
  logic [1:0][FLIT_W-2:0] head_store;  // without last
  logic [FLIT_W-2:0] head;
  logic head_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_side <= 1'b0;
    end else if (head_load) begin
      head_side <= !head_side;
    end
  end

  always_ff @(posedge gclk) begin
    head_store[!head_side] <= {next_head[144:129], next_head[127:0]};
  end

  assign head = head_store[head_side];
  assign kind = head[143:141];
  assign identity = head[140:128];
  assign word = head[127:120];
  assign payload = head[119:0];

  // SEGMENT STATE
  slot_t [1:0] slot_state;
  logic [1:0] slot_idle;              // slot_state is FREE
  logic open;
  logic closed;                       // copy of !open for the open segment registers
  logic open_slot;
  logic identity_ok;
  logic drop;
  logic need_slot;
  logic free_slot_found;
  logic free_slot;
  logic write_free;
  logic accept;
  logic target_slot;

  assign identity_ok = open ? head_continues : |(stream_active & head_opens);
  assign drop = head_valid && !identity_ok;
  assign need_slot = !open;
  assign free_slot_found = |slot_idle;
  assign free_slot = !slot_idle[0];
  assign accept = head_valid && identity_ok && write_free && (!need_slot || free_slot_found);
  assign pop = drop || accept;
  assign target_slot = open ? open_slot : free_slot;
  assign opening = accept && need_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      closed <= 1'b1;
      flit_err <= 1'b0;
    end else begin
      flit_err <= drop;
      if (accept) begin
        open <= !last;
        closed <= last;
      end
    end
  end

  // These registers are read only while a segment is open, so they follow
  // the head while none is, and hold from the clock that opens one.
  always_ff @(posedge clk) begin
    if (closed) begin
      open_slot <= free_slot;
      open_desc <= identity;
    end
  end

  // WRITE BUFFER
  // Two entries, so that a write held back by a reader does not stop the
  // decode in the same cycle. The entries are used in turn and never move,
  // so that the read enables of the sequencer steer only the two pointers
  // and not the data registers.
  typedef struct packed {
    logic [2:0] mem;
    logic [7:0] addr;
    logic [127:0] data;
    logic close;
    logic slot;
  } write_t;

  write_t [1:0] write_entry;
  write_t write_head;
  write_t accept_entry;
  logic [1:0] entry_busy;
  logic write_put;
  logic write_take;
  logic [MEMS-1:0] read_now;
  logic write_valid;
  logic write_done;
  logic [2:0] write_mem;

  always_comb begin
    accept_entry.close = last;
    accept_entry.slot = target_slot;
    case (kind)
      KIND_Y: begin
        accept_entry.mem = target_slot ? 3'(MEM_Y1) : 3'(MEM_Y0);
        accept_entry.addr = word;
      end
      KIND_U: begin
        accept_entry.mem = 3'(MEM_U);
        accept_entry.addr = {target_slot, word[6:0]};
      end
      KIND_V: begin
        accept_entry.mem = 3'(MEM_V);
        accept_entry.addr = {target_slot, word[6:0]};
      end
      KIND_INTR: begin
        accept_entry.mem = target_slot ? 3'(MEM_INTR1) : 3'(MEM_INTR0);
        accept_entry.addr = word;
      end
      KIND_BND: begin
        accept_entry.mem = 3'(MEM_BND);
        accept_entry.addr = {1'b0, target_slot, word[5:0]};
      end
      // Parameter words reach words 0 to 15 of the slot's half, because the
      // output transposer owns the rest of u_prm.
      default: begin
        accept_entry.mem = 3'(MEM_PRM);
        accept_entry.addr = {target_slot, 3'd0, word[3:0]};
      end
    endcase
    case (kind)
      KIND_Y, KIND_U, KIND_V: accept_entry.data = {8'd0, payload};
      KIND_INTR, KIND_BND: accept_entry.data = {68'd0, payload[59:0]};
      default: accept_entry.data = {64'd0, payload[63:0]};
    endcase
  end

  assign write_head = write_entry[write_take];
  assign write_valid = write_count != 0;
  assign write_mem = write_head.mem;
  assign write_done = write_valid && !read_now[write_mem];
  assign write_free = !(&entry_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      write_put <= 1'b0;
      write_take <= 1'b0;
      entry_busy <= '0;
    end else begin
      write_count <= write_count + 2'(accept) - 2'(write_done);
      if (accept) begin
        write_put <= !write_put;
      end
      if (write_done) begin
        write_take <= !write_take;
      end
      for (int i = 0; i < 2; i++) begin
        if (accept && write_put == 1'(i)) begin
          entry_busy[i] <= 1'b1;
        end else if (write_done && write_take == 1'(i)) begin
          entry_busy[i] <= 1'b0;
        end
      end
    end
  end

  // A free entry loads the decode in every clock, whether the head is
  // accepted or not, which keeps the accept decision off its enables.
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 2; i++) begin
      if (!entry_busy[i]) begin
        write_entry[i] <= accept_entry;
      end
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= {FREE, FREE};
      slot_idle <= 2'b11;
      older_slot <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (opening && free_slot == 1'(i)) begin
          slot_state[i] <= FILLING;
          slot_idle[i] <= 1'b0;
        end else if (write_done && write_head.close && write_head.slot == 1'(i)) begin
          slot_state[i] <= FULL;
          slot_idle[i] <= 1'b0;
        end else if (slot_free[i]) begin
          slot_state[i] <= FREE;
          slot_idle[i] <= 1'b1;
        end
      end
      if (write_done && write_head.close) begin
        older_slot <= slot_state[!write_head.slot] == FULL ? !write_head.slot : write_head.slot;
      end else if (slot_free[older_slot]) begin
        older_slot <= !older_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      slot_desc[free_slot] <= identity;
    end
  end

  assign slot_full[0] = slot_state[0] == FULL;
  assign slot_full[1] = slot_state[1] == FULL;

  // A segment that closes in this cycle leaves both slots taken and none
  // open, so the link stops after it. Both outcomes of the accept are formed
  // ahead of it.
  logic both_taken;
  logic stall_accepted;
  logic stall_kept;

  assign both_taken = !slot_idle[1] && !(|slot_free);
  assign stall_accepted = (!slot_idle[0] || need_slot) && both_taken && last;
  assign stall_kept = !slot_idle[0] && both_taken && !open;
  assign stall_next = accept ? stall_accepted : stall_kept;

  // MEMORY PORTS
  // Readers always win. A write to a memory that is read in this cycle waits
  // in the write register. On u_prm the slot-start read of the sequencer
  // comes first, then the output transposer's write or read, then the link.
  // A link write to u_prm that waits at the head of the write queue raises
  // out_prm_yield a clock later, and the transposer holds its reads back for
  // it once it has lost the port six times in a row (cdlr_out, YIELD_WAIT).
  assign out_prm_grant = out_prm_req && !seq_rd_en[MEM_PRM];

  // The yield is registered: formed in the same clock, the write queue's
  // head select and memory compare ran through the transposer's request and
  // this grant into u_prm's write data (1,663 ps at SS in run P22's first
  // placement). It then lasts one clock past the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_prm_yield <= 1'b0;
    end else begin
      out_prm_yield <= write_valid && write_mem == 3'(MEM_PRM);
    end
  end

  always_comb begin
    for (int m = 0; m < MEMS; m++) begin
      read_now[m] = seq_rd_en[m];
      mem_addr[m] = seq_rd_addr[m];
    end
    if (dir_rd_en[0] && !seq_rd_en[MEM_Y0]) begin
      read_now[MEM_Y0] = 1'b1;
      mem_addr[MEM_Y0] = dir_rd_addr;
    end
    if (dir_rd_en[1] && !seq_rd_en[MEM_Y1]) begin
      read_now[MEM_Y1] = 1'b1;
      mem_addr[MEM_Y1] = dir_rd_addr;
    end
    for (int m = 0; m < MEMS; m++) begin
      mem_ce[m] = read_now[m] || (write_valid && write_mem == 3'(m));
      mem_we[m] = !read_now[m] && write_valid && write_mem == 3'(m);
      if (!read_now[m]) begin
        mem_addr[m] = write_head.addr;
      end
    end
    for (int i = 0; i < 4; i++) begin
      mem_wdata_wide[i] = write_head.data;
      mem_wdata_narrow[i] = write_head.data[63:0];
    end
    if (out_prm_grant) begin
      read_now[MEM_PRM] = 1'b1;
      mem_ce[MEM_PRM] = 1'b1;
      mem_we[MEM_PRM] = out_prm_we;
      mem_addr[MEM_PRM] = out_prm_addr;
      mem_wdata_narrow[MEM_PRM - 4] = out_prm_wdata;
    end
  end

  // The checks wait for the first reset, because a random start of the
  // registers would trip them before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Both readers on one luma memory in one cycle is outside the plan.
  always_comb begin
    if (reset_seen) begin
      assert (!(seq_rd_en[MEM_Y0] && dir_rd_en[0]) && !(seq_rd_en[MEM_Y1] && dir_rd_en[1]));
    end
  end

endmodule
