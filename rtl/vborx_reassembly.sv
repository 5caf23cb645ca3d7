// Pixel reassembly. Once the lanes are aligned, a group read is broadcast to
// every lane when all lane heads are valid and a group buffer is free, and the
// lanes' head words are taken into that buffer in the cycle the lanes see it.
// Two group buffers alternate, and the full one is sent two pixels a cycle.
// A group whose lanes disagree on the marker flag is dropped and reported.
module vborx_reassembly #(
  parameter int LANES_PER_QUAD = 4
) (
  input  logic                             cclk,
  input  logic                             rst_n,
  input  logic                             mode_up,
  input  logic                             all_valid,

  // head words of the lanes: {marker, flagged, pixel}
  input  logic [42*4*LANES_PER_QUAD-1:0]   lane_word,

  // group read broadcast and marker check
  output logic                             group_read,
  output logic                             marker_mismatch,

  // pixel output
  output logic [79:0]                      pix_data,
  output logic [1:0]                       pix_ctrl,
  output logic                             pix_valid
);

  localparam int LANES     = 4 * LANES_PER_QUAD;
  localparam int PAIRS     = LANES / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);

  // Cycles after a group read in which no new read is decided. The lanes' head
  // flags take that long to show the moved read pointers at the tree output.
  localparam logic [2:0] READ_GAP = 3'd4;

  logic [LANES-1:0]     markers;
  logic                 markers_all;
  logic                 markers_any;
  logic                 mismatch_now;
  logic                 read_now;
  logic [2:0]           read_wait;
  logic [1:0]           capture;
  logic [1:0]           take;
  logic                 fill_index;
  logic                 emit_index;
  logic [1:0]           full;
  logic                 emit_now;
  logic                 last_pair;
  logic [PAIR_BITS-1:0] emit_pair;
  logic [81:0]          group_pair [2][PAIRS];
  logic [1:0]           group_marker;
  logic [81:0]          pair_out;

  // marker flags of the head words
  for (genvar i = 0; i < LANES; i++) begin : g_marker
    assign markers[i] = lane_word[42*i+41];
  end

  assign markers_all  = &markers;
  assign markers_any  = |markers;
  assign mismatch_now = markers_any && !markers_all;

  // group read decision
  assign read_now = mode_up && all_valid && (read_wait == 3'd0) && !full[fill_index];

  always_ff @(posedge cclk) begin
    if (!rst_n || !mode_up) begin
      group_read <= 1'b0;
      capture    <= '0;
      read_wait  <= '0;
    end else begin
      group_read <= read_now;
      capture[0] <= read_now && !fill_index;
      capture[1] <= read_now && fill_index;
      if (read_now) begin
        read_wait <= READ_GAP;
      end else if (read_wait != 3'd0) begin
        read_wait <= read_wait - 3'd1;
      end
    end
  end

  // group buffers, one pair of lanes per entry
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar j = 0; j < PAIRS; j++) begin : g_pair
      always_ff @(posedge cclk) begin
        if (capture[b]) begin
          group_pair[b][j] <= {lane_word[42*(2*j+1) +: 41], lane_word[42*(2*j) +: 41]};
        end
      end
    end

    always_ff @(posedge cclk) begin
      if (capture[b]) begin
        group_marker[b] <= markers_all;
      end
    end

    assign take[b] = mode_up && capture[b] && !mismatch_now;
  end

  // marker check of the group being taken
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      marker_mismatch <= 1'b0;
    end else begin
      marker_mismatch <= mode_up && (capture != 2'b00) && mismatch_now;
    end
  end

  // buffer bookkeeping
  assign emit_now  = full[emit_index];
  assign last_pair = emit_pair == PAIR_BITS'(PAIRS - 1);

  always_ff @(posedge cclk) begin
    if (!rst_n || !mode_up) begin
      full       <= '0;
      fill_index <= 1'b0;
      emit_index <= 1'b0;
      emit_pair  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (take[b]) begin
          full[b] <= 1'b1;
        end else if (emit_now && last_pair && (emit_index == b[0])) begin
          full[b] <= 1'b0;
        end
      end
      if (take != 2'b00) begin
        fill_index <= !fill_index;
      end
      if (emit_now) begin
        if (last_pair) begin
          emit_pair  <= '0;
          emit_index <= !emit_index;
        end else begin
          emit_pair <= emit_pair + 1'b1;
        end
      end
    end
  end

  // output registers
  assign pair_out = group_pair[emit_index][emit_pair];

  always_ff @(posedge cclk) begin
    if (!rst_n || !mode_up || !emit_now) begin
      pix_data  <= '0;
      pix_ctrl  <= '0;
      pix_valid <= 1'b0;
    end else begin
      pix_data    <= {pair_out[80:41], pair_out[39:0]};
      pix_ctrl[0] <= (emit_pair == '0) && group_marker[emit_index];
      pix_ctrl[1] <= pair_out[81] || pair_out[40];
      pix_valid   <= 1'b1;
    end
  end

endmodule
