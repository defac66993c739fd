// APB3 slave with the global registers, the shadow parameter sets and the
// APB side of the commit, snapshot and arm handshakes.
// Every transfer is decoded in its setup phase and answered from registers in
// the access phase, so all transfers but SNAPSHOT writes have no wait states.
// Link-domain registers are read from the snapshot banks, which hold still
// while no snapshot is pending, and only while the link domain is seen ready.
module apb_regfile #(
  parameter int LINKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // APB3
  input  logic                        psel,
  input  logic                        penable,
  input  logic                        pwrite,
  // byte address, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 pwdata,
  output logic [31:0]                 prdata,
  output logic                        pready,
  output logic                        pslverr,
  // link domain handshakes
  input  logic                        link_ready_link,
  input  logic                        arm_ack_link,
  input  logic [LINKS-1:0]            commit_ack_link,
  input  logic [LINKS-1:0]            snap_ack_link,
  output logic                        oneshot,
  output logic                        arm_req,
  output logic [LINKS-1:0]            commit_req,
  output logic [LINKS-1:0]            snap_req,
  output logic [LINKS-1:0]            snap_clear,
  output logic [LINKS-1:0][31:0]      shadow_param0,
  output logic [LINKS-1:0][31:0]      shadow_param1,
  output logic [LINKS-1:0][31:0]      shadow_param2,
  output logic [LINKS-1:0][31:0]      shadow_release,
  // snapshot banks, link domain
  input  logic [LINKS-1:0][10:0]      bank_status,
  input  logic [LINKS-1:0][31:0]      bank_param0,
  input  logic [LINKS-1:0][31:0]      bank_param1,
  input  logic [LINKS-1:0][31:0]      bank_param2,
  input  logic [LINKS-1:0][31:0]      bank_release,
  input  logic [LINKS-1:0][31:0]      bank_phase,
  input  logic [LINKS-1:0][7:0][15:0] bank_count
);

  import jbr_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4A42_5201;
  localparam logic [31:0] F_MASK = xbar_f_mask(WINDOW_NIBBLES);

  // implemented bits of the parameter registers
  localparam logic [31:0] PARAM0_MASK = 32'h0107_1F1F;
  localparam logic [31:0] PARAM1_MASK = 32'h1F1F_1FFF;
  localparam logic [31:0] PARAM2_MASK = 32'h0013_0FFF;
  localparam logic [31:0] RELEASE_MASK = 32'h0000_00FF;
  localparam logic [31:0] RESET_PARAM0 = {7'd0, SCR_RESET, 5'd0, E_MINUS1_RESET, 3'd0, K_MINUS1_RESET, 3'd0, F_MINUS1_RESET};
  localparam logic [31:0] RESET_PARAM1 = {3'd0, S_MINUS1_RESET, 3'd0, NP_MINUS1_RESET, 3'd0, N_MINUS1_RESET, M_MINUS1_RESET};
  localparam logic [31:0] RESET_PARAM2 = {11'd0, HD_RESET, 2'd0, CS_RESET, 4'd0, BID_RESET, DID_RESET};
  localparam logic [31:0] RESET_RELEASE = {24'd0, OFFSET_RESET};

  // word offsets
  localparam logic [5:0] W_ID = 6'h00;
  localparam logic [5:0] W_SYSREF_CTRL = 6'h01;
  localparam logic [5:0] W_STATUS = 6'h02;
  localparam logic [5:0] W_PARAM0 = 6'h00;
  localparam logic [5:0] W_PARAM1 = 6'h01;
  localparam logic [5:0] W_PARAM2 = 6'h02;
  localparam logic [5:0] W_RELEASE = 6'h03;
  localparam logic [5:0] W_COMMIT = 6'h04;
  localparam logic [5:0] W_SNAPSHOT = 6'h05;
  localparam logic [5:0] W_SNAP_STATUS = 6'h08;
  localparam logic [5:0] W_SNAP_PARAM0 = 6'h09;
  localparam logic [5:0] W_SNAP_PARAM1 = 6'h0A;
  localparam logic [5:0] W_SNAP_PARAM2 = 6'h0B;
  localparam logic [5:0] W_SNAP_RELEASE = 6'h0C;
  localparam logic [5:0] W_SNAP_PHASE = 6'h0D;
  localparam logic [5:0] W_COUNT_FIRST = 6'h10;
  localparam logic [5:0] W_COUNT_LAST = 6'h17;

  localparam logic [1:0] SNAP_IDLE = 2'd0;
  localparam logic [1:0] SNAP_LOW = 2'd1;
  localparam logic [1:0] SNAP_ACK = 2'd2;

  // A set is supported when the crossbar window takes F, K*F is a multiple
  // of 4 from 20 to 256, the multiframe divides the extended multiblock and
  // R is below 32E. The multiframe is L = K*F/4 cycles and must divide 32E,
  // which holds when the odd part of L divides the odd part of E and L is
  // not 64 with E odd. F then divides 128E as well.
  function automatic logic [6:0] odd_part(logic [6:0] value);
    logic [6:0] result;
    result = value;
    for (int i = 0; i < 6; i++) begin
      if (result[0] == 1'b0) begin
        result = result >> 1;
      end
    end
    return result;
  endfunction

  function automatic logic set_supported(logic [4:0] f_minus1, logic [4:0] k_minus1, logic [2:0] e_minus1, logic [2:0] offset_high);
    logic [10:0] frame_product;
    logic [6:0]  lmfc_cycles;
    logic [6:0]  lmfc_odd;
    logic [6:0]  emb_odd;
    logic        product_ok;
    logic        divides;
    logic        offset_ok;
    frame_product = (11'(k_minus1) + 11'd1) * (11'(f_minus1) + 11'd1);
    lmfc_cycles   = frame_product[8:2];
    lmfc_odd      = odd_part(lmfc_cycles);
    emb_odd       = odd_part(7'(e_minus1) + 7'd1);
    product_ok    = frame_product[1:0] == 2'b00 && frame_product >= 11'd20 && frame_product <= 11'd256;
    divides       = (lmfc_odd == 7'd1 || lmfc_odd == emb_odd) && !(lmfc_cycles == 7'd64 && !e_minus1[0]);
    offset_ok     = offset_high <= e_minus1;
    return F_MASK[f_minus1] && product_ok && divides && offset_ok;
  endfunction

  // link domain handshakes
  logic             link_ready;
  logic             arm_ack;
  logic [LINKS-1:0] commit_ack;
  logic [LINKS-1:0] snap_ack;

  sync_cell u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_ready_link),
    .q     (link_ready)
  );

  sync_cell u_arm_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_ack_link),
    .q     (arm_ack)
  );

  for (genvar k = 0; k < LINKS; k++) begin : g_ack_sync
    sync_cell u_commit_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (commit_ack_link[k]),
      .q     (commit_ack[k])
    );

    sync_cell u_snap_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (snap_ack_link[k]),
      .q     (snap_ack[k])
    );
  end

  // address decode in the setup phase
  logic             setup;
  logic [5:0]       word;
  logic             global_hit;
  logic             link_hit;
  logic [1:0]       link;
  logic [3:0]       link_onehot;
  logic             write_one;
  logic             write_two;

  assign setup       = psel && !penable;
  assign word        = paddr[7:2];
  assign global_hit  = paddr[11:8] == 4'd0;
  assign link_hit    = paddr[11:8] >= 4'd1 && paddr[11:8] <= 4'(LINKS);
  assign link        = 2'(paddr[11:8] - 4'd1);
  assign link_onehot = link_hit ? 4'b0001 << link : 4'b0000;
  assign write_one   = pwdata[0];
  assign write_two   = pwdata[1];

  // state of the addressed link
  logic [LINKS-1:0] pending;
  logic [LINKS-1:0] dropped;
  logic [LINKS-1:0] supported;
  logic [31:0]      link_param0;
  logic [31:0]      link_param1;
  logic [31:0]      link_param2;
  logic [31:0]      link_release;
  logic             link_pending;
  logic             link_dropped;
  logic             link_supported;
  logic [10:0]      link_bank_status;
  logic [31:0]      link_bank_param0;
  logic [31:0]      link_bank_param1;
  logic [31:0]      link_bank_param2;
  logic [31:0]      link_bank_release;
  logic [31:0]      link_bank_phase;
  logic [7:0][15:0] link_bank_counts;
  logic [15:0]      link_bank_count;

  assign link_param0       = shadow_param0[link];
  assign link_param1       = shadow_param1[link];
  assign link_param2       = shadow_param2[link];
  assign link_release      = shadow_release[link];
  assign link_pending      = pending[link];
  assign link_dropped      = dropped[link];
  assign link_supported    = supported[link];
  assign link_bank_status  = bank_status[link];
  assign link_bank_param0  = bank_param0[link];
  assign link_bank_param1  = bank_param1[link];
  assign link_bank_param2  = bank_param2[link];
  assign link_bank_release = bank_release[link];
  assign link_bank_phase   = bank_phase[link];
  assign link_bank_counts  = bank_count[link];
  assign link_bank_count   = link_bank_counts[word[2:0]];

  // response and write strobes
  logic [31:0] read_value;
  logic        error;
  logic        shadow_write;
  logic        commit_write;
  logic        commit_accept;
  logic        snap_start;
  logic        control_write;

  always_comb begin
    read_value    = '0;
    error         = 1'b0;
    shadow_write  = 1'b0;
    commit_write  = 1'b0;
    commit_accept = 1'b0;
    snap_start    = 1'b0;
    control_write = 1'b0;

    if (global_hit) begin
      unique case (word)
        W_ID: begin
          read_value = ID_VALUE;
          error      = pwrite;
        end
        W_SYSREF_CTRL: begin
          read_value    = {31'd0, oneshot};
          control_write = pwrite;
        end
        W_STATUS: begin
          read_value = {24'd0, pending, 3'd0, !link_ready};
          error      = pwrite;
        end
        default: begin
          error = 1'b1;
        end
      endcase
    end else if (link_hit) begin
      // bank reads, qualified by the synchronized link readiness
      if (word >= W_SNAP_STATUS) begin
        error = pwrite || !link_ready;
      end
      unique case (word)
        W_PARAM0: begin
          read_value   = link_param0;
          shadow_write = pwrite && !link_pending;
          error        = pwrite && link_pending;
        end
        W_PARAM1: begin
          read_value   = link_param1;
          shadow_write = pwrite && !link_pending;
          error        = pwrite && link_pending;
        end
        W_PARAM2: begin
          read_value   = link_param2;
          shadow_write = pwrite && !link_pending;
          error        = pwrite && link_pending;
        end
        W_RELEASE: begin
          read_value   = link_release;
          shadow_write = pwrite && !link_pending;
          error        = pwrite && link_pending;
        end
        W_COMMIT: begin
          read_value    = {30'd0, link_dropped, link_pending};
          commit_write  = pwrite && write_one;
          commit_accept = commit_write && link_ready && link_supported && !link_pending;
          error         = commit_write && !commit_accept;
        end
        W_SNAPSHOT: begin
          snap_start = pwrite && write_one && link_ready;
          error      = pwrite && write_one && !link_ready;
        end
        W_SNAP_STATUS: begin
          read_value = link_ready ? 32'(link_bank_status) : '0;
        end
        W_SNAP_PARAM0: begin
          read_value = link_ready ? link_bank_param0 : '0;
        end
        W_SNAP_PARAM1: begin
          read_value = link_ready ? link_bank_param1 : '0;
        end
        W_SNAP_PARAM2: begin
          read_value = link_ready ? link_bank_param2 : '0;
        end
        W_SNAP_RELEASE: begin
          read_value = link_ready ? link_bank_release : '0;
        end
        W_SNAP_PHASE: begin
          read_value = link_ready ? link_bank_phase : '0;
        end
        default: begin
          if (word >= W_COUNT_FIRST && word <= W_COUNT_LAST) begin
            read_value = link_ready ? 32'(link_bank_count) : '0;
          end else begin
            error = 1'b1;
          end
        end
      endcase
    end else begin
      error = 1'b1;
    end

    if (pwrite) begin
      read_value = '0;
    end
  end

  // snapshot writes
  logic [1:0] snap_state;
  logic [1:0] snap_link;
  logic       snap_done;
  logic       snap_error;

  assign snap_done  = (snap_state == SNAP_LOW || snap_state == SNAP_ACK) && (!link_ready || (snap_state == SNAP_ACK && snap_ack[snap_link]));
  assign snap_error = !link_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_state <= SNAP_IDLE;
      snap_link  <= '0;
      snap_req   <= '0;
      snap_clear <= '0;
    end else begin
      unique case (snap_state)
        SNAP_IDLE: begin
          if (setup && snap_start) begin
            snap_state            <= SNAP_LOW;
            snap_link             <= link;
            snap_clear[link]      <= write_two;
          end
        end
        SNAP_LOW: begin
          if (snap_done) begin
            snap_state <= SNAP_IDLE;
          end else if (!snap_ack[snap_link]) begin
            snap_state          <= SNAP_ACK;
            snap_req[snap_link] <= 1'b1;
          end
        end
        default: begin
          if (snap_done) begin
            snap_state          <= SNAP_IDLE;
            snap_req[snap_link] <= 1'b0;
          end
        end
      endcase
    end
  end

  // response registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata  <= '0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (setup) begin
      prdata  <= read_value;
      pready  <= !snap_start;
      pslverr <= error;
    end else begin
      prdata  <= '0;
      pready  <= snap_done;
      pslverr <= snap_done && snap_error;
    end
  end

  // SYSREF control and the arm handshake
  // An ARM written while a handshake is under way waits in arm_pending, which
  // clears as its own request is raised, so the acknowledge of the earlier
  // request never takes it.
  logic arm_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oneshot     <= 1'b1;
      arm_pending <= 1'b0;
      arm_req     <= 1'b0;
    end else begin
      if (setup && control_write) begin
        oneshot <= pwdata[0];
      end
      if (setup && control_write && write_two) begin
        arm_pending <= 1'b1;
      end else if (arm_pending && !arm_req && !arm_ack) begin
        arm_pending <= 1'b0;
      end
      if (arm_req && arm_ack) begin
        arm_req <= 1'b0;
      end else if (arm_pending && !arm_ack) begin
        arm_req <= 1'b1;
      end
    end
  end

  // shadow sets and commits
  for (genvar k = 0; k < LINKS; k++) begin : g_link
    logic        write_link;
    logic [3:0]  word_write;
    logic [3:0]  word_clk;
    logic [31:0] param0_word;
    logic [31:0] param1_word;
    logic [31:0] param2_word;
    logic [31:0] release_word;
    logic        pending_link;
    logic        request_link;
    logic        dropped_link;
    logic        supported_link;

    assign write_link = setup && link_onehot[k];

    // The gates also open in reset, so that a simulator that gives no reset
    // edge at time zero still loads the reset values.

    assign word_write[0] = write_link && shadow_write && word[1:0] == 2'd0;

    clock_gate u_param0_gate (
      .clk       (clk),
      .enable    (word_write[0] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk[0])
    );

    always_ff @(posedge word_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        param0_word <= RESET_PARAM0;
      end else begin
        param0_word <= pwdata & PARAM0_MASK;
      end
    end

    assign word_write[1] = write_link && shadow_write && word[1:0] == 2'd1;

    clock_gate u_param1_gate (
      .clk       (clk),
      .enable    (word_write[1] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk[1])
    );

    always_ff @(posedge word_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        param1_word <= RESET_PARAM1;
      end else begin
        param1_word <= pwdata & PARAM1_MASK;
      end
    end

    assign word_write[2] = write_link && shadow_write && word[1:0] == 2'd2;

    clock_gate u_param2_gate (
      .clk       (clk),
      .enable    (word_write[2] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk[2])
    );

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        param2_word <= RESET_PARAM2;
      end else begin
        param2_word <= pwdata & PARAM2_MASK;
      end
    end

    assign word_write[3] = write_link && shadow_write && word[1:0] == 2'd3;

    clock_gate u_release_gate (
      .clk       (clk),
      .enable    (word_write[3] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk[3])
    );

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        release_word <= RESET_RELEASE;
      end else begin
        release_word <= pwdata & RELEASE_MASK;
      end
    end


    assign shadow_param0[k]  = param0_word;
    assign shadow_param1[k]  = param1_word;
    assign shadow_param2[k]  = param2_word;
    assign shadow_release[k] = release_word;

    // The check is registered. A COMMIT needs a new setup phase, which comes
    // at least two cycles after the last shadow write.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        supported_link <= 1'b0;
      end else begin
        supported_link <= set_supported(param0_word[4:0], param0_word[12:8], param0_word[18:16], release_word[7:5]);
      end
    end

    // A link reset cancels the commit and marks it dropped. The request is
    // raised only once the previous acknowledge has returned to zero.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_link <= 1'b0;
        request_link <= 1'b0;
        dropped_link <= 1'b0;
      end else begin
        if (!link_ready) begin
          pending_link <= 1'b0;
          request_link <= 1'b0;
        end else if (request_link && commit_ack[k]) begin
          pending_link <= 1'b0;
          request_link <= 1'b0;
        end else if (pending_link && !commit_ack[k]) begin
          request_link <= 1'b1;
        end else if (write_link && commit_accept) begin
          pending_link <= 1'b1;
        end

        if (!link_ready && pending_link) begin
          dropped_link <= 1'b1;
        end else if (write_link && commit_write) begin
          dropped_link <= 1'b0;
        end
      end
    end

    assign pending[k]    = pending_link;
    assign dropped[k]    = dropped_link;
    assign supported[k]  = supported_link;
    assign commit_req[k] = request_link;
  end

endmodule
