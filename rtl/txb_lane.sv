// One 204B transmit lane: four octets a cycle from the crossbar or the link
// sequencer become four 8b/10b code groups. The data is scrambled first, then
// frame and multiframe ends are replaced on the scrambled octets. Each octet is
// then encoded for both starting disparities, together with the disparity flips
// of the octets ahead of it in the word, so the last stage picks every code
// from the running disparity with one XOR and a multiplexer.
module txb_lane #(
  // Kept for the instance names of the link; the lane logic is the same for all four.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE_ID = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data,
  input  logic [1:0]  tx_state,
  input  logic [3:0]  frame_end,
  input  logic [3:0]  mf_end,
  input  logic [31:0] ilas_data,
  input  logic [3:0]  ilas_k,
  input  logic        scr,
  output logic [39:0] code
);

  import jbr_pkg::*;

  // Octet s of a word sits in [8s +: 8] and its flags in bit s, so s = 3 is sent first.

  // R5 scrambler, 1 + x^14 + x^15 over the word from bit 31 down
  logic [14:0] scramble_history;
  logic [46:0] scramble_chain;

  always_comb begin
    scramble_chain = {scramble_history, 32'b0};
    for (int i = 31; i >= 0; i--) begin
      scramble_chain[i] = data[i] ^ scramble_chain[i+14] ^ scramble_chain[i+15];
    end
  end

  logic [31:0] octet_r5;
  logic [3:0] k_r5;
  logic data_r5;
  logic scr_r5;
  logic [3:0] frame_end_r5;
  logic [3:0] mf_end_r5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scramble_history <= '0;
      octet_r5 <= {4{K28_5}};
      k_r5 <= 4'b1111;
      data_r5 <= 1'b0;
      scr_r5 <= 1'b0;
      frame_end_r5 <= '0;
      mf_end_r5 <= '0;
    end else begin
      // history restarts from zero for the first data octet
      if (tx_state == TX_DATA && scr) begin
        scramble_history <= scramble_chain[14:0];
      end else begin
        scramble_history <= '0;
      end
      if (tx_state == TX_DATA) begin
        octet_r5 <= scr ? scramble_chain[31:0] : data;
        k_r5 <= 4'b0000;
      end else if (tx_state == TX_ILAS) begin
        octet_r5 <= ilas_data;
        k_r5 <= ilas_k;
      end else begin
        octet_r5 <= {4{K28_5}};
        k_r5 <= 4'b1111;
      end
      data_r5 <= (tx_state == TX_DATA);
      scr_r5 <= scr;
      frame_end_r5 <= frame_end;
      mf_end_r5 <= mf_end;
    end
  end

  // R6 character replacement
  // Without scrambling a frame end repeats the previous frame's last octet as
  // /F/ only when that octet left as data, and as /A/ at a multiframe end
  // whatever it left as, so the flag of a replaced octet is kept beside it.
  logic [7:0] last_octet;
  logic last_valid;
  logic last_control;
  logic [31:0] octet_replaced;
  logic [3:0] k_replaced;
  logic [7:0] prior_octet;
  logic prior_valid;
  logic prior_control;
  logic [7:0] current;
  logic frame_last;
  logic multiframe_last;

  always_comb begin
    octet_replaced = octet_r5;
    k_replaced = k_r5;
    prior_octet = last_octet;
    prior_valid = last_valid;
    prior_control = last_control;
    for (int s = 3; s >= 0; s--) begin
      current = octet_r5[8*s +: 8];
      frame_last = data_r5 && frame_end_r5[s];
      multiframe_last = frame_last && mf_end_r5[s];
      if (scr_r5) begin
        // /F/ and /A/ carry the scrambled value, so only the K flag changes
        if (frame_last && !multiframe_last && current == K28_7) begin
          k_replaced[s] = 1'b1;
        end
        if (multiframe_last && current == K28_3) begin
          k_replaced[s] = 1'b1;
        end
      end else if (frame_last && prior_valid && current == prior_octet && (multiframe_last || !prior_control)) begin
        octet_replaced[8*s +: 8] = multiframe_last ? K28_3 : K28_7;
        k_replaced[s] = 1'b1;
      end
      if (frame_last) begin
        prior_octet = current;
        prior_valid = 1'b1;
        prior_control = k_replaced[s];
      end
    end
  end

  logic [31:0] octet_r6;
  logic [3:0] k_r6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_octet <= '0;
      last_valid <= 1'b0;
      last_control <= 1'b0;
      // reset to /K/ so the first words after reset are CGS, not D0.0
      octet_r6 <= {4{K28_5}};
      k_r6 <= 4'b1111;
    end else begin
      last_octet <= prior_octet;
      last_valid <= data_r5 && prior_valid;
      last_control <= data_r5 && prior_control;
      octet_r6 <= octet_replaced;
      k_r6 <= k_replaced;
    end
  end

  // R7 code groups for both starting disparities
  logic [10:0] from_negative [4];
  logic [10:0] from_positive [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      from_negative[s] = encode_8b10b(octet_r6[8*s +: 8], k_r6[s], 1'b0);
      from_positive[s] = encode_8b10b(octet_r6[8*s +: 8], k_r6[s], 1'b1);
    end
  end

  // Disparity flips of the octets sent ahead of each octet in the word
  logic [3:0] flip_ahead;
  logic word_flip;

  always_comb begin
    word_flip = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      flip_ahead[s] = word_flip;
      word_flip = word_flip ^ from_negative[s][10];
    end
  end

  logic [9:0] code_negative [4];
  logic [9:0] code_positive [4];
  logic [3:0] flip_ahead_r7;
  logic word_flip_r7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        code_negative[s] <= '0;
        code_positive[s] <= '0;
      end
      flip_ahead_r7 <= '0;
      word_flip_r7 <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        code_negative[s] <= from_negative[s][9:0];
        code_positive[s] <= from_positive[s][9:0];
      end
      flip_ahead_r7 <= flip_ahead;
      word_flip_r7 <= word_flip;
    end
  end

  // R8 running disparity selection and output register
  logic running_disparity;
  logic [39:0] code_selected;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      code_selected[10*s +: 10] = (running_disparity ^ flip_ahead_r7[s]) ? code_positive[s] : code_negative[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_disparity <= 1'b0;
      code <= '0;
    end else begin
      running_disparity <= running_disparity ^ word_flip_r7;
      code <= code_selected;
    end
  end

endmodule
