// -----------------------------------------------------------------------------
// clock_mux.sv
// Root clock selection between core and scan clocks
// -----------------------------------------------------------------------------

module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // Kit cells are instantiated so that synthesis cannot fold the select into
  // a gate whose idle clock input the timer then reads as clock gating.
  // scan_mode is static in both modes, so the select never switches while
  // either clock runs.
  logic functional_select;

  INVx1_ASAP7_75t_R u_select (
    .Y (functional_select),
    .A (scan_mode)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode)
  );

endmodule
