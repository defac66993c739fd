// Bad case for the scan shift check: the chain of clk_b ends on the synchronizer's first flop
module ends_on_sync (clk_a, clk_b, rst_n, scan_en, scan_mode, scan_in, scan_out, d, q);
  input clk_a;
  input clk_b;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [1:0] d;
  output [1:0] q;
  wire scan_in_0_buf;
  wire rst_buf;
  wire enable_buf;
  wire gated_clk_a;
  wire a0_q;
  wire a0_q_buf;
  wire a1_q;
  wire a1_q_n;
  wire a2_q;
  wire b0_q;
  wire meta_q;
  wire sync_q;
  wire b3_q;

  // chain 0, clk_a
  sg13g2_buf_2 input_scan_in_0 (.A(scan_in[0]), .X(scan_in_0_buf));
  sg13g2_buf_4 rst_tree (.A(rst_n), .X(rst_buf));
  sg13g2_buf_4 enable_tree (.A(scan_en), .X(enable_buf));
  sg13g2_slgcp_1 clock_gate (.GATE(d[0]), .SCE(enable_buf), .CLK(clk_a), .GCLK(gated_clk_a));
  sg13g2_sdfrbpq_1 a0_reg (.CLK(clk_a), .D(d[0]), .RESET_B(rst_buf), .SCD(scan_in_0_buf), .SCE(enable_buf), .Q(a0_q));
  sg13g2_buf_1 hold_fix (.A(a0_q), .X(a0_q_buf));
  sg13g2_sdfrbpq_1 a1_reg (.CLK(gated_clk_a), .D(a0_q), .RESET_B(rst_buf), .SCD(a0_q_buf), .SCE(enable_buf), .Q(a1_q));
  sg13g2_inv_1 a1_invert (.A(a1_q), .Y(a1_q_n));
  sg13g2_sdfrbpq_2 a2_reg (.CLK(gated_clk_a), .D(a1_q), .RESET_B(rst_buf), .SCD(a1_q_n), .SCE(enable_buf), .Q(a2_q));
  sg13g2_buf_2 output_scan_out_0 (.A(a2_q), .X(scan_out[0]));

  // chain 1, clk_b, ending on a two-flop synchronizer of a2_q
  sg13g2_sdfrbpq_1 b0_reg (.CLK(clk_b), .D(d[1]), .RESET_B(rst_buf), .SCD(scan_in[1]), .SCE(enable_buf), .Q(b0_q));
  sg13g2_sdfrbpq_1 \u_sync.meta_reg  (.CLK(clk_b), .D(a2_q), .RESET_B(rst_buf), .SCD(sync_q), .SCE(enable_buf), .Q(meta_q));
  sg13g2_sdfrbpq_1 \u_sync.q_reg  (.CLK(clk_b), .D(meta_q), .RESET_B(rst_buf), .SCD(b3_q), .SCE(enable_buf), .Q(sync_q));
  sg13g2_sdfrbpq_1 b3_reg (.CLK(clk_b), .D(sync_q), .RESET_B(rst_buf), .SCD(b0_q), .SCE(enable_buf), .Q(b3_q));
  assign scan_out[1] = meta_q;

  assign q = {b3_q, a2_q};
endmodule
