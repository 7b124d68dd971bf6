// -----------------------------------------------------------------------------
// sram_256x256.sv
// Root pointer SRAM with scan enable hold
// -----------------------------------------------------------------------------

module sram_256x256 (
  input  logic [7:0]   addr,
  input  logic         ce,
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] wd,
  input  logic         we,
  output logic [255:0] rd
);

  // The macro is held idle during scan shift, so that shifting never
  // disturbs its contents or its outputs.
  logic macro_enable;

  assign macro_enable = ce & ~scan_en;

  fakeram7_256x256 u_macro (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
