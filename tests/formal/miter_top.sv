// -----------------------------------------------------------------------------
// miter_top.sv
// Reset and mode around the mutant miter
// -----------------------------------------------------------------------------

// Both designs start from zeros and see rst_n low for the first four rising
// edges of clk, the minimum reset, and any inputs after that. The macros'
// read data are left open, so the proof takes them as free inputs shared by
// both designs.
module miter_top (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        upd_valid,
  input  logic [95:0] upd_data
);

  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Functional mode: scan pins held as in sign-off
  miter u_miter (
    .in_clk       (clk),
    .in_rst_n     (rst_in & (reset_edges == 3'd4)),
    .in_upd_valid (upd_valid),
    .in_upd_data  (upd_data),
    .in_scan_clk  (1'b0),
    .in_scan_mode (1'b0),
    .in_scan_en   (1'b0),
    .in_scan_in   (8'd0)
  );

endmodule
