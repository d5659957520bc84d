--- a/rtl/trk_sequencer.sv
+++ b/rtl/trk_sequencer.sv
@@ -395,7 +395,7 @@
     // the increment's path.
     assign skipped_count = skipped_event && !frames_skipped_full;
     assign abandoned_count = abandoned_event && !frames_abandoned_full;
-    assign dropped_count = result_dropped && !results_dropped_full;
+    assign dropped_count = result_dropped;
     assign refused_count = decide && bundle_refused && !config_refused_full;
 
     always_ff @(posedge clk or negedge rst_n) begin
