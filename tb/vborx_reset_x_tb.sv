// Four-state run of vborx: every reset together, then each reset alone in
// the middle of the run, with the clocks running and the inputs quiet. No
// control output may be unknown from the moment a reset has acted.
`timescale 1ns/1ps
module vborx_reset_x_tb;

  // clocks: the quads a little off cclk, aclk cclk/2 edge-aligned
  logic [3:0] qclk = 4'b0000;
  logic cclk = 1'b0;
  logic aclk = 1'b0;
  logic mclk = 1'b0;

  always #0.497 qclk[0] = ~qclk[0];
  always #0.503 qclk[1] = ~qclk[1];
  always #0.491 qclk[2] = ~qclk[2];
  always #0.509 qclk[3] = ~qclk[3];
  always #0.5 cclk = ~cclk;
  always @(posedge cclk) aclk <= ~aclk;
  always #0.625 mclk = ~mclk;

  // resets, low together at the start
  logic [3:0] qrst_n = 4'b0000;
  logic crst_n = 1'b0;
  logic aresetn = 1'b0;
  logic mrst_n = 1'b0;

  // control outputs
  logic       pix_valid;
  logic [1:0] pix_ctrl;
  logic       irq;
  logic       lockn;
  logic       htpdn;
  logic       axi_awready;
  logic       axi_wready;
  logic       axi_arready;
  logic       axi_bvalid;
  logic       axi_rvalid;
  logic [1:0] axi_bresp;
  logic [1:0] axi_rresp;

  vborx dut (
    .qclk0        (qclk[0]),
    .qclk1        (qclk[1]),
    .qclk2        (qclk[2]),
    .qclk3        (qclk[3]),
    .qrst0_n      (qrst_n[0]),
    .qrst1_n      (qrst_n[1]),
    .qrst2_n      (qrst_n[2]),
    .qrst3_n      (qrst_n[3]),
    .afe0_data    ('0),
    .afe1_data    ('0),
    .afe2_data    ('0),
    .afe3_data    ('0),
    .cclk         (cclk),
    .crst_n       (crst_n),
    .pix_data     (),
    .pix_ctrl     (pix_ctrl),
    .pix_valid    (pix_valid),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_awaddr   ('0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_wdata    ('0),
    .axi_wstrb    ('0),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b0),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_araddr   ('0),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b0),
    .axi_rdata    (),
    .axi_rresp    (axi_rresp),
    .irq          (irq),
    .lockn        (lockn),
    .htpdn        (htpdn),
    .lockn_in     (lockn),
    .mclk         (mclk),
    .mrst_n       (mrst_n),
    .fm_rdata_in  ('0),
    .fm_rdata_out (),
    .tclk         (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // checked every 100 ps once the first resets have acted
  localparam int OUTPUTS = 12;
  localparam string NAMES [OUTPUTS] = '{
    "pix_valid", "pix_ctrl", "irq", "lockn", "htpdn", "axi_awready", "axi_wready",
    "axi_arready", "axi_bvalid", "axi_rvalid", "axi_bresp", "axi_rresp"};

  logic [OUTPUTS-1:0] unknown;
  bit checking = 1'b0;
  int samples = 0;
  int misses = 0;
  int first_miss_ns [OUTPUTS];

  assign unknown = {$isunknown(axi_rresp), $isunknown(axi_bresp), $isunknown(axi_rvalid),
                    $isunknown(axi_bvalid), $isunknown(axi_arready), $isunknown(axi_wready),
                    $isunknown(axi_awready), $isunknown(htpdn), $isunknown(lockn),
                    $isunknown(irq), $isunknown(pix_ctrl), $isunknown(pix_valid)};

  initial begin
    for (int k = 0; k < OUTPUTS; k++) begin
      first_miss_ns[k] = -1;
    end
  end

  always #0.1 begin
    if (checking) begin
      samples++;
      for (int k = 0; k < OUTPUTS; k++) begin
        if (unknown[k] !== 1'b0) begin
          misses++;
          if (first_miss_ns[k] < 0) begin
            first_miss_ns[k] = int'($realtime);
            $display("FAIL %0s unknown at %0.1f ns", NAMES[k], $realtime);
          end
        end
      end
    end
  end

  // one reset alone for 20 ns
  task automatic pulse(input string name);
    $display("%0.1f ns: %0s low alone", $realtime, name);
    case (name)
      "qrst0_n": qrst_n[0] = 1'b0;
      "qrst1_n": qrst_n[1] = 1'b0;
      "qrst2_n": qrst_n[2] = 1'b0;
      "qrst3_n": qrst_n[3] = 1'b0;
      "crst_n":  crst_n = 1'b0;
      "aresetn": aresetn = 1'b0;
      "mrst_n":  mrst_n = 1'b0;
      default:   $fatal(1, "no reset %0s", name);
    endcase
    #20;
    qrst_n = 4'b1111;
    crst_n = 1'b1;
    aresetn = 1'b1;
    mrst_n = 1'b1;
    #100;
  endtask

  initial begin
    // every reset, held for at least 16 cycles of the slowest clock
    #24;
    checking = 1'b1;
    #16;
    qrst_n = 4'b1111;
    crst_n = 1'b1;
    aresetn = 1'b1;
    mrst_n = 1'b1;
    $display("%0.1f ns: every reset released", $realtime);
    #400;

    pulse("qrst0_n");
    pulse("qrst1_n");
    pulse("qrst2_n");
    pulse("qrst3_n");
    pulse("crst_n");
    pulse("aresetn");
    pulse("mrst_n");

    checking = 1'b0;
    $display("%0d samples of %0d control outputs from %0d ns", samples, OUTPUTS, 24);
    if (samples == 0) begin
      $fatal(1, "XCHECK FAIL: nothing sampled");
    end
    if (misses > 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown samples", misses);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
