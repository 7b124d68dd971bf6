// -----------------------------------------------------------------------------
// price_index_tb.sv
// Self-checking top-level testbench of the price-level index
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module price_index_tb;

  // ===========================================================================
  // Limits and file format
  // ===========================================================================

  localparam int          STIM_DEPTH        = 16384;
  localparam int          EXPECT_DEPTH      = 16384;
  localparam int          LATENCY           = 20;
  localparam int          QUEUE_DEPTH       = 16;
  localparam int          MAX_CYCLES        = 1000000;
  localparam int          MAX_REPORTS       = 20;
  localparam int          MAX_ERRORS        = 200;
  localparam real         SCAN_PERIOD_NS    = 10.0;

  localparam logic [3:0]  STIM_END          = 4'd0;
  localparam logic [3:0]  STIM_PACKET       = 4'd1;
  localparam logic [3:0]  STIM_RESET        = 4'd2;
  localparam logic [3:0]  STIM_WINDOW_START = 4'd3;
  localparam logic [3:0]  STIM_WINDOW_END   = 4'd4;
  localparam logic [3:0]  STIM_IDLE_FILL    = 4'd5;
  localparam logic [3:0]  STIM_HEADER       = 4'd6;
  localparam logic [3:0]  STIM_SCAN_CLOCK   = 4'd7;
  localparam logic [3:0]  STIM_REPEAT       = 4'd8;
  localparam logic [3:0]  STIM_SCAN_CAPTURE = 4'd9;

  localparam logic [95:0]  STIM_MAGIC       = 96'h505249434500000000000001;
  localparam logic [31:0]  EXPECT_HEADER    = 32'hFFFFFFFE;
  localparam logic [31:0]  EXPECT_END       = 32'hFFFFFFFF;
  localparam logic [31:0]  EXPECT_REPEAT    = 32'hFFFFFFFD;
  localparam logic [127:0] EXPECT_MAGIC     = 128'h50524943455F494E4445580000000001;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         upd_valid;
  logic [95:0]  upd_data;
  logic         tob_valid;
  logic [127:0] tob_data;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  price_index dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .upd_valid (upd_valid),
    .upd_data  (upd_data),
    .tob_valid (tob_valid),
    .tob_data  (tob_data),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  logic [127:0] stimulus [STIM_DEPTH];
  logic [159:0] expected [EXPECT_DEPTH];

  string        test_name;
  string        stim_file;
  string        expect_file;
  real          period_ns;
  real          half_period_ns;

  int           stim_index;
  int           expect_index;
  int           end_cycle;
  int           reset_left;
  int           errors;
  int           reports;
  logic         idle_random;
  logic         scan_clock_on;
  logic         scan_capture;
  logic [63:0]  fill_state;

  int           packet_queue [QUEUE_DEPTH];
  int           queue_head;
  int           queue_count;
  int           records;
  int           packets;
  int           latency_min;
  int           latency_max;

  int           window_start;
  int           window_end;
  int           window_records;
  logic         window_open;

  // Packet repeated at a fixed spacing
  int           burst_count;
  int           burst_spacing;
  int           burst_left;
  int           burst_next;
  logic [95:0]  burst_data;

  // Expected record in wait, with its repeats
  logic         want_pending;
  int           want_cycle;
  logic [127:0] want_record;
  int           want_left;
  int           want_spacing;
  logic [15:0]  want_sequence_step;
  logic [15:0]  want_level_step;

  // ===========================================================================
  // Functions and tasks
  // ===========================================================================

  function automatic logic [3:0] stim_kind(input logic [127:0] entry);
    return entry[127:124];
  endfunction

  function automatic int stim_cycle(input logic [127:0] entry);
    return int'(entry[123:96]);
  endfunction

  function automatic logic [63:0] next_fill(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  task automatic show_record(input string label, input logic valid, input logic [127:0] data);
    $display("  %s valid %b kind %0d side %0d instrument %0d flag %0d status %0d reserved %0d",
             label, valid, data[127:126], data[125], data[124:119], data[118], data[117:115],
             data[114:112]);
    $display("           price %h quantity %h orders %h level sequence %h sequence %h",
             data[111:80], data[79:48], data[47:32], data[31:16], data[15:0]);
  endtask

  // The core clock need not stop for a scan capture, so clk toggles at its own
  // period, unrelated to scan_clk, and the clock mux must keep it out.
  task automatic free_core_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS)
      $display("ERROR: %s", message);
    reports++;
  endtask

  // ===========================================================================
  // Expected records
  // ===========================================================================

  // A repeat entry stands before a record that comes back every few cycles,
  // with its sequence and level sequence fields stepped each time.
  task automatic next_expectation(input int cycle);
    logic [159:0] entry;

    want_pending = 1'b0;
    entry = expected[expect_index];
    if (entry[159:128] == EXPECT_END)
      return;
    want_left = 1;
    want_spacing = 0;
    want_sequence_step = '0;
    want_level_step = '0;
    if (entry[159:128] == EXPECT_REPEAT) begin
      want_left = int'(entry[127:96]);
      want_spacing = int'(entry[95:64]);
      want_level_step = entry[31:16];
      want_sequence_step = entry[15:0];
      expect_index++;
      entry = expected[expect_index];
      if (want_left < 1 || want_spacing < 4 || entry[159:128] == EXPECT_END
          || entry[159:128] == EXPECT_REPEAT) begin
        fail($sformatf("bad repeat at expected entry %0d", expect_index - 1));
        return;
      end
    end
    want_cycle = int'(entry[159:128]);
    want_record = entry[127:0];
    want_pending = 1'b1;
    expect_index++;
    if (want_cycle < cycle)
      fail($sformatf("expected records out of order at entry %0d", expect_index - 1));
  endtask

  task automatic step_expectation(input int cycle);
    want_left--;
    if (want_left > 0) begin
      want_cycle += want_spacing;
      want_record[15:0] += want_sequence_step;
      want_record[31:16] += want_level_step;
    end else
      next_expectation(cycle);
  endtask

  // ===========================================================================
  // Output check of one cycle
  // ===========================================================================

  task automatic check_outputs(input int cycle);
    logic         want_valid;
    logic [127:0] want_data;
    int           latency;

    want_valid = 1'b0;
    want_data = '0;
    while (want_pending && want_cycle < cycle) begin
      fail($sformatf("cycle %0d: expected record of cycle %0d skipped", cycle, want_cycle));
      step_expectation(cycle);
    end
    if (want_pending && want_cycle == cycle) begin
      want_valid = 1'b1;
      want_data = want_record;
      step_expectation(cycle + 1);
    end

    if (tob_valid !== want_valid || tob_data !== want_data) begin
      fail($sformatf("cycle %0d: record mismatch", cycle));
      if (reports <= MAX_REPORTS) begin
        show_record("expected", want_valid, want_data);
        show_record("seen    ", tob_valid, tob_data);
      end
    end

    // Latency from the packet queue, independent of the expected records
    if (tob_valid === 1'b1) begin
      records++;
      if (queue_count == 0) begin
        fail($sformatf("cycle %0d: record without a packet", cycle));
      end else begin
        latency = cycle - packet_queue[queue_head];
        queue_head = (queue_head + 1) % QUEUE_DEPTH;
        queue_count--;
        if (records == 1 || latency < latency_min)
          latency_min = latency;
        if (records == 1 || latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("cycle %0d: latency %0d", cycle, latency));
      end
      if (window_open)
        window_records++;
    end
  endtask

  // ===========================================================================
  // Input drive of one cycle
  // ===========================================================================

  task automatic drive_inputs(input int cycle);
    logic [127:0] entry;
    logic         packet_now;

    packet_now = 1'b0;
    upd_data = '0;
    if (reset_left > 0)
      reset_left--;

    if (burst_left > 0 && cycle == burst_next) begin
      packet_now = 1'b1;
      upd_data = burst_data;
      burst_left--;
      burst_next += burst_spacing;
    end

    while (stim_index < STIM_DEPTH && stim_kind(stimulus[stim_index]) != STIM_END
           && stim_cycle(stimulus[stim_index]) <= cycle) begin
      entry = stimulus[stim_index];
      if (stim_cycle(entry) < cycle)
        fail($sformatf("stimulus entry %0d out of order", stim_index));
      case (stim_kind(entry))
        STIM_PACKET: begin
          if (packet_now || burst_left > 0)
            fail($sformatf("two packets in cycle %0d", cycle));
          packet_now = 1'b1;
          upd_data = entry[95:0];
          if (burst_count > 1) begin
            burst_data = entry[95:0];
            burst_left = burst_count - 1;
            burst_next = cycle + burst_spacing;
          end
          burst_count = 0;
        end
        STIM_REPEAT: begin
          burst_count = int'(entry[31:0]);
          burst_spacing = int'(entry[63:32]);
          if (burst_count < 1 || burst_spacing < 4)
            fail($sformatf("bad repeat at stimulus entry %0d", stim_index));
        end
        STIM_RESET: begin
          reset_left = int'(entry[31:0]);
          queue_count = 0;
        end
        STIM_WINDOW_START: begin
          window_open = 1'b1;
          window_start = cycle;
          window_records = 0;
        end
        STIM_WINDOW_END: begin
          window_open = 1'b0;
          window_end = cycle;
        end
        STIM_IDLE_FILL:
          idle_random = entry[0];
        STIM_SCAN_CLOCK:
          scan_clock_on = entry[0];
        STIM_SCAN_CAPTURE: begin
          if (cycle != 0)
            fail("scan capture must be set before the first clock edge");
          scan_capture = entry[0];
          scan_mode = entry[0];
          half_period_ns = (scan_capture ? SCAN_PERIOD_NS : period_ns) / 2.0;
          if (scan_capture) begin
            $display("scan capture, scan clock period %0.1f ns", SCAN_PERIOD_NS);
            fork
              free_core_clock();
            join_none
          end
        end
        default:
          fail($sformatf("unknown stimulus entry %0d", stim_index));
      endcase
      stim_index++;
    end

    rst_n = (reset_left == 0);
    upd_valid = packet_now;
    if (!packet_now && idle_random) begin
      fill_state = next_fill(fill_state);
      upd_data = {fill_state[31:0], fill_state};
    end

    if (packet_now && rst_n) begin
      packets++;
      if (queue_count == QUEUE_DEPTH)
        fail("packet queue overflow");
      else begin
        packet_queue[(queue_head + queue_count) % QUEUE_DEPTH] = cycle;
        queue_count++;
      end
    end
  endtask

  // ===========================================================================
  // Files
  // ===========================================================================

  task automatic load_cases();
    stimulus[0] = '0;
    expected[0] = '0;
    stim_file = {"tests/cases/", test_name, ".stim.hex"};
    expect_file = {"tests/cases/", test_name, ".expect.hex"};
    $readmemh(stim_file, stimulus);
    $readmemh(expect_file, expected);

    if (stimulus[0][127:124] != STIM_HEADER || stimulus[0][95:0] != STIM_MAGIC)
      fail($sformatf("no stimulus read from %s", stim_file));
    if (expected[0][159:128] != EXPECT_HEADER || expected[0][127:0] != EXPECT_MAGIC)
      fail($sformatf("no expected records read from %s", expect_file));

    end_cycle = -1;
    for (int index = 1; index < STIM_DEPTH; index++) begin
      if (stimulus[index][127:124] == STIM_END) begin
        end_cycle = stim_cycle(stimulus[index]);
        break;
      end
    end
    if (end_cycle < 0 || end_cycle > MAX_CYCLES)
      fail($sformatf("no end of stimulus in %s", stim_file));
  endtask

  // ===========================================================================
  // Clocks and run
  // ===========================================================================

  // Some runs toggle the scan clock in functional mode, where it must not be
  // seen. In a scan capture run the main loop drives it instead.
  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (!scan_capture)
        scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stim_index = 1;
    expect_index = 1;
    reset_left = 0;
    errors = 0;
    reports = 0;
    idle_random = 1'b1;
    scan_clock_on = 1'b0;
    scan_capture = 1'b0;
    fill_state = 64'h9E3779B97F4A7C15;
    queue_head = 0;
    queue_count = 0;
    records = 0;
    packets = 0;
    latency_min = 0;
    latency_max = 0;
    window_start = 0;
    window_end = 0;
    window_records = 0;
    window_open = 1'b0;
    burst_count = 0;
    burst_spacing = 4;
    burst_left = 0;
    burst_next = 0;
    burst_data = '0;
    want_pending = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= plusarg");
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.2412;
    half_period_ns = period_ns / 2.0;
    $display("run %s, clock period %0.4f ns", test_name, period_ns);

    load_cases();
    if (errors == 0 && stim_kind(stimulus[1]) != STIM_RESET)
      fail("stimulus does not open with a reset");
    next_expectation(0);

    // Watchdog on simulated time
    fork
      begin
        #(2.0 * half_period_ns * real'(MAX_CYCLES + 1000));
        $display("ERROR: watchdog after %0d cycles", MAX_CYCLES);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (errors == 0) begin
      for (int cycle = 0; cycle <= end_cycle; cycle++) begin
        // Nothing is judged before the first reset has acted
        if (cycle > 0)
          check_outputs(cycle);
        drive_inputs(cycle);

        // Scan capture takes every edge from scan_clk through the clock mux
        if (scan_capture) begin
          #(half_period_ns) scan_clk = 1'b1;
          #(half_period_ns) scan_clk = 1'b0;
        end else begin
          #(half_period_ns) clk = 1'b1;
          #(half_period_ns) clk = 1'b0;
        end

        // A broken design fails fast, so that long runs stay cheap
        if (errors >= MAX_ERRORS) begin
          $display("ERROR: stopped in cycle %0d after %0d errors", cycle, errors);
          break;
        end
      end
    end

    // Closing checks
    if (want_pending)
      fail($sformatf("%0d expected records never came", count_left()));
    if (queue_count != 0)
      fail($sformatf("%0d packets without a record", queue_count));
    if (records == 0)
      fail("no record seen");
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));

    $display("%0d packets, %0d records, %0d errors", packets, records, errors);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (window_end > window_start) begin
      if (window_records == 0)
        fail("no record in the sustained window");
      else begin
        $display("FIGURE cycles_per_update %0.3f",
                 real'(window_end - window_start) / real'(window_records));
        $display("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns);
        $display("FIGURE window_end_ns %0.1f", real'(window_end) * period_ns);
      end
    end
    $display("FIGURE cycles %0d", end_cycle);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  function automatic int count_left();
    int count;
    count = want_left;
    for (int index = expect_index; index < EXPECT_DEPTH; index++) begin
      if (expected[index][159:128] == EXPECT_END)
        break;
      if (expected[index][159:128] == EXPECT_REPEAT) begin
        count += int'(expected[index][127:96]);
        index++;
      end else
        count++;
    end
    return count;
  endfunction

endmodule
