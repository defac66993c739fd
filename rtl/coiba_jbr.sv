// The Coiba-JBR top holds the four link partitions together with the APB
// register file, SYSREF capture, LEMC/LMFC generation, SYNC~ handling and the
// error counters. The APB domain and the link domain meet only through the
// synchronizers and held-data handshakes inside the register file, the
// commit logic, the SYSREF capture and the counters.
module coiba_jbr (
  input  logic        link_clk,
  input  logic        apb_clk,
  input  logic        link_rst_n,
  input  logic        apb_rst_n,
  input  logic [65:0] rxc_l0_block,
  input  logic [65:0] rxc_l1_block,
  input  logic [65:0] rxc_l2_block,
  input  logic [65:0] rxc_l3_block,
  input  logic [65:0] rxc_l4_block,
  input  logic [65:0] rxc_l5_block,
  input  logic [65:0] rxc_l6_block,
  input  logic [65:0] rxc_l7_block,
  output logic [39:0] txb_l0_data,
  output logic [39:0] txb_l1_data,
  output logic [39:0] txb_l2_data,
  output logic [39:0] txb_l3_data,
  output logic [39:0] txb_l4_data,
  output logic [39:0] txb_l5_data,
  output logic [39:0] txb_l6_data,
  output logic [39:0] txb_l7_data,
  output logic [39:0] txb_l8_data,
  output logic [39:0] txb_l9_data,
  output logic [39:0] txb_l10_data,
  output logic [39:0] txb_l11_data,
  output logic [39:0] txb_l12_data,
  output logic [39:0] txb_l13_data,
  output logic [39:0] txb_l14_data,
  output logic [39:0] txb_l15_data,
  input  logic        sysref,
  input  logic [3:0]  sync_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Bits 0 to 7 are the top's own chains, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out
);

  localparam int LINKS = 4;

  // resets
  logic link_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_link_reset (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (link_rst_sync_n)
  );

  reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_sync_n)
  );

  // lane pins by link
  logic [65:0] rxc_block [2*LINKS];
  logic [39:0] txb_data [4*LINKS];

  assign rxc_block[0] = rxc_l0_block;
  assign rxc_block[1] = rxc_l1_block;
  assign rxc_block[2] = rxc_l2_block;
  assign rxc_block[3] = rxc_l3_block;
  assign rxc_block[4] = rxc_l4_block;
  assign rxc_block[5] = rxc_l5_block;
  assign rxc_block[6] = rxc_l6_block;
  assign rxc_block[7] = rxc_l7_block;

  assign txb_l0_data = txb_data[0];
  assign txb_l1_data = txb_data[1];
  assign txb_l2_data = txb_data[2];
  assign txb_l3_data = txb_data[3];
  assign txb_l4_data = txb_data[4];
  assign txb_l5_data = txb_data[5];
  assign txb_l6_data = txb_data[6];
  assign txb_l7_data = txb_data[7];
  assign txb_l8_data = txb_data[8];
  assign txb_l9_data = txb_data[9];
  assign txb_l10_data = txb_data[10];
  assign txb_l11_data = txb_data[11];
  assign txb_l12_data = txb_data[12];
  assign txb_l13_data = txb_data[13];
  assign txb_l14_data = txb_data[14];
  assign txb_l15_data = txb_data[15];

  assign scan_out[7:0] = '0;

  // APB domain
  logic                        oneshot;
  logic                        arm_req;
  logic                        arm_ack;
  logic                        link_ready;
  logic                        bank_refresh;
  logic [LINKS-1:0]            commit_req;
  logic [LINKS-1:0]            commit_ack;
  logic [LINKS-1:0]            snap_req;
  logic [LINKS-1:0]            snap_clear;
  logic [LINKS-1:0]            snap_ack;
  logic [LINKS-1:0][31:0]      shadow_param0;
  logic [LINKS-1:0][31:0]      shadow_param1;
  logic [LINKS-1:0][31:0]      shadow_param2;
  logic [LINKS-1:0][31:0]      shadow_release;
  logic [LINKS-1:0][10:0]      bank_status;
  logic [LINKS-1:0][31:0]      bank_param0;
  logic [LINKS-1:0][31:0]      bank_param1;
  logic [LINKS-1:0][31:0]      bank_param2;
  logic [LINKS-1:0][31:0]      bank_release;
  logic [LINKS-1:0][31:0]      bank_phase;
  logic [LINKS-1:0][7:0][15:0] bank_count;

  apb_regfile #(
    .LINKS (LINKS)
  ) u_apb_regfile (
    .clk             (apb_clk),
    .rst_n           (apb_rst_sync_n),
    .scan_en         (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .link_ready_link (link_ready),
    .arm_ack_link    (arm_ack),
    .commit_ack_link (commit_ack),
    .snap_ack_link   (snap_ack),
    .oneshot         (oneshot),
    .arm_req         (arm_req),
    .commit_req      (commit_req),
    .snap_req        (snap_req),
    .snap_clear      (snap_clear),
    .shadow_param0   (shadow_param0),
    .shadow_param1   (shadow_param1),
    .shadow_param2   (shadow_param2),
    .shadow_release  (shadow_release),
    .bank_status     (bank_status),
    .bank_param0     (bank_param0),
    .bank_param1     (bank_param1),
    .bank_param2     (bank_param2),
    .bank_release    (bank_release),
    .bank_phase      (bank_phase),
    .bank_count      (bank_count)
  );

  // link domain
  logic [LINKS-1:0]            align;
  logic [LINKS-1:0]            load_cycle;
  logic [LINKS-1:0]            apply;
  logic [LINKS-1:0]            wait_align;
  logic [LINKS-1:0]            aligned;
  logic [LINKS-1:0][7:0]       lemc_phase;
  logic [LINKS-1:0][2:0]       staged_e_minus1;
  logic [LINKS-1:0][5:0]       staged_lmfc_load;
  logic [LINKS-1:0][5:0]       active_lmfc_last;
  logic [LINKS-1:0][5:0]       active_lmfc_load;
  logic [LINKS-1:0][31:0]      active_param0;
  logic [LINKS-1:0][31:0]      active_param1;
  logic [LINKS-1:0][31:0]      active_param2;
  logic [LINKS-1:0][31:0]      active_release;
  logic [LINKS-1:0]            sync_error;
  logic [LINKS-1:0]            resync;
  logic [LINKS-1:0][1:0]       blk_lock;
  logic [LINKS-1:0][1:0]       hdr_lock;
  logic [LINKS-1:0][1:0]       emb_lock;
  logic [LINKS-1:0][1:0]       lane_valid;
  logic [LINKS-1:0][1:0]       hdr_error;
  logic [LINKS-1:0][1:0]       crc_error;
  logic [LINKS-1:0][1:0]       emb_error;
  logic [LINKS-1:0][1:0]       emb_start;
  logic [LINKS-1:0][1:0]       tx_state;
  logic [LINKS-1:0]            lemc_start;
  logic [LINKS-1:0]            lmfc_start;
  logic [LINKS-1:0]            cfg_load;
  logic [LINKS-1:0]            link_sync_n;

  param_commit #(
    .LINKS (LINKS)
  ) u_param_commit (
    .clk              (link_clk),
    .rst_n            (link_rst_sync_n),
    .scan_en          (scan_en),
    .commit_req_apb   (commit_req),
    .shadow_param0    (shadow_param0),
    .shadow_param1    (shadow_param1),
    .shadow_param2    (shadow_param2),
    .shadow_release   (shadow_release),
    .commit_ack       (commit_ack),
    .link_ready       (link_ready),
    .bank_refresh     (bank_refresh),
    .align            (align),
    .load_cycle       (load_cycle),
    .aligned          (aligned),
    .apply            (apply),
    .wait_align       (wait_align),
    .staged_e_minus1  (staged_e_minus1),
    .staged_lmfc_load (staged_lmfc_load),
    .active_lmfc_last (active_lmfc_last),
    .active_lmfc_load (active_lmfc_load),
    .active_param0    (active_param0),
    .active_param1    (active_param1),
    .active_param2    (active_param2),
    .active_release   (active_release)
  );

  sysref_capture #(
    .LINKS (LINKS)
  ) u_sysref_capture (
    .clk         (link_clk),
    .rst_n       (link_rst_sync_n),
    .sysref      (sysref),
    .oneshot_apb (oneshot),
    .arm_req_apb (arm_req),
    .arm_ack     (arm_ack),
    .link_ready  (link_ready),
    .wait_align  (wait_align),
    .align       (align)
  );

  err_counters #(
    .LINKS (LINKS)
  ) u_err_counters (
    .clk            (link_clk),
    .rst_n          (link_rst_sync_n),
    .scan_en        (scan_en),
    .hdr_error      (hdr_error),
    .crc_error      (crc_error),
    .emb_error      (emb_error),
    .emb_start      (emb_start),
    .blk_lock       (blk_lock),
    .hdr_lock       (hdr_lock),
    .emb_lock       (emb_lock),
    .lane_valid     (lane_valid),
    .tx_state       (tx_state),
    .aligned        (aligned),
    .lemc_phase     (lemc_phase),
    .sync_error     (sync_error),
    .resync         (resync),
    .active_param0  (active_param0),
    .active_param1  (active_param1),
    .active_param2  (active_param2),
    .active_release (active_release),
    .link_ready     (link_ready),
    .bank_refresh   (bank_refresh),
    .snap_req_apb   (snap_req),
    .snap_clear_apb (snap_clear),
    .snap_ack       (snap_ack),
    .bank_status    (bank_status),
    .bank_param0    (bank_param0),
    .bank_param1    (bank_param1),
    .bank_param2    (bank_param2),
    .bank_release   (bank_release),
    .bank_phase     (bank_phase),
    .bank_count     (bank_count)
  );

  // LEMC/LMFC and SYNC~ per link
  for (genvar k = 0; k < LINKS; k++) begin : g_link
    lemc_lmfc_gen u_lemc_lmfc (
      .clk              (link_clk),
      .rst_n            (link_rst_sync_n),
      .align            (align[k]),
      .apply            (apply[k]),
      .active_e_minus1  (active_param0[k][18:16]),
      .active_lmfc_last (active_lmfc_last[k]),
      .active_lmfc_load (active_lmfc_load[k]),
      .staged_e_minus1  (staged_e_minus1[k]),
      .staged_lmfc_load (staged_lmfc_load[k]),
      .load_cycle       (load_cycle[k]),
      .lemc_phase       (lemc_phase[k]),
      .aligned          (aligned[k]),
      .lemc_start       (lemc_start[k]),
      .lmfc_start       (lmfc_start[k]),
      .cfg_load         (cfg_load[k])
    );

    sync_ctrl u_sync_ctrl (
      .clk          (link_clk),
      .rst_n        (link_rst_sync_n),
      .sync_pin_n   (sync_n[k]),
      .f_minus1     (active_param0[k][4:0]),
      .sync_n       (link_sync_n[k]),
      .resync_event (resync[k]),
      .error_event  (sync_error[k])
    );
  end

  // partitions, north to south
  jbr_link u_link0 (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_sync_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .rxc_l0_block   (rxc_block[0]),
    .rxc_l1_block   (rxc_block[1]),
    .txb_l0_data    (txb_data[0]),
    .txb_l1_data    (txb_data[1]),
    .txb_l2_data    (txb_data[2]),
    .txb_l3_data    (txb_data[3]),
    .cfg_f_minus1   (active_param0[0][4:0]),
    .cfg_k_minus1   (active_param0[0][12:8]),
    .cfg_e_minus1   (active_param0[0][18:16]),
    .cfg_scr        (active_param0[0][24]),
    .cfg_offset     (active_release[0][7:0]),
    .cfg_m_minus1   (active_param1[0][7:0]),
    .cfg_n_minus1   (active_param1[0][12:8]),
    .cfg_np_minus1  (active_param1[0][20:16]),
    .cfg_s_minus1   (active_param1[0][28:24]),
    .cfg_did        (active_param2[0][7:0]),
    .cfg_bid        (active_param2[0][11:8]),
    .cfg_cs         (active_param2[0][17:16]),
    .cfg_hd         (active_param2[0][20]),
    .cfg_load       (cfg_load[0]),
    .lemc_start     (lemc_start[0]),
    .lmfc_start     (lmfc_start[0]),
    .sync_n         (link_sync_n[0]),
    .sts_blk_lock   (blk_lock[0]),
    .sts_hdr_lock   (hdr_lock[0]),
    .sts_emb_lock   (emb_lock[0]),
    .sts_lane_valid (lane_valid[0]),
    .sts_hdr_error  (hdr_error[0]),
    .sts_crc_error  (crc_error[0]),
    .sts_emb_error  (emb_error[0]),
    .sts_tx_state   (tx_state[0]),
    .sts_emb_start  (emb_start[0])
  );

  jbr_link u_link1 (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_sync_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .rxc_l0_block   (rxc_block[2]),
    .rxc_l1_block   (rxc_block[3]),
    .txb_l0_data    (txb_data[4]),
    .txb_l1_data    (txb_data[5]),
    .txb_l2_data    (txb_data[6]),
    .txb_l3_data    (txb_data[7]),
    .cfg_f_minus1   (active_param0[1][4:0]),
    .cfg_k_minus1   (active_param0[1][12:8]),
    .cfg_e_minus1   (active_param0[1][18:16]),
    .cfg_scr        (active_param0[1][24]),
    .cfg_offset     (active_release[1][7:0]),
    .cfg_m_minus1   (active_param1[1][7:0]),
    .cfg_n_minus1   (active_param1[1][12:8]),
    .cfg_np_minus1  (active_param1[1][20:16]),
    .cfg_s_minus1   (active_param1[1][28:24]),
    .cfg_did        (active_param2[1][7:0]),
    .cfg_bid        (active_param2[1][11:8]),
    .cfg_cs         (active_param2[1][17:16]),
    .cfg_hd         (active_param2[1][20]),
    .cfg_load       (cfg_load[1]),
    .lemc_start     (lemc_start[1]),
    .lmfc_start     (lmfc_start[1]),
    .sync_n         (link_sync_n[1]),
    .sts_blk_lock   (blk_lock[1]),
    .sts_hdr_lock   (hdr_lock[1]),
    .sts_emb_lock   (emb_lock[1]),
    .sts_lane_valid (lane_valid[1]),
    .sts_hdr_error  (hdr_error[1]),
    .sts_crc_error  (crc_error[1]),
    .sts_emb_error  (emb_error[1]),
    .sts_tx_state   (tx_state[1]),
    .sts_emb_start  (emb_start[1])
  );

  jbr_link u_link2 (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_sync_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .rxc_l0_block   (rxc_block[4]),
    .rxc_l1_block   (rxc_block[5]),
    .txb_l0_data    (txb_data[8]),
    .txb_l1_data    (txb_data[9]),
    .txb_l2_data    (txb_data[10]),
    .txb_l3_data    (txb_data[11]),
    .cfg_f_minus1   (active_param0[2][4:0]),
    .cfg_k_minus1   (active_param0[2][12:8]),
    .cfg_e_minus1   (active_param0[2][18:16]),
    .cfg_scr        (active_param0[2][24]),
    .cfg_offset     (active_release[2][7:0]),
    .cfg_m_minus1   (active_param1[2][7:0]),
    .cfg_n_minus1   (active_param1[2][12:8]),
    .cfg_np_minus1  (active_param1[2][20:16]),
    .cfg_s_minus1   (active_param1[2][28:24]),
    .cfg_did        (active_param2[2][7:0]),
    .cfg_bid        (active_param2[2][11:8]),
    .cfg_cs         (active_param2[2][17:16]),
    .cfg_hd         (active_param2[2][20]),
    .cfg_load       (cfg_load[2]),
    .lemc_start     (lemc_start[2]),
    .lmfc_start     (lmfc_start[2]),
    .sync_n         (link_sync_n[2]),
    .sts_blk_lock   (blk_lock[2]),
    .sts_hdr_lock   (hdr_lock[2]),
    .sts_emb_lock   (emb_lock[2]),
    .sts_lane_valid (lane_valid[2]),
    .sts_hdr_error  (hdr_error[2]),
    .sts_crc_error  (crc_error[2]),
    .sts_emb_error  (emb_error[2]),
    .sts_tx_state   (tx_state[2]),
    .sts_emb_start  (emb_start[2])
  );

  jbr_link u_link3 (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_sync_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32]),
    .rxc_l0_block   (rxc_block[6]),
    .rxc_l1_block   (rxc_block[7]),
    .txb_l0_data    (txb_data[12]),
    .txb_l1_data    (txb_data[13]),
    .txb_l2_data    (txb_data[14]),
    .txb_l3_data    (txb_data[15]),
    .cfg_f_minus1   (active_param0[3][4:0]),
    .cfg_k_minus1   (active_param0[3][12:8]),
    .cfg_e_minus1   (active_param0[3][18:16]),
    .cfg_scr        (active_param0[3][24]),
    .cfg_offset     (active_release[3][7:0]),
    .cfg_m_minus1   (active_param1[3][7:0]),
    .cfg_n_minus1   (active_param1[3][12:8]),
    .cfg_np_minus1  (active_param1[3][20:16]),
    .cfg_s_minus1   (active_param1[3][28:24]),
    .cfg_did        (active_param2[3][7:0]),
    .cfg_bid        (active_param2[3][11:8]),
    .cfg_cs         (active_param2[3][17:16]),
    .cfg_hd         (active_param2[3][20]),
    .cfg_load       (cfg_load[3]),
    .lemc_start     (lemc_start[3]),
    .lmfc_start     (lmfc_start[3]),
    .sync_n         (link_sync_n[3]),
    .sts_blk_lock   (blk_lock[3]),
    .sts_hdr_lock   (hdr_lock[3]),
    .sts_emb_lock   (emb_lock[3]),
    .sts_lane_valid (lane_valid[3]),
    .sts_hdr_error  (hdr_error[3]),
    .sts_crc_error  (crc_error[3]),
    .sts_emb_error  (emb_error[3]),
    .sts_tx_state   (tx_state[3]),
    .sts_emb_start  (emb_start[3])
  );

endmodule
