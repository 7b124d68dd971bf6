// -----------------------------------------------------------------------------
// fakeram_array.sv
// Single-port SRAM behaviour shared by the fakeram models
// -----------------------------------------------------------------------------

module fakeram_array #(
  parameter int WORDS = 256,
  parameter int BITS  = 64
) (
  output logic [BITS-1:0]          rd_out,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic                     we_in,
  input  logic [BITS-1:0]          wd_in,
  input  logic                     clk,
  input  logic                     ce_in
);

  logic [BITS-1:0] memory [WORDS];

  // Power-up contents are random, so that a read of a word that was never
  // written shows up in two-state simulation too.
  initial begin
    for (int word = 0; word < WORDS; word++) begin
      for (int chunk = 0; chunk < BITS; chunk += 32) begin
        memory[word][chunk +: 32] = $urandom;
      end
    end
  end

  // One access a cycle. Read data is valid only in the cycle after a read,
  // and unknown after a write or an idle cycle. A write stores wd_in whole.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      for (int word = 0; word < WORDS; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
