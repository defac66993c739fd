// Four-state reset check of the top
`timescale 1ns / 1ps

module coiba_jbr_xcheck;

  localparam real LINK_HALF_PERIOD = 3.75;
  localparam real APB_HALF_PERIOD = 10.0;

  // Every input other than the clocks and the resets starts unknown.
  logic        link_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        link_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [65:0] rxc_l0_block;
  logic [65:0] rxc_l1_block;
  logic [65:0] rxc_l2_block;
  logic [65:0] rxc_l3_block;
  logic [65:0] rxc_l4_block;
  logic [65:0] rxc_l5_block;
  logic [65:0] rxc_l6_block;
  logic [65:0] rxc_l7_block;
  logic        sysref;
  logic [3:0]  sync_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic        scan_en;
  logic        scan_mode;
  logic [39:0] scan_in;

  wire  [39:0] txb_l0_data;
  wire  [39:0] txb_l1_data;
  wire  [39:0] txb_l2_data;
  wire  [39:0] txb_l3_data;
  wire  [39:0] txb_l4_data;
  wire  [39:0] txb_l5_data;
  wire  [39:0] txb_l6_data;
  wire  [39:0] txb_l7_data;
  wire  [39:0] txb_l8_data;
  wire  [39:0] txb_l9_data;
  wire  [39:0] txb_l10_data;
  wire  [39:0] txb_l11_data;
  wire  [39:0] txb_l12_data;
  wire  [39:0] txb_l13_data;
  wire  [39:0] txb_l14_data;
  wire  [39:0] txb_l15_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [39:0] scan_out;

  coiba_jbr dut (.*);

  wire [39:0] txb_data [16];

  assign txb_data[0] = txb_l0_data;
  assign txb_data[1] = txb_l1_data;
  assign txb_data[2] = txb_l2_data;
  assign txb_data[3] = txb_l3_data;
  assign txb_data[4] = txb_l4_data;
  assign txb_data[5] = txb_l5_data;
  assign txb_data[6] = txb_l6_data;
  assign txb_data[7] = txb_l7_data;
  assign txb_data[8] = txb_l8_data;
  assign txb_data[9] = txb_l9_data;
  assign txb_data[10] = txb_l10_data;
  assign txb_data[11] = txb_l11_data;
  assign txb_data[12] = txb_l12_data;
  assign txb_data[13] = txb_l13_data;
  assign txb_data[14] = txb_l14_data;
  assign txb_data[15] = txb_l15_data;

  // clocks, link_clk held low while stopped
  // The APB clock is offset by 2.5 ns so that no two edges meet.
  logic link_clock_run = 1'b1;

  initial begin
    forever begin
      #(LINK_HALF_PERIOD);
      if (link_clock_run || link_clk) begin
        link_clk = ~link_clk;
      end
    end
  end

  initial begin
    #2.5;
    forever begin
      #(APB_HALF_PERIOD);
      apb_clk = ~apb_clk;
    end
  end

  // link cycles since the last link reset release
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
    check_port("apb_pready", apb_pready, 1);
    check_port("apb_pslverr", apb_pslverr, 1);
    check_port("apb_prdata", apb_prdata, 32);
    for (int lane = 0; lane < 16; lane++) begin
      check_port($sformatf("txb_l%0d_data", lane), txb_data[lane], 40);
    end
    check_port("scan_out", scan_out, 40);
    checks++;
  endtask

  // The lanes must read 0 as soon as the link reset is asserted, with or without a clock.
  task automatic check_lanes_zero();
    for (int lane = 0; lane < 16; lane++) begin
      if (txb_data[lane] !== '0) begin
        $display("XCHECK FAIL txb_l%0d_data is %h, not 0, one ns after the link reset is asserted, time %0t, phase %s",
                 lane, txb_data[lane], $realtime, phase);
        $finish;
      end
    end
  endtask

  // Checks fall 1.6 ns after a link clock grid point, never on an edge.
  initial begin
    #1.6;
    forever begin
      #(2 * LINK_HALF_PERIOD);
      if (checking) begin
        check_outputs();
      end
    end
  end

  // first /R/ on lane 0 slot 0, to show that the run reached ILAS
  logic ilas_seen = 1'b0;

  always @(posedge link_clk) begin
    if (checking && !ilas_seen && (txb_l0_data[39:30] === 10'b0011110100 || txb_l0_data[39:30] === 10'b1100001011)) begin
      ilas_seen <= 1'b1;
      $display("XCHECK NOTE lane 0 sends /R/ at cycle %0d, time %0t", cycle, $realtime);
    end
  end

  // APB accesses
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    $display("XCHECK NOTE APB %s 0x%h: prdata 0x%h, pslverr %b, %0d cycles, time %0t",
             write ? "write" : "read", address, apb_prdata, apb_pslverr, waits, $realtime);
    if (apb_pready !== 1'b1) begin
      $display("XCHECK FAIL APB %s 0x%h got no pready in 200 cycles, time %0t, phase %s",
               write ? "write" : "read", address, $realtime, phase);
      $finish;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // ID, STATUS, link 0 SNAP_STATUS, SNAPSHOT, CNT_HDR0 and an unmapped word
  task automatic apb_reads();
    apb_access(1'b0, 12'h000, 'x);
    apb_access(1'b0, 12'h008, 'x);
    apb_access(1'b0, 12'h120, 'x);
    apb_access(1'b1, 12'h114, 32'h1);
    apb_access(1'b0, 12'h140, 'x);
    apb_access(1'b0, 12'hFF0, 'x);
  endtask

  task automatic link_cycles(input int count);
    repeat (count) begin
      @(posedge link_clk);
    end
  endtask

  task automatic release_link_reset();
    @(negedge link_clk);
    #0.9;
    link_rst_n = 1'b1;
    cycle = 0;
    ilas_seen = 1'b0;
  endtask

  // SYSREF event and the receivers' SYNC~ release
  task automatic link_bring_up();
    link_cycles(20);
    #1 sysref = 1'b1;
    link_cycles(4);
    #1 sysref = 1'b0;
    link_cycles(36);
    #1 sync_n = 4'hF;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // both resets with the clocks running
    phase = "reset with both clocks running";
    link_cycles(6);
    #2.3;
    link_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    sysref = 1'b0;
    sync_n = 4'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #1;
    check_lanes_zero();
    link_cycles(16);
    #4.1 apb_rst_n = 1'b1;
    release_link_reset();
    checking = 1'b1;

    // Unknown lane data would make the lock status unknown, which is no reset
    // fault, so the lanes carry all-zero blocks (invalid headers) from here on.
    {rxc_l0_block, rxc_l1_block, rxc_l2_block, rxc_l3_block} = '0;
    {rxc_l4_block, rxc_l5_block, rxc_l6_block, rxc_l7_block} = '0;

    // CGS, ILAS and user data, with register accesses
    phase = "after both resets";
    fork
      link_bring_up();
      begin
        link_cycles(30);
        apb_reads();
      end
    join
    link_cycles(260);

    // link reset alone, with link_clk stopped
    phase = "link reset with link_clk stopped";
    link_clock_run = 1'b0;
    #(4 * LINK_HALF_PERIOD);
    link_rst_n = 1'b0;
    #1;
    check_lanes_zero();
    sync_n = 4'h0;
    apb_access(1'b0, 12'h008, 'x);
    apb_access(1'b0, 12'h140, 'x);
    apb_access(1'b1, 12'h114, 32'h1);
    link_clock_run = 1'b1;
    link_cycles(4);
    release_link_reset();

    phase = "after the link reset";
    fork
      link_bring_up();
      begin
        link_cycles(1);
        apb_reads();
      end
    join
    link_cycles(40);

    // APB reset alone
    phase = "APB reset alone";
    @(posedge apb_clk);
    #3.1 apb_rst_n = 1'b0;
    link_cycles(12);
    #2.2 apb_rst_n = 1'b1;
    phase = "after the APB reset";
    repeat (3) begin
      @(posedge apb_clk);
    end
    apb_reads();
    link_cycles(20);

    $display("XCHECK PASS %0d checks, last cycle %0d, time %0t", checks, cycle, $realtime);
    $finish;
  end

endmodule
