// Reset synchronizer: asynchronous assert, release on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // the tester drives the reset directly in shift
  assign rst_sync_n = scan_mode ? rst_n : stages[1];

endmodule
