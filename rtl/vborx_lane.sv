// One lane: bit and word recovery, decoder, descrambler, packer, error
// counters and the write side of the lane's elastic buffer.
module vborx_lane (
  input  logic        qclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] samples,

  // settings
  input  logic        polarity,
  input  logic [3:0]  phase_threshold,
  input  logic [2:0]  commas_minus1,
  input  logic [1:0]  bpp,
  input  logic        descramble,
  input  logic        counter_clear,

  // SRAM write side
  output logic        wr_en,
  output logic [5:0]  wr_addr,
  output logic [50:0] wr_data,
  output logic [6:0]  wr_gray,

  // state
  output logic        bit_lock,
  output logic        word_lock,
  output logic [15:0] code_errors,
  output logic [15:0] disparity_errors,
  output logic [1:0]  phase,
  output logic [3:0]  boundary,
  output logic [7:0]  phase_steps
);

  // bit and word recovery
  logic [9:0] symbol;
  logic       symbol_valid;
  logic       front_bit_lock;
  logic       front_word_lock;

  vborx_lane_front u_front (
    .qclk            (qclk),
    .rst_n           (rst_n),
    .samples         (samples),
    .polarity        (polarity),
    .phase_threshold (phase_threshold),
    .commas_minus1   (commas_minus1),
    .symbol          (symbol),
    .symbol_valid    (symbol_valid),
    .bit_lock        (front_bit_lock),
    .word_lock       (front_word_lock),
    .phase           (phase),
    .boundary        (boundary),
    .phase_steps     (phase_steps)
  );

  // lock state toward the quad's east edge
  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      bit_lock <= 1'b0;
      word_lock <= 1'b0;
    end else begin
      bit_lock <= front_bit_lock;
      word_lock <= front_word_lock;
    end
  end

  // decode
  logic       decoded_valid;
  logic [7:0] decoded_byte;
  logic       decoded_k;
  logic       code_error;
  logic       disparity_error;
  logic       decoded_comma;
  logic       decoded_marker;

  vborx_decoder u_decoder (
    .clk                 (qclk),
    .rst_n               (rst_n),
    .symbol              (symbol),
    .symbol_valid        (symbol_valid),
    .word_lock           (front_word_lock),
    .out_valid           (decoded_valid),
    .out_byte            (decoded_byte),
    .out_k               (decoded_k),
    .out_code_error      (code_error),
    .out_disparity_error (disparity_error),
    .out_comma           (decoded_comma),
    .out_marker          (decoded_marker)
  );

  // descramble
  logic       clear_valid;
  logic [7:0] clear_byte;
  logic       clear_k;
  logic       clear_error;
  logic       clear_comma;
  logic       clear_marker;

  vborx_descrambler u_descrambler (
    .clk                (qclk),
    .rst_n              (rst_n),
    .enable             (descramble),
    .in_valid           (decoded_valid),
    .in_byte            (decoded_byte),
    .in_k               (decoded_k),
    .in_code_error      (code_error),
    .in_disparity_error (disparity_error),
    .in_comma           (decoded_comma),
    .in_marker          (decoded_marker),
    .out_valid          (clear_valid),
    .out_byte           (clear_byte),
    .out_k              (clear_k),
    .out_error          (clear_error),
    .out_comma          (clear_comma),
    .out_marker         (clear_marker)
  );

  // pack
  logic        word_valid;
  logic [63:0] word;

  vborx_packer u_packer (
    .clk        (qclk),
    .rst_n      (rst_n),
    .word_lock  (front_word_lock),
    .bpp        (bpp),
    .in_valid   (clear_valid),
    .in_byte    (clear_byte),
    .in_k       (clear_k),
    .in_error   (clear_error),
    .in_comma   (clear_comma),
    .in_marker  (clear_marker),
    .out_valid  (word_valid),
    .out_word   (word)
  );

  // error counts
  vborx_error_counter u_code_errors (
    .clk   (qclk),
    .rst_n (rst_n),
    .clear (counter_clear),
    .error (code_error),
    .count (code_errors)
  );

  vborx_error_counter u_disparity_errors (
    .clk   (qclk),
    .rst_n (rst_n),
    .clear (counter_clear),
    .error (disparity_error),
    .count (disparity_errors)
  );

  // elastic buffer write side
  vborx_write_side u_write (
    .clk        (qclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .word_valid (word_valid),
    .word       (word),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_gray    (wr_gray)
  );

endmodule
