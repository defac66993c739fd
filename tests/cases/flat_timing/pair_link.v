// pair_link: two registers, for the flat timing bad case
module pair_link (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;
  wire clk_leaf;
  wire a_q;
  wire a_d;
  sg13g2_buf_4 cbuf (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 ff_a (.CLK(clk_leaf), .D(din), .RESET_B(rst_n), .Q(a_q));
  sg13g2_buf_1 dbuf (.A(a_q), .X(a_d));
  sg13g2_dfrbpq_1 ff_b (.CLK(clk_leaf), .D(a_d), .RESET_B(rst_n), .Q(dout));
endmodule
