// Offset fault of release_ctrl across a commit that moves the release pointer to R = 0
module release_reload_tb;

  localparam int PERIOD = 32;
  localparam int FIRST_RELOAD = 7;
  localparam int RELOAD = FIRST_RELOAD + 8 * PERIOD;
  localparam int LOAD = RELOAD - 3;
  localparam int CYCLES = RELOAD + 5 * PERIOD;
  localparam int OLD_OFFSET = 16;
  localparam int NEW_OFFSET = 0;
  localparam int LANES_UP = 20;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       lemc_start = 1'b0;
  logic       reinit = 1'b0;
  logic [2:0] e_minus1 = 3'd0;
  logic [7:0] offset = 8'(OLD_OFFSET);
  logic [1:0] emb_lock = 2'b00;
  logic [1:0] emb_start = 2'b00;
  logic [7:0] rd_addr;
  logic [1:0] rd_en;
  logic [7:0] r1_pos;
  logic [1:0] lane_valid;
  logic       offset_fault;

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

  always #5 clk = ~clk;

  // The unit sees every input one cycle after the partition pins. A block 0 in W0 in cycle s
  // was on the pins in t_0 = s - 1, and the reload in L follows the LEMC boundary c_L = L - 1,
  // so the write phase is (s - L) mod 32E. With E = 1, lane 0 has its block 0 in every reload
  // cycle, including the one that moves the pointer, and lane 1 four cycles later. With these
  // phases (0 and 4) R = 16 is good and R = 0 reads lane 0 on its write edge, which is a fault.
  //
  // Expected, with L = RELOAD and cfg_load at the unit in L - 3:
  //   EMB lock is 0 in both lanes from L - 2. A lane locks again at the first EMB start after
  //     an EoEMB that follows the cfg_load, which is lane 0's block 0 in L + 32 and lane 1's
  //     in L + 36.
  //   offset_fault is 0 until L + 37 and 1 from L + 38 to the end.
  //   lane_valid is 00 from L - 2. Lane 0 is released in L + 65 and lane 1 in L + 97.
  //   lanes_ready (both lanes valid and no offset fault) is 0 in every cycle from L - 2.
  // With +held_lock the lanes keep EMB lock through the cfg_load, which rxc_lane never does.
  // Lane 0's block 0 in L is then timed against the old pointer and the bench must fail.
  int   cycle = 0;
  int   errors = 0;
  int   fault_cycles = 0;
  int   ready_cycles = 0;
  logic held_lock;
  logic ready_before_load = 1'b0;
  int   lag [2] = '{0, 4};
  logic eoemb_seen [2] = '{1'b0, 1'b0};
  int   slack [2] = '{0, 0};
  logic [1:0] timed = 2'b00;
  logic expected_fault = 1'b0;
  logic lanes_ready;
  int   first_valid [2] = '{-1, -1};

  assign lanes_ready = lane_valid[0] & lane_valid[1] & !offset_fault;

  // OFFSET_FAULT rule on the slacks (R - 1 - PHASE) mod 32E noted at each lane's block 0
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

  function automatic int lane_position(input int lane, input int at);
    return ((at - FIRST_RELOAD - lag[lane]) % PERIOD + PERIOD) % PERIOD;
  endfunction

  task automatic step();
    @(negedge clk);

    // outputs of this cycle
    if (offset_fault !== expected_fault) begin
      $display("FAIL cycle %0d (L%+0d): offset_fault %b, expected %b", cycle, cycle - RELOAD, offset_fault,
               expected_fault);
      errors++;
    end
    if (cycle >= LOAD + 1 && lanes_ready !== 1'b0) begin
      $display("FAIL cycle %0d (L%+0d): lanes ready (lane_valid %b, offset_fault %b) with R = %0d faulty",
               cycle, cycle - RELOAD, lane_valid, offset_fault, NEW_OFFSET);
      errors++;
    end
    if (cycle < LOAD && lanes_ready === 1'b1) begin
      ready_before_load = 1'b1;
    end
    if (cycle > LOAD) begin
      for (int i = 0; i < 2; i++) begin
        if (lane_valid[i] && first_valid[i] < 0) begin
          first_valid[i] = cycle;
          $display("cycle %0d (L%+0d): lane %0d released", cycle, cycle - RELOAD, i);
        end
      end
      if (offset_fault) fault_cycles++;
      if (lanes_ready) ready_cycles++;
    end

    // inputs of this cycle
    lemc_start = cycle >= FIRST_RELOAD && (cycle - FIRST_RELOAD) % PERIOD == 0;
    reinit = cycle == LOAD;
    if (cycle == LOAD) begin
      offset = 8'(NEW_OFFSET);
    end
    for (int i = 0; i < 2; i++) begin
      emb_start[i] = emb_lock[i] && lane_position(i, cycle) == 0;
    end

    // fault seen in the next cycle, then the lanes timed at this edge
    expected_fault = (&timed) && fault_rule(slack[0], slack[1]);
    for (int i = 0; i < 2; i++) begin
      if (emb_start[i]) begin
        slack[i] = ((int'(offset) - 1 - (cycle - FIRST_RELOAD)) % PERIOD + PERIOD) % PERIOD;
      end
      timed[i] = emb_lock[i] && (timed[i] || emb_start[i]) && !reinit;
    end

    // EMB lock of the next cycle, as rxc_lane takes it
    for (int i = 0; i < 2; i++) begin
      if (reinit && !held_lock) begin
        emb_lock[i] = 1'b0;
        eoemb_seen[i] = 1'b0;
      end else if (!emb_lock[i] && cycle >= LANES_UP) begin
        if (lane_position(i, cycle) == PERIOD - 10) begin
          eoemb_seen[i] = 1'b1;
        end else if (lane_position(i, cycle) == PERIOD - 1 && eoemb_seen[i]) begin
          emb_lock[i] = 1'b1;
          eoemb_seen[i] = 1'b0;
        end
      end
    end
    cycle++;
  endtask

  initial begin
    held_lock = $test$plusargs("held_lock");
    repeat (2) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    while (cycle < CYCLES) begin
      step();
    end

    if (!ready_before_load) begin
      $display("FAIL the lanes were never ready at R = %0d before the commit", OLD_OFFSET);
      errors++;
    end
    if (first_valid[0] != RELOAD + 2 * PERIOD + 1 || first_valid[1] != RELOAD + 3 * PERIOD + 1) begin
      $display("FAIL lanes released again in L%+0d and L%+0d, expected L+%0d and L+%0d", first_valid[0] - RELOAD,
               first_valid[1] - RELOAD, 2 * PERIOD + 1, 3 * PERIOD + 1);
      errors++;
    end
    $display("after the commit: offset_fault in %0d cycles, lanes ready in %0d", fault_cycles, ready_cycles);
    if (errors == 0) begin
      $display("PASS release_reload_tb: %0d cycles, reload in %0d", cycle, RELOAD);
    end else begin
      $display("FAIL release_reload_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
