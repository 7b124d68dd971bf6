// -----------------------------------------------------------------------------
// lvt_cells.sv
// LVT kit cells that have no Verilog model
// -----------------------------------------------------------------------------

// The kit models the RVT twin only. Both threshold flavours share one
// function, so the LVT gate runs the RVT model.
module ICGx6p67DC_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx6p67DC_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
