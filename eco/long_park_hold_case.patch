diff --git a/tb/run_cases.sh b/tb/run_cases.sh
index c4fe79e..36ef7d7 100755
--- a/tb/run_cases.sh
+++ b/tb/run_cases.sh
@@ -6,7 +6,7 @@ cd "$(dirname "$0")/.."
 
 build_dir=build/tb/cases
 top=sqs_cases_tb
-all_cases=(wrap_cadence park_round_robin link_before_drain charge_order doorbell_wait)
+all_cases=(wrap_cadence park_round_robin link_before_drain charge_order doorbell_wait long_park_hold)
 mkdir -p "$build_dir"
 
 # design files and clock period from design.json
diff --git a/tb/sqs_cases_tb.sv b/tb/sqs_cases_tb.sv
index abce2ee..23f3d55 100644
--- a/tb/sqs_cases_tb.sv
+++ b/tb/sqs_cases_tb.sv
@@ -323,6 +323,11 @@ module sqs_cases_tb;
   longint spacing_worst [QUEUES];
   int     spacing_limit;
 
+  // shortest spacing of the grants of queues with a floor
+  bit     floor_watch [QUEUES];
+  longint floor_closest [QUEUES];
+  int     floor_limit;
+
   // flag windows after a doorbell with order or fence
   int     flag_queue;
   bit     flag_is_fence;
@@ -364,6 +369,12 @@ module sqs_cases_tb;
         fail($sformatf("queue %0d granted %0d cycles after its previous grant, at most %0d allowed", q,
                        spacing_worst[q], spacing_limit));
     end
+    if (floor_watch[q] && last_grant[q] > 0) begin
+      if (floor_closest[q] == 0 || cycle - last_grant[q] < floor_closest[q]) floor_closest[q] = cycle - last_grant[q];
+      if (cycle - last_grant[q] < floor_limit)
+        fail($sformatf("queue %0d granted %0d cycles after its previous grant, at least %0d needed", q,
+                       cycle - last_grant[q], floor_limit));
+    end
     last_grant[q] = cycle;
 
     if (flag_armed && q == flag_queue) begin
@@ -861,6 +872,144 @@ module sqs_cases_tb;
     end_case("doorbell_wait");
   endtask
 
+  // Slots of one cycle. Sixteen backlogged queues of class 4 at rate code 2, interval 1, keep the drains behind the
+  // slot time. Class 0 then gets eight backlogged queues at rate code 1, interval 508, one in each bank, and one
+  // backlogged queue without a rate limit. A park of interval 508 is admitted only while the lag is at most 3, so
+  // it blocks its class's park queue while the lag is higher, and once the eight hold all park credits the engine
+  // stops. The slot time must then hold until the lag has fallen and the park is admitted.
+  //
+  // Gap bound for the queue without a rate limit, from the slot time hold:
+  //
+  //  2941  a blocked park waits at most 2D + 3(D + 4) + 16P cycles, where D is at most 509 and the lists hold at
+  //        most the P = 24 rate-limited queues of the case, each parked at most once. Only the oldest park of the
+  //        class waits that long, because the lag is then at most 3 and the slot time stays held, so the parks
+  //        behind it are admitted at once
+  //     2  the park credit counts again two cycles after the sequencer takes the park
+  //    63  with one credit back the engine finds at most the nine queues of class 0 in turn, parked ones included,
+  //        and a credit is used at most once in seven cycles
+  //     9  the grant one cycle after the visit's result, and up to 8 cycles to the link behind the grants of its
+  //        class
+  //
+  // 3,015 cycles in all. D = 1, which the hold gives for slots of one cycle with few queues each, would give 475,
+  // but the lag is not bounded below 511 at interval 1, and a park of interval 508 that comes back after the lag has
+  // grown waits for D = L - 3 drain starts or skipped slots. The window is twice the bound, so a class that stays
+  // blocked fails.
+  //
+  // A queue at interval 508 that is appended at slot time s comes back only after the slot time has reached s + 508,
+  // at least 508 cycles later, and a hold only delays that. Its previous grant can reach the link after the park was
+  // appended, by its wait in the grant FIFO, which the path from the due slot through the drain start, unpark and
+  // visit to the next grant more than covers. Every grant of such a queue must therefore come at least
+  // 508 cycles after its previous one, and each must be granted at least twice in the window.
+  localparam int LONG_CLASS = 0;
+  localparam int SHORT_CLASS = 4;
+  localparam int LONG_QUEUES = 8;
+  localparam int SHORT_QUEUES = 16;
+  localparam int LONG_INTERVAL = 508;
+  localparam int SHORT_INTERVAL = 1;
+  localparam int HOLD_QUEUES = LONG_QUEUES + SHORT_QUEUES;
+  localparam int HOLD_LATENCY = 40;
+  localparam int HOLD_SETTLE = 1000;
+  localparam int HOLD_WINDOW = 6000;
+  localparam int HOLD_PARK_WAIT = 2 * 509 + 3 * (509 + 4) + 16 * HOLD_QUEUES;
+  localparam int HOLD_SPACING = HOLD_PARK_WAIT + 2 + 9 * 7 + 1 + 8;
+
+  // A queue parked with work left after the backlogs stop comes back within one interval after one park wait, so a
+  // quiet stretch that long shows that none is left in the wheel.
+  localparam int HOLD_QUIET = HOLD_PARK_WAIT + LONG_INTERVAL;
+
+  task automatic case_long_park_hold();
+    int used [$];
+    int long_queues [$];
+    int short_queues [$];
+    int plain [$];
+    int picked [$];
+    int earlier;
+    int worst;
+    int closest;
+    int waited;
+    begin_case("long_park_hold");
+    reg_write(REG_RATE_SLOT, 32'd1);
+    reg_write(REG_RATE_INTERVAL, (32'(SHORT_INTERVAL) << 10) | 32'(LONG_INTERVAL));
+
+    // pick queues in every bank
+    for (int b = 0; b < 8; b++) begin
+      pick_in_bank(b, SHORT_QUEUES / 8, 1200 + 40 * b, used, picked);
+      foreach (picked[i]) short_queues.push_back(picked[i]);
+      pick_in_bank(b, LONG_QUEUES / 8, 3000 + 40 * b, used, picked);
+      foreach (picked[i]) long_queues.push_back(picked[i]);
+    end
+    pick_in_bank(2, 1, 3600, used, plain);
+    foreach (short_queues[i]) set_queue_cfg(short_queues[i], 0, 2);
+    foreach (long_queues[i]) set_queue_cfg(long_queues[i], 0, 1);
+
+    // start the short interval first
+    foreach (short_queues[i]) start_backlog(short_queues[i], SHORT_CLASS, 64, HOLD_LATENCY);
+    wait_cycles(HOLD_SETTLE);
+    note($sformatf("long park hold: %0d queues of class %0d at interval %0d granted %0d times in %0d cycles",
+                   SHORT_QUEUES, SHORT_CLASS, SHORT_INTERVAL, grants_of(short_queues), HOLD_SETTLE));
+
+    // watch class 0 from its doorbells
+    spacing_limit = HOLD_SPACING;
+    spacing_watch[plain[0]] = 1'b1;
+    spacing_worst[plain[0]] = 0;
+    last_grant[plain[0]] = cycle;
+    floor_limit = LONG_INTERVAL;
+    foreach (long_queues[i]) begin
+      floor_watch[long_queues[i]] = 1'b1;
+      floor_closest[long_queues[i]] = 0;
+      last_grant[long_queues[i]] = 0;
+    end
+    foreach (long_queues[i]) start_backlog(long_queues[i], LONG_CLASS, 64, HOLD_LATENCY);
+    start_backlog(plain[0], LONG_CLASS, 64, HOLD_LATENCY);
+    earlier = grants_of(short_queues);
+    wait_cycles(HOLD_WINDOW);
+
+    // judge the queue without a rate limit, the trailing gap included
+    worst = int'(spacing_worst[plain[0]]);
+    if (cycle - last_grant[plain[0]] > HOLD_SPACING) begin
+      worst = int'(cycle - last_grant[plain[0]]);
+      fail($sformatf("long park hold: queue %0d without a rate limit not granted in the last %0d cycles, at most %0d allowed",
+                     plain[0], cycle - last_grant[plain[0]], HOLD_SPACING));
+    end
+    note($sformatf("long park hold: queue %0d of class %0d without a rate limit granted %0d times in %0d cycles, widest gap %0d, bound %0d",
+                   plain[0], LONG_CLASS, grant_count[plain[0]], HOLD_WINDOW, worst, HOLD_SPACING));
+
+    // judge the queues at interval 508
+    closest = 0;
+    foreach (long_queues[i]) begin
+      if (grant_count[long_queues[i]] < 2)
+        fail($sformatf("long park hold: queue %0d at interval %0d granted %0d times in %0d cycles, at least twice needed",
+                       long_queues[i], LONG_INTERVAL, grant_count[long_queues[i]], HOLD_WINDOW));
+      else if (closest == 0 || floor_closest[long_queues[i]] < closest) closest = int'(floor_closest[long_queues[i]]);
+    end
+    note($sformatf("long park hold: %0d queues of class %0d at interval %0d granted %0d times, closest spacing %s, floor %0d",
+                   LONG_QUEUES, LONG_CLASS, LONG_INTERVAL, grants_of(long_queues),
+                   closest > 0 ? $sformatf("%0d", closest) : "none", LONG_INTERVAL));
+    note($sformatf("long park hold: queues of class %0d granted %0d times in the window", SHORT_CLASS,
+                   grants_of(short_queues) - earlier));
+    spacing_watch[plain[0]] = 1'b0;
+    foreach (long_queues[i]) floor_watch[long_queues[i]] = 1'b0;
+
+    // drain, then wait out the last parks
+    drain("long park hold");
+    waited = 0;
+    while (cycle - last_grant_cycle < HOLD_QUIET && waited < 20000) begin
+      wait_cycles(50);
+      waited += 50;
+    end
+    if (cycle - last_grant_cycle < HOLD_QUIET)
+      fail($sformatf("long park hold: grants still coming %0d cycles after the drain", waited));
+    foreach (touched[i]) if (outstanding[touched[i]] != 0)
+      fail($sformatf("long park hold: queue %0d still holds %0d grants", touched[i], outstanding[touched[i]]));
+    note($sformatf("long park hold: no grant for %0d cycles after the drain", cycle - last_grant_cycle));
+
+    foreach (short_queues[i]) set_queue_cfg(short_queues[i], 0, 0);
+    foreach (long_queues[i]) set_queue_cfg(long_queues[i], 0, 0);
+    reg_write(REG_RATE_SLOT, RATE_SLOT_RESET);
+    reg_write(REG_RATE_INTERVAL, RATE_INTERVAL_RESET);
+    end_case("long_park_hold");
+  endtask
+
   // ------------------------------------------------------------------
   // run control
 
@@ -920,6 +1069,7 @@ module sqs_cases_tb;
         "link_before_drain": case_link_before_drain();
         "charge_order": case_charge_order();
         "doorbell_wait": case_doorbell_wait();
+        "long_park_hold": case_long_park_hold();
         default: fail({"unknown case ", names[i]});
       endcase
     end
