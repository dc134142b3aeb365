// Tile-edge CDEF and loop-restoration stitcher, top level.
module cdlr
  import cdlr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // BORDER LINK
  input  logic          lnk_valid,
  output logic          lnk_ready,
  input  logic [191:0]  lnk_data,

  // TILE DONE
  input  logic          tdn_valid,
  output logic          tdn_ready,
  input  logic [7:0]    tdn_data,

  // AXI4 WRITE MASTER
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [3:0]    axi_awcache,
  output logic [2:0]    axi_awprot,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,

  // APB3
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          irq,

  // SCAN
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // RESETS
  logic core_rst;
  logic axi_rst;
  logic apb_rst;
  logic axi_drain_req;
  logic axi_drain_done;

  cdlr_rst_ctrl u_rst (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .axi_drain_done (axi_drain_done),
    .core_rst       (core_rst),
    .axi_rst        (axi_rst),
    .axi_drain_req  (axi_drain_req),
    .apb_rst        (apb_rst)
  );

  // APB REGISTERS AND CROSSING
  logic        commit_valid;
  logic [1:0]  commit_stream_apb;
  ctx_t        commit_ctx;
  logic        arm_valid;
  logic        view_core_rst;
  logic [3:0]  view_active;
  logic        view_commit_busy;
  logic [31:0] view_frame_count;
  logic [23:0] view_latency;
  logic [2:0]  view_latency_valid;
  logic [3:0]  evt_done;
  logic        evt_flit_err;
  logic        evt_tdn_err;
  logic        evt_axi_err;

  cdlr_apb_regs u_apb (
    .pclk               (pclk),
    .apb_rst            (apb_rst),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .commit_valid       (commit_valid),
    .commit_stream      (commit_stream_apb),
    .commit_ctx         (commit_ctx),
    .arm_valid          (arm_valid),
    .view_core_rst      (view_core_rst),
    .view_active        (view_active),
    .view_commit_busy   (view_commit_busy),
    .view_frame_count   (view_frame_count),
    .view_latency       (view_latency),
    .view_latency_valid (view_latency_valid),
    .evt_done           (evt_done),
    .evt_flit_err       (evt_flit_err),
    .evt_tdn_err        (evt_tdn_err),
    .evt_axi_err        (evt_axi_err)
  );

  ctx_t [3:0]  ctx;
  logic        commit_pulse;
  logic [1:0]  commit_stream;
  logic        lat_arm;
  logic [3:0]  stream_active;
  logic        frame_done;
  logic [1:0]  frame_stream;
  logic        flit_err;
  logic        tdn_err;
  logic        axi_err;
  logic [23:0] latency;
  logic [2:0]  latency_valid;

  cdlr_cdc u_cdc (
    .clk                (clk),
    .pclk               (pclk),
    .scan_en            (scan_en),
    .apb_rst            (apb_rst),
    .commit_valid       (commit_valid),
    .commit_stream_in   (commit_stream_apb),
    .commit_ctx_in      (commit_ctx),
    .arm_valid          (arm_valid),
    .view_core_rst      (view_core_rst),
    .view_active        (view_active),
    .view_commit_busy   (view_commit_busy),
    .view_frame_count   (view_frame_count),
    .view_latency       (view_latency),
    .view_latency_valid (view_latency_valid),
    .evt_done           (evt_done),
    .evt_flit_err       (evt_flit_err),
    .evt_tdn_err        (evt_tdn_err),
    .evt_axi_err        (evt_axi_err),
    .core_rst           (core_rst),
    .stream_active      (stream_active),
    .frame_done         (frame_done),
    .frame_stream       (frame_stream),
    .flit_err           (flit_err),
    .tdn_err            (tdn_err),
    .axi_err            (axi_err),
    .latency            (latency),
    .latency_valid      (latency_valid),
    .ctx                (ctx),
    .commit_pulse       (commit_pulse),
    .commit_stream      (commit_stream),
    .lat_arm            (lat_arm)
  );

  // LINK INGRESS AND MEMORY PORTS
  logic [1:0]            slot_full;
  seg_desc_t [1:0]       slot_desc;
  logic                  older_slot;
  logic [1:0]            slot_free;
  logic [MEMS-1:0]       seq_rd_en;
  logic [MEMS-1:0][7:0]  seq_rd_addr;
  logic [1:0]            dir_rd_en;
  logic [7:0]            dir_rd_addr;
  logic [MEMS-1:0]       mem_ce;
  logic [MEMS-1:0]       mem_we;
  logic [MEMS-1:0][7:0]  mem_addr;
  logic [3:0][127:0]     mem_wdata_wide;
  logic [3:0][63:0]      mem_wdata_narrow;
  logic [3:0][127:0]     mem_rdata_wide;
  logic [3:0][63:0]      mem_rdata_narrow;
  logic                  out_prm_req;
  logic                  out_prm_we;
  logic [7:0]            out_prm_addr;
  logic [63:0]           out_prm_wdata;
  logic                  out_prm_grant;
  logic                  out_prm_yield;

  cdlr_link_rx u_link (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .ctx              (ctx),
    .stream_active    (stream_active),
    .lnk_valid        (lnk_valid),
    .lnk_ready        (lnk_ready),
    .lnk_data         (lnk_data),
    .slot_full        (slot_full),
    .slot_desc        (slot_desc),
    .older_slot       (older_slot),
    .slot_free        (slot_free),
    .flit_err         (flit_err),
    .seq_rd_en        (seq_rd_en),
    .seq_rd_addr      (seq_rd_addr),
    .dir_rd_en        (dir_rd_en),
    .dir_rd_addr      (dir_rd_addr),
    .out_prm_req      (out_prm_req),
    .out_prm_we       (out_prm_we),
    .out_prm_addr     (out_prm_addr),
    .out_prm_wdata    (out_prm_wdata),
    .out_prm_grant    (out_prm_grant),
    .out_prm_yield    (out_prm_yield),
    .mem_ce           (mem_ce),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata_wide   (mem_wdata_wide),
    .mem_wdata_narrow (mem_wdata_narrow)
  );

  // SEGMENT MEMORIES
  cdlr_sram_256x128 u_band_y0 (
    .clk   (clk),
    .ce    (mem_ce[MEM_Y0]),
    .we    (mem_we[MEM_Y0]),
    .addr  (mem_addr[MEM_Y0]),
    .wdata (mem_wdata_wide[0]),
    .rdata (mem_rdata_wide[0])
  );

  cdlr_sram_256x128 u_band_y1 (
    .clk   (clk),
    .ce    (mem_ce[MEM_Y1]),
    .we    (mem_we[MEM_Y1]),
    .addr  (mem_addr[MEM_Y1]),
    .wdata (mem_wdata_wide[1]),
    .rdata (mem_rdata_wide[1])
  );

  cdlr_sram_256x128 u_band_u (
    .clk   (clk),
    .ce    (mem_ce[MEM_U]),
    .we    (mem_we[MEM_U]),
    .addr  (mem_addr[MEM_U]),
    .wdata (mem_wdata_wide[2]),
    .rdata (mem_rdata_wide[2])
  );

  cdlr_sram_256x128 u_band_v (
    .clk   (clk),
    .ce    (mem_ce[MEM_V]),
    .we    (mem_we[MEM_V]),
    .addr  (mem_addr[MEM_V]),
    .wdata (mem_wdata_wide[3]),
    .rdata (mem_rdata_wide[3])
  );

  cdlr_sram_256x64 u_intr0 (
    .clk   (clk),
    .ce    (mem_ce[MEM_INTR0]),
    .we    (mem_we[MEM_INTR0]),
    .addr  (mem_addr[MEM_INTR0]),
    .wdata (mem_wdata_narrow[0]),
    .rdata (mem_rdata_narrow[0])
  );

  cdlr_sram_256x64 u_intr1 (
    .clk   (clk),
    .ce    (mem_ce[MEM_INTR1]),
    .we    (mem_we[MEM_INTR1]),
    .addr  (mem_addr[MEM_INTR1]),
    .wdata (mem_wdata_narrow[1]),
    .rdata (mem_rdata_narrow[1])
  );

  cdlr_sram_256x64 u_prm (
    .clk   (clk),
    .ce    (mem_ce[MEM_PRM]),
    .we    (mem_we[MEM_PRM]),
    .addr  (mem_addr[MEM_PRM]),
    .wdata (mem_wdata_narrow[2]),
    .rdata (mem_rdata_narrow[2])
  );

  cdlr_sram_128x64 u_bnd (
    .clk   (clk),
    .ce    (mem_ce[MEM_BND]),
    .we    (mem_we[MEM_BND]),
    .addr  (mem_addr[MEM_BND][6:0]),
    .wdata (mem_wdata_narrow[3]),
    .rdata (mem_rdata_narrow[3])
  );

  // SCOREBOARD
  logic [1:0] slot_released;
  logic       seg_written;
  logic [1:0] seg_stream;
  logic [3:0] outstanding;

  cdlr_scoreboard u_sb (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ctx           (ctx),
    .commit_pulse  (commit_pulse),
    .commit_stream (commit_stream),
    .tdn_valid     (tdn_valid),
    .tdn_ready     (tdn_ready),
    .tdn_data      (tdn_data),
    .slot_full     (slot_full),
    .slot_desc     (slot_desc),
    .slot_released (slot_released),
    .seg_written   (seg_written),
    .seg_stream    (seg_stream),
    .outstanding   (outstanding),
    .stream_active (stream_active),
    .frame_done    (frame_done),
    .frame_stream  (frame_stream),
    .tdn_err       (tdn_err)
  );

  // DIRECTION SEARCH
  logic [1:0]            dir_done;
  logic [1:0][23:0][7:0] dir_result;

  cdlr_dir_search u_dir (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .slot_full      (slot_full),
    .slot_desc      (slot_desc),
    .older_slot     (older_slot),
    .ctx            (ctx),
    .slot_free      (slot_free),
    .dir_rd_en      (dir_rd_en),
    .dir_rd_addr    (dir_rd_addr),
    .mem_rdata_wide (mem_rdata_wide),
    .dir_done       (dir_done),
    .dir_result     (dir_result)
  );

  // SEQUENCER AND LANES
  logic                           line_push;
  line_desc_t                     line_desc;
  logic                           line_ready;
  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][SAMPLE_W-1:0] lane_sample;

  cdlr_seq u_seq (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .seq_rd_en        (seq_rd_en),
    .seq_rd_addr      (seq_rd_addr),
    .mem_rdata_wide   (mem_rdata_wide),
    .mem_rdata_narrow (mem_rdata_narrow),
    .slot_full        (slot_full),
    .slot_desc        (slot_desc),
    .older_slot       (older_slot),
    .slot_released    (slot_released),
    .dir_done         (dir_done),
    .dir_result       (dir_result),
    .slot_free        (slot_free),
    .ctx              (ctx),
    .line_push        (line_push),
    .line_desc        (line_desc),
    .line_ready       (line_ready),
    .lane_valid       (lane_valid),
    .lane_sample      (lane_sample),
    .lat_arm          (lat_arm),
    .latency          (latency),
    .latency_valid    (latency_valid)
  );

  // OUTPUT ASSEMBLY
  logic         brst_valid;
  logic         brst_ready;
  logic [39:0]  brst_addr;
  logic [7:0]   brst_len;
  logic [1:0]   brst_stream;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [15:0]  beat_strb;

  cdlr_out u_out (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .ctx         (ctx),
    .line_push   (line_push),
    .line_desc   (line_desc),
    .line_ready  (line_ready),
    .lane_valid  (lane_valid),
    .lane_sample (lane_sample),
    .brst_valid  (brst_valid),
    .brst_ready  (brst_ready),
    .brst_addr   (brst_addr),
    .brst_len    (brst_len),
    .brst_stream (brst_stream),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_strb   (beat_strb),
    .prm_req     (out_prm_req),
    .prm_we      (out_prm_we),
    .prm_addr    (out_prm_addr),
    .prm_wdata   (out_prm_wdata),
    .prm_grant   (out_prm_grant),
    .prm_rdata   (mem_rdata_narrow[MEM_PRM - 4]),
    .prm_yield   (out_prm_yield),
    .seg_written (seg_written),
    .seg_stream  (seg_stream)
  );

  // AXI4 MASTER
  cdlr_axi_wr u_axi (
    .clk         (clk),
    .rst         (axi_rst),
    .scan_en     (scan_en),
    .drain_req   (axi_drain_req),
    .drain_done  (axi_drain_done),
    .brst_valid  (brst_valid),
    .brst_ready  (brst_ready),
    .brst_addr   (brst_addr),
    .brst_len    (brst_len),
    .brst_stream (brst_stream),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_strb   (beat_strb),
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
    .outstanding (outstanding),
    .axi_err     (axi_err)
  );

  // Chains are stitched in the layout; the outputs stay low until then.
  assign scan_out = '0;

endmodule
