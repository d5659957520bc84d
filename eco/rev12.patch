--- a/rtl/trk_sequencer.sv
+++ b/rtl/trk_sequencer.sv
@@ -366,10 +366,38 @@
     logic [15:0] config_refused;
     logic        skipped_event;
     logic        abandoned_event;
+    logic        skipped_count;
+    logic        abandoned_count;
+    logic        dropped_count;
+    logic        refused_count;
+    logic        frames_skipped_full;
+    logic        frames_abandoned_full;
+    logic        results_dropped_full;
+    logic        config_refused_full;
+    logic        frames_skipped_high;
+    logic        frames_abandoned_high;
+    logic        results_dropped_high;
+    logic        config_refused_high;
 
     // The skip and abandon decodes come from the frame start and phase
     // logic beside the capture unit, and the counters sit by the status
     // bundle, so both counts are taken one cycle after their event.
+    // Revision 1.2: all counts but the tracked one stop at 0xFFFF until a
+    // core reset. A register beside each count is set when the count will
+    // read 0xFFFF after this cycle, so exactly while the count reads 0xFFFF,
+    // and holds off the increment. Its detector reads bits 15 to 2 from a
+    // register a cycle late: a count moves by at most one a cycle and stops
+    // at 0xFFFF, so a count at 0xFFFE or 0xFFFF read at least 0xFFFC a cycle
+    // before, and one that read at least 0xFFFC with bit 1 set is at 0xFFFE
+    // or 0xFFFF. At 0xFFFE the register is clear, so the event itself is
+    // the increment there (specification section 15.1). The 14-bit AND and
+    // the rest of the detector each have a whole cycle, and neither is in
+    // the increment's path.
+    assign skipped_count = skipped_event && !frames_skipped_full;
+    assign abandoned_count = abandoned_event && !frames_abandoned_full;
+    assign dropped_count = result_dropped && !results_dropped_full;
+    assign refused_count = decide && bundle_refused && !config_refused_full;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             frames_tracked <= '0;
@@ -379,22 +407,38 @@
             config_refused <= '0;
             skipped_event <= 1'b0;
             abandoned_event <= 1'b0;
+            frames_skipped_full <= 1'b0;
+            frames_abandoned_full <= 1'b0;
+            results_dropped_full <= 1'b0;
+            config_refused_full <= 1'b0;
+            frames_skipped_high <= 1'b0;
+            frames_abandoned_high <= 1'b0;
+            results_dropped_high <= 1'b0;
+            config_refused_high <= 1'b0;
         end else begin
             skipped_event <= skipped;
             abandoned_event <= abandoned;
+            frames_skipped_high <= &frames_skipped[15:2];
+            frames_abandoned_high <= &frames_abandoned[15:2];
+            results_dropped_high <= &results_dropped[15:2];
+            config_refused_high <= &config_refused[15:2];
+            frames_skipped_full <= frames_skipped_high && frames_skipped[1] && (frames_skipped[0] || skipped_count);
+            frames_abandoned_full <= frames_abandoned_high && frames_abandoned[1] && (frames_abandoned[0] || abandoned_count);
+            results_dropped_full <= results_dropped_high && results_dropped[1] && (results_dropped[0] || dropped_count);
+            config_refused_full <= config_refused_high && config_refused[1] && (config_refused[0] || refused_count);
             if (publish) begin
                 frames_tracked <= frames_tracked + 16'd1;
             end
-            if (skipped_event) begin
+            if (skipped_count) begin
                 frames_skipped <= frames_skipped + 16'd1;
             end
-            if (abandoned_event) begin
+            if (abandoned_count) begin
                 frames_abandoned <= frames_abandoned + 16'd1;
             end
-            if (result_dropped) begin
+            if (dropped_count) begin
                 results_dropped <= results_dropped + 16'd1;
             end
-            if (decide && bundle_refused) begin
+            if (refused_count) begin
                 config_refused <= config_refused + 16'd1;
             end
         end
--- a/model/lbp_model.py
+++ b/model/lbp_model.py
@@ -451,6 +451,12 @@
     return "tracked", capture_open
 
 
+# Counters of revision 1.2. FRAMES_TRACKED wraps, since software takes
+# differences of it, and the others stop at the limit until a core reset.
+COUNTER_LIMIT = 0xFFFF
+WRAPPING_COUNTERS = ("tracked",)
+
+
 class Tracker:
     """The core at frame level: configuration, position, reference, counters, result port.
 
@@ -484,7 +490,10 @@
         self.sad = 0
 
     def _count(self, name):
-        self.counters[name] = (self.counters[name] + 1) & 0xFFFF
+        if name in WRAPPING_COUNTERS:
+            self.counters[name] = (self.counters[name] + 1) & COUNTER_LIMIT
+        else:
+            self.counters[name] = min(self.counters[name] + 1, COUNTER_LIMIT)
 
     def send(self, bundle):
         """A bundle transfer arrives. A newer one replaces one still waiting."""
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -322,6 +322,29 @@
     assert all(count == 0 for count in tracker.counters.values())
 
 
+def test_counter_limits():
+    tracker = model.Tracker()
+    for name in tracker.counters:
+        tracker.counters[name] = model.COUNTER_LIMIT - 1
+    tracker.send(model.Bundle(30, 48, 4, 4))
+    tracker.frame_start()
+    tracker.send(model.Bundle(64, 48, 4, 4))
+    for _ in range(3):
+        tracker.frame_start(capture_open=True)
+        tracker.frame_start(update_running=True)
+        tracker.update(flat_region())
+        tracker.send(model.Bundle(30, 48, 4, 4))
+        tracker.frame_start()
+    assert tracker.counters == {"tracked": 1, "skipped": 0xFFFF, "abandoned": 0xFFFF,
+                                "dropped": 0xFFFF, "refused": 0xFFFF}
+
+    tracker.reset()
+    tracker.send(model.Bundle(64, 48, 4, 4))
+    tracker.frame_start()
+    tracker.frame_start(capture_open=True)
+    assert tracker.counters["abandoned"] == 1
+
+
 # ------------------------------------------------------------------
 # Case files
 # ------------------------------------------------------------------
--- a/tests/unit/trk_sequencer_tb.sv
+++ b/tests/unit/trk_sequencer_tb.sv
@@ -14,6 +14,13 @@
     localparam int CLEAR_CYCLES      = 75;
     localparam int ARRIVAL [9]       = '{4, 0, 1, 2, 3, 5, 6, 7, 8};
 
+    // Shortened for the counter limits, which need 65536 updates
+    int codes_cycles     = CODES_CYCLES;
+    int histogram_cycles = HISTOGRAM_CYCLES;
+    int sad_cycles       = SAD_CYCLES;
+    int adopt_cycles     = ADOPT_CYCLES;
+    int sad_spacing      = 15;
+
     logic clk = 1'b0;
     logic pclk = 1'b0;
     logic running = 1'b1;
@@ -232,11 +239,17 @@
         return seed;
     endfunction
 
+    // A counter fault repeats in every later check, so the run stops at
+    // the twentieth error.
     task automatic check(input bit condition, input string what);
         checks++;
         if (!condition) begin
             errors++;
             $display("ERROR %0t: %s", $time, what);
+            if (errors == 20) begin
+                $display("FAIL");
+                $finish;
+            end
         end
     endtask
 
@@ -322,7 +335,7 @@
                 end else begin
                     array_busy <= 1'b1;
                 end
-                array_left <= CODES_CYCLES;
+                array_left <= codes_cycles;
             end else if (array_late) begin
                 array_late <= 1'b0;
                 array_busy <= 1'b1;
@@ -407,8 +420,8 @@
                 end else begin
                     patch_busy_bit <= 1'b1;
                 end
-                patch_left <= patch_clear_all ? CLEAR_CYCLES : patch_hist_start ? HISTOGRAM_CYCLES :
-                              patch_sad_start ? SAD_CYCLES : ADOPT_CYCLES;
+                patch_left <= patch_clear_all ? CLEAR_CYCLES : patch_hist_start ? histogram_cycles :
+                              patch_sad_start ? sad_cycles : adopt_cycles;
             end else if (patch_late) begin
                 patch_late <= 1'b0;
                 patch_busy_bit <= 1'b1;
@@ -446,14 +459,14 @@
             sad_valid <= 1'b0;
             if (sad_timer >= 0) begin
                 sad_timer <= sad_timer + 1;
-                if (sad_timer % 15 == 2 && sad_timer / 15 < 9 && sad_timer > 2) begin
+                if (sad_timer > 2 && (sad_timer - 2) % sad_spacing == 0 && (sad_timer - 2) / sad_spacing < 9) begin
                     sad_valid <= 1'b1;
-                    sad_index <= 4'(ARRIVAL[sad_timer / 15 - 1]);
+                    sad_index <= 4'(ARRIVAL[(sad_timer - 2) / sad_spacing - 1]);
                     for (int p = 0; p < 8; p++) begin
-                        sad_partials[9 * p +: 9] <= 9'(partial[ARRIVAL[sad_timer / 15 - 1]][p]);
+                        sad_partials[9 * p +: 9] <= 9'(partial[ARRIVAL[(sad_timer - 2) / sad_spacing - 1]][p]);
                     end
                 end
-                if (sad_timer == 9 * 15 + 2) begin
+                if (sad_timer == 9 * sad_spacing + 2) begin
                     sad_valid <= 1'b1;
                     sad_index <= 4'd8;
                     for (int p = 0; p < 8; p++) begin
@@ -507,6 +520,7 @@
     logic [46:0]  decision_bundle;
     logic         publish_pending = 1'b0;
     logic         drop_expected = 1'b0;
+    logic         dropped_due = 1'b0;
 
     int           tracked_count = 0;
     int           skipped_count = 0;
@@ -517,6 +531,11 @@
     int           decided_count = 0;
     int           totals [5] = '{0, 0, 0, 0, 0};
 
+    // FRAMES_TRACKED wraps and the other counters stop at 0xFFFF
+    function automatic logic [15:0] saturated(int count);
+        return count > 32'hFFFF ? 16'hFFFF : 16'(count);
+    endfunction
+
     task automatic model_reset();
         totals[0] += tracked_count;
         totals[1] += skipped_count;
@@ -543,6 +562,7 @@
         decision_pending = 1'b0;
         counters_due = 1'b0;
         publish_pending = 1'b0;
+        dropped_due = 1'b0;
         tracked_count = 0;
         skipped_count = 0;
         abandoned_count = 0;
@@ -612,8 +632,8 @@
               $sformatf("position (%0d, %0d) after the decision, expected (%0d, %0d)",
                         position_x, position_y, x_model, y_model));
         check(dut.refused == refused && dut.enabled == enabled, "refused flag or enable");
-        check(dut.config_refused == 16'(refused_count),
-              $sformatf("refused counter %0d, expected %0d", dut.config_refused, refused_count));
+        check(dut.config_refused == saturated(refused_count),
+              $sformatf("refused counter %0d, expected %0d", dut.config_refused, saturated(refused_count)));
         // Skipped and abandoned frames are counted one cycle after the decision
         counters_due = 1'b1;
     endtask
@@ -662,9 +682,10 @@
 
             // Effects of the last cycle
             if (counters_due) begin
-                check(dut.frames_skipped == 16'(skipped_count) && dut.frames_abandoned == 16'(abandoned_count),
-                      $sformatf("counters skipped %0d abandoned %0d, expected %0d %0d",
-                                dut.frames_skipped, dut.frames_abandoned, skipped_count, abandoned_count));
+                check(dut.frames_skipped == saturated(skipped_count),
+                      $sformatf("skipped counter %0d, expected %0d", dut.frames_skipped, saturated(skipped_count)));
+                check(dut.frames_abandoned == saturated(abandoned_count),
+                      $sformatf("abandoned counter %0d, expected %0d", dut.frames_abandoned, saturated(abandoned_count)));
                 counters_due = 1'b0;
             end
             if (decision_pending) begin
@@ -683,10 +704,18 @@
                                 res_valid, res_data, sad, result_waiting, result_model, sad_model));
                 check(position_x == 11'(x_model) && position_y == 11'(y_model), "position after publish");
                 check(result_dropped == drop_expected, "result_dropped");
+                check(dut.frames_tracked == 16'(tracked_count),
+                      $sformatf("tracked counter %0d, expected %0d", dut.frames_tracked, 16'(tracked_count)));
                 publish_pending = 1'b0;
             end
+            if (dropped_due) begin
+                check(dut.results_dropped == saturated(dropped_count),
+                      $sformatf("dropped counter %0d, expected %0d", dut.results_dropped, saturated(dropped_count)));
+                dropped_due = 1'b0;
+            end
             if (result_dropped) begin
                 dropped_count++;
+                dropped_due = 1'b1;
             end
 
             if (config_request != request_last) begin
@@ -784,6 +813,12 @@
         #1;
     endtask
 
+    task automatic hold_frame_start(input logic level);
+        @(posedge clk);
+        #1;
+        frame_start = level;
+    endtask
+
     task automatic wait_result();
         wait (publish);
         @(negedge clk);
@@ -813,13 +848,13 @@
         apb(1'b0, 12'h01C, 0, value);
         check(value == 32'(tracked_count % 65536), $sformatf("%s: FRAMES_TRACKED %0d, expected %0d", where, value, tracked_count));
         apb(1'b0, 12'h020, 0, value);
-        check(value == 32'(skipped_count % 65536), $sformatf("%s: FRAMES_SKIPPED %0d, expected %0d", where, value, skipped_count));
+        check(value == 32'(saturated(skipped_count)), $sformatf("%s: FRAMES_SKIPPED %0d, expected %0d", where, value, skipped_count));
         apb(1'b0, 12'h024, 0, value);
-        check(value == 32'(abandoned_count % 65536), $sformatf("%s: FRAMES_ABANDONED %0d", where, value));
+        check(value == 32'(saturated(abandoned_count)), $sformatf("%s: FRAMES_ABANDONED %0d", where, value));
         apb(1'b0, 12'h028, 0, value);
-        check(value == 32'(dropped_count % 65536), $sformatf("%s: RESULTS_DROPPED %0d", where, value));
+        check(value == 32'(saturated(dropped_count)), $sformatf("%s: RESULTS_DROPPED %0d", where, value));
         apb(1'b0, 12'h02C, 0, value);
-        check(value == 32'(refused_count % 65536), $sformatf("%s: CONFIG_REFUSED %0d", where, value));
+        check(value == 32'(saturated(refused_count)), $sformatf("%s: CONFIG_REFUSED %0d", where, value));
         apb(1'b0, 12'h014, 0, value);
         check(value == {5'd0, 11'(y_model), 5'd0, 11'(x_model)}, $sformatf("%s: POSITION %h", where, value));
         apb(1'b0, 12'h018, 0, value);
@@ -1004,6 +1039,84 @@
         frame(500, 300);
         check_status_registers("after presetn");
 
+        // Counter limits, from a core reset
+        core_reset_pulse();
+        wait (core_ready);
+        settle_configuration();
+
+        // Refused bundles with the frame start held high. Every write
+        // makes the register file send one more bundle.
+        write(12'h00C, {5'd0, 11'd48, 5'd0, 11'd30});
+        write(12'h004, 32'h1);
+        hold_frame_start(1'b1);
+        while (refused_count <= 32'hFFFF) begin
+            write(12'h008, 32'h0);
+        end
+        hold_frame_start(1'b0);
+        settle_configuration();
+        check(refused && dut.config_refused == 16'hFFFF, "refused counter at its limit");
+        check_status_registers("refused bundles past the limit");
+
+        // Abandoned captures, one in each cycle of a held frame start
+        configure(64, 48, 10, 7, 1'b0, 1'b1, 1'b1);
+        settle_configuration();
+        check(enabled, "enabled for the abandoned captures");
+        hold_frame_start(1'b1);
+        while (abandoned_count <= 32'hFFFF) begin
+            @(negedge clk);
+        end
+        hold_frame_start(1'b0);
+        repeat (3) @(negedge clk);
+        check(dut.frames_abandoned == 16'hFFFF, "abandoned counter at its limit");
+        check_status_registers("abandoned captures past the limit");
+
+        // Skipped frames, one in each cycle of a frame start held through
+        // a long codes phase
+        codes_cycles = 70000;
+        frame(5, 100);
+        wait (array_busy);
+        codes_cycles = CODES_CYCLES;
+        hold_frame_start(1'b1);
+        while (skipped_count <= 32'hFFFF) begin
+            @(negedge clk);
+        end
+        hold_frame_start(1'b0);
+        wait_result();
+        check(dut.frames_skipped == 16'hFFFF, "skipped counter at its limit");
+        check_status_registers("skipped frames past the limit");
+
+        // Dropped results, and FRAMES_TRACKED through 0xFFFF to 0, with
+        // short unit durations
+        codes_cycles = 2;
+        histogram_cycles = 2;
+        sad_spacing = 1;
+        sad_cycles = 9;
+        adopt_cycles = 2;
+        res_ready = 1'b0;
+        while (dropped_count <= 32'hFFFF) begin
+            frame(2, 1);
+            wait_result();
+        end
+        res_ready = 1'b1;
+        codes_cycles = CODES_CYCLES;
+        histogram_cycles = HISTOGRAM_CYCLES;
+        sad_spacing = 15;
+        sad_cycles = SAD_CYCLES;
+        adopt_cycles = ADOPT_CYCLES;
+        repeat (3) @(negedge clk);
+        check(tracked_count > 32'hFFFF && dut.results_dropped == 16'hFFFF, "dropped counter at its limit");
+        check_status_registers("dropped results past the limit");
+
+        // A core reset clears the counters
+        core_reset_pulse();
+        wait (core_ready);
+        check_status_registers("counters after a core reset");
+        settle_configuration();
+        frame(5, 300);
+        frame(5, 300);
+        check(abandoned_count > 0, "abandoned capture after the core reset");
+        check_status_registers("first counts after a core reset");
+
         $display("%0d checks, %0d errors, %0d tracked, %0d skipped, %0d abandoned, %0d dropped, %0d refused, %0d ignored",
                  checks, errors, totals[0] + tracked_count, totals[1] + skipped_count, totals[2] + abandoned_count,
                  totals[3] + dropped_count, totals[4] + refused_count, ignored_count);
@@ -1016,8 +1129,34 @@
         running = 1'b0;
     end
 
+    // Each full register's detector reads bits 15 to 2 a cycle late and the
+    // event in place of the gated increment, which is exact only while every
+    // count moves by at most one a cycle and its full register is set
+    // exactly at 0xFFFF (specification section 15.1): both are checked in
+    // every cycle out of reset.
+    always @(negedge clk) begin
+        if (core_rst_n) begin
+            check(dut.frames_skipped_full == (dut.frames_skipped == 16'hFFFF),
+                  $sformatf("skipped counter %h: full register %b", dut.frames_skipped, dut.frames_skipped_full));
+            check(dut.frames_abandoned_full == (dut.frames_abandoned == 16'hFFFF),
+                  $sformatf("abandoned counter %h: full register %b", dut.frames_abandoned, dut.frames_abandoned_full));
+            check(dut.results_dropped_full == (dut.results_dropped == 16'hFFFF),
+                  $sformatf("dropped counter %h: full register %b", dut.results_dropped, dut.results_dropped_full));
+            check(dut.config_refused_full == (dut.config_refused == 16'hFFFF),
+                  $sformatf("refused counter %h: full register %b", dut.config_refused, dut.config_refused_full));
+            check((&dut.frames_skipped[15:1]) == (dut.frames_skipped_high && dut.frames_skipped[1]),
+                  $sformatf("skipped counter %h: late upper bits disagree", dut.frames_skipped));
+            check((&dut.frames_abandoned[15:1]) == (dut.frames_abandoned_high && dut.frames_abandoned[1]),
+                  $sformatf("abandoned counter %h: late upper bits disagree", dut.frames_abandoned));
+            check((&dut.results_dropped[15:1]) == (dut.results_dropped_high && dut.results_dropped[1]),
+                  $sformatf("dropped counter %h: late upper bits disagree", dut.results_dropped));
+            check((&dut.config_refused[15:1]) == (dut.config_refused_high && dut.config_refused[1]),
+                  $sformatf("refused counter %h: late upper bits disagree", dut.config_refused));
+        end
+    end
+
     initial begin
-        #10ms;
+        #100ms;
         if (running) begin
             $display("timeout");
             $display("FAIL");
--- a/tb/lbp_tracker_tb.sv
+++ b/tb/lbp_tracker_tb.sv
@@ -1497,6 +1497,47 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Run: saturate
+  // ------------------------------------------------------------------
+  // With pix_frame_start on every beat, each frame start after the first abandons the capture that the one
+  // before it opened, so FRAMES_ABANDONED counts once a cycle.
+  task automatic frame_start_beats(input int count);
+    repeat (count) drive_beat(next_random(), 1'b1, 1'b0);
+    drive_idle();
+  endtask
+
+  task automatic run_saturate();
+    int limit_cycles;
+    watchdog_cycles = cycle + 100_000;
+    configure(64, 48, 4, 4, 1, "saturate");
+
+    // the first beat applies the acquisition and opens a capture
+    limit_cycles = cycle;
+    frame_start_beats(32'h1_0000);
+    limit_cycles = cycle - limit_cycles;
+    wait_cycles(CROSSING_WAIT);
+    check_counters(0, 0, 'hFFFF, 0, 0, "saturate, at the limit");
+    frame_start_beats(16);
+    wait_cycles(CROSSING_WAIT);
+    check_counters(0, 0, 'hFFFF, 0, 0, "saturate, 16 more abandoned captures");
+
+    // the resent registers acquire again at the first beat after the core reset
+    assert_core_reset();
+    wait_cycles(3);
+    @(negedge clk);
+    #0.5;
+    rst_n = 1'b1;
+    wait_core_ready("saturate, core reset");
+    wait_cycles(CROSSING_WAIT);
+    check_counters(0, 0, 0, 0, 0, "saturate, after the core reset");
+    frame_start_beats(2);
+    wait_cycles(CROSSING_WAIT);
+    check_counters(0, 0, 1, 0, 0, "saturate, first abandoned capture after the core reset");
+    $display("saturate: FRAMES_ABANDONED reached 0xFFFF in %0d cycles", limit_cycles);
+    $display("FIGURE saturate_cycles %0d", cycle);
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
   initial begin
@@ -1512,6 +1553,7 @@
       "config":       run_config();
       "backpressure": run_backpressure();
       "registers":    run_registers();
+      "saturate":     run_saturate();
       default:        fatal($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
--- a/tb/run_local.sh
+++ b/tb/run_local.sh
@@ -10,7 +10,7 @@
 out=${TB_OUT:-build/tb}
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
-all="workload flat edges core_reset apb_reset frames config backpressure registers"
+all="workload flat edges core_reset apb_reset frames config backpressure registers saturate"
 tests=(${@:-$all})
 mkdir -p $out
 
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=frames",
       "+test=config",
       "+test=backpressure",
-      "+test=registers"
+      "+test=registers",
+      "+test=saturate"
     ]
   },
   "spec": "doc/specification.rst",
