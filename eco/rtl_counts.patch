diff -ruN a/rtl/event_counters.v b/rtl/event_counters.v
--- a/rtl/event_counters.v
+++ b/rtl/event_counters.v
@@ -46,6 +46,17 @@
   // Compare a snapshot with the counts of every earlier record
   assign snapshot_agree = (snapshot_counts[31:0] == fills) & (snapshot_counts[63:32] == hits) & (snapshot_counts[95:64] == writebacks);
 
+  // A record's kind is counted one edge before its mismatch. The edge after a clear takes no mismatch, so
+  // that a clear drops both counts of a record or neither.
+  reg cleared;
+
+  always @(posedge clk) begin
+    if (rst)
+      cleared <= 1'b0;
+    else
+      cleared <= clear;
+  end
+
   // Count events, a clear wins over an update in the same cycle
   always @(posedge clk) begin
     if (rst | clear) begin
@@ -68,7 +79,7 @@
         others <= others + 32'd1;
       if (count_snapshot)
         snapshots <= snapshots + 32'd1;
-      if (mismatch)
+      if (mismatch & !cleared)
         mismatches <= mismatches + 32'd1;
       if (timeout)
         timeouts <= timeouts + 32'd1;
