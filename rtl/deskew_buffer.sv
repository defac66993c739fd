// Deskew buffer of one lane: two 256x32 SRAMs side by side for the 64-bit block
module deskew_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [7:0]  wr_pos,
  input  logic [63:0] wr_data,
  input  logic [7:0]  rd_addr,
  input  logic        rd_en,
  output logic [63:0] rd_data
);

  // W2 registers at the SRAM pins
  logic        wr_en_q;
  logic [7:0]  wr_addr_q;
  logic [63:0] wr_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= wr_pos;
    wr_data_q <= wr_data;
  end

  // octets 0-3 in the high macro, 4-7 in the low one
  logic [63:0] sram_data;

  sram_2p_256x32 u_sram_high (
    .clk(clk),
    .wr_en(wr_en_q),
    .wr_addr(wr_addr_q),
    .wr_data(wr_data_q[63:32]),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(sram_data[63:32])
  );

  sram_2p_256x32 u_sram_low (
    .clk(clk),
    .wr_en(wr_en_q),
    .wr_addr(wr_addr_q),
    .wr_data(wr_data_q[31:0]),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(sram_data[31:0])
  );

  // R1 registers at the SRAM data pins. The mask is applied after them, so
  // that the SRAM access path has no gate in it; rd_data is the same as if
  // R1 had loaded zeros.
  logic [63:0] read_q;
  logic        read_enable_q;
  logic        read_valid_q;

  always_ff @(posedge clk) begin
    read_q <= sram_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_enable_q <= rd_en;
      read_valid_q <= read_enable_q;
    end
  end

  assign rd_data = read_q & {64{read_valid_q}};

endmodule
