// Lock and hot-plug handshake with the transmitter, on cclk. Lane locks and
// the LOCKN line come in through synchronizers, are summarized in one cycle
// and drive a small state machine that steps through bit lock, the line, word
// lock and lane alignment. The lock line is held high for at least 256 cycles
// before it may fall again. One-cycle events are stretched to two cycles so
// that the register block on aclk (cclk / 2) samples each of them.
module vborx_link_ctrl #(
  parameter int LANES_PER_QUAD = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // lane state
  input  logic [4*LANES_PER_QUAD-1:0]   lane_bit_lock,
  input  logic [4*LANES_PER_QUAD-1:0]   lane_word_lock,
  input  logic [4*LANES_PER_QUAD-1:0]   lane_down,

  // link lines
  input  logic                          lockn_in,
  output logic                          lockn,
  output logic                          htpdn,

  // register block, read and written as synchronous signals
  input  logic                          enable,
  input  logic                          retrain,
  input  logic                          registers_up,
  output logic [2:0]                    link_state,
  output logic                          lockn_line,
  output logic                          lockn_driven,
  output logic                          htpdn_driven,
  output logic [4*LANES_PER_QUAD-1:0]   bit_lock,
  output logic [4*LANES_PER_QUAD-1:0]   word_lock,

  // receive core
  output logic                          align_run,
  input  logic                          aligned,
  input  logic                          align_error,
  input  logic [4*LANES_PER_QUAD-1:0]   overflow,

  // events for the register block, two cycles long
  output logic                          event_lock_lost,
  output logic                          event_link_up,
  output logic                          event_align_error,
  output logic [4*LANES_PER_QUAD-1:0]   event_overflow
);

  localparam int LANES = 4 * LANES_PER_QUAD;

  // link states, as reported in STATUS
  localparam logic [2:0] STATE_DOWN     = 3'd0;
  localparam logic [2:0] STATE_BIT_WAIT = 3'd1;
  localparam logic [2:0] STATE_LINE     = 3'd2;
  localparam logic [2:0] STATE_WORD     = 3'd3;
  localparam logic [2:0] STATE_ALIGN    = 3'd4;
  localparam logic [2:0] STATE_UP       = 3'd5;

  // lock and line synchronizers
  logic [LANES-1:0] bit_lock_sync;
  logic [LANES-1:0] word_lock_sync;
  logic             lockn_in_sync;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vborx_sync u_bit_lock_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (lane_bit_lock[lane]),
      .q     (bit_lock_sync[lane])
    );

    vborx_sync u_word_lock_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (lane_word_lock[lane]),
      .q     (word_lock_sync[lane])
    );
  end

  vborx_sync #(
    .RESET_VALUE (1'b1)
  ) u_lockn_in_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lockn_in),
    .q     (lockn_in_sync)
  );

  // lane summary
  logic [LANES-1:0] bit_lock_q;
  logic [LANES-1:0] word_lock_q;
  logic [LANES-1:0] word_lock_previous;
  logic             all_bit_lock;
  logic             all_word_lock;
  logic             any_lane_down;
  logic             word_lock_fell;
  logic             line_low;
  logic             retrain_previous;
  logic             retrain_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_lock_q         <= '0;
      word_lock_q        <= '0;
      word_lock_previous <= '0;
      all_bit_lock       <= 1'b0;
      all_word_lock      <= 1'b0;
      any_lane_down      <= 1'b1;
      word_lock_fell     <= 1'b0;
      line_low           <= 1'b0;
      retrain_previous   <= 1'b0;
      retrain_request    <= 1'b0;
    end else begin
      bit_lock_q         <= bit_lock_sync & ~lane_down;
      word_lock_q        <= word_lock_sync & ~lane_down;
      word_lock_previous <= word_lock_q;
      all_bit_lock       <= &bit_lock_q;
      all_word_lock      <= &word_lock_q;
      any_lane_down      <= |lane_down;
      word_lock_fell     <= |(word_lock_previous & ~word_lock_q);
      line_low           <= ~lockn_in_sync;
      retrain_previous   <= retrain;
      retrain_request    <= retrain & ~retrain_previous;
    end
  end

  // lock line hold time
  // It counts from lockn rising and from htpdn falling, so that the
  // transmitter has seen a hot-plug pulse before lockn can fall again.
  logic [7:0] hold_count;
  logic       hold_done;

  assign hold_done = &hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !lockn_driven || htpdn_driven) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 8'd1;
    end
  end

  // training state
  logic       lock_lost;
  logic [2:0] state_next;

  always_comb begin
    state_next = link_state;
    lock_lost  = 1'b0;

    case (link_state)
      STATE_DOWN: begin
        if (enable) begin
          state_next = STATE_BIT_WAIT;
        end
      end

      STATE_BIT_WAIT: begin
        if (all_bit_lock && hold_done) begin
          state_next = STATE_LINE;
        end
      end

      STATE_LINE: begin
        if (!all_bit_lock || any_lane_down || retrain_request) begin
          lock_lost  = 1'b1;
          state_next = STATE_BIT_WAIT;
        end else if (line_low) begin
          state_next = STATE_WORD;
        end
      end

      STATE_WORD: begin
        if (!all_bit_lock || any_lane_down || retrain_request || word_lock_fell) begin
          lock_lost  = 1'b1;
          state_next = STATE_BIT_WAIT;
        end else if (!line_low) begin
          state_next = STATE_LINE;
        end else if (all_word_lock) begin
          state_next = STATE_ALIGN;
        end
      end

      STATE_ALIGN, STATE_UP: begin
        if (!all_bit_lock || !all_word_lock || any_lane_down || retrain_request || word_lock_fell) begin
          lock_lost  = 1'b1;
          state_next = STATE_BIT_WAIT;
        end else if (!line_low) begin
          state_next = STATE_LINE;
        end else if (aligned) begin
          state_next = STATE_UP;
        end else begin
          state_next = STATE_ALIGN;
        end
      end

      default: begin
        state_next = STATE_DOWN;
      end
    endcase

    // disable wins over every other step, and is not a lock loss
    if (!enable) begin
      lock_lost  = 1'b0;
      state_next = STATE_DOWN;
    end
  end

  logic lock_lost_q;
  logic link_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state   <= STATE_DOWN;
      lockn_driven <= 1'b1;
      htpdn_driven <= 1'b1;
      align_run    <= 1'b0;
      lock_lost_q  <= 1'b0;
      link_up_q    <= 1'b0;
    end else begin
      link_state   <= state_next;
      lockn_driven <= (state_next == STATE_DOWN) || (state_next == STATE_BIT_WAIT);
      // a register reset alone raises htpdn but leaves the link running
      htpdn_driven <= ~(enable & registers_up);
      align_run    <= (state_next == STATE_ALIGN) || (state_next == STATE_UP);
      lock_lost_q  <= lock_lost;
      link_up_q    <= (state_next == STATE_UP) && (link_state != STATE_UP);
    end
  end

  // lines high from the first moment of a core reset
  assign lockn = lockn_driven | ~rst_n;
  assign htpdn = htpdn_driven | ~rst_n;

  assign lockn_line = lockn_in_sync;
  assign bit_lock   = bit_lock_q;
  assign word_lock  = word_lock_q;

  // event stretch for aclk
  logic             align_error_q;
  logic [LANES-1:0] overflow_q;
  logic             lock_lost_delayed;
  logic             link_up_delayed;
  logic             align_error_delayed;
  logic [LANES-1:0] overflow_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_error_q       <= 1'b0;
      overflow_q          <= '0;
      lock_lost_delayed   <= 1'b0;
      link_up_delayed     <= 1'b0;
      align_error_delayed <= 1'b0;
      overflow_delayed    <= '0;
    end else begin
      align_error_q       <= align_error;
      overflow_q          <= overflow;
      lock_lost_delayed   <= lock_lost_q;
      link_up_delayed     <= link_up_q;
      align_error_delayed <= align_error_q;
      overflow_delayed    <= overflow_q;
    end
  end

  assign event_lock_lost   = lock_lost_q | lock_lost_delayed;
  assign event_link_up     = link_up_q | link_up_delayed;
  assign event_align_error = align_error_q | align_error_delayed;
  assign event_overflow    = overflow_q | overflow_delayed;

endmodule
