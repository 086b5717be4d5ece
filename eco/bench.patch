--- a/tb/cheonan_css_tb.sv
+++ b/tb/cheonan_css_tb.sv
@@ -13,6 +13,16 @@
   localparam real DRIVE_NS = 0.1;
   localparam real MIN_STREAM_GBPS = 27.5;
   localparam int ERROR_LIMIT = 20;
+  localparam int RECORD_DEPTH = 64;
+  localparam logic [7:0] RECORD_ENABLES = 8'd1;
+  localparam logic [7:0] RECORD_LOCK_LOSS = 8'd2;
+  localparam logic [7:0] RECORD_RESET = 8'd3;
+
+  // Lane cycles from a picture start slot to its enables in the status unit, and from the
+  // header that loses lock to st_lock; each bound leaves a margin over what the block takes.
+  localparam int ENABLE_DELAY = 800;
+  localparam int LOCK_DELAY_MIN = 2;
+  localparam int LOCK_DELAY_MAX = 9;
 
   logic        clk_ln = 1'b0;
   logic        rst_n = 1'b0;
@@ -101,6 +111,7 @@
   logic [31:0] packets_a [PACKET_DEPTH];
   logic [31:0] packets_b [PACKET_DEPTH];
   logic [31:0] expect_words [16];
+  logic [47:0] irq_records [RECORD_DEPTH];
 
   string test_name = "workload";
   string case_dir = "";
@@ -164,6 +175,15 @@
   bit irq_seen = 1'b0;
   int phases_used = 0;
 
+  // interrupt records of the case
+  int         record_count = 0;
+  int         next_loss = 0;
+  logic [7:0] enables_expected = '0;
+  bit         lock_irq_due = 1'b0;
+  bit         reset_window = 1'b0;
+  int         lock_pulses = 0;
+  int         shared_pulses = 0;
+
   task automatic fail(input string message);
     error_count++;
     if (error_count <= ERROR_LIMIT)
@@ -286,6 +306,24 @@
     end
     $display("case %s: %0d lane cycles, link A %0d words in %0d packets, link B %0d words in %0d packets",
              test_name, lane_count, word_total[0], packet_count[0], word_total[1], packet_count[1]);
+
+    // interrupt records, in order of lane cycle
+    record_count = int'(expect_words[14]);
+    if (record_count > RECORD_DEPTH) begin
+      fail("irq.hex holds more records than the bench's memory");
+      $finish;
+    end
+    if (record_count > 0) begin
+      irq_records[record_count - 1] = '1;
+      $readmemh({case_dir, "/irq.hex"}, irq_records);
+      for (int r = 0; r < record_count; r++)
+        if (irq_records[r][47:40] < RECORD_ENABLES || irq_records[r][47:40] > RECORD_RESET
+            || (r > 0 && irq_records[r][31:0] < irq_records[r - 1][31:0])) begin
+          fail($sformatf("irq.hex is missing, shorter than expect.hex says, or out of order at record %0d", r));
+          $finish;
+        end
+      $display("%0d interrupt records, %0d lock-loss interrupts", record_count, expect_words[15]);
+    end
   endtask
 
   // clocks
@@ -454,6 +492,72 @@
   always @(posedge clk_dsb)
     link_edge(1, dsb_rst_n, dsb_valid, dsb_ready, {dsb_mark, dsb_last, dsb_keep, dsb_data});
 
+  // interrupt checking
+  task automatic match_lock_loss(input logic [3:0] fell);
+    logic [7:0] lanes;
+    int delay;
+    while (fell != 0) begin
+      while (next_loss < record_count && irq_records[next_loss][47:40] != RECORD_LOCK_LOSS)
+        next_loss++;
+      if (next_loss >= record_count) begin
+        fail($sformatf("st_lock falls from %h to %h, and the case loses no more lock", lock_seen, st_lock));
+        return;
+      end
+      lanes = irq_records[next_loss][39:32];
+      delay = lane_cycle - int'(irq_records[next_loss][31:0]);
+      if ((lanes[3:0] & ~fell) != 0) begin
+        fail($sformatf("st_lock falls from %h to %h, and the case loses lock of lanes %b together at lane cycle %0d",
+                       lock_seen, st_lock, lanes[3:0], irq_records[next_loss][31:0]));
+        return;
+      end
+      if (delay < LOCK_DELAY_MIN || delay > LOCK_DELAY_MAX)
+        fail($sformatf("st_lock shows the lock loss of lanes %b %0d lane cycles after it, not %0d to %0d",
+                       lanes[3:0], delay, LOCK_DELAY_MIN, LOCK_DELAY_MAX));
+      if (lanes[7] != enables_expected[5])
+        fail($sformatf("lock loss of lanes %b at lane cycle %0d: the case says interrupt %b, its enables %h",
+                       lanes[3:0], irq_records[next_loss][31:0], lanes[7], enables_expected));
+      $display("lock loss of lanes %b at lane cycle %0d seen after %0d cycles, interrupt %b", lanes[3:0],
+               irq_records[next_loss][31:0], delay, lanes[7]);
+      lock_irq_due |= lanes[7];
+      fell &= ~lanes[3:0];
+      next_loss++;
+    end
+  endtask
+
+  // Each st_clk cycle is held to the enables of the case: st_irq is high exactly in the cycle after
+  // st_lock shows a lock loss with bit 5 active and in each cycle in which an enabled counter
+  // advances.
+  task automatic check_interrupt();
+    bit counted;
+    bit due;
+
+    due = lock_irq_due;
+    lock_irq_due = 1'b0;
+    if (reset_window || !status_known) begin
+      if (st_irq)
+        fail("st_irq is high around rst_n");
+      return;
+    end
+    counted = (enables_expected[0] && st_uncorr_count != uncorr_seen)
+           || (enables_expected[1] && (st_lost_a_count != lost_a_seen || st_lost_b_count != lost_b_seen))
+           || (enables_expected[2] && st_cfg_error_count != cfg_error_seen)
+           || (enables_expected[3] && st_resync_count != resync_seen)
+           || (enables_expected[4] && st_corr_count != corr_seen);
+    if (st_irq && !due && !counted)
+      fail($sformatf("st_irq is high with no enabled event in the cycle before it (enables %h)", enables_expected));
+    if (!st_irq && due)
+      fail("st_irq is low in the cycle after st_lock shows a lock loss with bit 5 active");
+    if (!st_irq && counted)
+      fail($sformatf("a counter advances with its interrupt enabled and st_irq stays low (enables %h)",
+                     enables_expected));
+    if (st_irq && due)
+      lock_pulses++;
+    if (st_irq && due && counted)
+      shared_pulses++;
+    if ((lock_seen & ~st_lock) != 0)
+      match_lock_loss(lock_seen & ~st_lock);
+  endtask
+
   // status monitor
   function automatic bit counter_went_back(input logic [15:0] later, input logic [15:0] earlier, input int width);
     logic [15:0] step;
@@ -465,7 +569,7 @@
     if (st_clk && !st_clk_level) begin
       q_phase = 0;
       status_rises++;
-      if (status_checks && status_known && counters_monotonic) begin
+      if (status_checks && status_known && counters_monotonic && !reset_window) begin
         if (counter_went_back(st_corr_count, corr_seen, 16) || counter_went_back(st_uncorr_count, uncorr_seen, 16)
             || counter_went_back({8'h00, st_lost_a_count}, {8'h00, lost_a_seen}, 8)
             || counter_went_back({8'h00, st_lost_b_count}, {8'h00, lost_b_seen}, 8)
@@ -473,7 +577,8 @@
             || counter_went_back({8'h00, st_resync_count}, {8'h00, resync_seen}, 8))
           fail("a status counter goes back without rst_n");
       end
-      if (status_checks && status_known && counters_monotonic && st_irq && st_corr_count == corr_seen
+      if (status_checks && status_known && counters_monotonic && record_count == 0 && st_irq
+          && st_corr_count == corr_seen
           && st_uncorr_count == uncorr_seen && st_lost_a_count == lost_a_seen && st_lost_b_count == lost_b_seen
           && st_cfg_error_count == cfg_error_seen && st_resync_count == resync_seen)
         fail("st_irq is high in a cycle in which no counter advances");
@@ -488,8 +593,10 @@
         irq_seen = 1'b1;
 
       // Every other case keeps all interrupts disabled in its vendor data.
-      if (status_checks && test_name != "resets" && st_irq)
+      if (status_checks && test_name != "resets" && record_count == 0 && st_irq)
         fail("st_irq is high although the case enables no interrupt");
+      if (status_checks && record_count > 0)
+        check_interrupt();
       if (st_lock == 4'hF && status_checks)
         lock_reached = 1'b1;
       else if (lock_reached && lock_must_hold && status_checks)
@@ -703,6 +810,31 @@
     $display("reset schedule done, rst_n phases used %b", phases_used[3:0]);
   endtask
 
+  // interrupt run: enables as the case's picture starts set them, and its rst_n
+  task automatic interrupt_schedule();
+    for (int r = 0; r < record_count; r++) begin
+      if (irq_records[r][47:40] == RECORD_ENABLES) begin
+        wait (lane_cycle >= int'(irq_records[r][31:0]) + ENABLE_DELAY);
+        enables_expected = irq_records[r][39:32];
+      end else if (irq_records[r][47:40] == RECORD_RESET) begin
+        wait (lane_cycle >= int'(irq_records[r][31:0]));
+        @(posedge clk_ln);
+        after_edge();
+        rst_n = 1'b0;
+        reset_window = 1'b1;
+        enables_expected = '0;
+        repeat (8)
+          @(posedge clk_ln);
+        after_edge();
+        rst_n = 1'b1;
+        $display("rst_n at lane cycle %0d, released at %0.3f ns", irq_records[r][31:0], $realtime);
+        check_cleared();
+        reset_window = 1'b0;
+      end
+    end
+    schedule_done = 1'b1;
+  endtask
+
   // ready run
   task automatic stall(input int link, input real duration);
     link_clock_edge(link);
@@ -791,6 +923,17 @@
     end
     if (lock_seen != 4'hF)
       fail($sformatf("st_lock is %h at the end", lock_seen));
+    if (record_count > 0) begin
+      while (next_loss < record_count && irq_records[next_loss][47:40] != RECORD_LOCK_LOSS)
+        next_loss++;
+      if (next_loss < record_count)
+        fail($sformatf("st_lock never shows the lock loss at lane cycle %0d", irq_records[next_loss][31:0]));
+      if (lock_pulses != int'(expect_words[15]))
+        fail($sformatf("%0d lock-loss interrupts, expected %0d", lock_pulses, expect_words[15]));
+      if (test_name == "lockirq" && shared_pulses == 0)
+        fail("no lock loss comes in the cycle of another enabled event");
+      $display("%0d lock-loss interrupts, %0d of them shared with another event", lock_pulses, shared_pulses);
+    end
     if (test_name == "resets") begin
       if (!irq_seen)
         fail("st_irq never rises although the resets case enables every interrupt");
@@ -846,7 +989,8 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    case_dir = {"tests/cases/", test_name};
+    // the cases of the patched copy, which the model of release 1.1 writes
+    case_dir = {"build/eco1/src/tests/cases/", test_name};
 
     for (int link = 0; link < 2; link++) begin
       next_packet[link] = 0;
@@ -914,6 +1058,10 @@
       fork
         ready_schedule();
       join_none
+    else if (record_count > 0)
+      fork
+        interrupt_schedule();
+      join_none
     else
       schedule_done = 1'b1;
 
