--- a/rtl/trk_sequencer.sv
+++ b/rtl/trk_sequencer.sv
@@ -420,7 +420,7 @@
             abandoned_event <= abandoned;
             frames_skipped_high <= &frames_skipped[15:2];
             frames_abandoned_high <= &frames_abandoned[15:2];
-            results_dropped_high <= &results_dropped[15:2];
+            results_dropped_high <= &results_dropped[15:3];
             config_refused_high <= &config_refused[15:2];
             frames_skipped_full <= frames_skipped_high && frames_skipped[1] && (frames_skipped[0] || skipped_count);
             frames_abandoned_full <= frames_abandoned_high && frames_abandoned[1] && (frames_abandoned[0] || abandoned_count);
