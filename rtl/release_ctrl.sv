// Release pointer and lane masking for the deskew buffers. The read address
// counts the EMB position modulo 32E and is reloaded at every LEMC start, so
// that position p is read R + 2 cycles after the LEMC boundary. A lane is
// released at a pointer wrap only after it has been EMB-locked through the whole
// read period before, and it is masked from the next read once it loses lock.
// A reload that moves the pointer cuts the period short, so it does not count.
module release_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lemc_start,
  input  logic       reinit,
  input  logic [2:0] e_minus1,
  input  logic [7:0] offset,
  input  logic [1:0] emb_lock,
  output logic [7:0] rd_addr,
  output logic [1:0] rd_en,
  output logic [7:0] r1_pos,
  output logic [1:0] lane_valid
);

  // Read pointer
  logic [7:0] last_pos;
  logic [7:0] start_pos;
  logic [7:0] counted_addr;
  logic [7:0] next_addr;
  logic       jump;
  logic       wrap;

  assign last_pos = {e_minus1, 5'd31};
  assign start_pos = (offset == 8'd0) ? 8'd0 : last_pos - offset + 8'd1;
  assign counted_addr = (rd_addr == last_pos) ? 8'd0 : rd_addr + 8'd1;
  assign next_addr = lemc_start ? start_pos : counted_addr;
  assign jump = lemc_start & (start_pos != counted_addr);
  assign wrap = next_addr == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
    end else begin
      rd_addr <= next_addr;
    end
  end

  // Position of the data in R1
  logic [7:0] r0_pos_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_pos_q <= '0;
      r1_pos <= '0;
    end else begin
      r0_pos_q <= rd_addr;
      r1_pos <= r0_pos_q;
    end
  end

  // Lane masking
  logic [1:0] period_locked_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_locked_q <= '0;
      rd_en <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (reinit) begin
          period_locked_q[i] <= 1'b0;
          rd_en[i] <= 1'b0;
        end else if (wrap) begin
          period_locked_q[i] <= 1'b1;
          rd_en[i] <= period_locked_q[i] & emb_lock[i] & !jump;
        end else begin
          period_locked_q[i] <= period_locked_q[i] & emb_lock[i] & !jump;
          rd_en[i] <= rd_en[i] & emb_lock[i];
        end
      end
    end
  end

  assign lane_valid = rd_en;

endmodule
