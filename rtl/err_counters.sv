// Error counters and snapshot banks of the four links.
// Each link has eight saturating 16-bit counters. A snapshot request from the
// APB side copies status, active set and counters into a bank that the APB
// side reads while no snapshot is pending. The request must stay high for two
// more cycles before the copy, so that an APB reset in the meantime abandons it.
// After a link reset the bank is refreshed once, while the APB side still
// reports the link domain in reset. The write phase of each lane is taken from
// its EMB start pulses against the LEMC counter, and the offset check compares
// both phases with the active R.
module err_counters #(
  parameter int LINKS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  // partition status
  input  logic [LINKS-1:0][1:0]         hdr_error,
  input  logic [LINKS-1:0][1:0]         crc_error,
  input  logic [LINKS-1:0][1:0]         emb_error,
  input  logic [LINKS-1:0][1:0]         emb_start,
  input  logic [LINKS-1:0][1:0]         blk_lock,
  input  logic [LINKS-1:0][1:0]         hdr_lock,
  input  logic [LINKS-1:0][1:0]         emb_lock,
  input  logic [LINKS-1:0][1:0]         lane_valid,
  input  logic [LINKS-1:0][1:0]         tx_state,
  // top status
  input  logic [LINKS-1:0]              aligned,
  input  logic [LINKS-1:0][7:0]         lemc_phase,
  input  logic [LINKS-1:0]              sync_error,
  input  logic [LINKS-1:0]              resync,
  input  logic [LINKS-1:0][31:0]        active_param0,
  input  logic [LINKS-1:0][31:0]        active_param1,
  input  logic [LINKS-1:0][31:0]        active_param2,
  input  logic [LINKS-1:0][31:0]        active_release,
  // snapshot handshake, APB domain request and held clear flag
  input  logic                          link_ready,
  input  logic                          bank_refresh,
  input  logic [LINKS-1:0]              snap_req_apb,
  input  logic [LINKS-1:0]              snap_clear_apb,
  output logic [LINKS-1:0]              snap_ack,
  // banks
  output logic [LINKS-1:0][10:0]        bank_status,
  output logic [LINKS-1:0][31:0]        bank_param0,
  output logic [LINKS-1:0][31:0]        bank_param1,
  output logic [LINKS-1:0][31:0]        bank_param2,
  output logic [LINKS-1:0][31:0]        bank_release,
  output logic [LINKS-1:0][31:0]        bank_phase,
  output logic [LINKS-1:0][7:0][15:0]   bank_count
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    logic [7:0]       events;
    logic [1:0]       start;
    logic [10:0]      status;
    logic [1:0]       emb_locked;
    logic [15:0]      count [8];
    logic             request;
    logic [1:0]       state;
    logic [1:0]       hold_cycles;
    logic             clear_flag;
    logic             capture;
    logic             acknowledge;
    logic             bank_clk;
    logic [10:0]      status_copy;
    logic [31:0]      param0_copy;
    logic [31:0]      param1_copy;
    logic [31:0]      param2_copy;
    logic [31:0]      release_copy;
    logic [31:0]      phase_copy;
    logic [7:0][15:0] count_copy;

    // input registers, counter order as in the register map
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        events <= '0;
        start  <= '0;
        status <= '0;
      end else begin
        events <= {resync[k], sync_error[k], emb_error[k][1], emb_error[k][0], crc_error[k][1], crc_error[k][0], hdr_error[k][1], hdr_error[k][0]};
        start  <= emb_start[k];
        status <= {blk_lock[k], aligned[k], lane_valid[k], tx_state[k], emb_lock[k], hdr_lock[k]};
      end
    end

    assign emb_locked = status[3:2];

    // write phase of each lane
    // lemc_start leaves the generator from the same edge as its LEMC counter
    // and meets no other register before the partition pin, so the counter
    // reads (c - c_L) mod 32E in every cycle c. A start pulse on the partition
    // pins in cycle u belongs to the block whose last bit was on the west pins
    // in u - 3, and it is seen here in u + 1, one register later. The phase
    // (u - 3 - c_L) mod 32E is therefore the counter minus 4.
    logic [8:0] emb_cycles;
    logic [7:0] half_emb;
    logic [7:0] last_read;
    logic [7:0] phase_now;
    logic [7:0] phase [2];
    logic [1:0] phase_valid;

    assign emb_cycles = 9'({active_param0[k][18:16], 5'd0}) + 9'd32;
    assign half_emb   = emb_cycles[8:1];
    assign last_read  = 8'(emb_cycles - 9'd2);

    always_comb begin
      if (lemc_phase[k] >= 8'd4) begin
        phase_now = lemc_phase[k] - 8'd4;
      end else begin
        phase_now = 8'(9'(lemc_phase[k]) + emb_cycles - 9'd4);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[0]    <= '0;
        phase[1]    <= '0;
        phase_valid <= '0;
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (start[i]) begin
            phase[i] <= phase_now;
          end
        end
        phase_valid <= emb_locked & (phase_valid | start);
      end
    end

    // offset check
    // slack[i] = (R - 1 - PHASE_i) mod 32E counts the cycles by which lane i's
    // read of position 0 follows its earliest legal read (a block on the west
    // pins in cycle t is written at the edge that ends t + 2). The partition's
    // link sequencer makes the same check from its read pointer. The two lanes read
    // the same EMB inside the window exactly when the early lane's slack is at
    // most 32E - 2 and exceeds the late lane's by their phase distance, which
    // is at most 16E. At a distance of exactly 16E lane 0 counts as early.
    // The check has no register, so that a bank copy takes the fault of the
    // phases, VALID and active R that it copies.
    logic [7:0] offset_early;
    logic [7:0] slack [2];
    logic [7:0] lead01;
    logic [7:0] lead10;
    logic       lane0_early;
    logic       offset_good;
    logic       offset_fault;

    always_comb begin
      if (active_release[k][7:0] >= 8'd1) begin
        offset_early = active_release[k][7:0] - 8'd1;
      end else begin
        offset_early = 8'(9'(active_release[k][7:0]) + emb_cycles - 9'd1);
      end
      for (int i = 0; i < 2; i++) begin
        if (offset_early >= phase[i]) begin
          slack[i] = offset_early - phase[i];
        end else begin
          slack[i] = 8'(9'(offset_early) + emb_cycles - 9'(phase[i]));
        end
      end
    end

    assign lead01      = slack[0] - slack[1];
    assign lead10      = slack[1] - slack[0];
    assign lane0_early = slack[0] >= slack[1];

    always_comb begin
      if (lane0_early) begin
        offset_good = lead01 <= half_emb && slack[0] <= last_read;
      end else begin
        offset_good = lead10 < half_emb && slack[1] <= last_read;
      end
    end

    assign offset_fault = &phase_valid && !offset_good;

    // snapshot handshake
    sync_cell u_request_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (snap_req_apb[k]),
      .q     (request)
    );

    assign capture = state == HOLD && request && hold_cycles == 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state       <= IDLE;
        hold_cycles <= '0;
        clear_flag  <= 1'b0;
        acknowledge <= 1'b0;
      end else begin
        unique case (state)
          IDLE: begin
            hold_cycles <= '0;
            if (request && link_ready) begin
              state      <= HOLD;
              clear_flag <= snap_clear_apb[k];
            end
          end
          HOLD: begin
            hold_cycles <= hold_cycles + 2'd1;
            if (!request) begin
              state <= IDLE;
            end else if (capture) begin
              state       <= DONE;
              acknowledge <= 1'b1;
            end
          end
          default: begin
            if (!request) begin
              state       <= IDLE;
              acknowledge <= 1'b0;
            end
          end
        endcase
      end
    end

    assign snap_ack[k] = acknowledge;

    // counters
    // A clear and an event in the same cycle leave the count at 1.
    for (genvar c = 0; c < 8; c++) begin : g_count
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[c] <= '0;
        end else if (capture && clear_flag) begin
          count[c] <= 16'(events[c]);
        end else if (events[c] && count[c] != '1) begin
          count[c] <= count[c] + 16'd1;
        end
      end
    end

    // bank
    clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (capture || bank_refresh),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      status_copy  <= status;
      param0_copy  <= active_param0[k];
      param1_copy  <= active_param1[k];
      param2_copy  <= active_param2[k];
      release_copy <= active_release[k];
      phase_copy   <= {7'd0, offset_fault, 6'd0, phase_valid, phase[1], phase[0]};
      for (int c = 0; c < 8; c++) begin
        count_copy[c] <= count[c];
      end
    end

    assign bank_status[k]  = status_copy;
    assign bank_param0[k]  = param0_copy;
    assign bank_param1[k]  = param1_copy;
    assign bank_param2[k]  = param2_copy;
    assign bank_release[k] = release_copy;
    assign bank_phase[k]   = phase_copy;
    assign bank_count[k]   = count_copy;
  end

endmodule
