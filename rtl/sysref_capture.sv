// SYSREF edge detection and per-link arming
module sysref_capture #(
  parameter int LINKS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sysref,
  // APB domain
  input  logic             oneshot_apb,
  input  logic             arm_req_apb,
  output logic             arm_ack,
  // link domain
  input  logic             link_ready,
  input  logic [LINKS-1:0] wait_align,
  output logic [LINKS-1:0] align
);

  logic             sample;
  logic             sample_prev;
  logic             event_now;
  logic             oneshot;
  logic             arm_req;
  logic             arm_all;
  logic [LINKS-1:0] armed;
  logic [LINKS-1:0] fire;

  // pin sampling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample      <= 1'b0;
      sample_prev <= 1'b0;
    end else begin
      sample      <= sysref;
      sample_prev <= sample;
    end
  end

  assign event_now = sample && !sample_prev;

  // APB controls
  sync_cell u_oneshot_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (oneshot_apb),
    .q     (oneshot)
  );

  sync_cell u_arm_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_req_apb),
    .q     (arm_req)
  );

  assign arm_all = arm_req && !arm_ack && link_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_ack <= 1'b0;
    end else if (arm_all) begin
      arm_ack <= 1'b1;
    end else if (!arm_req) begin
      arm_ack <= 1'b0;
    end
  end

  // A commit that changes E, F or K keeps its link armed through wait_align
  // until it is applied, so an event in one-shot mode always reaches it.
  assign fire = {LINKS{event_now}} & ({LINKS{!oneshot}} | armed | wait_align);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '1;
      align <= '0;
    end else begin
      armed <= (armed & ~fire) | {LINKS{arm_all}};
      align <= fire;
    end
  end

endmodule
