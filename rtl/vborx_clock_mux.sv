// Clock root mux: the scan clock replaces the functional clock in test mode.
// Built of kit cells so that case analysis on test_mode cuts the unused
// input; a synthesized mux can carry a redundant term that no constant cuts.
module vborx_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic func_select;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
