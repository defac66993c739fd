// txb_link_fsm: after a reinit, ILAS waits for a whole CGS multiframe on the new grid
//
// Before the reinit the sequencer has seen a multiframe end in CGS. After it,
// SYNC~ is low for one cycle and the lanes stay ready, so the first multiframe
// end of the new grid must only complete CGS, and ILAS must start at the
// second. UNIT selects the module, so that make can run a mutated copy.
`ifndef UNIT
`define UNIT txb_link_fsm
`endif

module link_fsm_reinit_tb;
  import jbr_pkg::*;

  localparam int CYCLES = 160;
  localparam int MULTIFRAME = 32;
  localparam int REINIT_CYCLE = 50;
  localparam int NEW_GRID = 60;
  // lmfc_start to state_q takes 6 edges, and tx_state follows one edge later
  localparam int EXPECTED_ILAS = NEW_GRID + MULTIFRAME + 7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lmfc_start = 1'b0;
  logic         sync_n = 1'b1;
  logic         reinit = 1'b0;
  logic [1:0]   tx_state;
  logic [3:0]   frame_end;
  logic [3:0]   mf_end;
  logic [127:0] ilas_data;
  logic [15:0]  ilas_k;

  // F = 4 and K = 32, so a multiframe is 32 cycles
  `UNIT dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lmfc_start  (lmfc_start),
    .sync_n      (sync_n),
    .lanes_ready (1'b1),
    .reinit      (reinit),
    .f_minus1    (5'd3),
    .k_minus1    (5'd31),
    .scr         (1'b0),
    .m_minus1    (8'd7),
    .n_minus1    (5'd15),
    .np_minus1   (5'd15),
    .s_minus1    (5'd0),
    .did         (8'h5A),
    .bid         (4'd9),
    .cs          (2'd2),
    .hd          (1'b1),
    .tx_state    (tx_state),
    .frame_end   (frame_end),
    .mf_end      (mf_end),
    .ilas_data   (ilas_data),
    .ilas_k      (ilas_k)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int first_ilas = -1;

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > REINIT_CYCLE && first_ilas < 0 && tx_state == TX_ILAS) begin
        first_ilas = cycle;
      end

      // old grid at 10 and 42, new grid from NEW_GRID
      rst_n = cycle >= 2;
      lmfc_start = (cycle == 10) || (cycle == 42)
                 || (cycle >= NEW_GRID && (cycle - NEW_GRID) % MULTIFRAME == 0);
      reinit = cycle == REINIT_CYCLE;
      sync_n = cycle != REINIT_CYCLE + 5;
    end

    if (first_ilas == EXPECTED_ILAS) begin
      $display("PASS link_fsm_reinit_tb: ILAS from cycle %0d", first_ilas);
    end else begin
      $display("FAIL link_fsm_reinit_tb: ILAS from cycle %0d, expected %0d", first_ilas, EXPECTED_ILAS);
    end
    $finish;
  end

endmodule
