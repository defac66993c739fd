// Unit testbench for txb_link_fsm: CGS, ILAS and DATA timing against lmfc_start
//
// Every output word is checked against the multiframe grid seen at the crossbar
// output register (lmfc_start plus 7 cycles): frame and multiframe ends, the
// ILAS octets with the configuration multiframe, and /K/ in CGS. State changes
// are predicted by the scenario to the cycle. Run with +wrong_checksum to give
// the checker a wrong FCHK, or with +late_release to let it expect ILAS one
// multiframe after the lanes are released; the bench must then fail.
module txb_link_fsm_tb;
  import jbr_pkg::*;

  localparam int CYCLES = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lmfc_start = 1'b0;
  logic         sync_n = 1'b1;
  logic         lanes_ready = 1'b1;
  logic         reinit = 1'b0;
  logic [4:0]   f_minus1 = 5'd3;
  logic [4:0]   k_minus1 = 5'd31;
  logic         scr = 1'b0;
  logic [7:0]   m_minus1 = 8'd7;
  logic [4:0]   n_minus1 = 5'd15;
  logic [4:0]   np_minus1 = 5'd15;
  logic [4:0]   s_minus1 = 5'd0;
  logic [7:0]   did = 8'h5A;
  logic [3:0]   bid = 4'd9;
  logic [1:0]   cs = 2'd2;
  logic         hd = 1'b1;
  logic [1:0]   tx_state;
  logic [3:0]   frame_end;
  logic [3:0]   mf_end;
  logic [127:0] ilas_data;
  logic [15:0]  ilas_k;

  txb_link_fsm dut (
    .clk(clk),
    .rst_n(rst_n),
    .lmfc_start(lmfc_start),
    .sync_n(sync_n),
    .lanes_ready(lanes_ready),
    .reinit(reinit),
    .f_minus1(f_minus1),
    .k_minus1(k_minus1),
    .scr(scr),
    .m_minus1(m_minus1),
    .n_minus1(n_minus1),
    .np_minus1(np_minus1),
    .s_minus1(s_minus1),
    .did(did),
    .bid(bid),
    .cs(cs),
    .hd(hd),
    .tx_state(tx_state),
    .frame_end(frame_end),
    .mf_end(mf_end),
    .ilas_data(ilas_data),
    .ilas_k(ilas_k)
  );

  always #5 clk = ~clk;

  // scenario inputs and predictions
  logic       drive_lmfc [CYCLES];
  logic       drive_sync_n [CYCLES];
  logic       drive_lanes_ready [CYCLES];
  logic       drive_reinit [CYCLES];
  logic       mf_start [CYCLES];
  logic       state_change [CYCLES];
  logic [1:0] state_to [CYCLES];
  logic       grid_unknown [CYCLES];

  int   cycle = 0;
  int   errors = 0;
  int   ilas_words = 0;
  int   data_words = 0;
  int   frame_octets = 4;
  int   mf_octets = 128;
  logic [1:0] expected_state = TX_CGS;
  int   word = 0;
  int   ilas_mf = 0;
  logic grid_known = 1'b0;

  // FCHK: the fields as numbers, L - 1 = 3, SUBCLASSV = 1 and JESDV = 1, and 0 for ADJCNT, ADJDIR,
  // PHADJ and CF
  function automatic logic [7:0] field_checksum(input logic [7:0] did_value, input logic [3:0] bid_value,
                                                input int lane, input logic scr_value, input logic [4:0] f_value,
                                                input logic [4:0] k_value, input logic [7:0] m_value,
                                                input logic [1:0] cs_value, input logic [4:0] n_value,
                                                input logic [4:0] np_value, input logic [4:0] s_value,
                                                input logic hd_value);
    return did_value + 8'(bid_value) + 8'(lane) + 8'(scr_value) + 8'd3 + 8'(f_value) + 8'(k_value) + m_value
         + 8'(cs_value) + 8'(n_value) + 8'd1 + 8'(np_value) + 8'd1 + 8'(s_value) + 8'(hd_value);
  endfunction

  function automatic logic [7:0] config_octet(input int index, input int lane);
    logic [7:0] octet [14];
    logic [7:0] sum;
    octet[0] = did;
    octet[1] = {4'd0, bid};
    octet[2] = 8'(lane);
    octet[3] = {scr, 2'd0, 5'd3};
    octet[4] = {3'd0, f_minus1};
    octet[5] = {3'd0, k_minus1};
    octet[6] = m_minus1;
    octet[7] = {cs, 1'b0, n_minus1};
    octet[8] = {3'b001, np_minus1};
    octet[9] = {3'b001, s_minus1};
    octet[10] = {hd, 7'd0};
    octet[11] = 8'd0;
    octet[12] = 8'd0;
    sum = field_checksum(did, bid, lane, scr, f_minus1, k_minus1, m_minus1, cs, n_minus1, np_minus1, s_minus1, hd);
    if ($test$plusargs("wrong_checksum")) begin
      sum = sum + 8'd1;
    end
    octet[13] = sum;
    return octet[index];
  endfunction

  // expected octet and K flag of one lane and slot in the current word
  task automatic expect_octet(input int lane, input int slot, output logic [7:0] octet, output logic control);
    int u;
    u = 4 * word + slot;
    octet = 8'(u);
    control = 1'b0;
    if (u == 0) begin
      octet = K28_0;
      control = 1'b1;
    end else if (u == mf_octets - 1) begin
      octet = K28_3;
      control = 1'b1;
    end else if (ilas_mf == 1 && u == 1) begin
      octet = K28_4;
      control = 1'b1;
    end else if (ilas_mf == 1 && u >= 2 && u <= 15) begin
      octet = config_octet(u - 2, lane);
    end
  endtask

  // parameter sets change in the reinit cycle
  task automatic configure();
    if (cycle == 620) begin
      f_minus1 = 5'd2;
      k_minus1 = 5'd11;
      did = 8'hC3;
      scr = 1'b1;
      cs = 2'd1;
    end
    if (cycle == 1097) begin
      f_minus1 = 5'd0;
      k_minus1 = 5'd19;
      m_minus1 = 8'd1;
      hd = 1'b0;
    end
    if (cycle == 621) begin
      frame_octets = 3;
      mf_octets = 36;
    end
    if (cycle == 1098) begin
      frame_octets = 1;
      mf_octets = 20;
    end
  endtask

  task automatic step();
    logic [7:0] octet;
    logic       control;
    int         n;
    @(negedge clk);

    // grid at the output register
    if (grid_unknown[cycle]) begin
      grid_known = 1'b0;
    end
    if (mf_start[cycle]) begin
      word = 0;
      grid_known = 1'b1;
      if (expected_state == TX_ILAS) begin
        ilas_mf++;
      end
    end else begin
      word++;
    end
    if (state_change[cycle]) begin
      if (state_to[cycle] == TX_ILAS && !mf_start[cycle]) begin
        $display("FAIL bench: ILAS predicted off a multiframe start at %0d", cycle);
        errors++;
      end
      expected_state = state_to[cycle];
      ilas_mf = 0;
    end

    if (tx_state !== expected_state) begin
      $display("FAIL cycle %0d: tx_state %0d, expected %0d", cycle, tx_state, expected_state);
      errors++;
    end

    if (grid_known) begin
      for (int k = 0; k < 4; k++) begin
        n = 4 * word + k;
        if (frame_end[3 - k] !== (n % frame_octets == frame_octets - 1)) begin
          $display("FAIL cycle %0d: frame_end %b at word %0d", cycle, frame_end, word);
          errors++;
        end
        if (mf_end[3 - k] !== (n == mf_octets - 1)) begin
          $display("FAIL cycle %0d: mf_end %b at word %0d", cycle, mf_end, word);
          errors++;
        end
      end
    end

    if (expected_state == TX_CGS) begin
      if (ilas_data !== {16{K28_5}} || ilas_k !== 16'hFFFF) begin
        $display("FAIL cycle %0d: CGS word %h %h", cycle, ilas_data, ilas_k);
        errors++;
      end
    end else if (expected_state == TX_ILAS) begin
      ilas_words++;
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 4; k++) begin
          expect_octet(l, k, octet, control);
          if (ilas_mf == 1 && 4 * word + k == 15 && ilas_data[32 * l + 31 - 8 * k -: 8] !== octet) begin
            $display("FAIL cycle %0d: FCHK of lane %0d is %h, the fields sum to %h", cycle, l,
                     ilas_data[32 * l + 31 - 8 * k -: 8], octet);
            errors++;
          end else if (ilas_data[32 * l + 31 - 8 * k -: 8] !== octet || ilas_k[4 * l + 3 - k] !== control) begin
            $display("FAIL cycle %0d: ILAS lane %0d slot %0d multiframe %0d word %0d: %h/%b, expected %h/%b",
                     cycle, l, k, ilas_mf, word, ilas_data[32 * l + 31 - 8 * k -: 8], ilas_k[4 * l + 3 - k],
                     octet, control);
            errors++;
          end
        end
      end
    end else begin
      data_words++;
      if (ilas_k !== 16'h0000) begin
        $display("FAIL cycle %0d: K flag in DATA", cycle);
        errors++;
      end
    end

    configure();
    lmfc_start = drive_lmfc[cycle];
    sync_n = drive_sync_n[cycle];
    lanes_ready = drive_lanes_ready[cycle];
    reinit = drive_reinit[cycle];
    cycle++;
  endtask

  // lmfc_start pulses of one grid from a cycle on, and the multiframe starts
  // they give at the output register 7 cycles later
  task automatic grid(input int first, input int period, input int last);
    for (int c = first; c < last; c += period) begin
      drive_lmfc[c] = 1'b1;
      mf_start[c + 7] = 1'b1;
    end
  endtask

  task automatic expect_state(input int at, input logic [1:0] state);
    state_change[at] = 1'b1;
    state_to[at] = state;
  endtask

  initial begin
    // the reset set gives 0x4C + LID, and the first set of this bench 0xB2 + LID
    for (int l = 0; l < 4; l++) begin
      if (field_checksum(8'd0, 4'd0, l, 1'b0, 5'd3, 5'd31, 8'd7, 2'd0, 5'd15, 5'd15, 5'd0, 1'b0) !== 8'(8'h4C + l)
          || field_checksum(did, bid, l, scr, f_minus1, k_minus1, m_minus1, cs, n_minus1, np_minus1, s_minus1, hd)
          !== 8'(8'hB2 + l)) begin
        $display("FAIL bench: FCHK reference for lane %0d", l);
        errors++;
      end
    end

    for (int c = 0; c < CYCLES; c++) begin
      drive_lmfc[c] = 1'b0;
      drive_sync_n[c] = 1'b1;
      drive_lanes_ready[c] = 1'b1;
      drive_reinit[c] = 1'b0;
      mf_start[c] = 1'b0;
      state_change[c] = 1'b0;
      state_to[c] = TX_CGS;
      grid_unknown[c] = 1'b0;
    end

    // F = 4, K = 32: 32 cycles a multiframe. SYNC~ low until 50, so the
    // multiframe start at 74 is the first one after a whole multiframe of /K/
    // with SYNC~ high two cycles before it.
    grid(3, 32, 620);
    for (int c = 0; c <= 50; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    expect_state(74, TX_ILAS);
    expect_state(74 + 4 * 32, TX_DATA);

    // SYNC~ request in DATA: CGS two cycles later, then ILAS after a whole
    // multiframe of /K/ (starts at 298 and 330)
    for (int c = 280; c < 284; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    expect_state(282, TX_CGS);
    expect_state(330, TX_ILAS);

    // SYNC~ request in the middle of ILAS
    for (int c = 400; c < 403; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    expect_state(402, TX_CGS);
    expect_state(426 + 32, TX_ILAS);
    expect_state(458 + 4 * 32, TX_DATA);

    // reinit in DATA with F = 3, K = 12 (9 cycles a multiframe) on a new grid.
    // SYNC~ has to go low again after the reinit.
    drive_reinit[620] = 1'b1;
    expect_state(622, TX_CGS);
    grid_unknown[621] = 1'b1;
    grid(625, 9, 1097);
    for (int c = 640; c < 660; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    // starts at 632 + 9m; whole multiframes from 632; SYNC~ high from 660,
    // first start with SYNC~ high two cycles before: 668
    expect_state(668, TX_ILAS);
    expect_state(668 + 4 * 9, TX_DATA);

    // SYNC~ held low across a start keeps CGS; the next start after it rises
    // goes to ILAS (starts at 749, 758, 767)
    for (int c = 740; c < 758; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    expect_state(742, TX_CGS);
    expect_state(767, TX_ILAS);
    expect_state(767 + 4 * 9, TX_DATA);

    // reinit in DATA with F = 1, K = 20 (5 cycles). The old grid's start from
    // the pulse at 1093 is still in flight and is dropped, and the new grid's
    // pulse in the reinit cycle is kept (starts at 1104 + 5m), so the first
    // whole multiframe of /K/ is the one from 1104.
    drive_reinit[1097] = 1'b1;
    expect_state(1099, TX_CGS);
    grid_unknown[1098] = 1'b1;
    mf_start[1100] = 1'b0;
    grid(1097, 5, 2100);
    for (int c = 1098; c < 1100; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    expect_state(1109, TX_ILAS);
    expect_state(1109 + 4 * 5, TX_DATA);

    // SYNC~ request held up to a reinit: the reinit clears the low level seen
    // before it, so SYNC~ high alone does not start ILAS, a new low does.
    // The start from the pulse at 1297 is dropped again.
    for (int c = 1290; c < 1300; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    expect_state(1292, TX_CGS);
    drive_reinit[1300] = 1'b1;
    grid_unknown[1301] = 1'b1;
    mf_start[1304] = 1'b0;
    for (int c = 1315; c < 1317; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    expect_state(1319, TX_ILAS);
    expect_state(1319 + 4 * 5, TX_DATA);

    // Lanes masked in DATA with SYNC~ high: CGS two cycles later, as for a
    // SYNC~ request. The mask counts as a low SYNC~, so the link goes to ILAS
    // on its own at the first start (1464, starts at 4 mod 5) that finds both
    // lanes valid two cycles before it.
    for (int c = 1420; c < 1462; c++) begin
      drive_lanes_ready[c] = 1'b0;
    end
    expect_state(1422, TX_CGS);
    if ($test$plusargs("late_release")) begin
      expect_state(1469, TX_ILAS);
      expect_state(1469 + 4 * 5, TX_DATA);
    end else begin
      expect_state(1464, TX_ILAS);
      expect_state(1464 + 4 * 5, TX_DATA);
    end

    // one masked cycle in DATA, then one in ILAS
    drive_lanes_ready[1500] = 1'b0;
    expect_state(1502, TX_CGS);
    expect_state(1509, TX_ILAS);
    drive_lanes_ready[1515] = 1'b0;
    expect_state(1517, TX_CGS);
    expect_state(1524, TX_ILAS);
    expect_state(1524 + 4 * 5, TX_DATA);

    // A SYNC~ request while the lanes are masked does not start ILAS. The
    // lanes come back one cycle too late for the start at 1704.
    for (int c = 1600; c < 1703; c++) begin
      drive_lanes_ready[c] = 1'b0;
    end
    for (int c = 1620; c < 1630; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    expect_state(1602, TX_CGS);
    expect_state(1709, TX_ILAS);
    expect_state(1709 + 4 * 5, TX_DATA);

    // SYNC~ still low when the lanes come back keeps the link in CGS
    for (int c = 1800; c < 1851; c++) begin
      drive_lanes_ready[c] = 1'b0;
    end
    for (int c = 1840; c < 1871; c++) begin
      drive_sync_n[c] = 1'b0;
    end
    expect_state(1802, TX_CGS);
    expect_state(1874, TX_ILAS);
    expect_state(1874 + 4 * 5, TX_DATA);

    // reset
    repeat (2) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    while (cycle < 2000) begin
      step();
    end

    if (ilas_words < 100 || data_words < 300) begin
      $display("FAIL too few words checked: %0d ILAS, %0d DATA", ilas_words, data_words);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS txb_link_fsm_tb: %0d cycles, %0d ILAS words, %0d DATA words", cycle, ilas_words, data_words);
    end else begin
      $display("FAIL txb_link_fsm_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
