// LEMC and LMFC phase counters of one link.
// The LEMC phase counts the cycles since the last LEMC boundary (0 to 32E-1)
// and the LMFC phase counts the cycles since the last multiframe start delayed
// by the release offset (0 to K*F/4-1). Both are reloaded in the load cycle,
// four cycles before a boundary, when a SYSREF event aligns the link or a
// commit is applied. From the next cycle the pins follow the new grid and set.
module lemc_lmfc_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       align,
  input  logic       apply,
  input  logic [2:0] active_e_minus1,
  input  logic [5:0] active_lmfc_last,
  input  logic [5:0] active_lmfc_load,
  input  logic [2:0] staged_e_minus1,
  input  logic [5:0] staged_lmfc_load,
  output logic       load_cycle,
  output logic [7:0] lemc_phase,
  output logic       aligned,
  output logic       lemc_start,
  output logic       lmfc_start,
  output logic       cfg_load
);

  // The grid after a link reset has its first boundary six cycles after the
  // release.
  localparam int RESET_EMB_CYCLES = 32 * (int'(jbr_pkg::E_MINUS1_RESET) + 1);
  localparam int RESET_LMFC_CYCLES = (int'(jbr_pkg::K_MINUS1_RESET) + 1) * (int'(jbr_pkg::F_MINUS1_RESET) + 1) / 4;
  localparam int RESET_OFFSET = int'(jbr_pkg::OFFSET_RESET);
  localparam logic [7:0] LEMC_RESET = 8'(RESET_EMB_CYCLES - 6);
  localparam logic [5:0] LMFC_RESET = 6'((RESET_LMFC_CYCLES - (6 + RESET_OFFSET) % RESET_LMFC_CYCLES) % RESET_LMFC_CYCLES);

  logic [7:0] lemc_next;
  logic [5:0] lmfc_phase;
  logic [5:0] lmfc_next;
  logic [7:0] lemc_last;
  logic [2:0] load_e_minus1;
  logic [5:0] load_lmfc;
  logic       reload;
  logic       on_grid;

  assign lemc_last  = {active_e_minus1, 5'b11111};
  assign load_cycle = lemc_phase == {active_e_minus1, 5'b11100};

  // An event in the load cycle of the running grid matches it.
  assign on_grid = load_cycle;
  assign reload  = align || apply;

  assign load_e_minus1 = apply ? staged_e_minus1 : active_e_minus1;
  assign load_lmfc     = apply ? staged_lmfc_load : active_lmfc_load;

  always_comb begin
    if (reload) begin
      lemc_next = {load_e_minus1, 5'b11101};
    end else if (lemc_phase == lemc_last) begin
      lemc_next = '0;
    end else begin
      lemc_next = lemc_phase + 8'd1;
    end
  end

  always_comb begin
    if (reload) begin
      lmfc_next = load_lmfc;
    end else if (lmfc_phase == active_lmfc_last) begin
      lmfc_next = '0;
    end else begin
      lmfc_next = lmfc_phase + 6'd1;
    end
  end

  // counters and pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lemc_phase <= LEMC_RESET;
      lmfc_phase <= LMFC_RESET;
      lemc_start <= 1'b0;
      lmfc_start <= 1'b0;
      cfg_load   <= 1'b0;
      aligned    <= 1'b0;
    end else begin
      lemc_phase <= lemc_next;
      lmfc_phase <= lmfc_next;
      lemc_start <= lemc_next == '0;
      lmfc_start <= lmfc_next == '0;
      cfg_load   <= apply || (align && !on_grid);
      aligned    <= aligned || align;
    end
  end

endmodule
