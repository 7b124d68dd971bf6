// -----------------------------------------------------------------------------
// gating_tb.sv
// Locked testbench with SRAM clock gating checks
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module gating_tb;

  price_index_tb u_bench ();

  // ===========================================================================
  // Options
  // ===========================================================================

  // Phase of the descender's record bank read: 3 reads all sixteen banks in
  // cycle 11, 0 reads the chosen bank alone in cycle 12. The run fails when
  // it is not given, so that a copy is never judged against the wrong table.
  int record_read_phase;

  initial begin
    if (!$value$plusargs("record_read_phase=%d", record_read_phase)) begin
      record_read_phase = -1;
    end
    if (record_read_phase != 0 && record_read_phase != 3) begin
      $error("gating: +record_read_phase=0 or +record_read_phase=3 is needed");
      u_bench.fail("gating: no record read phase");
    end
  end

  // ===========================================================================
  // Frame of the design
  // ===========================================================================

  // Core clock as the clock mux selects it
  logic core_clock;

  assign core_clock = u_bench.scan_mode ? u_bench.scan_clk : u_bench.clk;

  // The design registers the reset once and loads phase 1 while that register
  // is high, so this copy agrees with its phase counter from the first edge
  // that sees the registered reset. Nothing is judged before then.
  logic       reset;
  logic [1:0] phase;
  logic       synced;
  int         cycle;

  initial begin
    reset      = 1'b0;
    phase      = 2'd0;
    synced     = 1'b0;
    cycle      = 0;
  end

  always @(posedge core_clock) begin
    reset      <= ~u_bench.rst_n;
    phase      <= reset ? 2'd1 : phase + 2'd1;
    synced     <= synced | reset;
    cycle      <= cycle + 1;
  end

  // Edges are judged after the reset while scan_en is low, in functional mode
  // and in scan capture, where the gate follows ce_in as well
  logic checked;

  assign checked = synced & ~u_bench.scan_en;

  // ===========================================================================
  // Checkers present
  // ===========================================================================

  // Each checker adds itself at time 0. All 24 memories must be there, or a
  // macro went unchecked.
  localparam int MEMORIES = 24;

  int checkers = 0;
  int violations = 0;

  always @(posedge synced) begin
    if (checkers != MEMORIES) begin
      $error("gating: %0d of %0d memories have a checker", checkers, MEMORIES);
      u_bench.fail("gating: checkers missing");
    end
  end

  final begin
    $display("gating: %0d violations in %0d cycles, record read in phase %0d", violations, cycle,
             record_read_phase);
  end

endmodule
