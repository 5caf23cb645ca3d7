// Additive descrambler, x^16 + x^5 + x^4 + x^3 + 1. K28.5 sets the state to
// all ones, every other symbol advances it by eight steps, and the key bit of
// step i (the state's bit 15 before that step) is XORed into bit i of a data
// byte. K bytes and code errors pass unchanged.
module vborx_descrambler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,

  input  logic       in_valid,
  input  logic [7:0] in_byte,
  input  logic       in_k,
  input  logic       in_code_error,
  input  logic       in_disparity_error,
  input  logic       in_comma,
  input  logic       in_marker,

  output logic       out_valid,
  output logic [7:0] out_byte,
  output logic       out_k,
  output logic       out_error,
  output logic       out_comma,
  output logic       out_marker
);

  logic [15:0] state;
  logic [15:0] state_next;
  logic [7:0]  key;

  // eight steps
  always_comb begin
    state_next = state;
    for (int step = 0; step < 8; step++) begin
      key[step] = state_next[15];
      state_next = {state_next[14:0], state_next[15] ^ state_next[4] ^ state_next[3] ^ state_next[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 16'hFFFF;
    end else if (in_valid) begin
      state <= in_comma ? 16'hFFFF : state_next;
    end
  end

  // data bytes only
  logic scramble_byte;

  assign scramble_byte = enable & ~in_k & ~in_code_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_comma <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_comma <= in_comma;
      out_marker <= in_marker;
    end
  end

  always_ff @(posedge clk) begin
    out_byte <= in_byte ^ (key & {8{scramble_byte}});
    out_k <= in_k;
    out_error <= in_code_error | in_disparity_error;
  end

endmodule
