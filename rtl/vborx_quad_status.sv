// Quad side of the status snapshot handshake, four-phase. While the
// synchronized stat_req is high and stat_ack low, the quad loads every lane's
// status into the held snapshot register, raises stat_ack one cycle later,
// and drops it after stat_req falls.
module vborx_quad_status #(
  parameter int LANES_PER_QUAD = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          ready,

  input  logic [48*LANES_PER_QUAD-1:0]  lane_status,

  input  logic                          stat_req,
  output logic                          stat_ack,
  output logic [48*LANES_PER_QUAD-1:0]  stat_data
);

  // request
  logic request;

  vborx_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_req),
    .q     (request)
  );

  logic capture;
  logic captured;

  assign capture = ready & request & ~stat_ack & ~captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      stat_ack <= 1'b0;
    end else begin
      captured <= capture;
      stat_ack <= captured | (stat_ack & request);
    end
  end

  // held snapshot
  logic snapshot_clk;

  vborx_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    stat_data <= lane_status;
  end

endmodule
