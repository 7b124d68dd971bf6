// -----------------------------------------------------------------------------
// price_index.sv
// Price-level index engine of 128 books
// -----------------------------------------------------------------------------

module price_index #(
  parameter int NUM_INSTRUMENTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upd_valid,
  input  logic [95:0]  upd_data,
  output logic         tob_valid,
  output logic [127:0] tob_data,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic core_clk;
  logic reset;

  clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  // The reset is registered once before it fans out. The input and output
  // valid flops also see rst_n directly, so that the ports follow it without
  // the extra cycle.
  always_ff @(posedge core_clk) begin
    reset <= ~rst_n;
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ===========================================================================
  // Frame stages of the packet
  // ===========================================================================

  logic [1:0]   phase;

  logic         a_look;
  logic         a_keyed;
  logic         a_insert;
  logic [6:0]   a_book;
  logic [11:0]  a_prefix;

  logic         b_look;
  logic         b_insert;
  logic [6:0]   b_book;
  logic [15:0]  b_offset;

  logic         c_insert;
  logic         c_side;
  logic [1:0]   c_bank;
  logic [3:0]   c_slot;
  logic [63:0]  c_record;

  logic         d_valid;
  logic         d_look;
  logic         d_side;
  logic [1:0]   d_kind;
  logic [5:0]   d_instrument;
  logic [2:0]   d_status;
  logic         d_flag;
  logic [1:0]   d_delay;
  logic [111:0] d_payload;

  logic         pool_reject;
  logic [8:0]   free_mid_count;
  logic [8:0]   free_leaf_count;

  ingress_decoder #(
    .NUM_INSTRUMENTS (NUM_INSTRUMENTS)
  ) u_ingress (
    .clk             (core_clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .upd_valid       (upd_valid),
    .upd_data        (upd_data),
    .pool_reject     (pool_reject),
    .free_mid_count  (free_mid_count),
    .free_leaf_count (free_leaf_count),
    .phase           (phase),
    .a_look          (a_look),
    .a_keyed         (a_keyed),
    .a_insert        (a_insert),
    .a_book          (a_book),
    .a_prefix        (a_prefix),
    .b_look          (b_look),
    .b_insert        (b_insert),
    .b_book          (b_book),
    .b_offset        (b_offset),
    .c_insert        (c_insert),
    .c_side          (c_side),
    .c_bank          (c_bank),
    .c_slot          (c_slot),
    .c_record        (c_record),
    .d_valid         (d_valid),
    .d_look          (d_look),
    .d_side          (d_side),
    .d_kind          (d_kind),
    .d_instrument    (d_instrument),
    .d_status        (d_status),
    .d_flag          (d_flag),
    .d_delay         (d_delay),
    .d_payload       (d_payload)
  );

  // ===========================================================================
  // Node pools
  // ===========================================================================

  logic       pool_prepare;
  logic       alloc_mid;
  logic       alloc_leaf;
  logic       free_mid;
  logic [7:0] free_mid_id;
  logic       free_leaf;
  logic [7:0] free_leaf_id;
  logic       mid_avail;
  logic       leaf_avail;
  logic [7:0] mid_lowest;
  logic [7:0] leaf_lowest;

  node_allocator u_allocator (
    .clk          (core_clk),
    .reset        (reset),
    .prepare      (pool_prepare),
    .alloc_mid    (alloc_mid),
    .alloc_leaf   (alloc_leaf),
    .free_mid     (free_mid),
    .free_mid_id  (free_mid_id),
    .free_leaf    (free_leaf),
    .free_leaf_id (free_leaf_id),
    .mid_avail    (mid_avail),
    .leaf_avail   (leaf_avail),
    .mid_lowest   (mid_lowest),
    .leaf_lowest  (leaf_lowest),
    .mid_count    (free_mid_count),
    .leaf_count   (free_leaf_count)
  );

  // ===========================================================================
  // Memory buses
  // ===========================================================================

  logic                rb_ce;
  logic                rb_we;
  logic [6:0]          rb_addr;
  logic [63:0]         rb_wd;
  logic [63:0]         rb_rd;

  logic                rp_ce;
  logic [7:0]          rp_addr;
  logic [255:0]        rp_rd;

  logic                mb_ce;
  logic [7:0]          mb_addr;
  logic [63:0]         mb_rd;

  logic [3:0]          mp_ce;
  logic [7:0]          mp_addr;
  logic [3:0][127:0]   mp_rd;

  logic                lb_ce;
  logic [7:0]          lb_addr;
  logic [31:0]         lb_rd;

  logic [15:0]         rec_ce;
  logic [7:0]          rec_addr;
  logic [15:0][63:0]   rec_rd;

  // Walker side
  logic                walk_rp_ce;
  logic                walk_rp_we;
  logic [7:0]          walk_rp_addr;
  logic [255:0]        walk_rp_wd;
  logic                walk_mb_ce;
  logic                walk_mb_we;
  logic [7:0]          walk_mb_addr;
  logic [63:0]         walk_mb_wd;
  logic [3:0]          walk_mp_ce;
  logic [3:0]          walk_mp_we;
  logic [7:0]          walk_mp_addr;
  logic [127:0]        walk_mp_wd;
  logic                walk_lb_ce;
  logic                walk_lb_we;
  logic [7:0]          walk_lb_addr;
  logic [31:0]         walk_lb_wd;
  logic [15:0]         walk_rec_we;
  logic [7:0]          walk_rec_addr;
  logic [63:0]         walk_rec_wd;

  // Descender side
  logic                desc_root_ce;
  logic [7:0]          desc_root_addr;
  logic                desc_mid_ce;
  logic [7:0]          desc_mid_addr;
  logic                desc_leaf_ce;
  logic [7:0]          desc_leaf_addr;

  logic [63:0]         root_final;

  // ===========================================================================
  // Update walker
  // ===========================================================================

  update_walker u_walker (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .phase        (phase),
    .a_look       (a_look),
    .a_keyed      (a_keyed),
    .a_insert     (a_insert),
    .a_book       (a_book),
    .a_prefix     (a_prefix),
    .b_look       (b_look),
    .b_insert     (b_insert),
    .b_book       (b_book),
    .b_offset     (b_offset),
    .c_insert     (c_insert),
    .c_bank       (c_bank),
    .c_slot       (c_slot),
    .c_record     (c_record),
    .mid_avail    (mid_avail),
    .leaf_avail   (leaf_avail),
    .mid_lowest   (mid_lowest),
    .leaf_lowest  (leaf_lowest),
    .pool_prepare (pool_prepare),
    .alloc_mid    (alloc_mid),
    .alloc_leaf   (alloc_leaf),
    .free_mid     (free_mid),
    .free_mid_id  (free_mid_id),
    .free_leaf    (free_leaf),
    .free_leaf_id (free_leaf_id),
    .pool_reject  (pool_reject),
    .root_final   (root_final),
    .rb_ce        (rb_ce),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wd        (rb_wd),
    .rb_rd        (rb_rd),
    .rp_ce        (walk_rp_ce),
    .rp_we        (walk_rp_we),
    .rp_addr      (walk_rp_addr),
    .rp_wd        (walk_rp_wd),
    .rp_rd        (rp_rd),
    .mb_ce        (walk_mb_ce),
    .mb_we        (walk_mb_we),
    .mb_addr      (walk_mb_addr),
    .mb_wd        (walk_mb_wd),
    .mb_rd        (mb_rd),
    .mp_ce        (walk_mp_ce),
    .mp_we        (walk_mp_we),
    .mp_addr      (walk_mp_addr),
    .mp_wd        (walk_mp_wd),
    .mp_rd        (mp_rd),
    .lb_ce        (walk_lb_ce),
    .lb_we        (walk_lb_we),
    .lb_addr      (walk_lb_addr),
    .lb_wd        (walk_lb_wd),
    .lb_rd        (lb_rd[15:0]),
    .rec_we       (walk_rec_we),
    .rec_addr     (walk_rec_addr),
    .rec_wd       (walk_rec_wd)
  );

  // ===========================================================================
  // Best-price descender
  // ===========================================================================

  logic         best_valid;
  logic [15:0]  best_offset;
  logic [63:0]  best_record;

  best_price_descender u_descender (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .phase       (phase),
    .b_look      (b_look),
    .b_book      (b_book),
    .c_side      (c_side),
    .d_side      (d_side),
    .root_final  (root_final),
    .rp_rd       (rp_rd),
    .mb_rd       (mb_rd),
    .mp_rd       (mp_rd),
    .lb_rd       (lb_rd[15:0]),
    .rec_rd      (rec_rd),
    .root_ce     (desc_root_ce),
    .root_addr   (desc_root_addr),
    .mid_ce      (desc_mid_ce),
    .mid_addr    (desc_mid_addr),
    .leaf_ce     (desc_leaf_ce),
    .leaf_addr   (desc_leaf_addr),
    .best_valid  (best_valid),
    .best_offset (best_offset),
    .best_record (best_record)
  );

  // ===========================================================================
  // Output formatter
  // ===========================================================================

  output_formatter u_formatter (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .reset        (reset),
    .scan_en      (scan_en),
    .phase        (phase),
    .d_valid      (d_valid),
    .d_look       (d_look),
    .d_side       (d_side),
    .d_kind       (d_kind),
    .d_instrument (d_instrument),
    .d_status     (d_status),
    .d_flag       (d_flag),
    .d_delay      (d_delay),
    .d_payload    (d_payload),
    .best_valid   (best_valid),
    .best_offset  (best_offset),
    .best_record  (best_record),
    .tob_valid    (tob_valid),
    .tob_data     (tob_data)
  );

  // ===========================================================================
  // Memory port selection
  // ===========================================================================

  // Every access has its own phase of the frame, so the walker and the
  // descender never request one memory in the same cycle.
  assign rp_ce   = walk_rp_ce | desc_root_ce;
  assign rp_addr = desc_root_ce ? desc_root_addr : walk_rp_addr;

  assign mb_ce   = walk_mb_ce | desc_mid_ce;
  assign mb_addr = desc_mid_ce ? desc_mid_addr : walk_mb_addr;

  assign mp_ce   = walk_mp_ce | {4{desc_mid_ce}};
  assign mp_addr = desc_mid_ce ? desc_mid_addr : walk_mp_addr;

  assign lb_ce   = walk_lb_ce | desc_leaf_ce;
  assign lb_addr = desc_leaf_ce ? desc_leaf_addr : walk_lb_addr;

  assign rec_ce   = walk_rec_we | {16{desc_leaf_ce}};
  assign rec_addr = desc_leaf_ce ? desc_leaf_addr : walk_rec_addr;

  // ===========================================================================
  // Memories
  // ===========================================================================

  sram_128x64 u_rb_mem (
    .addr    (rb_addr),
    .ce      (rb_ce),
    .clk     (core_clk),
    .scan_en (scan_en),
    .wd      (rb_wd),
    .we      (rb_we),
    .rd      (rb_rd)
  );

  sram_256x256 u_rp_mem (
    .addr    (rp_addr),
    .ce      (rp_ce),
    .clk     (core_clk),
    .scan_en (scan_en),
    .wd      (walk_rp_wd),
    .we      (walk_rp_we),
    .rd      (rp_rd)
  );

  sram_256x64 u_mb_mem (
    .addr    (mb_addr),
    .ce      (mb_ce),
    .clk     (core_clk),
    .scan_en (scan_en),
    .wd      (walk_mb_wd),
    .we      (walk_mb_we),
    .rd      (mb_rd)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_mp
    sram_256x128 u_mp_mem (
      .addr    (mp_addr),
      .ce      (mp_ce[bank]),
      .clk     (core_clk),
      .scan_en (scan_en),
      .wd      (walk_mp_wd),
      .we      (walk_mp_we[bank]),
      .rd      (mp_rd[bank])
    );
  end

  sram_256x32 u_lb_mem (
    .addr    (lb_addr),
    .ce      (lb_ce),
    .clk     (core_clk),
    .scan_en (scan_en),
    .wd      (walk_lb_wd),
    .we      (walk_lb_we),
    .rd      (lb_rd)
  );

  for (genvar slot = 0; slot < 16; slot++) begin : g_rec
    sram_256x64 u_rec_mem (
      .addr    (rec_addr),
      .ce      (rec_ce[slot]),
      .clk     (core_clk),
      .scan_en (scan_en),
      .wd      (walk_rec_wd),
      .we      (walk_rec_we[slot]),
      .rd      (rec_rd[slot])
    );
  end

endmodule
