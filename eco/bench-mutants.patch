--- a/tb/sqs_tb.sv
+++ b/tb/sqs_tb.sv
@@ -3007,20 +3007,21 @@
       set_queue_cfg(q, 0, 0);
     end
 
-    // Parks of two classes whose rate codes reach different slots wait side by side, after class 7 has parked at
-    // code 1. An append takes along another class's park only when both reach the same slot, so no queue of
-    // class 1 may return at the interval of class 0.
-    note("classes 0 and 1 at rate codes 2 and 3, intervals 3 and 9 slots of 16 cycles, after class 7 parked at code 1");
-    reg_write(REG_RATE_SLOT, 16);
-    reg_write(REG_RATE_INTERVAL, (9 << 20) | (3 << 10) | 2);
-    pick_queues(16, used, crowd);
-    foreach (crowd[i]) set_queue_cfg(crowd[i], 0, 2 + i % 2);
-    foreach (crowd[i]) backlog(crowd[i], i % 2, 64);
+    // Parks of classes 0 and 2 wait side by side while class 7 parks at code 1. Classes 0 and 2 use different leaf
+    // memories, so their parks can reach the wheel in the same cycle and meet in one append. An append takes along
+    // another class's park only when both reach the same slot, so no queue of class 2 may return at the interval of
+    // class 0. The grant check of rate-limited queues fails on such an early return.
+    note("classes 0 and 2 at rate codes 2 and 3, intervals 3 and 40 slots of 4 cycles, class 7 at code 1");
+    reg_write(REG_RATE_SLOT, 4);
+    reg_write(REG_RATE_INTERVAL, (40 << 20) | (3 << 10) | 10);
+    pick_queues(24, used, crowd);
+    foreach (crowd[i]) set_queue_cfg(crowd[i], 0, (i < 16) ? 2 + i % 2 : 1);
+    foreach (crowd[i]) backlog(crowd[i], (i < 16) ? 2 * (i % 2) : 7, 64);
     wait_cycles(3000);
     stop_all();
     foreach (crowd[i]) if (sb_grants[crowd[i]] < 4)
-      fail($sformatf("queue %0d at rate code %0d granted %0d times in 3000 cycles", crowd[i], 2 + i % 2,
-                     sb_grants[crowd[i]]));
+      fail($sformatf("queue %0d at rate code %0d granted %0d times in 3000 cycles", crowd[i],
+                     (i < 16) ? 2 + i % 2 : 1, sb_grants[crowd[i]]));
     wait_idle(4000, "two rate codes");
     for (int i = 0; i < 4; i++) check_queue_quiet(crowd[i]);
 
