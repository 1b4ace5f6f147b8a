--- a/tb/sqs_tb.sv
+++ b/tb/sqs_tb.sv
@@ -198,6 +198,7 @@
   bit     trace;
   longint cycle;
   longint adj_cycle;
+  longint ready_cycle;
 
   function automatic void fail(string message);
     errors++;
@@ -260,6 +261,10 @@
   longint sb_fence_adj [QUEUES];
   int     sb_order_owed [QUEUES];
   longint sb_order_adj [QUEUES];
+  longint sb_fence_ready [QUEUES];
+  longint sb_order_ready [QUEUES];
+  longint sb_order_cpl_adj [QUEUES];
+  bit     sb_order_maybe [QUEUES];
   longint sb_fence_set_adj [QUEUES];
   longint sb_fence_taken_adj [QUEUES];
   longint sb_order_set_adj [QUEUES];
@@ -474,6 +479,10 @@
     sb_fence_adj[q] = 0;
     sb_order_owed[q] = 0;
     sb_order_adj[q] = 0;
+    sb_fence_ready[q] = 0;
+    sb_order_ready[q] = 0;
+    sb_order_cpl_adj[q] = -1000000;
+    sb_order_maybe[q] = 0;
     sb_fence_set_adj[q] = -1000000;
     sb_fence_taken_adj[q] = -1000000;
     sb_order_set_adj[q] = -1000000;
@@ -600,6 +609,22 @@
     return 1'b0;
   endfunction
 
+  // A QUANTUM write takes effect at the bank in one cycle, so the top-ups between the last event and a first grant
+  // can use the old quantum and then the new one, never the reverse (interface specification, section "Where
+  // requests meet"). Try every number of old top-ups that leaves the deficit not positive.
+  function automatic bit d_budget_mixed(int q, int budget, int old_quantum, int new_quantum);
+    int value;
+    if (sb_d_hi[q] - sb_d_lo[q] > 512) return 1'b1;
+    for (int x = sb_d_lo[q]; x <= sb_d_hi[q]; x++) begin
+      value = x;
+      while (value + old_quantum <= 0) begin
+        value += old_quantum;
+        if (topped_up(value, new_quantum, 63) == budget) return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // Visits that find a queue eligible add one quantum each while the sum stays not positive, and grant nothing, so
   // the bench cannot see them. Raise the top of the range to the highest value they reach from it before an event
   // that changes the deficit. A quantum or weight change since the last such event may have mixed two quanta, and
@@ -613,7 +638,7 @@
     // eligible at some point since the last event
     if (sb_blocked[q]) return;
     if (!(sb_work[q] || (sb_g[q] > 0 && sb_s[q]))) return;
-    if (sb_fence_owed[q] > 0 && sb_g[q] > 0 && sb_d_mark_adj[q] - sb_fence_adj[q] > WINDOW) return;
+    if (sb_fence_owed[q] > 0 && sb_g[q] > 0 && sb_d_mark_adj[q] - sb_fence_adj[q] > flag_window()) return;
 
     mixed = (quantum_changed == CHANGING) || (sb_cfg_changed[q] == CHANGING)
             || (sb_d_mark_adj[q] - WINDOW <= quantum_end_adj) || (sb_d_mark_adj[q] - WINDOW <= sb_cfg_end_adj[q]);
@@ -631,7 +656,26 @@
     if (best > sb_d_hi[q]) sb_d_hi[q] = best;
   endfunction
 
+  // Flag window
+  // A doorbell is taken by its bank within 141 cycles even while every cycle of the bank goes to visits. A visit
+  // taken just before the ring leaves the bank 2 cycles later, and its grant waits in the class FIFO behind at most
+  // seven older grants, each taken within one round of the n classes with grants waiting. The specification
+  // (section "Rules that keep wakeups and queues from being lost") therefore bounds the wait for a fence or order
+  // flag at 143 + 8n cycles and counts the rounds only in cycles with gnt_ready high. The checks count only those
+  // cycles over the whole window, which can only shorten it. The bench can't see the grant FIFOs, so n is the class
+  // count (207 cycles with eight classes), and the 143 + 4n that holds while more than two classes have grants
+  // waiting is not used. A charge reaches its bank sooner than a ring, so flags set by completions are covered too.
+  function automatic longint flag_window();
+    return 143 + 8 * num_classes;
+  endfunction
+
+  // A grant decided at the bank before a charge arrived is presented at most this long after the completion moved.
+  function automatic longint charge_race_window();
+    return CHARGE_TO_GRANT + 8 * num_classes;
+  endfunction
+
   function automatic void set_fence_owed(int q);
+    if (sb_fence_owed[q] == 0) sb_fence_ready[q] = ready_cycle;
     if (sb_fence_owed[q] == 0) sb_fence_adj[q] = adj_cycle;
     sb_fence_owed[q] = 1;
     sb_fence_set_adj[q] = adj_cycle;
@@ -639,6 +683,7 @@
   endfunction
 
   function automatic void set_order_owed(int q);
+    if (sb_order_owed[q] == 0) sb_order_ready[q] = ready_cycle;
     if (sb_order_owed[q] == 0) sb_order_adj[q] = adj_cycle;
     sb_order_owed[q] = 1;
     sb_order_set_adj[q] = adj_cycle;
@@ -723,6 +768,7 @@
     bit rated;
     bit changing;
     bit settling;
+    bit quanta_mixed;
     bit recent_charge;
     bit first_possible;
     bit later_possible;
@@ -784,7 +830,7 @@
     // Charges that carry an unreached bit queue at a bank busy with visits, each up to 16 cycles, so one of them can
     // reach the bank well after the window. A grant may carry a flag then as long as fewer grants than events did.
     if (fence) begin
-      if (sb_fence_owed[q] == 0 && !(sb_fence_set_adj[q] > sb_fence_taken_adj[q] - WINDOW)
+      if (sb_fence_owed[q] == 0 && !(sb_fence_set_adj[q] > sb_fence_taken_adj[q] - flag_window())
           && sb_fence_takes[q] >= sb_fence_sets[q])
         fail({text, ": fence carried with no fence pending"});
       sb_fence_takes[q]++;
@@ -792,26 +838,38 @@
         fail($sformatf("%s: grant with fence while %0d grants are outstanding", text, sb_g[q]));
       sb_fence_owed[q] = 0;
       sb_fence_taken_adj[q] = adj_cycle;
-    end else if (sb_fence_owed[q] > 0 && adj_cycle - sb_fence_adj[q] > WINDOW) begin
+    end else if (sb_fence_owed[q] > 0 && ready_cycle - sb_fence_ready[q] > flag_window()) begin
       if (sb_g[q] > 0) begin
         fail($sformatf("%s: grant while a fence has been pending for %0d cycles with %0d grants outstanding", text,
-                       adj_cycle - sb_fence_adj[q], sb_g[q]));
+                       ready_cycle - sb_fence_ready[q], sb_g[q]));
         sb_fence_adj[q] = adj_cycle;
+        sb_fence_ready[q] = ready_cycle;
       end else begin
-        fail($sformatf("%s: fence pending for %0d cycles not carried", text, adj_cycle - sb_fence_adj[q]));
+        fail($sformatf("%s: fence pending for %0d cycles not carried", text, ready_cycle - sb_fence_ready[q]));
         sb_fence_owed[q] = 0;
       end
     end
     if (order) begin
-      if (sb_order_owed[q] == 0 && !(sb_order_set_adj[q] > sb_order_taken_adj[q] - WINDOW)
+      if (sb_order_owed[q] == 0 && !(sb_order_set_adj[q] > sb_order_taken_adj[q] - flag_window())
           && sb_order_takes[q] >= sb_order_sets[q])
         fail({text, ": order carried with no order pending"});
       sb_order_takes[q]++;
+
+      // O is one bit, so an order_unreached charge that reaches the bank after this grant's visit sets it again
+      // behind the grant, although the bench's owed count took both events (interface specification, section
+      // "Where requests meet": a visit that comes first sees the older state). Keep O open until it is settled.
+      sb_order_maybe[q] = ((sb_order_owed[q] > 0 && sb_order_cpl_adj[q] > sb_order_adj[q]) || sb_order_maybe[q])
+                          && adj_cycle - sb_order_cpl_adj[q] <= charge_race_window();
       sb_order_owed[q] = 0;
       sb_order_taken_adj[q] = adj_cycle;
-    end else if (sb_order_owed[q] > 0 && adj_cycle - sb_order_adj[q] > WINDOW) begin
-      fail($sformatf("%s: order pending for %0d cycles not carried", text, adj_cycle - sb_order_adj[q]));
-      sb_order_owed[q] = 0;
+    end else begin
+      if (sb_order_owed[q] > 0 && ready_cycle - sb_order_ready[q] > flag_window()) begin
+        fail($sformatf("%s: order pending for %0d cycles not carried", text, ready_cycle - sb_order_ready[q]));
+        sb_order_owed[q] = 0;
+      end
+
+      // Settle an open O as clear once a grant without order comes too late to have been decided before the charge.
+      if (adj_cycle - sb_order_cpl_adj[q] > charge_race_window()) sb_order_maybe[q] = 0;
     end
 
     // A completion that emptied the grant count may have reached the bank after this grant's visit.
@@ -829,6 +887,7 @@
     settling = (cycle - quantum_changed <= WINDOW) || (cycle - sb_cfg_changed[q] <= WINDOW);
     candidates[0] = quantum;
     candidates[1] = settling ? quantum_old : quantum;
+    quanta_mixed = (sb_d_mark_adj[q] - WINDOW <= quantum_end_adj);
     recent_charge = (adj_cycle - sb_charge_adj[q] <= window);
     first_possible = (sb_g[q] == 0);
     later_possible = (sb_g[q] > 0) || recent_charge;
@@ -860,6 +919,12 @@
           ok = 1'b1;
         end
       end
+      if (!ok && first_possible && quanta_mixed
+          && d_budget_mixed(q, budget, quantum_from(reg_quantum_prev, sb_w[q]), quantum)) begin
+        new_lo = budget;
+        new_hi = budget;
+        ok = 1'b1;
+      end
       if (!ok) begin
         if (sb_g[q] > 0)
           fail($sformatf("%s: budget %0d with %0d grants outstanding, expected the quantum %0d", text, budget, sb_g[q],
@@ -1165,7 +1230,10 @@
       sb_blocked[q] = 1'b0;
       set_fence_owed(q);
     end
-    if (order_unreached) set_order_owed(q);
+    if (order_unreached) begin
+      set_order_owed(q);
+      sb_order_cpl_adj[q] = adj_cycle;
+    end
 
     // A not-empty completion sets S while grants remain and A when it leaves none. The bank's G is never below the
     // bench's, which counts a grant only once it is presented, so a bench G of 0 may still mean S at the bank, and
@@ -1551,6 +1619,7 @@
     end else begin
       adj_cycle++;
     end
+    if (gnt_ready) ready_cycle++;
 
     // Drop a word taken in the cycle the core reset is asserted, as it is lost with the core state.
     if (db_valid && db_ready === 1'b1 && rst_n !== 1'b1) begin
@@ -1806,7 +1875,16 @@
     if (state[12] !== sb_work[q]) fail($sformatf("queue %0d: QUEUE_STATE %08h work-pending bit wrong", q, state));
     if (state[13] !== (sb_fence_owed[q] > 0)) fail($sformatf("queue %0d: QUEUE_STATE %08h fence-pending bit wrong", q, state));
     if (state[14] !== sb_blocked[q]) fail($sformatf("queue %0d: QUEUE_STATE %08h fence-blocked bit wrong", q, state));
-    if (state[15] !== (sb_order_owed[q] > 0)) fail($sformatf("queue %0d: QUEUE_STATE %08h order-pending bit wrong", q, state));
+    if (state[15] !== (sb_order_owed[q] > 0) && !(sb_order_maybe[q] && state[15] === 1'b1))
+      fail($sformatf("queue %0d: QUEUE_STATE %08h order-pending bit wrong", q, state));
+
+    // take an open O as read
+    if (sb_order_maybe[q] && state[15] === 1'b1 && sb_order_owed[q] == 0) begin
+      sb_order_owed[q] = 1;
+      sb_order_adj[q] = adj_cycle;
+      sb_order_ready[q] = ready_cycle;
+    end
+    sb_order_maybe[q] = 0;
     if (int'(state[29:28]) != sb_w[q] || int'(state[31:30]) != sb_t[q])
       fail($sformatf("queue %0d: QUEUE_STATE %08h W or T differ from the configured %0d and %0d", q, state, sb_w[q], sb_t[q]));
     if (sb_t[q] == 0 && state[11]) fail($sformatf("queue %0d: QUEUE_STATE %08h parked without a rate code", q, state));
@@ -4519,6 +4597,39 @@
   // ------------------------------------------------------------------
   // mixed random traffic
 
+  // Drain bound of the mixed test. A rate-limited queue is topped up by one quantum Q at each park and is granted
+  // only at a top-up that leaves its deficit positive, so after the stop it drains at its rate. The debt it must
+  // repay, counting the charges of its grants still outstanding at the stop, is at most the deficit floor of
+  // 16,384 units, and it still sends at most L = gen_low + gen_batch - 1 WQEs of up to 4,096 bytes (64 units) each.
+  // That takes at most (16,384 + 64 L) / Q top-ups that grant nothing, and each grant takes one more: one to send
+  // each WQE, one at its fence, one at its order, and up to 127 that find the queue empty, so 3 L + 127. A top-up
+  // takes at most (k + 3) P + SWEEP_LOOP + SWEEP_JITTER cycles for an interval of k slots of P cycles, as in the
+  // slot-period sweep, and each fenced WQE blocks the queue for at most one grant lifetime (2 cycles to the link,
+  // 128 to its completion, 12 and 52 to the bank). The unlimited queues keep the 12,000 cycles they had before,
+  // and the slowest rate-limited queue is added.
+  localparam int MIXED_DRAIN = 12000;
+  localparam int DEFICIT_FLOOR = 16384;
+  localparam int GRANT_LIFETIME = 2 + 128 + 12 + 52;
+
+  function automatic longint rated_drain_cycles(int rated [$]);
+    longint most;
+    longint topups;
+    longint cycles;
+    int quantum;
+    int interval;
+    int left;
+    most = 0;
+    foreach (rated[i]) begin
+      quantum = quantum_of(sb_w[rated[i]]);
+      interval = interval_of(sb_t[rated[i]]);
+      left = gen_low[rated[i]] + gen_batch[rated[i]] - 1;
+      topups = (DEFICIT_FLOOR + 64 * left + quantum - 1) / quantum + 3 * left + 127;
+      cycles = topups * ((interval + 3) * slot_cycles() + SWEEP_LOOP + SWEEP_JITTER) + left * GRANT_LIFETIME;
+      if (cycles > most) most = cycles;
+    end
+    return MIXED_DRAIN + most;
+  endfunction
+
   task automatic test_mixed();
     int used [$];
     int list [$];
@@ -4526,6 +4637,8 @@
     int weight;
     int queue_class;
     int low;
+    longint drain_limit;
+    int drain_forced;
     pick_queues(40, used, list);
     pick_queues(6, used, rated);
     reg_write(REG_QUANTUM, rnd_quanta(1, 0));
@@ -4551,13 +4664,18 @@
       start_queue(list[i], queue_class, 0, low, rnd_range(2, 12));
     end
     foreach (rated[i]) start_queue(rated[i], rnd_range(0, num_classes - 1), 0, 4, 6);
+    drain_limit = rated_drain_cycles(rated);
+
+    // Take a forced bound from +drain_cycles. It exists only to see the drain check fail on a short bound.
+    if ($value$plusargs("drain_cycles=%d", drain_forced)) drain_limit = drain_forced;
+    note($sformatf("drain bound %0d cycles", drain_limit));
     for (int step = 0; step < 10; step++) begin
       wait_cycles(1000);
       check_queue_busy(list[rnd_range(0, list.size() - 1)]);
       if (step == 5) gnt_mode = 0;
     end
     stop_all();
-    wait_idle(12000, "mixed_set traffic");
+    wait_idle(int'(drain_limit), "mixed_set traffic");
     for (int i = 0; i < 6; i++) check_queue_quiet(list[i]);
     check_counters();
   endtask
@@ -4905,6 +5023,7 @@
     errors = 0;
     cycle = 0;
     adj_cycle = 0;
+    ready_cycle = 0;
     stall_cycles = 0;
     last_stall_cycle = -1000000;
     last_move_cycle = 0;
