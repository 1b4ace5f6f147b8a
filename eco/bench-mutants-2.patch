--- a/tb/sqs_tb.sv
+++ b/tb/sqs_tb.sv
@@ -2627,9 +2627,12 @@
   endtask
 
   // A lone backlogged queue is visited every two cycles, and each visit is followed by a search that wraps round to
-  // the queue's own word. Odd words 1 to 61 take the search through every node where the lowest word lies in the
-  // lower half, so a wrong word index there costs an extra leaf read each lap. Two classes in different leaf
-  // memories run at once, which fills the grant link without holding either engine back.
+  // the queue's own word. Odd words 1 to 63 take the search through every node where the lowest word lies in the
+  // lower half, so a wrong word index there costs an extra leaf read each lap. Word 63 is the only word that the
+  // search reaches on the upper side of the pair of words 62 and 63. Two classes in different leaf memories run at
+  // once, which fills the grant link without holding either engine back.
+  // One grant every two cycles is the rate of a class with one backlogged queue while every grant is answered
+  // within 128 cycles, and these completions come 8 to 12 cycles after the grant.
   localparam int WRAP_WARM = 40;
   localparam int WRAP_WINDOW = 40;
   localparam int WRAP_SLACK = 4;
@@ -2644,7 +2647,7 @@
     tx_latency_min = 8;
     tx_latency_max = 12;
     for (int c = 0; c < num_classes / 2; c++) begin
-      for (int w = 61; w >= 1; w -= 2) begin
+      for (int w = 63; w >= 1; w -= 2) begin
         // two idle queues of word w in different banks
         for (int i = 0; i < 2; i++) begin
           pair[i] = -1;
