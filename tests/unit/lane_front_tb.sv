// Unit testbench of the lane receive front end
`timescale 1ps / 1ps

module lane_front_tb;

  localparam int PERIOD = 1000;

  // clock and DUT
  logic        qclk = 1'b0;
  logic        rst_n;
  logic [15:0] samples;
  logic        polarity;
  logic [3:0]  phase_threshold;
  logic [2:0]  commas_minus1;
  logic [9:0]  symbol;
  logic        symbol_valid;
  logic        bit_lock;
  logic        word_lock;
  logic [1:0]  phase;
  logic [3:0]  boundary;
  logic [7:0]  phase_steps;

  always #(PERIOD / 2) qclk = ~qclk;

  vborx_lane_front dut (
    .qclk            (qclk),
    .rst_n           (rst_n),
    .samples         (samples),
    .polarity        (polarity),
    .phase_threshold (phase_threshold),
    .commas_minus1   (commas_minus1),
    .symbol          (symbol),
    .symbol_valid    (symbol_valid),
    .bit_lock        (bit_lock),
    .word_lock       (word_lock),
    .phase           (phase),
    .boundary        (boundary),
    .phase_steps     (phase_steps)
  );

  // 8b/10b tables, RD- column, written abcdei and fghj
  string six_table [32] = '{
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"
  };
  string four_table [8] = '{"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};

  function automatic logic [5:0] six_bits(string code);
    logic [5:0] value;
    for (int i = 0; i < 6; i++) begin
      value[i] = (code[i] == "1");
    end
    return value;
  endfunction

  function automatic logic [3:0] four_bits(string code);
    logic [3:0] value;
    for (int i = 0; i < 4; i++) begin
      value[i] = (code[i] == "1");
    end
    return value;
  endfunction

  // encoder state
  bit running_negative;

  function automatic logic [9:0] encode(logic [7:0] data, bit control);
    logic [5:0] six;
    logic [3:0] four;
    int         x;
    int         y;
    bit         six_balanced;
    bit         four_balanced;
    x = int'(data[4:0]);
    y = int'(data[7:5]);

    // 5b/6b
    six          = control ? 6'b111100 : six_bits(six_table[x]);
    six_balanced = $countones(six) == 3;
    if (!running_negative && (!six_balanced || (x == 7 && !control))) begin
      six = ~six;
    end
    if (!six_balanced) begin
      running_negative = !running_negative;
    end

    // 3b/4b
    four = four_bits(four_table[y]);
    if (y == 7 && !control) begin
      if ((running_negative && (x == 17 || x == 18 || x == 20)) || (!running_negative && (x == 11 || x == 13 || x == 14))) begin
        four = 4'b1110;
      end
    end
    if (y == 7 && control) begin
      four = 4'b1110;
    end
    four_balanced = $countones(four) == 2;
    if (control && four_balanced && y != 3) begin
      if (running_negative) begin
        four = ~four;
      end
    end else if (!running_negative && (!four_balanced || y == 3)) begin
      four = ~four;
    end
    if (!four_balanced) begin
      running_negative = !running_negative;
    end
    return {four, six};
  endfunction

  // line model, in units of one sample period
  localparam int BLOCK_LENGTH = 194;
  localparam int MODE_CLOCK   = 0;
  localparam int MODE_BLOCKS  = 1;
  localparam int MODE_IDLE    = 2;
  localparam int MODE_NOISE   = 3;

  real        unit_interval;
  real        line_origin;
  real        jitter;
  bit         clock_payload;
  int         comma_burst;
  int         block_number;
  bit         line_inverted;
  int         tx_mode;
  int         block_position;
  bit         line_bits [$];
  real        edge_shift [$];
  logic [9:0] sent [$];
  longint     sent_end_sample [$];
  longint     sample_index;
  int         disrupt_index;

  // Each bit starts at line_origin + k * unit_interval + edge_shift[k].
  function automatic void push_bit(bit value);
    line_bits.push_back(value);
    edge_shift.push_back(jitter * (real'($urandom_range(2000)) / 1000.0 - 1.0));
  endfunction

  function automatic void send_symbol(logic [9:0] code);
    for (int i = 0; i < 10; i++) begin
      push_bit(code[i]);
    end
    sent.push_back(code);
    sent_end_sample.push_back(longint'($floor(line_origin + real'(line_bits.size()) * unit_interval)));
  endfunction

  function automatic void extend_line();
    if (tx_mode == MODE_IDLE) begin
      for (int i = 0; i < 10; i++) begin
        push_bit(1'b0);
      end
    end else if (tx_mode == MODE_CLOCK) begin
      send_symbol(encode(8'h4A, 1'b0));
    end else if (tx_mode == MODE_NOISE) begin
      for (int i = 0; i < 10; i++) begin
        push_bit(1'($urandom));
      end
    end else begin
      if (block_position < comma_burst) begin
        send_symbol(encode(8'hBC, 1'b1));
      end else if (block_position == comma_burst) begin
        send_symbol(encode(8'h7C, 1'b1));
        block_number++;
      end else if (clock_payload && block_position == comma_burst + 1) begin
        send_symbol(encode(8'(block_number), 1'b0));
      end else if (clock_payload) begin
        send_symbol(encode(8'h4A, 1'b0));
      end else begin
        send_symbol(encode(8'($urandom), 1'b0));
      end
      block_position = (block_position + 1) % (BLOCK_LENGTH - 1 + comma_burst);
    end
  endfunction

  function automatic bit line_sample(longint n);
    real position;
    int  k;
    bit  value;
    position = (real'(n) + 0.5 - line_origin) / unit_interval;
    k = int'($floor(position));
    while (line_bits.size() <= k + 1) begin
      extend_line();
    end
    if (k > 0 && real'(n) + 0.5 < line_origin + real'(k) * unit_interval + edge_shift[k]) begin
      k--;
    end else if (real'(n) + 0.5 >= line_origin + real'(k + 1) * unit_interval + edge_shift[k + 1]) begin
      k++;
    end
    value = line_bits[k];
    return value ^ line_inverted;
  endfunction

  // sample driver, 100 ps after the rising edge
  bit     line_running = 1'b0;
  int     cycle = 0;
  longint drive_offset;

  always @(posedge qclk) begin
    #100;
    if (line_running) begin
      drive_offset = longint'(cycle) - sample_index / 16;
      for (int i = 0; i < 16; i++) begin
        samples[i] = line_sample(sample_index + longint'(i));
      end
      sample_index += 16;
    end else begin
      samples = '0;
    end
  end

  // monitor
  int         errors = 0;
  int         wraps_forward;
  int         wraps_backward;
  int         phase_changes;
  int         bit_lock_drops;
  int         word_lock_drops;
  int         word_lock_rises;
  int         bit_lock_rises;
  int         boundary_moves;
  logic [3:0] boundary_last;
  logic [1:0] phase_last;
  logic       bit_lock_last;
  logic       word_lock_last;
  logic [9:0] received [$];
  int         received_cycle [$];
  int         segment_start [$];
  longint     latency_min;
  longint     latency_max;

  always @(negedge qclk) begin
    cycle++;
    if (rst_n) begin
      if (phase != phase_last) begin
        phase_changes++;
      end
      if (bit_lock && phase_last == 2'd3 && phase == 2'd0) begin
        wraps_forward++;
      end
      if (bit_lock && phase_last == 2'd0 && phase == 2'd3) begin
        wraps_backward++;
      end
      if (bit_lock_last && !bit_lock) begin
        bit_lock_drops++;
      end
      if (!bit_lock_last && bit_lock) begin
        bit_lock_rises++;
      end
      if (word_lock_last && !word_lock) begin
        word_lock_drops++;
      end
      if (!word_lock_last && word_lock) begin
        word_lock_rises++;
        segment_start.push_back(received.size());
      end
      if (word_lock && !bit_lock) begin
        $display("ERROR: word lock without bit lock at cycle %0d", cycle);
        errors++;
      end
      if (symbol_valid) begin
        if (!word_lock) begin
          $display("ERROR: symbol valid without word lock at cycle %0d", cycle);
          errors++;
        end
        received.push_back(symbol);
        received_cycle.push_back(cycle);
      end
      if (boundary != boundary_last) begin
        boundary_moves++;
      end
      if (boundary > 4'd9) begin
        $display("ERROR: boundary %0d out of range", boundary);
        errors++;
      end
    end
    phase_last     = phase;
    boundary_last  = boundary;
    bit_lock_last  = bit_lock;
    word_lock_last = word_lock;
  end

  // helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge qclk);
  endtask

  function automatic logic watched(bit word);
    return word ? word_lock : bit_lock;
  endfunction

  task automatic wait_for(string what, bit word, logic level, int limit, output int took);
    took = 0;
    while (watched(word) !== level && took < limit) begin
      @(negedge qclk);
      took++;
    end
    if (watched(word) !== level) begin
      $display("ERROR: %s not seen within %0d cycles", what, limit);
      errors++;
    end
  endtask

  function automatic bit is_comma(logic [9:0] code);
    return code == 10'b0101111100 || code == 10'b1010000011;
  endfunction

  localparam int MATCH_LENGTH = 16;

  // Each locked segment of the output must repeat the sent symbols from
  // some point on, starting with a comma.
  task automatic check_segments(string name, int lock_commas);
    int checked;
    checked = 0;
    for (int s = 0; s < segment_start.size(); s++) begin
      int first;
      int last;
      int match;
      int match_count;
      int mismatches;
      first = segment_start[s];
      last  = (s + 1 < segment_start.size()) ? segment_start[s + 1] : received.size();
      if (last - first < MATCH_LENGTH) begin
        $display("ERROR: %s segment %0d holds only %0d symbols", name, s, last - first);
        errors++;
        continue;
      end
      if (!is_comma(received[first])) begin
        $display("ERROR: %s segment %0d does not start with a comma", name, s);
        errors++;
      end
      match   = -1;
      match_count = 0;
      for (int j = 0; j + MATCH_LENGTH <= sent.size(); j++) begin
        bit same;
        same = 1'b1;
        for (int i = 0; i < MATCH_LENGTH; i++) begin
          if (sent[j + i] != received[first + i]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          match = j;
          match_count++;
        end
      end
      if (match_count != 1) begin
        $display("ERROR: %s segment %0d matches the sent stream %0d times", name, s, match_count);
        errors++;
        continue;
      end
      if (s == 0) begin
        int commas_sent;
        commas_sent = 0;
        for (int j = blocks_index; j <= match; j++) begin
          if (is_comma(sent[j])) begin
            commas_sent++;
          end
        end
        if (lock_commas < 0 && match - blocks_index >= comma_burst) begin
          $display("ERROR: %s word lock after the first comma burst", name);
          errors++;
        end
        if (lock_commas >= 0 && commas_sent != lock_commas) begin
          $display("ERROR: %s word lock after %0d commas, expected %0d", name, commas_sent, lock_commas);
          errors++;
        end
      end
      mismatches = 0;
      for (int i = first; i < last; i++) begin
        int j;
        longint latency;
        j = match + i - first;
        if (j >= sent.size() || (disrupt_index >= 0 && match < disrupt_index && j >= disrupt_index)) begin
          break;
        end
        if (sent[j] != received[i]) begin
          mismatches++;
        end
        latency = longint'(received_cycle[i]) - (sent_end_sample[j] / 16 + drive_offset);
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        checked++;
      end
      if (mismatches != 0) begin
        $display("ERROR: %s segment %0d has %0d wrong symbols", name, s, mismatches);
        errors++;
      end
    end
    $display("%s: %0d symbols compared in %0d segments", name, checked, segment_start.size());
    if (checked < 500) begin
      $display("ERROR: %s compared too few symbols", name);
      errors++;
    end
  endtask

  // scenarios
  localparam int KIND_PLAIN = 0;
  localparam int KIND_IDLE  = 1;
  localparam int KIND_NOISE = 2;
  localparam int KIND_MOVE  = 3;
  localparam int KIND_WIDE  = 4;
  localparam int KIND_BURST = 5;

  int blocks_index;

  int passed = 0;
  int failed = 0;

  task automatic run_scenario(string name, real ppm, real offset, real jitter_peak, bit inverted, int threshold, int commas, int kind);
    int took;
    int errors_before;
    int lock_commas;
    errors_before = errors;

    // reset and line set-up
    rst_n           = 1'b0;
    polarity        = inverted;
    phase_threshold = 4'(threshold);
    commas_minus1   = 3'(commas - 1);
    line_running    = 1'b0;
    wait_cycles(4);
    if (bit_lock || word_lock || symbol_valid || phase_steps != 8'd0 || boundary != 4'd0) begin
      $display("ERROR: %s outputs not at their reset values during reset", name);
      errors++;
    end
    line_bits.delete();
    edge_shift.delete();
    sent.delete();
    sent_end_sample.delete();
    received.delete();
    received_cycle.delete();
    segment_start.delete();
    unit_interval    = 4.0 * (1.0 - ppm * 1.0e-6);
    line_origin      = real'(sample_index) - offset;
    line_inverted    = inverted;
    running_negative = 1'b1;
    tx_mode          = MODE_CLOCK;
    block_position   = 0;
    block_number     = 0;
    jitter           = jitter_peak;
    clock_payload    = kind == KIND_MOVE;
    comma_burst      = (kind == KIND_BURST) ? 10 : 1;
    disrupt_index    = -1;
    // five extra bits move the first boundary, so that a slip is needed
    if (kind == KIND_BURST) begin
      for (int i = 0; i < 5; i++) begin
        push_bit(1'(i));
      end
    end
    line_running     = 1'b1;
    wait_cycles(8);
    rst_n           = 1'b1;
    wraps_forward   = 0;
    wraps_backward  = 0;
    phase_changes   = 0;
    bit_lock_drops  = 0;
    word_lock_drops = 0;
    word_lock_rises = 0;
    bit_lock_rises  = 0;
    boundary_moves  = 0;
    latency_min     = 1000;
    latency_max     = -1000;

    // bit lock on the clock pattern
    if (kind == KIND_WIDE) begin
      wait_cycles(1000);
      if (bit_lock_rises != 0) begin
        $display("ERROR: %s bit lock taken at 5000 ppm", name);
        errors++;
      end
    end else begin
      wait_for("bit lock", 1'b0, 1'b1, 520, took);
      $display("%s: bit lock %0d cycles after reset", name, took);
      wait_cycles(300);
    end
    if (word_lock) begin
      $display("ERROR: %s word lock on the clock pattern", name);
      errors++;
    end

    // A 5000 ppm offset moves the phase about 20 times a window, so bit
    // lock must never be taken.
    if (kind == KIND_WIDE) begin
      if (bit_lock_drops != 0 || phase_changes < 40) begin
        $display("ERROR: %s picker did not follow the offset", name);
        errors++;
      end
      if (errors == errors_before) begin
        passed++;
        $display("%s: PASS", name);
      end else begin
        failed++;
        $display("%s: FAIL", name);
      end
      return;
    end

    // word lock on alignment blocks
    blocks_index = sent.size();
    tx_mode = MODE_BLOCKS;
    wait_for("word lock", 1'b1, 1'b1, 500 * (commas + 2), took);
    $display("%s: word lock %0d cycles after blocks start, boundary %0d", name, took, boundary);
    // One consistent comma stream needs one slip at most, also in a burst.
    if (boundary_moves != ((boundary != 4'd0) ? 1 : 0)) begin
      $display("ERROR: %s boundary moved %0d times before word lock", name, boundary_moves);
      errors++;
    end
    // The comma that slips counts, but lock waits for an aligned comma.
    lock_commas = (boundary != 4'd0 && commas == 1) ? 2 : commas;
    // Commas in symbols cut while a slip runs are not counted.
    if (kind == KIND_BURST) begin
      lock_commas = -1;
    end
    wait_cycles(3000);
    if (bit_lock_drops != 0 || word_lock_drops != 0) begin
      $display("ERROR: %s lost lock in steady traffic (bit %0d, word %0d)", name, bit_lock_drops, word_lock_drops);
      errors++;
    end

    // disturbances
    if (kind == KIND_IDLE) begin
      disrupt_index = sent.size();
      tx_mode = MODE_IDLE;
      wait_cycles(40);
      if (bit_lock || word_lock) begin
        $display("ERROR: %s lock held through 40 idle cycles", name);
        errors++;
      end
      tx_mode = MODE_BLOCKS;
      wait_for("bit lock again", 1'b0, 1'b1, 600, took);
      $display("%s: bit lock again after %0d cycles", name, took);
      wait_for("word lock again", 1'b1, 1'b1, 500 * (commas + 2), took);
      $display("%s: word lock again after %0d cycles", name, took);
      wait_cycles(1500);
    end
    // Random bits in place of symbols must end word lock through invalid
    // codes, while bit lock holds.
    if (kind == KIND_NOISE) begin
      disrupt_index = sent.size();
      tx_mode = MODE_NOISE;
      wait_for("word lock loss", 1'b1, 1'b0, 400, took);
      $display("%s: word lock lost %0d cycles after random bits start", name, took);
      tx_mode = MODE_BLOCKS;
    end
    if (kind == KIND_MOVE) begin
      disrupt_index = sent.size();
      push_bit(line_bits[line_bits.size() - 1]);
      wait_for("word lock loss", 1'b1, 1'b0, 500 * (commas + 2), took);
      $display("%s: word lock lost %0d cycles after a one-bit slip", name, took);
      if (took < (commas - 1) * BLOCK_LENGTH * 5 / 2) begin
        $display("ERROR: %s lost word lock before %0d commas elsewhere", name, commas);
        errors++;
      end
    end
    if (kind == KIND_NOISE || kind == KIND_MOVE) begin
      wait_for("word lock again", 1'b1, 1'b1, 500 * (commas + 2), took);
      $display("%s: word lock again after %0d cycles, boundary %0d", name, took, boundary);
      wait_cycles(1500);
      if (bit_lock_drops != 0) begin
        $display("ERROR: %s bit lock dropped", name);
        errors++;
      end
    end

    // stream and phase checks
    check_segments(name, lock_commas);
    $display("%s: %0d phase steps, %0d forward wraps, %0d backward wraps, latency %0d to %0d cycles",
             name, phase_changes, wraps_forward, wraps_backward, latency_min, latency_max);
    if (phase_steps != 8'(phase_changes)) begin
      $display("ERROR: %s phase_steps %0d against %0d changes seen", name, phase_steps, phase_changes);
      errors++;
    end
    if (ppm > 0.0 && (wraps_backward < 3 || wraps_forward != 0)) begin
      $display("ERROR: %s expected backward wraps only", name);
      errors++;
    end
    if (ppm < 0.0 && (wraps_forward < 3 || wraps_backward != 0)) begin
      $display("ERROR: %s expected forward wraps only", name);
      errors++;
    end

    if (errors == errors_before) begin
      passed++;
      $display("%s: PASS", name);
    end else begin
      failed++;
      $display("%s: FAIL", name);
    end
  endtask

  initial begin
    samples      = '0;
    rst_n        = 1'b0;
    sample_index = 0;
    void'($urandom(7));

    run_scenario("fast_lane",   1000.0, 1.3, 0.0, 1'b0, 8,  4, KIND_PLAIN);
    run_scenario("slow_lane",  -1000.0, 2.7, 0.0, 1'b1, 8,  1, KIND_PLAIN);
    run_scenario("idle_loss",    300.0, 0.2, 0.0, 1'b0, 15, 8, KIND_IDLE);
    run_scenario("noise",       -600.0, 3.6, 0.0, 1'b1, 4,  2, KIND_NOISE);
    run_scenario("comma_move",   800.0, 0.9, 0.0, 1'b0, 0,  3, KIND_MOVE);
    run_scenario("jitter",     -1000.0, 2.1, 0.3, 1'b0, 8,  4, KIND_PLAIN);
    run_scenario("wide_offset", 5000.0, 1.7, 0.0, 1'b0, 8,  4, KIND_WIDE);
    run_scenario("comma_burst",  500.0, 3.2, 0.0, 1'b0, 8,  3, KIND_BURST);

    $display("lane_front_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane_front_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $fatal(1, "lane_front_tb timed out");
  end

endmodule
