// Unit bench of the top's own units: reset grid, SYSREF alignment, commits,
// the set check, SYNC~ qualification, snapshots, write phases and
// single-domain resets. It watches the partition pins of link 0 inside the
// top and forces the lock and EMB start pins of the partitions, so any
// jbr_link that keeps the specified partition ports can stand behind it.
// +bad_case expects no offset fault where there is one, and must fail.
`timescale 1ps/1ps
module top_units_tb;

  localparam int LINK_HALF = 3750;
  localparam int APB_HALF = 10000;

  logic        link_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        sysref = 1'b0;
  logic [3:0]  sync_n = 4'hF;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [39:0] scan_out;
  logic [39:0] txb [16];
  int          errors = 0;
  int          cycle = 0;
  bit          bad_case = 1'b0;

  always #LINK_HALF link_clk = ~link_clk;
  always #APB_HALF apb_clk = ~apb_clk;

  coiba_jbr dut (
    .link_clk     (link_clk),
    .apb_clk      (apb_clk),
    .link_rst_n   (link_rst_n),
    .apb_rst_n    (apb_rst_n),
    .rxc_l0_block ('0), .rxc_l1_block ('0), .rxc_l2_block ('0), .rxc_l3_block ('0),
    .rxc_l4_block ('0), .rxc_l5_block ('0), .rxc_l6_block ('0), .rxc_l7_block ('0),
    .txb_l0_data  (txb[0]),  .txb_l1_data  (txb[1]),  .txb_l2_data  (txb[2]),  .txb_l3_data  (txb[3]),
    .txb_l4_data  (txb[4]),  .txb_l5_data  (txb[5]),  .txb_l6_data  (txb[6]),  .txb_l7_data  (txb[7]),
    .txb_l8_data  (txb[8]),  .txb_l9_data  (txb[9]),  .txb_l10_data (txb[10]), .txb_l11_data (txb[11]),
    .txb_l12_data (txb[12]), .txb_l13_data (txb[13]), .txb_l14_data (txb[14]), .txb_l15_data (txb[15]),
    .sysref       (sysref),
    .sync_n       (sync_n),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_paddr    (paddr),
    .apb_pwdata   (pwdata),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // link cycle numbering: cycle n starts at rising edge n
  always @(posedge link_clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // APB transfers, returning the error flag and the wait states
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits);
    @(posedge apb_clk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    waits   = 0;
    while (!pready) begin
      @(posedge apb_clk);
      #1;
      waits++;
    end
    read_data = prdata;
    error     = pslverr;
    @(posedge apb_clk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b1, address, data, unused, error, waits);
    check(error == expect_error, $sformatf("write %03h error %0d", address, error));
    check(waits == 0 || address[7:0] == 8'h14, $sformatf("write %03h took %0d wait states", address, waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    int waits;
    apb_access(1'b0, address, '0, data, error, waits);
    check(error == expect_error, $sformatf("read %03h error %0d", address, error));
    check(waits == 0, $sformatf("read %03h took %0d wait states", address, waits));
  endtask

  // pin history of link 0 at the partition pins
  localparam int LEMC = 0;
  localparam int LMFC = 1;
  int pulse_at [2][16384];
  int pulse_count [2] = '{0, 0};
  int load_cycles [$];
  int sync_fall [$];
  int sync_rise [$];
  logic sync_prev = 1'b1;

  always @(negedge link_clk) begin
    if (dut.lemc_start[0]) begin
      pulse_at[LEMC][pulse_count[LEMC]] = cycle;
      pulse_count[LEMC]++;
    end
    if (dut.lmfc_start[0]) begin
      pulse_at[LMFC][pulse_count[LMFC]] = cycle;
      pulse_count[LMFC]++;
    end
    if (dut.cfg_load[0]) load_cycles.push_back(cycle);
    if (sync_prev && !dut.link_sync_n[0]) sync_fall.push_back(cycle);
    if (!sync_prev && dut.link_sync_n[0]) sync_rise.push_back(cycle);
    sync_prev <= dut.link_sync_n[0];
  end

  // lock and EMB start pins of link 0, forced at the partition outputs
  logic [1:0] bench_blk_lock = '0;
  logic [1:0] bench_emb_lock = '0;
  logic [1:0] bench_emb_start;
  bit         bench_pulses = 1'b0;
  int         bench_grid = 0;
  int         bench_period = 32;
  int         bench_phase [2] = '{0, 0};

  // A lane at phase P pulses at the pins four cycles after the block's last
  // word, so in c_L + 4 + P. The force is repeated every cycle, because a
  // continuous force from a variable reaches the design a cycle late in
  // the Verilator build.
  always @(negedge link_clk) begin
    for (int i = 0; i < 2; i++) begin
      bench_emb_start[i] = bench_pulses && (((cycle - bench_grid - 3 - bench_phase[i]) % bench_period + bench_period) % bench_period == 0);
    end
    force dut.emb_start = {6'd0, bench_emb_start};
    force dut.emb_lock = {6'd0, bench_emb_lock};
    force dut.blk_lock = {6'd0, bench_blk_lock};
  end

  // Bank copies of link 0 in the first two cycles after VALID becomes 11 and after it leaves 11,
  // counted to show that the sweeps below reach them
  logic [1:0] valid_history [2] = '{2'b00, 2'b00};
  int         copies_after_rise = 0;
  int         copies_after_fall = 0;

  always @(negedge link_clk) begin
    if (dut.u_err_counters.g_link[0].capture === 1'b1) begin
      if (dut.u_err_counters.g_link[0].phase_valid == 2'b11 && valid_history[1] != 2'b11) copies_after_rise++;
      if (dut.u_err_counters.g_link[0].phase_valid != 2'b11 && valid_history[1] == 2'b11) copies_after_fall++;
    end
    valid_history[1] = valid_history[0];
    valid_history[0] = dut.u_err_counters.g_link[0].phase_valid;
  end

  // every pulse in [from, to) must be on the grid base + n*period, and every grid point present
  task automatic check_grid(input int kind, input int from, input int to, input int base, input int period, input string name);
    int expected;
    int found;
    expected = 0;
    found = 0;
    for (int i = 0; i < pulse_count[kind]; i++) begin
      if (pulse_at[kind][i] >= from && pulse_at[kind][i] < to) begin
        found++;
        check(((pulse_at[kind][i] - base) % period + period) % period == 0, $sformatf("%s pulse at %0d off grid %0d+n*%0d", name, pulse_at[kind][i], base, period));
      end
    end
    for (int c = from; c < to; c++) begin
      if (((c - base) % period + period) % period == 0) expected++;
    end
    check(found == expected, $sformatf("%s: %0d pulses in [%0d,%0d), expected %0d", name, found, from, to, expected));
  endtask

  task automatic link_cycles(input int count);
    repeat (count) @(negedge link_clk);
  endtask

  // SYSREF rising edge in the current cycle, returned as t_s
  task automatic sysref_pulse(output int t_s);
    @(negedge link_clk);
    sysref = 1'b1;
    t_s = cycle;
    link_cycles(4);
    sysref = 1'b0;
  endtask

  // reference for the set check
  function automatic bit supported(int f, int k, int e, int r);
    logic [31:0] mask;
    mask = jbr_pkg::xbar_f_mask(jbr_pkg::WINDOW_NIBBLES);
    return mask[f-1] && (k * f) % 4 == 0 && k * f >= 20 && k * f <= 256 && (128 * e) % f == 0 &&
           (128 * e) % (k * f) == 0 && r <= 32 * e - 1;
  endfunction

  // commit a new R on an aligned link and wait for the apply
  task automatic commit_release(input int offset);
    logic [31:0] status;
    apb_write(12'h10C, 32'(offset), 1'b0);
    apb_write(12'h110, 32'h1, 1'b0);
    status = 32'h1;
    while (status[0]) begin
      apb_read(12'h110, status, 1'b0);
    end
  endtask

  // snapshot of link 0, then SNAP_PHASE
  task automatic read_phase(output logic [31:0] phase_word);
    apb_write(12'h114, 32'h1, 1'b0);
    apb_read(12'h134, phase_word, 1'b0);
  endtask

  function automatic logic [31:0] phase_word(input bit fault, input logic [1:0] valid, input int phase0, input int phase1);
    return {7'd0, fault, 6'd0, valid, 8'(phase1), 8'(phase0)};
  endfunction

  // OFFSET_FAULT of a copy from the phases, VALID and R that it holds (interface, Write phase)
  function automatic bit fault_rule(input int e, input int offset, input logic [31:0] copy);
    int period;
    int distance;
    int early;
    int slack;
    period = 32 * e;
    if (copy[17:16] != 2'b11) return 1'b0;
    distance = ((int'(copy[15:8]) - int'(copy[7:0])) % period + period) % period;
    early = int'(copy[7:0]);
    if (distance > 16 * e) begin
      early = int'(copy[15:8]);
      distance = period - distance;
    end
    slack = ((offset - 1 - early) % period + period) % period;
    return !(distance <= slack && slack <= period - 2);
  endfunction

  // snapshot of link 0, then SNAP_PHASE and the R of the same copy
  task automatic check_copy(input string what);
    logic [31:0] phase_value;
    logic [31:0] release_value;
    apb_write(12'h114, 32'h1, 1'b0);
    apb_read(12'h134, phase_value, 1'b0);
    apb_read(12'h130, release_value, 1'b0);
    check(phase_value[24] == fault_rule(1, int'(release_value[7:0]), phase_value),
          $sformatf("%s: SNAP_PHASE %08h with SNAP_RELEASE %0d, OFFSET_FAULT must be %0d", what, phase_value,
                    release_value[7:0], fault_rule(1, int'(release_value[7:0]), phase_value)));
  endtask

  // SYSREF event whose t_s + 6 lies 16 cycles off the grid with boundary c_l
  task automatic sysref_off_grid(input int grid, output int t_s);
    while (((cycle + 1 + 6 - grid) % 32 + 32) % 32 != 16) begin
      @(negedge link_clk);
    end
    load_cycles.delete();
    sysref_pulse(t_s);
  endtask

  logic [31:0] data;
  int          release_cycle;
  int          t_s;
  int          c_l;
  int          low_start;
  int          high_start;
  bit          error;
  int          waits;
  int          mismatches;
  int          t_x;
  int          t_y;
  int          arm_taken;

  initial begin
    bad_case = $test$plusargs("bad_case");

    // reset grid: first boundary six cycles after the release
    #(50 * LINK_HALF);
    apb_rst_n = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    wait (dut.link_rst_sync_n === 1'b1);
    @(negedge link_clk);
    release_cycle = cycle;
    link_cycles(200);
    check_grid(LEMC, release_cycle, release_cycle + 200, release_cycle + 6, 32, "reset LEMC");
    check_grid(LMFC, release_cycle, release_cycle + 200, release_cycle + 6 + 16, 32, "reset LMFC");
    check(load_cycles.size() == 0, "cfg_load after reset");

    // register basics
    apb_read(12'h000, data, 1'b0);
    check(data == 32'h4A42_5201, $sformatf("ID %08h", data));
    apb_read(12'h008, data, 1'b0);
    check(data == 32'h0, $sformatf("STATUS %08h", data));
    apb_read(12'h004, data, 1'b0);
    check(data == 32'h1, $sformatf("SYSREF_CTRL %08h", data));
    apb_read(12'h100, data, 1'b0);
    check(data == 32'h0000_1F03, $sformatf("PARAM0 %08h", data));
    apb_read(12'h124, data, 1'b0);
    check(data == 32'h0000_1F03, $sformatf("SNAP_PARAM0 after reset %08h", data));
    apb_read(12'h130, data, 1'b0);
    check(data == 32'h10, $sformatf("SNAP_RELEASE after reset %08h", data));
    apb_read(12'h134, data, 1'b0);
    check(data == 32'h0, $sformatf("SNAP_PHASE after reset %08h", data));
    apb_read(12'h138, data, 1'b1);
    apb_read(12'h018, data, 1'b1);
    apb_read(12'h118, data, 1'b1);
    apb_read(12'h500, data, 1'b1);
    apb_write(12'h000, 32'h1, 1'b1);
    apb_write(12'h140, 32'h1, 1'b1);

    // first SYSREF aligns (armed after reset)
    sysref_pulse(t_s);
    link_cycles(300);
    c_l = t_s + 6;
    check(load_cycles.size() <= 1, "more than one cfg_load for one event");
    if (load_cycles.size() == 1) begin
      check(load_cycles[0] == t_s + 3, $sformatf("cfg_load at %0d, event %0d", load_cycles[0], t_s));
    end
    check_grid(LEMC, t_s + 3, t_s + 300, c_l, 32, "aligned LEMC");
    check_grid(LMFC, t_s + 3, t_s + 300, c_l + 16, 32, "aligned LMFC");
    apb_read(12'h120, data, 1'b0);
    check(data[8] == 1'b0, "aligned flag before a snapshot");
    apb_write(12'h114, 32'h1, 1'b0);
    apb_read(12'h120, data, 1'b0);
    check(data[8] == 1'b1, "aligned flag after a snapshot");

    // one-shot: a second event is ignored
    load_cycles.delete();
    sysref_pulse(t_s);
    link_cycles(100);
    check_grid(LEMC, t_s, t_s + 100, c_l, 32, "LEMC after an unarmed event");
    check(load_cycles.size() == 0, "cfg_load after an unarmed event");

    // write phases at E = 1: lane 0 at 10, lane 1 at 14, so s = 4 and the
    // safe offsets are R = 15 to 31 and 0 to 9
    bench_grid = c_l;
    bench_period = 32;
    bench_phase = '{10, 14};
    bench_blk_lock = 2'b10;
    bench_emb_lock = 2'b11;
    link_cycles(2);
    bench_pulses = 1'b1;
    link_cycles(80);
    read_phase(data);
    check(data == phase_word(1'b0, 2'b11, 10, 14), $sformatf("SNAP_PHASE %08h at R = 16", data));
    apb_read(12'h120, data, 1'b0);
    check(data[10:9] == 2'b10 && data[3:2] == 2'b11, $sformatf("SNAP_STATUS %08h with lane 1 block-locked", data));
    commit_release(14);
    link_cycles(10);
    read_phase(data);
    check(data[24] == !bad_case, $sformatf("OFFSET_FAULT %0d at R = 14", data[24]));
    commit_release(15);
    link_cycles(10);
    read_phase(data);
    check(data[24] == 1'b0, $sformatf("OFFSET_FAULT %0d at R = 15", data[24]));
    commit_release(17);
    link_cycles(10);
    read_phase(data);
    check(data == phase_word(1'b0, 2'b11, 10, 14), $sformatf("SNAP_PHASE %08h at R = 17", data));
    commit_release(30);
    link_cycles(10);
    read_phase(data);
    check(data[24] == 1'b0, $sformatf("OFFSET_FAULT %0d at R = 30", data[24]));
    commit_release(9);
    link_cycles(10);
    read_phase(data);
    check(data[24] == 1'b0, $sformatf("OFFSET_FAULT %0d at R = 9", data[24]));
    commit_release(10);
    link_cycles(10);
    read_phase(data);
    check(data[24] == 1'b1, $sformatf("OFFSET_FAULT %0d at R = 10", data[24]));

    // lanes swapped: lane 1 early by 4, R = 10 is still outside the range
    bench_phase = '{14, 10};
    link_cycles(40);
    read_phase(data);
    check(data == phase_word(1'b1, 2'b11, 14, 10), $sformatf("SNAP_PHASE %08h swapped at R = 10", data));

    // VALID clears with EMB lock and waits for the next pulse after it returns
    bench_emb_lock = 2'b01;
    link_cycles(4);
    read_phase(data);
    check(data[17:16] == 2'b01 && data[24] == 1'b0, $sformatf("SNAP_PHASE %08h with lane 1 unlocked", data));
    bench_pulses = 1'b0;
    bench_emb_lock = 2'b11;
    link_cycles(40);
    read_phase(data);
    check(data[17:16] == 2'b01, $sformatf("SNAP_PHASE %08h before lane 1 pulses again", data));
    bench_pulses = 1'b1;
    link_cycles(40);
    read_phase(data);
    check(data[17:16] == 2'b11, $sformatf("SNAP_PHASE %08h after lane 1 pulses again", data));

    // Every copy takes OFFSET_FAULT from the phases, VALID and R that it holds. With R = 16, lane 0
    // at phase 13 and lane 1 at 17 the offset faults, so SNAP_PHASE reads 0x0103_110D. Lane 1
    // then regains EMB lock at a LEMC boundary at phases 17 to 24, and the SNAPSHOT write starts
    // at each apb_clk edge of the next LEMC period, so that some copies fall in the first cycles
    // in which its phase shows valid.
    commit_release(16);
    bench_phase = '{13, 17};
    bench_emb_lock = 2'b11;
    link_cycles(40);
    read_phase(data);
    check(data == 32'h0103_110D, $sformatf("SNAP_PHASE %08h at phases 13 and 17, R = 16", data));
    for (int phase = 17; phase <= 24; phase++) begin
      for (int edges = 0; edges < 12; edges++) begin
        bench_emb_lock = 2'b01;
        bench_phase[1] = phase;
        link_cycles(4);
        while (((cycle - c_l) % 32 + 32) % 32 != 0) begin
          @(negedge link_clk);
        end
        bench_emb_lock = 2'b11;
        repeat (edges) @(posedge apb_clk);
        check_copy($sformatf("lane 1 at %0d, locked %0d apb_clk edges before the SNAPSHOT write", phase, edges));
      end
    end

    // lane 1 loses EMB lock 0 to 20 cycles after the LEMC boundary at which the SNAPSHOT write starts
    bench_phase = '{13, 17};
    for (int delay = 0; delay <= 20; delay++) begin
      bench_emb_lock = 2'b11;
      link_cycles(40);
      while (((cycle - c_l) % 32 + 32) % 32 != 0) begin
        @(negedge link_clk);
      end
      fork
        check_copy($sformatf("lane 1 unlocked %0d cycles after the boundary that starts the SNAPSHOT write", delay));
        begin
          link_cycles(delay);
          bench_emb_lock = 2'b01;
        end
      join
    end
    check(copies_after_rise >= 2 && copies_after_fall >= 2,
          $sformatf("bench: %0d copies in the two cycles after VALID became 11 and %0d after it cleared",
                    copies_after_rise, copies_after_fall));
    $display("copies after VALID became 11: %0d, after it cleared: %0d", copies_after_rise, copies_after_fall);
    bench_pulses = 1'b0;
    bench_emb_lock = 2'b00;
    bench_blk_lock = 2'b00;

    // commit of R only: applied at the next boundary
    load_cycles.delete();
    apb_write(12'h10C, 32'd20, 1'b0);
    apb_write(12'h110, 32'h1, 1'b0);
    apb_write(12'h10C, 32'd21, 1'b1);
    link_cycles(170);
    check(load_cycles.size() == 1, $sformatf("%0d cfg_load for an R commit", load_cycles.size()));
    if (load_cycles.size() == 1) begin
      check(((load_cycles[0] + 3 - c_l) % 32) == 0, $sformatf("R commit cfg_load at %0d, boundary grid %0d", load_cycles[0], c_l));
      check_grid(LEMC, load_cycles[0], load_cycles[0] + 100, c_l, 32, "LEMC after R commit");
      check_grid(LMFC, load_cycles[0], load_cycles[0] + 100, c_l + 20, 32, "LMFC after R commit");
      check(dut.active_release[0][7:0] == 8'd20, "active R");
    end
    apb_read(12'h110, data, 1'b0);
    check(data == 32'h0, $sformatf("COMMIT after apply %08h", data));

    // unsupported sets are refused
    apb_write(12'h100, {7'd0, 1'b0, 5'd0, 3'd0, 3'd0, 5'd31, 3'd0, 5'd2}, 1'b0);
    apb_write(12'h110, 32'h1, 1'b1);

    // commit of F, K, E: waits for SYSREF, K*F = 96, E = 3, L = 24
    load_cycles.delete();
    apb_write(12'h100, {7'd0, 1'b1, 5'd0, 3'd2, 3'd0, 5'd31, 3'd0, 5'd2}, 1'b0);
    apb_write(12'h110, 32'h1, 1'b0);
    link_cycles(200);
    check(load_cycles.size() == 0, "F/K/E commit applied without SYSREF");
    apb_read(12'h008, data, 1'b0);
    check(data[4] == 1'b1, "COMMIT_PENDING");
    sysref_pulse(t_s);
    link_cycles(400);
    c_l = t_s + 6;
    check(load_cycles.size() == 1 && load_cycles[0] == t_s + 3, "cfg_load of F/K/E commit");
    check_grid(LEMC, t_s + 3, t_s + 400, c_l, 96, "LEMC after F/K/E commit");
    check_grid(LMFC, t_s + 3, t_s + 400, c_l + 20, 24, "LMFC after F/K/E commit");
    check(dut.active_param0[0][4:0] == 5'd2 && dut.active_param0[0][18:16] == 3'd2, "active F/E");

    // write phases at E = 3 and R = 20: lane 0 at 93 (its pulse follows the
    // next boundary) and lane 1 at 7 are 10 apart, which R = 20 covers, while
    // lane 1 at 40 is 43 behind and is not covered
    bench_grid = c_l;
    bench_period = 96;
    bench_phase = '{93, 7};
    bench_emb_lock = 2'b11;
    link_cycles(2);
    bench_pulses = 1'b1;
    link_cycles(200);
    read_phase(data);
    check(data == phase_word(1'b0, 2'b11, 93, 7), $sformatf("SNAP_PHASE %08h at E = 3", data));
    bench_phase = '{93, 40};
    link_cycles(100);
    read_phase(data);
    check(data == phase_word(1'b1, 2'b11, 93, 40), $sformatf("SNAP_PHASE %08h at E = 3, lane 1 late", data));
    bench_pulses = 1'b0;
    bench_emb_lock = 2'b00;

    // SYNC~: T = ceil((5*3+9)/4) = 6
    @(negedge link_clk);
    sync_n[0] = 1'b0;
    low_start = cycle;
    link_cycles(5);
    sync_n[0] = 1'b1;
    link_cycles(10);
    sync_n[0] = 1'b0;
    low_start = cycle;
    link_cycles(20);
    sync_n[0] = 1'b1;
    high_start = cycle;
    link_cycles(10);
    check(sync_fall.size() == 1 && sync_fall[0] == low_start + 6 + 1, $sformatf("%0d sync_n falls, pin low at %0d", sync_fall.size(), low_start));
    check(sync_rise.size() == 1 && sync_rise[0] == high_start + 2, $sformatf("%0d sync_n rises, pin high at %0d", sync_rise.size(), high_start));

    // snapshot with clear
    apb_access(1'b1, 12'h114, 32'h3, data, error, waits);
    check(!error, "SNAPSHOT error");
    $display("SNAPSHOT wait states: %0d", waits);
    apb_read(12'h158, data, 1'b0);
    check(data == 32'd1, $sformatf("CNT_SYNCERR %0d", data));
    apb_read(12'h15C, data, 1'b0);
    check(data == 32'd1, $sformatf("CNT_RESYNC %0d", data));
    apb_write(12'h114, 32'h1, 1'b0);
    apb_read(12'h158, data, 1'b0);
    check(data == 32'd0, $sformatf("CNT_SYNCERR after clear %0d", data));

    // link reset alone, with a commit pending
    apb_write(12'h100, {7'd0, 1'b0, 5'd0, 3'd0, 3'd0, 5'd31, 3'd0, 5'd3}, 1'b0);
    apb_write(12'h110, 32'h1, 1'b0);
    @(negedge link_clk);
    link_rst_n = 1'b0;
    link_cycles(3);
    repeat (4) @(posedge apb_clk);
    apb_read(12'h120, data, 1'b1);
    check(data == 32'h0, "bank read in link reset");
    apb_read(12'h008, data, 1'b0);
    check(data == 32'h1, $sformatf("STATUS in link reset %08h", data));
    apb_read(12'h110, data, 1'b0);
    check(data == 32'h2, $sformatf("COMMIT after link reset %08h", data));
    apb_write(12'h110, 32'h1, 1'b1);
    apb_access(1'b1, 12'h114, 32'h1, data, error, waits);
    check(error && waits == 0, "SNAPSHOT in link reset");
    apb_read(12'h100, data, 1'b0);
    check(data[4:0] == 5'd3, "shadow kept through link reset");
    @(negedge link_clk);
    link_rst_n = 1'b1;
    link_cycles(60);
    apb_read(12'h124, data, 1'b0);
    check(data == 32'h0000_1F03, $sformatf("SNAP_PARAM0 after link reset %08h", data));

    // APB reset alone: shadows back to reset values, link keeps its grid
    pulse_count[LEMC] = 0;
    @(posedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    apb_read(12'h100, data, 1'b0);
    check(data == 32'h0000_1F03, $sformatf("PARAM0 after APB reset %08h", data));
    check(pulse_count[LEMC] > 0, "link stopped during APB reset");

    // first access after an APB reset
    @(posedge apb_clk);
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    apb_rst_n = 1'b1;
    wait (dut.apb_rst_sync_n === 1'b1);
    #1;
    psel  = 1'b1;
    paddr = 12'h000;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    @(posedge apb_clk);
    check(pready === 1'b1 && prdata == 32'h4A42_5201, "first read after APB reset");
    #1;
    psel    = 1'b0;
    penable = 1'b0;

    // APB reset cancels a commit that waits for SYSREF
    wait (dut.link_ready === 1'b1);
    repeat (4) @(posedge apb_clk);
    apb_write(12'h100, {13'd0, 3'd1, 3'd0, 5'd31, 3'd0, 5'd3}, 1'b0);
    apb_write(12'h110, 32'h1, 1'b0);
    link_cycles(40);
    @(posedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    load_cycles.delete();
    sysref_pulse(t_s);
    link_cycles(100);
    check(load_cycles.size() == 1 && load_cycles[0] == t_s + 3, "event after a link reset realigns");
    check(dut.active_param0[0][18:16] == 3'd0, "cancelled commit was applied");

    // ARM in one-shot mode, then continuous mode
    load_cycles.delete();
    apb_write(12'h004, 32'h3, 1'b0);
    link_cycles(20);
    @(negedge link_clk);
    link_cycles(7);
    sysref_pulse(t_s);
    link_cycles(100);
    check(load_cycles.size() == 1 && load_cycles[0] == t_s + 3, "armed event");
    c_l = t_s + 6;
    check_grid(LEMC, t_s + 3, t_s + 100, c_l, 32, "LEMC after armed event");
    load_cycles.delete();
    apb_write(12'h004, 32'h0, 1'b0);
    link_cycles(10);
    link_cycles(5);
    sysref_pulse(t_s);
    link_cycles(100);
    check(load_cycles.size() == 1 && load_cycles[0] == t_s + 3, "continuous event");
    load_cycles.delete();
    link_cycles((c_l - cycle) % 32 + 64);
    sysref_pulse(t_s);
    link_cycles(60);
    check(load_cycles.size() == 1 && load_cycles[0] == t_s + 3, "continuous event, second");
    c_l = t_s + 6;
    load_cycles.delete();
    while (((cycle + 1 + 6 - c_l) % 32 + 32) % 32 != 0) begin
      @(negedge link_clk);
    end
    sysref_pulse(t_s);
    link_cycles(60);
    check(((t_s + 6 - c_l) % 32) == 0, "bench: event not on grid");
    check(load_cycles.size() == 0, "on-grid event gave cfg_load");

    // link reset while a SNAPSHOT write waits
    fork
      begin
        apb_access(1'b1, 12'h114, 32'h1, data, error, waits);
      end
      begin
        wait (dut.u_apb_regfile.snap_state != 2'd0);
        @(negedge link_clk);
        link_rst_n = 1'b0;
        link_cycles(4);
        link_rst_n = 1'b1;
      end
    join
    check(error, "SNAPSHOT across a link reset completed without error");

    // first access after a link reset
    wait (dut.u_apb_regfile.link_ready === 1'b1);
    @(posedge apb_clk);
    apb_read(12'h120, data, 1'b0);
    check(data[8] == 1'b0, "aligned flag after a link reset");

    // Before the first aligning event a commit of R alone waits for SYSREF
    // and keeps the link armed, as an E, F or K commit does.
    load_cycles.delete();
    apb_write(12'h10C, 32'd24, 1'b0);
    apb_write(12'h110, 32'h1, 1'b0);
    link_cycles(200);
    check(load_cycles.size() == 0, "commit applied before the LEMC was aligned");
    check(dut.wait_align[0] === 1'b1, "unaligned commit does not keep the link armed");
    apb_read(12'h110, data, 1'b0);
    check(data[0] == 1'b1, "unaligned commit no longer pending");
    sysref_pulse(t_s);
    link_cycles(100);
    c_l = t_s + 6;
    check(load_cycles.size() == 1 && load_cycles[0] == t_s + 3, "unaligned commit at the event");
    check(dut.active_release[0][7:0] == 8'd24, "active R after the unaligned commit");
    check_grid(LMFC, t_s + 3, t_s + 100, c_l + 24, 32, "LMFC after the unaligned commit");
    data = 32'h1;
    while (data[0]) begin
      apb_read(12'h110, data, 1'b0);
    end

    // once aligned, the next commit of R applies at the next boundary
    load_cycles.delete();
    apb_write(12'h10C, 32'd16, 1'b0);
    apb_write(12'h110, 32'h1, 1'b0);
    link_cycles(60);
    check(load_cycles.size() == 1 && ((load_cycles[0] + 3 - c_l) % 32) == 0, "aligned commit of R at the boundary");
    data = 32'h1;
    while (data[0]) begin
      apb_read(12'h110, data, 1'b0);
    end

    // set check against the reference, R = 0
    mismatches = 0;
    for (int e = 1; e <= 8; e++) begin
      for (int k = 1; k <= 32; k++) begin
        for (int f = 1; f <= 32; f++) begin
          apb_write(12'h100, {13'd0, 3'(e - 1), 3'd0, 5'(k - 1), 3'd0, 5'(f - 1)}, 1'b0);
          repeat (2) @(posedge apb_clk);
          if (dut.u_apb_regfile.g_link[0].supported_link !== supported(f, k, e, 0)) begin
            mismatches++;
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%0d set check mismatches", mismatches));
    apb_write(12'h100, {13'd0, 3'd0, 3'd0, 5'd31, 3'd0, 5'd3}, 1'b0);
    apb_write(12'h10C, 32'd31, 1'b0);
    repeat (2) @(posedge apb_clk);
    check(dut.u_apb_regfile.g_link[0].supported_link === 1'b1, "R = 31 at E = 1");
    apb_write(12'h10C, 32'd32, 1'b0);
    repeat (2) @(posedge apb_clk);
    check(dut.u_apb_regfile.g_link[0].supported_link === 1'b0, "R = 32 at E = 1");

    // Back to one-shot mode, and an event off the grid, which leaves no link armed
    apb_write(12'h004, 32'h1, 1'b0);
    link_cycles(10);
    sysref_off_grid(c_l, t_s);
    link_cycles(40);
    if (load_cycles.size() > 0) c_l = t_s + 6;

    // Two ARM writes one idle apb_clk cycle apart, and an event X 1 to 6 cycles after the first
    // completes. The second ARM reaches the link domain after X, so the next event Y aligns
    // whether X took the first ARM or not, and the event after Y is ignored.
    arm_taken = 0;
    for (int delay = 0; delay < 6; delay++) begin
      while (((cycle - c_l) % 32 + 32) % 32 != 8) begin
        @(negedge link_clk);
      end
      load_cycles.delete();
      apb_write(12'h004, 32'h3, 1'b0);
      fork
        apb_write(12'h004, 32'h3, 1'b0);
        begin
          link_cycles(delay);
          sysref_pulse(t_x);
        end
      join
      link_cycles(20);
      check(load_cycles.size() == 0 || (load_cycles.size() == 1 && load_cycles[0] == t_x + 3),
            $sformatf("event X %0d cycles after the first ARM: %0d cfg_load", delay, load_cycles.size()));
      if (load_cycles.size() == 1) begin
        arm_taken++;
        c_l = t_x + 6;
      end
      link_cycles(30);
      sysref_off_grid(c_l, t_y);
      link_cycles(60);
      check(load_cycles.size() == 1 && load_cycles[0] == t_y + 3,
            $sformatf("event Y after two ARM writes and X %0d cycles after the first (X %0s): %0d cfg_load", delay,
                      c_l == t_x + 6 ? "aligned" : "ignored", load_cycles.size()));
      check_grid(LEMC, t_y + 3, t_y + 60, t_y + 6, 32, "LEMC after event Y");
      if (load_cycles.size() > 0) c_l = t_y + 6;
      sysref_off_grid(c_l, t_s);
      link_cycles(40);
      check(load_cycles.size() == 0, $sformatf("event after Y aligned, X %0d cycles after the first ARM", delay));
      if (load_cycles.size() > 0) c_l = t_s + 6;
    end
    check(arm_taken > 0, "bench: no event X took the first ARM");
    $display("events X that took the first ARM: %0d of 6", arm_taken);

    if (errors == 0) begin
      $display("PASS top_units_tb");
    end else begin
      $display("FAIL top_units_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
