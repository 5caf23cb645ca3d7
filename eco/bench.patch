diff -ruN a/model/murphi/training.m b/model/murphi/training.m
--- a/model/murphi/training.m
+++ b/model/murphi/training.m
@@ -167,10 +167,11 @@
   holding := true;
 end;
 
--- The minimum high time (256 cycles) is taken to outlast every latency in
--- the loop: the transmitter's response to LOCKN and HTPDN, the lanes' view
--- of its new pattern, the lock synchronizers and the lockn_in synchronizer.
--- It starts again when htpdn falls.
+-- The minimum high time (256 to 2,048 cycles, as CTRL.lock_hold selects) is
+-- taken to outlast every latency in the loop: the transmitter's response to
+-- LOCKN and HTPDN, the lanes' view of its new pattern, the lock
+-- synchronizers and the lockn_in synchronizer. It starts again when htpdn
+-- falls.
 function hold_over(): boolean;
 begin
   if HOLD_AFTER_HTPDN & htpdn_to_tx.count > 0 then
diff -ruN a/model/vborx_model_pkg.sv b/model/vborx_model_pkg.sv
--- a/model/vborx_model_pkg.sv
+++ b/model/vborx_model_pkg.sv
@@ -44,6 +44,7 @@
   localparam logic [11:0] REG_LANE_ERRORS = 12'h100;
   localparam logic [11:0] REG_LANE_STATE = 12'h104;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0875;
+  localparam logic [31:0] CTRL_LOCK_HOLD = 32'h0000_3000;
 
   localparam int LINK_UP = 5;
   localparam int LINK_ALIGNING = 4;
@@ -55,6 +56,18 @@
   localparam int BIT_LOCK_STEPS = 6;
   localparam int LOCKN_RISE_CYCLES = 2;
 
+  // Lock line hold: 256 cclk cycles shifted left by CTRL.lock_hold. With
+  // every lane locked, lockn falls at most LOCK_HOLD_SLACK_CYCLES after the
+  // hold, which allows a registered compare or state decode. The count after
+  // crst_n starts behind the core's reset synchronizer and the register
+  // block's reset view, which lowers htpdn (LOCK_HOLD_RESET_CYCLES more), and
+  // a CTRL write reaches the count in the cycle after its response rises
+  // (LOCK_HOLD_WRITE_CYCLES more).
+  localparam int LOCK_HOLD_CYCLES = 256;
+  localparam int LOCK_HOLD_SLACK_CYCLES = 4;
+  localparam int LOCK_HOLD_RESET_CYCLES = 6;
+  localparam int LOCK_HOLD_WRITE_CYCLES = 2;
+
   // Bit lock is promised only within the offset limit. Beyond it a lane may
   // report bit lock or not.
   function automatic bit bit_lock_promised(input real offset_ppm);
@@ -76,6 +89,14 @@
     return (bit_lock & mask) == mask;
   endfunction
 
+  function automatic int lock_hold_cycles(input logic [31:0] ctrl);
+    return LOCK_HOLD_CYCLES << ctrl[13:12];
+  endfunction
+
+  function automatic logic [31:0] with_lock_hold(input logic [31:0] ctrl, input int setting);
+    return (ctrl & ~CTRL_LOCK_HOLD) | ((32'(setting) << 12) & CTRL_LOCK_HOLD);
+  endfunction
+
   // Injected faults
   typedef enum int {
     INJECT_CODE_ERROR,
diff -ruN a/tb/vborx_scoreboard.sv b/tb/vborx_scoreboard.sv
--- a/tb/vborx_scoreboard.sv
+++ b/tb/vborx_scoreboard.sv
@@ -25,6 +25,7 @@
   bit enabled = 1'b1;
   longint stall_limit = 0;
   bit expect_idle = 1'b0;
+  int hold_cycles = LOCK_HOLD_CYCLES;
 
   // Tolerance while the test disturbs the link: 0 no drop and no error,
   // 1 the link may drop and must come back at a marker group with right
@@ -48,6 +49,8 @@
   longint lockn_falls = 0;
   longint htpdn_low = 0;
   longint htpdn_low_at_fall = 0;
+  longint lockn_high_at_fall = 0;
+  longint crst_high_at_fall = 0;
   real lockn_rose_ns = 0.0;
   real lockn_fell_ns = 0.0;
   real lockn_in_changed_ns = 0.0;
@@ -71,6 +74,8 @@
   int enabled_for = 0;
   int disabled_for = 0;
   longint lockn_high = 0;
+  int lockn_hold_floor = LOCK_HOLD_CYCLES;
+  int htpdn_hold_floor = LOCK_HOLD_CYCLES;
   bit lockn_was_low = 1'b0;
   logic lockn_last = 1'b1;
   logic lockn_in_last = 1'b1;
@@ -248,20 +253,31 @@
     lockn_last = lockn;
     lockn_in_last = lockn_in;
 
-    // lockn falls only once htpdn has been low for 256 cycles, so that the
+    // The hold in force is the shortest setting seen since the edge it
+    // counts from, because a write during a count applies at once.
+    if (htpdn !== 1'b0 || hold_cycles < htpdn_hold_floor) begin
+      htpdn_hold_floor = hold_cycles;
+    end
+
+    // lockn falls only once htpdn has been low for the hold, so that the
     // transmitter has seen a hot-plug pulse before training goes on
     if (lockn === 1'b0 && lockn_high > 0) begin
       lockn_falls++;
       htpdn_low_at_fall = htpdn_low;
-      if (htpdn !== 1'b0 || htpdn_low < 256) begin
-        fail($sformatf("lockn fell %0d cycles after htpdn, less than 256", htpdn_low));
+      lockn_high_at_fall = lockn_high;
+      crst_high_at_fall = crst_high;
+      if (htpdn !== 1'b0 || htpdn_low < htpdn_hold_floor) begin
+        fail($sformatf("lockn fell %0d cycles after htpdn, less than %0d", htpdn_low, htpdn_hold_floor));
       end
     end
     htpdn_low = (htpdn === 1'b0) ? htpdn_low + 1 : 0;
 
     if (lanes != 0) begin
-      // LOCKN high again lasts at least 256 cycles
+      // LOCKN high again lasts at least the hold
       if (lockn === 1'b1) begin
+        if (lockn_high == 0 || hold_cycles < lockn_hold_floor) begin
+          lockn_hold_floor = hold_cycles;
+        end
         lockn_high++;
       end else begin
         if (lockn_was_low && lockn_high > 0) begin
@@ -269,8 +285,8 @@
           if (shortest_lockn_pulse == 0 || lockn_high < shortest_lockn_pulse) begin
             shortest_lockn_pulse = lockn_high;
           end
-          if (lockn_high < 256) begin
-            fail($sformatf("lockn high for %0d cycles, less than 256", lockn_high));
+          if (lockn_high < lockn_hold_floor) begin
+            fail($sformatf("lockn high for %0d cycles, less than %0d", lockn_high, lockn_hold_floor));
           end
         end
         lockn_high = 0;
diff -ruN a/tb/vborx_tb.sv b/tb/vborx_tb.sv
--- a/tb/vborx_tb.sv
+++ b/tb/vborx_tb.sv
@@ -2738,6 +2738,7 @@
     u_sb.level = 1;
     run_strict(1000.0);
     enable_after_hold();
+    clear_against_snapshots();
   endtask
 
   // CTRL.enable cleared until lockn's hold is long over, while every lane
@@ -2768,6 +2769,139 @@
     end
   endtask
 
+  // COUNTER_CLEAR against a snapshot that completes in the write's own
+  // cycle, with a code error in every other byte of every lane. Reads of
+  // one lane back to back find its quad's latest snapshot to within a read
+  // (4 aclk cycles), and the clear is aimed at the next one, which the
+  // 32-cycle interval and the handshake put 36 or 37 cycles later. The aim
+  // moves one cycle earlier at each try over CLEAR_SPREAD cycles, which
+  // spans that uncertainty, and the quad changes from try to try. The read
+  // accepted beside the write returns the snapshot held at the clear.
+  // Every read after it must show that snapshot or counts made after the
+  // clear, which are no more than the code errors sent from CLEAR_MARGIN
+  // cycles before it (the margin covers the lane's latency from the line
+  // to its counter). Clears are at least CLEAR_GAP cycles and a snapshot
+  // apart, so that a snapshot from before the clear shows more errors than
+  // that, and every try checks so from the errors sent.
+  localparam int CLEAR_TRIES = 32;
+  localparam int CLEAR_SPREAD = 5;
+  localparam int CLEAR_LEAD = 36;
+  localparam int CLEAR_MARGIN = 12;
+  localparam int CLEAR_WINDOW = 40;
+  localparam int CLEAR_GAP = 72;
+
+  task automatic clear_against_snapshots();
+    axi_request write_item;
+    axi_request read_item;
+    axi_request previous;
+    axi_request queued;
+    logic [31:0] held;
+    logic [31:0] age;
+    bit stale;
+    int counted_from [MAX_SLOTS];
+    longint due;
+    longint taken;
+    longint start;
+    longint bound;
+    longint first_bound;
+    int sent;
+    int lane;
+    int slot;
+    u_sb.level = 1;
+    plan.burst_first = plan.newest_block() + 1;
+    plan.burst_last = 32'hFFFF_FFFF;
+    plan.burst_stride = 2;
+    run_strict(300.0);
+
+    write_item = u_axi.post_write(REG_COUNTER_CLEAR, 32'h1, 4'hF, 0, 0);
+    u_axi.wait_done(write_item);
+    taken = (write_item.aw_cycle > write_item.w_cycle) ? write_item.aw_cycle : write_item.w_cycle;
+    for (int step = 0; step < CLEAR_TRIES; step++) begin
+      lane = (step % 4) * lanes_per_quad + (step / 4) % lanes_per_quad;
+      slot = slot_of(lane);
+      while (u_axi.cycle < taken + CLEAR_MARGIN) begin
+        @(negedge aclk);
+      end
+      counted_from = plan.burst_placed;
+      while (u_axi.cycle < taken + CLEAR_GAP) begin
+        @(negedge aclk);
+      end
+
+      // the quad's latest snapshot, seen as a change between two reads
+      start = u_axi.cycle;
+      read_item = null;
+      queued = u_axi.post_read(REG_LANE_ERRORS + 12'(16 * lane));
+      do begin
+        previous = read_item;
+        read_item = queued;
+        queued = u_axi.post_read(REG_LANE_ERRORS + 12'(16 * lane));
+        u_axi.wait_done(read_item);
+        if (u_axi.cycle - start > 200) begin
+          fail($sformatf("LANE_ERRORS[%0d] unchanged for 200 aclk cycles while its lane takes code errors", lane));
+          break;
+        end
+      end while (previous == null || read_item.data === previous.data);
+      u_axi.wait_done(queued);
+
+      // the clear and a read beside it, both accepted at cycle due
+      due = read_item.ar_cycle + CLEAR_LEAD - step % CLEAR_SPREAD;
+      while (u_axi.cycle < due - CLEAR_MARGIN) begin
+        @(negedge aclk);
+      end
+      sent = plan.burst_placed[slot];
+      while (u_axi.cycle < due - 2) begin
+        @(negedge aclk);
+      end
+      write_item = u_axi.post_write(REG_COUNTER_CLEAR, 32'h1, 4'hF, 0, 0);
+      queued = u_axi.post_read(REG_LANE_ERRORS + 12'(16 * lane));
+      u_axi.wait_done(write_item);
+      taken = (write_item.aw_cycle > write_item.w_cycle) ? write_item.aw_cycle : write_item.w_cycle;
+      if (taken != due) begin
+        fail($sformatf("COUNTER_CLEAR taken at cycle %0d, due at %0d", taken, due));
+      end
+
+      // reads back to back until the snapshot after the clear has come
+      first_bound = -1;
+      held = 'x;
+      stale = 1'b0;
+      do begin
+        read_item = queued;
+        if (u_axi.cycle < taken + CLEAR_WINDOW) begin
+          queued = u_axi.post_read(REG_LANE_ERRORS + 12'(16 * lane));
+        end
+        u_axi.wait_done(read_item);
+        bound = longint'(plan.burst_placed[slot] - sent);
+        if (read_item.ar_cycle == taken) begin
+          held = read_item.data;
+        end else if (held === 'x) begin
+          fail($sformatf("read of LANE_ERRORS[%0d] accepted at cycle %0d, not beside COUNTER_CLEAR at %0d", lane,
+                         read_item.ar_cycle, taken));
+          held = read_item.data;
+        end else begin
+          if (first_bound < 0) begin
+            first_bound = bound;
+          end
+          if (read_item.data !== held && (read_item.data[31:16] !== 16'h0 || longint'(read_item.data[15:0]) > bound)
+              && !stale) begin
+            stale = 1'b1;
+            reg_read(REG_SNAPSHOT_AGE, age);
+            fail($sformatf("LANE_ERRORS[%0d] 0x%08h in a read %0d cycles after COUNTER_CLEAR (try %0d), 0x%08h held at the clear and at most %0d code errors sent since, quad %0d's SNAPSHOT_AGE then %0d",
+                           lane, read_item.data, read_item.ar_cycle - taken, step, held, bound, step % 4,
+                           age[8 * (step % 4) +: 8]));
+          end
+        end
+      end while (read_item != queued);
+
+      // a snapshot from before the clear shows more errors than the bound
+      if (longint'(sent - counted_from[slot]) <= first_bound) begin
+        fail($sformatf("only %0d code errors sent on lane %0d between two COUNTER_CLEAR writes, no more than the %0d allowed after the second",
+                       sent - counted_from[slot], lane, first_bound));
+      end
+    end
+    plan.burst_stride = 0;
+    run_strict(500.0);
+  endtask
+
   // Each quad runs alone while the others' qclk stop: its lanes fill, and
   // its leader passes 62 words first and is the only one flagged, because
   // the overflow empties every buffer.
@@ -2972,6 +3106,7 @@
     if (u_sb.fm_checked < 1000) begin
       fail($sformatf("only %0d frame-memory words checked", u_sb.fm_checked));
     end
+    lock_hold_across_resets();
   endtask
 
   // Quad resets after odd and even numbers of configuration writes, and aresetn alone
@@ -3221,6 +3356,318 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Lock line hold (CTRL.lock_hold)
+
+  // Written while lockn is low, so it applies from the next hold
+  task automatic set_lock_hold(input int setting);
+    ctrl_value = with_lock_hold(ctrl_value, setting);
+    reg_write(REG_CTRL, ctrl_value);
+    u_sb.hold_cycles = lock_hold_cycles(ctrl_value);
+  endtask
+
+  function automatic void check_hold(input string what, input longint cycles, input int hold, input int extra);
+    $display("%0.3f ns: %s: %0d cycles, hold %0d", now_ns(), what, cycles, hold);
+    if (cycles < longint'(hold) || cycles > longint'(hold + extra)) begin
+      fail($sformatf("%s: %0d cycles, expected %0d to %0d", what, cycles, hold, hold + extra));
+    end
+  endfunction
+
+  task automatic expect_ctrl_first(input string what);
+    axi_request item;
+    @(posedge aclk);
+    #0.1;
+    item = u_axi.post_read(REG_CTRL);
+    u_axi.wait_done(item);
+    if (item.data !== ctrl_value) begin
+      fail($sformatf("CTRL 0x%08h in the first read after %s, expected 0x%08h", item.data, what, ctrl_value));
+    end
+  endtask
+
+  // Every lane keeps bit lock through a retrain, so lockn falls at the end
+  // of the hold counted from its rise
+  task automatic hold_after_retrain(input string what);
+    int hold;
+    hold = lock_hold_cycles(ctrl_value);
+    u_sb.level = 1;
+    disturb();
+    reg_write(REG_CTRL, ctrl_value | 32'h2);
+    wait_lockn(1'b1, 200, what);
+    wait_lockn_seen(1'b0, hold + 3000, what);
+    check_hold($sformatf("lockn high after %s", what), u_sb.lockn_high_at_fall, hold, LOCK_HOLD_SLACK_CYCLES);
+    wait_link_up(what);
+  endtask
+
+  // crst_n low for 100 ns from core_after_ns, and aresetn for the first
+  // 60 ns if asked. The hold counts from the release of crst_n and from the
+  // fall of htpdn that follows it.
+  task automatic hold_after_resets(input string what, input bit register_reset, input real core_after_ns);
+    int hold;
+    hold = lock_hold_cycles(ctrl_value);
+    u_sb.level = 1;
+    disturb();
+    fork
+      if (register_reset) begin
+        aresetn = 1'b0;
+        #60.3;
+        aresetn = 1'b1;
+      end
+      begin
+        #(core_after_ns);
+        crst_n = 1'b0;
+        #100.3;
+        crst_n = 1'b1;
+      end
+    join
+    expect_ctrl_first(what);
+    wait_lockn_seen(1'b0, hold + 3000, what);
+    check_hold($sformatf("lockn high after the release of %s", what), u_sb.crst_high_at_fall, hold,
+               LOCK_HOLD_RESET_CYCLES + LOCK_HOLD_SLACK_CYCLES);
+    check_hold($sformatf("lockn high after htpdn fell, %s", what), u_sb.htpdn_low_at_fall, hold,
+               LOCK_HOLD_SLACK_CYCLES);
+    wait_link_up(what);
+  endtask
+
+  // CTRL.enable cleared until the hold from lockn's rise is over, so only
+  // the fall of htpdn holds lockn when it is set again
+  task automatic hold_after_htpdn(input string what);
+    longint falls;
+    int hold;
+    hold = lock_hold_cycles(ctrl_value);
+    u_sb.level = 2;
+    disturb();
+    u_sb.enabled = 1'b0;
+    reg_write(REG_CTRL, ctrl_value & ~32'h1);
+    wait_lockn(1'b1, 200, what);
+    repeat (hold + 300) @(posedge cclk);
+    falls = u_sb.lockn_falls;
+    u_sb.enabled = 1'b1;
+    reg_write(REG_CTRL, ctrl_value);
+    wait_lockn_seen(1'b0, hold + 3000, what);
+    check_hold($sformatf("lockn high after htpdn fell, %s", what), u_sb.htpdn_low_at_fall, hold,
+               LOCK_HOLD_SLACK_CYCLES);
+    wait_link_up(what);
+    if (u_sb.lockn_falls - falls != 1) begin
+      fail($sformatf("lockn fell %0d times after %s, expected once", u_sb.lockn_falls - falls, what));
+    end
+    u_sb.level = 1;
+  endtask
+
+  // A write of the field during a hold, to byte 1 alone, placed by cycles
+  // after lockn rises. It applies to the running count from the cycle the
+  // link control sees it: the hold ends at once if the count has passed the
+  // new length, and otherwise at the new length from lockn's rise.
+  task automatic write_during_hold(input int from, input int to, input int after_cycles);
+    axi_request item;
+    string what;
+    real effect_ns;
+    longint count;
+    longint after_effect;
+    int hold;
+    what = $sformatf("lock_hold %0d written %0d cycles into a hold of setting %0d", to, after_cycles, from);
+    set_lock_hold(from);
+    u_sb.level = 1;
+    disturb();
+    reg_write(REG_CTRL, ctrl_value | 32'h2);
+    wait_lockn_seen(1'b1, 200, what);
+    repeat (after_cycles) @(posedge cclk);
+    ctrl_value = with_lock_hold(ctrl_value, to);
+    hold = lock_hold_cycles(ctrl_value);
+    if (hold < u_sb.hold_cycles) begin
+      u_sb.hold_cycles = hold;
+    end
+    item = u_axi.post_write(REG_CTRL, ctrl_value, 4'b0010, 0, 0);
+    @(posedge axi_bvalid);
+    effect_ns = now_ns();
+    u_axi.wait_done(item);
+    u_sb.hold_cycles = hold;
+    wait_lockn_seen(1'b0, hold + 3000, what);
+
+    // the scoreboard notes edges half a cycle late
+    count = longint'((effect_ns - u_sb.lockn_rose_ns + 0.5 * cclk_ns) / cclk_ns);
+    after_effect = longint'((u_sb.lockn_fell_ns - 0.5 * cclk_ns - effect_ns) / cclk_ns);
+    if (count + LOCK_HOLD_WRITE_CYCLES >= hold) begin
+      $display("%0.3f ns: %s: in effect at count %0d, lockn fell %0d cycles later", now_ns(), what, count,
+               after_effect);
+      if (after_effect < 1 || after_effect > LOCK_HOLD_WRITE_CYCLES + LOCK_HOLD_SLACK_CYCLES) begin
+        fail($sformatf("%s: lockn fell %0d cycles after the write took effect at count %0d, expected 1 to %0d",
+                       what, after_effect, count, LOCK_HOLD_WRITE_CYCLES + LOCK_HOLD_SLACK_CYCLES));
+      end
+    end else begin
+      check_hold($sformatf("lockn high with %s", what), u_sb.lockn_high_at_fall, hold, LOCK_HOLD_SLACK_CYCLES);
+    end
+    wait_link_up(what);
+  endtask
+
+  // Register map: byte 1 holds the field, bits [15:14] read 0, and writes
+  // while the link is up leave it up
+  task automatic lock_hold_register();
+    real start;
+    u_sb.level = 0;
+    start = now_ns();
+    expect_reg(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL with lock_hold at its reset value");
+    reg_write(REG_CTRL, ctrl_value | 32'h0000_F000, 4'b0010);
+    expect_reg(REG_CTRL, with_lock_hold(ctrl_value, 3), 32'hFFFF_FFFF, "CTRL after a byte 1 write of 0xF0");
+    reg_write(REG_CTRL, ctrl_value, 4'b1101);
+    expect_reg(REG_CTRL, with_lock_hold(ctrl_value, 3), 32'hFFFF_FFFF, "CTRL after a write to its other bytes");
+    reg_write(REG_CTRL, with_lock_hold(ctrl_value, 1), 4'b0010);
+    expect_reg(REG_CTRL, with_lock_hold(ctrl_value, 1), 32'hFFFF_FFFF, "CTRL after a byte 1 write of lock_hold 1");
+    reg_write(REG_CTRL, with_lock_hold(ctrl_value, 2));
+    expect_reg(REG_CTRL, with_lock_hold(ctrl_value, 2), 32'hFFFF_FFFF, "CTRL after a write of lock_hold 2");
+    reg_write(REG_CTRL, ctrl_value);
+    expect_reg(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL after a write of lock_hold 0");
+    run_strict(500.0);
+    if (u_sb.lockn_rose_ns > start) begin
+      fail("lockn rose on a write of CTRL.lock_hold while the link was up");
+    end
+  endtask
+
+  task automatic run_lockhold();
+    lock_hold_register();
+    for (int k = 0; k < 4; k++) begin
+      set_lock_hold(k);
+      hold_after_retrain($sformatf("CTRL.retrain with lock_hold %0d", k));
+      hold_after_resets($sformatf("crst_n with lock_hold %0d", k), 1'b0, 2.7);
+      hold_after_htpdn($sformatf("CTRL.enable set with lock_hold %0d", k));
+    end
+    write_during_hold(3, 1, 1200);
+    write_during_hold(2, 0, 600);
+    write_during_hold(3, 1, 200);
+    write_during_hold(0, 2, 100);
+
+    // the field and retrain in one write: the new hold from the start
+    set_lock_hold(1);
+    ctrl_value = with_lock_hold(ctrl_value, 2);
+    u_sb.hold_cycles = lock_hold_cycles(ctrl_value);
+    hold_after_retrain("CTRL.retrain written with lock_hold 2 over 1");
+    set_lock_hold(0);
+    u_sb.level = 1;
+    run_strict(1000.0);
+  endtask
+
+  // The field is kept across aresetn alone and crst_n alone, and cleared
+  // only when both are asserted together. With the link up, aresetn alone
+  // leaves lockn low, so a lane is also made to lose bit lock under it:
+  // htpdn is high throughout, and the hold that ends the training then runs
+  // from htpdn's fall.
+  task automatic lock_hold_across_resets();
+    int hold;
+    int noisy;
+    noisy = slot_of(lanes_per_quad + 3);
+    u_sb.level = 1;
+    set_lock_hold(2);
+    hold = lock_hold_cycles(ctrl_value);
+    run_strict(500.0);
+
+    // aresetn alone, the link runs on
+    u_sb.level = 0;
+    #1.9;
+    aresetn = 1'b0;
+    #60.3;
+    aresetn = 1'b1;
+    expect_ctrl_first("aresetn alone with lock_hold 2");
+    run_strict(1000.0);
+
+    // aresetn alone with a lock loss under it; the noisy lane's last
+    // pixels are wrong
+    u_sb.level = 2;
+    disturb();
+    #1.3;
+    aresetn = 1'b0;
+    #20.1;
+    u_tx.noise[noisy] = 1'b1;
+    wait_lockn(1'b1, 3000, "noise under aresetn");
+    #500;
+    u_tx.noise[noisy] = 1'b0;
+    repeat (hold + 300) @(posedge cclk);
+    aresetn = 1'b1;
+    expect_ctrl_first("aresetn alone with lock_hold 2 and a lock loss");
+    wait_lockn_seen(1'b0, hold + 3000, "aresetn alone with lock_hold 2");
+    check_hold("lockn high after htpdn fell at the release of aresetn", u_sb.htpdn_low_at_fall, hold,
+               LOCK_HOLD_SLACK_CYCLES);
+    wait_link_up("aresetn alone with a lock loss");
+    u_sb.level = 1;
+    run_strict(500.0);
+
+    // crst_n alone, then aresetn and crst_n 200 ns apart
+    hold_after_resets("crst_n alone with lock_hold 2", 1'b0, 2.7);
+    run_strict(500.0);
+    hold_after_resets("aresetn and then crst_n with lock_hold 2", 1'b1, 260.6);
+    run_strict(500.0);
+
+    // both together: back to 0, and a hold of 256
+    ctrl_value = with_lock_hold(ctrl_value, 0);
+    u_sb.hold_cycles = lock_hold_cycles(ctrl_value);
+    hold_after_resets("aresetn and crst_n together", 1'b1, 3.1);
+    run_strict(1000.0);
+    htpdn_under_register_reset();
+  endtask
+
+  // htpdn through a register reset while CTRL.enable is clear. A write of
+  // 0x74 to byte 0 of CTRL clears enable and leaves the other fields at
+  // their reset values. aresetn then falls at one of HTPDN_PHASES points
+  // of an aclk cycle each time, so on both cclk phases, and htpdn must stay
+  // high from the fall until the release. The reset sets enable again, so
+  // htpdn falls after the release and training starts once more.
+  localparam int HTPDN_PHASES = 16;
+
+  bit htpdn_watch = 1'b0;
+  real htpdn_watch_phase = 0.0;
+
+  always @(htpdn or htpdn_watch) begin
+    if (htpdn_watch && htpdn !== 1'b1) begin
+      fail($sformatf("htpdn %b while aresetn is low, which fell %0.3f ns after an aclk edge with CTRL.enable clear",
+                     htpdn, htpdn_watch_phase));
+    end
+  end
+
+  task automatic htpdn_under_register_reset();
+    logic [31:0] status;
+    real phase;
+    longint start;
+    int count;
+    u_sb.level = 2;
+    disturb();
+    for (int k = 0; k < HTPDN_PHASES; k++) begin
+      phase = (real'(k) + 0.5) * 2.0 * cclk_ns / real'(HTPDN_PHASES);
+      u_sb.enabled = 1'b0;
+      reg_write(REG_CTRL, 32'h74, 4'b0001);
+      start = u_axi.cycle;
+      do begin
+        reg_read(REG_STATUS, status);
+        if (u_axi.cycle - start > 100) begin
+          fail($sformatf("STATUS 0x%08h, htpdn %b and lockn %b 100 aclk cycles after CTRL.enable was cleared", status,
+                         htpdn, lockn));
+          break;
+        end
+      end while (status[2:0] !== 3'd0 || htpdn !== 1'b1 || lockn !== 1'b1);
+
+      @(posedge aclk);
+      #(phase);
+      htpdn_watch_phase = phase;
+      htpdn_watch = 1'b1;
+      aresetn = 1'b0;
+      repeat (12) @(posedge aclk);
+      #(0.3 * cclk_ns);
+      aresetn = 1'b1;
+      htpdn_watch = 1'b0;
+      u_sb.enabled = 1'b1;
+
+      count = 0;
+      while (htpdn !== 1'b0 && count <= 24) begin
+        @(posedge cclk);
+        count++;
+      end
+      if (htpdn !== 1'b0) begin
+        fail($sformatf("htpdn high 24 cycles after aresetn rose, which fell %0.3f ns after an aclk edge", phase));
+      end
+    end
+    expect_reg(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL after aresetn with CTRL.enable clear");
+    wait_link_up("aresetn with CTRL.enable clear");
+    u_sb.level = 1;
+    run_strict(500.0);
+  endtask
+
+  // ---------------------------------------------------------------------------
 
   task automatic finish_run();
     int total;
@@ -3311,7 +3758,10 @@
       "lowrate": run_rate("lowrate", 8000.0);
       "wraps": run_wraps();
       "errors": run_errors();
-      "retrain": run_retrain();
+      "retrain": begin
+        run_retrain();
+        run_lockhold();
+      end
       "marker": run_marker();
       "axi": run_axi();
       "resets": run_resets();
