// Unit bench: remap_xbar against the frame order of section 7 for every usable F
module remap_xbar_tb;
  parameter int WINDOW_NIBBLES = 64;
  parameter bit BAD_CASE = 1'b0;

  localparam logic [31:0] F_MASK = jbr_pkg::xbar_f_mask(WINDOW_NIBBLES);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] f_minus1;
  logic [63:0] lane0_data;
  logic [63:0] lane1_data;
  logic [7:0] data_pos;
  logic [127:0] tx_data;

  remap_xbar #(.WINDOW_NIBBLES(WINDOW_NIBBLES)) dut (.*);

  // Global octet index of a frame octet, modulo 256
  function automatic logic [7:0] frame_octet(int f, int e, int emb, int frame, int octet);
    return 8'((emb * (128 * e / f) + frame) * 4 * f + octet);
  endfunction

  function automatic logic [63:0] input_block(int f, int e, int lane, int block);
    logic [63:0] data;
    int emb;
    int position;
    int m;
    emb = block / (32 * e);
    position = block % (32 * e);
    for (int j = 0; j < 8; j++) begin
      m = 8 * position + j;
      data[63-8*j -: 8] = frame_octet(f, e, emb, m / (2 * f), lane * 2 * f + m % (2 * f));
    end
    return data;
  endfunction

  function automatic logic [127:0] output_word(int f, int e, int block);
    logic [127:0] data;
    int emb;
    int position;
    int n;
    emb = block / (32 * e);
    position = block % (32 * e);
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        n = 4 * position + k;
        data[32*l+31-8*k -: 8] = frame_octet(f, e, emb, n / f, l * f + n % f);
      end
    end
    return data;
  endfunction

  int errors = 0;
  int checks = 0;
  int tested = 0;
  int e;
  logic [127:0] expected;

  always #5 clk = ~clk;

  initial begin
    // sets listed as supported must be usable
    if (WINDOW_NIBBLES == 48 && (F_MASK & 32'h0000_000F) != 32'h0000_000F) errors++;
    if (WINDOW_NIBBLES == 64 && (F_MASK & 32'h0000_00AF) != 32'h0000_00AF) errors++;
    if (WINDOW_NIBBLES == 96 && (F_MASK & 32'h0000_08AF) != 32'h0000_08AF) errors++;
    for (int f = 1; f <= 32; f++) begin
      if (F_MASK[f-1]) begin
        e = 1;
        while ((128 * e) % f != 0) e++;
        f_minus1 = 5'(f - 1);
        tested++;
        for (int c = 0; c < 3 * 32 * e + 8; c++) begin
          @(negedge clk);
          lane0_data = input_block(f, e, 0, c);
          lane1_data = input_block(f, e, 1, c);
          data_pos = 8'(c % (32 * e));
          if (c >= 7) begin
            expected = output_word(f, e, BAD_CASE ? c - 3 : c - 4);
            checks++;
            if (tx_data !== expected) begin
              errors++;
              if (errors < 10) $display("F=%0d cycle %0d: got %h expected %h", f, c, tx_data, expected);
            end
          end
        end
      end
    end
    $display("remap_xbar WINDOW_NIBBLES=%0d: F mask %h, %0d sets, %0d words checked", WINDOW_NIBBLES, F_MASK, tested, checks);
    if (errors == 0 && checks > 0) $display("1 passed, 0 failed");
    else $fatal(1, "0 passed, 1 failed");
    $finish;
  end
endmodule
