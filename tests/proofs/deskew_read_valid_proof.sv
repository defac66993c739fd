// deskew_buffer against its mutant with read_valid_q unreset
//
// The SRAM macros are cut and their read data is assumed equal in both
// copies, as in the wr_en_q proof. Outside reset the read data must match;
// with IN_RESET defined it must also match while the reset is asserted.
module deskew_read_valid_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        wr_valid,
  input logic [7:0]  wr_pos,
  input logic [63:0] wr_data,
  input logic [7:0]  rd_addr,
  input logic        rd_en
);

  logic [63:0] original_data;
  logic [63:0] mutant_data;

  deskew_buffer original (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (wr_valid),
    .wr_pos   (wr_pos),
    .wr_data  (wr_data),
    .rd_addr  (rd_addr),
    .rd_en    (rd_en),
    .rd_data  (original_data)
  );

  deskew_buffer_read_valid_reset mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (wr_valid),
    .wr_pos   (wr_pos),
    .wr_data  (wr_data),
    .rd_addr  (rd_addr),
    .rd_en    (rd_en),
    .rd_data  (mutant_data)
  );

  always_comb begin
    assume (mutant.sram_data == original.sram_data);
  end

  // SRAM pins and read data
  always_comb begin
    assert (mutant.u_sram_high.wr_en == original.u_sram_high.wr_en);
    assert (mutant.u_sram_high.rd_en == original.u_sram_high.rd_en);
    assert (mutant.wr_addr_q == original.wr_addr_q);
    assert (mutant.wr_data_q == original.wr_data_q);
`ifdef IN_RESET
    assert (mutant_data == original_data);
`else
    if (rst_n) begin
      assert (mutant_data == original_data);
    end
`endif
  end

endmodule
