// Remap crossbar between the deskew buffers and the 204B transmitters.
// The window register keeps the last octets of both input lanes, and each of
// the 32 output nibbles picks one window nibble in two steps: first within a
// group of 16 nibbles of one lane, then among the groups. The select pattern depends only
// on F and on the EMB position modulo the pattern period, so it is a constant
// table that the functions below build from the transport mapping.
module remap_xbar #(
  parameter int WINDOW_NIBBLES = jbr_pkg::WINDOW_NIBBLES
) (
  input  logic         clk,
  // The datapath has no reset: masked zeros fill the window long before the
  // transmitters leave CGS.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   f_minus1,
  input  logic [63:0]  lane0_data,
  input  logic [63:0]  lane1_data,
  input  logic [7:0]   data_pos,
  output logic [127:0] tx_data
);

  localparam int AGE_LOW = jbr_pkg::window_age_low(WINDOW_NIBBLES);
  localparam int AGE_HIGH = jbr_pkg::window_age_high(WINDOW_NIBBLES);
  localparam int HISTORY_BITS = 8 * (AGE_HIGH + 1);
  localparam int LANE_NIBBLES = WINDOW_NIBBLES / 2;
  localparam int LANE_GROUPS = (LANE_NIBBLES + 15) / 16;
  localparam int CODE_BITS = 7;
  localparam int ROW_BITS = 32 * CODE_BITS;
  localparam logic [31:0] F_MASK = jbr_pkg::xbar_f_mask(WINDOW_NIBBLES);

  typedef logic [ROW_BITS-1:0] row_t;

  // Select code of one output nibble: {input lane, group (2 bits), nibble in group (4 bits)}.
  // For every usable F the table sends output lanes 0 and 1 to input lane 0 and
  // lanes 2 and 3 to input lane 1, and a high nibble only to odd window nibbles.
  // Those code bits are constant, so synthesis keeps about a quarter of the
  // nibble crossbar.
  function automatic row_t select_row(int frame_octets, int residue);
    row_t codes;
    int period;
    int position;
    int lane;
    int slot;
    int half;
    int nibble;
    codes = '0;
    period = jbr_pkg::pattern_period(frame_octets);
    position = residue + period - 1;
    for (int t = 0; t < 32; t++) begin
      lane = t / 8;
      slot = 3 - (t % 8) / 2;
      half = t % 2;
      nibble = 2 * (jbr_pkg::source_age(frame_octets, position, lane, slot) - AGE_LOW) + half;
      codes[CODE_BITS*t +: CODE_BITS] = CODE_BITS'(jbr_pkg::source_lane(frame_octets, position, lane, slot) * 64 + nibble);
    end
    return codes;
  endfunction

  // Only the usable {F, residue} pairs get a row, so that the table stays small
  // enough for a generic shift to map in reasonable time. The last row is all zeros
  // and serves every unusable pair.
  function automatic int used_rows();
    int count;
    count = 0;
    for (int f = 1; f <= 32; f++) begin
      if (F_MASK[f-1]) begin
        count += jbr_pkg::pattern_period(f);
      end
    end
    return count;
  endfunction

  localparam int ROWS = used_rows() + 1;
  localparam int INDEX_BITS = $clog2(ROWS);

  function automatic logic [256*INDEX_BITS-1:0] row_index_table();
    logic [256*INDEX_BITS-1:0] indices;
    int next;
    for (int index = 0; index < 256; index++) begin
      indices[INDEX_BITS*index +: INDEX_BITS] = INDEX_BITS'(ROWS - 1);
    end
    next = 0;
    for (int f = 1; f <= 32; f++) begin
      if (F_MASK[f-1]) begin
        for (int r = 0; r < jbr_pkg::pattern_period(f); r++) begin
          indices[INDEX_BITS*(8*(f-1)+r) +: INDEX_BITS] = INDEX_BITS'(next);
          next++;
        end
      end
    end
    return indices;
  endfunction

  function automatic logic [ROWS*ROW_BITS-1:0] select_table();
    logic [ROWS*ROW_BITS-1:0] rows;
    int next;
    rows = '0;
    next = 0;
    for (int f = 1; f <= 32; f++) begin
      if (F_MASK[f-1]) begin
        for (int r = 0; r < jbr_pkg::pattern_period(f); r++) begin
          rows[ROW_BITS*next +: ROW_BITS] = select_row(f, r);
          next++;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [256*INDEX_BITS-1:0] ROW_INDEX = row_index_table();
  localparam logic [ROWS*ROW_BITS-1:0] SELECT_TABLE = select_table();

  // Period of each F, 0 where F is not usable
  function automatic logic [95:0] period_table();
    logic [95:0] periods;
    periods = '0;
    for (int f = 1; f <= 32; f++) begin
      if (F_MASK[f-1]) begin
        periods[3*(f-1) +: 3] = 3'(jbr_pkg::pattern_period(f));
      end
    end
    return periods;
  endfunction

  localparam logic [95:0] PERIODS = period_table();

  // Small residues of the position. A plain modulo would build a divider, so
  // the position is folded first (4, 16 and 8 are 1 modulo 3, 5 and 7) and the
  // short sum goes through a table.
  function automatic logic [95:0] residue_table(int divisor);
    logic [95:0] residues;
    for (int value = 0; value < 32; value++) begin
      residues[3*value +: 3] = 3'(value % divisor);
    end
    return residues;
  endfunction

  localparam logic [95:0] RESIDUES3 = residue_table(3);
  localparam logic [95:0] RESIDUES5 = residue_table(5);
  localparam logic [95:0] RESIDUES7 = residue_table(7);

  function automatic logic [1:0] modulo3(logic [7:0] value);
    logic [4:0] sum;
    sum = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4]) + 5'(value[7:6]);
    return RESIDUES3[3*sum +: 2];
  endfunction

  function automatic logic [2:0] modulo5(logic [7:0] value);
    logic [4:0] sum;
    sum = 5'(value[3:0]) + 5'(value[7:4]);
    return RESIDUES5[3*sum +: 3];
  endfunction

  function automatic logic [2:0] modulo7(logic [7:0] value);
    logic [4:0] sum;
    sum = 5'(value[2:0]) + 5'(value[5:3]) + 5'(value[7:6]);
    return RESIDUES7[3*sum +: 3];
  endfunction

  // pattern phase of the block now in R1
  logic [2:0] period;
  logic [2:0] residue;

  assign period = PERIODS[3*f_minus1 +: 3];

  // Usable F values have periods 1, 2, 3, 5 and 7 for every window of 48 to 96 nibbles.
  always_comb begin
    case (period)
      3'd2: residue = {2'b00, data_pos[0]};
      3'd3: residue = {1'b0, modulo3(data_pos)};
      3'd5: residue = modulo5(data_pos);
      3'd7: residue = modulo7(data_pos);
      default: residue = 3'd0;
    endcase
  end

  logic [INDEX_BITS-1:0] row_index;
  row_t row;

  assign row_index = ROW_INDEX[INDEX_BITS*{f_minus1, residue} +: INDEX_BITS];
  assign row = SELECT_TABLE[ROW_BITS*row_index +: ROW_BITS];

  // R2 window and stage 1 selects
  logic [HISTORY_BITS-1:0] history0;
  logic [HISTORY_BITS-1:0] history1;
  logic [3:0] nibble_select [32];
  logic [2:0] group_select_early [32];

  always_ff @(posedge clk) begin
    history0 <= {history0[HISTORY_BITS-65:0], lane0_data};
    history1 <= {history1[HISTORY_BITS-65:0], lane1_data};
    for (int t = 0; t < 32; t++) begin
      nibble_select[t] <= row[CODE_BITS*t +: 4];
      group_select_early[t] <= row[CODE_BITS*t+4 +: 3];
    end
  end

  // window groups, padded with zeros past the last window nibble
  logic [64*LANE_GROUPS-1:0] window0;
  logic [64*LANE_GROUPS-1:0] window1;

  assign window0 = (64 * LANE_GROUPS)'(history0[HISTORY_BITS-1:8*AGE_LOW]);
  assign window1 = (64 * LANE_GROUPS)'(history1[HISTORY_BITS-1:8*AGE_LOW]);

  // R3 stage 1: one candidate per output nibble and group
  logic [3:0] candidate [32][2][LANE_GROUPS];
  logic [2:0] group_select [32];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 32; t++) begin
      for (int g = 0; g < LANE_GROUPS; g++) begin
        candidate[t][0][g] <= window0[64*g + 4*nibble_select[t] +: 4];
        candidate[t][1][g] <= window1[64*g + 4*nibble_select[t] +: 4];
      end
      group_select[t] <= group_select_early[t];
    end
  end

  // R4 stage 2 and output register
  logic [127:0] selected;

  always_comb begin
    selected = '0;
    for (int t = 0; t < 32; t++) begin
      for (int g = 0; g < LANE_GROUPS; g++) begin
        if (group_select[t] == {1'b0, 2'(g)}) begin
          selected[4*t +: 4] = candidate[t][0][g];
        end
        if (group_select[t] == {1'b1, 2'(g)}) begin
          selected[4*t +: 4] = candidate[t][1][g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= selected;
  end

endmodule
