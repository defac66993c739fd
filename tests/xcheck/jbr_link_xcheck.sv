// Four-state reset check of the partition
`timescale 1ns / 1ps

module jbr_link_xcheck;

  localparam real HALF_PERIOD = 3.75;
  localparam int RUN_CYCLES = 320;
  localparam int RESTART_CYCLES = 120;
  localparam int MULTIFRAME_CYCLES = 32;

  // Every input other than the clock and the reset starts unknown.
  logic        link_clk = 1'b0;
  logic        link_rst_n = 1'b1;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [65:0] rxc_l0_block;
  logic [65:0] rxc_l1_block;
  logic [4:0]  cfg_f_minus1;
  logic [4:0]  cfg_k_minus1;
  logic [2:0]  cfg_e_minus1;
  logic        cfg_scr;
  logic [7:0]  cfg_offset;
  logic [7:0]  cfg_m_minus1;
  logic [4:0]  cfg_n_minus1;
  logic [4:0]  cfg_np_minus1;
  logic [4:0]  cfg_s_minus1;
  logic [7:0]  cfg_did;
  logic [3:0]  cfg_bid;
  logic [1:0]  cfg_cs;
  logic        cfg_hd;
  logic        cfg_load;
  logic        lemc_start;
  logic        lmfc_start;
  logic        sync_n;

  wire  [7:0]  scan_out;
  wire  [39:0] txb_l0_data;
  wire  [39:0] txb_l1_data;
  wire  [39:0] txb_l2_data;
  wire  [39:0] txb_l3_data;
  wire  [1:0]  sts_blk_lock;
  wire  [1:0]  sts_hdr_lock;
  wire  [1:0]  sts_emb_lock;
  wire  [1:0]  sts_lane_valid;
  wire  [1:0]  sts_hdr_error;
  wire  [1:0]  sts_crc_error;
  wire  [1:0]  sts_emb_error;
  wire  [1:0]  sts_emb_start;
  wire  [1:0]  sts_tx_state;

  jbr_link dut (.*);

  // link clock, held low while stopped
  logic clock_run = 1'b1;

  initial begin
    forever begin
      #(HALF_PERIOD);
      if (clock_run || link_clk) begin
        link_clk = ~link_clk;
      end
    end
  end

  // cycles since the last reset release
  int cycle = 0;

  always @(posedge link_clk) begin
    cycle <= cycle + 1;
  end

  // output checks
  logic  checking = 1'b0;
  string phase = "start";
  int    checks = 0;

  function automatic int unknown_bit(input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic check_port(input string name, input logic [63:0] value, input int width);
    int position;
    position = unknown_bit(value, width);
    if (position >= 0) begin
      $display("XCHECK FAIL %s[%0d] is %b at cycle %0d after the reset release, time %0t, phase %s",
               name, position, value[position], cycle, $realtime, phase);
      $finish;
    end
  endtask

  task automatic check_outputs();
    check_port("txb_l0_data", txb_l0_data, 40);
    check_port("txb_l1_data", txb_l1_data, 40);
    check_port("txb_l2_data", txb_l2_data, 40);
    check_port("txb_l3_data", txb_l3_data, 40);
    check_port("sts_blk_lock", sts_blk_lock, 2);
    check_port("sts_hdr_lock", sts_hdr_lock, 2);
    check_port("sts_emb_lock", sts_emb_lock, 2);
    check_port("sts_lane_valid", sts_lane_valid, 2);
    check_port("sts_hdr_error", sts_hdr_error, 2);
    check_port("sts_crc_error", sts_crc_error, 2);
    check_port("sts_emb_error", sts_emb_error, 2);
    check_port("sts_emb_start", sts_emb_start, 2);
    check_port("sts_tx_state", sts_tx_state, 2);
    check_port("scan_out", scan_out, 8);
    checks++;
  endtask

  // The lanes must read 0 as soon as the reset is asserted, with or without a clock.
  task automatic check_lanes_zero();
    logic [39:0] lanes [4];
    lanes = '{txb_l0_data, txb_l1_data, txb_l2_data, txb_l3_data};
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] !== '0) begin
        $display("XCHECK FAIL txb_l%0d_data is %h, not 0, one ns after the link reset is asserted, time %0t, phase %s",
                 lane, lanes[lane], $realtime, phase);
        $finish;
      end
    end
  endtask

  // Checks fall 1.6 ns after a clock grid point, never on an edge.
  initial begin
    #1.6;
    forever begin
      #(2 * HALF_PERIOD);
      if (checking) begin
        check_outputs();
      end
    end
  end

  // link state, to show that the run left CGS
  always @(sts_tx_state) begin
    if (checking) begin
      $display("XCHECK NOTE sts_tx_state %b at cycle %0d, time %0t", sts_tx_state, cycle, $realtime);
    end
  end

  // partition inputs as the top drives them
  task automatic drive_idle();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cfg_f_minus1 = 5'd3;
    cfg_k_minus1 = 5'd31;
    cfg_e_minus1 = 3'd0;
    cfg_scr = 1'b0;
    cfg_offset = 8'd16;
    cfg_m_minus1 = 8'd7;
    cfg_n_minus1 = 5'd15;
    cfg_np_minus1 = 5'd15;
    cfg_s_minus1 = 5'd0;
    cfg_did = 8'd0;
    cfg_bid = 4'd0;
    cfg_cs = 2'd0;
    cfg_hd = 1'b0;
    cfg_load = 1'b0;
    lemc_start = 1'b0;
    lmfc_start = 1'b0;
    sync_n = 1'b0;
  endtask

  // LEMC and LMFC pulses on the grid of the default set (E = 1, K * F / 4 = 32)
  always @(posedge link_clk) begin
    if (checking) begin
      #1;
      lemc_start = (cycle % MULTIFRAME_CYCLES == 6);
      lmfc_start = (cycle % MULTIFRAME_CYCLES == 22);
    end
  end

  task automatic release_reset();
    @(negedge link_clk);
    #0.9;
    link_rst_n = 1'b1;
    cycle = 0;
    checking = 1'b1;
    // Unknown lane data would make the lock status unknown, which is no reset
    // fault, so the lanes carry all-zero blocks (invalid headers) from here on.
    rxc_l0_block = '0;
    rxc_l1_block = '0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge link_clk);
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // reset with the clock running
    phase = "reset with link_clk running";
    wait_cycles(4);
    #2.3;
    link_rst_n = 1'b0;
    drive_idle();
    #1;
    check_lanes_zero();
    wait_cycles(10);
    release_reset();

    // CGS, then ILAS and user data once sync_n rises
    phase = "after the first reset";
    wait_cycles(40);
    #1 sync_n = 1'b1;
    wait_cycles(RUN_CYCLES - 80);
    #1 cfg_load = 1'b1;
    wait_cycles(1);
    #1 cfg_load = 1'b0;
    wait_cycles(40);

    // reset with the clock stopped
    phase = "link reset with link_clk stopped";
    clock_run = 1'b0;
    #(4 * HALF_PERIOD);
    link_rst_n = 1'b0;
    #1;
    check_lanes_zero();
    #40;
    sync_n = 1'b0;
    clock_run = 1'b1;
    wait_cycles(4);
    release_reset();

    phase = "after the reset with link_clk stopped";
    wait_cycles(40);
    #1 sync_n = 1'b1;
    wait_cycles(RESTART_CYCLES - 40);

    $display("XCHECK PASS %0d checks, last cycle %0d, time %0t", checks, cycle, $realtime);
    $finish;
  end

endmodule
