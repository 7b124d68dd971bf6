// -----------------------------------------------------------------------------
// ingress_decoder.sv
// Packet decode, anchors, counters and frame stages
// -----------------------------------------------------------------------------

module ingress_decoder #(
  parameter int NUM_INSTRUMENTS = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         upd_valid,
  input  logic [95:0]  upd_data,

  input  logic         pool_reject,
  input  logic [8:0]   free_mid_count,
  input  logic [8:0]   free_leaf_count,

  output logic [1:0]   phase,

  output logic         a_look,
  output logic         a_keyed,
  output logic         a_insert,
  output logic [6:0]   a_book,
  output logic [11:0]  a_prefix,

  output logic         b_look,
  output logic         b_insert,
  output logic [6:0]   b_book,
  output logic [15:0]  b_offset,

  output logic         c_insert,
  output logic         c_side,
  output logic [1:0]   c_bank,
  output logic [3:0]   c_slot,
  output logic [63:0]  c_record,

  output logic         d_valid,
  output logic         d_look,
  output logic         d_side,
  output logic [1:0]   d_kind,
  output logic [5:0]   d_instrument,
  output logic [2:0]   d_status,
  output logic         d_flag,
  output logic [1:0]   d_delay,
  output logic [111:0] d_payload
);

  // ===========================================================================
  // Codes
  // ===========================================================================

  localparam logic [1:0] OP_DELETE    = 2'd2;
  localparam logic [1:0] OP_CONFIG    = 2'd3;

  localparam logic [6:0] SUB_ANCHOR_WRITE = 7'd0;
  localparam logic [6:0] SUB_ANCHOR_READ  = 7'd1;
  localparam logic [6:0] SUB_STATUS_READ  = 7'd2;

  localparam logic [1:0] KIND_BOOK    = 2'd0;
  localparam logic [1:0] KIND_ANCHOR  = 2'd1;
  localparam logic [1:0] KIND_STATUS  = 2'd2;
  localparam logic [1:0] KIND_INVALID = 2'd3;

  localparam logic [2:0] STATUS_ACCEPTED       = 3'd0;
  localparam logic [2:0] STATUS_BAD_INSTRUMENT = 3'd1;
  localparam logic [2:0] STATUS_OUT_OF_RANGE   = 3'd2;
  localparam logic [2:0] STATUS_NO_FREE_NODE   = 3'd3;
  localparam logic [2:0] STATUS_INVALID        = 3'd4;

  // ===========================================================================
  // Frame phase
  // ===========================================================================

  // Phase 0 falls in cycle r + 4k after the reset ends in cycle r. The reset
  // is seen here one cycle late, so it loads the phase of cycle r + 1.
  logic [1:0] phase_next;

  assign phase_next = reset ? 2'd1 : phase + 2'd1;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // ===========================================================================
  // Input register
  // ===========================================================================

  // A packet waits here until the phase 3 cycle that ends its frame, and is
  // decoded in that cycle. Packets four cycles apart never overlap, because a
  // packet stays at most four cycles. rst_n gates the capture directly, so
  // the packet in the first cycle after reset is taken.
  logic        in_valid;
  logic [95:0] in_data;
  logic [1:0]  in_delay;
  logic        decode;
  logic        input_clk;

  assign decode = in_valid & (phase == 2'd3);

  always_ff @(posedge clk) begin
    in_valid <= (upd_valid & rst_n) | (in_valid & ~decode & ~reset);
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data  <= upd_data;
    in_delay <= phase_next;
  end

  // ===========================================================================
  // Anchors
  // ===========================================================================

  logic [1:0]  opcode;
  logic        side;
  logic [5:0]  instrument;
  logic [31:0] price;
  logic [31:0] quantity;
  logic [15:0] order_count;
  logic [6:0]  sub_opcode;

  assign opcode      = in_data[95:94];
  assign side        = in_data[93];
  assign instrument  = in_data[92:87];
  assign price       = in_data[86:55];
  assign quantity    = in_data[54:23];
  assign order_count = in_data[22:7];
  assign sub_opcode  = in_data[6:0];

  logic                       known_instrument;
  logic [31:0]                anchor;
  logic                       anchor_ok;
  logic                       anchor_write;
  logic [NUM_INSTRUMENTS-1:0] anchor_valid;
  logic [NUM_INSTRUMENTS-1:0][31:0] anchor_table;

  assign known_instrument = 7'(instrument) < 7'(NUM_INSTRUMENTS);

  always_comb begin
    anchor    = '0;
    anchor_ok = 1'b0;
    for (int index = 0; index < NUM_INSTRUMENTS; index++) begin
      if (instrument == 6'(index)) begin
        anchor    = anchor_table[index];
        anchor_ok = anchor_valid[index];
      end
    end
  end

  assign anchor_write = decode & (opcode == OP_CONFIG) & (sub_opcode == SUB_ANCHOR_WRITE) & known_instrument;

  for (genvar index = 0; index < NUM_INSTRUMENTS; index++) begin : g_anchor
    logic        anchor_clk;
    logic [31:0] value;

    clock_gate u_anchor_gate (
      .clk       (clk),
      .enable    (anchor_write & (instrument == 6'(index))),
      .scan_en   (scan_en),
      .gated_clk (anchor_clk)
    );

    always_ff @(posedge anchor_clk) begin
      value <= price;
    end

    assign anchor_table[index] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      anchor_valid <= '0;
    end else if (anchor_write) begin
      anchor_valid[instrument] <= 1'b1;
    end
  end

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic [32:0]  difference;
  logic         in_range;
  logic         is_update;
  logic [1:0]   kind;
  logic [2:0]   status;
  logic         look;
  logic         flag;
  logic [79:0]  payload;

  assign difference = {1'b0, price} - {1'b0, anchor};
  assign in_range   = difference[32:16] == '0;
  assign is_update  = opcode != OP_CONFIG;

  // The payload carries the price field and the level fields of the record.
  // Updates keep quantity and order count for the record write; requests
  // that report no level leave them zero.
  always_comb begin
    kind    = KIND_BOOK;
    status  = STATUS_ACCEPTED;
    look    = 1'b0;
    flag    = 1'b0;
    payload = '0;
    if (is_update) begin
      look    = anchor_ok;
      payload = {anchor, quantity, order_count};
      if (!anchor_ok) begin
        status = STATUS_BAD_INSTRUMENT;
      end else if (!in_range) begin
        status = STATUS_OUT_OF_RANGE;
      end
    end else if (sub_opcode == SUB_ANCHOR_WRITE || sub_opcode == SUB_ANCHOR_READ) begin
      kind = KIND_ANCHOR;
      if (!known_instrument) begin
        status = STATUS_BAD_INSTRUMENT;
      end else if (sub_opcode == SUB_ANCHOR_WRITE) begin
        flag    = 1'b1;
        payload = {price, 48'b0};
      end else begin
        flag    = anchor_ok;
        payload = {anchor_ok ? anchor : 32'b0, 48'b0};
      end
    end else if (sub_opcode == SUB_STATUS_READ) begin
      kind = KIND_STATUS;
    end else begin
      kind   = KIND_INVALID;
      status = STATUS_INVALID;
    end
  end

  // ===========================================================================
  // Stage A: cycles 0 to 3
  // ===========================================================================

  logic        a_valid;
  logic [15:0] a_offset;
  logic [1:0]  a_kind;
  logic [2:0]  a_status;
  logic        a_flag;
  logic [1:0]  a_delay;
  logic [79:0] a_payload;
  logic        stage_a_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_look  <= 1'b0;
      a_keyed <= 1'b0;
    end else if (phase == 2'd3) begin
      a_valid <= in_valid;
      a_look  <= in_valid & look;
      a_keyed <= in_valid & look & in_range;
    end
  end

  assign a_prefix = a_offset[15:4];

  clock_gate u_stage_a_gate (
    .clk       (clk),
    .enable    (decode),
    .scan_en   (scan_en),
    .gated_clk (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    a_insert  <= (opcode != OP_DELETE) & (quantity != '0);
    a_book    <= {instrument, side};
    a_offset  <= difference[15:0];
    a_kind    <= kind;
    a_status  <= status;
    a_flag    <= flag;
    a_delay   <= in_delay;
    a_payload <= payload;
  end

  // ===========================================================================
  // Stage B: cycles 4 to 7
  // ===========================================================================

  // A status read samples the counters in its cycle 4, after the frees of the
  // update ahead (its cycle 6) and before the allocations of the next one.
  logic         b_valid;
  logic [1:0]   b_kind;
  logic [2:0]   b_status;
  logic         b_flag;
  logic [1:0]   b_delay;
  logic [111:0] b_payload;
  logic         b_sample;
  logic         stage_b_clk;

  logic [31:0]  accepted_count;
  logic [31:0]  range_count;
  logic [15:0]  pool_count;
  logic [15:0]  sequence_count;

  assign b_sample = b_valid & (b_kind == KIND_STATUS) & (phase == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      b_look  <= 1'b0;
    end else if (phase == 2'd3) begin
      b_valid <= a_valid;
      b_look  <= a_look;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      b_insert <= a_insert;
      b_book   <= a_book;
      b_offset <= a_offset;
      b_kind   <= a_kind;
      b_status <= a_status;
      b_flag   <= a_flag;
      b_delay  <= a_delay;
    end
  end

  clock_gate u_stage_b_gate (
    .clk       (clk),
    .enable    ((a_valid & (phase == 2'd3)) | b_sample),
    .scan_en   (scan_en),
    .gated_clk (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    if (b_sample) begin
      b_payload <= {accepted_count, range_count, pool_count, 7'b0, free_mid_count, 7'b0, free_leaf_count};
    end else begin
      b_payload <= {a_payload, 32'b0};
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  // Every update is counted in its cycle 4, when its outcome is final
  logic counted;
  logic accepted;

  assign counted  = b_valid & (b_kind == KIND_BOOK) & (phase == 2'd0);
  assign accepted = counted & (b_status == STATUS_ACCEPTED) & ~pool_reject;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_count <= '0;
      range_count    <= '0;
      pool_count     <= '0;
      sequence_count <= '0;
    end else begin
      if (accepted) begin
        accepted_count <= accepted_count + 32'd1;
        sequence_count <= sequence_count + 16'd1;
      end
      if (counted & (b_status != STATUS_ACCEPTED)) begin
        range_count <= range_count + 32'd1;
      end
      if (counted & pool_reject) begin
        pool_count <= pool_count + 16'd1;
      end
    end
  end

  // ===========================================================================
  // Stage C: cycles 8 to 11
  // ===========================================================================

  // Between cycle 5 and cycle 8 the sequence counter holds the number of
  // this update, if accepted, or else of the last accepted one before it.
  logic         c_valid;
  logic [1:0]   c_kind;
  logic [5:0]   c_instrument;
  logic         c_look;
  logic [2:0]   c_status;
  logic         c_flag;
  logic [1:0]   c_delay;
  logic [111:0] c_payload;
  logic         stage_c_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else if (phase == 2'd3) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      c_insert     <= b_insert;
      c_side       <= b_book[0];
      c_instrument <= b_book[6:1];
      c_look       <= b_look;
      c_bank       <= b_offset[9:8];
      c_slot       <= b_offset[3:0];
      c_kind       <= b_kind;
      c_status     <= pool_reject ? STATUS_NO_FREE_NODE : b_status;
      c_flag       <= b_flag;
      c_delay      <= b_delay;
    end
  end

  clock_gate u_stage_c_gate (
    .clk       (clk),
    .enable    (b_valid & (phase == 2'd3)),
    .scan_en   (scan_en),
    .gated_clk (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    c_payload[111:16] <= b_payload[111:16];
    c_payload[15:0]   <= (b_kind == KIND_STATUS) ? b_payload[15:0] : sequence_count;
  end

  assign c_record = {c_payload[79:32], c_payload[15:0]};

  // ===========================================================================
  // Stage D: cycles 12 to 15
  // ===========================================================================

  logic stage_d_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else if (phase == 2'd3) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      d_look       <= c_look;
      d_side       <= c_side;
      d_kind       <= c_kind;
      d_instrument <= c_instrument;
      d_status     <= c_status;
      d_flag       <= c_flag;
      d_delay      <= c_delay;
    end
  end

  clock_gate u_stage_d_gate (
    .clk       (clk),
    .enable    (c_valid & (phase == 2'd3)),
    .scan_en   (scan_en),
    .gated_clk (stage_d_clk)
  );

  always_ff @(posedge stage_d_clk) begin
    d_payload <= c_payload;
  end

endmodule
