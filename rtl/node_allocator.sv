// -----------------------------------------------------------------------------
// node_allocator.sv
// Free bitmaps and counts of the mid and leaf pools
// -----------------------------------------------------------------------------

module node_allocator (
  input  logic       clk,
  input  logic       reset,
  input  logic       prepare,
  input  logic       alloc_mid,
  input  logic       alloc_leaf,
  input  logic       free_mid,
  input  logic [7:0] free_mid_id,
  input  logic       free_leaf,
  input  logic [7:0] free_leaf_id,
  output logic       mid_avail,
  output logic       leaf_avail,
  output logic [7:0] mid_lowest,
  output logic [7:0] leaf_lowest,
  output logic [8:0] mid_count,
  output logic [8:0] leaf_count
);

  localparam int NODES = 256;

  // ===========================================================================
  // Lowest set bit
  // ===========================================================================

  function automatic logic [NODES-1:0] lowest_one_hot(input logic [NODES-1:0] bits);
    logic [NODES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < NODES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [7:0] encode(input logic [NODES-1:0] one_hot);
    logic [7:0] index;
    index = '0;
    for (int node = 0; node < NODES; node++) begin
      if (one_hot[node]) begin
        index = index | 8'(node);
      end
    end
    return index;
  endfunction

  // ===========================================================================
  // Pools
  // ===========================================================================

  // Pool 0 holds mid nodes and pool 1 leaf nodes. An allocation and a free
  // of one pool can meet in a cycle, so the count moves by their difference.
  logic [1:0]       alloc;
  logic [1:0]       free;
  logic [1:0][7:0]  free_id;
  logic [1:0]       avail;
  logic [1:0][7:0]  lowest;
  logic [1:0][8:0]  count;

  assign alloc      = {alloc_leaf, alloc_mid};
  assign free       = {free_leaf, free_mid};
  assign free_id[0] = free_mid_id;
  assign free_id[1] = free_leaf_id;

  // The lowest free node is found in a cycle without allocation, from the
  // map as it stands after the frees of that cycle, so that an allocation
  // takes it from a register.
  for (genvar pool = 0; pool < 2; pool++) begin : g_pool
    logic [NODES-1:0] free_map;
    logic [NODES-1:0] returned;
    logic [NODES-1:0] taken;
    logic [7:0]       lowest_q;
    logic [8:0]       count_q;
    logic [8:0]       count_up;
    logic [8:0]       count_down;

    assign returned = free[pool] ? (NODES'(1) << free_id[pool]) : '0;
    assign taken    = alloc[pool] ? (NODES'(1) << lowest_q) : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        free_map <= '1;
      end else begin
        free_map <= (free_map & ~taken) | returned;
      end
    end

    always_ff @(posedge clk) begin
      if (prepare) begin
        lowest_q <= encode(lowest_one_hot(free_map | returned));
      end
    end

    assign count_up   = count_q + 9'd1;
    assign count_down = count_q - 9'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        count_q <= 9'(NODES);
      end else if (free[pool] & ~alloc[pool]) begin
        count_q <= count_up;
      end else if (alloc[pool] & ~free[pool]) begin
        count_q <= count_down;
      end
    end

    assign lowest[pool] = lowest_q;
    assign avail[pool]  = count_q != '0;
    assign count[pool]  = count_q;
  end

  assign mid_avail   = avail[0];
  assign leaf_avail  = avail[1];
  assign mid_lowest  = lowest[0];
  assign leaf_lowest = lowest[1];
  assign mid_count   = count[0];
  assign leaf_count  = count[1];

endmodule
