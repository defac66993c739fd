// Bad case for the reset check: the lane outputs have a synchronous reset
module jbr_link (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [65:0] rxc_l0_block,
  input  logic [65:0] rxc_l1_block,
  output logic [39:0] txb_l0_data,
  output logic [39:0] txb_l1_data,
  output logic [39:0] txb_l2_data,
  output logic [39:0] txb_l3_data,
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

  logic [39:0] lane;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      lane <= '0;
    end else begin
      lane <= 40'h2_8305_F417;
    end
  end

  assign scan_out = '0;
  assign txb_l0_data = '0;
  assign txb_l1_data = '0;
  assign txb_l2_data = lane;
  assign txb_l3_data = '0;
  assign sts_blk_lock = '0;
  assign sts_hdr_lock = '0;
  assign sts_emb_lock = '0;
  assign sts_lane_valid = '0;
  assign sts_hdr_error = '0;
  assign sts_crc_error = '0;
  assign sts_emb_error = '0;
  assign sts_emb_start = '0;
  assign sts_tx_state = '0;

endmodule
