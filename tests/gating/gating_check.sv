// -----------------------------------------------------------------------------
// gating_check.sv
// Clock pin and enable phases of one SRAM macro
// -----------------------------------------------------------------------------

module gating_check (
  input logic pin_clock,
  input logic enable
);

  // ===========================================================================
  // Memory name and phases
  // ===========================================================================

  function automatic int find(input string text, input string pattern);
    for (int index = 0; index + pattern.len() <= text.len(); index++) begin
      if (text.substr(index, index + pattern.len() - 1) == pattern) begin
        return index;
      end
    end
    return -1;
  endfunction

  // The number in brackets after a generate name such as g_mp[
  function automatic string bank(input string path, input string prefix, input string label);
    int start;
    int stop;
    start = find(path, prefix);
    if (start < 0) return "";
    start = start + prefix.len();
    stop = start;
    while (stop < path.len() && path[stop] >= "0" && path[stop] <= "9") begin
      stop++;
    end
    if (stop == start || stop >= path.len() || path[stop] != "]") return "";
    return {label, path.substr(start, stop - 1)};
  endfunction

  // Labels of the specification's memory table. The path may be the RTL's
  // hierarchy or the flat form with escaped names, so only the wrapper's own
  // instance name is sought.
  function automatic string memory_name(input string path);
    if (find(path, "u_rb_mem.") >= 0) return "RB";
    if (find(path, "u_rp_mem.") >= 0) return "RP";
    if (find(path, "u_mb_mem.") >= 0) return "MB";
    if (find(path, "u_lb_mem.") >= 0) return "LB";
    if (find(path, "u_mp_mem.") >= 0) return bank(path, "g_mp[", "MP");
    if (find(path, "u_rec_mem.") >= 0) return bank(path, "g_rec[", "REC");
    return "";
  endfunction

  // Phases of the frame in which the RTL enables each memory, bit p for phase
  // p: walker reads and writes and the descender's reads.
  function automatic logic [3:0] enabled_phases(input string name, input int record_phase);
    if (name == "RB") return 4'b1001;
    if (name == "RP") return 4'b1101;
    if (name == "MB") return 4'b1110;
    if (name == "LB") return 4'b1011;
    if (name.substr(0, 1) == "MP") return 4'b0111;
    if (name.substr(0, 2) == "REC") return 4'b0010 | (4'b0001 << record_phase);
    return 4'b0000;
  endfunction

  function automatic string phase_list(input logic [3:0] phases);
    string text;
    text = "";
    for (int phase = 0; phase < 4; phase++) begin
      if (phases[phase]) begin
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", phase)};
      end
    end
    return text;
  endfunction

  string name;

  initial begin
    name = memory_name($sformatf("%m"));
    if (name == "") begin
      $error("gating: no memory name in %m");
      gating_tb.u_bench.fail("gating: checker outside the memory table");
    end
    gating_tb.checkers++;
  end

  // ===========================================================================
  // Core clock edge
  // ===========================================================================

  // Enable, phase and cycle are taken at the core clock's rising edge, before
  // the design's registers update, as the gate's latch holds its enable.
  logic       core_clock;
  logic       judged;
  logic       enabled;
  logic [1:0] phase;
  int         cycle;

  assign core_clock = gating_tb.core_clock;

  initial begin
    judged  = 1'b0;
    enabled = 1'b0;
    phase   = 2'd0;
    cycle   = 0;
  end

  always @(posedge core_clock) begin
    judged  <= gating_tb.checked;
    enabled <= enable;
    phase   <= gating_tb.phase;
    cycle   <= gating_tb.cycle;
  end

  // Rising edges at the macro's clock pin
  int pin_edges;
  int pin_edges_seen;

  initial begin
    pin_edges      = 0;
    pin_edges_seen = 0;
  end

  always @(posedge pin_clock) begin
    pin_edges <= pin_edges + 1;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int enabled_edges;
  int idle_edges;
  int by_phase [4];

  initial begin
    enabled_edges = 0;
    idle_edges    = 0;
    for (int index = 0; index < 4; index++) begin
      by_phase[index] = 0;
    end
  end

  task automatic violation(input string text);
    $error("gating: %s in cycle %0d: %s", name, cycle, text);
    gating_tb.violations++;
    gating_tb.u_bench.fail($sformatf("gating: %s in cycle %0d: %s", name, cycle, text));
  endtask

  // The edges of one cycle are counted half a cycle after its rising edge,
  // when the gated clock has fallen again.
  always @(negedge core_clock) begin
    int         edges;
    logic [3:0] allowed;
    edges = pin_edges - pin_edges_seen;
    pin_edges_seen = pin_edges;
    allowed = enabled_phases(name, gating_tb.record_read_phase);
    if (judged) begin
      if (enabled !== 1'b1 && enabled !== 1'b0) begin
        violation("ce_in unknown at the clock edge");
      end else if (enabled) begin
        enabled_edges++;
        by_phase[phase]++;
        if (edges == 0) begin
          violation("clock pin did not rise with ce_in high");
        end else if (edges > 1) begin
          violation($sformatf("clock pin rose %0d times with ce_in high", edges));
        end
        if (!allowed[phase]) begin
          violation($sformatf("ce_in high in phase %0d, outside phases %s", phase, phase_list(allowed)));
        end
      end else begin
        idle_edges++;
        if (edges == 1) begin
          violation("clock pin rose with ce_in low");
        end else if (edges > 1) begin
          violation($sformatf("clock pin rose %0d times with ce_in low", edges));
        end
      end
    end
  end

  // Tally line: name, enabled and idle edges judged, enabled edges by phase,
  // phases of the table as bits 3 to 0
  final begin
    $display("gating tally %s %0d %0d %0d %0d %0d %0d %b", name, enabled_edges, idle_edges, by_phase[0],
             by_phase[1], by_phase[2], by_phase[3], enabled_phases(name, gating_tb.record_read_phase));
  end

endmodule

// =============================================================================
// Every SRAM macro
// =============================================================================

// The macros stay instances when sign-off flattens the design for its
// mutants, where the SRAM wrappers do not, so the checker goes into the
// macro's model and reads its own pins.
bind fakeram7_128x64  gating_check u_gating_check (.pin_clock(clk), .enable(ce_in));
bind fakeram7_256x256 gating_check u_gating_check (.pin_clock(clk), .enable(ce_in));
bind fakeram_256x64   gating_check u_gating_check (.pin_clock(clk), .enable(ce_in));
bind fakeram_256x128  gating_check u_gating_check (.pin_clock(clk), .enable(ce_in));
bind fakeram7_256x32  gating_check u_gating_check (.pin_clock(clk), .enable(ce_in));
