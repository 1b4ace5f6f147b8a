--- a/rtl/cpl_ingress.sv
+++ b/rtl/cpl_ingress.sv
@@ -16,6 +16,7 @@
   input  logic [NUM_BANKS-1:0]     charge_accept,
   output logic [NUM_BANKS-1:0]     fast_valid,
   input  logic [NUM_BANKS-1:0]     fast_accept,
+  output logic [NUM_BANKS-1:0][$clog2(AGE_LIMIT + 1)-1:0] charge_next_age,
 
   output logic                     dropped,
   output logic                     overrun
@@ -109,6 +110,46 @@
         end
       end
     end
+  end
+
+  // Count each queued charge's wait from the cycle it entered its bank's
+  // queue. The crossbar keeps the count of the charge at the head, and takes
+  // the count of the one behind it when the head leaves, so every charge is
+  // aged by its own wait and not by the time it spent at the head. The count
+  // handed over stops at 12, so that the grant table has four cycles to take
+  // the new head before the crossbar puts it ahead of visits. A charge of the
+  // same queue just passed to the pipeline holds the table off for three.
+  localparam int AGE_BITS = $clog2(AGE_LIMIT + 1);
+  localparam int HANDOVER_LIMIT = AGE_LIMIT - 4;
+
+  logic [NUM_BANKS-1:0][QUEUE_DEPTH-1:1][AGE_BITS-1:0] queue_age;
+
+  function automatic logic [AGE_BITS-1:0] older(input logic [AGE_BITS-1:0] age);
+    return (age == AGE_BITS'(AGE_LIMIT)) ? age : age + AGE_BITS'(1);
+  endfunction
+
+  function automatic logic [AGE_BITS-1:0] handed_over(input logic [AGE_BITS-1:0] age);
+    return (age >= AGE_BITS'(HANDOVER_LIMIT)) ? AGE_BITS'(HANDOVER_LIMIT) : age + AGE_BITS'(1);
+  endfunction
+
+  always_comb begin
+    for (int k = 0; k < NUM_BANKS; k++) begin
+      charge_next_age[k] = (queue_count[k] > 3'd1) ? handed_over(queue_age[k][1]) : '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < NUM_BANKS; k++) begin
+      for (int slot = 1; slot < QUEUE_DEPTH; slot++) begin
+        if (push[k] & (3'(slot) == queue_count[k] - 3'(pop[k]))) begin
+          queue_age[k][slot] <= '0;
+        end else if (pop[k] & (slot < QUEUE_DEPTH - 1)) begin
+          queue_age[k][slot] <= older(queue_age[k][(slot < QUEUE_DEPTH - 1) ? slot + 1 : slot]);
+        end else begin
+          queue_age[k][slot] <= older(queue_age[k][slot]);
+        end
+      end
+    end
   end
 
   // The held completion leaves when it is dropped or its bank queue has room.
--- a/rtl/bank_xbar.sv
+++ b/rtl/bank_xbar.sv
@@ -22,6 +22,7 @@
   input  bank_op_t [NUM_BANKS-1:0]        charge_op,
   output logic [NUM_BANKS-1:0]            charge_accept,
   input  logic [NUM_BANKS-1:0]            charge_fast,
+  input  logic [NUM_BANKS-1:0][$clog2(AGE_LIMIT + 1)-1:0] charge_next_age,
 
   input  logic [NUM_BANKS-1:0]            wheel_valid,
   input  bank_op_t [NUM_BANKS-1:0]        wheel_op,
@@ -204,15 +205,19 @@
     end
   end
 
-  // Count the cycles each source has waited. A charge applied to its bank's
-  // grant table leaves the source as if picked.
+  // Count the cycles each source has waited. The charge source counts the
+  // wait of the charge at the head of its bank's queue since it entered the
+  // queue, so when a charge leaves, by the crossbar or straight to its bank's
+  // grant table, the count of the charge behind it takes over.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       source_age <= '0;
     end else begin
       for (int k = 0; k < NUM_BANKS; k++) begin
         for (int s = 0; s < SOURCES; s++) begin
-          if (!source_request[k][s] | source_pick[k][s] | ((s == SOURCE_CHARGE) & charge_fast[k])) begin
+          if ((s == SOURCE_CHARGE) & (source_pick[k][s] | charge_fast[k])) begin
+            source_age[k][s] <= charge_next_age[k];
+          end else if (!source_request[k][s] | source_pick[k][s]) begin
             source_age[k][s] <= '0;
           end else if (!source_aged[k][s]) begin
             source_age[k][s] <= source_age[k][s] + AGE_BITS'(1);
--- a/rtl/sqs.sv
+++ b/rtl/sqs.sv
@@ -126,6 +126,7 @@
   logic [NUM_BANKS-1:0]            charge_accept;
   logic [NUM_BANKS-1:0]            fast_valid;
   logic [NUM_BANKS-1:0]            fast_accept;
+  logic [NUM_BANKS-1:0][$clog2(AGE_LIMIT + 1)-1:0] charge_next_age;
   logic                            cpl_dropped;
   logic                            cpl_overrun;
 
@@ -141,6 +142,7 @@
     .charge_accept (charge_accept),
     .fast_valid    (fast_valid),
     .fast_accept   (fast_accept),
+    .charge_next_age (charge_next_age),
     .dropped       (cpl_dropped),
     .overrun       (cpl_overrun)
   );
@@ -298,6 +300,7 @@
     .charge_op          (charge_op),
     .charge_accept      (charge_accept),
     .charge_fast        (fast_accept),
+    .charge_next_age    (charge_next_age),
     .wheel_valid        (wheel_valid),
     .wheel_op           (wheel_op),
     .wheel_accept       (wheel_accept),
