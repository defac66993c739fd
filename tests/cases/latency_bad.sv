// Same as latency_good with one extra register in front of the write data
module latency_bad (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [65:0] rxc_l0_block,
  output logic [39:0] txb_l0_data
);
  logic [7:0] w0;
  logic [3:0] w0_prev;
  logic [3:0] w1_data;
  logic [3:0] w1_extra;
  logic [2:0] w1_pos;
  logic       w1_valid;
  logic [3:0] w2_data;
  logic [2:0] w2_addr;
  logic       w2_wen;
  logic [2:0] rd_addr;
  logic [31:0] dout;
  logic [3:0] r1, r2, r3, r4, r5, r6, r7, r8;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      w0 <= '0;
      w0_prev <= '0;
      w1_data <= '0;
      w1_extra <= '0;
      w1_pos <= '0;
      w1_valid <= 1'b0;
      w2_data <= '0;
      w2_addr <= '0;
      w2_wen <= 1'b0;
      rd_addr <= '0;
      r1 <= '0;
      r2 <= '0;
      r3 <= '0;
      r4 <= '0;
      r5 <= '0;
      r6 <= '0;
      r7 <= '0;
      r8 <= '0;
    end else begin
      w0 <= rxc_l0_block[65:58];
      w0_prev <= w0[3:0];
      w1_data <= w0[3:0] ^ w0_prev;
      w1_pos <= w0[7] ? 3'd0 : w1_pos + 3'd1;
      w1_valid <= w0[6];
      w1_extra <= w1_data;
      w2_data <= w1_extra;
      w2_addr <= w1_pos;
      w2_wen <= w1_valid;
      rd_addr <= rd_addr + 3'd1;
      r1 <= dout[3:0];
      r2 <= r1;
      r3 <= r2 ^ {1'b0, rd_addr};
      r4 <= r3;
      r5 <= r4;
      r6 <= r5;
      r7 <= r6;
      r8 <= r7;
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK(link_clk), .A_MEN(1'b1), .A_WEN(w2_wen), .A_REN(1'b0), .A_ADDR({5'b0, w2_addr}),
    .A_DIN({28'b0, w2_data}), .A_DLY(1'b1), .A_DOUT(), .A_BM('1),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
    .B_CLK(link_clk), .B_MEN(1'b1), .B_WEN(1'b0), .B_REN(1'b1), .B_ADDR({5'b0, rd_addr}), .B_DIN('0),
    .B_DLY(1'b1), .B_DOUT(dout), .B_BM('1),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
  );

  assign txb_l0_data = {10{r8}};
endmodule
