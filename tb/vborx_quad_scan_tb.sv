// Scan shift through the quad's four chains, on a netlist of the quad
`timescale 1ns/1ps
module vborx_quad_scan_tb;

  // shift clock on the qclk pin, 100 MHz
  logic qclk = 1'b0;
  always #5 qclk = ~qclk;

  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift mode; functional inputs held low, reset released
  vborx_quad dut (
    .qclk      (qclk),
    .qrst_n    (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .afe_data  ('0),
    .cfg_req   (1'b0),
    .cfg_data  ('0),
    .stat_req  (1'b0)
  );

  vborx_scan_check #(
    .CHAINS (4)
  ) u_check (
    .clk      (qclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
