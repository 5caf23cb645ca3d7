// Top-level testbench of vborx; +test=NAME chooses the run
`timescale 1ns/1ps
module vborx_tb;
  import vborx_model_pkg::*;
  import vborx_axi_pkg::*;

  // Clocks and resets
  logic cclk = 1'b0;
  logic aclk = 1'b0;
  logic mclk = 1'b0;
  logic tclk = 1'b0;
  logic crst_n = 1'b0;
  logic aresetn = 1'b0;
  logic mrst_n = 1'b0;
  logic [3:0] qrst_n = 4'b0000;
  bit clocks_on = 1'b0;
  real cclk_ns = 1.0;

  // Transmitter side
  logic qclk0;
  logic qclk1;
  logic qclk2;
  logic qclk3;
  logic [79:0] afe0_data;
  logic [79:0] afe1_data;
  logic [79:0] afe2_data;
  logic [79:0] afe3_data;

  // Pixel, register and link ports
  logic [79:0] pix_data;
  logic [1:0] pix_ctrl;
  logic pix_valid;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic lockn;
  logic htpdn;
  logic lockn_in;
  logic other_lockn = 1'b1;
  logic [143:0] fm_rdata_in = '0;
  logic [143:0] fm_rdata_out;
  logic [19:0] scan_out;

  // Open-drain LOCKN line: low when any receiver pulls it low
  assign lockn_in = lockn & other_lockn;

  vborx_tx u_tx (
    .qclk0     (qclk0),
    .qclk1     (qclk1),
    .qclk2     (qclk2),
    .qclk3     (qclk3),
    .afe0_data (afe0_data),
    .afe1_data (afe1_data),
    .afe2_data (afe2_data),
    .afe3_data (afe3_data),
    .lockn_in  (lockn_in)
  );

  // The AFE buses are 80 bits here and take the design's width at the port.
  vborx dut (
    .qclk0        (qclk0),
    .qclk1        (qclk1),
    .qclk2        (qclk2),
    .qclk3        (qclk3),
    .qrst0_n      (qrst_n[0]),
    .qrst1_n      (qrst_n[1]),
    .qrst2_n      (qrst_n[2]),
    .qrst3_n      (qrst_n[3]),
    .afe0_data    (afe0_data),
    .afe1_data    (afe1_data),
    .afe2_data    (afe2_data),
    .afe3_data    (afe3_data),
    .cclk         (cclk),
    .crst_n       (crst_n),
    .pix_data     (pix_data),
    .pix_ctrl     (pix_ctrl),
    .pix_valid    (pix_valid),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .irq          (irq),
    .lockn        (lockn),
    .htpdn        (htpdn),
    .lockn_in     (lockn_in),
    .mclk         (mclk),
    .mrst_n       (mrst_n),
    .fm_rdata_in  (fm_rdata_in),
    .fm_rdata_out (fm_rdata_out),
    .tclk         (tclk),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'h00000),
    .scan_out     (scan_out)
  );

  vborx_axi_master u_axi (
    .aclk    (aclk),
    .aresetn (aresetn),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .irq     (irq)
  );

  vborx_scoreboard u_sb (
    .cclk         (cclk),
    .crst_n       (crst_n),
    .aresetn      (aresetn),
    .pix_data     (pix_data),
    .pix_ctrl     (pix_ctrl),
    .pix_valid    (pix_valid),
    .lockn        (lockn),
    .lockn_in     (lockn_in),
    .htpdn        (htpdn),
    .mclk         (mclk),
    .mrst_n       (mrst_n),
    .fm_rdata_in  (fm_rdata_in),
    .fm_rdata_out (fm_rdata_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int bpp = 4;
  real rate_cap_gbps = 0.0;
  real rate_gbps = 0.0;
  int line_period_ps [MAX_QUADS] = '{default: 0};
  bit wide_offset = 1'b0;
  logic [31:0] ctrl_value = CTRL_RESET;
  logic [31:0] polarity_value = '0;
  real watchdog_us = 120.0;
  real link_timeout_ns = 30000.0;

  link_plan plan;
  int lanes = 0;
  int lanes_per_quad = 0;
  int errors = 0;
  int printed = 0;
  logic [63:0] random_state;
  int unsigned ideal_groups_per_us = 0;

  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (printed < 40) begin
      $display("%0.3f ns: ERROR: %s", now_ns(), text);
      printed++;
    end
  endfunction

  function automatic logic [63:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic logic [31:0] lane_mask();
    return (lanes >= 32) ? 32'hFFFF_FFFF : ((32'h1 << lanes) - 32'h1);
  endfunction

  function automatic int slot_of(input int lane);
    return lane_slot(lane, lanes_per_quad);
  endfunction

  // Clocks: aclk toggles on every rising cclk edge in the same step, so both
  // rise together.
  initial begin
    int high_ps;
    int low_ps;
    wait (clocks_on);
    high_ps = int'(cclk_ns * 500.0);
    low_ps = int'(cclk_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      cclk = 1'b1;
      aclk = ~aclk;
      #(real'(high_ps) / 1000.0);
      cclk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #0.311;
    forever begin
      mclk = 1'b1;
      #0.625;
      mclk = 1'b0;
      #0.625;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #5.0;
      tclk = ~tclk;
    end
  end

  // Stimulus digest: every symbol and sample sent, register write, reset
  // and lock line change and frame-memory word, so that two builds can be
  // shown to drive the same runs
  logic [63:0] control_digest = '0;

  always @(crst_n or aresetn or mrst_n or qrst_n or other_lockn) begin
    control_digest = mix64(control_digest ^ {40'(longint'(now_ns() * 1000.0)), 16'h0, crst_n, aresetn, mrst_n,
                                              qrst_n, other_lockn});
  end

  function automatic logic [63:0] stimulus_digest();
    logic [63:0] digest;
    digest = mix64(control_digest ^ 64'h1) ^ mix64(u_axi.write_digest ^ 64'h2);
    for (int q = 0; q < MAX_QUADS; q++) begin
      digest = digest ^ mix64(u_tx.sample_digest[q] ^ (64'h100 + 64'(q)));
    end
    for (int s = 0; s < MAX_SLOTS; s++) begin
      digest = digest ^ mix64(u_tx.symbol_digest[s] ^ (64'h200 + 64'(s)));
    end
    return digest;
  endfunction

  // Frame-memory read data, new every mclk cycle
  initial begin
    logic [63:0] value [3];
    wait (clocks_on);
    forever begin
      @(posedge mclk);
      #0.2;
      for (int i = 0; i < 3; i++) begin
        value[i] = draw();
      end
      fm_rdata_in = {value[2][15:0], value[1], value[0]};
      control_digest = mix64(control_digest ^ value[0] ^ value[1] ^ {value[2][15:0], 48'h0});
    end
  end

  // Register access
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_axi.read(address, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    u_axi.write(address, data, strobe);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data, expected, mask));
    end
  endtask

  task automatic aclk_cycles(input int count);
    repeat (count) @(posedge aclk);
  endtask

  // Lane rate and clock offsets. Four bit times end in a quarter ps, at or
  // above the rate limit's; quads 0 and 2 run at the whole ps below them and
  // quads 1 and 3 at the one above, so offsets of both signs are present.
  // The wide setting moves each qclk 1 ps either way. Its four bit times
  // stay at 1000 ps or more, so the offsets stay within 1000 ppm also where
  // the ceiling is above 4.0 Gbps.
  task automatic set_line_rate();
    real four_bits;
    int below;
    rate_gbps = rate_cap_gbps;
    four_bits = 4000.0 / rate_gbps;
    if (wide_offset) begin
      below = int'($ceil(four_bits));
      if (below < 1000) begin
        below = 1000;
      end
      four_bits = real'(below);
      u_tx.period_ps[0] = below - 1;
      u_tx.period_ps[1] = below + 1;
      u_tx.period_ps[2] = below + 1;
      u_tx.period_ps[3] = below - 1;
    end else begin
      below = int'($floor(four_bits));
      if (real'(below) + 0.25 < four_bits) begin
        below++;
      end
      four_bits = real'(below) + 0.25;
      u_tx.period_ps[0] = below;
      u_tx.period_ps[1] = below + 1;
      u_tx.period_ps[2] = below;
      u_tx.period_ps[3] = below + 1;
    end
    u_tx.bit_ps = four_bits / 4.0;
    rate_gbps = 1000.0 / u_tx.bit_ps;
    line_period_ps = u_tx.period_ps;
    for (int q = 0; q < MAX_QUADS; q++) begin
      u_tx.phase_ps[q] = real'(draw() % 64'd1000);
      $display("quad %0d: qclk %0d ps, lane rate offset %0.0f ppm", q, u_tx.period_ps[q],
               1.0e6 * (real'(u_tx.period_ps[q]) / four_bits - 1.0));
    end
    $display("lane rate %0.4f Gbps", rate_gbps);
  endtask

  // Skew up to 8 pixel times; one lane has none and one has all of it
  task automatic set_skew();
    real pixel_ps;
    pixel_ps = 10.0 * real'(bpp) * u_tx.bit_ps;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      u_tx.skew_ps[s] = real'(draw() % 64'd1000) / 1000.0 * 8.0 * pixel_ps;
    end
    u_tx.skew_ps[1] = 0.0;
    u_tx.skew_ps[11] = 8.0 * pixel_ps;
    // buffers: one leader a quad, 2 pixels or more ahead of every other
    // lane, and lane 0 the last of all, 2.5 pixels or more behind
    if (test_name == "buffers") begin
      for (int i = 0; i < lanes; i++) begin
        u_tx.skew_ps[slot_of(i)] = (2.0 + real'(draw() % 64'd1000) / 1000.0 * 3.5) * pixel_ps;
      end
      for (int q = 0; q < 4; q++) begin
        u_tx.skew_ps[slot_of(leader_lane(q))] = 0.0;
      end
      u_tx.skew_ps[slot_of(0)] = 8.0 * pixel_ps;
    end
    // lowrate: the output is four times faster than the input, so each group
    // read waits for the last lane, here lane 0, 2.5 pixels behind the others
    if (test_name == "lowrate") begin
      for (int s = 0; s < MAX_SLOTS; s++) begin
        u_tx.skew_ps[s] = u_tx.skew_ps[s] * 5.5 / 8.0;
      end
      u_tx.skew_ps[slot_of(0)] = 8.0 * pixel_ps;
    end
  endtask

  task automatic qclk_edge(input int quad);
    case (quad)
      0: @(posedge qclk0);
      1: @(posedge qclk1);
      2: @(posedge qclk2);
      default: @(posedge qclk3);
    endcase
  endtask

  // A quad's qclk stopped for a whole number of bit times from its next
  // rising edge on, so that its lanes lose exactly that many line bits and
  // keep their sampling phase
  task automatic drop_bits(input int quad, input int count);
    qclk_edge(quad);
    u_tx.stopped[quad] = 1'b1;
    #((real'(u_tx.period_ps[quad]) + real'(count) * u_tx.bit_ps) / 1000.0);
    u_tx.stopped[quad] = 1'b0;
  endtask

  function automatic int leader_lane(input int quad);
    return quad * lanes_per_quad + (lanes_per_quad - 1 - quad + 4 * lanes_per_quad) % lanes_per_quad;
  endfunction

  // Resets, lane count from ID, line rate by the rate rule, quads out of
  // reset, configuration, and training
  task automatic bring_up(input bit wait_up);
    logic [31:0] id;
    plan = new(64'(seed) * 64'h0000_0100_0000_01B3 + 64'h1234);
    plan.bpp = bpp;
    plan.scramble = ctrl_value[4];
    u_tx.plan = plan;
    u_sb.plan = plan;
    u_tx.random_state = 64'hC0FF_EE00_0000_0000 ^ 64'(seed);
    clocks_on = 1'b1;
    u_sb.fm_active = 1'b1;
    #23.7;
    aresetn = 1'b1;
    #3.1;
    mrst_n = 1'b1;
    #4.3;
    crst_n = 1'b1;

    reg_read(REG_ID, id);
    lanes = int'(id[15:8]);
    if (id[31:16] !== 16'h5642 || id[7:0] !== 8'h01 || (lanes != 12 && lanes != 16 && lanes != 20)) begin
      fail($sformatf("ID reads 0x%08h", id));
      finish_run();
    end
    lanes_per_quad = lanes / 4;
    $display("ID 0x%08h: %0d lanes, %0d a quad", id, lanes, lanes_per_quad);
    if (rate_limit_gbps(lanes, bpp, 1.0 / cclk_ns) < rate_cap_gbps) begin
      rate_cap_gbps = rate_limit_gbps(lanes, bpp, 1.0 / cclk_ns);
    end
    set_line_rate();
    set_skew();
    u_tx.lanes_per_quad = lanes_per_quad;
    u_sb.lanes_per_quad = lanes_per_quad;
    u_sb.lanes = lanes;
    if (test_name == "bpp5") begin
      polarity_value = 32'h2 | (32'h1 << (lanes - 2));
    end
    apply_polarity(polarity_value);
    ideal_groups_per_us = int'(1000.0 * rate_gbps / (10.0 * real'(bpp)));
    u_sb.stall_limit = 40 * 10 * bpp * 4 / int'(rate_gbps * 4.0) + 200;
    u_tx.started = 1'b1;

    // the quads see some qclk cycles in reset
    #40.3;
    for (int q = 0; q < 4; q++) begin
      #1.7;
      qrst_n[q] = 1'b1;
    end
    if (ctrl_value != CTRL_RESET) begin
      reg_write(REG_CTRL, ctrl_value);
    end
    if (polarity_value != 0) begin
      reg_write(REG_POLARITY, polarity_value);
    end
    if (wait_up) begin
      first_lockn_fall();
      wait_link_up("first training");
    end
  endtask

  // At power-up lockn falls once every lane has bit lock, while the line
  // still carries D10.2. D10.2 has no comma, so no lane has word lock yet.
  task automatic first_lockn_fall();
    logic [31:0] data;
    wait_lockn(1'b0, int'(link_timeout_ns / cclk_ns), "power-up");
    reg_read(REG_WORD_LOCK, data);
    if (u_tx.mode != 0) begin
      fail("the transmitter left D10.2 before WORD_LOCK was read");
    end
    if (data != 32'h0) begin
      fail($sformatf("WORD_LOCK 0x%08h when lockn fell at power-up", data));
    end
    expect_reg(REG_BIT_LOCK, lane_mask(), 32'hFFFF_FFFF, "BIT_LOCK when lockn fell at power-up");
  endtask

  function automatic void apply_polarity(input logic [31:0] mask);
    for (int i = 0; i < lanes; i++) begin
      u_tx.invert[slot_of(i)] = mask[i];
    end
  endfunction

  // A disturbance starts: the link counts as up again only after the
  // scoreboard has found a new start at a marker group
  longint resync_mark = 0;
  int unsigned sync_after = 0;

  function automatic void disturb();
    resync_mark = u_sb.resyncs;
    sync_after = plan.newest_block();
  endfunction

  // A setting changes on the transmitter just before its write. The quads
  // apply it wherever their symbol streams stand ("Rovereto-VBORX
  // specification", section "Registers and quad handshakes"), so a block
  // that the leading lane had started at the write, while another lane was
  // still in the block before, can reach the output whole and right, and
  // the output may start again with it. Where every lane was already in the
  // newest block, or the leading lane started a later one before the write
  // was answered, the output must start again at a later block.
  int unsigned setting_block = 0;
  bit setting_split = 1'b0;

  function automatic void disturb_setting();
    disturb();
    setting_block = sync_after;
    setting_split = 1'b0;
    for (int i = 0; i < lanes; i++) begin
      if (u_tx.lanes[slot_of(i)] == null || u_tx.lanes[slot_of(i)].mode != 1) begin
        setting_split = 1'b0;
        break;
      end
      if (u_tx.lanes[slot_of(i)].block < setting_block) begin
        setting_split = 1'b1;
      end
    end
  endfunction

  // after the write is answered
  function automatic void setting_written();
    if (setting_split && plan.newest_block() == setting_block && setting_block > 0) begin
      sync_after = setting_block - 1;
    end
  endfunction

  task automatic wait_link_up(input string what);
    real start;
    start = now_ns();
    while (!(u_sb.tracking && u_sb.groups_since_sync >= 2 && u_sb.resyncs > resync_mark &&
             u_sb.sync_block > sync_after)) begin
      #20;
      if (now_ns() - start > link_timeout_ns) begin
        fail($sformatf("link not up %0.0f ns after %s", link_timeout_ns, what));
        return;
      end
    end
    $display("%0.3f ns: link up after %s (%0.0f ns)", now_ns(), what, now_ns() - start);
  endtask

  // After a change that a design may or may not show in its output: either
  // the output never left the expected groups, or it starts again at a marker
  task automatic wait_link_settled(input string what);
    longint losses;
    longint groups;
    losses = u_sb.losses;
    groups = u_sb.groups_checked;
    #1500;
    if (u_sb.losses == losses && u_sb.tracking && u_sb.groups_checked - groups > 50) begin
      $display("%0.3f ns: link stayed up through %s", now_ns(), what);
      return;
    end
    wait_link_up(what);
  endtask

  // CTRL with the transmitter's scrambler following the descramble bit
  task automatic ctrl_change(input logic [31:0] value, input string what);
    u_sb.level = 2;
    disturb_setting();
    plan.scramble = value[4];
    ctrl_value = value;
    reg_write(REG_CTRL, value);
    setting_written();
    wait_link_up(what);
    u_sb.level = 1;
    run_strict(500.0);
  endtask

  // Strict comparison for a while: no drop, no error, and enough groups
  task automatic run_strict(input real duration_ns);
    longint groups;
    int saved;
    saved = u_sb.level;
    u_sb.level = 0;
    groups = u_sb.groups_checked;
    #(duration_ns);
    if (real'(u_sb.groups_checked - groups) < 0.8 * real'(ideal_groups_per_us) * duration_ns / 1000.0) begin
      fail($sformatf("only %0d groups in %0.0f ns", u_sb.groups_checked - groups, duration_ns));
    end
    u_sb.level = saved;
  endtask

  // Waits until every quad's snapshot was taken after the given aclk cycle
  task automatic fresh_snapshots(input longint after_cycle);
    logic [31:0] age;
    bit fresh;
    longint start;
    start = u_axi.cycle;
    fresh = 1'b0;
    while (!fresh) begin
      aclk_cycles(64);
      reg_read(REG_SNAPSHOT_AGE, age);
      fresh = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (u_axi.cycle - 256 * (longint'(age[8 * q +: 8]) + 1) < after_cycle) begin
          fresh = 1'b0;
        end
      end
      if (!fresh && u_axi.cycle - start > 8000) begin
        fail($sformatf("snapshots not renewed in 8000 aclk cycles (SNAPSHOT_AGE 0x%08h)", age));
        return;
      end
    end
  endtask

  task automatic read_lane_errors(output logic [31:0] counts [20]);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_ERRORS + 12'(16 * i), counts[i]);
    end
  endtask

  task automatic wait_lockn(input logic level, input int limit_cycles, input string what);
    int count;
    count = 0;
    while (lockn !== level) begin
      @(posedge cclk);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("lockn not %b within %0d cycles of %s", level, limit_cycles, what));
        return;
      end
    end
  endtask

  // The same, and the scoreboard has noted the edge time
  task automatic wait_lockn_seen(input logic level, input int limit_cycles, input string what);
    wait_lockn(level, limit_cycles, what);
    @(negedge cclk);
    #0.1;
  endtask

  // Marker faults on one slot until the transmitter has placed enough
  task automatic corrupt_markers(input int slot, input int blocks);
    real start;
    plan.corrupt_blocks = 0;
    plan.corrupt_slot = slot;
    start = now_ns();
    while (plan.corrupt_blocks < blocks && now_ns() - start < 20000.0) begin
      #10;
    end
    plan.corrupt_slot = -1;
    sync_after = plan.newest_block();
    if (plan.corrupt_blocks < blocks) begin
      fail($sformatf("%0d of %0d corrupted markers placed", plan.corrupt_blocks, blocks));
    end
  endtask

  task automatic extra_markers(input int slot, input int blocks);
    real start;
    plan.premature_blocks = 0;
    plan.premature_slot = slot;
    start = now_ns();
    while (plan.premature_blocks < blocks && now_ns() - start < 20000.0) begin
      #10;
    end
    plan.premature_slot = -1;
    sync_after = plan.newest_block();
    if (plan.premature_blocks < blocks) begin
      fail($sformatf("extra markers in %0d of %0d blocks", plan.premature_blocks, blocks));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    logic [31:0] data;
    real start_ns;
    real figure;
    real ideal;
    u_sb.level = 0;
    run_strict(1000.0);
    start_ns = now_ns();
    u_sb.measuring = 1'b1;
    run_strict(12000.0);
    u_sb.measuring = 1'b0;
    figure = u_sb.pixels_per_cycle();
    ideal = real'(lanes) * rate_gbps * cclk_ns / (10.0 * real'(bpp)) *
            (55.5 * real'(bpp)) / (55.5 * real'(bpp) + 2.0);
    $display("FIGURE steady_start_ns %0.0f", start_ns);
    $display("FIGURE steady_end_ns %0.0f", now_ns());
    $display("FIGURE pixels_per_cycle %0.4f", figure);
    $display("input %0.4f pixels a cycle after markers", ideal);
    if (figure < 0.98 * ideal || figure > 1.02 * ideal) begin
      fail($sformatf("%0.4f pixels a cycle, the input gives %0.4f", figure, ideal));
    end
    expect_reg(REG_STATUS, 32'(LINK_UP), 32'h7, "STATUS link state");
    expect_reg(REG_BIT_LOCK, lane_mask(), 32'hFFFF_FFFF, "BIT_LOCK");
    expect_reg(REG_WORD_LOCK, lane_mask(), 32'hFFFF_FFFF, "WORD_LOCK");
    expect_reg(REG_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW");
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS link up");
  endtask

  task automatic run_rate(input string label, input real duration_ns);
    real figure;
    real ideal;
    u_sb.level = 0;
    run_strict(1000.0);
    u_sb.measuring = 1'b1;
    run_strict(duration_ns);
    u_sb.measuring = 1'b0;
    figure = u_sb.pixels_per_cycle();
    ideal = real'(lanes) * rate_gbps * cclk_ns / (10.0 * real'(bpp)) *
            (55.5 * real'(bpp)) / (55.5 * real'(bpp) + 2.0);
    $display("FIGURE %s_pixels_per_cycle %0.4f", label, figure);
    if (figure < 0.97 * ideal || figure > 1.03 * ideal) begin
      fail($sformatf("%0.4f pixels a cycle, the input gives %0.4f", figure, ideal));
    end
    expect_reg(REG_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW");
    expect_reg(REG_STATUS, 32'(LINK_UP), 32'h7, "STATUS link state");
    if (test_name == "lowrate") begin
      bit_lock_after_quad_resets();
    end
  endtask

  // After a quad reset on a clean line, bit lock comes at the end of the
  // first window, 256 qclk cycles after the release, and lockn falls a fixed
  // number of cclk cycles later. Quads 0 and 2 share a qclk period, so lockn
  // must fall as long after the release of either, within 2 cclk cycles for
  // the synchronizers. The release comes mid-cycle, 16 cycles after the fall.
  task automatic bit_lock_after_quad_resets();
    real release_ns;
    real delay_ns [2];
    for (int k = 0; k < 2; k++) begin
      u_sb.level = 2;
      disturb();
      qclk_edge(2 * k);
      #1.0;
      qrst_n[2 * k] = 1'b0;
      repeat (16) qclk_edge(2 * k);
      #(real'(u_tx.period_ps[2 * k]) / 2000.0);
      qrst_n[2 * k] = 1'b1;
      release_ns = now_ns();
      wait_lockn(1'b0, 4000, $sformatf("qrst%0d_n released", 2 * k));
      delay_ns[k] = now_ns() - release_ns;
      $display("lockn fell %0.1f ns after qrst%0d_n rose", delay_ns[k], 2 * k);
      wait_link_up($sformatf("qrst%0d_n", 2 * k));
      u_sb.level = 1;
      run_strict(1000.0);
    end
    if (delay_ns[0] - delay_ns[1] > 2.0 * cclk_ns || delay_ns[1] - delay_ns[0] > 2.0 * cclk_ns) begin
      fail($sformatf("lockn fell %0.1f ns after qrst0_n rose and %0.1f ns after qrst2_n, on equal qclk periods",
                     delay_ns[0], delay_ns[1]));
    end
    late_lane_after_quad_resets(delay_ns);
  endtask

  // The same with lane 0 of the quad dead until 64 cycles after the
  // release. That lane misses the first window, so lockn waits for its bit
  // lock at the end of the second, and falls exactly 256 qclk cycles later
  // than on the clean line. The window of lane 0 alone sets this delay.
  task automatic late_lane_after_quad_resets(input real clean_ns [2]);
    real release_ns;
    real delay_ns [2];
    real window_ns;
    int slot;
    for (int k = 0; k < 2; k++) begin
      slot = slot_of(2 * k * lanes_per_quad);
      u_sb.level = 2;
      disturb();
      qclk_edge(2 * k);
      #1.0;
      qrst_n[2 * k] = 1'b0;
      u_tx.idle[slot] = 1'b1;
      repeat (16) qclk_edge(2 * k);
      #(real'(u_tx.period_ps[2 * k]) / 2000.0);
      qrst_n[2 * k] = 1'b1;
      release_ns = now_ns();
      repeat (64) qclk_edge(2 * k);
      u_tx.idle[slot] = 1'b0;
      wait_lockn(1'b0, 6000, $sformatf("qrst%0d_n released with lane %0d dead", 2 * k, 2 * k * lanes_per_quad));
      delay_ns[k] = now_ns() - release_ns;
      $display("lockn fell %0.1f ns after qrst%0d_n rose, lane %0d dead for 64 cycles", delay_ns[k], 2 * k,
               2 * k * lanes_per_quad);
      window_ns = 256.0 * real'(u_tx.period_ps[2 * k]) / 1000.0;
      if (delay_ns[k] - clean_ns[k] - window_ns > 2.0 * cclk_ns || window_ns + clean_ns[k] - delay_ns[k] > 2.0 * cclk_ns) begin
        fail($sformatf("lockn fell %0.1f ns after qrst%0d_n rose with lane %0d dead for 64 cycles and %0.1f ns on a clean line, expected %0.1f ns apart",
                       delay_ns[k], 2 * k, 2 * k * lanes_per_quad, clean_ns[k], window_ns));
      end
      wait_link_up($sformatf("qrst%0d_n with lane %0d dead", 2 * k, 2 * k * lanes_per_quad));
      u_sb.level = 1;
      run_strict(1000.0);
    end
    if (delay_ns[0] - delay_ns[1] > 2.0 * cclk_ns || delay_ns[1] - delay_ns[0] > 2.0 * cclk_ns) begin
      fail($sformatf("lockn fell %0.1f ns after qrst0_n rose and %0.1f ns after qrst2_n, lane 0 of each dead for 64 cycles",
                     delay_ns[0], delay_ns[1]));
    end
  endtask

  // Phase steps count where the clock offset makes the sampling point wrap
  task automatic run_wraps();
    logic [31:0] first [20];
    logic [31:0] second [20];
    longint mark;
    u_sb.level = 0;
    run_strict(1000.0);
    mark = u_axi.cycle;
    fresh_snapshots(mark);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_STATE + 12'(16 * i), first[i]);
    end
    run_strict(4000.0);
    mark = u_axi.cycle;
    fresh_snapshots(mark);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_STATE + 12'(16 * i), second[i]);
      if (second[i][1:0] !== 2'b11) begin
        fail($sformatf("LANE_STATE[%0d] 0x%08h: lane not locked", i, second[i]));
      end
      if (second[i][15:8] == first[i][15:8]) begin
        fail($sformatf("LANE_STATE[%0d] phase steps stay at %0d under a clock offset", i, second[i][15:8]));
      end
    end
    $display("phase steps in 4 us: lane 0 %0d, lane %0d %0d", 8'(second[0][15:8] - first[0][15:8]),
             lanes_per_quad, 8'(second[lanes_per_quad][15:8] - first[lanes_per_quad][15:8]));
    follow_phase_steps(4000.0, 1'b1);
    run_strict(1000.0);
    offset_beyond_lock();
    u_sb.level = 1;
    run_strict(1000.0);
    steps_on_clock_pattern();
    steps_at_threshold_4();
  endtask

  // CTRL.threshold 4 on D10.2, which gives a vote every cycle: the phase
  // moves after 4 net votes in either direction, so it follows offsets of
  // about 1% (a sample in about 6 cycles) of both signs. The offset is the
  // whole ps nearest 1% of four bit times, or one ps less where that is
  // exactly 1%. With four bit times of 1000 ps, a 1010 ps qclk repeats its
  // samples every 25 cycles, and for half the sampling points each pass of
  // an edge gives exactly 6 votes on either side of the sample, so a lane
  // whose integrator stood at 3 when the offset turned never steps again.
  // At 0.9% every pass gives 7 or 8 votes, which steps from any integrator
  // value.
  task automatic steps_at_threshold_4();
    int saved [4];
    int sign;
    int four_ps;
    int offset_ps;
    u_sb.level = 2;
    disturb();
    u_sb.enabled = 1'b0;
    reg_write(REG_CTRL, (ctrl_value & ~32'hF01) | 32'h400);
    wait_lockn(1'b1, 200, "CTRL.enable clear");
    four_ps = int'(4.0 * u_tx.bit_ps);
    offset_ps = (four_ps % 100 == 0) ? four_ps / 100 - 1 : int'(real'(four_ps) / 100.0);
    for (int round = 0; round < 2; round++) begin
      for (int q = 0; q < 4; q++) begin
        if (round == 0) begin
          saved[q] = u_tx.period_ps[q];
        end
        sign = ((q + round) % 2 == 0) ? -1 : 1;
        u_tx.period_ps[q] = four_ps + sign * offset_ps;
      end
      #1000;
      follow_phase_steps(2000.0, 1'b0);
    end
    for (int q = 0; q < 4; q++) begin
      u_tx.period_ps[q] = saved[q];
    end
    u_sb.enabled = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_link_up("CTRL.enable set after threshold 4");
    u_sb.level = 1;
    run_strict(1000.0);
  endtask

  // With CTRL.enable clear the line carries D10.2, four edges a cycle at one
  // position, and the phase must still follow the offset in both directions
  task automatic steps_on_clock_pattern();
    int saved;
    u_sb.level = 2;
    disturb();
    u_sb.enabled = 1'b0;
    reg_write(REG_CTRL, ctrl_value & ~32'h1);
    wait_lockn(1'b1, 200, "CTRL.enable clear");
    #1000;
    follow_phase_steps(3000.0, 1'b0);

    // offsets of the other sign
    saved = u_tx.period_ps[0];
    u_tx.period_ps[0] = u_tx.period_ps[1];
    u_tx.period_ps[1] = saved;
    saved = u_tx.period_ps[2];
    u_tx.period_ps[2] = u_tx.period_ps[3];
    u_tx.period_ps[3] = saved;
    #1000;
    follow_phase_steps(3000.0, 1'b0);
    u_sb.enabled = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_link_up("CTRL.enable set again");
    u_sb.level = 1;
    run_strict(1000.0);
  endtask

  // Every snapshot of every lane, read in sweeps: the phase step count moves
  // by what the clock offset allows since the last sweep, and never back.
  // The sampling point drifts 16 samples times the offset a qclk cycle.
  task automatic follow_phase_steps(input real duration_ns, input bit locked);
    logic [31:0] state;
    logic [7:0] last [20];
    real last_ns [20];
    real start;
    real drift;
    real offset;
    int moved [20];
    int step;
    int allowed;
    drift = 0.0;
    for (int q = 0; q < 4; q++) begin
      offset = real'(u_tx.period_ps[q]) / (4.0 * u_tx.bit_ps) - 1.0;
      offset = (offset < 0.0) ? -offset : offset;
      if (16.0 * offset / (1.0e-3 * real'(u_tx.period_ps[q])) > drift) begin
        drift = 16.0 * offset / (1.0e-3 * real'(u_tx.period_ps[q]));
      end
    end
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_STATE + 12'(16 * i), state);
      last[i] = state[15:8];
      last_ns[i] = now_ns();
      moved[i] = 0;
    end
    start = now_ns();
    while (now_ns() - start < duration_ns) begin
      for (int i = 0; i < lanes; i++) begin
        reg_read(REG_LANE_STATE + 12'(16 * i), state);
        if ((locked && state[1:0] !== 2'b11) || state[7:4] > 4'd9) begin
          fail($sformatf("LANE_STATE[%0d] 0x%08h while following phase steps", i, state));
        end
        // the snapshot may be up to about 300 ns older than the read
        step = int'(8'(state[15:8] - last[i]));
        allowed = int'($ceil(drift * (now_ns() - last_ns[i] + 300.0))) + 3;
        if (step > allowed) begin
          fail($sformatf("LANE_STATE[%0d] phase steps went from %0d to %0d in %0.0f ns (at most %0d expected)",
                         i, last[i], state[15:8], now_ns() - last_ns[i], allowed));
        end
        moved[i] += step;
        last[i] = state[15:8];
        last_ns[i] = now_ns();
      end
    end
    for (int i = 0; i < lanes; i++) begin
      if (real'(moved[i]) < 0.75 * drift * duration_ns) begin
        fail($sformatf("LANE_STATE[%0d] phase steps moved %0d in %0.0f ns, expected about %0.0f", i, moved[i],
                       duration_ns, drift * duration_ns));
      end
    end
    $display("phase steps followed for %0.0f ns: lane 0 moved %0d, about %0.0f expected", duration_ns, moved[0],
             drift * duration_ns);
  endtask

  // Clock offsets of 6000 ppm lie far beyond the 1000 ppm at which bit lock
  // is promised, so any lane may report it or not. What holds at every
  // offset is checked instead: lockn falls only while BIT_LOCK shows every
  // lane locked and is high whenever it shows one unlocked, and a lane that
  // keeps bit lock moves its phase at most 7 times a window.
  bit beyond_polling = 1'b0;
  bit beyond_poller_done = 1'b1;
  real unlocked_ns [20];
  real locked_ns [20];
  real poll_gap_ns = 0.0;
  int bit_lock_polls = 0;
  int lockn_checks = 0;
  int lockn_fall_checks = 0;
  real poll_posted [$];
  real poll_done [$];
  logic [31:0] poll_data [$];

  // BIT_LOCK read back to back. The read's sample lies between posting and
  // completion, and lockn answers a clear bit within 2 cycles.
  task automatic poll_lock_registers();
    logic [31:0] data;
    real posted;
    real done;
    real last_done;
    beyond_poller_done = 1'b0;
    last_done = now_ns();
    for (int i = 0; i < lanes; i++) begin
      unlocked_ns[i] = -1.0e9;
      locked_ns[i] = -1.0e9;
    end
    while (beyond_polling) begin
      posted = now_ns();
      reg_read(REG_BIT_LOCK, data);
      done = now_ns();
      bit_lock_polls++;
      poll_posted.push_back(posted);
      poll_done.push_back(done);
      poll_data.push_back(data);
      if (done - last_done > poll_gap_ns) begin
        poll_gap_ns = done - last_done;
      end
      last_done = done;
      for (int i = 0; i < lanes; i++) begin
        if (!data[i]) begin
          unlocked_ns[i] = done;
        end else begin
          locked_ns[i] = done;
        end
      end
      if (!lockn_may_be_low(data, lanes)) begin
        lockn_checks++;
        #(real'(LOCKN_RISE_CYCLES + 1) * cclk_ns);
        if (lockn === 1'b0 && u_sb.lockn_fell_ns < posted) begin
          fail($sformatf("lockn low throughout a read of BIT_LOCK 0x%08h, which shows a lane without bit lock", data));
        end
      end
    end
    beyond_poller_done = 1'b1;
  endtask

  // Each fall of lockn while the polls run. On an 8b/10b line a lane keeps
  // bit lock for at least 49 cycles once it takes it (7 steps of 8 votes),
  // longer than the polls are apart, so every lane locked 2 cycles before
  // the fall is seen locked by a poll within 100 ns of it.
  task automatic watch_lockn_falls();
    real fell;
    bit seen;
    while (beyond_polling) begin
      @(negedge lockn or negedge beyond_polling);
      if (!beyond_polling) begin
        break;
      end
      fell = now_ns();
      #200;
      if (poll_done.size() == 0 || poll_done[$] < fell + 100.0) begin
        continue;
      end
      lockn_fall_checks++;
      for (int i = 0; i < lanes; i++) begin
        seen = 1'b0;
        foreach (poll_data[k]) begin
          if (poll_data[k][i] && poll_done[k] >= fell - 100.0 && poll_posted[k] <= fell + 100.0) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          fail($sformatf("lockn fell while lane %0d showed no bit lock in BIT_LOCK within 100 ns", i));
        end
      end
    end
  endtask

  task automatic offset_beyond_lock();
    int saved [4];
    logic [31:0] state [20];
    logic [31:0] previous [20];
    logic [31:0] held;
    logic [31:0] late;
    real settled;
    real offset_ppm;
    real applied;
    real mark_ns;
    real previous_mark_ns;
    real read_ns;
    longint mark;
    longint cycles;
    int count;
    int steps;
    int pairs;
    u_sb.level = 2;
    disturb();
    for (int q = 0; q < 4; q++) begin
      saved[q] = u_tx.period_ps[q];
      u_tx.period_ps[q] = int'(4.0 * u_tx.bit_ps) + ((q % 2 == 0) ? -6 : 6) * int'(4.0 * u_tx.bit_ps) / 1000;
      offset_ppm = 1.0e6 * (real'(u_tx.period_ps[q]) / (4.0 * u_tx.bit_ps) - 1.0);
      if (bit_lock_promised(offset_ppm)) begin
        fail($sformatf("quad %0d offset %0.0f ppm is within the range of bit lock", q, offset_ppm));
      end
    end
    $display("quad offsets beyond lock: %0.0f and %0.0f ppm",
             1.0e6 * (real'(u_tx.period_ps[0]) / (4.0 * u_tx.bit_ps) - 1.0),
             1.0e6 * (real'(u_tx.period_ps[1]) / (4.0 * u_tx.bit_ps) - 1.0));
    applied = now_ns();

    // lockn may stay low only while every lane keeps bit lock
    count = 0;
    while (lockn !== 1'b1 && count < 3000) begin
      @(posedge cclk);
      count++;
    end
    if (lockn !== 1'b1) begin
      $display("lockn stayed low for 3000 cycles after the offsets changed");
    end
    beyond_polling = 1'b1;
    poll_posted.delete();
    poll_done.delete();
    poll_data.delete();
    fork
      poll_lock_registers();
      watch_lockn_falls();
    join_none
    #1000;
    settled = now_ns();

    // Snapshots 1 to 2 us apart, so that a lane that follows the offset
    // moves fewer than 256 steps between them. A lane locked at both and at
    // every poll between them held bit lock throughout.
    pairs = 0;
    previous_mark_ns = 0.0;
    for (int round = 0; round < 5; round++) begin
      mark = u_axi.cycle;
      mark_ns = now_ns();
      fresh_snapshots(mark);
      for (int i = 0; i < lanes; i++) begin
        reg_read(REG_LANE_STATE + 12'(16 * i), state[i]);
      end
      read_ns = now_ns();
      #300;
      if (round > 0) begin
        for (int i = 0; i < lanes; i++) begin
          if (previous[i][0] && state[i][0] && unlocked_ns[i] < previous_mark_ns - 300.0) begin
            pairs++;
            steps = int'(8'(state[i][15:8] - previous[i][15:8]));
            cycles = longint'((read_ns - previous_mark_ns) * 1000.0 / real'(u_tx.period_ps[i / lanes_per_quad]));
            if (steps > steps_under_bit_lock(cycles)) begin
              fail($sformatf("LANE_STATE[%0d] phase steps moved %0d in %0d cycles of bit lock (at most %0d)", i,
                             steps, cycles, steps_under_bit_lock(cycles)));
            end
          end
        end
      end
      previous = state;
      previous_mark_ns = mark_ns;
    end

    beyond_polling = 1'b0;
    wait (beyond_poller_done);
    if (poll_gap_ns > 40.0) begin
      fail($sformatf("BIT_LOCK polls %0.0f ns apart, too far to see every change of bit lock", poll_gap_ns));
    end
    held = '0;
    late = '0;
    for (int i = 0; i < lanes; i++) begin
      held[i] = unlocked_ns[i] < 0.0;
      late[i] = locked_ns[i] >= settled;
    end

    // lockn rose after the change and has not fallen since
    if (lockn === 1'b1 && u_sb.lockn_rose_ns >= applied && u_sb.lockn_fell_ns < u_sb.lockn_rose_ns) begin
      expect_reg(REG_STATUS, 32'(LINK_BIT_LOCK_WAIT), 32'h7, "STATUS with clock offsets of 6000 ppm");
    end
    $display("offsets beyond lock: %0d BIT_LOCK reads at most %0.0f ns apart, %0d with a lane unlocked; %0d falls of lockn",
             bit_lock_polls, poll_gap_ns, lockn_checks, lockn_fall_checks);
    $display("offsets beyond lock: BIT_LOCK 0x%08h at some read after the first 1 us, 0x%08h at every read; %0d snapshot pairs of a locked lane",
             late, held, pairs);
    for (int q = 0; q < 4; q++) begin
      u_tx.period_ps[q] = saved[q];
    end
    wait_link_up("clock offsets back to 1000 ppm");
  endtask

  // Code, disparity and K faults, a partial pixel, counters and their clear
  task automatic run_errors();
    logic [31:0] counts [20];
    logic [31:0] data;
    longint mark;
    int unsigned target;
    bit zero_seen;
    u_sb.level = 0;
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    mark = u_axi.cycle;
    fresh_snapshots(mark);
    read_lane_errors(counts);
    for (int i = 0; i < lanes; i++) begin
      if (counts[i] !== 32'h0) begin
        fail($sformatf("LANE_ERRORS[%0d] 0x%08h after COUNTER_CLEAR", i, counts[i]));
      end
    end
    expect_reg(REG_ALIGN_ERRORS, 32'h0, 32'hFFFF, "ALIGN_ERRORS after COUNTER_CLEAR");

    // faults two blocks ahead, so every lane meets them in the same block
    target = plan.newest_block() + 2;
    for (int i = 0; i < lanes; i++) begin
      for (int n = 0; n < i % 3; n++) begin
        plan.request(INJECT_CODE_ERROR, slot_of(i), target, 3 + 9 * n + i);
      end
      for (int n = 0; n < (i + 1) % 3; n++) begin
        plan.request(INJECT_DISPARITY_ERROR, slot_of(i), target, 30 + 5 * n);
      end
    end
    plan.request(INJECT_K_CODE, slot_of(2), target, 17);
    plan.request(INJECT_K_CODE, slot_of(lanes - 1), target + 1, 0);
    plan.partial_first = target + 1;
    plan.partial_count = 2;
    plan.partial_bytes = bpp - 1;
    run_strict(3000.0);
    if (plan.requests.size() != 0) begin
      fail($sformatf("%0d faults not placed", plan.requests.size()));
    end
    if (u_sb.flagged_pairs == 0) begin
      fail("no flagged pair seen");
    end

    mark = u_axi.cycle;
    fresh_snapshots(mark);
    read_lane_errors(counts);
    for (int i = 0; i < lanes; i++) begin
      if (counts[i] !== {16'((i + 1) % 3), 16'(i % 3)}) begin
        fail($sformatf("LANE_ERRORS[%0d] 0x%08h, expected 0x%08h", i, counts[i], {16'((i + 1) % 3), 16'(i % 3)}));
      end
      reg_read(REG_LANE_STATE + 12'(16 * i), data);
      if (data[1:0] !== 2'b11) begin
        fail($sformatf("LANE_STATE[%0d] 0x%08h: lane not locked", i, data));
      end
    end

    // a clear and the snapshots in flight: once a read shows the clear, none goes back
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    mark = u_axi.cycle;
    zero_seen = 1'b0;
    while (u_axi.cycle - mark < 1500) begin
      reg_read(REG_LANE_ERRORS + 12'(16 * 1), data);
      if (data == 32'h0) begin
        zero_seen = 1'b1;
      end else if (zero_seen) begin
        fail($sformatf("LANE_ERRORS[1] back at 0x%08h after reading 0 since the clear", data));
      end
    end
    fresh_snapshots(mark);
    read_lane_errors(counts);
    for (int i = 0; i < lanes; i++) begin
      if (counts[i] !== 32'h0) begin
        fail($sformatf("LANE_ERRORS[%0d] 0x%08h after the second clear", i, counts[i]));
      end
    end

    // counting again after the clear
    plan.request(INJECT_CODE_ERROR, slot_of(0), plan.newest_block() + 2, 9);
    plan.request(INJECT_DISPARITY_ERROR, slot_of(lanes - 1), plan.newest_block() + 2, 9);
    run_strict(1500.0);
    mark = u_axi.cycle;
    fresh_snapshots(mark);
    expect_reg(REG_LANE_ERRORS, 32'h0000_0001, 32'hFFFF_FFFF, "LANE_ERRORS[0] after one code error");
    expect_reg(REG_LANE_ERRORS + 12'(16 * (lanes - 1)), 32'h0001_0000, 32'hFFFF_FFFF,
               "last LANE_ERRORS after one disparity error");
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS");
    expect_reg(REG_ALIGN_ERRORS, 32'h0, 32'hFFFF, "ALIGN_ERRORS");
    marker_like_code_errors();
    boundary_after_lost_bits();
    counts_past_1024();
  endtask

  // One code error on every lane that reads as K28.3 but stands in neither
  // column, inside a pixel: its byte is 0 with its error flag set, it counts
  // as a code error, and it neither cuts the pixel nor marks the next one
  task automatic marker_like_code_errors();
    logic [31:0] counts [20];
    int unsigned target;
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    target = plan.newest_block() + 2;
    for (int i = 0; i < lanes; i++) begin
      plan.request(INJECT_MARKER_ERROR, slot_of(i), target, 5 + i);
    end
    run_strict(1500.0);
    if (plan.requests.size() != 0) begin
      fail($sformatf("%0d K28.3-like code errors not placed", plan.requests.size()));
    end
    fresh_snapshots(u_axi.cycle);
    read_lane_errors(counts);
    for (int i = 0; i < lanes; i++) begin
      if (counts[i] !== 32'h1) begin
        fail($sformatf("LANE_ERRORS[%0d] 0x%08h after one K28.3-like code error, expected 0x00000001", i, counts[i]));
      end
    end
  endtask

  // Quad 0's lanes lose 16 line bits, so their commas arrive 6 bits early:
  // each lane slips 4 bits before it locks again, and LANE_STATE's symbol
  // boundary, the total slip mod 10, moves on by 4. Other lanes keep theirs.
  task automatic boundary_after_lost_bits();
    logic [31:0] old_state [20];
    logic [31:0] new_state [20];
    u_sb.level = 2;
    fresh_snapshots(u_axi.cycle);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_STATE + 12'(16 * i), old_state[i]);
    end
    disturb();
    drop_bits(0, 16);
    wait_link_up("16 bits lost on quad 0");
    u_sb.level = 1;
    run_strict(500.0);
    fresh_snapshots(u_axi.cycle);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_STATE + 12'(16 * i), new_state[i]);
      if (new_state[i][7:4] !== 4'((int'(old_state[i][7:4]) + ((i < lanes_per_quad) ? 4 : 0)) % 10)) begin
        fail($sformatf("LANE_STATE[%0d] boundary %0d, was %0d before quad 0 lost 16 bits", i, new_state[i][7:4],
                       old_state[i][7:4]));
      end
    end
  endtask

  // A code error in every other byte for 17 blocks takes every lane's code
  // error counter past 1024, and each must show exactly what was sent
  task automatic counts_past_1024();
    logic [31:0] counts [20];
    longint mark;
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    plan.burst_placed = '{default: 0};
    plan.burst_first = plan.newest_block() + 2;
    plan.burst_last = plan.burst_first + 16;
    plan.burst_stride = 2;
    while (plan.newest_block() <= plan.burst_last + 1) begin
      run_strict(500.0);
    end
    plan.burst_stride = 0;
    mark = u_axi.cycle;
    fresh_snapshots(mark);
    read_lane_errors(counts);
    for (int i = 0; i < lanes; i++) begin
      if (plan.burst_placed[slot_of(i)] <= 1024) begin
        fail($sformatf("only %0d code errors placed on lane %0d", plan.burst_placed[slot_of(i)], i));
      end
      if (counts[i] !== {16'h0, 16'(plan.burst_placed[slot_of(i)])}) begin
        fail($sformatf("LANE_ERRORS[%0d] 0x%08h after %0d code errors, expected 0x%08h", i, counts[i],
                       plan.burst_placed[slot_of(i)], {16'h0, 16'(plan.burst_placed[slot_of(i)])}));
      end
    end
    $display("%0d code errors on lane 0 and %0d on lane %0d counted", plan.burst_placed[slot_of(0)],
             plan.burst_placed[slot_of(lanes - 1)], lanes - 1);
    clear_while_stopped();
  endtask

  // COUNTER_CLEAR while a quad's qclk is stopped, just after one of its
  // snapshots, so that the next snapshot request falls due while the clear
  // still waits at the quad. When the clock runs again the quad must take
  // the clear before any snapshot: its first snapshot after that (age 0)
  // shows only the few errors made since, never the 1024 and more before.
  task automatic clear_while_stopped();
    logic [31:0] age;
    logic [31:0] data;
    logic [31:0] first;
    longint start;
    int lane;
    bit seen;
    plan.burst_first = plan.newest_block() + 1;
    plan.burst_last = 32'hFFFF_FFFF;
    plan.burst_stride = 2;
    run_strict(500.0);
    u_sb.level = 2;
    disturb();
    for (int q = 0; q < 4; q++) begin
      lane = q * lanes_per_quad + (q + 2) % lanes_per_quad;
      reg_read(REG_LANE_ERRORS + 12'(16 * lane), first);
      start = u_axi.cycle;
      data = first;
      while (data == first && u_axi.cycle - start < 200) begin
        reg_read(REG_LANE_ERRORS + 12'(16 * lane), data);
      end
      if (data == first) begin
        fail($sformatf("LANE_ERRORS[%0d] stays at 0x%08h while its lane takes code errors", lane, data));
      end
      u_tx.stopped[q] = 1'b1;
      reg_write(REG_COUNTER_CLEAR, 32'h1);
      #1200;
      reg_read(REG_SNAPSHOT_AGE, age);
      if (age[8 * q +: 8] == 8'd0) begin
        fail($sformatf("SNAPSHOT_AGE 0x%08h: quad %0d's snapshot does not age while its qclk is stopped", age, q));
      end
      u_tx.stopped[q] = 1'b0;
      start = u_axi.cycle;
      seen = 1'b0;
      while (u_axi.cycle - start < 300) begin
        reg_read(REG_SNAPSHOT_AGE, age);
        if (age[8 * q +: 8] == 8'd0) begin
          reg_read(REG_LANE_ERRORS + 12'(16 * lane), data);
          seen = 1'b1;
          if (data[15:0] > 16'd255 || data[31:16] > 16'd255) begin
            fail($sformatf("LANE_ERRORS[%0d] 0x%08h in a snapshot taken after COUNTER_CLEAR", lane, data));
          end
        end
      end
      if (!seen) begin
        fail($sformatf("no snapshot of quad %0d within 300 aclk cycles of its qclk starting", q));
      end
      wait_link_up($sformatf("COUNTER_CLEAR with qclk%0d stopped", q));
      disturb();
    end
    plan.burst_stride = 0;
    u_sb.level = 1;
    run_strict(500.0);
    commas_elsewhere();
  endtask

  // Commas at the wrong boundary in one block of every lane (K28.7 and a
  // data code). CTRL.commas + 1 = 4 of them drop word lock; 3 do not, and
  // their pixels arrive with the K28.7 flagged. While lockn is high the line
  // carries D10.2, which has no comma, so no lane may show word lock then.
  task automatic commas_elsewhere();
    logic [31:0] data;
    u_sb.level = 0;
    plan.comma_placed = '{default: 0};
    plan.comma_block = plan.newest_block() + 2;
    plan.comma_pairs = 3;
    while (plan.newest_block() <= plan.comma_block + 1) begin
      run_strict(500.0);
    end
    for (int i = 0; i < lanes; i++) begin
      if (plan.comma_placed[slot_of(i)] != 3) begin
        fail($sformatf("%0d of 3 commas at the wrong boundary placed on lane %0d", plan.comma_placed[slot_of(i)], i));
      end
    end

    // counts from here are checked after the relock
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    u_sb.level = 2;
    disturb();
    plan.comma_placed = '{default: 0};
    plan.comma_block = plan.newest_block() + 2;
    plan.comma_pairs = 4;
    wait_lockn(1'b1, 3000, "4 commas at the wrong boundary");
    #150;
    for (int k = 0; k < 3; k++) begin
      reg_read(REG_WORD_LOCK, data);
      if (data !== 32'h0) begin
        fail($sformatf("WORD_LOCK 0x%08h after 4 commas at the wrong boundary, with D10.2 on the line", data));
      end
      #20;
    end
    plan.comma_pairs = 0;
    for (int i = 0; i < lanes; i++) begin
      if (plan.comma_placed[slot_of(i)] != 4) begin
        fail($sformatf("%0d of 4 commas at the wrong boundary placed on lane %0d", plan.comma_placed[slot_of(i)], i));
      end
      plan.end_rd[slot_of(i)] = !plan.comma_rd[slot_of(i)];
    end
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS lock lost");
    wait_link_up("4 commas at the wrong boundary");
    u_sb.level = 1;
    run_strict(500.0);
    no_errors_after_relock();
    commas_at_offsets();
    invalid_codes();
  endtask

  // The lanes took word lock again after the loss above, each at a K28.5 of
  // the form that its running disparity did not have at the loss (the
  // transmitter steered every block's end to it). The first symbol after
  // word lock takes its own column, so no lane counts an error.
  task automatic no_errors_after_relock();
    logic [31:0] counts [20];
    fresh_snapshots(u_axi.cycle);
    read_lane_errors(counts);
    for (int i = 0; i < lanes; i++) begin
      if (counts[i] !== 32'h0) begin
        fail($sformatf("LANE_ERRORS[%0d] 0x%08h after word lock was taken again, expected 0", i, counts[i]));
      end
    end
    plan.end_rd = '{default: -1};
  endtask

  // Commas cut across two invalid codes, in five blocks of every lane. A
  // positive comma at each offset from 1 to 9 comes after three negative
  // ones at offset 5 and before one more, so no lane meets 4 in a row at
  // one offset and every lane keeps word lock. The last block has a
  // positive K28.5 at its own boundary in that place, which clears the
  // count, and then a positive comma at 5 among negative ones at 3. Entries
  // are the offset, plus 16 for the positive form.
  task automatic commas_at_offsets();
    logic [31:0] counts [20];
    int rows [5][10];
    real start;
    rows = '{'{5, 5, 5, 17, 5, 5, 5, 18, 5, -1}, '{5, 5, 5, 19, 5, 5, 5, 20, 5, -1},
             '{5, 5, 5, 22, 5, 5, 5, 23, 5, -1}, '{5, 5, 5, 24, 5, 5, 5, 25, 5, -1},
             '{5, 5, 5, 16, 5, 3, 3, 3, 21, 3}};
    u_sb.level = 0;
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    start = now_ns();
    plan.shifted_placed = '{default: 0};
    for (int r = 0; r < 5; r++) begin
      for (int n = 0; n < 10; n++) begin
        plan.shifted_row[r][n] = rows[r][n];
      end
    end
    plan.shifted_first = plan.newest_block() + 2;
    plan.shifted_blocks = 5;
    while (plan.newest_block() <= plan.shifted_first + 5) begin
      run_strict(500.0);
    end
    plan.shifted_blocks = 0;
    if (u_sb.lockn_rose_ns > start) begin
      fail("lockn rose during commas at offsets other than 5, each between commas at 5");
    end
    expect_reg(REG_WORD_LOCK, lane_mask(), 32'hFFFF_FFFF, "WORD_LOCK after commas at every offset");
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS lock lost after commas at every offset");

    // two code errors for each comma cut across codes, one of the 46 is a K28.5
    fresh_snapshots(u_axi.cycle);
    read_lane_errors(counts);
    for (int i = 0; i < lanes; i++) begin
      if (plan.shifted_placed[slot_of(i)] != 46) begin
        fail($sformatf("%0d of 46 commas at chosen offsets placed on lane %0d", plan.shifted_placed[slot_of(i)], i));
      end
      if (counts[i] !== 32'd90) begin
        fail($sformatf("LANE_ERRORS[%0d] 0x%08h after 45 commas cut across two invalid codes, expected 90 code errors",
                       i, counts[i]));
      end
    end
  endtask

  // Consecutive invalid codes on every lane, whose sub-blocks are each
  // valid alone: 3 keep word lock, 4 drop it. All 4 are codes that a looser
  // check would pass: both forms of D7's 6-bit code (000111 and 111000),
  // each with the 4-bit x.0 code of the other column, and then two codes
  // next to the table's edge.
  //
  // A phase wrap puts two equal gaps (of 2 or 3 cycles) between symbols
  // where they otherwise alternate, and a counter that goes wrong only on
  // such gaps shows only when a wrap falls inside a run of 3. So the runs
  // come in every 4 bytes of 24 blocks, with every qclk at the offset of
  // quads 1 and 3 (about +750 ppm, a wrap every 350 cycles or so). Every
  // lane then meets about 35 wraps during the runs, so the test rests on
  // none of them in particular, and the phase steps counted in LANE_STATE
  // must show at least 64 steps (16 wraps) on every lane.
  task automatic invalid_codes();
    logic [31:0] data;
    logic [31:0] square_lanes;
    logic [31:0] first_state [20];
    int saved [4];
    int steps;
    u_sb.level = 0;
    reg_write(REG_IRQ_STATUS, 32'hF);
    for (int q = 0; q < 4; q++) begin
      saved[q] = u_tx.period_ps[q];
      u_tx.period_ps[q] = line_period_ps[1];
    end
    fresh_snapshots(u_axi.cycle);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_STATE + 12'(16 * i), first_state[i]);
    end
    plan.invalid_placed = '{default: 0};
    plan.invalid_block = plan.newest_block() + 2;
    plan.invalid_last = plan.invalid_block + 23;
    plan.invalid_stride = 4;
    plan.invalid_count = 3;
    while (plan.newest_block() <= plan.invalid_last + 1) begin
      run_strict(500.0);
    end
    plan.invalid_count = 0;
    plan.invalid_stride = 0;
    fresh_snapshots(u_axi.cycle);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_STATE + 12'(16 * i), data);
      steps = int'(8'(data[15:8] - first_state[i][15:8]));
      if (steps < 64) begin
        fail($sformatf("LANE_STATE[%0d] phase steps moved %0d during the runs of 3 invalid codes, at least 64 expected",
                       i, steps));
      end
      if (plan.invalid_placed[slot_of(i)] < 3 * 24 * 6) begin
        fail($sformatf("%0d of at least 432 invalid codes placed on lane %0d", plan.invalid_placed[slot_of(i)], i));
      end
    end
    for (int q = 0; q < 4; q++) begin
      u_tx.period_ps[q] = saved[q];
    end
    if (lockn !== 1'b0) begin
      fail("lockn high after 3 invalid codes");
    end
    expect_reg(REG_WORD_LOCK, 32'(~(64'hFFFF_FFFF << lanes)), 32'hFFFF_FFFF, "WORD_LOCK after 3 invalid codes");
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS lock lost after 3 invalid codes");

    reg_write(REG_IRQ_STATUS, 32'hF);
    u_sb.level = 2;
    disturb();
    plan.invalid_placed = '{default: 0};
    plan.invalid_block = plan.newest_block() + 2;
    plan.invalid_count = 4;
    plan.invalid_table = 1'b1;
    wait_lockn(1'b1, 3000, "4 invalid codes");
    #150;
    for (int k = 0; k < 3; k++) begin
      reg_read(REG_WORD_LOCK, data);
      if (data !== 32'h0) begin
        fail($sformatf("WORD_LOCK 0x%08h after 4 invalid codes, with D10.2 on the line", data));
      end
      #20;
    end
    plan.invalid_count = 0;
    plan.invalid_table = 1'b0;

    // One edge in 15 cycles, between samples 2 and 3, keeps bit lock
    for (int q = 0; q < 4; q++) begin
      u_tx.square[slot_of(q * lanes_per_quad + 2)] = 1'b1;
    end
    repeat (900) @(posedge cclk);
    square_lanes = '0;
    for (int q = 0; q < 4; q++) begin
      square_lanes[q * lanes_per_quad + 2] = 1'b1;
    end
    expect_reg(REG_BIT_LOCK, square_lanes, square_lanes, "BIT_LOCK with one edge in 15 cycles on lane 2 of each quad");
    for (int q = 0; q < 4; q++) begin
      u_tx.square[slot_of(q * lanes_per_quad + 2)] = 1'b0;
    end
    for (int i = 0; i < lanes; i++) begin
      if (plan.invalid_placed[slot_of(i)] != 4) begin
        fail($sformatf("%0d of 4 invalid codes placed on lane %0d", plan.invalid_placed[slot_of(i)], i));
      end
    end
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS lock lost");
    wait_link_up("4 invalid codes");
    u_sb.level = 1;
    run_strict(500.0);
  endtask

  // Retraining on request, on lost bit lock, and lock loss during alignment
  task automatic run_retrain();
    logic [31:0] data;
    logic [31:0] align_before;
    bit bit_lock_seen;
    int noisy;
    int broken;
    noisy = slot_of(2 * lanes_per_quad + 1);
    broken = slot_of(lanes - 1);
    u_sb.level = 1;
    run_strict(1000.0);

    // retrain on request
    reg_write(REG_IRQ_STATUS, 32'hF);
    disturb();
    reg_write(REG_CTRL, ctrl_value | 32'h2);
    wait_lockn(1'b1, 200, "CTRL.retrain");
    expect_reg(REG_CTRL, ctrl_value, 32'hFF, "CTRL after retrain");
    wait_link_up("CTRL.retrain");
    run_strict(1500.0);

    // lost bit lock on one lane
    reg_write(REG_IRQ_STATUS, 32'hF);
    u_sb.level = 2;
    disturb();
    u_tx.noise[noisy] = 1'b1;
    wait_lockn(1'b1, 3000, "noise on one lane");
    #1500;
    u_tx.noise[noisy] = 1'b0;
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS lock lost");
    wait_link_up("noise on one lane");
    u_sb.level = 1;
    run_strict(1000.0);

    // a dead line on one lane: its bit lock goes
    u_sb.level = 2;
    disturb();
    u_tx.idle[noisy] = 1'b1;
    wait_lockn(1'b1, 3000, "a dead line on one lane");
    bit_lock_seen = 1'b1;
    for (int i = 0; i < 20 && bit_lock_seen; i++) begin
      reg_read(REG_BIT_LOCK, data);
      bit_lock_seen = data[2 * lanes_per_quad + 1];
      aclk_cycles(50);
    end
    if (bit_lock_seen) begin
      fail($sformatf("BIT_LOCK 0x%08h: lane %0d keeps bit lock on a dead line", data, 2 * lanes_per_quad + 1));
    end
    u_tx.idle[noisy] = 1'b0;
    wait_link_up("a dead line on one lane");
    u_sb.level = 1;
    run_strict(1000.0);
    intermittent_lines();

    // lock loss while one lane has no markers: no output may appear
    reg_read(REG_ALIGN_ERRORS, align_before);
    u_sb.level = 2;
    disturb();
    plan.corrupt_slot = broken;
    reg_write(REG_CTRL, ctrl_value | 32'h2);
    wait_lockn(1'b1, 200, "CTRL.retrain");
    u_sb.expect_idle = 1'b1;
    wait_lockn(1'b0, 20000, "retraining with corrupt markers");
    #3000;
    expect_reg(REG_STATUS, 32'(LINK_ALIGNING), 32'h7, "STATUS while markers are missing on one lane");
    reg_read(REG_ALIGN_ERRORS, data);
    if (data[15:0] == align_before[15:0]) begin
      fail("no alignment error while one lane has no markers");
    end
    u_tx.noise[noisy] = 1'b1;
    wait_lockn(1'b1, 3000, "noise during alignment");
    #1000;
    u_tx.noise[noisy] = 1'b0;
    wait_lockn(1'b0, 20000, "retraining after noise during alignment");
    #2000;
    u_sb.expect_idle = 1'b0;
    plan.corrupt_slot = -1;
    wait_link_up("markers restored");
    u_sb.level = 1;
    run_strict(1000.0);

    // another receiver holds the line low through a retrain, so the
    // transmitter never goes back to D10.2
    u_sb.level = 2;
    disturb();
    other_lockn = 1'b0;
    reg_write(REG_CTRL, ctrl_value | 32'h2);
    wait_lockn(1'b1, 200, "CTRL.retrain with the line held low");
    wait_link_up("a retrain with the line held low");
    other_lockn = 1'b1;
    u_sb.level = 1;
    run_strict(1000.0);
    dead_line(1);
    quiet_runs_at_window_start();
    retrain_in_line_wait();
  endtask

  // Every lane's line dead for 30 of every 100 qclk cycles, for 3 us. Each
  // window of 256 cycles then holds a run of 16 cycles without a
  // transition, so no lane may take bit lock, and BIT_LOCK, read back to
  // back, must show none.
  bit intermittent = 1'b0;

  task automatic intermittent_lines();
    logic [31:0] data;
    real start;
    int reads;
    int shown;
    u_sb.level = 2;
    disturb();
    intermittent = 1'b1;
    for (int q = 0; q < 4; q++) begin
      fork
        automatic int quad = q;
        while (intermittent) begin
          for (int k = 0; k < lanes_per_quad; k++) begin
            u_tx.idle[slot_of(quad * lanes_per_quad + k)] = 1'b1;
          end
          #(30.0 * real'(u_tx.period_ps[quad]) / 1000.0);
          for (int k = 0; k < lanes_per_quad; k++) begin
            u_tx.idle[slot_of(quad * lanes_per_quad + k)] = 1'b0;
          end
          #(70.0 * real'(u_tx.period_ps[quad]) / 1000.0);
        end
      join_none
    end
    #200;
    start = now_ns();
    reads = 0;
    shown = 0;
    while (now_ns() - start < 3000.0) begin
      reg_read(REG_BIT_LOCK, data);
      reads++;
      if ((data & lane_mask()) != 32'h0) begin
        if (shown == 0) begin
          fail($sformatf("BIT_LOCK 0x%08h while every line is dead for 30 of every 100 cycles", data));
        end
        shown++;
      end
    end
    intermittent = 1'b0;
    $display("%0d BIT_LOCK reads with lines dead 30 of every 100 cycles, %0d with bit lock", reads, shown);
    wait_link_up("lines whole again");
    u_sb.level = 1;
    run_strict(1000.0);
  endtask

  // A dead line on a lane of another quad: after 16 cycles without a
  // transition its bit lock must go too
  task automatic dead_line(input int lane);
    logic [31:0] data;
    bit bit_lock_seen;
    u_sb.level = 2;
    disturb();
    u_tx.idle[slot_of(lane)] = 1'b1;
    wait_lockn(1'b1, 3000, $sformatf("a dead line on lane %0d", lane));
    bit_lock_seen = 1'b1;
    for (int i = 0; i < 20 && bit_lock_seen; i++) begin
      reg_read(REG_BIT_LOCK, data);
      bit_lock_seen = data[lane];
      aclk_cycles(50);
    end
    if (bit_lock_seen) begin
      fail($sformatf("BIT_LOCK 0x%08h: lane %0d keeps bit lock on a dead line", data, lane));
    end
    u_tx.idle[slot_of(lane)] = 1'b0;
    wait_link_up($sformatf("a dead line on lane %0d", lane));
    u_sb.level = 1;
    run_strict(1000.0);
  endtask

  // Runs of exactly `length` transition-free cycles, one on each lane whose
  // entry in `last` is 0 or more, each ending in that cycle of its quad's
  // transmitter. Gives each lane's qclk cycles from there until BIT_LOCK
  // shows it again, or -1. A read counts for a lane only if it was posted
  // 40 cycles after its run or later, so the lock still shown from before
  // the run is not taken for the new one.
  task automatic quiet_runs(input int length, input longint last [20], output longint relock [20]);
    logic [31:0] data;
    longint posted [4];
    bit waiting [20];
    int pending;
    int quad;
    pending = 0;
    for (int i = 0; i < lanes; i++) begin
      relock[i] = -1;
      waiting[i] = last[i] >= 0;
      if (waiting[i]) begin
        u_tx.quiet_cycles[slot_of(i)] = length;
        u_tx.quiet_from[slot_of(i)] = last[i] - longint'(length);
        pending++;
      end
    end
    while (pending > 0) begin
      for (int q = 0; q < 4; q++) begin
        posted[q] = u_tx.qclk_cycles[q];
      end
      reg_read(REG_BIT_LOCK, data);
      for (int i = 0; i < lanes; i++) begin
        quad = i / lanes_per_quad;
        if (!waiting[i] || posted[quad] < last[i] + 40) begin
          continue;
        end
        if (data[i]) begin
          relock[i] = u_tx.qclk_cycles[quad] - last[i];
        end
        if (data[i] || u_tx.qclk_cycles[quad] >= last[i] + 1200) begin
          waiting[i] = 1'b0;
          u_tx.quiet_from[slot_of(i)] = -1;
          pending--;
        end
      end
    end
  endtask

  // First cycle after `now + 60` that is `offset` modulo a window
  function automatic longint cycle_at(input int quad, input longint offset);
    longint start;
    start = u_tx.qclk_cycles[quad] + 60;
    return start + (((offset - start) % 256) + 256) % 256;
  endfunction

  // A run of 17 transition-free cycles that ends in the first cycle of a
  // window. Its last 16 cycles are a run of 16 that ended in that window,
  // so bit lock must wait for the end of the window after it, exactly as
  // for a run of 16 ending there. The window's start is found from runs
  // of 16: a run ending at position p of a window brings bit lock back
  // 512 - p cycles later plus a fixed delay below 128 cycles, so a first
  // run places the start within 128 cycles, and a bisection over those,
  // at 448 cycles between late and early, finds it. Every lane runs at
  // once, each with its own bisection. The lanes of a quad leave reset
  // together, so they must find their windows starting in the same cycle,
  // and a lane whose window is one cycle off shows at the full rate too.
  task automatic quiet_runs_at_window_start();
    longint relock [20];
    longint last [20];
    longint low [20];
    longint high [20];
    longint middle [20];
    longint late16 [20];
    longint late17 [20];
    longint start [4];
    bit open;
    int quad;
    u_sb.level = 2;
    disturb();

    // window grid, within 128 cycles
    for (int i = 0; i < lanes; i++) begin
      last[i] = u_tx.qclk_cycles[i / lanes_per_quad] + 60;
    end
    quiet_runs(16, last, relock);
    for (int i = 0; i < lanes; i++) begin
      if (relock[i] < 0) begin
        fail($sformatf("BIT_LOCK: lane %0d never took bit lock again after 16 transition-free cycles", i));
        return;
      end
      high[i] = last[i] + relock[i];
      low[i] = high[i] - 127;
    end

    // bisection: late at high, early at low
    open = 1'b1;
    while (open) begin
      open = 1'b0;
      for (int i = 0; i < lanes; i++) begin
        last[i] = -1;
        if (high[i] - low[i] > 1) begin
          middle[i] = (low[i] + high[i]) / 2;
          last[i] = cycle_at(i / lanes_per_quad, middle[i]);
          open = 1'b1;
        end
      end
      if (!open) begin
        break;
      end
      quiet_runs(16, last, relock);
      for (int i = 0; i < lanes; i++) begin
        if (last[i] < 0) begin
          continue;
        end
        if (relock[i] < 0) begin
          fail($sformatf("BIT_LOCK: lane %0d never took bit lock again after 16 transition-free cycles", i));
          return;
        end
        if (relock[i] >= 448) begin
          high[i] = middle[i];
        end else begin
          low[i] = middle[i];
        end
      end
    end

    // 16 and 17 cycles up to the window's first cycle
    for (int i = 0; i < lanes; i++) begin
      last[i] = cycle_at(i / lanes_per_quad, high[i]);
    end
    quiet_runs(16, last, late16);
    for (int i = 0; i < lanes; i++) begin
      last[i] = cycle_at(i / lanes_per_quad, high[i]);
    end
    quiet_runs(17, last, late17);
    for (int i = 0; i < lanes; i++) begin
      quad = i / lanes_per_quad;
      if (late16[i] < 448) begin
        fail($sformatf("BIT_LOCK: lane %0d took bit lock %0d cycles after 16 transition-free cycles ending in the window start found",
                       i, late16[i]));
      end else if (late17[i] < 448) begin
        fail($sformatf("BIT_LOCK: lane %0d took bit lock %0d cycles after 17 transition-free cycles ending in a window's first cycle, %0d after 16",
                       i, late17[i], late16[i]));
      end
      if (i % lanes_per_quad == 0) begin
        start[quad] = high[i] % 256;
      end else if (high[i] % 256 != start[quad]) begin
        fail($sformatf("BIT_LOCK: lane %0d's windows start at cycle %0d of 256 and lane %0d's at %0d, in one quad",
                       i, high[i] % 256, quad * lanes_per_quad, start[quad]));
      end
    end
    $display("bit lock back %0d to %0d cycles after 16 transition-free cycles and %0d to %0d after 17, each ending in a window's first cycle (lane 0: %0d and %0d)",
             min_of(late16), max_of(late16), min_of(late17), max_of(late17), late16[0], late17[0]);
    wait_link_up("runs without transitions on every lane");
    u_sb.level = 1;
    run_strict(1000.0);
  endtask

  function automatic longint min_of(input longint values [20]);
    longint result;
    result = values[0];
    for (int i = 1; i < lanes; i++) begin
      if (values[i] < result) begin
        result = values[i];
      end
    end
    return result;
  endfunction

  function automatic longint max_of(input longint values [20]);
    longint result;
    result = values[0];
    for (int i = 1; i < lanes; i++) begin
      if (values[i] > result) begin
        result = values[i];
      end
    end
    return result;
  endfunction

  // STATUS watch, started and stopped by the test
  bit status_watch = 1'b0;
  bit status_watching = 1'b0;
  int status_reads = 0;

  // CTRL.retrain in the first cycles of line wait, while the low edge of
  // lockn_in is still in its synchronizer. Each write takes effect at one
  // aclk edge from about 4 ns before the fall of lockn to 6 ns after it,
  // placed by the hold time that a first retrain shows, so the sweep must
  // find the retrain ignored in bit lock wait and taken in line wait.
  // Training must then see the line rise and fall again before it passes
  // line wait (watch_status).
  task automatic retrain_in_line_wait();
    axi_request item;
    real hold_ns;
    real fall_ns;
    real base_ns;
    real effect_ns;
    longint base_cycle;
    longint handshake;
    int delay;
    int taken;
    int ignored;
    int shortest;
    int low_cycles;
    u_sb.level = 2;
    disturb();
    reg_write(REG_CTRL, ctrl_value | 32'h2);
    wait_lockn_seen(1'b1, 200, "CTRL.retrain");
    wait_lockn_seen(1'b0, 3000, "the hold after CTRL.retrain");
    hold_ns = u_sb.lockn_fell_ns - u_sb.lockn_rose_ns;
    status_watch = 1'b1;
    fork
      watch_status();
    join_none
    taken = 0;
    ignored = 0;
    shortest = 0;
    for (int k = 0; k < 6; k++) begin
      if (lockn !== 1'b1) begin
        reg_write(REG_CTRL, ctrl_value | 32'h2);
        wait_lockn_seen(1'b1, 200, "CTRL.retrain");
      end
      fall_ns = u_sb.lockn_rose_ns + hold_ns;

      // handshake at the aclk edge at or after the target
      @(posedge aclk);
      #0.05;
      base_cycle = u_axi.cycle;
      base_ns = now_ns() - 0.05;
      handshake = base_cycle + longint'($ceil((fall_ns + real'(2 * k - 7) - base_ns) / (2.0 * cclk_ns)));
      delay = int'(handshake - 1 - base_cycle);
      item = u_axi.post_write(REG_CTRL, ctrl_value | 32'h2, 4'hF, delay, delay);
      wait_lockn_seen(1'b0, 3000, "the hold");
      u_axi.wait_done(item);
      if (item.aw_cycle != handshake || item.w_cycle != handshake) begin
        fail($sformatf("retrain write taken at aclk cycles %0d and %0d, planned %0d (posted in %0d, ready from %0d)",
                       item.aw_cycle, item.w_cycle, handshake, item.posted, item.aw_from));
      end
      while (now_ns() < u_sb.lockn_fell_ns + 60.0 * cclk_ns) begin
        @(posedge cclk);
      end

      // the write takes effect one aclk cycle after its handshake; the
      // scoreboard notes edges half a cycle late
      effect_ns = base_ns + 2.0 * cclk_ns * real'(handshake + 1 - base_cycle) - (u_sb.lockn_fell_ns - 0.5 * cclk_ns);
      if (u_sb.lockn_rose_ns > u_sb.lockn_fell_ns) begin
        low_cycles = int'((u_sb.lockn_rose_ns - u_sb.lockn_fell_ns) / cclk_ns);
        $display("CTRL.retrain %0.1f ns after lockn fell: lockn low for %0d cycles", effect_ns, low_cycles);
        if (effect_ns < -4.0 * cclk_ns) begin
          fail($sformatf("CTRL.retrain %0.1f ns before lockn fell, in bit lock wait, raised lockn again", -effect_ns));
        end
        if (taken == 0 || low_cycles < shortest) begin
          shortest = low_cycles;
        end
        taken++;
      end else begin
        $display("CTRL.retrain %0.1f ns after lockn fell: no effect", effect_ns);
        if (effect_ns > 2.0 * cclk_ns) begin
          fail($sformatf("CTRL.retrain %0.1f ns after lockn fell, in line wait, had no effect", effect_ns));
        end
        ignored++;
      end
    end
    if (taken == 0 || ignored == 0) begin
      fail($sformatf("retrains around the fall of lockn: %0d taken and %0d ignored, expected some of each", taken,
                     ignored));
    end
    wait_link_up("CTRL.retrain in line wait");
    status_watch = 1'b0;
    wait (!status_watching);
    $display("%0d retrains in line wait, lockn low for %0d cycles at least; %0d STATUS reads", taken, shortest,
             status_reads);
    u_sb.level = 1;
    run_strict(1000.0);
  endtask

  // STATUS read back to back against the lock lines. A read's value is
  // taken between its posting and its answer, so each rule applies only
  // where the lines were steady over that span (with 4 ns to spare).
  task automatic watch_status();
    logic [31:0] status;
    real posted;
    real rise_ns;
    real beyond_ns;
    bit line_high_seen;
    int state;
    status_watching = 1'b1;
    rise_ns = u_sb.lockn_rose_ns;
    line_high_seen = 1'b1;
    beyond_ns = -1.0;
    while (status_watch) begin
      posted = now_ns() - 4.0;
      reg_read(REG_STATUS, status);
      status_reads++;
      state = int'(status[2:0]);
      if (u_sb.lockn_rose_ns != rise_ns) begin
        rise_ns = u_sb.lockn_rose_ns;
        line_high_seen = 1'b0;
        beyond_ns = -1.0;
      end

      // lockn is driven high in link states 0 and 1 only
      if (u_sb.lockn_rose_ns < posted && u_sb.lockn_fell_ns < posted &&
          (status[4] !== lockn || (state <= 1) != (status[4] === 1'b1))) begin
        fail($sformatf("STATUS 0x%08h with lockn %b", status, lockn));
      end

      // the synchronized line follows lockn_in within the 256-cycle hold
      if (u_sb.lockn_in_changed_ns < posted - 256.0 * cclk_ns && status[3] !== lockn_in) begin
        fail($sformatf("STATUS 0x%08h shows lockn_in %b, and the line has been %b for %0.0f ns", status, status[3],
                       lockn_in, now_ns() - u_sb.lockn_in_changed_ns));
      end

      // word lock wait, aligning and up only with the line seen low, and
      // only after it was seen high since lockn last rose
      if (state >= 3 && status[3] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h: link state %0d with lockn_in seen high", status, state));
      end
      if (posted > rise_ns) begin
        if (state == 1 && status[3] === 1'b1) begin
          line_high_seen = 1'b1;
        end
        if (state >= 3 && !line_high_seen) begin
          fail($sformatf("STATUS 0x%08h: past line wait without lockn_in seen high since lockn rose at %0.1f ns",
                         status, rise_ns));
        end
        if (state >= 3 && beyond_ns < 0.0) begin
          beyond_ns = posted;
        end
        if (state == 2 && beyond_ns >= 0.0 && u_sb.lockn_in_changed_ns < beyond_ns) begin
          fail($sformatf("STATUS 0x%08h: back in line wait while lockn_in stayed low", status));
        end
      end
    end
    status_watching = 1'b0;
  endtask

  // Marker faults: one corrupted marker, and one lane that meets markers early
  task automatic run_marker();
    logic [31:0] data;
    int first_errors;
    u_sb.level = 1;
    run_strict(500.0);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    aclk_cycles(8);
    expect_reg(REG_ALIGN_ERRORS, 32'h0, 32'hFFFF, "ALIGN_ERRORS after COUNTER_CLEAR");

    // one corrupted marker while up: one alignment error, then up again
    u_sb.level = 2;
    disturb();
    corrupt_markers(slot_of(lanes - 1), 1);
    wait_link_up("a corrupted marker");
    u_sb.level = 1;
    run_strict(1000.0);
    reg_read(REG_ALIGN_ERRORS, data);
    if (data[15:0] != 16'd1) begin
      fail($sformatf("ALIGN_ERRORS %0d after one corrupted marker, expected 1", data[15:0]));
    end
    first_errors = int'(data[15:0]);

    // two extra markers a block on one lane: a marker mismatch while up, then
    // a stall with more than 16 words behind the early marker. The markers
    // go at pixels 4 and 16, so the stall ends before pixel 35 of the lane,
    // while the next block's marker is at least 48 pixels on and no lane's
    // copy of it can have arrived, so the flush cannot split the lanes
    // across it. A block that was already past its first extra marker adds
    // one error.
    u_sb.level = 2;
    disturb();
    plan.premature_first = 4;
    plan.premature_second = 16;
    extra_markers(slot_of(lanes_per_quad + 2), 3);
    wait_link_up("extra markers");
    u_sb.level = 1;
    run_strict(2000.0);
    reg_read(REG_ALIGN_ERRORS, data);
    if (int'(data[15:0]) - first_errors < 6 || int'(data[15:0]) - first_errors > 7) begin
      fail($sformatf("%0d alignment errors from 3 blocks with two extra markers, expected 6 or 7",
                     int'(data[15:0]) - first_errors));
    end
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS alignment error");
    for (int s = 0; s < MAX_SLOTS; s++) begin
      saved_skew[s] = u_tx.skew_ps[s];
    end
    skew_sweep();
    stall_at_last_marker();
    restart_at_last_marker();
    corrupted_markers_in_line();
    u_sb.level = 1;
    disturb();
    move_lanes(saved_skew, "lane skews restored");
    wait_link_up("lane skews restored");
    run_strict(500.0);
    quad_resets_on_held_line();
    quad_reset_under_aresetn(2);
  endtask

  // Every quad reset while aresetn is low and another receiver holds the
  // line low, so the lanes see blocks before the register side can send a
  // configuration. Until a quad takes a word it counts the reset value of
  // CTRL.commas + 1 = 4 commas for word lock, whatever it used before, and
  // a lane has bit lock 256 cycles after the reset at the earliest. WORD_LOCK,
  // read in the first cycle after aresetn, may show a lane only if 4 K28.5
  // have reached it since then.
  task automatic quad_resets_on_held_line();
    axi_request item;
    longint sent_before [MAX_SLOTS];
    real released;
    real counted;
    int locked;
    int slot;
    int shortest;
    u_sb.level = 2;
    disturb();
    other_lockn = 1'b0;
    #1.3;
    aresetn = 1'b0;
    #20.3;
    qrst_n = 4'b0000;
    #150.3;
    qrst_n = 4'b1111;
    released = now_ns();

    // K28.5 counted from the earliest bit lock, less the symbols that the
    // transmitter makes ahead of the samples
    shortest = u_tx.period_ps[0];
    for (int q = 1; q < 4; q++) begin
      if (u_tx.period_ps[q] < shortest) begin
        shortest = u_tx.period_ps[q];
      end
    end
    #(256.0 * real'(shortest) / 1000.0 - 20.0);
    sent_before = plan.commas_sent;
    counted = now_ns();
    #1400;
    aresetn = 1'b1;
    @(posedge aclk);
    #0.1;
    item = u_axi.post_read(REG_WORD_LOCK);
    u_axi.wait_done(item);
    locked = 0;
    for (int i = 0; i < lanes; i++) begin
      slot = slot_of(i);
      if (item.data[i]) begin
        locked++;
        if (plan.commas_sent[slot] - sent_before[slot] < 4) begin
          fail($sformatf("WORD_LOCK 0x%08h: lane %0d locked %0d K28.5 after its quad's reset, with 4 needed",
                         item.data, i, plan.commas_sent[slot] - sent_before[slot]));
        end
      end
    end
    $display("%0d lanes with word lock %0.0f ns after the quad resets (K28.5 counted for %0.0f ns)", locked,
             now_ns() - released, now_ns() - counted);
    ctrl_value = CTRL_RESET;
    plan.scramble = CTRL_RESET[4];
    other_lockn = 1'b1;
    wait_link_up("quad resets on a line held low");
    u_sb.level = 1;
    run_strict(1000.0);
  endtask

  real saved_skew [MAX_SLOTS];

  // New lane skews are taken while CTRL.enable is clear and the line carries
  // D10.2. A moved lane's symbol source starts again at its new place once
  // every lane, at its old and its new skew, has passed the transmitter's
  // change to D10.2. The lines then go quiet for 100 ns, which drops every
  // lane's locks, so that each lane takes word lock at its first comma as
  // after power-up. A lane that keeps word lock through D10.2 would start
  // alignment before the first marker of every lane.
  task automatic move_lanes(input real skew [MAX_SLOTS], input string what);
    real longest;
    u_sb.enabled = 1'b0;
    reg_write(REG_CTRL, ctrl_value & ~32'h1);
    wait_lockn(1'b1, 200, what);
    while (u_tx.mode != 0) begin
      #10;
    end
    longest = 0.0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (u_tx.skew_ps[s] > longest) begin
        longest = u_tx.skew_ps[s];
      end
      if (skew[s] > longest) begin
        longest = skew[s];
      end
    end
    #(longest / 1000.0 + 50.0);
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (skew[s] != u_tx.skew_ps[s]) begin
        u_tx.skew_ps[s] = skew[s];
        u_tx.lanes[s] = null;
      end
      u_tx.idle[s] = 1'b1;
    end
    #100;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      u_tx.idle[s] = 1'b0;
    end
    u_sb.enabled = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
  endtask

  // Link-ups in minimum-length blocks with the last lane late by 0, 2, 4, 6
  // and 8 pixel times and every other lane at 0, then early by 8. Alignment
  // starts just after the last lane to get word lock has sent its comma, so
  // at the larger skews the other lanes' copy of the marker behind it is
  // already flushed and they stop at the next one. The lane that holds the
  // earlier marker must then pass 16 words behind it first. Every link-up
  // must start on a marker group with every pixel from one block.
  task automatic skew_sweep();
    real skew [MAX_SLOTS];
    real pixel_ps;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int late;
    int restarts;
    pixel_ps = 10.0 * real'(bpp) * u_tx.bit_ps;
    late = slot_of(lanes - 1);
    plan.short_first = plan.newest_block() + 1;
    plan.short_last = 32'hFFFF_FFFF;
    restarts = 0;
    for (int step = 0; step <= 10; step += 2) begin
      for (int s = 0; s < MAX_SLOTS; s++) begin
        skew[s] = (step == 10) ? 8.0 * pixel_ps : 0.0;
      end
      skew[late] = (step == 10) ? 0.0 : real'(step) * pixel_ps;
      reg_read(REG_ALIGN_ERRORS, count_before);
      u_sb.level = 1;
      disturb();
      move_lanes(skew, "CTRL.enable clear for new lane skews");
      wait_link_up($sformatf("lane %0d moved to %0d pixel times from the others", lanes - 1,
                             (step == 10) ? -8 : step));
      run_strict(300.0);
      reg_read(REG_ALIGN_ERRORS, count_after);
      restarts += int'(count_after[15:0] - count_before[15:0]);
      $display("%0d alignment errors before the link came up", count_after[15:0] - count_before[15:0]);
    end
    plan.short_last = plan.newest_block() + 1;
    if (restarts == 0) begin
      fail("no alignment error in the skew sweep, so no flush fell between the lanes' copies of a marker");
    end
  endtask

  // Stall time-outs in the cycle that the last lane reaches its marker. In
  // one minimum-length block every lane but the last sends 500 K28.5 after
  // its marker pixel, so the lanes that hold that marker get no words and
  // only the 1024-cycle stall limit ends their stall. The last lane sends
  // part of its 500 before its marker pixel, one symbol more at each try
  // (about 2.6 cycles), so that its marker reaches the head from about 10
  // cycles before the time-out to 10 after it. A corrupted marker on that
  // lane in the block before restarts alignment just ahead of the block.
  // Every link-up must start on a marker group with every pixel from one
  // block, the one after the time-out too.
  task automatic stall_at_last_marker();
    logic [31:0] count_before;
    logic [31:0] count_after;
    real symbol_ps;
    real lead_ps;
    int slot;
    int fill;
    int unsigned block;
    slot = slot_of(lanes - 1);
    symbol_ps = 10.0 * u_tx.bit_ps;
    lead_ps = u_tx.skew_ps[slot_of(0)];
    for (int i = 0; i < lanes - 1; i++) begin
      if (u_tx.skew_ps[slot_of(i)] < lead_ps) begin
        lead_ps = u_tx.skew_ps[slot_of(i)];
      end
    end
    fill = int'((1024.0 * cclk_ns * 1000.0 - (u_tx.skew_ps[slot] - lead_ps)) / symbol_ps);
    plan.short_first = plan.newest_block() + 1;
    plan.short_last = 32'hFFFF_FFFF;
    for (int k = -4; k <= 3; k++) begin
      u_sb.level = 1;
      reg_read(REG_ALIGN_ERRORS, count_before);
      disturb();

      // the last lane inside a block, so that the next one is the first it corrupts
      while (u_tx.lanes[slot].pixel < 8 || u_tx.lanes[slot].pixel > 40) begin
        #5;
      end
      block = u_tx.lanes[slot].block + 2;
      for (int s = 0; s < MAX_SLOTS; s++) begin
        plan.fill_before[s] = 0;
        plan.fill_after[s] = 500;
      end
      plan.fill_before[slot] = fill + k;
      plan.fill_after[slot] = 500 - fill - k;
      plan.fill_block = block;
      corrupt_markers(slot, 1);
      wait_link_up($sformatf("a K28.5 run of %0d symbols before the last lane's marker", fill + k));
      run_strict(300.0);
      reg_read(REG_ALIGN_ERRORS, count_after);
      $display("K28.5 run of %0d symbols: %0d alignment errors, first group from block %0h (the run in %0h)", fill + k,
               count_after[15:0] - count_before[15:0], u_sb.sync_block, block);
    end
    plan.fill_block = 0;
    plan.short_last = plan.newest_block() + 1;
  endtask

  // Restarts in the cycle that the last lane reaches its marker. One lane of
  // quad 2 is 17.5 pixel times behind the others, beyond the transmitter's
  // skew rule, so each alignment ends when the others pass 16 words behind
  // their marker at about the time that its marker arrives. Its skew then
  // shrinks by 1 ps a ns (its lane rate 1000 ppm faster, still within the
  // rate tolerance against quad 2's qclk, which runs a little fast), which
  // moves the two events past each other over successive restarts until
  // the lane's marker comes first and the link comes up. That link-up must
  // start on a marker group with every pixel from one block.
  bit drifting = 1'b0;

  task automatic restart_at_last_marker();
    real skew [MAX_SLOTS];
    real pixel_ps;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int slot;
    pixel_ps = 10.0 * real'(bpp) * u_tx.bit_ps;
    slot = slot_of(3 * lanes_per_quad - 1);
    for (int s = 0; s < MAX_SLOTS; s++) begin
      skew[s] = 0.0;
    end
    skew[slot] = 17.5 * pixel_ps;
    reg_read(REG_ALIGN_ERRORS, count_before);
    u_sb.level = 1;
    disturb();
    move_lanes(skew, "CTRL.enable clear for a lane beyond the skew limit");
    drifting = 1'b1;
    fork
      while (drifting && u_tx.skew_ps[slot] > 15.0 * pixel_ps) begin
        #1;
        u_tx.skew_ps[slot] -= 1.0;
      end
    join_none
    wait_link_up("a lane beyond the skew limit");
    drifting = 1'b0;
    reg_read(REG_ALIGN_ERRORS, count_after);
    $display("lane %0d up at %0.2f pixel times behind after %0d alignment errors", 3 * lanes_per_quad - 1,
             u_tx.skew_ps[slot] / pixel_ps, count_after[15:0] - count_before[15:0]);
    if (count_after[15:0] - count_before[15:0] < 4) begin
      fail($sformatf("%0d alignment errors before the late lane came up, expected a restart a block",
                     count_after[15:0] - count_before[15:0]));
    end
    run_strict(300.0);
  endtask

  // Corrupted markers with every lane at skew 0, on a different lane each
  // time. The marker group is dropped while every lane's copy of the marker
  // has just been read, and the flush that starts the new alignment sets
  // each read pointer to its write pointer, so every lane must stop at the
  // next block's marker: one alignment error, and the output starts again
  // with the next block ("Rovereto-VBORX specification", section "Lane
  // buffers and read side"). A lane that kept older words through the flush
  // meets its copy of the dropped marker a word or two behind its write
  // pointer, holds it and passes 16 words behind it, a second alignment
  // error. Blocks of 48 to 63 pixels put the write pointers at another
  // place in the buffer at each try.
  task automatic corrupted_markers_in_line();
    real skew [MAX_SLOTS];
    logic [31:0] count_before;
    logic [31:0] count_after;
    int lane;
    int unsigned block;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      skew[s] = 0.0;
    end
    u_sb.level = 1;
    disturb();
    move_lanes(skew, "CTRL.enable clear for lanes in line");
    wait_link_up("lanes in line");
    run_strict(300.0);
    for (int n = 0; n < lanes; n++) begin
      lane = (3 + 7 * n) % lanes;
      reg_read(REG_ALIGN_ERRORS, count_before);
      u_sb.level = 2;
      disturb();
      corrupt_markers(slot_of(lane), 1);
      block = sync_after;
      wait_link_up($sformatf("a corrupted marker on lane %0d with the lanes in line", lane));
      u_sb.level = 1;
      run_strict(300.0);
      reg_read(REG_ALIGN_ERRORS, count_after);
      if (count_after[15:0] - count_before[15:0] != 16'd1 || u_sb.sync_block != block + 1) begin
        fail($sformatf("%0d alignment errors and the first group from block %0h after a corrupted marker on lane %0d in block %0h with the lanes in line, expected 1 and block %0h",
                       count_after[15:0] - count_before[15:0], u_sb.sync_block, lane, block, block + 1));
      end
    end
  endtask

  // A quad reset while the register side is held in reset: htpdn stays
  // high, so lockn must stay high and training waits. After the release
  // every quad gets the reset configuration, whose CTRL.commas + 1 = 4
  // commas for word lock put the first marker group in the fourth block
  // of the training or later.
  task automatic quad_reset_under_aresetn(input int quad);
    int unsigned first_block;
    int epoch;
    real start;
    u_sb.level = 2;
    disturb();
    #1.7;
    aresetn = 1'b0;
    #30.1;
    qrst_n[quad] = 1'b0;
    #150.3;
    qrst_n[quad] = 1'b1;
    wait_lockn(1'b1, 300, $sformatf("qrst%0d_n", quad));
    start = now_ns();
    while (now_ns() - start < 2000.0) begin
      @(posedge cclk);
      if (lockn !== 1'b1 || htpdn !== 1'b1) begin
        fail($sformatf("lockn %b htpdn %b while aresetn is low after qrst%0d_n", lockn, htpdn, quad));
        break;
      end
    end
    epoch = plan.epoch;
    aresetn = 1'b1;
    ctrl_value = CTRL_RESET;
    wait_lockn(1'b0, 20000, $sformatf("aresetn released after qrst%0d_n", quad));
    while (plan.epoch == epoch) begin
      #10;
    end
    first_block = plan.newest_block();
    wait_link_up($sformatf("aresetn released after qrst%0d_n", quad));
    if (u_sb.sync_block < first_block + 3) begin
      fail($sformatf("first marker group from block %0d of the training, but the reset configuration needs 4 commas",
                     u_sb.sync_block - first_block));
    end
    $display("first marker group from block %0d of the training with the reset configuration",
             u_sb.sync_block - first_block);
    u_sb.level = 1;
    run_strict(1000.0);
    expect_reg(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after aresetn");
  endtask

  // One write and one read of one address, and the outcome by the order of acceptance
  int same_cycle_collisions = 0;

  task automatic collide(input logic [31:0] old_value, input logic [31:0] new_value, input int w_delay,
                         input int ar_delay);
    axi_request write_item;
    axi_request read_item;
    longint effect;
    write_item = u_axi.post_write(REG_IRQ_ENABLE, new_value, 4'hF, 0, w_delay);
    aclk_cycles(ar_delay);
    read_item = u_axi.post_read(REG_IRQ_ENABLE);
    u_axi.wait_done(write_item);
    u_axi.wait_done(read_item);
    effect = write_item.aw_cycle > write_item.w_cycle ? write_item.aw_cycle : write_item.w_cycle;
    if (read_item.ar_cycle >= effect && read_item.data !== new_value) begin
      fail($sformatf("read accepted %0d cycles after the write returned 0x%08h, expected 0x%08h",
                     read_item.ar_cycle - effect, read_item.data, new_value));
    end
    if (read_item.ar_cycle < effect && read_item.data !== old_value) begin
      fail($sformatf("read accepted before the write returned 0x%08h, expected 0x%08h", read_item.data, old_value));
    end
    $display("write taken at cycle %0d (AW %0d, W %0d), read at %0d, read 0x%08h",
             effect, write_item.aw_cycle, write_item.w_cycle, read_item.ar_cycle, read_item.data);
    if (read_item.ar_cycle == effect) begin
      same_cycle_collisions++;
    end
  endtask

  // W1C writes back to back while an alignment error and a link-up arrive
  task automatic w1c_against_events(input int slot);
    longint rises;
    longint writes;
    longint start;
    bit stop;
    rises = u_axi.irq_rises;
    writes = u_axi.writes_done;
    start = u_axi.cycle;
    stop = 1'b0;
    disturb();
    fork
      begin
        corrupt_markers(slot, 1);
        wait_link_up("a corrupted marker");
        aclk_cycles(100);
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          while (u_axi.aw_queue.size() < 2) begin
            void'(u_axi.post_write(REG_IRQ_STATUS, 32'hA, 4'hF, 0, 0));
          end
          @(posedge aclk);
        end
        while (u_axi.aw_queue.size() != 0 || u_axi.b_pending.size() != 0) begin
          @(posedge aclk);
        end
      end
    join
    $display("%0d W1C writes in %0d aclk cycles; %0d irq pulses", u_axi.writes_done - writes,
             u_axi.cycle - start, u_axi.irq_rises - rises);
    if (u_axi.irq_rises - rises < 2) begin
      fail($sformatf("%0d irq pulses from an alignment error and a link-up under W1C writes, expected 2",
                     u_axi.irq_rises - rises));
    end
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unlisted [8];
    axi_request item;
    int quad_lane;
    longint mark;

    // reset values, unlisted addresses, read-only registers, strobes
    u_sb.level = 2;
    expect_reg(REG_CTRL, CTRL_RESET & ~32'hE0, 32'hFFFF_FFFF, "CTRL as written");
    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    expect_reg(REG_POLARITY, 32'h0, 32'hFFFF_FFFF, "POLARITY reset value");
    expect_reg(REG_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW reset value");
    expect_reg(REG_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF, "COUNTER_CLEAR");
    unlisted[0] = 12'h030;
    unlisted[1] = 12'h0FC;
    unlisted[2] = 12'h108;
    unlisted[3] = 12'h10C;
    unlisted[4] = 12'(12'h100 + 16 * lanes);
    unlisted[5] = 12'h800;
    unlisted[6] = 12'hFFC;
    unlisted[7] = 12'h0F8;
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      expect_reg(unlisted[i], 32'h0, 32'hFFFF_FFFF, "unlisted address");
    end
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, {16'h5642, 8'(lanes), 8'h01}, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_ALIGN_ERRORS, 32'hFFFF);
    reg_write(REG_SNAPSHOT_AGE, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hF, 4'b0001);
    expect_reg(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE after a byte write");
    reg_write(REG_IRQ_ENABLE, 32'h0, 4'b0010);
    expect_reg(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE after a write to another byte");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_CTRL, 32'h0, 4'b1100);
    expect_reg(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL after a write to its upper bytes");
    reg_write(REG_POLARITY, 32'hFFFF_FFFF, 4'b0010);
    expect_reg(REG_POLARITY, 32'h0000_FF00 & lane_mask(), 32'hFFFF_FFFF, "POLARITY after a byte write");
    reg_write(REG_POLARITY, 32'h0);
    expect_reg(REG_POLARITY, 32'h0, 32'hFFFF_FFFF, "POLARITY cleared");

    // the channels are independent
    item = u_axi.post_write(REG_IRQ_ENABLE, 32'h5, 4'hF, 0, 4);
    u_axi.wait_done(item);
    expect_reg(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE after address before data");
    item = u_axi.post_write(REG_IRQ_ENABLE, 32'hA, 4'hF, 4, 0);
    u_axi.wait_done(item);
    expect_reg(REG_IRQ_ENABLE, 32'hA, 32'hFFFF_FFFF, "IRQ_ENABLE after data before address");

    // write and read of one address together
    collide(32'hA, 32'h3, 0, 0);
    collide(32'h3, 32'h6, 1, 1);
    collide(32'h6, 32'h9, 2, 0);
    collide(32'h9, 32'h0, 0, 1);
    if (same_cycle_collisions == 0) begin
      $display("note: no write and read were accepted in the same cycle");
    end

    wait_link_up("first training");
    u_sb.level = 1;
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'(LINK_UP) || status[3] !== lockn_in || status[4] !== lockn || status[5] !== htpdn) begin
      fail($sformatf("STATUS 0x%08h with lockn_in %b lockn %b htpdn %b", status, lockn_in, lockn, htpdn));
    end
    expect_reg(REG_BIT_LOCK, lane_mask(), 32'hFFFF_FFFF, "BIT_LOCK");
    expect_reg(REG_WORD_LOCK, lane_mask(), 32'hFFFF_FFFF, "WORD_LOCK");
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS link up");

    // interrupt line
    reg_write(REG_IRQ_ENABLE, 32'h8);
    aclk_cycles(3);
    if (irq !== 1'b1) begin
      fail("irq low with link up enabled and set");
    end
    reg_write(REG_IRQ_STATUS, 32'h0);
    aclk_cycles(3);
    if (irq !== 1'b1) begin
      fail("irq cleared by a write of 0");
    end
    reg_write(REG_IRQ_STATUS, 32'h8);
    aclk_cycles(3);
    if (irq !== 1'b0) begin
      fail("irq high after W1C");
    end
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h8, "IRQ_STATUS after W1C");

    // W1C in the cycle of a new event
    reg_write(REG_IRQ_ENABLE, 32'hA);
    reg_write(REG_IRQ_STATUS, 32'hF);
    for (int round = 0; round < 4; round++) begin
      u_sb.level = 2;
      w1c_against_events(slot_of(round % 2 == 0 ? lanes - 1 : 1));
      u_sb.level = 1;
      run_strict(300.0);
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hF);

    // a write while quad 1's qclk is stopped: the answer comes at once, the
    // other lanes overflow, and the quad takes the new setting when its
    // clock runs again
    quad_lane = lanes_per_quad;
    u_sb.level = 2;
    disturb();
    u_tx.stopped[1] = 1'b1;
    #100;
    mark = u_axi.cycle;
    plan.scramble = 1'b0;
    reg_write(REG_CTRL, ctrl_value & ~32'h10);
    if (u_axi.cycle - mark > 40) begin
      fail($sformatf("write answered %0d aclk cycles after it started while a qclk was stopped", u_axi.cycle - mark));
    end
    mark = u_axi.cycle;
    reg_read(REG_LANE_ERRORS + 12'(16 * quad_lane), data);
    if (u_axi.cycle - mark > 40) begin
      fail($sformatf("read answered %0d aclk cycles after it started while a qclk was stopped", u_axi.cycle - mark));
    end
    #1400;
    reg_read(REG_SNAPSHOT_AGE, data);
    if (data[15:8] == 8'h0) begin
      fail($sformatf("SNAPSHOT_AGE 0x%08h: quad 1's snapshot does not age while its qclk is stopped", data));
    end
    u_tx.stopped[1] = 1'b0;
    aclk_cycles(20);

    // the first overflow drops the alignment and empties every buffer, so
    // only the lanes that passed 62 words first are flagged
    reg_read(REG_OVERFLOW, data);
    if (data == 32'h0 || (data & ~lane_mask()) != 32'h0 ||
        (data & (((32'h1 << lanes_per_quad) - 32'h1) << lanes_per_quad)) != 32'h0) begin
      fail($sformatf("OVERFLOW 0x%08h after quad 1 stopped while the other lanes ran", data));
    end
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS overflow");
    reg_write(REG_OVERFLOW, 32'hFFFF_FFFF);
    expect_reg(REG_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW after W1C");
    wait_link_up("qclk1 stopped");
    u_sb.level = 1;
    run_strict(1000.0);
    ctrl_change(ctrl_value | 32'h10, "descrambler on again");
    u_sb.level = 2;

    // HTPDN follows CTRL.enable
    u_sb.enabled = 1'b0;
    reg_write(REG_CTRL, ctrl_value & ~32'h1);
    aclk_cycles(20);
    if (htpdn !== 1'b1) begin
      fail("htpdn low with CTRL.enable clear");
    end
    u_sb.enabled = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_link_settled("CTRL.enable");
    reg_write(REG_IRQ_STATUS, 32'hF);
    u_sb.level = 1;
    run_strict(1000.0);
    enable_after_hold();
  endtask

  // CTRL.enable cleared until lockn's hold is long over, while every lane
  // keeps bit lock on D10.2, and set again. htpdn falls, and lockn must stay
  // high for another 256 cycles (the scoreboard counts them) so that the
  // transmitter sees the hot-plug pulse first. The link then comes up once.
  task automatic enable_after_hold();
    longint falls;
    longint syncs;
    u_sb.level = 2;
    disturb();
    u_sb.enabled = 1'b0;
    reg_write(REG_CTRL, ctrl_value & ~32'h1);
    wait_lockn(1'b1, 200, "CTRL.enable clear");
    #600;
    expect_reg(REG_BIT_LOCK, lane_mask(), 32'hFFFF_FFFF, "BIT_LOCK on D10.2 with CTRL.enable clear");
    falls = u_sb.lockn_falls;
    syncs = u_sb.resyncs;
    u_sb.enabled = 1'b1;
    reg_write(REG_CTRL, ctrl_value);
    wait_link_up("CTRL.enable set after the hold");
    $display("lockn fell %0d cycles after htpdn", u_sb.htpdn_low_at_fall);
    u_sb.level = 1;
    run_strict(1500.0);
    if (u_sb.lockn_falls - falls != 1 || u_sb.resyncs - syncs != 1) begin
      fail($sformatf("lockn fell %0d times and the output started %0d times after CTRL.enable was set, expected once",
                     u_sb.lockn_falls - falls, u_sb.resyncs - syncs));
    end
  endtask

  // Each quad runs alone while the others' qclk stop: its lanes fill, and
  // its leader passes 62 words first and is the only one flagged, because
  // the overflow empties every buffer.
  task automatic run_buffers();
    logic [31:0] data;
    int leader;
    u_sb.level = 0;
    run_strict(3000.0);
    for (int q = 0; q < 4; q++) begin
      leader = leader_lane(q);
      u_sb.level = 2;
      disturb();
      reg_write(REG_IRQ_STATUS, 32'hF);
      for (int p = 0; p < 4; p++) begin
        u_tx.stopped[p] = (p != q);
      end
      #1500;
      reg_read(REG_OVERFLOW, data);
      if (data !== 32'h1 << leader) begin
        fail($sformatf("OVERFLOW 0x%08h with quad %0d running alone, expected lane %0d only", data, q, leader));
      end
      expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS overflow");
      for (int p = 0; p < 4; p++) begin
        u_tx.stopped[p] = 1'b0;
      end
      reg_write(REG_OVERFLOW, 32'hFFFF_FFFF);
      wait_link_up($sformatf("quad %0d running alone", q));
      expect_reg(REG_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW after W1C");
      u_sb.level = 1;
      run_strict(500.0);
    end
    for (int q = 0; q < 4; q++) begin
      stall_without_words(q);
    end
    plan.corrupt_except_quad = -1;
    wait_link_up("markers on every lane again");
    u_sb.level = 1;
    run_strict(1000.0);
  endtask

  // Markers only on quad q's lanes, so alignment never completes. Just
  // after those lanes hold a marker, their qclk stops: no lane gets too deep
  // and only the 1024-cycle stall limit can end the stall, with exactly one
  // alignment error while the clock is stopped.
  task automatic stall_without_words(input int quad);
    logic [31:0] status;
    real start;
    real steady;
    logic [31:0] count_start;
    logic [31:0] count_end;
    int unsigned target;
    bit done;
    int slot;
    u_sb.level = 2;
    disturb();
    plan.corrupt_except_quad = quad;
    // aligning without a break for 3 us: a quad restarted just before may
    // take 4 blocks to give up a wrong boundary
    start = now_ns();
    steady = now_ns();
    while (now_ns() - steady < 3000.0 && now_ns() - start < 20000.0) begin
      #50;
      reg_read(REG_STATUS, status);
      if (status[2:0] != 3'(LINK_ALIGNING)) begin
        steady = now_ns();
      end
    end
    expect_reg(REG_STATUS, 32'(LINK_ALIGNING), 32'h7, "STATUS with markers on one quad only");
    u_sb.expect_idle = 1'b1;

    // the last lane of the quad past its marker and two pixels
    target = plan.newest_block() + 1;
    done = 1'b0;
    while (!done) begin
      #2;
      done = 1'b1;
      for (int k = 0; k < lanes_per_quad; k++) begin
        slot = quad * MAX_LANES_PER_QUAD + k;
        if (u_tx.lanes[slot] == null || u_tx.lanes[slot].block < target ||
            (u_tx.lanes[slot].block == target && u_tx.lanes[slot].pixel < 2)) begin
          done = 1'b0;
        end
      end
    end
    #40;
    u_tx.stopped[quad] = 1'b1;
    #20;
    reg_read(REG_ALIGN_ERRORS, count_start);
    #1800;
    reg_read(REG_ALIGN_ERRORS, count_end);
    if (count_end[15:0] - count_start[15:0] != 16'd1) begin
      fail($sformatf("%0d alignment errors while quad %0d held its markers with its qclk stopped, expected 1",
                     count_end[15:0] - count_start[15:0], quad));
    end
    u_tx.stopped[quad] = 1'b0;
    u_sb.expect_idle = 1'b0;
  endtask

  // Each domain's reset alone in mid-traffic, with an access right after it
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] counts [20];
    axi_request write_item;
    axi_request read_item;
    longint mark;
    longint cycle_at;
    int lane_quad0;
    int lane_quad2;
    u_sb.level = 1;
    run_strict(500.0);
    lane_quad0 = 1;
    lane_quad2 = 2 * lanes_per_quad + 1;

    // quad 2: its lanes' counters clear, the others keep theirs
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    plan.request(INJECT_CODE_ERROR, slot_of(lane_quad0), plan.newest_block() + 2, 4);
    plan.request(INJECT_CODE_ERROR, slot_of(lane_quad2), plan.newest_block() + 2, 4);
    run_strict(1500.0);
    disturb();
    #3.3;
    qrst_n[2] = 1'b0;
    cycle_at = u_sb.cycle;
    wait_lockn(1'b1, 200, "qrst2_n");
    #200.1;
    qrst_n[2] = 1'b1;
    @(posedge aclk);
    #0.1;
    read_item = u_axi.post_read(REG_LANE_STATE + 12'(16 * lane_quad2));
    u_axi.wait_done(read_item);
    if (u_sb.last_pair_cycle > cycle_at + 40) begin
      fail($sformatf("pixels sent %0d cycles after qrst2_n fell", u_sb.last_pair_cycle - cycle_at));
    end
    wait_link_up("qrst2_n");
    run_strict(1000.0);
    expect_reg(REG_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW after qrst2_n");
    mark = u_axi.cycle;
    fresh_snapshots(mark);
    read_lane_errors(counts);
    if (counts[lane_quad2] !== 32'h0 || counts[lane_quad0] !== 32'h1) begin
      fail($sformatf("LANE_ERRORS after qrst2_n: quad 0 lane 0x%08h (expected 1), quad 2 lane 0x%08h (expected 0)",
                     counts[lane_quad0], counts[lane_quad2]));
    end

    // cclk domain: pixel port idle in reset, registers keep their values
    reg_write(REG_IRQ_ENABLE, 32'h4);
    disturb();
    #2.7;
    crst_n = 1'b0;
    #100.3;
    crst_n = 1'b1;
    @(posedge aclk);
    #0.1;
    read_item = u_axi.post_read(REG_IRQ_ENABLE);
    u_axi.wait_done(read_item);
    if (read_item.data !== 32'h4) begin
      fail($sformatf("IRQ_ENABLE 0x%08h after crst_n, expected 0x4", read_item.data));
    end
    wait_link_up("crst_n");
    run_strict(1000.0);

    // aclk domain: no transfer taken in reset, the ones held over it go
    // through after it, and the link runs on
    u_sb.level = 0;
    #1.9;
    aresetn = 1'b0;
    aclk_cycles(3);
    u_axi.drive_in_reset = 1'b1;
    write_item = u_axi.post_write(REG_IRQ_ENABLE, 32'h5, 4'hF, 0, 0);
    read_item = u_axi.post_read(REG_ID);
    #80.5;
    aresetn = 1'b1;
    u_axi.wait_done(write_item);
    u_axi.wait_done(read_item);
    u_axi.drive_in_reset = 1'b0;
    if (read_item.aborted || read_item.data !== {16'h5642, 8'(lanes), 8'h01}) begin
      fail($sformatf("ID read held over aresetn gives 0x%08h", read_item.data));
    end
    expect_reg(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE written just after aresetn");
    expect_reg(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after aresetn");
    if (irq !== 1'b0) begin
      fail("irq high after aresetn");
    end
    #1.3;
    aresetn = 1'b0;
    #40.2;
    aresetn = 1'b1;
    @(posedge aclk);
    #0.1;
    read_item = u_axi.post_read(REG_IRQ_ENABLE);
    u_axi.wait_done(read_item);
    if (read_item.data !== 32'h0) begin
      fail($sformatf("IRQ_ENABLE 0x%08h in the first read after aresetn, expected 0", read_item.data));
    end
    run_strict(1000.0);

    // mclk domain
    #0.9;
    mrst_n = 1'b0;
    #20.4;
    mrst_n = 1'b1;
    run_strict(1000.0);
    if (u_sb.fm_checked < 1000) begin
      fail($sformatf("only %0d frame-memory words checked", u_sb.fm_checked));
    end
  endtask

  // Quad resets after odd and even numbers of configuration writes, and aresetn alone
  task automatic quad_reset(input int quad, input string what);
    u_sb.level = 1;
    disturb();
    #5.1;
    qrst_n[quad] = 1'b0;
    #150.3;
    qrst_n[quad] = 1'b1;
    wait_link_up(what);
    run_strict(800.0);
    // the quad's lanes are down at once, so their cleared pointers never count
    expect_reg(REG_OVERFLOW, 32'h0, 32'hFFFF_FFFF, $sformatf("OVERFLOW after %s", what));
  endtask

  // Configuration transfers so far: CTRL and POLARITY at bring-up
  task automatic run_cfgreset();
    u_sb.level = 1;
    run_strict(500.0);
    quad_reset(0, "qrst0_n after two writes");
    ctrl_change(ctrl_value | 32'h10, "a third write, descrambler on");
    quad_reset(0, "qrst0_n after three writes");
    ctrl_change(ctrl_value & ~32'h10, "a fourth write, descrambler off");
    quad_reset(3, "qrst3_n after four writes");
    quad_reset(1, "qrst1_n after four writes");

    // aresetn alone: every quad goes back to the reset configuration
    aresetn_alone("aresetn with a changed configuration", -1);

    // again with lane 1 inverted, released at each bit of its symbols
    for (int point = 0; point < 10; point++) begin
      u_sb.level = 2;
      disturb_setting();
      polarity_value = 32'h2;
      apply_polarity(polarity_value);
      reg_write(REG_POLARITY, polarity_value);
      setting_written();
      wait_link_settled("lane 1 inverted again");
      aresetn_alone($sformatf("aresetn released at bit %0d of a lane 1 symbol", point), point);
    end
    ctrl_change(CTRL_RESET & ~32'h10, "one write after aresetn, descrambler off");
    quad_reset(1, "qrst1_n after aresetn and one write");

    // quad 0 reset at four points of the read pointer's lap, a quarter apart
    for (int k = 0; k < 4; k++) begin
      #(real'(k) * 32.0 * 10.0 * real'(bpp) * u_tx.bit_ps / 1000.0);
      quad_reset(0, $sformatf("qrst0_n %0d of 4 around the buffer", k + 1));
    end
    quad_reset_while_stopped(0);
    transfer_cut_by_aresetn();
    polarity_change_at_other_boundary();
  endtask

  // With CTRL.commas at 0, a K28.5 that the mixed bits of a polarity change
  // form at another boundary takes word lock away at once. Lane 1 carries
  // POLARITY_PATTERN, where one in 15 of the points that a change can take
  // forms such a K28.5, and its POLARITY bit changes again and again, each
  // write one aclk cycle (8 bits) later than the last in a sweep of 16,
  // until the lane loses word lock. The change adds at most 2 errors then
  // too, at most one of them a code error, and the lane and the link must
  // lock again ("Rovereto-VBORX specification", section "Lane receiver",
  // "Polarity change").
  task automatic polarity_change_at_other_boundary();
    logic [31:0] counts;
    logic [31:0] data;
    logic [31:0] setting;
    int changes;
    bit lost;
    ctrl_value = CTRL_RESET & ~32'hE0;
    reg_write(REG_CTRL, ctrl_value);
    run_strict(500.0);
    u_sb.level = 2;
    disturb();
    plan.pattern_placed = 0;
    plan.pattern_first = plan.newest_block() + 2;
    plan.pattern_last = plan.pattern_first + 40;
    plan.pattern_slot = slot_of(1);
    while (plan.pattern_placed < 40) begin
      #10;
    end
    setting = polarity_value;
    lost = 1'b0;
    changes = 0;
    while (!lost && changes < 64 && plan.newest_block() < plan.pattern_last) begin
      reg_write(REG_COUNTER_CLEAR, 32'h1);
      aclk_cycles(40 + changes % 16);
      setting = setting ^ 32'h2;
      reg_write(REG_POLARITY, setting);
      changes++;
      aclk_cycles(40);
      reg_read(REG_WORD_LOCK, data);
      lost = !data[1] || lockn === 1'b1;
    end
    if (!lost) begin
      fail($sformatf("lane 1 kept word lock through %0d POLARITY changes on D23.0, D14.6 and D1.3 with CTRL.commas 0",
                     changes));
    end
    fresh_snapshots(u_axi.cycle);
    reg_read(REG_LANE_ERRORS + 12'(16 * 1), counts);
    $display("lane 1 lost word lock at POLARITY change %0d, LANE_ERRORS[1] 0x%08h since the clear before it", changes,
             counts);
    if (!polarity_change_counts(counts)) begin
      fail($sformatf("LANE_ERRORS[1] = 0x%08h after a POLARITY change that took word lock away, expected at most 1 code error and 2 errors in all",
                     counts));
    end
    plan.pattern_slot = -1;
    reg_write(REG_POLARITY, polarity_value);
    wait_link_up("POLARITY changes with CTRL.commas 0");
    u_sb.level = 1;
    run_strict(1000.0);
  endtask

  // aresetn alone with POLARITY set, released 60 ns after it falls or, with
  // a point of 0 to 9, at the first aclk edge after that at which lane 1's
  // line is within that bit of a symbol
  task automatic aresetn_alone(input string what, input int point);
    logic [31:0] counts [20];
    logic [31:0] flipped;
    real position;
    int edges;
    u_sb.level = 2;
    disturb();
    #2.3;
    aresetn = 1'b0;
    plan.scramble = CTRL_RESET[4];
    flipped = polarity_value;
    polarity_value = 32'h0;
    apply_polarity(32'h0);
    #60.1;
    if (point >= 0) begin
      edges = 0;
      do begin
        @(posedge aclk);
        edges++;
        position = (now_ns() * 1000.0 - u_tx.origin_ps - u_tx.skew_ps[slot_of(1)]) / u_tx.bit_ps;
      end while (longint'($floor(position)) % 10 != longint'(point) && edges < 100);
      #0.1;
    end
    aresetn = 1'b1;
    ctrl_value = CTRL_RESET;
    wait_link_up(what);
    u_sb.level = 1;
    run_strict(800.0);
    expect_reg(REG_POLARITY, 32'h0, 32'hFFFF_FFFF, "POLARITY after aresetn");
    expect_reg(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after aresetn");

    // The first word after aresetn clears the error counters and returns
    // POLARITY to 0. The clear acts one cycle after the take, and the new
    // polarity reaches the counters about 9 cycles later, so a lane whose
    // bit changes counts the change: the symbol that holds its first bit,
    // part old and part new, and one disparity error where the running
    // disparity meets the inverted stream, at most 2 errors and one code
    // error ("Rovereto-VBORX specification", section "Lane receiver",
    // "Polarity change"). The three or four whole symbols still in the
    // lane's pipeline come from a line that has been steady since aresetn
    // fell and count nothing.
    fresh_snapshots(u_axi.cycle);
    read_lane_errors(counts);
    for (int i = 0; i < lanes; i++) begin
      if (counts[i] !== 32'h0 && !(flipped[i] && polarity_change_counts(counts[i]))) begin
        fail($sformatf("LANE_ERRORS[%0d] = 0x%08h after %s, expected %s", i, counts[i], what,
                       flipped[i] ? "at most 1 code error and 2 errors in all" : "0"));
      end
    end
  endtask

  // A quad reset while its qclk is stopped: its lanes cannot clear their own
  // lock flags, but the read side takes them down at once, so BIT_LOCK and
  // WORD_LOCK show them unlocked while the other quads' lanes keep bit lock.
  // The clock runs again for 60 ns before the reset ends.
  task automatic quad_reset_while_stopped(input int quad);
    logic [31:0] own;
    u_sb.level = 2;
    disturb();
    own = ((32'h1 << lanes_per_quad) - 32'h1) << (quad * lanes_per_quad);
    u_tx.stopped[quad] = 1'b1;
    #20.3;
    qrst_n[quad] = 1'b0;
    #20;
    expect_reg(REG_BIT_LOCK, lane_mask() & ~own, 32'hFFFF_FFFF,
               $sformatf("BIT_LOCK with qrst%0d_n low and its qclk stopped", quad));
    expect_reg(REG_WORD_LOCK, 32'h0, own, $sformatf("WORD_LOCK with qrst%0d_n low and its qclk stopped", quad));
    u_tx.stopped[quad] = 1'b0;
    #60;
    qrst_n[quad] = 1'b1;
    wait_link_up($sformatf("qrst%0d_n with its qclk stopped", quad));
    u_sb.level = 1;
    run_strict(800.0);
    expect_reg(REG_OVERFLOW, 32'h0, 32'hFFFF_FFFF, $sformatf("OVERFLOW after qrst%0d_n with its qclk stopped", quad));
  endtask

  // A configuration transfer that aresetn cuts short before any quad takes
  // it: every qclk stops, a CTRL write sets 5 bytes a pixel, and aresetn
  // falls before the clocks run again. No quad sees the request, so all keep
  // 4-byte pixels until the reset configuration comes after the release,
  // and the link carries the right pixels while aresetn is low. The stops
  // last 24 symbols, so that every lane keeps word lock and the lanes keep
  // their skew.
  task automatic transfer_cut_by_aresetn();
    u_sb.level = 2;
    disturb();
    fork
      drop_bits(0, 240);
      drop_bits(1, 240);
      drop_bits(2, 240);
      drop_bits(3, 240);
      begin
        #2;
        reg_write(REG_CTRL, (ctrl_value & ~32'hC) | 32'h8);
        aclk_cycles(8);
        aresetn = 1'b0;
        aclk_cycles(4);
        if (!u_tx.stopped[0] || !u_tx.stopped[1] || !u_tx.stopped[2] || !u_tx.stopped[3]) begin
          fail("a qclk ran again before aresetn took effect");
        end
      end
    join
    wait_link_settled("every qclk stopped across a cut transfer");
    run_strict(1500.0);
    aresetn = 1'b1;
    plan.scramble = CTRL_RESET[4];
    ctrl_value = CTRL_RESET;
    disturb();
    wait_link_up("aresetn released after a cut transfer");
    u_sb.level = 1;
    run_strict(800.0);
    expect_reg(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after aresetn");
  endtask

  // POLARITY set on a lane whose line is not inverted: that lane's pixels
  // must be wrong, so no group matches once the setting has arrived
  task automatic polarity_without_inversion(input int lane);
    longint groups;
    u_sb.level = 2;
    disturb();
    reg_write(REG_POLARITY, polarity_value | (32'h1 << lane));
    #2000;
    groups = u_sb.groups_checked;
    #1000;
    if (u_sb.groups_checked - groups > 5) begin
      fail($sformatf("POLARITY bit %0d set on a line that is not inverted, and %0d groups still match",
                     lane, u_sb.groups_checked - groups));
    end
    reg_write(REG_POLARITY, polarity_value);
    wait_link_up("POLARITY restored");
  endtask

  // ---------------------------------------------------------------------------

  task automatic finish_run();
    int total;
    total = errors + u_sb.errors + u_axi.errors + u_tx.model_faults + plan.false_commas;
    $display("FIGURE cycles %0d", u_sb.cycle);
    $display("STIMULUS rate_gbps=%0.4f qclk_ps=%0d,%0d,%0d,%0d symbols=%0d writes=%0d digest=0x%016h", rate_gbps,
             line_period_ps[0], line_period_ps[1], line_period_ps[2], line_period_ps[3], u_tx.symbols_sent,
             u_axi.writes_posted, stimulus_digest());
    $display("run %s: %0d groups checked (%0d marker groups, %0d flagged pairs, %0d syncs), %0d frame-memory words, %0d LOCKN pulses (shortest %0d cycles), %0d errors",
             test_name, u_sb.groups_checked, u_sb.marker_groups, u_sb.flagged_pairs, u_sb.resyncs, u_sb.fm_checked,
             u_sb.lockn_pulses, u_sb.shortest_lockn_pulse, total);
    if (u_tx.model_faults != 0 || plan.false_commas != 0) begin
      $display("transmitter model: %0d faults, %0d false commas", u_tx.model_faults, plan.false_commas);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real period;
    int broken;
    if ($value$plusargs("period_ns=%f", period)) begin
      cclk_ns = period;
    end
    rate_cap_gbps = rate_ceiling_gbps(1.0 / cclk_ns);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    broken = 0;
    void'($value$plusargs("break=%d", broken));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 20);

    case (test_name)
      "workload": begin
      end
      "bpp3": begin
        bpp = 3;
        ctrl_value = CTRL_RESET & ~32'hC;
      end
      "bpp5": begin
        bpp = 5;
        ctrl_value = (CTRL_RESET & ~32'h1C) | 32'h8;
      end
      "lowrate": begin
        rate_cap_gbps = 1.0;
        ctrl_value = CTRL_RESET & ~32'hE0;
        link_timeout_ns = 60000.0;
        watchdog_us = 150.0;
      end
      "wraps": begin
        wide_offset = 1'b1;
        ctrl_value = (CTRL_RESET & ~32'hE0) | 32'h20;
      end
      "errors", "resets", "buffers": begin
      end
      "retrain", "marker", "axi": begin
        ctrl_value = CTRL_RESET & ~32'hE0;
      end
      "cfgreset": begin
        ctrl_value = CTRL_RESET & ~32'hF0;
        polarity_value = 32'h2;
      end
      default: begin
        $display("unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    $display("run %s, seed %0d, cclk %0.3f ns, %0d bytes a pixel, CTRL 0x%08h", test_name, seed, cclk_ns, bpp, ctrl_value);
    bring_up(test_name != "axi");
    if (broken != 0) begin
      plan.silent_slot = slot_of(1);
    end

    case (test_name)
      "workload": run_workload();
      "bpp3": run_rate("bpp3", 6000.0);
      "bpp5": begin
        run_rate("bpp5", 6000.0);
        polarity_without_inversion(6);
        u_sb.level = 1;
        run_strict(1000.0);
      end
      "lowrate": run_rate("lowrate", 8000.0);
      "wraps": run_wraps();
      "errors": run_errors();
      "retrain": run_retrain();
      "marker": run_marker();
      "axi": run_axi();
      "resets": run_resets();
      "cfgreset": run_cfgreset();
      "buffers": run_buffers();
      default: begin
      end
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

endmodule
