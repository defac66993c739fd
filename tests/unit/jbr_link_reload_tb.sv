// jbr_link across a commit that moves the release pointer, against the link model's pins
module jbr_link_reload_tb;
  parameter string CASE_FILE = "reload_r0.hex";
  parameter int COMMIT = 387;

  logic link_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [65:0] rxc_l0_block = '0;
  logic [65:0] rxc_l1_block = '0;
  logic [39:0] txb_l0_data;
  logic [39:0] txb_l1_data;
  logic [39:0] txb_l2_data;
  logic [39:0] txb_l3_data;
  logic [4:0] cfg_f_minus1 = 5'd3;
  logic [4:0] cfg_k_minus1 = 5'd31;
  logic [2:0] cfg_e_minus1 = 3'd0;
  logic cfg_scr = 1'b0;
  logic [7:0] cfg_offset = 8'd16;
  logic [7:0] cfg_m_minus1 = 8'd7;
  logic [4:0] cfg_n_minus1 = 5'd15;
  logic [4:0] cfg_np_minus1 = 5'd15;
  logic [4:0] cfg_s_minus1 = 5'd0;
  logic [7:0] cfg_did = '0;
  logic [3:0] cfg_bid = '0;
  logic [1:0] cfg_cs = '0;
  logic cfg_hd = 1'b0;
  logic cfg_load = 1'b0;
  logic lemc_start = 1'b0;
  logic lmfc_start = 1'b0;
  logic sync_n = 1'b1;
  logic [1:0] sts_hdr_lock;
  logic [1:0] sts_emb_lock;
  logic [1:0] sts_lane_valid;
  logic [1:0] sts_hdr_error;
  logic [1:0] sts_crc_error;
  logic [1:0] sts_emb_error;
  logic [1:0] sts_tx_state;
  logic [1:0] sts_blk_lock;
  logic [1:0] sts_emb_start;

  jbr_link dut (.*);

  always #5 link_clk = ~link_clk;

  int fd;
  int count;
  int cycle;
  int errors = 0;
  int data_before = 0;
  int held_cycles = 0;
  int valid_cycles = 0;
  int reload_offset;
  logic load;
  logic lemc;
  logic lmfc;
  logic sync;
  logic [65:0] block0;
  logic [65:0] block1;
  logic [39:0] word [4];
  logic [1:0] want [9];
  logic [1:0] seen [9];
  string line;

  // The pointer jump of the commit, seen inside the partition. Lane 0's block 0 is in W0 in
  // that cycle, but the cfg_load has already cleared its EMB lock, so no slack is taken there.
  always @(posedge link_clk) begin
    if (link_rst_n && cycle > COMMIT && dut.u_release.jump) begin
      $display("cycle %0d: pointer jump, lane 0 at position %0d, EMB lock %b, emb_start %b", cycle, dut.wr_pos[0],
               dut.emb_lock, dut.emb_start);
    end
  end

  initial begin
    fd = $fopen(CASE_FILE, "r");
    if (fd == 0) $fatal(1, "cannot open %s", CASE_FILE);

    // cycle 0 starts at the edge that releases the reset
    repeat (3) @(posedge link_clk);
    #1;
    link_rst_n = 1'b1;
    while (!$feof(fd)) begin
      count = $fgets(line, fd);
      if (count == 0) break;
      if (line.substr(0, 0) == "#") continue;
      count = $sscanf(line, "%d %b %d %b %b %b %h %h %h %h %h %h %b %b %b %b %b %b %b %b %d", cycle, load,
                      reload_offset, lemc, lmfc, sync, block0, block1, word[0], word[1], word[2], word[3], want[0],
                      want[1], want[2], want[3], want[4], want[5], want[6], want[7], want[8]);
      if (count != 21) $fatal(1, "bad line in %s: %s", CASE_FILE, line);

      // pins of this cycle against the model
      if (cycle >= 4 && {txb_l0_data, txb_l1_data, txb_l2_data, txb_l3_data} !== {word[0], word[1], word[2], word[3]}) begin
        errors++;
        if (errors < 12) $display("FAIL cycle %0d: txb differs from the model", cycle);
      end
      seen = '{sts_blk_lock, sts_hdr_lock, sts_emb_lock, sts_lane_valid, sts_hdr_error, sts_crc_error, sts_emb_error,
               sts_emb_start, sts_tx_state};
      for (int i = 0; i < 9; i++) begin
        if (seen[i] !== want[i]) begin
          errors++;
          if (errors < 12) $display("FAIL cycle %0d: status field %0d is %b, the model gives %b", cycle, i, seen[i], want[i]);
        end
      end

      // the link must be in DATA before the commit and in CGS from COMMIT + 4 to the end
      if (cycle < COMMIT && sts_tx_state === 2'd2) begin
        data_before++;
      end
      if (cycle >= COMMIT + 4) begin
        if (sts_tx_state !== 2'd0) begin
          errors++;
          $display("FAIL cycle %0d: sts_tx_state %0d after a commit of a faulty R", cycle, sts_tx_state);
        end else begin
          held_cycles++;
        end
        if (sts_lane_valid === 2'b11) begin
          valid_cycles++;
        end
      end

      // inputs of this cycle
      cfg_load = load;
      cfg_offset = 8'(reload_offset);
      lemc_start = lemc;
      lmfc_start = lmfc;
      sync_n = sync;
      rxc_l0_block = block0;
      rxc_l1_block = block1;
      @(posedge link_clk);
      #1;
    end

    if (data_before == 0) begin
      errors++;
      $display("FAIL the link never reached DATA before the commit");
    end
    if (valid_cycles < 100) begin
      errors++;
      $display("FAIL both lanes valid in only %0d cycles after the commit", valid_cycles);
    end
    $display("after the commit: CGS in %0d cycles, both lanes valid in %0d of them", held_cycles, valid_cycles);
    if (errors == 0) begin
      $display("PASS jbr_link_reload_tb: %0d cycles", cycle + 1);
    end else begin
      $display("FAIL jbr_link_reload_tb: %0d errors", errors);
    end
    $finish;
  end
endmodule
