// Saturating 16-bit error counter
module vborx_error_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        error,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 16'd0;
    end else if (error && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
