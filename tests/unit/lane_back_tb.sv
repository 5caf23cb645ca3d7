// Unit testbench of the lane back end (decoder, descrambler, packer, error
// counters, write side) and of the quad's assembly and handshakes. Symbols
// come from a reference 8b/10b encoder and scrambler written here from the
// interface specification. +test=units, +test=quad or both (default).
module lane_back_tb #(
  parameter int LANES = 4
);

  // clocks
  logic qclk = 1'b0;
  logic aclk = 1'b0;

  always #0.5 qclk = ~qclk;
  always #0.965 aclk = ~aclk;

  int errors = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // reference 8b/10b encoder

  // 5b/6b and 3b/4b codes for RD-, written abcdei and fghj
  function automatic logic [5:0] table6(input int x);
    logic [5:0] codes [32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return codes[x];
  endfunction

  function automatic logic [3:0] table4(input int y);
    logic [3:0] codes [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    return codes[y];
  endfunction

  // 4b part of K28.y in its RD- form
  function automatic logic [3:0] table4_k28(input int y);
    logic [3:0] codes [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000};
    return codes[y];
  endfunction

  // written order (a first, as the leftmost bit) to symbol order (a in bit 0)
  function automatic logic [9:0] to_symbol(input logic [9:0] written);
    logic [9:0] symbol;
    for (int i = 0; i < 10; i++) begin
      symbol[i] = written[9-i];
    end
    return symbol;
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] value, input logic k, inout logic disparity_plus);
    int         x;
    int         y;
    logic [5:0] code6;
    logic [3:0] code4;
    logic [9:0] written;
    logic       middle_plus;
    logic       alternate;
    int         ones;

    x = int'(value[4:0]);
    y = int'(value[7:5]);
    if (k) begin
      written = (x == 28) ? {6'b001111, table4_k28(y)} : {table6(x), 4'b1000};
      if (disparity_plus) begin
        written = ~written;
      end
    end else begin
      code6 = table6(x);
      if (disparity_plus && ($countones(code6) != 3 || x == 7)) begin
        code6 = ~code6;
      end
      middle_plus = ($countones(code6) == 4) ? 1'b1 : (($countones(code6) == 2) ? 1'b0 : disparity_plus);
      alternate = (!middle_plus && (x == 17 || x == 18 || x == 20)) || (middle_plus && (x == 11 || x == 13 || x == 14));
      code4 = (y == 7 && alternate) ? 4'b0111 : table4(y);
      if (middle_plus && ($countones(code4) != 2 || y == 3)) begin
        code4 = ~code4;
      end
      written = {code6, code4};
    end
    ones = $countones(written);
    if (ones > 5) begin
      disparity_plus = 1'b1;
    end else if (ones < 5) begin
      disparity_plus = 1'b0;
    end
    return to_symbol(written);
  endfunction

  // the twelve K codes
  function automatic logic [7:0] k_code(input int index);
    logic [7:0] codes [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    return codes[index];
  endfunction

  localparam logic [7:0] COMMA = 8'hBC;
  localparam logic [7:0] MARKER = 8'h7C;

  // decode table built from the encoder
  logic       table_valid [2][1024];
  logic [7:0] table_byte [1024];
  logic       table_k [1024];
  int         invalid_balanced [$];

  task automatic build_table();
    logic       disparity;
    logic [9:0] symbol;
    int         count;

    for (int code = 0; code < 1024; code++) begin
      table_valid[0][code] = 1'b0;
      table_valid[1][code] = 1'b0;
      table_byte[code] = 8'h00;
      table_k[code] = 1'b0;
    end
    for (int r = 0; r < 2; r++) begin
      for (int index = 0; index < 268; index++) begin
        logic [7:0] value;
        logic       k;
        value = (index < 256) ? 8'(index) : k_code(index - 256);
        k = (index >= 256);
        disparity = 1'(r);
        symbol = encode(value, k, disparity);
        if (table_valid[r][symbol]) begin
          fail($sformatf("reference encoder gives code %03h twice at RD %0d", symbol, r));
        end
        if ((table_valid[0][symbol] || table_valid[1][symbol]) && (table_byte[symbol] != value || table_k[symbol] != k)) begin
          fail($sformatf("reference encoder gives code %03h to two symbols", symbol));
        end
        table_valid[r][symbol] = 1'b1;
        table_byte[symbol] = value;
        table_k[symbol] = k;
      end
    end
    for (int r = 0; r < 2; r++) begin
      count = 0;
      for (int code = 0; code < 1024; code++) begin
        count += int'(table_valid[r][code]);
      end
      if (count != 268) begin
        fail($sformatf("reference table has %0d codes at RD %0d", count, r));
      end
    end
    for (int code = 0; code < 1024; code++) begin
      if (!table_valid[0][code] && !table_valid[1][code] && $countones(10'(code)) == 5) begin
        invalid_balanced.push_back(code);
      end
    end
  endtask

  // known answers from the published tables (abcdei fghj)
  task automatic check_known_answers();
    // byte, K, starting RD (1 = plus), code
    logic [19:0] answers [12] = '{
      {8'hBC, 1'b1, 1'b0, 10'b0011111010},
      {8'hBC, 1'b1, 1'b1, 10'b1100000101},
      {8'hB5, 1'b0, 1'b0, 10'b1010101010},
      {8'h4A, 1'b0, 1'b0, 10'b0101010101},
      {8'h00, 1'b0, 1'b0, 10'b1001110100},
      {8'h00, 1'b0, 1'b1, 10'b0110001011},
      {8'hF1, 1'b0, 1'b0, 10'b1000110111},
      {8'hF1, 1'b0, 1'b1, 10'b1000110001},
      {8'hEB, 1'b0, 1'b1, 10'b1101001000},
      {8'hFC, 1'b1, 1'b0, 10'b0011111000},
      {8'hF7, 1'b1, 1'b0, 10'b1110101000},
      {8'h67, 1'b0, 1'b0, 10'b1110001100}};
    logic disparity;
    foreach (answers[i]) begin
      disparity = answers[i][10];
      if (encode(answers[i][19:12], answers[i][11], disparity) != to_symbol(answers[i][9:0])) begin
        fail($sformatf("reference encoder: known answer %0d", i));
      end
    end
  endtask

  // reference scrambler, eight steps
  function automatic logic [7:0] scramble_key(inout logic [15:0] state);
    logic [7:0] key;
    for (int step = 0; step < 8; step++) begin
      key[step] = state[15];
      state = {state[14:0], state[15] ^ state[4] ^ state[3] ^ state[2]};
    end
    return key;
  endfunction

  // reference transmitter and packer of one stream
  class stream_model;
    logic        disparity_plus = 1'b0;
    logic [15:0] scrambler = 16'hFFFF;
    logic        tx_scramble = 1'b1;
    logic        rx_descramble = 1'b1;
    int          bytes_per_pixel = 4;
    logic [9:0]  symbols [$];
    logic [63:0] words [$];
    int          code_errors = 0;
    int          disparity_errors = 0;

    // packer state
    logic [7:0]  pixel_bytes [$];
    logic        pixel_k [$];
    logic        pixel_error [$];
    logic        marker_pending = 1'b0;
    logic        pixel_marker = 1'b0;

    function void emit();
      logic [63:0] word;
      word = 64'd0;
      for (int i = 0; i < bytes_per_pixel; i++) begin
        if (i < pixel_bytes.size()) begin
          word[8*i +: 8] = pixel_bytes[i];
          word[40+i] = pixel_k[i];
          word[45+i] = pixel_error[i];
        end else begin
          word[45+i] = 1'b1;
        end
      end
      word[50] = pixel_marker;
      words.push_back(word);
      pixel_bytes.delete();
      pixel_k.delete();
      pixel_error.delete();
      pixel_marker = 1'b0;
    endfunction

    function void pack(input logic [7:0] value, input logic k, input logic error);
      if (pixel_bytes.size() == 0) begin
        pixel_marker = marker_pending;
        marker_pending = 1'b0;
      end
      pixel_bytes.push_back(value);
      pixel_k.push_back(k);
      pixel_error.push_back(error);
      if (pixel_bytes.size() == bytes_per_pixel) begin
        emit();
      end
    endfunction

    function void restart(input logic marker);
      if (pixel_bytes.size() != 0) begin
        emit();
      end
      if (marker) begin
        marker_pending = 1'b1;
      end
    endfunction

    // lock lost: the pixel being filled is dropped
    function void drop();
      pixel_bytes.delete();
      pixel_k.delete();
      pixel_error.delete();
      pixel_marker = 1'b0;
      marker_pending = 1'b0;
    endfunction

    function void send_comma();
      symbols.push_back(encode(COMMA, 1'b1, disparity_plus));
      scrambler = 16'hFFFF;
      restart(1'b0);
    endfunction

    function void send_marker();
      logic [7:0] key;
      symbols.push_back(encode(MARKER, 1'b1, disparity_plus));
      key = scramble_key(scrambler);
      restart(1'b1);
    endfunction

    function void send_k(input logic [7:0] code);
      logic [7:0] key;
      symbols.push_back(encode(code, 1'b1, disparity_plus));
      key = scramble_key(scrambler);
      pack(code, 1'b1, 1'b0);
    endfunction

    // a data byte, optionally sent with the wrong running disparity
    function void send_data(input logic [7:0] value, input logic wrong_disparity);
      logic [7:0] key;
      logic [7:0] line;
      logic       other;
      logic [9:0] right;
      logic [9:0] wrong;
      logic       error;

      key = scramble_key(scrambler);
      line = value ^ (tx_scramble ? key : 8'h00);
      other = ~disparity_plus;
      right = encode(line, 1'b0, other);
      other = disparity_plus;
      wrong = encode(line, 1'b0, other);
      error = wrong_disparity && (right != wrong);
      if (error) begin
        disparity_plus = ~disparity_plus;
        disparity_errors++;
      end
      symbols.push_back(encode(line, 1'b0, disparity_plus));
      pack(line ^ (rx_descramble ? key : 8'h00), 1'b0, error);
    endfunction

    // a code outside the table with five ones, so the running disparity holds
    function void send_code_error(input logic [9:0] code);
      logic [7:0] key;
      key = scramble_key(scrambler);
      symbols.push_back(code);
      code_errors++;
      pack(8'h00, 1'b0, 1'b1);
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // lane back end, units chained as in the lane

  logic        rst_n;
  logic [9:0]  symbol;
  logic        symbol_valid;
  logic        word_lock;
  logic [1:0]  bpp;
  logic        descramble;
  logic        counter_clear;

  logic        decoded_valid;
  logic [7:0]  decoded_byte;
  logic        decoded_k;
  logic        code_error;
  logic        disparity_error;
  logic        decoded_comma;
  logic        decoded_marker;

  vborx_decoder u_decoder (
    .clk                 (qclk),
    .rst_n               (rst_n),
    .symbol              (symbol),
    .symbol_valid        (symbol_valid),
    .word_lock           (word_lock),
    .out_valid           (decoded_valid),
    .out_byte            (decoded_byte),
    .out_k               (decoded_k),
    .out_code_error      (code_error),
    .out_disparity_error (disparity_error),
    .out_comma           (decoded_comma),
    .out_marker          (decoded_marker)
  );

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

  logic        word_valid;
  logic [63:0] word;

  vborx_packer u_packer (
    .clk       (qclk),
    .rst_n     (rst_n),
    .word_lock (word_lock),
    .bpp       (bpp),
    .in_valid  (clear_valid),
    .in_byte   (clear_byte),
    .in_k      (clear_k),
    .in_error  (clear_error),
    .in_comma  (clear_comma),
    .in_marker (clear_marker),
    .out_valid (word_valid),
    .out_word  (word)
  );

  logic [15:0] code_count;
  logic [15:0] disparity_count;

  vborx_error_counter u_code_errors (
    .clk   (qclk),
    .rst_n (rst_n),
    .clear (counter_clear),
    .error (code_error),
    .count (code_count)
  );

  vborx_error_counter u_disparity_errors (
    .clk   (qclk),
    .rst_n (rst_n),
    .clear (counter_clear),
    .error (disparity_error),
    .count (disparity_count)
  );

  logic        wr_en;
  logic [5:0]  wr_addr;
  logic [50:0] wr_data;
  logic [6:0]  wr_gray;

  vborx_write_side u_write (
    .clk        (qclk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .word_valid (word_valid),
    .word       (word),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_gray    (wr_gray)
  );

  // decoder output record
  typedef struct packed {
    logic [7:0] value;
    logic       k;
    logic       code_error;
    logic       disparity_error;
    logic       comma;
    logic       marker;
  } decoded_t;

  decoded_t decoded [$];

  always @(posedge qclk) begin
    if (decoded_valid) begin
      decoded.push_back('{decoded_byte, decoded_k, code_error, disparity_error, decoded_comma, decoded_marker});
    end
  end

  // SRAM word check, address order and the Gray pointer one cycle behind
  logic [63:0] expected_words [$];
  logic        check_words = 1'b0;
  int          words_checked = 0;
  int          writes = 0;
  int          symbols_unit = 0;
  int          word_latency [$];
  int          last_symbol_cycle = 0;
  int          cycle = 0;

  always @(posedge qclk) begin
    cycle <= cycle + 1;
  end

  always @(negedge qclk) begin
    if (rst_n) begin
      if (wr_gray != (7'(writes) ^ (7'(writes) >> 1))) begin
        fail($sformatf("wr_gray %02h after %0d writes", wr_gray, writes));
      end
      if (wr_en) begin
        if (wr_addr != 6'(writes)) begin
          fail($sformatf("wr_addr %0d at write %0d", wr_addr, writes));
        end
        if (check_words) begin
          if (expected_words.size() == 0) begin
            fail($sformatf("unexpected word %016h", wr_data));
          end else begin
            logic [63:0] expected;
            expected = expected_words.pop_front();
            if (wr_data !== expected) begin
              fail($sformatf("word %0d: %016h, expected %016h", words_checked, wr_data, expected));
            end
            words_checked++;
          end
        end
        writes = writes + 1;
      end
    end else begin
      writes = 0;
    end
  end

  // symbol driver: each cycle a symbol with probability density/100
  task automatic drive(input logic [9:0] symbols [$], input int density);
    while (symbols.size() != 0) begin
      @(negedge qclk);
      if ($urandom_range(99) < density) begin
        symbol = symbols.pop_front();
        symbol_valid = 1'b1;
        symbols_unit++;
      end else begin
        symbol = 10'($urandom);
        symbol_valid = 1'b0;
      end
    end
    @(negedge qclk);
    symbol_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge qclk);
      symbol_valid = 1'b0;
    end
  endtask

  task automatic relock();
    idle(8);
    word_lock = 1'b0;
    idle(3);
    word_lock = 1'b1;
  endtask

  // every code at both starting disparities
  task automatic test_decoder_table();
    stream_model lead;
    logic [9:0]  symbols [$];
    decoded_t    result;
    logic        expect_code_error;
    logic        expect_disparity_error;
    int          cases = 0;

    for (int r = 0; r < 2; r++) begin
      for (int code = 0; code < 1024; code++) begin
        relock();
        decoded.delete();
        // the first symbol after lock sets the running disparity to r
        lead = new();
        lead.disparity_plus = (r == 1) ? 1'b0 : 1'b1;
        lead.send_comma();
        symbols = lead.symbols;
        symbols.push_back(10'(code));
        drive(symbols, 100);
        idle(4);
        if (decoded.size() != 2) begin
          fail($sformatf("decoder gave %0d symbols for code %03h", decoded.size(), code));
          continue;
        end
        if (decoded[0].disparity_error || decoded[0].code_error || !decoded[0].comma) begin
          fail("lead comma flagged");
        end
        result = decoded[1];
        expect_code_error = !table_valid[0][code] && !table_valid[1][code];
        expect_disparity_error = !table_valid[r][code] && table_valid[1-r][code];
        if (result.code_error != expect_code_error || result.disparity_error != expect_disparity_error) begin
          fail($sformatf("code %03h at RD %0d: code error %0d disparity error %0d", code, r, result.code_error, result.disparity_error));
        end
        if (!expect_code_error && (result.value != table_byte[code] || result.k != table_k[code])) begin
          fail($sformatf("code %03h decoded %02h k %0d, expected %02h k %0d", code, result.value, result.k, table_byte[code], table_k[code]));
        end
        if (expect_code_error && (result.value != 8'h00 || result.k)) begin
          fail($sformatf("code error %03h gave byte %02h k %0d", code, result.value, result.k));
        end
        if (result.comma != (!expect_code_error && table_k[code] && table_byte[code] == COMMA)) begin
          fail($sformatf("comma flag of %03h", code));
        end
        if (result.marker != (!expect_code_error && table_k[code] && table_byte[code] == MARKER)) begin
          fail($sformatf("marker flag of %03h", code));
        end
        cases++;
      end
    end
    $display("decoder table: %0d cases", cases);
  endtask

  // random blocks with K codes, cut pixels and errors
  task automatic test_stream(input int bytes_per_pixel, input logic rx_descramble, input logic tx_scramble, input int blocks, input int density);
    stream_model model;
    int          expected_code_errors;
    int          expected_disparity_errors;
    int          start_checked;

    model = new();
    model.bytes_per_pixel = bytes_per_pixel;
    model.rx_descramble = rx_descramble;
    model.tx_scramble = tx_scramble;
    model.disparity_plus = 1'($urandom);
    bpp = 2'(bytes_per_pixel - 3);
    descramble = rx_descramble;
    relock();
    @(negedge qclk);
    counter_clear = 1'b1;
    @(negedge qclk);
    counter_clear = 1'b0;

    for (int block = 0; block < blocks; block++) begin
      int pixels;
      model.send_comma();
      if ($urandom_range(3) != 0) begin
        model.send_marker();
      end
      pixels = $urandom_range(2, 12) * bytes_per_pixel + (($urandom_range(3) == 0) ? $urandom_range(1, bytes_per_pixel - 1) : 0);
      for (int i = 0; i < pixels; i++) begin
        int choice;
        choice = $urandom_range(99);
        if (choice < 3) begin
          int index;
          do begin
            index = $urandom_range(11);
          end while (index == 3 || index == 5);
          model.send_k(k_code(index));
        end else if (choice < 5) begin
          model.send_code_error(10'(invalid_balanced[$urandom_range(invalid_balanced.size() - 1)]));
        end else if (choice < 8) begin
          model.send_data(8'($urandom), 1'b1);
        end else begin
          model.send_data(8'($urandom), 1'b0);
        end
      end
      // a marker in the middle of a pixel now and then, and a comma after a
      // marker, which keeps the marker for the next pixel
      if ($urandom_range(4) == 0) begin
        model.send_marker();
        model.send_data(8'($urandom), 1'b0);
      end
      if ($urandom_range(4) == 0) begin
        model.send_marker();
        model.send_comma();
        model.send_data(8'($urandom), 1'b0);
      end
    end
    // end the last pixel so that every expected word leaves
    model.send_comma();
    foreach (model.words[i]) begin
      expected_words.push_back(model.words[i]);
    end
    start_checked = words_checked;
    check_words = 1'b1;
    drive(model.symbols, density);
    model.symbols.delete();
    idle(8);
    if (expected_words.size() != 0) begin
      fail($sformatf("%0d words not written", expected_words.size()));
      expected_words.delete();
    end
    if (code_count != 16'(model.code_errors) || disparity_count != 16'(model.disparity_errors)) begin
      fail($sformatf("counters %0d %0d, expected %0d %0d", code_count, disparity_count, model.code_errors, model.disparity_errors));
    end
    $display("stream %0d bytes, descramble %0d, scramble %0d: %0d words, %0d code errors, %0d disparity errors",
             bytes_per_pixel, rx_descramble, tx_scramble, words_checked - start_checked, model.code_errors, model.disparity_errors);
  endtask

  // a pixel cut by a lock loss is dropped, and the next lock starts clean
  task automatic test_lock_loss();
    stream_model model;

    model = new();
    model.bytes_per_pixel = 5;
    bpp = 2'd2;
    descramble = 1'b1;
    relock();
    model.send_comma();
    model.send_marker();
    for (int i = 0; i < 13; i++) begin
      model.send_data(8'($urandom), 1'b0);
    end
    foreach (model.words[i]) begin
      expected_words.push_back(model.words[i]);
    end
    check_words = 1'b1;
    drive(model.symbols, 60);
    model.symbols.delete();
    idle(6);
    // three bytes and no marker are held now; the lock loss drops them
    word_lock = 1'b0;
    model.drop();
    idle(4);
    word_lock = 1'b1;
    model.words.delete();
    model.send_comma();
    for (int i = 0; i < 10; i++) begin
      model.send_data(8'($urandom), 1'b0);
    end
    model.send_comma();
    foreach (model.words[i]) begin
      expected_words.push_back(model.words[i]);
    end
    drive(model.symbols, 60);
    model.symbols.delete();
    idle(8);
    if (expected_words.size() != 0) begin
      fail($sformatf("lock loss: %0d words not written", expected_words.size()));
      expected_words.delete();
    end
  endtask

  // saturation and clear
  task automatic test_saturation();
    logic [9:0] symbols [$];
    stream_model model;

    check_words = 1'b0;
    relock();
    @(negedge qclk);
    counter_clear = 1'b1;
    @(negedge qclk);
    counter_clear = 1'b0;
    model = new();
    model.send_comma();
    symbols = model.symbols;
    repeat (65540) begin
      symbols.push_back(10'(invalid_balanced[0]));
    end
    drive(symbols, 100);
    idle(6);
    if (code_count != 16'hFFFF) begin
      fail($sformatf("code error counter at %0d after 65540 errors", code_count));
    end
    @(negedge qclk);
    counter_clear = 1'b1;
    @(negedge qclk);
    counter_clear = 1'b0;
    @(negedge qclk);
    if (code_count != 16'd0) begin
      fail("clear left the counter set");
    end
  endtask

  // pipeline latency from a pixel's last symbol at the decoder's input to wr_en
  task automatic test_latency();
    stream_model model;
    int          start;

    model = new();
    model.bytes_per_pixel = 3;
    bpp = 2'd0;
    check_words = 1'b1;
    relock();
    model.send_comma();
    model.send_data(8'h11, 1'b0);
    model.send_data(8'h22, 1'b0);
    foreach (model.words[i]) begin
      expected_words.push_back(model.words[i]);
    end
    drive(model.symbols, 100);
    model.symbols.delete();
    model.send_data(8'h33, 1'b0);
    expected_words.push_back(model.words[0]);
    @(negedge qclk);
    symbol = model.symbols[model.symbols.size() - 1];
    symbol_valid = 1'b1;
    start = cycle;
    @(negedge qclk);
    symbol_valid = 1'b0;
    while (!wr_en) begin
      @(negedge qclk);
    end
    $display("latency from symbol at the decoder to wr_en: %0d cycles", cycle - start);
    if (cycle - start != 4) begin
      fail($sformatf("latency %0d cycles", cycle - start));
    end
    idle(3);
  endtask

  task automatic run_units();
    build_table();
    check_known_answers();
    rst_n = 1'b0;
    symbol = '0;
    symbol_valid = 1'b0;
    word_lock = 1'b0;
    bpp = 2'd1;
    descramble = 1'b1;
    counter_clear = 1'b0;
    repeat (4) @(negedge qclk);
    rst_n = 1'b1;
    check_words = 1'b0;
    test_decoder_table();
    test_latency();
    for (int b = 3; b <= 5; b++) begin
      test_stream(b, 1'b1, 1'b1, 60, 40);
      test_stream(b, 1'b1, 1'b1, 30, 100);
    end
    test_stream(4, 1'b0, 1'b1, 20, 50);
    test_stream(4, 1'b0, 1'b0, 20, 50);
    test_lock_loss();
    test_saturation();
    $display("units: %0d words checked, %0d symbols", words_checked, symbols_unit);
  endtask

  // -------------------------------------------------------------------------
  // quad

  logic                  qrst_n;
  logic [16*LANES-1:0]   afe_data;
  logic [LANES-1:0]      quad_wr_en;
  logic [6*LANES-1:0]    quad_wr_addr;
  logic [51*LANES-1:0]   quad_wr_data;
  logic [7*LANES-1:0]    quad_wr_gray;
  logic [LANES-1:0]      lane_bit_lock;
  logic [LANES-1:0]      lane_word_lock;
  logic                  cfg_req;
  logic [31:0]           cfg_data;
  logic                  cfg_ack;
  logic                  cfg_want;
  logic                  stat_req;
  logic                  stat_ack;
  logic [48*LANES-1:0]   stat_data;
  logic [3:0]            scan_out;

  vborx_quad #(
    .LANES_PER_QUAD (LANES)
  ) u_quad (
    .qclk           (qclk),
    .qrst_n         (qrst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .afe_data       (afe_data),
    .wr_en          (quad_wr_en),
    .wr_addr        (quad_wr_addr),
    .wr_data        (quad_wr_data),
    .wr_gray        (quad_wr_gray),
    .lane_bit_lock  (lane_bit_lock),
    .lane_word_lock (lane_word_lock),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_want       (cfg_want),
    .stat_req       (stat_req),
    .stat_ack       (stat_ack),
    .stat_data      (stat_data)
  );

  // line bits of each lane, four samples a bit; commas fill the line
  // whenever a lane's queue runs low, so a locked lane never sees a gap
  // Queue arrays are sized to a power of two: Verilator 5.046 empties a
  // queue on pop_front through an index into an array of three or five.
  localparam int SLOTS = 8;

  logic             line_bits [SLOTS][$];
  logic [LANES-1:0] invert = '0;
  logic             line_running = 1'b0;
  stream_model      lane_model [LANES];

  task automatic put_symbols(input int k, input logic [9:0] symbols [$]);
    foreach (symbols[i]) begin
      for (int b = 0; b < 10; b++) begin
        line_bits[k].push_back(symbols[i][b]);
      end
    end
  endtask

  always @(negedge qclk) begin
    logic [16*LANES-1:0] samples;
    logic                value;
    samples = '0;
    for (int k = 0; k < LANES; k++) begin
      if (line_running && line_bits[k].size() < 40) begin
        lane_model[k].send_comma();
        put_symbols(k, lane_model[k].symbols);
        lane_model[k].symbols.delete();
      end
      for (int j = 0; j < 4; j++) begin
        value = (line_running && line_bits[k].size() != 0) ? line_bits[k].pop_front() : 1'b0;
        for (int m = 0; m < 4; m++) begin
          samples[16*k + 4*j + m] = value ^ invert[k];
        end
      end
    end
    afe_data = samples;
  end

  // register side of the handshakes, on aclk
  logic [1:0] ack_sync = '0;
  logic [1:0] want_sync = '0;
  logic [1:0] stat_sync = '0;

  always @(posedge aclk) begin
    ack_sync <= {ack_sync[0], cfg_ack};
    want_sync <= {want_sync[0], cfg_want};
    stat_sync <= {stat_sync[0], stat_ack};
  end

  logic [31:0] settings;
  int          transfers = 0;

  task automatic send_config();
    @(posedge aclk);
    while (ack_sync[1]) @(posedge aclk);
    cfg_data <= settings;
    @(posedge aclk);
    cfg_req <= 1'b1;
    while (!ack_sync[1]) @(posedge aclk);
    cfg_req <= 1'b0;
    while (ack_sync[1]) @(posedge aclk);
    transfers++;
  endtask

  task automatic take_snapshot(output logic [48*LANES-1:0] snapshot);
    @(posedge aclk);
    while (stat_sync[1]) @(posedge aclk);
    stat_req <= 1'b1;
    while (!stat_sync[1]) @(posedge aclk);
    snapshot = stat_data;
    stat_req <= 1'b0;
    while (stat_sync[1]) @(posedge aclk);
  endtask

  // SRAM words of each lane, matched from the first marker word found in
  // the expected stream
  logic [63:0] lane_expected [SLOTS][$];
  logic        lane_matched [LANES];
  int          lane_words [LANES];
  logic        quad_check = 1'b0;

  always @(negedge qclk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!qrst_n || !quad_check) begin
        lane_matched[k] = 1'b0;
      end else if (quad_wr_en[k]) begin
        logic [63:0] observed;
        observed = {13'd0, quad_wr_data[51*k +: 51]};
        if (!lane_matched[k]) begin
          if (observed[50]) begin
            int found;
            found = -1;
            foreach (lane_expected[k][i]) begin
              if (found < 0 && lane_expected[k][i] == observed) begin
                found = i;
              end
            end
            if (found >= 0) begin
              for (int i = 0; i <= found; i++) begin
                void'(lane_expected[k].pop_front());
              end
              lane_matched[k] = 1'b1;
              lane_words[k]++;
            end
          end
        end else if (lane_expected[k].size() == 0) begin
          fail($sformatf("lane %0d: unexpected word %016h", k, observed));
        end else begin
          logic [63:0] expected;
          expected = lane_expected[k].pop_front();
          if (observed !== expected) begin
            fail($sformatf("lane %0d: word %016h, expected %016h", k, observed, expected));
          end
          lane_words[k]++;
        end
      end
    end
  end

  // alignment blocks on every lane, with optional code errors on lane 0
  task automatic queue_blocks(input int blocks, input int code_errors_lane0);
    for (int k = 0; k < LANES; k++) begin
      for (int block = 0; block < blocks; block++) begin
        lane_model[k].send_comma();
        lane_model[k].send_marker();
        for (int i = 0; i < 48 * lane_model[k].bytes_per_pixel; i++) begin
          if (k == 0 && block == 0 && i >= 20 && i < 20 + code_errors_lane0) begin
            lane_model[k].send_code_error(10'(invalid_balanced[i % invalid_balanced.size()]));
          end else begin
            lane_model[k].send_data(8'($urandom), 1'b0);
          end
        end
      end
      foreach (lane_model[k].words[i]) begin
        lane_expected[k].push_back(lane_model[k].words[i]);
      end
      lane_model[k].words.delete();
      put_symbols(k, lane_model[k].symbols);
      lane_model[k].symbols.delete();
    end
  endtask

  // clock pattern first, the lanes at different bit offsets
  task automatic queue_training(input int symbols);
    logic [9:0] clock_pattern [$];
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < 3 * k + 1; b++) begin
        line_bits[k].push_back(b[0]);
      end
      for (int i = 0; i < symbols; i++) begin
        clock_pattern.push_back(encode(8'h4A, 1'b0, lane_model[k].disparity_plus));
      end
      put_symbols(k, clock_pattern);
      clock_pattern.delete();
    end
  endtask

  // until only filling commas are queued, and the pipeline is empty
  task automatic wait_drained();
    int longest;
    do begin
      @(negedge qclk);
      longest = 0;
      for (int k = 0; k < LANES; k++) begin
        if (line_bits[k].size() > longest) begin
          longest = line_bits[k].size();
        end
      end
    end while (longest > 60);
    repeat (40) @(negedge qclk);
  endtask

  task automatic check_snapshot(input string label, input int code_errors_lane0);
    logic [48*LANES-1:0] snapshot;
    take_snapshot(snapshot);
    for (int k = 0; k < LANES; k++) begin
      logic [47:0] lane;
      lane = snapshot[48*k +: 48];
      if (lane[15:0] != 16'((k == 0) ? code_errors_lane0 : 0) || lane[31:16] != 16'd0) begin
        fail($sformatf("%s: lane %0d counters %0d %0d", label, k, lane[15:0], lane[31:16]));
      end
      if (!lane[32] || !lane[33]) begin
        fail($sformatf("%s: lane %0d snapshot lock %0d %0d", label, k, lane[32], lane[33]));
      end
    end
    $display("snapshot %s: lane 0 code errors %0d", label, snapshot[15:0]);
  endtask

  task automatic run_quad();
    int quad_words;

    build_table();
    qrst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_data = 32'd0;
    stat_req = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lane_matched[k] = 1'b0;
      lane_words[k] = 0;
      lane_model[k] = new();
      lane_model[k].bytes_per_pixel = 5;
    end
    repeat (6) @(negedge qclk);
    if (cfg_want !== 1'b1 || cfg_ack !== 1'b0 || stat_ack !== 1'b0 || quad_wr_en !== '0 || scan_out !== 4'd0) begin
      fail("quad outputs in reset");
    end
    qrst_n = 1'b1;

    // 5 bytes, descramble, three commas, lane 1 inverted
    settings = 32'd0;
    settings[1] = 1'b1;
    settings[6:5] = 2'd2;
    settings[7] = 1'b1;
    settings[10:8] = 3'd2;
    settings[14:11] = 4'd8;
    invert[1] = 1'b1;
    while (!want_sync[1]) @(posedge aclk);
    send_config();
    repeat (4) @(posedge aclk);
    if (cfg_want) begin
      fail("cfg_want still high after the first configuration");
    end

    // training, then blocks
    queue_training(120);
    quad_check = 1'b1;
    line_running = 1'b1;
    queue_blocks(6, 0);
    wait_drained();
    if (lane_bit_lock != '1 || lane_word_lock != '1) begin
      fail($sformatf("lanes not locked: bit %b word %b", lane_bit_lock, lane_word_lock));
    end
    check_snapshot("after training", 0);

    // code errors on lane 0, a resend that must not clear, a toggle that must
    queue_blocks(2, 3);
    wait_drained();
    check_snapshot("after errors", 3);
    send_config();
    check_snapshot("after resend", 3);
    settings[15] = ~settings[15];
    send_config();
    check_snapshot("after clear", 0);

    // register side reset in the middle of a transfer: cfg_req falls at
    // once, and the next transfer waits for 16 aclk cycles of cfg_ack low
    queue_blocks(2, 2);
    wait_drained();
    @(posedge aclk);
    cfg_data <= settings;
    @(posedge aclk);
    cfg_req <= 1'b1;
    repeat (2) @(posedge aclk);
    cfg_req <= 1'b0;
    begin
      int quiet;
      quiet = 0;
      while (quiet < 16) begin
        @(posedge aclk);
        quiet = ack_sync[1] ? 0 : quiet + 1;
      end
    end
    check_snapshot("after register side reset", 2);
    settings[15] = ~settings[15];
    send_config();
    check_snapshot("after clear", 0);

    // quad reset alone, mid-traffic: the quad asks again and relocks
    queue_blocks(4, 0);
    repeat (500) @(negedge qclk);
    quad_check = 1'b0;
    qrst_n = 1'b0;
    repeat (3) @(negedge qclk);
    if (!cfg_want || lane_word_lock != '0) begin
      fail("quad reset: cfg_want low or lanes locked");
    end
    qrst_n = 1'b1;
    while (!want_sync[1]) @(posedge aclk);
    send_config();

    // a snapshot between bit lock and word lock
    begin
      int                  waited;
      logic [48*LANES-1:0] snapshot;
      waited = 0;
      while ((lane_bit_lock != '1 || lane_word_lock != '0) && waited < 3000) begin
        @(negedge qclk);
        waited++;
      end
      if (waited == 3000) begin
        fail("no time with bit lock and without word lock after the quad reset");
      end
      take_snapshot(snapshot);
      for (int k = 0; k < LANES; k++) begin
        if (snapshot[48*k + 32 +: 2] != 2'b01) begin
          fail($sformatf("lane %0d: snapshot lock bits %b between bit and word lock", k, snapshot[48*k + 32 +: 2]));
        end
      end
    end

    for (int k = 0; k < LANES; k++) begin
      lane_expected[k].delete();
    end
    quad_check = 1'b1;
    queue_blocks(5, 0);
    wait_drained();
    check_snapshot("after quad reset", 0);

    quad_words = 0;
    for (int k = 0; k < LANES; k++) begin
      quad_words += lane_words[k];
      if (lane_words[k] < 600) begin
        fail($sformatf("lane %0d: only %0d words matched", k, lane_words[k]));
      end
    end
    $display("quad: %0d lanes, %0d words matched, %0d configuration transfers", LANES, quad_words, transfers);
  endtask

  // -------------------------------------------------------------------------

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    qrst_n = 1'b0;
    rst_n = 1'b0;
    if (test == "all" || test == "units") begin
      run_units();
    end
    if (test == "all" || test == "quad") begin
      run_quad();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
