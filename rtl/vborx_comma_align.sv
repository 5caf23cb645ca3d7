// Comma aligner for one lane.
// Each new symbol and the one before it form a 20-bit pair, and K28.5 of
// either disparity is searched at all ten offsets of the older symbol. A
// comma at offset o makes the gearbox slip o bits, and word lock is taken at
// an aligned comma once the commas at that boundary number commas_minus1 + 1,
// so the first symbol after lock is always that comma.
module vborx_comma_align (
  input  logic       qclk,
  input  logic       rst_n,
  input  logic [9:0] symbol_in,
  input  logic       symbol_in_valid,
  input  logic       bit_lock,
  input  logic [2:0] commas_minus1,
  output logic       slip,
  output logic [9:0] symbol,
  output logic       symbol_valid,
  output logic       word_lock,
  output logic [3:0] boundary
);

  // K28.5 with bit a in bit 0
  localparam logic [9:0] COMMA_NEGATIVE = 10'b0101111100;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1010000011;

  logic [3:0] slip_remaining;
  logic       slip_start;
  logic       slipping;

  assign slip     = slip_remaining != 4'd0;
  assign slipping = slip || slip_start;

  // symbol pair
  // A symbol counts as clean once no slip is pending or running, so the
  // pairs formed from symbols cut at the old boundary are never searched.
  logic [9:0]  previous_symbol;
  logic        previous_clean;
  logic [19:0] pair;
  logic        pair_clean;

  assign pair       = {symbol_in, previous_symbol};
  assign pair_clean = symbol_in_valid && previous_clean && !slipping;

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      previous_clean <= 1'b0;
    end else if (slipping) begin
      previous_clean <= 1'b0;
    end else if (symbol_in_valid) begin
      previous_clean <= 1'b1;
    end
  end

  always_ff @(posedge qclk) begin
    if (symbol_in_valid) begin
      previous_symbol <= symbol_in;
    end
  end

  // comma search
  logic [9:0] comma_hit;
  logic       comma_found;
  logic [3:0] comma_offset;

  always_comb begin
    for (int o = 0; o < 10; o++) begin
      comma_hit[o] = (pair[o +: 10] == COMMA_NEGATIVE) || (pair[o +: 10] == COMMA_POSITIVE);
    end
  end

  always_comb begin
    comma_offset = 4'd0;
    for (int o = 9; o >= 0; o--) begin
      if (comma_hit[o]) begin
        comma_offset = 4'(o);
      end
    end
  end

  assign comma_found = |comma_hit;

  // code check
  // Exact table of both disparity columns, data and K codes, without the
  // running disparity, which the decoder checks. Patterns are written in
  // line order (abcdei and fghj). The alternate x.7 code is valid only after
  // the 6-bit codes that take it, and the primary one is barred after them.
  logic [5:0] abcdei;
  logic [3:0] fghj;
  logic [2:0] six_ones;
  logic       six_known;
  logic       after_negative;
  logic       after_positive;
  logic       alternate_negative;
  logic       alternate_positive;
  logic       primary_negative_barred;
  logic       primary_positive_barred;
  logic       four_negative;
  logic       four_positive;
  logic       code_valid;

  assign abcdei   = {previous_symbol[0], previous_symbol[1], previous_symbol[2], previous_symbol[3], previous_symbol[4], previous_symbol[5]};
  assign fghj     = {previous_symbol[6], previous_symbol[7], previous_symbol[8], previous_symbol[9]};
  assign six_ones = 3'(abcdei[0]) + 3'(abcdei[1]) + 3'(abcdei[2]) + 3'(abcdei[3]) + 3'(abcdei[4]) + 3'(abcdei[5]);

  assign six_known      = (six_ones >= 3'd2) && (six_ones <= 3'd4) && (abcdei != 6'b111100) && (abcdei != 6'b000011);
  assign after_negative = ((six_ones == 3'd3) && (abcdei != 6'b000111)) || (six_ones == 3'd2);
  assign after_positive = ((six_ones == 3'd3) && (abcdei != 6'b111000)) || (six_ones == 3'd4);

  assign primary_negative_barred = abcdei inside {6'b100011, 6'b010011, 6'b001011, 6'b110000};
  assign primary_positive_barred = abcdei inside {6'b110100, 6'b101100, 6'b011100, 6'b001111};
  assign alternate_negative      = primary_negative_barred || (abcdei inside {6'b000101, 6'b001001, 6'b010001, 6'b100001});
  assign alternate_positive      = primary_positive_barred || (abcdei inside {6'b111010, 6'b110110, 6'b101110, 6'b011110});

  assign four_negative = (fghj inside {4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110})
                      || ((fghj == 4'b1110) && !primary_negative_barred)
                      || ((fghj == 4'b0111) && alternate_negative);
  assign four_positive = (fghj inside {4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110})
                      || ((fghj == 4'b0001) && !primary_positive_barred)
                      || ((fghj == 4'b1000) && alternate_positive);

  assign code_valid = six_known && ((after_negative && four_negative) || (after_positive && four_positive));

  // search result
  logic       found_valid;
  logic       found_comma;
  logic [3:0] found_offset;
  logic       found_code_valid;
  logic [9:0] found_symbol;

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= pair_clean;
    end
  end

  always_ff @(posedge qclk) begin
    found_comma      <= comma_found;
    found_offset     <= comma_offset;
    found_code_valid <= code_valid;
    found_symbol     <= previous_symbol;
  end

  // lock control
  logic       comma_aligned;
  logic       comma_elsewhere;
  logic       code_invalid;
  logic [2:0] comma_count;
  logic [3:0] other_offset;
  logic [2:0] other_count;
  logic [1:0] invalid_count;
  logic       other_repeat;
  logic       other_limit;
  logic       invalid_limit;
  logic       lock_next;
  logic [4:0] boundary_sum;

  assign comma_aligned   = found_valid && found_comma && (found_offset == 4'd0);
  assign comma_elsewhere = found_valid && found_comma && (found_offset != 4'd0);
  assign code_invalid    = found_valid && !found_code_valid;
  assign other_repeat    = (other_count != 3'd0) && (other_offset == found_offset);
  assign other_limit     = (other_repeat && (other_count >= commas_minus1)) || (commas_minus1 == 3'd0);
  assign invalid_limit   = code_invalid && (invalid_count == 2'd3);
  assign boundary_sum    = 5'(boundary) + 5'(found_offset);

  // A comma elsewhere slips at once while unlocked, and also in the cycle
  // that a locked lane gives up its boundary to repeated commas elsewhere.
  always_comb begin
    lock_next  = word_lock;
    slip_start = 1'b0;
    if (!bit_lock) begin
      lock_next = 1'b0;
    end else if (!word_lock) begin
      lock_next  = comma_aligned && (comma_count >= commas_minus1);
      slip_start = comma_elsewhere;
    end else if (comma_elsewhere && other_limit) begin
      lock_next  = 1'b0;
      slip_start = 1'b1;
    end else if (invalid_limit) begin
      lock_next = 1'b0;
    end
  end

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      word_lock      <= 1'b0;
      comma_count    <= 3'd0;
      other_offset   <= 4'd0;
      other_count    <= 3'd0;
      invalid_count  <= 2'd0;
      slip_remaining <= 4'd0;
      boundary       <= 4'd0;
    end else begin
      word_lock <= lock_next;

      // slip and boundary
      if (slip_start) begin
        slip_remaining <= found_offset;
        if (boundary_sum >= 5'd10) begin
          boundary <= 4'(boundary_sum - 5'd10);
        end else begin
          boundary <= 4'(boundary_sum);
        end
      end else if (slip) begin
        slip_remaining <= slip_remaining - 4'd1;
      end

      // commas at this boundary
      if (!bit_lock) begin
        comma_count <= 3'd0;
      end else if (slip_start) begin
        comma_count <= 3'd1;
      end else if (word_lock && !lock_next) begin
        comma_count <= 3'd0;
      end else if (comma_aligned && !word_lock && (comma_count != 3'd7)) begin
        comma_count <= comma_count + 3'd1;
      end

      // commas elsewhere while locked
      if (!lock_next || comma_aligned) begin
        other_count <= 3'd0;
      end else if (comma_elsewhere) begin
        other_offset <= found_offset;
        if (other_repeat) begin
          if (other_count != 3'd7) begin
            other_count <= other_count + 3'd1;
          end
        end else begin
          other_count <= 3'd1;
        end
      end

      // consecutive invalid codes while locked
      if (!lock_next || (found_valid && found_code_valid)) begin
        invalid_count <= 2'd0;
      end else if (code_invalid) begin
        invalid_count <= invalid_count + 2'd1;
      end
    end
  end

  // aligned output
  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= found_valid && lock_next;
    end
  end

  always_ff @(posedge qclk) begin
    symbol <= found_symbol;
  end

endmodule
