// Bad case for the scan shift check: a cell that is neither in the kit nor in the netlist
module unknown_cell (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  wire q;
  sg13g2_sdfrbpq_1 a0_reg (.CLK(clk), .D(q), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q));
  vendor_scan_flop a1_reg (.CK(clk), .SI(q), .SE(scan_en), .Q(scan_out));
endmodule
