diff -ru a/rtl/vborx.sv b/rtl/vborx.sv
--- a/rtl/vborx.sv
+++ b/rtl/vborx.sv
@@ -184,9 +184,11 @@
     .q     (registers_up_core)
   );
 
+  // The register block's view of crst_n has no reset of its own, so that it
+  // stays valid through a register reset, which keeps the hold setting.
   vborx_sync u_crst_reg_sync (
     .clk   (aclk_root),
-    .rst_n (reg_rst_n),
+    .rst_n (1'b1),
     .d     (crst_n),
     .q     (core_up_reg)
   );
@@ -362,6 +364,7 @@
   // link control
   logic             enable;
   logic             retrain;
+  logic [1:0]       lock_hold;
   logic [2:0]       link_state;
   logic             lockn_line;
   logic             lockn_driven;
@@ -386,6 +389,7 @@
     .htpdn             (htpdn),
     .enable            (enable),
     .retrain           (retrain),
+    .lock_hold         (lock_hold),
     .registers_up      (registers_up_core),
     .link_state        (link_state),
     .lockn_line        (lockn_line),
@@ -450,6 +454,7 @@
     .event_overflow    (event_overflow),
     .enable            (enable),
     .retrain           (retrain),
+    .lock_hold         (lock_hold),
     .bpp               (bpp),
     .descramble        (descramble),
     .commas            (commas),
diff -ru a/rtl/vborx_link_ctrl.sv b/rtl/vborx_link_ctrl.sv
--- a/rtl/vborx_link_ctrl.sv
+++ b/rtl/vborx_link_ctrl.sv
@@ -1,9 +1,10 @@
 // Lock and hot-plug handshake with the transmitter, on cclk. Lane locks and
 // the LOCKN line come in through synchronizers, are summarized in one cycle
 // and drive a small state machine that steps through bit lock, the line, word
-// lock and lane alignment. The lock line is held high for at least 256 cycles
-// before it may fall again. One-cycle events are stretched to two cycles so
-// that the register block on aclk (cclk / 2) samples each of them.
+// lock and lane alignment. The lock line is held high for at least 256, 512,
+// 1,024 or 2,048 cycles, as the register block selects, before it may fall
+// again. One-cycle events are stretched to two cycles so that the register
+// block on aclk (cclk / 2) samples each of them.
 module vborx_link_ctrl #(
   parameter int LANES_PER_QUAD = 4
 ) (
@@ -23,6 +24,7 @@
   // register block, read and written as synchronous signals
   input  logic                          enable,
   input  logic                          retrain,
+  input  logic [1:0]                    lock_hold,
   input  logic                          registers_up,
   output logic [2:0]                    link_state,
   output logic                          lockn_line,
@@ -124,17 +126,29 @@
 
   // lock line hold time
   // It counts from lockn rising and from htpdn falling, so that the
-  // transmitter has seen a hot-plug pulse before lockn can fall again.
-  logic [7:0] hold_count;
-  logic       hold_done;
+  // transmitter has seen a hot-plug pulse before lockn can fall again. A new
+  // setting applies to the running count, which is done at once if it has
+  // already passed the new length.
+  logic [10:0] hold_count;
+  logic [10:0] hold_last;
+  logic        hold_done;
+
+  always_comb begin
+    case (lock_hold)
+      2'd0:    hold_last = 11'd255;
+      2'd1:    hold_last = 11'd511;
+      2'd2:    hold_last = 11'd1023;
+      default: hold_last = 11'd2047;
+    endcase
+  end
 
-  assign hold_done = &hold_count;
+  assign hold_done = hold_count >= hold_last;
 
   always_ff @(posedge clk) begin
     if (!rst_n || !lockn_driven || htpdn_driven) begin
       hold_count <= '0;
     end else if (!hold_done) begin
-      hold_count <= hold_count + 8'd1;
+      hold_count <= hold_count + 11'd1;
     end
   end
 
diff -ru a/rtl/vborx_regs.sv b/rtl/vborx_regs.sv
--- a/rtl/vborx_regs.sv
+++ b/rtl/vborx_regs.sv
@@ -43,6 +43,7 @@
   input  logic [4*LANES_PER_QUAD-1:0]      event_overflow,
   output logic                             enable,
   output logic                             retrain,
+  output logic [1:0]                       lock_hold,
 
   // quad settings and snapshots
   output logic [1:0]                       bpp,
@@ -217,6 +218,17 @@
     end
   end
 
+  // lock line hold setting
+  // It is cleared only while both resets are asserted, because a register
+  // reset alone raises htpdn and the hold that follows must keep its length.
+  always_ff @(posedge clk) begin
+    if (!rst_n && !core_up) begin
+      lock_hold <= 2'd0;
+    end else if (rst_n && write_ctrl && w_strb[1]) begin
+      lock_hold <= w_data[13:12];
+    end
+  end
+
   // alignment error count; an error in the cycle of a clear counts after it
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -316,7 +328,7 @@
     base_word = '0;
     case (base_index_q)
       WORD_ID[3:0]:           base_word = ID_VALUE;
-      WORD_CTRL[3:0]:         base_word = {20'd0, phase_threshold, commas, descramble, bpp, 1'b0, enable};
+      WORD_CTRL[3:0]:         base_word = {18'd0, lock_hold, phase_threshold, commas, descramble, bpp, 1'b0, enable};
       WORD_STATUS[3:0]:       base_word = {26'd0, htpdn_driven, lockn_driven, lockn_line, link_state};
       WORD_IRQ_STATUS[3:0]:   base_word = {28'd0, irq_status};
       WORD_IRQ_ENABLE[3:0]:   base_word = {28'd0, irq_enable};
