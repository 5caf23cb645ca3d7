// Frame-memory read bus, north edge to south edge in exactly two mclk stages.
// The stages are separate instances so that each can be placed at its edge.
module vborx_fm_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] data_in,
  output logic [143:0] data_out
);

  logic [143:0] north_q;
  logic [143:0] south_q;

  vborx_fm_stage #(
    .WIDTH (144)
  ) u_north (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (data_in),
    .q     (north_q)
  );

  vborx_fm_stage #(
    .WIDTH (144)
  ) u_south (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (north_q),
    .q     (south_q)
  );

  // output 0 from the moment the reset asserts
  assign data_out = south_q & {144{rst_n}};

endmodule
