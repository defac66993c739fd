// One 204C receive lane. The PHY word is registered at the west pins (W0) next
// to the word before it (W0P), and the 66-bit block is cut out of the two at the
// slip offset that the block lock state machine finds from the sync headers. The
// aligned block is descrambled and leaves on wr_data without a register of its
// own: the deskew buffer's W2 registers at the SRAM pins take it directly, so
// that a bit held in W0P is written at the fourth edge after its cycle on the
// pins. A 32-bit sync header window finds the multiblock, checks its fixed bits,
// the CRC-12 and the EoEMB bit, and gives each block its position within the
// extended multiblock.
module rxc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] block,
  input  logic [2:0]  e_minus1,
  input  logic        reinit,
  output logic        wr_valid,
  output logic [7:0]  wr_pos,
  output logic [63:0] wr_data,
  output logic        blk_lock,
  output logic        hdr_lock,
  output logic        emb_lock,
  output logic        hdr_error,
  output logic        crc_error,
  output logic        emb_error
);

  // CRC-12 x^12 + x^11 + x^3 + x^2 + x + 1, MSB first
  localparam logic [11:0] CRC_POLY = 12'h80F;

  function automatic logic [11:0] crc_serial(input logic [11:0] seed, input logic [63:0] payload);
    logic [11:0] crc;
    crc = seed;
    for (int i = 63; i >= 0; i--) begin
      crc = {crc[10:0], 1'b0} ^ ({12{crc[11] ^ payload[i]}} & CRC_POLY);
    end
    return crc;
  endfunction

  // Bit j of the CRC after one block, split into the payload part and the
  // part carried from the previous state. Computed at elaboration so that
  // each bit is a flat XOR of the masked inputs.
  function automatic logic [767:0] payload_masks();
    logic [767:0] mask;
    logic [11:0] crc;
    for (int i = 0; i < 64; i++) begin
      crc = crc_serial(12'd0, 64'd1 << i);
      for (int j = 0; j < 12; j++) begin
        mask[64 * j + i] = crc[j];
      end
    end
    return mask;
  endfunction

  function automatic logic [143:0] state_masks();
    logic [143:0] mask;
    logic [11:0] crc;
    for (int i = 0; i < 12; i++) begin
      crc = crc_serial(12'd1 << i, 64'd0);
      for (int j = 0; j < 12; j++) begin
        mask[12 * j + i] = crc[j];
      end
    end
    return mask;
  endfunction

  localparam logic [767:0] PAYLOAD_MASK = payload_masks();
  localparam logic [143:0] STATE_MASK = state_masks();

  // W0 and W0P capture. Bit 65 of the previous word is never part of a block
  // (the offset is at most 65), so W0P keeps bits 64:0 only.
  logic [1:0]  word_header_q;
  logic [63:0] word_payload_q;
  logic [64:0] previous_q;

  // With offset 0 after reset the aligned header is W0[65:64], so those two
  // bits reset to a valid header, which keeps X out of the lock state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_header_q <= 2'b01;
    end else begin
      word_header_q <= block[65:64];
    end
  end

  always_ff @(posedge clk) begin
    word_payload_q <= block[63:0];
    previous_q <= {word_header_q[0], word_payload_q};
  end

  // Aligner, {W0P, W0}[65+s -: 66] as a shift right by s in seven mux levels,
  // widest first. Each level keeps only the bits that an offset of at most 65
  // can still select, which also bounds the 64 level. No register follows the
  // aligner, because one there would add a cycle to the pins to buffer
  // latency, so the descrambler and the W2 registers sit behind the seven mux
  // levels.
  logic [6:0]   slip_q;
  logic [130:0] stream;
  logic [128:0] shift_64;
  logic [96:0]  shift_32;
  logic [80:0]  shift_16;
  logic [72:0]  shift_8;
  logic [68:0]  shift_4;
  logic [66:0]  shift_2;
  logic [65:0]  aligned;
  logic [1:0]   header;
  logic [63:0]  payload;

  assign stream = {previous_q, word_header_q, word_payload_q};

  always_comb begin
    shift_64 = stream[128:0];
    if (slip_q[6]) begin
      shift_64[66:0] = stream[130:64];
    end
    shift_32 = slip_q[5] ? shift_64[128:32] : shift_64[96:0];
    shift_16 = slip_q[4] ? shift_32[96:16] : shift_32[80:0];
    shift_8 = slip_q[3] ? shift_16[80:8] : shift_16[72:0];
    shift_4 = slip_q[2] ? shift_8[72:4] : shift_8[68:0];
    shift_2 = slip_q[1] ? shift_4[68:2] : shift_4[66:0];
    aligned = slip_q[0] ? shift_2[66:1] : shift_2[65:0];
  end

  assign header = aligned[65:64];
  assign payload = aligned[63:0];

  // Block lock on the aligned header: 64 valid headers in a row to lock, 16
  // invalid in a window of 64 blocks to lose it. The block after a slip is
  // already cut at the new offset but is not counted, and neither is the one
  // formed in the first cycle after reset from the reset value of W0.
  logic       header_bad;
  logic       blk_lock_q;
  logic       skip_q;
  logic [5:0] block_count_q;
  logic [3:0] invalid_count_q;
  logic       window_end;
  logic       lock_found;
  logic       lock_lost;
  logic       slip;

  assign header_bad = header[1] == header[0];
  assign window_end = block_count_q == 6'd63;
  assign lock_found = !blk_lock_q & !skip_q & !header_bad & window_end;
  assign lock_lost = blk_lock_q & header_bad & (invalid_count_q == 4'd15);
  assign slip = (!blk_lock_q & !skip_q & header_bad) | lock_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_lock_q <= 1'b0;
      skip_q <= 1'b1;
      slip_q <= '0;
      block_count_q <= '0;
      invalid_count_q <= '0;
    end else begin
      skip_q <= slip;
      if (slip) begin
        slip_q <= (slip_q == 7'd65) ? 7'd0 : slip_q + 7'd1;
      end
      if (lock_found) begin
        blk_lock_q <= 1'b1;
      end else if (lock_lost) begin
        blk_lock_q <= 1'b0;
      end
      if (slip || lock_found || (blk_lock_q && window_end)) begin
        block_count_q <= '0;
        invalid_count_q <= '0;
      end else if (blk_lock_q || !skip_q) begin
        block_count_q <= block_count_q + 6'd1;
        invalid_count_q <= invalid_count_q + {3'd0, header_bad};
      end
    end
  end

  // Descrambler, d[n] = s[n] ^ s[n-39] ^ s[n-58] in transmit order
  logic [57:0]  history_q;
  logic [121:0] history_wide;
  logic [63:0]  descrambled;

  assign history_wide = {history_q, payload};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q <= '0;
    end else begin
      history_q <= payload[57:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      descrambled[i] = payload[i] ^ history_wide[i + 39] ^ history_wide[i + 58];
    end
  end

  // Sync header window, newest bit in [31]. Bits 2:0 are never looked at.
  logic        sync_bit;
  logic [31:4] sync_window_q;
  logic [31:3] sync_window;
  logic        fixed_match;

  assign sync_bit = header[1] & ~header[0];
  assign sync_window = {sync_bit, sync_window_q};

  assign fixed_match = sync_window[3] & sync_window[7] & sync_window[11] & sync_window[15]
                     & sync_window[19] & sync_window[23] & sync_window[31]
                     & ~(|sync_window[18:16]) & ~(|sync_window[21:20]) & ~(|sync_window[30:24]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_window_q <= '0;
    end else begin
      sync_window_q <= sync_window[31:4];
    end
  end

  // Multiblock position and lock state. Both locks run only while the lane
  // is block-locked and drop in the same cycle as block lock.
  logic       candidate_q;
  logic [4:0] block_index_q;
  logic [2:0] multiblock_q;
  logic       hdr_lock_q;
  logic       emb_lock_q;
  logic       eoemb_seen_q;
  logic       fixed_miss_q;
  logic       block_end;
  logic       block_eoemb;
  logic       block_crc;
  logic       last_multiblock;
  logic       fixed_error;
  logic       eoemb_error;

  assign block_end = block_index_q == 5'd31;
  assign block_eoemb = block_index_q == 5'd22;
  assign block_crc = block_index_q == 5'd14;
  assign last_multiblock = multiblock_q == e_minus1;
  assign fixed_error = hdr_lock_q & block_end & ~fixed_match;
  assign eoemb_error = emb_lock_q & block_eoemb & (sync_bit != last_multiblock);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= 1'b0;
      block_index_q <= '0;
      hdr_lock_q <= 1'b0;
      fixed_miss_q <= 1'b0;
    end else if (!blk_lock_q || lock_lost) begin
      candidate_q <= 1'b0;
      block_index_q <= '0;
      hdr_lock_q <= 1'b0;
      fixed_miss_q <= 1'b0;
    end else if (!hdr_lock_q) begin
      if (!candidate_q) begin
        candidate_q <= fixed_match;
        block_index_q <= '0;
      end else begin
        candidate_q <= !block_end;
        hdr_lock_q <= block_end & fixed_match;
        block_index_q <= block_index_q + 5'd1;
      end
      fixed_miss_q <= 1'b0;
    end else begin
      block_index_q <= block_index_q + 5'd1;
      if (block_end) begin
        fixed_miss_q <= !fixed_match;
        if (!fixed_match && fixed_miss_q) begin
          hdr_lock_q <= 1'b0;
          candidate_q <= 1'b0;
        end
      end
    end
  end

  // EMB lock, taken at the end of a multiblock that carried EoEMB
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiblock_q <= '0;
      emb_lock_q <= 1'b0;
      eoemb_seen_q <= 1'b0;
    end else if (reinit || lock_lost || !hdr_lock_q || fixed_error || eoemb_error) begin
      emb_lock_q <= 1'b0;
      eoemb_seen_q <= 1'b0;
    end else if (emb_lock_q) begin
      if (block_end) begin
        multiblock_q <= last_multiblock ? 3'd0 : multiblock_q + 3'd1;
      end
    end else if (block_eoemb) begin
      eoemb_seen_q <= sync_bit;
    end else if (block_end && eoemb_seen_q) begin
      emb_lock_q <= 1'b1;
      eoemb_seen_q <= 1'b0;
      multiblock_q <= '0;
    end
  end

  // CRC-12 in two stages: the payload part of each block is registered one
  // cycle after W0, and the running sum takes it one cycle later. The sum of
  // a whole multiblock is held until block 14 of the next one.
  logic [11:0] crc_part_q;
  logic        crc_first_q;
  logic        crc_last_q;
  logic [11:0] crc_sum_q;
  logic [11:0] crc_sum;
  logic [11:0] crc_done_q;
  logic        crc_done_valid_q;
  logic [11:0] crc_received;
  logic        crc_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_part_q <= '0;
      crc_first_q <= 1'b0;
      crc_last_q <= 1'b0;
    end else begin
      for (int j = 0; j < 12; j++) begin
        crc_part_q[j] <= ^(payload & PAYLOAD_MASK[64 * j +: 64]);
      end
      crc_first_q <= block_index_q == 5'd0;
      crc_last_q <= hdr_lock_q & block_end;
    end
  end

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      crc_sum[j] = crc_part_q[j] ^ (^(crc_sum_q & STATE_MASK[12 * j +: 12] & {12{!crc_first_q}}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_sum_q <= '0;
    end else begin
      crc_sum_q <= crc_sum;
    end
  end

  // CRC field of the next multiblock: sync bits of blocks 0-2, 4-6, 8-10, 12-14
  assign crc_received = {sync_window[17], sync_window[18], sync_window[19],
                         sync_window[21], sync_window[22], sync_window[23],
                         sync_window[25], sync_window[26], sync_window[27],
                         sync_window[29], sync_window[30], sync_window[31]};
  assign crc_check = hdr_lock_q & crc_done_valid_q & block_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_done_q <= '0;
      crc_done_valid_q <= 1'b0;
    end else begin
      if (crc_last_q) begin
        crc_done_q <= crc_sum;
      end
      if (!hdr_lock_q || crc_check) begin
        crc_done_valid_q <= 1'b0;
      end else if (crc_last_q) begin
        crc_done_valid_q <= 1'b1;
      end
    end
  end

  // Write port of the block in the same cycle as its W0 and W0P bits. The
  // position and the write enable come from the framing state of this block.
  assign wr_data = descrambled;
  assign wr_valid = emb_lock_q;
  assign wr_pos = {multiblock_q, block_index_q};

  // Event registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_error <= 1'b0;
      crc_error <= 1'b0;
      emb_error <= 1'b0;
    end else begin
      hdr_error <= blk_lock_q & header_bad;
      crc_error <= crc_check & (crc_received != crc_done_q);
      emb_error <= fixed_error | eoemb_error;
    end
  end

  assign blk_lock = blk_lock_q;
  assign hdr_lock = hdr_lock_q;
  assign emb_lock = emb_lock_q;

endmodule
