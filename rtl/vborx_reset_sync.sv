// Reset synchronizer: asserts at once, releases on the second clock edge.
// In test mode the pin drives the reset directly, so scan controls it. The
// bypass is built of kit cells so that case analysis on test_mode cuts the
// pin's direct path in function.
module vborx_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;
  logic       func_select;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (stage[1]),
    .A2 (func_select),
    .B1 (arst_n),
    .B2 (test_mode),
    .Y  (rst_n)
  );

endmodule
