// -----------------------------------------------------------------------------
// reset_check_tb.sv
// Control outputs known after a minimum-length reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

  localparam real PERIOD_NS    = 1.2412;
  localparam int  RESET_CYCLES = 4;
  localparam int  WATCH_CYCLES = 48;
  localparam int  MEMORIES     = 24;

  // ===========================================================================
  // Design under test, inputs idle
  // ===========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         upd_valid = 1'b0;
  logic [95:0]  upd_data  = '0;
  logic         scan_clk  = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic         tob_valid;
  logic [127:0] tob_data;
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // SRAM enables
  // ===========================================================================

  logic [MEMORIES-1:0] chip_enable;
  logic [MEMORIES-1:0] write_enable;

  string memory_name [MEMORIES] = '{
    "u_rb_mem", "u_rp_mem", "u_mb_mem", "g_mp[0].u_mp_mem",
    "g_mp[1].u_mp_mem", "g_mp[2].u_mp_mem", "g_mp[3].u_mp_mem", "u_lb_mem",
    "g_rec[0].u_rec_mem", "g_rec[1].u_rec_mem", "g_rec[2].u_rec_mem", "g_rec[3].u_rec_mem",
    "g_rec[4].u_rec_mem", "g_rec[5].u_rec_mem", "g_rec[6].u_rec_mem", "g_rec[7].u_rec_mem",
    "g_rec[8].u_rec_mem", "g_rec[9].u_rec_mem", "g_rec[10].u_rec_mem", "g_rec[11].u_rec_mem",
    "g_rec[12].u_rec_mem", "g_rec[13].u_rec_mem", "g_rec[14].u_rec_mem", "g_rec[15].u_rec_mem"
  };

`ifdef NETLIST
  // The netlist is flat, so the macro pins stand for their wrappers' enables
  assign chip_enable[ 0]  = dut.\u_rb_mem.u_macro .ce_in;
  assign write_enable[ 0] = dut.\u_rb_mem.u_macro .we_in;
  assign chip_enable[ 1]  = dut.\u_rp_mem.u_macro .ce_in;
  assign write_enable[ 1] = dut.\u_rp_mem.u_macro .we_in;
  assign chip_enable[ 2]  = dut.\u_mb_mem.u_macro .ce_in;
  assign write_enable[ 2] = dut.\u_mb_mem.u_macro .we_in;
  assign chip_enable[ 3]  = dut.\g_mp[0].u_mp_mem.u_macro .ce_in;
  assign write_enable[ 3] = dut.\g_mp[0].u_mp_mem.u_macro .we_in;
  assign chip_enable[ 4]  = dut.\g_mp[1].u_mp_mem.u_macro .ce_in;
  assign write_enable[ 4] = dut.\g_mp[1].u_mp_mem.u_macro .we_in;
  assign chip_enable[ 5]  = dut.\g_mp[2].u_mp_mem.u_macro .ce_in;
  assign write_enable[ 5] = dut.\g_mp[2].u_mp_mem.u_macro .we_in;
  assign chip_enable[ 6]  = dut.\g_mp[3].u_mp_mem.u_macro .ce_in;
  assign write_enable[ 6] = dut.\g_mp[3].u_mp_mem.u_macro .we_in;
  assign chip_enable[ 7]  = dut.\u_lb_mem.u_macro .ce_in;
  assign write_enable[ 7] = dut.\u_lb_mem.u_macro .we_in;
  assign chip_enable[ 8]  = dut.\g_rec[0].u_rec_mem.u_macro .ce_in;
  assign write_enable[ 8] = dut.\g_rec[0].u_rec_mem.u_macro .we_in;
  assign chip_enable[ 9]  = dut.\g_rec[1].u_rec_mem.u_macro .ce_in;
  assign write_enable[ 9] = dut.\g_rec[1].u_rec_mem.u_macro .we_in;
  assign chip_enable[10]  = dut.\g_rec[2].u_rec_mem.u_macro .ce_in;
  assign write_enable[10] = dut.\g_rec[2].u_rec_mem.u_macro .we_in;
  assign chip_enable[11]  = dut.\g_rec[3].u_rec_mem.u_macro .ce_in;
  assign write_enable[11] = dut.\g_rec[3].u_rec_mem.u_macro .we_in;
  assign chip_enable[12]  = dut.\g_rec[4].u_rec_mem.u_macro .ce_in;
  assign write_enable[12] = dut.\g_rec[4].u_rec_mem.u_macro .we_in;
  assign chip_enable[13]  = dut.\g_rec[5].u_rec_mem.u_macro .ce_in;
  assign write_enable[13] = dut.\g_rec[5].u_rec_mem.u_macro .we_in;
  assign chip_enable[14]  = dut.\g_rec[6].u_rec_mem.u_macro .ce_in;
  assign write_enable[14] = dut.\g_rec[6].u_rec_mem.u_macro .we_in;
  assign chip_enable[15]  = dut.\g_rec[7].u_rec_mem.u_macro .ce_in;
  assign write_enable[15] = dut.\g_rec[7].u_rec_mem.u_macro .we_in;
  assign chip_enable[16]  = dut.\g_rec[8].u_rec_mem.u_macro .ce_in;
  assign write_enable[16] = dut.\g_rec[8].u_rec_mem.u_macro .we_in;
  assign chip_enable[17]  = dut.\g_rec[9].u_rec_mem.u_macro .ce_in;
  assign write_enable[17] = dut.\g_rec[9].u_rec_mem.u_macro .we_in;
  assign chip_enable[18]  = dut.\g_rec[10].u_rec_mem.u_macro .ce_in;
  assign write_enable[18] = dut.\g_rec[10].u_rec_mem.u_macro .we_in;
  assign chip_enable[19]  = dut.\g_rec[11].u_rec_mem.u_macro .ce_in;
  assign write_enable[19] = dut.\g_rec[11].u_rec_mem.u_macro .we_in;
  assign chip_enable[20]  = dut.\g_rec[12].u_rec_mem.u_macro .ce_in;
  assign write_enable[20] = dut.\g_rec[12].u_rec_mem.u_macro .we_in;
  assign chip_enable[21]  = dut.\g_rec[13].u_rec_mem.u_macro .ce_in;
  assign write_enable[21] = dut.\g_rec[13].u_rec_mem.u_macro .we_in;
  assign chip_enable[22]  = dut.\g_rec[14].u_rec_mem.u_macro .ce_in;
  assign write_enable[22] = dut.\g_rec[14].u_rec_mem.u_macro .we_in;
  assign chip_enable[23]  = dut.\g_rec[15].u_rec_mem.u_macro .ce_in;
  assign write_enable[23] = dut.\g_rec[15].u_rec_mem.u_macro .we_in;
`else
  assign chip_enable[ 0]  = dut.u_rb_mem.ce;
  assign write_enable[ 0] = dut.u_rb_mem.we;
  assign chip_enable[ 1]  = dut.u_rp_mem.ce;
  assign write_enable[ 1] = dut.u_rp_mem.we;
  assign chip_enable[ 2]  = dut.u_mb_mem.ce;
  assign write_enable[ 2] = dut.u_mb_mem.we;
  assign chip_enable[ 3]  = dut.g_mp[0].u_mp_mem.ce;
  assign write_enable[ 3] = dut.g_mp[0].u_mp_mem.we;
  assign chip_enable[ 4]  = dut.g_mp[1].u_mp_mem.ce;
  assign write_enable[ 4] = dut.g_mp[1].u_mp_mem.we;
  assign chip_enable[ 5]  = dut.g_mp[2].u_mp_mem.ce;
  assign write_enable[ 5] = dut.g_mp[2].u_mp_mem.we;
  assign chip_enable[ 6]  = dut.g_mp[3].u_mp_mem.ce;
  assign write_enable[ 6] = dut.g_mp[3].u_mp_mem.we;
  assign chip_enable[ 7]  = dut.u_lb_mem.ce;
  assign write_enable[ 7] = dut.u_lb_mem.we;
  assign chip_enable[ 8]  = dut.g_rec[0].u_rec_mem.ce;
  assign write_enable[ 8] = dut.g_rec[0].u_rec_mem.we;
  assign chip_enable[ 9]  = dut.g_rec[1].u_rec_mem.ce;
  assign write_enable[ 9] = dut.g_rec[1].u_rec_mem.we;
  assign chip_enable[10]  = dut.g_rec[2].u_rec_mem.ce;
  assign write_enable[10] = dut.g_rec[2].u_rec_mem.we;
  assign chip_enable[11]  = dut.g_rec[3].u_rec_mem.ce;
  assign write_enable[11] = dut.g_rec[3].u_rec_mem.we;
  assign chip_enable[12]  = dut.g_rec[4].u_rec_mem.ce;
  assign write_enable[12] = dut.g_rec[4].u_rec_mem.we;
  assign chip_enable[13]  = dut.g_rec[5].u_rec_mem.ce;
  assign write_enable[13] = dut.g_rec[5].u_rec_mem.we;
  assign chip_enable[14]  = dut.g_rec[6].u_rec_mem.ce;
  assign write_enable[14] = dut.g_rec[6].u_rec_mem.we;
  assign chip_enable[15]  = dut.g_rec[7].u_rec_mem.ce;
  assign write_enable[15] = dut.g_rec[7].u_rec_mem.we;
  assign chip_enable[16]  = dut.g_rec[8].u_rec_mem.ce;
  assign write_enable[16] = dut.g_rec[8].u_rec_mem.we;
  assign chip_enable[17]  = dut.g_rec[9].u_rec_mem.ce;
  assign write_enable[17] = dut.g_rec[9].u_rec_mem.we;
  assign chip_enable[18]  = dut.g_rec[10].u_rec_mem.ce;
  assign write_enable[18] = dut.g_rec[10].u_rec_mem.we;
  assign chip_enable[19]  = dut.g_rec[11].u_rec_mem.ce;
  assign write_enable[19] = dut.g_rec[11].u_rec_mem.we;
  assign chip_enable[20]  = dut.g_rec[12].u_rec_mem.ce;
  assign write_enable[20] = dut.g_rec[12].u_rec_mem.we;
  assign chip_enable[21]  = dut.g_rec[13].u_rec_mem.ce;
  assign write_enable[21] = dut.g_rec[13].u_rec_mem.we;
  assign chip_enable[22]  = dut.g_rec[14].u_rec_mem.ce;
  assign write_enable[22] = dut.g_rec[14].u_rec_mem.we;
  assign chip_enable[23]  = dut.g_rec[15].u_rec_mem.ce;
  assign write_enable[23] = dut.g_rec[15].u_rec_mem.we;
`endif

  // ===========================================================================
  // Reset and checks
  // ===========================================================================

  int faults;
  int nonzero;

  initial begin
    faults  = 0;
    nonzero = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Outputs are read midway between edges, from the end of the last reset cycle on
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      // No packet has arrived, so tob_valid must be low, not merely known
      if (tob_valid !== 1'b0) begin
        faults++;
        $display("cycle %0d after reset: tob_valid is %b", cycle, tob_valid);
      end
      if (tob_data !== '0) begin
        nonzero++;
        if (nonzero <= 4) $display("cycle %0d after reset: tob_data is %h", cycle, tob_data);
      end
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if ($isunknown(chip_enable[memory]) || $isunknown(write_enable[memory])) begin
          faults++;
          if (faults <= 20) begin
            $display("cycle %0d after reset: %s ce %b we %b", cycle, memory_name[memory],
                     chip_enable[memory], write_enable[memory]);
          end
        end
      end
      @(negedge clk);
    end

    $display("FIGURE reset_control_faults %0d", faults);
    $display("FIGURE reset_nonzero_tob_data %0d", nonzero);
    if (faults != 0 || nonzero != 0) begin
      $error("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
