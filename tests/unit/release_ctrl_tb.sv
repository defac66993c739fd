// Unit testbench for release_ctrl with two deskew_buffer instances
//
// Two lanes write blocks at their EMB positions with different skews, and the
// bench checks the read pointer against the LEMC grid, lane release and
// masking, the data at R1 against a shadow of the buffers, and the offset
// fault against the read window rule over a list of offsets and skews. Needs
// the kit's SRAM model with FUNCTIONAL defined. Run with +early_release to let
// the checker release a lane one period early, or with +blind_fault to expect
// no offset fault; the bench must then fail.
module release_ctrl_tb;

  localparam int CYCLES = 4608;
  localparam int PERIOD = 96;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       lemc_start = 1'b0;
  logic       reinit = 1'b0;
  logic [2:0] e_minus1 = 3'd2;
  logic [7:0] offset = 8'd20;
  logic [1:0] emb_lock = 2'b00;
  logic [1:0] emb_start = 2'b00;
  logic [7:0] rd_addr;
  logic [1:0] rd_en;
  logic [7:0] r1_pos;
  logic [1:0] lane_valid;
  logic       offset_fault;
  logic [1:0] wr_valid = 2'b00;
  logic [7:0] wr_pos [2];
  logic [63:0] wr_data [2];
  logic [63:0] rd_data [2];

  release_ctrl dut (
    .clk(clk),
    .rst_n(rst_n),
    .lemc_start(lemc_start),
    .reinit(reinit),
    .e_minus1(e_minus1),
    .offset(offset),
    .emb_lock(emb_lock),
    .emb_start(emb_start),
    .rd_addr(rd_addr),
    .rd_en(rd_en),
    .r1_pos(r1_pos),
    .lane_valid(lane_valid),
    .offset_fault(offset_fault)
  );

  for (genvar i = 0; i < 2; i++) begin : g_lane
    deskew_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .wr_valid(wr_valid[i]),
      .wr_pos(wr_pos[i]),
      .wr_data(wr_data[i]),
      .rd_addr(rd_addr),
      .rd_en(rd_en[i]),
      .rd_data(rd_data[i])
    );
  end

  always #5 clk = ~clk;

  int          cycle = 0;
  int          errors = 0;
  int          released_reads = 0;
  int          lemc_cycle = 10;
  int          skew [2] = '{3, 15};
  logic        lock_plan [2][CYCLES];
  logic        reinit_plan [CYCLES];
  logic [63:0] shadow [2][PERIOD];
  logic [7:0]  address_at [CYCLES];
  logic [1:0]  valid_at [CYCLES];
  logic [63:0] expected_at [2][CYCLES];
  logic [1:0]  expected_valid = 2'b00;
  int          run_start [2] = '{0, 0};
  int          last_wrap = -1;

  // Offset fault. A lane's block 0 in W0 in cycle s is written at the end of s + 1 and read
  // when the pointer next shows 0; its slack is that wait less one, modulo 32E, and 32E - 1
  // is a read on the write edge. A slack counts from the cycle after it is noted until the
  // lane loses lock or a reinit comes, and the fault follows one cycle after the slacks.
  int          applied_offset = 20;
  int          slack [2] = '{0, 0};
  logic [1:0]  timed = 2'b00;
  logic        expected_fault = 1'b0;
  int          fault_cycles = 0;
  int          good_cycles = 0;

  // the read window rule: the early lane's slack covers its lead and is not a write-edge read
  function automatic logic fault_rule(input int slack0, input int slack1);
    int lead;
    int early_slack;
    lead = ((slack0 - slack1) % PERIOD + PERIOD) % PERIOD;
    early_slack = slack0;
    if (lead > PERIOD / 2) begin
      lead = PERIOD - lead;
      early_slack = slack1;
    end
    return !(lead <= early_slack && early_slack <= PERIOD - 2);
  endfunction

  task automatic step();
    int   expected_address;
    int   previous;
    logic whole_period;
    @(negedge clk);
    previous = cycle > 0 ? cycle - 1 : 0;

    // read pointer, R0
    if (cycle >= lemc_cycle + 2) begin
      expected_address = ((cycle - lemc_cycle - 2 - applied_offset) % PERIOD + PERIOD) % PERIOD;
      if (rd_addr !== 8'(expected_address)) begin
        $display("FAIL cycle %0d: rd_addr %0d, expected %0d", cycle, rd_addr, expected_address);
        errors++;
      end
    end
    address_at[cycle] = rd_addr;

    // release rule: a wrap after a whole period without a break in lock
    if (reinit_plan[previous] || (cycle > 0 && rd_addr != 8'(int'(address_at[previous]) + 1) && rd_addr != 8'd0)) begin
      last_wrap = -1;
    end
    for (int i = 0; i < 2; i++) begin
      if (reinit_plan[previous] || !lock_plan[i][previous]) begin
        expected_valid[i] = 1'b0;
      end
    end
    if (rd_addr == 8'd0) begin
      whole_period = last_wrap >= 0 && cycle - last_wrap == PERIOD;
      if ($test$plusargs("early_release")) begin
        whole_period = 1'b1;
      end
      for (int i = 0; i < 2; i++) begin
        expected_valid[i] = whole_period && run_start[i] <= cycle - PERIOD && lock_plan[i][previous] && !reinit_plan[previous];
      end
      last_wrap = reinit_plan[previous] ? -1 : cycle;
    end
    if (rd_en !== expected_valid || lane_valid !== expected_valid) begin
      $display("FAIL cycle %0d: rd_en %b lane_valid %b, expected %b", cycle, rd_en, lane_valid, expected_valid);
      errors++;
    end
    valid_at[cycle] = expected_valid;
    for (int i = 0; i < 2; i++) begin
      expected_at[i][cycle] = shadow[i][rd_addr];
    end

    // R1 data, two cycles after the address
    if (cycle >= 2) begin
      if (r1_pos !== address_at[cycle - 2]) begin
        $display("FAIL cycle %0d: r1_pos %0d, expected %0d", cycle, r1_pos, address_at[cycle - 2]);
        errors++;
      end
      for (int i = 0; i < 2; i++) begin
        if (valid_at[cycle - 2][i]) begin
          released_reads++;
          if (rd_data[i] !== expected_at[i][cycle - 2]) begin
            $display("FAIL cycle %0d: lane %0d read %h, expected %h", cycle, i, rd_data[i], expected_at[i][cycle - 2]);
            errors++;
          end
        end else if (rd_data[i] !== 64'd0) begin
          $display("FAIL cycle %0d: lane %0d masked read gives %h", cycle, i, rd_data[i]);
          errors++;
        end
      end
    end

    // offset fault of this cycle
    if (offset_fault !== expected_fault) begin
      $display("FAIL cycle %0d: offset_fault %b, expected %b (slacks %0d %0d, timed %b)", cycle, offset_fault,
               expected_fault, slack[0], slack[1], timed);
      errors++;
    end
    if (&timed) begin
      if (expected_fault) fault_cycles++;
      else good_cycles++;
    end

    // writes of this cycle reach the SRAM at the end of the next one, so a
    // read from cycle + 2 on sees them
    for (int i = 0; i < 2; i++) begin
      if (cycle >= 2 && wr_valid[i]) begin
        shadow[i][wr_pos[i]] = wr_data[i];
      end
    end

    // drive the next cycle. At 1200 the LEMC moves without a reinit, and the
    // lanes move with it; the pointer jump costs one whole period of release.
    if (cycle == 1200) begin
      lemc_cycle = 1230;
    end
    lemc_start = cycle >= lemc_cycle + 1 && (cycle - lemc_cycle - 1) % PERIOD == 0;
    if (lemc_start) begin
      applied_offset = int'(offset);
    end
    reinit = reinit_plan[cycle];
    for (int i = 0; i < 2; i++) begin
      emb_lock[i] = lock_plan[i][cycle];
      if (lock_plan[i][cycle] && !(cycle > 0 && lock_plan[i][cycle - 1])) begin
        run_start[i] = cycle;
      end
      wr_valid[i] = lock_plan[i][cycle];
      wr_pos[i] = 8'(((cycle - lemc_cycle - skew[i]) % PERIOD + PERIOD) % PERIOD);
      wr_data[i] = {8'(i), 24'(cycle), 24'(cycle * 7 + i), wr_pos[i]};
      emb_start[i] = wr_valid[i] && wr_pos[i] == 8'd0;
    end

    // the fault seen in the next cycle, then the slacks noted at this edge
    expected_fault = (&timed) && fault_rule(slack[0], slack[1]) && !$test$plusargs("blind_fault");
    for (int i = 0; i < 2; i++) begin
      if (emb_start[i]) begin
        slack[i] = ((PERIOD - 1 - int'(address_at[cycle])) - 1 + PERIOD) % PERIOD;
      end
      timed[i] = emb_lock[i] && (timed[i] || emb_start[i]) && !reinit;
    end
    cycle++;
  endtask

  // New offset and skews with a reinit four cycles before an LEMC start, as a commit does;
  // fault is the outcome worked out by hand for the case
  task automatic change_offset(input int new_offset, input int skew0, input int skew1, input logic fault);
    while ((cycle - lemc_cycle - 1) % PERIOD != PERIOD - 4) begin
      step();
    end
    reinit_plan[cycle] = 1'b1;
    offset = 8'(new_offset);
    skew[0] = skew0;
    skew[1] = skew1;
    $display("cycle %0d: R = %0d, lanes in W0 at LEMC + %0d and %0d", cycle, new_offset, skew0, skew1);
    repeat (3 * PERIOD) begin
      step();
    end
    if (offset_fault !== fault) begin
      $display("FAIL cycle %0d: offset_fault %b at R = %0d, the case expects %b", cycle, offset_fault, new_offset, fault);
      errors++;
    end
  endtask

  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      lock_plan[0][c] = c >= 5;
      lock_plan[1][c] = c >= 60;
      reinit_plan[c] = 1'b0;
    end

    // lane 1 drops lock for one cycle, then a reinit clears both lanes
    lock_plan[1][500] = 1'b0;
    reinit_plan[900] = 1'b1;

    // the shadow starts unknown, like the SRAMs
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < PERIOD; p++) begin
        shadow[i][p] = 'x;
      end
    end

    repeat (2) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    while (cycle < 1500) begin
      step();
    end

    // Offsets at both ends of the window and past them. With the lanes in W0 at LEMC + 3 and
    // + 15 the slacks are R - 3 and R - 15: R = 15 reads lane 1 in its first cycle and R = 1
    // lane 0 in its last; R = 14 and 2 read on a write edge and R = 10 lane 1 one EMB late.
    change_offset(15, 3, 15, 1'b0);
    change_offset(14, 3, 15, 1'b1);
    change_offset(1, 3, 15, 1'b0);
    change_offset(2, 3, 15, 1'b1);
    change_offset(10, 3, 15, 1'b1);

    // Leads of 48 (16E) and 50: lane 0 early by 48 is good, lane 1 early by 48 counts as lane 0
    // early, and a lead of 50 is taken from the other side
    change_offset(60, 3, 51, 1'b0);
    change_offset(60, 51, 3, 1'b1);
    change_offset(60, 3, 53, 1'b1);

    // a lane that loses lock drops its slack, and the fault with it
    for (int c = cycle + 150; c < CYCLES; c++) begin
      lock_plan[1][c] = 1'b0;
    end
    change_offset(14, 3, 15, 1'b0);

    if (released_reads < 1000) begin
      $display("FAIL only %0d released reads", released_reads);
      errors++;
    end
    $display("offset fault checked in %0d cycles with both lanes timed, %0d of them faulty", fault_cycles + good_cycles,
             fault_cycles);
    if (fault_cycles < 500 || good_cycles < 500) begin
      $display("FAIL too few timed cycles");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS release_ctrl_tb: %0d cycles, %0d released reads checked", cycle, released_reads);
    end else begin
      $display("FAIL release_ctrl_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
