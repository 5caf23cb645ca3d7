// Rovereto-VBORX receive link layer. Four quads recover the lanes on their
// own clocks and write each lane into its elastic buffer, the receive core
// deskews and reassembles the lanes on cclk, and the link control and
// register block run the training and the AXI4-Lite registers. Every domain
// synchronizes its own reset; a reset seen by another domain is synchronized
// there on both edges.
module vborx #(
  parameter int LANES_PER_QUAD = 5
) (
  // quads: receive clocks, resets and AFE samples
  input  logic                          qclk0,
  input  logic                          qclk1,
  input  logic                          qclk2,
  input  logic                          qclk3,
  input  logic                          qrst0_n,
  input  logic                          qrst1_n,
  input  logic                          qrst2_n,
  input  logic                          qrst3_n,
  input  logic [16*LANES_PER_QUAD-1:0]  afe0_data,
  input  logic [16*LANES_PER_QUAD-1:0]  afe1_data,
  input  logic [16*LANES_PER_QUAD-1:0]  afe2_data,
  input  logic [16*LANES_PER_QUAD-1:0]  afe3_data,

  // pixel output
  input  logic                          cclk,
  input  logic                          crst_n,
  output logic [79:0]                   pix_data,
  output logic [1:0]                    pix_ctrl,
  output logic                          pix_valid,

  // registers
  input  logic                          aclk,
  input  logic                          aresetn,
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [11:0]                   axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [11:0]                   axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp,
  output logic                          irq,

  // link lines
  output logic                          lockn,
  output logic                          htpdn,
  input  logic                          lockn_in,

  // frame-memory pass-through
  input  logic                          mclk,
  input  logic                          mrst_n,
  input  logic [143:0]                  fm_rdata_in,
  output logic [143:0]                  fm_rdata_out,

  // scan
  input  logic                          tclk,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [19:0]                   scan_in,
  output logic [19:0]                   scan_out
);

  localparam int LANES = 4 * LANES_PER_QUAD;

  // clock roots: tclk replaces every functional clock in test mode
  logic [3:0] qclk_root;
  logic       cclk_root;
  logic       aclk_root;
  logic       mclk_root;

  vborx_clock_mux u_qclk0_mux (
    .func_clk  (qclk0),
    .test_clk  (tclk),
    .test_mode (test_mode),
    .clk       (qclk_root[0])
  );

  vborx_clock_mux u_qclk1_mux (
    .func_clk  (qclk1),
    .test_clk  (tclk),
    .test_mode (test_mode),
    .clk       (qclk_root[1])
  );

  vborx_clock_mux u_qclk2_mux (
    .func_clk  (qclk2),
    .test_clk  (tclk),
    .test_mode (test_mode),
    .clk       (qclk_root[2])
  );

  vborx_clock_mux u_qclk3_mux (
    .func_clk  (qclk3),
    .test_clk  (tclk),
    .test_mode (test_mode),
    .clk       (qclk_root[3])
  );

  vborx_clock_mux u_cclk_mux (
    .func_clk  (cclk),
    .test_clk  (tclk),
    .test_mode (test_mode),
    .clk       (cclk_root)
  );

  vborx_clock_mux u_aclk_mux (
    .func_clk  (aclk),
    .test_clk  (tclk),
    .test_mode (test_mode),
    .clk       (aclk_root)
  );

  vborx_clock_mux u_mclk_mux (
    .func_clk  (mclk),
    .test_clk  (tclk),
    .test_mode (test_mode),
    .clk       (mclk_root)
  );

  // domain resets
  logic core_rst_n;
  logic reg_rst_n;
  logic fm_rst_n;

  vborx_reset_sync u_crst_sync (
    .clk       (cclk_root),
    .arst_n    (crst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  vborx_reset_sync u_arst_sync (
    .clk       (aclk_root),
    .arst_n    (aresetn),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  vborx_reset_sync u_mrst_sync (
    .clk       (mclk_root),
    .arst_n    (mrst_n),
    .test_mode (test_mode),
    .rst_n     (fm_rst_n)
  );

  // reset crossings, both edges synchronized in the receiving domain
  logic [3:0] quad_reset_n;
  logic [3:0] quad_up_core;
  logic [3:0] quad_up_reg;
  logic       registers_up_core;
  logic       core_up_reg;

  assign quad_reset_n = {qrst3_n, qrst2_n, qrst1_n, qrst0_n};

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad_reset
    vborx_sync u_core_sync (
      .clk   (cclk_root),
      .rst_n (core_rst_n),
      .d     (quad_reset_n[quad]),
      .q     (quad_up_core[quad])
    );

    vborx_sync u_reg_sync (
      .clk   (aclk_root),
      .rst_n (reg_rst_n),
      .d     (quad_reset_n[quad]),
      .q     (quad_up_reg[quad])
    );
  end

  vborx_sync u_arst_core_sync (
    .clk   (cclk_root),
    .rst_n (core_rst_n),
    .d     (aresetn),
    .q     (registers_up_core)
  );

  vborx_sync u_crst_reg_sync (
    .clk   (aclk_root),
    .rst_n (reg_rst_n),
    .d     (crst_n),
    .q     (core_up_reg)
  );

  // quads
  logic [LANES-1:0]       wr_en;
  logic [6*LANES-1:0]     wr_addr;
  logic [51*LANES-1:0]    wr_data;
  logic [7*LANES-1:0]     wr_gray;
  logic [LANES-1:0]       lane_bit_lock;
  logic [LANES-1:0]       lane_word_lock;
  logic [3:0]             cfg_req;
  logic [4*17-1:0]        cfg_data;
  logic [3:0]             cfg_ack;
  logic [3:0]             cfg_want;
  logic [3:0]             stat_req;
  logic [3:0]             stat_ack;
  logic [48*LANES-1:0]    stat_data;

  vborx_quad u_quad0 (
    .qclk           (qclk_root[0]),
    .qrst_n         (qrst0_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .afe_data       (afe0_data),
    .wr_en          (wr_en[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .wr_addr        (wr_addr[6*0*LANES_PER_QUAD +: 6*LANES_PER_QUAD]),
    .wr_data        (wr_data[51*0*LANES_PER_QUAD +: 51*LANES_PER_QUAD]),
    .wr_gray        (wr_gray[7*0*LANES_PER_QUAD +: 7*LANES_PER_QUAD]),
    .lane_bit_lock  (lane_bit_lock[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .lane_word_lock (lane_word_lock[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .cfg_req        (cfg_req[0]),
    .cfg_data       (cfg_data[0*17 +: 17]),
    .cfg_ack        (cfg_ack[0]),
    .cfg_want       (cfg_want[0]),
    .stat_req       (stat_req[0]),
    .stat_ack       (stat_ack[0]),
    .stat_data      (stat_data[48*0*LANES_PER_QUAD +: 48*LANES_PER_QUAD])
  );

  vborx_quad u_quad1 (
    .qclk           (qclk_root[1]),
    .qrst_n         (qrst1_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .afe_data       (afe1_data),
    .wr_en          (wr_en[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .wr_addr        (wr_addr[6*1*LANES_PER_QUAD +: 6*LANES_PER_QUAD]),
    .wr_data        (wr_data[51*1*LANES_PER_QUAD +: 51*LANES_PER_QUAD]),
    .wr_gray        (wr_gray[7*1*LANES_PER_QUAD +: 7*LANES_PER_QUAD]),
    .lane_bit_lock  (lane_bit_lock[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .lane_word_lock (lane_word_lock[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .cfg_req        (cfg_req[1]),
    .cfg_data       (cfg_data[1*17 +: 17]),
    .cfg_ack        (cfg_ack[1]),
    .cfg_want       (cfg_want[1]),
    .stat_req       (stat_req[1]),
    .stat_ack       (stat_ack[1]),
    .stat_data      (stat_data[48*1*LANES_PER_QUAD +: 48*LANES_PER_QUAD])
  );

  vborx_quad u_quad2 (
    .qclk           (qclk_root[2]),
    .qrst_n         (qrst2_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .afe_data       (afe2_data),
    .wr_en          (wr_en[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .wr_addr        (wr_addr[6*2*LANES_PER_QUAD +: 6*LANES_PER_QUAD]),
    .wr_data        (wr_data[51*2*LANES_PER_QUAD +: 51*LANES_PER_QUAD]),
    .wr_gray        (wr_gray[7*2*LANES_PER_QUAD +: 7*LANES_PER_QUAD]),
    .lane_bit_lock  (lane_bit_lock[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .lane_word_lock (lane_word_lock[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .cfg_req        (cfg_req[2]),
    .cfg_data       (cfg_data[2*17 +: 17]),
    .cfg_ack        (cfg_ack[2]),
    .cfg_want       (cfg_want[2]),
    .stat_req       (stat_req[2]),
    .stat_ack       (stat_ack[2]),
    .stat_data      (stat_data[48*2*LANES_PER_QUAD +: 48*LANES_PER_QUAD])
  );

  vborx_quad u_quad3 (
    .qclk           (qclk_root[3]),
    .qrst_n         (qrst3_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .afe_data       (afe3_data),
    .wr_en          (wr_en[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .wr_addr        (wr_addr[6*3*LANES_PER_QUAD +: 6*LANES_PER_QUAD]),
    .wr_data        (wr_data[51*3*LANES_PER_QUAD +: 51*LANES_PER_QUAD]),
    .wr_gray        (wr_gray[7*3*LANES_PER_QUAD +: 7*LANES_PER_QUAD]),
    .lane_bit_lock  (lane_bit_lock[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .lane_word_lock (lane_word_lock[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .cfg_req        (cfg_req[3]),
    .cfg_data       (cfg_data[3*17 +: 17]),
    .cfg_ack        (cfg_ack[3]),
    .cfg_want       (cfg_want[3]),
    .stat_req       (stat_req[3]),
    .stat_ack       (stat_ack[3]),
    .stat_data      (stat_data[48*3*LANES_PER_QUAD +: 48*LANES_PER_QUAD])
  );

  // the top's own chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

  // lane buffers: write port on the lane's quad clock, read port on cclk
  logic [LANES-1:0]    ren;
  logic [6*LANES-1:0]  raddr;
  logic [64*LANES-1:0] rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vborx_lane_ram u_ram (
      .wclk  (qclk_root[lane / LANES_PER_QUAD]),
      .wen   (wr_en[lane]),
      .waddr (wr_addr[6*lane +: 6]),
      .wdata (wr_data[51*lane +: 51]),
      .rclk  (cclk_root),
      .ren   (ren[lane]),
      .raddr (raddr[6*lane +: 6]),
      .rdata (rdata[64*lane +: 64])
    );
  end

  // lane down while its quad is in reset
  logic [LANES-1:0] lane_down;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_down
    assign lane_down[lane] = ~quad_up_core[lane / LANES_PER_QUAD];
  end

  // receive core
  logic             align_run;
  logic             aligned;
  logic             align_error;
  logic [LANES-1:0] overflow;
  logic [79:0]      core_pix_data;
  logic [1:0]       core_pix_ctrl;
  logic             core_pix_valid;

  vborx_rx_core #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_rx_core (
    .cclk        (cclk_root),
    .rst_n       (core_rst_n),
    .wr_gray     (wr_gray),
    .lane_down   (lane_down),
    .align_run   (align_run),
    .rdata       (rdata),
    .ren         (ren),
    .raddr       (raddr),
    .aligned     (aligned),
    .align_error (align_error),
    .overflow    (overflow),
    .pix_data    (core_pix_data),
    .pix_ctrl    (core_pix_ctrl),
    .pix_valid   (core_pix_valid)
  );

  // pixel port quiet from the moment the core reset asserts
  assign pix_data  = core_pix_data & {80{core_rst_n}};
  assign pix_ctrl  = core_pix_ctrl & {2{core_rst_n}};
  assign pix_valid = core_pix_valid & core_rst_n;

  // link control
  logic             enable;
  logic             retrain;
  logic [2:0]       link_state;
  logic             lockn_line;
  logic             lockn_driven;
  logic             htpdn_driven;
  logic [LANES-1:0] bit_lock;
  logic [LANES-1:0] word_lock;
  logic             event_lock_lost;
  logic             event_link_up;
  logic             event_align_error;
  logic [LANES-1:0] event_overflow;

  vborx_link_ctrl #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_link_ctrl (
    .clk               (cclk_root),
    .rst_n             (core_rst_n),
    .lane_bit_lock     (lane_bit_lock),
    .lane_word_lock    (lane_word_lock),
    .lane_down         (lane_down),
    .lockn_in          (lockn_in),
    .lockn             (lockn),
    .htpdn             (htpdn),
    .enable            (enable),
    .retrain           (retrain),
    .registers_up      (registers_up_core),
    .link_state        (link_state),
    .lockn_line        (lockn_line),
    .lockn_driven      (lockn_driven),
    .htpdn_driven      (htpdn_driven),
    .bit_lock          (bit_lock),
    .word_lock         (word_lock),
    .align_run         (align_run),
    .aligned           (aligned),
    .align_error       (align_error),
    .overflow          (overflow),
    .event_lock_lost   (event_lock_lost),
    .event_link_up     (event_link_up),
    .event_align_error (event_align_error),
    .event_overflow    (event_overflow)
  );

  // registers
  logic [1:0]          bpp;
  logic                descramble;
  logic [2:0]          commas;
  logic [3:0]          phase_threshold;
  logic [LANES-1:0]    polarity;
  logic                counter_clear;
  logic                age_tick;
  logic [48*LANES-1:0] snapshot;
  logic [31:0]         snapshot_age;

  vborx_regs #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_regs (
    .clk               (aclk_root),
    .rst_n             (reg_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .irq               (irq),
    .core_up           (core_up_reg),
    .link_state        (link_state),
    .lockn_line        (lockn_line),
    .lockn_driven      (lockn_driven),
    .htpdn_driven      (htpdn_driven),
    .bit_lock          (bit_lock),
    .word_lock         (word_lock),
    .event_lock_lost   (event_lock_lost),
    .event_link_up     (event_link_up),
    .event_align_error (event_align_error),
    .event_overflow    (event_overflow),
    .enable            (enable),
    .retrain           (retrain),
    .bpp               (bpp),
    .descramble        (descramble),
    .commas            (commas),
    .phase_threshold   (phase_threshold),
    .polarity          (polarity),
    .counter_clear     (counter_clear),
    .age_tick          (age_tick),
    .snapshot          (snapshot),
    .snapshot_age      (snapshot_age)
  );

  // configuration and snapshots, one link per quad
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad_link
    vborx_quad_link #(
      .LANES_PER_QUAD (LANES_PER_QUAD)
    ) u_quad_link (
      .clk           (aclk_root),
      .rst_n         (reg_rst_n),
      .quad_down     (~quad_up_reg[quad]),
      .bpp           (bpp),
      .descramble    (descramble),
      .commas          (commas),
      .phase_threshold (phase_threshold),
      .polarity      (polarity[quad*LANES_PER_QUAD +: LANES_PER_QUAD]),
      .counter_clear (counter_clear),
      .age_tick      (age_tick),
      .cfg_req       (cfg_req[quad]),
      .cfg_data      (cfg_data[17*quad +: 17]),
      .cfg_ack       (cfg_ack[quad]),
      .cfg_want      (cfg_want[quad]),
      .stat_req      (stat_req[quad]),
      .stat_ack      (stat_ack[quad]),
      .stat_data     (stat_data[48*LANES_PER_QUAD*quad +: 48*LANES_PER_QUAD]),
      .snapshot      (snapshot[48*LANES_PER_QUAD*quad +: 48*LANES_PER_QUAD]),
      .snapshot_age  (snapshot_age[8*quad +: 8])
    );
  end

  // frame-memory pass-through
  vborx_fm_pipe u_fm_pipe (
    .clk      (mclk_root),
    .rst_n    (fm_rst_n),
    .data_in  (fm_rdata_in),
    .data_out (fm_rdata_out)
  );

endmodule
