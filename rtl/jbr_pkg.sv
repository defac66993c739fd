// Shared constants and functions of the bridge
// Each level uses only part of the package, so unused constants are expected.
/* verilator lint_off UNUSEDPARAM */
package jbr_pkg;

  // crossbar window size
  parameter int WINDOW_NIBBLES = 96;

  // 204B link state
  localparam logic [1:0] TX_CGS = 2'd0;
  localparam logic [1:0] TX_ILAS = 2'd1;
  localparam logic [1:0] TX_DATA = 2'd2;

  // control characters, sent with the K flag set
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  // parameter set after reset
  localparam logic [4:0] F_MINUS1_RESET = 5'd3;
  localparam logic [4:0] K_MINUS1_RESET = 5'd31;
  localparam logic [2:0] E_MINUS1_RESET = 3'd0;
  localparam logic SCR_RESET = 1'b0;
  localparam logic [7:0] M_MINUS1_RESET = 8'd7;
  localparam logic [4:0] N_MINUS1_RESET = 5'd15;
  localparam logic [4:0] NP_MINUS1_RESET = 5'd15;
  localparam logic [4:0] S_MINUS1_RESET = 5'd0;
  localparam logic [7:0] DID_RESET = 8'd0;
  localparam logic [3:0] BID_RESET = 4'd0;
  localparam logic [1:0] CS_RESET = 2'd0;
  localparam logic HD_RESET = 1'b0;
  localparam logic [7:0] OFFSET_RESET = 8'd16;

  // crossbar window in octet ages per input lane
  function automatic int window_age_low(int window_nibbles);
    return 12 - window_nibbles / 8;
  endfunction

  function automatic int window_age_high(int window_nibbles);
    return 11 + window_nibbles / 8;
  endfunction

  // Repeat period of the select pattern, in cycles
  function automatic int pattern_period(int frame_octets);
    int common;
    common = 4;
    while (frame_octets % common != 0) begin
      common = common / 2;
    end
    return frame_octets / common;
  endfunction

  // Age of the source octet for output lane, slot and EMB position
  function automatic int source_age(int frame_octets, int position, int lane, int slot);
    int octet;
    int frame;
    int lane_octet;
    int source_octet;
    octet = 4 * position + slot;
    frame = octet / frame_octets;
    lane_octet = lane * frame_octets + octet % frame_octets;
    source_octet = frame * 2 * frame_octets + lane_octet % (2 * frame_octets);
    return 8 * (position + 1 - source_octet / 8) + 7 - source_octet % 8;
  endfunction

  // Input lane of the source octet
  function automatic int source_lane(int frame_octets, int position, int lane, int slot);
    int octet;
    octet = 4 * position + slot;
    return (lane * frame_octets + octet % frame_octets) / (2 * frame_octets);
  endfunction

  // Bit F-1 is set when the window holds every source octet for F and some
  // E of 1 to 8 gives an EMB of whole frames
  function automatic logic [31:0] xbar_f_mask(int window_nibbles);
    logic [31:0] mask;
    int age;
    mask = '0;
    for (int f = 1; f <= 32; f++) begin
      for (int e = 1; e <= 8; e++) begin
        if ((128 * e) % f == 0) begin
          mask[f-1] = 1'b1;
        end
      end
      for (int q = 0; q < 4 * f; q++) begin
        for (int l = 0; l < 4; l++) begin
          for (int k = 0; k < 4; k++) begin
            age = source_age(f, q, l, k);
            if (age < window_age_low(window_nibbles) || age > window_age_high(window_nibbles)) begin
              mask[f-1] = 1'b0;
            end
          end
        end
      end
    end
    return mask;
  endfunction

  // 8b/10b, IEEE 802.3 clause 36. Returns {ending disparity, abcdei fghj}
  // with 'a' in bit 9; disparity 0 is RD-.
  function automatic logic [10:0] encode_8b10b(logic [7:0] octet, logic k, logic rd);
    logic [5:0] six;
    logic [3:0] four;
    logic six_flip;
    logic four_flip;
    logic rd_mid;
    logic alternate;

    // 5b/6b, RD- column
    case (octet[4:0])
      5'd0: six = 6'b100111;
      5'd1: six = 6'b011101;
      5'd2: six = 6'b101101;
      5'd3: six = 6'b110001;
      5'd4: six = 6'b110101;
      5'd5: six = 6'b101001;
      5'd6: six = 6'b011001;
      5'd7: six = 6'b111000;
      5'd8: six = 6'b111001;
      5'd9: six = 6'b100101;
      5'd10: six = 6'b010101;
      5'd11: six = 6'b110100;
      5'd12: six = 6'b001101;
      5'd13: six = 6'b101100;
      5'd14: six = 6'b011100;
      5'd15: six = 6'b010111;
      5'd16: six = 6'b011011;
      5'd17: six = 6'b100011;
      5'd18: six = 6'b010011;
      5'd19: six = 6'b110010;
      5'd20: six = 6'b001011;
      5'd21: six = 6'b101010;
      5'd22: six = 6'b011010;
      5'd23: six = 6'b111010;
      5'd24: six = 6'b110011;
      5'd25: six = 6'b100110;
      5'd26: six = 6'b010110;
      5'd27: six = 6'b110110;
      5'd28: six = k ? 6'b001111 : 6'b001110;
      5'd29: six = 6'b101110;
      5'd30: six = 6'b011110;
      default: six = 6'b101011;
    endcase

    // The 6b groups with four ones flip the disparity and are complemented at
    // RD+. D.7 is balanced but has an RD+ form as well.
    six_flip = (six == 6'b100111) || (six == 6'b011101) || (six == 6'b101101) ||
               (six == 6'b110101) || (six == 6'b111001) || (six == 6'b010111) ||
               (six == 6'b011011) || (six == 6'b111010) || (six == 6'b110011) ||
               (six == 6'b110110) || (six == 6'b101110) || (six == 6'b011110) ||
               (six == 6'b101011) || (six == 6'b001111);
    if (rd && (six_flip || octet[4:0] == 5'd7)) begin
      six = ~six;
    end
    rd_mid = rd ^ six_flip;

    // 3b/4b, RD- column
    alternate = k || (!rd_mid && (octet[4:0] == 5'd17 || octet[4:0] == 5'd18 || octet[4:0] == 5'd20)) ||
                (rd_mid && (octet[4:0] == 5'd11 || octet[4:0] == 5'd13 || octet[4:0] == 5'd14));
    case (octet[7:5])
      3'd0: four = 4'b1011;
      3'd1: four = k ? 4'b0110 : 4'b1001;
      3'd2: four = k ? 4'b1010 : 4'b0101;
      3'd3: four = 4'b1100;
      3'd4: four = 4'b1101;
      3'd5: four = k ? 4'b0101 : 4'b1010;
      3'd6: four = k ? 4'b1001 : 4'b0110;
      default: four = alternate ? 4'b0111 : 4'b1110;
    endcase

    // 4b groups that flip the disparity
    four_flip = (octet[7:5] == 3'd0) || (octet[7:5] == 3'd4) || (octet[7:5] == 3'd7);

    // K.x.1, 2, 5, 6 are balanced but take the RD+ form, like D.x.3
    if (rd_mid && (four_flip || octet[7:5] == 3'd3 || k)) begin
      four = ~four;
    end
    return {rd_mid ^ four_flip, six, four};
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
