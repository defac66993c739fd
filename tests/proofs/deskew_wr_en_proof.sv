// deskew_buffer against its mutant with wr_en_q unreset
//
// The SRAM macros are cut. Their read data is assumed equal in both copies,
// which holds while the asserted pin equality holds, because the read data of
// a cycle depends only on the pins at earlier edges.
module deskew_wr_en_proof (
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

  deskew_buffer_wr_en_reset mutant (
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

  // Environment. The driving lane resets wr_valid with the buffer. Unless
  // WRITE_AT_RESET is defined, the reset also asserts only after a cycle
  // without a write, so that no write is in flight at the SRAM pins.
  logic previous_rst_n;
  logic previous_wr_valid;

  always_ff @(posedge clk) begin
    previous_rst_n <= rst_n;
    previous_wr_valid <= wr_valid;
  end

  always_comb begin
    if (!rst_n) begin
      assume (!wr_valid);
    end
`ifndef WRITE_AT_RESET
    if (!rst_n && previous_rst_n) begin
      assume (!previous_wr_valid);
    end
`endif
  end

  // SRAM pins and read data
  always_comb begin
    assert (mutant.u_sram_high.wr_en == original.u_sram_high.wr_en);
    assert (mutant.u_sram_low.wr_en == original.u_sram_low.wr_en);
    assert (mutant.wr_addr_q == original.wr_addr_q);
    assert (mutant.wr_data_q == original.wr_data_q);
    assert (mutant_data == original_data);
  end

endmodule
