// Read side of one lane's elastic buffer. The quad's Gray write pointer is
// synchronized and then delayed two more cycles (the second one converts it to
// binary), so that the lane-down flag of a quad reset always arrives ahead of
// a cleared pointer. While the core
// flushes, the read pointer follows the write pointer; while aligning it drops
// one word every two cycles at most until a marker is at the head and then
// holds, and once up it steps on every broadcast group read.
module vborx_read_slice (
  input  logic        cclk,
  input  logic        rst_n,

  // write side
  input  logic [6:0]  wr_gray,
  input  logic        lane_down,

  // broadcast from the core
  input  logic        mode_align,
  input  logic        mode_up,
  input  logic        group_read,

  // SRAM read port
  output logic        ren,
  output logic [5:0]  raddr,
  input  logic [63:0] rdata,

  // head word and lane state
  output logic [41:0] word,
  output logic        loaded,
  output logic        holding,
  output logic        head_valid,
  output logic        too_deep,
  output logic        overflow
);

  logic [6:0] gray_sync;
  logic [6:0] gray_delay;
  logic [6:0] gray_binary;
  logic [6:0] write_pointer;
  logic       delay_same;
  logic       write_stable;
  logic [6:0] read_pointer;
  logic       nonempty;
  logic [6:0] occupancy;
  logic       read_current;
  logic       over_level;
  logic       flush;
  logic       active;
  logic       load;
  logic       drop;
  logic       step;
  logic       advance;
  logic       marker;
  logic       over_now;

  // write pointer synchronizer
  for (genvar b = 0; b < 7; b++) begin : g_sync
    vborx_sync #(
      .STAGES (2)
    ) u_sync (
      .clk   (cclk),
      .rst_n (rst_n),
      .d     (wr_gray[b]),
      .q     (gray_sync[b])
    );
  end

  // Gray to binary
  for (genvar b = 0; b < 7; b++) begin : g_binary
    assign gray_binary[b] = ^gray_delay[6:b];
  end

  // two delay stages behind the synchronizer, the second one in binary
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      gray_delay    <= '0;
      write_pointer <= '0;
      delay_same    <= 1'b0;
    end else begin
      gray_delay    <= gray_sync;
      write_pointer <= gray_binary;
      delay_same    <= gray_delay == gray_sync;
    end
  end

  // stable for two cycles: the three latest samples are equal
  assign write_stable = delay_same && (gray_delay == gray_sync);

  // pointer control
  assign marker     = word[41];
  assign flush      = !(mode_align || mode_up);
  assign active     = loaded && !flush;
  assign head_valid = loaded && read_current && nonempty;
  assign load       = !lane_down && (loaded ? flush : write_stable);
  assign drop       = mode_align && loaded && !holding && head_valid && !marker;
  assign step       = mode_up && loaded && group_read;
  assign advance    = drop || step;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (load) begin
      read_pointer <= write_pointer;
    end else if (advance) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  always_ff @(posedge cclk) begin
    if (!rst_n || lane_down) begin
      loaded <= 1'b0;
    end else if (write_stable) begin
      loaded <= 1'b1;
    end
  end

  // read port
  assign raddr = read_pointer[5:0];

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      ren          <= 1'b0;
      read_current <= 1'b0;
    end else begin
      ren          <= active && !lane_down;
      read_current <= ren && !load && !advance;
    end
  end

  // read data register: pixel, K or error flag, marker
  always_ff @(posedge cclk) begin
    word[39:0] <= rdata[39:0];
    word[40]   <= |rdata[49:40];
    word[41]   <= rdata[50];
  end

  // occupancy
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      nonempty  <= 1'b0;
      occupancy <= '0;
    end else begin
      nonempty  <= write_pointer != read_pointer;
      occupancy <= write_pointer - read_pointer;
    end
  end

  // marker stall
  always_ff @(posedge cclk) begin
    if (!rst_n || !mode_align || !loaded) begin
      holding <= 1'b0;
    end else if (head_valid && marker) begin
      holding <= 1'b1;
    end
  end

  // more than 16 words behind the held marker
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      too_deep <= 1'b0;
    end else begin
      too_deep <= holding && (occupancy > 7'd17);
    end
  end

  // overflow: one pulse each time the occupancy passes 62
  assign over_now = active && (occupancy > 7'd62);

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      over_level <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      over_level <= over_now;
      overflow   <= over_now && !over_level;
    end
  end

endmodule
