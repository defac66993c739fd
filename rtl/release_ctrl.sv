// Release pointer and lane masking for the deskew buffers. The read address
// counts the EMB position modulo 32E and is reloaded at every LEMC start, so
// that position p is read R + 2 cycles after the LEMC boundary. A lane is
// released at a pointer wrap only after it has been EMB-locked through the whole
// read period before, and it is masked from the next read once it loses lock.
// A reload that moves the pointer cuts the period short, so it does not count.
// The pointer also judges R against the lanes' arrival: at each lane's EMB start
// it records how long position 0 will wait in the buffer before it is read,
// and with both lanes timed an R that reads them from different EMBs, or one
// on its write edge, is an offset fault, which holds the link in CGS.
module release_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lemc_start,
  input  logic       reinit,
  input  logic [2:0] e_minus1,
  input  logic [7:0] offset,
  input  logic [1:0] emb_lock,
  input  logic [1:0] emb_start,
  output logic [7:0] rd_addr,
  output logic [1:0] rd_en,
  output logic [7:0] r1_pos,
  output logic [1:0] lane_valid,
  output logic       offset_fault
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

  // Offset check. emb_start is high in the cycle in which a lane's block 0 is
  // in W0 and W0P; it is written at the end of the next cycle and is read when
  // rd_addr next shows 0, that is last_pos - rd_addr cycles after its write
  // edge. slack[i] is that wait less one, modulo 32E, and a slack of 32E - 1
  // (a wait of 0) is a read on the write edge. The lanes are read from the same
  // EMB when the early lane's slack is at most 32E - 2 and exceeds the late
  // lane's by at most 16E, the specified lane skew; at exactly 16E lane 0
  // counts as early. The same arithmetic as the top's SNAP_PHASE fault, taken
  // here from the read pointer itself.
  logic [7:0] slack [2];
  logic [1:0] slack_valid;
  logic [7:0] half_emb;
  logic [7:0] lead01;
  logic [7:0] lead10;
  logic       lane0_early;
  logic       offset_good;

  assign half_emb = {1'b0, e_minus1, 4'd0} + 8'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slack[0] <= '0;
      slack[1] <= '0;
      slack_valid <= '0;
      offset_fault <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (emb_start[i]) begin
          slack[i] <= (rd_addr == last_pos) ? last_pos : last_pos - 8'd1 - rd_addr;
        end
      end
      slack_valid <= emb_lock & (slack_valid | emb_start) & {2{!reinit}};
      offset_fault <= (&slack_valid) & !offset_good;
    end
  end

  assign lead01 = slack[0] - slack[1];
  assign lead10 = slack[1] - slack[0];
  assign lane0_early = slack[0] >= slack[1];

  always_comb begin
    if (lane0_early) begin
      offset_good = lead01 <= half_emb && slack[0] != last_pos;
    end else begin
      offset_good = lead10 < half_emb && slack[1] != last_pos;
    end
  end

endmodule
