// One link of the bridge: two 204C lanes in from the west, four 204B lanes
// out to the east. Every north input is registered once at the partition edge
// and every status output leaves from a register, so the top sees whole cycles
// across the boundary. Reset and scan pins go straight to their loads.
module jbr_link #(
  parameter int WINDOW_NIBBLES = jbr_pkg::WINDOW_NIBBLES
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  // scan pins are connected by the flow when it stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic [65:0] rxc_l0_block,
  input  logic [65:0] rxc_l1_block,
  output logic [39:0] txb_l0_data,
  output logic [39:0] txb_l1_data,
  output logic [39:0] txb_l2_data,
  output logic [39:0] txb_l3_data,
  input  logic [4:0]  cfg_f_minus1,
  input  logic [4:0]  cfg_k_minus1,
  input  logic [2:0]  cfg_e_minus1,
  input  logic        cfg_scr,
  input  logic [7:0]  cfg_offset,
  input  logic [7:0]  cfg_m_minus1,
  input  logic [4:0]  cfg_n_minus1,
  input  logic [4:0]  cfg_np_minus1,
  input  logic [4:0]  cfg_s_minus1,
  input  logic [7:0]  cfg_did,
  input  logic [3:0]  cfg_bid,
  input  logic [1:0]  cfg_cs,
  input  logic        cfg_hd,
  input  logic        cfg_load,
  input  logic        lemc_start,
  input  logic        lmfc_start,
  input  logic        sync_n,
  output logic [1:0]  sts_blk_lock,
  output logic [1:0]  sts_hdr_lock,
  output logic [1:0]  sts_emb_lock,
  output logic [1:0]  sts_lane_valid,
  output logic [1:0]  sts_hdr_error,
  output logic [1:0]  sts_crc_error,
  output logic [1:0]  sts_emb_error,
  output logic [1:0]  sts_emb_start,
  output logic [1:0]  sts_tx_state
);

  import jbr_pkg::*;

  assign scan_out = '0;

  // north input registers
  logic [4:0] f_minus1_q;
  logic [4:0] k_minus1_q;
  logic [2:0] e_minus1_q;
  logic scr_q;
  logic [7:0] offset_q;
  logic [7:0] m_minus1_q;
  logic [4:0] n_minus1_q;
  logic [4:0] np_minus1_q;
  logic [4:0] s_minus1_q;
  logic [7:0] did_q;
  logic [3:0] bid_q;
  logic [1:0] cs_q;
  logic hd_q;
  logic cfg_load_q;
  logic lemc_start_q;
  logic lmfc_start_q;
  logic sync_n_q;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      f_minus1_q <= F_MINUS1_RESET;
      k_minus1_q <= K_MINUS1_RESET;
      e_minus1_q <= E_MINUS1_RESET;
      scr_q <= SCR_RESET;
      offset_q <= OFFSET_RESET;
      m_minus1_q <= M_MINUS1_RESET;
      n_minus1_q <= N_MINUS1_RESET;
      np_minus1_q <= NP_MINUS1_RESET;
      s_minus1_q <= S_MINUS1_RESET;
      did_q <= DID_RESET;
      bid_q <= BID_RESET;
      cs_q <= CS_RESET;
      hd_q <= HD_RESET;
      cfg_load_q <= 1'b0;
      lemc_start_q <= 1'b0;
      lmfc_start_q <= 1'b0;
      sync_n_q <= 1'b1;
    end else begin
      f_minus1_q <= cfg_f_minus1;
      k_minus1_q <= cfg_k_minus1;
      e_minus1_q <= cfg_e_minus1;
      scr_q <= cfg_scr;
      offset_q <= cfg_offset;
      m_minus1_q <= cfg_m_minus1;
      n_minus1_q <= cfg_n_minus1;
      np_minus1_q <= cfg_np_minus1;
      s_minus1_q <= cfg_s_minus1;
      did_q <= cfg_did;
      bid_q <= cfg_bid;
      cs_q <= cfg_cs;
      hd_q <= cfg_hd;
      cfg_load_q <= cfg_load;
      lemc_start_q <= lemc_start;
      lmfc_start_q <= lmfc_start;
      sync_n_q <= sync_n;
    end
  end

  // receive lanes
  logic [1:0] wr_valid;
  logic [7:0] wr_pos [2];
  logic [63:0] wr_data [2];
  logic [1:0] blk_lock;
  logic [1:0] hdr_lock;
  logic [1:0] emb_lock;
  logic [1:0] hdr_error;
  logic [1:0] crc_error;
  logic [1:0] emb_error;

  rxc_lane u_rxc0 (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .block     (rxc_l0_block),
    .e_minus1  (e_minus1_q),
    .reinit    (cfg_load_q),
    .wr_valid  (wr_valid[0]),
    .wr_pos    (wr_pos[0]),
    .wr_data   (wr_data[0]),
    .blk_lock  (blk_lock[0]),
    .hdr_lock  (hdr_lock[0]),
    .emb_lock  (emb_lock[0]),
    .hdr_error (hdr_error[0]),
    .crc_error (crc_error[0]),
    .emb_error (emb_error[0])
  );

  rxc_lane u_rxc1 (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .block     (rxc_l1_block),
    .e_minus1  (e_minus1_q),
    .reinit    (cfg_load_q),
    .wr_valid  (wr_valid[1]),
    .wr_pos    (wr_pos[1]),
    .wr_data   (wr_data[1]),
    .blk_lock  (blk_lock[1]),
    .hdr_lock  (hdr_lock[1]),
    .emb_lock  (emb_lock[1]),
    .hdr_error (hdr_error[1]),
    .crc_error (crc_error[1]),
    .emb_error (emb_error[1])
  );

  // release pointer
  logic [7:0] rd_addr;
  logic [1:0] rd_en;
  logic [7:0] r1_pos;
  logic [1:0] lane_valid;
  logic       offset_fault;
  logic [1:0] emb_start;

  assign emb_start[0] = wr_valid[0] & (wr_pos[0] == 8'd0);
  assign emb_start[1] = wr_valid[1] & (wr_pos[1] == 8'd0);

  release_ctrl u_release (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .lemc_start   (lemc_start_q),
    .reinit       (cfg_load_q),
    .e_minus1     (e_minus1_q),
    .offset       (offset_q),
    .emb_lock     (emb_lock),
    .emb_start    (emb_start),
    .rd_addr      (rd_addr),
    .rd_en        (rd_en),
    .r1_pos       (r1_pos),
    .lane_valid   (lane_valid),
    .offset_fault (offset_fault)
  );

  // deskew buffers
  logic [63:0] rd_data [2];

  deskew_buffer u_deskew0 (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .wr_valid (wr_valid[0]),
    .wr_pos   (wr_pos[0]),
    .wr_data  (wr_data[0]),
    .rd_addr  (rd_addr),
    .rd_en    (rd_en[0]),
    .rd_data  (rd_data[0])
  );

  deskew_buffer u_deskew1 (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .wr_valid (wr_valid[1]),
    .wr_pos   (wr_pos[1]),
    .wr_data  (wr_data[1]),
    .rd_addr  (rd_addr),
    .rd_en    (rd_en[1]),
    .rd_data  (rd_data[1])
  );

  // crossbar
  logic [127:0] tx_data;

  remap_xbar #(
    .WINDOW_NIBBLES (WINDOW_NIBBLES)
  ) u_xbar (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .f_minus1   (f_minus1_q),
    .lane0_data (rd_data[0]),
    .lane1_data (rd_data[1]),
    .data_pos   (r1_pos),
    .tx_data    (tx_data)
  );

  // link sequencer
  logic lanes_ready;
  logic [1:0] tx_state;
  logic [3:0] frame_end;
  logic [3:0] mf_end;
  logic [127:0] ilas_data;
  logic [15:0] ilas_k;

  // The link leaves CGS only with both lanes released and read from one EMB
  assign lanes_ready = lane_valid[0] & lane_valid[1] & !offset_fault;

  txb_link_fsm u_link_fsm (
    .clk         (link_clk),
    .rst_n       (link_rst_n),
    .lmfc_start  (lmfc_start_q),
    .sync_n      (sync_n_q),
    .lanes_ready (lanes_ready),
    .reinit      (cfg_load_q),
    .f_minus1    (f_minus1_q),
    .k_minus1    (k_minus1_q),
    .scr         (scr_q),
    .m_minus1    (m_minus1_q),
    .n_minus1    (n_minus1_q),
    .np_minus1   (np_minus1_q),
    .s_minus1    (s_minus1_q),
    .did         (did_q),
    .bid         (bid_q),
    .cs          (cs_q),
    .hd          (hd_q),
    .tx_state    (tx_state),
    .frame_end   (frame_end),
    .mf_end      (mf_end),
    .ilas_data   (ilas_data),
    .ilas_k      (ilas_k)
  );

  // transmit lanes
  txb_lane #(
    .LANE_ID (0)
  ) u_txb0 (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .data      (tx_data[31:0]),
    .tx_state  (tx_state),
    .frame_end (frame_end),
    .mf_end    (mf_end),
    .ilas_data (ilas_data[31:0]),
    .ilas_k    (ilas_k[3:0]),
    .scr       (scr_q),
    .code      (txb_l0_data)
  );

  txb_lane #(
    .LANE_ID (1)
  ) u_txb1 (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .data      (tx_data[63:32]),
    .tx_state  (tx_state),
    .frame_end (frame_end),
    .mf_end    (mf_end),
    .ilas_data (ilas_data[63:32]),
    .ilas_k    (ilas_k[7:4]),
    .scr       (scr_q),
    .code      (txb_l1_data)
  );

  txb_lane #(
    .LANE_ID (2)
  ) u_txb2 (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .data      (tx_data[95:64]),
    .tx_state  (tx_state),
    .frame_end (frame_end),
    .mf_end    (mf_end),
    .ilas_data (ilas_data[95:64]),
    .ilas_k    (ilas_k[11:8]),
    .scr       (scr_q),
    .code      (txb_l2_data)
  );

  txb_lane #(
    .LANE_ID (3)
  ) u_txb3 (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .data      (tx_data[127:96]),
    .tx_state  (tx_state),
    .frame_end (frame_end),
    .mf_end    (mf_end),
    .ilas_data (ilas_data[127:96]),
    .ilas_k    (ilas_k[15:12]),
    .scr       (scr_q),
    .code      (txb_l3_data)
  );

  // status registers at the north pins. emb_start passes one register more
  // than the other status bits, so that a start pulse on the pins in cycle u
  // still belongs to the block whose last bit was on the west pins in u - 3.
  logic [1:0] emb_start_q;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      sts_blk_lock <= '0;
      sts_hdr_lock <= '0;
      sts_emb_lock <= '0;
      sts_lane_valid <= '0;
      sts_hdr_error <= '0;
      sts_crc_error <= '0;
      sts_emb_error <= '0;
      sts_emb_start <= '0;
      emb_start_q <= '0;
      sts_tx_state <= TX_CGS;
    end else begin
      sts_blk_lock <= blk_lock;
      sts_hdr_lock <= hdr_lock;
      sts_emb_lock <= emb_lock;
      sts_lane_valid <= lane_valid;
      sts_hdr_error <= hdr_error;
      sts_crc_error <= crc_error;
      sts_emb_error <= emb_error;
      emb_start_q <= emb_start;
      sts_emb_start <= emb_start_q;
      sts_tx_state <= tx_state;
    end
  end

endmodule
