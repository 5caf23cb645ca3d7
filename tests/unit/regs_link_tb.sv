// Unit testbench of the register block, link control, one quad link and the
// frame-memory pass-through, with a behavioural quad on its own clock.
`timescale 1ns / 1ps

module regs_link_tb;

  localparam int LANES_PER_QUAD = 4;
  localparam int LANES = 4 * LANES_PER_QUAD;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h014;
  localparam logic [11:0] ADDR_ALIGN_ERRORS  = 12'h018;
  localparam logic [11:0] ADDR_POLARITY      = 12'h01C;
  localparam logic [11:0] ADDR_BIT_LOCK      = 12'h020;
  localparam logic [11:0] ADDR_WORD_LOCK     = 12'h024;
  localparam logic [11:0] ADDR_OVERFLOW      = 12'h028;
  localparam logic [11:0] ADDR_SNAPSHOT_AGE  = 12'h02C;

  // clocks: aclk is cclk / 2 with rising edges together
  logic cclk = 1'b0;
  logic aclk = 1'b0;
  logic mclk = 1'b0;
  logic qclk = 1'b0;
  bit   qclk_run = 1'b1;

  initial begin
    #0.5;
    forever begin
      cclk = 1'b1;
      #0.5;
      cclk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      aclk = 1'b1;
      #1.0;
      aclk = 1'b0;
      #1.0;
    end
  end

  initial begin
    forever begin
      #0.625;
      mclk = ~mclk;
    end
  end

  initial begin
    forever begin
      #1.65;
      if (qclk_run) begin
        qclk = ~qclk;
      end
    end
  end

  // resets, synchronous in each domain
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic fm_rst_n = 1'b0;
  logic quad_rst_n = 1'b0;

  // AXI master
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;

  // lane and line stimulus
  logic [LANES-1:0] lane_bit_lock = '0;
  logic [LANES-1:0] lane_word_lock = '0;
  logic [LANES-1:0] lane_down = '0;
  logic             line_forced_high = 1'b0;
  logic             aligned = 1'b0;
  logic             align_error = 1'b0;
  logic [LANES-1:0] overflow = '0;
  logic             lockn;
  logic             htpdn;
  logic             lockn_in;

  // open-drain line read back; a forced high stands for a broken line
  assign lockn_in = lockn | line_forced_high;

  // link control to registers
  logic             enable;
  logic             retrain;
  logic [2:0]       link_state;
  logic             lockn_line;
  logic             lockn_driven;
  logic             htpdn_driven;
  logic [LANES-1:0] bit_lock;
  logic [LANES-1:0] word_lock;
  logic             align_run;
  logic             event_lock_lost;
  logic             event_link_up;
  logic             event_align_error;
  logic [LANES-1:0] event_overflow;

  vborx_link_ctrl #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_link (
    .clk               (cclk),
    .rst_n             (core_rst_n),
    .lane_bit_lock     (lane_bit_lock),
    .lane_word_lock    (lane_word_lock),
    .lane_down         (lane_down),
    .lockn_in          (lockn_in),
    .lockn             (lockn),
    .htpdn             (htpdn),
    .enable            (enable),
    .retrain           (retrain),
    .registers_up      (reg_rst_n),
    .link_state        (link_state),
    .lockn_line        (lockn_line),
    .lockn_driven      (lockn_driven),
    .htpdn_driven      (htpdn_driven),
    .bit_lock          (bit_lock),
    .word_lock         (word_lock),
    .align_run         (align_run),
    .aligned           (aligned),
    .align_error       (align_error),
    .overflow          (overflow),
    .event_lock_lost   (event_lock_lost),
    .event_link_up     (event_link_up),
    .event_align_error (event_align_error),
    .event_overflow    (event_overflow)
  );

  logic [1:0]          bpp;
  logic                descramble;
  logic [2:0]          commas;
  logic [LANES-1:0]    polarity;
  logic                counter_clear;
  logic                age_tick;
  logic [48*LANES-1:0] snapshot;
  logic [31:0]         snapshot_age;
  logic [48*LANES_PER_QUAD-1:0] quad_snapshot;
  logic [7:0]                   quad_age;

  // quad 0 is modelled; the other quads show an empty snapshot
  assign snapshot     = {{(48*(LANES-LANES_PER_QUAD)){1'b0}}, quad_snapshot};
  assign snapshot_age = {24'hFFFFFF, quad_age};

  vborx_regs #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_regs (
    .clk               (aclk),
    .rst_n             (reg_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .irq               (irq),
    .core_up           (core_rst_n),
    .link_state        (link_state),
    .lockn_line        (lockn_line),
    .lockn_driven      (lockn_driven),
    .htpdn_driven      (htpdn_driven),
    .bit_lock          (bit_lock),
    .word_lock         (word_lock),
    .event_lock_lost   (event_lock_lost),
    .event_link_up     (event_link_up),
    .event_align_error (event_align_error),
    .event_overflow    (event_overflow),
    .enable            (enable),
    .retrain           (retrain),
    .bpp               (bpp),
    .descramble        (descramble),
    .commas            (commas),
    .polarity          (polarity),
    .counter_clear     (counter_clear),
    .age_tick          (age_tick),
    .snapshot          (snapshot),
    .snapshot_age      (snapshot_age)
  );

  // quad 0 link, its reset seen on aclk as in the top
  logic                         quad_up_reg;
  logic                         cfg_req;
  logic [31:0]                  cfg_data;
  logic                         cfg_ack;
  logic                         cfg_want;
  logic                         stat_req;
  logic                         stat_ack;
  logic [48*LANES_PER_QUAD-1:0] stat_data;

  vborx_sync u_quad_reset_sync (
    .clk   (aclk),
    .rst_n (reg_rst_n),
    .d     (quad_rst_n),
    .q     (quad_up_reg)
  );

  vborx_quad_link #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_quad_link (
    .clk           (aclk),
    .rst_n         (reg_rst_n),
    .quad_down     (~quad_up_reg),
    .bpp           (bpp),
    .descramble    (descramble),
    .commas        (commas),
    .polarity      (polarity[LANES_PER_QUAD-1:0]),
    .counter_clear (counter_clear),
    .age_tick      (age_tick),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .cfg_want      (cfg_want),
    .stat_req      (stat_req),
    .stat_ack      (stat_ack),
    .stat_data     (stat_data),
    .snapshot      (quad_snapshot),
    .snapshot_age  (quad_age)
  );

  // quad side: the quad's own configuration and status units, with a lane
  // model that counts a code error every qclk cycle and counts the clears it
  // takes in place of disparity errors
  logic                      quad_sync_rst_n;
  logic                      quad_ready;
  logic [LANES_PER_QUAD-1:0] quad_polarity;
  logic [1:0]                quad_bpp;
  logic                      quad_descramble;
  logic [2:0]                quad_commas;
  logic [3:0]                quad_threshold;
  logic                      quad_counter_clear;
  logic [15:0]               quad_code_errors;
  logic [7:0]                quad_clears;
  logic [48*LANES_PER_QUAD-1:0] quad_lane_status;

  vborx_reset_sync u_quad_reset (
    .clk       (qclk),
    .arst_n    (quad_rst_n),
    .test_mode (1'b0),
    .rst_n     (quad_sync_rst_n)
  );

  vborx_quad_config #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_quad_config (
    .clk             (qclk),
    .rst_n           (quad_sync_rst_n),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cfg_want        (cfg_want),
    .ready           (quad_ready),
    .polarity        (quad_polarity),
    .bpp             (quad_bpp),
    .descramble      (quad_descramble),
    .commas_minus1   (quad_commas),
    .phase_threshold (quad_threshold),
    .counter_clear   (quad_counter_clear)
  );

  always_ff @(posedge qclk) begin
    if (!quad_sync_rst_n) begin
      quad_code_errors <= '0;
      quad_clears      <= '0;
    end else if (quad_counter_clear) begin
      quad_code_errors <= '0;
      quad_clears      <= quad_clears + 8'd1;
    end else if (quad_code_errors != 16'hFFFF) begin
      quad_code_errors <= quad_code_errors + 16'd1;
    end
  end

  for (genvar lane = 0; lane < LANES_PER_QUAD; lane++) begin : g_quad_lane
    assign quad_lane_status[48*lane +: 48] = {16'hA5C0 + 16'(lane), quad_clears, 8'(lane),
                                              quad_code_errors + 16'(lane)};
  end

  vborx_quad_status #(
    .LANES_PER_QUAD (LANES_PER_QUAD)
  ) u_quad_status (
    .clk         (qclk),
    .rst_n       (quad_sync_rst_n),
    .test_mode   (1'b0),
    .ready       (quad_ready),
    .lane_status (quad_lane_status),
    .stat_req    (stat_req),
    .stat_ack    (stat_ack),
    .stat_data   (stat_data)
  );

  // frame-memory pass-through
  logic [143:0] fm_in = '0;
  logic [143:0] fm_out;

  vborx_fm_pipe u_fm (
    .clk      (mclk),
    .rst_n    (fm_rst_n),
    .data_in  (fm_in),
    .data_out (fm_out)
  );

  // bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0.1f ns MISS: %s", $realtime, message);
    end
  endtask

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog expired");
    $finish;
  end


  // The bench drives 0.1 ns after a rising edge and samples handshakes at the
  // falling edge before, so it never races the registers it talks to.
  task automatic at_aclk();
    @(posedge aclk);
    #0.1;
  endtask

  task automatic at_cclk();
    @(posedge cclk);
    #0.1;
  endtask

  task automatic at_qclk();
    @(posedge qclk);
    #0.1;
  endtask

  task automatic at_mclk();
    @(posedge mclk);
    #0.1;
  endtask

  task automatic wait_awready();
    bit seen;
    int cycles = 0;
    do begin
      @(negedge aclk);
      seen = axi_awready;
      cycles++;
      if (cycles > 1000) begin
        check(1'b0, $sformatf("awready handshake timed out (aw %0b w %0b b %0b rst %0b)",
                              u_regs.aw_full, u_regs.w_full, u_regs.b_valid, reg_rst_n));
        seen = 1'b1;
      end
      at_aclk();
    end while (!seen);
  endtask

  task automatic wait_wready();
    bit seen;
    int cycles = 0;
    do begin
      @(negedge aclk);
      seen = axi_wready;
      cycles++;
      if (cycles > 1000) begin
        check(1'b0, "wready handshake timed out");
        seen = 1'b1;
      end
      at_aclk();
    end while (!seen);
  endtask

  task automatic wait_bvalid();
    bit seen;
    int cycles = 0;
    do begin
      @(negedge aclk);
      seen = axi_bvalid && axi_bready;
      cycles++;
      if (cycles > 1000) begin
        check(1'b0, "bvalid handshake timed out");
        seen = 1'b1;
      end
      at_aclk();
    end while (!seen);
  endtask

  task automatic wait_arready();
    bit seen;
    int cycles = 0;
    do begin
      @(negedge aclk);
      seen = axi_arready;
      cycles++;
      if (cycles > 1000) begin
        check(1'b0, "arready handshake timed out");
        seen = 1'b1;
      end
      at_aclk();
    end while (!seen);
  endtask

  task automatic wait_rvalid(output logic [31:0] data);
    bit seen;
    int cycles = 0;
    do begin
      @(negedge aclk);
      seen = axi_rvalid && axi_rready;
      cycles++;
      if (cycles > 1000) begin
        check(1'b0, "rvalid handshake timed out");
        seen = 1'b1;
      end
      data = axi_rdata;
      at_aclk();
    end while (!seen);
  endtask

  // AXI tasks
  // both start just after an aclk edge, whatever clock the caller last waited on
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    at_aclk();
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strb;
    fork
      begin
        wait_awready();
        axi_awvalid = 1'b0;
      end
      begin
        wait_wready();
        axi_wvalid = 1'b0;
      end
    join
    axi_bready = 1'b1;
    wait_bvalid();
    check(axi_bresp == 2'b00, "write response OKAY");
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    at_aclk();
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    wait_arready();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    wait_rvalid(data);
    check(axi_rresp == 2'b00, "read response OKAY");
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    axi_read(addr, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, value, mask));
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit, input string name);
    int cycles = 0;
    while (link_state != state && cycles < limit) begin
      @(negedge cclk);
      cycles++;
    end
    check(link_state == state, $sformatf("%s: link state %0d, expected %0d", name, link_state, state));
  endtask

  task automatic wait_quad_settings(input logic [1:0] bpp_value, input logic descramble_value,
                                    input logic [2:0] commas_value, input logic [3:0] polarity_value,
                                    input string name);
    int cycles = 0;
    logic match;
    do begin
      @(negedge aclk);
      match = quad_bpp == bpp_value && quad_descramble == descramble_value
           && quad_commas == commas_value && quad_polarity == polarity_value;
      cycles++;
    end while (!match && cycles < 300);
    check(match, $sformatf("%s: quad has bpp %0d descramble %0d commas %0d polarity 0x%h", name,
                           quad_bpp, quad_descramble, quad_commas, quad_polarity));
    at_aclk();
  endtask

  task automatic cclk_cycles(input int count);
    repeat (count) at_cclk();
    #0.1;
  endtask

  // lock line monitor: every high period before a fall lasts 256 cycles or more
  int lockn_high_cycles = 0;
  int lockn_last_high = 0;
  int lockn_falls = 0;
  int all_bit_lock_cycles = 0;

  always @(posedge cclk) begin
    if (&lane_bit_lock && lane_down == '0) begin
      all_bit_lock_cycles <= all_bit_lock_cycles + 1;
    end else begin
      all_bit_lock_cycles <= 0;
    end
    if (lockn) begin
      lockn_high_cycles <= lockn_high_cycles + 1;
    end else if (lockn_high_cycles != 0) begin
      lockn_falls     <= lockn_falls + 1;
      lockn_last_high <= lockn_high_cycles;
      check(lockn_high_cycles >= 256, $sformatf("lockn high for %0d cycles before it fell", lockn_high_cycles));
      check(all_bit_lock_cycles >= 3, "lockn fell with every lane in bit lock");
      lockn_high_cycles <= 0;
    end
  end

  // alignment runs only with every word lock and the line low
  int word_ready_cycles = 0;

  always @(posedge cclk) begin
    if (&lane_word_lock && &lane_bit_lock && lane_down == '0 && !lockn_in) begin
      word_ready_cycles <= word_ready_cycles + 1;
    end else begin
      word_ready_cycles <= 0;
    end
    if (align_run) begin
      check(word_ready_cycles >= 2 || link_state == 3'd4 || link_state == 3'd5,
            "align_run only while aligning or up");
    end
  end

  // collisions seen at the register edge
  int overflow_collisions = 0;
  int irq_collisions = 0;

  // sampled half a cclk cycle before the aclk edge that takes them
  always @(negedge cclk) begin
    if (!aclk && u_regs.write_overflow && u_regs.clear_bits[0] && u_regs.overflow_seen[0]) begin
      overflow_collisions++;
      at_aclk();
      check(u_regs.overflow_status[0], "OVERFLOW bit kept by a new event against its W1C");
    end
  end

  always @(negedge cclk) begin
    if (!aclk && u_regs.write_irq_status && u_regs.clear_bits[1] && u_regs.align_error_seen) begin
      irq_collisions++;
      at_aclk();
      check(u_regs.irq_status[1], "IRQ_STATUS bit kept by a new event against its W1C");
    end
  end

  // the first snapshot taken from the cycle of a counter clear on shows
  // counts taken after the clear
  logic       clear_armed = 1'b0;
  logic [7:0] clears_issued = '0;
  int         clear_checked = 0;

  always @(negedge aclk) begin
    if (!quad_rst_n) begin
      // the quad clears on the first word after its reset
      clears_issued <= 8'd1;
      clear_armed   <= 1'b0;
    end else if ((clear_armed || u_quad_link.counter_clear) && u_quad_link.snapshot_take) begin
      check(stat_data[31:24] == clears_issued + 8'(u_quad_link.counter_clear),
            $sformatf("first snapshot after clear %0d shows %0d clears", clears_issued, stat_data[31:24]));
      clear_checked++;
      clear_armed   <= 1'b0;
      clears_issued <= clears_issued + 8'(u_quad_link.counter_clear);
    end else if (u_quad_link.counter_clear) begin
      clear_armed   <= 1'b1;
      clears_issued <= clears_issued + 8'd1;
    end
  end

  // pass-through model and check
  logic [143:0] fm_expect [2];
  int           fm_checked = 0;

  always @(posedge mclk) begin
    fm_in <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    if (!fm_rst_n) begin
      fm_expect[0] <= '0;
      fm_expect[1] <= '0;
    end else begin
      fm_expect[0] <= fm_in;
      fm_expect[1] <= fm_expect[0];
    end
  end

  always @(negedge mclk) begin
    if (!fm_rst_n) begin
      check(fm_out == '0, "pass-through output 0 in reset");
    end else begin
      check(fm_out == fm_expect[1], "pass-through output is the input two mclk cycles earlier");
      fm_checked++;
    end
  end

  // test sequence
  int          stale_count = 0;
  realtime     start_time;
  int          start_count;
  int          waited;

  initial begin
    $display("unit bench: registers, link control, quad link, pass-through");

    // resets: AXI quiet while in reset
    repeat (4) at_aclk();
    check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid,
          "AXI ready and valid low in reset");
    at_qclk();
    quad_rst_n = 1'b1;
    at_mclk();
    fm_rst_n = 1'b1;
    at_aclk();
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;

    // access in the first cycle after the reset ends
    fork
      begin
        @(negedge aclk);
        check(axi_awready && axi_wready && axi_arready, "AXI ready in the first cycle after reset");
      end
    join_none
    expect_read(ADDR_ID, {16'h5642, 8'(LANES), 8'h01}, '1, "ID");
    expect_read(ADDR_CTRL, 32'h0000_0075, '1, "CTRL reset value");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE reset value");
    expect_read(ADDR_POLARITY, 32'h0, '1, "POLARITY reset value");
    expect_read(ADDR_SNAPSHOT_AGE, 32'hFFFF_FFFF, 32'hFFFF_FF00, "SNAPSHOT_AGE of quads without snapshot");
    expect_read(12'h030, 32'h0, '1, "unlisted address reads 0");
    expect_read(12'h108, 32'h0, '1, "unlisted lane address reads 0");
    expect_read(12'hFFC, 32'h0, '1, "top of the window reads 0");

    // plain writes and byte strobes
    axi_write(ADDR_POLARITY, 32'h0001_2345, 4'b1111);
    expect_read(ADDR_POLARITY, 32'h0000_2345, '1, "POLARITY keeps N bits");
    axi_write(ADDR_POLARITY, 32'h0000_FF00, 4'b0010);
    expect_read(ADDR_POLARITY, 32'h0000_FF45, '1, "POLARITY byte 1 alone");
    axi_write(ADDR_POLARITY, 32'h0000_00AA, 4'b0010);
    expect_read(ADDR_POLARITY, 32'h0000_0045, '1, "POLARITY byte 1 written as 0");
    axi_write(ADDR_CTRL, 32'h0000_00FF, 4'b0000);
    expect_read(ADDR_CTRL, 32'h0000_0075, '1, "CTRL unchanged without strobes");
    axi_write(12'h030, 32'hFFFF_FFFF, 4'b1111);
    expect_read(12'h030, 32'h0, '1, "write to an unlisted address ignored");
    axi_write(ADDR_ID, 32'h0, 4'b1111);
    expect_read(ADDR_ID, {16'h5642, 8'(LANES), 8'h01}, '1, "ID read only");
    axi_write(ADDR_POLARITY, 32'h0, 4'b1111);

    // write address and data channels apart
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_IRQ_ENABLE;
    wait_awready();
    axi_awvalid = 1'b0;
    repeat (3) at_aclk();
    check(!axi_bvalid, "no response before the write data");
    axi_wvalid = 1'b1;
    axi_wdata  = 32'h0000_0005;
    axi_wstrb  = 4'b0001;
    wait_wready();
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    wait_bvalid();
    axi_bready = 1'b0;
    expect_read(ADDR_IRQ_ENABLE, 32'h5, '1, "IRQ_ENABLE written with data after address");

    axi_wvalid = 1'b1;
    axi_wdata  = 32'h0000_000A;
    axi_wstrb  = 4'b0001;
    wait_wready();
    axi_wvalid = 1'b0;
    repeat (2) at_aclk();
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_IRQ_ENABLE;
    wait_awready();
    axi_awvalid = 1'b0;
    axi_bready = 1'b1;
    wait_bvalid();
    axi_bready = 1'b0;
    expect_read(ADDR_IRQ_ENABLE, 32'hA, '1, "IRQ_ENABLE written with data before address");
    axi_write(ADDR_IRQ_ENABLE, 32'h0, 4'b0001);

    // write and read accepted in the same cycle: the read returns the new
    // value; a read accepted one cycle earlier returns the old one
    for (int offset = -1; offset <= 1; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] read_value;
      old_value = 32'h0000_1111 * 32'(offset + 2);
      new_value = 32'h0000_0F0F + 32'(offset + 1);
      axi_write(ADDR_POLARITY, old_value, 4'b1111);
      at_aclk();
      fork
        begin
          if (offset < 0) begin
            at_aclk();
          end
          axi_awvalid = 1'b1;
          axi_awaddr  = ADDR_POLARITY;
          axi_wvalid  = 1'b1;
          axi_wdata   = new_value;
          axi_wstrb   = 4'b1111;
          @(negedge aclk);
          check(axi_awready && axi_wready, "write accepted in its first cycle");
          at_aclk();
          axi_awvalid = 1'b0;
          axi_wvalid  = 1'b0;
          axi_bready  = 1'b1;
          wait_bvalid();
          axi_bready  = 1'b0;
        end
        begin
          if (offset > 0) begin
            at_aclk();
          end
          axi_arvalid = 1'b1;
          axi_araddr  = ADDR_POLARITY;
          @(negedge aclk);
          check(axi_arready, "read accepted in its first cycle");
          at_aclk();
          axi_arvalid = 1'b0;
          axi_rready  = 1'b1;
          wait_rvalid(read_value);
          axi_rready  = 1'b0;
          if (offset < 0) begin
            check(read_value == old_value,
                  $sformatf("read accepted before the write returns the old value (0x%08h)", read_value));
          end else begin
            check(read_value == new_value,
                  $sformatf("read accepted with or after the write returns the new value (offset %0d, 0x%08h)",
                            offset, read_value));
          end
        end
      join
    end
    axi_write(ADDR_POLARITY, 32'h0, 4'b1111);

    // training from reset: hold, bit lock, line, word lock, alignment, up
    wait_state(3'd1, 20, "enabled after reset");
    cclk_cycles(4);
    check(!htpdn, "htpdn low when enabled and out of reset");
    check(lockn, "lockn high before bit lock");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bit_lock[lane] = 1'b1;
      cclk_cycles(3);
      if (lane < LANES - 1) begin
        check(lockn, "lockn high until every lane has bit lock");
      end
    end
    wait_state(3'd3, 400, "word lock wait after the hold and the line");
    check(!lockn, "lockn low in word lock wait");
    check(lockn_last_high >= 256,
          $sformatf("first lock line high time %0d", lockn_last_high));
    expect_read(ADDR_STATUS, 32'h0000_0003, 32'h3F, "STATUS word lock wait, line low, lockn low, htpdn low");
    expect_read(ADDR_BIT_LOCK, 32'((1 << LANES) - 1), '1, "BIT_LOCK all lanes");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word_lock[lane] = 1'b1;
      cclk_cycles(2);
      if (lane < LANES - 1) begin
        check(!align_run, "no alignment before every word lock");
      end
    end
    wait_state(3'd4, 10, "aligning after every word lock");
    cclk_cycles(2);
    check(align_run, "align_run while aligning");
    aligned = 1'b1;
    wait_state(3'd5, 10, "up after alignment");
    cclk_cycles(4);
    expect_read(ADDR_STATUS, 32'h0000_0005, 32'h3F, "STATUS up");
    expect_read(ADDR_IRQ_STATUS, 32'h8, 32'hF, "link up cause");
    check(!irq, "irq low while the cause is disabled");

    // interrupt: rises the cycle after enable; W1C clears
    axi_write(ADDR_IRQ_ENABLE, 32'hF, 4'b0001);
    at_aclk();
    check(irq, "irq after enabling a set cause");
    axi_write(ADDR_IRQ_STATUS, 32'h8, 4'b0001);
    at_aclk();
    at_aclk();
    check(!irq, "irq low after W1C");

    // realignment inside the link keeps lockn low
    aligned = 1'b0;
    wait_state(3'd4, 10, "aligning again after alignment is lost");
    check(!lockn, "lockn stays low while realigning");
    aligned = 1'b1;
    wait_state(3'd5, 10, "up again");

    // loss of one lane's bit lock: lock line high for 256 cycles, even though
    // the lane comes back at once; the transmitter then sends D10.2, so every
    // lane loses word lock
    lane_bit_lock[5] = 1'b0;
    wait_state(3'd1, 10, "bit lock wait after a loss");
    check(lockn, "lockn high after a bit lock loss");
    cclk_cycles(2);
    check(!align_run, "alignment stopped");
    lane_word_lock   = '0;
    lane_bit_lock[5] = 1'b1;
    aligned          = 1'b0;
    start_count = lockn_falls;
    wait_state(3'd2, 400, "line wait after the hold");
    cclk_cycles(2);
    check(lockn_falls == start_count + 1 && lockn_last_high >= 256 && lockn_last_high <= 258,
          $sformatf("hold after a loss lasted %0d cycles", lockn_last_high));
    at_aclk();
    check(u_regs.irq_status[2], "lock lost cause set");
    check(irq, "irq for lock lost");
    axi_write(ADDR_IRQ_STATUS, 32'hF, 4'b0001);

    // word lock loss in word lock wait
    wait_state(3'd3, 20, "word lock wait again");
    lane_word_lock[8:0] = '1;
    cclk_cycles(6);
    check(link_state == 3'd3, "word lock wait while some lanes lack word lock");
    lane_word_lock[3] = 1'b0;
    wait_state(3'd1, 10, "bit lock wait after a word lock loss");
    lane_word_lock = '0;
    wait_state(3'd3, 400, "word lock wait after the hold");
    lane_word_lock = '1;
    wait_state(3'd4, 10, "aligning once every lane has word lock");
    aligned = 1'b1;
    wait_state(3'd5, 10, "up");

    // the line read back high: back to line wait without releasing lockn
    line_forced_high = 1'b1;
    wait_state(3'd2, 10, "line wait when the line is seen high");
    check(!lockn, "lockn still driven low in line wait");
    cclk_cycles(3);
    check(!align_run, "alignment stopped while the line is high");
    line_forced_high = 1'b0;
    wait_state(3'd5, 20, "up when the line is low again");

    // quad reset: its lanes go down, the link retrains
    lane_down[7:4] = 4'hF;
    wait_state(3'd1, 10, "bit lock wait after a quad reset");
    cclk_cycles(300);
    check(link_state == 3'd1 && lockn, "held in bit lock wait while a quad is down");
    lane_down[7:4] = 4'h0;
    wait_state(3'd5, 40, "up after the quad returns");

    // retrain request
    start_count = lockn_falls;
    axi_write(ADDR_CTRL, 32'h0000_0077, 4'b0001);
    wait_state(3'd1, 10, "bit lock wait after retrain");
    expect_read(ADDR_CTRL, 32'h0000_0075, '1, "retrain reads 0");
    wait_state(3'd5, 400, "up after retrain");
    check(lockn_falls == start_count + 1 && lockn_last_high >= 256, "retrain held lockn high 256 cycles");

    // disable: down, htpdn high, not a lock loss
    axi_write(ADDR_IRQ_STATUS, 32'hF, 4'b0001);
    axi_write(ADDR_CTRL, 32'h0000_0074, 4'b0001);
    wait_state(3'd0, 10, "down when disabled");
    cclk_cycles(2);
    check(htpdn && lockn, "htpdn and lockn high when disabled");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h4, "disable is not a lock loss");
    axi_write(ADDR_CTRL, 32'h0000_0075, 4'b0001);
    wait_state(3'd5, 400, "up after enable");

    // core reset alone: lines high at once, registers keep their values
    axi_write(ADDR_POLARITY, 32'h0000_0033, 4'b1111);
    at_cclk();
    #0.2;
    core_rst_n = 1'b0;
    #0.1;
    check(lockn && htpdn, "lockn and htpdn high as soon as the core reset asserts");
    cclk_cycles(5);
    core_rst_n = 1'b1;
    @(negedge cclk);
    check(link_state == 3'd0 && lockn, "link down and lockn high in the first cycle after the core reset");
    expect_read(ADDR_POLARITY, 32'h33, '1, "registers keep their values across a core reset");
    wait_state(3'd5, 400, "up after the core reset");

    // W1C against a new event: sweep the event across the write
    for (int delay = 0; delay < 16; delay++) begin
      axi_write(ADDR_OVERFLOW, 32'hFFFF_FFFF, 4'b1111);
      expect_read(ADDR_OVERFLOW, 32'h0, '1, "OVERFLOW clear");
      at_aclk();
      fork
        axi_write(ADDR_OVERFLOW, 32'h1, 4'b0001);
        begin
          cclk_cycles(delay);
          overflow[0] = 1'b1;
          at_cclk();
          overflow[0] = 1'b0;
        end
      join
      cclk_cycles(8);
    end
    check(overflow_collisions > 0, $sformatf("OVERFLOW collisions covered: %0d", overflow_collisions));

    for (int delay = 0; delay < 16; delay++) begin
      axi_write(ADDR_IRQ_STATUS, 32'hF, 4'b0001);
      at_aclk();
      fork
        axi_write(ADDR_IRQ_STATUS, 32'h2, 4'b0001);
        begin
          cclk_cycles(delay);
          align_error = 1'b1;
          at_cclk();
          align_error = 1'b0;
        end
      join
      cclk_cycles(8);
    end
    check(irq_collisions > 0, $sformatf("IRQ_STATUS collisions covered: %0d", irq_collisions));

    // every one-cycle event is counted once
    axi_write(ADDR_COUNTER_CLEAR, 32'h1, 4'b0001);
    expect_read(ADDR_ALIGN_ERRORS, 32'h0, '1, "ALIGN_ERRORS cleared");
    for (int pulse = 0; pulse < 7; pulse++) begin
      align_error = 1'b1;
      at_cclk();
      align_error = 1'b0;
      cclk_cycles(2 + pulse);
    end
    expect_read(ADDR_ALIGN_ERRORS, 32'h7, '1, "ALIGN_ERRORS counts seven events");
    overflow[3] = 1'b1;
    at_cclk();
    overflow[3] = 1'b0;
    cclk_cycles(4);
    expect_read(ADDR_OVERFLOW, 32'h8, 32'h8, "OVERFLOW lane 3 set");
    expect_read(ADDR_IRQ_STATUS, 32'h1, 32'h1, "overflow cause set");

    // configuration reached the quad, and snapshots arrive
    wait_quad_settings(2'd1, 1'b1, 3'd3, 4'h3, "settings after the core reset test");
    check(quad_threshold == 4'd8, "phase threshold sent at its reset value");
    axi_write(ADDR_CTRL, 32'h0000_00E9, 4'b0001);
    axi_write(ADDR_POLARITY, 32'h0000_003A, 4'b1111);
    wait_quad_settings(2'd2, 1'b0, 3'd7, 4'hA, "settings after a change");
    check(!cfg_want, "quad has its configuration");
    repeat (150) at_aclk();
    expect_read(ADDR_SNAPSHOT_AGE, 32'h0, 32'hFF, "quad 0 snapshot fresh");
    expect_read(12'h110, 32'h0001_0000, 32'h00FF_0000, "LANE_ERRORS[1] of lane 1");
    expect_read(12'h124, 32'h0000_A5C2, '1, "LANE_STATE[2]");
    expect_read(12'h104 + 12'(16 * (LANES_PER_QUAD + 1)), 32'h0, '1, "LANE_STATE of quad 1 empty");

    // counter clear: the first snapshot taken after it shows new counts
    // the delays move the clear across the next snapshot request
    for (int delay = 20; delay < 44; delay++) begin
      int   take_count;
      logic seen_stale;
      repeat (delay) at_aclk();
      axi_write(ADDR_COUNTER_CLEAR, 32'h1, 4'b0001);
      seen_stale = 1'b0;
      take_count = 0;
      @(negedge aclk);
      while (!u_quad_link.snapshot_take && take_count < 400) begin
        seen_stale = seen_stale | u_quad_link.stat_stale;
        @(negedge aclk);
        take_count++;
      end
      check(u_quad_link.snapshot_take, "a snapshot follows the clear");
      at_aclk();
      if (seen_stale) begin
        stale_count++;
      end
    end
    check(stale_count > 0, "a counter clear met a snapshot in flight");
    check(clear_checked >= 24, $sformatf("snapshots checked after a clear: %0d", clear_checked));

    // quad reset in the middle of a change; then after each round
    axi_write(ADDR_CTRL, 32'h0000_0071, 4'b0001);
    at_qclk();
    quad_rst_n = 1'b0;
    repeat (6) at_qclk();
    quad_rst_n = 1'b1;
    wait_quad_settings(2'd0, 1'b1, 3'd3, 4'hA, "configuration sent again after a quad reset");
    for (int round = 0; round < 3; round++) begin
      axi_write(ADDR_POLARITY, 32'(round), 4'b1111);
      repeat (20 * round) at_aclk();
      at_qclk();
      quad_rst_n = 1'b0;
      repeat (4) at_qclk();
      quad_rst_n = 1'b1;
      wait_quad_settings(2'd0, 1'b1, 3'd3, 4'(round), $sformatf("configuration after quad reset round %0d", round));
    end

    // register reset alone: reset configuration sent again
    at_aclk();
    reg_rst_n = 1'b0;
    at_aclk();
    #0.1;
    check(!axi_awready && !axi_arready, "AXI not ready during the register reset");
    check(htpdn, "htpdn high during the register reset");
    check(link_state == 3'd5 && !lockn, "link keeps running through a register reset");
    repeat (3) at_aclk();
    reg_rst_n = 1'b1;
    @(negedge aclk);
    check(axi_awready && axi_wready && axi_arready, "AXI ready in the first cycle after the register reset");
    expect_read(ADDR_CTRL, 32'h0000_0075, '1, "CTRL back to reset value");
    wait_quad_settings(2'd1, 1'b1, 3'd3, 4'h0, "reset configuration sent after the register reset");

    // stopped qclk: a write is answered at once
    qclk_run = 1'b0;
    repeat (4) at_aclk();
    start_time = $realtime;
    axi_write(ADDR_CTRL, 32'h0000_0079, 4'b0001);
    waited = int'(($realtime - start_time) / 2.0);
    check(waited <= 6, $sformatf("write answered in %0d cycles with qclk stopped", waited));
    expect_read(ADDR_CTRL, 32'h0000_0079, '1, "CTRL written with qclk stopped");
    qclk_run = 1'b1;
    wait_quad_settings(2'd2, 1'b1, 3'd3, 4'h0, "configuration arrives once qclk runs");

    // pass-through reset in mid-traffic and the first cycle after
    at_mclk();
    #0.2;
    fm_rst_n = 1'b0;
    #0.1;
    check(fm_out == '0, "pass-through output 0 as soon as its reset asserts");
    repeat (3) at_mclk();
    fm_rst_n = 1'b1;
    repeat (20) at_mclk();
    check(fm_checked > 100, $sformatf("pass-through cycles checked: %0d", fm_checked));

    $display("unit bench: %0d checks, %0d misses, %0d OVERFLOW and %0d IRQ_STATUS collisions, %0d stale snapshots",
             checks, errors, overflow_collisions, irq_collisions, stale_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses", errors);
    end
    $finish;
  end

endmodule
