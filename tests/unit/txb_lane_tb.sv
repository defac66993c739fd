// Unit bench: 8b/10b table properties and txb_lane against a serial model
module txb_lane_tb;
  parameter bit BAD_CASE = 1'b0;

  import jbr_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] data = '0;
  logic [1:0] tx_state = TX_CGS;
  logic [3:0] frame_end = '0;
  logic [3:0] mf_end = '0;
  logic [31:0] ilas_data = '0;
  logic [3:0] ilas_k = '0;
  logic scr = 1'b0;
  logic [39:0] code;

  txb_lane #(.LANE_ID(0)) dut (.*);

  always #5 clk = ~clk;

  int errors = 0;

  // decode table from the encoder, keyed by {RD, code}
  logic [9:0] decode_table [2][1024];
  logic [10:0] encoded;
  logic [10:0] other;

  function automatic int ones(logic [9:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic bit bad_run(logic [19:0] value);
    int run;
    run = 1;
    for (int i = 1; i < 20; i++) begin
      run = (value[i] == value[i-1]) ? run + 1 : 1;
      if (run > 5) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit has_comma(logic [19:0] value);
    for (int i = 0; i <= 13; i++) begin
      if (value[i +: 7] == 7'b0011111 || value[i +: 7] == 7'b1100000) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_tables();
    logic [10:0] first;
    logic [10:0] second;
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 1024; c++) decode_table[rd][c] = '0;
    end
    for (int rd = 0; rd < 2; rd++) begin
      for (int v = 0; v < 264; v++) begin
        // v 256..263 are K28.0 to K28.7
        if (v < 256) encoded = encode_8b10b(8'(v), 1'b0, 1'(rd));
        else encoded = encode_8b10b({3'(v - 256), 5'd28}, 1'b1, 1'(rd));
        if (rd == 0 && !(ones(encoded[9:0]) == 5 || ones(encoded[9:0]) == 6)) errors++;
        if (rd == 1 && !(ones(encoded[9:0]) == 5 || ones(encoded[9:0]) == 4)) errors++;
        if (ones(encoded[9:0]) != 5 && encoded[10] == 1'(rd)) errors++;
        if (ones(encoded[9:0]) == 5 && encoded[10] != 1'(rd)) errors++;
        if (decode_table[rd][encoded[9:0]] != 0) errors++;
        decode_table[rd][encoded[9:0]] = (v < 256) ? {2'b10, 8'(v)} : {2'b11, 3'(v - 256), 5'd28};
      end
    end
    // a code valid at both disparities must mean the same octet
    for (int c = 0; c < 1024; c++) begin
      if (decode_table[0][c] != 0 && decode_table[1][c] != 0 && decode_table[0][c] != decode_table[1][c]) errors++;
    end
    // run length at most 5 and no comma in or across data code groups
    for (int rd = 0; rd < 2; rd++) begin
      for (int a = 0; a < 256; a++) begin
        first = encode_8b10b(8'(a), 1'b0, 1'(rd));
        for (int b = 0; b < 256; b++) begin
          second = encode_8b10b(8'(b), 1'b0, first[10]);
          if (bad_run({first[9:0], second[9:0]})) errors++;
          if (has_comma({first[9:0], second[9:0]})) errors++;
        end
      end
    end
    // known code groups
    if (encode_8b10b(8'hBC, 1'b1, 1'b0) != {1'b1, 10'b0011111010}) errors++;
    if (encode_8b10b(8'hBC, 1'b1, 1'b1) != {1'b0, 10'b1100000101}) errors++;
    if (encode_8b10b(8'h1C, 1'b1, 1'b0) != {1'b0, 10'b0011110100}) errors++;
    if (encode_8b10b(8'h7C, 1'b1, 1'b0) != {1'b1, 10'b0011110011}) errors++;
    if (encode_8b10b(8'h9C, 1'b1, 1'b0) != {1'b0, 10'b0011110010}) errors++;
    if (encode_8b10b(8'hFC, 1'b1, 1'b0) != {1'b0, 10'b0011111000}) errors++;
    if (encode_8b10b(8'h00, 1'b0, 1'b0) != {1'b0, 10'b1001110100}) errors++;
    if (encode_8b10b(8'hB5, 1'b0, 1'b0) != {1'b0, 10'b1010101010}) errors++;
    if (encode_8b10b(8'hF1, 1'b0, 1'b0) != {1'b1, 10'b1000110111}) errors++;
    if (encode_8b10b(8'hEB, 1'b0, 1'b1) != {1'b0, 10'b1101001000}) errors++;
    if (encode_8b10b(8'hE3, 1'b0, 1'b0) != {1'b1, 10'b1100011110}) errors++;
    if (encode_8b10b(8'h07, 1'b0, 1'b1) != {1'b0, 10'b0001110100}) errors++;
  endtask

  // serial model of one lane
  logic [14:0] history = '0;
  logic [7:0] previous_end;
  bit previous_valid;
  bit previous_control;
  // bit 9 marks a frame end of the constant payload run
  logic [9:0] expected [$];
  bit constant_payload = 1'b0;
  int constant_frame_ends = 0;
  int constant_errors = 0;
  int frame_octets;
  int multiframe_octets;
  int position;
  int checked = 0;

  function automatic logic [7:0] scramble(logic [7:0] value, bit update);
    logic [7:0] result;
    logic [14:0] next;
    next = history;
    for (int i = 7; i >= 0; i--) begin
      result[i] = value[i] ^ next[13] ^ next[14];
      next = {next[13:0], result[i]};
    end
    if (update) history = next;
    return result;
  endfunction

  // the data octet that scrambles to a chosen value
  function automatic logic [7:0] unscramble(logic [7:0] target);
    logic [7:0] result;
    logic [14:0] next;
    next = history;
    for (int i = 7; i >= 0; i--) begin
      result[i] = target[i] ^ next[13] ^ next[14];
      next = {next[13:0], target[i]};
    end
    return result;
  endfunction

  task automatic drive(logic [1:0] state, bit scramble_on, int count);
    logic [7:0] value;
    logic [7:0] sent;
    logic [8:0] pattern;
    bit last;
    bit mf_last;
    bit k;
    int pick;
    int frame;
    for (int c = 0; c < count; c++) begin
      @(negedge clk);
      tx_state = state;
      scr = scramble_on;
      if (state != TX_DATA) history = '0;
      if (state != TX_DATA) previous_valid = 1'b0;
      if (state != TX_DATA) previous_control = 1'b0;
      for (int s = 3; s >= 0; s--) begin
        last = (position % frame_octets) == frame_octets - 1;
        mf_last = (position % multiframe_octets) == multiframe_octets - 1;
        frame_end[s] = last;
        mf_end[s] = mf_last;
        pick = $urandom_range(0, 7);
        value = 8'($urandom);
        k = 1'b0;
        if (state == TX_DATA && scramble_on && last && pick < 3) value = unscramble(pick == 0 ? 8'hFC : 8'h7C);
        if (state == TX_DATA && !scramble_on && pick < 5) value = (pick < 3) ? 8'hFC : 8'h7C;
        if (constant_payload) value = 8'h5A;
        data[8*s +: 8] = value;
        ilas_data[8*s +: 8] = 8'($urandom);
        ilas_k[s] = 1'($urandom);
        if (ilas_k[s]) ilas_data[8*s +: 8] = {3'($urandom_range(0, 7)), 5'd28};
        if (state == TX_DATA) begin
          sent = scramble_on ? scramble(value, 1'b1) : value;
          if (scramble_on) begin
            k = last && ((!mf_last && sent == 8'hFC) || (mf_last && sent == 8'h7C));
          end else if (last && previous_valid && sent == previous_end && (mf_last || !previous_control)) begin
            k = 1'b1;
            sent = mf_last ? 8'h7C : 8'hFC;
          end
          if (last) begin
            previous_end = value;
            previous_valid = 1'b1;
            previous_control = k;
          end
        end else if (state == TX_ILAS) begin
          sent = ilas_data[8*s +: 8];
          k = ilas_k[s];
        end else begin
          sent = 8'hBC;
          k = 1'b1;
        end
        if (BAD_CASE && state == TX_DATA && c == 5 && s == 1) sent = sent ^ 8'h01;
        // Constant payload from a multiframe start: /A/ ends every multiframe, and
        // /F/ the odd frames within it, because the frame after /F/ or /A/ is data
        if (constant_payload && state == TX_DATA && last) begin
          frame = (position % multiframe_octets) / frame_octets;
          if (mf_last) pattern = {1'b1, 8'h7C};
          else if (frame % 2 == 1) pattern = {1'b1, 8'hFC};
          else pattern = {1'b0, 8'h5A};
          if (pattern != {k, sent}) begin
            $display("FAIL bench: serial model gives %h at frame %0d of the constant payload, the pattern %h",
                     {k, sent}, frame, pattern);
            errors++;
          end
        end
        expected.push_back({constant_payload && state == TX_DATA && last, k, sent});
        position++;
      end
    end
  endtask

  // checker: four cycles from the inputs to the pins
  logic running = 1'b0;
  logic [9:0] want;
  logic [9:0] got;

  always @(posedge clk) begin
    #1;
    if (rst_n && expected.size() >= 16) begin
      for (int s = 3; s >= 0; s--) begin
        want = expected.pop_front();
        got = decode_table[running][code[10*s +: 10]];
        if (!got[9] || got[8:0] != want[8:0]) begin
          errors++;
          if (errors < 10) $display("slot %0d: code %b decodes %h, expected %h", 3 - s, code[10*s +: 10], got, want[8:0]);
        end
        if (want[9]) begin
          constant_frame_ends++;
          if (!got[9] || got[8:0] != want[8:0]) begin
            constant_errors++;
            if (constant_errors < 6) begin
              $display("FAIL constant payload F = 2, K = 16: frame end %0d sent %s, expected %s", constant_frame_ends,
                       character_name(got[8:0]), character_name(want[8:0]));
            end
          end
        end
        if (ones(code[10*s +: 10]) != 5) running = ~running;
        checked++;
      end
    end
  end

  function automatic string character_name(logic [8:0] character);
    if (character == {1'b1, 8'hFC}) return "/F/";
    if (character == {1'b1, 8'h7C}) return "/A/";
    if (character[8]) return $sformatf("K%h", character[7:0]);
    return $sformatf("%h", character[7:0]);
  endfunction

  initial begin
    check_tables();
    $display("8b/10b table checks: %0d errors", errors);
    position = 0;
    frame_octets = 1;
    multiframe_octets = 20;
    repeat (3) @(negedge clk);
    if (code !== '0) errors++;
    rst_n = 1'b1;
    drive(TX_CGS, 1'b0, 12);
    drive(TX_ILAS, 1'b0, 10);
    drive(TX_DATA, 1'b1, 300);
    position = 0;
    frame_octets = 2;
    multiframe_octets = 32;
    drive(TX_CGS, 1'b0, 6);
    drive(TX_DATA, 1'b0, 300);
    position = 0;
    frame_octets = 3;
    multiframe_octets = 24;
    drive(TX_ILAS, 1'b1, 6);
    drive(TX_DATA, 1'b1, 300);
    drive(TX_DATA, 1'b0, 300);
    drive(TX_CGS, 1'b0, 8);
    position = 0;
    frame_octets = 2;
    multiframe_octets = 32;
    constant_payload = 1'b1;
    drive(TX_DATA, 1'b0, 8 * 6);
    constant_payload = 1'b0;
    drive(TX_CGS, 1'b0, 8);
    $display("txb_lane: %0d octets checked, %0d errors; %0d frame ends of constant payload, %0d wrong", checked,
             errors, constant_frame_ends, constant_errors);
    if (constant_frame_ends != 16 * 6) errors++;
    if (errors == 0 && checked > 3000) $display("1 passed, 0 failed");
    else $fatal(1, "0 passed, 1 failed");
    $finish;
  end
endmodule
