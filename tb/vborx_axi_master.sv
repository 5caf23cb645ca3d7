// AXI4-Lite master: channel queues served by one engine, with protocol checks
`timescale 1ns/1ps
module vborx_axi_master
  import vborx_axi_pkg::*;
(
  input  logic        aclk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        irq
);

  // Set by the test
  bit drive_in_reset = 1'b0;
  longint timeout_cycles = 600;

  // Seen by the test
  int errors = 0;
  longint cycle = 0;
  longint irq_rises = 0;
  longint irq_high_cycles = 0;
  logic irq_sampled = 1'b0;
  longint reset_cycles = 0;
  longint accepted_in_reset = 0;
  longint writes_done = 0;
  logic [63:0] write_digest = '0;
  longint writes_posted = 0;

  axi_request aw_queue [$];
  axi_request w_queue [$];
  axi_request ar_queue [$];
  axi_request b_pending [$];
  axi_request r_pending [$];
  int printed = 0;

  function automatic void fail(input string text);
    real now;
    errors++;
    if (printed < 20) begin
      now = $realtime;
      $display("%0.3f ns: ERROR axi: %s", now, text);
      printed++;
    end
  endfunction

  function automatic axi_request post_write(input logic [11:0] address, input logic [31:0] data,
                                            input logic [3:0] strobe, input int aw_delay, input int w_delay);
    axi_request item;
    item = new();
    item.write = 1'b1;
    item.address = address;
    item.data = data;
    item.strobe = strobe;
    item.posted = cycle;
    item.aw_from = cycle + longint'(aw_delay);
    item.w_from = cycle + longint'(w_delay);
    write_digest = vborx_model_pkg::mix64(write_digest ^ {20'(cycle), address, data});
    write_digest = vborx_model_pkg::mix64(write_digest ^ {strobe, 30'(aw_delay), 30'(w_delay)});
    writes_posted++;
    aw_queue.push_back(item);
    w_queue.push_back(item);
    return item;
  endfunction

  function automatic axi_request post_read(input logic [11:0] address);
    axi_request item;
    item = new();
    item.write = 1'b0;
    item.address = address;
    item.posted = cycle;
    ar_queue.push_back(item);
    return item;
  endfunction

  task automatic wait_done(input axi_request item);
    while (!item.done) begin
      @(posedge aclk);
      if (!item.done && cycle - item.posted > timeout_cycles) begin
        fail($sformatf("%s of 0x%03h not answered in %0d cycles", item.write ? "write" : "read",
                       item.address, timeout_cycles));
        item.aborted = 1'b1;
        item.done = 1'b1;
      end
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_request item;
    item = post_write(address, data, strobe, 0, 0);
    wait_done(item);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    axi_request item;
    item = post_read(address);
    wait_done(item);
    data = item.data;
  endtask

  function automatic void abort_all();
    axi_request item;
    foreach (b_pending[i]) begin
      b_pending[i].aborted = 1'b1;
      b_pending[i].done = 1'b1;
    end
    foreach (r_pending[i]) begin
      r_pending[i].aborted = 1'b1;
      r_pending[i].done = 1'b1;
    end
    b_pending.delete();
    r_pending.delete();

    // half-accepted writes are lost as well
    while (aw_queue.size() > 0 && aw_queue[0].w_done) begin
      item = aw_queue.pop_front();
      item.aborted = 1'b1;
      item.done = 1'b1;
    end
    while (w_queue.size() > 0 && w_queue[0].aw_done) begin
      item = w_queue.pop_front();
      item.aborted = 1'b1;
      item.done = 1'b1;
    end
  endfunction

  // Engine: inputs sampled mid-cycle, handshakes counted at the rising edge,
  // outputs changed 100 ps after it.
  initial begin
    logic s_awready;
    logic s_wready;
    logic s_arready;
    logic s_bvalid;
    logic [1:0] s_bresp;
    logic s_rvalid;
    logic [31:0] s_rdata;
    logic [1:0] s_rresp;
    logic s_aresetn;
    int reset_low;
    axi_request item;

    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    arvalid = 1'b0;
    araddr = '0;
    bready = 1'b1;
    rready = 1'b1;
    reset_low = 0;

    forever begin
      @(negedge aclk);
      s_awready = awready;
      s_wready = wready;
      s_arready = arready;
      s_bvalid = bvalid;
      s_bresp = bresp;
      s_rvalid = rvalid;
      s_rdata = rdata;
      s_rresp = rresp;
      s_aresetn = aresetn;
      reset_low = s_aresetn ? 0 : reset_low + 1;
      if (irq === 1'b1 && irq_sampled !== 1'b1) begin
        irq_rises++;
      end
      if (irq === 1'b1) begin
        irq_high_cycles++;
      end
      irq_sampled = irq;

      @(posedge aclk);
      cycle++;

      // no port accepts a transfer behind a reset
      if (reset_low >= 2) begin
        reset_cycles++;
        if (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0 || s_bvalid !== 1'b0 || s_rvalid !== 1'b0) begin
          accepted_in_reset++;
          fail($sformatf("ready or valid high in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_awready, s_wready, s_arready, s_bvalid, s_rvalid));
        end
      end

      if (reset_low == 0) begin
        if (awvalid && s_awready === 1'b1) begin
          item = aw_queue.pop_front();
          item.aw_done = 1'b1;
          item.aw_cycle = cycle;
          if (item.w_done) begin
            b_pending.push_back(item);
          end
        end
        if (wvalid && s_wready === 1'b1) begin
          item = w_queue.pop_front();
          item.w_done = 1'b1;
          item.w_cycle = cycle;
          if (item.aw_done) begin
            b_pending.push_back(item);
          end
        end
        if (bready && s_bvalid === 1'b1) begin
          if (b_pending.size() == 0 || b_pending[0].aw_cycle == cycle || b_pending[0].w_cycle == cycle) begin
            fail("write response without an accepted write");
          end else begin
            item = b_pending.pop_front();
            item.response = s_bresp;
            item.response_cycle = cycle;
            item.done = 1'b1;
            writes_done++;
            if (s_bresp !== 2'b00) begin
              fail($sformatf("write of 0x%03h answered %b", item.address, s_bresp));
            end
          end
        end
        if (arvalid && s_arready === 1'b1) begin
          item = ar_queue.pop_front();
          item.ar_cycle = cycle;
          r_pending.push_back(item);
        end
        if (rready && s_rvalid === 1'b1) begin
          if (r_pending.size() == 0 || r_pending[0].ar_cycle == cycle) begin
            fail("read data without an accepted read");
          end else begin
            item = r_pending.pop_front();
            item.data = s_rdata;
            item.response = s_rresp;
            item.response_cycle = cycle;
            item.done = 1'b1;
            if (s_rresp !== 2'b00) begin
              fail($sformatf("read of 0x%03h answered %b", item.address, s_rresp));
            end
          end
        end
      end

      #0.1;
      if (reset_low > 0) begin
        abort_all();
      end
      if (reset_low > 0 && !drive_in_reset) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
      end else begin
        awvalid = aw_queue.size() > 0 && aw_queue[0].aw_from <= cycle;
        if (awvalid) begin
          awaddr = aw_queue[0].address;
        end
        wvalid = w_queue.size() > 0 && w_queue[0].w_from <= cycle;
        if (wvalid) begin
          wdata = w_queue[0].data;
          wstrb = w_queue[0].strobe;
        end
        arvalid = ar_queue.size() > 0;
        if (arvalid) begin
          araddr = ar_queue[0].address;
        end
      end
    end
  end

endmodule
