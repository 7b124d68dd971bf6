// -----------------------------------------------------------------------------
// hazard_unit.sv
// Forwarding from the update one frame ahead
// -----------------------------------------------------------------------------

module hazard_unit (
  input  logic         clk,
  input  logic [1:0]   phase,

  input  logic         a_keyed,
  input  logic         a_look,
  input  logic [6:0]   a_book,
  input  logic [11:0]  a_prefix,
  input  logic [6:0]   b_book,
  input  logic [11:0]  b_prefix,
  input  logic         c_insert,
  input  logic [3:0]   c_slot,

  input  logic         book_valid,
  input  logic         mid_held,
  input  logic [7:0]   mid_node,
  input  logic         mid_fresh,
  input  logic         write_mid_held,
  input  logic [7:0]   write_mid_node,
  input  logic         write_mid_fresh,
  input  logic         leaf_held,
  input  logic [7:0]   leaf_node,
  input  logic         leaf_fresh,
  input  logic         write_leaf_held,
  input  logic [7:0]   write_leaf_node,
  input  logic         write_leaf_fresh,
  input  logic         leaf_nonempty,
  input  logic         root_bit,
  input  logic [63:0]  root_word,

  input  logic [63:0]  rb_rd,
  input  logic [63:0]  mb_rd,
  input  logic [127:0] mp_rd,
  input  logic [15:0]  lb_rd,

  output logic         root_pending,
  output logic [63:0]  root_base,
  output logic         root_hit,
  output logic [63:0]  root_fixed,
  output logic [63:0]  mid_forwarded,
  output logic         mid_hit,
  output logic [127:0] mp_forwarded,
  output logic [7:0]   leaf_pointer,
  output logic [15:0]  leaf_forwarded
);

  // In every cycle below, the update one frame ahead is four cycles further
  // on, so its state sits in the walker's later copies and in the decoder's
  // next stage. Each compare is registered one cycle before its use.

  logic [5:0] a_root;
  logic [5:0] a_mid;
  logic [5:0] ahead_root;
  logic [5:0] ahead_mid;
  logic [3:0] ahead_slot;

  assign a_root     = a_prefix[11:6];
  assign a_mid      = a_prefix[5:0];
  assign ahead_root = b_prefix[11:6];
  assign ahead_mid  = b_prefix[5:0];
  assign ahead_slot = c_slot;

  // ===========================================================================
  // Compares
  // ===========================================================================

  logic book_valid_q;
  logic same_book_q;
  logic root_pending_q;
  logic same_mid_q;
  logic same_bank_q;
  logic same_leaf_q;

  // Cycle 0 of this update, cycle 4 of the one ahead
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      book_valid_q   <= book_valid;
      same_book_q    <= a_look & (a_book == b_book);
      root_pending_q <= a_keyed & mid_held & (a_book == b_book) & (a_root == ahead_root);
    end
  end

  // Cycle 2 of this update, cycle 6 of the one ahead
  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      same_mid_q  <= mid_held & write_mid_held & (mid_node == write_mid_node);
      same_bank_q <= mid_held & write_mid_held & (mid_node == write_mid_node) & leaf_fresh & (a_mid[5:4] == ahead_mid[5:4]);
    end
  end

  // Cycle 4 of this update, cycle 8 of the one ahead
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      same_leaf_q <= leaf_held & write_leaf_held & (leaf_node == write_leaf_node);
    end
  end

  // This update takes the mid node of the update ahead as a root hit. The
  // update ahead sees the flag in its cycle 5 and then keeps an emptied node
  // out of the pool.
  assign root_pending = root_pending_q;

  // ===========================================================================
  // Root bitmap
  // ===========================================================================

  // Cycle 1: a book whose first write has not landed reads as empty, and the
  // pending root bit of the update ahead makes a hit.
  assign root_base = book_valid_q ? rb_rd : '0;
  assign root_hit  = root_base[a_root] | root_pending_q;

  // Cycle 2: the final root bit of the update ahead replaces the pending one
  always_comb begin
    root_fixed = root_word;
    if (same_book_q & write_mid_held) begin
      root_fixed[ahead_root] = root_bit;
    end
  end

  // ===========================================================================
  // Mid bitmap and mid pointers
  // ===========================================================================

  // Cycle 3: a node allocated by this update or by the one ahead holds stale
  // data, so its word starts from zero before the change ahead is applied.
  always_comb begin
    mid_forwarded = mid_fresh ? '0 : mb_rd;
    if (same_mid_q) begin
      if (write_mid_fresh) begin
        mid_forwarded = '0;
      end
      mid_forwarded[ahead_mid] = leaf_nonempty;
    end
  end

  assign mid_hit = mid_forwarded[a_mid];

  // Only the pointer field of a new leaf ahead is replaced, and only when it
  // is in the bank that this update read.
  always_comb begin
    mp_forwarded = mp_rd;
    for (int field = 0; field < 16; field++) begin
      if (same_bank_q & (ahead_mid[3:0] == field)) begin
        mp_forwarded[field*8 +: 8] = leaf_node;
      end
    end
  end

  assign leaf_pointer = mp_forwarded[a_mid[3:0]*8 +: 8];

  // ===========================================================================
  // Leaf bitmap
  // ===========================================================================

  // Cycle 5
  always_comb begin
    leaf_forwarded = leaf_fresh ? '0 : lb_rd;
    if (same_leaf_q) begin
      if (write_leaf_fresh) begin
        leaf_forwarded = '0;
      end
      leaf_forwarded[ahead_slot] = c_insert;
    end
  end

endmodule
