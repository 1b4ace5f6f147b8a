--- a/tb/sqs_tb.sv
+++ b/tb/sqs_tb.sv
@@ -4804,9 +4804,133 @@
     check_queue_quiet(slow[0]);
   endtask
 
+  // Four walkers kept busy past 512 slot periods let the slot time lap the drains. Slots s + 2 to s + 5 each hold
+  // LAP_SLOT_QUEUES single-WQE queues, parked at slot times s and s + 1, and a fifth slot s + 6 holds LAP_LATE queues
+  // with three WQEs each. RATE_SLOT is then written to 1. A cursor steps once in four cycles, so each walk of two lists
+  // of LAP_SLOT_QUEUES / 2 lasts over 600 cycles while the slot time runs one slot a cycle, and slot s + 6 is still
+  // undrained when the lag reaches 512. The single-WQE queues have no work when released, so none is parked again
+  // during the lap, which would hold the slot time instead.
+  localparam int LAP_SLOT_QUEUES = 320;
+  localparam int LAP_LATE = 8;
+  localparam int LAP_QUEUES = 4 * LAP_SLOT_QUEUES + LAP_LATE;
+  localparam int LAP_PERIOD = 1500;
+  localparam int LAP_LATE_INTERVAL = 5;
+
+  // The last slot's drain start empties the occupancy bitmap, so the wheel leaves the lap in the next cycle with a lag
+  // of 0 or 1 (Timing wheel, Lag and wrap), and the park that a late queue makes at its second grant is admitted at
+  // its first turn. Its slot falls due LAP_LATE_INTERVAL + 1 periods of one cycle later. Its drain may wait for the
+  // walks still running and for the drain pointer, counted as in Slot time hold: each unpark at most 1.6 bank cycles
+  // and four cycles of its cursor's step, and two sequencer cycles for each of at most 512 due slots. The release
+  // then reaches the grant link within the loop that the slot-period sweep allows.
+  localparam int LAP_EXIT_BOUND = 2 * 512 + LAP_QUEUES * 56 / 10 + LAP_LATE_INTERVAL + 1 + SWEEP_LOOP + SWEEP_JITTER;
+
+  task automatic wheel_lap(inout int used [$]);
+    int queues [$];
+    int late [$];
+    int size;
+    longint restart;
+    longint start;
+    longint fast;
+    longint first_back;
+    longint last_back;
+    longint waited;
+    bit done;
+    int codes [4];
+
+    note($sformatf("wheel lap: %0d single-WQE queues in four slots of %0d cycles, %0d queues with three WQEs in a fifth",
+                   4 * LAP_SLOT_QUEUES, LAP_PERIOD, LAP_LATE));
+    codes = '{1, 2, 3, 2};
+    pick_queues(4 * LAP_SLOT_QUEUES, used, queues);
+    pick_queues(LAP_LATE, used, late);
+    reg_write(REG_RATE_INTERVAL, (LAP_LATE_INTERVAL << 20) | (3 << 10) | 2);
+    foreach (queues[i]) set_queue_cfg(queues[i], 0, codes[i % 4]);
+    config_queues(late, 0, 3);
+    size = 64 * quantum_of(0);
+    wait_idle(8000, "wheel lap set-up");
+
+    // restart the slot period, so that slot s + 1 begins LAP_PERIOD cycles after the write
+    reg_write(REG_RATE_SLOT, 1);
+    restart = cycle;
+    reg_write(REG_RATE_SLOT, LAP_PERIOD);
+    start = cycle;
+
+    // park at slot time s into slots s + 2, s + 3 and s + 5
+    foreach (queues[i]) if (i % 4 != 3) ring(queues[i], i % num_classes, 1, 64);
+    done = 1'b0;
+    while (!done && cycle < restart + LAP_PERIOD - 64) begin
+      @(posedge clk);
+      done = 1'b1;
+      foreach (queues[i]) if (i % 4 != 3 && sb_grants[queues[i]] == 0) done = 1'b0;
+    end
+    if (!done) fail("wheel lap: queues of slot time s not all granted within the slot");
+    note($sformatf("wheel lap: %0d queues granted at slot time s, %0d cycles into it", 3 * LAP_SLOT_QUEUES, cycle - start));
+
+    // park at slot time s + 1 into slots s + 4 and s + 6
+    while (cycle < start + LAP_PERIOD + 16) @(posedge clk);
+    foreach (queues[i]) if (i % 4 == 3) ring(queues[i], i % num_classes, 1, 64);
+    foreach (late[i]) ring(late[i], i % num_classes, 3, size);
+    done = 1'b0;
+    while (!done && cycle < restart + 2 * LAP_PERIOD - 200) begin
+      @(posedge clk);
+      done = 1'b1;
+      foreach (queues[i]) if (i % 4 == 3 && sb_grants[queues[i]] == 0) done = 1'b0;
+      foreach (late[i]) if (sb_grants[late[i]] == 0) done = 1'b0;
+    end
+    if (!done) fail("wheel lap: queues of slot time s + 1 not all granted within the slot");
+    foreach (queues[i]) if (sb_grants[queues[i]] != 1)
+      fail($sformatf("wheel lap: queue %0d granted %0d times before its slot", queues[i], sb_grants[queues[i]]));
+    foreach (late[i]) if (sb_grants[late[i]] != 1)
+      fail($sformatf("wheel lap: queue %0d granted %0d times before its slot", late[i], sb_grants[late[i]]));
+
+    // run the slot time ahead of the walkers
+    reg_write(REG_RATE_SLOT, 1);
+    fast = cycle;
+    if (fast > restart + 2 * LAP_PERIOD) fail("wheel lap: slots of one cycle began after slot s + 2 was due");
+
+    // A late queue can come back only after slot s + 6 has started, which falls due 5 slots after the write. A second
+    // grant within 512 slots of that shows that the drains kept up and no lap took place.
+    first_back = -1;
+    waited = 0;
+    while (first_back < 0 && waited < LAP_EXIT_BOUND) begin
+      @(posedge clk);
+      waited++;
+      foreach (late[i]) if (first_back < 0 && sb_grants[late[i]] >= 2) first_back = cycle;
+    end
+    if (first_back < 0) begin
+      fail($sformatf("wheel lap: no queue of slot s + 6 granted again within %0d cycles of slots of one cycle",
+                     LAP_EXIT_BOUND));
+    end else if (first_back - fast <= 512 + 5) begin
+      fail($sformatf("wheel lap: slot s + 6 came back %0d cycles after slots of one cycle began, too early for a lap",
+                     first_back - fast));
+    end else begin
+      note($sformatf("wheel lap: slot s + 6 came back %0d cycles after slots of one cycle began, late enough for a lap",
+                     first_back - fast));
+    end
+
+    // every late queue is granted its third WQE after parking again
+    waited = 0;
+    done = 1'b0;
+    while (first_back >= 0 && !done && waited < LAP_EXIT_BOUND) begin
+      @(posedge clk);
+      waited++;
+      done = 1'b1;
+      foreach (late[i]) if (sb_grants[late[i]] < 3) done = 1'b0;
+    end
+    last_back = cycle;
+    foreach (late[i]) if (sb_grants[late[i]] < 3)
+      fail($sformatf("wheel lap: queue %0d granted %0d of 3 times, none again within %0d cycles after the lap",
+                     late[i], sb_grants[late[i]], LAP_EXIT_BOUND));
+    if (done) note($sformatf("wheel lap: every queue of slot s + 6 parked and granted again within %0d cycles, bound %0d",
+                             last_back - first_back, LAP_EXIT_BOUND));
+    wait_idle(8000, "wheel lap");
+    check_queue_quiet(queues[0]);
+    check_queue_quiet(late[0]);
+  endtask
+
   task automatic test_rate_codes();
     int used [$];
     two_rate_codes(used);
+    if ($test$plusargs("wheel_lap")) wheel_lap(used);
     check_counters();
   endtask
 
