--- a/rtl/bank_xbar.sv
+++ b/rtl/bank_xbar.sv
@@ -205,14 +205,30 @@
   end
 
   // Count the cycles each source has waited. A charge applied to its bank's
-  // grant table leaves the source as if picked.
+  // grant table leaves the source as if picked. Once a charge has waited 16
+  // cycles, the charges queued behind it keep that age until the bank's queue
+  // is empty, so that a completion does not wait 16 cycles for each one ahead
+  // of it. Doorbells restart the count, because a stream of them could
+  // otherwise hold off the bank's visits for as long as it lasts.
+  logic [NUM_BANKS-1:0][SOURCES-1:0] source_served;
+  logic [NUM_BANKS-1:0][SOURCES-1:0] source_kept;
+
+  always_comb begin
+    for (int k = 0; k < NUM_BANKS; k++) begin
+      for (int s = 0; s < SOURCES; s++) begin
+        source_served[k][s] = source_pick[k][s] | ((s == SOURCE_CHARGE) & charge_fast[k]);
+        source_kept[k][s] = (s == SOURCE_CHARGE) & source_aged[k][s];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       source_age <= '0;
     end else begin
       for (int k = 0; k < NUM_BANKS; k++) begin
         for (int s = 0; s < SOURCES; s++) begin
-          if (!source_request[k][s] | source_pick[k][s] | ((s == SOURCE_CHARGE) & charge_fast[k])) begin
+          if (!source_request[k][s] | (source_served[k][s] & !source_kept[k][s])) begin
             source_age[k][s] <= '0;
           end else if (!source_aged[k][s]) begin
             source_age[k][s] <= source_age[k][s] + AGE_BITS'(1);
