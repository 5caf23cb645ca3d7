// Scoreboard: pixel groups against the plan, output and link-line rules, frame-memory pass-through
`timescale 1ns/1ps
module vborx_scoreboard
  import vborx_model_pkg::*;
(
  input logic         cclk,
  input logic         crst_n,
  input logic         aresetn,
  input logic [79:0]  pix_data,
  input logic [1:0]   pix_ctrl,
  input logic         pix_valid,
  input logic         lockn,
  input logic         lockn_in,
  input logic         htpdn,
  input logic         mclk,
  input logic         mrst_n,
  input logic [143:0] fm_rdata_in,
  input logic [143:0] fm_rdata_out
);

  // Set by the test
  link_plan plan;
  int lanes = 0;
  int lanes_per_quad = 4;
  bit enabled = 1'b1;
  longint stall_limit = 0;
  bit expect_idle = 1'b0;

  // Tolerance while the test disturbs the link: 0 no drop and no error,
  // 1 the link may drop and must come back at a marker group with right
  // data, 2 output is not compared until the next marker group that matches.
  int level = 1;

  // Results
  int errors = 0;
  longint cycle = 0;
  bit tracking = 1'b0;
  longint groups_checked = 0;
  longint groups_since_sync = 0;
  longint flagged_pairs = 0;
  longint marker_groups = 0;
  longint resyncs = 0;
  longint losses = 0;
  longint idle_cycles = 0;
  longint last_pair_cycle = 0;
  longint lockn_pulses = 0;
  longint shortest_lockn_pulse = 0;
  longint lockn_falls = 0;
  longint htpdn_low = 0;
  longint htpdn_low_at_fall = 0;
  real lockn_rose_ns = 0.0;
  real lockn_fell_ns = 0.0;
  real lockn_in_changed_ns = 0.0;
  int unsigned block = 0;
  int unsigned sync_block = 0;
  int unsigned last_block = 0;
  int position = 0;

  // Throughput over whole groups
  bit measuring = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_groups = 0;

  bit in_group = 1'b0;
  int pair = 0;
  int crst_low = 0;
  int crst_high = 0;
  int aresetn_low = 0;
  int aresetn_high = 0;
  int enabled_for = 0;
  int disabled_for = 0;
  longint lockn_high = 0;
  bit lockn_was_low = 1'b0;
  logic lockn_last = 1'b1;
  logic lockn_in_last = 1'b1;
  bit stall_reported = 1'b0;
  bit wait_marker = 1'b0;
  int printed = 0;

  function automatic void fail(input string text);
    real now;
    errors++;
    if (printed < 20) begin
      now = $realtime;
      $display("%0.3f ns: ERROR scoreboard: %s", now, text);
      printed++;
    end
  endfunction

  // Block whose first pixel on lane 0 is this one, searched from the newest
  function automatic bit identify(input logic [39:0] data, output int unsigned found);
    logic [39:0] expected;
    bit flagged;
    int slot;
    slot = lane_slot(0, lanes_per_quad);
    for (int e = plan.epoch_first.size() - 1; e >= 0; e--) begin
      for (int unsigned b = plan.epoch_last[e]; b >= plan.epoch_first[e]; b--) begin
        plan.expected_pixel(slot, b, 0, expected, flagged);
        if (expected == data) begin
          found = b;
          return 1'b1;
        end
        if (b == plan.epoch_first[e]) begin
          break;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void lose_track(input string text);
    losses++;
    if (level < 2) begin
      fail(text);
      wait_marker = 1'b1;
    end
    tracking = 1'b0;
    in_group = 1'b0;
  endfunction

  function automatic bit pair_matches(output string text);
    logic [39:0] expected [2];
    bit flagged [2];
    bit want_marker;
    bit want_flag;
    int lane;
    for (int i = 0; i < 2; i++) begin
      lane = 2 * pair + i;
      plan.expected_pixel(lane_slot(lane, lanes_per_quad), block, position, expected[i], flagged[i]);
    end
    want_marker = pair == 0 && position == 0;
    want_flag = flagged[0] || flagged[1];
    if (pix_data == {expected[1], expected[0]} && pix_ctrl == {want_flag, want_marker}) begin
      if (want_flag) begin
        flagged_pairs++;
      end
      return 1'b1;
    end
    text = $sformatf("block %0h pixel %0d lanes %0d,%0d: data %020h ctrl %b, expected %020h ctrl %b",
                     block, position, 2 * pair, 2 * pair + 1, pix_data, pix_ctrl,
                     {expected[1], expected[0]}, {want_flag, want_marker});
    return 1'b0;
  endfunction

  function automatic void take_pair();
    int unsigned found;
    string text;

    if (!in_group) begin
      pair = 0;

      // a group other than the next one may only be a new start at a marker
      if (tracking && !pair_matches(text)) begin
        if (level >= 1 && pix_ctrl[0]) begin
          tracking = 1'b0;
          losses++;
        end else begin
          lose_track(text);
          return;
        end
      end

      if (!tracking) begin
        if (!pix_ctrl[0]) begin
          if (level < 2 && !wait_marker) begin
            fail("output started without a marker group");
            wait_marker = 1'b1;
          end
          return;
        end
        if (!identify(pix_data[39:0], found)) begin
          if (level < 2) begin
            fail($sformatf("marker group with lane 0 pixel %010h matches no block", pix_data[39:0]));
            wait_marker = 1'b1;
          end
          return;
        end
        wait_marker = 1'b0;
        if (found <= last_block && resyncs > 0) begin
          fail($sformatf("output starts again at block %0h, not after block %0h", found, last_block));
        end
        block = found;
        sync_block = found;
        position = 0;
        tracking = 1'b1;
        groups_since_sync = 0;
        resyncs++;
        if (!pair_matches(text)) begin
          lose_track(text);
          return;
        end
      end

      in_group = 1'b1;
      if (measuring) begin
        if (measure_first < 0) begin
          measure_first = cycle;
          measure_groups = 0;
        end else begin
          measure_groups++;
          measure_last = cycle;
        end
      end
    end else if (!pair_matches(text)) begin
      lose_track(text);
      return;
    end

    pair++;
    if (pair == lanes / 2) begin
      in_group = 1'b0;
      groups_checked++;
      groups_since_sync++;
      last_block = block;
      if (position == 0) begin
        marker_groups++;
      end
      position++;
      if (position >= plan.block_pixels(block)) begin
        block++;
        position = 0;
      end
    end
  endfunction

  // Pixel port, sampled mid-cycle
  always @(negedge cclk) begin
    cycle++;
    crst_low = crst_n ? 0 : crst_low + 1;
    crst_high = crst_n ? crst_high + 1 : 0;
    aresetn_low = aresetn ? 0 : aresetn_low + 1;
    aresetn_high = aresetn ? aresetn_high + 1 : 0;
    enabled_for = enabled ? enabled_for + 1 : 0;
    disabled_for = enabled ? 0 : disabled_for + 1;

    // lock line edges, for the tests
    if (lockn !== lockn_last) begin
      if (lockn === 1'b1) begin
        lockn_rose_ns = $realtime;
      end else begin
        lockn_fell_ns = $realtime;
      end
    end
    if (lockn_in !== lockn_in_last) begin
      lockn_in_changed_ns = $realtime;
    end
    lockn_last = lockn;
    lockn_in_last = lockn_in;

    // lockn falls only once htpdn has been low for 256 cycles, so that the
    // transmitter has seen a hot-plug pulse before training goes on
    if (lockn === 1'b0 && lockn_high > 0) begin
      lockn_falls++;
      htpdn_low_at_fall = htpdn_low;
      if (htpdn !== 1'b0 || htpdn_low < 256) begin
        fail($sformatf("lockn fell %0d cycles after htpdn, less than 256", htpdn_low));
      end
    end
    htpdn_low = (htpdn === 1'b0) ? htpdn_low + 1 : 0;

    if (lanes != 0) begin
      // LOCKN high again lasts at least 256 cycles
      if (lockn === 1'b1) begin
        lockn_high++;
      end else begin
        if (lockn_was_low && lockn_high > 0) begin
          lockn_pulses++;
          if (shortest_lockn_pulse == 0 || lockn_high < shortest_lockn_pulse) begin
            shortest_lockn_pulse = lockn_high;
          end
          if (lockn_high < 256) begin
            fail($sformatf("lockn high for %0d cycles, less than 256", lockn_high));
          end
        end
        lockn_high = 0;
        lockn_was_low = 1'b1;
      end

      // HTPDN low exactly while enabled and out of reset, allowing for the
      // register write and the synchronizers
      if (crst_high > 24 && aresetn_high > 24 && enabled_for > 24 && htpdn !== 1'b0) begin
        fail("htpdn high while enabled and out of reset");
      end
      if ((crst_low > 24 || aresetn_low > 24 || disabled_for > 24) && htpdn !== 1'b1) begin
        fail("htpdn low while disabled or in reset");
      end

      if (pix_valid !== 1'b1) begin
        idle_cycles++;
        if (pix_valid !== 1'b0 || pix_data !== '0 || pix_ctrl !== '0) begin
          fail($sformatf("idle output not zero: valid %b ctrl %b data %020h", pix_valid, pix_ctrl, pix_data));
        end
        if (in_group) begin
          if (level == 0) begin
            fail("group cut short");
          end
          in_group = 1'b0;
          tracking = 1'b0;
        end
        if (tracking && level == 0 && stall_limit > 0 && cycle - last_pair_cycle > stall_limit && !stall_reported) begin
          fail($sformatf("no output for %0d cycles", stall_limit));
          stall_reported = 1'b1;
        end
      end else begin
        last_pair_cycle = cycle;
        stall_reported = 1'b0;
        if (crst_low >= 2) begin
          fail("pix_valid high while crst_n low");
        end
        if (lockn_high > 16) begin
          fail("pix_valid high while lockn has been high for 16 cycles");
        end
        if (expect_idle) begin
          fail("pix_valid high while the link must stay down");
        end
        take_pair();
      end
    end
  end

  function automatic real pixels_per_cycle();
    if (measure_last <= measure_first) begin
      return 0.0;
    end
    return real'(measure_groups) * real'(lanes) / real'(measure_last - measure_first);
  endfunction

  // Frame-memory pass-through: two mclk cycles, 0 in reset
  logic [143:0] fm_history [3];
  int mrst_high = 0;
  longint fm_checked = 0;
  bit fm_active = 1'b0;

  // The output may clear as soon as mrst_n falls, and must be clear once an
  // edge has seen it low. A few cycles after the release either value is
  // taken, since the reset synchronizer holds the registers a little longer.
  always @(negedge mclk) begin
    if (fm_active) begin
      if (!mrst_n) begin
        if (mrst_high == 0 && fm_rdata_out !== '0) begin
          fail($sformatf("fm_rdata_out %036h while mrst_n low", fm_rdata_out));
        end
      end else if (mrst_high >= 6) begin
        fm_checked++;
        if (fm_rdata_out !== fm_history[1]) begin
          fail($sformatf("fm_rdata_out %036h, expected %036h", fm_rdata_out, fm_history[1]));
        end
      end else if (fm_rdata_out !== '0 && fm_rdata_out !== fm_history[1]) begin
        fail($sformatf("fm_rdata_out %036h after reset, expected 0 or %036h", fm_rdata_out, fm_history[1]));
      end
    end
    fm_history[1] = fm_history[0];
    fm_history[0] = fm_rdata_in;
    mrst_high = mrst_n ? mrst_high + 1 : 0;
  end

endmodule
