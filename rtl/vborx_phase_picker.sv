// 4x oversampling phase picker.
// Transitions between neighbouring samples are counted by their position in
// the unit interval, and each cycle gives one early or late vote relative to
// the current sampling phase. An up/down integrator moves the phase by one
// sample when it reaches the threshold. We emit 4 bits a cycle, 3 after a
// forward wrap (phase 3 to 0) and 5 after a backward wrap (phase 0 to 3).
module vborx_phase_picker #(
  parameter int STEP_LIMIT = 6
) (
  input  logic        qclk,
  input  logic        rst_n,
  input  logic [15:0] samples,
  input  logic [3:0]  threshold,
  output logic [4:0]  bits,
  output logic [2:0]  bit_count,
  output logic        bit_lock,
  output logic [1:0]  phase,
  output logic [7:0]  phase_steps
);

  // previous word's last sample
  logic last_sample;

  always_ff @(posedge qclk) begin
    last_sample <= samples[15];
  end

  // transitions by position
  // Transition i lies between samples i-1 and i, so its position is i mod 4.
  logic [15:0] transitions;
  logic [2:0]  edge_count [4];

  assign transitions = samples ^ {samples[14:0], last_sample};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      edge_count[k] = 3'(transitions[k]) + 3'(transitions[k + 4]) + 3'(transitions[k + 8]) + 3'(transitions[k + 12]);
    end
  end

  // votes for each possible phase
  // With sampling phase p, edges at position p sit just before the sample
  // (move later) and edges at position p+1 just after it (move earlier).
  // Positions p+2 and p+3 are the dead zone.
  logic [3:0] move_later;
  logic [3:0] move_earlier;
  logic       transition_seen;

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      move_later      <= '0;
      move_earlier    <= '0;
      transition_seen <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        move_later[k]   <= edge_count[k] > edge_count[(k + 1) % 4];
        move_earlier[k] <= edge_count[(k + 1) % 4] > edge_count[k];
      end
      transition_seen <= |transitions;
    end
  end

  // integrator limits
  logic signed [4:0] upper_limit;
  logic signed [4:0] lower_limit;

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      upper_limit <= 5'sd7;
      lower_limit <= -5'sd7;
    end else if (threshold == 4'd0) begin
      upper_limit <= 5'sd0;
      lower_limit <= 5'sd0;
    end else begin
      upper_limit <= signed'({1'b0, threshold - 4'd1});
      lower_limit <= -signed'({1'b0, threshold - 4'd1});
    end
  end

  // decision loop
  // The phase register steers the selection of the next word, so this loop
  // is a single-cycle path and holds only the vote select, the limit compare
  // and the step.
  logic [1:0]        phase_select;
  logic signed [4:0] integrator;
  logic              later;
  logic              earlier;
  logic              step_later;
  logic              step_earlier;

  assign later        = move_later[phase_select];
  assign earlier      = move_earlier[phase_select];
  assign step_later   = later && (integrator >= upper_limit);
  assign step_earlier = earlier && (integrator <= lower_limit);

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      phase_select <= 2'd0;
      integrator   <= 5'sd0;
    end else if (step_later) begin
      phase_select <= phase_select + 2'd1;
      integrator   <= 5'sd0;
    end else if (step_earlier) begin
      phase_select <= phase_select - 2'd1;
      integrator   <= 5'sd0;
    end else if (later) begin
      integrator <= integrator + 5'sd1;
    end else if (earlier) begin
      integrator <= integrator - 5'sd1;
    end
  end

  // bit selection
  // The phase used for the previous word tells a wrap from a plain step.
  // A backward wrap takes the previous word's sample 15 as its first bit.
  logic [1:0] phase_previous;
  logic       wrap_forward;
  logic       wrap_backward;
  logic [4:0] picked;
  logic [2:0] picked_count;

  assign wrap_forward  = (phase_previous == 2'd3) && (phase_select == 2'd0);
  assign wrap_backward = (phase_previous == 2'd0) && (phase_select == 2'd3);

  always_comb begin
    if (wrap_forward) begin
      picked       = {2'b00, samples[12], samples[8], samples[4]};
      picked_count = 3'd3;
    end else if (wrap_backward) begin
      picked       = {samples[15], samples[11], samples[7], samples[3], last_sample};
      picked_count = 3'd5;
    end else begin
      picked       = {1'b0, samples[{2'd3, phase_select}], samples[{2'd2, phase_select}], samples[{2'd1, phase_select}], samples[{2'd0, phase_select}]};
      picked_count = 3'd4;
    end
  end

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      phase_previous <= 2'd0;
      bits           <= '0;
      bit_count      <= 3'd0;
    end else begin
      phase_previous <= phase_select;
      bits           <= picked;
      bit_count      <= picked_count;
    end
  end

  assign phase = phase_previous;

  // step count
  logic phase_moved;

  assign phase_moved = phase_select != phase_previous;

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      phase_steps <= 8'd0;
    end else if (phase_moved) begin
      phase_steps <= phase_steps + 8'd1;
    end
  end

  // bit lock
  // Lock is taken at the end of a 256-cycle window in which no 16 consecutive
  // cycles lacked a transition and the phase moved at most STEP_LIMIT times.
  // It drops at once when either rule fails.
  logic [7:0] window_cycle;
  logic [3:0] idle_cycles;
  logic [2:0] window_steps;
  logic       window_good;
  logic       idle_run;
  logic       too_many_steps;
  logic       window_end;
  logic       lock_fail;

  assign idle_run       = !transition_seen && (idle_cycles == 4'd15);
  assign too_many_steps = phase_moved && (window_steps == 3'(STEP_LIMIT));
  assign window_end     = window_cycle == 8'd255;
  assign lock_fail      = idle_run || too_many_steps;

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      idle_cycles <= 4'd0;
    end else if (transition_seen) begin
      idle_cycles <= 4'd0;
    end else if (idle_cycles != 4'd15) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      window_cycle <= 8'd0;
      window_steps <= 3'd0;
      window_good  <= 1'b1;
      bit_lock     <= 1'b0;
    end else begin
      window_cycle <= window_cycle + 8'd1;

      if (window_end) begin
        window_steps <= 3'd0;
        window_good  <= 1'b1;
      end else begin
        if (phase_moved && !too_many_steps) begin
          window_steps <= window_steps + 3'd1;
        end
        if (lock_fail) begin
          window_good <= 1'b0;
        end
      end

      if (lock_fail) begin
        bit_lock <= 1'b0;
      end else if (window_end) begin
        bit_lock <= window_good;
      end
    end
  end

endmodule
