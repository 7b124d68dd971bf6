// -----------------------------------------------------------------------------
// update_walker.sv
// Key-path walk, bitmap rewrite and node allocation
// -----------------------------------------------------------------------------

module update_walker (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1:0]        phase,

  input  logic              a_look,
  input  logic              a_keyed,
  input  logic              a_insert,
  input  logic [6:0]        a_book,
  input  logic [11:0]       a_prefix,
  input  logic              b_look,
  input  logic              b_insert,
  input  logic [6:0]        b_book,
  input  logic [15:0]       b_offset,
  input  logic              c_insert,
  input  logic [1:0]        c_bank,
  input  logic [3:0]        c_slot,
  input  logic [63:0]       c_record,

  input  logic              mid_avail,
  input  logic              leaf_avail,
  input  logic [7:0]        mid_lowest,
  input  logic [7:0]        leaf_lowest,
  output logic              pool_prepare,
  output logic              alloc_mid,
  output logic              alloc_leaf,
  output logic              free_mid,
  output logic [7:0]        free_mid_id,
  output logic              free_leaf,
  output logic [7:0]        free_leaf_id,

  output logic              pool_reject,
  output logic [63:0]       root_final,

  output logic              rb_ce,
  output logic              rb_we,
  output logic [6:0]        rb_addr,
  output logic [63:0]       rb_wd,
  input  logic [63:0]       rb_rd,
  output logic              rp_ce,
  output logic              rp_we,
  output logic [7:0]        rp_addr,
  output logic [255:0]      rp_wd,
  input  logic [255:0]      rp_rd,
  output logic              mb_ce,
  output logic              mb_we,
  output logic [7:0]        mb_addr,
  output logic [63:0]       mb_wd,
  input  logic [63:0]       mb_rd,
  output logic [3:0]        mp_ce,
  output logic [3:0]        mp_we,
  output logic [7:0]        mp_addr,
  output logic [127:0]      mp_wd,
  input  logic [3:0][127:0] mp_rd,
  output logic              lb_ce,
  output logic              lb_we,
  output logic [7:0]        lb_addr,
  output logic [31:0]       lb_wd,
  input  logic [15:0]       lb_rd,
  output logic [15:0]       rec_we,
  output logic [7:0]        rec_addr,
  output logic [63:0]       rec_wd
);

  // Cycle numbers below count from the frame start of the update (phase 0).
  // A register loaded at the end of cycle k holds its value through cycle
  // k + 4, when the next update loads it again.

  logic phase0;
  logic phase1;
  logic phase2;
  logic phase3;

  assign phase0 = phase == 2'd0;
  assign phase1 = phase == 2'd1;
  assign phase2 = phase == 2'd2;
  assign phase3 = phase == 2'd3;

  logic [5:0] a_root;
  logic [1:0] a_bank;
  logic [5:0] b_root;
  logic [5:0] b_mid;
  logic [3:0] b_slot;

  assign a_root = a_prefix[11:6];
  assign a_bank = a_prefix[5:4];
  assign b_root = b_offset[15:10];
  assign b_mid  = b_offset[9:4];
  assign b_slot = b_offset[3:0];

  // ===========================================================================
  // State
  // ===========================================================================

  logic [127:0] book_valid;

  // Cycles 1 and 2
  logic [63:0]  root_word;
  logic [255:0] pointer_word;
  logic         mid_held;
  logic [7:0]   mid_node;
  logic         mid_fresh;
  logic [7:0]   root_leaf;
  logic         root_reject;

  // Cycle 3
  logic [63:0]  mid_word;
  logic [127:0] mp_word;
  logic         leaf_held;
  logic [7:0]   leaf_node;
  logic         leaf_fresh;

  // Cycle 5
  logic [15:0]  leaf_word;
  logic         leaf_nonempty;
  logic         root_bit;
  logic         free_mid_q;
  logic         free_leaf_q;
  logic         write_mid_held;
  logic [7:0]   write_mid_node;
  logic         write_mid_fresh;

  // Cycle 7
  logic [127:0] write_mp_word;
  logic         write_leaf_held;
  logic [7:0]   write_leaf_node;
  logic         write_leaf_fresh;

  // ===========================================================================
  // Hazard unit
  // ===========================================================================

  logic         root_pending;
  logic [63:0]  root_base;
  logic         root_hit;
  logic [63:0]  root_fixed;
  logic [63:0]  mid_forwarded;
  logic         mid_hit;
  logic [127:0] mp_forwarded;
  logic [7:0]   leaf_pointer;
  logic [15:0]  leaf_forwarded;

  hazard_unit u_hazard (
    .clk              (clk),
    .phase            (phase),
    .a_keyed          (a_keyed),
    .a_look           (a_look),
    .a_book           (a_book),
    .a_prefix         (a_prefix),
    .b_book           (b_book),
    .b_prefix         (b_offset[15:4]),
    .c_insert         (c_insert),
    .c_slot           (c_slot),
    .book_valid       (book_valid[a_book]),
    .mid_held         (mid_held),
    .mid_node         (mid_node),
    .mid_fresh        (mid_fresh),
    .write_mid_held   (write_mid_held),
    .write_mid_node   (write_mid_node),
    .write_mid_fresh  (write_mid_fresh),
    .leaf_held        (leaf_held),
    .leaf_node        (leaf_node),
    .leaf_fresh       (leaf_fresh),
    .write_leaf_held  (write_leaf_held),
    .write_leaf_node  (write_leaf_node),
    .write_leaf_fresh (write_leaf_fresh),
    .leaf_nonempty    (leaf_nonempty),
    .root_bit         (root_bit),
    .root_word        (root_word),
    .rb_rd            (rb_rd),
    .mb_rd            (mb_rd),
    .mp_rd            (mp_rd[a_bank]),
    .lb_rd            (lb_rd),
    .root_pending     (root_pending),
    .root_base        (root_base),
    .root_hit         (root_hit),
    .root_fixed       (root_fixed),
    .mid_forwarded    (mid_forwarded),
    .mid_hit          (mid_hit),
    .mp_forwarded     (mp_forwarded),
    .leaf_pointer     (leaf_pointer),
    .leaf_forwarded   (leaf_forwarded)
  );

  // ===========================================================================
  // Cycle 1: root level
  // ===========================================================================

  // An insert under an empty root index needs a mid node and a leaf node,
  // and takes both only if both pools can give one.
  logic       need_mid;
  logic       room_root;
  logic       alloc_root;
  logic [7:0] mid_pointer;

  assign need_mid    = a_keyed & a_insert & ~root_hit;
  assign room_root   = mid_avail & leaf_avail;
  assign alloc_root  = need_mid & room_root;
  assign mid_pointer = rp_rd[a_root[4:0]*8 +: 8];

  always_ff @(posedge clk) begin
    if (reset) begin
      mid_held    <= 1'b0;
      mid_fresh   <= 1'b0;
      root_reject <= 1'b0;
    end else if (phase1) begin
      mid_held    <= a_keyed & (root_hit | alloc_root);
      mid_fresh   <= alloc_root;
      root_reject <= need_mid & ~room_root;
    end
  end

  always_ff @(posedge clk) begin
    if (phase1) begin
      mid_node  <= alloc_root ? mid_lowest : mid_pointer;
      root_leaf <= leaf_lowest;
    end
  end

  logic root_clk;
  logic pointer_clk;

  clock_gate u_root_gate (
    .clk              (clk),
    .enable           (a_look & (phase1 | phase2)),
    .scan_en          (scan_en),
    .gated_clk        (root_clk)
  );

  // Cycle 2 applies the final root bit of the update ahead
  always_ff @(posedge root_clk) begin
    root_word <= phase1 ? root_base : root_fixed;
  end

  clock_gate u_pointer_gate (
    .clk              (clk),
    .enable           (a_keyed & phase1),
    .scan_en          (scan_en),
    .gated_clk        (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    pointer_word <= rp_rd;
  end

  // ===========================================================================
  // Cycle 3: mid level
  // ===========================================================================

  // A mid miss of an insert under an existing mid node needs one leaf node.
  logic need_leaf;
  logic alloc_mid_miss;

  assign need_leaf      = mid_held & ~mid_fresh & a_insert & ~mid_hit;
  assign alloc_mid_miss = need_leaf & leaf_avail;

  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_held   <= 1'b0;
      leaf_fresh  <= 1'b0;
      pool_reject <= 1'b0;
    end else if (phase3) begin
      leaf_held   <= mid_fresh | (mid_held & mid_hit) | alloc_mid_miss;
      leaf_fresh  <= mid_fresh | alloc_mid_miss;
      pool_reject <= root_reject | (need_leaf & ~leaf_avail);
    end
  end

  always_ff @(posedge clk) begin
    if (phase3) begin
      if (mid_fresh) begin
        leaf_node <= root_leaf;
      end else if (alloc_mid_miss) begin
        leaf_node <= leaf_lowest;
      end else begin
        leaf_node <= leaf_pointer;
      end
    end
  end

  logic mid_clk;

  clock_gate u_mid_gate (
    .clk              (clk),
    .enable           (mid_held & phase3),
    .scan_en          (scan_en),
    .gated_clk        (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_word <= mid_forwarded;
    mp_word  <= mp_forwarded;
  end

  // ===========================================================================
  // Cycle 5: leaf level and emptiness
  // ===========================================================================

  logic [15:0] leaf_next;
  logic        leaf_next_nonempty;
  logic [63:0] mid_others;
  logic        mid_empty;
  logic [63:0] root_next;

  always_comb begin
    leaf_next = '0;
    if (leaf_held) begin
      leaf_next         = leaf_forwarded;
      leaf_next[b_slot] = b_insert;
    end
  end

  assign leaf_next_nonempty = leaf_next != '0;

  always_comb begin
    mid_others        = mid_word;
    mid_others[b_mid] = 1'b0;
  end

  assign mid_empty = (mid_others == '0) & ~leaf_next_nonempty;

  always_comb begin
    root_next = root_word;
    if (mid_held) begin
      root_next[b_root] = ~mid_empty;
    end
  end

  // An emptied mid node is not freed when the next update has already taken
  // it as a root hit on the pending bit. That update owns it from then on
  // and frees it itself if it leaves it empty.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_mid_q      <= 1'b0;
      free_leaf_q     <= 1'b0;
      write_mid_held  <= 1'b0;
      write_mid_fresh <= 1'b0;
    end else begin
      free_mid_q  <= phase1 & mid_held & mid_empty & ~root_pending;
      free_leaf_q <= phase1 & leaf_held & ~leaf_next_nonempty;
      if (phase1) begin
        write_mid_held  <= mid_held;
        write_mid_fresh <= mid_fresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase1) begin
      leaf_word      <= leaf_next;
      leaf_nonempty  <= leaf_next_nonempty;
      root_bit       <= ~mid_empty;
      write_mid_node <= mid_node;
    end
  end

  logic final_clk;

  clock_gate u_final_gate (
    .clk              (clk),
    .enable           (b_look & phase1),
    .scan_en          (scan_en),
    .gated_clk        (final_clk)
  );

  always_ff @(posedge final_clk) begin
    root_final <= root_next;
  end

  // ===========================================================================
  // Cycle 6: frees
  // ===========================================================================

  assign free_mid     = free_mid_q;
  assign free_mid_id  = write_mid_node;
  assign free_leaf    = free_leaf_q;
  assign free_leaf_id = leaf_node;

  // Allocations fall in cycles 1 and 3 only, so the pools look up their
  // lowest free node in the even phases.
  assign pool_prepare = phase0 | phase2;
  assign alloc_mid    = phase1 & alloc_root;
  assign alloc_leaf   = (phase1 & alloc_root) | (phase3 & alloc_mid_miss);

  // ===========================================================================
  // Cycle 7: copies for the late writes
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_leaf_held  <= 1'b0;
      write_leaf_fresh <= 1'b0;
    end else if (phase3) begin
      write_leaf_held  <= leaf_held;
      write_leaf_fresh <= leaf_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (phase3) begin
      write_leaf_node <= leaf_node;
    end
  end

  // The pointer of a new leaf goes into the word read in cycle 2
  logic [127:0] mp_merged;
  logic         write_mp_clk;

  always_comb begin
    mp_merged = mp_word;
    for (int field = 0; field < 16; field++) begin
      if (b_mid[3:0] == field) begin
        mp_merged[field*8 +: 8] = leaf_node;
      end
    end
  end

  clock_gate u_write_mp_gate (
    .clk              (clk),
    .enable           (leaf_fresh & phase3),
    .scan_en          (scan_en),
    .gated_clk        (write_mp_clk)
  );

  always_ff @(posedge write_mp_clk) begin
    write_mp_word <= mp_merged;
  end

  // A book reads as empty until its first root bitmap write has landed
  always_ff @(posedge clk) begin
    if (reset) begin
      book_valid <= '0;
    end else if (phase3 & write_mid_held) begin
      book_valid[b_book] <= 1'b1;
    end
  end

  // ===========================================================================
  // Memory requests
  // ===========================================================================

  // Root bitmap: read in cycle 0, write in cycle 7
  assign rb_ce   = (phase0 & a_look) | (phase3 & write_mid_held);
  assign rb_we   = phase3 & write_mid_held;
  assign rb_addr = phase3 ? b_book : a_book;
  assign rb_wd   = root_final;

  // Root pointers: read in cycle 0, write of a new mid node in cycle 2
  always_comb begin
    rp_wd = pointer_word;
    for (int field = 0; field < 32; field++) begin
      if (a_root[4:0] == field) begin
        rp_wd[field*8 +: 8] = mid_node;
      end
    end
  end

  assign rp_ce   = (phase0 & a_keyed) | (phase2 & mid_fresh);
  assign rp_we   = phase2 & mid_fresh;
  assign rp_addr = {a_book, a_root[5]};

  // Mid bitmap: read in cycle 2, write in cycle 7
  always_comb begin
    mb_wd        = mid_word;
    mb_wd[b_mid] = leaf_nonempty;
  end

  assign mb_ce   = (phase2 & mid_held) | (phase3 & write_mid_held);
  assign mb_we   = phase3 & write_mid_held;
  assign mb_addr = phase3 ? write_mid_node : mid_node;

  // Mid pointers: read of bank m[5:4] in cycle 2, write of a new leaf in
  // cycle 8
  for (genvar bank = 0; bank < 4; bank++) begin : g_mp_request
    assign mp_ce[bank] = (phase2 & mid_held & (a_bank == 2'(bank)))
                       | (phase0 & write_leaf_fresh & (c_bank == 2'(bank)));
    assign mp_we[bank] = phase0 & write_leaf_fresh & (c_bank == 2'(bank));
  end

  assign mp_addr = phase0 ? write_mid_node : mid_node;
  assign mp_wd   = write_mp_word;

  // Leaf bitmap: read in cycle 4, write in cycle 9
  assign lb_ce   = (phase0 & leaf_held) | (phase1 & write_leaf_held);
  assign lb_we   = phase1 & write_leaf_held;
  assign lb_addr = phase1 ? write_leaf_node : leaf_node;
  assign lb_wd   = {16'b0, leaf_word};

  // Level records: the whole record is written in cycle 9, so no read
  for (genvar slot = 0; slot < 16; slot++) begin : g_rec_request
    assign rec_we[slot] = phase1 & write_leaf_held & c_insert & (c_slot == 4'(slot));
  end

  assign rec_addr = write_leaf_node;
  assign rec_wd   = c_record;

endmodule
