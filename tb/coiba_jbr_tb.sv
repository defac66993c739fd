`timescale 1ns/1ps
// Self-checking top-level testbench of coiba_jbr
module coiba_jbr_tb;
  import coiba_jbr_tb_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam longint GRID = 192;
  localparam longint SYSREF_PHASE = GRID - 6;
  // Bit offset of every lane's block stream in its PHY words, 0 and 65 included
  localparam int DEFAULT_OFFSET [8] = '{17, 40, 0, 65, 33, 1, 64, 6};

  typedef enum int {RX_WAIT, RX_CGS, RX_ILAS, RX_DATA} rx_state_t;

  // Clocks and resets
  real link_period_ns = 7.5;
  logic link_clk = 0;
  logic apb_clk = 0;
  bit link_clock_on = 1;
  logic link_rst_n = 1;
  logic apb_rst_n = 1;
  longint cycle = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", link_period_ns));
    forever begin
      #(link_period_ns / 2.0);
      if (link_clock_on || link_clk) link_clk = !link_clk;
    end
  end

  initial forever #(APB_PERIOD_NS / 2.0) apb_clk = !apb_clk;

  realtime cycle_time = 0;

  always @(posedge link_clk) begin
    cycle = cycle + 1;
    cycle_time = $realtime;
  end

  // Design
  logic [65:0] rxc_block [8];
  wire [39:0] txb_data [16];
  logic sysref = 0;
  logic [3:0] sync_n = 4'hF;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [39:0] scan_out;

  coiba_jbr dut (
    .link_clk(link_clk),
    .apb_clk(apb_clk),
    .link_rst_n(link_rst_n),
    .apb_rst_n(apb_rst_n),
    .rxc_l0_block(rxc_block[0]),
    .rxc_l1_block(rxc_block[1]),
    .rxc_l2_block(rxc_block[2]),
    .rxc_l3_block(rxc_block[3]),
    .rxc_l4_block(rxc_block[4]),
    .rxc_l5_block(rxc_block[5]),
    .rxc_l6_block(rxc_block[6]),
    .rxc_l7_block(rxc_block[7]),
    .txb_l0_data(txb_data[0]),
    .txb_l1_data(txb_data[1]),
    .txb_l2_data(txb_data[2]),
    .txb_l3_data(txb_data[3]),
    .txb_l4_data(txb_data[4]),
    .txb_l5_data(txb_data[5]),
    .txb_l6_data(txb_data[6]),
    .txb_l7_data(txb_data[7]),
    .txb_l8_data(txb_data[8]),
    .txb_l9_data(txb_data[9]),
    .txb_l10_data(txb_data[10]),
    .txb_l11_data(txb_data[11]),
    .txb_l12_data(txb_data[12]),
    .txb_l13_data(txb_data[13]),
    .txb_l14_data(txb_data[14]),
    .txb_l15_data(txb_data[15]),
    .sysref(sysref),
    .sync_n(sync_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(40'b0),
    .scan_out(scan_out)
  );

  // Error reporting
  int error_count = 0;
  int error_print_limit = 60;
  int octet_print_limit = 8;
  string test_name = "workload";
  int trace_link = -1;
  longint trace_from = 0;
  longint trace_to = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Decode table, index {disparity, code}: {valid, control, disparity after, octet}
  logic [10:0] decode_table [2048];

  initial begin
    logic [10:0] coded;
    for (int i = 0; i < 2048; i++) decode_table[i] = 0;
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int value = 0; value < 256; value++) begin
        coded = encode_8b10b(8'(value), 0, disparity[0]);
        decode_table[{disparity[0], coded[9:0]}] = {1'b1, 1'b0, coded[10], 8'(value)};
      end
      for (int y = 0; y < 8; y++) begin
        coded = encode_8b10b({3'(y), 5'd28}, 1, disparity[0]);
        decode_table[{disparity[0], coded[9:0]}] = {1'b1, 1'b1, coded[10], 3'(y), 5'd28};
      end
    end
  end

  // Bench model of the link domain
  link_set_t target_set [4];
  link_set_t active_set [4];
  link_set_t shadow_set [4];
  link_set_t commit_set [4];
  bit commit_waits_sysref [4];
  bit commit_tx_follow [4];
  bit commit_pending [4];
  bit commit_dropped [4];
  longint commit_applied_at [4];
  bit armed [4];
  bit sysref_oneshot = 0;
  longint grid_origin [4];
  bit grid_known [4];

  // 204C transmitters
  int tx_delay [4];
  int lane_skew [8];
  int lane_offset [8];
  logic [65:0] lane_block [8];
  longint lane_idle_from [8];
  longint lane_idle_to [8];
  longint lane_t0 [8];
  int lane_e [8];
  int lane_f [8];
  int lane_epoch [8];
  longint lane_switch [8];
  longint lane_next_t0 [8];
  int lane_next_e [8];
  int lane_next_f [8];
  int lane_next_epoch [8];
  logic [57:0] lane_history [8];
  logic [11:0] lane_crc [8];
  logic [11:0] lane_crc_field [8];
  int lane_inject [longint];
  int link_epoch_count [4];
  int epoch_f [int];
  int epoch_e [int];

  // Frame store
  logic [7:0] frame_store [longint];
  bit constant_payload [4];
  logic [7:0] constant_octet [4];
  longint generated_frames [int];
  logic [63:0] random_state [4];
  bit target_on [4];
  int target_epoch [4];
  longint target_start [4];
  int target_k [4];
  logic [14:0] target_history [16];
  int targets_missed [4];

  // 204B receivers
  rx_state_t rx_state [4];
  logic rx_sync [4];
  longint rx_sync_low_from [4];
  longint rx_release_cycle [4];
  longint rx_hold_until [4];
  longint rx_cgs_from [4];
  longint rx_k_cycles [4];
  link_set_t rx_set [4];
  longint rx_origin [4];
  longint rx_ilas_start [4];
  bit rx_reinit_allowed [4];
  bit rx_wait_reported [4];
  bit reset_seen = 0;
  longint rx_reinit_deadline [4];
  longint rx_last_cgs_entry [4];
  int rx_cgs_entries [4];
  int rx_ilas_count [4];
  longint data_check_from [4];
  logic rx_disparity [16];
  logic [14:0] rx_descrambler [16];
  logic [7:0] rx_previous_end [16];
  bit rx_previous_valid [16];
  bit rx_previous_control [16];
  logic [7:0] rx_frame_got [4][48];
  logic [7:0] rx_frame_expected [4][48];
  bit rx_frame_known [4];
  bit rx_keep_sync [4];
  bit rx_quick [4];
  // The receiver releases SYNC~ on the free-running grid, before any SYSREF alignment
  bit rx_free [4];
  // The bench expects the link to stay in CGS, held by its offset fault
  bit rx_held [4];
  longint rx_ready_since [4];
  longint lane_loss_k_cycle [4];
  int lane_loss_entries [4];

  // Statistics
  longint octets_good [4];
  longint octets_bad [4];
  longint undefined_octets [4];
  longint window_good [4];
  longint window_from = -1;
  longint window_to = -1;
  longint samples_good [4];
  longint samples_bad [4];
  int replaced_f [4];
  int replaced_a [4];
  int kept_fc [4];
  int kept_7c [4];
  int code_errors [4];
  longint masked_octets [4];
  logic [7:0] ilas_fchk [16];
  // Frame ends of the current multiframe of a constant payload: seen in user data, and sent as /F/
  logic [31:0] frame_end_seen [16];
  logic [31:0] frame_end_f [16];
  int multiframes_checked [16];

  // 204C lane receiver model, for the EMB lock that gates the release
  localparam int UNLOCK_SLOTS = 16;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  bit model_hdr_lock [8];
  bit model_candidate [8];
  bit model_emb_lock [8];
  bit model_eoemb_seen [8];
  bit model_miss [8];
  int model_index [8];
  int model_mb [8];
  logic [31:0] model_window [8];
  int model_e [4];
  longint model_reinit_at [4];
  int model_reinit_e [4];

  // Block alignment model
  bit model_blk_lock [8];
  int model_slip [8];
  bit model_skip [8];
  int model_blk_count [8];
  int model_bad_count [8];
  logic [65:0] model_prev_word [8];
  int model_hdr_errors [8];
  int blk_lock_gains [8];
  int blk_lock_losses [8];
  longint blk_lock_first [8];
  longint unlock_from [8][UNLOCK_SLOTS];
  longint unlock_to [8][UNLOCK_SLOTS];
  int unlock_count [8];
  int link_high_cycles = 0;
  longint r0_cycle = -1;
  int model_emb_errors [8];
  longint model_last_block [8];
  longint sync_pin_low_last [4];

  // SYNC~ drive and expected counters
  longint test_sync_from [4];
  int test_sync_length [4];
  int sync_low_run [4];
  int expected_resync [4];
  int expected_syncerr [4];
  longint request_k_cycle [4];
  longint reinit_mark [4];

  // Partition sync_n of each cycle, 0 in x when the pin was low from x - T - 1 to x - 2
  localparam int SYNC_HISTORY = 8192;
  bit partition_sync_history [4][SYNC_HISTORY];

  function automatic bit partition_sync_n(int link, longint x);
    return partition_sync_history[link][int'(floor_mod(x, SYNC_HISTORY))];
  endfunction

  // A lane mask counts as a low sync_n, seen one cycle earlier at the pins
  function automatic bit partition_sync_low_seen(int link, longint from, longint to);
    for (longint x = max_cycle(from, to - SYNC_HISTORY + 4); x <= to; x++)
      if (!partition_sync_n(link, x) || !lanes_ready(link, x + 1)) return 1;
    return 0;
  endfunction
  logic [3:0] sync_pin_previous = 4'hF;

  // SYSREF drive
  longint sysref_events [$];
  longint sysref_period = 0;
  longint sysref_next = -1;
  int sysref_high_left = 0;
  logic sysref_previous = 0;
  int break_expectation = 0;
  real watchdog_us = 150.0;

  function automatic int settle_cycles(int link);
    int e;
    e = active_set[link].e;
    if (lane_e[2 * link] > e) e = lane_e[2 * link];
    return 192 + 128 * e;
  endfunction

  function automatic longint max_cycle(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  //--------------------------------------------------------------------------
  // Frame generator

  function automatic longint frame_key(int link, int epoch, longint frame, int octet);
    return ((((longint'(link) * 64 + epoch) <<< 40) + frame) * 64) + octet;
  endfunction

  function automatic logic [7:0] next_random(int link);
    logic [63:0] x;
    x = random_state[link];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[link] = x;
    return x[39:32];
  endfunction

  function automatic logic [7:0] scramble_octet(logic [7:0] data, inout logic [14:0] history);
    logic [7:0] result;
    for (int b = 7; b >= 0; b--) begin
      result[b] = data[b] ^ history[13] ^ history[14];
      history = {history[13:0], result[b]};
    end
    return result;
  endfunction

  function automatic logic [7:0] descramble_octet(logic [7:0] scrambled, inout logic [14:0] history);
    logic [7:0] result;
    for (int b = 7; b >= 0; b--) begin
      result[b] = scrambled[b] ^ history[13] ^ history[14];
      history = {history[13:0], scrambled[b]};
    end
    return result;
  endfunction

  function automatic void generate_frame(int link, int epoch, longint frame);
    int f;
    int e;
    longint position;
    bit multiframe_end;
    logic [7:0] goal;
    bit goal_valid;
    longint key;
    logic [14:0] history;
    f = epoch_f[link * 64 + epoch];
    e = epoch_e[link * 64 + epoch];
    position = floor_mod(frame, 128 * e / f);
    if (constant_payload[link]) begin
      for (int o = 0; o < 4 * f; o++) frame_store[frame_key(link, epoch, frame, o)] = constant_octet[link];
      return;
    end
    for (int o = 0; o < 4 * f; o++) frame_store[frame_key(link, epoch, frame, o)] = next_random(link);

    // Repeated frame ends, replaced when scrambling is off
    if (frame > 0) begin
      for (int l = 0; l < 4; l++) begin
        if ((frame + l) % 3 == 0)
          frame_store[frame_key(link, epoch, frame, l * f + f - 1)] =
            frame_store[frame_key(link, epoch, frame - 1, l * f + f - 1)];
      end
    end

    // Frame ends that scramble to 0xFC or 0x7C
    if (target_on[link] && target_epoch[link] == epoch && frame >= target_start[link]) begin
      multiframe_end = ((position + 1) % target_k[link]) == 0;
      for (int l = 0; l < 4; l++) begin
        if (frame == target_start[link]) target_history[4 * link + l] = 0;
        history = target_history[4 * link + l];
        for (int j = 0; j < f; j++) begin
          key = frame_key(link, epoch, frame, l * f + j);
          goal_valid = 0;
          goal = 0;
          if (j == f - 1) begin
            if (multiframe_end) begin
              goal_valid = 1;
              goal = (((frame / target_k[link]) + l) % 2 == 0) ? 8'h7C : 8'hFC;
            end else if ((frame + l) % 5 == 0) begin
              goal_valid = 1;
              goal = 8'hFC;
            end else if ((frame + l) % 5 == 1) begin
              goal_valid = 1;
              goal = 8'h7C;
            end
          end
          if (goal_valid) frame_store[key] = descramble_octet(goal, history);
          else void'(scramble_octet(frame_store[key], history));
        end
        target_history[4 * link + l] = history;
      end
    end
  endfunction

  function automatic logic [7:0] frame_octet(int link, int epoch, longint frame, int octet);
    int base;
    base = link * 64 + epoch;
    if (frame < 0) return 0;
    if (!generated_frames.exists(base)) generated_frames[base] = 0;
    while (generated_frames[base] <= frame) begin
      generate_frame(link, epoch, generated_frames[base]);
      generated_frames[base] = generated_frames[base] + 1;
    end
    return frame_store[frame_key(link, epoch, frame, octet)];
  endfunction

  //--------------------------------------------------------------------------
  // 204C lane transmitter

  function automatic logic header_sync_bit(int b, bit last_multiblock, logic [11:0] crc);
    if (b < 15 && b % 4 != 3) return crc[11 - (b - b / 4)];
    if (b <= 23 && b % 4 == 3) return 1;
    if (b == 31) return 1;
    if (b == 22) return last_multiblock;
    return 0;
  endfunction

  function automatic void start_epoch(int link, int e, int f, longint origin, bit immediate);
    int epoch;
    longint start;
    epoch = link_epoch_count[link];
    link_epoch_count[link] = epoch + 1;
    epoch_e[link * 64 + epoch] = e;
    epoch_f[link * 64 + epoch] = f;
    for (int side = 0; side < 2; side++) begin
      int lane;
      lane = 2 * link + side;
      start = origin + tx_delay[link] + lane_skew[lane];
      if (immediate) begin
        lane_t0[lane] = start - 32 * e * 64;
        lane_e[lane] = e;
        lane_f[lane] = f;
        lane_epoch[lane] = epoch;
        lane_switch[lane] = -1;
      end else begin
        lane_switch[lane] = start;
        lane_next_t0[lane] = start;
        lane_next_e[lane] = e;
        lane_next_f[lane] = f;
        lane_next_epoch[lane] = epoch;
      end
    end
  endfunction

  function automatic longint lane_cycle_at(int lane, longint from, int b);
    longint current;
    current = floor_mod(from - lane_t0[lane], 32);
    return from + floor_mod(b - current, 32);
  endfunction

  // Block whose last bit is on the pins in cycle t
  function automatic logic [65:0] lane_next_block(int lane, longint t);
    int link;
    int side;
    longint g;
    longint emb;
    int period;
    int position;
    int b;
    int mb;
    int f;
    int e;
    int per_emb;
    logic [63:0] payload;
    logic [63:0] line;
    logic sync_bit;
    logic [1:0] header;
    int inject;
    link = lane / 2;
    side = lane % 2;
    if (lane_switch[lane] >= 0 && t >= lane_switch[lane]) begin
      lane_t0[lane] = lane_next_t0[lane];
      lane_e[lane] = lane_next_e[lane];
      lane_f[lane] = lane_next_f[lane];
      lane_epoch[lane] = lane_next_epoch[lane];
      lane_switch[lane] = -1;
    end
    e = lane_e[lane];
    f = lane_f[lane];
    period = 32 * e;
    per_emb = 128 * e / f;
    g = t - lane_t0[lane];
    position = int'(floor_mod(g, period));
    emb = floor_div(g, period);
    b = position % 32;
    mb = position / 32;
    for (int j = 0; j < 8; j++) begin
      longint m;
      longint frame_in_emb;
      int octet;
      m = 8 * position + j;
      frame_in_emb = m / (2 * f);
      octet = side * 2 * f + int'(m % (2 * f));
      payload[63 - 8 * j -: 8] = frame_octet(link, lane_epoch[lane], emb * per_emb + frame_in_emb, octet);
    end

    // Scrambler and CRC over the line bits
    if (b == 0) begin
      lane_crc_field[lane] = lane_crc[lane];
      lane_crc[lane] = 0;
    end
    for (int i = 63; i >= 0; i--) begin
      logic s;
      s = payload[i] ^ lane_history[lane][38] ^ lane_history[lane][57];
      lane_history[lane] = {lane_history[lane][56:0], s};
      line[i] = s;
      lane_crc[lane] = crc12_bit(lane_crc[lane], s);
    end

    // Sync header and injected faults
    sync_bit = header_sync_bit(b, mb == e - 1, lane_crc_field[lane]);
    inject = 0;
    if (lane_inject.exists(t * 8 + lane)) inject = lane_inject[t * 8 + lane];
    if (inject == 3) sync_bit = !sync_bit;
    header = sync_bit ? 2'b10 : 2'b01;
    if (inject == 1) header = 2'b00;
    if (inject == 2) header = 2'b11;
    return {header, line};
  endfunction

  // The PHY word of cycle c ends with the block of c and starts the block of c+1,
  // so that lane_offset bits of every block travel in the word before
  function automatic void drive_lane(int lane);
    logic [65:0] block;
    logic [131:0] pair;
    logic [65:0] word;
    block = lane_next_block(lane, cycle + 1);
    pair = {lane_block[lane], block};
    word = (lane_offset[lane] == 0) ? lane_block[lane] : pair[131 - lane_offset[lane] -: 66];
    if (cycle >= lane_idle_from[lane] && cycle < lane_idle_to[lane]) word = 0;
    lane_block[lane] = block;
    rxc_block[lane] = word;
    if (link_high_cycles >= 3) model_lane_word(lane, word);
  endfunction

  //--------------------------------------------------------------------------
  // Lane lock model, from the receiver rules. The block whose last bit is on the
  // pins in cycle t is cut from W0P and W0 in t+1, and a lock change it causes is
  // the lane's state from t+2 and shows on sts_* in t+3.

  function automatic bit fixed_bits_match(logic [31:0] window);
    return window[3] && window[7] && window[11] && window[15] && window[19] && window[23] && window[31] &&
           window[18:16] == 0 && window[21:20] == 0 && window[30:24] == 0;
  endfunction

  function automatic void set_model_lock(int lane, bit lock, longint at, bit lane_fault);
    int slot;
    int last;
    last = (unlock_count[lane] + UNLOCK_SLOTS - 1) % UNLOCK_SLOTS;
    if (!lock && (unlock_count[lane] == 0 || unlock_to[lane][last] != NEVER)) begin
      if (lane_fault) note_lane_loss(lane, at);
      slot = unlock_count[lane] % UNLOCK_SLOTS;
      unlock_from[lane][slot] = at;
      unlock_to[lane][slot] = NEVER;
      unlock_count[lane]++;
    end else if (lock && unlock_count[lane] > 0 && unlock_to[lane][last] == NEVER) begin
      unlock_to[lane][last] = at;
    end
    model_emb_lock[lane] = lock;
  endfunction

  function automatic void model_lane_reset(int lane);
    set_model_lock(lane, 0, cycle, 0);
    model_hdr_lock[lane] = 0;
    model_candidate[lane] = 0;
    model_eoemb_seen[lane] = 0;
    model_miss[lane] = 0;
    model_index[lane] = 0;
    model_mb[lane] = 0;
    model_window[lane] = 0;
    model_blk_lock[lane] = 0;
    model_slip[lane] = 0;
    model_skip[lane] = 0;
    // The block formed in r0 from the reset value of W0 is not counted, so the count
    // starts with the word of r0
    model_blk_count[lane] = 0;
    model_bad_count[lane] = 0;
    model_prev_word[lane] = 0;
    model_e[lane / 2] = 1;
    model_reinit_at[lane / 2] = -1;
  endfunction

  // The cfg_load of cycle x masks both lanes from the read of x+2 and drops EMB lock; the
  // EoEMB search restarts with the block of x+1, and blocks from x on are compared with the new E.
  function automatic void model_link_reinit(int link, longint x, int e);
    model_reinit_at[link] = x;
    model_reinit_e[link] = e;
    reinit_mark[link] = x;
  endfunction

  function automatic void model_lane_word(int lane, logic [65:0] word);
    logic [65:0] block;
    int slip;
    bit valid;
    bit locked_before;
    // A slip takes effect on the very next block, which is then skipped
    slip = model_slip[lane];
    block = (slip == 0) ? word : 66'({model_prev_word[lane], word} >> slip);
    model_prev_word[lane] = word;
    model_last_block[lane] = cycle;
    locked_before = model_blk_lock[lane];
    valid = block[65] ^ block[64];

    // Block lock
    if (model_skip[lane]) begin
      model_skip[lane] = 0;
    end else if (!locked_before) begin
      if (valid) begin
        model_blk_count[lane]++;
        if (model_blk_count[lane] == 64) begin
          model_blk_lock[lane] = 1;
          model_blk_count[lane] = 0;
          model_bad_count[lane] = 0;
          blk_lock_gains[lane]++;
          // Seen on sts_blk_lock in t+3
          if (blk_lock_first[lane] < 0) blk_lock_first[lane] = cycle + 3;
        end
      end else begin
        model_slip[lane] = (model_slip[lane] + 1) % 66;
        model_blk_count[lane] = 0;
        model_skip[lane] = 1;
      end
    end else begin
      model_blk_count[lane]++;
      if (!valid) begin
        model_bad_count[lane]++;
        model_hdr_errors[lane]++;
      end
      if (model_bad_count[lane] == 16) begin
        model_blk_lock[lane] = 0;
        model_slip[lane] = (model_slip[lane] + 1) % 66;
        model_blk_count[lane] = 0;
        model_bad_count[lane] = 0;
        model_skip[lane] = 1;
        blk_lock_losses[lane]++;
      end else if (model_blk_count[lane] == 64) begin
        model_blk_count[lane] = 0;
        model_bad_count[lane] = 0;
      end
    end

    model_lane_block(lane, block[65:64], locked_before);
    if (locked_before && !model_blk_lock[lane]) begin
      if (model_emb_lock[lane]) set_model_lock(lane, 0, cycle + 2, 1);
      model_hdr_lock[lane] = 0;
      model_candidate[lane] = 0;
      model_eoemb_seen[lane] = 0;
      model_miss[lane] = 0;
    end
  endfunction

  function automatic void model_lane_block(int lane, logic [1:0] header, bit block_locked);
    logic sync_bit;
    bit match;
    bit fixed_error;
    bit eoemb_error;
    bit last_multiblock;
    bit header_locked;
    bit reinit;
    int index;
    int e;
    int link;
    link = lane / 2;
    sync_bit = header == 2'b10;
    model_window[lane] = {sync_bit, model_window[lane][31:1]};
    reinit = model_reinit_at[link] == cycle;
    if (reinit) model_e[link] = model_reinit_e[link];
    if (!block_locked) return;
    match = fixed_bits_match(model_window[lane]);
    e = model_e[link];
    index = model_index[lane];
    header_locked = model_hdr_lock[lane];
    last_multiblock = model_mb[lane] == e - 1;
    fixed_error = header_locked && index == 31 && !match;
    eoemb_error = model_emb_lock[lane] && index == 22 && (sync_bit != last_multiblock);
    if (!reinit && (fixed_error || eoemb_error)) model_emb_errors[lane]++;

    // EMB lock
    if (reinit) begin
      set_model_lock(lane, 0, cycle + 1, 0);
      model_eoemb_seen[lane] = 0;
    end else if (!header_locked || fixed_error || eoemb_error) begin
      if (model_emb_lock[lane]) set_model_lock(lane, 0, cycle + 2, 1);
      model_eoemb_seen[lane] = 0;
    end else if (model_emb_lock[lane]) begin
      if (index == 31) model_mb[lane] = last_multiblock ? 0 : model_mb[lane] + 1;
    end else if (index == 22) begin
      model_eoemb_seen[lane] = sync_bit;
    end else if (index == 31 && model_eoemb_seen[lane]) begin
      set_model_lock(lane, 1, cycle + 2, 0);
      model_eoemb_seen[lane] = 0;
      model_mb[lane] = 0;
    end

    // Header lock
    if (!header_locked) begin
      if (!model_candidate[lane]) begin
        model_candidate[lane] = match;
        model_index[lane] = 0;
      end else begin
        if (index == 31) begin
          model_candidate[lane] = 0;
          model_hdr_lock[lane] = match;
        end
        model_index[lane] = (index + 1) % 32;
      end
      model_miss[lane] = 0;
    end else begin
      if (index == 31) begin
        if (!match && model_miss[lane]) begin
          model_hdr_lock[lane] = 0;
          model_candidate[lane] = 0;
        end
        model_miss[lane] = !match;
      end
      model_index[lane] = (index + 1) % 32;
    end
  endfunction

  // Masked read: the lane lost EMB lock between the start of the read period
  // before the last wrap and the cycle before the read
  function automatic bit lane_masked(int lane, longint address_cycle, longint wrap_cycle, int period);
    int first;
    int slot;
    first = (unlock_count[lane] > UNLOCK_SLOTS) ? unlock_count[lane] - UNLOCK_SLOTS : 0;
    for (int i = first; i < unlock_count[lane]; i++) begin
      slot = i % UNLOCK_SLOTS;
      if (unlock_from[lane][slot] <= address_cycle - 1 && unlock_to[lane][slot] > wrap_cycle - period) return 1;
    end
    return 0;
  endfunction

  // lane_valid of the lane unit in cycle a, on the link's current grid
  function automatic bit lane_valid_at(int lane, longint a);
    int link;
    int period;
    longint wrap;
    link = lane / 2;
    period = 32 * model_e[link];
    wrap = a - floor_mod(a - grid_origin[link] - 2 - active_set[link].r, period);
    return !lane_masked(lane, a, wrap, period);
  endfunction

  // Offset fault of the active R on the link's current grid, by the rule of OFFSET_FAULT: the
  // early lane's slack (R - 1 - PHASE) mod 32E must cover the lead of the early lane and stay
  // below 32E - 1, a read on the write edge. The lanes' skew is taken modulo 32E, lane 0 early
  // up to 16E, which is how the design sees it.
  function automatic bit offset_fault_expected(int link);
    return offset_fault_on_grid(link, grid_origin[link]);
  endfunction

  function automatic bit offset_fault_on_grid(int link, longint origin);
    int period;
    int phase [2];
    period = 32 * active_set[link].e;
    for (int side = 0; side < 2; side++) phase[side] = int'(floor_mod(lane_t0[2 * link + side] - origin, period));
    return offset_rule_fault(phase[0], phase[1], active_set[link].r, period);
  endfunction

  // The offset rule on two lane phases, R and the LEMC period 32E
  function automatic bit offset_rule_fault(int phase0, int phase1, int r, int period);
    int lead;
    int early;
    int slack;
    lead = int'(floor_mod(phase1 - phase0, period));
    early = phase0;
    if (lead > period / 2) begin
      early = phase1;
      lead = period - lead;
    end
    slack = int'(floor_mod(r - 1 - early, period));
    return !(lead <= slack && slack <= period - 2);
  endfunction

  // Cycles by which a lane's read of EMB position 0 follows the first cycle that finds it written
  function automatic int read_slack(int lane);
    int period;
    period = 32 * active_set[lane / 2].e;
    return int'(floor_mod(int'(active_set[lane / 2].r) - 1 - (lane_t0[lane] - grid_origin[lane / 2]), period));
  endfunction

  // One R + n*32E inside both lanes' read windows of the same EMB, from the real skew
  function automatic bit one_emb(int link);
    int period;
    longint first;
    longint d [2];
    bit fits;
    period = 32 * active_set[link].e;
    d[0] = floor_mod(lane_t0[2 * link] - grid_origin[link], period);
    d[1] = d[0] + lane_t0[2 * link + 1] - lane_t0[2 * link];
    for (int n = -2; n <= 3; n++) begin
      fits = 1;
      for (int side = 0; side < 2; side++) begin
        first = active_set[link].r + n * period;
        if (first < d[side] + 1 || first > d[side] + period - 1) fits = 0;
      end
      if (fits) return 1;
    end
    return 0;
  endfunction

  // Both lanes released and no offset fault. The fault is known two cycles after each lane's
  // first block 0, long before a lane is released, so it is taken as standing whenever both are.
  function automatic bit lanes_ready(int link, longint a);
    return lane_valid_at(2 * link, a) && lane_valid_at(2 * link + 1, a) && !offset_fault_expected(link);
  endfunction

  // A released lane that loses EMB lock in cycle at clears lane_valid in at+1, and the
  // link sends /K/ six cycles later if it is in ILAS or DATA
  function automatic void note_lane_loss(int lane, longint at);
    int link;
    link = lane / 2;
    if (model_reinit_at[link] >= 0 && at <= model_reinit_at[link] + 2) return;
    if (!lanes_ready(link, at)) return;
    if (lane_loss_k_cycle[link] < 0 || lane_loss_k_cycle[link] > at + 7) lane_loss_k_cycle[link] = at + 7;
    $display("cycle %0d: lane %0d loses EMB lock in %0d, link %0d expects /K/ from %0d", cycle, lane, at, link, at + 7);
  endfunction

  //--------------------------------------------------------------------------
  // Expected output

  // Set by expected_source when the read meets a write of the same address
  bit source_undefined;
  // Set by expected_source when the lane was masked for that read, so the octet is 0
  bit source_masked;

  // Source of octet slot k of 204B lane l of a link in cycle c, from the release rule
  function automatic bit expected_source(int link, longint c, int l, int k,
                                         output longint frame, output int octet, output int epoch);
    link_set_t set;
    int f;
    int e;
    int period;
    longint q;
    longint n;
    longint frame_in_emb;
    int side;
    longint m;
    longint pb;
    longint address_cycle;
    int lane;
    longint g;
    set = rx_set[link];
    source_undefined = 0;
    source_masked = 0;
    f = set.f;
    e = set.e;
    period = 32 * e;
    frame = 0;
    octet = 0;
    epoch = 0;
    q = floor_mod(c - rx_origin[link] - set.r - 12 - break_expectation, period);
    n = 4 * q + k;
    frame_in_emb = n / f;
    octet = l * f + int'(n % f);
    side = octet / (2 * f);
    m = frame_in_emb * 2 * f + octet % (2 * f);
    pb = m / 8;
    address_cycle = c - q - 10 + pb;
    lane = 2 * link + side;
    if (lane_masked(lane, address_cycle, address_cycle - floor_mod(address_cycle - rx_origin[link] - 2 - set.r, period),
                    period)) begin
      source_masked = 1;
      return 1;
    end
    if (lane_e[lane] != e || lane_f[lane] != f) return 0;
    // The block of t is written at the end of t+2, so a read in t + 32E + 2 meets the
    // next EMB's write of the same address on one edge, which the macro does not define,
    // and that octet is not judged.
    if (floor_mod(address_cycle - 3 - lane_t0[lane] - pb, period) == period - 1) begin
      source_undefined = 1;
      return 0;
    end
    g = pb + period * floor_div(address_cycle - 3 - lane_t0[lane] - pb, period);
    if (g < 0) return 0;
    frame = floor_div(g, period) * (128 * e / f) + frame_in_emb;
    epoch = lane_epoch[lane];
    return 1;
  endfunction

  //--------------------------------------------------------------------------
  // 204B receiver

  function automatic void enter_cgs(int link);
    $display("cycle %0d: link %0d in CGS", cycle, link);
    if (cycle == lane_loss_k_cycle[link]) lane_loss_entries[link]++;
    lane_loss_k_cycle[link] = -1;
    if (!(rx_keep_sync[link] && rx_state[link] != RX_WAIT)) begin
      if (rx_sync[link]) rx_sync_low_from[link] = cycle;
      rx_sync[link] = 0;
    end
    rx_state[link] = RX_CGS;
    rx_k_cycles[link] = 1;
    rx_cgs_from[link] = cycle;
    rx_last_cgs_entry[link] = cycle;
    rx_cgs_entries[link]++;
    rx_reinit_allowed[link] = 0;
    rx_reinit_deadline[link] = -1;
  endfunction

  function automatic void receiver_reset(int link);
    if (rx_sync[link]) rx_sync_low_from[link] = cycle;
    rx_sync[link] = 0;
    rx_state[link] = RX_WAIT;
    rx_wait_reported[link] = 0;
    rx_reinit_allowed[link] = 0;
    rx_reinit_deadline[link] = -1;
    for (int l = 0; l < 4; l++) rx_disparity[4 * link + l] = 0;
  endfunction

  // The link is re-initialized by the design: allow the return to CGS and hold SYNC~ for the relock
  function automatic void expect_reinit(int link, longint deadline, bit relock);
    if (rx_state[link] == RX_ILAS || rx_state[link] == RX_DATA) begin
      rx_reinit_allowed[link] = 1;
      rx_reinit_deadline[link] = deadline;
    end else if (rx_state[link] == RX_CGS && rx_sync[link] && !rx_keep_sync[link]) begin
      rx_sync[link] = 0;
      rx_sync_low_from[link] = cycle;
    end
    // Which set governs the words still in the pipeline when a new set or grid applies is left
    // open, so user data is not compared until the link has returned to CGS.
    if (relock) begin
      rx_hold_until[link] = max_cycle(rx_hold_until[link], cycle + settle_cycles(link));
      data_check_from[link] = max_cycle(data_check_from[link], deadline);
    end
  endfunction

  function automatic void start_ilas(int link);
    int multiframe;
    longint earlier;
    longint data_cycle;
    longint frame;
    int octet;
    int epoch;
    rx_set[link] = active_set[link];
    rx_origin[link] = grid_origin[link];
    multiframe = int'(rx_set[link].k) * int'(rx_set[link].f) / 4;
    if (!grid_known[link] && !rx_free[link]) fail($sformatf("link %0d: ILAS before any SYSREF alignment", link));
    if (!rx_sync[link] || rx_release_cycle[link] >= cycle)
      fail($sformatf("link %0d: ILAS while SYNC~ is asserted", link));
    if (floor_mod(cycle - rx_origin[link] - rx_set[link].r - 12 - break_expectation, multiframe) != 0)
      fail($sformatf("link %0d: ILAS starts off the multiframe grid (offset %0d, multiframe %0d cycles)", link,
                     floor_mod(cycle - rx_origin[link] - rx_set[link].r - 12, multiframe), multiframe));
    if (rx_k_cycles[link] < multiframe)
      fail($sformatf("link %0d: ILAS after only %0d cycles of /K/, a multiframe is %0d", link,
                     rx_k_cycles[link], multiframe));
    // The start is decided seven cycles ahead on the partition's sync_n, and the start one
    // multiframe earlier must have failed a condition
    if (!partition_sync_n(link, cycle - 7))
      fail($sformatf("link %0d: ILAS starts in cycle %0d, but the partition's sync_n was 0 in cycle %0d", link, cycle,
                     cycle - 7));
    if (!lanes_ready(link, cycle - 6))
      fail($sformatf("link %0d: ILAS starts in cycle %0d, but lane_valid was %b%b and the offset fault %b in cycle %0d",
                     link, cycle, lane_valid_at(2 * link + 1, cycle - 6), lane_valid_at(2 * link, cycle - 6),
                     offset_fault_expected(link), cycle - 6));
    earlier = cycle - multiframe;
    if (earlier - multiframe >= rx_cgs_from[link] && partition_sync_n(link, earlier - 7) && lanes_ready(link, earlier - 6) &&
        partition_sync_low_seen(link, max_cycle(rx_cgs_from[link] - 7, reinit_mark[link]), earlier - 7))
      fail($sformatf("link %0d: ILAS starts in cycle %0d, one multiframe later than it could (/K/ from %0d)", link,
                     cycle, rx_cgs_from[link]));
    rx_ilas_start[link] = cycle;
    $display("cycle %0d: link %0d ILAS", cycle, link);
    rx_ilas_count[link]++;
    rx_state[link] = RX_ILAS;

    // Aim the generator at the first user data frame
    if (rx_set[link].scr) begin
      data_cycle = cycle + 4 * multiframe;
      if (expected_source(link, data_cycle, 0, 0, frame, octet, epoch) && !source_masked) begin
        if (!generated_frames.exists(link * 64 + epoch) || generated_frames[link * 64 + epoch] <= frame) begin
          target_on[link] = 1;
          target_epoch[link] = epoch;
          target_start[link] = frame;
          target_k[link] = rx_set[link].k;
        end else begin
          target_on[link] = 0;
          targets_missed[link]++;
        end
      end
    end
  endfunction

  function automatic void check_ilas_word(int link, logic [7:0] octet [4][4], bit control [4][4]);
    int multiframe;
    longint offset;
    int index;
    int u;
    logic [7:0] want;
    bit want_control;
    multiframe = int'(rx_set[link].k) * int'(rx_set[link].f) / 4;
    offset = cycle - rx_ilas_start[link];
    index = int'(offset / multiframe);
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        u = 4 * int'(offset % multiframe) + k;
        want_control = 0;
        want = 8'(u);
        if (u == 0) begin
          want_control = 1;
          want = K28_0;
        end else if (u == 4 * multiframe - 1) begin
          want_control = 1;
          want = K28_3;
        end else if (index == 1 && u == 1) begin
          want_control = 1;
          want = K28_4;
        end else if (index == 1 && u >= 2 && u <= 15) begin
          want = ilas_config_octet(rx_set[link], l, u - 2);
        end
        if (index == 1 && u == 15) ilas_fchk[4 * link + l] = octet[l][k];
        if (control[l][k] != want_control || octet[l][k] != want)
          fail($sformatf("link %0d lane %0d: ILAS multiframe %0d octet %0d is %s%02h, expected %s%02h", link, l,
                         index, u, control[l][k] ? "K" : "D", octet[l][k], want_control ? "K" : "D", want));
      end
    end
    if (offset == 4 * multiframe - 1) begin
      rx_state[link] = RX_DATA;
      for (int l = 0; l < 4; l++) begin
        rx_descrambler[4 * link + l] = 0;
        rx_previous_valid[4 * link + l] = 0;
        rx_previous_control[4 * link + l] = 0;
        frame_end_seen[4 * link + l] = 0;
        frame_end_f[4 * link + l] = 0;
      end
      rx_frame_known[link] = 1;
    end
  endfunction

  function automatic void compare_samples(int link);
    int f;
    int width;
    int count;
    logic [383:0] got;
    logic [383:0] want;
    logic [383:0] mask;
    f = rx_set[link].f;
    width = rx_set[link].np;
    if (width == 0 || (32 * f) % width != 0) return;
    count = 32 * f / width;
    got = 0;
    want = 0;
    for (int o = 0; o < 4 * f; o++) begin
      got[383 - 8 * o -: 8] = rx_frame_got[link][o];
      want[383 - 8 * o -: 8] = rx_frame_expected[link][o];
    end
    mask = (384'(1) << width) - 1;
    for (int s = 0; s < count; s++) begin
      if (((got >> (384 - width * (s + 1))) & mask) == ((want >> (384 - width * (s + 1))) & mask)) samples_good[link]++;
      else samples_bad[link]++;
    end
  endfunction

  // Frames 1, 3, 5 and so on up to K - 2 of a multiframe
  function automatic logic [31:0] alternate_frame_ends(int k);
    logic [31:0] mask;
    mask = 0;
    for (int i = 1; i < k - 1; i += 2) mask[i] = 1;
    return mask;
  endfunction

  function automatic void check_data_word(int link, logic [7:0] octet [4][4], bit control [4][4]);
    link_set_t set;
    int f;
    int period;
    int multiframe_octets;
    longint q;
    longint n;
    int u;
    int lane;
    bit frame_end;
    bit multiframe_end;
    logic [7:0] value;
    logic [7:0] want;
    bit known;
    longint frame;
    int frame_octet_index;
    int epoch;
    bit checking;
    logic [14:0] history;
    set = rx_set[link];
    f = set.f;
    period = 32 * set.e;
    multiframe_octets = int'(set.k) * f;
    q = floor_mod(cycle - rx_origin[link] - set.r - 12, period);
    checking = cycle >= data_check_from[link];
    for (int k = 0; k < 4; k++) begin
      n = 4 * q + k;
      u = int'(n % multiframe_octets);
      frame_end = (u + 1) % f == 0;
      multiframe_end = u == multiframe_octets - 1;
      for (int l = 0; l < 4; l++) begin
        lane = 4 * link + l;

        // Character replacement
        value = octet[l][k];
        if (control[l][k]) begin
          if (octet[l][k] == K28_7) begin
            if (!frame_end || multiframe_end)
              fail($sformatf("link %0d lane %0d: /F/ at octet %0d of the multiframe", link, l, u));
            replaced_f[link]++;
          end else if (octet[l][k] == K28_3) begin
            if (!multiframe_end)
              fail($sformatf("link %0d lane %0d: /A/ at octet %0d of the multiframe", link, l, u));
            replaced_a[link]++;
          end else begin
            fail($sformatf("link %0d lane %0d: control %02h in user data", link, l, octet[l][k]));
          end
          if (!set.scr) begin
            if (!rx_previous_valid[lane])
              fail($sformatf("link %0d lane %0d: replacement in the first frame of user data", link, l));
            else if (octet[l][k] == K28_7 && rx_previous_control[lane])
              fail($sformatf("link %0d lane %0d: /F/ at octet %0d after a frame that ended in a control character",
                             link, l, u));
            value = rx_previous_end[lane];
          end
        end else if (set.scr) begin
          if (frame_end && !multiframe_end && value == 8'hFC)
            fail($sformatf("link %0d lane %0d: scrambled 0xFC at a frame end was not replaced", link, l));
          if (multiframe_end && value == 8'h7C)
            fail($sformatf("link %0d lane %0d: scrambled 0x7C at a multiframe end was not replaced", link, l));
          if (multiframe_end && value == 8'hFC) kept_fc[link]++;
          if (frame_end && !multiframe_end && value == 8'h7C) kept_7c[link]++;
        end else if (frame_end && rx_previous_valid[lane] && value == rx_previous_end[lane] &&
                     (multiframe_end || !rx_previous_control[lane])) begin
          fail($sformatf("link %0d lane %0d: repeated frame end %02h was not replaced", link, l, value));
        end
        if (set.scr) begin
          history = rx_descrambler[lane];
          value = descramble_octet(value, history);
          rx_descrambler[lane] = history;
        end
        if (frame_end) begin
          rx_previous_end[lane] = value;
          rx_previous_valid[lane] = 1;
          rx_previous_control[lane] = control[l][k];
        end

        // Constant payload: every frame end repeats the last one, so /F/ and data alternate
        // from the first frame of each multiframe, which follows an /A/, and /A/ ends it
        if (constant_payload[link] && !set.scr && frame_end && checking) begin
          frame_end_seen[lane][u / f] = 1;
          frame_end_f[lane][u / f] = control[l][k] && octet[l][k] == K28_7;
          if (multiframe_end) begin
            if (frame_end_seen[lane] == 32'((33'(1) << set.k) - 1)) begin
              multiframes_checked[lane]++;
              if (frame_end_f[lane] != alternate_frame_ends(set.k) || !control[l][k] || octet[l][k] != K28_3)
                fail($sformatf("link %0d lane %0d: frame ends of a constant multiframe sent as /F/ at %b and %s at its end, expected /F/ at %b and /A/",
                               link, l, frame_end_f[lane], control[l][k] ? $sformatf("K%02h", octet[l][k]) : "data",
                               alternate_frame_ends(set.k)));
            end
            frame_end_seen[lane] = 0;
            frame_end_f[lane] = 0;
          end
        end

        // Payload
        known = expected_source(link, cycle, l, k, frame, frame_octet_index, epoch);
        want = (known && !source_masked) ? frame_octet(link, epoch, frame, frame_octet_index) : 8'h00;
        if (source_masked) begin
          masked_octets[link]++;
          if (checking && masked_octets[link] <= octet_print_limit)
            fail($sformatf("link %0d lane %0d: user octet %0d (EMB position %0d) comes from a masked read", link, l,
                           k, q));
        end
        if (link == trace_link && cycle >= trace_from && cycle <= trace_to)
          $display("trace %0d link %0d lane %0d slot %0d: line %s%02h data %02h expected %02h frame %0d octet %0d",
                   cycle, link, l, k, control[l][k] ? "K" : "D", octet[l][k], value, want, frame, frame_octet_index);
        rx_frame_got[link][l * f + int'(n % f)] = value;
        rx_frame_expected[link][l * f + int'(n % f)] = want;
        if (!known || !checking) rx_frame_known[link] = 0;
        if (source_undefined) begin
          undefined_octets[link]++;
        end else if (known && value == want) begin
          octets_good[link]++;
          if (window_from >= 0 && cycle >= window_from && (window_to < 0 || cycle < window_to)) window_good[link]++;
        end else if (checking) begin
          octets_bad[link]++;
          if (octets_bad[link] <= octet_print_limit)
            fail($sformatf("link %0d lane %0d: user octet %0d (EMB position %0d) is %02h, expected %02h%s", link,
                           l, k, q, value, want, known ? "" : " (no source)"));
        end
      end
      if (n % f == f - 1) begin
        if (rx_frame_known[link]) compare_samples(link);
        rx_frame_known[link] = 1;
      end
    end
  endfunction

  function automatic void receive_link(int link);
    logic [7:0] octet [4][4];
    bit control [4][4];
    bit all_zero;
    bit all_k;
    bit any_k;
    bit ilas_start;
    int lane;
    logic [9:0] code;
    logic [10:0] entry;
    int multiframe;

    if (link == trace_link && cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d link %0d: %010h %010h %010h %010h sync %b state %0d", cycle, link, txb_data[4 * link],
               txb_data[4 * link + 1], txb_data[4 * link + 2], txb_data[4 * link + 3], sync_n[link], rx_state[link]);
    if (!link_rst_n) begin
      receiver_reset(link);
      reset_seen = 1;
      return;
    end
    if (!reset_seen) return;
    all_zero = 1;
    for (int l = 0; l < 4; l++) if (txb_data[4 * link + l] != 0) all_zero = 0;
    if (rx_state[link] == RX_WAIT && all_zero) return;

    // Line decoding with disparity check
    all_k = 1;
    any_k = 0;
    for (int l = 0; l < 4; l++) begin
      lane = 4 * link + l;
      for (int k = 0; k < 4; k++) begin
        code = txb_data[lane][39 - 10 * k -: 10];
        entry = decode_table[{rx_disparity[lane], code}];
        if (!entry[10]) begin
          code_errors[link]++;
          if (code_errors[link] <= 4)
            fail($sformatf("link %0d lane %0d slot %0d: code group %010b invalid at RD%s", link, l, k, code,
                           rx_disparity[lane] ? "+" : "-"));
          if (decode_table[{!rx_disparity[lane], code}][10]) rx_disparity[lane] = decode_table[{!rx_disparity[lane], code}][8];
        end else begin
          rx_disparity[lane] = entry[8];
        end
        control[l][k] = entry[10] && entry[9];
        octet[l][k] = entry[7:0];
        if (!(control[l][k] && octet[l][k] == K28_5)) all_k = 0;
        else any_k = 1;
      end
    end
    ilas_start = 1;
    for (int l = 0; l < 4; l++) if (!(control[l][0] && octet[l][0] == K28_0)) ilas_start = 0;

    case (rx_state[link])
      RX_WAIT: begin
        if (all_k) enter_cgs(link);
        else if (!rx_wait_reported[link]) begin
          fail($sformatf("link %0d: word %010h after reset is neither 0 nor /K/", link, txb_data[4 * link]));
          rx_wait_reported[link] = 1;
        end
      end
      RX_CGS: begin
        if (all_k) begin
          rx_k_cycles[link]++;
        end else if (ilas_start) begin
          start_ilas(link);
          check_ilas_word(link, octet, control);
        end else begin
          fail($sformatf("link %0d: unexpected characters during code group synchronization", link));
        end
      end
      default: begin
        if (any_k) begin
          if (!all_k) fail($sformatf("link %0d: /K/ in part of a word", link));
          if (!rx_reinit_allowed[link] && cycle != request_k_cycle[link] && cycle != lane_loss_k_cycle[link])
            fail($sformatf("link %0d: unexpected return to code group synchronization", link));
          enter_cgs(link);
        end else if (rx_state[link] == RX_ILAS) begin
          check_ilas_word(link, octet, control);
        end else begin
          check_data_word(link, octet, control);
        end
      end
    endcase

    // Expected re-initialization that did not come
    if ((rx_state[link] == RX_ILAS || rx_state[link] == RX_DATA) && rx_reinit_deadline[link] >= 0 &&
        cycle > rx_reinit_deadline[link]) begin
      fail($sformatf("link %0d: expected return to code group synchronization did not happen", link));
      rx_reinit_deadline[link] = -1;
    end
    if (lane_loss_k_cycle[link] >= 0 && cycle >= lane_loss_k_cycle[link]) begin
      if ((rx_state[link] == RX_ILAS || rx_state[link] == RX_DATA) && !rx_reinit_allowed[link])
        fail($sformatf("link %0d: no /K/ in cycle %0d after a lane lost EMB lock", link, lane_loss_k_cycle[link]));
      lane_loss_k_cycle[link] = -1;
    end

    // SYNC~ release and time-out
    multiframe = int'(active_set[link].k) * int'(active_set[link].f) / 4;
    if (rx_state[link] == RX_CGS && !rx_sync[link] && rx_k_cycles[link] >= 2 &&
        cycle - rx_sync_low_from[link] >= sync_threshold(active_set[link].f) + 2 &&
        (cycle >= rx_hold_until[link] || rx_quick[link]) && (grid_known[link] || rx_free[link])) begin
      rx_sync[link] = 1;
      rx_release_cycle[link] = cycle;
    end
    if (!lanes_ready(link, cycle)) rx_ready_since[link] = cycle;
    if (rx_state[link] == RX_CGS && rx_sync[link] &&
        cycle - max_cycle(max_cycle(rx_release_cycle[link], rx_ready_since[link]), sync_pin_low_last[link]) >
        3 * multiframe + 64) begin
      fail($sformatf("link %0d: no ILAS %0d cycles after SYNC~ release", link, cycle - rx_release_cycle[link]));
      rx_sync[link] = 0;
      rx_sync_low_from[link] = cycle;
    end
  endfunction

  //--------------------------------------------------------------------------
  // SYSREF model

  function automatic void sysref_event(longint ts);
    $display("cycle %0d: SYSREF event, grid phase %0d", ts, floor_mod(ts - SYSREF_PHASE, GRID));
    for (int link = 0; link < 4; link++) begin
      if (!link_rst_n) continue;
      if (!sysref_oneshot || armed[link] || commit_waits_sysref[link]) begin
        armed[link] = 0;
        if (commit_waits_sysref[link]) begin
          $display("cycle %0d: link %0d applies its commit at this SYSREF", ts, link);
          active_set[link] = commit_set[link];
          commit_waits_sysref[link] = 0;
          commit_pending[link] = 0;
          grid_origin[link] = ts + 6;
          grid_known[link] = 1;
          commit_applied_at[link] = ts + 2;
          if (commit_tx_follow[link]) start_epoch(link, commit_set[link].e, commit_set[link].f, ts + 6, 0);
          model_link_reinit(link, ts + 3, active_set[link].e);
          expect_reinit(link, ts + 48, 1);
        end else if (!grid_known[link] || floor_mod(ts + 6 - grid_origin[link], 32 * active_set[link].e) != 0) begin
          $display("cycle %0d: link %0d realigns", ts, link);
          grid_origin[link] = ts + 6;
          grid_known[link] = 1;
          model_link_reinit(link, ts + 3, active_set[link].e);
          expect_reinit(link, ts + 48, 1);
        end
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Per-cycle activity, at the falling edge so that pins are stable

  always @(negedge link_clk) begin
    logic level;
    logic [3:0] pins;
    int threshold;
    if (cycle >= 0) begin
      if (!link_rst_n) begin
        for (int l = 0; l < 16; l++)
          if (txb_data[l] != 0) fail($sformatf("txb lane %0d is %010h during link reset", l, txb_data[l]));
        for (int lane = 0; lane < 8; lane++) model_lane_reset(lane);
        link_high_cycles = 0;
      end else if (link_high_cycles < 3) begin
        link_high_cycles++;
        // Free-running grid of the reset set from r0
        if (link_high_cycles == 3) begin
          r0_cycle = cycle;
          for (int link = 0; link < 4; link++) if (!grid_known[link]) grid_origin[link] = cycle + 6;
        end
      end
      for (int link = 0; link < 4; link++) receive_link(link);

      // East pins after a link reset: 0 in r0 and r0 + 1, /K/ from r0 + 2
      if (reset_seen && link_rst_n && r0_cycle >= 0 && cycle <= r0_cycle + 2)
        for (int link = 0; link < 4; link++)
          if ((rx_state[link] == RX_WAIT) != (cycle < r0_cycle + 2))
            fail($sformatf("link %0d: east pins in cycle r0 + %0d not as after a link reset", link, cycle - r0_cycle));

      // SYSREF pin
      if (sysref_events.size() > 0 && sysref_events[0] <= cycle) begin
        void'(sysref_events.pop_front());
        sysref_high_left = 4;
      end
      if (sysref_period > 0 && cycle == sysref_next) begin
        sysref_next = sysref_next + sysref_period;
        sysref_high_left = 4;
      end
      level = sysref_high_left > 0;
      if (sysref_high_left > 0) sysref_high_left--;
      sysref = level;
      if (level && !sysref_previous) sysref_event(cycle);
      sysref_previous = level;

      // SYNC~ pins and the counts they should produce
      for (int link = 0; link < 4; link++) begin
        pins[link] = rx_sync[link];
        if (cycle >= test_sync_from[link] && cycle < test_sync_from[link] + test_sync_length[link]) pins[link] = 0;
        threshold = sync_threshold(active_set[link].f);
        if (!link_rst_n) begin
          sync_low_run[link] = 0;
        end else if (!pins[link]) begin
          sync_low_run[link]++;
          // A request returns ILAS or DATA to /K/ at the pins in a + T + 8
          if (sync_low_run[link] == threshold) begin
            expected_resync[link]++;
            request_k_cycle[link] = cycle + 9;
          end
        end else begin
          if (sync_low_run[link] > 0 && sync_low_run[link] < threshold) expected_syncerr[link]++;
          sync_low_run[link] = 0;
        end
      end
      sync_n = pins;
      for (int link = 0; link < 4; link++) if (!pins[link]) sync_pin_low_last[link] = cycle;
      for (int link = 0; link < 4; link++)
        partition_sync_history[link][int'(floor_mod(cycle + 2, SYNC_HISTORY))] =
          !(sync_low_run[link] >= sync_threshold(active_set[link].f));

      for (int lane = 0; lane < 8; lane++) drive_lane(lane);
    end
  end

  //--------------------------------------------------------------------------
  // APB master

  logic apb_busy = 0;
  int apb_wait_states = 0;

  task automatic apb_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waited;
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address[11:0];
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge apb_clk);
    apb_penable = 1;
    waited = 0;
    forever begin
      #(APB_PERIOD_NS / 2.0 - 1.0);
      if (apb_pready === 1'b1) break;
      @(negedge apb_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB %s of %03h never completed", write ? "write" : "read", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_wait_states = waited;
    @(posedge apb_clk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_busy = 0;
  endtask

  task automatic apb_write(int address, logic [31:0] wdata, int expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, wdata, rdata, error);
    if (expect_error >= 0 && error != expect_error[0])
      fail($sformatf("APB write %03h <= %08h: pslverr %0d, expected %0d", address, wdata, error, expect_error));
  endtask

  task automatic apb_read(int address, output logic [31:0] rdata, output bit error);
    apb_access(0, address, 0, rdata, error);
  endtask

  task automatic apb_check(int address, logic [31:0] want, logic [31:0] mask, int expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(0, address, 0, rdata, error);
    if (expect_error >= 0 && error != expect_error[0])
      fail($sformatf("APB read %03h: pslverr %0d, expected %0d", address, error, expect_error));
    if ((rdata & mask) !== (want & mask))
      fail($sformatf("APB read %03h: %08h, expected %08h (mask %08h)", address, rdata, want, mask));
  endtask

  // Outputs of the APB port while its domain is in reset
  always @(negedge apb_clk) begin
    if (!apb_rst_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
      fail($sformatf("APB outputs ready %b error %b data %08h during APB reset", apb_pready, apb_pslverr, apb_prdata));
  end

  //--------------------------------------------------------------------------
  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge link_clk);
    #1;
  endtask

  function automatic longint next_sysref(longint after, longint offset);
    return after + floor_mod(SYSREF_PHASE + offset - after, GRID);
  endfunction

  task automatic schedule_sysref(longint at);
    sysref_events.push_back(at);
  endtask

  // One SYSREF event at the given phase of the grid; returns after it
  task automatic sysref_pulse(longint offset);
    longint at;
    at = next_sysref(cycle + 12, offset);
    schedule_sysref(at);
    wait_cycles(int'(at - cycle) + 12);
  endtask

  // Links that an offset fault holds in CGS are left out
  function automatic bit all_data();
    for (int link = 0; link < 4; link++) if (rx_state[link] != RX_DATA && !rx_held[link]) return 0;
    return 1;
  endfunction

  task automatic wait_all_data(int timeout);
    int waited;
    waited = 0;
    while (!all_data()) begin
      wait_cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("links not in user data after %0d cycles (states %0d %0d %0d %0d)", timeout, rx_state[0],
                       rx_state[1], rx_state[2], rx_state[3]));
        return;
      end
    end
  endtask

  task automatic wait_link_data(int link, int timeout);
    int waited;
    waited = 0;
    while (rx_state[link] != RX_DATA) begin
      wait_cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("link %0d not in user data after %0d cycles", link, timeout));
        return;
      end
    end
  endtask

  function automatic bit framing_changes(link_set_t a, link_set_t b);
    return a.e != b.e || a.f != b.f || a.k != b.k;
  endfunction

  task automatic write_shadow(int link, link_set_t set, int expect_error);
    apb_write(link_base(link) + REG_PARAM0, param0_word(set), expect_error);
    apb_write(link_base(link) + REG_PARAM1, param1_word(set), expect_error);
    apb_write(link_base(link) + REG_PARAM2, param2_word(set), expect_error);
    apb_write(link_base(link) + REG_RELEASE, release_word(set), expect_error);
    if (expect_error == 0) shadow_set[link] = set;
  endtask

  // Commit of the shadow set; the model follows what the design should do
  task automatic commit(int link, bit tx_follow);
    bit refuse;
    longint load;
    refuse = !link_rst_n || !set_supported(shadow_set[link]) || commit_pending[link];
    apb_write(link_base(link) + REG_COMMIT, 1, refuse);
    $display("cycle %0d: link %0d commit%s", cycle, link, refuse ? " refused" : "");
    if (refuse) return;
    commit_dropped[link] = 0;
    // Until the first aligning SYSREF every commit waits for an event
    if (framing_changes(shadow_set[link], active_set[link]) || !grid_known[link]) begin
      commit_pending[link] = 1;
      commit_waits_sysref[link] = 1;
      commit_tx_follow[link] = tx_follow;
      commit_set[link] = shadow_set[link];
    end else begin
      load = next_load_cycle(link, cycle + 14);
      if (load == cycle + 14) $display("cycle %0d: link %0d commit is ready at a load cycle", cycle, link);
      commit_applied_at[link] = load;
      active_set[link] = shadow_set[link];
      model_link_reinit(link, load + 1, active_set[link].e);
      expect_reinit(link, cycle + 32 * active_set[link].e + 48, 1);
      rx_hold_until[link] = max_cycle(rx_hold_until[link], cycle + settle_cycles(link) + 32 * active_set[link].e);
    end
  endtask

  // The request is first seen two link edges after the COMMIT transfer completes, and the
  // staged set is ready 12 cycles later; the running grid loads four cycles before a boundary
  function automatic longint next_load_cycle(int link, longint ready);
    return ready + floor_mod(grid_origin[link] - 4 - ready, 32 * active_set[link].e);
  endfunction

  task automatic wait_commit_clear(int link, int timeout);
    logic [31:0] rdata;
    bit error;
    for (int i = 0; i < timeout; i++) begin
      apb_read(link_base(link) + REG_COMMIT, rdata, error);
      if (!rdata[0]) return;
    end
    fail($sformatf("link %0d: COMMIT PENDING still set", link));
  endtask

  task automatic snapshot(int link, bit clear, int expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(1, link_base(link) + REG_SNAPSHOT, clear ? 3 : 1, rdata, error);
    if (expect_error >= 0 && error != expect_error[0])
      fail($sformatf("SNAPSHOT of link %0d: pslverr %0d, expected %0d", link, error, expect_error));
    if (!error && (apb_wait_states < 5 || apb_wait_states > 7))
      fail($sformatf("SNAPSHOT of link %0d held pready low for %0d cycles, expected 5 to 7", link, apb_wait_states));
  endtask

  // Link edges from the running clock: edge n starts cycle n
  function automatic realtime edge_time(longint n);
    return cycle_time + (n - cycle) * link_period_ns;
  endfunction

  function automatic longint cycle_at(realtime t);
    return cycle + longint'($floor((t - cycle_time) / link_period_ns));
  endfunction

  // OFFSET_FAULT by its rule from the phases and VALID of a copy and the R and E it holds
  function automatic bit copy_offset_fault(logic [31:0] phase_word, logic [31:0] release_copy, logic [31:0] param0);
    if (phase_word[17:16] != 2'b11) return 0;
    return offset_rule_fault(int'(phase_word[7:0]), int'(phase_word[15:8]), int'(release_copy[7:0]),
                             32 * (int'(param0[18:16]) + 1));
  endfunction

  // SNAP_PHASE of the last copy against an expected value under a mask, SNAP_PARAM0 and
  // SNAP_RELEASE against a set, and the fault bit against the phases, VALID and set of the copy
  task automatic check_phase_copy(int link, string name, logic [31:0] want, logic [31:0] mask, link_set_t set,
                                  output logic [31:0] phase_word);
    logic [31:0] release_copy;
    logic [31:0] param0;
    bit error;
    bit fault;
    apb_read(link_base(link) + REG_SNAP_PHASE, phase_word, error);
    apb_read(link_base(link) + REG_SNAP_RELEASE, release_copy, error);
    apb_read(link_base(link) + REG_SNAP_PARAM0, param0, error);
    if ((phase_word & mask) != (want & mask))
      fail($sformatf("link %0d: %s: SNAP_PHASE %08h, expected %08h (mask %08h)", link, name, phase_word, want, mask));
    if (param0 != param0_word(set) || release_copy != release_word(set))
      fail($sformatf("link %0d: %s: SNAP_PARAM0 %08h and SNAP_RELEASE %08h, expected %08h and %08h", link, name,
                     param0, release_copy, param0_word(set), release_word(set)));
    fault = copy_offset_fault(phase_word, release_copy, param0);
    if (phase_word[24] != fault)
      fail($sformatf("link %0d: %s: OFFSET_FAULT %0d in a copy whose phases, VALID and R give %0d", link, name,
                     phase_word[24], fault));
  endtask

  task automatic read_counters(int link, output int counts [8]);
    logic [31:0] rdata;
    bit error;
    for (int i = 0; i < 8; i++) begin
      apb_read(link_base(link) + REG_CNT_HDR0 + 4 * i, rdata, error);
      if (error) fail($sformatf("link %0d: counter %0d read gave pslverr", link, i));
      if (rdata[31:16] != 0) fail($sformatf("link %0d: counter %0d upper bits %08h", link, i, rdata));
      counts[i] = rdata[15:0];
    end
  endtask

  task automatic check_counters(int link, int hdr0, int hdr1, int crc0, int crc1, int emb0, int emb1,
                                int syncerr, int resync);
    int counts [8];
    int want [8];
    string names [8];
    names = '{"CNT_HDR0", "CNT_HDR1", "CNT_CRC0", "CNT_CRC1", "CNT_EMB0", "CNT_EMB1", "CNT_SYNCERR", "CNT_RESYNC"};
    want = '{hdr0, hdr1, crc0, crc1, emb0, emb1, syncerr, resync};
    snapshot(link, 0, 0);
    read_counters(link, counts);
    for (int i = 0; i < 8; i++)
      if (want[i] >= 0 && counts[i] != want[i])
        fail($sformatf("link %0d: %s is %0d, expected %0d", link, names[i], counts[i], want[i]));
  endtask

  // SNAP_PHASE of a link whose lanes are locked and send the bench's current epoch.
  // PHASE is (t_0 - c_L) mod 32E, which the top takes from the sts_emb_start pulse of
  // t_0 + 3. OFFSET_FAULT follows the interface's formula even where it is wrong: the
  // phases are known only modulo 32E, so a skew of more than 16E makes it take the
  // later lane for the earlier one and flag a good offset or pass a bad one.
  function automatic logic [31:0] expected_phase_word(int link);
    int period;
    int phase [2];
    period = 32 * active_set[link].e;
    for (int side = 0; side < 2; side++) phase[side] = int'(floor_mod(lane_t0[2 * link + side] - grid_origin[link], period));
    return {7'b0, offset_fault_expected(link), 6'b0, 2'b11, 8'(phase[1]), 8'(phase[0])};
  endfunction

  // Status of a locked link, in user data or held in CGS by an offset fault
  task automatic check_snapshot_status(int link);
    logic [31:0] want;
    logic [31:0] phase_word;
    want = {21'b0, 2'b11, 1'b1, 2'b11, (rx_state[link] == RX_DATA) ? 2'd2 : 2'd0, 2'b11, 2'b11};
    snapshot(link, 0, 0);
    apb_check(link_base(link) + REG_SNAP_STATUS, want, 32'h7FF, 0);
    apb_check(link_base(link) + REG_SNAP_PARAM1, param1_word(active_set[link]), 32'hFFFF_FFFF, 0);
    apb_check(link_base(link) + REG_SNAP_PARAM2, param2_word(active_set[link]), 32'hFFFF_FFFF, 0);
    check_phase_copy(link, "status check", expected_phase_word(link), 32'h0103_FFFF, active_set[link], phase_word);
  endtask

  // ILAS octet 13 of the reset set on lane l: 3 + 3 + 31 + 7 + 15 + 1 + 15 + 1 + l
  function automatic void check_reset_set_fchk(int link);
    if (rx_set[link] != reset_set() || rx_ilas_count[link] == 0) begin
      fail($sformatf("link %0d: no ILAS of the reset set to check FCHK on", link));
      return;
    end
    for (int l = 0; l < 4; l++)
      if (ilas_fchk[4 * link + l] != 8'h4C + 8'(l))
        fail($sformatf("link %0d lane %0d: FCHK of the reset set is %02h, expected %02h", link, l,
                       ilas_fchk[4 * link + l], 8'h4C + 8'(l)));
  endfunction

  // ARM in one-shot mode; every ARM write reaches the link domain, so the bench arms every link
  task automatic arm_links();
    apb_write(REG_SYSREF_CTRL, 3, 0);
    sysref_oneshot = 1;
    for (int link = 0; link < 4; link++) armed[link] = 1;
  endtask

  task automatic clear_counters_all();
    for (int link = 0; link < 4; link++) begin
      snapshot(link, 1, 0);
      expected_resync[link] = 0;
      expected_syncerr[link] = 0;
    end
  endtask

  // Pulse on a SYNC~ pin; a request also allows the return to CGS
  task automatic sync_pulse(int link, int length);
    test_sync_from[link] = cycle + 1;
    test_sync_length[link] = length;
    if (length >= sync_threshold(active_set[link].f))
      expect_reinit(link, cycle + length + 40, 0);
  endtask

  // Link and TX set-up before time zero
  function automatic void configure(int link, link_set_t set, int delay, int skew0, int skew1);
    target_set[link] = set;
    tx_delay[link] = delay;
    lane_skew[2 * link] = skew0;
    lane_skew[2 * link + 1] = skew1;
    start_epoch(link, set.e, set.f, 0, 1);
  endfunction

  function automatic link_set_t make_set(int f, int k, int e, bit scr, int r, int np, int m, int s);
    link_set_t set;
    set = reset_set();
    set.f = f;
    set.k = k;
    set.e = e;
    set.scr = scr;
    set.r = r;
    set.np = np;
    set.n = np;
    set.m = m;
    set.s = s;
    return set;
  endfunction

  function automatic void model_link_reset();
    for (int link = 0; link < 4; link++) begin
      active_set[link] = reset_set();
      if (commit_pending[link]) commit_dropped[link] = 1;
      commit_pending[link] = 0;
      commit_waits_sysref[link] = 0;
      armed[link] = 1;
      grid_known[link] = 0;
      receiver_reset(link);
      rx_hold_until[link] = cycle + settle_cycles(link) + 64;
    end
  endfunction

  // Reset, first commit and first SYSREF
  task automatic wait_link_out_of_reset();
    logic [31:0] rdata;
    bit error;
    for (int i = 0; i < 50; i++) begin
      apb_read(REG_STATUS, rdata, error);
      if (!rdata[0]) return;
    end
    fail("STATUS still shows the link domain in reset");
  endtask

  task automatic bring_up(bit oneshot);
    // Released first, so that every reset tree sees a falling edge
    wait_cycles(6);
    link_rst_n = 0;
    apb_rst_n = 0;
    model_link_reset();
    repeat (6) @(posedge apb_clk);
    #3;
    apb_rst_n = 1;
    wait_cycles(12);
    link_rst_n = 1;
    for (int link = 0; link < 4; link++) rx_hold_until[link] = cycle + settle_cycles(link) + 64;

    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0);
    wait_link_out_of_reset();
    apb_write(REG_SYSREF_CTRL, {31'b0, oneshot}, 0);
    sysref_oneshot = oneshot;
    for (int link = 0; link < 4; link++) begin
      if (target_set[link] != reset_set()) begin
        write_shadow(link, target_set[link], 0);
        commit(link, 0);
      end
    end
    schedule_sysref(next_sysref(cycle + 24, 0));
    wait_all_data(6000);
    for (int link = 0; link < 4; link++) wait_commit_clear(link, 20);
  endtask

  task automatic finish();
    for (int link = 0; link < 4; link++)
      $display("link %0d: octets good %0d bad %0d masked %0d, samples good %0d bad %0d, /F/ %0d /A/ %0d, kept FC %0d 7C %0d, CGS %0d ILAS %0d",
               link, octets_good[link], octets_bad[link], masked_octets[link], samples_good[link], samples_bad[link],
               replaced_f[link], replaced_a[link], kept_fc[link], kept_7c[link], rx_cgs_entries[link], rx_ilas_count[link]);
    // No run may place a read on the write edge of the same address: the macro leaves it undefined
    for (int link = 0; link < 4; link++)
      if (undefined_octets[link] != 0)
        fail($sformatf("link %0d: %0d user octets were read on the write edge of their address", link,
                       undefined_octets[link]));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    longint bits;
    longint lowest;
    real lowest_real;
    int cycles;
    configure(0, reset_set(), 1, 0, 3);
    configure(1, make_set(4, 32, 1, 1, 20, 16, 8, 1), 1, 2, 0);
    configure(2, make_set(2, 32, 1, 1, 12, 16, 4, 1), 0, 1, 1);
    configure(3, make_set(8, 16, 2, 0, 40, 16, 16, 1), 2, 5, 0);
    target_set[1].did = 8'hA5;
    target_set[2].bid = 4'h9;
    target_set[3].hd = 1;
    bring_up(0);
    wait_cycles(64);
    clear_counters_all();
    window_from = cycle + 2;
    cycles = 3000;
    wait_cycles(cycles);
    window_to = cycle;
    lowest = -1;
    for (int link = 0; link < 4; link++) begin
      bits = window_good[link] * 8;
      if (lowest < 0 || bits < lowest) lowest = bits;
      $display("link %0d: %0d correct payload bits in %0d cycles", link, bits, window_to - window_from);
    end
    lowest_real = real'(lowest) / real'(window_to - window_from);
    $display("lowest link payload %.3f bits per cycle", lowest_real);
    $display("FIGURE payload_bits_per_cycle %0d", lowest / (window_to - window_from));
    for (int link = 0; link < 4; link++) begin
      check_snapshot_status(link);
      check_counters(link, 0, 0, 0, 0, 0, 0, 0, 0);
    end

    // Character replacement, with frame ends aimed at 0xFC and 0x7C on the scrambled links
    for (int link = 0; link < 4; link++) begin
      if (replaced_f[link] < 4 || replaced_a[link] < 2)
        fail($sformatf("link %0d: only %0d /F/ and %0d /A/ replacements seen", link, replaced_f[link],
                       replaced_a[link]));
      if (active_set[link].scr && (kept_fc[link] < 2 || kept_7c[link] < 2))
        fail($sformatf("link %0d: only %0d kept 0xFC and %0d kept 0x7C", link, kept_fc[link], kept_7c[link]));
      if (targets_missed[link] != 0) fail($sformatf("link %0d: generator could not aim at user data", link));
      if (samples_good[link] == 0 || samples_bad[link] != 0)
        fail($sformatf("link %0d: samples good %0d bad %0d", link, samples_good[link], samples_bad[link]));
    end
  endtask

  task automatic test_commit();
    link_set_t set;
    int shape [4][3];
    for (int link = 0; link < 4; link++) configure(link, reset_set(), 1, 0, 1);
    bring_up(1);

    // Register map
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0);
    apb_write(REG_ID, 32'h1234_5678, 1);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    apb_check(12'h0FC, 0, 32'hFFFF_FFFF, 1);
    apb_write(12'h0FC, 32'hFFFF_FFFF, 1);
    apb_check(12'h500, 0, 32'hFFFF_FFFF, 1);
    apb_check(link_base(0) + 12'h18, 0, 32'hFFFF_FFFF, 1);
    apb_write(link_base(0) + REG_SNAP_STATUS, 1, 1);
    apb_write(link_base(0) + REG_CNT_HDR0, 1, 1);
    apb_check(REG_SYSREF_CTRL, 1, 32'hFFFF_FFFF, 0);
    apb_write(link_base(2) + REG_PARAM0, 32'hFFFF_FFFF, 0);
    apb_check(link_base(2) + REG_PARAM0, 32'h0107_1F1F, 32'hFFFF_FFFF, 0);
    apb_write(link_base(2) + REG_PARAM1, 32'hFFFF_FFFF, 0);
    apb_check(link_base(2) + REG_PARAM1, 32'h1F1F_1FFF, 32'hFFFF_FFFF, 0);
    apb_write(link_base(2) + REG_PARAM2, 32'hFFFF_FFFF, 0);
    apb_check(link_base(2) + REG_PARAM2, 32'h0013_0FFF, 32'hFFFF_FFFF, 0);
    apb_write(link_base(2) + REG_RELEASE, 32'hFFFF_FFFF, 0);
    apb_check(link_base(2) + REG_RELEASE, 32'h0000_00FF, 32'hFFFF_FFFF, 0);
    apb_check(link_base(2) + REG_COMMIT, 0, 32'hFFFF_FFFF, 0);
    apb_check(link_base(2) + REG_SNAPSHOT, 0, 32'hFFFF_FFFF, 0);

    // Back-to-back snapshots of one link
    snapshot(0, 0, 0);
    snapshot(0, 0, 0);
    apb_check(link_base(0) + REG_SNAP_RELEASE, release_word(active_set[0]), 32'hFFFF_FFFF, 0);

    // Unsupported sets are refused
    set = active_set[2];
    set.f = 5;
    write_shadow(2, set, 0);
    commit(2, 0);
    set = active_set[2];
    set.k = 7;
    write_shadow(2, set, 0);
    commit(2, 0);
    set = active_set[2];
    set.r = 32;
    write_shadow(2, set, 0);
    commit(2, 0);
    apb_check(link_base(2) + REG_COMMIT, 0, 32'h1, 0);

    // Sets that only the K*F rule refuses: K*F = 15, 21, 16 and 384 as F, K, E
    shape = '{'{3, 5, 3}, '{3, 7, 5}, '{4, 4, 1}, '{12, 32, 3}};
    for (int i = 0; i < 4; i++) begin
      set = active_set[2];
      set.f = shape[i][0];
      set.k = shape[i][1];
      set.e = shape[i][2];
      if (set_supported(set)) fail($sformatf("bench takes F = %0d, K = %0d as supported", set.f, set.k));
      write_shadow(2, set, 0);
      apb_write(link_base(2) + REG_COMMIT, 1, 1);
      apb_check(link_base(2) + REG_COMMIT, 0, 32'h1, 0);
      apb_check(REG_STATUS, 0, 32'h40, 0);
    end
    write_shadow(2, active_set[2], 0);
    wait_cycles(100);

    // Commit of release offset, scrambling and ILAS fields at the next LEMC boundary
    set = active_set[0];
    set.r = 24;
    set.scr = 1;
    set.did = 8'h5A;
    set.bid = 4'h3;
    set.m = 4;
    set.hd = 1;
    write_shadow(0, set, 0);
    commit(0, 0);
    wait_commit_clear(0, 20);

    // Commit of E and K waits for SYSREF
    set = active_set[1];
    set.e = 2;
    set.k = 16;
    write_shadow(1, set, 0);
    commit(1, 1);
    apb_check(link_base(1) + REG_COMMIT, 1, 32'h1, 0);
    apb_check(REG_STATUS, 32'h20, 32'hF0, 0);
    apb_write(link_base(1) + REG_PARAM0, param0_word(active_set[1]), 1);
    apb_write(link_base(1) + REG_RELEASE, 32'h10, 1);
    apb_check(link_base(1) + REG_PARAM0, param0_word(set), 32'hFFFF_FFFF, 0);
    commit(1, 1);

    // Same set again: applied and re-initialized
    commit(3, 0);
    wait_commit_clear(3, 20);

    // A second commit on the same link must derive its own LMFC phase
    wait_cycles(40);
    set = active_set[3];
    set.r = 29;
    write_shadow(3, set, 0);
    commit(3, 0);
    wait_commit_clear(3, 20);

    // Commits of F on link 0, K on link 2 and E on link 3 wait for SYSREF as well
    wait_all_data(4000);
    set = active_set[0];
    set.f = 2;
    set.m = 4;
    write_shadow(0, set, 0);
    commit(0, 1);
    set = active_set[2];
    set.k = 16;
    write_shadow(2, set, 0);
    commit(2, 1);
    set = active_set[3];
    set.e = 2;
    write_shadow(3, set, 0);
    commit(3, 1);

    // Several LEMC boundaries pass with every link in user data on its old set
    wait_cycles(600);
    for (int link = 0; link < 4; link++) begin
      if (rx_state[link] != RX_DATA) fail($sformatf("link %0d left user data before the SYSREF of its commit", link));
      apb_check(link_base(link) + REG_COMMIT, 1, 32'h1, 0);
      snapshot(link, 0, 0);
      apb_check(link_base(link) + REG_SNAP_PARAM0, param0_word(active_set[link]), 32'hFFFF_FFFF, 0);
    end
    apb_check(REG_STATUS, 32'hF0, 32'hF0, 0);
    sysref_pulse(0);
    wait_cycles(20);
    for (int link = 0; link < 4; link++) wait_commit_clear(link, 20);
    apb_check(REG_STATUS, 32'h0, 32'hF0, 0);
    wait_all_data(4000);
    wait_cycles(800);
    for (int link = 0; link < 4; link++) check_snapshot_status(link);
  endtask

  task automatic test_link_reset();
    link_set_t set;
    logic [31:0] rdata;
    bit error;
    int phase [2];
    int ilas_count;
    longint r0;
    configure(0, reset_set(), 1, 0, 1);
    configure(1, make_set(4, 32, 1, 1, 20, 16, 8, 1), 1, 1, 0);
    configure(2, reset_set(), 0, 2, 2);
    configure(3, reset_set(), 1, 0, 4);
    bring_up(1);
    wait_cycles(300);
    for (int link = 0; link < 4; link++) if (link != 1) check_reset_set_fchk(link);

    // Link 3's receiver releases SYNC~ without waiting for SYSREF, so only the offset fault
    // can keep it from sending the reset set's R = 16 as user data
    rx_free[3] = 1;
    rx_quick[3] = 1;

    ilas_count = rx_ilas_count[3];

    // Pending commit that the link reset drops
    set = active_set[0];
    set.e = 2;
    write_shadow(0, set, 0);
    commit(0, 0);
    apb_check(link_base(0) + REG_COMMIT, 1, 32'h3, 0);

    // Link reset with the clock running
    link_rst_n = 0;
    model_link_reset();
    for (int i = 0; i < 20; i++) begin
      apb_read(REG_STATUS, rdata, error);
      if (rdata[0]) break;
    end
    apb_check(REG_STATUS, 1, 32'h1, 0);
    apb_check(link_base(1) + REG_SNAP_STATUS, 0, 32'hFFFF_FFFF, 1);
    apb_check(link_base(2) + REG_CNT_CRC1, 0, 32'hFFFF_FFFF, 1);
    for (int i = 0; i < 4; i++) apb_check(link_base(3) + REG_SNAP_PARAM0 + 4 * i, 0, 32'hFFFF_FFFF, 1);
    snapshot(3, 0, 1);
    apb_write(link_base(2) + REG_COMMIT, 1, 1);
    apb_write(link_base(2) + REG_PARAM2, 32'h0000_0042, 0);
    apb_check(link_base(2) + REG_PARAM2, 32'h0000_0042, 32'hFFFF_FFFF, 0);
    apb_write(link_base(2) + REG_PARAM2, 32'h0000_0000, 0);
    apb_check(link_base(0) + REG_COMMIT, 2, 32'h3, 0);
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0);
    wait_cycles(10);

    // The free-running grid starts at r0 + 6, two cycles after the release; it is chosen to put
    // link 3's lanes at phases 13 and 17
    while (floor_mod(lane_t0[6] - (cycle + 2 + 6), 32) != 13) wait_cycles(1);

    // Release, with an APB access to the link domain at once
    link_rst_n = 1;
    for (int link = 0; link < 4; link++) rx_hold_until[link] = cycle + settle_cycles(link) + 64;
    apb_read(link_base(3) + REG_SNAP_STATUS, rdata, error);
    snapshot(3, 0, -1);

    // Reset set active, not yet aligned
    wait_link_out_of_reset();
    for (int link = 0; link < 4; link++) begin
      snapshot(link, 0, 0);
      apb_check(link_base(link) + REG_SNAP_STATUS, 0, 32'h100, 0);
      apb_check(link_base(link) + REG_SNAP_PARAM0, param0_word(reset_set()), 32'hFFFF_FFFF, 0);
      apb_check(link_base(link) + REG_SNAP_RELEASE, release_word(reset_set()), 32'hFFFF_FFFF, 0);
      // Link 0 is copied too early for any lane to hold EMB lock
      if (link == 0) apb_check(link_base(link) + REG_SNAP_PHASE, 0, 32'h0103_0000, 0);
    end

    // A commit that keeps E, F and K waits for the first SYSREF after the reset
    set = reset_set();
    set.r = 24;
    set.did = 8'h6B;
    set.scr = 1;
    write_shadow(1, set, 0);
    commit(1, 0);
    wait_cycles(8 * 32);
    apb_check(link_base(1) + REG_COMMIT, 1, 32'h3, 0);
    snapshot(1, 0, 0);
    apb_check(link_base(1) + REG_SNAP_STATUS, 0, 32'h100, 0);
    apb_check(link_base(1) + REG_SNAP_PARAM0, param0_word(reset_set()), 32'hFFFF_FFFF, 0);
    apb_check(link_base(1) + REG_SNAP_PARAM2, param2_word(reset_set()), 32'hFFFF_FFFF, 0);
    apb_check(link_base(1) + REG_SNAP_RELEASE, release_word(reset_set()), 32'hFFFF_FFFF, 0);

    // Link 3 after the reset: both lanes released and SYNC~ high, but R = 16 would read lane 0
    // from the current EMB and lane 1 from the one before, so the link stays in CGS
    for (int side = 0; side < 2; side++) phase[side] = int'(floor_mod(lane_t0[6 + side] - grid_origin[3], 32));
    if (phase[0] != 13 || phase[1] != 17 || !offset_fault_expected(3))
      fail($sformatf("link 3: phases %0d and %0d after the reset, the case needs 13 and 17", phase[0], phase[1]));
    rx_held[3] = 1;
    for (int i = 0; i < 2000 && !(lane_valid_at(6, cycle) && lane_valid_at(7, cycle)); i++) wait_cycles(1);
    wait_cycles(4 * 32 + 16);
    $display("link 3: lanes released, SYNC~ %b since %0d, state %0d, ILAS %0d", rx_sync[3], rx_release_cycle[3],
             rx_state[3], rx_ilas_count[3]);
    if (!rx_sync[3] || rx_state[3] != RX_CGS || rx_ilas_count[3] != ilas_count)
      fail("link 3: not held in CGS with SYNC~ high after the reset");
    snapshot(3, 0, 0);
    apb_check(link_base(3) + REG_SNAP_STATUS, {21'b0, 2'b11, 1'b0, 2'b11, 2'd0, 2'b11, 2'b11}, 32'h7FF, 0);
    apb_check(link_base(3) + REG_SNAP_PHASE, expected_phase_word(3), 32'h0103_FFFF, 0);
    rx_held[3] = 0;

    // SYSREF aligns link 3 to phases 1 and 5, which R = 16 reads from one EMB
    schedule_sysref(next_sysref(cycle + 20, 0));
    wait_cycles(40);
    wait_commit_clear(1, 20);
    snapshot(1, 0, 0);
    apb_check(link_base(1) + REG_SNAP_STATUS, 32'h100, 32'h100, 0);
    apb_check(link_base(1) + REG_SNAP_PARAM0, param0_word(set), 32'hFFFF_FFFF, 0);
    apb_check(link_base(1) + REG_SNAP_PARAM2, param2_word(set), 32'hFFFF_FFFF, 0);
    apb_check(link_base(1) + REG_SNAP_RELEASE, release_word(set), 32'hFFFF_FFFF, 0);
    wait_all_data(5000);
    wait_cycles(400);
    apb_check(REG_STATUS, 0, 32'h1, 0);
    apb_check(link_base(0) + REG_COMMIT, 2, 32'h3, 0);
    write_shadow(0, reset_set(), 0);
    commit(0, 0);
    wait_commit_clear(0, 20);
    apb_check(link_base(0) + REG_COMMIT, 0, 32'h3, 0);
    wait_all_data(3000);
    wait_cycles(200);
    for (int link = 0; link < 4; link++) check_snapshot_status(link);
    if (samples_good[3] == 0 || samples_bad[3] != 0)
      fail($sformatf("link 3: samples good %0d bad %0d after the offset fault", samples_good[3], samples_bad[3]));
    rx_free[3] = 0;
    rx_quick[3] = 0;

    // Link reset while link_clk is stopped. Links 0 and 2 come back with their blocks aligned
    // to the words, and both lanes of link 0 get an invalid header in the word of r0 + 63 and
    // both of link 2 in that of r0 + 64, so 63 valid headers from r0 must not give block lock
    // and 64 must.
    link_clock_on = 0;
    #(3 * link_period_ns);
    link_rst_n = 0;
    model_link_reset();
    for (int side = 0; side < 2; side++) begin
      lane_offset[side] = 0;
      lane_offset[4 + side] = 0;
    end
    #2;
    for (int l = 0; l < 16; l++)
      if (txb_data[l] != 0) fail($sformatf("txb lane %0d is %010h in link reset without a clock", l, txb_data[l]));
    for (int i = 0; i < 20; i++) begin
      apb_read(REG_STATUS, rdata, error);
      if (rdata[0]) break;
    end
    apb_check(REG_STATUS, 1, 32'h1, 0);
    apb_check(link_base(0) + REG_SNAP_PARAM0, 0, 32'hFFFF_FFFF, 1);
    link_clock_on = 1;
    wait_cycles(8);
    link_rst_n = 1;
    r0 = cycle + 2;
    for (int side = 0; side < 2; side++) begin
      inject(side, r0 + 63, 1);
      inject(4 + side, r0 + 64, 1);
    end
    for (int link = 0; link < 4; link++) rx_hold_until[link] = cycle + settle_cycles(link) + 64;
    schedule_sysref(next_sysref(cycle + 40, 0));
    check_block_lock_count(r0, model_hdr_errors[4], model_hdr_errors[5]);
    wait_all_data(5000);
    wait_cycles(300);
    for (int link = 0; link < 4; link++) check_reset_set_fchk(link);
  endtask

  // Block lock after the link reset of r0: none on link 0, whose lanes had 63 valid headers
  // before the invalid one, and lock with one header error per lane on link 2, which had 64.
  // Link 0 slips through the other 65 offsets before it locks again, which takes far longer
  // than these snapshots.
  task automatic check_block_lock_count(longint r0, int errors4, int errors5);
    logic [31:0] rdata;
    bit error;
    wait_link_out_of_reset();
    if (r0_cycle != r0) fail($sformatf("bench: r0 is %0d, the injection planned %0d", r0_cycle, r0));
    if (cycle < r0 + 70) wait_cycles(int'(r0 + 70 - cycle));
    check_counters(0, 0, 0, -1, -1, -1, -1, -1, -1);
    apb_read(link_base(0) + REG_SNAP_STATUS, rdata, error);
    if (rdata[10:9] != 2'b00)
      fail($sformatf("link 0: block lock %b in %0d after 63 valid headers from r0 and an invalid one, expected 00",
                     rdata[10:9], cycle));
    check_counters(2, 1, 1, -1, -1, -1, -1, -1, -1);
    apb_read(link_base(2) + REG_SNAP_STATUS, rdata, error);
    if (rdata[10:9] != 2'b11)
      fail($sformatf("link 2: block lock %b in %0d after 64 valid headers from r0, expected 11", rdata[10:9], cycle));
    if (model_blk_lock[0] || model_blk_lock[1] || !model_blk_lock[4] || !model_blk_lock[5] ||
        model_hdr_errors[4] != errors4 + 1 || model_hdr_errors[5] != errors5 + 1)
      fail("bench: the lock model does not follow the block lock case after the reset");
  endtask

  task automatic test_apb_reset();
    link_set_t set;
    longint at;
    logic [31:0] rdata;
    bit error;
    configure(0, reset_set(), 1, 0, 1);
    configure(1, make_set(4, 32, 1, 1, 20, 16, 8, 1), 1, 1, 0);
    configure(2, make_set(4, 32, 2, 0, 30, 16, 8, 1), 1, 0, 2);
    configure(3, reset_set(), 1, 0, 0);
    bring_up(1);
    wait_cycles(300);

    // Pending commit for link 2 and a refused shadow write
    set = active_set[2];
    set.e = 1;
    set.r = 16;
    write_shadow(2, set, 0);
    commit(2, 0);
    apb_write(link_base(2) + REG_PARAM1, 32'h0, 1);
    apb_check(REG_STATUS, 32'h40, 32'hF0, 0);

    // Commit for link 3 that the APB reset below cancels while its set is still being staged
    set = active_set[3];
    set.r = 24;
    write_shadow(3, set, 0);
    apb_write(link_base(3) + REG_COMMIT, 1, 0);

    // APB reset with a transfer on the bus
    @(negedge apb_clk);
    apb_psel = 1;
    apb_paddr = REG_ID;
    apb_pwrite = 0;
    @(negedge apb_clk);
    apb_penable = 1;
    #2;
    apb_rst_n = 0;
    repeat (6) @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    for (int link = 0; link < 4; link++) shadow_set[link] = reset_set();
    commit_pending[2] = 0;
    commit_waits_sysref[2] = 0;
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1;

    // Setup phase in the first cycle after the two-stage synchronizer releases
    @(negedge apb_clk);
    apb_write(link_base(1) + REG_PARAM2, 32'h0010_0377, 0);
    apb_check(link_base(1) + REG_PARAM2, 32'h0010_0377, 32'hFFFF_FFFF, 0);
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0);
    apb_check(link_base(2) + REG_COMMIT, 0, 32'h3, 0);
    apb_check(REG_STATUS, 0, 32'hF0, 0);
    apb_read(REG_SYSREF_CTRL, rdata, error);
    sysref_oneshot = rdata[0];
    $display("SYSREF_CTRL after APB reset: %08h", rdata);
    for (int link = 0; link < 4; link++) begin
      apb_check(link_base(link) + REG_PARAM0, param0_word(reset_set()), 32'hFFFF_FFFF, 0);
      apb_check(link_base(link) + REG_RELEASE, release_word(reset_set()), 32'hFFFF_FFFF, 0);
    end

    // SYSREF on the grid leaves every link alone
    schedule_sysref(next_sysref(cycle + 10, 0));
    wait_cycles(600);
    for (int link = 0; link < 4; link++) check_snapshot_status(link);

    // Three header errors in the bank, two more in the counter
    snapshot(0, 1, 0);
    at = cycle + 20;
    for (int b = 16; b < 19; b++) inject(0, lane_cycle_at(0, at, b), 1);
    wait_cycles(100);
    snapshot(0, 0, 0);
    apb_check(link_base(0) + REG_CNT_HDR0, 3, 32'hFFFF_FFFF, 0);
    at = cycle + 20;
    for (int b = 24; b < 26; b++) inject(0, lane_cycle_at(0, at, b), 1);
    wait_cycles(100);

    // APB reset 10 ns after the snapshot request rises: the link domain sees the request for
    // fewer than three cycles, so it makes neither the copy nor the clear
    @(negedge apb_clk);
    apb_psel = 1;
    apb_paddr = 12'(link_base(0) + REG_SNAPSHOT);
    apb_pwrite = 1;
    apb_pwdata = 3;
    @(negedge apb_clk);
    apb_penable = 1;
    @(posedge apb_clk);
    #10;
    apb_rst_n = 0;
    repeat (4) @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;
    apb_rst_n = 1;
    for (int link = 0; link < 4; link++) shadow_set[link] = reset_set();
    repeat (3) @(negedge apb_clk);
    apb_check(link_base(0) + REG_CNT_HDR0, 3, 32'hFFFF_FFFF, 0);
    snapshot(0, 0, 0);
    apb_check(link_base(0) + REG_CNT_HDR0, 5, 32'hFFFF_FFFF, 0);
    apb_reset_sweep();
  endtask

  // APB reset over a pending commit of link 0, one APB cycle later on every step and at two
  // phases within the APB cycle, from just after the COMMIT transfer to beyond the load cycle
  task automatic apb_reset_sweep();
    link_set_t old_set;
    link_set_t new_set;
    longint done_cycle;
    realtime done_time;
    realtime done_edge;
    realtime assert_time;
    longint load;
    longint assert_cycle;
    bit applies;
    bit applied_before;
    bit is_old;
    bit is_new;
    int applied_count;
    int ilas_before;
    logic [31:0] got [4];
    logic [31:0] old_words [4];
    logic [31:0] new_words [4];
    bit error;
    applied_count = 0;
    rx_keep_sync[0] = 1;
    wait_all_data(3000);
    for (int phase = 0; phase < 2; phase++) begin
      applied_before = 0;
      for (int step = 0; step < 12; step++) begin
        old_set = active_set[0];
        new_set = old_set;
        new_set.r = (old_set.r == 20) ? 24 : 20;
        new_set.did = old_set.did + 8'h11;
        new_set.scr = !old_set.scr;
        old_words[0] = param0_word(old_set);
        old_words[1] = param1_word(old_set);
        old_words[2] = param2_word(old_set);
        old_words[3] = release_word(old_set);
        new_words[0] = param0_word(new_set);
        new_words[1] = param1_word(new_set);
        new_words[2] = param2_word(new_set);
        new_words[3] = release_word(new_set);
        write_shadow(0, new_set, 0);

        // Commit about 20 link cycles ahead of a load cycle
        while (floor_mod(grid_origin[0] - 4 - (cycle + 25), 32) > 5) @(negedge apb_clk);
        apb_write(link_base(0) + REG_COMMIT, 1, 0);
        done_cycle = cycle;
        done_time = $realtime;
        done_edge = cycle_time;
        load = next_load_cycle(0, done_cycle + 14);
        if (load == done_cycle + 14) fail("APB reset sweep: the commit is ready in a load cycle, the bench cannot tell A");
        assert_time = done_time + 20.0 * step + 0.6 + 10.0 * phase;
        assert_cycle = done_cycle + longint'($floor((assert_time - done_edge) / link_period_ns));
        applies = assert_cycle >= load - 1;
        if (applies) begin
          active_set[0] = new_set;
          commit_applied_at[0] = load;
          model_link_reinit(0, load + 1, new_set.e);
          expect_reinit(0, load + 60, 1);
        end

        #(assert_time - $realtime);
        if (cycle != assert_cycle) fail($sformatf("APB reset sweep: reset in cycle %0d, the bench planned %0d", cycle, assert_cycle));
        apb_rst_n = 0;
        repeat (3) @(negedge apb_clk);
        apb_rst_n = 1;
        // No transfer starts before the synchronized release
        repeat (2) @(negedge apb_clk);
        for (int link = 0; link < 4; link++) shadow_set[link] = reset_set();
        commit_pending[0] = 0;
        commit_dropped[0] = 0;
        sysref_oneshot = 1;
        while (cycle < load + 12) @(negedge apb_clk);

        apb_check(link_base(0) + REG_COMMIT, 0, 32'h3, 0);
        snapshot(0, 0, 0);
        for (int i = 0; i < 4; i++) apb_read(link_base(0) + REG_SNAP_PARAM0 + 4 * i, got[i], error);
        is_old = 1;
        is_new = 1;
        for (int i = 0; i < 4; i++) begin
          if (got[i] != old_words[i]) is_old = 0;
          if (got[i] != new_words[i]) is_new = 0;
        end
        $display("APB reset sweep phase %0d step %0d: reset in cycle %0d, load cycle %0d, applied %0d old %0d", phase,
                 step, assert_cycle, load, is_new, is_old);
        if (!is_old && !is_new)
          fail($sformatf("APB reset sweep: active set %08h %08h %08h %08h is neither the old (%08h %08h %08h %08h) nor the committed set (%08h %08h %08h %08h)",
                         got[0], got[1], got[2], got[3], old_words[0], old_words[1], old_words[2], old_words[3],
                         new_words[0], new_words[1], new_words[2], new_words[3]));
        else if (is_new != applies)
          fail($sformatf("APB reset sweep: reset asserted in cycle %0d, load cycle %0d: the commit was %s", assert_cycle,
                         load, is_new ? "applied" : "cancelled"));
        if (applied_before && !applies) fail("APB reset sweep: a later reset cancelled the commit");
        applied_before = applies;
        if (applies) applied_count++;

        // The ILAS that follows shows the configuration octets of the active set
        ilas_before = rx_ilas_count[0];
        if (!applies) sync_pulse(0, sync_threshold(active_set[0].f) + 4);
        wait_cycles(sync_threshold(active_set[0].f) + 20);
        wait_link_data(0, 2000);
        if (rx_ilas_count[0] == ilas_before) fail("APB reset sweep: no ILAS after the step");
      end
    end
    if (applied_count == 0 || applied_count == 24) fail("APB reset sweep did not cross the load cycle");
  endtask

  task automatic test_sync();
    int threshold;
    int entries;
    longint request_from [4];
    int request_entries [4];
    link_set_t set;
    configure(0, reset_set(), 1, 0, 1);
    configure(1, reset_set(), 1, 1, 0);
    configure(2, make_set(2, 32, 1, 1, 16, 16, 4, 1), 1, 0, 0);
    configure(3, make_set(1, 32, 1, 0, 16, 16, 2, 1), 1, 0, 0);
    bring_up(1);
    wait_cycles(100);
    clear_counters_all();
    wait_cycles(20);

    // Error reports in user data
    for (int link = 0; link < 4; link++) sync_pulse(link, sync_threshold(active_set[link].f) - 1);
    wait_cycles(60);
    for (int link = 0; link < 4; link++) sync_pulse(link, 1);
    wait_cycles(200);

    // Shadow writes without a commit must not reach the ILAS configuration octets
    set = active_set[0];
    set.did = 8'h3C;
    set.bid = 4'h6;
    set.m = 3;
    set.hd = 1;
    set.scr = 1;
    set.r = 20;
    write_shadow(0, set, 0);
    set = active_set[2];
    set.k = 16;
    set.did = 8'hC3;
    set.cs = 2;
    write_shadow(2, set, 0);

    // Requests in user data, exactly T cycles long and then longer. The partition's
    // sync_n falls in a + T + 1 and /K/ reaches the pins seven cycles later.
    for (int round = 0; round < 2; round++) begin
      for (int link = 0; link < 4; link++) begin
        request_from[link] = cycle + 1;
        request_entries[link] = rx_cgs_entries[link];
        sync_pulse(link, sync_threshold(active_set[link].f) + 30 * round);
      end

      // Checked before the receiver's own SYNC~ can cause a second return to CGS
      wait_cycles(18);
      for (int link = 0; link < 4; link++) begin
        threshold = sync_threshold(active_set[link].f);
        if (rx_cgs_entries[link] == request_entries[link]) begin
          fail($sformatf("link %0d: request of %0d cycles did not return the link to CGS", link,
                         threshold + 30 * round));
        end else if (rx_last_cgs_entry[link] - request_from[link] != threshold + 8) begin
          fail($sformatf("link %0d: /K/ %0d cycles after SYNC~ fell, expected T + 8 = %0d", link,
                         rx_last_cgs_entry[link] - request_from[link], threshold + 8));
        end
      end
      wait_cycles(60);
      wait_all_data(3000);
    end

    // Error report and request during ILAS
    sync_pulse(2, sync_threshold(active_set[2].f) + 20);
    wait_cycles(sync_threshold(active_set[2].f) + 24);
    while (rx_state[2] != RX_ILAS) wait_cycles(1);
    wait_cycles(3);
    sync_pulse(2, 2);
    wait_cycles(20);
    if (rx_state[2] != RX_ILAS) fail("link 2 left ILAS after an error report");
    wait_link_data(2, 2000);
    sync_pulse(3, sync_threshold(active_set[3].f) + 20);
    wait_cycles(sync_threshold(active_set[3].f) + 24);
    while (rx_state[3] != RX_ILAS) wait_cycles(1);
    wait_cycles(2);
    entries = rx_cgs_entries[3];
    request_from[3] = cycle + 1;
    sync_pulse(3, sync_threshold(active_set[3].f) + 10);
    wait_cycles(sync_threshold(active_set[3].f) + 20);
    if (rx_cgs_entries[3] == entries) fail("link 3: request during ILAS did not return the link to CGS");
    else if (rx_last_cgs_entry[3] - request_from[3] != sync_threshold(active_set[3].f) + 8)
      fail($sformatf("link 3: /K/ %0d cycles after SYNC~ fell in ILAS, expected T + 8", rx_last_cgs_entry[3] - request_from[3]));
    wait_all_data(3000);
    wait_cycles(200);
    for (int link = 0; link < 4; link++) begin
      $display("link %0d: expected %0d error reports and %0d requests", link, expected_syncerr[link], expected_resync[link]);
      check_counters(link, 0, 0, 0, 0, 0, 0, expected_syncerr[link], expected_resync[link]);
      check_snapshot_status(link);
    end
  endtask

  // Kinds: 1 header 2'b00, 2 header 2'b11, 3 inverted sync bit
  task automatic inject(int lane, longint at, int kind);
    lane_inject[at * 8 + lane] = kind;
  endtask

  task automatic test_errors();
    longint at;
    int total;
    int sum;
    int counts [8];
    configure(0, reset_set(), 1, 0, 1);
    configure(1, make_set(4, 32, 1, 1, 16, 16, 8, 1), 1, 1, 0);
    configure(2, make_set(4, 32, 2, 0, 24, 16, 8, 1), 1, 0, 2);
    configure(3, reset_set(), 1, 2, 0);
    bring_up(1);
    wait_cycles(100);
    clear_counters_all();
    wait_cycles(10);

    // Faults, each in its own multiblock
    at = cycle + 40;
    for (int i = 0; i < 3; i++) inject(0, lane_cycle_at(0, at + 64 * i, 16), 1);
    inject(1, lane_cycle_at(1, at, 19), 2);
    inject(2, lane_cycle_at(2, at, 0), 3);
    inject(3, lane_cycle_at(3, at, 5), 3);
    inject(3, lane_cycle_at(3, at + 96, 13), 3);
    inject(4, lane_cycle_at(4, at, 19), 3);
    inject(4, lane_cycle_at(4, at, 19) + 32, 3);
    inject(6, lane_cycle_at(6, at, 22), 3);

    // Fixed zeros 20 and 21, invalid headers on fixed ones, and a second header lock loss
    inject(5, lane_cycle_at(5, at, 20), 3);
    inject(5, lane_cycle_at(5, at + 128, 21), 3);
    inject(7, lane_cycle_at(7, at + 64, 31), 1);
    inject(6, lane_cycle_at(6, at + 192, 7), 2);
    inject(6, lane_cycle_at(6, at + 384, 19), 3);
    inject(6, lane_cycle_at(6, at + 384, 19) + 32, 3);
    wait_cycles(1200);
    check_counters(0, 3, 1, 0, 0, 0, 1, 0, expected_resync[0]);
    check_counters(1, 0, 0, 1, 2, 0, 0, 0, expected_resync[1]);
    check_counters(2, 0, 0, 0, 0, 2, 2, 0, expected_resync[2]);
    check_counters(3, 1, 1, 0, 0, 4, 1, 0, expected_resync[3]);
    for (int link = 0; link < 4; link++) begin
      if (link != 1 && lane_loss_entries[link] == 0)
        fail($sformatf("link %0d: the lane relocks did not return the link to CGS", link));
      if (masked_octets[link] != 0) fail($sformatf("link %0d: %0d masked octets in user data", link, masked_octets[link]));
    end
    wait_all_data(3000);
    for (int link = 0; link < 4; link++) check_snapshot_status(link);

    // Clears while header errors arrive; no event may be lost or counted twice. Seven per
    // multiblock keep every 64-block window below the 16 that break block lock.
    snapshot(0, 1, 0);
    at = cycle + 20;
    total = 0;
    for (int mb = 0; mb < 16; mb++) begin
      for (int b = 16; b < 26; b++) begin
        if (b == 19 || b == 22 || b == 23) continue;
        inject(0, lane_cycle_at(0, at + 32 * mb, b), 1);
        total++;
      end
    end
    sum = 0;
    wait_cycles(30);
    for (int i = 0; i < 10; i++) begin
      snapshot(0, 1, 0);
      apb_check(link_base(0) + REG_CNT_HDR1, 0, 32'hFFFF_FFFF, 0);
      read_counters(0, counts);
      sum += counts[0];
      wait_cycles(7 + 3 * i);
    end
    wait_cycles(600);
    snapshot(0, 0, 0);
    read_counters(0, counts);
    sum += counts[0];
    if (sum != total) fail($sformatf("header errors counted across clears: %0d, injected %0d", sum, total));
    else $display("header errors across 10 clears: %0d of %0d", sum, total);
    wait_cycles(100);
  endtask

  task automatic test_skew();
    // Skew at the limit of the offset rule, 16E with lane 0 early: link 0 reads lane 1 in its
    // first cycle, link 2 reads lane 0 in its last. Link 1 (skew 30) could read both lanes
    // from one EMB at R = 30, lane 0 in its last cycle and lane 1 in its first, but the rule
    // takes lane 1 for the early lane, so the offset fault holds the link in CGS. Link 3
    // (skew 32E) shows a skew of 0 and no fault, and sends lane 1 one EMB late.
    configure(0, make_set(4, 32, 1, 0, 16, 16, 8, 1), -1, 0, 16);
    configure(1, make_set(4, 32, 1, 1, 30, 16, 8, 1), -1, 0, 30);
    configure(2, make_set(4, 32, 3, 1, 94, 16, 8, 1), -1, 0, 48);
    configure(3, make_set(4, 32, 3, 0, 94, 16, 8, 1), -1, 0, 96);
    rx_held[1] = 1;
    bring_up(1);
    clear_counters_all();
    wait_cycles(1500);

    // Lanes read from one EMB at the limit, and from two beyond it
    for (int link = 0; link < 4; link++) begin
      longint frame0;
      longint frame1;
      int octet;
      int epoch;
      bit known0;
      bit known1;
      known0 = expected_source(link, cycle, 0, 0, frame0, octet, epoch);
      known1 = expected_source(link, cycle, 2, 0, frame1, octet, epoch);
      $display("link %0d: frames %0d and %0d leave together from the two input lanes, offset fault %0d", link, frame0,
               frame1, offset_fault_expected(link));
      if ((link == 3) == one_emb(link) || (link == 1) != offset_fault_expected(link) ||
          (link != 1 && (!known0 || !known1 || (link == 3) == (frame0 == frame1))))
        fail($sformatf("link %0d: skew case not set up as intended", link));
    end
    if (rx_state[1] != RX_CGS || rx_ilas_count[1] != 0) fail("link 1: left CGS with an offset fault");
    check_snapshot_status(1);

    // Relock of one lane at E=3
    inject(5, lane_cycle_at(5, cycle + 20, 3), 3);
    wait_cycles(1600);
    check_counters(2, 0, 0, 0, 0, 0, 1, -1, -1);
    if (lane_loss_entries[2] != 1) fail("link 2: the lane relock did not return the link to CGS once");
    wait_all_data(3000);
    for (int link = 0; link < 4; link++) check_snapshot_status(link);
    if (rx_ilas_count[1] != 0) fail("link 1: left CGS with an offset fault");
  endtask

  task automatic test_sysref();
    longint at;
    // R = 20 gives link 0 an LMFC reload value (9) unlike the reset set's (13)
    configure(0, make_set(4, 32, 1, 0, 20, 16, 8, 1), 1, 0, 1);
    configure(1, make_set(4, 32, 2, 1, 20, 16, 8, 1), 1, 1, 0);
    configure(2, make_set(4, 32, 3, 0, 24, 16, 8, 1), 1, 0, 0);
    configure(3, make_set(3, 32, 3, 1, 20, 12, 8, 1), 1, 0, 2);
    bring_up(0);

    // Continuous mode on the grid changes nothing
    sysref_next = next_sysref(cycle + 10, 0);
    sysref_period = 2 * GRID;
    wait_cycles(1500);
    sysref_period = 0;

    // Continuous mode off the grid realigns every link
    wait_cycles(20);
    sysref_pulse(8);
    wait_all_data(4000);
    sysref_next = next_sysref(cycle + 10, 8);
    sysref_period = 2 * GRID;
    wait_cycles(1000);
    sysref_period = 0;
    wait_cycles(20);

    // One-shot mode: the armed-ness left over is spent on a grid event
    apb_write(REG_SYSREF_CTRL, 1, 0);
    sysref_oneshot = 1;
    for (int link = 0; link < 4; link++) armed[link] = 0;
    sysref_pulse(8);
    wait_cycles(200);
    sysref_pulse(24);
    wait_cycles(400);
    arm_links();
    apb_check(REG_SYSREF_CTRL, 1, 32'hFFFF_FFFF, 0);
    wait_cycles(10);
    sysref_pulse(24);
    wait_all_data(4000);
    sysref_pulse(40);
    wait_cycles(600);
    for (int link = 0; link < 4; link++) check_snapshot_status(link);

    // A second ARM during the handshake of the first, with no idle apb_clk cycle between the
    // writes and then with one
    for (int gap = 0; gap < 2; gap++) second_arm_after_event(gap);
    wait_cycles(200);
    for (int link = 0; link < 4; link++) check_snapshot_status(link);
  endtask

  function automatic bit on_every_grid(longint ts);
    for (int link = 0; link < 4; link++)
      if (floor_mod(ts + 6 - grid_origin[link], 32 * active_set[link].e) != 0) return 0;
    return 1;
  endfunction

  // ARM1, an event X on the running grid two to four cycles after ARM1 completes, ARM2 with gap
  // idle apb_clk cycles after ARM1, and an event Y off the grid about 60 cycles later. X may or
  // may not use ARM1, which the link domain sees from two edges after the write, and it changes
  // nothing either way. ARM2 begins after X is sampled, so Y must align every link: /K/ on the
  // east pins from t_s + 10, seven cycles after its cfg_load, and ILAS on the new grid.
  task automatic second_arm_after_event(int gap);
    realtime start;
    realtime done;
    longint written;
    longint event_x;
    longint event_y;
    bit found;
    wait_all_data(4000);

    // ARM1 placed so that X is on every grid and, without an idle cycle, sampled before the
    // edge that ends ARM2's setup phase
    found = 0;
    while (apb_busy) @(negedge apb_clk);
    for (int i = 0; i < 600 && !found; i++) begin
      @(posedge apb_clk);
      #1;
      start = $realtime - 1.0 + APB_PERIOD_NS / 2.0;
      done = start + 1.5 * APB_PERIOD_NS;
      written = cycle_at(done + 1.0);
      for (int after = 2; after <= 4 && !found; after++) begin
        event_x = written + after;
        found = on_every_grid(event_x) && edge_time(event_x + 1) < done + APB_PERIOD_NS * (gap + 1);
      end
    end
    if (!found) begin
      fail("bench: no apb_clk phase puts X on the grid");
      return;
    end
    arm_links();
    if (cycle != written) fail($sformatf("bench: ARM1 completed in cycle %0d, planned %0d", cycle, written));
    schedule_sysref(event_x);
    repeat (gap) @(posedge apb_clk);
    arm_links();
    $display("cycle %0d: ARM1 done in %0d, X in %0d, ARM2 done after %0d idle apb_clk cycles", cycle, written,
             event_x, gap);

    // Y off every grid and with no offset fault on its own
    event_y = cycle + 60;
    while (on_any_grid(event_y) || !fault_free_grid(event_y + 6)) event_y++;
    schedule_sysref(event_y);
    wait_cycles(int'(event_y + 12 - cycle));
    for (int link = 0; link < 4; link++)
      if (rx_last_cgs_entry[link] != event_y + 10)
        fail($sformatf("link %0d: SYSREF event Y in %0d after the second ARM: last /K/ from %0d, expected from %0d",
                       link, event_y, rx_last_cgs_entry[link], event_y + 10));
    wait_all_data(4000);
  endtask

  function automatic bit on_any_grid(longint ts);
    for (int link = 0; link < 4; link++)
      if (floor_mod(ts + 6 - grid_origin[link], 32 * active_set[link].e) == 0) return 1;
    return 0;
  endfunction

  function automatic bit fault_free_grid(longint origin);
    for (int link = 0; link < 4; link++) if (offset_fault_on_grid(link, origin)) return 0;
    return 1;
  endfunction

  // Frame sizes that need E = 5, 7 or 3 and the wide window, with F = 7 on link 2
  task automatic test_frames();
    configure(0, make_set(5, 16, 5, 1, 20, 16, 10, 1), 1, 0, 1);
    configure(1, make_set(10, 8, 5, 0, 24, 16, 10, 2), 1, 1, 0);
    configure(2, make_set(7, 32, 7, 0, 20, 16, 14, 1), 1, 0, 2);
    configure(3, make_set(12, 16, 3, 1, 24, 12, 16, 2), 0, 2, 0);

    // Links 1 and 2 send one octet, the value of /F/ and of /A/, without scrambling, so every
    // frame end repeats the one before it: /F/ and data alternate within a multiframe and /A/
    // ends it
    constant_octet[1] = 8'hFC;
    constant_octet[2] = 8'h7C;
    constant_payload[1] = 1;
    constant_payload[2] = 1;
    bring_up(1);
    wait_cycles(2400);
    for (int lane = 4; lane < 12; lane++)
      if (multiframes_checked[lane] < 8)
        fail($sformatf("link %0d lane %0d: only %0d whole multiframes of user data checked", lane / 4, lane % 4,
                       multiframes_checked[lane]));
    for (int link = 0; link < 4; link++) begin
      if (samples_good[link] == 0 || samples_bad[link] != 0)
        fail($sformatf("link %0d: samples good %0d bad %0d", link, samples_good[link], samples_bad[link]));
      if (replaced_f[link] < 4 || (!active_set[link].scr && replaced_a[link] < 2))
        fail($sformatf("link %0d: only %0d /F/ and %0d /A/ replacements seen", link, replaced_f[link],
                       replaced_a[link]));
      check_snapshot_status(link);
    end
  endtask

  // Sixteen invalid headers inside one 64-block count window of a lane, all on blocks whose
  // sync bit is 0, so that only block lock is hit; returns four cycles after the window
  task automatic break_block_lock(int lane);
    longint window_start;
    int placed;
    int losses;
    int b;
    window_start = model_last_block[lane] + 65 - model_blk_count[lane];
    while (window_start < cycle + 4) window_start += 64;
    placed = 0;
    for (longint t = window_start; t < window_start + 64 && placed < 16; t++) begin
      b = int'(floor_mod(t - lane_t0[lane], 32));
      if (b inside {16, 17, 18, 20, 21, [24:30]}) begin
        inject(lane, t, 1);
        placed++;
      end
    end
    $display("lane %0d: invalid headers in the count window from block %0d", lane, window_start);
    losses = blk_lock_losses[lane];
    wait_cycles(int'(window_start + 64 - cycle) + 4);
    if (blk_lock_losses[lane] != losses + 1)
      fail($sformatf("lane %0d: the bench did not break block lock as planned", lane));
  endtask

  // Block alignment from every offset, a directed loss of block lock on every lane and an idle lane.
  // Links 0 and 1 (slips 40, 17, 65 and 0) read every lane in the first cycle after its write
  // edge, t+3, and at the end in the last cycle before the next EMB's write, t + 32E + 1, so a
  // block written one edge late or early is read wrong.
  task automatic test_align();
    int hdr_base [8];
    int emb_base [8];
    int entries_base [4];
    int lane;
    longint good_base [2];
    link_set_t set;
    configure(0, reset_set(), 15, 0, 0);
    configure(1, make_set(4, 32, 1, 1, 20, 16, 8, 1), 19, 0, 0);
    configure(2, make_set(4, 32, 2, 0, 24, 16, 8, 1), 1, 0, 2);
    configure(3, reset_set(), 1, 2, 0);
    lane_offset = '{40, 17, 65, 0, 2, 63, 50, 9};
    bring_up(1);
    wait_cycles(100);

    // Links 0 and 1 read every lane in the first cycle after its write edge
    for (int link = 0; link < 2; link++) begin
      if (read_slack(2 * link) != 0 || read_slack(2 * link + 1) != 0)
        fail($sformatf("link %0d: write edge case not set up as intended", link));
      if (octets_good[link] < 16 * 80 || octets_bad[link] != 0)
        fail($sformatf("link %0d: %0d good and %0d bad octets read in the first cycle", link, octets_good[link],
                       octets_bad[link]));
    end

    // Lock from reset, with no header error counted while the lanes slipped
    for (int lane = 0; lane < 8; lane++) begin
      $display("lane %0d: offset %0d, block lock %0d cycles after r0", lane, lane_offset[lane],
               blk_lock_first[lane] - r0_cycle);
      if (!model_blk_lock[lane] || model_slip[lane] != lane_offset[lane])
        fail($sformatf("lane %0d: lock model at slip %0d, the lane sends offset %0d", lane, model_slip[lane],
                       lane_offset[lane]));
      if (blk_lock_first[lane] - r0_cycle > 2000)
        fail($sformatf("lane %0d: block lock took %0d cycles", lane, blk_lock_first[lane] - r0_cycle));
    end
    for (int link = 0; link < 4; link++) begin
      check_counters(link, 0, 0, 0, 0, 0, 0, 0, -1);
      check_snapshot_status(link);
    end

    // Block lock broken on every lane, lanes 0, 2, 4 and 6 first and then their partners,
    // so that each lane alone takes its link back to CGS
    for (int side = 0; side < 2; side++) begin
      clear_counters_all();
      for (int lane = 0; lane < 8; lane++) hdr_base[lane] = model_hdr_errors[lane];
      for (int link = 0; link < 4; link++) begin
        lane = 2 * link + side;
        entries_base[link] = lane_loss_entries[link];
        break_block_lock(lane);

        // Broken lane out of block, header and EMB lock and not valid, the link in CGS
        snapshot(link, 0, 0);
        apb_check(link_base(link) + REG_SNAP_STATUS, side ? 32'h345 : 32'h58A, 32'h7FF, 0);
      end
      wait_all_data(4000);
      for (int link = 0; link < 4; link++) begin
        lane = 2 * link + side;
        if (lane_loss_entries[link] != entries_base[link] + 1)
          fail($sformatf("link %0d: the loss of block lock on lane %0d did not return the link to CGS once", link,
                         lane));
        if (!model_blk_lock[lane] || model_slip[lane] != lane_offset[lane])
          fail($sformatf("lane %0d: no block relock", lane));
        if (model_hdr_errors[lane] - hdr_base[lane] != 16)
          fail($sformatf("lane %0d: bench expects other than 16 header errors", lane));
        check_counters(link, model_hdr_errors[2 * link] - hdr_base[2 * link],
                       model_hdr_errors[2 * link + 1] - hdr_base[2 * link + 1], 0, 0, 0, 0, 0, expected_resync[link]);
        check_snapshot_status(link);
      end
    end

    // All-zero words on lane 7 from the end of block 14, after the CRC check, for 300 cycles
    clear_counters_all();
    for (int lane = 0; lane < 8; lane++) begin
      hdr_base[lane] = model_hdr_errors[lane];
      emb_base[lane] = model_emb_errors[lane];
    end
    entries_base[3] = lane_loss_entries[3];
    // Blocks cut by the first zero word may reach user data before the link drops to CGS
    lane_idle_from[7] = lane_cycle_at(7, cycle + 8, 14);
    lane_idle_to[7] = lane_idle_from[7] + 300;
    data_check_from[3] = lane_idle_to[7] + 800;
    wait_cycles(int'(lane_idle_to[7] - cycle));
    wait_all_data(4000);
    $display("lane 7: %0d header errors and %0d EMB errors while idle", model_hdr_errors[7] - hdr_base[7],
             model_emb_errors[7] - emb_base[7]);
    if (model_hdr_errors[7] - hdr_base[7] < 16 || model_hdr_errors[7] - hdr_base[7] > 31)
      fail("lane 7: bench expects an unlikely number of header errors");
    if (lane_loss_entries[3] != entries_base[3] + 1) fail("link 3: the idle lane did not return the link to CGS once");
    wait_cycles(int'(max_cycle(200, data_check_from[3] + 200 - cycle)));
    for (int link = 0; link < 4; link++) begin
      check_counters(link, model_hdr_errors[2 * link] - hdr_base[2 * link],
                     model_hdr_errors[2 * link + 1] - hdr_base[2 * link + 1], 0, 0,
                     model_emb_errors[2 * link] - emb_base[2 * link], model_emb_errors[2 * link + 1] - emb_base[2 * link + 1],
                     0, expected_resync[link]);
      check_snapshot_status(link);
      if (samples_good[link] == 0 || samples_bad[link] != 0)
        fail($sformatf("link %0d: samples good %0d bad %0d", link, samples_good[link], samples_bad[link]));
    end

    // Write edge: R = 14 and 18 read links 0 and 1 in the last cycle of the window
    for (int link = 0; link < 2; link++) begin
      set = active_set[link];
      set.r = (link == 0) ? 14 : 18;
      write_shadow(link, set, 0);
      commit(link, 0);
    end
    for (int link = 0; link < 2; link++) begin
      wait_commit_clear(link, 20);
      if (read_slack(2 * link) != 30 || read_slack(2 * link + 1) != 30)
        fail($sformatf("link %0d: write edge case not set up as intended", link));
    end
    wait_all_data(3000);
    for (int link = 0; link < 2; link++) good_base[link] = octets_good[link];
    wait_cycles(400);
    for (int link = 0; link < 2; link++) begin
      $display("link %0d: %0d octets read in the last cycle of their window", link, octets_good[link] - good_base[link]);
      if (octets_good[link] - good_base[link] < 16 * 300)
        fail($sformatf("link %0d: only %0d octets at R = %0d", link, octets_good[link] - good_base[link],
                       active_set[link].r));
      if (samples_bad[link] != 0) fail($sformatf("link %0d: %0d bad samples", link, samples_bad[link]));
    end
  endtask

  // A link whose lane loses EMB lock in ILAS or DATA returns to CGS and comes back by itself
  task automatic test_lane_loss();
    longint t;
    configure(0, reset_set(), 1, 0, 3);
    configure(1, make_set(4, 32, 1, 1, 20, 16, 8, 1), 1, 1, 0);
    configure(2, reset_set(), 1, 0, 2);
    configure(3, make_set(4, 32, 2, 0, 40, 16, 8, 1), 1, 2, 0);
    lane_offset[0] = 65;
    lane_offset[1] = 64;
    rx_quick[0] = 1;
    rx_keep_sync[1] = 1;
    rx_keep_sync[3] = 1;
    bring_up(1);

    // Link 0's receiver raised SYNC~ before its lanes were released
    $display("link 0: SYNC~ raised in %0d, ILAS from %0d", rx_release_cycle[0], rx_ilas_start[0]);
    if (lanes_ready(0, rx_release_cycle[0] + 8)) fail("link 0: the lanes were already released when SYNC~ rose");
    wait_cycles(200);
    clear_counters_all();

    // Link 1: EoEMB mismatch on its lane 0 in user data, with SYNC~ kept high.
    // Link 2: two fixed-bit misses in a row on its lane 1, and its receiver asks for a resync.
    inject(2, lane_cycle_at(2, cycle + 20, 22), 3);
    t = lane_cycle_at(5, cycle + 20, 19);
    inject(5, t, 3);
    inject(5, t + 32, 3);
    wait_cycles(120);
    if (lane_loss_entries[1] != 1) fail("link 1: the lane loss did not return the link to CGS once");
    if (lane_loss_entries[2] != 1) fail("link 2: the lane loss did not return the link to CGS once");
    wait_all_data(3000);

    // Link 3: its lane 0 loses EMB lock during the ILAS that follows a SYNC~ request
    sync_pulse(3, sync_threshold(active_set[3].f) + 20);
    while (rx_state[3] != RX_ILAS) wait_cycles(1);
    inject(6, lane_cycle_at(6, cycle + 4, 22), 3);
    wait_cycles(60);
    if (lane_loss_entries[3] != 1) fail("link 3: the lane loss in ILAS did not return the link to CGS once");
    wait_all_data(3000);
    wait_cycles(300);

    check_counters(0, 0, 0, 0, 0, 0, 0, 0, 0);
    check_counters(1, 0, 0, 0, 0, 1, 0, 0, 0);
    check_counters(2, 0, 0, 0, 0, 0, 2, 0, expected_resync[2]);
    check_counters(3, 0, 0, 0, 0, 1, 0, 0, 1);
    if (expected_resync[2] != 1) fail($sformatf("link 2: receiver made %0d requests", expected_resync[2]));
    for (int link = 0; link < 4; link++) begin
      check_snapshot_status(link);
      if (samples_good[link] == 0 || samples_bad[link] != 0)
        fail($sformatf("link %0d: samples good %0d bad %0d", link, samples_good[link], samples_bad[link]));
    end
  endtask

  // Lanes read from one EMB at a good R. At a bad one the link has stayed in CGS since the
  // commit, with both lanes released, so nothing it read left as user data.
  task automatic check_lane_pairing(int link, int ilas_before);
    longint frame0;
    longint frame1;
    int octet;
    int epoch;
    bit known0;
    bit known1;
    bit fault;
    fault = offset_fault_expected(link);
    known0 = expected_source(link, cycle, 0, 0, frame0, octet, epoch);
    known1 = expected_source(link, cycle, 2, 0, frame1, octet, epoch);
    $display("link %0d at R = %0d: frames %0d and %0d would leave together, offset fault %0d", link,
             active_set[link].r, frame0, frame1, fault);
    if (fault) begin
      if (rx_state[link] != RX_CGS || rx_ilas_count[link] != ilas_before)
        fail($sformatf("link %0d: offset fault at R = %0d, but the link left CGS", link, active_set[link].r));
    end else if (!known0 || !known1) begin
      fail($sformatf("link %0d: no source for the pairing check", link));
    end else if (frame1 != frame0) begin
      fail($sformatf("link %0d: no fault, but the lanes are read from different EMBs", link));
    end
  endtask

  // SNAP_PHASE and OFFSET_FAULT on link 0 with phases 10 and 14 at E = 1, whose safe offsets
  // are 15 to 31 and 0 to 9. R = 14 reads lane 1 on its write edge, R = 10 lane 0, and R = 13
  // reads lane 1 from the EMB before, so each returns the link to CGS and holds it there.
  // R = 15 and 9 read a lane in its first and last cycle. Link 1 has F = 3, E = 3 and phases
  // 20 and 24, with R = 24 on lane 1's write edge. Link 2 (E = 3) has lane 1 early by one
  // cycle, so R = 1 reads the early lane on its write edge, R = 0 reads it in its last cycle
  // and R = 3 reads lane 0 in its first. Links 0 and 3 send DID = 0xFC and M - 1 = 0xFC with
  // F = 1 and scrambling on, which must stay data characters in the ILAS. M - 1 is the first
  // octet of its lane word, where only the link state tells it from user data, and no set
  // rule ties M to F, so M = 253 is accepted. A step of -1 leaves the link alone.
  task automatic test_phase();
    int offsets [3][5];
    int ilas_before [3];
    link_set_t set;
    offsets = '{'{14, 10, 13, 15, 9}, '{41, 24, 25, -1, -1}, '{1, 0, 3, -1, -1}};
    configure(0, make_set(1, 32, 1, 1, 24, 16, 2, 1), 10, 0, 4);
    configure(1, make_set(3, 32, 3, 0, 40, 12, 8, 1), 20, 0, 4);
    configure(2, make_set(6, 16, 3, 1, 24, 12, 8, 2), 1, 1, 0);
    configure(3, make_set(1, 32, 1, 1, 16, 16, 2, 1), 0, 0, 1);
    target_set[0].did = 8'hFC;
    target_set[3].did = 8'hFC;
    target_set[0].m = 253;
    target_set[3].m = 253;
    for (int link = 0; link < 3; link++) rx_keep_sync[link] = 1;
    bring_up(1);
    wait_cycles(400);
    for (int link = 0; link < 4; link++) check_snapshot_status(link);
    for (int link = 0; link < 3; link++) check_lane_pairing(link, rx_ilas_count[link]);

    for (int step = 0; step < 5; step++) begin
      for (int link = 0; link < 3; link++) begin
        if (offsets[link][step] < 0) continue;
        set = active_set[link];
        set.r = offsets[link][step];
        write_shadow(link, set, 0);
        commit(link, 0);
        ilas_before[link] = rx_ilas_count[link];
        rx_held[link] = offset_fault_expected(link);
      end
      for (int link = 0; link < 3; link++) wait_commit_clear(link, 20);
      wait_cycles(60);
      for (int link = 0; link < 3; link++) if (!rx_held[link]) wait_link_data(link, 3000);
      wait_cycles(300);
      for (int link = 0; link < 3; link++) begin
        if (offsets[link][step] < 0) continue;
        check_snapshot_status(link);
        check_lane_pairing(link, ilas_before[link]);
      end
    end
    for (int link = 0; link < 4; link++) begin
      if (samples_good[link] == 0 || samples_bad[link] != 0)
        fail($sformatf("link %0d: samples good %0d bad %0d", link, samples_good[link], samples_bad[link]));
      if (masked_octets[link] != 0) fail($sformatf("link %0d: %0d masked octets in user data", link, masked_octets[link]));
    end
    check_snapshot_status(2);
    check_snapshot_status(3);
  endtask

  //--------------------------------------------------------------------------
  // Start-up and watchdog

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break_expectation=%d", break_expectation));
    void'($value$plusargs("max_errors=%d", error_print_limit));
    void'($value$plusargs("max_octet_errors=%d", octet_print_limit));
    void'($value$plusargs("trace_link=%d", trace_link));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    for (int link = 0; link < 4; link++) begin
      random_state[link] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'(link + 1);
      commit_waits_sysref[link] = 0;
      commit_tx_follow[link] = 0;
      commit_pending[link] = 0;
      commit_dropped[link] = 0;
      armed[link] = 0;
      grid_origin[link] = 0;
      grid_known[link] = 0;
      link_epoch_count[link] = 0;
      target_on[link] = 0;
      target_epoch[link] = 0;
      target_start[link] = 0;
      target_k[link] = 1;
      targets_missed[link] = 0;
      rx_release_cycle[link] = 0;
      rx_hold_until[link] = 0;
      rx_cgs_from[link] = 0;
      rx_k_cycles[link] = 0;
      rx_set[link] = reset_set();
      rx_origin[link] = 0;
      rx_ilas_start[link] = 0;
      rx_reinit_allowed[link] = 0;
      rx_wait_reported[link] = 0;
      rx_last_cgs_entry[link] = 0;
      rx_cgs_entries[link] = 0;
      rx_ilas_count[link] = 0;
      octets_good[link] = 0;
      octets_bad[link] = 0;
      window_good[link] = 0;
      samples_good[link] = 0;
      samples_bad[link] = 0;
      replaced_f[link] = 0;
      replaced_a[link] = 0;
      kept_fc[link] = 0;
      kept_7c[link] = 0;
      code_errors[link] = 0;
      masked_octets[link] = 0;
      sync_low_run[link] = 0;
      expected_resync[link] = 0;
      expected_syncerr[link] = 0;
      request_k_cycle[link] = -1;
      reinit_mark[link] = 0;
      for (int i = 0; i < SYNC_HISTORY; i++) partition_sync_history[link][i] = 1;
      active_set[link] = reset_set();
      shadow_set[link] = reset_set();
      target_set[link] = reset_set();
      rx_state[link] = RX_WAIT;
      rx_sync[link] = 0;
      rx_sync_low_from[link] = 0;
      rx_reinit_deadline[link] = -1;
      test_sync_from[link] = -1;
      test_sync_length[link] = 0;
      data_check_from[link] = 0;
      rx_frame_known[link] = 0;
      rx_keep_sync[link] = 0;
      rx_quick[link] = 0;
      rx_free[link] = 0;
      rx_held[link] = 0;
      rx_ready_since[link] = 0;
      lane_loss_k_cycle[link] = -1;
      lane_loss_entries[link] = 0;
      commit_applied_at[link] = -1;
      sync_pin_low_last[link] = 0;
      constant_payload[link] = 0;
      constant_octet[link] = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      unlock_count[lane] = 0;
      model_emb_lock[lane] = 0;
      model_lane_reset(lane);
      model_hdr_errors[lane] = 0;
      model_emb_errors[lane] = 0;
      blk_lock_gains[lane] = 0;
      blk_lock_losses[lane] = 0;
      blk_lock_first[lane] = -1;
      lane_offset[lane] = DEFAULT_OFFSET[lane];
      lane_block[lane] = 0;
      lane_idle_from[lane] = -1;
      lane_idle_to[lane] = -1;
      lane_history[lane] = 0;
      lane_crc[lane] = 0;
      lane_crc_field[lane] = 0;
      lane_switch[lane] = -1;
      rxc_block[lane] = 0;
      tx_delay[lane / 2] = 0;
      lane_skew[lane] = 0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      rx_disparity[lane] = 0;
      rx_descrambler[lane] = 0;
      rx_previous_end[lane] = 0;
      rx_previous_valid[lane] = 0;
      rx_previous_control[lane] = 0;
      target_history[lane] = 0;
      ilas_fchk[lane] = 0;
      frame_end_seen[lane] = 0;
      frame_end_f[lane] = 0;
      multiframes_checked[lane] = 0;
    end
    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "commit": test_commit();
      "link_reset": test_link_reset();
      "apb_reset": test_apb_reset();
      "sync": test_sync();
      "errors": test_errors();
      "skew": test_skew();
      "sysref": test_sysref();
      "frames": test_frames();
      "align": test_align();
      "lane_loss": test_lane_loss();
      "phase": test_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  // Long runs raise the limit before they start
  initial begin
    forever begin
      #1us;
      if ($realtime >= watchdog_us * 1000.0) begin
        fail("watchdog expired");
        finish();
      end
    end
  end

endmodule
