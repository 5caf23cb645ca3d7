// Transmitter and AFE model: four quads of oversampled lanes with skew, clock offset and LOCKN handling
`timescale 1ns/1ps
module vborx_tx
  import vborx_model_pkg::*;
(
  output logic        qclk0,
  output logic        qclk1,
  output logic        qclk2,
  output logic        qclk3,
  output logic [79:0] afe0_data,
  output logic [79:0] afe1_data,
  output logic [79:0] afe2_data,
  output logic [79:0] afe3_data,
  input  logic        lockn_in
);

  // Set by the test before it raises started
  link_plan plan;
  bit started = 1'b0;
  int lanes_per_quad = MAX_LANES_PER_QUAD;
  real bit_ps = 250.0;
  real origin_ps = -1.0e6;
  int period_ps [MAX_QUADS] = '{default: 1000};
  real phase_ps [MAX_QUADS] = '{default: 0.0};
  real skew_ps [MAX_SLOTS] = '{default: 0.0};
  bit invert [MAX_SLOTS] = '{default: 1'b0};
  real reaction_ns = 40.0;
  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;

  // Changed by the test while running
  bit stopped [MAX_QUADS] = '{default: 1'b0};
  bit noise [MAX_SLOTS] = '{default: 1'b0};
  bit idle [MAX_SLOTS] = '{default: 1'b0};
  // Square wave of 15 cycles high and 15 low, each edge between samples 2 and 3
  bit square [MAX_SLOTS] = '{default: 1'b0};
  // Exactly quiet_cycles[s] transition-free cycles after cycle quiet_from[s]
  // (-1 for none), framed by a cycle with a transition on either side
  longint quiet_from [MAX_SLOTS] = '{default: -1};
  int quiet_cycles [MAX_SLOTS] = '{default: 0};

  // Seen by the test
  int mode = 0;
  int model_faults = 0;
  longint qclk_cycles [MAX_QUADS] = '{default: 0};
  logic [63:0] symbol_digest [MAX_SLOTS] = '{default: '0};
  logic [63:0] sample_digest [MAX_QUADS] = '{default: '0};
  longint symbols_sent = 0;

  lane_source lanes [MAX_SLOTS];
  logic [63:0] ring [MAX_SLOTS] = '{default: '0};
  longint generated [MAX_SLOTS] = '{default: 0};

  // Read into a variable first: the product of $realtime and a constant is
  // taken in whole time units by Verilator.
  function automatic real now_ps();
    real now;
    now = $realtime;
    return now * 1000.0;
  endfunction

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Line bit n of a slot, made a symbol at a time
  function automatic logic bit_at(input int slot, input longint n);
    logic [9:0] code;
    longint index;
    if (lanes[slot] == null) begin
      lanes[slot] = new(plan, slot, n / 10);
      generated[slot] = (n / 10) * 10;
    end
    if (n < generated[slot] - 64) begin
      model_faults++;
      return 1'b0;
    end
    while (n >= generated[slot]) begin
      code = lanes[slot].next_symbol();
      symbol_digest[slot] = mix64(symbol_digest[slot] ^ {54'(generated[slot]), code});
      symbols_sent++;
      for (int i = 0; i < 10; i++) begin
        index = generated[slot] + longint'(i);
        ring[slot][index[5:0]] = code[9 - i];
      end
      generated[slot] += 10;
    end
    return ring[slot][n[5:0]];
  endfunction

  // Samples of one qclk cycle; sample j lies j/16 of a period after the edge
  function automatic logic [79:0] cycle_samples(input int q, input real edge_ps);
    logic [79:0] value;
    logic [63:0] noise_bits;
    logic [63:0] bits;
    real position;
    real step;
    longint last;
    longint index;
    int slot;
    value = '0;
    step = real'(period_ps[q]) / (16.0 * bit_ps);
    for (int k = 0; k < lanes_per_quad; k++) begin
      slot = q * MAX_LANES_PER_QUAD + k;
      if (noise[slot]) begin
        noise_bits = next_random();
        value[16 * k +: 16] = noise_bits[15:0];
        continue;
      end
      if (idle[slot]) begin
        value[16 * k +: 16] = '0;
        continue;
      end
      if (quiet_from[slot] >= 0 && qclk_cycles[q] >= quiet_from[slot]
          && qclk_cycles[q] <= quiet_from[slot] + quiet_cycles[slot] + 1) begin
        if (qclk_cycles[q] == quiet_from[slot] || qclk_cycles[q] == quiet_from[slot] + quiet_cycles[slot] + 1) begin
          value[16 * k +: 16] = 16'h0001;
        end else begin
          value[16 * k +: 16] = '0;
        end
        continue;
      end
      if (square[slot]) begin
        case (qclk_cycles[q] % 30)
          0: value[16 * k +: 16] = 16'hFFF8;
          15: value[16 * k +: 16] = 16'h0007;
          default: value[16 * k +: 16] = (qclk_cycles[q] % 30 < 15) ? 16'hFFFF : 16'h0000;
        endcase
        continue;
      end
      position = (edge_ps - origin_ps - skew_ps[slot]) / bit_ps;
      last = longint'($floor(position + 15.0 * step));
      void'(bit_at(slot, last));
      bits = ring[slot];
      if (invert[slot]) begin
        bits = ~bits;
      end
      for (int j = 0; j < 16; j++) begin
        index = longint'($floor(position + real'(j) * step));
        value[16 * k + j] = bits[index[5:0]];
      end
    end
    return value;
  endfunction

  // LOCKN reaction: symbols from a little past every lane's current one change mode
  function automatic void post_mode(input int wanted);
    real latest_ps;
    longint symbol;
    int longest;
    longest = 0;
    for (int q = 0; q < MAX_QUADS; q++) begin
      if (period_ps[q] > longest) begin
        longest = period_ps[q];
      end
    end
    latest_ps = now_ps() + real'(longest) + 20.0 * bit_ps;
    symbol = longint'($floor((latest_ps - origin_ps) / (10.0 * bit_ps))) + 1;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (lanes[s] != null && lanes[s].symbol > symbol) begin
        model_faults++;
      end
    end
    plan.add_event(symbol, wanted);
    mode = wanted;
  endfunction

  initial begin
    wait (started);
    forever begin
      if (mode == 0) begin
        wait (lockn_in === 1'b0);
      end else begin
        wait (lockn_in !== 1'b0);
      end
      #(reaction_ns);
      if ((lockn_in === 1'b0 ? 1 : 0) != mode) begin
        post_mode(lockn_in === 1'b0 ? 1 : 0);
      end
    end
  end

  for (genvar q = 0; q < MAX_QUADS; q++) begin : g_quad
    logic clock = 1'b0;
    logic [79:0] data = '0;

    initial begin
      int high_ps;
      wait (started);
      #(phase_ps[q] / 1000.0);
      forever begin
        if (stopped[q]) begin
          wait (!stopped[q]);
        end
        high_ps = period_ps[q] / 2;
        clock = 1'b1;
        #(real'(high_ps) / 1000.0);
        clock = 1'b0;
        #(real'(period_ps[q] - high_ps) / 1000.0);
      end
    end

    // sample transitions 30 to 380 ps after the rising edge
    initial begin
      logic [79:0] value;
      logic [63:0] draw;
      wait (started);
      forever begin
        @(posedge clock);
        qclk_cycles[q]++;
        value = cycle_samples(q, now_ps());
        draw = next_random();
        #(real'(30 + int'(draw[31:0] % 32'd351)) / 1000.0);
        data = value;
        sample_digest[q] = mix64(sample_digest[q] ^ value[63:0]);
        sample_digest[q] = mix64(sample_digest[q] ^ {value[79:64], 48'(longint'(now_ps()))});
      end
    end
  end

  assign qclk0 = g_quad[0].clock;
  assign qclk1 = g_quad[1].clock;
  assign qclk2 = g_quad[2].clock;
  assign qclk3 = g_quad[3].clock;
  assign afe0_data = g_quad[0].data;
  assign afe1_data = g_quad[1].data;
  assign afe2_data = g_quad[2].data;
  assign afe3_data = g_quad[3].data;

endmodule
