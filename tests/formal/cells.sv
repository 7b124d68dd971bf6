// -----------------------------------------------------------------------------
// cells.sv
// Kit cells and SRAM macros for the mutant proofs
// -----------------------------------------------------------------------------

// ============================================================================
// Standard cells
// ============================================================================

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// The enable latch is open while CLK is low, as in the kit cell
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The gate in front of each SRAM clock pin from release 1.5 (LVT). Its output
// drives a macro's clock pin, which the proof cuts out and compares as a
// port, so no register stands behind it for the clock gate transform. Each
// step of the proof is one cycle of clk, and the gate passes that cycle's
// rising edge exactly when ENA or SE is high at it, so here the gate gives the
// pin that value: the compared pin reads whether the macro is clocked in the
// cycle.
module ICGx6p67DC_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = ENA | SE;

endmodule

// ============================================================================
// Macros
// ============================================================================

// Empty boxes: the proof cuts every macro out and compares its pins
(* blackbox *)
module fakeram7_128x64 (
  output logic [63:0]  rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
