// deskew_buffer at a reset asserted between two clock edges
//
// A block still in the W2 registers when the reset asserts must not reach the
// SRAM, and rd_data must fall to zero before the next edge. The lane drops
// wr_valid with the same reset, so the bench does too. UNIT selects the
// module, so that make can run the bench on a mutated copy as well.
`ifndef UNIT
`define UNIT deskew_buffer
`endif

module deskew_reset_tb;

  localparam logic [63:0] OLD_BLOCK = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] NEW_BLOCK = 64'hFEDC_BA98_7654_3210;
  localparam logic [7:0]  POSITION = 8'd5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic [7:0]  wr_pos = '0;
  logic [63:0] wr_data = '0;
  logic [7:0]  rd_addr = '0;
  logic        rd_en = 1'b0;
  logic [63:0] rd_data;

  `UNIT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (wr_valid),
    .wr_pos   (wr_pos),
    .wr_data  (wr_data),
    .rd_addr  (rd_addr),
    .rd_en    (rd_en),
    .rd_data  (rd_data)
  );

  always #5 clk = ~clk;

  int errors = 0;

  task automatic write_block(input logic [7:0] position, input logic [63:0] block);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_pos = position;
    wr_data = block;
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  initial begin
    // reset, then the old block at POSITION
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    write_block(POSITION, OLD_BLOCK);
    repeat (3) @(negedge clk);

    // The new block is in W2 when the reset asserts, 2 ns after the edge.
    @(negedge clk);
    wr_valid = 1'b1;
    wr_pos = POSITION;
    wr_data = NEW_BLOCK;
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    wr_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // read POSITION back, valid after the second edge
    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = POSITION;
    repeat (2) @(posedge clk);
    #1;
    if (rd_data !== OLD_BLOCK) begin
      $display("FAIL deskew_reset_tb: read %h after the reset, expected %h; the write in flight at the reset was stored",
               rd_data, OLD_BLOCK);
      errors++;
    end

    // Reads go on, and the reset asserts 2 ns after an edge.
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    if (rd_data !== 64'd0) begin
      $display("FAIL deskew_reset_tb: rd_data %h with the reset asserted, expected 0", rd_data);
      errors++;
    end
    @(negedge clk);
    rd_en = 1'b0;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    if (errors == 0) begin
      $display("PASS deskew_reset_tb");
    end
    $finish;
  end

endmodule
