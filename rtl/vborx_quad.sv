module vborx_quad #(
  parameter int LANES_PER_QUAD = 5
) (
  // clock, reset, scan
  input  logic                           qclk,
  input  logic                           qrst_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out,

  // AFE samples
  input  logic [16*LANES_PER_QUAD-1:0]   afe_data,

  // SRAM write side
  output logic [LANES_PER_QUAD-1:0]      wr_en,
  output logic [6*LANES_PER_QUAD-1:0]    wr_addr,
  output logic [51*LANES_PER_QUAD-1:0]   wr_data,
  output logic [7*LANES_PER_QUAD-1:0]    wr_gray,

  // lane lock state
  output logic [LANES_PER_QUAD-1:0]      lane_bit_lock,
  output logic [LANES_PER_QUAD-1:0]      lane_word_lock,

  // configuration handshake
  input  logic                           cfg_req,
  input  logic [16:0]                    cfg_data,
  output logic                           cfg_ack,
  output logic                           cfg_want,

  // status snapshot handshake
  input  logic                           stat_req,
  output logic                           stat_ack,
  output logic [48*LANES_PER_QUAD-1:0]   stat_data
);

  // reset
  logic rst_n;

  vborx_reset_sync u_reset_sync (
    .clk       (qclk),
    .arst_n    (qrst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // configuration
  logic                      ready;
  logic [LANES_PER_QUAD-1:0] polarity;
  logic [1:0]                bpp;
  logic                      descramble;
  logic [2:0]                commas_minus1;
  logic [3:0]                phase_threshold;
  logic                      counter_clear;

  vborx_quad_config #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_config (
    .clk             (qclk),
    .rst_n           (rst_n),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cfg_want        (cfg_want),
    .ready           (ready),
    .polarity        (polarity),
    .bpp             (bpp),
    .descramble      (descramble),
    .commas_minus1   (commas_minus1),
    .phase_threshold (phase_threshold),
    .counter_clear   (counter_clear)
  );

  // lanes
  logic [48*LANES_PER_QUAD-1:0] lane_status;

  for (genvar k = 0; k < LANES_PER_QUAD; k++) begin : g_lane
    logic [15:0] code_errors;
    logic [15:0] disparity_errors;
    logic [1:0]  phase;
    logic [3:0]  boundary;
    logic [7:0]  phase_steps;

    vborx_lane u_lane (
      .qclk             (qclk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .samples          (afe_data[16*k +: 16]),
      .polarity         (polarity[k]),
      .phase_threshold  (phase_threshold),
      .commas_minus1    (commas_minus1),
      .bpp              (bpp),
      .descramble       (descramble),
      .counter_clear    (counter_clear),
      .wr_en            (wr_en[k]),
      .wr_addr          (wr_addr[6*k +: 6]),
      .wr_data          (wr_data[51*k +: 51]),
      .wr_gray          (wr_gray[7*k +: 7]),
      .bit_lock         (lane_bit_lock[k]),
      .word_lock        (lane_word_lock[k]),
      .code_errors      (code_errors),
      .disparity_errors (disparity_errors),
      .phase            (phase),
      .boundary         (boundary),
      .phase_steps      (phase_steps)
    );

    assign lane_status[48*k +: 48] = {phase_steps, boundary, phase, lane_word_lock[k], lane_bit_lock[k], disparity_errors, code_errors};
  end

  // status snapshot
  vborx_quad_status #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_status (
    .clk         (qclk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .ready       (ready),
    .lane_status (lane_status),
    .stat_req    (stat_req),
    .stat_ack    (stat_ack),
    .stat_data   (stat_data)
  );

  // chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
