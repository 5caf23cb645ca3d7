// Receive core on cclk: one read slice per lane, lane alignment and reassembly
module vborx_rx_core #(
  parameter int LANES_PER_QUAD = 4
) (
  input  logic                          cclk,
  input  logic                          rst_n,

  // write side of the lanes
  input  logic [7*4*LANES_PER_QUAD-1:0] wr_gray,
  input  logic [4*LANES_PER_QUAD-1:0]   lane_down,

  // link control
  input  logic                          align_run,
  output logic                          aligned,
  output logic                          align_error,
  output logic [4*LANES_PER_QUAD-1:0]   overflow,

  // SRAM read ports
  output logic [4*LANES_PER_QUAD-1:0]   ren,
  output logic [6*4*LANES_PER_QUAD-1:0] raddr,
  input  logic [64*4*LANES_PER_QUAD-1:0] rdata,

  // pixel output
  output logic [79:0]                   pix_data,
  output logic [1:0]                    pix_ctrl,
  output logic                          pix_valid
);

  localparam int LANES = 4 * LANES_PER_QUAD;

  logic                  mode_align;
  logic                  mode_up;
  logic                  group_read;
  logic                  all_valid;
  logic                  marker_mismatch;
  logic [42*LANES-1:0]   lane_word;
  logic [LANES-1:0]      lane_loaded;
  logic [LANES-1:0]      lane_holding;
  logic [LANES-1:0]      lane_head_valid;
  logic [LANES-1:0]      lane_too_deep;

  // read slices
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    vborx_read_slice u_slice (
      .cclk       (cclk),
      .rst_n      (rst_n),
      .wr_gray    (wr_gray[7*i +: 7]),
      .lane_down  (lane_down[i]),
      .mode_align (mode_align),
      .mode_up    (mode_up),
      .group_read (group_read),
      .ren        (ren[i]),
      .raddr      (raddr[6*i +: 6]),
      .rdata      (rdata[64*i +: 64]),
      .word       (lane_word[42*i +: 42]),
      .loaded     (lane_loaded[i]),
      .holding    (lane_holding[i]),
      .head_valid (lane_head_valid[i]),
      .too_deep   (lane_too_deep[i]),
      .overflow   (overflow[i])
    );
  end

  // lane alignment
  vborx_deskew #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_deskew (
    .cclk            (cclk),
    .rst_n           (rst_n),
    .align_run       (align_run),
    .lane_loaded     (lane_loaded),
    .lane_holding    (lane_holding),
    .lane_head_valid (lane_head_valid),
    .lane_too_deep   (lane_too_deep),
    .lane_overflow   (overflow),
    .marker_mismatch (marker_mismatch),
    .mode_align      (mode_align),
    .mode_up         (mode_up),
    .all_valid       (all_valid),
    .aligned         (aligned),
    .align_error     (align_error)
  );

  // pixel reassembly
  vborx_reassembly #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_reassembly (
    .cclk            (cclk),
    .rst_n           (rst_n),
    .mode_up         (mode_up),
    .all_valid       (all_valid),
    .lane_word       (lane_word),
    .group_read      (group_read),
    .marker_mismatch (marker_mismatch),
    .pix_data        (pix_data),
    .pix_ctrl        (pix_ctrl),
    .pix_valid       (pix_valid)
  );

endmodule
