// Reference model of the line coding, packing and pixel groups
`timescale 1ns/1ps
package vborx_model_pkg;

  localparam int MAX_QUADS = 4;
  localparam int MAX_LANES_PER_QUAD = 5;
  localparam int MAX_SLOTS = MAX_QUADS * MAX_LANES_PER_QUAD;

  // A 10-bit code is held as {a,b,c,d,e,i,f,g,h,j}: bit 9 is bit a, the first on the line.
  localparam logic [9:0] CODE_D10_2 = 10'b0101010101;

  // Invalid code sent for a code error at negative disparity, 000011 1001. Its
  // complement is sent at positive disparity. Both leave the running disparity
  // where it was under every usual decoder rule, so later symbols stay clean.
  localparam logic [9:0] CODE_ERROR_MINUS = 10'b0000111001;

  // Code error that reads as K28.3: the K28 6-bit block of negative
  // disparity with the 4-bit block of the positive form, 001111 1100. It
  // holds a comma in its first seven bits, as K28.5 does.
  localparam logic [9:0] CODE_MARKER_ERROR_MINUS = 10'b0011111100;

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  // Block format
  localparam int BLOCK_MIN_PIXELS = 48;
  localparam int BLOCK_EXTRA_PIXELS = 16;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h014;
  localparam logic [11:0] REG_ALIGN_ERRORS = 12'h018;
  localparam logic [11:0] REG_POLARITY = 12'h01C;
  localparam logic [11:0] REG_BIT_LOCK = 12'h020;
  localparam logic [11:0] REG_WORD_LOCK = 12'h024;
  localparam logic [11:0] REG_OVERFLOW = 12'h028;
  localparam logic [11:0] REG_SNAPSHOT_AGE = 12'h02C;
  localparam logic [11:0] REG_LANE_ERRORS = 12'h100;
  localparam logic [11:0] REG_LANE_STATE = 12'h104;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0875;

  localparam int LINK_UP = 5;
  localparam int LINK_ALIGNING = 4;
  localparam int LINK_BIT_LOCK_WAIT = 1;

  // Bit lock and the lock line
  localparam int OFFSET_LIMIT_PPM = 1000;
  localparam int BIT_LOCK_WINDOW = 256;
  localparam int BIT_LOCK_STEPS = 6;
  localparam int LOCKN_RISE_CYCLES = 2;

  // Bit lock is promised only within the offset limit. Beyond it a lane may
  // report bit lock or not.
  function automatic bit bit_lock_promised(input real offset_ppm);
    return offset_ppm <= real'(OFFSET_LIMIT_PPM) && offset_ppm >= -real'(OFFSET_LIMIT_PPM);
  endfunction

  // The most phase steps of a lane that holds bit lock for the given qclk
  // cycles: every window it touches, each with the uncounted step of its
  // last cycle.
  function automatic int steps_under_bit_lock(input longint cycles);
    return (BIT_LOCK_STEPS + 1) * int'(cycles / BIT_LOCK_WINDOW + 2);
  endfunction

  // At every offset lockn may be low only while BIT_LOCK shows every lane
  // locked, and it rises within LOCKN_RISE_CYCLES of a clear bit.
  function automatic bit lockn_may_be_low(input logic [31:0] bit_lock, input int lanes);
    logic [31:0] mask;
    mask = (lanes >= 32) ? 32'hFFFF_FFFF : (32'h1 << lanes) - 32'h1;
    return (bit_lock & mask) == mask;
  endfunction

  // Injected faults
  typedef enum int {
    INJECT_CODE_ERROR,
    INJECT_DISPARITY_ERROR,
    INJECT_K_CODE,
    INJECT_DATA_VALUE,
    INJECT_MARKER_ERROR
  } inject_kind_t;

  // 5b/6b code of D.x at negative disparity, as abcdei
  function automatic logic [5:0] six_minus(input int x);
    case (x)
      0: return 6'b100111;
      1: return 6'b011101;
      2: return 6'b101101;
      3: return 6'b110001;
      4: return 6'b110101;
      5: return 6'b101001;
      6: return 6'b011001;
      7: return 6'b111000;
      8: return 6'b111001;
      9: return 6'b100101;
      10: return 6'b010101;
      11: return 6'b110100;
      12: return 6'b001101;
      13: return 6'b101100;
      14: return 6'b011100;
      15: return 6'b010111;
      16: return 6'b011011;
      17: return 6'b100011;
      18: return 6'b010011;
      19: return 6'b110010;
      20: return 6'b001011;
      21: return 6'b101010;
      22: return 6'b011010;
      23: return 6'b111010;
      24: return 6'b110011;
      25: return 6'b100110;
      26: return 6'b010110;
      27: return 6'b110110;
      28: return 6'b001110;
      29: return 6'b101110;
      30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b code of D.x.y at negative disparity, as fghj (y = 7 is the primary form)
  function automatic logic [3:0] four_minus(input int y);
    case (y)
      0: return 4'b1011;
      1: return 4'b1001;
      2: return 4'b0101;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b1010;
      6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic bit k_code_valid(input logic [7:0] value);
    return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  // K code at negative disparity; the positive form is its complement
  function automatic logic [9:0] k_minus(input logic [7:0] value);
    logic [3:0] four;
    if (value[4:0] == 5'd28) begin
      case (value[7:5])
        3'd0: four = 4'b0100;
        3'd1: four = 4'b1001;
        3'd2: four = 4'b0101;
        3'd3: four = 4'b0011;
        3'd4: four = 4'b0010;
        3'd5: four = 4'b1010;
        3'd6: four = 4'b0110;
        default: four = 4'b1000;
      endcase
      return {6'b001111, four};
    end
    return {six_minus(int'(value[4:0])), 4'b1000};
  endfunction

  // Running disparity after a code: 1 is positive
  function automatic bit disparity_after(input logic [9:0] code, input bit rd_in);
    int ones;
    ones = $countones(code);
    if (ones > 5) begin
      return 1'b1;
    end
    if (ones < 5) begin
      return 1'b0;
    end
    return rd_in;
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] value, input bit k, input bit rd_in);
    logic [5:0] six;
    logic [3:0] four;
    bit rd_mid;
    int x;
    int y;
    if (k) begin
      return rd_in ? ~k_minus(value) : k_minus(value);
    end
    x = int'(value[4:0]);
    y = int'(value[7:5]);
    six = six_minus(x);
    if (rd_in && ($countones(six) != 3 || x == 7)) begin
      six = ~six;
    end
    rd_mid = rd_in;
    if ($countones(six) > 3) begin
      rd_mid = 1'b1;
    end
    if ($countones(six) < 3) begin
      rd_mid = 1'b0;
    end
    four = four_minus(y);
    if (y == 7 && ((!rd_mid && (x == 17 || x == 18 || x == 20)) || (rd_mid && (x == 11 || x == 13 || x == 14)))) begin
      four = 4'b0111;
    end
    if (rd_mid && ($countones(four) != 2 || y == 3)) begin
      four = ~four;
    end
    return {six, four};
  endfunction

  // Decoder table, built once from the encoder
  typedef struct packed {
    logic       valid;
    logic       k;
    logic [7:0] value;
    logic       minus_ok;
    logic       plus_ok;
  } code_entry_t;

  code_entry_t decode_table [1024];
  bit decode_table_ready = 1'b0;
  int decode_table_conflicts = 0;

  function automatic void table_add(input logic [9:0] code, input logic [7:0] value, input bit k, input bit rd);
    code_entry_t entry;
    entry = decode_table[code];
    if (entry.valid && (entry.value != value || entry.k != k)) begin
      decode_table_conflicts++;
    end
    entry.valid = 1'b1;
    entry.k = k;
    entry.value = value;
    if (rd) begin
      entry.plus_ok = 1'b1;
    end else begin
      entry.minus_ok = 1'b1;
    end
    decode_table[code] = entry;
  endfunction

  function automatic void build_decode_table();
    logic [7:0] value;
    if (decode_table_ready) begin
      return;
    end
    for (int i = 0; i < 1024; i++) begin
      decode_table[i] = '0;
    end
    for (int v = 0; v < 256; v++) begin
      value = 8'(v);
      table_add(encode(value, 1'b0, 1'b0), value, 1'b0, 1'b0);
      table_add(encode(value, 1'b0, 1'b1), value, 1'b0, 1'b1);
      if (k_code_valid(value)) begin
        table_add(encode(value, 1'b1, 1'b0), value, 1'b1, 1'b0);
        table_add(encode(value, 1'b1, 1'b1), value, 1'b1, 1'b1);
      end
    end
    decode_table_ready = 1'b1;
  endfunction

  typedef struct packed {
    logic [7:0] value;
    logic       k;
    logic       code_error;
    logic       disparity_error;
    logic       rd_out;
  } decoded_t;

  function automatic decoded_t decode(input logic [9:0] code, input bit rd_in);
    decoded_t result;
    code_entry_t entry;
    build_decode_table();
    entry = decode_table[code];
    result = '0;
    result.rd_out = disparity_after(code, rd_in);
    if (!entry.valid) begin
      result.code_error = 1'b1;
      return result;
    end
    result.value = entry.value;
    result.k = entry.k;
    result.disparity_error = rd_in ? !entry.plus_ok : !entry.minus_ok;
    return result;
  endfunction

  // Errors that one change of a lane's polarity can count: the symbol that
  // holds the first inverted bit, then one disparity error where the running
  // disparity meets a code that only the other column allows
  localparam int POLARITY_CHANGE_CODE_ERRORS = 1;
  localparam int POLARITY_CHANGE_ERRORS = 2;

  // Line bytes D23.0, D14.6 and D1.3 in turn. Where the bits change from
  // this stream to its inverse, or back, 4 of every 60 change points form a
  // K28.5 at another boundary, one in each residue mod 4, so a change that
  // lands at a cycle boundary meets one of every 15 that it can take.
  localparam logic [7:0] POLARITY_PATTERN [3] = '{8'h17, 8'hCE, 8'h61};

  function automatic bit polarity_change_counts(input logic [31:0] lane_errors);
    int code_errors;
    int disparity_errors;
    code_errors = int'(lane_errors[15:0]);
    disparity_errors = int'(lane_errors[31:16]);
    return code_errors <= POLARITY_CHANGE_CODE_ERRORS && code_errors + disparity_errors <= POLARITY_CHANGE_ERRORS;
  endfunction

  // Scrambler: eight steps a symbol, key bit i from step i
  function automatic logic [7:0] scrambler_key(inout logic [15:0] state);
    logic [7:0] key;
    for (int i = 0; i < 8; i++) begin
      key[i] = state[15];
      state = {state[14:0], state[15] ^ state[4] ^ state[3] ^ state[2]};
    end
    return key;
  endfunction

  // Comma (0011111 or 1100000) in a 7-bit window that holds one of the newest
  // bits, other than the window at the skipped offset. The newest bit is bit 0.
  function automatic bit comma_in_window(input logic [19:0] history, input int newest, input int skip);
    logic [6:0] window;
    for (int i = 0; i < newest; i++) begin
      window = history[i +: 7];
      if (i == skip) begin
        continue;
      end
      if (window == 7'b0011111 || window == 7'b1100000) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pixel contents
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [39:0] byte_mask(input int bpp);
    return (40'h1 << (8 * bpp)) - 40'h1;
  endfunction

  // Lane to slot: slot 5q+k stands for lane k of quad q at any lane count
  function automatic int lane_slot(input int lane, input int lanes_per_quad);
    return (lane / lanes_per_quad) * MAX_LANES_PER_QUAD + (lane % lanes_per_quad);
  endfunction

  // Lane rate ceiling: 4.0 Gbps at a 1.0 ns cclk, in proportion to the cclk
  // frequency (4.4 Gbps at 0.909 ns), so that qclk runs at the cclk period
  localparam real RATE_CEILING_GBPS_PER_GHZ = 4.0;

  function automatic real rate_ceiling_gbps(input real cclk_ghz);
    return RATE_CEILING_GBPS_PER_GHZ * cclk_ghz;
  endfunction

  // Highest lane rate in Gbps that keeps the input at or below 1.9 pixels a
  // cclk cycle, within the ceiling
  function automatic real rate_limit_gbps(input int lanes, input int bpp, input real cclk_ghz);
    real rate;
    rate = 1.9 * 10.0 * real'(bpp) * cclk_ghz / real'(lanes);
    if (rate > rate_ceiling_gbps(cclk_ghz)) begin
      rate = rate_ceiling_gbps(cclk_ghz);
    end
    return rate;
  endfunction

  typedef struct {
    int kind;
    int slot;
    int unsigned block;
    int pixel;
  } inject_request_t;

  typedef struct packed {
    logic [39:0] zero_mask;
    logic [39:0] k_value;
    logic [4:0]  k_flag;
    logic [4:0]  error_flag;
  } pixel_change_t;

  // Link plan: the transmitter's schedule of training and blocks, the faults it
  // placed, and from these the expected pixel of any lane, block and index.
  class link_plan;
    logic [63:0] seed;
    int bpp;
    bit scramble;

    // Mode changes, by symbol index: 0 D10.2, 1 blocks from a base block number
    longint event_symbol [$];
    int event_mode [$];
    int unsigned event_base [$];
    int epoch;

    // Blocks started so far
    int unsigned epoch_first [$];
    int unsigned epoch_last [$];

    // Partial pixels at the end of blocks
    int unsigned partial_first;
    int unsigned partial_count;
    int partial_bytes;

    // Fault requests and what was placed
    inject_request_t requests [$];
    pixel_change_t changes [longint];
    int placed [4];

    // Marker faults on one slot while set
    int premature_slot;
    int premature_first;
    int premature_second;
    int premature_blocks;
    int corrupt_slot;
    int corrupt_blocks;
    int corrupt_except_quad;
    int false_commas;

    // A code error that is not recorded, so that the checks can be seen to fail
    int silent_slot;

    // Code errors on every lane, one every burst_stride bytes of the blocks
    // from burst_first to burst_last
    int unsigned burst_first;
    int unsigned burst_last;
    int burst_stride;
    int burst_placed [MAX_SLOTS];

    // Commas at the wrong boundary on every lane: in block comma_block,
    // K28.7 and a data code at pixels 4, 10, 16 and so on, comma_pairs times
    int unsigned comma_block;
    int comma_pairs;
    int comma_placed [MAX_SLOTS];

    // Running disparity before the first code of the last such pair
    bit comma_rd [MAX_SLOTS];

    // Commas cut across two codes outside the table, in shifted_blocks
    // blocks from shifted_first on. Entry n of a block's row goes at byte 0
    // of pixel 4 + 4n: the comma's offset in the first code, plus 16 for the
    // positive form, or -1 for none. Offset 0 is a K28.5 of that form sent
    // before the pixel, whose form the byte before it steers.
    int unsigned shifted_first;
    int shifted_blocks;
    int shifted_row [8][10];
    int shifted_placed [MAX_SLOTS];

    // With end_rd[slot] at 0 or 1, the last byte of every block is chosen
    // so that the running disparity after it, and so the form of the next
    // K28.5, is that value
    int end_rd [MAX_SLOTS];

    // K28.5 sent at block starts, by slot
    longint commas_sent [MAX_SLOTS];

    // Blocks of the minimum length, from short_first to short_last
    int unsigned short_first;
    int unsigned short_last;

    // Runs of K28.5 in block fill_block: fill_before[slot] of them before
    // the marker pixel and fill_after[slot] after it. They write no pixel
    // and leave the data as it was, since the descrambler restarts at each
    // of them on both sides. Equal totals keep the lanes' skew.
    int unsigned fill_block;
    int fill_before [MAX_SLOTS];
    int fill_after [MAX_SLOTS];

    // Consecutive invalid codes on every lane from pixel 20 of invalid_block:
    // sub-blocks that are valid alone, in pairs that no column allows
    int unsigned invalid_block;
    int invalid_count;
    int invalid_placed [MAX_SLOTS];

    // With invalid_stride above 0, the run repeats every invalid_stride
    // bytes to the end of each block up to invalid_last
    int invalid_stride;
    int unsigned invalid_last;

    // With invalid_table set, the invalid codes after the first two are
    // codes next to the table's edge instead (lane_source's edge_code)
    bit invalid_table;

    // POLARITY_PATTERN as the line bytes of every pixel of pattern_slot in
    // blocks pattern_first to pattern_last
    int pattern_slot;
    int unsigned pattern_first;
    int unsigned pattern_last;
    int pattern_placed;

    function new(input logic [63:0] seed_value);
      seed = seed_value;
      bpp = 4;
      scramble = 1'b1;
      epoch = 0;
      partial_first = 0;
      partial_count = 0;
      partial_bytes = 0;
      premature_slot = -1;
      premature_first = 12;
      premature_second = 24;
      premature_blocks = 0;
      corrupt_slot = -1;
      corrupt_blocks = 0;
      corrupt_except_quad = -1;
      false_commas = 0;
      silent_slot = -1;
      burst_first = 0;
      burst_last = 0;
      burst_stride = 0;
      burst_placed = '{default: 0};
      comma_block = 0;
      comma_pairs = 0;
      comma_placed = '{default: 0};
      comma_rd = '{default: 1'b0};
      shifted_first = 0;
      shifted_blocks = 0;
      shifted_row = '{default: '{default: -1}};
      shifted_placed = '{default: 0};
      end_rd = '{default: -1};
      commas_sent = '{default: 0};
      invalid_block = 0;
      invalid_count = 0;
      invalid_placed = '{default: 0};
      invalid_table = 1'b0;
      pattern_slot = -1;
      pattern_first = 0;
      pattern_last = 0;
      pattern_placed = 0;
      invalid_stride = 0;
      invalid_last = 0;
      short_first = 0;
      short_last = 0;
      fill_block = 0;
      fill_before = '{default: 0};
      fill_after = '{default: 0};
      placed[0] = 0;
      placed[1] = 0;
      placed[2] = 0;
      placed[3] = 0;
      build_decode_table();
    endfunction

    function int block_length(input int unsigned block);
      logic [63:0] h;
      if (short_first != 0 && block >= short_first && block <= short_last) begin
        return BLOCK_MIN_PIXELS;
      end
      h = mix64(seed ^ 64'h5A5A_0000_0000_0000 ^ {32'h0, block});
      return BLOCK_MIN_PIXELS + int'(h[3:0]);
    endfunction

    function int partial_of(input int unsigned block);
      if (partial_count != 0 && block >= partial_first && block < partial_first + partial_count) begin
        return partial_bytes;
      end
      return 0;
    endfunction

    // Pixels that a block carries, a partial one included
    function int block_pixels(input int unsigned block);
      return block_length(block) + (partial_of(block) != 0 ? 1 : 0);
    endfunction

    function logic [39:0] pixel_plain(input int slot, input int unsigned block, input int index);
      logic [63:0] h;
      h = mix64(seed ^ {3'b0, 5'(slot), 8'(index), 16'h0, block});
      return h[39:0] & byte_mask(bpp);
    endfunction

    function longint change_key(input int slot, input int unsigned block, input int index);
      return {8'(slot), block, 8'(index), 16'h0};
    endfunction

    // Expected pixel: data, and whether any byte has a K or error flag
    function void expected_pixel(input int slot, input int unsigned block, input int index,
                                 output logic [39:0] data, output bit flagged);
      pixel_change_t change;
      longint key;
      int partial;
      data = pixel_plain(slot, block, index);
      flagged = 1'b0;
      partial = partial_of(block);
      if (partial != 0 && index == block_length(block)) begin
        data = data & byte_mask(partial);
        flagged = 1'b1;
      end
      key = change_key(slot, block, index);
      if (changes.exists(key)) begin
        change = changes[key];
        data = (data & ~change.zero_mask) | change.k_value;
        if (change.k_flag != 0 || change.error_flag != 0) begin
          flagged = 1'b1;
        end
      end
    endfunction

    function void note_block(input int unsigned block);
      int last;
      last = epoch_last.size() - 1;
      if (last >= 0 && block > epoch_last[last] && block < epoch_first[last] + 32'h0001_0000) begin
        epoch_last[last] = block;
      end
    endfunction

    function void add_event(input longint symbol, input int mode);
      event_symbol.push_back(symbol);
      event_mode.push_back(mode);
      if (mode == 1) begin
        epoch++;
        event_base.push_back(32'(epoch) << 16);
        epoch_first.push_back(32'(epoch) << 16);
        epoch_last.push_back(32'(epoch) << 16);
      end else begin
        event_base.push_back(0);
      end
    endfunction

    function int unsigned newest_block();
      if (epoch_last.size() == 0) begin
        return 0;
      end
      return epoch_last[epoch_last.size() - 1];
    endfunction

    function void request(input int kind, input int slot, input int unsigned block, input int index);
      inject_request_t entry;
      entry.kind = kind;
      entry.slot = slot;
      entry.block = block;
      entry.pixel = index;
      requests.push_back(entry);
    endfunction

    function void record_change(input int kind, input int slot, input int unsigned block, input int index,
                                input int byte_index, input logic [7:0] value);
      pixel_change_t change;
      longint key;
      key = change_key(slot, block, index);
      // read only an entry that exists: a read of a missing one may add it
      change = '0;
      if (changes.exists(key)) begin
        change = changes[key];
      end
      case (kind)
        INJECT_CODE_ERROR: begin
          change.zero_mask[8 * byte_index +: 8] = 8'hFF;
          change.k_value[8 * byte_index +: 8] = 8'h00;
          change.error_flag[byte_index] = 1'b1;
        end
        INJECT_DISPARITY_ERROR: begin
          change.error_flag[byte_index] = 1'b1;
        end
        INJECT_DATA_VALUE: begin
          change.zero_mask[8 * byte_index +: 8] = 8'hFF;
          change.k_value[8 * byte_index +: 8] = value;
        end
        default: begin
          change.zero_mask[8 * byte_index +: 8] = 8'hFF;
          change.k_value[8 * byte_index +: 8] = value;
          change.k_flag[byte_index] = 1'b1;
        end
      endcase
      changes[key] = change;
      placed[kind]++;
    endfunction
  endclass

  // Symbol source of one lane: training pattern, blocks, scrambler and encoder
  class lane_source;
    link_plan plan;
    int slot;
    longint symbol;
    int next_event;
    bit rd;
    logic [15:0] scrambler;
    int mode;
    int unsigned block;
    int length;
    int pixel;
    int byte_index;
    int phase;
    bit premature_done_first;
    bit premature_done_second;
    logic [19:0] history;
    int request_index [$];
    bit comma_second;
    int fill_started;
    int fill_left;
    bit shifted_pending;
    logic [9:0] shifted_second;
    longint shifted_k_done;
    int pattern_index;

    // Phases inside a block
    localparam int PHASE_COMMA = 0;
    localparam int PHASE_MARKER = 1;
    localparam int PHASE_DATA = 2;

    function new(input link_plan plan_handle, input int slot_number, input longint first_symbol);
      plan = plan_handle;
      slot = slot_number;
      symbol = first_symbol;
      next_event = 0;
      rd = 1'b0;
      scrambler = 16'hFFFF;
      mode = 0;
      block = 0;
      length = 0;
      pixel = 0;
      byte_index = 0;
      phase = PHASE_COMMA;
      history = '0;
      comma_second = 1'b0;
      fill_started = 0;
      fill_left = 0;
      shifted_pending = 1'b0;
      shifted_second = '0;
      shifted_k_done = -1;
      pattern_index = 0;
    endfunction

    function bit comma_free(input logic [9:0] code);
      logic [19:0] trial;
      trial = {history[9:0], code};
      return !comma_in_window(trial, 10, -1);
    endfunction

    // The K28.3-like code error goes only where a data byte of the same
    // pixel follows, so that a decoder taking it for a marker cuts the pixel.
    // Its last four bits and a 6-bit code of D7, D8 or D23 after it would form
    // a comma, so that next byte must be none of those.
    function bit marker_error_fits();
      logic [15:0] state;
      logic [7:0] next;
      if (byte_index + 1 >= plan.bpp) begin
        return 1'b0;
      end
      state = scrambler;
      next = 8'(plan.pixel_plain(slot, block, pixel) >> (8 * (byte_index + 1)));
      if (plan.scramble) begin
        next = next ^ scrambler_key(state);
      end
      return !(next[4:0] inside {5'd7, 5'd8, 5'd23});
    endfunction

    // Every symbol leaves here. A comma anywhere but in a K28.5 at its own
    // boundary would be a fault of this model, so it is counted.
    function logic [9:0] emit(input logic [9:0] code, input bit comma_symbol, input bit comma_wanted = 1'b0);
      logic [19:0] trial;
      trial = {history[9:0], code};
      if (!comma_wanted && comma_in_window(trial, 10, comma_symbol ? 3 : -1)) begin
        plan.false_commas++;
      end
      history = trial;
      rd = disparity_after(code, rd);
      symbol++;
      return code;
    endfunction

    // Whether the byte at offset from pixel 20 takes an invalid code
    function bit invalid_here(input int offset);
      if (plan.invalid_count == 0 || pixel >= length || offset < 0) begin
        return 1'b0;
      end
      if (plan.invalid_stride > 0) begin
        return block >= plan.invalid_block && block <= plan.invalid_last && offset % plan.invalid_stride < plan.invalid_count;
      end
      return block == plan.invalid_block && offset < plan.invalid_count;
    endfunction

    // Invalid codes next to the table's edge, the first that is comma free
    // after this lane's last symbol. Kind 0: a 6-bit code that ends positive
    // and takes the alternate x.7, then a 4-bit code of the negative column
    // only. Kind 1: the alternate x.7 (0111) after a 6-bit code that does not
    // take it.
    function logic [9:0] edge_code(input int kind);
      logic [9:0] choices [4];
      if (kind == 0) begin
        choices = '{10'b011110_1011, 10'b101110_1101, 10'b110110_1011, 10'b111010_1101};
      end else begin
        choices = '{10'b010101_0111, 10'b101001_0111, 10'b001101_0111, 10'b100101_0111};
      end
      for (int i = 0; i < 4; i++) begin
        if (comma_free(choices[i])) begin
          return choices[i];
        end
      end
      return choices[0];
    endfunction

    // This block's entry for pixel pix in the plan's rows of shifted commas
    function int shifted_entry(input int pix);
      int row;
      row = int'(block - plan.shifted_first);
      if (plan.shifted_blocks == 0 || block < plan.shifted_first || row >= plan.shifted_blocks ||
          pix < 4 || pix >= length || (pix - 4) % 4 != 0 || (pix - 4) / 4 >= 10) begin
        return -1;
      end
      return plan.shifted_row[row][(pix - 4) / 4];
    endfunction

    // Two codes outside the table that hold a K28.5 of the given form from
    // offset bits into the first, and no other comma after this lane's last
    // code. The last two bits of the second differ, so no valid code after
    // it can complete a comma. Bit 29 of line is the earliest.
    function bit shifted_pair(input int offset, input bit positive, output logic [9:0] first,
                              output logic [9:0] second);
      logic [9:0] comma;
      logic [29:0] line;
      logic [6:0] window;
      int free;
      bit clean;
      comma = positive ? 10'b1100000101 : 10'b0011111010;
      for (int fill = 0; fill < 1024; fill++) begin
        line[29 -: 10] = history[9:0];
        free = 0;
        for (int i = 10; i < 30; i++) begin
          if (i >= 10 + offset && i < 20 + offset) begin
            line[29 - i] = comma[19 + offset - i];
          end else begin
            line[29 - i] = fill[free];
            free++;
          end
        end
        first = line[19:10];
        second = line[9:0];
        clean = !decode_table[first].valid && !decode_table[second].valid && line[1] != line[0];
        for (int s = 0; s <= 23 && clean; s++) begin
          window = line[29 - s -: 7];
          if (s != 10 + offset && (window == 7'b0011111 || window == 7'b1100000)) begin
            clean = 1'b0;
          end
        end
        if (clean) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A data byte in place of this one, whose code leaves the running
    // disparity at wanted and makes no comma with the code before it or with
    // the K28.5 that follows
    function bit steer(input bit wanted, input logic [7:0] key, inout logic [9:0] code);
      logic [9:0] trial;
      logic [9:0] comma;
      if (disparity_after(code, rd) == wanted) begin
        return 1'b1;
      end
      comma = encode(K28_5, 1'b1, wanted);
      for (int v = 0; v < 256; v++) begin
        trial = encode(8'(v), 1'b0, rd);
        if (disparity_after(trial, rd) == wanted && comma_free(trial) && !comma_in_window({trial, comma}, 10, 3)) begin
          code = trial;
          plan.record_change(INJECT_DATA_VALUE, slot, block, pixel, byte_index, plan.scramble ? (8'(v) ^ key) : 8'(v));
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function logic [9:0] emit_k(input logic [7:0] value);
      return emit(encode(value, 1'b1, rd), value == K28_5);
    endfunction

    // Disparity fault: the other form of a code whose one sub-block is neutral
    // and the other not, so every decoder ends at the disparity it started with.
    function bit disparity_fault_fits(input logic [7:0] value);
      logic [9:0] code;
      int six_ones;
      int four_ones;
      if (value[4:0] == 5'd7 || value[7:5] == 3'd3 || value[7:5] == 3'd7) begin
        return 1'b0;
      end
      code = encode(value, 1'b0, rd);
      six_ones = $countones(code[9:4]);
      four_ones = $countones(code[3:0]);
      return (six_ones == 3) != (four_ones == 2);
    endfunction

    function void start_block(input int unsigned number);
      block = number;
      length = plan.block_length(number);
      pixel = 0;
      byte_index = 0;
      phase = PHASE_COMMA;
      fill_started = 0;
      fill_left = 0;
      premature_done_first = 1'b0;
      premature_done_second = 1'b0;
      plan.note_block(number);
    endfunction

    function logic [9:0] next_symbol();
      logic [7:0] plain;
      logic [7:0] key;
      logic [7:0] value;
      logic [9:0] code;
      logic [9:0] fault;
      bit fits;
      bit forced;
      bit own_comma;
      int taken;
      int partial;
      int entry;
      int wanted;

      while (next_event < plan.event_symbol.size() && plan.event_symbol[next_event] <= symbol) begin
        mode = plan.event_mode[next_event];
        if (mode == 1) begin
          start_block(plan.event_base[next_event]);
        end
        next_event++;
      end

      if (mode == 0) begin
        return emit(CODE_D10_2, 1'b0);
      end

      if (phase == PHASE_COMMA) begin
        phase = PHASE_MARKER;
        scrambler = 16'hFFFF;
        plan.commas_sent[slot]++;
        return emit_k(K28_5);
      end

      if (phase == PHASE_MARKER) begin
        phase = PHASE_DATA;
        key = scrambler_key(scrambler);
        if (plan.corrupt_slot == slot || (plan.corrupt_except_quad >= 0 && slot / MAX_LANES_PER_QUAD != plan.corrupt_except_quad)) begin
          plan.corrupt_blocks++;
          return emit(rd ? ~CODE_ERROR_MINUS : CODE_ERROR_MINUS, 1'b0);
        end
        return emit_k(K28_3);
      end

      // comma fill at a pixel boundary
      if (byte_index == 0 && block == plan.fill_block && pixel < 2 && fill_started == pixel) begin
        fill_left = (pixel == 0) ? plan.fill_before[slot] : plan.fill_after[slot];
        fill_started++;
      end
      if (fill_left > 0) begin
        fill_left--;
        scrambler = 16'hFFFF;
        return emit_k(K28_5);
      end

      // extra marker inside the block
      if (plan.premature_slot == slot && byte_index == 0) begin
        if ((pixel == plan.premature_first && !premature_done_first) ||
            (pixel == plan.premature_second && !premature_done_second)) begin
          if (pixel == plan.premature_first) begin
            premature_done_first = 1'b1;
          end else begin
            premature_done_second = 1'b1;
            if (premature_done_first) begin
              plan.premature_blocks++;
            end
          end
          key = scrambler_key(scrambler);
          return emit_k(K28_3);
        end
      end

      // a K28.5 of the planned form before this pixel, steered by the byte before
      entry = shifted_entry(pixel);
      if (byte_index == 0 && entry >= 0 && entry % 16 == 0 && shifted_k_done != {block, 32'(pixel)}) begin
        shifted_k_done = {block, 32'(pixel)};
        if (rd != (entry >= 16)) begin
          plan.false_commas++;
        end
        plan.shifted_placed[slot]++;
        scrambler = 16'hFFFF;
        return emit_k(K28_5);
      end

      plain = 8'(plan.pixel_plain(slot, block, pixel) >> (8 * byte_index));
      key = scrambler_key(scrambler);
      value = plan.scramble ? (plain ^ key) : plain;
      code = encode(value, 1'b0, rd);

      // A K28.7 and a data code that starts with 00101 (D20 at negative
      // disparity) or 11010 (D11 at positive) hold a K28.5 that starts five
      // bits into the K28.7, a comma at the wrong boundary.
      forced = 1'b0;
      if (shifted_pending) begin
        shifted_pending = 1'b0;
        code = shifted_second;
        plan.record_change(INJECT_CODE_ERROR, slot, block, pixel, byte_index, K28_0);
        forced = 1'b1;
      end else if (byte_index == 0 && entry >= 0 && entry % 16 != 0 && plan.bpp > 1) begin
        // a model fault if no pair fits
        if (shifted_pair(entry % 16, entry >= 16, code, shifted_second)) begin
          shifted_pending = 1'b1;
          plan.shifted_placed[slot]++;
        end else begin
          plan.false_commas++;
        end
        plan.record_change(INJECT_CODE_ERROR, slot, block, pixel, byte_index, K28_0);
        forced = 1'b1;
      end else if (comma_second) begin
        comma_second = 1'b0;
        value = rd ? 8'h0B : 8'h14;
        code = encode(value, 1'b0, rd);
        plan.record_change(INJECT_DATA_VALUE, slot, block, pixel, byte_index, plan.scramble ? (value ^ key) : value);
        plan.comma_placed[slot]++;
        forced = 1'b1;
      end else if (plan.comma_pairs > 0 && block == plan.comma_block && byte_index == 0 && plan.bpp > 1 &&
                   pixel >= 4 && (pixel - 4) % 6 == 0 && (pixel - 4) / 6 < plan.comma_pairs && pixel < length) begin
        plan.comma_rd[slot] = rd;
        code = encode(K28_7, 1'b1, rd);
        plan.record_change(INJECT_K_CODE, slot, block, pixel, byte_index, K28_7);
        comma_second = 1'b1;
        forced = 1'b1;
      end else if (invalid_here(pixel * plan.bpp + byte_index - 20 * plan.bpp)) begin
        // D7's 000111 ends positive and 111000 negative, and each is
        // followed here by the x.0 form of the other disparity
        code = ((pixel * plan.bpp + byte_index) % 2 == 0) ? 10'b000111_1011 : 10'b111000_0100;
        if (plan.invalid_table && pixel * plan.bpp + byte_index - 20 * plan.bpp >= 2) begin
          code = edge_code((pixel * plan.bpp + byte_index - 20 * plan.bpp) % 2);
        end
        if (!comma_free(code)) begin
          code = ~code;
        end
        // The first code of a run of 4 is one of these two, the other where
        // the byte before would form a comma with it, and the second is its
        // complement. Both forms of D7 then come in every run of 4, and
        // neither order holds a comma.
        if (plan.invalid_table && pixel * plan.bpp + byte_index - 20 * plan.bpp == 1) begin
          code = ~history[9:0];
        end
        plan.record_change(INJECT_CODE_ERROR, slot, block, pixel, byte_index, K28_0);
        plan.invalid_placed[slot]++;
        forced = 1'b1;
      end else if (plan.pattern_slot == slot && block >= plan.pattern_first && block <= plan.pattern_last &&
                   pixel < length) begin
        value = POLARITY_PATTERN[pattern_index % 3];
        pattern_index++;
        code = encode(value, 1'b0, rd);
        plan.record_change(INJECT_DATA_VALUE, slot, block, pixel, byte_index, plan.scramble ? (value ^ key) : value);
        plan.pattern_placed++;
      end

      // faults asked for this slot, placed at the first byte that takes them
      own_comma = 1'b0;
      taken = -1;
      for (int i = 0; i < plan.requests.size() && taken < 0 && !forced; i++) begin
        if (plan.requests[i].slot == slot && pixel < length &&
            (block > plan.requests[i].block || (block == plan.requests[i].block && pixel >= plan.requests[i].pixel))) begin
          fits = 1'b1;
          case (plan.requests[i].kind)
            INJECT_CODE_ERROR: fault = rd ? ~CODE_ERROR_MINUS : CODE_ERROR_MINUS;
            INJECT_MARKER_ERROR: begin
              fits = marker_error_fits();
              fault = rd ? ~CODE_MARKER_ERROR_MINUS : CODE_MARKER_ERROR_MINUS;
            end
            INJECT_DISPARITY_ERROR: begin
              fits = disparity_fault_fits(value);
              fault = encode(value, 1'b0, !rd);
            end
            default: fault = encode(K28_0, 1'b1, rd);
          endcase
          if (plan.requests[i].kind == INJECT_MARKER_ERROR && fits &&
              !comma_in_window({history[9:0], fault}, 10, 3)) begin
            plan.record_change(INJECT_CODE_ERROR, slot, block, pixel, byte_index, K28_0);
            code = fault;
            own_comma = 1'b1;
            taken = i;
          end else if (fits && comma_free(fault)) begin
            plan.record_change(plan.requests[i].kind, slot, block, pixel, byte_index, K28_0);
            code = fault;
            taken = i;
          end
        end
      end
      if (taken >= 0) begin
        plan.requests.delete(taken);
      end else if (!forced && plan.burst_stride > 0 && block >= plan.burst_first && block <= plan.burst_last && pixel < length &&
                   (pixel * plan.bpp + byte_index) % plan.burst_stride == 0) begin
        fault = rd ? ~CODE_ERROR_MINUS : CODE_ERROR_MINUS;
        if (comma_free(fault)) begin
          plan.record_change(INJECT_CODE_ERROR, slot, block, pixel, byte_index, K28_0);
          plan.burst_placed[slot]++;
          code = fault;
        end
      end

      if (!forced && plan.silent_slot == slot && pixel < length) begin
        plan.silent_slot = -1;
        code = rd ? ~CODE_ERROR_MINUS : CODE_ERROR_MINUS;
      end

      // the running disparity that the plan asks for at the end of a block
      // or before a planned K28.5
      partial = plan.partial_of(block);
      wanted = -1;
      if (plan.end_rd[slot] >= 0 && ((partial == 0 && pixel == length - 1 && byte_index == plan.bpp - 1) ||
                                     (partial != 0 && pixel == length && byte_index == partial - 1))) begin
        wanted = plan.end_rd[slot];
      end
      entry = shifted_entry(pixel + 1);
      if (byte_index == plan.bpp - 1 && entry >= 0 && entry % 16 == 0) begin
        wanted = (entry >= 16) ? 1 : 0;
      end
      if (wanted >= 0 && !forced && taken < 0 && code == encode(value, 1'b0, rd) && !steer(wanted != 0, key, code)) begin
        plan.false_commas++;
      end

      // advance the byte position
      byte_index++;
      if (byte_index == plan.bpp) begin
        byte_index = 0;
        pixel++;
      end
      if (pixel == length && byte_index == partial && partial != 0) begin
        pixel = length + 1;
        byte_index = 0;
      end
      if (pixel >= length && byte_index == 0 && (partial == 0 || pixel > length)) begin
        start_block(block + 1);
      end

      return emit(code, own_comma, forced && plan.invalid_count == 0);
    endfunction
  endclass

endpackage
