// Lane alignment control. The lanes' state flags are combined by trees of two
// register stages (one per quad, then one across quads), so every lane's flag
// reaches the state machine with the same latency, and the mode it returns is
// one register seen by every lane in the same cycle. The state machine flushes,
// aligns until every lane holds a marker, and then stays up until the link
// controller stops, a lane goes down, a lane overflows or alignment fails.
module vborx_deskew #(
  parameter int LANES_PER_QUAD = 4
) (
  input  logic                          cclk,
  input  logic                          rst_n,
  input  logic                          align_run,

  // lane flags
  input  logic [4*LANES_PER_QUAD-1:0]   lane_loaded,
  input  logic [4*LANES_PER_QUAD-1:0]   lane_holding,
  input  logic [4*LANES_PER_QUAD-1:0]   lane_head_valid,
  input  logic [4*LANES_PER_QUAD-1:0]   lane_too_deep,
  input  logic [4*LANES_PER_QUAD-1:0]   lane_overflow,
  input  logic                          marker_mismatch,

  // broadcast to the lanes and the reassembly
  output logic                          mode_align,
  output logic                          mode_up,
  output logic                          all_valid,

  // status
  output logic                          aligned,
  output logic                          align_error
);

  localparam int L = LANES_PER_QUAD;

  // cycles spent in FLUSH: enough for a cleared lane flag to cross both tree stages
  localparam logic [1:0] FLUSH_LAST = 2'd3;

  // stall limit in cycles, minus two: the limit flag is decoded a cycle ahead
  localparam logic [9:0] STALL_NEAR = 10'd1022;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    FLUSH = 2'd1,
    ALIGN = 2'd2,
    UP    = 2'd3
  } state_t;

  logic [3:0] quad_loaded;
  logic [3:0] quad_holding_all;
  logic [3:0] quad_holding_any;
  logic [3:0] quad_valid;
  logic [3:0] quad_too_deep;
  logic [3:0] quad_overflow;
  logic       all_loaded;
  logic       all_holding;
  logic       any_holding;
  logic       any_too_deep;
  logic       any_overflow;

  state_t     state;
  state_t     state_next;
  logic [1:0] flush_count;
  logic [9:0] stall_count;
  logic       stall_limit;
  logic       link_lost;
  logic       stall_timeout;
  logic       align_fault;
  logic       restart;

  // first tree stage, one register per quad
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      quad_loaded      <= '0;
      quad_holding_all <= '0;
      quad_holding_any <= '0;
      quad_valid       <= '0;
      quad_too_deep    <= '0;
      quad_overflow    <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        quad_loaded[q]      <= &lane_loaded[L*q +: L];
        quad_holding_all[q] <= &lane_holding[L*q +: L];
        quad_holding_any[q] <= |lane_holding[L*q +: L];
        quad_valid[q]       <= &lane_head_valid[L*q +: L];
        quad_too_deep[q]    <= |lane_too_deep[L*q +: L];
        quad_overflow[q]    <= |lane_overflow[L*q +: L];
      end
    end
  end

  // second tree stage
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      all_loaded   <= 1'b0;
      all_holding  <= 1'b0;
      any_holding  <= 1'b0;
      all_valid    <= 1'b0;
      any_too_deep <= 1'b0;
      any_overflow <= 1'b0;
    end else begin
      all_loaded   <= &quad_loaded;
      all_holding  <= &quad_holding_all;
      any_holding  <= |quad_holding_any;
      all_valid    <= &quad_valid;
      any_too_deep <= |quad_too_deep;
      any_overflow <= |quad_overflow;
    end
  end

  // faults
  assign link_lost     = !align_run || !all_loaded;
  assign stall_timeout = any_holding && stall_limit;
  assign align_fault   = ((state == ALIGN) && (any_too_deep || stall_timeout))
                      || ((state == UP) && marker_mismatch);
  assign restart       = align_fault || (((state == ALIGN) || (state == UP)) && any_overflow);

  // state machine
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (!link_lost) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (link_lost) begin
          state_next = IDLE;
        end else if (flush_count == FLUSH_LAST) begin
          state_next = ALIGN;
        end
      end
      ALIGN: begin
        if (link_lost) begin
          state_next = IDLE;
        end else if (restart) begin
          state_next = FLUSH;
        end else if (all_holding) begin
          state_next = UP;
        end
      end
      default: begin
        if (link_lost) begin
          state_next = IDLE;
        end else if (restart) begin
          state_next = FLUSH;
        end
      end
    endcase
  end

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      mode_align  <= 1'b0;
      mode_up     <= 1'b0;
      align_error <= 1'b0;
    end else begin
      state       <= state_next;
      mode_align  <= state_next == ALIGN;
      mode_up     <= state_next == UP;
      align_error <= align_fault && !link_lost;
    end
  end

  assign aligned = mode_up;

  // flush length
  always_ff @(posedge cclk) begin
    if (!rst_n || (state != FLUSH)) begin
      flush_count <= '0;
    end else begin
      flush_count <= flush_count + 2'd1;
    end
  end

  // stall timer, counting while any lane holds a marker
  always_ff @(posedge cclk) begin
    if (!rst_n || (state != ALIGN) || !any_holding) begin
      stall_count <= '0;
      stall_limit <= 1'b0;
    end else begin
      stall_count <= stall_count + 10'd1;
      stall_limit <= stall_count == STALL_NEAR;
    end
  end

endmodule
