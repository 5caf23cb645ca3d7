// Transmitter model against the reference decoder, without the design
`timescale 1ns/1ps
module vborx_model_tb;
  import vborx_model_pkg::*;

  // Software receiver of one lane: clock recovery on the samples, comma
  // alignment, decoder, descrambler and packer, checked against the plan.
  class line_receiver;
    link_plan plan;
    int slot;
    bit invert;

    longint index;
    logic previous;
    longint center;

    logic [9:0] shift;
    bit locked;
    int bit_count;
    bit rd;
    logic [15:0] scrambler;

    logic [39:0] pixel;
    bit flagged;
    int byte_count;
    bit marker_next;

    bit synced;
    int unsigned first_block;
    int unsigned block;
    int position;

    int pixels_checked;
    int mismatches;
    int code_errors;
    int disparity_errors;
    int k_codes;
    int extra_markers;
    int blocks_seen;

    function new(input link_plan plan_handle, input int slot_number, input bit inverted);
      plan = plan_handle;
      slot = slot_number;
      invert = inverted;
      index = 0;
      previous = 1'b0;
      center = 2;
      shift = '0;
      locked = 1'b0;
      bit_count = 0;
      rd = 1'b0;
      scrambler = 16'hFFFF;
      pixel = '0;
      flagged = 1'b0;
      byte_count = 0;
      marker_next = 1'b0;
      synced = 1'b0;
      first_block = 0;
      pixels_checked = 0;
      mismatches = 0;
      code_errors = 0;
      disparity_errors = 0;
      k_codes = 0;
      extra_markers = 0;
      blocks_seen = 0;
    endfunction

    function void complain(input string text);
      mismatches++;
      if (mismatches <= 5) begin
        $display("selftest slot %0d: %s", slot, text);
      end
    endfunction

    function void check_pixel(input logic [39:0] data, input bit flag, input bit marker);
      logic [39:0] expected;
      bit expected_flag;
      bit found;
      if (marker) begin
        found = 1'b0;
        if (synced && position + 1 < plan.block_pixels(block)) begin
          plan.expected_pixel(slot, block, position + 1, expected, expected_flag);
          if (expected == data) begin
            extra_markers++;
            found = 1'b1;
            position++;
          end
        end
        if (!found) begin
          if (synced && position + 1 != plan.block_pixels(block)) begin
            complain($sformatf("block %0h ended after %0d pixels, expected %0d", block, position + 1, plan.block_pixels(block)));
          end
          for (int e = plan.epoch_first.size() - 1; e >= 0 && !found; e--) begin
            for (int unsigned b = plan.epoch_last[e]; b >= plan.epoch_first[e] && !found; b--) begin
              plan.expected_pixel(slot, b, 0, expected, expected_flag);
              if (expected == data) begin
                found = 1'b1;
                if (b < first_block) begin
                  synced = 1'b0;
                  return;
                end
                if (synced && b != block + 1) begin
                  complain($sformatf("block %0h follows block %0h", b, block));
                end
                block = b;
                position = 0;
                synced = 1'b1;
                blocks_seen++;
              end
              if (b == 0) begin
                break;
              end
            end
          end
          if (!found) begin
            // the last pixels before a return to training are not a fault
            if (first_block == 0 || synced) begin
              complain($sformatf("marker pixel %010h matches no block", data));
            end
            synced = 1'b0;
            return;
          end
        end
      end else if (synced) begin
        position++;
      end
      if (!synced) begin
        return;
      end
      plan.expected_pixel(slot, block, position, expected, expected_flag);
      pixels_checked++;
      if (expected != data || expected_flag != flag) begin
        complain($sformatf("block %0h pixel %0d: %010h flag %0b, expected %010h flag %0b",
                           block, position, data, flag, expected, expected_flag));
      end
    endfunction

    function void add_byte(input logic [7:0] value, input bit flag);
      pixel[8 * byte_count +: 8] = value;
      flagged = flagged | flag;
      byte_count++;
      if (byte_count == plan.bpp) begin
        check_pixel(pixel, flagged, marker_next);
        pixel = '0;
        flagged = 1'b0;
        byte_count = 0;
        marker_next = 1'b0;
      end
    endfunction

    function void restart_pixel();
      if (byte_count != 0) begin
        check_pixel(pixel, 1'b1, marker_next);
      end
      pixel = '0;
      flagged = 1'b0;
      byte_count = 0;
      marker_next = 1'b0;
    endfunction

    function void take_symbol(input logic [9:0] code);
      decoded_t result;
      logic [7:0] key;
      result = decode(code, rd);
      rd = result.rd_out;
      if (result.disparity_error) begin
        disparity_errors++;
      end
      if (result.code_error) begin
        code_errors++;
        key = scrambler_key(scrambler);
        add_byte(8'h00, 1'b1);
      end else if (result.k && result.value == K28_5) begin
        restart_pixel();
        scrambler = 16'hFFFF;
      end else if (result.k && result.value == K28_3) begin
        key = scrambler_key(scrambler);
        restart_pixel();
        marker_next = 1'b1;
      end else if (result.k) begin
        k_codes++;
        key = scrambler_key(scrambler);
        add_byte(result.value, 1'b1);
      end else begin
        key = scrambler_key(scrambler);
        add_byte(plan.scramble ? (result.value ^ key) : result.value, result.disparity_error);
      end
    endfunction

    function void take_bit(input logic value);
      shift = {shift[8:0], value};
      if (!locked) begin
        if (shift == 10'b0011111010 || shift == 10'b1100000101) begin
          locked = 1'b1;
          bit_count = 0;
          rd = shift[9];
          take_symbol(shift);
        end
        return;
      end
      bit_count++;
      if (bit_count == 10) begin
        bit_count = 0;
        take_symbol(shift);
      end
    endfunction

    // centre on the third sample after each transition
    function void take_sample(input logic value);
      logic sample;
      sample = value ^ invert;
      if (index > 0 && sample != previous) begin
        center = index + 2;
      end
      if (index == center) begin
        take_bit(sample);
        center += 4;
      end
      previous = sample;
      index++;
    endfunction
  endclass

  logic qclk0;
  logic qclk1;
  logic qclk2;
  logic qclk3;
  logic [79:0] afe_data [4];
  logic lockn_line = 1'b1;

  vborx_tx u_tx (
    .qclk0     (qclk0),
    .qclk1     (qclk1),
    .qclk2     (qclk2),
    .qclk3     (qclk3),
    .afe0_data (afe_data[0]),
    .afe1_data (afe_data[1]),
    .afe2_data (afe_data[2]),
    .afe3_data (afe_data[3]),
    .lockn_in  (lockn_line)
  );

  line_receiver receivers [MAX_SLOTS];
  logic [3:0] qclk;
  assign qclk = {qclk3, qclk2, qclk1, qclk0};

  // the receivers sample on the falling edge, as the design does
  for (genvar q = 0; q < MAX_QUADS; q++) begin : g_capture
    initial begin
      wait (u_tx.started);
      forever begin
        @(negedge qclk[q]);
        for (int k = 0; k < MAX_LANES_PER_QUAD; k++) begin
          for (int j = 0; j < 16; j++) begin
            receivers[q * MAX_LANES_PER_QUAD + k].take_sample(afe_data[q][16 * k + j]);
          end
        end
      end
    end
  end

  initial begin
    link_plan plan;
    int bpp;
    int scramble;
    int seed;
    int broken;
    int failures;
    int total_checked;
    int total_code;
    int total_disparity;
    int total_k;
    logic [63:0] draw;

    bpp = 4;
    scramble = 1;
    seed = 1;
    broken = 0;
    void'($value$plusargs("bpp=%d", bpp));
    void'($value$plusargs("scramble=%d", scramble));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%d", broken));

    plan = new(64'(seed) * 64'h1000_0000_0001);
    plan.bpp = bpp;
    plan.scramble = scramble != 0;
    u_tx.plan = plan;
    u_tx.random_state = 64'h9E37_79B9_0000_0000 ^ 64'(seed);
    u_tx.bit_ps = 250.0;
    u_tx.period_ps[0] = 999;
    u_tx.period_ps[1] = 1001;
    u_tx.period_ps[2] = 1000;
    u_tx.period_ps[3] = 999;
    for (int q = 0; q < MAX_QUADS; q++) begin
      u_tx.phase_ps[q] = 100.0 * q + 37.0;
    end
    for (int s = 0; s < MAX_SLOTS; s++) begin
      draw = u_tx.next_random();
      u_tx.skew_ps[s] = real'(draw[15:0] % 16'(80 * bpp)) * 250.0 * 0.123 + 17.0;
      u_tx.invert[s] = (s % 7) == 3;
      receivers[s] = new(plan, s, u_tx.invert[s]);
    end
    u_tx.started = 1'b1;

    // training, then blocks
    #200;
    lockn_line = 1'b0;
    #2000;

    // faults on several slots, a partial pixel on every lane
    for (int s = 0; s < MAX_SLOTS; s++) begin
      plan.request(INJECT_CODE_ERROR, s, plan.newest_block() + 1, 5 + s);
      plan.request(INJECT_DISPARITY_ERROR, s, plan.newest_block() + 1, 20);
      if (s % 3 == 0) begin
        plan.request(INJECT_K_CODE, s, plan.newest_block() + 2, 7);
      end
    end
    plan.partial_first = plan.newest_block() + 2;
    plan.partial_count = 1;
    plan.partial_bytes = bpp - 1;
    #3000;
    plan.premature_slot = 6;
    #1500;
    plan.premature_slot = -1;

    // back to training and a second epoch
    lockn_line = 1'b1;
    foreach (receivers[s]) begin
      receivers[s].synced = 1'b0;
      receivers[s].first_block = 32'(plan.epoch + 1) << 16;
    end
    #300;
    lockn_line = 1'b0;
    #2500;
    if (broken != 0) begin
      plan.silent_slot = 2;
    end
    #1500;

    failures = 0;
    total_checked = 0;
    total_code = 0;
    total_disparity = 0;
    total_k = 0;
    foreach (receivers[s]) begin
      total_checked += receivers[s].pixels_checked;
      total_code += receivers[s].code_errors;
      total_disparity += receivers[s].disparity_errors;
      total_k += receivers[s].k_codes;
      failures += receivers[s].mismatches;
      if (receivers[s].blocks_seen < 10) begin
        $display("selftest slot %0d: only %0d blocks", s, receivers[s].blocks_seen);
        failures++;
      end
    end
    $display("selftest bpp %0d scramble %0d: %0d pixels, %0d code errors (placed %0d), %0d disparity errors (placed %0d), %0d K codes (placed %0d), %0d extra markers, %0d premature blocks",
             bpp, scramble, total_checked, total_code, plan.placed[INJECT_CODE_ERROR], total_disparity,
             plan.placed[INJECT_DISPARITY_ERROR], total_k, plan.placed[INJECT_K_CODE],
             receivers[6].extra_markers, plan.premature_blocks);
    if (total_code != plan.placed[INJECT_CODE_ERROR] || total_disparity != plan.placed[INJECT_DISPARITY_ERROR] ||
        total_k != plan.placed[INJECT_K_CODE] || plan.requests.size() != 0) begin
      $display("selftest: fault counts differ or requests left (%0d)", plan.requests.size());
      failures++;
    end
    if (plan.false_commas != 0 || u_tx.model_faults != 0 || decode_table_conflicts != 0) begin
      $display("selftest: %0d false commas, %0d model faults, %0d table conflicts",
               plan.false_commas, u_tx.model_faults, decode_table_conflicts);
      failures++;
    end
    if (failures == 0 && total_checked > 1000) begin
      $display("SELFTEST PASS");
    end else begin
      $display("SELFTEST FAIL");
    end
    $finish;
  end

  // table checks: round trip, disparity, run length, and commas only in K28.1, K28.5, K28.7
  initial begin
    logic [9:0] code;
    decoded_t result;
    int bad;
    bad = 0;
    for (int v = 0; v < 256; v++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 2; k++) begin
          if (k == 1 && !k_code_valid(8'(v))) begin
            continue;
          end
          code = encode(8'(v), k[0], r[0]);
          result = decode(code, r[0]);
          if (result.code_error || result.disparity_error || result.value != 8'(v) || result.k != k[0]) begin
            bad++;
          end
          if ($countones(code) != 5 && $countones(code) != (r == 0 ? 6 : 4)) begin
            bad++;
          end
          if (comma_in_window({10'h0, code}, 4, -1) != (k == 1 && (v == 'h3C || v == 'hBC || v == 'hFC))) begin
            bad++;
          end
        end
      end
    end
    result = decode(CODE_ERROR_MINUS, 1'b0);
    if (!result.code_error) begin
      bad++;
    end
    result = decode(~CODE_ERROR_MINUS, 1'b1);
    if (!result.code_error) begin
      bad++;
    end
    if (bad != 0) begin
      $display("selftest: %0d table faults", bad);
      $display("SELFTEST FAIL");
      $finish;
    end
  end

endmodule
