// pair_top: two copies of pair_link between an input and an output register
module pair_top (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;
  wire clk_top;
  wire in_q;
  wire mid;
  wire link_q;
  sg13g2_buf_8 tbuf (.A(clk), .X(clk_top));
  sg13g2_dfrbpq_1 ff_in (.CLK(clk_top), .D(din), .RESET_B(rst_n), .Q(in_q));
  pair_link u_link0 (.clk(clk_top), .rst_n(rst_n), .din(in_q), .dout(mid));
  pair_link u_link1 (.clk(clk_top), .rst_n(rst_n), .din(mid), .dout(link_q));
  sg13g2_dfrbpq_1 ff_out (.CLK(clk_top), .D(link_q), .RESET_B(rst_n), .Q(dout));
endmodule
