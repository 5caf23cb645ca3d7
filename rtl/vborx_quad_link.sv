// Register side of one quad's configuration and status handshakes, on aclk.
// Both are four-phase handshakes with held data: the request rises with the
// data held, falls once the synchronized acknowledge is high, and a new one
// waits until the acknowledge is low again. The configuration is sent after our
// own reset, after every change of the settings or of the counter clear toggle,
// and whenever the quad asks for it (it does so after each of its resets).
// Status snapshots are requested continuously and kept with their age. While
// the quad is in reset both requests fall and nothing is sent.
module vborx_quad_link #(
  parameter int LANES_PER_QUAD = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           quad_down,

  // settings from the register block
  input  logic [1:0]                     bpp,
  input  logic                           descramble,
  input  logic [2:0]                     commas,
  input  logic [3:0]                     phase_threshold,
  input  logic [LANES_PER_QUAD-1:0]      polarity,
  input  logic                           counter_clear,
  input  logic                           age_tick,

  // configuration handshake
  output logic                           cfg_req,
  output logic [16:0]                    cfg_data,
  input  logic                           cfg_ack,
  input  logic                           cfg_want,

  // status handshake
  output logic                           stat_req,
  input  logic                           stat_ack,
  input  logic [48*LANES_PER_QUAD-1:0]   stat_data,

  // last snapshot
  output logic [48*LANES_PER_QUAD-1:0]   snapshot,
  output logic [7:0]                     snapshot_age
);

  // configuration word, as the quad decodes it
  localparam int CFG_POLARITY        = 0;
  localparam int CFG_BPP             = 5;
  localparam int CFG_DESCRAMBLE      = 7;
  localparam int CFG_COMMAS          = 8;
  localparam int CFG_PHASE_THRESHOLD = 11;
  localparam int CFG_CLEAR_TOGGLE    = 15;
  localparam int CFG_FIRST_WORD      = 16;

  // quad response time at the lowest qclk, with margin
  localparam int SETTLE_BITS = 5;

  // snapshot interval after the last one completed
  localparam int INTERVAL_BITS = 5;

  // acknowledge and want synchronizers
  logic cfg_ack_sync;
  logic cfg_want_sync;
  logic stat_ack_sync;

  vborx_sync u_cfg_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  vborx_sync u_cfg_want_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_want),
    .q     (cfg_want_sync)
  );

  vborx_sync u_stat_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_ack),
    .q     (stat_ack_sync)
  );

  // settle time after our reset and after the quad's
  // A transfer cut short by a reset may still be answered by the quad; we
  // wait until any such answer is over before presenting new held data.
  logic [SETTLE_BITS-1:0] settle_count;
  logic                   settled;

  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n || quad_down) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // configuration transfer
  logic [16:0] settings_word;
  logic        clear_toggle;
  logic        cfg_idle;
  logic        cfg_done;
  logic        resend;
  logic        sent_toggle;
  logic        clear_in_flight;
  logic        cfg_send;
  logic        first_word;

  always_comb begin
    settings_word = '0;
    settings_word[CFG_POLARITY +: LANES_PER_QUAD] = polarity;
    settings_word[CFG_BPP +: 2]                   = bpp;
    settings_word[CFG_DESCRAMBLE]                 = descramble;
    settings_word[CFG_COMMAS +: 3]                = commas;
    settings_word[CFG_PHASE_THRESHOLD +: 4]       = phase_threshold;
    settings_word[CFG_CLEAR_TOGGLE]               = clear_toggle;
    settings_word[CFG_FIRST_WORD]                 = first_word;
  end

  assign cfg_idle = ~cfg_req & ~cfg_ack_sync;
  assign cfg_done = cfg_req & cfg_ack_sync;
  assign cfg_send = cfg_idle & settled & ~quad_down
                  & (resend | (cfg_data != settings_word) | cfg_want_sync);

  // a clear flips the toggle; the quad clears its counters on a new value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_toggle <= 1'b0;
    end else if (counter_clear) begin
      clear_toggle <= ~clear_toggle;
    end
  end

  // the first word taken after our reset tells the quad to clear its counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_word <= 1'b1;
    end else if (cfg_done) begin
      first_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req         <= 1'b0;
      resend          <= 1'b1;
      sent_toggle     <= 1'b0;
      clear_in_flight <= 1'b0;
    end else if (quad_down) begin
      cfg_req         <= 1'b0;
      clear_in_flight <= 1'b0;
    end else if (cfg_send) begin
      cfg_req         <= 1'b1;
      resend          <= 1'b0;
      sent_toggle     <= clear_toggle;
      clear_in_flight <= clear_toggle != sent_toggle;
    end else if (cfg_done) begin
      cfg_req         <= 1'b0;
      clear_in_flight <= 1'b0;
    end
  end

  // The held word has no reset, so that a reset in the middle of a transfer
  // never changes data that the quad may be taking. The first send after
  // reset does not depend on its value.
  always_ff @(posedge clk) begin
    if (rst_n && cfg_send) begin
      cfg_data <= settings_word;
    end
  end

  // a clear is pending until a word with its toggle has been taken
  logic clear_pending;

  assign clear_pending = (sent_toggle != clear_toggle) | clear_in_flight | first_word;

  // status snapshots
  logic                     stat_idle;
  logic                     stat_done;
  logic                     stat_stale;
  logic                     stat_send;
  logic [INTERVAL_BITS-1:0] interval_count;
  logic                     interval_done;

  assign stat_idle     = ~stat_req & ~stat_ack_sync;
  assign stat_done     = stat_req & stat_ack_sync;
  assign interval_done = &interval_count;

  // no snapshot is asked for until the quad has taken a pending clear
  assign stat_send = stat_idle & settled & ~quad_down & interval_done
                   & ~clear_pending & ~counter_clear;

  always_ff @(posedge clk) begin
    if (!rst_n || quad_down) begin
      stat_req       <= 1'b0;
      stat_stale     <= 1'b0;
      interval_count <= '0;
    end else if (stat_send) begin
      stat_req       <= 1'b1;
      stat_stale     <= 1'b0;
    end else if (stat_done) begin
      stat_req       <= 1'b0;
      stat_stale     <= 1'b0;
      interval_count <= '0;
    end else begin
      stat_stale     <= stat_stale | (stat_req & counter_clear);
      if (!interval_done) begin
        interval_count <= interval_count + 1'b1;
      end
    end
  end

  // a snapshot that was in flight across a counter clear is dropped
  logic snapshot_take;

  assign snapshot_take = stat_done & ~stat_stale & ~counter_clear & ~quad_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot     <= '0;
      snapshot_age <= 8'd255;
    end else if (snapshot_take) begin
      snapshot     <= stat_data;
      snapshot_age <= 8'd0;
    end else if (age_tick && !(&snapshot_age)) begin
      snapshot_age <= snapshot_age + 8'd1;
    end
  end

endmodule
