diff --git a/model/sqs_model.py b/model/sqs_model.py
index 3ca00f5..6076d6f 100644
--- a/model/sqs_model.py
+++ b/model/sqs_model.py
@@ -635,6 +635,7 @@ class TimingWheel:
         self.max_busy = 0
         self.laps = 0
         self.passed_over = 0
+        self.holds = 0
 
     # placement
 
@@ -657,7 +658,7 @@ class TimingWheel:
 
     def tick(self, rate_slot_cycles, interval_of=effective_interval):
         """Advance one cycle, returning the released (queue, slot) pairs and the appends."""
-        self.advance_slot_time(rate_slot_cycles)
+        self.advance_slot_time(rate_slot_cycles, interval_of)
         released = self.step_walkers()
 
         # drain pointer and sequencer
@@ -680,12 +681,17 @@ class TimingWheel:
         self.cycle += 1
         return released, appended
 
-    def advance_slot_time(self, rate_slot_cycles):
+    def advance_slot_time(self, rate_slot_cycles, interval_of=effective_interval):
         # a shorter RATE_SLOT written mid-period ends the period at once
         self.slot_cycles += 1
         if self.slot_cycles < max(rate_slot_cycles, 1):
             return
         self.slot_cycles = 0
+
+        # a period that ends while a class's oldest park is not admitted passes without an advance
+        if self.park_blocked(interval_of):
+            self.holds += 1
+            return
         self.slot_time = (self.slot_time + 1) % WHEEL_SLOTS
         self.slot_count += 1
         self.advances.append(self.cycle)
@@ -756,6 +762,12 @@ class TimingWheel:
     def admitted(self, interval):
         return not self.lapped and interval + self.lag <= WHEEL_SLOTS
 
+    def park_blocked(self, interval_of=effective_interval):
+        for parks in self.park_queues:
+            if parks and parks[0].ready_cycle <= self.cycle and not self.admitted(interval_of(parks[0].rate)):
+                return True
+        return False
+
     def choose_append(self, interval_of):
         """Pick the next class in turn whose oldest park is admitted, and a partner."""
         if self.lapped:
diff --git a/model/tests/test_mutants.py b/model/tests/test_mutants.py
index 0464274..cbb014d 100644
--- a/model/tests/test_mutants.py
+++ b/model/tests/test_mutants.py
@@ -48,14 +48,19 @@ def slot_time_waits_for_drains(monkeypatch):
     # the rule of release 1.1: no advance while the drains lag by more than three
     original = sqs.TimingWheel.advance_slot_time
 
-    def advance_slot_time(self, rate_slot_cycles):
+    def advance_slot_time(self, rate_slot_cycles, *args):
         if self.lag > 3:
             return
-        original(self, rate_slot_cycles)
+        original(self, rate_slot_cycles, *args)
 
     monkeypatch.setattr(sqs.TimingWheel, "advance_slot_time", advance_slot_time)
 
 
+def no_slot_time_hold(monkeypatch):
+    # the rule of release 2.1: the slot time runs on while a park is not admitted
+    monkeypatch.setattr(sqs.TimingWheel, "park_blocked", lambda self, *args: False)
+
+
 def admission_without_lag(monkeypatch):
     monkeypatch.setattr(sqs.TimingWheel, "admitted", lambda self, interval: not self.lapped)
 
@@ -64,8 +69,8 @@ def no_lapped_mode(monkeypatch):
     # the lag stops counting at a full lap
     original = sqs.TimingWheel.advance_slot_time
 
-    def advance_slot_time(self, rate_slot_cycles):
-        original(self, rate_slot_cycles)
+    def advance_slot_time(self, rate_slot_cycles, *args):
+        original(self, rate_slot_cycles, *args)
         if self.lapped:
             self.lapped = False
             self.laps -= 1
@@ -153,10 +158,10 @@ def walker_drops_second_list(monkeypatch):
 def rate_slot_latched_per_period(monkeypatch):
     original = sqs.TimingWheel.advance_slot_time
 
-    def advance_slot_time(self, rate_slot_cycles):
+    def advance_slot_time(self, rate_slot_cycles, *args):
         if self.slot_cycles == 0 or not hasattr(self, "period"):
             self.period = rate_slot_cycles
-        original(self, self.period)
+        original(self, self.period, *args)
 
     monkeypatch.setattr(sqs.TimingWheel, "advance_slot_time", advance_slot_time)
 
@@ -433,6 +438,7 @@ def random_traffic_fails():
     (ignore_fence_block, test_scheduler.test_second_fence_while_blocked),
     (uncapped_interval, lambda: test_wheel.test_release_slot_rule(0, 511, 508)),
     (slot_time_waits_for_drains, test_wheel.test_slot_time_never_waits_for_drains),
+    (no_slot_time_hold, test_wheel.test_blocked_park_holds_the_slot_time),
     (highest_free_walker, test_wheel.test_each_walker_releases_one_queue_a_list_every_step),
     (empty_slots_take_a_walker, test_wheel.test_empty_slots_are_skipped_without_a_walker),
     (skip_past_word_end, test_wheel.test_drain_pointer_skips_to_the_end_of_a_memory_word),
diff --git a/model/tests/test_wheel.py b/model/tests/test_wheel.py
index 28aae4f..a1a390e 100644
--- a/model/tests/test_wheel.py
+++ b/model/tests/test_wheel.py
@@ -216,6 +216,40 @@ def test_admission_waits_while_interval_and_lag_exceed_a_lap():
     ledger.check_drain_order()
 
 
+def test_blocked_park_holds_the_slot_time():
+    # slots of one cycle, one park of class 1 a cycle at interval 50, so the walkers fall behind
+    wheel = TimingWheel(release_cycles=4, start_cycles=3)
+    ledger = Ledger(wheel)
+    queue = 0
+    long_park = None
+    for cycle in range(3000):
+        if cycle < 2000:
+            wheel.park(queue, 1, 50, cycle + 1)
+            queue += 1
+        if cycle == 600:
+            long_park = queue
+            wheel.park(long_park, 0, 508, cycle + 1)
+            queue += 1
+            lag_at_park = wheel.lag
+        ledger.tick(1)
+    appended = {park: (cycle, lag) for cycle, park, _, lag in ledger.appends}
+    cycle, lag = appended[long_park]
+    print(f"lag {lag_at_park} when the 508 park came, appended at cycle {cycle} with lag {lag},"
+          f" {wheel.holds} cycles held, largest lag {wheel.max_lag}")
+
+    # the lag was far above 511 - 508, and the hold let the drains catch up within the bound
+    assert lag_at_park > 20
+    assert wheel.holds > 0
+    assert cycle - 600 <= 2 * lag_at_park + 3 * (lag_at_park + 4) + 16 * len(wheel.members | set(ledger.targets))
+    assert cycle - 600 < 400
+    assert lag <= 4
+    for _ in range(6000):
+        ledger.tick(1)
+    assert set(ledger.released) == set(ledger.targets)
+    ledger.check_not_early()
+    ledger.check_drain_order()
+
+
 def test_lapped_wheel_drains_every_slot_then_recovers():
     wheel = TimingWheel()
     ledger = Ledger(wheel)
@@ -289,7 +323,7 @@ def test_random_parks_are_released_once_in_slot_order_never_early(seed):
     for _, _, interval, lag in ledger.appends:
         assert interval + lag <= sqs.WHEEL_SLOTS
     if rate_slot == 1:
-        assert wheel.max_lag > 8 and wheel.passed_over > 0
+        assert wheel.holds > 0 and wheel.passed_over > 0
 
 
 # scheduler with the wheel
diff --git a/rtl/timing_wheel.sv b/rtl/timing_wheel.sv
index bc15333..4c0635b 100644
--- a/rtl/timing_wheel.sv
+++ b/rtl/timing_wheel.sv
@@ -146,23 +146,35 @@ module timing_wheel
   logic        slot_due;
   logic        advance;
 
-  // The slot time never waits for the drains.
+  // The slot periods never wait for the drains, but a period that ends
+  // while the oldest park of a class is not admitted passes without an
+  // advance, so that the lag can only fall until the park is admitted.
+  logic period_end;
+  logic slot_hold;
+
   assign slot_last_count = (cfg_rate_slot == 16'd0) ? 16'd0 : cfg_rate_slot - 16'd1;
   assign slot_due = slot_count >= slot_last_count;
-  assign advance = ~init_busy & slot_due;
+  assign period_end = ~init_busy & slot_due;
+  assign advance = period_end & ~slot_hold;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      slot_time <= '0;
       slot_count <= '0;
-    end else if (advance) begin
-      slot_time <= slot_time + 9'd1;
+    end else if (period_end) begin
       slot_count <= '0;
     end else if (!init_busy & !slot_due) begin
       slot_count <= slot_count + 16'd1;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slot_time <= '0;
+    end else if (advance) begin
+      slot_time <= slot_time + 9'd1;
+    end
+  end
+
   // walker pool
   logic [WALKERS-1:0] walker_free;
   logic [WALKERS-1:0] walker_pick;
@@ -343,6 +355,7 @@ module timing_wheel
 
   // pick the next park by round robin
   logic [NUM_CLASSES-1:0] park_waiting;
+  logic [NUM_CLASSES-1:0] park_blocked;
   logic [NUM_CLASSES-1:0] park_pick;
   logic                   park_found;
   logic [CLASS_BITS-1:0]  park_class;
@@ -353,7 +366,9 @@ module timing_wheel
   always_comb begin
     for (int e = 0; e < NUM_CLASSES; e++) begin
       park_waiting[e] = (park_count[e] != '0) & reach_admitted[park_rate[e]];
+      park_blocked[e] = (park_count[e] != '0) & ~reach_admitted[park_rate[e]];
     end
+    slot_hold = |park_blocked;
     park_pick = NUM_CLASSES'(round_robin(8'(park_waiting), 3'(park_last)));
     park_found = |park_waiting;
     park_class = '0;
