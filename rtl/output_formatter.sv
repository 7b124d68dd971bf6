// -----------------------------------------------------------------------------
// output_formatter.sv
// Record assembly, latency alignment and output register
// -----------------------------------------------------------------------------

module output_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   phase,

  input  logic         d_valid,
  input  logic         d_look,
  input  logic         d_side,
  input  logic [1:0]   d_kind,
  input  logic [5:0]   d_instrument,
  input  logic [2:0]   d_status,
  input  logic         d_flag,
  input  logic [1:0]   d_delay,
  input  logic [111:0] d_payload,

  input  logic         best_valid,
  input  logic [15:0]  best_offset,
  input  logic [63:0]  best_record,

  output logic         tob_valid,
  output logic [127:0] tob_data
);

  localparam logic [1:0] KIND_BOOK = 2'd0;

  // ===========================================================================
  // Cycle 13: record
  // ===========================================================================

  // Other kinds arrive fully formed in the payload. A top-of-book record
  // takes its level fields from the descent, and zero for an empty book.
  logic         top_of_book;
  logic         level_valid;
  logic [31:0]  price;
  logic [111:0] fields;
  logic [127:0] record;

  assign top_of_book = d_kind == KIND_BOOK;
  assign level_valid = d_look & best_valid;
  assign price       = d_payload[111:80] + 32'(best_offset);

  always_comb begin
    fields = d_payload;
    if (top_of_book) begin
      fields[111:16] = level_valid ? {price, best_record} : 96'b0;
    end
  end

  assign record = {d_kind, d_side, d_instrument, top_of_book ? level_valid : d_flag, d_status, 3'b0, fields};

  // ===========================================================================
  // Hold register
  // ===========================================================================

  // The record waits 0 to 3 cycles, one less than the packet waited for its
  // frame, so that every record leaves 20 cycles after its packet. It is
  // held through cycle 17, when the next record arrives.
  logic         hold_valid;
  logic [1:0]   hold_delay;
  logic [127:0] hold_record;
  logic         release_now;
  logic         hold_clk;

  assign release_now = hold_valid & (phase == hold_delay + 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (phase == 2'd1) begin
      hold_valid <= d_valid;
    end else if (release_now) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      hold_delay <= d_delay;
    end
  end

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (d_valid & (phase == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_record <= record;
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  // rst_n gates the output directly, so that it falls in the second cycle of
  // reset. The data is cleared with the valid bit and in every reset cycle,
  // because tob_data must read zero whenever tob_valid is low. The gate takes
  // rst_n itself, since the registered reset is still random in the first
  // cycle after power-up.
  logic send;
  logic output_clk;

  assign send = release_now & rst_n;

  always_ff @(posedge clk) begin
    tob_valid <= send;
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (release_now | tob_valid | reset | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tob_data <= send ? hold_record : '0;
  end

endmodule
