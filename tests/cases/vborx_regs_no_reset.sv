// Damaged copy of rtl/vborx_regs.sv for the reset check: aw_full has lost
// its reset, so axi_awready stays unknown after reset.
// AXI4-Lite register block on aclk. A write takes effect in the cycle after
// both its address and its data have arrived, and a read selects its word over
// the two cycles after its address has arrived, so a read accepted together
// with a write returns the written value. Status from cclk is read as ordinary
// synchronous signals, and events from cclk arrive two cclk cycles long.
module vborx_regs #(
  parameter int LANES_PER_QUAD = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // AXI4-Lite slave
  input  logic                             axi_awvalid,
  output logic                             axi_awready,
  input  logic [11:0]                      axi_awaddr,
  input  logic                             axi_wvalid,
  output logic                             axi_wready,
  input  logic [31:0]                      axi_wdata,
  input  logic [3:0]                       axi_wstrb,
  output logic                             axi_bvalid,
  input  logic                             axi_bready,
  output logic [1:0]                       axi_bresp,
  input  logic                             axi_arvalid,
  output logic                             axi_arready,
  input  logic [11:0]                      axi_araddr,
  output logic                             axi_rvalid,
  input  logic                             axi_rready,
  output logic [31:0]                      axi_rdata,
  output logic [1:0]                       axi_rresp,
  output logic                             irq,

  // link control on cclk
  input  logic                             core_up,
  input  logic [2:0]                       link_state,
  input  logic                             lockn_line,
  input  logic                             lockn_driven,
  input  logic                             htpdn_driven,
  input  logic [4*LANES_PER_QUAD-1:0]      bit_lock,
  input  logic [4*LANES_PER_QUAD-1:0]      word_lock,
  input  logic                             event_lock_lost,
  input  logic                             event_link_up,
  input  logic                             event_align_error,
  input  logic [4*LANES_PER_QUAD-1:0]      event_overflow,
  output logic                             enable,
  output logic                             retrain,

  // quad settings and snapshots
  output logic [1:0]                       bpp,
  output logic                             descramble,
  output logic [2:0]                       commas,
  output logic [3:0]                       phase_threshold,
  output logic [4*LANES_PER_QUAD-1:0]      polarity,
  output logic                             counter_clear,
  output logic                             age_tick,
  input  logic [48*4*LANES_PER_QUAD-1:0]   snapshot,
  input  logic [31:0]                      snapshot_age
);

  localparam int LANES = 4 * LANES_PER_QUAD;

  // word addresses (byte offset / 4)
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'h005;
  localparam logic [9:0] WORD_ALIGN_ERRORS  = 10'h006;
  localparam logic [9:0] WORD_POLARITY      = 10'h007;
  localparam logic [9:0] WORD_BIT_LOCK      = 10'h008;
  localparam logic [9:0] WORD_WORD_LOCK     = 10'h009;
  localparam logic [9:0] WORD_OVERFLOW      = 10'h00A;
  localparam logic [9:0] WORD_SNAPSHOT_AGE  = 10'h00B;

  localparam logic [31:0] ID_VALUE = {16'h5642, 8'(LANES), 8'h01};

  // write address and data channels
  logic        aw_full;
  logic        w_full;
  logic        b_valid;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_fire;

  assign axi_awready = rst_n & ~aw_full & ~b_valid;
  assign axi_wready  = rst_n & ~w_full & ~b_valid;
  assign axi_bvalid  = rst_n & b_valid;
  assign axi_bresp   = 2'b00;
  assign write_fire  = aw_full & w_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_full  <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_full <= 1'b1;
      end else if (write_fire) begin
        aw_full <= 1'b0;
      end

      if (axi_wvalid && axi_wready) begin
        w_full <= 1'b1;
      end else if (write_fire) begin
        w_full <= 1'b0;
      end

      if (write_fire) begin
        b_valid <= 1'b1;
      end else if (axi_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_word <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // write decode
  logic [31:0] byte_mask;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_counter_clear;
  logic        write_polarity;
  logic        write_overflow;

  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  assign write_ctrl          = write_fire && (aw_word == WORD_CTRL);
  assign write_irq_status    = write_fire && (aw_word == WORD_IRQ_STATUS);
  assign write_irq_enable    = write_fire && (aw_word == WORD_IRQ_ENABLE);
  assign write_counter_clear = write_fire && (aw_word == WORD_COUNTER_CLEAR);
  assign write_polarity      = write_fire && (aw_word == WORD_POLARITY);
  assign write_overflow      = write_fire && (aw_word == WORD_OVERFLOW);

  // events from cclk, ignored while the core is in reset
  logic             lock_lost_seen;
  logic             link_up_seen;
  logic             align_error_seen;
  logic [LANES-1:0] overflow_seen;

  assign lock_lost_seen   = event_lock_lost & core_up;
  assign link_up_seen     = event_link_up & core_up;
  assign align_error_seen = event_align_error & core_up;
  assign overflow_seen    = event_overflow & {LANES{core_up}};

  // control and settings
  logic [3:0]       irq_status;
  logic [3:0]       irq_enable;
  logic [LANES-1:0] overflow_status;
  logic [15:0]      align_errors;
  logic [3:0]       irq_events;
  logic [LANES-1:0] clear_bits;

  assign irq_events = {link_up_seen, lock_lost_seen, align_error_seen, |overflow_seen};
  assign clear_bits = w_data[LANES-1:0] & byte_mask[LANES-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable          <= 1'b1;
      retrain         <= 1'b0;
      bpp             <= 2'd1;
      descramble      <= 1'b1;
      commas          <= 3'd3;
      phase_threshold <= 4'd8;
      polarity        <= '0;
      counter_clear   <= 1'b0;
      irq_status      <= '0;
      irq_enable      <= '0;
      overflow_status <= '0;
      irq             <= 1'b0;
    end else begin
      if (write_ctrl && w_strb[0]) begin
        enable     <= w_data[0];
        bpp        <= w_data[3:2];
        descramble <= w_data[4];
        commas     <= w_data[7:5];
      end
      if (write_ctrl && w_strb[1]) begin
        phase_threshold <= w_data[11:8];
      end
      retrain       <= write_ctrl & w_strb[0] & w_data[1];
      counter_clear <= write_counter_clear & w_strb[0] & w_data[0];

      if (write_polarity) begin
        polarity <= (polarity & ~byte_mask[LANES-1:0]) | (w_data[LANES-1:0] & byte_mask[LANES-1:0]);
      end

      if (write_irq_enable) begin
        irq_enable <= (irq_enable & ~byte_mask[3:0]) | (w_data[3:0] & byte_mask[3:0]);
      end

      // a new event wins over a write-one-to-clear in the same cycle
      if (write_irq_status) begin
        irq_status <= (irq_status & ~clear_bits[3:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end

      if (write_overflow) begin
        overflow_status <= (overflow_status & ~clear_bits) | overflow_seen;
      end else begin
        overflow_status <= overflow_status | overflow_seen;
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  // alignment error count; an error in the cycle of a clear counts after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_errors <= '0;
    end else if (write_counter_clear && w_strb[0] && w_data[0]) begin
      align_errors <= {15'd0, align_error_seen};
    end else if (align_error_seen && !(&align_errors)) begin
      align_errors <= align_errors + 16'd1;
    end
  end

  // snapshot age unit: 256 cycles
  logic [7:0] age_prescale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_prescale <= '0;
    end else begin
      age_prescale <= age_prescale + 8'd1;
    end
  end

  assign age_tick = &age_prescale;

  // read address channel
  logic       read_address_full;
  logic       read_select_full;
  logic       r_valid;
  logic [9:0] ar_word;

  assign axi_arready = rst_n & ~read_address_full & ~read_select_full & ~r_valid;
  assign axi_rvalid  = rst_n & r_valid;
  assign axi_rresp   = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_full <= 1'b0;
      read_select_full  <= 1'b0;
      r_valid           <= 1'b0;
    end else begin
      read_address_full <= axi_arvalid & axi_arready;
      read_select_full  <= read_address_full;
      if (read_select_full) begin
        r_valid <= 1'b1;
      end else if (axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      ar_word <= axi_araddr[11:2];
    end
  end

  // read stage 1: snapshot word and register select
  logic [7:0]  lane_offset;
  logic [31:0] lane_word;
  logic        lane_hit;
  logic [31:0] lane_word_q;
  logic        lane_hit_q;
  logic [3:0]  base_index_q;
  logic        base_hit_q;

  assign lane_offset = ar_word[9:2] - 8'h10;

  always_comb begin
    lane_word = '0;
    lane_hit  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_offset == 8'(lane)) begin
        lane_hit = ~ar_word[1];
        if (ar_word[0]) begin
          lane_word = {16'd0, snapshot[48*lane+32 +: 16]};
        end else begin
          lane_word = snapshot[48*lane +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_address_full) begin
      lane_word_q  <= lane_word;
      lane_hit_q   <= lane_hit;
      base_index_q <= ar_word[3:0];
      base_hit_q   <= (ar_word[9:4] == 6'd0) && (ar_word[3:0] <= WORD_SNAPSHOT_AGE[3:0]);
    end
  end

  // read stage 2: live registers
  logic [31:0] base_word;
  logic [31:0] read_word;

  always_comb begin
    base_word = '0;
    case (base_index_q)
      WORD_ID[3:0]:           base_word = ID_VALUE;
      WORD_CTRL[3:0]:         base_word = {20'd0, phase_threshold, commas, descramble, bpp, 1'b0, enable};
      WORD_STATUS[3:0]:       base_word = {26'd0, htpdn_driven, lockn_driven, lockn_line, link_state};
      WORD_IRQ_STATUS[3:0]:   base_word = {28'd0, irq_status};
      WORD_IRQ_ENABLE[3:0]:   base_word = {28'd0, irq_enable};
      WORD_ALIGN_ERRORS[3:0]: base_word = {16'd0, align_errors};
      WORD_POLARITY[3:0]:     base_word = 32'(polarity);
      WORD_BIT_LOCK[3:0]:     base_word = 32'(bit_lock);
      WORD_WORD_LOCK[3:0]:    base_word = 32'(word_lock);
      WORD_OVERFLOW[3:0]:     base_word = 32'(overflow_status);
      WORD_SNAPSHOT_AGE[3:0]: base_word = snapshot_age;
      default:                base_word = '0;
    endcase
  end

  always_comb begin
    if (base_hit_q) begin
      read_word = base_word;
    end else if (lane_hit_q) begin
      read_word = lane_word_q;
    end else begin
      read_word = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_select_full) begin
      axi_rdata <= read_word;
    end
  end

endmodule
