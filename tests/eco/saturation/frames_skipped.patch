--- a/rtl/trk_sequencer.sv
+++ b/rtl/trk_sequencer.sv
@@ -382,7 +382,7 @@
     // core reset. A register beside each count is set when the count will
     // read 0xFFFF after this cycle, and holds off the increment, so the
     // 16-bit detector has a whole cycle and the increment keeps its path.
-    assign skipped_count = skipped_event && !frames_skipped_full;
+    assign skipped_count = skipped_event;
     assign abandoned_count = abandoned_event && !frames_abandoned_full;
     assign dropped_count = result_dropped && !results_dropped_full;
     assign refused_count = decide && bundle_refused && !config_refused_full;
