// Line coding, CRC-12 and parameter sets for the coiba_jbr testbench
package coiba_jbr_tb_pkg;

  typedef struct packed {
    logic [5:0] f;
    logic [5:0] k;
    logic [3:0] e;
    logic       scr;
    logic [8:0] m;
    logic [5:0] n;
    logic [5:0] np;
    logic [5:0] s;
    logic [7:0] did;
    logic [3:0] bid;
    logic [1:0] cs;
    logic       hd;
    logic [7:0] r;
  } link_set_t;

  localparam logic [31:0] ID_VALUE = 32'h4A42_5201;

  // Register offsets
  localparam int REG_ID = 12'h000;
  localparam int REG_SYSREF_CTRL = 12'h004;
  localparam int REG_STATUS = 12'h008;
  localparam int REG_PARAM0 = 12'h00;
  localparam int REG_PARAM1 = 12'h04;
  localparam int REG_PARAM2 = 12'h08;
  localparam int REG_RELEASE = 12'h0C;
  localparam int REG_COMMIT = 12'h10;
  localparam int REG_SNAPSHOT = 12'h14;
  localparam int REG_SNAP_STATUS = 12'h20;
  localparam int REG_SNAP_PARAM0 = 12'h24;
  localparam int REG_SNAP_PARAM1 = 12'h28;
  localparam int REG_SNAP_PARAM2 = 12'h2C;
  localparam int REG_SNAP_RELEASE = 12'h30;
  localparam int REG_SNAP_PHASE = 12'h34;
  localparam int REG_CNT_HDR0 = 12'h40;
  localparam int REG_CNT_HDR1 = 12'h44;
  localparam int REG_CNT_CRC0 = 12'h48;
  localparam int REG_CNT_CRC1 = 12'h4C;
  localparam int REG_CNT_EMB0 = 12'h50;
  localparam int REG_CNT_EMB1 = 12'h54;
  localparam int REG_CNT_SYNCERR = 12'h58;
  localparam int REG_CNT_RESYNC = 12'h5C;

  // Control characters
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  function automatic int link_base(int link);
    return 12'h100 * (link + 1);
  endfunction

  function automatic link_set_t reset_set();
    link_set_t set;
    set.f = 4;
    set.k = 32;
    set.e = 1;
    set.scr = 0;
    set.m = 8;
    set.n = 16;
    set.np = 16;
    set.s = 1;
    set.did = 0;
    set.bid = 0;
    set.cs = 0;
    set.hd = 0;
    set.r = 16;
    return set;
  endfunction

  function automatic logic [31:0] param0_word(link_set_t set);
    logic [31:0] word;
    word = 0;
    word[4:0] = 5'(set.f - 1);
    word[12:8] = 5'(set.k - 1);
    word[18:16] = 3'(set.e - 1);
    word[24] = set.scr;
    return word;
  endfunction

  function automatic logic [31:0] param1_word(link_set_t set);
    logic [31:0] word;
    word = 0;
    word[7:0] = 8'(set.m - 1);
    word[12:8] = 5'(set.n - 1);
    word[20:16] = 5'(set.np - 1);
    word[28:24] = 5'(set.s - 1);
    return word;
  endfunction

  function automatic logic [31:0] param2_word(link_set_t set);
    logic [31:0] word;
    word = 0;
    word[7:0] = set.did;
    word[11:8] = set.bid;
    word[17:16] = set.cs;
    word[20] = set.hd;
    return word;
  endfunction

  function automatic logic [31:0] release_word(link_set_t set);
    return {24'b0, set.r};
  endfunction

  // Supported with the window of 96 nibbles
  function automatic bit set_supported(link_set_t set);
    int kf;
    kf = int'(set.k) * int'(set.f);
    if (!(set.f inside {1, 2, 3, 4, 5, 6, 7, 8, 10, 12})) return 0;
    if (set.k < 1 || set.k > 32) return 0;
    if (set.e < 1 || set.e > 8) return 0;
    if (kf % 4 != 0) return 0;
    if (kf < 20 || kf > 256) return 0;
    if ((128 * set.e) % set.f != 0) return 0;
    if ((128 * set.e) % kf != 0) return 0;
    if (set.r > 32 * set.e - 1) return 0;
    return 1;
  endfunction

  function automatic logic [7:0] ilas_config_octet(link_set_t set, int lane, int index);
    logic [7:0] octet [14];
    logic [7:0] sum;
    octet[0] = set.did;
    octet[1] = {4'b0, set.bid};
    octet[2] = {3'b0, 5'(lane)};
    octet[3] = {set.scr, 2'b0, 5'd3};
    octet[4] = {3'b0, 5'(set.f - 1)};
    octet[5] = {3'b0, 5'(set.k - 1)};
    octet[6] = 8'(set.m - 1);
    octet[7] = {set.cs, 1'b0, 5'(set.n - 1)};
    octet[8] = {3'b001, 5'(set.np - 1)};
    octet[9] = {3'b001, 5'(set.s - 1)};
    octet[10] = {set.hd, 7'b0};
    octet[11] = 0;
    octet[12] = 0;

    // FCHK adds the fields as numbers: L - 1 = 3, SUBCLASSV = 1 and JESDV = 1, the
    // adjustment fields and CF are 0
    sum = set.did + 8'(set.bid) + 8'(lane) + 8'(set.scr) + 8'd3 + 8'(set.f - 1) + 8'(set.k - 1) + 8'(set.m - 1) +
          8'(set.cs) + 8'(set.n - 1) + 8'd1 + 8'(set.np - 1) + 8'd1 + 8'(set.s - 1) + 8'(set.hd);
    octet[13] = sum;
    return octet[index];
  endfunction

  // 8b/10b, IEEE 802.3 clause 36; code is abcdei fghj with a in bit 9
  function automatic logic [5:0] code6_negative(int x);
    logic [5:0] table6 [32];
    table6 = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
               6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
               6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
               6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return table6[x];
  endfunction

  function automatic logic [3:0] code4_negative(int y, bit alternate);
    logic [3:0] table4 [8];
    table4 = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    if (alternate) return 4'b0111;
    return table4[y];
  endfunction

  // Returns {running disparity after, code}; disparity 0 is RD-
  function automatic logic [10:0] encode_8b10b(logic [7:0] value, bit control, bit disparity);
    int x;
    int y;
    logic [5:0] six;
    logic [3:0] four;
    bit middle;
    bit alternate;
    logic [3:0] k28_negative [8];
    x = value[4:0];
    y = value[7:5];
    if (control) begin
      k28_negative = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000};
      six = disparity ? 6'b110000 : 6'b001111;
      four = disparity ? ~k28_negative[y] : k28_negative[y];
      middle = !disparity;
      if ($countones(four) != 2) middle = !middle;
      return {middle, six, four};
    end
    six = code6_negative(x);
    if (disparity) begin
      if (x == 7) six = 6'b000111;
      else if ($countones(six) != 3) six = ~six;
    end
    middle = disparity;
    if ($countones(six) != 3) middle = !middle;
    alternate = (y == 7) && ((!middle && (x == 17 || x == 18 || x == 20)) ||
                             (middle && (x == 11 || x == 13 || x == 14)));
    four = code4_negative(y, alternate);
    if (middle) begin
      if (y == 3) four = 4'b0011;
      else if ($countones(four) != 2) four = ~four;
    end
    if ($countones(four) != 2) middle = !middle;
    return {middle, six, four};
  endfunction

  // CRC-12, x^12 + x^11 + x^3 + x^2 + x + 1, one bit at a time
  function automatic logic [11:0] crc12_bit(logic [11:0] crc, logic data);
    logic feedback;
    feedback = crc[11] ^ data;
    crc = {crc[10:0], 1'b0};
    if (feedback) crc = crc ^ 12'h80F;
    return crc;
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic longint floor_mod(longint a, longint b);
    return a - b * floor_div(a, b);
  endfunction

  function automatic int sync_threshold(int f);
    return (5 * f + 9 + 3) / 4;
  endfunction

endpackage
