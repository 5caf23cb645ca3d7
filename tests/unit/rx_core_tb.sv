`timescale 1ns / 1fs

// Unit testbench of the receive core with lane SRAMs and writers on quad clocks
module rx_core_tb;

  parameter int LANES_PER_QUAD = 4;

  localparam int L     = LANES_PER_QUAD;
  localparam int N     = 4 * L;
  localparam int PAIRS = N / 2;

  // marker block: 48 pixels, then one slot for K28.5 and K28.3
  localparam int BLOCK = 48;
  localparam int SLOTS = BLOCK + 1;

  // writer rate unit: words per qclk cycle times 1024
  localparam int RATE_ONE = 1024;

  // clocks: cclk 1.0 GHz, quad clocks about 1000 ppm apart
  logic       cclk = 1'b0;
  logic [3:0] qclk = 4'b0;

  always #0.5 cclk = ~cclk;
  always #0.5005 qclk[0] = ~qclk[0];
  always #0.4995 qclk[1] = ~qclk[1];
  always #0.5003 qclk[2] = ~qclk[2];
  always #0.4997 qclk[3] = ~qclk[3];

  // core ports
  logic            rst_n;
  logic [7*N-1:0]  wr_gray;
  logic [N-1:0]    lane_down;
  logic            align_run;
  logic [N-1:0]    ren;
  logic [6*N-1:0]  raddr;
  logic [64*N-1:0] rdata;
  logic            aligned;
  logic            align_error;
  logic [N-1:0]    overflow;
  logic [79:0]     pix_data;
  logic [1:0]      pix_ctrl;
  logic            pix_valid;

  vborx_rx_core #(
    .LANES_PER_QUAD (L)
  ) dut (
    .cclk        (cclk),
    .rst_n       (rst_n),
    .wr_gray     (wr_gray),
    .lane_down   (lane_down),
    .align_run   (align_run),
    .rdata       (rdata),
    .ren         (ren),
    .raddr       (raddr),
    .aligned     (aligned),
    .align_error (align_error),
    .overflow    (overflow),
    .pix_data    (pix_data),
    .pix_ctrl    (pix_ctrl),
    .pix_valid   (pix_valid)
  );

  // writer controls, set by the tests
  bit writer_on     [N];
  bit writer_init   [N];
  bit writer_clear  [N];
  bit markers_off   [N];
  int start_slot    [N];
  int corrupt_block [N];
  int rate;
  int stop_slot;
  int first_marker_cycle;

  // cycle count on cclk
  longint cycle;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // word content: lane, position in block, block, check byte
  function automatic logic [63:0] make_word(input int lane, input int block, input int position,
                                            input bit marker);
    logic [63:0] value;
    logic [7:0]  check;
    int          flag_bit;
    check = 8'(lane) ^ 8'(position) ^ 8'(block) ^ 8'h5A;
    value = '0;
    value[39:0] = {check, 16'(block), 8'(position), 8'(lane)};
    if (((block * 5 + position * 3 + lane) % 13) == 0) begin
      flag_bit = 40 + ((block + position) % 10);
      value[flag_bit] = 1'b1;
    end
    value[50] = marker;
    return value;
  endfunction

  function automatic bit is_flagged(input int lane, input int block, input int position);
    return ((block * 5 + position * 3 + lane) % 13) == 0;
  endfunction

  // lanes: SRAM and writer
  for (genvar l = 0; l < N; l++) begin : g_lane
    localparam int Q = l / L;

    logic        wen;
    logic [5:0]  waddr;
    logic [63:0] wdata;
    logic [6:0]  presented;
    logic [6:0]  gray;
    int          slot;
    int          accumulator;

    vborx_lane_ram u_ram (
      .wclk  (qclk[Q]),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata),
      .rclk  (cclk),
      .ren   (ren[l]),
      .raddr (raddr[6*l +: 6]),
      .rdata (rdata[64*l +: 64])
    );

    assign wr_gray[7*l +: 7] = gray;

    // the pointer announces a word one cycle after it is presented
    always @(posedge qclk[Q]) begin
      int  position;
      int  block;
      bit  marker;
      if (writer_init[l]) begin
        wen         <= 1'b0;
        presented   <= '0;
        gray        <= '0;
        slot        <= start_slot[l];
        accumulator <= 0;
      end else if (!writer_on[l]) begin
        wen  <= 1'b0;
        gray <= to_gray(presented);
      end else begin
        gray <= writer_clear[l] ? 7'd0 : to_gray(presented);
        wen  <= 1'b0;
        if (accumulator + rate >= RATE_ONE && slot < stop_slot) begin
          accumulator <= accumulator + rate - RATE_ONE;
          slot        <= slot + 1;
          if (slot >= 0) begin
            block    = slot / SLOTS;
            position = slot % SLOTS;
            marker   = (position == 0) && !markers_off[l] && (block != corrupt_block[l]);
            if (position == 0 && marker && first_marker_cycle < 0) begin
              first_marker_cycle = int'(cycle);
            end
            if (writer_clear[l]) begin
              presented <= '0;
            end else if (position < BLOCK) begin
              wen       <= 1'b1;
              waddr     <= presented[5:0];
              wdata     <= make_word(l, block, position, marker);
              presented <= presented + 7'd1;
            end
          end
        end else begin
          accumulator <= accumulator + rate;
          if (writer_clear[l]) begin
            presented <= '0;
          end
        end
      end
    end

    // a marker at a valid head while aligning must stop the read pointer
    logic [6:0] pointer_seen;
    logic       marker_seen;

    always @(posedge cclk) begin
      if (marker_seen && dut.mode_align && dut.g_lane[l].u_slice.loaded
          && (dut.g_lane[l].u_slice.read_pointer != pointer_seen)) begin
        fail($sformatf("lane %0d moved off a marker while aligning", l));
      end
      marker_seen  <= dut.mode_align && dut.g_lane[l].u_slice.head_valid
                      && dut.g_lane[l].u_slice.word[41];
      pointer_seen <= dut.g_lane[l].u_slice.read_pointer;
    end
  end

  // test bookkeeping
  string test_name;
  int    test_failures;
  int    tests_passed;
  int    tests_failed;
  string missed [$];

  function automatic void fail(input string message);
    if (test_failures < 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
    test_failures++;
  endfunction

  // event counters
  int     error_pulses;
  int     overflow_pulses;
  int     aligned_rises;
  longint last_error_cycle;
  longint first_overflow_cycle;
  longint aligned_rise_cycle;
  logic   aligned_last;

  // output checker state
  int          pair_position;
  bit          have_previous;
  int          previous_block;
  int          previous_position;
  int          group_block;
  int          group_position;
  int          groups_checked;
  longint      valid_pairs;

  always @(posedge cclk) begin
    logic [39:0] pixel [2];
    int          lane_field [2];
    int          position_field [2];
    int          block_field [2];
    bit          flag_expected;
    cycle <= cycle + 1;
    aligned_last <= aligned;

    if (align_error) begin
      error_pulses++;
      last_error_cycle = cycle;
    end
    if (overflow != '0) begin
      if (overflow_pulses == 0) begin
        first_overflow_cycle = cycle;
      end
      overflow_pulses++;
    end

    if (aligned && !aligned_last) begin
      aligned_rises++;
      aligned_rise_cycle = cycle;
      pair_position      = 0;
      have_previous      = 1'b0;
    end

    if (!pix_valid) begin
      if (pix_data != '0 || pix_ctrl != '0) begin
        fail("pixel output not zero while not valid");
      end
    end else begin
      valid_pairs++;
      if (!aligned && !aligned_last) begin
        fail("valid pixels while not aligned");
      end
      flag_expected = 1'b0;
      for (int k = 0; k < 2; k++) begin
        pixel[k]          = pix_data[40*k +: 40];
        lane_field[k]     = int'(pixel[k][7:0]);
        position_field[k] = int'(pixel[k][15:8]);
        block_field[k]    = int'(pixel[k][31:16]);
        if (pixel[k][39:32] != (pixel[k][7:0] ^ pixel[k][15:8] ^ pixel[k][23:16] ^ 8'h5A)) begin
          fail("pixel check byte wrong");
        end
        if (lane_field[k] != 2 * pair_position + k) begin
          fail($sformatf("pixel %0d of pair %0d came from lane %0d", k, pair_position, lane_field[k]));
        end
        flag_expected |= is_flagged(lane_field[k], block_field[k], position_field[k]);
      end
      if (pix_ctrl[1] != flag_expected) begin
        fail("flag bit wrong");
      end
      if (pair_position == 0) begin
        group_block    = block_field[0];
        group_position = position_field[0];
        if (have_previous) begin
          if (!((group_block == previous_block && group_position == previous_position + 1)
                || (group_block == previous_block + 1 && group_position == 0
                    && previous_position == BLOCK - 1))) begin
            fail($sformatf("group %0d.%0d follows %0d.%0d", group_block, group_position,
                           previous_block, previous_position));
          end
        end else if (group_position != 0) begin
          fail($sformatf("first group after alignment is %0d.%0d, not a marker group",
                         group_block, group_position));
        end
        if (pix_ctrl[0] != (group_position == 0)) begin
          fail("group start flag wrong");
        end
      end else if (pix_ctrl[0]) begin
        fail("group start flag on a later pair");
      end
      for (int k = 0; k < 2; k++) begin
        if (block_field[k] != group_block || position_field[k] != group_position) begin
          fail($sformatf("lane %0d holds %0d.%0d in group %0d.%0d", lane_field[k], block_field[k],
                         position_field[k], group_block, group_position));
        end
      end
      if (pair_position == PAIRS - 1) begin
        pair_position     = 0;
        have_previous     = 1'b1;
        previous_block    = group_block;
        previous_position = group_position;
        groups_checked++;
      end else begin
        pair_position++;
      end
    end
  end

  // watchdog
  initial begin
    #2000000;
    $display("rx_core_tb: watchdog expired in test %s", test_name);
    $fatal(1, "watchdog");
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge cclk);
  endtask

  // wait for a condition with a limit; returns 0 on a time-out
  task automatic wait_aligned(input int limit, output bit reached);
    reached = 1'b0;
    for (int k = 0; k < limit; k++) begin
      @(posedge cclk);
      if (aligned) begin
        reached = 1'b1;
        break;
      end
    end
  endtask

  task automatic wait_groups(input int count, input int limit, output bit reached);
    int target;
    target  = groups_checked + count;
    reached = 1'b0;
    for (int k = 0; k < limit; k++) begin
      @(posedge cclk);
      if (groups_checked >= target) begin
        reached = 1'b1;
        break;
      end
    end
  endtask

  // reset everything and load the writers with their start slots
  task automatic begin_test(input string name);
    test_name     = name;
    test_failures = 0;
    $display("test %s", name);
    rst_n     = 1'b0;
    align_run = 1'b0;
    lane_down = '1;
    rate      = 102;
    stop_slot = 32'h7fffffff;
    first_marker_cycle = -1;
    for (int l = 0; l < N; l++) begin
      writer_on[l]     = 1'b0;
      writer_init[l]   = 1'b1;
      writer_clear[l]  = 1'b0;
      markers_off[l]   = 1'b0;
      start_slot[l]    = -((l * 5) % 9);
      corrupt_block[l] = -1;
    end
    wait_cycles(10);
    error_pulses    = 0;
    overflow_pulses = 0;
    aligned_rises   = 0;
    groups_checked  = 0;
    valid_pairs     = 0;
  endtask

  task automatic release_all();
    wait_cycles(4);
    for (int l = 0; l < N; l++) begin
      writer_init[l] = 1'b0;
    end
    wait_cycles(4);
    lane_down = '0;
    rst_n     = 1'b1;
  endtask

  task automatic start_writers();
    for (int l = 0; l < N; l++) begin
      writer_on[l] = 1'b1;
    end
  endtask

  task automatic end_test();
    if (test_failures == 0) begin
      tests_passed++;
      $display("  PASS %s", test_name);
    end else begin
      tests_failed++;
      missed.push_back(test_name);
      $display("  FAIL %s (%0d errors)", test_name, test_failures);
    end
  endtask

  // align with lane skew and check the pixel stream
  task automatic test_skew();
    bit reached;
    begin_test("skew");
    release_all();
    start_writers();
    wait_cycles(200);
    align_run = 1'b1;
    wait_aligned(3000, reached);
    if (!reached) fail("no alignment");
    wait_groups(60, 2000, reached);
    if (!reached) fail("too few groups");
    if (error_pulses != 0) fail("alignment error");
    if (overflow_pulses != 0) fail("overflow");
    end_test();
  endtask

  // lane 2 one marker block ahead of the others: the stall limit must trip
  task automatic test_early_lane();
    longint started;
    begin_test("early_lane");
    for (int l = 0; l < N; l++) begin
      start_slot[l] = (l == 2) ? 0 : -SLOTS;
    end
    release_all();
    align_run = 1'b1;
    wait_cycles(40);
    started = cycle;
    start_writers();
    for (int k = 0; k < 600 && error_pulses == 0; k++) begin
      @(posedge cclk);
      if (aligned) fail("aligned with a lane one block early");
    end
    if (error_pulses == 0) begin
      fail("no alignment error");
    end else begin
      $display("  alignment error %0d cycles after the writers started", last_error_cycle - started);
    end
    // the retry must start clean: no second error from flags of the failed attempt
    wait_cycles(100);
    if (error_pulses > 1) fail($sformatf("%0d alignment errors, expected 1", error_pulses));
    end_test();
  endtask

  // writers stop with every lane but lane 0 holding a marker: the 1024-cycle limit trips
  task automatic test_stall_timeout();
    longint waited;
    begin_test("stall_timeout");
    markers_off[0] = 1'b1;
    for (int l = 0; l < N; l++) begin
      start_slot[l] = 0;
    end
    stop_slot = 3;
    release_all();
    align_run = 1'b1;
    wait_cycles(40);
    start_writers();
    for (int k = 0; k < 1400 && error_pulses == 0; k++) begin
      @(posedge cclk);
      if (aligned) fail("aligned without a marker on lane 0");
    end
    if (error_pulses == 0) begin
      fail("no alignment error");
    end else begin
      waited = last_error_cycle - longint'(first_marker_cycle);
      $display("  alignment error %0d cycles after the first marker was written", waited);
      if (waited < 1024 || waited > 1060) fail("stall limit outside 1024 to 1060 cycles");
    end
    wait_cycles(100);
    if (error_pulses > 1) fail($sformatf("%0d alignment errors, expected 1", error_pulses));
    end_test();
  endtask

  // a marker lost on one lane once up: alignment error, realignment, clean data
  task automatic test_corrupt_marker();
    bit reached;
    begin_test("corrupt_marker");
    release_all();
    start_writers();
    align_run = 1'b1;
    wait_aligned(3000, reached);
    if (!reached) fail("no alignment");
    wait_groups(10, 1000, reached);
    corrupt_block[5] = previous_block + 2;
    wait_groups(200, 4000, reached);
    if (!reached) fail("too few groups after the lost marker");
    if (error_pulses != 1) fail($sformatf("%0d alignment errors, expected 1", error_pulses));
    if (aligned_rises != 2) fail($sformatf("%0d alignments, expected 2", aligned_rises));
    if (overflow_pulses != 0) fail("overflow");
    end_test();
  endtask

  // quad 1 reset in mid-traffic: its lanes go down, the core realigns
  task automatic test_lane_down();
    bit reached;
    begin_test("lane_down");
    release_all();
    start_writers();
    align_run = 1'b1;
    wait_aligned(3000, reached);
    if (!reached) fail("no alignment");
    wait_groups(10, 1000, reached);
    lane_down[L +: L] = '1;
    wait_cycles(2);
    for (int l = L; l < 2 * L; l++) begin
      writer_clear[l] = 1'b1;
    end
    wait_cycles(5);
    if (aligned) fail("still aligned 7 cycles after lane down");
    wait_cycles(150);
    for (int l = L; l < 2 * L; l++) begin
      writer_clear[l] = 1'b0;
    end
    wait_cycles(3);
    lane_down[L +: L] = '0;
    wait_aligned(3000, reached);
    if (!reached) fail("no realignment");
    wait_groups(60, 2000, reached);
    if (!reached) fail("too few groups after realignment");
    if (error_pulses != 0) fail("alignment error");
    if (overflow_pulses != 0) fail("overflow");
    if (aligned_rises != 2) fail($sformatf("%0d alignments, expected 2", aligned_rises));
    end_test();
  endtask

  // core reset in mid-traffic, output quiet during and right after it
  task automatic test_core_reset();
    bit reached;
    begin_test("core_reset");
    release_all();
    start_writers();
    align_run = 1'b1;
    wait_aligned(3000, reached);
    if (!reached) fail("no alignment");
    wait_groups(10, 1000, reached);
    @(negedge cclk);
    rst_n = 1'b0;
    repeat (20) begin
      @(posedge cclk);
      #0.1;
      if (pix_valid || aligned || ren != '0) fail("active during reset");
    end
    @(negedge cclk);
    rst_n = 1'b1;
    @(posedge cclk);
    #0.1;
    if (pix_valid || aligned || ren != '0 || pix_data != '0) fail("active in the first cycle after reset");
    wait_aligned(3000, reached);
    if (!reached) fail("no realignment");
    wait_groups(60, 2000, reached);
    if (!reached) fail("too few groups after reset");
    if (error_pulses != 0) fail("alignment error");
    if (overflow_pulses != 0) fail("overflow");
    end_test();
  endtask

  // link controller stops and restarts alignment
  task automatic test_align_stop();
    bit reached;
    begin_test("align_stop");
    release_all();
    start_writers();
    align_run = 1'b1;
    wait_aligned(3000, reached);
    if (!reached) fail("no alignment");
    wait_groups(10, 1000, reached);
    align_run = 1'b0;
    wait_cycles(3);
    if (aligned) fail("still aligned after the stop");
    repeat (100) begin
      @(posedge cclk);
      if (pix_valid) fail("pixels after the stop");
    end
    align_run = 1'b1;
    wait_aligned(3000, reached);
    if (!reached) fail("no realignment");
    wait_groups(30, 2000, reached);
    if (!reached) fail("too few groups after restart");
    if (error_pulses != 0) fail("alignment error");
    end_test();
  endtask

  // the highest supported input, 1.9 pixels a cycle, held without overflow
  task automatic test_throughput();
    bit     reached;
    longint pairs_before;
    longint window;
    real    measured;
    real    offered;
    begin_test("throughput");
    // words per qclk cycle per lane, including the block gap
    rate = int'(1.9 / N * RATE_ONE * SLOTS / BLOCK + 0.5);
    offered = real'(N) * rate / RATE_ONE * BLOCK / SLOTS;
    release_all();
    start_writers();
    align_run = 1'b1;
    wait_aligned(3000, reached);
    if (!reached) fail("no alignment");
    wait_cycles(500);
    pairs_before = valid_pairs;
    window       = 10000;
    wait_cycles(int'(window));
    measured = 2.0 * real'(valid_pairs - pairs_before) / real'(window);
    $display("  offered %0.3f, delivered %0.3f pixels a cycle", offered, measured);
    $display("FIGURE pixels_per_cycle %0.3f", measured);
    if (measured < 0.98 * offered) fail("output below the offered rate");
    if (error_pulses != 0) fail("alignment error");
    if (overflow_pulses != 0) fail("overflow");
    end_test();
  endtask

  // more input than the output takes: one group every N/2 cycles, then overflow
  task automatic test_saturation();
    bit     reached;
    longint pairs_before;
    longint started;
    real    duty;
    begin_test("saturation");
    rate = int'(2.6 / N * RATE_ONE * SLOTS / BLOCK + 0.5);
    release_all();
    start_writers();
    align_run = 1'b1;
    wait_aligned(3000, reached);
    if (!reached) fail("no alignment");
    wait_cycles(40);
    started      = cycle;
    pairs_before = valid_pairs;
    for (int k = 0; k < 4000 && overflow_pulses == 0; k++) begin
      @(posedge cclk);
    end
    if (overflow_pulses == 0) begin
      fail("no overflow");
    end else begin
      duty = real'(valid_pairs - pairs_before) / real'(first_overflow_cycle - started);
      $display("  output busy %0.3f of the cycles until overflow after %0d cycles", duty,
               first_overflow_cycle - started);
      if (duty < 0.99) fail("output not busy every cycle while the lanes are backed up");
      if (aligned_rises != 1) fail("alignment restarted before the overflow");
    end
    wait_aligned(3000, reached);
    if (!reached) fail("no realignment after overflow");
    if (error_pulses != 0) fail("alignment error");
    end_test();
  endtask

  initial begin
    cycle         = 0;
    tests_passed  = 0;
    tests_failed  = 0;
    rst_n         = 1'b0;
    align_run     = 1'b0;
    lane_down     = '1;
    aligned_last  = 1'b0;
    $display("rx_core_tb: %0d lanes", N);
    test_skew();
    test_early_lane();
    test_stall_timeout();
    test_corrupt_marker();
    test_lane_down();
    test_core_reset();
    test_align_stop();
    test_throughput();
    test_saturation();
    foreach (missed[k]) begin
      $display("missed: %s", missed[k]);
    end
    $display("rx_core_tb: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "rx_core_tb failed");
    end
    $finish;
  end

endmodule
