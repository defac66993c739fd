// jbr_link against a copy with read_valid_q of u_deskew1 unreset
//
// The receive lanes and the SRAM macros are cut, and the mutant copy takes the
// original's cut outputs (link_miter.ys). That is sound while their inputs,
// asserted below, are equal in both copies, because each cut output depends
// only on the inputs of the same or earlier cycles.
//
// The mutant differs only in the first cycle of a reset. The crossbar flushes
// the stale word within six cycles, and the link sequencer stays in CGS for at
// least 34 cycles after the reset, so the word never reaches a transmitter.
// The lemmas below state that bound. For the bad case, MUTANT_LINK selects
// another mutated copy and PORTS_ONLY leaves only the port and cut checks.
`ifndef MUTANT_LINK
`define MUTANT_LINK jbr_link_read_valid_reset
`endif
`define MUTATED_LANE 1
`define MUTATED_BUFFER u_deskew1

module link_read_valid_proof (
  input logic        link_clk,
  input logic        link_rst_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [7:0]  scan_in,
  input logic [65:0] rxc_l0_block,
  input logic [65:0] rxc_l1_block,
  input logic [4:0]  cfg_f_minus1,
  input logic [4:0]  cfg_k_minus1,
  input logic [2:0]  cfg_e_minus1,
  input logic        cfg_scr,
  input logic [7:0]  cfg_offset,
  input logic [7:0]  cfg_m_minus1,
  input logic [4:0]  cfg_n_minus1,
  input logic [4:0]  cfg_np_minus1,
  input logic [4:0]  cfg_s_minus1,
  input logic [7:0]  cfg_did,
  input logic [3:0]  cfg_bid,
  input logic [1:0]  cfg_cs,
  input logic        cfg_hd,
  input logic        cfg_load,
  input logic        lemc_start,
  input logic        lmfc_start,
  input logic        sync_n
);

  import jbr_pkg::*;

  // Both copies on the same inputs
  logic [7:0]  scan_out [2];
  logic [39:0] txb_l0_data [2];
  logic [39:0] txb_l1_data [2];
  logic [39:0] txb_l2_data [2];
  logic [39:0] txb_l3_data [2];
  logic [1:0]  sts_blk_lock [2];
  logic [1:0]  sts_hdr_lock [2];
  logic [1:0]  sts_emb_lock [2];
  logic [1:0]  sts_lane_valid [2];
  logic [1:0]  sts_hdr_error [2];
  logic [1:0]  sts_crc_error [2];
  logic [1:0]  sts_emb_error [2];
  logic [1:0]  sts_emb_start [2];
  logic [1:0]  sts_tx_state [2];

`define LINK_PORTS(k) \
    .link_clk       (link_clk), \
    .link_rst_n     (link_rst_n), \
    .scan_en        (scan_en), \
    .scan_mode      (scan_mode), \
    .scan_in        (scan_in), \
    .scan_out       (scan_out[k]), \
    .rxc_l0_block   (rxc_l0_block), \
    .rxc_l1_block   (rxc_l1_block), \
    .txb_l0_data    (txb_l0_data[k]), \
    .txb_l1_data    (txb_l1_data[k]), \
    .txb_l2_data    (txb_l2_data[k]), \
    .txb_l3_data    (txb_l3_data[k]), \
    .cfg_f_minus1   (cfg_f_minus1), \
    .cfg_k_minus1   (cfg_k_minus1), \
    .cfg_e_minus1   (cfg_e_minus1), \
    .cfg_scr        (cfg_scr), \
    .cfg_offset     (cfg_offset), \
    .cfg_m_minus1   (cfg_m_minus1), \
    .cfg_n_minus1   (cfg_n_minus1), \
    .cfg_np_minus1  (cfg_np_minus1), \
    .cfg_s_minus1   (cfg_s_minus1), \
    .cfg_did        (cfg_did), \
    .cfg_bid        (cfg_bid), \
    .cfg_cs         (cfg_cs), \
    .cfg_hd         (cfg_hd), \
    .cfg_load       (cfg_load), \
    .lemc_start     (lemc_start), \
    .lmfc_start     (lmfc_start), \
    .sync_n         (sync_n), \
    .sts_blk_lock   (sts_blk_lock[k]), \
    .sts_hdr_lock   (sts_hdr_lock[k]), \
    .sts_emb_lock   (sts_emb_lock[k]), \
    .sts_lane_valid (sts_lane_valid[k]), \
    .sts_hdr_error  (sts_hdr_error[k]), \
    .sts_crc_error  (sts_crc_error[k]), \
    .sts_emb_error  (sts_emb_error[k]), \
    .sts_emb_start  (sts_emb_start[k]), \
    .sts_tx_state   (sts_tx_state[k])

  jbr_link original (
    `LINK_PORTS(0)
  );

  `MUTANT_LINK mutant (
    `LINK_PORTS(1)
  );

  // Inputs of the shared receive lanes and SRAM macros
  always_comb begin
    assert (mutant.e_minus1_q == original.e_minus1_q);
    assert (mutant.cfg_load_q == original.cfg_load_q);
    assert (mutant.rd_addr == original.rd_addr);
    assert (mutant.rd_en == original.rd_en);
    assert (mutant.u_deskew0.wr_en_q == original.u_deskew0.wr_en_q);
    assert (mutant.u_deskew0.wr_addr_q == original.u_deskew0.wr_addr_q);
    assert (mutant.u_deskew0.wr_data_q == original.u_deskew0.wr_data_q);
    assert (mutant.u_deskew1.wr_en_q == original.u_deskew1.wr_en_q);
    assert (mutant.u_deskew1.wr_addr_q == original.u_deskew1.wr_addr_q);
    assert (mutant.u_deskew1.wr_data_q == original.u_deskew1.wr_data_q);
  end

  // Partition outputs
  always_comb begin
    assert (scan_out[1] == scan_out[0]);
    assert (txb_l0_data[1] == txb_l0_data[0]);
    assert (txb_l1_data[1] == txb_l1_data[0]);
    assert (txb_l2_data[1] == txb_l2_data[0]);
    assert (txb_l3_data[1] == txb_l3_data[0]);
    assert (sts_blk_lock[1] == sts_blk_lock[0]);
    assert (sts_hdr_lock[1] == sts_hdr_lock[0]);
    assert (sts_emb_lock[1] == sts_emb_lock[0]);
    assert (sts_lane_valid[1] == sts_lane_valid[0]);
    assert (sts_hdr_error[1] == sts_hdr_error[0]);
    assert (sts_crc_error[1] == sts_crc_error[0]);
    assert (sts_emb_error[1] == sts_emb_error[0]);
    assert (sts_emb_start[1] == sts_emb_start[0]);
    assert (sts_tx_state[1] == sts_tx_state[0]);
  end

  // Cycles since the reset was last asserted, saturating
  logic [7:0] since_reset_q;
  logic [7:0] since_reset;

  always_ff @(posedge link_clk) begin
    since_reset_q <= (since_reset == 8'd255) ? since_reset : since_reset + 8'd1;
  end

  assign since_reset = link_rst_n ? since_reset_q : 8'd0;

`ifndef PORTS_ONLY
  // Lemmas. A lane is released at a wrap that ends a whole period counted
  // from 0, so never within 32 cycles of the reset, and the sequencer leaves
  // CGS only with both lanes released.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (original.u_release.period_locked_q[i]) begin
        assert (original.rd_addr <= since_reset);
      end
      if (original.rd_en[i]) begin
        assert (since_reset >= 8'd32);
      end
    end
    if (original.u_link_fsm.state_q != TX_CGS) begin
      assert (since_reset >= 8'd33);
    end
    if (original.tx_state != TX_CGS) begin
      assert (since_reset >= 8'd34);
    end
    if (since_reset >= 8'd1) begin
      assert (mutant.`MUTATED_BUFFER.read_valid_q == original.`MUTATED_BUFFER.read_valid_q);
    end
    if (since_reset >= 8'd6) begin
      assert (mutant.u_xbar.tx_data == original.u_xbar.tx_data);
    end
  end

  // Every other register is equal in both copies. The crossbar history of
  // the mutated lane shifts by one 64-bit word a cycle.
`define SAME(path) assert (mutant.path == original.path);
`define SAME_LANE(lane) \
    `SAME(lane.scramble_history) \
    `SAME(lane.octet_r5) \
    `SAME(lane.k_r5) \
    `SAME(lane.data_r5) \
    `SAME(lane.scr_r5) \
    `SAME(lane.frame_end_r5) \
    `SAME(lane.mf_end_r5) \
    `SAME(lane.last_octet) \
    `SAME(lane.last_valid) \
    `SAME(lane.last_control) \
    `SAME(lane.octet_r6) \
    `SAME(lane.k_r6) \
    `SAME(lane.code_negative) \
    `SAME(lane.code_positive) \
    `SAME(lane.flip_ahead_r7) \
    `SAME(lane.word_flip_r7) \
    `SAME(lane.running_disparity) \
    `SAME(lane.code)

  always_comb begin
    `SAME(f_minus1_q)
    `SAME(k_minus1_q)
    `SAME(scr_q)
    `SAME(offset_q)
    `SAME(m_minus1_q)
    `SAME(n_minus1_q)
    `SAME(np_minus1_q)
    `SAME(s_minus1_q)
    `SAME(did_q)
    `SAME(bid_q)
    `SAME(cs_q)
    `SAME(hd_q)
    `SAME(lemc_start_q)
    `SAME(lmfc_start_q)
    `SAME(sync_n_q)
    `SAME(emb_start_q)
    `SAME(u_release.r0_pos_q)
    `SAME(u_release.r1_pos)
    `SAME(u_release.period_locked_q)
    `SAME(u_release.slack[0])
    `SAME(u_release.slack[1])
    `SAME(u_release.slack_valid)
    `SAME(u_release.offset_fault)
    `SAME(u_deskew0.read_q)
    `SAME(u_deskew0.read_enable_q)
    `SAME(u_deskew1.read_q)
    `SAME(u_deskew1.read_enable_q)
    `SAME(u_link_fsm.lmfc_delay_q)
    `SAME(u_link_fsm.state_q)
    `SAME(u_link_fsm.ilas_count_q)
    `SAME(u_link_fsm.seen_low_q)
    `SAME(u_link_fsm.cgs_whole_q)
    `SAME(u_link_fsm.word_q)
    `SAME(u_link_fsm.frame_octet_q)
    `SAME(u_link_fsm.checksum_q)
    `SAME(u_link_fsm.tx_state)
    `SAME(u_link_fsm.frame_end)
    `SAME(u_link_fsm.mf_end)
    `SAME(u_link_fsm.ilas_data)
    `SAME(u_link_fsm.ilas_k)
    `SAME(u_xbar.nibble_select)
    `SAME(u_xbar.group_select_early)
    `SAME(u_xbar.group_select)
    `SAME_LANE(u_txb0)
    `SAME_LANE(u_txb1)
    `SAME_LANE(u_txb2)
    `SAME_LANE(u_txb3)
  end

  localparam int HISTORY_BITS = 8 * (window_age_high(WINDOW_NIBBLES) + 1);
  localparam int GROUPS = (WINDOW_NIBBLES / 2 + 15) / 16;

  logic [HISTORY_BITS-1:0] history_original [2];
  logic [HISTORY_BITS-1:0] history_mutant [2];

  assign history_original[0] = original.u_xbar.history0;
  assign history_original[1] = original.u_xbar.history1;
  assign history_mutant[0] = mutant.u_xbar.history0;
  assign history_mutant[1] = mutant.u_xbar.history1;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < HISTORY_BITS / 64; k++) begin
        if (lane != `MUTATED_LANE || since_reset >= 8'(k + 2)) begin
          assert (history_mutant[lane][64*k +: 64] == history_original[lane][64*k +: 64]);
        end
      end
      for (int t = 0; t < 32; t++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (lane != `MUTATED_LANE || since_reset >= 8'd5) begin
            assert (mutant.u_xbar.candidate[t][lane][g] == original.u_xbar.candidate[t][lane][g]);
          end
        end
      end
    end
  end
`endif

endmodule
