// Quad side of the configuration handshake, a four-phase handshake with held
// data. The quad takes cfg_data while the synchronized cfg_req is high and
// cfg_ack low, raises cfg_ack, and drops it after cfg_req falls. It takes
// nothing for 16 cycles after its reset, so a request from before a short
// reset has settled, and cfg_want stays high until it has taken a word.
module vborx_quad_config #(
  parameter int          LANES_PER_QUAD        = 4,
  parameter logic [3:0]  PHASE_THRESHOLD_RESET = 4'd8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // handshake
  input  logic                       cfg_req,
  input  logic [16:0]                cfg_data,
  output logic                       cfg_ack,
  output logic                       cfg_want,
  output logic                       ready,

  // settings
  output logic [LANES_PER_QUAD-1:0]  polarity,
  output logic [1:0]                 bpp,
  output logic                       descramble,
  output logic [2:0]                 commas_minus1,
  output logic [3:0]                 phase_threshold,
  output logic                       counter_clear
);

  // hold-off after reset
  logic [3:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 4'd0;
      ready <= 1'b0;
    end else begin
      if (!ready) begin
        settle <= settle + 4'd1;
      end
      ready <= ready | (settle == 4'd15);
    end
  end

  // request
  logic request;

  vborx_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request)
  );

  logic take;

  assign take = ready & request & ~cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_want <= 1'b1;
    end else begin
      cfg_ack <= take | (cfg_ack & request);
      cfg_want <= cfg_want & ~take;
    end
  end

  // settings
  // cfg_data is held by the register side while cfg_req is high, so it is
  // stable whenever take is high.
  logic clear_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      polarity <= '0;
      bpp <= 2'd1;
      descramble <= 1'b1;
      commas_minus1 <= 3'd3;
      phase_threshold <= PHASE_THRESHOLD_RESET;
      clear_toggle <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      if (take) begin
        polarity <= cfg_data[LANES_PER_QUAD-1:0];
        bpp <= cfg_data[6:5];
        descramble <= cfg_data[7];
        commas_minus1 <= cfg_data[10:8];
        phase_threshold <= cfg_data[14:11];
        clear_toggle <= cfg_data[15];
      end
      // The first word after either side's reset clears as well, whatever
      // its toggle: after ours to drop counts taken with the reset settings,
      // after the register side's because its toggle restarts at 0.
      counter_clear <= take & (cfg_want | cfg_data[16] | (cfg_data[15] != clear_toggle));
    end
  end

endmodule
