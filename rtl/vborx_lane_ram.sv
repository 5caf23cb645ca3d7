// Elastic buffer of one lane. Both ports take the falling edge of their clock
// through an inverter here, so paths into and out of the macro are half-cycle
// paths with about half a period of hold margin.
module vborx_lane_ram (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [50:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic wclk_n;
  logic rclk_n;

  assign wclk_n = ~wclk;
  assign rclk_n = ~rclk;

  fakeregfile_64x64 u_mem (
    .wclk      (wclk_n),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  ({13'd0, wdata}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_n),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
