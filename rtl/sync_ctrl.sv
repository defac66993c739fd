// SYNC~ qualification of one link.
// A low level of at least T = ceil((5F+9)/4) cycles is a resynchronization
// request and is passed to the partition until the pin returns high. A
// shorter low level is an error report and is only counted.
module sync_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sync_pin_n,
  input  logic [4:0] f_minus1,
  output logic       sync_n,
  output logic       resync_event,
  output logic       error_event
);

  localparam logic [5:0] RESET_THRESHOLD_LAST = 6'((int'(jbr_pkg::F_MINUS1_RESET) * 5 + 13) / 4);

  logic       pin_n;
  logic [5:0] low_cycles;
  logic [5:0] threshold_last;
  logic       request;

  // T-1 = floor((5F+12)/4) - 1 = floor((5(F-1)+13)/4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_last <= RESET_THRESHOLD_LAST;
    end else begin
      threshold_last <= 6'((8'(f_minus1) * 8'd5 + 8'd13) >> 2);
    end
  end

  assign request = !pin_n && low_cycles >= threshold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_n        <= 1'b1;
      low_cycles   <= '0;
      sync_n       <= 1'b1;
      resync_event <= 1'b0;
      error_event  <= 1'b0;
    end else begin
      pin_n <= sync_pin_n;

      if (pin_n) begin
        low_cycles <= '0;
      end else if (low_cycles != '1) begin
        low_cycles <= low_cycles + 6'd1;
      end

      if (pin_n) begin
        sync_n <= 1'b1;
      end else if (request) begin
        sync_n <= 1'b0;
      end

      resync_event <= request && sync_n;
      error_event  <= pin_n && low_cycles != '0 && sync_n;
    end
  end

endmodule
