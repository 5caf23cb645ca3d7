module vborx #(
  parameter int LANES_PER_QUAD = 4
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

endmodule
