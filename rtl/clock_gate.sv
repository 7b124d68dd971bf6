// -----------------------------------------------------------------------------
// clock_gate.sv
// Integrated clock gate with scan test enable
// -----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The kit cell is instantiated rather than described, because a latch in
  // plain RTL samples its enable differently from the cell in simulation.
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
