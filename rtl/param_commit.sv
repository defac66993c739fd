// Link side of the parameter commit.
// A commit request from the APB side is seen through a synchronizer, and the
// link copies the shadow set (held while the request stands) into a staged
// set and derives the LMFC period and reload value by a serial division. The
// staged set becomes the active set in a load cycle chosen by the LEMC
// generator, and the acknowledge goes back to the APB side. The request must
// stay high until the apply, so an APB reset cancels a commit not yet applied.
// Until the LEMC has been aligned by SYSREF, every commit waits for an
// aligning event, as one that changes E, F or K does.
module param_commit #(
  parameter int LINKS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // APB domain request and held shadow set
  input  logic [LINKS-1:0]      commit_req_apb,
  input  logic [LINKS-1:0][31:0] shadow_param0,
  input  logic [LINKS-1:0][31:0] shadow_param1,
  input  logic [LINKS-1:0][31:0] shadow_param2,
  input  logic [LINKS-1:0][31:0] shadow_release,
  output logic [LINKS-1:0]      commit_ack,
  // link readiness for the APB side and the snapshot banks
  output logic                  link_ready,
  output logic                  bank_refresh,
  // LEMC and LMFC generators
  input  logic [LINKS-1:0]      align,
  input  logic [LINKS-1:0]      load_cycle,
  input  logic [LINKS-1:0]      aligned,
  output logic [LINKS-1:0]      apply,
  output logic [LINKS-1:0]      wait_align,
  output logic [LINKS-1:0][2:0] staged_e_minus1,
  output logic [LINKS-1:0][5:0] staged_lmfc_load,
  output logic [LINKS-1:0][5:0] active_lmfc_last,
  output logic [LINKS-1:0][5:0] active_lmfc_load,
  // active sets, register layout
  output logic [LINKS-1:0][31:0] active_param0,
  output logic [LINKS-1:0][31:0] active_param1,
  output logic [LINKS-1:0][31:0] active_param2,
  output logic [LINKS-1:0][31:0] active_release
);

  import jbr_pkg::*;

  localparam logic [31:0] RESET_PARAM0 = {7'd0, SCR_RESET, 5'd0, E_MINUS1_RESET, 3'd0, K_MINUS1_RESET, 3'd0, F_MINUS1_RESET};
  localparam logic [31:0] RESET_PARAM1 = {3'd0, S_MINUS1_RESET, 3'd0, NP_MINUS1_RESET, 3'd0, N_MINUS1_RESET, M_MINUS1_RESET};
  localparam logic [31:0] RESET_PARAM2 = {11'd0, HD_RESET, 2'd0, CS_RESET, 4'd0, BID_RESET, DID_RESET};
  localparam logic [31:0] RESET_RELEASE = {24'd0, OFFSET_RESET};
  localparam int RESET_LMFC_CYCLES = (int'(K_MINUS1_RESET) + 1) * (int'(F_MINUS1_RESET) + 1) / 4;
  localparam logic [5:0] RESET_LMFC_LAST = 6'(RESET_LMFC_CYCLES - 1);
  localparam logic [5:0] RESET_LMFC_LOAD = 6'((RESET_LMFC_CYCLES - (3 + int'(OFFSET_RESET)) % RESET_LMFC_CYCLES) % RESET_LMFC_CYCLES);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] STAGE = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // readiness after link reset
  // The APB side must see the link in reset before the banks are refreshed
  // and must have dropped any request before the link listens again, so the
  // link stays not ready for 32 cycles after the release even after a short
  // reset pulse.
  logic [5:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle       <= '0;
      bank_refresh <= 1'b0;
    end else begin
      if (!settle[5]) begin
        settle <= settle + 6'd1;
      end
      bank_refresh <= settle == 6'd15;
    end
  end

  assign link_ready = settle[5];

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    logic        request;
    logic [1:0]  state;
    logic [3:0]  step;
    logic        stage_load;
    logic        staged_clk;
    logic        active_clk;
    logic [31:0] staged_param0;
    logic [31:0] staged_param1;
    logic [31:0] staged_param2;
    logic [31:0] staged_release;
    logic [6:0]  lmfc_cycles;
    logic [8:0]  dividend;
    logic [5:0]  remainder;
    logic [6:0]  partial;
    logic        frame_change;
    logic        needs_sysref;
    logic [5:0]  staged_lmfc_last;
    logic [5:0]  staged_load;
    logic        acknowledge;
    logic        apply_now;
    logic [31:0] active_word0;
    logic [31:0] active_word1;
    logic [31:0] active_word2;
    logic [31:0] active_word3;
    logic [5:0]  active_last;
    logic [5:0]  active_load;

    sync_cell u_request_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (commit_req_apb[k]),
      .q     (request)
    );

    assign stage_load = state == IDLE && request && link_ready;

    // staged set
    clock_gate u_staged_gate (
      .clk       (clk),
      .enable    (stage_load),
      .scan_en   (scan_en),
      .gated_clk (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged_param0  <= shadow_param0[k];
      staged_param1  <= shadow_param1[k];
      staged_param2  <= shadow_param2[k];
      staged_release <= shadow_release[k];
    end

    // LMFC period and reload value
    // A multiframe is K*F/4 cycles. The reload value (-R-3) mod K*F/4 comes
    // from a restoring division of R+3, one dividend bit per cycle.
    assign partial       = {remainder, dividend[8]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state            <= IDLE;
        step             <= '0;
        lmfc_cycles      <= '0;
        dividend         <= '0;
        remainder        <= '0;
        frame_change     <= 1'b0;
        staged_lmfc_last <= '0;
        staged_load      <= '0;
        acknowledge      <= 1'b0;
      end else begin
        unique case (state)
          IDLE: begin
            step <= '0;
            if (stage_load) begin
              state <= STAGE;
            end
          end
          STAGE: begin
            step <= step + 4'd1;
            if (step == 4'd0) begin
              lmfc_cycles <= 7'(((11'(staged_param0[12:8]) + 11'd1) * (11'(staged_param0[4:0]) + 11'd1)) >> 2);
              dividend    <= 9'(staged_release[7:0]) + 9'd3;
              remainder   <= '0;
            end else if (step <= 4'd9) begin
              dividend <= {dividend[7:0], 1'b0};
              if (partial >= lmfc_cycles) begin
                remainder <= 6'(partial - lmfc_cycles);
              end else begin
                remainder <= partial[5:0];
              end
            end else begin
              staged_lmfc_last <= 6'(lmfc_cycles - 7'd1);
              if (remainder == '0) begin
                staged_load <= '0;
              end else begin
                staged_load <= 6'(lmfc_cycles - 7'(remainder));
              end
              frame_change <= staged_param0[18:16] != active_word0[18:16] ||
                              staged_param0[12:8] != active_word0[12:8] ||
                              staged_param0[4:0] != active_word0[4:0];
              state <= READY;
            end
            if (!request) begin
              state <= IDLE;
            end
          end
          READY: begin
            if (apply_now) begin
              state         <= DONE;
              acknowledge <= 1'b1;
            end else if (!request) begin
              state <= IDLE;
            end
          end
          default: begin
            if (!request) begin
              state         <= IDLE;
              acknowledge <= 1'b0;
            end
          end
        endcase
      end
    end

    // apply at an aligning event, or at the next boundary if the grid stays
    // The aligned flag is taken live rather than with the E, F, K compare, so
    // a commit that becomes ready just after the first aligning event applies
    // at the next boundary. The flag only rises together with align, which
    // applies any ready commit anyway.
    assign needs_sysref = frame_change || !aligned[k];

    assign apply_now = state == READY && request && (align[k] || (load_cycle[k] && !needs_sysref));

    assign apply[k]            = apply_now;
    assign wait_align[k]       = state == READY && needs_sysref;
    assign staged_e_minus1[k]  = staged_param0[18:16];
    assign staged_lmfc_load[k] = staged_load;
    assign commit_ack[k]       = acknowledge;

    // active set
    // The gate also opens in reset, so that a simulator that gives no reset
    // edge at time zero still loads the reset values.
    clock_gate u_active_gate (
      .clk       (clk),
      .enable    (apply_now || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_word0 <= RESET_PARAM0;
        active_word1 <= RESET_PARAM1;
        active_word2 <= RESET_PARAM2;
        active_word3 <= RESET_RELEASE;
        active_last  <= RESET_LMFC_LAST;
        active_load  <= RESET_LMFC_LOAD;
      end else begin
        active_word0 <= staged_param0;
        active_word1 <= staged_param1;
        active_word2 <= staged_param2;
        active_word3 <= staged_release;
        active_last  <= staged_lmfc_last;
        active_load  <= staged_load;
      end
    end

    assign active_param0[k]    = active_word0;
    assign active_param1[k]    = active_word1;
    assign active_param2[k]    = active_word2;
    assign active_release[k]   = active_word3;
    assign active_lmfc_last[k] = active_last;
    assign active_lmfc_load[k] = active_load;
  end

endmodule
