// Link sequencing of the four 204B lanes: code group sync, four multiframes of
// ILAS, then user data. The multiframe start from lmfc_start is delayed so that
// a framing stage runs one cycle ahead of the crossbar output register, and
// the state, frame and multiframe ends and the ILAS octets are registered
// from it in step with that register. In CGS the ILAS octets carry /K/.
module txb_link_fsm
  import jbr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lmfc_start,
  input  logic         sync_n,
  input  logic         lanes_ready,
  input  logic         reinit,
  input  logic [4:0]   f_minus1,
  input  logic [4:0]   k_minus1,
  input  logic         scr,
  input  logic [7:0]   m_minus1,
  input  logic [4:0]   n_minus1,
  input  logic [4:0]   np_minus1,
  input  logic [4:0]   s_minus1,
  input  logic [7:0]   did,
  input  logic [3:0]   bid,
  input  logic [1:0]   cs,
  input  logic         hd,
  output logic [1:0]   tx_state,
  output logic [3:0]   frame_end,
  output logic [3:0]   mf_end,
  output logic [127:0] ilas_data,
  output logic [15:0]  ilas_k
);

  // Multiframe start, delayed to the framing stage. After a reinit only the
  // new grid counts, so older starts in flight are dropped.
  logic [4:0] lmfc_delay_q;
  logic       mf_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lmfc_delay_q <= '0;
    end else if (reinit) begin
      lmfc_delay_q <= {4'd0, lmfc_start};
    end else begin
      lmfc_delay_q <= {lmfc_delay_q[3:0], lmfc_start};
    end
  end

  assign mf_last = lmfc_delay_q[4];

  // Framing stage, one cycle ahead of the outputs. A masked lane counts as a
  // SYNC~ request, so no masked word is sent in DATA and the link waits in
  // CGS until both lanes are released.
  logic       sync_ready;
  logic [1:0] state_q;
  logic [1:0] ilas_count_q;
  logic       seen_low_q;
  logic       cgs_whole_q;
  logic [5:0] word_q;
  logic [4:0] frame_octet_q;
  logic       go_ilas;
  logic [1:0] next_state;

  assign sync_ready = sync_n & lanes_ready;
  assign go_ilas = mf_last & (state_q == TX_CGS) & cgs_whole_q & seen_low_q & sync_ready;

  always_comb begin
    next_state = state_q;
    if (reinit) begin
      next_state = TX_CGS;
    end else if (state_q == TX_CGS) begin
      if (go_ilas) begin
        next_state = TX_ILAS;
      end
    end else if (!sync_ready) begin
      next_state = TX_CGS;
    end else if (state_q == TX_ILAS && mf_last && ilas_count_q == 2'd3) begin
      next_state = TX_DATA;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= TX_CGS;
      ilas_count_q <= '0;
      seen_low_q <= 1'b0;
      cgs_whole_q <= 1'b0;
    end else begin
      state_q <= next_state;
      if (go_ilas) begin
        ilas_count_q <= '0;
      end else if (mf_last) begin
        ilas_count_q <= ilas_count_q + 2'd1;
      end
      seen_low_q <= (seen_low_q | !sync_ready) & !go_ilas & !reinit;
      cgs_whole_q <= (next_state == TX_CGS) & !reinit & (mf_last | ((state_q == TX_CGS) & cgs_whole_q));
    end
  end

  // Word and frame position
  logic [5:0] frame_octets;
  logic [6:0] two_frames;
  logic [5:0] octet_plus4;
  logic [4:0] next_frame_octet;

  assign frame_octets = {1'b0, f_minus1} + 6'd1;
  assign two_frames = {frame_octets, 1'b0};
  assign octet_plus4 = {1'b0, frame_octet_q} + 6'd4;

  always_comb begin
    if (f_minus1 == 5'd0) begin
      next_frame_octet = '0;
    end else if ({1'b0, octet_plus4} >= two_frames) begin
      next_frame_octet = 5'({1'b0, octet_plus4} - two_frames);
    end else if (octet_plus4 >= frame_octets) begin
      next_frame_octet = 5'(octet_plus4 - frame_octets);
    end else begin
      next_frame_octet = octet_plus4[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      frame_octet_q <= '0;
    end else if (mf_last) begin
      word_q <= '0;
      frame_octet_q <= '0;
    end else begin
      word_q <= word_q + 6'd1;
      frame_octet_q <= next_frame_octet;
    end
  end

  // Frame ends of the four slots; for F below 4 a word holds several
  logic [3:0] frame_end_next;
  logic [6:0] slot_octet;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_octet = 7'(frame_octet_q) + 7'(k);
      frame_end_next[3 - k] = (slot_octet == 7'(f_minus1))
                            | (slot_octet == 7'(two_frames) - 7'd1)
                            | (slot_octet == 7'(frame_octets) * 7'd3 - 7'd1)
                            | (slot_octet == {f_minus1, 2'b11});
    end
  end

  // Configuration octets 0 to 13; octets 2 (LID) and 13 (FCHK) depend on the lane
  logic [7:0] config_octet [14];
  logic [7:0] checksum_q;
  logic [7:0] checksum;

  always_comb begin
    config_octet[0] = did;
    config_octet[1] = {4'd0, bid};
    config_octet[2] = 8'd0;
    config_octet[3] = {scr, 2'd0, 5'd3};
    config_octet[4] = {3'd0, f_minus1};
    config_octet[5] = {3'd0, k_minus1};
    config_octet[6] = m_minus1;
    config_octet[7] = {cs, 1'b0, n_minus1};
    config_octet[8] = {3'b001, np_minus1};
    config_octet[9] = {3'b001, s_minus1};
    config_octet[10] = {hd, 7'd0};
    config_octet[11] = 8'd0;
    config_octet[12] = 8'd0;
    config_octet[13] = 8'd0;
  end

  // FCHK sums the fields as numbers, not the octets that carry them. L - 1 = 3,
  // SUBCLASSV = 1 and JESDV = 1 are constants, and the lane adds its LID.
  assign checksum = did + 8'(bid) + 8'(scr) + 8'd5 + 8'(f_minus1) + 8'(k_minus1) + m_minus1
                  + 8'(cs) + 8'(n_minus1) + 8'(np_minus1) + 8'(s_minus1) + 8'(hd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checksum_q <= '0;
    end else begin
      checksum_q <= checksum;
    end
  end

  // ILAS octets per lane and slot
  logic [127:0] ilas_next;
  logic [15:0]  ilas_k_next;
  logic [7:0]   position;
  logic [7:0]   octet;
  logic         control;
  logic         config_mf;

  assign config_mf = ilas_count_q == 2'd1;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        position = {word_q, 2'(k)};
        octet = position;
        control = 1'b0;
        if (state_q == TX_CGS) begin
          octet = K28_5;
          control = 1'b1;
        end else if (state_q == TX_DATA) begin
          octet = 8'd0;
        end else if (position == 8'd0) begin
          octet = K28_0;
          control = 1'b1;
        end else if (mf_last && k == 3) begin
          octet = K28_3;
          control = 1'b1;
        end else if (config_mf && position == 8'd1) begin
          octet = K28_4;
          control = 1'b1;
        end else if (config_mf && position == 8'd4) begin
          octet = 8'(l);
        end else if (config_mf && position == 8'd15) begin
          octet = checksum_q + 8'(l);
        end else if (config_mf && position <= 8'd15) begin
          octet = config_octet[4'(position - 8'd2)];
        end
        ilas_next[32 * l + 31 - 8 * k -: 8] = octet;
        ilas_k_next[4 * l + 3 - k] = control;
      end
    end
  end

  // Outputs, in step with the crossbar output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= TX_CGS;
      frame_end <= '0;
      mf_end <= '0;
      ilas_data <= {16{K28_5}};
      ilas_k <= '1;
    end else begin
      tx_state <= state_q;
      frame_end <= frame_end_next;
      mf_end <= {3'd0, mf_last};
      ilas_data <= ilas_next;
      ilas_k <= ilas_k_next;
    end
  end

endmodule
