// Unit bench: replays a case file of the link model on jbr_link and compares the east and sts pins
module jbr_link_replay_tb;
  parameter string CASE_FILE = "tests/cases/link_default.hex";
  // 1 inverts one expected txb bit, 2 one expected sts_blk_lock bit
  parameter int BAD_CASE = 0;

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
  logic [4:0] cfg_f_minus1 = '0;
  logic [4:0] cfg_k_minus1 = '0;
  logic [2:0] cfg_e_minus1 = '0;
  logic cfg_scr = 1'b0;
  logic [7:0] cfg_offset = '0;
  logic [7:0] cfg_m_minus1 = '0;
  logic [4:0] cfg_n_minus1 = '0;
  logic [4:0] cfg_np_minus1 = '0;
  logic [4:0] cfg_s_minus1 = '0;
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
  int checked = 0;
  int sts_checked = 0;
  int header = 0;
  int f, k, e, scr, m, n, np, s, did, bid, cs, hd, r, window;
  logic lemc;
  logic lmfc;
  logic sync;
  logic [65:0] block0;
  logic [65:0] block1;
  logic [39:0] word [4];
  logic [159:0] expected;
  logic [1:0] want [9];
  logic [1:0] seen [9];
  string line;

  function automatic string status_name(int index);
    case (index)
      0: return "sts_blk_lock";
      1: return "sts_hdr_lock";
      2: return "sts_emb_lock";
      3: return "sts_lane_valid";
      4: return "sts_hdr_error";
      5: return "sts_crc_error";
      6: return "sts_emb_error";
      7: return "sts_emb_start";
      default: return "sts_tx_state";
    endcase
  endfunction

  initial begin
    fd = $fopen(CASE_FILE, "r");
    if (fd == 0) $fatal(1, "cannot open %s", CASE_FILE);

    // parameter set from the header
    while (header == 0 && !$feof(fd)) begin
      count = $fgets(line, fd);
      if (line.len() > 6 && line.substr(0, 5) == "# set ") begin
        count = $sscanf(line, "# set F=%d K=%d E=%d SCR=%d M=%d N=%d N'=%d S=%d DID=%d BID=%d CS=%d HD=%d R=%d WINDOW_NIBBLES=%d",
                        f, k, e, scr, m, n, np, s, did, bid, cs, hd, r, window);
        if (count != 14) $fatal(1, "bad set line in %s", CASE_FILE);
        header = 1;
      end
    end
    if (header == 0) $fatal(1, "no set line in %s", CASE_FILE);
    if (window != dut.WINDOW_NIBBLES) $fatal(1, "case is for WINDOW_NIBBLES=%0d", window);
    cfg_f_minus1 = 5'(f - 1);
    cfg_k_minus1 = 5'(k - 1);
    cfg_e_minus1 = 3'(e - 1);
    cfg_scr = 1'(scr);
    cfg_offset = 8'(r);
    cfg_m_minus1 = 8'(m - 1);
    cfg_n_minus1 = 5'(n - 1);
    cfg_np_minus1 = 5'(np - 1);
    cfg_s_minus1 = 5'(s - 1);
    cfg_did = 8'(did);
    cfg_bid = 4'(bid);
    cfg_cs = 2'(cs);
    cfg_hd = 1'(hd);

    // cycle 0 starts at the edge that releases the reset
    repeat (3) @(posedge link_clk);
    #1;
    link_rst_n = 1'b1;
    while (!$feof(fd)) begin
      count = $fgets(line, fd);
      if (count == 0) break;
      if (line.substr(0, 0) == "#") continue;
      count = $sscanf(line, "%d %b %b %b %h %h %h %h %h %h %b %b %b %b %b %b %b %b %d", cycle, lemc, lmfc, sync,
                      block0, block1, word[0], word[1], word[2], word[3], want[0], want[1], want[2], want[3],
                      want[4], want[5], want[6], want[7], want[8]);
      if (count != 19) $fatal(1, "bad line in %s: %s", CASE_FILE, line);
      expected = {word[0], word[1], word[2], word[3]};
      if (BAD_CASE == 1 && cycle == 300) expected[0] = ~expected[0];
      if (BAD_CASE == 2 && cycle == 300) want[0][0] = ~want[0][0];

      // pins of this cycle, then the inputs of this cycle
      if (cycle >= 4) begin
        checked++;
        if ({txb_l0_data, txb_l1_data, txb_l2_data, txb_l3_data} !== expected) begin
          errors++;
          if (errors < 12) $display("cycle %0d: txb got %h %h %h %h expected %h", cycle, txb_l0_data, txb_l1_data, txb_l2_data, txb_l3_data, expected);
        end
      end
      seen[0] = sts_blk_lock;
      seen[1] = sts_hdr_lock;
      seen[2] = sts_emb_lock;
      seen[3] = sts_lane_valid;
      seen[4] = sts_hdr_error;
      seen[5] = sts_crc_error;
      seen[6] = sts_emb_error;
      seen[7] = sts_emb_start;
      seen[8] = sts_tx_state;
      sts_checked++;
      for (int i = 0; i < 9; i++) begin
        if (seen[i] !== want[i]) begin
          errors++;
          if (errors < 12) $display("cycle %0d: %s got %b expected %b", cycle, status_name(i), seen[i], want[i]);
        end
      end
      lemc_start = lemc;
      lmfc_start = lmfc;
      sync_n = sync;
      rxc_l0_block = block0;
      rxc_l1_block = block1;
      @(posedge link_clk);
      #1;
    end

    $display("%s: txb checked in %0d cycles, sts in %0d cycles, %0d mismatches", CASE_FILE, checked, sts_checked, errors);
    if (errors == 0 && checked > 100) $display("1 passed, 0 failed");
    else $fatal(1, "0 passed, 1 failed");
    $finish;
  end
endmodule
