--- a/rtl/trk_sequencer.sv
+++ b/rtl/trk_sequencer.sv
@@ -396,7 +396,7 @@
     assign skipped_count = skipped_event && !frames_skipped_full;
     assign abandoned_count = abandoned_event && !frames_abandoned_full;
     assign dropped_count = result_dropped && !results_dropped_full;
-    assign refused_count = decide && bundle_refused && !config_refused_full;
+    assign refused_count = decide && bundle_refused;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
