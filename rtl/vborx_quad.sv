module vborx_quad #(
  parameter int LANES_PER_QUAD = 4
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
  output logic [64*LANES_PER_QUAD-1:0]   wr_data,
  output logic [7*LANES_PER_QUAD-1:0]    wr_gray,

  // lane lock state
  output logic [LANES_PER_QUAD-1:0]      lane_bit_lock,
  output logic [LANES_PER_QUAD-1:0]      lane_word_lock,

  // configuration handshake
  input  logic                           cfg_req,
  input  logic [31:0]                    cfg_data,
  output logic                           cfg_ack,
  output logic                           cfg_want,

  // status snapshot handshake
  input  logic                           stat_req,
  output logic                           stat_ack,
  output logic [48*LANES_PER_QUAD-1:0]   stat_data
);

endmodule
