--- a/rtl/trk_sequencer.sv
+++ b/rtl/trk_sequencer.sv
@@ -394,7 +394,7 @@
     // the rest of the detector each have a whole cycle, and neither is in
     // the increment's path.
     assign skipped_count = skipped_event && !frames_skipped_full;
-    assign abandoned_count = abandoned_event && !frames_abandoned_full;
+    assign abandoned_count = abandoned_event;
     assign dropped_count = result_dropped && !results_dropped_full;
     assign refused_count = decide && bundle_refused && !config_refused_full;
 
