--- a/rtl/trk_sequencer.sv
+++ b/rtl/trk_sequencer.sv
@@ -383,7 +383,7 @@
     // read 0xFFFF after this cycle, and holds off the increment, so the
     // 16-bit detector has a whole cycle and the increment keeps its path.
     assign skipped_count = skipped_event && !frames_skipped_full;
-    assign abandoned_count = abandoned_event && !frames_abandoned_full;
+    assign abandoned_count = abandoned_event;
     assign dropped_count = result_dropped && !results_dropped_full;
     assign refused_count = decide && bundle_refused && !config_refused_full;
 
