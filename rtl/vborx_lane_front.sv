// Lane receive front end: sample capture, phase picker, gearbox, comma aligner
module vborx_lane_front (
  input  logic        qclk,
  input  logic        rst_n,
  input  logic [15:0] samples,
  input  logic        polarity,
  input  logic [3:0]  phase_threshold,
  input  logic [2:0]  commas_minus1,
  output logic [9:0]  symbol,
  output logic        symbol_valid,
  output logic        bit_lock,
  output logic        word_lock,
  output logic [1:0]  phase,
  output logic [3:0]  boundary,
  output logic [7:0]  phase_steps
);

  logic [15:0] line_samples;
  logic [4:0]  bits;
  logic [2:0]  bit_count;
  logic        slip;
  logic [9:0]  raw_symbol;
  logic        raw_symbol_valid;

  vborx_sample_capture u_capture (
    .qclk        (qclk),
    .samples     (samples),
    .polarity    (polarity),
    .samples_out (line_samples)
  );

  vborx_phase_picker u_picker (
    .qclk        (qclk),
    .rst_n       (rst_n),
    .samples     (line_samples),
    .threshold   (phase_threshold),
    .bits        (bits),
    .bit_count   (bit_count),
    .bit_lock    (bit_lock),
    .phase       (phase),
    .phase_steps (phase_steps)
  );

  vborx_gearbox u_gearbox (
    .qclk         (qclk),
    .rst_n        (rst_n),
    .bits         (bits),
    .bit_count    (bit_count),
    .slip         (slip),
    .symbol       (raw_symbol),
    .symbol_valid (raw_symbol_valid)
  );

  vborx_comma_align u_align (
    .qclk            (qclk),
    .rst_n           (rst_n),
    .symbol_in       (raw_symbol),
    .symbol_in_valid (raw_symbol_valid),
    .bit_lock        (bit_lock),
    .commas_minus1   (commas_minus1),
    .slip            (slip),
    .symbol          (symbol),
    .symbol_valid    (symbol_valid),
    .word_lock       (word_lock),
    .boundary        (boundary)
  );

endmodule
