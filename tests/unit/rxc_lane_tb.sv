// Unit testbench for rxc_lane and its deskew buffer's write port: block lock, lock, CRC, header
// and EMB errors, relock, reinit, reset, and the SRAM write edge of every block
//
// The bench holds its own 204C transmitter, which cuts the bit stream into PHY
// words at a chosen offset, and predicts every event pulse and lock change to
// the cycle. Where block lock depends on the data (a search from a wrong
// offset) the bench waits for it and predicts header and EMB lock from the
// cycle it came. Run with +silent_fault to corrupt one block without telling
// the checker, with +early_block_lock to expect the first block lock one
// cycle early, or with +late_write to expect each SRAM write one edge late;
// the bench must then fail.
module rxc_lane_tb;

  localparam int CYCLES = 16384;
  localparam int LOCK_WAIT = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [65:0] block = {2'b01, 64'd0};
  logic [2:0]  e_minus1 = 3'd2;
  logic        reinit = 1'b0;
  logic        wr_valid;
  logic [7:0]  wr_pos;
  logic        blk_lock;
  logic [63:0] wr_data;
  logic        hdr_lock;
  logic        emb_lock;
  logic        hdr_error;
  logic        crc_error;
  logic        emb_error;

  rxc_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .block(block),
    .e_minus1(e_minus1),
    .reinit(reinit),
    .wr_valid(wr_valid),
    .wr_pos(wr_pos),
    .wr_data(wr_data),
    .blk_lock(blk_lock),
    .hdr_lock(hdr_lock),
    .emb_lock(emb_lock),
    .hdr_error(hdr_error),
    .crc_error(crc_error),
    .emb_error(emb_error)
  );

  deskew_buffer buffer (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(wr_valid),
    .wr_pos(wr_pos),
    .wr_data(wr_data),
    .rd_addr(8'd0),
    .rd_en(1'b0),
    .rd_data()
  );

  always #5 clk = ~clk;

  // SRAM port A of the buffer, and its array, for the write edge
  wire        port_write = buffer.u_sram_high.wr_en;
  wire [7:0]  port_address = buffer.u_sram_high.wr_addr;
  wire [63:0] port_data = {buffer.u_sram_high.wr_data, buffer.u_sram_low.wr_data};

  function automatic logic [63:0] stored(input logic [7:0] address);
    return {buffer.u_sram_high.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address],
            buffer.u_sram_low.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]};
  endfunction

  // expectations per cycle
  logic        exp_hdr_error [CYCLES];
  logic        exp_crc_error [CYCLES];
  logic        exp_emb_error [CYCLES];
  logic        exp_hdr_change [CYCLES];
  logic        exp_emb_change [CYCLES];
  logic        exp_blk_change [CYCLES];
  logic        inject_invalid [CYCLES];
  logic        free_crc [CYCLES];
  logic        free_lock [CYCLES];
  logic        skip_data [CYCLES];
  logic        in_reset [CYCLES];
  logic        drive_rst_n [CYCLES];
  logic [7:0]  sent_pos [CYCLES];
  logic [63:0] sent_data [CYCLES];
  int          sent_offset [CYCLES];
  logic [65:0] word_at [CYCLES];

  int cycle = 0;
  int errors = 0;
  int checked_writes = 0;

  // Write edge. A block made in step k has its older bits (the first `slip`) on the pins in
  // step k and the rest in k + 1, and must be written at the edge that ends step k + 3, the
  // fourth and third edge after them. seen_edge counts, per tested slip and payload bit, the
  // blocks in which that bit changed in the array at exactly that edge.
  int          write_lag = 3;
  int          edge_writes = 0;
  logic        pending_write = 1'b0;
  logic [7:0]  pending_address;
  logic [63:0] pending_data;
  int          seen_edge [3][64];
  int          tested_slips [3] = '{0, 17, 65};
  logic last_hdr_lock = 1'b0;
  logic last_emb_lock = 1'b0;
  logic last_blk_lock = 1'b0;
  logic await_lock = 1'b0;
  int   await_deadline = 0;
  int   lock_cycle = -1;
  int   block_locks = 0;

  // Reference of the block lock search, on the aligned header rebuilt from
  // the words sent. The first functional edge ends cycle -1 and skips the
  // block formed from the W0 reset value, as after a slip. Up to ref_reset_end
  // the header in W0 is a valid one that the bench did not send (the reset
  // value, or the idle block of cycle -1).
  int         ref_reset_end = 0;
  int         ref_offset = 0;
  int         ref_count = 0;
  int         ref_invalid = 0;
  logic       ref_lock = 1'b0;
  logic       ref_skip = 1'b0;

  // transmitter
  int          tx_e = 3;
  int          tx_pos = 0;
  logic [57:0] tx_tail;
  logic [11:0] tx_crc_run = '0;
  logic [11:0] tx_crc_last = '0;
  logic [31:0] tx_sync_word = '0;
  logic        inject_payload_flip = 1'b0;
  logic        inject_sync_flip = 1'b0;
  logic [1:0]  inject_header = 2'b00;
  logic        inject_header_on = 1'b0;
  logic        next_reinit = 1'b0;
  logic [2:0]  next_e_minus1 = 3'd2;
  int          tx_offset = 0;
  logic        idle_words = 1'b0;
  logic [65:0] last_block = {2'b01, 64'd0};

  function automatic logic [11:0] crc_step(input logic [11:0] crc, input logic data_bit);
    return {crc[10:0], 1'b0} ^ ({12{crc[11] ^ data_bit}} & 12'h80F);
  endfunction

  function automatic logic [31:0] sync_word(input logic [11:0] crc, input logic eoemb);
    logic [31:0] word;
    word = '0;
    word[2:0] = {crc[9], crc[10], crc[11]};
    word[6:4] = {crc[6], crc[7], crc[8]};
    word[10:8] = {crc[3], crc[4], crc[5]};
    word[14:12] = {crc[0], crc[1], crc[2]};
    word[3] = 1'b1;
    word[7] = 1'b1;
    word[11] = 1'b1;
    word[15] = 1'b1;
    word[19] = 1'b1;
    word[22] = eoemb;
    word[23] = 1'b1;
    word[31] = 1'b1;
    return word;
  endfunction

  function automatic logic [65:0] make_block(input logic [63:0] data);
    logic [121:0] wire_bits;
    logic [63:0]  scrambled;
    logic         sync;
    logic [1:0]   header;
    int           b;
    b = tx_pos % 32;
    if (b == 0) begin
      tx_sync_word = sync_word(tx_crc_last, (tx_pos / 32) == tx_e - 1);
      tx_crc_run = '0;
    end
    wire_bits = {tx_tail, 64'd0};
    for (int i = 63; i >= 0; i--) begin
      wire_bits[i] = data[i] ^ wire_bits[i + 39] ^ wire_bits[i + 58];
      tx_crc_run = crc_step(tx_crc_run, wire_bits[i]);
    end
    tx_tail = wire_bits[57:0];
    scrambled = wire_bits[63:0];
    if (b == 31) begin
      tx_crc_last = tx_crc_run;
    end
    sync = tx_sync_word[b] ^ inject_sync_flip;
    header = sync ? 2'b10 : 2'b01;
    if (inject_header_on) begin
      header = inject_header;
    end
    if (inject_invalid[cycle]) begin
      header = 2'b11;
    end
    if (inject_payload_flip) begin
      scrambled[17] = ~scrambled[17];
    end
    return {header, scrambled};
  endfunction

  // Header and EMB lock after block lock in cycle locked. The first block
  // evaluated with lock (made two steps earlier) starts the search, the first
  // block 31 gives the candidate and the next one the header lock. EMB lock
  // follows at the end of the next multiblock E-1.
  task automatic predict_locks(input int locked);
    int position;
    int to_end;
    int header_at;
    int multiblock;
    int wait_blocks;
    position = sent_pos[locked - 2];
    to_end = (31 - position % 32 + 32) % 32;
    header_at = locked + to_end + 33;
    multiblock = ((position + to_end + 33) % (32 * tx_e)) / 32;
    wait_blocks = 32 * ((tx_e - 1 - multiblock + tx_e) % tx_e) + 32;
    if (header_at + wait_blocks < CYCLES) begin
      exp_hdr_change[header_at] = 1'b1;
      exp_emb_change[header_at + wait_blocks] = 1'b1;
    end
  endtask

  // reference state for the next cycle from the aligned header of this one
  task automatic reference_step();
    logic [131:0] pair;
    logic [1:0]   header;
    logic         bad;
    logic         slip;
    int           next_offset;
    if (!drive_rst_n[cycle]) begin
      ref_reset_end = cycle + 1;
      ref_offset = 0;
      ref_count = 0;
      ref_invalid = 0;
      ref_lock = 1'b0;
      ref_skip = 1'b1;
      return;
    end
    if (cycle <= ref_reset_end) begin
      header = 2'b01;
    end else begin
      pair = {word_at[cycle - 2], word_at[cycle - 1]};
      header = pair[65 + ref_offset -: 2];
    end
    bad = header[1] == header[0];
    slip = 1'b0;
    if (ref_lock) begin
      ref_count++;
      ref_invalid += bad;
      if (ref_invalid == 16) begin
        ref_lock = 1'b0;
        slip = 1'b1;
      end else if (ref_count == 64) begin
        ref_count = 0;
        ref_invalid = 0;
      end
    end else if (!ref_skip) begin
      if (bad) begin
        slip = 1'b1;
      end else begin
        ref_count++;
        if (ref_count == 64) begin
          ref_lock = 1'b1;
          ref_count = 0;
        end
      end
    end
    next_offset = ref_offset;
    if (slip) begin
      ref_count = 0;
      ref_invalid = 0;
      next_offset = (ref_offset + 1) % 66;
    end
    ref_skip = slip;
    ref_offset = next_offset;
  endtask

  // The write seen on port A in the step before must now be in the array, and the one on
  // port A now must be the block made write_lag steps ago, not yet in the array
  task automatic check_write_edge();
    logic [63:0] old_content;
    int          made;
    int          slot;
    if (pending_write && stored(pending_address) !== pending_data) begin
      $display("FAIL cycle %0d: array holds %h at %0d after the write edge of %h", cycle, stored(pending_address),
               pending_address, pending_data);
      errors++;
    end
    pending_write = 1'b0;
    // a reset driven after this check clears the write enable before the edge
    if (port_write !== 1'b1 || in_reset[cycle] || !drive_rst_n[cycle]) return;
    made = cycle - write_lag;
    if (made < 0 || skip_data[made]) return;
    if (port_address !== sent_pos[made] || port_data !== sent_data[made]) begin
      $display("FAIL cycle %0d: port A writes %h at %0d, expected the block made in step %0d, %h at %0d", cycle,
               port_data, port_address, made, sent_data[made], sent_pos[made]);
      errors++;
      return;
    end
    old_content = stored(port_address);
    pending_write = 1'b1;
    pending_address = port_address;
    pending_data = port_data;
    edge_writes++;
    slot = -1;
    for (int i = 0; i < 3; i++) if (tested_slips[i] == sent_offset[made]) slot = i;
    if (slot < 0) return;
    for (int i = 0; i < 64; i++) if (old_content[i] !== port_data[i]) seen_edge[slot][i]++;
  endtask

  // one cycle: check the outputs of this cycle, then drive the next block
  task automatic step();
    logic [63:0]  data;
    logic [65:0]  made;
    logic [131:0] pair;
    logic         rose;
    @(negedge clk);
    if (hdr_error !== exp_hdr_error[cycle]) begin
      $display("FAIL cycle %0d: hdr_error %b, expected %b", cycle, hdr_error, exp_hdr_error[cycle]);
      errors++;
    end
    if (!free_crc[cycle] && crc_error !== exp_crc_error[cycle]) begin
      $display("FAIL cycle %0d: crc_error %b, expected %b", cycle, crc_error, exp_crc_error[cycle]);
      errors++;
    end
    if (!free_lock[cycle] && emb_error !== exp_emb_error[cycle]) begin
      $display("FAIL cycle %0d: emb_error %b, expected %b", cycle, emb_error, exp_emb_error[cycle]);
      errors++;
    end
    rose = blk_lock === 1'b1 && last_blk_lock === 1'b0;
    if (rose && await_lock) begin
      await_lock = 1'b0;
    end else if (!free_lock[cycle] && (blk_lock !== last_blk_lock) !== exp_blk_change[cycle]) begin
      $display("FAIL cycle %0d: blk_lock %b, change expected %b", cycle, blk_lock, exp_blk_change[cycle]);
      errors++;
    end
    if (rose) begin
      $display("cycle %0d: block lock", cycle);
      lock_cycle = cycle;
      block_locks++;
      predict_locks(cycle);
    end
    if (await_lock && cycle > await_deadline) begin
      $display("FAIL cycle %0d: no block lock within %0d cycles", cycle, LOCK_WAIT);
      errors++;
      await_lock = 1'b0;
    end
    if (blk_lock !== ref_lock) begin
      $display("FAIL cycle %0d: blk_lock %b, the reference search gives %b", cycle, blk_lock, ref_lock);
      errors++;
    end
    reference_step();
    if (!free_lock[cycle] && (hdr_lock !== last_hdr_lock) !== exp_hdr_change[cycle]) begin
      $display("FAIL cycle %0d: hdr_lock %b, change expected %b", cycle, hdr_lock, exp_hdr_change[cycle]);
      errors++;
    end
    if (!free_lock[cycle] && (emb_lock !== last_emb_lock) !== exp_emb_change[cycle]) begin
      $display("FAIL cycle %0d: emb_lock %b, change expected %b", cycle, emb_lock, exp_emb_change[cycle]);
      errors++;
    end
    if (blk_lock !== 1'b1 && (hdr_lock !== 1'b0 || emb_lock !== 1'b0)) begin
      $display("FAIL cycle %0d: hdr_lock %b emb_lock %b without block lock", cycle, hdr_lock, emb_lock);
      errors++;
    end
    if (!in_reset[cycle] && wr_valid !== emb_lock) begin
      $display("FAIL cycle %0d: wr_valid %b while the block is taken with emb_lock %b", cycle, wr_valid, emb_lock);
      errors++;
    end
    if (wr_valid === 1'b1 && cycle >= 2 && !skip_data[cycle - 2]) begin
      checked_writes++;
      if (wr_pos !== sent_pos[cycle - 2] || wr_data !== sent_data[cycle - 2]) begin
        $display("FAIL cycle %0d: wrote %h at %0d, expected %h at %0d", cycle, wr_data, wr_pos,
                 sent_data[cycle - 2], sent_pos[cycle - 2]);
        errors++;
      end
    end
    check_write_edge();
    last_blk_lock = blk_lock;
    last_hdr_lock = hdr_lock;
    last_emb_lock = emb_lock;

    // The word of this step carries the end of the block made one step
    // earlier and the start of this one, so a block made in step k has its
    // last bit on the pins in k + 1 at every offset.
    rst_n = drive_rst_n[cycle];
    reinit = next_reinit;
    e_minus1 = next_e_minus1;
    if (idle_words) begin
      skip_data[cycle] = 1'b1;
      block = '0;
      last_block = '0;
      word_at[cycle] = block;
    end else begin
      data = {$urandom, $urandom};
      sent_pos[cycle] = 8'(tx_pos);
      sent_data[cycle] = data;
      sent_offset[cycle] = tx_offset;
      made = make_block(data);
      pair = {last_block, made};
      block = pair[131 - tx_offset -: 66];
      word_at[cycle] = block;
      last_block = made;
      tx_pos = (tx_pos + 1) % (32 * tx_e);
    end
    cycle++;
  endtask

  // send at least one block, until the next one to go out has this position
  task automatic run_to(input int position);
    do begin
      step();
    end while (tx_pos != position);
  endtask

  // blocks until the next position p, from the next block to go out
  function automatic int blocks_to(input int position);
    return (position - tx_pos + 32 * tx_e) % (32 * tx_e);
  endfunction

  // Invalid headers on count blocks with a fixed zero sync bit, evaluated
  // from cycle first on in direction step and never after limit (0: none).
  // Returns the cycle in which the last one is evaluated.
  function automatic int invalid_headers(input int first, input int direction, input int count, input int limit);
    int evaluated;
    int made;
    int block_index;
    evaluated = first;
    while (count > 0) begin
      made = evaluated - 2;
      block_index = ((tx_pos + made - cycle) % (32 * tx_e)) % 32;
      if (made < cycle || (limit > 0 && evaluated > limit)) begin
        $display("FAIL bench: no room for the invalid headers at %0d", evaluated);
        errors++;
        return evaluated;
      end
      if ((block_index >= 16 && block_index <= 18) || block_index == 20 || block_index == 21
          || (block_index >= 24 && block_index <= 30)) begin
        inject_invalid[made] = 1'b1;
        exp_hdr_error[evaluated + 1] = 1'b1;
        count--;
        if (count == 0) begin
          return evaluated;
        end
      end
      evaluated += direction;
    end
    return evaluated;
  endfunction

  // reset for three cycles from cycle at; every lock drops in at + 1
  task automatic schedule_reset(input int at);
    for (int c = at; c < at + 3; c++) begin
      drive_rst_n[c] = 1'b0;
    end
    in_reset[at + 1] = 1'b1;
    exp_blk_change[at + 1] = 1'b1;
    exp_hdr_change[at + 1] = 1'b1;
    exp_emb_change[at + 1] = 1'b1;
  endtask

  // wait for a block lock found from the data, then for EMB lock and three EMBs of writes
  task automatic wait_for_lock();
    int locks;
    locks = block_locks;
    await_lock = 1'b1;
    await_deadline = cycle + LOCK_WAIT;
    while (block_locks == locks && await_lock) begin
      step();
    end
    repeat (32 * 3 * 4) begin
      step();
    end
    if (blk_lock !== 1'b1 || emb_lock !== 1'b1) begin
      $display("FAIL cycle %0d: not locked after the search", cycle);
      errors++;
    end
  endtask

  initial begin
    logic [11:0] check;
    logic [71:0] catalog;
    int at;
    int fault_at;

    for (int c = 0; c < CYCLES; c++) begin
      exp_hdr_error[c] = 1'b0;
      exp_crc_error[c] = 1'b0;
      exp_emb_error[c] = 1'b0;
      exp_hdr_change[c] = 1'b0;
      exp_emb_change[c] = 1'b0;
      exp_blk_change[c] = 1'b0;
      inject_invalid[c] = 1'b0;
      free_crc[c] = 1'b0;
      free_lock[c] = 1'b0;
      skip_data[c] = 1'b0;
      in_reset[c] = 1'b0;
      drive_rst_n[c] = 1'b1;
      sent_offset[c] = -1;
    end
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < 64; b++) begin
        seen_edge[i][b] = 0;
      end
    end
    if ($test$plusargs("late_write")) begin
      write_lag = 4;
    end

    // the bench CRC against the CRC-12/DECT catalog check value
    catalog = "123456789";
    check = '0;
    for (int i = 71; i >= 0; i--) begin
      check = crc_step(check, catalog[i]);
    end
    if (check !== 12'hF5B) begin
      $display("FAIL bench CRC-12 of \"123456789\" is %h, expected f5b", check);
      errors++;
    end

    // reset, then a stream joined at multiblock 1, block 7 of an EMB of three
    tx_tail = {$urandom, $urandom};
    tx_pos = 39;
    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    cycle = 0;

    // Block lock at offset 0: the idle block on the pins before step 0 is the
    // first word captured, and with the words of steps 0 to 62 it gives the 64
    // valid headers, the last evaluated in cycle 63. The block formed from the
    // W0 reset value is not counted. Header and EMB lock are predicted when
    // block lock is seen.
    if ($test$plusargs("early_block_lock")) begin
      exp_blk_change[63] = 1'b1;
    end else begin
      exp_blk_change[64] = 1'b1;
    end
    run_to(0);
    run_to(0);
    run_to(0);
    repeat (96 * 2) begin
      step();
    end
    if (hdr_lock !== 1'b1 || emb_lock !== 1'b1) begin
      $display("FAIL no lock after the start");
      errors++;
    end

    // CRC: a payload bit flipped in block 5 shows at block 14 of the next multiblock
    run_to(32 + 5);
    at = cycle;
    exp_crc_error[at + 27 + 14 + 3] = 1'b1;
    skip_data[at] = 1'b1;
    skip_data[at + 1] = 1'b1;
    inject_payload_flip = 1'b1;
    step();
    inject_payload_flip = 1'b0;

    // CRC: one bit of the received CRC field (CRC[4], block 9)
    run_to(0);
    run_to(64 + 9);
    exp_crc_error[cycle + 5 + 3] = 1'b1;
    inject_sync_flip = 1'b1;
    step();
    inject_sync_flip = 1'b0;

    // header 11 on a zero bit: header error only
    run_to(25);
    exp_hdr_error[cycle + 3] = 1'b1;
    inject_header = 2'b11;
    inject_header_on = 1'b1;
    step();
    inject_header_on = 1'b0;

    // header 00 on the fixed one at block 19: sync bit taken as 0, so the
    // multiblock end reports an EMB error and drops EMB lock until multiblock 2
    run_to(96 - 1);
    run_to(19);
    at = cycle;
    exp_hdr_error[at + 3] = 1'b1;
    exp_emb_error[at + 12 + 3] = 1'b1;
    exp_emb_change[at + 12 + 3] = 1'b1;
    exp_emb_change[at + 12 + 64 + 3] = 1'b1;
    inject_header = 2'b00;
    inject_header_on = 1'b1;
    step();
    inject_header_on = 1'b0;

    // EoEMB in multiblock 0: EMB error, and the lane waits for the next EoEMB
    run_to(96 - 1);
    run_to(22);
    at = cycle;
    exp_emb_error[at + 3] = 1'b1;
    exp_emb_change[at + 3] = 1'b1;
    exp_emb_change[at + 9 + 64 + 3] = 1'b1;
    inject_sync_flip = 1'b1;
    step();
    inject_sync_flip = 1'b0;

    // two multiblocks in a row with a bad fixed bit: header lock is lost,
    // then found again two multiblocks later
    run_to(96 - 1);
    run_to(27);
    at = cycle;
    exp_emb_error[at + 4 + 3] = 1'b1;
    exp_emb_change[at + 4 + 3] = 1'b1;
    exp_emb_error[at + 36 + 3] = 1'b1;
    exp_hdr_change[at + 36 + 3] = 1'b1;
    exp_hdr_change[at + 36 + 64 + 3] = 1'b1;
    exp_emb_change[at + 36 + 64 + 64 + 3] = 1'b1;
    inject_sync_flip = 1'b1;
    step();
    inject_sync_flip = 1'b0;
    run_to(32 + 27);
    inject_sync_flip = 1'b1;
    step();
    inject_sync_flip = 1'b0;
    run_to(0);
    run_to(0);
    run_to(0);

    // slip: five blocks go missing. The lane keeps writing at its own count
    // until the next multiblock end, where the fixed bits fail twice and the
    // lane relocks on the new boundary. CRC events are not predicted here.
    run_to(20);
    at = cycle;
    tx_pos = 25;
    for (int c = at; c < at + 12; c++) begin
      skip_data[c] = 1'b1;
    end
    for (int c = at; c < at + 300; c++) begin
      free_crc[c] = 1'b1;
    end
    exp_emb_error[at + 11 + 3] = 1'b1;
    exp_emb_change[at + 11 + 3] = 1'b1;
    exp_emb_error[at + 43 + 3] = 1'b1;
    exp_hdr_change[at + 43 + 3] = 1'b1;
    exp_hdr_change[at + 102 + 3] = 1'b1;
    exp_emb_change[at + 166 + 3] = 1'b1;
    run_to(0);
    run_to(0);
    run_to(0);
    run_to(0);
    if (hdr_lock !== 1'b1 || emb_lock !== 1'b1) begin
      $display("FAIL no relock after the slip");
      errors++;
    end

    // reinit with E from 3 to 1: EMB lock drops at once and is taken again
    // from the first EoEMB after the pulse
    run_to(0);
    at = cycle;
    tx_e = 1;
    repeat (5) begin
      step();
    end
    next_reinit = 1'b1;
    next_e_minus1 = 3'd0;
    exp_emb_change[cycle + 1] = 1'b1;
    exp_emb_change[at + 31 + 3] = 1'b1;
    step();
    next_reinit = 1'b0;
    repeat (32 * 6) begin
      step();
    end

    // CRC still checked at E = 1
    run_to(3);
    exp_crc_error[cycle + 32 + 11 + 3] = 1'b1;
    skip_data[cycle] = 1'b1;
    skip_data[cycle + 1] = 1'b1;
    inject_payload_flip = 1'b1;
    step();
    inject_payload_flip = 1'b0;
    repeat (32 * 3) begin
      step();
    end

    // reset for three cycles in mid-traffic, released before block 1: every
    // lock drops at once and the lane locks again as after the first reset
    run_to(30);
    at = cycle;
    schedule_reset(at);
    exp_blk_change[at + 3 + 65] = 1'b1;
    repeat (32 * 6) begin
      step();
    end
    if (emb_lock !== 1'b1) begin
      $display("FAIL no relock after the reset");
      errors++;
    end

    // Reset, then 63 valid headers from the first word captured (the block
    // made in step at + 2) and 2'b00 in the next: the count clears and the
    // boundary slips, so there is no lock and no header error, and the search
    // comes round to offset 0
    at = cycle;
    schedule_reset(at);
    while (cycle < at + 2 + 63) begin
      step();
    end
    inject_header = 2'b00;
    inject_header_on = 1'b1;
    step();
    inject_header_on = 1'b0;
    repeat (3) begin
      step();
    end
    if (blk_lock !== 1'b0 || dut.slip_q !== 7'd1) begin
      $display("FAIL cycle %0d: blk_lock %b at slip %0d after 63 valid headers from reset and one 2'b00", cycle,
               blk_lock, dut.slip_q);
      errors++;
    end
    wait_for_lock();
    if (dut.slip_q !== 7'd0) begin
      $display("FAIL cycle %0d: locked at slip %0d, the stream is at 0", cycle, dut.slip_q);
      errors++;
    end

    // Reset, then all-zero words: every header is invalid, so the lane slips
    // on and never reports a header error. Then the stream comes at offset 17
    // and the lane must find it.
    at = cycle;
    schedule_reset(at);
    idle_words = 1'b1;
    repeat (300) begin
      step();
    end
    idle_words = 1'b0;
    tx_offset = 17;
    wait_for_lock();

    // 8 invalid headers at the end of one block count window and 8 at the
    // start of the next: no loss. Only blocks with a fixed zero sync bit get
    // them, so header and EMB lock see nothing.
    at = lock_cycle + 64 * ((cycle - lock_cycle) / 64 + 2);
    void'(invalid_headers(at - 1, -1, 8, 0));
    void'(invalid_headers(at, 1, 8, at + 63));
    repeat (at + 128 - cycle) begin
      step();
    end

    // 16 invalid headers in one window: block lock is lost at the 16th, with
    // header and EMB lock in the same cycle, and the lane slips its way back
    at = lock_cycle + 64 * ((cycle - lock_cycle) / 64 + 1);
    if (emb_lock !== 1'b1) begin
      $display("FAIL not EMB-locked before the invalid headers");
      errors++;
    end
    fault_at = invalid_headers(at, 1, 16, at + 63);
    exp_blk_change[fault_at + 1] = 1'b1;
    exp_hdr_change[fault_at + 1] = 1'b1;
    exp_emb_change[fault_at + 1] = 1'b1;
    repeat (fault_at + 1 - cycle) begin
      step();
    end
    wait_for_lock();

    // offset 65 from reset
    at = cycle;
    schedule_reset(at);
    tx_offset = 65;
    repeat (4) begin
      step();
    end
    wait_for_lock();

    // bad input case: a corrupted block the checker does not know about
    if ($test$plusargs("silent_fault")) begin
      inject_payload_flip = 1'b1;
      step();
      inject_payload_flip = 1'b0;
      repeat (64) begin
        step();
      end
    end

    if (checked_writes < 1000) begin
      $display("FAIL only %0d writes checked", checked_writes);
      errors++;
    end

    // every payload bit seen changing at its write edge at each tested slip
    for (int i = 0; i < 3; i++) begin
      int fewest;
      fewest = seen_edge[i][0];
      for (int b = 0; b < 64; b++) begin
        if (seen_edge[i][b] < fewest) fewest = seen_edge[i][b];
      end
      if (tested_slips[i] == 0) begin
        $display("slip 0: every bit from W0, written at the 3rd edge; each seen at its edge in at least %0d blocks",
                 fewest);
      end else begin
        $display("slip %0d: bits 63 to %0d from W0P written at the 4th edge, the rest at the 3rd; each seen at its edge in at least %0d blocks",
                 tested_slips[i], 66 - tested_slips[i], fewest);
      end
      if (fewest < 20) begin
        $display("FAIL slip %0d: some bit changed at its write edge in only %0d blocks", tested_slips[i], fewest);
        errors++;
      end
    end
    if (edge_writes < 1000) begin
      $display("FAIL only %0d write edges checked", edge_writes);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rxc_lane_tb: %0d cycles, %0d writes checked", cycle, checked_writes);
    end else begin
      $display("FAIL rxc_lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
