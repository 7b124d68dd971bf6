// -----------------------------------------------------------------------------
// best_price_descender.sv
// Best-price descent through root, mid and leaf levels
// -----------------------------------------------------------------------------

module best_price_descender (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1:0]        phase,

  input  logic              b_look,
  input  logic [6:0]        b_book,
  input  logic              c_side,
  input  logic              d_side,
  input  logic [63:0]       root_final,

  input  logic [255:0]      rp_rd,
  input  logic [63:0]       mb_rd,
  input  logic [3:0][127:0] mp_rd,
  input  logic [15:0]       lb_rd,
  input  logic [15:0][63:0] rec_rd,

  output logic              root_ce,
  output logic [7:0]        root_addr,
  output logic              mid_ce,
  output logic [7:0]        mid_addr,
  output logic              leaf_ce,
  output logic [7:0]        leaf_addr,

  output logic              best_valid,
  output logic [15:0]       best_offset,
  output logic [63:0]       best_record
);

  // ===========================================================================
  // Priority encoders
  // ===========================================================================

  // The best level of an ask book (side 1) is the lowest set bit and that of
  // a bid book the highest. Both masks are built as log-depth prefix ORs.
  function automatic logic [63:0] best_one_hot(input logic [63:0] bits, input logic ask);
    logic [63:0] below;
    logic [63:0] above;
    below = bits << 1;
    above = bits >> 1;
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
      above = above | (above >> step);
    end
    return ask ? (bits & ~below) : (bits & ~above);
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (one_hot[bit_index]) begin
        index = index | 6'(bit_index);
      end
    end
    return index;
  endfunction

  // ===========================================================================
  // Cycle 7: root encode and pointer read
  // ===========================================================================

  logic [63:0] root_one_hot;
  logic [5:0]  root_index;
  logic        root_found;
  logic [5:0]  root_index_q;
  logic        root_found_q;

  assign root_one_hot = best_one_hot(root_final, b_book[0]);
  assign root_index   = encode(root_one_hot);
  assign root_found   = b_look & (root_final != '0);

  assign root_ce   = (phase == 2'd3) & root_found;
  assign root_addr = {b_book, root_index[5]};

  always_ff @(posedge clk) begin
    if (reset) begin
      root_found_q <= 1'b0;
    end else if (phase == 2'd3) begin
      root_found_q <= root_found;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      root_index_q <= root_index;
    end
  end

  // ===========================================================================
  // Cycle 8: mid pointer
  // ===========================================================================

  logic [7:0] mid_node_q;

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      mid_node_q <= rp_rd[root_index_q[4:0]*8 +: 8];
    end
  end

  // Cycle 9: mid bitmap and all four pointer banks
  assign mid_ce   = (phase == 2'd1) & root_found_q;
  assign mid_addr = mid_node_q;

  // ===========================================================================
  // Cycle 10: mid encode and leaf pointer
  // ===========================================================================

  // The mid index m selects bank m[5:4] and field m[3:0], which is field m
  // of the four banks taken together.
  logic [511:0] mid_pointers;
  logic [63:0]  mid_one_hot;
  logic [7:0]   leaf_pointer;
  logic [7:0]   leaf_node_q;
  logic [11:0]  prefix_q;
  logic         mid_found_q;

  assign mid_pointers = mp_rd;
  assign mid_one_hot  = best_one_hot(mb_rd, c_side);

  always_comb begin
    leaf_pointer = '0;
    for (int mid = 0; mid < 64; mid++) begin
      leaf_pointer = leaf_pointer | (mid_pointers[mid*8 +: 8] & {8{mid_one_hot[mid]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mid_found_q <= 1'b0;
    end else if (phase == 2'd2) begin
      mid_found_q <= root_found_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      leaf_node_q <= leaf_pointer;
      prefix_q    <= {root_index_q, encode(mid_one_hot)};
    end
  end

  // Cycle 11: leaf bitmap and all sixteen record banks
  assign leaf_ce   = (phase == 2'd3) & mid_found_q;
  assign leaf_addr = leaf_node_q;

  // ===========================================================================
  // Cycle 12: leaf encode and record select
  // ===========================================================================

  logic [63:0] slot_one_hot;
  logic [3:0]  slot_index;
  logic [63:0] record;
  logic [3:0]  slot_q;
  logic        record_clk;

  assign slot_one_hot = best_one_hot({48'b0, lb_rd}, d_side);
  assign slot_index   = 4'(encode(slot_one_hot));

  always_comb begin
    record = '0;
    for (int slot = 0; slot < 16; slot++) begin
      record = record | (rec_rd[slot] & {64{slot_one_hot[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      slot_q <= slot_index;
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (mid_found_q & (phase == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    best_record <= record;
  end

  // Cycle 13
  assign best_valid  = mid_found_q;
  assign best_offset = {prefix_q, slot_q};

endmodule
