// 8b/10b decoder with running disparity. The first stage decodes the 6b and
// 4b sub-blocks and finds in which disparity column, if any, the whole code
// stands. The second stage holds the running disparity: a code that stands
// only in the other column is a disparity error and moves the running
// disparity to that column, a code in neither column is a code error.
module vborx_decoder (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [9:0] symbol,
  input  logic       symbol_valid,
  input  logic       word_lock,

  output logic       out_valid,
  output logic [7:0] out_byte,
  output logic       out_k,
  output logic       out_code_error,
  output logic       out_disparity_error,
  output logic       out_comma,
  output logic       out_marker
);

  // sub-blocks in table order (abcdei, fghj)
  logic [5:0] code6;
  logic [3:0] code4;

  assign code6 = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign code4 = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 6b sub-block: value, allowed at RD-, allowed at RD+
  logic [6:0] decoded6;

  always_comb begin
    case (code6)
      6'b100111: decoded6 = {5'd0, 2'b10};
      6'b011000: decoded6 = {5'd0, 2'b01};
      6'b011101: decoded6 = {5'd1, 2'b10};
      6'b100010: decoded6 = {5'd1, 2'b01};
      6'b101101: decoded6 = {5'd2, 2'b10};
      6'b010010: decoded6 = {5'd2, 2'b01};
      6'b110001: decoded6 = {5'd3, 2'b11};
      6'b110101: decoded6 = {5'd4, 2'b10};
      6'b001010: decoded6 = {5'd4, 2'b01};
      6'b101001: decoded6 = {5'd5, 2'b11};
      6'b011001: decoded6 = {5'd6, 2'b11};
      6'b111000: decoded6 = {5'd7, 2'b10};
      6'b000111: decoded6 = {5'd7, 2'b01};
      6'b111001: decoded6 = {5'd8, 2'b10};
      6'b000110: decoded6 = {5'd8, 2'b01};
      6'b100101: decoded6 = {5'd9, 2'b11};
      6'b010101: decoded6 = {5'd10, 2'b11};
      6'b110100: decoded6 = {5'd11, 2'b11};
      6'b001101: decoded6 = {5'd12, 2'b11};
      6'b101100: decoded6 = {5'd13, 2'b11};
      6'b011100: decoded6 = {5'd14, 2'b11};
      6'b010111: decoded6 = {5'd15, 2'b10};
      6'b101000: decoded6 = {5'd15, 2'b01};
      6'b011011: decoded6 = {5'd16, 2'b10};
      6'b100100: decoded6 = {5'd16, 2'b01};
      6'b100011: decoded6 = {5'd17, 2'b11};
      6'b010011: decoded6 = {5'd18, 2'b11};
      6'b110010: decoded6 = {5'd19, 2'b11};
      6'b001011: decoded6 = {5'd20, 2'b11};
      6'b101010: decoded6 = {5'd21, 2'b11};
      6'b011010: decoded6 = {5'd22, 2'b11};
      6'b111010: decoded6 = {5'd23, 2'b10};
      6'b000101: decoded6 = {5'd23, 2'b01};
      6'b110011: decoded6 = {5'd24, 2'b10};
      6'b001100: decoded6 = {5'd24, 2'b01};
      6'b100110: decoded6 = {5'd25, 2'b11};
      6'b010110: decoded6 = {5'd26, 2'b11};
      6'b110110: decoded6 = {5'd27, 2'b10};
      6'b001001: decoded6 = {5'd27, 2'b01};
      6'b001110: decoded6 = {5'd28, 2'b11};
      6'b101110: decoded6 = {5'd29, 2'b10};
      6'b010001: decoded6 = {5'd29, 2'b01};
      6'b011110: decoded6 = {5'd30, 2'b10};
      6'b100001: decoded6 = {5'd30, 2'b01};
      6'b101011: decoded6 = {5'd31, 2'b10};
      6'b010100: decoded6 = {5'd31, 2'b01};
      6'b001111: decoded6 = {5'd28, 2'b10};
      6'b110000: decoded6 = {5'd28, 2'b01};
      default:   decoded6 = {5'd0, 2'b00};
    endcase
  end

  // K28 and its 4b sub-block
  // K28 in its RD+ form is the complement of its RD- form, so we decode the
  // complemented 4b sub-block there and swap its column flags back.
  logic       k28;
  logic       k28_plus;
  logic [3:0] code4_adjusted;

  assign k28 = (code6 == 6'b001111) | (code6 == 6'b110000);
  assign k28_plus = (code6 == 6'b110000);
  assign code4_adjusted = code4 ^ {4{k28_plus}};

  // 4b sub-block: value, allowed at RD-, allowed at RD+
  logic [4:0] decoded4;

  always_comb begin
    case (code4_adjusted)
      4'b1011: decoded4 = {3'd0, 2'b10};
      4'b0100: decoded4 = {3'd0, 2'b01};
      4'b1001: decoded4 = {3'd1, 2'b11};
      4'b0101: decoded4 = {3'd2, 2'b11};
      4'b1100: decoded4 = {3'd3, 2'b10};
      4'b0011: decoded4 = {3'd3, 2'b01};
      4'b1101: decoded4 = {3'd4, 2'b10};
      4'b0010: decoded4 = {3'd4, 2'b01};
      4'b1010: decoded4 = {3'd5, 2'b11};
      4'b0110: decoded4 = {3'd6, 2'b11};
      4'b1110: decoded4 = {3'd7, 2'b10};
      4'b0001: decoded4 = {3'd7, 2'b01};
      4'b0111: decoded4 = {3'd7, 2'b10};
      4'b1000: decoded4 = {3'd7, 2'b01};
      default: decoded4 = {3'd0, 2'b00};
    endcase
  end

  logic [4:0] value5;
  logic [2:0] value3;
  logic       ok6_minus;
  logic       ok6_plus;
  logic       ok4_minus;
  logic       ok4_plus;

  assign value5 = decoded6[6:2];
  assign ok6_minus = decoded6[1];
  assign ok6_plus = decoded6[0];
  assign value3 = decoded4[4:2];
  assign ok4_minus = k28_plus ? decoded4[0] : decoded4[1];
  assign ok4_plus = k28_plus ? decoded4[1] : decoded4[0];

  // primary and alternate x.7
  logic primary7;
  logic alternate7;
  logic alternate_at_minus;
  logic alternate_at_plus;
  logic k_seven;

  assign primary7 = (code4 == 4'b1110) | (code4 == 4'b0001);
  assign alternate7 = (code4 == 4'b0111) | (code4 == 4'b1000);
  assign alternate_at_minus = (value5 == 5'd17) | (value5 == 5'd18) | (value5 == 5'd20);
  assign alternate_at_plus = (value5 == 5'd11) | (value5 == 5'd13) | (value5 == 5'd14);
  assign k_seven = (value5 == 5'd23) | (value5 == 5'd27) | (value5 == 5'd29) | (value5 == 5'd30);

  // running disparity after the 6b sub-block
  logic [2:0] ones6;
  logic       middle_plus_from_minus;
  logic       middle_plus_from_plus;

  assign ones6 = 3'(symbol[0]) + 3'(symbol[1]) + 3'(symbol[2]) + 3'(symbol[3]) + 3'(symbol[4]) + 3'(symbol[5]);
  assign middle_plus_from_minus = (ones6 == 3'd4);
  assign middle_plus_from_plus = (ones6 != 3'd2);

  // column membership of the whole code
  logic alternate_needed_minus;
  logic alternate_needed_plus;
  logic valid_minus;
  logic valid_plus;

  always_comb begin
    alternate_needed_minus = k28 | (middle_plus_from_minus ? alternate_at_plus : alternate_at_minus);
    alternate_needed_plus = k28 | (middle_plus_from_plus ? alternate_at_plus : alternate_at_minus);

    valid_minus = ok6_minus;
    valid_minus = valid_minus & (middle_plus_from_minus ? ok4_plus : ok4_minus);
    valid_minus = valid_minus & ~(primary7 & alternate_needed_minus);
    valid_minus = valid_minus & ~(alternate7 & ~alternate_needed_minus & ~k_seven);

    valid_plus = ok6_plus;
    valid_plus = valid_plus & (middle_plus_from_plus ? ok4_plus : ok4_minus);
    valid_plus = valid_plus & ~(primary7 & alternate_needed_plus);
    valid_plus = valid_plus & ~(alternate7 & ~alternate_needed_plus & ~k_seven);
  end

  // disparity of the whole code
  logic [3:0] ones10;

  assign ones10 = 4'(ones6) + 4'(symbol[6]) + 4'(symbol[7]) + 4'(symbol[8]) + 4'(symbol[9]);

  // stage 1
  logic       decode_valid;
  logic       decode_locked;
  logic [7:0] decode_byte;
  logic       decode_k;
  logic       decode_valid_minus;
  logic       decode_valid_plus;
  logic       decode_heavy;
  logic       decode_light;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_locked <= 1'b0;
    end else begin
      decode_valid <= symbol_valid & word_lock;
      decode_locked <= word_lock;
    end
  end

  always_ff @(posedge clk) begin
    decode_byte <= {value3, value5};
    decode_k <= k28 | (alternate7 & k_seven);
    decode_valid_minus <= valid_minus;
    decode_valid_plus <= valid_plus;
    decode_heavy <= (ones10 > 4'd5);
    decode_light <= (ones10 < 4'd5);
  end

  // stage 2: running disparity
  logic disparity_plus;
  logic valid_here;
  logic valid_other;
  logic code_error;
  logic disparity_error;

  assign valid_here = disparity_plus ? decode_valid_plus : decode_valid_minus;
  assign valid_other = disparity_plus ? decode_valid_minus : decode_valid_plus;
  assign code_error = ~decode_valid_minus & ~decode_valid_plus;
  assign disparity_error = ~valid_here & valid_other;

  // The running disparity starts negative at word lock, but the comma that
  // completes the lock may come in either form. So the first symbol after
  // lock takes its column without a disparity error.
  logic first_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n || !decode_locked) begin
      disparity_plus <= 1'b0;
      first_symbol <= 1'b1;
    end else if (decode_valid) begin
      disparity_plus <= decode_heavy | (~decode_light & (disparity_plus ^ disparity_error));
      first_symbol <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_code_error <= 1'b0;
      out_disparity_error <= 1'b0;
      out_comma <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= decode_valid;
      out_code_error <= decode_valid & code_error;
      out_disparity_error <= decode_valid & disparity_error & ~first_symbol;
      out_comma <= decode_valid & ~code_error & decode_k & (decode_byte == 8'hBC);
      out_marker <= decode_valid & ~code_error & decode_k & (decode_byte == 8'h7C);
    end
  end

  always_ff @(posedge clk) begin
    out_byte <= code_error ? 8'h00 : decode_byte;
    out_k <= decode_k & ~code_error;
  end

endmodule
