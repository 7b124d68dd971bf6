// -----------------------------------------------------------------------------
// fakeram7_256x256.sv
// Simulation model of the 256x256 fakeram macro
// -----------------------------------------------------------------------------

module fakeram7_256x256 (
  output logic [255:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [255:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  fakeram_array #(
    .WORDS (256),
    .BITS  (256)
  ) u_array (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
