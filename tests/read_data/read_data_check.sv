// -----------------------------------------------------------------------------
// read_data_check.sv
// SRAM read data poisoned outside read cycles
// -----------------------------------------------------------------------------

module read_data_check (
  input logic clk,
  input logic enable,
  input logic write
);

  // ===========================================================================
  // Memory name and options
  // ===========================================================================

  function automatic int find(input string text, input string pattern);
    for (int index = 0; index + pattern.len() <= text.len(); index++) begin
      if (text.substr(index, index + pattern.len() - 1) == pattern) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Labels of the specification's memory table. A wrapper placed anywhere
  // else keeps its instance path as its name.
  function automatic string memory_name(input string path);
    int start;
    int stop;
    if (find(path, ".u_rb_mem.") >= 0) return "RB";
    if (find(path, ".u_rp_mem.") >= 0) return "RP";
    if (find(path, ".u_mb_mem.") >= 0) return "MB";
    if (find(path, ".u_lb_mem.") >= 0) return "LB";
    start = find(path, ".g_mp[");
    if (start >= 0) begin
      stop = start + find(path.substr(start, path.len() - 1), "]");
      return {"MP", path.substr(start + 6, stop - 1)};
    end
    start = find(path, ".g_rec[");
    if (start >= 0) begin
      stop = start + find(path.substr(start, path.len() - 1), "]");
      return {"REC", path.substr(start + 7, stop - 1)};
    end
    return path.substr(0, find(path, ".u_read_data_check") - 1);
  endfunction

  // all, none or a list such as MB,REC3
  function automatic logic selected(input string list, input string name);
    string item;
    if (list == "all") return 1'b1;
    item = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (item == name) return 1'b1;
        item = "";
      end else begin
        item = {item, string'(list[index])};
      end
    end
    return 1'b0;
  endfunction

  string       name;
  string       list;
  int          seed;
  logic        armed;
  logic [63:0] state;

  initial begin
    name = memory_name($sformatf("%m"));
    if (!$value$plusargs("read_data_poison=%s", list)) begin
      list = "all";
    end
    if (!$value$plusargs("read_data_seed=%d", seed)) begin
      seed = 1;
    end
    armed = selected(list, name);
    state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    for (int index = 0; index < name.len(); index++) begin
      state = (state ^ 64'(name[index])) * 64'h100000001B3;
    end
  end

  // ===========================================================================
  // Poison
  // ===========================================================================

  function automatic logic [63:0] next_state(input logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  logic         poisoned;
  logic [255:0] poison;
  int           reads;
  int           replaced;

  initial begin
    poisoned = 1'b0;
    poison   = '0;
    reads    = 0;
    replaced = 0;
  end

  // The generator steps in every cycle, armed or not, so a run with one
  // memory armed gives it the same values as a run with all of them.
  always @(posedge clk) begin
    logic [63:0]  draw;
    logic [255:0] value;
    draw = state;
    for (int chunk = 0; chunk < 4; chunk++) begin
      draw = next_state(draw);
      value[chunk*64 +: 64] = draw;
    end
    state    <= draw;
    poison   <= value;
    poisoned <= armed & ~(enable & ~write);
    if (enable & ~write) begin
      reads <= reads + 1;
    end else if (armed) begin
      replaced <= replaced + 1;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // A gated macro that misses the edge of a read keeps older data, which the
  // poison above would take for fresh. Each new miss is reported once.
  int missed;

  initial begin
    missed = 0;
  end

  always @(negedge clk) begin
    if (reads - u_macro.u_array.reads != missed) begin
      missed <= reads - u_macro.u_array.reads;
      $error("read data: %s saw %0d read edges in %0d read cycles", name, u_macro.u_array.reads, reads);
    end
  end

  // Tally line: name, armed, reads, cycles poisoned
  string report;
  int    file;

  final begin
    if (armed && price_index_tb.errors != 0) begin
      $error("read data: run failed with %s poisoned in %0d cycles after no read", name, replaced);
    end
    if ($value$plusargs("read_data_report=%s", report)) begin
      file = $fopen(report, "a");
      $fdisplay(file, "%s %0d %0d %0d", name, armed, reads, replaced);
      $fclose(file);
    end
  end

endmodule

// =============================================================================
// Every SRAM wrapper
// =============================================================================

bind sram_128x64  read_data_check u_read_data_check (.clk(clk), .enable(u_macro.ce_in), .write(u_macro.we_in));
bind sram_256x256 read_data_check u_read_data_check (.clk(clk), .enable(u_macro.ce_in), .write(u_macro.we_in));
bind sram_256x64  read_data_check u_read_data_check (.clk(clk), .enable(u_macro.ce_in), .write(u_macro.we_in));
bind sram_256x128 read_data_check u_read_data_check (.clk(clk), .enable(u_macro.ce_in), .write(u_macro.we_in));
bind sram_256x32  read_data_check u_read_data_check (.clk(clk), .enable(u_macro.ce_in), .write(u_macro.we_in));
