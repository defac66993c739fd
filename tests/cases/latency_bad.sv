// latency_good with one more register between the aligner and the SRAM pins
module latency_bad (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [65:0] rxc_l0_block,
  output logic [39:0] txb_l0_data
);
  // write side
  logic [7:0]  word_q;
  logic [3:0]  previous_q;
  logic        slip_q;
  logic [2:0]  position_q;
  logic [3:0]  aligned;
  logic [3:0]  aligned_q;
  logic [3:0]  wr_data_q;
  logic [2:0]  wr_addr_q;
  logic        wr_en_q;

  // read side
  logic [2:0]  rd_addr_q;
  logic [31:0] dout;
  logic [3:0]  read_q;
  logic [11:0] window_q;
  logic [3:0]  candidate_q;
  logic [3:0]  xbar_q;
  logic [3:0]  history_q;
  logic [3:0]  scrambled;
  logic [3:0]  octet_r5;
  logic [3:0]  octet_r6;
  logic [3:0]  code_r7;
  logic        disparity_q;
  logic [3:0]  code_q;

  // Only the upper two bits can come from the older word
  assign aligned = slip_q ? {previous_q[1:0], word_q[3:2]} : word_q[3:0];

  assign scrambled = xbar_q ^ history_q;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      word_q <= '0;
      previous_q <= '0;
      slip_q <= 1'b0;
      position_q <= '0;
      aligned_q <= '0;
      wr_data_q <= '0;
      wr_addr_q <= '0;
      wr_en_q <= 1'b0;
      rd_addr_q <= '0;
      read_q <= '0;
      window_q <= '0;
      candidate_q <= '0;
      xbar_q <= '0;
      history_q <= '0;
      octet_r5 <= '0;
      octet_r6 <= '0;
      code_r7 <= '0;
      disparity_q <= 1'b0;
      code_q <= '0;
    end else begin
      word_q <= rxc_l0_block[65:58];
      previous_q <= word_q[3:0];
      slip_q <= slip_q ^ (word_q[7] & (word_q[5:4] == 2'b00));
      position_q <= word_q[6] ? position_q + 3'd1 : 3'd0;
      aligned_q <= aligned;
      wr_data_q <= aligned_q;
      wr_addr_q <= position_q;
      wr_en_q <= word_q[6];

      rd_addr_q <= rd_addr_q + 3'd1;
      read_q <= dout[3:0];
      window_q <= {window_q[7:0], read_q};
      case (rd_addr_q[1:0])
        2'd0: candidate_q <= window_q[3:0];
        2'd1: candidate_q <= window_q[7:4];
        default: candidate_q <= window_q[11:8];
      endcase
      xbar_q <= candidate_q;
      history_q <= rd_addr_q[2] ? {scrambled[2:0], scrambled[3]} : 4'd0;
      octet_r5 <= scrambled;
      octet_r6 <= octet_r5;
      code_r7 <= octet_r6;
      disparity_q <= disparity_q ^ (^code_r7);
      code_q <= code_r7 ^ {4{disparity_q}};
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK(link_clk), .A_MEN(1'b1), .A_WEN(wr_en_q), .A_REN(1'b0), .A_ADDR({5'b0, wr_addr_q}),
    .A_DIN({28'b0, wr_data_q}), .A_DLY(1'b1), .A_DOUT(), .A_BM('1),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
    .B_CLK(link_clk), .B_MEN(1'b1), .B_WEN(1'b0), .B_REN(1'b1), .B_ADDR({5'b0, rd_addr_q}), .B_DIN('0),
    .B_DLY(1'b1), .B_DOUT(dout), .B_BM('1),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
  );

  assign txb_l0_data = {10{code_q}};
endmodule
