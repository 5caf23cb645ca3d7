// Lane sample capture on the falling edge of qclk, retimed to the rising edge
module vborx_sample_capture (
  input  logic        qclk,
  input  logic [15:0] samples,
  input  logic        polarity,
  output logic [15:0] samples_out
);

  logic [15:0] captured;
  logic [15:0] retimed;

  // The pin budget puts sample transitions 30 to 380 ps after the rising
  // edge, so the falling edge sits in the middle of the data window. These
  // flops have no reset, because a reset mux would lie on the input path and
  // they are refilled every cycle anyway.
  always_ff @(negedge qclk) begin
    captured <= samples;
  end

  always_ff @(posedge qclk) begin
    retimed <= captured;
  end

  // lane polarity
  assign samples_out = retimed ^ {16{polarity}};

endmodule
