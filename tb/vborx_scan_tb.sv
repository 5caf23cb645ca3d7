// Scan shift through all twenty chains of the top, the quads' through their
// pins, on netlists of both levels
`timescale 1ns/1ps
module vborx_scan_tb;

  // shift clock, 100 MHz; the root muxes pass it in test mode
  logic tclk = 1'b0;
  always #5 tclk = ~tclk;

  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // shift mode; functional clocks and inputs held low, resets released
  vborx dut (
    .qclk0       (1'b0),
    .qclk1       (1'b0),
    .qclk2       (1'b0),
    .qclk3       (1'b0),
    .qrst0_n     (1'b1),
    .qrst1_n     (1'b1),
    .qrst2_n     (1'b1),
    .qrst3_n     (1'b1),
    .afe0_data   ('0),
    .afe1_data   ('0),
    .afe2_data   ('0),
    .afe3_data   ('0),
    .cclk        (1'b0),
    .crst_n      (1'b1),
    .aclk        (1'b0),
    .aresetn     (1'b1),
    .axi_awvalid (1'b0),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bready  (1'b0),
    .axi_arvalid (1'b0),
    .axi_araddr  ('0),
    .axi_rready  (1'b0),
    .lockn_in    (1'b1),
    .mclk        (1'b0),
    .mrst_n      (1'b1),
    .fm_rdata_in ('0),
    .tclk        (tclk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  vborx_scan_check #(
    .CHAINS (20)
  ) u_check (
    .clk      (tclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
