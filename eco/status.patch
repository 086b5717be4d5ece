--- a/rtl/status.sv
+++ b/rtl/status.sv
@@ -82,6 +82,19 @@
   assign lost_a_events = lost_a_sample - lost_a_last;
   assign lost_b_events = lost_b_sample - lost_b_last;
 
+  // Lane lock-loss events (from release 1.1): the previous value of st_lock, kept without a
+  // reset like the counter samples. A stale value after reset cannot raise st_irq, since every
+  // interrupt enable is 0 from reset to the next picture start, and by then lock_last holds the
+  // previous st_lock. The comparison reads registered clk_q values only.
+  logic [3:0] lock_last;
+  logic       lock_fall;
+
+  always_ff @(posedge clk) begin
+    lock_last <= st_lock;
+  end
+
+  assign lock_fall = |(lock_last & ~st_lock);
+
   // counters and interrupt
   logic irq_event;
 
@@ -89,7 +102,8 @@
                   || (irq_enable[1] && (lost_a_events != '0 || lost_b_events != '0))
                   || (irq_enable[2] && cfg_events != '0)
                   || (irq_enable[3] && (resync_events != '0 || mtp_events != '0))
-                  || (irq_enable[4] && corr_events != '0);
+                  || (irq_enable[4] && corr_events != '0)
+                  || (irq_enable[5] && lock_fall);
 
   // the first cycle after reset only loads the samples, so counts that moved in reset are not added
   always_ff @(posedge clk) begin
