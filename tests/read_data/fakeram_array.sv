// -----------------------------------------------------------------------------
// fakeram_array.sv
// Single-port SRAM with read data replaced outside read cycles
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
  logic [BITS-1:0] read_data;
  int              reads;

  // Power-up contents are random, as in the project's model
  initial begin
    reads = 0;
    for (int word = 0; word < WORDS; word++) begin
      for (int chunk = 0; chunk < BITS; chunk += 32) begin
        memory[word][chunk +: 32] = $urandom;
      end
    end
  end

  // Access on the macro's own clock, gated or not
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      read_data <= memory[addr_in];
      reads     <= reads + 1;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // The checker bound into the wrapper decides, on the wrapper's own clock,
  // whether the last edge was a read. It is found by name upward from here.
  assign rd_out = u_read_data_check.poisoned ? u_read_data_check.poison[BITS-1:0] : read_data;

endmodule
